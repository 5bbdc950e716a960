# ==============================================================================
# place.tcl : acq_tile clock gates, placement and scan chains
# ==============================================================================

source $::env(ACQ_ROOT)/flow/common/open.tcl
source $::env(ACQ_ROOT)/flow/common/scan_chains.tcl
source $::env(ACQ_ROOT)/flow/common/ties.tcl
source $::env(ACQ_ROOT)/flow/common/edge_registers.tcl
open_stage $::env(STAGE_DIR)/3_pdn.odb
set block [ord::get_db_block]

# ==============================================================================
# Clock gates
# ==============================================================================
# The RTL instantiates each gate by name behind acq_clock_gate, with its test
# enable on scan_en so that shift reaches every register. The gate master is on
# the do-not-use list, so repair leaves it as drawn.
set enable_net [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
set gates 0
foreach inst [$block getInsts] {
    if {![is_clock_gate_master [$inst getMaster]]} {
        continue
    }
    set test_pin [$inst findITerm SCE]
    if {$test_pin eq "NULL" || [$test_pin getNet] ne $enable_net} {
        error "clock gate [$inst getName] has no test enable on $::env(SCAN_ENABLE_PORT)"
    }
    set sinks [llength [get_pins -quiet -of_objects \
        [get_nets -of_objects [get_pins [$inst getName]/GCLK]] -filter "direction == input"]]
    puts "clock gate [$inst getName]: [[$inst getMaster] getName], $sinks sinks"
    incr gates
}
puts "clock gates: $gates"

# ==============================================================================
# Edge registers
# ==============================================================================
# Each port register is set against its pin and held there through global
# placement, so that its clock-to-output fits the 1 ns budget and its logic is
# drawn towards it. It is free again for legalisation.
set edge_registers [place_edge_registers $::env(EDGE_REGISTER_PORTS)]
save_stage $::env(STAGE_DIR)/4_1_edge.odb

# ==============================================================================
# Global placement
# ==============================================================================
global_placement -density $::env(PLACE_DENSITY) -routability_driven
foreach inst $edge_registers {
    $inst setPlacementStatus PLACED
}

# Registers without a reset hold RESET_B high through a tie cell each, which
# on this tile is several thousand cells. Nearby loads share one, up to the
# kit's fanout limit of eight.
share_tie_cells sg13g2_tiehi 8 $::env(TIE_SHARE_UM)
share_tie_cells sg13g2_tielo 8 $::env(TIE_SHARE_UM)
save_stage $::env(STAGE_DIR)/4_2_global.odb

# ==============================================================================
# Scan chains
# ==============================================================================
set chain_count $::env(SCAN_CHAINS)
stitch_scan_chains $chain_count $::env(SCAN_ENABLE_PORT) scan_in scan_out
puts "scan: traced chains of [join [trace_scan_chains $chain_count scan_in scan_out] {, }] flops"
save_stage $::env(STAGE_DIR)/4_3_scan.odb

# ==============================================================================
# Port buffers and electrical repair
# ==============================================================================
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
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

global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# Constraint checks: every endpoint constrained, no clock missing or doubled,
# no loop. check_setup returns 0 when it lists a problem.
if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]} {
    error "constraints: check_setup lists unconstrained endpoints, clocks or loops"
}
puts "scan: traced chains of [join [trace_scan_chains $chain_count scan_in scan_out] {, }] flops"

report_design_area
save_stage $::env(STAGE_DIR)/4_place.odb
