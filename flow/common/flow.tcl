# Shared setup and helpers for every openroad session of the flow

set level $::env(LEVEL)
set build_dir [file join $::env(BUILD_DIR) $level]
set report_dir [file join $build_dir reports]
file mkdir $report_dir
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)

source flow/$level/settings.tcl
source flow/common/scan.tcl

# Kit views
proc vt_name {vt} {
  return [dict get {L LVT R RVT SL SLVT} $vt]
}

proc cell_liberty {corner} {
  set files {}
  foreach vt $::vt_list {
    set name [vt_name $vt]
    foreach group {AO INVBUF OA SIMPLE} {
      lappend files [glob $::platform_dir/lib/NLDM/asap7sc7p5t_${group}_${name}_${corner}_nldm_2*1*.lib.gz]
    }
    lappend files $::platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${name}_${corner}_nldm_220123.lib
  }
  return $files
}

# A kit macro has one typical view, used at every corner.
proc macro_view {macro what {corner TT}} {
  if {[dict exists $::macro_views $macro]} {
    set view [dict get $::macro_views $macro]
    if {$what eq "lef"} {
      return [dict get $view lef]
    }
    return [dict get $view lib $corner]
  }
  if {$what eq "lef"} {
    return $::platform_dir/lef/$macro.lef
  }
  return $::platform_dir/lib/NLDM/$macro.lib
}

proc read_platform {corners} {
  read_lef $::platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $::vt_list {
    read_lef $::platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $::macros {
    read_lef [macro_view $macro lef]
  }
  read_timing_libraries $corners
}

proc read_timing_libraries {corners} {
  # Cells go first: the SDC takes its units (ps, fF) from the first library read.
  suppress_message STA 1212
  suppress_message STA 1140
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [cell_liberty $corner] {
      read_liberty -corner $corner $file
    }
    foreach macro $::macros {
      read_liberty -corner $corner [macro_view $macro lib $corner]
    }
  }
}

# Stage databases and constraints
proc stage_file {stage {extension odb}} {
  return [file join $::build_dir $stage.$extension]
}

# A name that matches nothing is only a warning in the timer, so the output of read_sdc
# is searched for those warnings and the stage stops on any.
proc read_constraints {} {
  set ::scan_en_free 1
  utl::teeStringBegin
  read_sdc constraints/$::level.func.sdc
  set output [utl::teeStringEnd]
  set unmatched [regexp -all -inline -line {^\[WARNING STA-[0-9]+\] .*(not found|no valid objects).*$} $output]
  if {[llength $unmatched]} {
    error "constraints/$::level.func.sdc names objects that do not exist"
  }

  # A hold margin of the flow's own on a hardened block's outputs (settings of the level)
  if {[info exists ::block_view_early_derate]} {
    dict for {cell derate} $::block_view_early_derate {
      set_timing_derate -early $derate -cell_delay [get_lib_cells */$cell]
    }
  }

  # Shift runs at 10 ns, so the scan enable has no setup path at the core clock. The
  # flow drops those and keeps hold.
  set_false_path -setup -from [get_ports $::scan_enable]
  if {[info exists ::shift_only_outputs]} {
    set_false_path -setup -to [get_ports $::shift_only_outputs]
  }
  if {[info exists ::shift_only_inputs]} {
    set_false_path -setup -from [get_ports $::shift_only_inputs]
  }
}

proc set_parasitic_models {} {
  source $::platform_dir/setRC.tcl
  if {[info exists ::clock_wire_layer]} {
    set_wire_rc -clock -layer $::clock_wire_layer
  }
}

proc load_netlist {} {
  read_platform $::corners
  read_verilog [stage_file synth v]
  link_design $::design
  read_constraints
  set_parasitic_models
}

proc load_stage {stage {clock_tree_built 0}} {
  set ::clock_tree_built $clock_tree_built
  read_platform $::corners
  read_db [stage_file $stage]
  read_constraints
  set_parasitic_models
}

proc save_stage {stage} {
  write_db [stage_file $stage]
}

# Within the session that had placed and repaired, optimize_mirroring flipped a
# different set of cells from one run to the next, and the same database always gave
# the same result in a new session (Design review F33). So the stage saves its database
# unmirrored, and flow/common/mirror.tcl mirrors, reports and saves it in a session of
# its own.
proc save_stage_mirrored {stage} {
  write_db [stage_file ${stage}_unmirrored]
  set ::env(MIRROR_STAGE) $stage
  set ::env(MIRROR_CLOCK_TREE_BUILT) $::clock_tree_built
  exec [info nameofexecutable] -no_init -no_splash -exit -threads $::env(THREADS) \
    -log [file join $::build_dir logs ${stage}_mirror.log] flow/common/mirror.tcl >@ stdout 2>@ stderr
  if {![file exists [stage_file $stage]]} {
    error "the mirroring session wrote no database for $stage"
  }
}

proc connect_supplies {} {
  add_global_connection -net $::power_net -pin_pattern {^VDD$} -power
  add_global_connection -net $::ground_net -pin_pattern {^VSS$} -ground
  global_connect
}

# Reports
proc standard_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
      continue
    }
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
      continue
    }
    lappend cells $inst
  }
  return $cells
}

proc report_vt_share {stage} {
  set counts {L 0 R 0 SL 0}
  set cells [standard_cells]
  foreach inst $cells {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> vt]} {
      dict incr counts $vt
    }
  }
  set total [llength $cells]
  set share [expr {$total ? 100.0 * [dict get $counts SL] / $total : 0.0}]
  set line [format "%s: %d cells, LVT %d, RVT %d, SLVT %d (%.1f%%)" $stage $total \
    [dict get $counts L] [dict get $counts R] [dict get $counts SL] $share]
  puts "Vt share $line"
  set channel [open [file join $::report_dir $stage.vt.txt] w]
  puts $channel $line
  close $channel
  return $share
}

proc report_stage {stage} {
  set prefix [file join $::report_dir $stage]
  report_design_area
  report_vt_share $stage
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    set worst [expr {1e12 * [sta::worst_slack_scene $scene max]}]
    set total [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}]
    puts [format "%s %s: setup WNS %.1f ps, TNS %.1f ps" $stage $corner $worst $total]
  }
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $prefix.setup.txt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -digits 1 > $prefix.hold.txt
  report_tns > $prefix.summary.txt
  report_wns >> $prefix.summary.txt
  report_worst_slack -max >> $prefix.summary.txt
  report_worst_slack -min >> $prefix.summary.txt
  report_design_area >> $prefix.summary.txt
}

# Failures that stop the flow
proc require_constrained {} {
  set report [file join $::report_dir check_setup.txt]
  check_setup -verbose > $report
  set channel [open $report]
  set text [string trim [read $channel]]
  close $channel
  if {$text ne ""} {
    puts $text
    error "check_setup found unconstrained or unclocked items, see $report"
  }
}

proc require_power_grid {} {
  foreach net [list $::power_net $::ground_net] {
    if {[catch {check_power_grid -net $net} connected] || !$connected} {
      error "power grid of $net is not connected: $connected"
    }
  }
}

proc require_supplies_connected {} {
  set open_pins 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr open_pins
      }
    }
  }
  if {$open_pins} {
    error "$open_pins supply pins are not connected"
  }
}

proc require_legal_placement {} {
  set report [file join $::report_dir check_placement.txt]
  if {[catch {check_placement -verbose -report_file_name $report} message]} {
    error "check_placement: $message"
  }
}

proc require_legal_macros {} {
  set block [ord::get_db_block]
  set grid [[$block getTech] getManufacturingGrid]
  set core [$block getCoreArea]
  set boxes {}
  set faults 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "macro $name is not fixed ([$inst getPlacementStatus])"
      incr faults
    }
    if {[$inst getOrient] ni $::macro_orientations} {
      puts "macro $name has orientation [$inst getOrient]"
      incr faults
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      puts "macro $name is off the manufacturing grid"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "macro $name lies outside the core"
      incr faults
    }
    foreach other $boxes {
      lassign $other other_name x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        puts "macros $name and $other_name overlap"
        incr faults
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {$faults} {
    error "$faults macro placement faults"
  }
}
