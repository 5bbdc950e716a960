# ==============================================================================
# grt_repair.tcl : acq_top global route, repair, antenna diodes and fill
# ==============================================================================

source $::env(ACQ_ROOT)/flow/common/open.tcl
source $::env(ACQ_ROOT)/flow/acq_top/cells.tcl
source $::env(ACQ_ROOT)/flow/acq_top/vias.tcl
source $::env(ACQ_ROOT)/flow/acq_top/congestion.tcl
set ::env(SIGNOFF_MODE) func
open_stage $::env(STAGE_DIR)/5_1_1_balance.odb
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
pin_access
routed_with_bounded_overflow $report_dir/5_1_grt_congestion.rpt \
    -congestion_iterations 50 -verbose
estimate_parasitics -global_routing
read_sdc $::env(ACQ_SDC_FILE)
puts "global route of the balanced tree, func mode, both corners"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

# ==============================================================================
# Repair on the global routes
# ==============================================================================
# Repair puts some buffers of long nets over a tile or an SRAM, farther from
# a row than the placer's default reach, and the next repair legalises with
# that default. The nets of moved cells are routed again.
proc legalize_on_routes {} {
    global_route -start_incremental
    detailed_placement -max_displacement $::env(GRT_MAX_DISPLACEMENT)
    routed_with_bounded_overflow $::env(STAGE_DIR)/reports/5_1_grt_legalize_congestion.rpt -end_incremental
}

# The routes detour round the SRAMs and tiles, so some single-drive gates meet
# loads of 0.2 pF that placement estimates did not show (slews of 2 to 3 ns,
# -2.7 ns of setup). They are repaired on the routes' parasitics in the func
# mode. Hold is not repaired here: on these parasitics the pass ran over
# 1,000 iterations in 50 minutes and then stopped in the router's incremental
# update (DRT-9419 on a cell that it had inserted), so hold is left to the
# routed database.
# Slew and load are repaired with scan_en free as well: with it held by the
# func mode's case analysis, the last build's repairs left 22 clock-gate SCE
# pins over Liberty's slew limit at sign-off, on scan-enable nets that the
# balance step's gate moves had lengthened.
set_max_transition $::env(REPAIR_MAX_SLEW_NS) [current_design]
repair_design
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
legalize_on_routes

repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -verbose
legalize_on_routes
check_placement -verbose
estimate_parasitics -global_routing
puts "global route after repair, func mode, both corners"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

# ==============================================================================
# Antenna diodes
# ==============================================================================
# One round with congestion allowed, as in the routing stage: an earlier
# build's antenna repair here (five rounds, congestion not allowed) took the
# non-default rule off two register-tree nets in its incremental route and ran
# 30 minutes without output. What one round leaves is repaired after detailed
# routing.
repair_antennas -iterations 1 -ratio_margin $::env(ANTENNA_RATIO_MARGIN) \
    -allow_congestion
detailed_placement
check_placement -verbose
global_route -start_incremental
routed_with_bounded_overflow $report_dir/5_1_grt_antenna_congestion.rpt -end_incremental
check_antennas -report_file $report_dir/5_1_grt_antennas.log

# ==============================================================================
# Fill
# ==============================================================================
filler_placement $::env(TOP_FILL_CELLS)
check_placement -verbose
connect_supplies

estimate_parasitics -global_routing
puts "global route after diodes and fill, func mode, both corners"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_clock_tree $::env(CLOCK_PORT)
report_design_area
save_stage $::env(STAGE_DIR)/5_1_grt.odb
