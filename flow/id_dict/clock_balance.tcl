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
proc balance_bank_trunk {port_net register_roots bank_pins trunk_root latency corner master tolerance} {
  set block [ord::get_db_block]
  set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  set x [$block dbuToMicrons [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
  set y [$block dbuToMicrons [$port_box yMax]]
  set register_loads $register_roots
  set trunk_load [$trunk_root findITerm A]
  for {set step 0} {$step < 40} {incr step} {
    set registers [mean_clock_arrival clk $corner]
    set banks [expr {[mean_pin_arrival $bank_pins $corner] + $latency}]
    set lead [expr {$banks - $registers}]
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

# Each register file gets a driver of its own beside its clock pins. It is fed from
# the path of the register tree down to the nearest leaf, at the first buffer from the
# leaf up that reaches the lead ahead of the registers' mean with the driver. The
# macros need 50 ps of hold on every input, and the early clock gives most of it
# without hold buffers.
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
    set driver [clock_buffer clkbuf_$name $master $pin_x $pin_y]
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
