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
open_stage $::env(STAGE_DIR)/$source_stage.odb
use_lef_via_resistances
set block [ord::get_db_block]
set report_dir $::env(STAGE_DIR)/reports
file mkdir $report_dir

set_routing_layers \
    -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock  $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
if {![grt::have_routes]} {
    puts "mend: $source_stage.odb has no global routes; routing globally again"
    global_route -congestion_iterations 50 -verbose
}

foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF_DIR)/${source_stage}_$corner.spef
}
read_sdc $::env(ACQ_SDC_FILE)

proc report_slacks {title} {
    puts $title
    report_worst_slack -max -digits 3
    report_tns -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -min -digits 3
    puts "setup violations [sta::endpoint_violation_count max]"
    puts "hold violations [sta::endpoint_violation_count min]"
}
report_slacks "ECO database, extracted, func mode, both corners"
report_check_types -max_slew -max_capacitance -max_fanout -violators

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getMaster]
}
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
report_slacks "after slew and setup repair, func mode, both corners"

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
report_slacks "after hold repair, scan_en free, both corners"

# New and resized cells move; every other cell is locked where it stands.
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [$inst getMaster]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        lappend changed $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

set nets {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
        }
    }
}
foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts [format "mend: %d cells inserted or resized, %d nets routed again" [llength $changed] [dict size $nets]]
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/${output_stage}_congestion.rpt

# ==============================================================================
# Detailed route, antennas and fill
# ==============================================================================
filler_placement $::env(TOP_FILL_CELLS)
check_placement -verbose
connect_supplies
set route_args [list \
    -output_drc           $report_dir/${output_stage}_drc.rpt \
    -droute_end_iter      $::env(DROUTE_END_ITERATION) \
    -verbose 1]
detailed_route {*}$route_args

set round 0
while {[check_antennas -report_file $report_dir/${output_stage}_antennas_$round.log] \
        && $round < $::env(ANTENNA_ROUTE_ROUNDS)} {
    incr round
    remove_fillers
    repair_antennas -iterations 1 -ratio_margin $::env(ANTENNA_RATIO_MARGIN) \
        -allow_congestion
    detailed_placement
    filler_placement $::env(TOP_FILL_CELLS)
    check_placement -verbose
    connect_supplies
    detailed_route {*}$route_args
}
set antenna_violations [check_antennas -report_file $report_dir/${output_stage}_antennas.log]
puts "mend: $round antenna rounds, [expr {$antenna_violations ? "violations remain" : "no violation"}]"
if {![design_is_routed]} {
    error "mend: some nets are not routed"
}

report_design_area
save_stage $::env(STAGE_DIR)/$output_stage.odb
