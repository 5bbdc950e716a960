# ==============================================================================
# image.tcl : picture of a placed stage database
# ==============================================================================

source $::env(ACQ_ROOT)/flow/common/open.tcl
open_stage $::env(STAGE_DIR)/$::env(IMAGE_STAGE).odb

set image $::env(IMAGE_FILE)
file mkdir [file dirname $image]
save_image -resolution $::env(IMAGE_RESOLUTION) $image
puts "image written: $image"
