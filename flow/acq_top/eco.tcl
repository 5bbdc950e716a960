# ==============================================================================
# eco.tcl : acq_top setup and hold repair on the routed database
# ==============================================================================
# Setup and hold are repaired on the extracted wires of the routed top, as an
# ECO: the fill is taken out, repair_timing resizes cells and inserts buffers
# and delay cells, only the new cells are
# legalised, the nets whose pins changed lose their wires and are routed
# again, and the fill goes back. Hold is repaired with scan_en free, so that
# the shift paths are repaired as well as the functional ones.

source $::env(ACQ_ROOT)/flow/common/open.tcl
source $::env(ACQ_ROOT)/flow/acq_top/cells.tcl
source $::env(ACQ_ROOT)/flow/acq_top/vias.tcl
set ::env(SIGNOFF_MODE) func
open_stage $::env(STAGE_DIR)/6_route.odb
use_lef_via_resistances
set block [ord::get_db_block]
set report_dir $::env(STAGE_DIR)/reports
file mkdir $report_dir

set_routing_layers \
    -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock  $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
# The incremental router starts from the global routes; a database that has
# lost them is routed globally again first.
if {![grt::have_routes]} {
    puts "eco: 6_route.odb has no global routes; routing globally again"
    global_route -congestion_iterations 50 -verbose
}

# ==============================================================================
# Parasitics
# ==============================================================================
# The routed wires are extracted in a session of their own (extract.tcl on
# 6_route), since an extraction in this session would drop the router's
# patches from the database that it saves. Each corner reads its own file.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF_DIR)/6_route_$corner.spef
}
read_sdc $::env(ACQ_SDC_FILE)

proc report_slacks {title} {
    puts $title
    report_worst_slack -max -digits 3
    report_tns -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -min -digits 3
    puts "setup violations [sta::endpoint_violation_count max]"
    puts "hold violations [sta::endpoint_violation_count min]"
}
report_slacks "routed, extracted, func mode, both corners"

# ==============================================================================
# Setup and hold repair
# ==============================================================================
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getMaster]
}
remove_fillers

# Macro clock pins behind a leaf buffer: leaves.tcl used to drive each far
# cluster by an sg13g2_buf_4, which is too weak for an SRAM's clock pin (on
# one build's global routes the nine SRAM clock pins behind one read 0.33 to
# 0.51 ns of slew at slow, where the tree builder's buf_16 leaves had driven
# them); it now gives such clusters LEAF_MACRO_BUF, and this step finds
# nothing left to resize on a database built so. Moving the buffers to the pins does not serve: the pins face the
# channels between stacked SRAMs, where no row is, and legalisation put them
# back 130 to 380 um away. Each such buffer becomes the tree's buffer,
# ECO_MACRO_LEAF_BUF, in place; as a resized cell it is legalised and its
# nets are routed again.
set macro_leaf_master [[ord::get_db] findMaster $::env(ECO_MACRO_LEAF_BUF)]
if {$macro_leaf_master eq "NULL"} {
    error "eco: no master $::env(ECO_MACRO_LEAF_BUF)"
}
set resized_leaves 0
foreach inst [$block getInsts] {
    if {![string match clkleaf_* [$inst getName]]} {
        continue
    }
    set loads [lmap iterm [[[$inst findITerm X] getNet] getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : [continue]}
    }]
    if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} {
        continue
    }
    $inst swapMaster $macro_leaf_master
    incr resized_leaves
}
puts "eco: $resized_leaves leaf buffers of macro clock pins now $::env(ECO_MACRO_LEAF_BUF)"

# Clock drivers over the fanout limit
# The tree builder left two gated-branch roots with 16 loads each on the
# logic-column build (clkbuf_0_u_combiner/clk_data, clkbuf_0_u_peak/clk_report),
# against Liberty's limit of 8, and repair_design leaves clock nets alone.
# Such a buffer gets a twin of its own size on the same input, placed among
# the half of its loads that it takes over, split along their wider spread.
proc split_clock_fanout {limit} {
    set block [ord::get_db_block]
    set touched {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![string match sg13g2_buf_* [$master getName]]} {
            continue
        }
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
            continue
        }
        set loads [lmap iterm [$net getITerms] {
            expr {[$iterm isInputSignal] ? $iterm : [continue]}
        }]
        if {[llength $loads] <= $limit} {
            continue
        }

        set xs [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 0}]
        set ys [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 1}]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
        set sorted [lsort -command [list apply {{axis a b} {
            expr {[lindex [[$a getInst] getLocation] $axis] - [lindex [[$b getInst] getLocation] $axis]}
        }} $axis] $loads]
        set moved [lrange $sorted [expr {[llength $sorted] / 2}] end]

        set name "[$inst getName]_split"
        set twin [odb::dbInst_create $block $master $name]
        set twin_net [odb::dbNet_create $block ${name}_net]
        $twin_net setSigType CLOCK
        [$twin findITerm A] connect [[$inst findITerm A] getNet]
        [$twin findITerm X] connect $twin_net
        set sum_x 0
        set sum_y 0
        foreach iterm $moved {
            $iterm disconnect
            $iterm connect $twin_net
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        $twin setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
        $twin setPlacementStatus PLACED
        lappend touched $inst
        puts "eco: [$inst getName] drove [llength $loads] clock loads; [llength $moved] moved to $name"
    }
    return $touched
}

# Late clock branches behind the tree builder's delay buffers
# The tree builder balanced the SRAM clock pins and the clock gates on the
# macro tree with delay buffers (delaybuf_*), and the later stages moved the
# register tree earlier: on the logic-column build the grid SRAM of column 0,
# row 0 was clocked 4.316 ns after the port at slow, the latest of all 30,281
# sinks and 0.56 ns after the top's mean register, and result FIFO entries
# behind their gates 0.37 ns after it, which set the flat skew of 1.002 ns.
# The plan (design review R10) has the SRAM branch at most 0.4 ns early and
# never late. A delay buffer is taken out, its loads joined to its input net,
# when every sink behind it (through buffers and clock gates) then still
# arrives no earlier than the top's mean register arrival less
# ECO_CLOCK_EARLY_NS for a register or less 0.4 ns for a macro, and one of
# them arrives after that mean. Buffers nearest the root go first; arrivals
# are read again after each removal.
proc iterm_pin {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        error "eco: no timing pin $name"
    }
    return $pin
}

# Clock arrivals here are the slow corner's without the timing derate: with
# both corners loaded, a pin's early arrival is the fast corner's, so the
# late arrival (slow) is divided by the SDC's late derate, on cells and nets
# alike. That is the mean of early and late arrival at the slow corner, as
# the tree stage and the flat timing script count insertion.
set sdc_handle [open $::env(ACQ_SDC_FILE)]
set sdc_text [read $sdc_handle]
close $sdc_handle
if {![regexp {set_timing_derate\s+-late\s+([0-9.]+)\s+-cell_delay} $sdc_text -> ::late_derate] ||
    ![regexp {set_timing_derate\s+-late\s+([0-9.]+)\s+-net_delay} $sdc_text -> net_derate] ||
    $net_derate != $::late_derate} {
    error "eco: no single late derate on cells and nets in $::env(ACQ_SDC_FILE)"
}

proc pin_mid_arrival {pin} {
    set late [get_property $pin arrival_max_rise]
    if {$late eq ""} {
        error "eco: [get_full_name $pin] has no clock arrival"
    }
    return [expr {$late / $::late_derate}]
}

proc top_register_mean {clock_name} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^sg13g2_s?lgcp} [$master getName]]} {
            continue
        }
        set sum [expr {$sum + [pin_mid_arrival $pin]}]
        incr count
    }
    if {$count == 0} {
        error "eco: no register on $clock_name"
    }
    return [expr {$sum / $count}]
}

proc net_loads {net} {
    return [lmap t [$net getITerms] {expr {[$t isInputSignal] ? $t : [continue]}}]
}

# Clock sinks behind a net, through buffers and clock gates; a hardened tile
# behind it returns "tile"
proc clock_sinks_behind {net} {
    set sinks {}
    foreach iterm [net_loads $net] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$master eq $::env(TILE_MASTER)} {
            return tile
        }
        if {[regexp {^sg13g2_(buf|s?lgcp)_} $master]} {
            set out [expr {[string match *lgcp* $master] ? "GCLK" : "X"}]
            if {[[$iterm getMTerm] getName] ni {A CLK}} {
                continue
            }
            set next [[$inst findITerm $out] getNet]
            if {$next eq "NULL"} {
                continue
            }
            set more [clock_sinks_behind $next]
            if {$more eq "tile"} {
                return tile
            }
            lappend sinks {*}$more
        } else {
            lappend sinks $iterm
        }
    }
    return $sinks
}

proc trim_late_clock_branches {clock_name early_ns} {
    set block [ord::get_db_block]
    set mean [top_register_mean $clock_name]
    puts [format "eco: top registers' mean clock arrival %.3f ns; registers kept from %.3f ns, macros from %.3f ns" \
        $mean [expr {$mean - $early_ns}] [expr {$mean - 0.4}]]
    set touched {}
    set removed 0
    while 1 {
        set candidates {}
        foreach inst [$block getInsts] {
            if {[string match delaybuf_* [$inst getName]] || [string match */delaybuf_* [$inst getName]]} {
                lappend candidates [list [pin_mid_arrival [iterm_pin [$inst findITerm A]]] $inst]
            }
        }
        set taken 0
        foreach candidate [lsort -real -index 0 $candidates] {
            set buffer [lindex $candidate 1]
            set in_net  [[$buffer findITerm A] getNet]
            set out_net [[$buffer findITerm X] getNet]
            set sinks [clock_sinks_behind $out_net]
            if {$sinks eq "tile" || [llength $sinks] == 0} {
                continue
            }
            set step [expr {[pin_mid_arrival [iterm_pin [$buffer findITerm X]]] -
                            [pin_mid_arrival [iterm_pin [$buffer findITerm A]]]}]
            set fits 1
            set latest -1e9
            foreach sink $sinks {
                set arrival [pin_mid_arrival [iterm_pin $sink]]
                set floor [expr {[[[$sink getInst] getMaster] isBlock] ? $mean - 0.4 : $mean - $early_ns}]
                if {$arrival - $step < $floor} {
                    set fits 0
                    break
                }
                set latest [expr {max($latest, $arrival)}]
            }
            if {!$fits || $latest <= $mean} {
                continue
            }
            set name [$buffer getName]
            foreach load [net_loads $out_net] {
                $load disconnect
                $load connect $in_net
            }
            dict set touched [$in_net getName] 1
            dict unset touched [$out_net getName]
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $out_net
            incr removed
            set taken 1
            puts [format "eco: %s removed (%.3f ns), %d sinks behind it, latest of them %.3f ns before" \
                $name $step [llength $sinks] $latest]
            break
        }
        if {!$taken} {
            break
        }
    }
    puts "eco: $removed delay buffers removed from late clock branches"
    return [dict keys $touched]
}

# Late clock gates
# Behind some clock gates every register is late, through the gate and its
# own branch: the result FIFO's entry gates and the peak unit's second-entry
# gates were clocked 0.25 to 0.47 ns after the top's mean register on the
# logic-column build's routed wires. Such a gate's clock pin moves up one
# level, to the input net of the buffer that drives it, when every register
# behind the gate then still arrives no earlier than the mean less
# ECO_CLOCK_EARLY_NS and the new net stays within Liberty's fanout limit
# (ECO_CLOCK_MAX_FANOUT); a buffer left without a load goes. Latest gates go
# first; arrivals are read again after each move.
proc lift_late_gates {clock_name early_ns limit} {
    set block [ord::get_db_block]
    set mean [top_register_mean $clock_name]
    set floor [expr {$mean - $early_ns}]
    set touched {}
    set moved 0
    set tried {}
    while 1 {
        set candidates {}
        foreach inst [$block getInsts] {
            if {![regexp {^sg13g2_s?lgcp} [[$inst getMaster] getName]] || [dict exists $tried [$inst getName]]} {
                continue
            }
            set sinks [clock_sinks_behind [[$inst findITerm GCLK] getNet]]
            if {$sinks eq "tile" || [llength $sinks] == 0} {
                continue
            }
            set arrivals [lmap sink $sinks {pin_mid_arrival [iterm_pin $sink]}]
            set earliest [tcl::mathfunc::min {*}$arrivals]
            set latest [tcl::mathfunc::max {*}$arrivals]
            if {$earliest > $mean} {
                lappend candidates [list $latest $earliest $inst]
            }
        }
        set taken 0
        foreach candidate [lsort -real -decreasing -index 0 $candidates] {
            lassign $candidate latest earliest gate
            set clk [$gate findITerm CLK]
            set net [$clk getNet]
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                continue
            }
            set buffer [$driver getInst]
            if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
                dict set tried [$gate getName] 1
                continue
            }
            set alone [expr {[llength [net_loads $net]] == 1}]
            set parent [[$buffer findITerm A] getNet]
            if {$parent eq "NULL" || [$parent getSigType] ne "CLOCK" || [$parent getBTerms] ne "" ||
                (!$alone && [llength [net_loads $parent]] >= $limit)} {
                dict set tried [$gate getName] 1
                continue
            }
            set gain [expr {[pin_mid_arrival [iterm_pin $clk]] - [pin_mid_arrival [iterm_pin [$buffer findITerm A]]]}]
            if {$earliest - $gain < $floor} {
                dict set tried [$gate getName] 1
                continue
            }
            set from [$net getName]
            $clk disconnect
            $clk connect $parent
            dict set touched [$parent getName] 1
            if {$alone} {
                # The gate was the buffer's only load: the buffer goes.
                set buffer_name [$buffer getName]
                [$buffer findITerm A] disconnect
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $net
                dict unset touched $from
                set from "$from (buffer $buffer_name removed)"
            } else {
                dict set touched $from 1
            }
            incr moved
            set taken 1
            puts [format "eco: %s clock moved from %s to %s (%.3f ns earlier), its registers %.3f to %.3f ns before" \
                [$gate getName] $from [$parent getName] $gain $earliest $latest]
            break
        }
        if {!$taken} {
            break
        }
    }
    puts "eco: $moved clock gates moved up one level"
    return [dict keys $touched]
}

# Register branch chain on extracted wires
# The tree stage sets the chain of clk_branch_delay_* buffers at the port so
# that the top's registers are clocked at the tile pins' latency plus the
# tile's internal mean latency, and the global-route stage sets it again on
# global-route parasitics. On the logic-column build's extracted wires the
# top's registers came out 0.16 ns later than that target (mean 3.755 ns
# against 3.595 ns at slow). Here whole stages come out of the chain, nearest
# the port first, while that brings the registers' mean nearer the target.
proc tile_internal_mean {} {
    set handle [open $::env(TILE_TIMING_REPORT)]
    set text [read $handle]
    close $handle
    if {![regexp {insertion delay min \S+ ns\s+mean (\S+) ns} $text -> value]} {
        error "eco: no insertion delay in $::env(TILE_TIMING_REPORT)"
    }
    return $value
}

proc rebalance_branch_chain {clock_name} {
    set block [ord::get_db_block]
    set tile_values {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $::env(TILE_MASTER)} {
            lappend tile_values [pin_mid_arrival [iterm_pin [$inst findITerm $clock_name]]]
        }
    }
    if {[llength $tile_values] == 0} {
        error "eco: no tile clocked by $clock_name"
    }
    set tile_pins [expr {[tcl::mathop::+ {*}$tile_values] / double([llength $tile_values])}]
    set target [expr {$tile_pins + [tile_internal_mean]}]
    set touched {}
    set removed 0
    while 1 {
        set mean [top_register_mean $clock_name]
        set stages [lsort -dictionary [lmap inst [$block getInsts] {
            expr {[string match clk_branch_delay_* [$inst getName]] ? [$inst getName] : [continue]}
        }]]
        if {[llength $stages] == 0} {
            break
        }
        set stage [$block findInst [lindex $stages 0]]
        set step [expr {[pin_mid_arrival [iterm_pin [$stage findITerm X]]] -
                        [pin_mid_arrival [iterm_pin [$stage findITerm A]]]}]
        puts [format "eco: tile pins %.3f ns, tile internal mean %.3f ns, target %.3f ns; registers %.3f ns; %d chain stages of about %.3f ns" \
            $tile_pins [tile_internal_mean] $target $mean [llength $stages] $step]
        if {abs($mean - $step - $target) >= abs($mean - $target)} {
            break
        }
        set in_net  [[$stage findITerm A] getNet]
        set out_net [[$stage findITerm X] getNet]
        foreach load [net_loads $out_net] {
            $load disconnect
            $load connect $in_net
        }
        dict set touched [$in_net getName] 1
        dict unset touched [$out_net getName]
        odb::dbInst_destroy $stage
        odb::dbNet_destroy $out_net
        incr removed
    }
    puts "eco: $removed register branch chain stages removed"
    return [dict keys $touched]
}

# The split comes after the incremental route has started, so that the
# router sees its new and changed nets. On its first run the split came
# first, and the stage stopped after detailed routing with some nets
# unrouted.
global_route -start_incremental
set split_drivers [split_clock_fanout $::env(ECO_CLOCK_MAX_FANOUT)]
puts "eco: [llength $split_drivers] clock drivers over a fanout of $::env(ECO_CLOCK_MAX_FANOUT) split"

# Clock balance on the extracted wires: the register branch chain first,
# then the late branches against the new mean.
set clock_nets [concat \
    [rebalance_branch_chain $::env(CLOCK_PORT)] \
    [trim_late_clock_branches $::env(CLOCK_PORT) $::env(ECO_CLOCK_EARLY_NS)] \
    [lift_late_gates $::env(CLOCK_PORT) $::env(ECO_CLOCK_EARLY_NS) $::env(ECO_CLOCK_MAX_FANOUT)]]

# Setup in the func mode, as sign-off times it: on the last build the routed
# top missed by 0.455 ns at five held-metric registers of the peak unit.
set_max_transition $::env(REPAIR_MAX_SLEW_NS) [current_design]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose

# Slew and load are repaired with scan_en free as well: with it held by the
# func mode's case analysis, the last build's repairs left 22 clock-gate SCE
# pins of the peak unit over Liberty's slew limit at sign-off (2.845 ns
# against 2.507), after the balance step had moved their gates.
unset_case_analysis [get_ports scan_en]
repair_design
report_slacks "after setup and slew repair, scan_en free, both corners"

set held [lmap inst [$block getInsts] {expr {[$inst isDoNotTouch] ? $inst : [continue]}}]
foreach inst $held {
    $inst setDoNotTouch 0
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# repair_timing -hold stops with some endpoints left (RSZ-0064; on the last
# build it gave up at -0.200 ns with a hold TNS of -31.9 ns, on entry
# registers of the peak unit and SRAM address and data pins). Each endpoint
# still under 0 ns, whose own setup slack covers a delay cell with margin,
# gets one ECO_HOLD_MEND_CELL in front of its pin, for up to
# ECO_HOLD_MEND_ROUNDS rounds. The path ends are read out before any slack is
# asked of a pin, since a pin query renews the search and frees them.
proc mend_hold {} {
    set cell [lindex [get_lib_cells */$::env(ECO_HOLD_MEND_CELL)] 0]
    if {$cell eq ""} {
        error "eco: no cell $::env(ECO_HOLD_MEND_CELL)"
    }
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set total 0
    for {set round 1} {$round <= $::env(ECO_HOLD_MEND_ROUNDS)} {incr round} {
        set names {}
        foreach path_end [find_timing_paths -path_delay min -slack_max 0 \
                              -group_path_count 100000 -endpoint_path_count 1] {
            lappend names [get_full_name [get_property $path_end endpoint]]
        }
        set mended 0
        set short 0
        set ports 0
        foreach name [lsort -unique $names] {
            set pin [get_pins -quiet $name]
            if {[llength $pin] == 0} {
                incr ports
                continue
            }
            if {[get_property $pin slack_min] >= 0} {
                continue
            }
            if {[get_property $pin slack_max] < $::env(ECO_HOLD_MEND_SETUP_NS)} {
                incr short
                continue
            }
            set iterm [sta::sta_to_db_pin $pin]
            set box [[$iterm getInst] getBBox]
            set tag "eco_hold_${round}_$mended"
            insert_buffer -buffer_cell $cell -load_pins $pin \
                -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
                -buffer_name $tag -net_name ${tag}_net
            incr mended
        }
        incr total $mended
        puts [format "eco: hold mend round %d: %d endpoints, %d delay cells, %d without setup slack for one, %d ports" \
            $round [llength [lsort -unique $names]] $mended $short $ports]
        if {$mended == 0} {
            break
        }
    }
    return $total
}
mend_hold
report_slacks "after hold repair and mending, scan_en free, both corners"
foreach inst $held {
    if {[$block findInst [$inst getName]] ne "NULL"} {
        $inst setDoNotTouch 1
    }
}

# New and resized cells move; every other cell is locked where it stands.
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [$inst getMaster]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        lappend changed $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# The nets of changed cells, of the split clock drivers and of the clock
# balance are routed again.
set nets {}
foreach name $clock_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        dict set nets $name $net
    }
}
foreach inst [concat $changed $split_drivers] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
        }
    }
}
foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts [format "eco: %d cells inserted or resized, %d nets routed again" [llength $changed] [dict size $nets]]
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/6_1_eco_congestion.rpt

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set new_area 0.0
foreach inst $changed {
    set master [$inst getMaster]
    set new_area [expr {$new_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "eco: %.1f um2 of new or resized cells" $new_area]

# ==============================================================================
# Detailed route, antennas and fill
# ==============================================================================
filler_placement $::env(TOP_FILL_CELLS)
check_placement -verbose
connect_supplies
set route_args [list \
    -output_drc           $report_dir/6_1_eco_drc.rpt \
    -droute_end_iter      $::env(DROUTE_END_ITERATION) \
    -verbose 1]
detailed_route {*}$route_args

set round 0
while {[check_antennas -report_file $report_dir/6_1_eco_antennas_$round.log] \
        && $round < $::env(ANTENNA_ROUTE_ROUNDS)} {
    incr round
    remove_fillers
    # The ECO's incremental route leaves the south edge's few congested
    # gcells; without -allow_congestion the antenna repair's own
    # incremental route marks the guides congested and the detailed router
    # refuses them (DRT-0352 on the last build).
    repair_antennas -iterations 1 -ratio_margin $::env(ANTENNA_RATIO_MARGIN) \
        -allow_congestion
    detailed_placement
    filler_placement $::env(TOP_FILL_CELLS)
    check_placement -verbose
    connect_supplies
    detailed_route {*}$route_args
}
set antenna_violations [check_antennas -report_file $report_dir/6_1_eco_antennas.log]
puts "eco: $round antenna rounds, [expr {$antenna_violations ? "violations remain" : "no violation"}]"
if {![design_is_routed]} {
    error "eco: some nets are not routed"
}

# ==============================================================================
# Result
# ==============================================================================
# The new nets have no extraction here; the final stage's timing report
# extracts the whole ECO database in a session of its own.
report_design_area
save_stage $::env(STAGE_DIR)/6_1_eco.odb
