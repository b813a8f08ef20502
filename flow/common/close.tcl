# The closing ECO on the routed, extracted database, after the ECO round: endpoints
# that miss hold as sign-off times them get delay buffers ahead of their pin, as far as
# their setup slack allows; the new cells are legalized alone and their nets routed.
#
# The ECO round repairs hold in the flow's session, which loads every corner at once.
# There the port budgets count from one register that lies nearest the mean at all
# corners together, and at the fast corner alone that register can sit several ps
# away: on bank run 9 the flow read +5.9 ps of hold on scan_in[0] into the first chain
# flop and sign-off -2.2 ps. So the misses are found here in one session a corner and
# mode (flow/common/corner_slacks.tcl), and the repair is measured in the flow's own
# session as a change of slack at each endpoint, which that offset does not affect.

# Endpoints with less slack than this (ps) are listed by each corner session
set close_list_limit 150
# The cell that delays a capture register's clock where flavors did not mend setup,
# while the register stands at most close_skew_room ps after the registers' mean at
# close_skew_corner (sign-off's port skew limit is 45.5 ps)
set close_clock_delay_cell BUFx4_ASAP7_75t_L
set close_skew_corner SS
set close_skew_room 30.0

# One openroad session a corner and mode on the stage's database and SPEF, side by
# side. Returns {setup {pin slack} hold {pin {slack corner mode startpoint}} worst
# {corner,mode,side slack}} with each pin's least slack.
proc signoff_slacks {stage runs limit tag} {
  set commands {}
  set outputs {}
  foreach run $runs {
    lassign $run corner mode
    set out [file join $::report_dir $tag.$corner.$mode.slacks.txt]
    set log [file join $::build_dir logs $tag.$corner.$mode.slacks.log]
    file delete -force $out
    lappend commands [format {STAGE=%s CORNER=%s MODE=%s OUT=%s LIST_LIMIT_PS=%s THREADS=1 %s -no_init -no_splash -exit -threads 1 flow/common/corner_slacks.tcl > %s 2>&1 &} \
      $stage $corner $mode $out $limit [info nameofexecutable] $log]
    lappend commands {pids="$pids $!"}
    lappend outputs $run $out $log
  }
  set script "pids=\n[join $commands \n]\nfailed=0\nfor pid in \$pids; do wait \$pid || failed=1; done\nexit \$failed"
  if {[catch {exec bash -c $script} message]} {
    foreach {run out log} $outputs {
      if {![file exists $out]} {
        puts "close: no slacks for $run, see $log"
      }
    }
    error "close: a corner session failed: $message"
  }

  set result [dict create setup {} hold {} worst {}]
  foreach {run out log} $outputs {
    lassign $run corner mode
    set channel [open $out]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    set sides {}
    foreach line $lines {
      set fields [split $line \t]
      lassign $fields side slack pin start
      if {$side eq "worst"} {
        dict set result worst $corner,$mode,$slack $pin
        lappend sides $slack
        continue
      }
      if {$side ni {setup hold} || ![string is double -strict $slack] || [llength $fields] != 4} {
        error "close: unparsed line in $out: $line"
      }
      if {$side eq "setup"} {
        if {![dict exists $result setup $pin] || $slack < [dict get $result setup $pin]} {
          dict set result setup $pin $slack
        }
      } elseif {![dict exists $result hold $pin] || $slack < [lindex [dict get $result hold $pin] 0]} {
        dict set result hold $pin [list $slack $corner $mode $start]
      }
    }
    if {[lsort $sides] ne {hold setup}} {
      error "close: $out lacks a worst slack line"
    }
  }
  return $result
}

# The instance that drives the timer pin's net (the buffer just put ahead of it)
proc pin_driver {pin} {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  error "close: no driver at [sta::get_full_name $pin]"
}

# A buffer taken out again: its loads go back to its input net. By odb, since
# remove_buffers with a name that matches nothing removes every buffer.
proc take_out_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# How far (ps) the register of a clock pin stands after the registers' mean clock at
# corner, midway between early and late, as sign-off's port skew reads it
proc register_lateness {clock_pin corner} {
  set arrivals [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise 1]
  if {![dict exists $arrivals clk $corner]} {
    error "close: no clock arrival at [sta::get_full_name $clock_pin] at $corner"
  }
  return [expr {[sta::time_sta_ui [dict get $arrivals clk $corner]] - [mean_clock_arrival clk $corner]}]
}

# Endpoints whose sign-off hold slack is under the target
proc hold_misses {slacks target} {
  set count 0
  dict for {pin data} [dict get $slacks hold] {
    if {[lindex $data 0] < $target} {
      incr count
    }
  }
  return $count
}

# A pin of the timer by its full name, brackets and all
proc timer_pin {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "close: no pin $name"
  }
  return $pin
}

# The pin's least slack in this session, over its corners (ps); empty where no path of
# that side ends there (the flow leaves shift-only inputs without setup paths)
proc pin_slack {pin side} {
  set ends [sta::find_timing_paths -path_delay $side -to [list $pin] -group_path_count 1 -endpoint_path_count 1 \
    -unique_paths_to_endpoint]
  if {![llength $ends]} {
    if {$side eq "min"} {
      error "close: no hold path to [sta::get_full_name $pin]"
    }
    return ""
  }
  return [expr {1e12 * [[lindex $ends 0] slack]}]
}

# Delay buffers ahead of each endpoint whose sign-off hold slack is under the target,
# one after another up to max_buffers, until the gain in this session covers the need.
# A buffer that would leave the endpoint's sign-off setup slack under setup_keep is
# taken out again, and the endpoint is listed as left. Returns the number placed.
proc buffer_hold_endpoints {slacks target setup_keep cell max_buffers} {
  # An endpoint that is not listed has at least the list's limit of setup slack
  set unlisted_setup $::close_list_limit
  set block [ord::get_db_block]
  set placed 0
  set report [open [file join $::report_dir close.hold_buffers.txt] w]
  puts $report [format "%-50s %8s %8s %8s %5s %8s %8s  %s" endpoint hold need setup buffers gain cost note]
  set ends [lsort -real -index 1 [lmap {pin data} [dict get $slacks hold] { list $pin [lindex $data 0] }]]
  foreach end $ends {
    lassign $end name hold
    if {$hold >= $target} {
      continue
    }
    set need [expr {$target - $hold}]
    set setup [expr {[dict exists $slacks setup $name] ? [dict get $slacks setup $name] : $unlisted_setup}]
    set pin [timer_pin $name]
    set hold_before [pin_slack $pin min]
    set setup_before [pin_slack $pin max]
    lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
    set location [list [$block dbuToMicrons $x] [$block dbuToMicrons $y]]
    set count 0
    set gain 0.0
    set cost 0.0
    set note ""
    while {$count < $max_buffers && $gain < $need} {
      set buffer close_hold_[incr ::close_buffer_index]
      insert_buffer -buffer_cell $cell -load_pins [list $pin] -location $location -buffer_name $buffer \
        -net_name ${buffer}_net
      set new_gain [expr {[pin_slack $pin min] - $hold_before}]
      set setup_after [pin_slack $pin max]
      set new_cost [expr {$setup_before eq "" || $setup_after eq "" ? 0.0 : $setup_before - $setup_after}]
      if {$setup - $new_cost < $setup_keep} {
        take_out_buffer [pin_driver $pin]
        set note "setup would keep [format %.1f [expr {$setup - $new_cost}]] ps"
        break
      }
      set gain $new_gain
      set cost $new_cost
      incr count
      incr placed
    }
    if {$note eq "" && $gain < $need} {
      set note "short after $max_buffers buffers"
    }
    puts $report [format "%-50s %8.2f %8.2f %8.2f %5d %8.2f %8.2f  %s" $name $hold $need $setup $count $gain $cost $note]
  }
  close $report
  return $placed
}

# The next faster flavor of a cell, where the kit has it and the flow may use it; empty
# otherwise. The flavors share one layout apart from the implant, so a swap keeps the
# cell's place and its wires.
proc faster_flavor {master} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> base vt]} {
    return ""
  }
  set faster $base[dict get {R L L SL} $vt]
  if {[lsearch -exact $::vt_list [dict get {R L L SL} $vt]] < 0 || [[ord::get_db] findMaster $faster] eq "NULL"} {
    return ""
  }
  foreach pattern $::dont_use {
    if {[string match $pattern $faster]} {
      return ""
    }
  }
  return $faster
}

# The data path's instances (of the timer) of the worst setup path to the pin, from the endpoint back
# to the launching register or macro, which is included
proc setup_path_instances {pin} {
  set ends [sta::find_timing_paths -path_delay max -to [list $pin] -group_path_count 1 -endpoint_path_count 1 \
    -unique_paths_to_endpoint]
  set insts {}
  foreach path_pin [[[lindex $ends 0] path] pins] {
    if {[$path_pin is_top_level_port] || [sta::pin_direction $path_pin] ne "output"} {
      continue
    }
    lappend insts [$path_pin instance]
    set master [[sta::sta_to_db_inst [$path_pin instance]] getMaster]
    if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [$master getName]]} {
      break
    }
  }
  return $insts
}

# Endpoints whose sign-off setup slack is under the target get the cells of their worst
# path swapped one flavor faster, at most twice, until the gain in this session covers
# the need. Cells keep their footprint, so no wire changes; the swaps are written into
# the snapshot so that route_changes neither moves nor reroutes them. Returns the number
# of swaps.
proc swap_setup_endpoints {slacks target snapshot_name} {
  upvar 1 $snapshot_name snapshot
  set swaps 0
  set report [open [file join $::report_dir close.setup_swaps.txt] w]
  puts $report [format "%-50s %8s %8s %6s %8s" endpoint setup need swaps gain]
  set ends [lsort -real -index 1 [lmap {pin slack} [dict get $slacks setup] { list $pin $slack }]]
  foreach end $ends {
    lassign $end name slack
    if {$slack >= $target} {
      continue
    }
    set need [expr {$target - $slack}]
    set pin [timer_pin $name]
    set before [pin_slack $pin max]
    set gain 0.0
    set count 0
    for {set round 0} {$round < 2 && $gain < $need} {incr round} {
      foreach timer_inst [setup_path_instances $pin] {
        set inst [sta::sta_to_db_inst $timer_inst]
        set faster [faster_flavor [[$inst getMaster] getName]]
        if {$faster eq ""} {
          continue
        }
        replace_cell $timer_inst $faster
        dict set snapshot inst [$inst getName] [list $faster {*}[$inst getLocation] [$inst getOrient]]
        incr count
      }
      set gain [expr {[pin_slack $pin max] - $before}]
    }
    incr swaps $count
    puts $report [format "%-50s %8.2f %8.2f %6d %8.2f" $name $slack $need $count $gain]
  }
  close $report
  return $swaps
}

# Worst setup slack in this session of the paths that the register's clock pin
# launches (ps); the list's limit where it launches none
proc launch_slack {clock_pin} {
  set ends [sta::find_timing_paths -path_delay max -from [list $clock_pin] -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return $::close_list_limit
  }
  return [expr {1e12 * [[lindex $ends 0] slack]}]
}

# Endpoints still under the setup target after the swaps, by sign-off's slack plus the
# gain since then in this session, get a delay buffer (at most max_buffers) between
# their leaf and their register's clock pin, as long as the endpoint keeps the hold
# target and the register's own launches keep setup_keep. Sign-off's hold slack comes
# from the corner sessions (the list's limit where the endpoint is not listed), and
# the costs are measured here. Returns the number placed.
proc delay_capture_clocks {slacks session_setup target hold_target setup_keep cell max_buffers} {
  set placed 0
  set report [open [file join $::report_dir close.clock_delays.txt] w]
  puts $report [format "%-50s %8s %8s %5s %8s %8s  %s" endpoint setup now buffers hold launch note]
  dict for {name start} $session_setup {
    set pin [timer_pin $name]
    set signoff [dict get $slacks setup $name]
    set estimate [expr {$signoff + [pin_slack $pin max] - $start}]
    if {$estimate >= $target} {
      continue
    }
    set clock_pin [sta::find_pin [sta::get_full_name [$pin instance]]/CLK]
    if {$clock_pin eq "NULL" || $clock_pin eq ""} {
      puts $report [format "%-50s %8.2f %8.2f %5d %8s %8s  %s" $name $signoff $estimate 0 - - "no CLK pin"]
      continue
    }
    # Hold at each of the register's data pins (D, SI, SE) moves with its clock
    set register [sta::get_full_name [$pin instance]]
    set holds {}
    foreach data {D SI SE} {
      set data_pin [sta::find_pin $register/$data]
      if {$data_pin eq "NULL" || $data_pin eq ""} {
        continue
      }
      set data_name $register/$data
      set signoff_hold [expr {[dict exists $slacks hold $data_name] ? [lindex [dict get $slacks hold $data_name] 0] : $::close_list_limit}]
      lappend holds $data_pin $signoff_hold [pin_slack $data_pin min]
    }
    set count 0
    set note ""
    while {$count < $max_buffers && $estimate < $target} {
      set buffer close_clock_[incr ::close_buffer_index]
      insert_buffer -buffer_cell $cell -load_pins [list $clock_pin] -buffer_name $buffer -net_name ${buffer}_net
      set new_estimate [expr {$signoff + [pin_slack $pin max] - $start}]
      set new_hold $::close_list_limit
      foreach {data_pin signoff_hold session_hold} $holds {
        set new_hold [expr {min($new_hold, $signoff_hold - ($session_hold - [pin_slack $data_pin min]))}]
      }
      set launch [launch_slack $clock_pin]
      set late [register_lateness $clock_pin $::close_skew_corner]
      if {$new_hold < $hold_target || $launch < $setup_keep || $late > $::close_skew_room} {
        take_out_buffer [pin_driver $clock_pin]
        set note [format "a further buffer would leave hold %.1f ps, launch %.1f ps, %.1f ps after the mean" \
          $new_hold $launch $late]
        break
      }
      set estimate $new_estimate
      incr count
      incr placed
    }
    set hold_now $::close_list_limit
    foreach {data_pin signoff_hold session_hold} $holds {
      set hold_now [expr {min($hold_now, $signoff_hold - ($session_hold - [pin_slack $data_pin min]))}]
    }
    puts $report [format "%-50s %8.2f %8.2f %5d %8.2f %8.2f  %s" $name $signoff $estimate $count $hold_now \
      [launch_slack $clock_pin] $note]
  }
  close $report
  return $placed
}

# Worst slack of each corner and mode as sign-off times them, written to the report
proc report_signoff_slacks {slacks file} {
  set channel [open $file w]
  foreach key [lsort [dict keys [dict get $slacks worst]]] {
    lassign [split $key ,] corner mode side
    set line [format "%s %s %s worst %.2f ps" $corner $mode $side [dict get $slacks worst $key]]
    puts $channel $line
    puts "close: $line"
  }
  close $channel
}

# The stage: sign-off's timing of the ECO's database, each corner and mode in a session
# of its own; where setup misses there, the cells of each path under the margin
# swapped to a faster flavor in place, and where that is not enough, a delay buffer
# ahead of the capture register's clock pin; delay buffers for hold; the changes
# routed and extracted; and sign-off's timing again, in the stage's report.
#
# Top run 12's one miss left after the swaps was m_axis_tready to m_axis_tdata[30]
# (-7.7 ps at SS), a path of SLVT cells already, into a register clocked about 70 ps
# before the port budget's reference while its own output path kept 299 ps.
#
# Setup is mended by flavor alone. repair_timing in the flow's session chased the
# output ports, which the three-corner budget puts 15 ps under sign-off's reading at
# SS (m_axis_tdata[30]: -15.3 ps against +0.9), and on a trial on top run 11 its 21
# resized cells and their rerouted nets took the one real miss from -1.05 to -6.71 ps.
proc close_stage {runs hold_target setup_keep cell max_buffers setup_margin end_iteration} {
  set before [signoff_slacks eco $runs $::close_list_limit close.before]

  load_stage eco 1
  read_stage_parasitics eco
  set_dont_use $::dont_use
  set_route_layers

  set worst_setup 0.0
  dict for {key slack} [dict get $before worst] {
    if {[lindex [split $key ,] 2] eq "setup"} {
      set worst_setup [expr {min($worst_setup, $slack)}]
    }
  }
  set misses [hold_misses $before $hold_target]
  set placed 0
  set resized 0
  set delayed 0
  if {$worst_setup < $setup_margin || $misses} {
    set snapshot [placement_snapshot]
    remove_fillers
    global_route -start_incremental
    if {$worst_setup < $setup_margin} {
      # This session's slack of each endpoint under the target, before any change
      set session_setup {}
      dict for {name slack} [dict get $before setup] {
        if {$slack < $setup_margin} {
          dict set session_setup $name [pin_slack [timer_pin $name] max]
        }
      }
      set resized [swap_setup_endpoints $before $setup_margin snapshot]
      set delayed [delay_capture_clocks $before $session_setup $setup_margin $hold_target $setup_keep \
        $::close_clock_delay_cell 2]
    }
    if {$misses} {
      set placed [buffer_hold_endpoints $before $hold_target $setup_keep $cell $max_buffers]
    }
    route_changes $snapshot $end_iteration close
  }
  puts "close: $resized cells swapped to a faster flavor, $delayed clock delay buffers, $placed delay buffers for $misses hold misses"
  if {$placed || $resized || $delayed} {
    require_supplies_connected
    save_stage close
    extract_stage close
  } else {
    save_stage close
    file copy -force [stage_file eco spef] [stage_file close spef]
  }
  report_stage close

  set after [signoff_slacks close $runs $::close_list_limit close.after]
  report_signoff_slacks $after [file join $::report_dir close.signoff_slacks.txt]
}

# The closing ECO as both levels run it, on sign-off's five corner and mode runs. Hold
# under 4 ps at any corner, as sign-off times it, gets delay buffers (BUFx2, at most
# three an endpoint) while the endpoint keeps 10 ps of sign-off setup slack; the target
# covers the few ps by which this session's estimate of its own new nets can differ
# from the final extraction. Setup under 6 ps gets flavor swaps and capture clock
# delays to reach 6 ps. Top run 13 swapped to a 3 ps aim, only where setup missed, and
# sign-off then read +0.5 ps: the changed cells' routed nets cost 2.5 ps that the
# session's estimate did not see, and runs from the same inputs part by several ps
# (run 12b +4.3 ps), so neither the trigger at 0 nor the 3 ps aim left any margin.
proc close_level {} {
  close_stage {{SS func} {TT func} {FF func} {TT scan_shift} {FF scan_shift}} 4 10 BUFx2_ASAP7_75t_R 3 6 \
    $::eco_route_end_iteration
}
