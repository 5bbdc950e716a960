# ==============================================================================
# closure.mk : acq_top clock tree, repair and routing settings
# ==============================================================================

# The stages from the clock tree on read this file as their design
# configuration, on top of the design's own.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
include $(dir $(lastword $(MAKEFILE_LIST)))routing.mk

# ------------------------------------------------------------------------------
# Register tree
# ------------------------------------------------------------------------------
# Liberty's fanout limit of 8 holds on the clock nets too. The tree spans
# 3,400 um, where small buffers 100 um apart gave 4 ns from the root. At
# 500 um between buffers the builder left the H-tree's upper branch points
# unbuffered, so the first buffer of clk_fabric and of some gated branches
# drove 16 to 32 buffers (46 outputs over the limit at sign-off); at 200 um,
# and at 100, none is over 8 (trial trees on the placed top).
export CLOCK_PORT           = clk_core
export CTS_CLUSTER_SIZE     = 8
export CTS_CLUSTER_DIAMETER = 50
export CTS_BUF_DISTANCE     = 200

# Local buffers for clock sinks far from their driver (leaves.tcl). On a trial
# tree at placement these settings left 4 of 11,776 register clock pins over
# 200 ps at slow (worst 244 ps; about 290 over before), with 2,278 buffers,
# and moved the latest registers 0.26 ns later.
export LEAF_REACH_UM     = 100
export LEAF_CLUSTER_UM   = 60
export LEAF_CLUSTER_SIZE = 8
export LEAF_BUF          = sg13g2_buf_4
export LEAF_MACRO_BUF    = sg13g2_buf_16
# Gated branch roots farther than this from their clock gate move beside it
export ROOT_MOVE_UM      = 100
export CTS_BUF_LIST         = sg13g2_buf_16
export CTS_ROOT_BUF         = sg13g2_buf_16

# ------------------------------------------------------------------------------
# Trunk and register branch
# ------------------------------------------------------------------------------
# The trunk is balanced at the slow corner against the routed tile's mean
# internal latency there. A buf_16 takes about 0.15 ns at slow whatever its
# load, so the trunk's repeaters stand 800 um apart: at 250 um the tile pins
# were 3.6 ns from the port, at 500 um 2.8 ns.
export TRUNK_BUF            = sg13g2_buf_16
export TRUNK_STEP_UM        = 800
export BRANCH_DELAY_BUF     = sg13g2_buf_4
export BRANCH_DELAY_STEP_UM = 15

# Balancing on the global routes (clock_sinks.tcl): a clock gate whose
# registers' mean lies beyond the threshold from the median moves its clock
# input to a net of its parent tree within the radius; then registers outside
# a window of this width round the median move to a leaf nearby inside it.
# Liberty's fanout limit is 8. One round of clock-gate moves: a second
# round's incremental route ended with overflow on an earlier build, and each
# fresh route takes minutes.
export CLOCK_GATE_THRESHOLD_NS = 0.08
export CLOCK_GATE_RADIUS_UM    = 1000
export CLOCK_GATE_ROUNDS       = 1
export CLOCK_SINK_WINDOW_NS = 0.5
export CLOCK_SINK_RADIUS_UM = 120
export CLOCK_SINK_ROUNDS    = 2
export CLOCK_LEAF_FANOUT    = 8
# Reported only: clock-pin slew at slow over this after the moves
export CLOCK_PIN_SLEW_REPORT_NS = 0.2

# ------------------------------------------------------------------------------
# Timing repair after the tree
# ------------------------------------------------------------------------------
export REPAIR_MAX_SLEW_NS = 0.75
export CTS_SETUP_MARGIN   = 0.3
export CTS_HOLD_MARGIN    = 0.03
export ECO_HOLD_MARGIN    = 0.03

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# The typical view carries the SRAMs' and the tile's typical views as well.
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib) \
                       $(TILE_VIEW_DIR)/acq_tile_typ.lib
