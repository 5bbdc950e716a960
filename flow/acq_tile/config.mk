# ==============================================================================
# config.mk : acq_tile design, corners and synthesis settings
# ==============================================================================

export ACQ_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export RTL_DIR  ?= $(ACQ_ROOT)/rtl

export PLATFORM     = ihp-sg13g2
export DESIGN_NAME  = acq_tile
export FLOW_VARIANT = base
export NUM_CORES    = 4

# ------------------------------------------------------------------------------
# Sources and constraints
# ------------------------------------------------------------------------------
# The tile's own sources, as the design file lists them, so that edits to the
# top's RTL leave the tile's synthesis alone.
export TILE_RTL_NAMES     := $(notdir $(shell python3 -c "import json, sys; \
                               print(' '.join(json.load(open(sys.argv[1]))['files']))" \
                               $(ACQ_ROOT)/designs/acq_tile.json))
export VERILOG_FILES      = $(addprefix $(RTL_DIR)/,$(TILE_RTL_NAMES))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(ACQ_ROOT)/constraints/acq_tile.sdc
export ACQ_SDC_FILE       = $(ACQ_ROOT)/constraints/acq_tile.sdc

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------
# The tile holds no SRAM, so no macro views are added to either corner.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export LIB_FILES      = $(SLOW_LIB_FILES)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# The stock ABC script maps for delay and gives slower logic on this kit than
# the area script.
export ABC_AREA                = 1
export ABC_CLOCK_PERIOD_IN_PS  = 8427
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 5000
export SYNTH_REPEATABLE_BUILD  = 1

# ------------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------------
include $(ACQ_ROOT)/flow/acq_tile/layout.mk
include $(ACQ_ROOT)/flow/acq_tile/closure.mk
