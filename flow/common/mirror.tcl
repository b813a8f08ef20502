# Cell mirroring and the stage's reports in a new session (see save_stage_mirrored)
source flow/common/flow.tcl
set stage $::env(MIRROR_STAGE)
set ::clock_tree_built $::env(MIRROR_CLOCK_TREE_BUILT)

# The database alone, as the mirroring reads no timing
read_db [stage_file ${stage}_unmirrored]
optimize_mirroring

read_timing_libraries $::corners
read_constraints
set_parasitic_models
connect_supplies

require_legal_placement
require_supplies_connected
estimate_parasitics -placement
report_stage $stage
save_stage $stage
