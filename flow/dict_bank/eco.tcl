# Bank timing ECO on the routed database
source flow/common/flow.tcl
source flow/common/route.tcl
load_stage route 1
read_stage_parasitics route
set_dont_use $dont_use
set_route_layers

# The round runs only where the routed bank misses setup, or keeps less hold than the
# margin that timing across the levels needs (4 to 6 ps).
set eco_hold_target 4
set eco_hold_margin 6
set port_buffer_cell BUFx4_ASAP7_75t_R
set misses {}
foreach corner $corners {
  set setup [worst_slack $corner max]
  set hold [worst_slack $corner min]
  puts [format "ECO: %s routed setup %.1f ps, hold %.1f ps" $corner $setup $hold]
  if {$setup < 0 || $hold < $eco_hold_target} {
    lappend misses $corner
  }
}

# A port whose net meets logic with no buffer between: the scan ports that the chain
# stitch joined to their first and last flops after buffer_ports had run.
proc bare_ports {} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
      lappend ports $bterm
      continue
    }
    set master [[[lindex $iterms 0] getInst] getMaster]
    if {![string match BUF* [$master getName]]} {
      lappend ports $bterm
    }
  }
  return $ports
}

set bare [bare_ports]
if {[llength $bare]} {
  lappend misses ports
}

# Slew and capacitance misses on the routed wires
if {[sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0} {
  lappend misses slew
}

if {[llength $misses]} {
  puts "ECO: repair for [join $misses {, }]"
  set before [placement_snapshot]
  remove_fillers
  global_route -start_incremental
  foreach bterm $bare {
    set name [$bterm getName]
    set net [$bterm getNet]
    set buffer port_buffer_[regsub -all {[][]} $name _]
    if {[$bterm getIoType] eq "INPUT"} {
      insert_buffer -buffer_cell $port_buffer_cell -net [$net getName] -buffer_name $buffer
    } else {
      insert_buffer -buffer_cell $port_buffer_cell -net [$net getName] -load_pins [get_ports $name] \
        -buffer_name $buffer
    }
    puts "ECO: buffer at port $name"
  }
  repair_design
  repair_timing -setup -hold -setup_margin 0 -hold_margin $eco_hold_margin

  # Only new and resized cells move in legalization
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before inst $name] &&
        [lindex [dict get $before inst $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set nets [changed_nets $before]
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO: [llength $nets] nets rerouted"
  global_route -end_incremental -congestion_report_file [file join $report_dir eco.congestion.rpt]

  require_legal_placement
  set drc_report [file join $report_dir eco.drc.rpt]
  detailed_route -output_drc $drc_report -droute_end_iter $eco_route_end_iteration -verbose 1
  require_routed
  filler_placement [fill_cells]
  connect_supplies
  require_legal_placement
  puts "ECO: [count_route_violations $drc_report] router violations"
  require_supplies_connected
  save_stage eco
  extract_stage eco
} else {
  # Unchanged database, so the routed stage's parasitics stand
  puts "ECO: none needed"
  save_stage eco
  file copy -force [stage_file route spef] [stage_file eco spef]
}

report_stage eco
report_clock_tree eco
