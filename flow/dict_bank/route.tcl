# Bank detailed route and fill
source flow/common/flow.tcl
source flow/common/route.tcl
load_stage grt 1
set_route_layers
if {![grt::have_routes]} {
  error "grt.odb holds no global routes"
}

require_legal_placement

# Detailed route
set drc_report [file join $report_dir route.drc.rpt]
detailed_route -output_drc $drc_report -droute_end_iter $route_end_iteration \
  -drc_report_iter_step 10 -verbose 1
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
report_clock_tree route
