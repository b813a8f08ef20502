# Layout picture of one stage, without supply nets so that the cells show
source flow/common/flow.tcl
read_platform {TT}
read_db [stage_file $::env(STAGE)]

set resolution 0.08
if {[info exists ::env(IMAGE_RESOLUTION)]} {
  set resolution $::env(IMAGE_RESOLUTION)
}
set picture [stage_file $::env(STAGE) png]
if {[info exists ::env(IMAGE_FILE)]} {
  set picture $::env(IMAGE_FILE)
}

save_image -resolution $resolution \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $picture
