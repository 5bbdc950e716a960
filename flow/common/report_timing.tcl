# ==============================================================================
# report_timing.tcl : slack, endpoints and utilization of one corner
# ==============================================================================

source $::env(ACQ_ROOT)/flow/common/open.tcl
set stage  $::env(REPORT_STAGE)
set corner $::env(CORNERS)
open_stage $::env(STAGE_DIR)/$stage.odb

set report_dir $::env(STAGE_DIR)/reports
file mkdir $report_dir

# Parasitics
# A routed stage is extracted with the platform's nominal rules. The timer
# sees the extraction only through a SPEF, so it is written and read back.
# The constraints are then read again so that the mean clock arrival counts
# the wires.
set parasitics placement
if {[info exists ::env(REPORT_PARASITICS)] && $::env(REPORT_PARASITICS) ne ""} {
    set parasitics $::env(REPORT_PARASITICS)
}
if {$parasitics eq "extracted"} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $report_dir/${stage}_$corner.spef
    read_spef $report_dir/${stage}_$corner.spef
    set parasitics_note "parasitics extracted from the routed wires (nominal rules)"
} elseif {$parasitics eq "placement"} {
    estimate_parasitics -placement
    set parasitics_note "parasitics estimated from placement"
} else {
    error "report_timing: unknown REPORT_PARASITICS '$parasitics'"
}
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
if {$tree_built} {
    read_sdc $::env(ACQ_SDC_FILE)
}

set report_file $report_dir/${stage}_timing_$corner.rpt

sta::redirect_file_begin $report_file
puts "$stage, corner $corner, mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "flow"}]"
puts "clocks [expr {$tree_built ? "propagated" : "ideal"}], $parasitics_note"
puts ""
if {$tree_built} {
    report_clock_tree clk_core
    report_clock_cells
    puts ""
}
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
puts ""
puts "Ten worst setup endpoints"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 3
puts "Ten worst hold endpoints"
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 3
puts "Worst setup path"
report_checks -path_delay max -format full_clock_expanded -fields {fanout capacitance slew} -digits 3
puts "setup violations [sta::endpoint_violation_count max]"
puts "hold violations [sta::endpoint_violation_count min]"
puts "max slew violations [sta::max_slew_violation_count]"
puts "max capacitance violations [sta::max_capacitance_violation_count]"
# sta::max_fanout_violation_count crashes here (exit 139), so fanout
# violators are only listed, by report_check_types below.
puts "max fanout violators, if any, are listed below"
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
puts ""
report_parasitic_annotation
report_design_area
sta::redirect_file_end

puts [exec cat $report_file]
