# Buffers on routed nets whose wire is slow for its length: a net that joins cells on
# both sides of a macro row runs round the row's free end, since the macros block the
# horizontal layers below them (M2, M4) and the vertical M5 cannot carry the crossing.
# Global route's estimate of such a net was far below the routed wire (bank run 8:
# chain_key[34], an INVx2 with its loads 35 um away, 560 ps at SS over a 150 um
# detour), and repair_design in an ECO sees estimates only (EST-0027). Here the routed
# parasitics decide which nets get a buffer, and the geometry decides where.

# The routed load pins over threshold_ps of slew at any loaded corner, as pin names
proc slow_pins {threshold_ps} {
  set pins {}
  foreach pin [get_pins -hierarchical * -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $threshold_ps} {
      lappend pins [get_full_name $pin]
    }
  }
  return $pins
}

# Placed macros as {name xmin ymin xmax ymax} in um
proc macro_boxes {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst isPlaced]} {
      set box [$inst getBBox]
      lappend boxes [list [$inst getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  return $boxes
}

# The pin's place in um: its shapes' centre on a macro, its instance's centre otherwise
proc pin_point {iterm} {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set box [$iterm getBBox]
  } else {
    set box [[$iterm getInst] getBBox]
  }
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# The macros that stand across the horizontal line from (x0, y0) to (x1, y1): each lies
# between the two in x, and spans both ends' y
proc blocking_macros {macros x0 y0 x1 y1} {
  set left [expr {min($x0, $x1)}]
  set right [expr {max($x0, $x1)}]
  set blocking {}
  foreach macro $macros {
    lassign $macro - xmin ymin xmax ymax
    if {$xmin >= $left && $xmax <= $right && $ymin < min($y0, $y1) && $ymax > max($y0, $y1)} {
      lappend blocking $macro
    }
  }
  return $blocking
}

# One buffer for each net that drives a pin over threshold_ps. It drives the loads that
# a macro separates from the driver, placed just past the macros' free end, midway
# across them, so that the detour is cut in half; where no macro stands between, it
# drives the slow loads from midway between the driver and them. Returns the number of
# buffers.
proc buffer_detoured_nets {threshold_ps cell} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set core_bottom [expr {[$core yMin] / $dbu}]
  set core_top [expr {[$core yMax] / $dbu}]
  set macros [macro_boxes]
  set nets {}
  foreach name [slow_pins $threshold_ps] {
    set net [get_nets -of_objects [get_pins $name]]
    dict lappend nets [get_full_name $net] $name
  }
  set count 0
  dict for {name slow} $nets {
    set sta_net [get_nets $name]
    set driver {}
    set loads {}
    foreach pin [get_pins -of_objects $sta_net] {
      set direction [get_property $pin direction]
      if {$direction eq "output"} {
        set driver $pin
      } elseif {$direction eq "input"} {
        lappend loads $pin
      }
    }
    if {$driver eq "" || [llength [get_ports -quiet -of_objects $sta_net]]} {
      puts "ECO: net $name is slow ([join $slow {, }]) but has a port or no cell driver; left to repair_design"
      continue
    }
    lassign [pin_point [sta::sta_to_db_pin $driver]] dx dy
    set far {}
    set blockers {}
    foreach pin $loads {
      lassign [pin_point [sta::sta_to_db_pin $pin]] lx ly
      set blocking [blocking_macros $macros $dx $dy $lx $ly]
      if {[llength $blocking]} {
        lappend far $pin
        lappend blockers {*}$blocking
      }
    }
    if {[llength $far]} {
      set blockers [lsort -unique $blockers]
      set xmin [tcl::mathfunc::min {*}[lmap box $blockers { lindex $box 1 }]]
      set xmax [tcl::mathfunc::max {*}[lmap box $blockers { lindex $box 3 }]]
      set ymin [tcl::mathfunc::min {*}[lmap box $blockers { lindex $box 2 }]]
      set ymax [tcl::mathfunc::max {*}[lmap box $blockers { lindex $box 4 }]]
      # The free end is the one with room for cells; of two, the nearer to the driver
      set below [expr {$ymin - $core_bottom > 2.0}]
      set above [expr {$core_top - $ymax > 2.0}]
      if {$below && (!$above || abs($dy - $ymin) <= abs($ymax - $dy))} {
        set location [list [expr {($xmin + $xmax) / 2.0}] [expr {$ymin - 1.0}]]
      } elseif {$above} {
        set location [list [expr {($xmin + $xmax) / 2.0}] [expr {$ymax + 1.0}]]
      } else {
        puts "ECO: net $name crosses macros that span the core; left to repair_design"
        continue
      }
    } else {
      set far [lmap pin $loads { expr {[get_full_name $pin] in $slow ? $pin : [continue]} }]
      set xs [lmap pin $far { lindex [pin_point [sta::sta_to_db_pin $pin]] 0 }]
      set ys [lmap pin $far { lindex [pin_point [sta::sta_to_db_pin $pin]] 1 }]
      set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
      set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      set location [list [expr {($dx + $cx) / 2.0}] [expr {($dy + $cy) / 2.0}]]
      # A midpoint on a macro moves to the macro's nearer free edge in y
      lassign $location x y
      foreach macro $macros {
        lassign $macro - xmin ymin xmax ymax
        if {$x > $xmin && $x < $xmax && $y > $ymin && $y < $ymax} {
          if {$ymin - $core_bottom > 2.0 && ($core_top - $ymax <= 2.0 || $y - $ymin <= $ymax - $y)} {
            set location [list $x [expr {$ymin - 1.0}]]
          } else {
            set location [list $x [expr {$ymax + 1.0}]]
          }
        }
      }
    }
    incr count
    insert_buffer -buffer_cell $cell -net $name -load_pins $far -location $location \
      -buffer_name detour_buffer_$count
    puts [format "ECO: net %s (%s) buffered at (%.1f, %.1f) um for %d of %d loads" $name \
      [join $slow {, }] {*}$location [llength $far] [llength $loads]]
  }
  return $count
}
