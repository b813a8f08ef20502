# Supplies, domain supplies, isolation supplies and power states of one level's UPF,
# read against that level's final layout
set level $::env(LEVEL)
set upf $::env(UPF)
set database $::env(DATABASE)

proc fail {message} {
  puts "FAIL upf layout $::level: $message"
  exit 1
}

proc report {message} {
  puts "upf layout $::level: $message"
}

if {$level ni {dict_bank id_dict}} {
  fail "unknown level $level"
}
foreach file [list $upf $database] {
  if {![file readable $file]} {
    fail "no file $file"
  }
}

# Power sequence, from the Interface specification (sections "Reset and power sequence"
# and "Top-level ports")
# VDD and VSS are never switched. VDD_DICT may be cut after the first clock edge at which
# pwr_iso_en is high, from which edge iso_hold is set, and must be on again before
# pwr_iso_en falls. Scan runs with VDD_DICT on, so scan_en is low while it is off. Each
# state lists its supplies and the control levels that hold for the whole state.
set isolation_enable pwr_iso_en
set sequence {
  run      {VDD on VDD_DICT on  VSS ground} {pwr_iso_en 0}
  isolated {VDD on VDD_DICT on  VSS ground} {pwr_iso_en 1}
  dict_off {VDD on VDD_DICT off VSS ground} {pwr_iso_en 1 u_power_seq/iso_hold 1 scan_en 0}
}

# Commands and their lines
set stream [open $upf]
set lines [split [read $stream] \n]
close $stream
set commands {}
set text {}
set number 0
foreach line $lines {
  incr number
  if {$text eq {}} {
    if {[regexp {^\s*(#.*)?$} $line]} {
      continue
    }
    set first $number
  }
  append text $line \n
  if {[info complete $text] && ![regexp {\\$} $line]} {
    lappend commands [list $first $number $text]
    set text {}
  }
}
if {$text ne {}} {
  fail "the command on line $first never ends"
}
if {![llength $commands]} {
  fail "$upf holds no command"
}

# Commands that this reader takes, and the kind of each option: one value, a flag, or a
# value that may be given more than once
set grammar {
  create_power_domain   {-elements value}
  create_supply_port    {}
  create_supply_net     {-domain value -reuse flag}
  connect_supply_net    {-ports value}
  set_domain_supply_net {-primary_power_net value -primary_ground_net value}
  set_isolation         {-domain value -applies_to value -clamp_value value
                         -isolation_signal value -isolation_sense value -location value
                         -update flag -elements value -isolation_power_net value
                         -isolation_ground_net value}
  add_port_state        {-state repeated}
  create_pst            {-supplies value}
  add_pst_state         {-pst value -state value}
}

proc required {option} {
  upvar options options where where name name
  if {![dict exists $options $option]} {
    fail "$where: $name needs $option"
  }
  return [dict get $options $option]
}

# Parse every command
set domains {}
set ports {}
set nets {}
set port_net {}
set domain_supply {}
set strategies {}
set port_states {}
set tables {}
set table_states {}
set tally {}
foreach command $commands {
  lassign $command first last text
  set where [expr {$first == $last ? "line $first" : "lines $first-$last"}]
  regsub -all {\\\n} $text { } words
  if {[catch {llength $words}]} {
    fail "$where is no Tcl list"
  }
  set name [lindex $words 0]
  if {![dict exists $grammar $name]} {
    fail "$where: $name is not a command that this reader takes"
  }
  set kinds [dict get $grammar $name]
  set object {}
  set options {}
  for {set index 1} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    if {![string match -* $word]} {
      if {$object ne {}} {
        fail "$where: $name takes one name, but $word follows $object"
      }
      set object $word
      continue
    }
    if {![dict exists $kinds $word]} {
      fail "$where: $word is not an option of $name that this reader takes"
    }
    set kind [dict get $kinds $word]
    if {$kind eq "flag"} {
      dict set options $word 1
      continue
    }
    if {$index + 1 >= [llength $words]} {
      fail "$where: $word of $name has no value"
    }
    set value [lindex $words [incr index]]
    if {$kind eq "repeated"} {
      dict lappend options $word $value
    } elseif {[dict exists $options $word]} {
      fail "$where: $word is given twice"
    } else {
      dict set options $word $value
    }
  }
  if {$object eq {}} {
    fail "$where: $name names nothing"
  }
  dict incr tally $name

  switch -- $name {
    create_power_domain {
      if {[dict exists $domains $object]} {
        fail "$where: domain $object is created twice"
      }
      set elements [required -elements]
      if {![llength $elements]} {
        fail "$where: domain $object has no elements"
      }
      dict set domains $object $elements
    }
    create_supply_port {
      if {$object in $ports} {
        fail "$where: supply port $object is created twice"
      }
      lappend ports $object
    }
    create_supply_net {
      set domain [required -domain]
      if {![dict exists $domains $domain]} {
        fail "$where: $domain is no domain created above"
      }
      if {[dict exists $options -reuse]} {
        if {![dict exists $nets $object]} {
          fail "$where: -reuse of $object, which is not created above"
        }
      } elseif {[dict exists $nets $object]} {
        fail "$where: supply net $object is created twice"
      }
      dict lappend nets $object $domain
    }
    connect_supply_net {
      if {![dict exists $nets $object]} {
        fail "$where: $object is no supply net created above"
      }
      foreach port [required -ports] {
        if {$port ni $ports} {
          fail "$where: $port is no supply port created above"
        }
        if {[dict exists $port_net $port]} {
          fail "$where: supply port $port is already connected to [dict get $port_net $port]"
        }
        dict set port_net $port $object
      }
    }
    set_domain_supply_net {
      if {![dict exists $domains $object]} {
        fail "$where: $object is no domain created above"
      }
      if {[dict exists $domain_supply $object]} {
        fail "$where: the supplies of $object are set twice"
      }
      foreach {option role} {-primary_power_net power -primary_ground_net ground} {
        set net [required $option]
        if {![dict exists $nets $net] || $object ni [dict get $nets $net]} {
          fail "$where: $net is no supply net of domain $object"
        }
        dict set domain_supply $object $role $net
      }
    }
    set_isolation {
      set domain [required -domain]
      if {[dict exists $options -update]} {
        if {![dict exists $strategies $object]} {
          fail "$where: -update of $object, which is not created above"
        }
        set strategy [dict get $strategies $object]
        if {[dict get $strategy -domain] ne $domain} {
          fail "$where: $object is a strategy of [dict get $strategy -domain], not of $domain"
        }
      } else {
        if {[dict exists $strategies $object]} {
          fail "$where: isolation $object is created twice"
        }
        if {![dict exists $domains $domain]} {
          fail "$where: $domain is no domain created above"
        }
        set strategy [dict create -domain $domain]
      }
      dict for {option value} $options {
        if {$option in {-domain -update}} {
          continue
        }
        if {[dict exists $strategy $option]} {
          fail "$where: $option of $object is given twice"
        }
        dict set strategy $option $value
      }
      foreach {option values} {-isolation_sense {high low} -clamp_value {0 1}
          -applies_to {inputs outputs both}} {
        if {[dict exists $options $option] && [dict get $options $option] ni $values} {
          fail "$where: $option of $object is '[dict get $options $option]', not one of [join $values {, }]"
        }
      }
      foreach option {-isolation_power_net -isolation_ground_net} {
        if {[dict exists $options $option] && ![dict exists $nets [dict get $options $option]]} {
          fail "$where: [dict get $options $option] is no supply net created above"
        }
      }
      dict set strategies $object $strategy
    }
    add_port_state {
      if {$object ni $ports} {
        fail "$where: $object is no supply port created above"
      }
      foreach state [required -state] {
        set state_name [lindex $state 0]
        set values [lrange $state 1 end]
        if {[dict exists $port_states $object $state_name]} {
          fail "$where: state $state_name of $object is given twice"
        }
        set voltages [expr {[llength $values] >= 1 && [llength $values] <= 3}]
        foreach value $values {
          if {![string is double -strict $value] || $value < 0} {
            set voltages 0
          }
        }
        if {$values eq "off"} {
          set kind off
        } elseif {$voltages && [tcl::mathfunc::max {*}$values] == 0} {
          set kind ground
        } elseif {$voltages && [tcl::mathfunc::min {*}$values] > 0} {
          set kind on
        } else {
          fail "$where: state $state_name of $object is '$values', neither off, 0 nor one to three voltages"
        }
        dict set port_states $object $state_name $kind
      }
    }
    create_pst {
      if {[dict exists $tables $object]} {
        fail "$where: power state table $object is created twice"
      }
      set supplies [required -supplies]
      foreach supply $supplies {
        if {$supply ni $ports && ![dict exists $nets $supply]} {
          fail "$where: $supply is no supply port or net created above"
        }
      }
      dict set tables $object $supplies
      dict set table_states $object {}
    }
    add_pst_state {
      set table [required -pst]
      if {![dict exists $tables $table]} {
        fail "$where: $table is no power state table created above"
      }
      set values [required -state]
      if {[llength $values] != [llength [dict get $tables $table]]} {
        fail "$where: state $object gives [llength $values] supply states for the [llength [dict get $tables $table]] supplies of $table"
      }
      if {[dict exists $table_states $table $object]} {
        fail "$where: state $object of $table is given twice"
      }
      dict set table_states $table $object $values
    }
  }
}
set parsed [join [lmap {name count} $tally {expr {"$count $name"}}] {, }]
report "$upf: all [llength $commands] commands parsed ($parsed)"
report "not checked: UPF semantics beyond the [dict size $grammar] commands that this reader takes (a level shifter, retention, a power switch or a supply set makes it fail), the port state voltages against the libraries, transitions between power states and their timing, the wiring of each supply net, and the logic of the clamps in the layout, which check_upf.tcl traces in the synthesized netlist"

# Final layout
if {[catch {read_db $database} message]} {
  fail "$database not read: $message"
}
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  fail "$database holds [$block getName], not $level"
}

# Supply ports and nets against the block's supply pins and nets
set layout_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    dict set layout_ports [$bterm getName] $bterm
  }
}
set layout_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    dict set layout_nets [$net getName] $net
  }
}
foreach port $ports {
  if {![dict exists $layout_ports $port]} {
    fail "supply port $port is no supply pin of $level in $database"
  }
  if {![dict exists $port_net $port]} {
    fail "supply port $port is connected to no supply net"
  }
  set net [[dict get $layout_ports $port] getNet]
  set net_name [expr {$net eq "NULL" ? "no net" : [$net getName]}]
  if {$net_name ne [dict get $port_net $port]} {
    fail "supply pin $port is on $net_name in the layout, but on [dict get $port_net $port] in the UPF"
  }
}
foreach port [dict keys $layout_ports] {
  if {$port ni $ports} {
    fail "supply pin $port of the layout is no supply port in the UPF"
  }
}
foreach net [dict keys $nets] {
  if {![dict exists $layout_nets $net]} {
    fail "supply net $net is no supply net of $level in $database"
  }
  if {![[dict get $layout_nets $net] isSpecial]} {
    fail "supply net $net is not a special net in the layout"
  }
}
foreach net [dict keys $layout_nets] {
  if {![dict exists $nets $net]} {
    fail "supply net $net of the layout is not in the UPF"
  }
}

# Each net must be a power or a ground net in the layout as the UPF uses it
set uses {}
dict for {domain supply} $domain_supply {
  dict lappend uses [dict get $supply power] POWER
  dict lappend uses [dict get $supply ground] GROUND
}
dict for {strategy options} $strategies {
  foreach {option type} {-isolation_power_net POWER -isolation_ground_net GROUND} {
    if {[dict exists $options $option]} {
      dict lappend uses [dict get $options $option] $type
    }
  }
}
dict for {net types} $uses {
  set layout_type [[dict get $layout_nets $net] getSigType]
  foreach type [lsort -unique $types] {
    if {$type ne $layout_type} {
      fail "the UPF uses $net as a [string tolower $type] net, but it is a [string tolower $layout_type] net in the layout"
    }
  }
}
set shown [lmap net [dict keys $nets] {expr {"$net ([[dict get $layout_nets $net] getSigType])"}}]
report "supplies: ports [join $ports {, }] are the [llength $ports] supply pins of $level, each on the net that the UPF connects it to; nets [join $shown {, }] are its [llength $shown] special supply nets"

# Macro supply pins
set macro_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match BLOCK* [$master getType]]} {
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      set net [$iterm getNet]
      lappend pins "[[$iterm getMTerm] getName] on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
    }
  }
  dict lappend macro_pins [list [$master getName] [join [lsort $pins] {, }]] [$inst getName]
}
dict for {key insts} $macro_pins {
  lassign $key master pins
  report "supplies: [llength $insts] $master ([join [lsort -dictionary $insts] {, }]): $pins"
}

# Domain of each instance. A dot stands for the level itself.
set level_domain {}
set element_domain {}
dict for {domain elements} $domains {
  if {![dict exists $domain_supply $domain]} {
    fail "domain $domain has no set_domain_supply_net"
  }
  foreach element $elements {
    if {$element eq "."} {
      if {$level_domain ne {}} {
        fail "$level itself is in domain $level_domain and in $domain"
      }
      set level_domain $domain
    } elseif {[dict exists $element_domain $element]} {
      fail "$element is in domain [dict get $element_domain $element] and in $domain"
    } else {
      dict set element_domain $element $domain
    }
  }
}
if {$level_domain eq {}} {
  fail "no domain holds $level itself"
}

# Elements that are no instance of the flat layout are module instances, whose cells
# carry the element's name and a separator in front of their own
set modules {}
dict for {element domain} $element_domain {
  if {[$block findInst $element] eq "NULL"} {
    lappend modules $element
  }
}

# Port states by net
proc net_states {net} {
  set states {}
  dict for {port connected} $::port_net {
    if {$connected eq $net && [dict exists $::port_states $port]} {
      dict for {state kind} [dict get $::port_states $port] {
        dict set states $state $kind
      }
    }
  }
  return $states
}

# Isolation supplies. Only a supply without an off state is always on.
dict for {name strategy} $strategies {
  foreach {option role} {-isolation_power_net power -isolation_ground_net ground} {
    if {![dict exists $strategy $option]} {
      fail "isolation $name has no $option"
    }
    set net [dict get $strategy $option]
    set states [net_states $net]
    if {![dict size $states]} {
      fail "isolation $name has its $role on $net, which has no port state, so it cannot be shown to be always on"
    }
    set off [dict keys [dict filter $states value off]]
    if {[llength $off]} {
      fail "isolation $name has its $role on $net, which is not always on (state [join $off {, }] is off)"
    }
  }
  if {![dict exists $strategy -isolation_signal]} {
    fail "isolation $name has no isolation signal"
  }
  set location [expr {[dict exists $strategy -location] ? [dict get $strategy -location] : {}}]
  if {$location ne "parent"} {
    fail "isolation $name is placed in '$location', but this reader looks for clamps in the parent only"
  }
}

# Bank outputs under each strategy. A strategy that names its elements takes precedence
# on them over one that applies to a whole domain.
proc output_iterms {inst} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getSigType] eq "SIGNAL"} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

set covered {}
foreach pass {elements domain} {
  dict for {name strategy} $strategies {
    set domain [dict get $strategy -domain]
    set iterms {}
    if {$pass eq "elements" && [dict exists $strategy -elements]} {
      foreach element [dict get $strategy -elements] {
        set inst_name [file dirname $element]
        set port [file tail $element]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL" || ![dict exists $element_domain $inst_name]
            || [dict get $element_domain $inst_name] ne $domain} {
          fail "isolation $name names $element, which is not on an instance of $domain in the layout"
        }
        set matches {}
        foreach iterm [output_iterms $inst] {
          if {[regsub {\[[0-9]+\]$} [[$iterm getMTerm] getName] {}] eq $port} {
            lappend matches $iterm
          }
        }
        if {![llength $matches]} {
          fail "isolation $name names $element, which is no output of [[$inst getMaster] getName]"
        }
        lappend iterms {*}$matches
      }
    } elseif {$pass eq "domain" && ![dict exists $strategy -elements]} {
      set applies [expr {[dict exists $strategy -applies_to] ? [dict get $strategy -applies_to] : {}}]
      if {$applies ne "outputs"} {
        fail "isolation $name names no elements and applies to '$applies', which this reader does not trace"
      }
      foreach element [dict get $domains $domain] {
        set inst [$block findInst $element]
        if {$inst eq "NULL"} {
          fail "isolation $name applies to the outputs of [expr {$element eq {.} ? "$level itself" : $element}], which are no instance pins of this layout"
        }
        foreach iterm [output_iterms $inst] {
          if {![dict exists $covered $iterm]} {
            lappend iterms $iterm
          }
        }
      }
    } else {
      continue
    }
    foreach iterm $iterms {
      if {[dict exists $covered $iterm] && [dict get $covered $iterm] ne $name} {
        fail "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is under isolation [dict get $covered $iterm] and $name"
      }
      dict set covered $iterm $name
    }
  }
}

# Cell pins by direction, cached by master
proc signal_inputs {inst} {
  set master [$inst getMaster]
  set key [$master getName]
  if {![dict exists $::master_inputs $key]} {
    set inputs {}
    set outputs {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      switch -- [$mterm getIoType] {
        INPUT {lappend inputs [$mterm getName]}
        OUTPUT {lappend outputs [$mterm getName]}
      }
    }
    dict set ::master_inputs $key [list $inputs $outputs]
  }
  return [dict get $::master_inputs $key]
}
set master_inputs {}

# Where a cell input comes from, back through buffers and inverters
proc control_source {iterm} {
  for {set step 0} {$step < 100} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "port [$bterm getName]"
      }
    }
    set driver {}
    foreach other [$net getITerms] {
      if {[$other getIoType] eq "OUTPUT"} {
        set driver $other
      }
    }
    if {$driver eq {}} {
      return {}
    }
    set inst [$driver getInst]
    lassign [signal_inputs $inst] inputs outputs
    if {[llength $inputs] != 1 || [llength $outputs] != 1} {
      return "cell [$inst getName]"
    }
    set iterm [$inst findITerm [lindex $inputs 0]]
  }
  return {}
}

# Clamps in the layout. From each covered output, buffers and inverters are followed to
# the first cells with more than one input, which are the clamps. The repair steps of the
# flow buffer some bank outputs ahead of their clamp, and those buffers are held to the
# isolation supplies as well.
set clamped 0
set unloaded 0
dict for {name strategy} $strategies {
  set domain [dict get $strategy -domain]
  set clamps {}
  set buffers {}
  set sources {}
  set covered_count 0
  foreach iterm [dict keys [dict filter $covered value $name]] {
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set frontier [list $iterm]
    set loads 0
    set reached 0
    while {[llength $frontier]} {
      set driver [lindex $frontier 0]
      set frontier [lrange $frontier 1 end]
      set net [$driver getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach bterm [$net getBTerms] {
        fail "isolation $name: $pin reaches port [$bterm getName] of $level with no clamp"
      }
      foreach load [$net getITerms] {
        if {[$load getIoType] ne "INPUT"} {
          continue
        }
        incr loads
        set inst [$load getInst]
        if {[dict exists $element_domain [$inst getName]]} {
          fail "isolation $name: $pin reaches [$inst getName]/[[$load getMTerm] getName] in [dict get $element_domain [$inst getName]] with no clamp"
        }
        lassign [signal_inputs $inst] inputs outputs
        if {[llength $inputs] == 1 && [llength $outputs] == 1} {
          dict set buffers $inst 1
          lappend frontier [$inst findITerm [lindex $outputs 0]]
          continue
        }
        incr reached
        if {![dict exists $clamps $inst]} {
          set controls {}
          foreach input $inputs {
            set other [$inst findITerm $input]
            if {$other ne $load} {
              lappend controls [control_source $other]
            }
          }
          dict set clamps $inst 1
          dict set sources $inst [lsort -unique $controls]
        }
      }
    }
    incr covered_count
    if {!$loads} {
      incr unloaded
    } elseif {!$reached} {
      fail "isolation $name: $pin drives only buffers that reach no clamp"
    }
  }
  if {!$covered_count} {
    fail "isolation $name covers no output"
  }
  if {![dict size $clamps]} {
    fail "isolation $name: its $covered_count outputs reach no clamp"
  }

  # The clamps must share a control named after the strategy's isolation signal
  set common [lindex [dict values $sources] 0]
  foreach controls [dict values $sources] {
    set common [lmap source $common {expr {$source in $controls ? $source : [continue]}}]
  }
  set signal [dict get $strategy -isolation_signal]
  set pattern [format {^cell (.*[./])?%s([$./].*)?$} [file tail $signal]]
  set control {}
  foreach source $common {
    if {$source eq "port $signal" || [regexp $pattern $source]} {
      set control $source
    }
  }
  if {$control eq {}} {
    fail "isolation $name: no control common to its [dict size $clamps] clamps is $signal (common: [expr {[llength $common] ? [join $common {, }] : {none}}])"
  }

  # Supply pins of the clamps and the buffers ahead of them
  set power [dict get $strategy -isolation_power_net]
  set ground [dict get $strategy -isolation_ground_net]
  foreach inst [concat [dict keys $clamps] [dict keys $buffers]] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set want [expr {$type eq "POWER" ? $power : $ground}]
      set net [$iterm getNet]
      set net_name [expr {$net eq "NULL" ? "no net" : [$net getName]}]
      if {$net_name ne $want} {
        fail "isolation $name: [$inst getName] ([[$inst getMaster] getName]) has its pin [[$iterm getMTerm] getName] on $net_name, not on $want"
      }
    }
  }
  set masters {}
  foreach inst [dict keys $clamps] {
    dict incr masters [[$inst getMaster] getName]
  }
  set kinds [lmap {master count} $masters {expr {"$count $master"}}]
  incr clamped $covered_count
  report "isolation $name on $power and $ground, both always on: $covered_count outputs of $domain reach [dict size $clamps] clamps ([join $kinds {, }]), controlled by $control, some through [dict size $buffers] buffers, and every power pin of these [expr {[dict size $clamps] + [dict size $buffers]}] cells is on $power and every ground pin on $ground"
}
if {$unloaded} {
  report "$unloaded covered outputs drive nothing"
}
if {![dict size $strategies]} {
  report "no isolation strategy in $upf"
}

proc category {master} {
  switch -glob -- [$master getType] {
    BLOCK* {return macros}
    CORE_WELLTAP {return taps}
    CORE_SPACER {return {fill cells}}
    CORE_TIE* {return {tie cells}}
    ENDCAP* {return endcaps}
    default {return {standard cells}}
  }
}

# Supply pins of every instance against its domain's primary supplies
set counts {}
set matched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[dict exists $element_domain $name]} {
    set domain [dict get $element_domain $name]
    dict set matched $name 1
  } else {
    set domain $level_domain
    foreach module $modules {
      if {[string first $module/ $name] == 0 || [string first $module. $name] == 0} {
        set domain [dict get $element_domain $module]
        dict set matched $module 1
        break
      }
    }
  }
  set supply [dict get $domain_supply $domain]
  set supply_pins 0
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    set role [expr {$type eq "POWER" ? "power" : "ground"}]
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "no net" : [$net getName]}]
    if {$net_name ne [dict get $supply $role]} {
      fail "$name ([$master getName]) has its $role pin [[$iterm getMTerm] getName] on $net_name, but the primary $role net of $domain is [dict get $supply $role]"
    }
  }
  if {!$supply_pins} {
    fail "$name ([$master getName]) has no supply pin, so its supply cannot be checked"
  }
  dict incr counts [list $domain [category $master]]
}
dict for {element domain} $element_domain {
  if {![dict exists $matched $element]} {
    fail "domain $domain names $element, which the layout lacks"
  }
}
set instances 0
dict for {domain elements} $domains {
  set parts {}
  set total 0
  foreach category {{standard cells} {tie cells} macros taps endcaps {fill cells}} {
    if {[dict exists $counts [list $domain $category]]} {
      set count [dict get $counts [list $domain $category]]
      lappend parts "$count $category"
      incr total $count
    }
  }
  if {!$total} {
    fail "domain $domain holds no instance of the layout"
  }
  incr instances $total
  set supply [dict get $domain_supply $domain]
  set holds [lmap element $elements {expr {$element eq "." ? "$level itself" : $element}}]
  report "domain $domain ([join $holds {, }]): [join $parts {, }], every power pin on [dict get $supply power] and every ground pin on [dict get $supply ground]"
}

# Supply states against the power sequence
set sequence_supplies [dict keys [lindex $sequence 1]]
foreach port $ports {
  if {![dict exists $port_states $port]} {
    fail "supply port $port has no port state"
  }
  if {$port ni $sequence_supplies} {
    fail "the power sequence gives no states for supply $port"
  }
  set kinds [lsort -unique [dict values [dict get $port_states $port]]]
  set expected [lsort -unique [lmap {state supplies controls} $sequence {dict get $supplies $port}]]
  if {$kinds ne $expected} {
    fail "supply $port has states that are [join $kinds { and }], but the power sequence takes it through [join $expected { and }]"
  }
}
set shown {}
foreach port $ports {
  set kinds {}
  foreach kind [dict values [dict get $port_states $port]] {
    if {$kind ni $kinds} {
      lappend kinds $kind
    }
  }
  lappend shown "$port [join $kinds /]"
}
report "supply states: [join $shown {, }], as in the power sequence"

# Power state tables against the power sequence
proc describe {supplies kinds} {
  return [join [lmap supply $supplies kind $kinds {expr {"$supply $kind"}}] {, }]
}

set power_ports [lmap port $ports {expr {[[dict get $layout_nets [dict get $port_net $port]] getSigType] eq "POWER" ? $port : [continue]}}]
if {![dict size $tables]} {
  if {[llength $power_ports] > 1} {
    fail "no power state table, though $level has the power supplies [join $power_ports {, }]"
  }
  report "power states: no table, which the single power supply [join $power_ports {, }] does not need"
}
set table_count 0
dict for {table supplies} $tables {
  set table_ports {}
  foreach supply $supplies {
    if {$supply in $ports} {
      lappend table_ports $supply
    } else {
      set connected [dict keys [dict filter $port_net value $supply]]
      if {[llength $connected] != 1} {
        fail "table $table: supply net $supply is on [llength $connected] supply ports, so its states are unknown"
      }
      lappend table_ports [lindex $connected 0]
    }
  }
  foreach port $ports {
    if {$port ni $table_ports} {
      fail "table $table leaves out supply $port"
    }
  }

  set listed {}
  dict for {state values} [dict get $table_states $table] {
    set kinds {}
    foreach port $table_ports value $values {
      if {![dict exists $port_states $port $value]} {
        fail "state $state of $table gives $port the state $value, which add_port_state does not define"
      }
      lappend kinds [dict get $port_states $port $value]
    }
    lappend listed $kinds

    # Sequence states with these supplies
    set passes {}
    foreach {name state_supplies controls} $sequence {
      if {[lmap port $table_ports {dict get $state_supplies $port}] eq $kinds} {
        lappend passes $name $controls
      }
    }
    if {![llength $passes]} {
      fail "state $state of $table ([describe $table_ports $kinds]) is not one that the power sequence passes through"
    }

    # Domains that are off, and their isolation
    set off_domains {}
    dict for {domain supply} $domain_supply {
      set port [lindex [dict keys [dict filter $port_net value [dict get $supply power]]] 0]
      if {$port ne {} && [lindex $kinds [lsearch $table_ports $port]] eq "off"} {
        lappend off_domains $domain [dict get $supply power]
      }
    }
    set held {}
    foreach {domain net} $off_domains {
      foreach {name controls} $passes {
        if {![dict exists $controls $isolation_enable] || [dict get $controls $isolation_enable] != 1} {
          fail "state $state of $table has $net off, but the power sequence's state $name, which has the same supplies, does not hold $isolation_enable"
        }
      }
      set isolations [dict keys [dict filter $strategies script {strategy options} {expr {[dict get $options -domain] eq $domain}}]]
      if {![llength $isolations]} {
        fail "state $state of $table has $net off, but no isolation strategy covers $domain"
      }
      foreach isolation $isolations {
        set options [dict get $strategies $isolation]
        if {![dict exists $options -isolation_signal] || ![dict exists $options -isolation_sense]} {
          fail "isolation $isolation has no isolation signal and sense, so it cannot be shown to hold in state $state"
        }
        set signal [dict get $options -isolation_signal]
        set active [expr {[dict get $options -isolation_sense] eq "high" ? 1 : 0}]
        foreach {name controls} $passes {
          if {![dict exists $controls $signal]} {
            fail "state $state of $table has $net off, but the power sequence does not fix $signal in its state $name, so $isolation cannot be shown to hold"
          }
          if {[dict get $controls $signal] != $active} {
            fail "state $state of $table has $net off, but $isolation is released in it: the power sequence has $signal at [dict get $controls $signal] in its state $name, and the strategy clamps while it is [dict get $options -isolation_sense]"
          }
        }
        lappend held $isolation
      }
    }
    set names [join [lmap {name controls} $passes {set name}] { and }]
    set isolation_text [expr {[llength $held] ? ", with $isolation_enable high and [join $held { and }] holding" : {}}]
    report "power state $state of $table ([describe $table_ports $kinds]) is the power sequence's $names[expr {[llength $passes] > 2 ? { states} : { state}}]$isolation_text"
    incr table_count
  }

  # Every state of the sequence must be allowed by the table
  foreach {name state_supplies controls} $sequence {
    set kinds [lmap port $table_ports {dict get $state_supplies $port}]
    if {$kinds ni $listed} {
      fail "the power sequence passes through [describe $table_ports $kinds] (its state $name), which $table lacks"
    }
  }
}

set summary "[llength $commands] commands of $upf parsed, [llength $ports] supply ports and [dict size $nets] supply nets as in $database, $instances instances on their domain's primary supplies"
if {$clamped} {
  append summary ", $clamped isolated outputs clamped on always-on supplies"
}
if {$table_count} {
  append summary ", $table_count power states that the power sequence passes through"
}
puts "PASS upf layout $level: $summary"
