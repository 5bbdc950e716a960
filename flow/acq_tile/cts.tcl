# ==============================================================================
# cts.tcl : acq_tile clock tree, timing repair and detailed placement
# ==============================================================================

source $::env(ACQ_ROOT)/flow/common/open.tcl
source $::env(ACQ_ROOT)/flow/common/scan_chains.tcl
open_stage $::env(STAGE_DIR)/4_place.odb
set block [ord::get_db_block]

# ==============================================================================
# Clock tree
# ==============================================================================
# Liberty's fanout limit of 8 binds the clock nets too, so leaves take at most
# eight sinks and the trunk is buffered at a fixed distance.
repair_clock_inverters
clock_tree_synthesis \
    -sink_clustering_enable \
    -sink_clustering_size         $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers     $::env(CTS_BUF_DISTANCE) \
    -buf_list                     $::env(CTS_BUF_LIST) \
    -root_buf                     $::env(CTS_ROOT_BUF) \
    -repair_clock_nets

set_placement_padding -global -left 0 -right 0
detailed_placement
check_placement -verbose
save_stage $::env(STAGE_DIR)/5_1_tree.odb

# ==============================================================================
# Constraints on the built tree
# ==============================================================================
# The port budgets count from the mean register arrival, which exists only
# once the tree is built, so the constraints are read again.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(ACQ_SDC_FILE)
report_clock_tree clk_core
report_clock_cells

puts "before repair"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

# ==============================================================================
# Setup and hold repair
# ==============================================================================
# Both corners are loaded, so hold is repaired at slow and fast in one pass.
# Instances added by the hold pass are counted as hold buffers.
#
# Repair takes a tighter slew limit than Liberty's 2.5 ns, because single-drive
# gates on long nets (the clock gate enables among them) otherwise keep slews
# over 1 ns that setup repair does not remove.
set_max_transition $::env(REPAIR_MAX_SLEW_NS) [current_design]
repair_design
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -verbose

set before_hold {}
foreach inst [$block getInsts] {
    dict set before_hold [$inst getName] 1
}
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) -verbose

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set hold_count 0
set hold_area  0.0
set cell_area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {![dict exists $before_hold [$inst getName]]} {
        incr hold_count
        set hold_area [expr {$hold_area + $area}]
    }
}
puts [format "hold buffers: %d cells, %.1f um2, %.2f%% of %.1f um2 of cells" \
    $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}] $cell_area]

# ==============================================================================
# Detailed placement
# ==============================================================================
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
puts "after repair"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_clock_tree clk_core

global_connect
check_power_grid -net VDD
check_power_grid -net VSS
puts "scan: traced chains of [join [trace_scan_chains $::env(SCAN_CHAINS) scan_in scan_out] {, }] flops"

report_design_area
save_stage $::env(STAGE_DIR)/5_cts.odb
