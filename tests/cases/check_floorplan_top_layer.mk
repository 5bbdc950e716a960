# ==============================================================================
# check_floorplan_top_layer.mk : tile settings that let signals reach Metal5
# ==============================================================================

include flow/acq_tile/layout.mk

export MAX_ROUTING_LAYER = Metal5
