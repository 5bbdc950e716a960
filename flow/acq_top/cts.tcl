# ==============================================================================
# cts.tcl : acq_top timing repair on the built clock tree
# ==============================================================================

source $::env(ACQ_ROOT)/flow/common/open.tcl
source $::env(ACQ_ROOT)/flow/acq_top/vias.tcl
source $::env(ACQ_ROOT)/flow/common/scan_chains.tcl
source $::env(ACQ_ROOT)/flow/acq_top/scan.tcl
source $::env(ACQ_ROOT)/flow/acq_top/cells.tcl

# Setup is repaired in the func mode, as sign-off times it. Hold is repaired
# in the flow's own mode, with scan_en free, so that the shift paths are
# repaired too.
set ::env(SIGNOFF_MODE) func
open_stage $::env(STAGE_DIR)/5_1_tree.odb
use_lef_via_resistances
set block [ord::get_db_block]
estimate_parasitics -placement

puts "before repair"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

# ==============================================================================
# Setup repair
# ==============================================================================
set_max_transition $::env(REPAIR_MAX_SLEW_NS) [current_design]
repair_design
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -verbose

# ==============================================================================
# Hold repair
# ==============================================================================
# The func constraints differ from the flow's only in the scan enable's case
# analysis. OpenSTA's read_sdc adds to the constraints in force, so the case
# is lifted here rather than by reading the file again.
unset_case_analysis [get_ports scan_en]

set before_hold {}
foreach inst [$block getInsts] {
    dict set before_hold [$inst getName] 1
}
# The SRAM delay cells are released for the hold pass, which buffers ahead of
# them where one cell is short of the pin's hold.
set held [lmap inst [$block getInsts] {expr {[$inst isDoNotTouch] ? $inst : [continue]}}]
foreach inst $held {
    $inst setDoNotTouch 0
}
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) -verbose
foreach inst $held {
    if {[$block findInst [$inst getName]] ne "NULL"} {
        $inst setDoNotTouch 1
    }
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set hold_count 0
set hold_area  0.0
set cell_area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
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

set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
puts "after repair, func mode"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_clock_tree $::env(CLOCK_PORT)

connect_supplies
check_power_grid -net VDD
check_power_grid -net VSS
write_cell_report $::env(STAGE_DIR)/reports/5_cts_cells.rpt
report_design_area
save_stage $::env(STAGE_DIR)/5_cts.odb
