# ==============================================================================
# edge_registers.tcl : port registers placed against their pins
# ==============================================================================

# The register on a port's net: the driver of an output, or a load of an input
# whose D pin the port reaches directly.
proc port_register {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![is_register_master [$inst getMaster]]} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        if {([$bterm getIoType] eq "OUTPUT" && $pin eq "Q") ||
            ([$bterm getIoType] eq "INPUT" && $pin eq "D")} {
            return $inst
        }
    }
    return ""
}

# Each register goes to the row of its pin, or the nearest row with room,
# packed from the core edge inwards, and is fixed for global placement.
proc place_edge_registers {patterns} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set die   [$block getDieArea]

    set rows {}
    foreach row [$block getRows] {
        dict set rows [[$row getBBox] yMin] $row
    }
    set row_bottoms [lsort -integer [dict keys $rows]]
    set row_height  [[lindex [$block getRows] 0] getBBox]
    set row_height  [expr {[$row_height yMax] - [$row_height yMin]}]

    set placed {}
    set missing {}
    set used {}
    set entries {}
    foreach bterm [$block getBTerms] {
        if {![llength [lmap pattern $patterns {
                expr {[string match $pattern [$bterm getName]] ? 1 : [continue]}}]]} {
            continue
        }
        set inst [port_register $bterm]
        if {$inst eq ""} {
            lappend missing [$bterm getName]
            continue
        }
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set west [expr {[$box xMin] == [$die xMin]}]
        lappend entries [list $inst $west [expr {([$box yMin] + [$box yMax]) / 2}]]
    }

    foreach entry [lsort -integer -index 2 $entries] {
        lassign $entry inst west pin_y
        set width [[$inst getMaster] getWidth]
        set nearest [lsort -integer -index 1 [lmap bottom $row_bottoms {
            list $bottom [expr {abs($bottom + $row_height / 2 - $pin_y)}]
        }]]
        foreach candidate $nearest {
            set bottom [lindex $candidate 0]
            set key "$west,$bottom"
            set depth [expr {[dict exists $used $key] ? [dict get $used $key] : 0}]
            if {$depth + $width <= [$core dx] / 4} {
                break
            }
        }
        dict set used $key [expr {$depth + $width}]
        set row [dict get $rows $bottom]
        set x [expr {$west ? [$core xMin] + $depth : [$core xMax] - $depth - $width}]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $bottom
        $inst setPlacementStatus FIRM
        lappend placed $inst
    }
    puts "edge registers: [llength $placed] placed against their pins"
    if {[llength $missing]} {
        puts "edge registers: no register straight at [join $missing]"
    }
    return $placed
}
