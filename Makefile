# ==============================================================================
# Makefile : synthesis and layout stages of acq_tile and acq_top
# ==============================================================================

SHELL       := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c

FLOW_HOME  ?= /opt/orfs/flow
BUILD_ROOT ?= build
RTL_DIR    ?= $(CURDIR)/rtl
PYTHON     ?= python3

STAGE := $(PYTHON) flow/stage.py
TOOLS := $(shell openroad -version 2>/dev/null | head -1) $(shell yosys -V 2>/dev/null)

.PHONY: help
help:
	@echo "tile-synth tile-floorplan tile-pdn tile-place tile-cts tile-route tile-final tile-image"
	@echo "tile-route-image check-tile-floorplan"
	@echo "top-synth top-floorplan top-pdn top-place"
	@echo "check-top-floorplan test-check-floorplan test-check-top-floorplan"
	@echo "top-cts top-grt top-route top-final views signoff"
	@echo "flat-timing hold-share scan-shift reset-xcheck dump-latency check-views and their test- targets"

# ==============================================================================
# acq_tile
# ==============================================================================
TILE_DIR     := $(BUILD_ROOT)/acq_tile
TILE_ABS     := $(abspath $(TILE_DIR))
TILE_CONFIG  := flow/acq_tile/config.mk
TILE_LAYOUT  := flow/acq_tile/layout.mk
TILE_SDC     := constraints/acq_tile.sdc
TILE_RTL     := $(addprefix $(RTL_DIR)/,$(notdir $(shell $(PYTHON) -c "import json; \
                  print(' '.join(json.load(open('designs/acq_tile.json'))['files']))")))
TILE_RESULTS := $(TILE_ABS)/orfs/results/ihp-sg13g2/acq_tile/base
TILE_CLOSURE := flow/acq_tile/closure.mk
TILE_COMMON  := flow/common/open.tcl flow/common/clock_tree.tcl $(TILE_CONFIG) $(TILE_LAYOUT) $(TILE_SDC)
TILE_LATE    := $(TILE_COMMON) $(TILE_CLOSURE)
TILE_THREADS := 8

TILE_ORFS := STAGE_DIR=$(TILE_ABS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
             DESIGN_CONFIG=$(CURDIR)/$(TILE_CONFIG) WORK_HOME=$(TILE_ABS)/orfs \
             RTL_DIR=$(RTL_DIR)

# Synthesis
.PHONY: tile-synth do-tile-synth
tile-synth:
	@mkdir -p $(TILE_DIR)
	$(STAGE) --stamp $(TILE_DIR)/1_synth.stamp \
	  $(addprefix --input ,$(patsubst $(CURDIR)/%,%,$(TILE_RTL)) $(TILE_CONFIG) $(TILE_SDC)) \
	  --value "tools=$(TOOLS)" --value "overrides=$(MAKEOVERRIDES)" \
	  --output $(TILE_DIR)/1_synth.odb \
	  -- $(MAKE) --no-print-directory do-tile-synth

do-tile-synth:
	$(TILE_ORFS) clean_synth
	$(TILE_ORFS) synth
	mkdir -p $(TILE_DIR)/reports
	cp $(TILE_RESULTS)/1_synth.odb $(TILE_DIR)/1_synth.odb
	cp $(TILE_RESULTS)/1_2_yosys.v $(TILE_DIR)/1_synth.v
	cp $(TILE_ABS)/orfs/reports/ihp-sg13g2/acq_tile/base/synth_stat.txt $(TILE_DIR)/reports/

# Floorplan, pins and scan flops
.PHONY: tile-floorplan do-tile-floorplan
tile-floorplan: tile-synth
	$(STAGE) --stamp $(TILE_DIR)/2_floorplan.stamp \
	  $(addprefix --input ,$(TILE_DIR)/1_synth.odb flow/acq_tile/floorplan.tcl \
	    flow/common/make_tracks.tcl $(TILE_COMMON)) \
	  --value "tools=$(TOOLS)" --value "overrides=$(MAKEOVERRIDES)" \
	  --output $(TILE_DIR)/2_1_outline.odb --output $(TILE_DIR)/2_floorplan.odb \
	  -- $(MAKE) --no-print-directory do-tile-floorplan

do-tile-floorplan:
	$(TILE_ORFS) RUN_SCRIPT=$(CURDIR)/flow/acq_tile/floorplan.tcl RUN_LOG_NAME_STEM=2_floorplan run

# Power grid
.PHONY: tile-pdn do-tile-pdn
tile-pdn: tile-floorplan
	$(STAGE) --stamp $(TILE_DIR)/3_pdn.stamp \
	  $(addprefix --input ,$(TILE_DIR)/2_floorplan.odb flow/acq_tile/pdn.tcl $(TILE_COMMON)) \
	  --value "tools=$(TOOLS)" --value "overrides=$(MAKEOVERRIDES)" \
	  --output $(TILE_DIR)/3_pdn.odb \
	  -- $(MAKE) --no-print-directory do-tile-pdn

do-tile-pdn:
	$(TILE_ORFS) RUN_SCRIPT=$(CURDIR)/flow/acq_tile/pdn.tcl RUN_LOG_NAME_STEM=3_pdn run

# Placement, scan chains and timing at placement
.PHONY: tile-place do-tile-place
tile-place: tile-pdn
	$(STAGE) --stamp $(TILE_DIR)/4_place.stamp \
	  $(addprefix --input ,$(TILE_DIR)/3_pdn.odb flow/acq_tile/place.tcl \
	    flow/common/scan_chains.tcl flow/common/ties.tcl flow/common/edge_registers.tcl \
	    flow/common/report_timing.tcl \
	    $(TILE_COMMON)) \
	  --value "tools=$(TOOLS)" --value "overrides=$(MAKEOVERRIDES)" \
	  --output $(TILE_DIR)/4_place.odb \
	  -- $(MAKE) --no-print-directory do-tile-place

do-tile-place:
	$(TILE_ORFS) RUN_SCRIPT=$(CURDIR)/flow/acq_tile/place.tcl RUN_LOG_NAME_STEM=4_place run
	@# a constraint that names nothing only warns in OpenSTA, so its warning stops the flow here
	@! grep -E '^\[WARNING STA-[0-9]+\] .* not found' $(TILE_ABS)/orfs/logs/ihp-sg13g2/acq_tile/base/4_place.log \
	  || { echo "tile-place: a constraint matches nothing"; exit 1; }
	$(MAKE) --no-print-directory tile-timing-place

# Timing at one corner a session, as sign-off reads it, before and after the
# setup repair of placement
.PHONY: tile-timing-place
tile-timing-place:
	for stage in 4_5_detailed 4_place; do \
	  for corner in slow fast; do \
	    $(TILE_ORFS) CORNERS=$$corner REPORT_STAGE=$$stage \
	      RUN_SCRIPT=$(CURDIR)/flow/common/report_timing.tcl RUN_LOG_NAME_STEM=$${stage}_timing_$$corner run \
	      > /dev/null || exit 1; \
	  done; \
	done
	grep -H "worst slack\|^tns" $(TILE_DIR)/reports/4_*_timing_*.rpt

# Clock tree, timing repair and detailed placement
.PHONY: tile-cts do-tile-cts
tile-cts: tile-place
	$(STAGE) --stamp $(TILE_DIR)/5_cts.stamp \
	  $(addprefix --input ,$(TILE_DIR)/4_place.odb flow/acq_tile/cts.tcl \
	    flow/common/scan_chains.tcl flow/common/report_timing.tcl $(TILE_LATE)) \
	  --value "tools=$(TOOLS)" --value "overrides=$(MAKEOVERRIDES)" \
	  --output $(TILE_DIR)/5_cts.odb \
	  -- $(MAKE) --no-print-directory do-tile-cts

do-tile-cts:
	$(TILE_ORFS) NUM_CORES=$(TILE_THREADS) RUN_SCRIPT=$(CURDIR)/flow/acq_tile/cts.tcl \
	  RUN_LOG_NAME_STEM=5_cts run
	$(MAKE) --no-print-directory tile-timing TIMING_STAGES=5_cts

# Global route, antenna diodes and fill
.PHONY: tile-grt do-tile-grt
tile-grt: tile-cts
	$(STAGE) --stamp $(TILE_DIR)/5_1_grt.stamp \
	  $(addprefix --input ,$(TILE_DIR)/5_cts.odb flow/acq_tile/grt.tcl $(TILE_LATE)) \
	  --value "tools=$(TOOLS)" --value "overrides=$(MAKEOVERRIDES)" \
	  --output $(TILE_DIR)/5_1_grt.odb \
	  -- $(MAKE) --no-print-directory do-tile-grt

do-tile-grt:
	$(TILE_ORFS) NUM_CORES=$(TILE_THREADS) RUN_SCRIPT=$(CURDIR)/flow/acq_tile/grt.tcl \
	  RUN_LOG_NAME_STEM=5_1_grt run

# Detailed route and antenna repair
.PHONY: tile-route do-tile-route
tile-route: tile-grt
	$(STAGE) --stamp $(TILE_DIR)/6_route.stamp \
	  $(addprefix --input ,$(TILE_DIR)/5_1_grt.odb flow/acq_tile/route.tcl $(TILE_LATE)) \
	  --value "tools=$(TOOLS)" --value "overrides=$(MAKEOVERRIDES)" \
	  --output $(TILE_DIR)/6_route.odb \
	  -- $(MAKE) --no-print-directory do-tile-route

do-tile-route:
	$(TILE_ORFS) NUM_CORES=$(TILE_THREADS) RUN_SCRIPT=$(CURDIR)/flow/acq_tile/route.tcl \
	  RUN_LOG_NAME_STEM=6_route run

# Final database, DEF, netlist and GDS
# KLayout finds the LEFs named in the .lyt relative to the DEF's folder, so
# the .lyt is made for that folder: from elsewhere the GDS loses its vias.
TILE_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
TILE_LYT      := $(TILE_ABS)/6_final.lyt
TILE_FINAL    := $(addprefix $(TILE_DIR)/6_final.,odb def v gds)

.PHONY: tile-final do-tile-final
tile-final: tile-route
	$(STAGE) --stamp $(TILE_DIR)/6_final.stamp \
	  $(addprefix --input ,$(TILE_DIR)/6_route.odb flow/acq_tile/final.tcl \
	    flow/common/report_timing.tcl $(TILE_LATE)) \
	  --value "tools=$(TOOLS) $(shell klayout -v 2>/dev/null)" --value "overrides=$(MAKEOVERRIDES)" \
	  $(addprefix --output ,$(TILE_FINAL)) \
	  -- $(MAKE) --no-print-directory do-tile-final

do-tile-final:
	$(TILE_ORFS) RUN_SCRIPT=$(CURDIR)/flow/acq_tile/final.tcl RUN_LOG_NAME_STEM=6_final run
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(TILE_PLATFORM)/sg13g2.lyt --output $(TILE_LYT) \
	  --lef-files $(TILE_PLATFORM)/lef/sg13g2_tech.lef $(TILE_PLATFORM)/lef/sg13g2_stdcell.lef \
	  --reference-dir $(TILE_ABS) \
	  --map-files $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
	klayout -zz -rd design_name=acq_tile \
	  -rd in_def=$(TILE_ABS)/6_final.def \
	  -rd in_files="$(TILE_PLATFORM)/gds/sg13g2_stdcell.gds" \
	  -rd seal_file="" \
	  -rd out_file=$(TILE_ABS)/6_final.gds \
	  -rd tech_file=$(TILE_LYT) \
	  -rd layer_map=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(TILE_DIR)/reports/6_final_stream.log
	! grep -q "ERROR\|WARN.*via" $(TILE_DIR)/reports/6_final_stream.log
	$(MAKE) --no-print-directory tile-timing TIMING_STAGES=6_final TIMING_PARASITICS=extracted

# Timing of a list of stages at one corner a session
TIMING_STAGES     ?= 5_cts
TIMING_PARASITICS ?= placement

.PHONY: tile-timing
tile-timing:
	for stage in $(TIMING_STAGES); do \
	  for corner in slow fast; do \
	    SIGNOFF_ROLE=$$corner $(TILE_ORFS) CORNERS=$$corner REPORT_STAGE=$$stage \
	      REPORT_PARASITICS=$(TIMING_PARASITICS) \
	      RUN_SCRIPT=$(CURDIR)/flow/common/report_timing.tcl RUN_LOG_NAME_STEM=$${stage}_timing_$$corner run \
	      > /dev/null || exit 1; \
	    grep -H "worst slack\|^tns\|insertion\|^skew" $(TILE_DIR)/reports/$${stage}_timing_$$corner.rpt; \
	  done; \
	done

# Hand-off views read back, after make views
# Each level's views are compared with its RTL and with each other, and its
# written constraints are timed against the project's on the final netlist.
TILE_VIEW_DIR   := $(TILE_DIR)/views
TILE_CELL_LIB   := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
TILE_VIEW_CHECK := $(PYTHON_EXE) flow/acq_tile/check_views.py --top acq_tile --cell-lib $(TILE_CELL_LIB)
VIEW_KIT_LIB     = $(TILE_PLATFORM)/lib/sg13g2_stdcell_$(1).lib
VIEW_SRAM_LIBS   = $(foreach sram,$(SRAM_NAMES),$(SRAM_LIB_DIR)/$(sram)_$(1).lib)
VIEW_LAYER_MAP  := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
VIEW_KIT_LEFS   := $(TILE_PLATFORM)/lef/sg13g2_tech.lef $(TILE_PLATFORM)/lef/sg13g2_stdcell.lef

# Views of a level in a folder, and its written constraints with their
# parasitics: level, folder
VIEW_FILES  = --lef $(2)/$(1).lef $(addprefix --lib $(2)/$(1)_,$(addsuffix .lib,slow typ fast)) \
              --netlist $(2)/$(1).v --pwr-netlist $(2)/$(1)_pwr.v --gds $(2)/$(1).gds \
              --layer-map $(VIEW_LAYER_MAP) --pins $(2)/$(1)_pins.csv
VIEW_TIMING = --corner slow:$(2)/$(1)_slow.spef --corner fast:$(2)/$(1)_fast.spef \
              $(foreach mode,$(HANDOFF_MODES),--sdc $(mode):slow:$(2)/$(1)_$(mode).sdc \
                --sdc $(mode):fast:$(2)/$(1)_$(mode)_fast.sdc)

TILE_VIEW_LINK = --project-sdc $(TILE_SDC) $(addprefix --link-lef ,$(VIEW_KIT_LEFS)) \
                 --corner-lib slow:$(call VIEW_KIT_LIB,slow_1p08V_125C) \
                 --corner-lib fast:$(call VIEW_KIT_LIB,fast_1p32V_m40C)

TOP_VIEW_CHECK = $(PYTHON_EXE) flow/acq_tile/check_views.py --top acq_top \
                 $(addprefix --cell-lib ,$(TILE_CELL_LIB) $(call VIEW_SRAM_LIBS,typ_1p20V_25C)) \
                 --project-sdc $(TOP_SDC) \
                 $(addprefix --link-lef ,$(VIEW_KIT_LEFS) \
                   $(foreach sram,$(SRAM_NAMES),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(sram).lef) \
                   $(TILE_HANDOFF)/acq_tile.lef) \
                 $(addprefix --corner-lib slow:,$(call VIEW_KIT_LIB,slow_1p08V_125C) \
                   $(call VIEW_SRAM_LIBS,slow_1p08V_125C) $(TILE_HANDOFF)/acq_tile_slow.lib) \
                 $(addprefix --corner-lib fast:,$(call VIEW_KIT_LIB,fast_1p32V_m40C) \
                   $(call VIEW_SRAM_LIBS,fast_1p32V_m55C) $(TILE_HANDOFF)/acq_tile_fast.lib)

.PHONY: check-views check-tile-views check-top-views test-check-views test-check-tile-views
check-views:
	status=0; \
	$(MAKE) --no-print-directory check-tile-views || status=1; \
	$(MAKE) --no-print-directory check-top-views || status=1; \
	exit $$status

check-tile-views:
	$(TILE_VIEW_CHECK) $(call VIEW_FILES,acq_tile,$(TILE_HANDOFF)) $(call VIEW_TIMING,acq_tile,$(TILE_HANDOFF)) \
	  $(TILE_VIEW_LINK) $(TILE_RTL)

check-top-views:
	$(TOP_VIEW_CHECK) $(call VIEW_FILES,acq_top,$(TOP_HANDOFF)) $(call VIEW_TIMING,acq_top,$(TOP_HANDOFF)) \
	  $(TOP_RTL)

# The check must fail on an abstract with a renamed pin, a turned direction,
# a pin without its antenna area and a pin shape that the GDS does not hold
test-check-tile-views:
	@mkdir -p $(TILE_DIR)/reports
	sed -e 's/PIN dump_in_i\[3\]/PIN dump_in_j[3]/; s/END dump_in_i\[3\]/END dump_in_j[3]/' \
	  -e '/PIN scan_out\[0\]/,/END scan_out\[0\]/s/DIRECTION OUTPUT/DIRECTION INPUT/' \
	  -e '/PIN bc_in_cfg_valid$$/,/END bc_in_cfg_valid/{/ANTENNAGATEAREA/d}' \
	  -e '/PIN bc_in_rst$$/,/END bc_in_rst/s/RECT  0 /RECT  0.14 /' \
	  $(TILE_VIEW_DIR)/acq_tile.lef > $(TILE_DIR)/reports/check_views_bad.lef
	! $(TILE_VIEW_CHECK) --lef $(TILE_DIR)/reports/check_views_bad.lef \
	  --gds $(TILE_DIR)/6_final.gds --layer-map $(VIEW_LAYER_MAP) $(TILE_RTL) \
	  > $(TILE_DIR)/reports/check_views_bad.log 2>&1 \
	  || { cat $(TILE_DIR)/reports/check_views_bad.log; echo "check_views passed a broken abstract"; exit 1; }
	grep -q "no pin for port dump_in_i\[3\]" $(TILE_DIR)/reports/check_views_bad.log
	grep -q "pin dump_in_j\[3\] is no port" $(TILE_DIR)/reports/check_views_bad.log
	grep -q "scan_out\[0\] is input, the RTL has output" $(TILE_DIR)/reports/check_views_bad.log
	grep -q "input bc_in_cfg_valid has no ANTENNAGATEAREA" $(TILE_DIR)/reports/check_views_bad.log
	grep -q "bc_in_rst: no [A-Za-z0-9]* pin shape at .* in the GDS" $(TILE_DIR)/reports/check_views_bad.log
	@cat $(TILE_DIR)/reports/check_views_bad.log
	@echo "test-check-tile-views: 5 planted faults found"

# One planted fault a view beside the abstract's, each in a copy of the
# tile's hand-off views: supplies as plain Liberty pins (the flow's own
# model), supply ports in the netlist without supplies, a pin on the wrong
# layer in the pin order, a setup uncertainty off by 0.1 ns and a written
# file that sources the sign-off tool's script. The constraints are timed
# in a run of their own on the good netlist, which the planted netlist
# would not link.
VIEW_TEST = $(HANDOFF)/test

test-check-views: test-check-tile-views
	rm -rf $(VIEW_TEST)
	cp -r $(TILE_HANDOFF) $(VIEW_TEST)
	cp $(TILE_VIEW_DIR)/acq_tile_slow.lib $(VIEW_TEST)/acq_tile_slow.lib
	cp $(TILE_HANDOFF)/acq_tile_pwr.v $(VIEW_TEST)/acq_tile.v
	sed -i 's/^\(west,[0-9]*,scan_in\[0\],input,\)Metal3,/\1Metal2,/' $(VIEW_TEST)/acq_tile_pins.csv
	sed -i 's/^set_clock_uncertainty -setup 0.2500 clk_core$$/set_clock_uncertainty -setup 0.3500 clk_core/' \
	  $(VIEW_TEST)/acq_tile_func.sdc
	sed -i '1i source /opt/signoff/sdc.tcl' $(VIEW_TEST)/acq_tile_shift_fast.sdc
	! $(TILE_VIEW_CHECK) $(call VIEW_FILES,acq_tile,$(VIEW_TEST)) $(TILE_RTL) \
	  > $(VIEW_TEST)/check_views_bad.log 2>&1 \
	  || { cat $(VIEW_TEST)/check_views_bad.log; echo "check_views passed broken views"; exit 1; }
	! $(TILE_VIEW_CHECK) --lef $(TILE_HANDOFF)/acq_tile.lef --netlist $(TILE_HANDOFF)/acq_tile.v \
	  $(call VIEW_TIMING,acq_tile,$(VIEW_TEST)) $(TILE_VIEW_LINK) $(TILE_RTL) \
	  >> $(VIEW_TEST)/check_views_bad.log 2>&1 \
	  || { cat $(VIEW_TEST)/check_views_bad.log; echo "check_views passed broken constraints"; exit 1; }
	grep -q "^FAIL .*acq_tile_slow.lib supplies: supply VDD is a plain input pin" $(VIEW_TEST)/check_views_bad.log
	grep -q "^FAIL .*acq_tile.v supplies: supply VDD is a port of the netlist without supplies" $(VIEW_TEST)/check_views_bad.log
	grep -q "^FAIL .*acq_tile_pins.csv: scan_in\[0\] at Metal2" $(VIEW_TEST)/check_views_bad.log
	grep -q "^FAIL .*acq_tile_func.sdc func/slow: setup" $(VIEW_TEST)/check_views_bad.log
	grep -q "^FAIL .*acq_tile_shift_fast.sdc text: depends on the environment: source" $(VIEW_TEST)/check_views_bad.log
	@grep "^FAIL" $(VIEW_TEST)/check_views_bad.log
	@echo "test-check-views: 5 planted faults found, beside test-check-tile-views' 5"

# Checks and picture
.PHONY: check-tile-floorplan tile-image
check-tile-floorplan:
	openroad -python -exit scripts/check_floorplan.py \
	  --settings $(TILE_LAYOUT) $(TILE_DIR)/4_place.odb

tile-image: tile-place
	QT_QPA_PLATFORM=offscreen $(TILE_ORFS) IMAGE_STAGE=4_place IMAGE_RESOLUTION=1.0 IMAGE_TARGET=tile-image \
	  IMAGE_FILE=$(CURDIR)/runs/acq_tile_place.png \
	  RUN_SCRIPT=$(CURDIR)/flow/common/image.tcl RUN_LOG_NAME_STEM=image run

# Routed tile without its supply nets, which would hide the signal wiring
.PHONY: tile-route-image
tile-route-image: tile-final
	QT_QPA_PLATFORM=offscreen $(TILE_ORFS) IMAGE_STAGE=6_final IMAGE_RESOLUTION=1.0 \
	  IMAGE_TARGET=tile-route-image IMAGE_DISPLAY_OPTIONS="Nets/Power false Nets/Ground false" \
	  IMAGE_FILE=$(CURDIR)/runs/acq_tile_route.png \
	  RUN_SCRIPT=$(CURDIR)/flow/common/image.tcl RUN_LOG_NAME_STEM=route_image run

# ==============================================================================
# acq_top
# ==============================================================================
include flow/acq_top/acq_top.mk

# ==============================================================================
# Project checks beyond sign-off
# ==============================================================================
include flow/sim.mk
include flow/signoff_scripts.mk
include flow/dump_latency.mk

# ==============================================================================
# Sign-off of every level
# ==============================================================================
# Rebuilds both levels to GDS and their views, runs sign-off at the tile and
# then the top, and the project's own checks. Each step runs however the one
# before it ended, and the target fails if any of them failed. The tile is
# finished in a make of its own, because the views take the newest tile
# database that exists when make starts. The tile's sign-off runs beside the
# top's flow, and the project's checks beside the top's sign-off, each with
# its log under build/signoff_logs.
SIGNOFF_JOBS ?= 8
SIGNOFF_LOGS := $(BUILD_ROOT)/signoff_logs
PROJECT_CHECKS := check-tile-floorplan check-top-floorplan flat-timing hold-share \
                  scan-shift reset-xcheck dump-latency check-views \
                  test-check-floorplan test-check-top-floorplan test-flat-timing test-hold-share \
                  test-scan-shift test-reset-xcheck test-dump-latency test-check-views

.PHONY: signoff project-checks
signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	status=0; \
	$(MAKE) --no-print-directory tile-final || status=1; \
	signoff run signoff/acq_tile.toml -j 4 --record > $(SIGNOFF_LOGS)/acq_tile.log 2>&1 & tile=$$!; \
	$(MAKE) --no-print-directory views || status=1; \
	wait $$tile || status=1; \
	cat $(SIGNOFF_LOGS)/acq_tile.log; \
	signoff run signoff/acq_top.toml -j $(SIGNOFF_JOBS) --record > $(SIGNOFF_LOGS)/acq_top.log 2>&1 & top=$$!; \
	$(MAKE) --no-print-directory project-checks > $(SIGNOFF_LOGS)/project_checks.log 2>&1 || status=1; \
	wait $$top || status=1; \
	cat $(SIGNOFF_LOGS)/acq_top.log; \
	grep "^project-checks:\|^signoff: " $(SIGNOFF_LOGS)/project_checks.log; \
	exit $$status

# Every project check, each run however the one before it ended.
# Flat timing reads the parasitics that the top's sign-off extracts
# (build/signoff/acq_top/parasitics), and that run empties its folder when it
# starts. While a sign-off run of the top still writes its log (fuser), as in
# make signoff, the flat checks therefore wait for the parasitics verdict in
# that log, an hour at most; a missing file then fails them as before.
FLAT_WAIT_LOG     := $(SIGNOFF_LOGS)/acq_top.log
FLAT_WAIT_SECONDS := 3600
project-checks:
	@status=0; \
	for check in $(PROJECT_CHECKS); do \
	  case $$check in *flat-timing) \
	    waited=0; \
	    command -v fuser > /dev/null || { echo "project-checks: fuser (psmisc) is needed to see a sign-off run"; exit 1; }; \
	    while [ -f $(FLAT_WAIT_LOG) ] && fuser -s $(FLAT_WAIT_LOG) \
	          && ! grep -Eq '^SIGNOFF |^[A-Z/]+ +parasitics ' $(FLAT_WAIT_LOG); do \
	      if [ $$waited -ge $(FLAT_WAIT_SECONDS) ]; then \
	        echo "project-checks: no parasitics verdict in $(FLAT_WAIT_LOG) after $$waited s"; break; \
	      fi; \
	      sleep 20; waited=$$((waited + 20)); \
	    done; \
	    [ $$waited -gt 0 ] && echo "project-checks: $$check waited $$waited s for the top's parasitics"; \
	  esac; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$check; then result=pass; else result=FAIL; status=1; fi; \
	  echo "project-checks: $$check $$result, $$(( $$(date +%s) - start )) s"; \
	done; \
	exit $$status

# ==============================================================================
# Tests
# ==============================================================================
.PHONY: test-check-floorplan
test-check-floorplan:
	@mkdir -p $(TILE_DIR)/reports
	openroad -python -exit scripts/check_floorplan.py --settings $(TILE_LAYOUT) \
	  $(TILE_DIR)/4_place.odb > $(TILE_DIR)/reports/check_floorplan_good.log 2>&1 \
	  || { cat $(TILE_DIR)/reports/check_floorplan_good.log; echo "check_floorplan failed on the flow's own settings"; exit 1; }
	! openroad -python -exit scripts/check_floorplan.py --settings tests/cases/check_floorplan_top_layer.mk \
	  $(TILE_DIR)/4_place.odb > $(TILE_DIR)/reports/check_floorplan_top_layer.log 2>&1 \
	  || { echo "check_floorplan passed settings with Metal5 as top layer"; exit 1; }
	grep -q "^FAIL routing_layers: settings Metal2-Metal5" $(TILE_DIR)/reports/check_floorplan_top_layer.log \
	  || { cat $(TILE_DIR)/reports/check_floorplan_top_layer.log; echo "the Metal5 settings failed for another reason"; exit 1; }
	@grep "^FAIL" $(TILE_DIR)/reports/check_floorplan_top_layer.log
	@echo "test-check-floorplan: 2 passed, 0 failed"

TOP_CHANNEL_LOG := $(TOP_REPORTS)/check_top_floorplan_channel.log

.PHONY: test-check-top-floorplan
test-check-top-floorplan:
	@mkdir -p $(TOP_REPORTS)
	$(TOP_CHECK) --settings $(TOP_CONFIG) $(TOP_DIR)/$(TOP_CHECK_STAGE).odb \
	  > $(TOP_REPORTS)/check_top_floorplan_good.log 2>&1 \
	  || { cat $(TOP_REPORTS)/check_top_floorplan_good.log; echo "check_top_floorplan failed on the flow's own settings"; exit 1; }
	! $(TOP_CHECK) --settings tests/cases/check_top_floorplan_channel.mk \
	  $(TOP_DIR)/$(TOP_CHECK_STAGE).odb > $(TOP_CHANNEL_LOG) 2>&1 \
	  || { echo "check_top_floorplan passed settings with 30 um tile channels"; exit 1; }
	grep -q "^FAIL tile_channels: .* settings 30.00 um" $(TOP_CHANNEL_LOG) \
	  && [ "$$(grep -c "^FAIL" $(TOP_CHANNEL_LOG))" -eq 1 ] \
	  || { cat $(TOP_CHANNEL_LOG); echo "the 30 um channels failed for another reason"; exit 1; }
	@grep "^FAIL" $(TOP_CHANNEL_LOG)
	openroad -python -exit scripts/test_check_top_floorplan.py --stage $(TOP_CHECK_STAGE) \
	  --settings $(TOP_CONFIG) $(TOP_DIR)/$(TOP_CHECK_STAGE).odb 2>&1 \
	  | tee $(TOP_REPORTS)/check_top_floorplan_altered.log | grep "^PASS\|^FAIL\|^SKIP\|^test_"
	@echo "test-check-top-floorplan: 3 passed, 0 failed"
