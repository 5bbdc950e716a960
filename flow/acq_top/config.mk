# ==============================================================================
# config.mk : acq_top design, macros, corners and synthesis settings
# ==============================================================================

export ACQ_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export RTL_DIR  ?= $(ACQ_ROOT)/rtl

export PLATFORM     = ihp-sg13g2
export DESIGN_NAME  = acq_top
export FLOW_VARIANT = base
export NUM_CORES    = 4

# ------------------------------------------------------------------------------
# Sources and constraints
# ------------------------------------------------------------------------------
# The tiles are hard macros here, so their RTL stays out.
TILE_ONLY_RTL = acq_tile.sv acq_tile_spine.sv acq_lane.sv

export VERILOG_FILES      = $(filter-out $(addprefix $(RTL_DIR)/,$(TILE_ONLY_RTL)), \
                              $(sort $(wildcard $(RTL_DIR)/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(ACQ_ROOT)/constraints/acq_top.sdc
export ACQ_SDC_FILE       = $(ACQ_ROOT)/constraints/acq_top.sdc

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
export TILE_VIEW_DIR ?= $(ACQ_ROOT)/build/acq_tile/views
export SRAM_DIR       = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export SRAM_SNAPSHOT  = RM_IHPSG13_1P_256x64_c2_bm_bist
export SRAM_GRID      = RM_IHPSG13_1P_512x64_c2_bm_bist
export TILE_MASTER    = acq_tile
SRAMS = $(SRAM_SNAPSHOT) $(SRAM_GRID)

export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef) \
                         $(TILE_VIEW_DIR)/acq_tile.lef
export ADDITIONAL_GDS  = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------
# Both corners carry the SRAMs' and the tile's views.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib) \
                        $(TILE_VIEW_DIR)/acq_tile_slow.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib) \
                        $(TILE_VIEW_DIR)/acq_tile_fast.lib
export LIB_FILES       = $(SLOW_LIB_FILES)
export ADDITIONAL_LIBS = $(filter-out %/sg13g2_stdcell_slow_1p08V_125C.lib,$(SLOW_LIB_FILES))

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# The stock ABC script maps for delay and gives slower logic on this kit than
# the area script.
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 8427
export SYNTH_REPEATABLE_BUILD = 1

# Grid ports keep their own registers: flat synthesis merges a column's pin
# registers with the next column's stage, one flop for two places 800 um apart.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 400

# ------------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------------
include $(ACQ_ROOT)/flow/acq_top/layout.mk
export SYNTH_CANONICALIZE_TCL = $(ACQ_ROOT)/flow/common/synth_canonicalize.tcl
