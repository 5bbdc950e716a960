# ==============================================================================
# clock_sinks.tcl : acq_top register tree balanced on global-route parasitics
# ==============================================================================
# Sourced by grt.tcl once the chain at the port is set. The register tree
# that the builder made spreads its sinks wider than the flat skew limit
# allows, mostly because each clock gate's own tree comes on top of the gate's
# place in the main tree. Two moves narrow it, each measured at the slow
# corner on the global routes:
#   - a clock gate whose registers are late (or early) on average moves its
#     clock input to a net of its parent tree, nearby, that arrives earlier
#     (or later) by that much;
#   - a register outside a window round the median moves to a leaf net
#     nearby, on the same clock gate, whose registers lie inside it.
# No move puts more loads on a net than Liberty's fanout limit.

# The clock gate that a clock net lies behind, or root
proc clock_domain {net} {
    global domain_cache
    set key [$net getName]
    if {[info exists domain_cache($key)]} {
        return $domain_cache($key)
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        set domain root
    } elseif {[string match *gcp* [[[$driver getInst] getMaster] getName]]} {
        set domain [[$driver getInst] getName]
    } else {
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            set domain root
        } else {
            set domain [clock_domain [$input getNet]]
        }
    }
    set domain_cache($key) $domain
    return $domain
}

proc input_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc quantile {values q} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {min([llength $sorted] - 1, int($q * [llength $sorted]))}]]
}

# Mean of early and late rising arrival of the clock at a pin, slow corner, ns
proc pin_arrival {iterm} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $arrivals $::env(CLOCK_PORT) slow]} {
        return ""
    }
    return [expr {[dict get $arrivals $::env(CLOCK_PORT) slow] * 1e9}]
}

# An incremental route that ends with overflow leaves no routes to estimate
# from (EST-0005): the design is then routed globally again.
proc ensure_routes {} {
    if {![grt::have_routes]} {
        puts "clock_sinks: the incremental route left overflow; routing globally again"
        routed_with_bounded_overflow $::env(STAGE_DIR)/reports/5_1_1_reroute_congestion.rpt \
            -congestion_iterations 50
    }
}

# {iterm arrival_ns} of every clk_core register clock pin of the top
proc sink_arrivals {} {
    ensure_routes
    estimate_parasitics -global_routing
    set found {}
    set all [::clock_arrival::latencies [::clock_arrival::macros]]
    dict for {pin corners} [dict get $all $::env(CLOCK_PORT)] {
        if {![dict exists $corners slow]} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
            continue
        }
        lappend found [list $iterm [expr {[dict get $corners slow] * 1e9}]]
    }
    return $found
}

proc sink_summary {values} {
    return [format "%.3f to %.3f ns (1%% %.3f, median %.3f, 99%% %.3f)" \
        [quantile $values 0] [quantile $values 1] [quantile $values 0.01] \
        [quantile $values 0.5] [quantile $values 0.99]]
}

# Clock gates: move the clock input of each gate whose registers' mean lies
# more than threshold from the median
proc move_gates {threshold radius} {
    global block dbu
    set sinks [sink_arrivals]
    set median [quantile [lmap sink $sinks {lindex $sink 1}] 0.5]
    array set sum {}
    array set count {}
    foreach sink $sinks {
        lassign $sink iterm arrival
        set domain [clock_domain [$iterm getNet]]
        if {$domain eq "root"} {
            continue
        }
        set sum($domain) [expr {[info exists sum($domain)] ? $sum($domain) + $arrival : $arrival}]
        incr count($domain)
    }
    # Nets that a gate may move to: clock nets driven by a clock buffer, with
    # room for one more load, and the arrival at their driver's output
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        if {[input_count $net] >= $::env(CLOCK_LEAF_FANOUT)} {
            continue
        }
        set arrival [pin_arrival $driver]
        if {$arrival eq ""} {
            continue
        }
        lassign [[$driver getInst] getLocation] x y
        dict set nets [$net getName] [list [clock_domain $net] $x $y $arrival]
    }
    set moved 0
    set stuck 0
    foreach domain [array names sum] {
        set lateness [expr {$sum($domain) / $count($domain) - $median}]
        if {abs($lateness) <= $threshold} {
            continue
        }
        set gate [$block findInst $domain]
        set clock_pin [$gate findITerm CLK]
        set old [$clock_pin getNet]
        set parent [clock_domain $old]
        set now [pin_arrival $clock_pin]
        if {$now eq ""} {
            incr stuck
            continue
        }
        set wanted [expr {$now - $lateness}]
        lassign [$gate getLocation] gx gy
        set best ""
        set best_cost 1e9
        dict for {name net} $nets {
            lassign $net net_domain x y arrival
            if {$net_domain ne $parent || $name eq [$old getName]} {
                continue
            }
            set distance [expr {(abs($x - $gx) + abs($y - $gy)) / double($dbu)}]
            set error [expr {abs($arrival - $wanted)}]
            # A move must bring the gate's registers at least half-way to
            # the median.
            if {$distance > $radius || $error > abs($lateness) / 2.0} {
                continue
            }
            # 25 ps of latency error weighs as much as 100 um of wire
            set cost [expr {$error + $distance / 4000.0}]
            if {$cost < $best_cost} {
                set best $name
                set best_cost $cost
            }
        }
        if {$best eq ""} {
            incr stuck
            puts [format "clock_sinks: gate %s (%d registers, %+.3f ns) has no net in reach" \
                $domain $count($domain) $lateness]
            continue
        }
        $clock_pin disconnect
        $clock_pin connect [$block findNet $best]
        # A net takes one moved gate a pass, so its delay stays as measured.
        dict unset nets $best
        incr moved
    }
    puts [format "clock_sinks: median %.3f ns; %d clock gates moved, %d without a net in reach" \
        $median $moved $stuck]
    return $moved
}

# Registers: move each sink outside the window to a leaf net inside it
proc move_sinks {window radius} {
    global block dbu
    set sinks [sink_arrivals]
    set values [lmap sink $sinks {lindex $sink 1}]
    set median [quantile $values 0.5]
    set lo [expr {$median - $window / 2.0}]
    set hi [expr {$median + $window / 2.0}]
    array set leaf_sum {}
    array set leaf_count {}
    foreach sink $sinks {
        lassign $sink iterm arrival
        set name [[$iterm getNet] getName]
        set leaf_sum($name) [expr {[info exists leaf_sum($name)] ? $leaf_sum($name) + $arrival : $arrival}]
        incr leaf_count($name)
    }
    set leaves {}
    foreach name [array names leaf_sum] {
        set net [$block findNet $name]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set mean [expr {$leaf_sum($name) / $leaf_count($name)}]
        if {$mean < $lo + 0.05 || $mean > $hi - 0.05} {
            continue
        }
        lassign [[$driver getInst] getLocation] x y
        dict set leaves $name [list [clock_domain $net] $x $y [input_count $net] $mean]
    }
    set moved 0
    set stuck 0
    set outliers [lsort -real -decreasing -index 2 [lmap sink $sinks {
        lassign $sink iterm arrival
        expr {($arrival > $hi || $arrival < $lo) ? [list $iterm $arrival [expr {abs($arrival - $median)}]] : [continue]}
    }]]
    foreach outlier $outliers {
        lassign $outlier iterm arrival
        set old [$iterm getNet]
        set domain [clock_domain $old]
        lassign [[$iterm getInst] getLocation] sx sy
        set best ""
        set best_distance [expr {$radius * $dbu}]
        dict for {name leaf} $leaves {
            lassign $leaf leaf_domain x y loads mean
            if {$leaf_domain ne $domain || $loads >= $::env(CLOCK_LEAF_FANOUT) || $name eq [$old getName]} {
                continue
            }
            set distance [expr {abs($x - $sx) + abs($y - $sy)}]
            if {$distance < $best_distance} {
                set best $name
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            incr stuck
            continue
        }
        $iterm disconnect
        $iterm connect [$block findNet $best]
        dict set leaves $best [lreplace [dict get $leaves $best] 3 3 [expr {[lindex [dict get $leaves $best] 3] + 1}]]
        incr moved
    }
    puts [format "clock_sinks: registers %s; window %.3f to %.3f ns; %d moved, %d without a leaf in reach" \
        [sink_summary $values] $lo $hi $moved $stuck]
    return $moved
}

proc balance_sinks {} {
    puts "clock_sinks: registers [sink_summary [lmap sink [sink_arrivals] {lindex $sink 1}]] before"
    for {set round 0} {$round < $::env(CLOCK_GATE_ROUNDS)} {incr round} {
        global_route -start_incremental
        set moved [move_gates $::env(CLOCK_GATE_THRESHOLD_NS) $::env(CLOCK_GATE_RADIUS_UM)]
        global_route -end_incremental -allow_congestion
        if {$moved == 0} {
            break
        }
    }
    for {set round 0} {$round < $::env(CLOCK_SINK_ROUNDS)} {incr round} {
        global_route -start_incremental
        set moved [move_sinks $::env(CLOCK_SINK_WINDOW_NS) $::env(CLOCK_SINK_RADIUS_UM)]
        global_route -end_incremental -allow_congestion
        if {$moved == 0} {
            break
        }
    }
    puts "clock_sinks: registers [sink_summary [lmap sink [sink_arrivals] {lindex $sink 1}]] after"
}
