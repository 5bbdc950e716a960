# ==============================================================================
# grt.tcl : acq_tile global route, antenna diodes and fill
# ==============================================================================

source $::env(ACQ_ROOT)/flow/common/open.tcl
open_stage $::env(STAGE_DIR)/5_cts.odb
set block [ord::get_db_block]
set report_dir $::env(STAGE_DIR)/reports
file mkdir $report_dir

# ==============================================================================
# Global route
# ==============================================================================
# Metal2 carries most pin access, so it is derated hardest. Without Metal5 the
# upper layers keep most of their tracks.
set_routing_layers \
    -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock  $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

pin_access
global_route \
    -congestion_iterations 50 \
    -congestion_report_file $report_dir/5_1_grt_congestion.rpt \
    -verbose

estimate_parasitics -global_routing
read_sdc $::env(ACQ_SDC_FILE)
puts "global route, both corners"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

# ==============================================================================
# Antenna diodes
# ==============================================================================
# Diodes go in on the global routes, before fill takes the free sites.
repair_antennas -iterations 5 -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $report_dir/5_1_grt_antenna_congestion.rpt
check_antennas -report_file $report_dir/5_1_grt_antennas.log

# ==============================================================================
# Fill
# ==============================================================================
# Plain fill only: the decap cells break Metal1 spacing (M1.b) beside some
# cells. Placed before detailed routing, the fill rails are routed around.
filler_placement $::env(TILE_FILL_CELLS)
check_placement -verbose
global_connect

estimate_parasitics -global_routing
puts "global route after diodes and fill, both corners"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_design_area
save_stage $::env(STAGE_DIR)/5_1_grt.odb
