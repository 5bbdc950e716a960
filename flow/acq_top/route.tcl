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
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ==============================================================================
# Gated branch roots beside their clock gates
# ==============================================================================
# The tree builder puts a gated branch's root buffer at the centre of its
# registers, and the clock gate (sg13g2_slgcp_1, the kit's only gate with a
# test enable, and only in size 1) stays by its enable logic. The peak
# unit's gates stand 250 to 290 um from their roots, and the weak gate drove
# that wire with 1.5 ns of slew: entry
# registers at up to 6.98 ns on the global routes, against a mean of 4.26.
# Each root more than root_move_um from its gate moves beside the gate, so
# the root's buf_16 drives the long wire. On this build's global routes that
# moved 16 roots (15 of the peak unit) and took the peak unit's latest
# register from 6.983 to 5.714 ns (median 4.851 to 4.469 ns).
set root_move_um 100
global_route -start_incremental
remove_fillers
set roots_moved 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        continue
    }
    set loads [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : [continue]}
    }]
    if {[llength $loads] != 1} {
        continue
    }
    set root [[lindex $loads 0] getInst]
    if {![string match clkbuf_0_* [$root getName]]} {
        continue
    }
    set gate_box [$inst getBBox]
    set root_box [$root getBBox]
    set distance [expr {(abs([$gate_box xMin] - [$root_box xMin]) + abs([$gate_box yMin] - [$root_box yMin]))
                        / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    if {$distance < $root_move_um} {
        continue
    }
    $root setLocation [$gate_box xMax] [$gate_box yMin]
    incr roots_moved
}
detailed_placement
filler_placement $::env(TOP_FILL_CELLS)
check_placement -verbose
connect_supplies
global_route -end_incremental -allow_congestion
puts "route: $roots_moved gated branch roots moved beside their clock gates"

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
