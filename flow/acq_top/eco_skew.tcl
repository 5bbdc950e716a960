# ==============================================================================
# eco_skew.tcl : acq_top clock ECO on the extracted third-round database
# ==============================================================================
# On the third ECO round's final database the flat clock skew was 1.020 ns at
# slow against 0.7 ns: the tiles' registers from 3.363 ns and the top's bulk
# from 3.39 to 3.95 ns, but 330 result FIFO entry registers, behind ten of the
# sixteen entry clock gates, from 4.10 to 4.38 ns. Those gates hang four delay
# buffers below the gates of the other six entries, on nets that the first
# round could not lift them from without passing the fanout limit.
#
# This round gives each late gate, and each SRAM whose clock pin is late, a
# new clock buffer on a nearby net of the same clock that brings its
# registers or its pin nearest the top's mean (clock_balance.tcl), places
# and legalises the new buffers alone, and routes the changed clock nets
# again. Setup and hold are repaired in the next round on this round's
# extracted wires (eco_mend.tcl), since the new nets have no parasitics here.

source $::env(ACQ_ROOT)/flow/common/open.tcl
source $::env(ACQ_ROOT)/flow/acq_top/cells.tcl
source $::env(ACQ_ROOT)/flow/acq_top/vias.tcl
source $::env(ACQ_ROOT)/flow/acq_top/clock_balance.tcl
source $::env(ACQ_ROOT)/flow/acq_top/eco_route.tcl
set ::env(SIGNOFF_MODE) func
foreach name {SKEW_SOURCE SKEW_OUTPUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "eco_skew: $name is not set"
    }
}
set source_stage $::env(SKEW_SOURCE)
set output_stage $::env(SKEW_OUTPUT)
eco_open_routed $source_stage
set block [ord::get_db_block]
set report_dir $::env(STAGE_DIR)/reports
file mkdir $report_dir
read_late_derate $::env(ACQ_SDC_FILE)

eco_report_slacks "$source_stage, extracted, func mode, both corners"

set before [eco_masters]
remove_fillers
global_route -start_incremental

set clock_nets [regroup_late_gates $::env(CLOCK_PORT) $::env(SKEW_LATE_NS) $::env(SKEW_EARLY_NS) \
    $::env(SKEW_BUFFER_NS) $::env(ECO_CLOCK_MAX_FANOUT) $::env(SKEW_BUFFER) $::env(SKEW_REACH_UM) $::env(SKEW_WIRE_NS)]
if {[llength $clock_nets] == 0} {
    error "eco_skew: no late clock gate was moved"
}

eco_place_and_release $before $clock_nets $report_dir/${output_stage}_congestion.rpt
eco_detailed_route $report_dir $output_stage

report_design_area
save_stage $::env(STAGE_DIR)/$output_stage.odb
