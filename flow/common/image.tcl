# Layout picture of one stage, without supply nets so that the cells show
source flow/common/flow.tcl
read_platform {TT}
read_db [stage_file $::env(STAGE)]

save_image -resolution 0.08 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  [stage_file $::env(STAGE) png]
