# Bank timing repair and detailed placement
source flow/common/flow.tcl
load_stage gplace

set_dont_use $dont_use
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

detailed_placement
save_stage_mirrored place
