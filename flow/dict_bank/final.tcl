# Bank final database, DEF and netlist, with the extracted timing
source flow/common/flow.tcl
source flow/common/route.tcl
load_stage eco 1

require_legal_placement
require_supplies_connected
require_routed
save_stage final
write_def [stage_file final def]

# Netlist without the cells that carry no logic
write_verilog -remove_cells [physical_only_masters] [stage_file final v]

# The final database is the ECO's, whose parasitics stand
file copy -force [stage_file eco spef] [stage_file final spef]
read_stage_parasitics final
report_stage final
report_clock_tree final
