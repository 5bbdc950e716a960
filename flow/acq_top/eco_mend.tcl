# ==============================================================================
# eco_mend.tcl : acq_top second ECO round on the extracted ECO database
# ==============================================================================
# The first ECO round (eco.tcl) repairs on the routed wires, but the cells
# that its slew repair inserts, with scan_en free, are timed on wire-load
# models until they are routed. On the kept-encoding build that repair put
# sg13g2_buf_1 fanout buffers on the core reset's net to the window table,
# and once routed they gave 1.5 to 1.9 ns of slew: the final report's
# recovery checks at the window entries missed by up to 0.379 ns at slow,
# with a hold miss of 0.034 ns at fast on result FIFO scan-data pins and one
# data net at a fanout of 9.
#
# This round reads the ECO database with its own extraction, repairs slew,
# fanout and setup (recovery included) with those wires, then hold with
# scan_en free, and routes the changed nets again, as eco.tcl does.

source $::env(ACQ_ROOT)/flow/common/open.tcl
source $::env(ACQ_ROOT)/flow/acq_top/cells.tcl
source $::env(ACQ_ROOT)/flow/acq_top/vias.tcl
source $::env(ACQ_ROOT)/flow/acq_top/eco_route.tcl
set ::env(SIGNOFF_MODE) func
# MEND_SOURCE and MEND_OUTPUT name the stages read and written (6_1_eco and
# 6_2_mend by default); MEND_DESIGN 0 leaves the slew repair out, so that a
# later round only resizes and buffers for setup and hold.
foreach {name value} {MEND_SOURCE 6_1_eco MEND_OUTPUT 6_2_mend MEND_DESIGN 1} {
    if {![info exists ::env($name)]} {
        set ::env($name) $value
    }
}
set source_stage $::env(MEND_SOURCE)
set output_stage $::env(MEND_OUTPUT)
eco_open_routed $source_stage
set block [ord::get_db_block]
set report_dir $::env(STAGE_DIR)/reports
file mkdir $report_dir

eco_report_slacks "ECO database, extracted, func mode, both corners"
report_check_types -max_slew -max_capacitance -max_fanout -violators

set before [eco_masters]
remove_fillers
global_route -start_incremental

# Slew, load and fanout first, with scan_en free, then setup in the func
# mode, so that the setup repair sees every buffer that the slew repair adds.
set_max_transition $::env(REPAIR_MAX_SLEW_NS) [current_design]
if {$::env(MEND_DESIGN)} {
    unset_case_analysis [get_ports scan_en]
    repair_design
    set_case_analysis 0 [get_ports scan_en]
}
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
eco_report_slacks "after slew and setup repair, func mode, both corners"

unset_case_analysis [get_ports scan_en]
set held [lmap inst [$block getInsts] {expr {[$inst isDoNotTouch] ? $inst : [continue]}}]
foreach inst $held {
    $inst setDoNotTouch 0
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
foreach inst $held {
    if {[$block findInst [$inst getName]] ne "NULL"} {
        $inst setDoNotTouch 1
    }
}
eco_report_slacks "after hold repair, scan_en free, both corners"

# New and resized cells move; every other cell is locked where it stands.
eco_place_and_release $before {} $report_dir/${output_stage}_congestion.rpt
eco_detailed_route $report_dir $output_stage

report_design_area
save_stage $::env(STAGE_DIR)/$output_stage.odb
