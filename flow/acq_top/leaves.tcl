# ==============================================================================
# leaves.tcl : local buffers for clock sinks far from their driver
# ==============================================================================
# Sign-off holds every register clock pin to 150 ps of slew at the typical
# corner. The tree builder leaves some sinks of small gated branches (the
# window table's, the peak unit's) on wires over 1,000 um long, since their
# few registers lie far apart: on an earlier build 398 register clock pins were
# over, up to 601 ps. Buffering every clock wire to 200 um (repair_clock_nets)
# cured the slew but put up to 15 buffers in series on some branches, and the
# latest registers then arrived 2 ns later on the global routes.
#
# Here only the sinks move: on each clock net, the sinks (register, clock-gate
# and SRAM clock pins) farther than LEAF_REACH_UM from the driver are grouped
# in clusters of at most LEAF_CLUSTER_SIZE within LEAF_CLUSTER_UM of the
# cluster's first sink, and each cluster is driven by one LEAF_BUF placed at
# its centre, from the same net. A cluster with an SRAM clock pin gets
# LEAF_MACRO_BUF instead: on the last build the buf_4 leaves of SRAM pins read
# 0.33-0.51 ns of slew at the slow corner on the global routes. Buffers, the
# tiles and the trunk and branch chain (clk_trunk_*, clk_branch_delay_*) are
# left alone.

proc leaf_xy {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc leaf_is_sink {iterm} {
    set master [[$iterm getInst] getMaster]
    if {[$master getName] eq $::env(TILE_MASTER)} {
        return 0
    }
    if {[$master isBlock]} {
        return 1
    }
    return [expr {![regexp {^sg13g2_(buf|inv|dly|dlygate)} [$master getName]]}]
}

proc split_far_sinks {tag} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set reach [expr {$::env(LEAF_REACH_UM) * $dbu}]
    set radius [expr {$::env(LEAF_CLUSTER_UM) * $dbu}]
    set leaf_master [[ord::get_db] findMaster $::env(LEAF_BUF)]
    set macro_master [[ord::get_db] findMaster $::env(LEAF_MACRO_BUF)]
    if {$leaf_master eq "NULL" || $macro_master eq "NULL"} {
        error "leaves: no master $::env(LEAF_BUF) or $::env(LEAF_MACRO_BUF)"
    }
    set macro_buffers 0
    set nets_split 0
    set buffers 0
    set sinks_moved 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver ""
        set far {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || [regexp {^clk_(trunk|branch_delay)_} [[$driver getInst] getName]]} {
            continue
        }
        lassign [leaf_xy $driver] dx dy
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![leaf_is_sink $iterm]} {
                continue
            }
            lassign [leaf_xy $iterm] x y
            if {abs($x - $dx) + abs($y - $dy) > $reach} {
                lappend far [list $iterm $x $y]
            }
        }
        if {[llength $far] == 0} {
            continue
        }
        set far [lsort -integer -index 1 $far]
        set used {}
        set clusters {}
        foreach seed $far {
            lassign $seed seed_iterm sx sy
            if {[dict exists $used $seed_iterm]} {
                continue
            }
            set members {}
            foreach item $far {
                lassign $item iterm x y
                if {[dict exists $used $iterm] || [llength $members] >= $::env(LEAF_CLUSTER_SIZE)} {
                    continue
                }
                if {abs($x - $sx) + abs($y - $sy) <= $radius} {
                    lappend members $item
                    dict set used $iterm 1
                }
            }
            lappend clusters $members
        }
        foreach members $clusters {
            set cx 0
            set cy 0
            foreach item $members {
                lassign $item iterm x y
                set cx [expr {$cx + $x}]
                set cy [expr {$cy + $y}]
            }
            set cx [expr {$cx / [llength $members]}]
            set cy [expr {$cy / [llength $members]}]
            set master $leaf_master
            foreach item $members {
                if {[[[[lindex $item 0] getInst] getMaster] isBlock]} {
                    set master $macro_master
                    incr macro_buffers
                    break
                }
            }
            set name "clkleaf_${tag}_$buffers"
            set inst [odb::dbInst_create $block $master $name]
            set out [odb::dbNet_create $block ${name}_net]
            $out setSigType CLOCK
            [$inst findITerm A] connect $net
            [$inst findITerm X] connect $out
            $inst setLocation [expr {$cx - [$master getWidth] / 2}] [expr {$cy - [$master getHeight] / 2}]
            $inst setPlacementStatus PLACED
            foreach item $members {
                set iterm [lindex $item 0]
                $iterm disconnect
                $iterm connect $out
                incr sinks_moved
            }
            incr buffers
        }
        incr nets_split
    }
    puts "leaves: $sinks_moved sinks beyond $::env(LEAF_REACH_UM) um of their driver on $nets_split clock nets now driven by $buffers $::env(LEAF_BUF) at their clusters ($macro_buffers of them $::env(LEAF_MACRO_BUF), for SRAM clock pins)"
    return $buffers
}

# ==============================================================================
# Gated branch roots beside their clock gates
# ==============================================================================
# The tree builder leaves a gated branch's clock gate (sg13g2_slgcp_1, the
# kit's only gate with a test enable, and only in size 1) about 90 um from
# the branch's root buffer, and the legalisation after the leaf buffers then
# moved the peak unit's gates up to 130 um further in that dense logic. The
# gates then stood 250 to 290 um from their roots, and the weak gate drove
# that wire with 1.5 ns of slew: entry registers at up to 6.98 ns on the
# global routes, against a mean of 4.26, and every setup and hold miss of
# the design at global route was in the peak unit. Each root more than
# ROOT_MOVE_UM from its gate moves beside the gate, so that the root's
# buf_16 drives the long wire. On that build's global routes a trial move of
# 16 roots (15 of the peak unit) took the peak unit's latest register from
# 6.983 to 5.714 ns (median 4.851 to 4.469 ns). tree.tcl calls this after
# that legalisation; on a trial tree the roots then stood within 25 um of
# their gates after the next legalisation.
proc move_gate_roots {} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set moved 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
            continue
        }
        set loads [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] {
            expr {[$iterm isInputSignal] ? $iterm : [continue]}
        }]
        if {[llength $loads] != 1} {
            continue
        }
        set root [[lindex $loads 0] getInst]
        if {![string match clkbuf_0_* [$root getName]]} {
            continue
        }
        set gate_box [$inst getBBox]
        set root_box [$root getBBox]
        set distance [expr {(abs([$gate_box xMin] - [$root_box xMin]) + abs([$gate_box yMin] - [$root_box yMin]))
                            / double($dbu)}]
        if {$distance < $::env(ROOT_MOVE_UM)} {
            continue
        }
        $root setLocation [$gate_box xMax] [$gate_box yMin]
        incr moved
    }
    puts "leaves: $moved gated branch roots more than $::env(ROOT_MOVE_UM) um from their clock gate moved beside it"
    return $moved
}
