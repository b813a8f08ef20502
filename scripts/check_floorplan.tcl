# Holds a placed level and its flow settings to the floorplan and scan targets
source flow/common/flow.tcl
read_platform {TT}
read_db $::env(DATABASE)
set block [ord::get_db_block]

# The specification's targets for each level. Signal and supply layers come from the
# level's locked limits.
set targets [dict create \
  dict_bank {utilization_max 53.0 chains 2 pin_edges {* south} partitions {} partition_gap_max {}} \
  id_dict {utilization_max {} chains 2 pin_edges {s_axis_* south m_axis_* south clk south * west} partitions dict_bank partition_gap_max 10.0}]
set target [dict get $targets $level]
set limits [read [open signoff/$level.limits.toml]]
regexp {top_layer\s*=\s*"(\w+)"} $limits -> signal_top_layer
regexp {top_supply_layer\s*=\s*"(\w+)"} $limits -> supply_top_layer
set tap_reach 30.0

set failures 0
proc verdict {name faults {figure ""}} {
  if {[llength $faults]} {
    incr ::failures
    puts "FAIL $name $figure"
    foreach fault [lrange $faults 0 19] {
      puts "  $fault"
    }
    if {[llength $faults] > 20} {
      puts "  ... [llength $faults] in all"
    }
  } else {
    puts "pass $name $figure"
  }
}

proc microns {value} {
  return [[ord::get_db_block] dbuToMicrons $value]
}

proc box_area {box} {
  return [expr {[microns [expr {[$box xMax] - [$box xMin]}]] * [microns [expr {[$box yMax] - [$box yMin]}]]}]
}

proc box_width {box} {
  return [microns [expr {[$box xMax] - [$box xMin]}]]
}

proc box_height {box} {
  return [microns [expr {[$box yMax] - [$box yMin]}]]
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set core [$block getCoreArea]

# Utilization: cells, taps and macros over the core
set used 0.0
foreach inst [concat $macros $cells] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    continue
  }
  set used [expr {$used + [box_area [$inst getBBox]]}]
}
set utilization [expr {100.0 * $used / [box_area $core]}]
set faults {}
set utilization_max [dict get $target utilization_max]
if {$utilization_max ne "" && $utilization > $utilization_max} {
  lappend faults "utilization [format %.1f $utilization]% is over $utilization_max%"
}
verdict utilization $faults [format "%.1f%%" $utilization]

# Keep-outs: rows must reach every macro edge, apart from the site and row grid
set faults {}
set row_area 0.0
foreach row [$block getRows] {
  set row_area [expr {$row_area + [box_area [$row getBBox]]}]
}
set macro_area 0.0
set allowance 0.0
set site_width 0.054
set row_height 0.27
set halo_x [lindex $macro_row_halo 0]
set halo_y [lindex $macro_row_halo end]
foreach inst $macros {
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + [box_area $box]}]
  set allowance [expr {$allowance + 2 * [box_height $box] * ($halo_x + $site_width) \
    + 2 * [box_width $box] * ($halo_y + $row_height)}]
}
set keep_out [expr {[box_area $core] - $macro_area - $row_area}]
if {$keep_out > $allowance} {
  lappend faults [format "%.1f um2 of the core has no rows, more than the %.1f um2 that halos of %s um explain" \
    $keep_out $allowance $macro_row_halo]
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend faults "hard placement blockage at [[$blockage getBBox] xMin] [[$blockage getBBox] yMin]"
  }
}
verdict keep_outs $faults [format "%.1f um2 without rows" $keep_out]

# Taps within reach of every cell, counted along its row
set taps {}
foreach inst $cells {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set box [$inst getBBox]
    set row [expr {round([microns [expr {[$box yMin] - [$core yMin]}]] / $row_height)}]
    dict lappend taps $row [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
}
set faults {}
foreach inst $cells {
  set type [[$inst getMaster] getType]
  if {$type eq "CORE_WELLTAP" || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set box [$inst getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set row [expr {int(floor([microns [expr {([$box yMin] + [$box yMax]) / 2 - [$core yMin]}]] / $row_height))}]
  set reach 1e9
  if {[dict exists $taps $row]} {
    foreach tap [dict get $taps $row] {
      set reach [expr {min($reach, abs($tap - $x))}]
    }
  }
  if {$reach > $tap_reach} {
    lappend faults "[$inst getName] is [expr {$reach > 1e8 ? "in a row without taps" : [format "%.1f um from a tap" $reach]}]"
  }
}
verdict taps $faults "(within $tap_reach um)"

# Macros: never rotated, pin edges facing open core, channels between partitions
set faults {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getOrient] ni $macro_orientations} {
    lappend faults "$name is placed [$inst getOrient]"
  }
  set pin_box ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set pin_box [$iterm getBBox]
      break
    }
  }
  if {$pin_box eq ""} {
    continue
  }
  set margin [$block micronsToDbu 1.0]
  if {[$pin_box xMin] <= [$box xMin]} {
    set strip [list [expr {[$box xMin] - $margin}] [$box yMin] [$box xMin] [$box yMax]]
  } elseif {[$pin_box xMax] >= [$box xMax]} {
    set strip [list [$box xMax] [$box yMin] [expr {[$box xMax] + $margin}] [$box yMax]]
  } elseif {[$pin_box yMin] <= [$box yMin]} {
    set strip [list [$box xMin] [expr {[$box yMin] - $margin}] [$box xMax] [$box yMin]]
  } else {
    set strip [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $margin}]]
  }
  lassign $strip x0 y0 x1 y1
  if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
    lappend faults "$name turns its pins to the core edge"
    continue
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && $x0 < [$other_box xMax] && [$other_box xMin] < $x1 && $y0 < [$other_box yMax] && [$other_box yMin] < $y1} {
      lappend faults "$name turns its pins to [$other getName]"
    }
  }
}
set gap_max [dict get $target partition_gap_max]
set partitions {}
foreach inst $macros {
  if {[[$inst getMaster] getName] in [dict get $target partitions]} {
    lappend partitions $inst
  }
}
foreach inst $partitions {
  set box [$inst getBBox]
  set nearest 1e9
  foreach other $partitions {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
      continue
    }
    if {[$other_box xMin] >= [$box xMax]} {
      set nearest [expr {min($nearest, [microns [expr {[$other_box xMin] - [$box xMax]}]])}]
    }
  }
  if {$nearest < 1e8 && $nearest > $gap_max} {
    lappend faults [format "channel of %.2f um east of %s" $nearest [$inst getName]]
  }
}
if {[info exists key_macro_pattern]} {
  set key_boxes {}
  foreach inst $macros {
    if {[regexp $key_macro_pattern [string map {\\ {}} [$inst getName]]]} {
      lappend key_boxes [list [microns [[$inst getBBox] xMin]] [microns [[$inst getBBox] xMax]]]
    }
  }
  set key_boxes [lsort -real -index 0 $key_boxes]
  foreach left [lrange $key_boxes 0 end-1] right [lrange $key_boxes 1 end] {
    set gap [expr {[lindex $right 0] - [lindex $left 1]}]
    if {$gap > 0.001 && abs($gap - $channel_width) > 0.001} {
      lappend faults [format "compare channel of %.3f um, the settings give %.3f" $gap $channel_width]
    }
  }
}
verdict macros $faults "([llength $macros] macros)"

# Ports: edge, layer and written order
proc pin_edge {box} {
  set die [[ord::get_db_block] getDieArea]
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}

set faults {}
set tech [$block getTech]
set top_routing_level [[$tech findLayer $signal_top_layer] getRoutingLevel]
set supply_pins 0
set order {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend faults "$name has no pin"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {[$layer getName] eq $supply_top_layer} {
          incr supply_pins
        }
        continue
      }
      if {[$layer getRoutingLevel] > $top_routing_level} {
        lappend faults "$name is on [$layer getName], above $signal_top_layer"
      }
      set edge [pin_edge $box]
      foreach {pattern wanted} [dict get $target pin_edges] {
        if {[string match $pattern $name]} {
          break
        }
      }
      if {$edge ne $wanted} {
        lappend faults "$name is on the $edge edge, not $wanted"
      }
      set direction [expr {$edge in {south north} ? "VERTICAL" : "HORIZONTAL"}]
      if {[$layer getDirection] ne $direction} {
        lappend faults "$name is on [$layer getName], which does not run away from its edge"
      }
      dict set order $name [expr {$edge in {south north} ? [$box xMin] : [$box yMin]}]
    }
  }
}
foreach net [list $power_net $ground_net] {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
    lappend faults "supply $net has no pins"
  }
}
if {[info exists pin_groups]} {
  set written {}
  dict for {group bases} $pin_groups {
    foreach base $bases {
      set bits {}
      dict for {name position} $order {
        if {$name eq $base || ([regexp {^(.*)\[([0-9]+)\]$} $name -> stem bit] && $stem eq $base)} {
          lappend bits [list [expr {$name eq $base ? -1 : $bit}] $name]
        }
      }
      foreach bit [lsort -integer -index 0 $bits] {
        lappend written [lindex $bit 1]
      }
    }
  }
  set placed [lmap item [lsort -integer -index 1 [lmap {name position} $order { list $name $position }]] { lindex $item 0 }]
  if {$written ne $placed} {
    foreach a $written b $placed {
      if {$a ne $b} {
        lappend faults "pin order differs from the settings first at $b, where $a is written"
        break
      }
    }
  }
}
verdict pins $faults "([dict size $order] signal ports, $supply_pins supply pin shapes on $supply_top_layer)"

# Routing layers in the settings and the database
set faults {}
set settings_top [lindex $signal_layers end]
if {[[$tech findLayer $settings_top] getRoutingLevel] > $top_routing_level} {
  lappend faults "the settings route signals up to $settings_top, above $signal_top_layer"
}
if {$supply_pin_layer ne $supply_top_layer} {
  lappend faults "the settings put supply pins on $supply_pin_layer, not $supply_top_layer"
}
set max_layer [$block getMaxRoutingLayer]
if {$max_layer > $top_routing_level} {
  lappend faults "the database routes up to level $max_layer, above $signal_top_layer"
}
verdict layers $faults "(signals to $signal_top_layer, supply pins on $supply_top_layer)"

# Scan chains: ports to ports through every scan flop, within the level's supply
proc forward_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend loads {*}[forward_loads [$out getNet]]
        }
      }
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads $bterm
  }
  return $loads
}

set faults {}
set flops {}
set plain_flops 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    dict set flops [$inst getName] $inst
  } elseif {[regexp {^(DFF|SDF)} $master]} {
    incr plain_flops
  }
}
if {$plain_flops} {
  lappend faults "$plain_flops flops have no scan input"
}
if {[llength $scan_chains] != [dict get $target chains]} {
  lappend faults "the settings give [llength $scan_chains] chains, not [dict get $target chains]"
}
set enabled 0
set enable [[$block findBTerm $scan_enable] getNet]
foreach load [forward_loads $enable] {
  if {[string match *ITerm* $load] && [[$load getMTerm] getName] eq "SE" && [dict exists $flops [[$load getInst] getName]]} {
    incr enabled
  }
}
if {$enabled != [dict size $flops]} {
  lappend faults "$enabled of [dict size $flops] scan flops take SE from $scan_enable"
}
set visited {}
set lengths {}
foreach chain $scan_chains {
  lassign $chain scan_in scan_out
  set net [[$block findBTerm $scan_in] getNet]
  set length 0
  set ended 0
  while {$net ne "NULL"} {
    set next {}
    foreach load [forward_loads $net] {
      if {[string match *BTerm* $load]} {
        if {[$load getName] eq $scan_out} {
          set ended 1
        }
      } elseif {[[$load getMTerm] getName] eq "SI"} {
        lappend next [$load getInst]
      }
    }
    if {$ended || ![llength $next]} {
      break
    }
    if {[llength $next] > 1} {
      lappend faults "$scan_in forks at [[lindex $next 0] getName]"
      break
    }
    set flop [lindex $next 0]
    if {[dict exists $visited [$flop getName]]} {
      lappend faults "[$flop getName] is on two chains or a loop"
      break
    }
    dict set visited [$flop getName] 1
    if {[[[$flop findITerm VDD] getNet] getName] ne $power_net} {
      lappend faults "[$flop getName] on $scan_in is outside the $power_net domain"
    }
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  if {!$ended} {
    lappend faults "$scan_in does not reach $scan_out"
  }
  lappend lengths $length
}
if {[dict size $visited] != [dict size $flops]} {
  lappend faults "[expr {[dict size $flops] - [dict size $visited]}] scan flops are on no chain"
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  lappend faults "chain lengths $lengths are not balanced"
}
verdict chains $faults "(lengths $lengths)"

puts "floorplan check of $level: [expr {$failures ? "$failures failed" : "all passed"}]"
exit [expr {$failures ? 1 : 0}]
