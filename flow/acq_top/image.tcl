# ==============================================================================
# image.tcl : picture of the top without its power grid
# ==============================================================================

source $::env(ACQ_ROOT)/flow/common/open.tcl
open_stage $::env(STAGE_DIR)/$::env(IMAGE_STAGE).odb

# Cells, macros and blockages; the straps would hide the cells
set image $::env(IMAGE_FILE)
file mkdir [file dirname $image]
save_image -resolution $::env(IMAGE_RESOLUTION) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Blockages true} \
    $image
puts "image written: $image"
