# ==============================================================================
# check_slack.tcl : worst slacks of a netlist under one constraint file
# ==============================================================================

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)
read_spef $::env(CHECK_SPEF)

# The project's constraints are read as sign-off reads them, with the tree
# built and the clocks propagated. A written file must bring both itself.
if {$::env(CHECK_PROJECT)} {
    set ::clock_tree_built 1
    read_sdc $::env(CHECK_SDC)
    set_propagated_clock [all_clocks]
} else {
    read_sdc $::env(CHECK_SDC)
}

puts [format "check slack: setup %.4f hold %.4f" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
