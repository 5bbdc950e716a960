# ==============================================================================
# scan.tcl : the top's own scan chains, stitched by location
# ==============================================================================

# Placed scan flops of one clock as {inst x y}
proc scan_flops_of_clock {clock} {
    set flops {}
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {![is_scan_master [$inst getMaster]]} {
            continue
        }
        if {![$inst isPlaced]} {
            error "scan: [$inst getName] is not placed"
        }
        set box [$inst getBBox]
        lappend flops [list $inst \
            [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $flops
}

# Order of a chain that leaves its ports at the west end and comes back: the
# southern half runs east in columns, alternately up and down, and the
# northern half returns west the same way.
proc loop_order {flops} {
    set dbu  [[ord::get_db_tech] getDbUnitsPerMicron]
    set xs   [lmap flop $flops {lindex $flop 1}]
    set ys   [lsort -integer [lmap flop $flops {lindex $flop 2}]]
    set west [tcl::mathfunc::min {*}$xs]
    set east [tcl::mathfunc::max {*}$xs]
    set area [expr {double(max($east - $west, 1)) * max([lindex $ys end] - [lindex $ys 0], 1)}]
    set column [expr {max(10 * $dbu, int(2 * sqrt($area / [llength $flops])))}]
    set middle [lindex $ys [expr {[llength $ys] / 2}]]

    set outward {}
    set homeward {}
    foreach flop $flops {
        lassign $flop inst x y
        set col [expr {($x - $west) / $column}]
        if {$y < $middle} {
            lappend outward [list $inst $col [expr {$col % 2 ? -$y : $y}]]
        } else {
            lappend homeward [list $inst [expr {-$col}] [expr {$col % 2 ? $y : -$y}]]
        }
    }
    set ordered {}
    foreach half [list $outward $homeward] {
        foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $half]] {
            lappend ordered [lindex $entry 0]
        }
    }
    return $ordered
}

# One chain from in_port[chain] through the flops to out_port[chain]
proc stitch_chain {chain flops in_port out_port} {
    set block [ord::get_db_block]
    set in_term [$block findBTerm "${in_port}\[$chain\]"]
    set previous [$in_term getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "${in_port}\[$chain\]"]
        $in_term connect $previous
    }
    foreach inst $flops {
        [$inst findITerm SCD] connect $previous
        set q [$inst findITerm Q]
        set previous [$q getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_q_${chain}_[$inst getName]"]
            $q connect $previous
        }
    }

    # The port's tie from the RTL goes
    set out_term [$block findBTerm "${out_port}\[$chain\]"]
    set old_net  [$out_term getNet]
    if {$old_net ne "NULL"} {
        $out_term disconnect
        remove_dead_drivers $old_net
    }
    $out_term connect $previous
}

# Chains of each clock: chain numbers, split by height from the south
proc stitch_top_chains {enable_port chains_by_clock in_port out_port} {
    set block [ord::get_db_block]

    # Enable
    set enable_term [$block findBTerm $enable_port]
    set enable_net  [$enable_term getNet]
    if {$enable_net eq "NULL"} {
        set enable_net [odb::dbNet_create $block $enable_port]
        $enable_term connect $enable_net
    }

    set stitched 0
    dict for {clock chains} $chains_by_clock {
        set flops [lsort -integer -index 2 [scan_flops_of_clock $clock]]
        set total [llength $flops]
        set count [llength $chains]
        if {$total < $count} {
            error "scan: $total $clock scan flops for $count chains"
        }
        foreach flop $flops {
            [[lindex $flop 0] findITerm SCE] connect $enable_net
        }
        for {set index 0} {$index < $count} {incr index} {
            set group [lrange $flops [expr {$index * $total / $count}] \
                [expr {($index + 1) * $total / $count - 1}]]
            set chain [lindex $chains $index]
            stitch_chain $chain [loop_order $group] $in_port $out_port
            puts "scan: chain $chain holds [llength $group] $clock flops"
            incr stitched [llength $group]
        }
    }

    # Every scan flop is on a chain
    set scan_total 0
    foreach inst [$block getInsts] {
        if {[is_scan_master [$inst getMaster]]} {
            incr scan_total
        }
    }
    if {$stitched != $scan_total} {
        error "scan: $stitched of $scan_total scan flops are on a chain"
    }
}

# Length of chain k from in_port[k] to out_port[k]
proc trace_top_chain {chain in_port out_port} {
    set block [ord::get_db_block]
    set limit [llength [$block getInsts]]
    set net [[$block findBTerm "${in_port}\[$chain\]"] getNet]
    set length 0
    set end {}
    while {$net ne "NULL" && $length <= $limit} {
        set end [next_on_chain $net]
        if {[lindex $end 0] ne "flop"} {
            break
        }
        incr length
        set net [[[lindex $end 1] findITerm Q] getNet]
    }
    if {[lindex $end 0] ne "ports" || "${out_port}\[$chain\]" ni [lindex $end 1]} {
        error "scan: chain $chain stops after $length flops, away from ${out_port}\[$chain\]"
    }
    return $length
}

# Tile chain k: from in_port[k] to the first tile's scan_in[k], and from the
# last tile's scan_out[k] to out_port[k], through repeaters only
proc check_tile_chain {chain in_port out_port first_tile last_tile} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "${in_port}\[$chain\]"] getNet]
    set reached 0
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[$inst getName] eq $first_tile && [[$iterm getMTerm] getName] eq "scan_in\[$chain\]"} {
                set reached 1
            } elseif {[is_repeater_master [$inst getMaster]]} {
                lappend queue {*}[output_nets $inst]
            }
        }
    }
    if {!$reached} {
        error "scan: ${in_port}\[$chain\] does not reach $first_tile/scan_in\[$chain\]"
    }

    set net [[[$block findInst $last_tile] findITerm "scan_out\[$chain\]"] getNet]
    set end [next_on_chain $net]
    if {[lindex $end 0] ne "ports" || "${out_port}\[$chain\]" ni [lindex $end 1]} {
        error "scan: $last_tile/scan_out\[$chain\] does not reach ${out_port}\[$chain\]"
    }
}
