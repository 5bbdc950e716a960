# ==============================================================================
# layout.mk : acq_top floorplan, power grid, scan and placement settings
# ==============================================================================

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# Widths along the strip, west to east; the die height follows from the ratio.
export DIE_ASPECT_RATIO   = 4.5
export CORE_MARGIN_X_UM   = 10.08
export CORE_MARGIN_Y_UM   = 11.34
export SRAM_COLUMN_GAP_UM = 60.0
export LOGIC_COLUMN_UM    = 250.08
export TILE_CHANNEL_UM    = 19.68
export EAST_CHANNEL_UM    = 19.68
export SERVICE_STRIP_UM   = 30.24
export SRAM_HALO_UM       = 4.0

export PLACE_SITE         = CoreSite
export MAKE_TRACKS        = $(ACQ_ROOT)/flow/common/make_tracks.tcl
export REMOVE_ABC_BUFFERS = 1

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
# West pins sit in the centre band, south pins from the west end eastwards in
# the order given.
export PINS_WEST          = clk_core rst_core_n smp_stb smp_i* smp_q*
export PINS_SOUTH         = clk_fabric rst_fabric_n s_axis_* m_axis_* scan_en scan_in* scan_out*
export PIN_LAYER_WEST     = Metal3
export PIN_LAYER_SOUTH    = Metal2
export PIN_PITCH_WEST_UM  = 5.04
export PIN_PITCH_SOUTH_UM = 2.88
export PIN_SOUTH_START_UM = 40.32

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
# Chains 0 to 7 run through the tiles in the RTL. The flow stitches the top's
# clk_core flops into chains 8 to 10 and its clk_fabric flops into chain 11.
# Reset and synchronizer flops, named by their instances, stay off the chains.
export SCAN_ENABLE_PORT    = scan_en
export SCAN_CORE_CHAINS    = 8 9 10
export SCAN_FABRIC_CHAINS  = 11
export SCAN_EXCLUDE_BLOCKS = u_core_reset u_fabric_reset u_wr_peer_rst u_rd_peer_rst \
                             u_rd_gray_sync u_wr_gray_sync u_wr_peer_up u_rd_peer_up

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------
export PDN_TCL = $(ACQ_ROOT)/flow/acq_top/pdn.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
export PLACE_DENSITY = 0.60
export TIE_MAX_LOADS = 8
export TIE_BIN_UM    = 20.0

# Units of the logic column, held there during global placement
export COLUMN_UNITS     = u_combiner u_peak u_sched u_window_table
export COLUMN_MARGIN_UM = 10.0

# SRAM data and address pins carry one delay cell each for hold
export SRAM_HOLD_CELL = sg13g2_dlygate4sd3_1
