# ==============================================================================
# layout.mk : acq_tile floorplan, power grid, scan and placement settings
# ==============================================================================

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# PLACED_CELL_AREA_UM2 is the standard-cell area of the first placed run (scan
# flops, shared ties and repair buffers included, no clock tree), which sets
# the outline.
export PLACED_CELL_AREA_UM2 ?= 485858
export CORE_UTILIZATION      = 0.58
export UTILIZATION_BAND      = 0.56 0.60
export CORE_ASPECT_RATIO     = 2.0
export CORE_MARGIN_X_UM      = 3.36
export CORE_MARGIN_Y_UM      = 3.78
export PLACE_SITE            = CoreSite
export MAKE_TRACKS           = $(ACQ_ROOT)/flow/common/make_tracks.tcl
export REMOVE_ABC_BUFFERS    = 1

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal4

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
# Each west port pairs with the east port of the other prefix at exactly the
# same height, so that copies abut in a row. Groups run south to north.
export PINS_WEST          = bc_in_* dump_out_* scan_in*
export PINS_EAST          = bc_out_* dump_in_* scan_out*
export PINS_SOUTH         = clk_core scan_en
export PIN_PAIRS          = bc_in_:bc_out_ dump_out_:dump_in_
export PIN_GROUP_ORDER    = rst smp_valid smp_i smp_q pass_start cfg_valid cfg_data \
                            valid window cell i q
export PIN_SCAN_PAIR      = scan_in:scan_out
export PIN_LAYER_SIDES    = Metal3
export PIN_LAYER_SOUTH    = Metal2
export PIN_PITCH_UM       = 1.68
export PIN_SOUTH_SPACE_UM = 10.08

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
export SCAN_CHAINS       = 8
export SCAN_ENABLE_PORT  = scan_en
export SCAN_EXCLUDE_FROM = bc_in_rst

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------
export PDN_TCL = $(ACQ_ROOT)/flow/acq_tile/pdn.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
export PLACE_DENSITY       = 0.62
export EDGE_REGISTER_PORTS = bc_in_* bc_out_* dump_in_* dump_out_*
export TIE_SHARE_UM        = 30
