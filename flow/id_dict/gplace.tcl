# Top global placement and scan chains
source flow/common/flow.tcl
source flow/id_dict/scan_stitch.tcl
load_stage grid

set_dont_use $dont_use
buffer_ports
global_placement -timing_driven -routability_driven -density $place_density

stitch_top_chains
connect_supplies

require_constrained
require_legal_macros
require_supplies_connected
estimate_parasitics -placement
report_stage gplace
save_stage gplace
