# ==============================================================================
# scan_chains.tcl : scan flop queries and stitching by location
# ==============================================================================

proc is_scan_master {master} {
    return [expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}]
}

proc is_register_master {master} {
    return [regexp {^sg13g2_s?df} [$master getName]]
}

proc is_clock_gate_master {master} {
    return [regexp {^sg13g2_s?lgcp} [$master getName]]
}

proc is_repeater_master {master} {
    return [regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]
}

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# Registers reached from a port through buffers and inverters only
proc registers_fed_from {ports} {
    set block [ord::get_db_block]
    set queue {}
    foreach port $ports {
        set net [[$block findBTerm [get_full_name $port]] getNet]
        if {$net ne "NULL"} {
            lappend queue $net
        }
    }
    set found {}
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            if {[is_repeater_master $master]} {
                lappend queue {*}[output_nets $inst]
            } elseif {[is_register_master $master] && [[$iterm getMTerm] getName] eq "D"} {
                lappend found [$inst getName]
                lappend queue {*}[output_nets $inst]
            }
        }
    }
    return [lsort -unique $found]
}

proc report_scan_flops {} {
    set scan 0
    set plain {}
    set gates 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[is_scan_master $master]} {
            incr scan
        } elseif {[is_register_master $master]} {
            lappend plain [$inst getName]
        } elseif {[is_clock_gate_master $master]} {
            incr gates
        }
    }
    puts "scan: $scan scan flops, [llength $plain] plain flops, $gates clock gates"
    if {[llength $plain]} {
        puts "scan: plain flops [join $plain]"
    }
}

# ==============================================================================
# Stitching by location
# ==============================================================================
# Scan flops are split by height into equal groups, one chain each, counted
# from the south. Each chain runs in columns from the west edge to the east
# edge, alternately up and down, so it enters at scan_in[k] and leaves at
# scan_out[k].
proc stitch_scan_chains {chain_count enable_port in_port out_port} {
    set block [ord::get_db_block]
    set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

    set flops {}
    foreach inst [$block getInsts] {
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
    set total [llength $flops]
    if {$total < $chain_count} {
        error "scan: $total scan flops for $chain_count chains"
    }

    # Enable
    set enable_term [$block findBTerm $enable_port]
    set enable_net  [$enable_term getNet]
    if {$enable_net eq "NULL"} {
        set enable_net [odb::dbNet_create $block $enable_port]
        $enable_term connect $enable_net
    }
    foreach flop $flops {
        [[lindex $flop 0] findITerm SCE] connect $enable_net
    }

    # Chains
    set core [$block getCoreArea]
    set by_height [lsort -integer -index 2 $flops]
    set lengths {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set first [expr {$chain * $total / $chain_count}]
        set last  [expr {($chain + 1) * $total / $chain_count - 1}]
        set group [lrange $by_height $first $last]

        set low  [lindex $group 0 2]
        set high [lindex $group end 2]
        set area [expr {double([$core dx]) * max($high - $low, 1)}]
        set column [expr {max(10 * $dbu, int(2 * sqrt($area / [llength $group])))}]
        set ordered {}
        foreach flop $group {
            set col [expr {([lindex $flop 1] - [$core xMin]) / $column}]
            set key [expr {$col % 2 ? -[lindex $flop 2] : [lindex $flop 2]}]
            lappend ordered [list [lindex $flop 0] $col $key]
        }
        set ordered [lsort -integer -index 1 [lsort -integer -index 2 $ordered]]

        set in_term [$block findBTerm "${in_port}\[$chain\]"]
        set previous [$in_term getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "${in_port}\[$chain\]"]
            $in_term connect $previous
        }
        foreach entry $ordered {
            set inst [lindex $entry 0]
            [$inst findITerm SCD] connect $previous
            set q [$inst findITerm Q]
            set previous [$q getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_q_${chain}_[$inst getName]"]
                $q connect $previous
            }
        }

        # The port's old driver (a tie, possibly through a buffer) goes
        set out_term [$block findBTerm "${out_port}\[$chain\]"]
        set old_net  [$out_term getNet]
        if {$old_net ne "NULL"} {
            $out_term disconnect
            remove_dead_drivers $old_net
        }
        $out_term connect $previous
        lappend lengths [llength $ordered]
    }
    puts "scan: $chain_count chains of [join $lengths {, }] flops"
}

proc remove_dead_drivers {net} {
    if {[llength [$net getBTerms]] || [llength [lmap iterm [$net getITerms] {
            expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]} {
        return
    }
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    foreach driver $drivers {
        set inst [$driver getInst]
        set inputs [lmap iterm [$inst getITerms] {
            expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}}]
        odb::dbInst_destroy $inst
        foreach input $inputs {
            remove_dead_drivers $input
        }
    }
    odb::dbNet_destroy $net
}

# Next scan flop after a net, through buffers, else the ports it reaches
proc next_on_chain {net} {
    set queue [list $net]
    set ports {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                return [list flop $inst]
            }
            if {[is_repeater_master [$inst getMaster]]} {
                lappend queue {*}[output_nets $inst]
            }
        }
        foreach bterm [$net getBTerms] {
            lappend ports [$bterm getName]
        }
    }
    return [list ports $ports]
}

# Chains traced from scan_in[k] to scan_out[k]
proc trace_scan_chains {chain_count in_port out_port} {
    set block [ord::get_db_block]
    set limit [llength [$block getInsts]]
    set lengths {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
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
        lappend lengths $length
    }
    return $lengths
}
