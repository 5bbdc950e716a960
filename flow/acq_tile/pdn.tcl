# ==============================================================================
# pdn.tcl : acq_tile Metal1 rails and TopMetal1 strap pins
# ==============================================================================

source $::env(ACQ_ROOT)/flow/common/open.tcl
open_stage $::env(STAGE_DIR)/2_floorplan.odb

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps
# The TopMetal1 straps are the block's supply pins, and the top joins them from
# TopMetal2. Their via stacks pass Metal2 to Metal5, so the abstract blocks
# Metal5 over the whole tile and the top routes nothing across it.
define_pdn_grid -name tile -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid tile -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid tile -layer TopMetal1 -width 2.20 -pitch 75.60 -offset 13.60 \
    -extend_to_boundary
add_pdn_connect -grid tile -layers {Metal1 TopMetal1}

pdngen

save_stage $::env(STAGE_DIR)/3_pdn.odb
