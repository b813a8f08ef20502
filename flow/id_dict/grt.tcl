# Top global route, and repair against its wires
source flow/common/flow.tcl
source flow/common/route.tcl
source flow/id_dict/clock_balance.tcl
load_stage cts 1
set_dont_use $dont_use

# Global route
set_route_layers
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
global_route -congestion_iterations 100 -verbose \
  -congestion_report_file [file join $report_dir grt.congestion.rpt]
estimate_parasitics -global_routing
report_stage grt_initial

# Repair at global route
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [file join $report_dir grt.design.congestion.rpt]

estimate_parasitics -global_routing
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $grt_hold_margin -repair_tns 100
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [file join $report_dir grt.timing.congestion.rpt]
connect_supplies

require_legal_placement
require_supplies_connected
estimate_parasitics -global_routing
report_stage grt
report_clock_balance grt [bank_clock_pins]
save_stage grt
