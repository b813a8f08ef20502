# Top clock tree, then setup and hold repair against the built tree
source flow/common/flow.tcl
load_stage place

set_dont_use $dont_use
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -root_buf $clock_root_buffer -buf_list $clock_buffers
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

# Port budgets count from the built tree, so the SDC is read again
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin -repair_tns 100
detailed_placement
optimize_mirroring
connect_supplies

require_legal_placement
require_supplies_connected
estimate_parasitics -placement
report_clock_skew -digits 1
report_stage cts
save_stage cts
