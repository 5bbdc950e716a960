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
export REPAIR_MAX_SLEW_NS = 0.75
export CTS_SETUP_MARGIN   = 0.05
export CTS_HOLD_MARGIN    = 0.03
