# ==============================================================================
# signoff_scripts.mk : flat timing and hold share checks
# ==============================================================================

# ------------------------------------------------------------------------------
# Design and sessions
# ------------------------------------------------------------------------------
FLAT_DIR     ?= $(BUILD_ROOT)/flat_timing
FLAT_THREADS ?= 4
FLAT_MODES   ?= func shift
FLAT_CORNERS ?= slow fast

FLAT_TOP   := acq_top
FLAT_TILE  := acq_tile
FLAT_TILES := u_tile0 u_tile1 u_tile2 u_tile3
FLAT_CLOCK := clk_core
FLAT_SDC   := constraints/acq_top.sdc

# ------------------------------------------------------------------------------
# Libraries by corner
# ------------------------------------------------------------------------------
FLAT_CELL_LIB_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
FLAT_SRAM_LIB_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
FLAT_SRAMS        := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
FLAT_RC           := $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

FLAT_LIBS_slow := $(FLAT_CELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
                  $(foreach sram,$(FLAT_SRAMS),$(FLAT_SRAM_LIB_DIR)/$(sram)_slow_1p08V_125C.lib)
FLAT_LIBS_fast := $(FLAT_CELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                  $(foreach sram,$(FLAT_SRAMS),$(FLAT_SRAM_LIB_DIR)/$(sram)_fast_1p32V_m55C.lib)

# ------------------------------------------------------------------------------
# Netlists and parasitics
# ------------------------------------------------------------------------------
# The routed levels by default, with the parasitics that sign-off's own
# extraction wrote for each level (its parasitics check, under
# build/signoff/LEVEL), so that the flat figures count the same wires and via
# resistances as sign-off's timing; make signoff runs the command first. The
# flow's own extraction gives the vias a tenth of the technology LEF's
# resistance (flow/acq_top/vias.tcl). With FLAT_TOP_STAGE set to an unrouted
# stage (4_place), the top's netlist and placement estimate are written from
# that database into FLAT_DIR. FLAT_TOP_CLOCK=ideal takes the top's clock net
# as a perfect trunk, for a top that has no tree yet.
FLAT_SIGNOFF_DIR    ?= $(BUILD_ROOT)/signoff
FLAT_TILE_NETLIST   ?= $(BUILD_ROOT)/acq_tile/6_final.v
FLAT_TILE_SPEF_slow ?= $(FLAT_SIGNOFF_DIR)/acq_tile/parasitics/slow_1p08V_125C.spef
FLAT_TILE_SPEF_fast ?= $(FLAT_SIGNOFF_DIR)/acq_tile/parasitics/fast_1p32V_m40C.spef

FLAT_TOP_STAGE ?= 6_final
FLAT_TOP_CLOCK ?= propagated
ifeq ($(FLAT_TOP_STAGE),6_final)
FLAT_TOP_NETLIST   ?= $(BUILD_ROOT)/acq_top/6_final.v
FLAT_TOP_SPEF_slow ?= $(FLAT_SIGNOFF_DIR)/acq_top/parasitics/slow_1p08V_125C.spef
FLAT_TOP_SPEF_fast ?= $(FLAT_SIGNOFF_DIR)/acq_top/parasitics/fast_1p32V_m40C.spef
else
FLAT_TOP_ESTIMATE  := $(FLAT_DIR)/acq_top_$(FLAT_TOP_STAGE)
FLAT_TOP_NETLIST   ?= $(FLAT_TOP_ESTIMATE).v
FLAT_TOP_SPEF_slow ?= $(FLAT_TOP_ESTIMATE)_slow.spef
FLAT_TOP_SPEF_fast ?= $(FLAT_TOP_ESTIMATE)_fast.spef
endif

# ------------------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------------------
FLAT_MAX_INSERTION_NS := 5.1
FLAT_MAX_SKEW_NS      := 0.7

# ==============================================================================
# Flat timing
# ==============================================================================
FLAT_SESSION = FLAT_TOP=$(FLAT_TOP) FLAT_TILE=$(FLAT_TILE) FLAT_TILES="$(FLAT_TILES)" \
               FLAT_CLOCK=$(FLAT_CLOCK) FLAT_SDC=$(FLAT_SDC) FLAT_TOP_CLOCK=$(FLAT_TOP_CLOCK) \
               FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST)

FLAT_JUDGE = $(PYTHON) scripts/flat_timing.py --tiles "$(FLAT_TILES)" \
             --clock $(FLAT_CLOCK) --max-insertion $(FLAT_MAX_INSERTION_NS) \
             --max-skew $(FLAT_MAX_SKEW_NS)

.PHONY: flat-timing flat-timing-top test-flat-timing
flat-timing: $(if $(FLAT_TOP_ESTIMATE),flat-timing-top)
	@mkdir -p $(FLAT_DIR)
	status=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    name=$(FLAT_DIR)/flat_$${mode}_$${corner}; \
	    case $$corner in \
	      slow) libs="$(FLAT_LIBS_slow)"; top_spef=$(FLAT_TOP_SPEF_slow); tile_spef=$(FLAT_TILE_SPEF_slow) ;; \
	      fast) libs="$(FLAT_LIBS_fast)"; top_spef=$(FLAT_TOP_SPEF_fast); tile_spef=$(FLAT_TILE_SPEF_fast) ;; \
	      *) echo "flat-timing: no libraries for corner $$corner"; exit 1 ;; \
	    esac; \
	    echo "flat-timing: $$mode $$corner"; \
	    $(FLAT_SESSION) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_LIBS="$$libs" \
	      FLAT_TOP_SPEF=$$top_spef FLAT_TILE_SPEF=$$tile_spef \
	      FLAT_RESULTS=$$name.txt FLAT_REPORT=$$name.rpt \
	      sta -threads $(FLAT_THREADS) -no_init -exit scripts/flat_timing.tcl > $$name.log 2>&1 \
	      || { tail -5 $$name.log; status=1; }; \
	    grep "^flat_timing:" $$name.log; \
	  done; \
	done; \
	$(FLAT_JUDGE) $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS), \
	  $(FLAT_DIR)/flat_$(mode)_$(corner).txt)) | tee $(FLAT_DIR)/flat_timing.rpt; \
	[ $${PIPESTATUS[0]} -eq 0 ] && [ $$status -eq 0 ]

# Top netlist and placement estimate of an unrouted stage
flat-timing-top:
	@mkdir -p $(FLAT_DIR)
	FLAT_TOP_ODB=$(BUILD_ROOT)/acq_top/$(FLAT_TOP_STAGE).odb FLAT_SDC=$(FLAT_SDC) FLAT_RC=$(FLAT_RC) \
	  FLAT_SLOW_LIBS="$(FLAT_LIBS_slow)" FLAT_FAST_LIBS="$(FLAT_LIBS_fast)" \
	  FLAT_OUTPUT=$(FLAT_TOP_ESTIMATE) \
	  openroad -threads $(FLAT_THREADS) -no_init -exit scripts/flat_timing_top.tcl \
	  > $(FLAT_DIR)/acq_top_$(FLAT_TOP_STAGE).log 2>&1 \
	  || { cat $(FLAT_DIR)/acq_top_$(FLAT_TOP_STAGE).log; exit 1; }
	@grep "^flat_timing_top:" $(FLAT_DIR)/acq_top_$(FLAT_TOP_STAGE).log

# The check must fail on missing results, an unread line, a cut-off session, a
# crossing without paths and a missed slack or clock limit, read every line of
# the last run in FLAT_DIR, and stop the session on a missing parasitics file,
# the parasitics of another design or a tile that stays abstract.
test-flat-timing:
	@mkdir -p $(FLAT_DIR)/tests
	FLAT_DIR=$(FLAT_DIR) FLAT_THREADS=$(FLAT_THREADS) FLAT_LIBS="$(FLAT_LIBS_slow)" \
	  FLAT_TOP_NETLIST=$(abspath $(FLAT_TOP_NETLIST)) FLAT_TILE_NETLIST=$(abspath $(FLAT_TILE_NETLIST)) \
	  FLAT_TOP_SPEF=$(abspath $(FLAT_TOP_SPEF_slow)) FLAT_TILE_SPEF=$(abspath $(FLAT_TILE_SPEF_slow)) \
	  $(PYTHON) -m pytest -q -p no:cacheprovider tests/test_flat_timing.py \
	  --basetemp=$(abspath $(FLAT_DIR))/tests/pytest 2>&1 | tee $(FLAT_DIR)/tests/test_flat_timing.log

# ==============================================================================
# Hold-buffer share
# ==============================================================================
# Hold cells are those that repair_timing -hold names hold<N> on both levels,
# the top's delay cells at the SRAM data and address pins (<pin>_hold) and the
# delay cells between the tile's edge inputs and their registers.
HOLD_TILE_ODB        ?= $(BUILD_ROOT)/acq_tile/6_final.odb
HOLD_TOP_ODB         ?= $(BUILD_ROOT)/acq_top/6_final.odb
HOLD_EDGE_PORTS      := bc_in_* dump_in_* scan_in*
HOLD_SHARE_LIMIT_PCT := 10
HOLD_SHARE           := openroad -threads 1 -python -exit scripts/hold_share.py --limit-pct $(HOLD_SHARE_LIMIT_PCT)

.PHONY: hold-share test-hold-share
hold-share:
	@mkdir -p $(FLAT_DIR)
	status=0; \
	$(HOLD_SHARE) --level acq_tile --expect repair,edge --edge-ports "$(HOLD_EDGE_PORTS)" $(HOLD_TILE_ODB) \
	  > $(FLAT_DIR)/hold_share_acq_tile.rpt 2>&1 || status=1; \
	$(HOLD_SHARE) --level acq_top --expect repair,sram $(HOLD_TOP_ODB) \
	  > $(FLAT_DIR)/hold_share_acq_top.rpt 2>&1 || status=1; \
	grep -h -v "^OpenROAD\|^Features\|^This program\|^Components\|ORD-0039\|ORD-0030" \
	  $(FLAT_DIR)/hold_share_acq_tile.rpt $(FLAT_DIR)/hold_share_acq_top.rpt; \
	exit $$status

# The check must pass both levels as built, and fail a missing database, renamed
# repair cells, edge inputs without their delay cells, repair cells over a tenth
# of the area and renamed SRAM delay cells.
test-hold-share:
	@mkdir -p $(FLAT_DIR)/tests
	openroad -threads 1 -python -exit tests/test_hold_share.py --tile-odb $(HOLD_TILE_ODB) \
	  --top-odb $(HOLD_TOP_ODB) --work $(FLAT_DIR)/tests --limit-pct $(HOLD_SHARE_LIMIT_PCT) \
	  --edge-ports "$(HOLD_EDGE_PORTS)" 2>&1 | tee $(FLAT_DIR)/tests/test_hold_share.log \
	  | grep "^PASS\|^FAIL\|^test_"
