# Bank final database, DEF and netlist, with the extracted timing
source flow/common/flow.tcl
source flow/common/route.tcl
source flow/common/stub_wires.tcl
source flow/common/markers.tcl
load_stage close 1

require_legal_placement
require_supplies_connected
require_routed
reroute_markers close $eco_route_end_iteration

# The n-wells reach their taps only through the fill, so the rows must hold it
set fill [lsearch -all -glob [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}] FILLER*]
if {![llength $fill]} {
  error "final: the database holds no fill"
}
save_stage final
write_def [stage_file final def]

# Wire ends under 10 DEF units that the ECO's reroutes left; the GDS keeps them
# (flow/common/stream.py), and sign-off's LVS judges them
set stubs [stub_wire_nets [stage_file final def]]
puts "final: [llength $stubs] nets with wire ends under 10 DEF units[expr {[llength $stubs] ? ": [join $stubs {, }]" : ""}]"

# Netlist without the cells that carry no logic
write_verilog -remove_cells [physical_only_masters] [stage_file final v]

extract_stage final
report_stage final
report_clock_tree final
