# Top detailed route and fill
source flow/common/flow.tcl
source flow/common/route.tcl
source flow/id_dict/clock_balance.tcl
load_stage grt 1
set_route_layers
if {![grt::have_routes]} {
  error "grt.odb holds no global routes"
}

# Macro pins on the top's tracks. Off the grid, the router finds no access point for
# the bank clock pins (DRT-0073) and no path to the register file pins (DRT-0255),
# so a macro that the floorplan left off it stops the run here.
proc require_macros_on_tracks {master axis} {
  set block [ord::get_db_block]
  set pitch [expr {round($::track_grid * [$block getDbUnitsPerMicron])}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    lassign [$inst getLocation] x y
    set value [expr {$axis eq "x" ? $x : $y}]
    if {$value % $pitch} {
      error "[$inst getName] lies off the [format %.3f $::track_grid] um track grid in $axis"
    }
  }
}
require_macros_on_tracks dict_bank x
require_macros_on_tracks fakeregfile_64x64 y

require_legal_placement

# Detailed route
set drc_report [file join $report_dir route.drc.rpt]
detailed_route -output_drc $drc_report \
  -droute_end_iter $route_end_iteration -drc_report_iter_step 10 -verbose 1
require_routed

# Fill after the router, in the gaps that the wires leave as they are
filler_placement [fill_cells]
connect_supplies
require_legal_placement
set violations [count_route_violations $drc_report]
puts "Route: $violations router violations"
set channel [open [file join $report_dir route.violations.txt] w]
puts $channel $violations
close $channel
save_stage route

# Timing with extracted parasitics
extract_stage route
report_stage route
report_clock_balance route [bank_clock_pins]
