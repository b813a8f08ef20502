# Clock trunk helpers of the top: buffers by odb, balance against the banks' latency

proc clock_buffer {name master x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Bank register clock latency behind its clock pin at one corner, in ps, as the bank
# flow writes it beside its Liberty view. The view's own min_clock_tree_path is the
# SRAM clock pins' latency, well short of the registers'.
proc bank_register_latency {corner} {
  set file [file join $::bank_abstract dict_bank_$corner.latency]
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp {register_clock_latency_ps\s+([-0-9.]+)} $text -> value]} {
    error "$file states no register_clock_latency_ps"
  }
  return $value
}

# Mean clock arrival over pins at one corner, in ps
proc mean_pin_arrival {pins corner} {
  set total 0.0
  foreach pin $pins {
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    set total [expr {$total + 1e12 * [dict get $arrival clk $corner]}]
  }
  return [expr {$total / [llength $pins]}]
}

# The cell that drives a pin's net
proc driver_of {iterm} {
  set driver [driver_net_iterm [$iterm getNet]]
  if {$driver eq "NULL"} {
    error "[pin_name $iterm] has no driver"
  }
  return [$driver getInst]
}

# Delay buffers go in front of the early side's root, one at a time, until the bank
# registers (pin plus view latency) and the top's registers arrive within the
# tolerance of each other.
proc balance_bank_trunk {port_net register_roots bank_pins trunk_root latency corner master tolerance aim} {
  set block [ord::get_db_block]
  set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  set x [$block dbuToMicrons [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
  set y [$block dbuToMicrons [$port_box yMax]]
  set register_loads $register_roots
  set trunk_load [$trunk_root findITerm A]
  for {set step 0} {$step < 40} {incr step} {
    set registers [mean_clock_arrival clk $corner]
    set banks [expr {[mean_pin_arrival $bank_pins $corner] + $latency}]
    set lead [expr {$banks - $registers - $aim}]
    puts [format "Clock balance %d: registers %.1f ps, bank registers %.1f ps" $step $registers $banks]
    if {abs($lead) <= $tolerance} {
      return $step
    }
    if {$lead > 0} {
      set name clkpad_regs_$step
      set loads $register_loads
      set location [list $x [expr {$y + 3.0}]]
    } else {
      set name clkpad_bank_$step
      set loads [list $trunk_load]
      set location [list $x [expr {$y + 4.5}]]
    }
    insert_buffer -buffer_cell $master -net [$port_net getName] -load_pins [lmap iterm $loads { pin_name $iterm }] \
      -location $location -buffer_name $name -net_name ${name}_net
    set pad [driver_of [lindex $loads 0]]
    if {$lead > 0} {
      set register_loads [list [$pad findITerm A]]
    } else {
      set trunk_load [$pad findITerm A]
    }
    estimate_parasitics -placement
  }
  error "clock balance did not converge in 40 buffers"
}

# Nets of the ungated register tree, from the port down to the leaves
proc register_tree_nets {root} {
  set nets {}
  set frontier [list $root]
  set seen [dict create]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      lappend nets $net
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]] || [string match clkbuf_u_bank* [$inst getName]]} {
          continue
        }
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL" && ![dict exists $seen [$out getName]]} {
          dict set seen [$out getName] 1
          lappend next $out
        }
      }
    }
    set frontier $next
  }
  return $nets
}

# Nearest x of a VDD strap on the given layer that crosses y outside the macro's box,
# in DBU
proc supply_strap_x {x y layer box} {
  set best ""
  foreach wire [[[ord::get_db_block] findNet VDD] getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne $layer} {
        continue
      }
      if {[$shape yMin] > $y || [$shape yMax] < $y} {
        continue
      }
      set centre [expr {([$shape xMin] + [$shape xMax]) / 2}]
      if {$centre >= [$box xMin] && $centre <= [$box xMax]} {
        continue
      }
      if {$best eq "" || abs($centre - $x) < abs($best - $x)} {
        set best $centre
      }
    }
  }
  if {$best eq ""} {
    error "no VDD strap on $layer crosses y $y"
  }
  return $best
}

# Each register file gets a driver of its own near its clock pins. It is fed from
# the path of the register tree down to the nearest leaf, at the first buffer from the
# leaf up that reaches the lead ahead of the registers' mean with the driver. The
# macros need 50 ps of hold on every input, and the early clock gives most of it
# without hold buffers.
#
# The driver stands on the nearest VDD strap column rather than at the pins. The pins
# lie at a macro's corner, up to 6.6 um along the rail from the nearest strap, and a
# BUFx12 at that rail's end dropped 13.1 mV on VDD in top run 18 (limit 12.6).
proc drive_register_files {pins root lead corner master driver_delay} {
  set registers [mean_clock_arrival clk $corner]
  set wanted [expr {$registers - $lead - $driver_delay}]
  set leaves {}
  foreach net [register_tree_nets $root] {
    set flops 0
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        incr flops
      }
    }
    if {$flops && $driver ne "NULL"} {
      lassign [[$driver getInst] getLocation] x y
      lappend leaves [list $x $y $net]
    }
  }

  set macros [dict create]
  foreach pin $pins {
    dict lappend macros [[$pin getInst] getName] $pin
  }
  dict for {name macro_pins} $macros {
    set box [[lindex $macro_pins 0] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach leaf $leaves {
      lassign $leaf x y net
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $net]
      }
    }
    set net [lindex $best 1]
    while 1 {
      set driver [driver_net_iterm $net]
      if {$driver eq "NULL"} {
        set arrival 0.0
        break
      }
      set arrival [::clock_arrival::at_vertex [lindex [[get_pins [pin_name $driver]] vertices] 0] rise 1]
      set arrival [expr {1e12 * [dict get $arrival clk $corner]}]
      if {$arrival <= $wanted} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    set macro_box [[[lindex $macro_pins 0] getInst] getBBox]
    set strap_x [supply_strap_x $pin_x $pin_y M5 $macro_box]
    set width [[[ord::get_db] findMaster $master] getWidth]
    set driver [clock_buffer clkbuf_$name $master [expr {$strap_x - $width / 2}] $pin_y]
    [$driver findITerm A] connect $net
    set leaf [clock_net clk_$name]
    [$driver findITerm Y] connect $leaf
    foreach pin $macro_pins {
      $pin connect $leaf
    }
    puts [format "Clock: %s fed from %s (%.1f ps), wanted %.1f ps" $name [$net getName] $arrival $wanted]
  }
}

proc driver_net_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Insertion, spread and slew at the top's registers, and the banks' registers against them
proc report_clock_balance {stage bank_pins} {
  set lines {}
  lassign [::clock_arrival::measure clk] name sinks means
  foreach corner $::corners {
    set times {}
    dict for {pin corners} $sinks {
      lappend times [expr {1e12 * [dict get $corners $corner]}]
    }
    set mean [expr {1e12 * [dict get $means $corner]}]
    set banks [mean_pin_arrival $bank_pins $corner]
    set latency [bank_register_latency $corner]
    lappend lines [format "%s %s: %d registers, insertion %.1f ps (%.1f to %.1f), spread %.1f ps" \
      $stage $corner [llength $times] $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
      [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
    lappend lines [format "%s %s: bank clock pins %.1f ps, %.1f ps ahead of the registers" \
      $stage $corner $banks [expr {$mean - $banks}]]
    lappend lines [format "%s %s: bank registers %.1f ps (%.1f ps behind the pin), %.1f ps after the registers" \
      $stage $corner [expr {$banks + $latency}] $latency [expr {$banks + $latency - $mean}]]
    set buffers [mean_pin_arrival [register_file_clock_pins] $corner]
    lappend lines [format "%s %s: register file clock pins %.1f ps, %.1f ps ahead of the registers" \
      $stage $corner $buffers [expr {$mean - $buffers}]]
  }

  # Worst over the loaded corners, which the slow one sets
  set slew 0.0
  dict for {pin corners} $sinks {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  lappend lines [format "%s: register clock pin slew up to %.1f ps" $stage $slew]
  set channel [open [file join $::report_dir $stage.clock.txt] w]
  foreach line $lines {
    puts "Clock $line"
    puts $channel $line
  }
  close $channel
}

proc register_file_clock_pins {} {
  set pins {}
  foreach cell [get_cells -filter "ref_name == fakeregfile_64x64"] {
    lappend pins [get_pins [get_full_name $cell]/rclk]
  }
  return $pins
}

proc bank_clock_pins {} {
  set pins {}
  foreach cell [get_cells -filter "ref_name == dict_bank"] {
    lappend pins [get_pins [get_full_name $cell]/clk]
  }
  return $pins
}

# Register clock pins behind each clock gate, by gate instance name
proc gated_register_groups {} {
  set groups [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set frontier [list [[$inst findITerm GCLK] getNet]]
    set pins {}
    while {[llength $frontier]} {
      set net [lindex $frontier 0]
      set frontier [lrange $frontier 1 end]
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if {[regexp {^(BUF|INV)} $master]} {
          lappend frontier [[$load findITerm Y] getNet]
        } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
          lappend pins [get_pins [pin_name $iterm]]
        }
      }
    }
    if {[llength $pins]} {
      dict set groups [$inst getName] $pins
    }
  }
  return $groups
}

# The tree builder hangs the clock gates on a tree of their own and balances it
# coarsely against the registers': at the top, run 9's gated registers came 10 to
# 55 ps ahead of the ungated ones at the clock tree stage. Delay buffers go in front of
# each early gate's clock pin, one a round, until every gated group's mean is within
# the tolerance of the ungated registers' mean.
proc balance_gated_branches {corner master tolerance} {
  set block [ord::get_db_block]
  set groups [gated_register_groups]
  set gated [dict create]
  dict for {gate pins} $groups {
    foreach pin $pins {
      dict set gated [get_full_name $pin] 1
    }
  }
  set added 0
  for {set round 0} {$round < 8} {incr round} {
    lassign [::clock_arrival::measure clk] clock_name sinks means
    set total 0.0
    set count 0
    dict for {pin corners} $sinks {
      if {![dict exists $gated [get_full_name $pin]]} {
        set total [expr {$total + 1e12 * [dict get $corners $corner]}]
        incr count
      }
    }
    set target [expr {$total / $count}]
    set early {}
    dict for {gate pins} $groups {
      set mean [mean_pin_arrival $pins $corner]
      if {$target - $mean > $tolerance} {
        lappend early $gate
        puts [format "Gated branch %d: %s at %.1f ps, ungated registers at %.1f ps" $round $gate $mean $target]
      }
    }
    if {![llength $early]} {
      puts "Gated branches: $added delay buffers, every branch within $tolerance ps"
      return $added
    }
    foreach gate $early {
      set inst [$block findInst $gate]
      set clock_pin [$inst findITerm CLK]
      lassign [$inst getLocation] x y
      set name clkdelay_[regsub -all {[][\\.]} $gate _]_$round
      insert_buffer -buffer_cell $master -net [[$clock_pin getNet] getName] -load_pins [list [pin_name $clock_pin]] \
        -location [list [$block dbuToMicrons $x] [$block dbuToMicrons $y]] -buffer_name $name -net_name ${name}_net
      incr added
    }
    estimate_parasitics -placement
  }
  error "gated branches did not come within $tolerance ps in 8 rounds"
}

# Leaf nets whose registers lie in two groups far apart get a second leaf buffer of the
# same cell at the far group, fed from the leaf buffer's own input, and a buffer that
# drives only registers moves to them where it stands far off. In run 9 the tree
# builder left 20 leaves with a register over 30 um from their buffer (up to 58 um),
# and those registers came 30 to 50 ps late once routed. The groups come from two
# means on the register places; a leaf splits where their centres are more than
# spread um apart.
proc split_wide_leaves {spread} {
  set block [ord::get_db_block]
  set limit [$block micronsToDbu $spread]
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^S?DF} [[[$iterm getInst] getMaster] getName]]} {
        lappend sinks $iterm
      }
    }
    if {$driver ne "" && [llength $sinks] >= 4 && [string match BUF* [[$driver getMaster] getName]]} {
      lappend leaves [list $net $driver $sinks [expr {[llength $sinks] + 1 == [llength [$net getITerms]]}]]
    }
  }

  set added 0
  foreach leaf $leaves {
    lassign $leaf net driver sinks sinks_only
    set places [lmap iterm $sinks { [$iterm getInst] getLocation }]

    # Two means, seeded by the two registers furthest apart along the longer side
    set xs [lmap place $places { lindex $place 0 }]
    set ys [lmap place $places { lindex $place 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $places]
    set centres [list [lindex $sorted 0] [lindex $sorted end]]
    for {set pass 0} {$pass < 10} {incr pass} {
      set groups [list {} {}]
      set index 0
      foreach place $places {
        set distances [lmap centre $centres {
          expr {abs([lindex $place 0] - [lindex $centre 0]) + abs([lindex $place 1] - [lindex $centre 1])}
        }]
        set side [expr {[lindex $distances 0] <= [lindex $distances 1] ? 0 : 1}]
        lset groups $side [concat [lindex $groups $side] $index]
        incr index
      }
      if {![llength [lindex $groups 0]] || ![llength [lindex $groups 1]]} {
        break
      }
      set centres [lmap group $groups {
        set sx 0
        set sy 0
        foreach member $group {
          incr sx [lindex $places $member 0]
          incr sy [lindex $places $member 1]
        }
        list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
      }]
    }
    if {![llength [lindex $groups 0]] || ![llength [lindex $groups 1]]} {
      continue
    }
    lassign $centres near far
    if {abs([lindex $near 0] - [lindex $far 0]) + abs([lindex $near 1] - [lindex $far 1]) <= $limit} {
      # One group, but the buffer may stand far off: the builder left a branch buffer of
      # u_offset_sum.high_clk 100 um from its 9 registers, which then saw 138 ps of slew.
      lassign [$driver getLocation] dx dy
      set cx [expr {([lindex $near 0] * [llength [lindex $groups 0]] + [lindex $far 0] * [llength [lindex $groups 1]]) / [llength $sinks]}]
      set cy [expr {([lindex $near 1] * [llength [lindex $groups 0]] + [lindex $far 1] * [llength [lindex $groups 1]]) / [llength $sinks]}]
      if {$sinks_only && abs($cx - $dx) + abs($cy - $dy) > $limit} {
        $driver setLocation $cx $cy
        puts [format "Clock: leaf buffer %s moved %.1f um to its %d registers" [$driver getName] \
          [$block dbuToMicrons [expr {abs($cx - $dx) + abs($cy - $dy)}]] [llength $sinks]]
        incr added
      }
      continue
    }

    # The group nearer the present buffer keeps it
    lassign [$driver getLocation] dx dy
    if {abs([lindex $far 0] - $dx) + abs([lindex $far 1] - $dy) < abs([lindex $near 0] - $dx) + abs([lindex $near 1] - $dy)} {
      set groups [lreverse $groups]
      set centres [lreverse $centres]
      lassign $centres near far
    }
    set input [[$driver findITerm A] getNet]
    set name [$driver getName]_split
    set buffer [odb::dbInst_create $block [$driver getMaster] $name]
    $buffer setLocation {*}$far
    $buffer setPlacementStatus PLACED
    set split_net [clock_net [$net getName]_split]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $split_net
    foreach member [lindex $groups 1] {
      set iterm [lindex $sinks $member]
      $iterm disconnect
      $iterm connect $split_net
    }
    $driver setLocation {*}$near
    puts [format "Clock: leaf %s split, %d registers moved to %s at %.1f %.1f um" [$net getName] \
      [llength [lindex $groups 1]] $name [$block dbuToMicrons [lindex $far 0]] [$block dbuToMicrons [lindex $far 1]]]
    incr added
  }
  return $added
}

# Leaf buffers whose registers arrive early against the bulk of the tree get delay
# buffers in front of them, one a round, while more than the tolerance early. The
# target is a high percentile of the leaves' mean arrivals before the first round, so
# that a few late leaves do not pull the whole tree up, and it stays fixed: taken
# afresh each round, it rose with the delayed leaves (a trial added 497 buffers). In run 10's first tree the registers spread 76 ps at
# SS, with the leaves at the strip's west end latest.
proc balance_leaves {corner master tolerance percentile} {
  set block [ord::get_db_block]
  set added 0
  for {set round 0} {$round < 4} {incr round} {
    lassign [::clock_arrival::measure clk] clock_name sinks means
    set leaves [dict create]
    dict for {pin corners} $sinks {
      set iterm [sta::sta_to_db_pin $pin]
      set driver [driver_net_iterm [$iterm getNet]]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      dict lappend leaves [$inst getName] [expr {1e12 * [dict get $corners $corner]}]
    }
    set means {}
    dict for {leaf times} $leaves {
      lappend means [list $leaf [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
    }
    set means [lsort -real -index 1 $means]
    if {!$round} {
      set target [lindex $means [expr {int($percentile / 100.0 * ([llength $means] - 1))}] 1]
    }
    set early [lmap entry $means {
      if {$target - [lindex $entry 1] > $tolerance} { lindex $entry 0 } else { continue }
    }]
    puts [format "Leaf balance %d: %d leaves, target %.1f ps, %d early" $round [llength $means] $target [llength $early]]
    if {![llength $early]} {
      break
    }
    foreach leaf $early {
      set inst [$block findInst $leaf]
      set input [$inst findITerm A]
      lassign [$inst getLocation] x y
      set name clkskew_${added}
      insert_buffer -buffer_cell $master -net [[$input getNet] getName] -load_pins [list [pin_name $input]] \
        -location [list [$block dbuToMicrons $x] [$block dbuToMicrons $y]] -buffer_name $name -net_name ${name}_net
      incr added
    }
    estimate_parasitics -placement
  }
  puts "Leaf balance: $added delay buffers"
  return $added
}
