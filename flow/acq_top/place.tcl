# ==============================================================================
# place.tcl : acq_top placement, scan chains and repair
# ==============================================================================

source $::env(ACQ_ROOT)/flow/common/open.tcl
source $::env(ACQ_ROOT)/flow/common/scan_chains.tcl
source $::env(ACQ_ROOT)/flow/acq_top/scan.tcl
source $::env(ACQ_ROOT)/flow/acq_top/cells.tcl
source $::env(ACQ_ROOT)/flow/acq_top/ties.tcl

# Placement is timed in the func mode, as sign-off times setup. In the flow's
# own mode scan_en stays free and its recovery paths into every reset pin
# would drive the repair.
set ::env(SIGNOFF_MODE) func
open_stage $::env(STAGE_DIR)/3_pdn.odb
set block [ord::get_db_block]

# Clock gates
# The RTL instantiates each gate by name behind acq_clock_gate. The kit's
# gates are on the do-not-use list, so repair can neither swap nor remove
# them; their count is checked after repair all the same.
proc clock_gates {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_clock_gate_master [$inst getMaster]]} {
            lappend found "[$inst getName] [[$inst getMaster] getName]"
        }
    }
    return [lsort $found]
}
set gates [clock_gates]
puts "clock gates: [llength $gates]"

# ==============================================================================
# Global placement
# ==============================================================================
# Logic column
# Left free, the placer spread the peak unit over the SRAM field's channels
# (7,970 of its 7,994 cells on one build), and its gated clock branches then
# crossed SRAM rows, which the global router passed round the field's ends:
# 3.4 to 4.4 mm of route for nets of 300 um, 1.0 to 1.2 ns of wire delay and
# hold misses down to -1.57 ns. The column's units are held between the SRAM
# field and tile 0 while the placer runs; the region goes afterwards, so that
# legalisation, the clock tree and repair stay unconstrained.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set margin [expr {round($::env(COLUMN_MARGIN_UM) * $dbu)}]
set field_east 0
set tiles_west [[$block getCoreArea] xMax]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in [list $::env(SRAM_GRID) $::env(SRAM_SNAPSHOT)]} {
        set field_east [expr {max($field_east, [[$inst getBBox] xMax])}]
    } elseif {$master eq $::env(TILE_MASTER)} {
        set tiles_west [expr {min($tiles_west, [[$inst getBBox] xMin])}]
    }
}
set core [$block getCoreArea]
set column [odb::dbRegion_create $block logic_column]
odb::dbBox_create $column [expr {$field_east + $margin}] [$core yMin] \
    [expr {$tiles_west - $margin}] [$core yMax]
set column_group [odb::dbGroup_create $column logic_column]
set column_cells 0
foreach inst [$block getInsts] {
    set unit [lindex [split [$inst getName] /.] 0]
    if {$unit in $::env(COLUMN_UNITS)} {
        $column_group addInst $inst
        incr column_cells
    }
}
puts [format "logic column: %d cells between x = %.2f and %.2f um" $column_cells \
    [expr {double($field_east + $margin) / $dbu}] [expr {double($tiles_west - $margin) / $dbu}]]

global_placement -density $::env(PLACE_DENSITY) -routability_driven -timing_driven
odb::dbGroup_destroy $column_group
odb::dbRegion_destroy $column
save_stage $::env(STAGE_DIR)/4_2_global.odb

# ==============================================================================
# SRAM input delay cells
# ==============================================================================
# The SRAMs' data and address hold (about 1 ns at slow) exceeds what the early
# SRAM clock branch can give, so every such pin gets one delay cell at the pin.
# They are kept from repair, which would size them away before hold is known.
set hold_master [[ord::get_db] findMaster $::env(SRAM_HOLD_CELL)]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set sram_pins 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni [list $::env(SRAM_GRID) $::env(SRAM_SNAPSHOT)]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {![regexp {^A_(ADDR|DIN)\[(\d+)\]} $pin_name -> bus bit] || $net eq "NULL"} {
            continue
        }
        set name "[$inst getName]_${bus}_${bit}_hold"
        set cell [odb::dbInst_create $block $hold_master $name]
        set pin_net [odb::dbNet_create $block ${name}_net]
        $iterm disconnect
        $iterm connect $pin_net
        [$cell findITerm A] connect $net
        [$cell findITerm X] connect $pin_net
        set box [$iterm getBBox]
        $cell setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        $cell setPlacementStatus PLACED
        $cell setDoNotTouch 1
        incr sram_pins
    }
}
puts "SRAM inputs: $sram_pins delay cells ($::env(SRAM_HOLD_CELL))"

# ==============================================================================
# Tie cells
# ==============================================================================
# Tied SRAM pins (byte masks, A_DLY, BIST) and the reset pins of flops without
# a reset take thousands of loads, so nearby pins share one tie.
foreach cell_and_port [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
    lassign $cell_and_port tie_cell tie_port
    set tie_lib [get_name [get_property [lindex [get_lib_cell $tie_cell] 0] library]]
    repair_tie_fanout $tie_lib/$tie_cell/$tie_port
    share_ties_by_pin $tie_cell $::env(TIE_MAX_LOADS) $::env(TIE_BIN_UM)
}

# ==============================================================================
# Scan chains
# ==============================================================================
set chains [dict create clk_core $::env(SCAN_CORE_CHAINS) clk_fabric $::env(SCAN_FABRIC_CHAINS)]
stitch_top_chains $::env(SCAN_ENABLE_PORT) $chains scan_in scan_out
foreach chain [concat {*}[dict values $chains]] {
    puts "scan: chain $chain traced through [trace_top_chain $chain scan_in scan_out] flops"
}
set tile_names [lsort [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq $::env(TILE_MASTER) ? [$inst getName] : [continue]}
}]]
for {set chain 0} {$chain < [lindex $::env(SCAN_CORE_CHAINS) 0]} {incr chain} {
    check_tile_chain $chain scan_in scan_out [lindex $tile_names 0] [lindex $tile_names end]
}
puts "scan: tile chains 0 to [expr {$chain - 1}] run from [lindex $tile_names 0] to [lindex $tile_names end]"
save_stage $::env(STAGE_DIR)/4_3_scan.odb

# ==============================================================================
# Port buffers and electrical repair
# ==============================================================================
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design

# Scan enable
# Case analysis holds scan_en in the func mode, and repair leaves a constant
# net alone, so the net to about 12,000 scan multiplexers is repaired with the
# case lifted.
unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]
repair_design
set_case_analysis 0 [get_ports $::env(SCAN_ENABLE_PORT)]
save_stage $::env(STAGE_DIR)/4_4_repair.odb

# ==============================================================================
# Detailed placement
# ==============================================================================
detailed_placement
optimize_mirroring
check_placement -verbose
save_stage $::env(STAGE_DIR)/4_5_detailed.odb

# ==============================================================================
# Setup repair
# ==============================================================================
# Clocks are still ideal, so hold waits for the clock tree.
estimate_parasitics -placement
repair_timing -setup -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
if {[clock_gates] ne $gates} {
    error "clock gates: repair changed the gates from the RTL"
}

connect_supplies
check_power_grid -net VDD
check_power_grid -net VSS

write_cell_report $::env(STAGE_DIR)/reports/4_place_cells.rpt
report_design_area
save_stage $::env(STAGE_DIR)/4_place.odb
