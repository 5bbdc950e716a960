# ==============================================================================
# final_netlist.tcl : netlist with supply connections of a final database
# ==============================================================================

# Fill cells are left out, as from the flow's final netlist.
read_db $::env(NETLIST_SOURCE)
write_verilog -include_pwr_gnd -remove_cells $::env(NETLIST_REMOVE_CELLS) $::env(NETLIST_PWR_FILE)
puts "final netlist: $::env(NETLIST_PWR_FILE)"
