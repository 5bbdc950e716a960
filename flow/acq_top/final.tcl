# ==============================================================================
# final.tcl : acq_top final database, DEF and netlist
# ==============================================================================

source $::env(ACQ_ROOT)/flow/common/open.tcl
source $::env(ACQ_ROOT)/flow/acq_top/cells.tcl
set ::env(SIGNOFF_MODE) func
open_stage $::env(STAGE_DIR)/6_5_mend.odb
set block [ord::get_db_block]

# Checks
check_placement -verbose
connect_supplies
check_power_grid -net VDD
check_power_grid -net VSS
if {![design_is_routed]} {
    error "final: some nets are not routed"
}
set antenna_violations [check_antennas -report_file $::env(STAGE_DIR)/reports/6_final_antennas.log]
puts "final: antenna check [expr {$antenna_violations ? "finds violations" : "is clean"}]"

# Areas
# Fill cells are left out of the cell area and its utilization.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
set fill_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        continue
    } elseif {[string match sg13g2_fill_* [$master getName]]} {
        set fill_area [expr {$fill_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "final: %d cells, %.1f um2, utilization %.1f%%, fill %.1f um2" \
    $cells $cell_area [expr {100.0 * $cell_area / $core_area}] $fill_area]

# Outputs
# The DEF is written before any extraction, which would drop the router's
# patches.
save_stage $::env(STAGE_DIR)/6_final.odb
write_def $::env(STAGE_DIR)/6_final.def
write_verilog -remove_cells $::env(TOP_FILL_CELLS) $::env(STAGE_DIR)/6_final.v
puts "final: written 6_final.def and 6_final.v"
