# ==============================================================================
# grt.tcl : acq_top tile-edge diodes, global route and clock balance
# ==============================================================================
# The clock tree is balanced on the global routes and saved; grt_repair.tcl
# then routes again in a session of its own and repairs. (In one session,
# the flow stopped without a message in repair_design after the incremental
# routes of the clock moves.)

source $::env(ACQ_ROOT)/flow/common/open.tcl
source $::env(ACQ_ROOT)/flow/acq_top/vias.tcl
source $::env(ACQ_ROOT)/flow/acq_top/congestion.tcl
source $::env(ACQ_ROOT)/flow/acq_top/cells.tcl
set ::env(SIGNOFF_MODE) func
open_stage $::env(STAGE_DIR)/5_cts.odb
use_lef_via_resistances
set block [ord::get_db_block]
set report_dir $::env(STAGE_DIR)/reports
file mkdir $report_dir

# ==============================================================================
# Diodes at the tile edges
# ==============================================================================
# The tile abstract carries no antenna area, so a net that crosses a tile
# edge can break the rule in the layout while the router's check passes. A
# diode goes beside each tile input that a top-level gate drives and beside
# each gate that a tile drives. Nets from tile to tile cross only the 20 um
# channel on the pins' own layer and get none: the channels hold no rows, and
# their diodes were legalised beyond tile 0 and tile 3, whose Metal3 the
# global router then had to cross (6,002 overflows).
set diode_master [[ord::get_db] findMaster $::env(EDGE_DIODE_CELL)]
set diodes 0
proc add_diode {net x y} {
    global block diode_master diodes
    set inst [odb::dbInst_create $block $diode_master edge_diode_$diodes]
    [$inst findITerm A] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr diodes
}
proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
foreach tile [$block getInsts] {
    if {[[$tile getMaster] getName] ne $::env(TILE_MASTER)} {
        continue
    }
    foreach iterm [$tile getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set drivers [lmap other [$net getITerms] {
            expr {[$other isOutputSignal] ? [$other getInst] : [continue]}
        }]
        set gate_driven [expr {[llength $drivers] == 1 && ![[[lindex $drivers 0] getMaster] isBlock]
                               && ![string match sg13g2_tie* [[[lindex $drivers 0] getMaster] getName]]}]
        if {[$iterm isInputSignal] && $gate_driven} {
            add_diode $net {*}[pin_centre $iterm]
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                    add_diode $net {*}[[$load getInst] getLocation]
                }
            }
        }
    }
}
puts "grt: $diodes diodes at tile edges"
detailed_placement
check_placement -verbose
connect_supplies

# ==============================================================================
# Global route
# ==============================================================================
set_routing_layers \
    -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock  $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Gated clock branches in dense logic route without the tree's non-default
# rule. With the peak unit's stored metrics (420 more flops and a wider
# window view) the first global route overflowed there (x 1,600 to 1,800 um,
# y 600 to 1,000 um), and the router took the rule off one of the peak
# unit's 82 gated-branch clock nets per 50 extra iterations, about five
# minutes each, without converging. The nets whose names match
# GRT_PLAIN_CLOCK_NETS lose the rule here, all at once.
set plain 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} {
        continue
    }
    foreach pattern $::env(GRT_PLAIN_CLOCK_NETS) {
        if {[string match $pattern [$net getName]]} {
            $net setNonDefaultRule NULL
            incr plain
            break
        }
    }
}
puts "grt: $plain clock nets matching $::env(GRT_PLAIN_CLOCK_NETS) routed without their non-default rule"

pin_access
routed_with_bounded_overflow $report_dir/5_1_grt_congestion.rpt \
    -congestion_iterations 50 -verbose

estimate_parasitics -global_routing
read_sdc $::env(ACQ_SDC_FILE)
puts "global route, func mode, both corners"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

# ==============================================================================
# Register branch delay on the global routes
# ==============================================================================
# tree.tcl sets the chain of buffers at the port, which delays the top's
# register tree, on placement estimates. On the global routes the trunk runs
# on the upper layers and reaches the tile pins earlier than estimated, while
# the register tree's short nets come out later (last build: tile pins 0.43 ns
# earlier, the latest registers 0.68 ns later, and 1,460 hold misses). The
# chain is set again here at the slow corner, on the routes' parasitics, so
# that the top's registers are clocked at the tile pins' latency plus the
# routed tile's mean internal latency, as tree.tcl intends.
set handle [open $::env(TILE_TIMING_REPORT)]
set text [read $handle]
close $handle
if {![regexp {insertion delay min (\S+) ns\s+mean (\S+) ns\s+max (\S+) ns} $text -> \
        tile_internal_min tile_internal tile_internal_max]} {
    error "grt: no insertion delay in $::env(TILE_TIMING_REPORT)"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set port_box [[lindex [[$block findBTerm $::env(CLOCK_PORT)] getBPins] 0] getBBox]
set chain_x0 [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set chain_y  [expr {double([$port_box yMin] + [$port_box yMax]) / 2 / $dbu + $::env(BRANCH_DELAY_STEP_UM)}]
set port_net [[$block findBTerm $::env(CLOCK_PORT)] getNet]

# The chain's cells in order from the port
proc chain_cells {} {
    global block
    set cells {}
    for {set i 0} {[set inst [$block findInst clk_branch_delay_$i]] ne "NULL"} {incr i} {
        lappend cells $inst
    }
    return $cells
}

# The net that drives the register tree's roots: the chain's last output, or
# the port's net without a chain
proc chain_end {} {
    global port_net
    set cells [chain_cells]
    if {[llength $cells] == 0} {
        return $port_net
    }
    return [[[lindex $cells end] findITerm X] getNet]
}

# Register tree roots: every sink of the chain's end but the next chain cell
proc chain_roots {} {
    set roots {}
    foreach iterm [[chain_end] getITerms] {
        if {[$iterm isInputSignal] && ![string match clk_branch_delay_* [[$iterm getInst] getName]]} {
            lappend roots $iterm
        }
    }
    return $roots
}

# Lengthen or shorten the chain to count stages, moving the roots to its end
proc set_chain_length {count} {
    global block chain_x0 chain_y
    set roots [chain_roots]
    set cells [chain_cells]
    set master [[ord::get_db] findMaster $::env(BRANCH_DELAY_BUF)]
    foreach iterm $roots {
        $iterm disconnect
    }
    while {[llength $cells] > $count} {
        set inst [lindex $cells end]
        set net [[$inst findITerm X] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set cells [lrange $cells 0 end-1]
    }
    while {[llength $cells] < $count} {
        set i [llength $cells]
        set input [chain_end]
        set inst [odb::dbInst_create $block $master clk_branch_delay_$i]
        set net [odb::dbNet_create $block clk_branch_delay_${i}_net]
        $net setSigType CLOCK
        [$inst findITerm A] connect $input
        [$inst findITerm X] connect $net
        $inst setLocation [expr {round(($chain_x0 + ($i + 1) * $::env(BRANCH_DELAY_STEP_UM)) * $::dbu)}] \
            [expr {round($chain_y * $::dbu)}]
        $inst setPlacementStatus PLACED
        lappend cells $inst
    }
    set end [chain_end]
    foreach iterm $roots {
        $iterm connect $end
    }
}

# Tile pins' mean latency and the registers' mean latency at the slow corner,
# in ns, each the mean of early and late arrival
proc branch_figures {} {
    ensure_routes
    estimate_parasitics -global_routing
    lassign [::clock_arrival::measure $::env(CLOCK_PORT)] name pins means
    if {![dict exists $means slow]} {
        error "grt: no register latency at the slow corner"
    }
    set registers [expr {[dict get $means slow] * 1e9}]
    set tile_values {}
    foreach tile [$::block getInsts] {
        if {[[$tile getMaster] getName] ne $::env(TILE_MASTER)} {
            continue
        }
        set pin [get_pins [$tile getName]/$::env(CLOCK_PORT)]
        set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $arrivals $::env(CLOCK_PORT) slow]} {
            error "grt: [$tile getName] has no clock arrival at the slow corner"
        }
        lappend tile_values [expr {[dict get $arrivals $::env(CLOCK_PORT) slow] * 1e9}]
    }
    set tiles [expr {[tcl::mathop::+ {*}$tile_values] / double([llength $tile_values])}]
    return [list $tiles $registers $tile_values]
}

# The balancing's incremental routes may leave some overflow, which the
# fresh global route of grt_repair.tcl clears.
proc reroute_chain {count} {
    global_route -start_incremental
    set_chain_length $count
    detailed_placement
    global_route -end_incremental -allow_congestion
}

# The register tree is balanced on the routes first (clock_sinks.tcl), since
# the chain then moves every register alike.
source $::env(ACQ_ROOT)/flow/acq_top/clock_sinks.tcl
balance_sinks

# The moves can put sinks far from their new driver (a gate's clock input on a
# parent net up to CLOCK_GATE_RADIUS_UM away): those get local buffers too.
if {$::env(CLOCK_GATE_ROUNDS) > 0 || $::env(CLOCK_SINK_ROUNDS) > 0} {
    source $::env(ACQ_ROOT)/flow/acq_top/leaves.tcl
    global_route -start_incremental
    split_far_sinks grt
    detailed_placement
    global_route -end_incremental -allow_congestion
}
# Slew at the register clock pins after the moves, on the global routes at
# the slow corner (sign-off holds them to 150 ps at the typical corner)
proc report_clock_pin_slew {title} {
    set worst 0.0
    set over 0
    set count 0
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max_rise]
        if {$slew eq ""} {
            continue
        }
        incr count
        set worst [expr {max($worst, $slew)}]
        if {$slew > $::env(CLOCK_PIN_SLEW_REPORT_NS)} {
            incr over
        }
    }
    puts [format "grt: %s: clock-pin slew at slow worst %.3f ns, %d of %d pins over %.3f ns" \
        $title $worst $over $count $::env(CLOCK_PIN_SLEW_REPORT_NS)]
}
report_clock_pin_slew "after the moves"

set chain_length [llength [chain_cells]]
lassign [branch_figures] tile_mean register_mean tile_values
set target [expr {$tile_mean + $tile_internal}]
puts [format "grt: chain of %d stages; tile pins %s ns, registers %.3f ns, target %.3f ns (tile internal %.3f ns)" \
    $chain_length [join [lmap v $tile_values {format %.3f $v}] {, }] $register_mean $target $tile_internal]
# A first probe of one stage gives the stage's delay on the routes.
set probe [expr {$chain_length > 0 ? $chain_length - 1 : 1}]
reroute_chain $probe
lassign [branch_figures] tile_mean probe_mean
set stage_delay [expr {abs($register_mean - $probe_mean)}]
if {$stage_delay < 0.01} {
    error [format "grt: one chain stage moved the registers by %.4f ns" $stage_delay]
}
set base_length $probe
set base_mean $probe_mean
for {set round 0} {$round < 4} {incr round} {
    set needed [expr {max(0, $base_length + int(round(($target - $base_mean) / $stage_delay)))}]
    puts [format "grt: %.4f ns a stage, %d stages" $stage_delay $needed]
    if {$needed == $base_length} {
        break
    }
    reroute_chain $needed
    lassign [branch_figures] tile_mean register_mean
    set stage_delay [expr {max(0.01, abs($register_mean - $base_mean) / abs($needed - $base_length))}]
    set base_length $needed
    set base_mean $register_mean
}
lassign [branch_figures] tile_mean register_mean tile_values
puts [format "grt: chain of %d stages; tile pins %s ns, registers %.3f ns, target %.3f ns" \
    [llength [chain_cells]] [join [lmap v $tile_values {format %.3f $v}] {, }] $register_mean $target]
set values [lmap sink [sink_arrivals] {lindex $sink 1}]
lassign [branch_figures] tile_mean register_mean tile_values
puts [format "grt: register sinks at %.3f to %.3f ns (mean %.3f ns); tile pins %.3f ns, so tile sinks at about %.3f to %.3f ns" \
    [quantile $values 0] [quantile $values 1] $register_mean $tile_mean \
    [expr {$tile_mean + $tile_internal_min}] [expr {$tile_mean + $tile_internal_max}]]

read_sdc $::env(ACQ_SDC_FILE)
puts "global route after the branch delay, func mode, both corners"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

report_clock_tree $::env(CLOCK_PORT)
save_stage $::env(STAGE_DIR)/5_1_1_balance.odb
