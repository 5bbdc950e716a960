# ==============================================================================
# acq_top.mk : acq_tile views and the stages of acq_top
# ==============================================================================

TOP_DIR     := $(BUILD_ROOT)/acq_top
TOP_ABS     := $(abspath $(TOP_DIR))
TOP_CONFIG  := flow/acq_top/config.mk
TOP_LAYOUT  := flow/acq_top/layout.mk
TOP_SDC     := constraints/acq_top.sdc
TOP_RTL     := $(sort $(wildcard $(RTL_DIR)/*.sv))
TOP_REPORTS := $(TOP_DIR)/reports
TOP_ORFS_RESULTS := $(TOP_ABS)/orfs/results/ihp-sg13g2/acq_top/base
TOP_ORFS_REPORTS := $(TOP_ABS)/orfs/reports/ihp-sg13g2/acq_top/base

VIEW_DIR := $(TILE_DIR)/views
VIEW_ABS := $(abspath $(VIEW_DIR))
VIEWS    := $(VIEW_DIR)/acq_tile.lef $(VIEW_DIR)/acq_tile_slow.lib \
            $(VIEW_DIR)/acq_tile_fast.lib $(VIEW_DIR)/acq_tile_typ.lib

TOP_COMMON := flow/common/open.tcl $(TOP_CONFIG) $(TOP_LAYOUT) $(TOP_SDC) $(VIEWS)

TOP_ORFS := STAGE_DIR=$(TOP_ABS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG) WORK_HOME=$(TOP_ABS)/orfs \
            RTL_DIR=$(RTL_DIR) TILE_VIEW_DIR=$(VIEW_ABS)

# ==============================================================================
# acq_tile views
# ==============================================================================
# The newest tile database with a power grid gives the views, one corner a
# session: with several corners loaded, the fast view takes the slow corner's
# clock-to-output.
VIEW_SOURCE := $(firstword $(wildcard $(addprefix $(TILE_DIR)/,6_final.odb 4_place.odb 3_pdn.odb)))

VIEW_ORFS := STAGE_DIR=$(TILE_ABS) VIEW_DIR=$(VIEW_ABS) VIEW_SOURCE=$(abspath $(VIEW_SOURCE)) \
             $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
             DESIGN_CONFIG=$(CURDIR)/$(TILE_CONFIG) WORK_HOME=$(VIEW_ABS)/orfs RTL_DIR=$(RTL_DIR)

.PHONY: tile-views do-tile-views
tile-views:
	@test -n "$(VIEW_SOURCE)" || \
	  { echo "tile-views: $(TILE_DIR) has no 3_pdn.odb, 4_place.odb or 6_final.odb" >&2; exit 1; }
	@mkdir -p $(VIEW_DIR)
	$(STAGE) --stamp $(VIEW_DIR)/views.stamp \
	  $(addprefix --input ,$(VIEW_SOURCE) flow/acq_top/views.tcl flow/common/open.tcl \
	    flow/common/lef_antenna.py $(TILE_CONFIG) $(TILE_LAYOUT) $(TILE_SDC)) \
	  --value "tools=$(TOOLS)" --value "source=$(VIEW_SOURCE)" \
	  $(addprefix --output ,$(VIEWS)) \
	  -- $(MAKE) --no-print-directory do-tile-views

do-tile-views:
	$(VIEW_ORFS) CORNERS=slow VIEW_LEF=$(VIEW_ABS)/acq_tile.lef \
	  RUN_SCRIPT=$(CURDIR)/flow/acq_top/views.tcl RUN_LOG_NAME_STEM=views_slow run
	openroad -python -exit flow/common/lef_antenna.py --odb $(abspath $(VIEW_SOURCE)) \
	  --lef $(VIEW_ABS)/acq_tile.lef 2>&1 | tee $(TILE_DIR)/reports/lef_antenna.log
	$(VIEW_ORFS) CORNERS=fast RUN_SCRIPT=$(CURDIR)/flow/acq_top/views.tcl RUN_LOG_NAME_STEM=views_fast run
	$(VIEW_ORFS) CORNERS=typ  RUN_SCRIPT=$(CURDIR)/flow/acq_top/views.tcl RUN_LOG_NAME_STEM=views_typ run

# ==============================================================================
# acq_top
# ==============================================================================

# Synthesis
.PHONY: top-synth do-top-synth
top-synth: tile-views
	@mkdir -p $(TOP_REPORTS)
	$(STAGE) --stamp $(TOP_DIR)/1_synth.stamp \
	  $(addprefix --input ,$(patsubst $(CURDIR)/%,%,$(TOP_RTL)) $(TOP_CONFIG) $(TOP_SDC) $(VIEWS) flow/acq_top/cells.tcl) \
	  --value "tools=$(TOOLS)" --value "overrides=$(MAKEOVERRIDES)" \
	  --output $(TOP_DIR)/1_synth.odb --output $(TOP_DIR)/1_synth.v \
	  -- $(MAKE) --no-print-directory do-top-synth

do-top-synth:
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) synth
	cp $(TOP_ORFS_RESULTS)/1_synth.odb $(TOP_DIR)/1_synth.odb
	cp $(TOP_ORFS_RESULTS)/1_2_yosys.v $(TOP_DIR)/1_synth.v
	cp $(TOP_ORFS_REPORTS)/synth_stat.txt $(TOP_REPORTS)/
	$(TOP_ORFS) CELLS_STAGE=1_synth RUN_SCRIPT=$(CURDIR)/flow/acq_top/cells.tcl \
	  RUN_LOG_NAME_STEM=1_synth_cells run

# Floorplan, macros, pins and scan flops
.PHONY: top-floorplan do-top-floorplan
top-floorplan: top-synth
	$(STAGE) --stamp $(TOP_DIR)/2_floorplan.stamp \
	  $(addprefix --input ,$(TOP_DIR)/1_synth.odb flow/acq_top/floorplan.tcl \
	    flow/common/make_tracks.tcl flow/common/scan_chains.tcl flow/acq_top/cells.tcl $(TOP_COMMON)) \
	  --value "tools=$(TOOLS)" --value "overrides=$(MAKEOVERRIDES)" \
	  --output $(TOP_DIR)/2_floorplan.odb \
	  -- $(MAKE) --no-print-directory do-top-floorplan

do-top-floorplan:
	$(TOP_ORFS) RUN_SCRIPT=$(CURDIR)/flow/acq_top/floorplan.tcl RUN_LOG_NAME_STEM=2_floorplan run

# Power grid
.PHONY: top-pdn do-top-pdn
top-pdn: top-floorplan
	$(STAGE) --stamp $(TOP_DIR)/3_pdn.stamp \
	  $(addprefix --input ,$(TOP_DIR)/2_floorplan.odb flow/acq_top/pdn.tcl $(TOP_COMMON)) \
	  --value "tools=$(TOOLS)" --value "overrides=$(MAKEOVERRIDES)" \
	  --output $(TOP_DIR)/3_pdn.odb \
	  -- $(MAKE) --no-print-directory do-top-pdn

do-top-pdn:
	$(TOP_ORFS) RUN_SCRIPT=$(CURDIR)/flow/acq_top/pdn.tcl RUN_LOG_NAME_STEM=3_pdn run

# Placement, scan chains and timing at placement
.PHONY: top-place do-top-place
top-place: top-pdn
	$(STAGE) --stamp $(TOP_DIR)/4_place.stamp \
	  $(addprefix --input ,$(TOP_DIR)/3_pdn.odb flow/acq_top/place.tcl flow/acq_top/scan.tcl \
	    flow/acq_top/ties.tcl flow/common/scan_chains.tcl flow/acq_top/cells.tcl $(TOP_COMMON)) \
	  --value "tools=$(TOOLS)" --value "overrides=$(MAKEOVERRIDES)" \
	  --output $(TOP_DIR)/4_place.odb \
	  -- $(MAKE) --no-print-directory do-top-place

do-top-place:
	$(TOP_ORFS) NUM_CORES=$(TOP_THREADS) RUN_SCRIPT=$(CURDIR)/flow/acq_top/place.tcl RUN_LOG_NAME_STEM=4_place run
	$(MAKE) --no-print-directory top-timing-place

# Timing of the func mode at the slow corner alone, as sign-off reads it,
# before and after the setup repair of placement
.PHONY: top-timing-place
top-timing-place:
	for stage in 4_5_detailed 4_place; do \
	  SIGNOFF_MODE=func $(TOP_ORFS) CORNERS=slow REPORT_STAGE=$$stage \
	    RUN_SCRIPT=$(CURDIR)/flow/acq_top/timing.tcl RUN_LOG_NAME_STEM=$${stage}_timing_slow run \
	    > /dev/null || exit 1; \
	done
	grep -H -A3 "^clock " $(TOP_REPORTS)/4_*_timing_slow.rpt

# Check
# TOP_CHECK_STAGE=2_floorplan checks the outline, macros, pins and flops
# before the power grid and placement, and lists the checks it leaves out.
TOP_CHECK_STAGE ?= 4_place
TOP_CHECK       := openroad -python -exit scripts/check_top_floorplan.py --stage $(TOP_CHECK_STAGE)

.PHONY: check-top-floorplan
check-top-floorplan:
	$(TOP_CHECK) --settings $(TOP_CONFIG) $(TOP_DIR)/$(TOP_CHECK_STAGE).odb

# Picture
# The viewer leaves out cells under a pixel, so the die is drawn at 1.5 um a
# pixel and scaled down to 1,600 pixels wide.
.PHONY: top-image
top-image: top-place
	QT_QPA_PLATFORM=offscreen $(TOP_ORFS) IMAGE_STAGE=4_place IMAGE_RESOLUTION=1.5 \
	  IMAGE_FILE=$(TOP_ABS)/reports/4_place.png \
	  RUN_SCRIPT=$(CURDIR)/flow/acq_top/image.tcl RUN_LOG_NAME_STEM=image run
	convert $(TOP_REPORTS)/4_place.png -resize 1600x runs/acq_top_place.png

# ==============================================================================
# Clock tree and timing repair
# ==============================================================================
# The trunk is balanced in a session at the slow corner alone; repair then
# loads both corners.
TOP_CLOSURE  := flow/acq_top/closure.mk
TOP_ROUTING  := flow/acq_top/routing.mk
TOP_LATE     := $(TOP_COMMON) $(TOP_CLOSURE)
TOP_THREADS  := 6
TOP_LATE_ORFS := STAGE_DIR=$(TOP_ABS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                 DESIGN_CONFIG=$(CURDIR)/$(TOP_CLOSURE) WORK_HOME=$(TOP_ABS)/orfs \
                 RTL_DIR=$(RTL_DIR) TILE_VIEW_DIR=$(VIEW_ABS) NUM_CORES=$(TOP_THREADS)
TILE_TIMING_SLOW := $(TILE_DIR)/reports/6_final_timing_slow.rpt

.PHONY: top-cts do-top-cts
top-cts: top-place
	$(STAGE) --stamp $(TOP_DIR)/5_cts.stamp \
	  $(addprefix --input ,$(TOP_DIR)/4_place.odb flow/acq_top/tree.tcl flow/acq_top/cts.tcl flow/acq_top/vias.tcl flow/acq_top/leaves.tcl \
	    flow/acq_top/cells.tcl flow/acq_top/scan.tcl flow/common/scan_chains.tcl \
	    flow/common/clock_tree.tcl $(TILE_TIMING_SLOW) $(TOP_LATE)) \
	  --value "tools=$(TOOLS)" --value "overrides=$(MAKEOVERRIDES)" \
	  --output $(TOP_DIR)/5_1_tree.odb --output $(TOP_DIR)/5_cts.odb \
	  -- $(MAKE) --no-print-directory do-top-cts

do-top-cts:
	$(TOP_LATE_ORFS) CORNERS=slow TILE_TIMING_REPORT=$(abspath $(TILE_TIMING_SLOW)) \
	  RUN_SCRIPT=$(CURDIR)/flow/acq_top/tree.tcl RUN_LOG_NAME_STEM=5_1_tree run
	$(TOP_LATE_ORFS) RUN_SCRIPT=$(CURDIR)/flow/acq_top/cts.tcl RUN_LOG_NAME_STEM=5_cts run

# ==============================================================================
# Global route, detailed route and final database
# ==============================================================================
.PHONY: top-grt do-top-grt
top-grt: top-cts
	$(STAGE) --stamp $(TOP_DIR)/5_1_grt.stamp \
	  $(addprefix --input ,$(TOP_DIR)/5_cts.odb flow/acq_top/grt.tcl flow/acq_top/grt_repair.tcl flow/acq_top/vias.tcl flow/acq_top/congestion.tcl flow/acq_top/leaves.tcl \
	    flow/acq_top/clock_sinks.tcl flow/acq_top/cells.tcl \
	    $(TILE_TIMING_SLOW) $(TOP_LATE) $(TOP_ROUTING)) \
	  --value "tools=$(TOOLS)" --value "overrides=$(MAKEOVERRIDES)" --value "balance=$(TOP_GRT_SETTINGS)" \
	  --output $(TOP_DIR)/5_1_grt.odb \
	  -- $(MAKE) --no-print-directory do-top-grt

# The balancing moves are off (these settings override closure.mk's): on the
# tree built with buffers 200 um apart the gate moves took the latest
# registers on the global routes from 6.12 to 11.0 ns (99% from 5.53 to
# 9.34 ns; 60 gates moved), and with the overflow that the first global route
# leaves, every move round costs a fresh route of about eight minutes. On the
# earlier tree (buffers 500 um apart) they had brought the latest from 5.75
# to 5.38 ns. The settings are part of the stage's stamp.
TOP_GRT_SETTINGS := CLOCK_GATE_ROUNDS=0 CLOCK_SINK_ROUNDS=0

do-top-grt:
	$(TOP_LATE_ORFS) TILE_TIMING_REPORT=$(abspath $(TILE_TIMING_SLOW)) $(TOP_GRT_SETTINGS) \
	  RUN_SCRIPT=$(CURDIR)/flow/acq_top/grt.tcl RUN_LOG_NAME_STEM=5_1_1_balance run
	$(TOP_LATE_ORFS) RUN_SCRIPT=$(CURDIR)/flow/acq_top/grt_repair.tcl RUN_LOG_NAME_STEM=5_1_grt run

.PHONY: top-route do-top-route
top-route: top-grt
	$(STAGE) --stamp $(TOP_DIR)/6_route.stamp \
	  $(addprefix --input ,$(TOP_DIR)/5_1_grt.odb flow/acq_top/route.tcl flow/acq_top/cells.tcl $(TOP_LATE) $(TOP_ROUTING)) \
	  --value "tools=$(TOOLS)" --value "overrides=$(MAKEOVERRIDES)" \
	  --output $(TOP_DIR)/6_route.odb \
	  -- $(MAKE) --no-print-directory do-top-route

# Detailed routing is most of the top's run time, so it takes more threads.
TOP_ROUTE_THREADS := 14

do-top-route:
	$(TOP_LATE_ORFS) NUM_CORES=$(TOP_ROUTE_THREADS) RUN_SCRIPT=$(CURDIR)/flow/acq_top/route.tcl \
	  RUN_LOG_NAME_STEM=6_route run

# Setup and hold repair on the routed database (ECO): the routed wires are
# extracted in a session of their own (extract.tcl, with the technology LEF's
# via resistances and sign-off's corner scaling of capacitance), and eco.tcl
# repairs on that extraction. Its settings are part of the stage's stamp.
TOP_ECO_SETTINGS := ECO_SETUP_MARGIN=0.05 ECO_MACRO_LEAF_BUF=sg13g2_buf_16 \
                    ECO_HOLD_MEND_CELL=sg13g2_dlygate4sd3_1 ECO_HOLD_MEND_ROUNDS=3 ECO_HOLD_MEND_SETUP_NS=1.0 \
                    ECO_CLOCK_MAX_FANOUT=8 ECO_CLOCK_EARLY_NS=0.2
# The second round runs beside sign-off's runs of the first.
TOP_MEND_THREADS := 6
# The stamps name the extraction's scaling but not its folder, which lies
# under the stage folder, so that a stamp holds no absolute path and stays
# valid in a new checkout.
TOP_ECO_CAPS     := ECO_CAP_SCALES=slow:1.12,fast:0.88
TOP_ECO_SPEF     := ECO_SPEF_DIR=$(TOP_ABS)/reports/eco_spef $(TOP_ECO_CAPS)

.PHONY: top-eco do-top-eco
top-eco: top-route
	$(STAGE) --stamp $(TOP_DIR)/6_1_eco.stamp \
	  $(addprefix --input ,$(TOP_DIR)/6_route.odb flow/acq_top/eco.tcl flow/acq_top/cells.tcl \
	    flow/acq_top/extract.tcl flow/acq_top/vias.tcl $(TILE_TIMING_SLOW) $(TOP_LATE) $(TOP_ROUTING)) \
	  --value "tools=$(TOOLS)" --value "overrides=$(MAKEOVERRIDES)" \
	  --value "eco=$(TOP_ECO_SETTINGS) $(TOP_ECO_CAPS)" \
	  --output $(TOP_DIR)/6_1_eco.odb \
	  -- $(MAKE) --no-print-directory do-top-eco

do-top-eco:
	$(TOP_LATE_ORFS) CORNERS=slow EXTRACT_STAGE=6_route $(TOP_ECO_SPEF) \
	  RUN_SCRIPT=$(CURDIR)/flow/acq_top/extract.tcl RUN_LOG_NAME_STEM=6_route_extract run > /dev/null
	$(TOP_LATE_ORFS) NUM_CORES=$(TOP_ROUTE_THREADS) $(TOP_ECO_SETTINGS) $(TOP_ECO_SPEF) \
	  TILE_TIMING_REPORT=$(abspath $(TILE_TIMING_SLOW)) \
	  RUN_SCRIPT=$(CURDIR)/flow/acq_top/eco.tcl RUN_LOG_NAME_STEM=6_1_eco run

# The GDS takes the cells', the SRAMs' and the routed tile's layouts. The
# SRAM LEFs also define their bit-cell kit's cells, which no GDS holds and no
# component uses: def2stream.py counts each as an error unless it matches
# GDS_ALLOW_EMPTY, and scripts/check_stream_log.py then checks the log.
TOP_LYT   := $(TOP_ABS)/6_final.lyt
TOP_FINAL := $(addprefix $(TOP_DIR)/6_final.,odb def v gds)
TOP_GDS_IN := $(TILE_PLATFORM)/gds/sg13g2_stdcell.gds \
              $(foreach sram,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist, \
                $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(sram).gds) \
              $(TILE_ABS)/6_final.gds

# Second ECO round on the first round's extracted wires
.PHONY: top-mend do-top-mend
top-mend: top-eco
	$(STAGE) --stamp $(TOP_DIR)/6_2_mend.stamp \
	  $(addprefix --input ,$(TOP_DIR)/6_1_eco.odb flow/acq_top/eco_mend.tcl flow/acq_top/eco_route.tcl flow/acq_top/cells.tcl \
	    flow/acq_top/extract.tcl flow/acq_top/vias.tcl $(TOP_LATE) $(TOP_ROUTING)) \
	  --value "tools=$(TOOLS)" --value "overrides=$(MAKEOVERRIDES)" \
	  --value "eco=$(TOP_ECO_SETTINGS) $(TOP_ECO_CAPS)" \
	  --output $(TOP_DIR)/6_2_mend.odb \
	  -- $(MAKE) --no-print-directory do-top-mend

do-top-mend:
	$(TOP_LATE_ORFS) CORNERS=slow EXTRACT_STAGE=6_1_eco $(TOP_ECO_SPEF) \
	  RUN_SCRIPT=$(CURDIR)/flow/acq_top/extract.tcl RUN_LOG_NAME_STEM=6_1_eco_extract run > /dev/null
	$(TOP_LATE_ORFS) NUM_CORES=$(TOP_MEND_THREADS) $(TOP_ECO_SETTINGS) $(TOP_ECO_SPEF) \
	  RUN_SCRIPT=$(CURDIR)/flow/acq_top/eco_mend.tcl RUN_LOG_NAME_STEM=6_2_mend run

# Third round on the second round's extracted wires: setup by sizing and
# buffering, and hold, without the slew repair, whose cells are timed on
# wire-load models until routed (the second round's added a weak buffer on
# the core reset's tree).
.PHONY: top-mend3 do-top-mend3
top-mend3: top-mend
	$(STAGE) --stamp $(TOP_DIR)/6_3_mend.stamp \
	  $(addprefix --input ,$(TOP_DIR)/6_2_mend.odb flow/acq_top/eco_mend.tcl flow/acq_top/eco_route.tcl flow/acq_top/cells.tcl \
	    flow/acq_top/extract.tcl flow/acq_top/vias.tcl $(TOP_LATE) $(TOP_ROUTING)) \
	  --value "tools=$(TOOLS)" --value "overrides=$(MAKEOVERRIDES)" \
	  --value "eco=$(TOP_ECO_SETTINGS) $(TOP_ECO_CAPS)" \
	  --output $(TOP_DIR)/6_3_mend.odb \
	  -- $(MAKE) --no-print-directory do-top-mend3

do-top-mend3:
	$(TOP_LATE_ORFS) CORNERS=slow EXTRACT_STAGE=6_2_mend $(TOP_ECO_SPEF) \
	  RUN_SCRIPT=$(CURDIR)/flow/acq_top/extract.tcl RUN_LOG_NAME_STEM=6_2_mend_extract run > /dev/null
	$(TOP_LATE_ORFS) NUM_CORES=$(TOP_ROUTE_THREADS) $(TOP_ECO_SETTINGS) $(TOP_ECO_SPEF) \
	  MEND_SOURCE=6_2_mend MEND_OUTPUT=6_3_mend MEND_DESIGN=0 \
	  RUN_SCRIPT=$(CURDIR)/flow/acq_top/eco_mend.tcl RUN_LOG_NAME_STEM=6_3_mend run

# Clock round on the third round's extracted wires: the late clock gates and
# SRAM clock pins get new buffers on earlier nets of the same clock near them
# (eco_skew.tcl, clock_balance.tcl); it repairs nothing else, since its new
# nets have no parasitics in its session.
# A moved gate's earliest register may land up to SKEW_EARLY_NS before the
# top's mean register, which keeps it after the tiles' registers. A tap's
# driver lies within SKEW_REACH_UM of the moved pin; SKEW_WIRE_NS is the
# wire's delay at 1 mm in the round's estimate.
TOP_SKEW_SETTINGS := SKEW_LATE_NS=0.2 SKEW_EARLY_NS=0.25 SKEW_BUFFER_NS=0.18 SKEW_BUFFER=sg13g2_buf_16 \
                     SKEW_REACH_UM=500 SKEW_WIRE_NS=0.25
# Runs beside a sign-off run: the thread count is pinned.
TOP_SKEW_THREADS  := 6

.PHONY: top-skew do-top-skew
top-skew: top-mend3
	$(STAGE) --stamp $(TOP_DIR)/6_4_skew.stamp \
	  $(addprefix --input ,$(TOP_DIR)/6_3_mend.odb flow/acq_top/eco_skew.tcl flow/acq_top/clock_balance.tcl flow/acq_top/eco_route.tcl \
	    flow/acq_top/cells.tcl flow/acq_top/extract.tcl flow/acq_top/vias.tcl $(TOP_LATE) $(TOP_ROUTING)) \
	  --value "tools=$(TOOLS)" --value "overrides=$(MAKEOVERRIDES)" \
	  --value "eco=$(TOP_ECO_SETTINGS) $(TOP_SKEW_SETTINGS) $(TOP_ECO_CAPS)" \
	  --output $(TOP_DIR)/6_4_skew.odb \
	  -- $(MAKE) --no-print-directory do-top-skew

do-top-skew:
	$(TOP_LATE_ORFS) CORNERS=slow EXTRACT_STAGE=6_3_mend $(TOP_ECO_SPEF) \
	  RUN_SCRIPT=$(CURDIR)/flow/acq_top/extract.tcl RUN_LOG_NAME_STEM=6_3_mend_extract run > /dev/null
	$(TOP_LATE_ORFS) NUM_CORES=$(TOP_SKEW_THREADS) $(TOP_ECO_SETTINGS) $(TOP_SKEW_SETTINGS) $(TOP_ECO_SPEF) \
	  SKEW_SOURCE=6_3_mend SKEW_OUTPUT=6_4_skew \
	  RUN_SCRIPT=$(CURDIR)/flow/acq_top/eco_skew.tcl RUN_LOG_NAME_STEM=6_4_skew run

# Fifth round: setup and hold on the clock round's extracted wires, as the
# third round, without the slew repair.
.PHONY: top-mend5 do-top-mend5
top-mend5: top-skew
	$(STAGE) --stamp $(TOP_DIR)/6_5_mend.stamp \
	  $(addprefix --input ,$(TOP_DIR)/6_4_skew.odb flow/acq_top/eco_mend.tcl flow/acq_top/eco_route.tcl flow/acq_top/cells.tcl \
	    flow/acq_top/extract.tcl flow/acq_top/vias.tcl $(TOP_LATE) $(TOP_ROUTING)) \
	  --value "tools=$(TOOLS)" --value "overrides=$(MAKEOVERRIDES)" \
	  --value "eco=$(TOP_ECO_SETTINGS) $(TOP_ECO_CAPS)" \
	  --output $(TOP_DIR)/6_5_mend.odb \
	  -- $(MAKE) --no-print-directory do-top-mend5

do-top-mend5:
	$(TOP_LATE_ORFS) CORNERS=slow EXTRACT_STAGE=6_4_skew $(TOP_ECO_SPEF) \
	  RUN_SCRIPT=$(CURDIR)/flow/acq_top/extract.tcl RUN_LOG_NAME_STEM=6_4_skew_extract run > /dev/null
	$(TOP_LATE_ORFS) NUM_CORES=$(TOP_SKEW_THREADS) $(TOP_ECO_SETTINGS) $(TOP_ECO_SPEF) \
	  MEND_SOURCE=6_4_skew MEND_OUTPUT=6_5_mend MEND_DESIGN=0 \
	  RUN_SCRIPT=$(CURDIR)/flow/acq_top/eco_mend.tcl RUN_LOG_NAME_STEM=6_5_mend run

.PHONY: top-final do-top-final
top-final: top-mend5
	$(STAGE) --stamp $(TOP_DIR)/6_final.stamp \
	  $(addprefix --input ,$(TOP_DIR)/6_5_mend.odb flow/acq_top/final.tcl flow/acq_top/cells.tcl \
	    flow/common/report_timing.tcl scripts/check_stream_log.py $(TILE_DIR)/6_final.gds \
	    $(TOP_LATE) $(TOP_ROUTING)) \
	  --value "tools=$(TOOLS) $(shell klayout -v 2>/dev/null)" --value "overrides=$(MAKEOVERRIDES)" \
	  $(addprefix --output ,$(TOP_FINAL)) \
	  -- $(MAKE) --no-print-directory do-top-final

do-top-final:
	$(TOP_LATE_ORFS) RUN_SCRIPT=$(CURDIR)/flow/acq_top/final.tcl RUN_LOG_NAME_STEM=6_final run
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(TILE_PLATFORM)/sg13g2.lyt --output $(TOP_LYT) \
	  --lef-files $(TILE_PLATFORM)/lef/sg13g2_tech.lef $(TILE_PLATFORM)/lef/sg13g2_stdcell.lef \
	    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
	    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
	    $(VIEW_ABS)/acq_tile.lef \
	  --reference-dir $(TOP_ABS) \
	  --map-files $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
	GDS_ALLOW_EMPTY='RM_IHPSG13_1P_BITKIT_.*' klayout -zz -rd design_name=acq_top \
	  -rd in_def=$(TOP_ABS)/6_final.def \
	  -rd in_files="$(TOP_GDS_IN)" \
	  -rd seal_file="" \
	  -rd out_file=$(TOP_ABS)/6_final.gds \
	  -rd tech_file=$(TOP_LYT) \
	  -rd layer_map=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(TOP_REPORTS)/6_final_stream.log
	$(PYTHON) scripts/check_stream_log.py $(TOP_REPORTS)/6_final_stream.log $(TOP_ABS)/6_final.def
	$(MAKE) --no-print-directory top-timing TOP_TIMING_STAGES=6_final TOP_TIMING_PARASITICS=extracted

# Timing of a list of stages at one corner a session, in the func mode
TOP_TIMING_STAGES     ?= 5_cts
TOP_TIMING_PARASITICS ?= placement

.PHONY: top-timing
top-timing:
	for stage in $(TOP_TIMING_STAGES); do \
	  for corner in slow fast; do \
	    SIGNOFF_MODE=func $(TOP_LATE_ORFS) CORNERS=$$corner REPORT_STAGE=$$stage \
	      REPORT_PARASITICS=$(TOP_TIMING_PARASITICS) \
	      RUN_SCRIPT=$(CURDIR)/flow/common/report_timing.tcl RUN_LOG_NAME_STEM=$${stage}_timing_$$corner run \
	      > /dev/null || exit 1; \
	    grep -H "worst slack\|^tns\|insertion\|^skew" $(TOP_REPORTS)/$${stage}_timing_$$corner.rpt; \
	  done; \
	done

# ==============================================================================
# Hand-off views
# ==============================================================================
# GDS, abstract, Liberty and parasitics for each corner, netlists with and
# without supplies, constraints of each mode and pin order of each level,
# collected under build/views.
HANDOFF      := $(BUILD_ROOT)/views
HANDOFF_ABS  := $(abspath $(HANDOFF))
TILE_HANDOFF := $(HANDOFF)/acq_tile
TOP_HANDOFF  := $(HANDOFF)/acq_top
TOP_VIEW_ABS := $(HANDOFF_ABS)/acq_top

# Standalone constraints: <level>_<mode>.sdc at the slow corner and
# <level>_<mode>_fast.sdc at the fast one. The port budgets count from the
# register nearest the mean clock arrival, which is picked at each corner
# (and the tile's input hold margin differs by corner), so one file cannot
# give both corners sign-off's slacks.
HANDOFF_MODES := func shift
HANDOFF_SDC   := $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc _$(mode)_fast.sdc)
SRAM_LIB_DIR  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
SRAM_NAMES    := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist

# Kit Liberty of each corner, which gives the supply voltage
KIT_LIBS := slow:$(TILE_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
            typ:$(TILE_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
            fast:$(TILE_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

# Supplies of each corner's timing model as pg_pin: level, plain models
# (path less _<corner>.lib), abstract, output folder
define liberty_pg
for entry in $(KIT_LIBS); do \
  corner=$${entry%%:*}; \
  $(PYTHON) flow/common/liberty_pg.py --macro $(1) --lib $(2)_$$corner.lib --kit-lib $${entry#*:} \
    --lef $(3) --out $(4)/$(1)_$$corner.lib || exit 1; \
done
endef

# ==============================================================================
# acq_tile hand-off
# ==============================================================================
# The tile's extra views come from its final database in sessions of their
# own, so the tile views stage and what the top reads stay untouched.
HANDOFF_TILE_ORFS := STAGE_DIR=$(TILE_ABS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                     DESIGN_CONFIG=$(CURDIR)/$(TILE_CONFIG) WORK_HOME=$(HANDOFF_ABS)/orfs/acq_tile \
                     RTL_DIR=$(RTL_DIR)

TILE_HANDOFF_LOGS := $(HANDOFF_ABS)/orfs/acq_tile/logs/ihp-sg13g2/acq_tile/base

.PHONY: views tile-handoff
views: tile-views top-views
	$(MAKE) --no-print-directory tile-handoff
	cp $(TOP_DIR)/6_final.gds $(TOP_HANDOFF)/acq_top.gds
	@ls -l $(TILE_HANDOFF) $(TOP_HANDOFF)

tile-handoff:
	rm -rf $(TILE_HANDOFF)
	mkdir -p $(TILE_HANDOFF)
	cp $(VIEW_DIR)/acq_tile.lef $(VIEW_DIR)/acq_tile_*.spef $(TILE_HANDOFF)/
	cp $(TILE_DIR)/6_final.gds $(TILE_HANDOFF)/acq_tile.gds
	cp $(TILE_DIR)/6_final.v $(TILE_HANDOFF)/acq_tile.v
	$(call liberty_pg,acq_tile,$(VIEW_DIR)/acq_tile,$(VIEW_DIR)/acq_tile.lef,$(TILE_HANDOFF))
	ACQ_ROOT=$(CURDIR) PIN_SOURCE=$(TILE_ABS)/6_final.odb PIN_FILE=$(HANDOFF_ABS)/acq_tile/acq_tile_pins.csv \
	  openroad -exit -no_init flow/common/pins.tcl
	@# the fill list is expanded by the flow's make, which reads the tile's closure.mk
	$(HANDOFF_TILE_ORFS) NETLIST_SOURCE=$(TILE_ABS)/6_final.odb NETLIST_REMOVE_CELLS='$$(TILE_FILL_CELLS)' \
	  NETLIST_PWR_FILE=$(HANDOFF_ABS)/acq_tile/acq_tile_pwr.v \
	  RUN_SCRIPT=$(CURDIR)/flow/common/final_netlist.tcl RUN_LOG_NAME_STEM=netlist run > /dev/null
	@# the modes of a corner run side by side
	for corner in slow fast; do \
	  suffix=$$(test $$corner = slow || echo _$$corner); \
	  jobs=""; \
	  for mode in $(HANDOFF_MODES); do \
	    SIGNOFF_MODE=$$mode SIGNOFF_ROLE=$$corner $(HANDOFF_TILE_ORFS) NUM_CORES=2 CORNERS=$$corner \
	      HANDOFF_SOURCE=$(TILE_ABS)/6_final.odb HANDOFF_SPEF=$(VIEW_ABS)/acq_tile_$$corner.spef \
	      HANDOFF_SDC=$(HANDOFF_ABS)/acq_tile/acq_tile_$$mode$$suffix.sdc \
	      RUN_SCRIPT=$(CURDIR)/flow/common/handoff_sdc.tcl RUN_LOG_NAME_STEM=sdc_$${mode}_$$corner run \
	      > /dev/null & \
	    jobs="$$jobs $$!"; \
	  done; \
	  for job in $$jobs; do wait $$job || exit 1; done; \
	done
	grep -h "^handoff sdc" $(TILE_HANDOFF_LOGS)/sdc_*.log

# ==============================================================================
# acq_top hand-off
# ==============================================================================
TOP_VIEWS := $(addprefix $(TOP_HANDOFF)/acq_top,.lef _slow.lib _typ.lib _fast.lib \
               _slow.spef _typ.spef _fast.spef .v _pwr.v _pins.csv $(HANDOFF_SDC))

TOP_VIEW_LOGS := $(TOP_ABS)/orfs/logs/ihp-sg13g2/acq_top/base

# The platform's typical corner holds the kit's cells alone, so the SRAMs'
# and the tile's typical views are added for the typical timing view.
TOP_TYP_LIBS := $(TILE_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                $(foreach sram,$(SRAM_NAMES),$(SRAM_LIB_DIR)/$(sram)_typ_1p20V_25C.lib) \
                $(VIEW_ABS)/acq_tile_typ.lib

.PHONY: top-views do-top-views
top-views: top-final
	@mkdir -p $(TOP_HANDOFF)
	$(STAGE) --stamp $(TOP_HANDOFF)/views.stamp \
	  $(addprefix --input ,$(TOP_DIR)/6_final.odb flow/acq_top/top_views.tcl flow/common/pin_order.tcl \
	    flow/common/lef_antenna.py flow/common/liberty_pg.py flow/common/handoff_sdc.tcl \
	    flow/common/open.tcl $(TOP_LATE)) \
	  --value "tools=$(TOOLS)" --value "typical=$(TOP_TYP_LIBS)" \
	  $(addprefix --output ,$(TOP_VIEWS)) \
	  -- $(MAKE) --no-print-directory do-top-views

do-top-views:
	rm -f $(TOP_VIEW_ABS)/acq_top*
	$(TOP_LATE_ORFS) CORNERS=slow VIEW_DIR=$(TOP_VIEW_ABS) VIEW_LEF=$(TOP_VIEW_ABS)/acq_top.lef \
	  RUN_SCRIPT=$(CURDIR)/flow/acq_top/top_views.tcl RUN_LOG_NAME_STEM=views_slow run
	openroad -python -exit flow/common/lef_antenna.py --odb $(TOP_ABS)/6_final.odb \
	  --lef $(TOP_VIEW_ABS)/acq_top.lef 2>&1 | tee $(TOP_REPORTS)/lef_antenna.log
	$(TOP_LATE_ORFS) CORNERS=fast VIEW_DIR=$(TOP_VIEW_ABS) \
	  RUN_SCRIPT=$(CURDIR)/flow/acq_top/top_views.tcl RUN_LOG_NAME_STEM=views_fast run
	$(TOP_LATE_ORFS) CORNERS=typ TYP_LIB_FILES="$(TOP_TYP_LIBS)" VIEW_DIR=$(TOP_VIEW_ABS) \
	  RUN_SCRIPT=$(CURDIR)/flow/acq_top/top_views.tcl RUN_LOG_NAME_STEM=views_typ run
	$(call liberty_pg,acq_top,$(TOP_REPORTS)/views_acq_top,$(TOP_VIEW_ABS)/acq_top.lef,$(TOP_VIEW_ABS))
	@# the modes of a corner run side by side, two threads each
	for corner in slow fast; do \
	  suffix=$$(test $$corner = slow || echo _$$corner); \
	  jobs=""; \
	  for mode in $(HANDOFF_MODES); do \
	    SIGNOFF_MODE=$$mode SIGNOFF_ROLE=$$corner $(TOP_LATE_ORFS) NUM_CORES=2 CORNERS=$$corner \
	      HANDOFF_SOURCE=$(TOP_ABS)/6_final.odb HANDOFF_SPEF=$(TOP_VIEW_ABS)/acq_top_$$corner.spef \
	      HANDOFF_SDC=$(TOP_VIEW_ABS)/acq_top_$$mode$$suffix.sdc \
	      RUN_SCRIPT=$(CURDIR)/flow/common/handoff_sdc.tcl RUN_LOG_NAME_STEM=views_sdc_$${mode}_$$corner run \
	      > /dev/null & \
	    jobs="$$jobs $$!"; \
	  done; \
	  for job in $$jobs; do wait $$job || exit 1; done; \
	done
	grep -h "^handoff sdc" $(TOP_VIEW_LOGS)/views_sdc_*.log

# Routed top without its supply nets, drawn like the placed picture
.PHONY: top-route-image
top-route-image: top-final
	QT_QPA_PLATFORM=offscreen $(TOP_LATE_ORFS) IMAGE_STAGE=6_final IMAGE_RESOLUTION=1.5 \
	  IMAGE_FILE=$(TOP_ABS)/reports/6_final.png \
	  RUN_SCRIPT=$(CURDIR)/flow/acq_top/image.tcl RUN_LOG_NAME_STEM=route_image run
	convert $(TOP_REPORTS)/6_final.png -resize 1600x runs/acq_top_route.png
