# Power intent of one level read against that level's netlist
set level $::env(LEVEL)
set upf $::env(UPF)
set netlist $::env(NETLIST)
set platform $::env(FLOW_HOME)/platforms/asap7

proc fail {message} {
  puts "FAIL upf $::level: $message"
  exit 1
}

proc report {message} {
  puts "upf $::level: $message"
}

set inputs [list $upf $netlist]
if {$level eq "id_dict"} {
  set bank_lef $::env(BANK_ABSTRACT)/dict_bank.lef
  set bank_lib $::env(BANK_ABSTRACT)/dict_bank_TT.lib
  lappend inputs $bank_lef $bank_lib
} elseif {$level ne "dict_bank"} {
  fail "unknown level $level"
}
foreach file $inputs {
  if {![file readable $file]} {
    fail "no file $file"
  }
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

# OpenROAD's UPF commands and their options
set reader {}
foreach name [array names ::sta::cmd_args] {
  if {$name ni {read_upf write_upf} && [info procs ::$name] ne {}
      && [string match *upf::* [info body ::$name]]} {
    dict set reader $name [regexp -all -inline -- {-[a-z_]+} $::sta::cmd_args($name)]
  }
}
if {![dict exists $reader create_power_domain]} {
  fail "openroad has no create_power_domain"
}

# IEEE 1801 commands. One that OpenROAD does not take as written is left to
# check_upf_layout.tcl, which reads the whole file against the final layout.
set standard {
  add_domain_elements add_port_state add_power_state add_pst_state add_state_transition
  add_supply_state apply_power_model associate_supply_set bind_checker connect_logic_net
  connect_supply_net connect_supply_set create_composite_domain create_logic_net
  create_logic_port create_power_domain create_power_state_group create_power_switch
  create_pst create_supply_net create_supply_port create_supply_set describe_state_transition
  load_upf map_isolation_cell map_level_shifter_cell map_power_switch map_retention_cell
  merge_power_domains name_format set_design_attributes set_design_top
  set_domain_supply_net set_equivalent set_isolation set_isolation_control set_level_shifter
  set_partial_on_translation set_pin_related_supply set_port_attributes set_power_switch
  set_retention set_retention_control set_retention_elements set_scope
  set_simstate_behavior upf_version use_interface_cell
}

# Sort the commands. OpenROAD gets those that it takes, with every option. This script
# reads the -elements that a set_isolation -update adds, since the precedence of the
# strategies depends on them. The rest is left to check_upf_layout.tcl.
set kept [lrepeat [llength $lines] {}]
set openroad_count 0
set own_elements {}
set own_count 0
set left {}
foreach command $commands {
  lassign $command first last text
  regsub -all {\\\n} $text { } words
  if {[catch {llength $words}]} {
    fail "line $first is no Tcl list"
  }
  set name [lindex $words 0]
  set options [lsearch -all -inline -regexp [lrange $words 1 end] {^-[A-Za-z_]}]
  set span [expr {$first == $last ? $first : "$first-$last"}]
  set where [expr {$first == $last ? "line $first" : "lines $first-$last"}]
  set shown [string trim [regsub -all {\s+} $words { }]]

  set taken [dict exists $reader $name]
  foreach option $options {
    if {$taken && $option ni [dict get $reader $name]} {
      set taken 0
    }
  }
  set own [expr {$name eq "set_isolation" && "-update" in $options && "-elements" in $options}]
  foreach option $options {
    if {$option ni {-domain -update -elements}} {
      set own 0
    }
  }

  if {$taken} {
    for {set line $first} {$line <= $last} {incr line} {
      lset kept $line-1 [lindex $lines $line-1]
    }
    incr openroad_count
    report "$upf $where, read by openroad: $shown"
  } elseif {$own} {
    set strategy {}
    set domain {}
    set elements {}
    for {set index 1} {$index < [llength $words]} {incr index} {
      switch -- [lindex $words $index] {
        -domain {set domain [lindex $words [incr index]]}
        -elements {set elements [lindex $words [incr index]]}
        -update {}
        default {set strategy [lindex $words $index]}
      }
    }
    dict lappend own_elements $strategy {*}$elements
    dict set own_domain $strategy $domain
    incr own_count
    report "$upf $where, read by this check: $shown"
  } elseif {$name in $standard} {
    lappend left $span
    report "$upf $where, left to check_upf_layout.tcl: $shown"
  } else {
    fail "$where: $name is no UPF command"
  }
}

# Kit and macro views
suppress_message STA 1212
suppress_message STA 1140
utl::teeStringBegin
set status [catch {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_2*1*.lib.gz]
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
  }
  if {$level eq "id_dict"} {
    read_lef $platform/lef/fakeregfile_64x64.lef
    read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
    read_lef $bank_lef
    read_liberty $bank_lib
  } else {
    read_lef $platform/lef/fakeram_256x128.lef
    read_liberty $platform/lib/NLDM/fakeram_256x128.lib
  }
  read_verilog $netlist
  link_design $level
} message]
set output [utl::teeStringEnd]
if {$status} {
  regexp -line {^\[ERROR [A-Z]+-[0-9]+\] (.*)$} $output -> message
  fail "netlist not loaded: $message"
}
set block [ord::get_db_block]

# Power intent that OpenROAD takes
# The commands go to read_upf in a copy that keeps their line numbers. read_upf only
# sources the file. It stores instance and signal names without looking them up and
# reports an unknown domain as a warning alone, so its output is searched for warnings
# and every name is looked up below.
set channel [file tempfile subset .upf]
puts $channel [join $kept \n]
close $channel
utl::teeStringBegin
set status [catch {read_upf -file $subset} message]
set output [utl::teeStringEnd]
file delete $subset
if {$status} {
  set line ?
  regexp {file "[^"]*" line ([0-9]+)\)} $::errorInfo -> line
  regexp -line {^\[ERROR [A-Z]+-[0-9]+\] (.*)$} $output -> message
  fail "read_upf stopped at line $line: $message"
}
set messages [regexp -all -inline -line {^\[(WARNING|ERROR) [A-Z]+-[0-9]+\].*$} $output]
if {[llength $messages]} {
  fail "read_upf reported [lindex $messages 0]"
}

# Domains and their elements. A dot stands for the level itself.
set domains [$block getPowerDomains]
if {![llength $domains]} {
  fail "no power domain read"
}
set owner {}
set top_domain {}
foreach domain $domains {
  set name [$domain getName]
  set elements [$domain getElements]
  if {![llength $elements]} {
    fail "domain $name has no elements"
  }
  foreach element $elements {
    if {[dict exists $owner $element]} {
      fail "$element is in domain [dict get $owner $element] and in $name"
    }
    dict set owner $element $name
    if {$element eq "."} {
      set top_domain $name
    } elseif {[$block findInst $element] eq "NULL"} {
      fail "domain $name names $element, which is not an instance of $level"
    }
  }
  report "domain $name holds [join [lmap element $elements {expr {$element eq {.} ? "$level itself" : $element}}] {, }]"
}
if {$top_domain eq {}} {
  fail "no domain holds $level itself"
}

# Banks of the top
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dict_bank" && ![dict exists $owner [$inst getName]]} {
    fail "bank [$inst getName] is in no power domain"
  }
}

# Isolation strategies and the bank outputs that each one covers. A strategy that names
# its elements takes precedence on them over one that applies to a whole domain.
set isolations [$block getIsolations]
if {$level eq "id_dict" && ![llength $isolations]} {
  fail "no isolation strategy read"
}
dict for {strategy elements} $own_elements {
  set isolation [$block findIsolation $strategy]
  if {$isolation eq "NULL"} {
    fail "set_isolation -update names $strategy, which openroad did not read"
  }
  if {[[$isolation getPowerDomain] getName] ne [dict get $own_domain $strategy]} {
    fail "set_isolation -update puts $strategy in domain [dict get $own_domain $strategy], not in [[$isolation getPowerDomain] getName]"
  }
}

proc output_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getSigType] eq "SIGNAL"} {
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $pins
}

set covered {}
foreach pass {elements domain} {
  foreach isolation $isolations {
    set name [$isolation getName]
    set domain [[$isolation getPowerDomain] getName]
    set applies [$isolation getAppliesTo]
    set pins {}
    if {$pass eq "elements" && [dict exists $own_elements $name]} {
      foreach element [dict get $own_elements $name] {
        lassign [split $element /] inst_name port
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL" || ![dict exists $owner $inst_name]
            || [dict get $owner $inst_name] ne $domain} {
          fail "isolation $name names $element, which is not on an element of $domain"
        }
        set matches {}
        foreach pin [output_pins $inst] {
          if {[regsub {\[[0-9]+\]$} $pin {}] eq $element} {
            lappend matches $pin
          }
        }
        if {![llength $matches]} {
          fail "isolation $name names $element, which is no output of [[$inst getMaster] getName]"
        }
        lappend pins {*}$matches
      }
    } elseif {$pass eq "domain" && ![dict exists $own_elements $name]} {
      if {$applies ne "outputs"} {
        fail "isolation $name names no elements and applies to '$applies', which this check does not trace"
      }
      foreach element [dict keys [dict filter $owner value $domain]] {
        if {$element eq "."} {
          fail "isolation $name applies to the outputs of $level itself, which this check does not trace"
        }
        foreach pin [output_pins [$block findInst $element]] {
          if {![dict exists $covered $pin]} {
            lappend pins $pin
          }
        }
      }
    } else {
      continue
    }
    foreach pin $pins {
      if {[dict exists $covered $pin] && [dict get $covered $pin] ne $name} {
        fail "$pin is under isolation [dict get $covered $pin] and $name"
      }
      dict set covered $pin $name
    }
  }
}

# Paths through a pin, by their end pins
proc path_ends {pin} {
  set ends {}
  foreach end [find_timing_paths -through [get_pins $pin] -unconstrained \
      -endpoint_path_count 1 -group_path_count 100000] {
    lappend ends [get_full_name [$end pin]]
  }
  return [lsort -unique $ends]
}

# Cell pins that a pin drives
proc load_pins {pin} {
  set net [get_nets -quiet -of_objects [get_pins $pin]]
  if {$net eq {}} {
    return {}
  }
  return [get_pins -quiet -of_objects $net -filter "direction == input"]
}

# Names of the pins and ports that a pin drives
proc loads {pin} {
  set names [lmap load [load_pins $pin] {get_full_name $load}]
  set net [get_nets -quiet -of_objects [get_pins $pin]]
  if {$net ne {}} {
    foreach port [get_ports -quiet -of_objects $net] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

# Logic values at the outputs of the cells that a pin drives
proc load_values {pin} {
  set values {}
  foreach load [load_pins $pin] {
    set cell [get_cells -of_objects $load]
    foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      lappend values [get_full_name $output] [sta::pin_sim_logic_value $output]
    }
  }
  return $values
}

# Covered outputs pass through every load while no constant is set
set unloaded 0
foreach pin [dict keys $covered] {
  set load_names [loads $pin]
  if {![llength $load_names]} {
    incr unloaded
    continue
  }
  set ends [path_ends $pin]
  if {![llength $ends]} {
    fail "no path from $pin, so its clamp cannot be traced"
  }
  foreach end $ends {
    if {$end in $load_names} {
      fail "$pin reaches $end with no clamp in between"
    }
  }
}

# Isolation control and clamps. A control signal is matched as a port, then as a net
# under its RTL name with / or . between levels. Synthesis keeps a register's output
# only under one of its aliases, so the last resort is the single register whose name
# ends in the signal's own name.
foreach isolation $isolations {
  set name [$isolation getName]
  set signal [$isolation getIsolationSignal]
  set sense [$isolation getIsolationSense]
  set clamp [$isolation getClampValue]
  set location [$isolation getLocation]
  if {$signal eq ""} {
    fail "isolation $name has no isolation signal"
  }
  if {$sense ni {high low}} {
    fail "isolation $name has sense '$sense'"
  }
  if {$clamp ni {0 1}} {
    fail "isolation $name clamps to '$clamp', which this check does not trace"
  }
  if {$location ne "parent"} {
    fail "isolation $name is placed in '$location', but this check traces clamps in the parent only"
  }
  set active [expr {$sense eq "high" ? 1 : 0}]

  set flat [string map {/ .} $signal]
  if {[get_ports -quiet $signal] ne {}} {
    set match "port $signal"
    set controls [list [get_ports $signal] $active]
  } elseif {[set net [get_nets -quiet [list $signal $flat]]] ne {}} {
    set match "net [get_full_name [lindex $net 0]]"
    set driver [get_pins -quiet -of_objects [lindex $net 0] -filter "direction == output"]
    if {[llength $driver] != 1} {
      fail "isolation $name: net $signal has [llength $driver] drivers"
    }
    set controls [list $driver $active]
  } else {
    set leaf [lindex [split $flat .] end]
    set exact {}
    set aliases {}
    foreach register [all_registers -cells -edge_triggered] {
      set register_name [string map {\\ {}} [get_full_name $register]]
      set base [lindex [split $register_name {$}] 0]
      if {$base eq $flat} {
        lappend exact $register
      } elseif {[lindex [split $base .] end] eq $leaf} {
        lappend aliases $register
      }
    }
    if {[llength $exact] == 1} {
      set register [lindex $exact 0]
      set match "register [get_full_name $register]"
    } elseif {![llength $exact] && [llength $aliases] == 1} {
      set register [lindex $aliases 0]
      set match "register [get_full_name $register], the only one named after $leaf"
    } else {
      fail "isolation $name: $signal is no port or net, and [llength $exact] registers are named $flat and [llength $aliases] after $leaf"
    }

    # A register output that gives the inverted state takes the inverted value
    set controls {}
    foreach output [get_pins -of_objects $register -filter "direction == output"] {
      set function [[sta::Pin_liberty_port $output] function]
      if {$function eq "IQ"} {
        lappend controls $output $active
      } elseif {$function eq "IQN"} {
        lappend controls $output [expr {!$active}]
      } else {
        fail "isolation $name: cannot tell the polarity of [get_full_name $output] ($function)"
      }
    }
  }

  set pins [dict keys [dict filter $covered value $name]]
  if {![llength $pins]} {
    fail "isolation $name covers no output"
  }

  # Clamps closed
  set closed {}
  foreach {control value} $controls {
    set_case_analysis $value $control
  }
  foreach pin $pins {
    set load_names [loads $pin]
    foreach end [path_ends $pin] {
      if {$end ni $load_names} {
        fail "isolation $name: with $signal $sense, a path from $pin still reaches $end"
      }
    }
    dict set closed $pin [load_values $pin]
  }
  foreach {control value} $controls {
    unset_case_analysis $control
  }

  # Clamps open, outputs at the clamp value. The loads must give the same constants as
  # with the clamps closed.
  foreach {control value} $controls {
    set_case_analysis [expr {!$value}] $control
  }
  set_case_analysis $clamp [get_pins $pins]
  foreach pin $pins {
    foreach {output value} [load_values $pin] {
      set closed_value [dict get [dict get $closed $pin] $output]
      if {$closed_value ni {0 1}} {
        fail "isolation $name: with $signal $sense, $output after $pin is not constant"
      }
      if {$value ne $closed_value} {
        fail "isolation $name: $output after $pin is $closed_value with $signal $sense, but $value with $pin at $clamp"
      }
    }
  }
  unset_case_analysis [get_pins $pins]
  foreach {control value} $controls {
    unset_case_analysis $control
  }

  set scope [expr {[dict exists $own_elements $name] ? "outputs that it names" : "outputs of [[$isolation getPowerDomain] getName]"}]
  report "isolation $name: [llength $pins] $scope stop at their first cell with $signal $sense ($match), where they read as $clamp"
}
if {$unloaded} {
  report "$unloaded covered outputs drive nothing"
}

set summary "openroad read $openroad_count of the commands and this check $own_count, and they agree with $netlist"
if {[llength $left]} {
  append summary "; [llength $left] commands (lines [join $left {, }]) are left to check_upf_layout.tcl"
}
puts "PASS upf $level: $summary"
