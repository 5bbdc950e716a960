# ==============================================================================
# check_top_floorplan_channel.mk : acq_top settings with 30 um tile channels
# ==============================================================================

include flow/acq_top/config.mk

export TILE_CHANNEL_UM = 30.0
