# Clock skew for the input slice, in the ECO on the routed tree. The registers that
# capture from the stream's input ports take their budget from the registers' mean
# clock (at_mean_arrival in the SDC), and under the specification's 5% OCV on a tree
# of about 450 ps their early-derated capture clock stands some 45 ps ahead of the
# late-derated mean. Top run 10 missed setup by 45.8 ps on 17 such endpoints
# (s_axis_tvalid to beat_key), whose leaves came 17 ps ahead of the registers' mean
# once routed, where the tree stage's estimate had them within 13 ps of its target.
# Each leaf buffer that clocks such a miss, and whose own registers launch with room,
# gets delay buffers at its input, beside it; the round's repair then sees the new
# clock, setup and hold alike.

# Setup misses at corner whose path starts at an input port, as {leaf_inst slack_ps}
# with the worst slack of each leaf buffer that clocks one
proc input_capture_leaves {corner} {
  set leaves [dict create]
  foreach path [find_timing_paths -from [all_inputs] -path_delay max -scenes $corner \
                  -group_path_count 10000 -endpoint_path_count 1 -slack_max 0] {
    set end [get_property $path endpoint]
    set slack [expr {[get_property $path slack]}]
    set cell [sta::sta_to_db_inst [get_cells -of_objects $end]]
    set clock_pin [$cell findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    set driver [driver_net_iterm [$clock_pin getNet]]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set leaf [[$driver getInst] getName]
    if {![dict exists $leaves $leaf] || $slack < [dict get $leaves $leaf]} {
      dict set leaves $leaf $slack
    }
  }
  return $leaves
}

# The register clock pins on a leaf
proc leaf_clock_pins {leaf} {
  set block [ord::get_db_block]
  set net [get_nets [[[[$block findInst $leaf] findITerm Y] getNet] getName]]
  set pins [lmap pin [get_pins -of_objects $net] {
    expr {[get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] eq "CLK" ? $pin : [continue]}
  }]
  if {![llength $pins]} {
    error "ECO: leaf $leaf clocks no register"
  }
  return $pins
}

# How far (ps) the latest register on a leaf stands after the registers' mean clock
# at corner, each register's arrival taken midway between early and late as the port
# budgets take it (at_vertex and mean_clock_arrival of the SDC's helper)
proc leaf_lateness {leaf corner} {
  set mean [mean_clock_arrival clk $corner]
  set latest -1e9
  foreach pin [leaf_clock_pins $leaf] {
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $arrivals clk $corner]} {
      error "ECO: no clock arrival at [get_full_name $pin] at $corner"
    }
    set latest [expr {max($latest, [sta::time_sta_ui [dict get $arrivals clk $corner]])}]
  }
  return [expr {$latest - $mean}]
}

# The worst setup slack at corner of paths launched by the registers on a leaf, in ps
proc leaf_launch_slack {leaf corner} {
  set pins [leaf_clock_pins $leaf]
  set path [lindex [find_timing_paths -from $pins -path_delay max -scenes $corner -group_path_count 1] 0]
  if {$path eq ""} {
    error "ECO: no timed path from the registers of leaf $leaf"
  }
  return [get_property $path slack]
}

# Delay buffers ahead of the input slice's early leaves: as many as cover the miss at
# step_ps each, at most max_buffers, while the leaf's own registers keep room_ps of
# setup slack beyond the delay and stand at most skew_ps after the registers' mean.
# These registers take port paths, and sign-off holds each one within 45.5 ps of the
# mean at every corner: on top run 12 a leaf of seven output registers, whose input
# from m_axis_tready missed in the flow's reading, got two buffers and stood 64 ps
# late at SS. Returns the number of buffers.
proc delay_input_capture_leaves {corner buffer_cell step_ps max_buffers room_ps skew_ps} {
  set block [ord::get_db_block]
  set leaves [input_capture_leaves $corner]
  puts "ECO: [dict size $leaves] leaf buffers clock input-slice setup misses at $corner"
  if {![dict size $leaves]} {
    return 0
  }
  set plan {}
  dict for {leaf slack} $leaves {
    set launch [leaf_launch_slack $leaf $corner]
    set late [leaf_lateness $leaf $corner]
    set count [expr {min($max_buffers, int(ceil(-$slack / $step_ps)))}]
    while {$count > 0 && ($launch - $count * $step_ps < $room_ps || $late + $count * $step_ps > $skew_ps)} {
      incr count -1
    }
    puts [format "ECO: leaf %s, input miss %.1f ps, launch slack %.1f ps, %.1f ps after the mean: %d delay buffers" \
      $leaf $slack $launch $late $count]
    if {$count} {
      lappend plan $leaf $count
    }
  }
  if {![llength $plan]} {
    return 0
  }

  set before [placement_snapshot]
  remove_fillers
  global_route -start_incremental
  set added 0
  foreach {leaf count} $plan {
    set inst [$block findInst $leaf]
    lassign [$inst getLocation] x y
    for {set i 0} {$i < $count} {incr i} {
      set input [$inst findITerm A]
      set name input_skew_$added
      insert_buffer -buffer_cell $buffer_cell -net [[$input getNet] getName] \
        -load_pins [list [pin_name $input]] \
        -location [list [$block dbuToMicrons $x] [$block dbuToMicrons $y]] \
        -buffer_name $name -net_name ${name}_net
      incr added
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before inst [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach net [changed_nets $before] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  require_legal_placement
  puts "ECO: $added input-slice delay buffers"
  return $added
}
