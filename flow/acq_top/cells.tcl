# ==============================================================================
# cells.tcl : cell count and area of the top's own logic
# ==============================================================================

source $::env(ACQ_ROOT)/flow/common/open.tcl

# Counts by kind
proc cell_kind {master} {
    set name [$master getName]
    if {[$master isBlock]} {
        return macro
    }
    foreach {kind pattern} {
        flop      {^sg13g2_s?df}
        gate      {^sg13g2_s?lgcp}
        buffer    {^sg13g2_buf_}
        inverter  {^sg13g2_inv_}
        delay     {^sg13g2_dlygate}
        tie       {^sg13g2_tie}
        filler    {^sg13g2_(fill|decap)}
        antenna   {^sg13g2_antenna}
    } {
        if {[regexp $pattern $name]} {
            return $kind
        }
    }
    return logic
}

proc write_cell_report {report_file} {
    set block [ord::get_db_block]
    set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
    set kinds {flop gate logic inverter buffer delay tie antenna filler}
    foreach kind $kinds {
        set count($kind) 0
        set area($kind)  0.0
    }
    set macros {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set kind   [cell_kind $master]
        if {$kind eq "macro"} {
            dict incr macros [$master getName]
            continue
        }
        incr count($kind)
        set area($kind) [expr {$area($kind) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }

    set handle [open $report_file w]
    puts $handle [format "%-28s %8s %12s" "kind" "cells" "area um2"]
    set all_count 0
    set all_area  0.0
    foreach kind $kinds {
        puts $handle [format "%-28s %8d %12.0f" $kind $count($kind) $area($kind)]
        incr all_count $count($kind)
        set all_area [expr {$all_area + $area($kind)}]
    }
    set own_count [expr {$all_count - $count(buffer) - $count(filler)}]
    set own_area  [expr {$all_area - $area(buffer) - $area(filler)}]
    puts $handle [format "%-28s %8d %12.0f" "standard cells" $all_count $all_area]
    puts $handle [format "%-28s %8d %12.0f" "own logic without buffers" $own_count $own_area]
    dict for {name number} $macros {
        puts $handle [format "%-28s %8d" "macro $name" $number]
    }
    close $handle
    puts [exec cat $report_file]
}

if {[info exists ::env(CELLS_STAGE)]} {
    open_stage $::env(STAGE_DIR)/$::env(CELLS_STAGE).odb
    file mkdir $::env(STAGE_DIR)/reports
    write_cell_report $::env(STAGE_DIR)/reports/$::env(CELLS_STAGE)_cells.rpt
}

# Supplies of every cell
# The SRAM delay cells are kept from repair by do-not-touch, which
# global_connect honours as well, so the flag is lifted while it runs.
proc connect_supplies {} {
    set held [lmap inst [[ord::get_db_block] getInsts] {
        expr {[$inst isDoNotTouch] ? $inst : [continue]}
    }]
    foreach inst $held {
        $inst setDoNotTouch 0
    }
    global_connect
    foreach inst $held {
        $inst setDoNotTouch 1
    }
}
