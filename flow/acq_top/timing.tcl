# ==============================================================================
# timing.tcl : slack by clock and worst endpoints of one corner
# ==============================================================================

source $::env(ACQ_ROOT)/flow/common/open.tcl
set stage  $::env(REPORT_STAGE)
set corner $::env(CORNERS)
open_stage $::env(STAGE_DIR)/$stage.odb
estimate_parasitics -placement

set report_dir $::env(STAGE_DIR)/reports
file mkdir $report_dir
set report_file $report_dir/${stage}_timing_$corner.rpt

proc value_or {values key default} {
    return [expr {[dict exists $values $key] ? [dict get $values $key] : $default}]
}

# Worst setup path of each path group, by capturing clock
set worst {}
foreach path [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1] {
    set clock [get_property $path endpoint_clock]
    set clock [expr {$clock eq "" ? "none" : [get_name $clock]}]
    set slack [get_property $path slack]
    if {![dict exists $worst $clock] || $slack < [dict get $worst $clock]} {
        dict set worst $clock $slack
    }
}

# Setup endpoints by capturing clock
set total {}
set failing {}
set endpoints {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0.5] {
    set clock [get_property $path endpoint_clock]
    set clock [expr {$clock eq "" ? "none" : [get_name $clock]}]
    set slack [get_property $path slack]
    if {$slack < 0} {
        dict set total $clock [expr {[value_or $total $clock 0.0] + $slack}]
        dict incr failing $clock
    }
    lappend endpoints [list $slack $clock [get_full_name [get_property $path endpoint]] \
        [get_full_name [get_property $path startpoint]]]
}

sta::redirect_file_begin $report_file
puts "$stage, corner $corner, mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "flow"}]"
puts "clocks ideal, parasitics estimated from placement, 5% derate and the SDC's uncertainty"
puts ""
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    puts "clock $clock"
    if {[dict exists $worst $clock]} {
        puts [format "  wns %8.3f ns" [dict get $worst $clock]]
    } else {
        puts "  wns  no timed path"
    }
    puts [format "  tns %8.3f ns" [value_or $total $clock 0.0]]
    puts [format "  failing endpoints %d" [value_or $failing $clock 0]]
    puts ""
}
puts "Ten worst setup endpoints"
puts [format "%9s  %-10s  %s" slack clock "endpoint (startpoint)"]
foreach entry [lrange [lsort -real -index 0 $endpoints] 0 9] {
    lassign $entry slack clock endpoint startpoint
    puts [format "%9.3f  %-10s  %s (%s)" $slack $clock $endpoint $startpoint]
}
puts ""
report_worst_slack -max -digits 3
report_tns -max -digits 3
puts ""
puts "Worst setup path"
report_checks -path_delay max -format full_clock_expanded -fields {fanout capacitance slew} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
puts ""
report_design_area
sta::redirect_file_end

puts [exec cat $report_file]
