# ==============================================================================
# closure.mk : acq_tile clock tree, routing and fill settings
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# Liberty's fanout limit of 8 holds on the clock nets too. Small tree buffers
# keep the tree at about 16,000 um2, where the default picks sg13g2_buf_16
# throughout (50,500 um2) for 0.2 ns less insertion delay.
export CLOCK_PORT           = clk_core
export CTS_CLUSTER_SIZE     = 8
export CTS_CLUSTER_DIAMETER = 50
export CTS_BUF_DISTANCE     = 100
export CTS_BUF_LIST         = sg13g2_buf_2 sg13g2_buf_4
export CTS_ROOT_BUF         = sg13g2_buf_16

# ------------------------------------------------------------------------------
# Timing repair after the tree
# ------------------------------------------------------------------------------
# Setup is repaired towards 0.5 ns on placement parasitics, because global
# route reads the accumulator restart paths about 0.6 ns worse: a repair to
# 0.05 ns left -0.62 ns there, and one to 0.5 ns left -0.35 ns.
export REPAIR_MAX_SLEW_NS = 0.75
export CTS_SETUP_MARGIN   = 0.5
export CTS_HOLD_MARGIN    = 0.03

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# Metal2 carries the pin access and is derated hardest; with no Metal5 the
# upper two layers keep most of their tracks.
export GRT_LAYER_ADJUSTMENTS = Metal2 0.65 Metal3 0.15 Metal4 0.15
export DROUTE_END_ITERATION  = 64
export ANTENNA_RATIO_MARGIN  = 20
export ANTENNA_ROUTE_ROUNDS  = 3

# Plain fill only, because the decap cells break Metal1 spacing (M1.b).
export TILE_FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
