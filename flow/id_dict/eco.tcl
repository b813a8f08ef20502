# Top timing ECO on the routed database
source flow/common/flow.tcl
source flow/common/route.tcl
source flow/id_dict/clock_balance.tcl
load_stage route 1
read_stage_parasitics route
set_dont_use $dont_use
set_route_layers

if {[eco_round $eco_hold_target $eco_hold_margin $port_buffer_cell $eco_route_end_iteration]} {
  require_supplies_connected
  save_stage eco
  extract_stage eco
} else {
  # Unchanged database, so the routed stage's parasitics stand
  save_stage eco
  file copy -force [stage_file route spef] [stage_file eco spef]
}

report_stage eco
report_clock_balance eco [bank_clock_pins]
