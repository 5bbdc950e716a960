# ==============================================================================
# clock_tree.tcl : clock tree queries and latency report
# ==============================================================================

# A tree is built when the clock port drives buffers or inverters only, where
# before the tree it drives the registers and clock gates themselves.
proc clock_tree_in_database {port_name} {
    set bterm [[ord::get_db_block] findBTerm $port_name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        return 0
    }
    set loads [lmap iterm [[$bterm getNet] getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : [continue]}
    }]
    if {![llength $loads]} {
        return 0
    }
    foreach iterm $loads {
        if {![regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} {
            return 0
        }
    }
    return 1
}

# Latency at every register clock pin, midway between its early and late
# arrival, in the session's one corner. Clock gates are no sinks.
proc report_clock_tree {clock_name} {
    set values {}
    set worst_late 0.0
    set worst_pin ""
    foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins] {
        set late  [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {$late eq "" || $early eq ""} {
            continue
        }
        lappend values [list [expr {($late + $early) / 2.0}] [get_full_name $pin]]
        if {$late > $worst_late} {
            set worst_late $late
        }
    }
    if {![llength $values]} {
        error "clock tree: no register clock pin of $clock_name has an arrival"
    }
    set sorted [lsort -real -index 0 $values]
    set sum 0.0
    foreach entry $sorted {
        set sum [expr {$sum + [lindex $entry 0]}]
    }
    lassign [lindex $sorted 0] lowest lowest_pin
    lassign [lindex $sorted end] highest highest_pin
    puts [format "clock %s: %d register clock pins" $clock_name [llength $sorted]]
    puts [format "insertion delay min %.3f ns  mean %.3f ns  max %.3f ns" \
        $lowest [expr {$sum / [llength $sorted]}] $highest]
    puts [format "skew %.3f ns over all sinks" [expr {$highest - $lowest}]]
    puts [format "latest late arrival (5%% derate) %.3f ns" $worst_late]
    puts "earliest $lowest_pin"
    puts "latest   $highest_pin"
}

# Buffers and inverters that drive clock nets, dummy loads of the tree aside
proc report_clock_cells {} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set count 0
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
            continue
        }
        set driven [lmap iterm [$inst getITerms] {
            expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
                  && [[$iterm getNet] getSigType] eq "CLOCK" ? $iterm : [continue]}
        }]
        if {![llength $driven]} {
            continue
        }
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        incr count
    }
    puts [format "clock tree: %d buffers and inverters, %.1f um2" $count $area]
}
