# ==============================================================================
# pin_order.tcl : pin order of a block for integration
# ==============================================================================

# One row a signal pin: its edge, its place along the edge counted from 1
# (west and east from the south, north and south from the west), layer and
# centre. The supplies are left out, since their pins are the grid's stripes.
proc write_pin_order {file_name} {
    set block [ord::get_db_block]
    set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
    set die   [$block getDieArea]
    set rows  {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set bpins [$bterm getBPins]
        if {![llength $bpins]} {
            error "pin order: [$bterm getName] has no pin shape"
        }
        set box [[lindex $bpins 0] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set distances [dict create \
            west  [expr {$x - [$die xMin]}] east  [expr {[$die xMax] - $x}] \
            south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
        set side [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
        set along [expr {$side in {west east} ? $y : $x}]
        set layer [[[lindex [[lindex $bpins 0] getBoxes] 0] getTechLayer] getName]
        lappend rows [list $side $along [$bterm getName] [string tolower [$bterm getIoType]] \
            $layer [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    set handle [open $file_name w]
    puts $handle "edge,order,pin,direction,layer,x_um,y_um"
    foreach side {west north east south} {
        set order 0
        foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $side]] {
            lassign $row side along name direction layer x y
            incr order
            puts $handle [format "%s,%d,%s,%s,%s,%.3f,%.3f" $side $order $name $direction $layer $x $y]
        }
    }
    close $handle
    puts "pin order: [llength $rows] pins written to $file_name"
}
