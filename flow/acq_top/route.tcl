# ==============================================================================
# route.tcl : acq_top detailed route and antenna repair
# ==============================================================================

source $::env(ACQ_ROOT)/flow/common/open.tcl
source $::env(ACQ_ROOT)/flow/acq_top/cells.tcl
set ::env(SIGNOFF_MODE) func
open_stage $::env(STAGE_DIR)/5_1_grt.odb
set report_dir $::env(STAGE_DIR)/reports
file mkdir $report_dir

if {![grt::have_routes]} {
    error "route: 5_1_grt.odb has no global routes"
}

set_routing_layers \
    -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock  $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ==============================================================================
# Detailed route
# ==============================================================================
set route_args [list \
    -output_drc           $report_dir/6_route_drc.rpt \
    -droute_end_iter      $::env(DROUTE_END_ITERATION) \
    -verbose 1]
detailed_route {*}$route_args

# ==============================================================================
# Antenna repair
# ==============================================================================
# Each round frees the fill beside the offending nets' pins, adds diodes,
# fills again and routes the changed nets.
set round 0
while {[check_antennas -report_file $report_dir/6_route_antennas_$round.log] \
        && $round < $::env(ANTENNA_ROUTE_ROUNDS)} {
    incr round
    remove_fillers
    # One iteration on detailed routes (GRT-0121); congestion allowed, since
    # the global routes may keep a few congested gcells (congestion.tcl) and
    # the repair's own incremental route would otherwise mark every guide
    # congested for the detailed router (DRT-0352).
    repair_antennas -iterations 1 -ratio_margin $::env(ANTENNA_RATIO_MARGIN) \
        -allow_congestion
    detailed_placement
    filler_placement $::env(TOP_FILL_CELLS)
    check_placement -verbose
    connect_supplies
    detailed_route {*}$route_args
}
set antenna_violations [check_antennas -report_file $report_dir/6_route_antennas.log]
puts "route: $round antenna rounds, [expr {$antenna_violations ? "violations remain" : "no violation"}]"

if {![design_is_routed]} {
    error "route: some nets are not routed"
}
report_design_area
save_stage $::env(STAGE_DIR)/6_route.odb
