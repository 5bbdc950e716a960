# ==============================================================================
# pdn.tcl : acq_top rails, top-metal straps, SRAM and tile grids
# ==============================================================================

source $::env(ACQ_ROOT)/flow/common/open.tcl
open_stage $::env(STAGE_DIR)/2_floorplan.odb

# Supply nets
# The SRAMs' array and periphery supplies both join VDD.
add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ==============================================================================
# Core grid
# ==============================================================================
# TopMetal2 straps are the macro's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 75.60 -offset 13.60
add_pdn_stripe -grid core -layer TopMetal2 -width 2.20 -pitch 75.60 -offset 13.60 \
    -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ==============================================================================
# SRAM grid
# ==============================================================================
# The stock grid does not reach an SRAM: its supply pins run upright on Metal4,
# so Metal5 straps cross them and rise to the TopMetal1 straps above.
define_pdn_grid -name sram -macro -voltage_domains CORE \
    -cells [list $::env(SRAM_GRID) $::env(SRAM_SNAPSHOT)] -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 1.80 -pitch 30.24 -offset 7.56
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# ==============================================================================
# Tile grid
# ==============================================================================
# The tiles' supply pins are TopMetal1 straps, which the top's TopMetal2
# straps join from above.
define_pdn_grid -name tile -macro -voltage_domains CORE -cells $::env(TILE_MASTER)
add_pdn_connect -grid tile -layers {TopMetal1 TopMetal2}

pdngen

global_connect
check_power_grid -net VDD
check_power_grid -net VSS

save_stage $::env(STAGE_DIR)/3_pdn.odb
