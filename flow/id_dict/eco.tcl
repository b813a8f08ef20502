# Top timing ECO on the routed database
source flow/common/flow.tcl
source flow/common/route.tcl
source flow/id_dict/clock_balance.tcl
load_stage route 1
read_stage_parasitics route
set_dont_use $dont_use
set_route_layers

set misses {}
foreach corner $corners {
  set setup [worst_slack $corner max]
  set hold [worst_slack $corner min]
  puts [format "ECO: %s routed setup %.1f ps, hold %.1f ps" $corner $setup $hold]
  if {$setup < 0 || $hold < $eco_hold_target} {
    lappend misses $corner
  }
}

if {[llength $misses]} {
  puts "ECO: repair at [join $misses {, }]"
  set before [placement_snapshot]
  remove_fillers
  global_route -start_incremental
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

  filler_placement [fill_cells]
  connect_supplies
  require_legal_placement
  set drc_report [file join $report_dir eco.drc.rpt]
  detailed_route -output_drc $drc_report \
    -droute_end_iter $route_end_iteration -verbose 1
  require_routed
  set violations [count_route_violations $drc_report]
  puts "ECO: $violations router violations"
  set channel [open [file join $report_dir eco.violations.txt] w]
  puts $channel $violations
  close $channel
} else {
  puts "ECO: none needed"
}

require_supplies_connected
save_stage eco
extract_stage eco
report_stage eco
report_clock_balance eco [bank_clock_pins] [view_clock_latency dict_bank clk $balance_corner]
