# ==============================================================================
# ties.tcl : tie cells shared by nearby pins, macro pins included
# ==============================================================================

# After repair_tie_fanout each tie drives one pin. Pins of one tie master that
# lie in the same square of bin_um share one tie cell, max_loads at most,
# which stands at their centre until legalisation. A macro's pins are taken
# where they are, not at the macro's centre. Ties that drive a port are left
# alone.
proc share_ties_by_pin {master_name max_loads bin_um} {
    set block [ord::get_db_block]
    set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
    set bin   [expr {round($bin_um * $dbu)}]

    # Pins by square
    set ties 0
    set bins {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} {
            continue
        }
        set net [lindex [output_nets $inst] 0]
        if {$net eq "" || [llength [$net getBTerms]]} {
            continue
        }
        set loads [lmap iterm [$net getITerms] {
            expr {[$iterm isInputSignal] ? $iterm : [continue]}
        }]
        if {[llength $loads] != 1} {
            error "ties: [$inst getName] feeds [llength $loads] pins, where repair_tie_fanout leaves one"
        }
        incr ties
        set iterm [lindex $loads 0]
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        dict lappend bins "[expr {$x / $bin}],[expr {$y / $bin}]" [list $iterm $x $y]
    }

    # One tie for each group of pins, in order along the square
    set kept 0
    dict for {key loads} $bins {
        set loads [lsort -integer -index 2 [lsort -integer -index 1 $loads]]
        for {set first 0} {$first < [llength $loads]} {incr first $max_loads} {
            set group [lrange $loads $first [expr {$first + $max_loads - 1}]]
            set net [[lindex $group 0 0] getNet]
            set sum_x 0
            set sum_y 0
            foreach load $group {
                lassign $load iterm x y
                set old_net [$iterm getNet]
                if {$old_net ne $net} {
                    $iterm connect $net
                    odb::dbInst_destroy [[$old_net getFirstOutput] getInst]
                    odb::dbNet_destroy $old_net
                }
                incr sum_x $x
                incr sum_y $y
            }
            set tie    [[$net getFirstOutput] getInst]
            set master [$tie getMaster]
            $tie setLocation [expr {$sum_x / [llength $group] - [$master getWidth] / 2}] \
                [expr {$sum_y / [llength $group] - [$master getHeight] / 2}]
            incr kept
        }
    }
    puts "ties: $ties $master_name cells feed their pins through $kept"
}
