# ==============================================================================
# clock_balance.tcl : clock arrival queries and the late-gate regrouping
# ==============================================================================
# Procedures for a session that has the routed top open with its extracted
# wires and the SDC read, both corners loaded. The queries are those of the
# first ECO round (eco.tcl keeps its own copies until that round runs again).

# Clock arrivals are the slow corner's without the timing derate: with both
# corners loaded, a pin's early arrival is the fast corner's, so the late
# arrival (slow) is divided by the SDC's late derate, on cells and nets alike.
# That is the mean of early and late arrival at the slow corner, as the tree
# stage and the flat timing script count insertion.
proc read_late_derate {sdc_file} {
    set handle [open $sdc_file]
    set text [read $handle]
    close $handle
    if {![regexp {set_timing_derate\s+-late\s+([0-9.]+)\s+-cell_delay} $text -> cell] ||
        ![regexp {set_timing_derate\s+-late\s+([0-9.]+)\s+-net_delay} $text -> net] ||
        $net != $cell} {
        error "clock_balance: no single late derate on cells and nets in $sdc_file"
    }
    set ::late_derate $cell
}

proc iterm_pin {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        error "clock_balance: no timing pin $name"
    }
    return $pin
}

proc pin_mid_arrival {pin} {
    set late [get_property $pin arrival_max_rise]
    if {$late eq ""} {
        error "clock_balance: [get_full_name $pin] has no clock arrival"
    }
    return [expr {$late / $::late_derate}]
}

proc is_clock_gate {master_name} {
    return [regexp {^sg13g2_s?lgcp} $master_name]
}

proc top_register_mean {clock_name} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins] {
        set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
        if {[$master isBlock] || [is_clock_gate [$master getName]]} {
            continue
        }
        set sum [expr {$sum + [pin_mid_arrival $pin]}]
        incr count
    }
    if {$count == 0} {
        error "clock_balance: no register on $clock_name"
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
            if {[[$iterm getMTerm] getName] ni {A CLK}} {
                continue
            }
            set next [[$inst findITerm [expr {[is_clock_gate $master] ? "GCLK" : "X"}]] getNet]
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

# The net at the top of a clock net's chain of buffers: two nets with the same
# root carry the same clock, gated or not by the same gate.
proc clock_root {net} {
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || $driver eq ""} {
            return $net
        }
        set inst [$driver getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            return $net
        }
        set net [[$inst findITerm A] getNet]
    }
    error "clock_balance: a clock buffer without an input net"
}

proc iterm_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Taps: every clock net that a buffer drives, as a dict net name ->
# {net root-name x y arrival loads}, with the driver's output pin's location
# and arrival
proc clock_taps {block} {
    set taps {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || $driver eq ""} {
            continue
        }
        if {![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        lassign [iterm_centre $driver] x y
        dict set taps [$net getName] [list $net [[clock_root $net] getName] $x $y \
            [pin_mid_arrival [iterm_pin $driver]] [llength [net_loads $net]]]
    }
    return $taps
}

# Late clock gates
# Behind some clock gates every register is late: the gate hangs at the end of
# a chain of the tree builder's delay buffers, and its own branch (the tree
# that the builder grew below the gate, three levels for 33 registers in the
# result FIFO) adds 0.6 to 0.8 ns. The first ECO round moved such gates up one
# level at a time, but only onto nets below the fanout limit, which left ten
# of the result FIFO's sixteen entry gates, 330 registers, up to 0.68 ns after
# the top's mean register and set the flat skew.
#
# Here each gate whose latest register arrives more than late_ns after the
# top's mean register gets a new driver: a buffer (master) on a clock net of
# the same root (the same clock, behind the same gate if any) whose arrival,
# plus the buffer's own delay and the wire's, brings the gate's registers
# nearest the top's mean without bringing its earliest register before the
# mean less early_ns. An SRAM whose clock pin arrives more than late_ns after
# the mean is moved the same way.
#
# The tap net's driver must lie within reach_um (Manhattan) of the moved
# pin, and the new buffer stands at its loads' clock pins, so the tap net
# gains at most reach_um of wire and the buffer drives at most twice that.
# The estimate before routing is the tap's arrival plus buffer_ns plus
# wire_ns times the square of the driver's distance in mm (distributed RC).
# Only nets above the pin in its own tree were taken once, with no bound and
# no wire term: the SRAMs of the row next to the die's lower edge took a net
# whose driver stood 1.7 mm away; a 16x buffer beside that driver put 0.88 ns
# of slew on an SRAM clock pin (limit 0.60 ns), and the same buffer placed at
# the SRAMs loaded the tap net with 1.44 mm of wire and made their pins about
# 0.5 ns later than the estimate without wire, the figure wire_ns is set from.
#
# Gates and SRAMs are taken latest first. An SRAM takes a buffer of its own;
# gates that choose the same net share buffers, up to limit each (Liberty's
# fanout limit), each buffer placed at the centre of their clock pins. A net
# is chosen only while its loads and the new buffers planned on it stay
# within the limit, and only if it brings the pin earlier than now. The
# procedure returns the nets whose pins changed.
proc regroup_late_gates {clock_name late_ns early_ns buffer_ns limit master_name reach_um wire_ns} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "clock_balance: no master $master_name"
    }
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {$reach_um * $dbu}]
    set mean [top_register_mean $clock_name]
    puts [format "clock_balance: top registers' mean clock arrival %.3f ns; gates regrouped whose latest register is after %.3f ns; taps within %.0f um, %.3f ns of wire at 1 mm" \
        $mean [expr {$mean + $late_ns}] $reach_um $wire_ns]

    # Late gates and SRAMs: {latest inst clk sinks_mean earliest}
    set late {}
    foreach inst [$block getInsts] {
        set cell [$inst getMaster]
        if {[is_clock_gate [$cell getName]]} {
            set clk [$inst findITerm CLK]
            set sinks [clock_sinks_behind [[$inst findITerm GCLK] getNet]]
        } elseif {[$cell isBlock] && [$cell getName] ne $::env(TILE_MASTER)} {
            set clk [$inst findITerm A_CLK]
            if {$clk eq "NULL" || [$clk getNet] eq "NULL"} {
                error "clock_balance: SRAM [$inst getName] has no clock on A_CLK"
            }
            set sinks [list $clk]
        } else {
            continue
        }
        if {$sinks eq "tile" || [llength $sinks] == 0} {
            continue
        }
        set arrivals [lmap sink $sinks {pin_mid_arrival [iterm_pin $sink]}]
        set sinks_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set earliest [tcl::mathfunc::min {*}$arrivals]
        set latest [tcl::mathfunc::max {*}$arrivals]
        if {$latest > $mean + $late_ns} {
            lappend late [list $latest $inst $clk $sinks_mean $earliest]
        }
    }
    # A late pin's own net may lose its driver below; it is no tap.
    set taps [clock_taps $block]
    foreach item $late {
        dict unset taps [[[lindex $item 2] getNet] getName]
    }

    # Choices: tap net name -> list of gates and SRAMs; planned: tap net
    # name -> {SRAMs gates} planned on it
    set choices {}
    set planned {}
    set clock_pins {}
    foreach item [lsort -real -decreasing -index 0 $late] {
        lassign $item latest inst clk sinks_mean earliest
        set is_sram [[$inst getMaster] isBlock]
        set clk_arrival [pin_mid_arrival [iterm_pin $clk]]
        # The gate's CLK pin arrival that would put its registers' mean on
        # the top's mean
        set wanted [expr {$clk_arrival - ($sinks_mean - $mean)}]
        set floor [expr {$clk_arrival - ($earliest - ($mean - $early_ns))}]
        set root [[clock_root [$clk getNet]] getName]
        lassign [iterm_centre $clk] pin_x pin_y
        set best ""
        set best_gap 1e9
        dict for {tap_name tap} $taps {
            lassign $tap net tap_root x y arrival loads
            if {$tap_root ne $root} {
                continue
            }
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$distance > $reach} {
                continue
            }
            set reached [expr {$arrival + $buffer_ns + $wire_ns * pow($distance / (1000.0 * $dbu), 2)}]
            if {$reached < $floor || $reached >= $clk_arrival} {
                continue
            }
            lassign [expr {[dict exists $planned $tap_name] ? [dict get $planned $tap_name] : {0 0}}] srams gates
            if {$is_sram} {
                incr srams
            } else {
                incr gates
            }
            if {$loads + $srams + ($gates + $limit - 1) / $limit > $limit} {
                continue
            }
            set gap [expr {abs($reached - $wanted)}]
            if {$gap < $best_gap} {
                set best $tap_name
                set best_gap $gap
                set best_arrival $reached
                set best_plan [list $srams $gates]
                set best_distance [expr {$distance / double($dbu)}]
            }
        }
        if {$best eq ""} {
            puts [format "clock_balance: %s (registers %.3f to %.3f ns, clock pin %.3f ns) has no net within reach to take" \
                [$inst getName] $earliest $latest $clk_arrival]
            continue
        }
        dict lappend choices $best $inst
        dict set planned $best $best_plan
        dict set clock_pins [$inst getName] $clk
        puts [format "clock_balance: %s registers %.3f to %.3f, mean %.3f ns; clock pin %.3f ns, wanted %.3f, tap %s (driver %.0f um away) gives about %.3f" \
            [$inst getName] $earliest $latest $sinks_mean $clk_arrival $wanted $best $best_distance $best_arrival]
    }

    set touched {}
    set created 0
    set moved 0
    set serial 0
    dict for {tap_name gates} $choices {
        set tap [lindex [dict get $taps $tap_name] 0]
        set srams [lmap gate $gates {expr {[[$gate getMaster] isBlock] ? $gate : [continue]}}]
        set others [lmap gate $gates {expr {[[$gate getMaster] isBlock] ? [continue] : $gate}}]
        # Each SRAM gets a buffer of its own. Gates are sorted along x, then
        # cut into groups of at most limit.
        set batches [lmap sram $srams {list $sram}]
        if {[llength $others]} {
            set sorted [lsort -command [list apply {{a b} {
                expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
            }}] $others]
            set gate_groups [expr {([llength $sorted] + $limit - 1) / $limit}]
            set size [expr {([llength $sorted] + $gate_groups - 1) / $gate_groups}]
            for {set first 0} {$first < [llength $sorted]} {incr first $size} {
                lappend batches [lrange $sorted $first [expr {$first + $size - 1}]]
            }
        }
        foreach group $batches {
            set name "clkgate_tap_$serial"
            incr serial
            set buffer [odb::dbInst_create $block $master $name]
            set out [odb::dbNet_create $block ${name}_net]
            $out setSigType CLOCK
            [$buffer findITerm A] connect $tap
            [$buffer findITerm X] connect $out
            set sum_x 0
            set sum_y 0
            foreach gate $group {
                set clk [dict get $clock_pins [$gate getName]]
                set old [$clk getNet]
                $clk disconnect
                $clk connect $out
                dict set touched [$old getName] 1
                lassign [iterm_centre $clk] x y
                incr sum_x $x
                incr sum_y $y
                incr moved
                # A buffer left without a load goes, with its net.
                set driver [$old getFirstOutput]
                if {[llength [net_loads $old]] == 0 && $driver ne "NULL" && $driver ne ""} {
                    set lone [$driver getInst]
                    if {[string match sg13g2_buf_* [[$lone getMaster] getName]]} {
                        set parent [[$lone findITerm A] getNet]
                        puts "clock_balance: [$lone getName] left without a load, removed"
                        [$lone findITerm A] disconnect
                        odb::dbInst_destroy $lone
                        dict unset touched [$old getName]
                        odb::dbNet_destroy $old
                        if {$parent ne "NULL"} {
                            dict set touched [$parent getName] 1
                        }
                    }
                }
            }
            $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
            $buffer setPlacementStatus PLACED
            dict set touched $tap_name 1
            dict set touched [$out getName] 1
            incr created
            puts "clock_balance: $name on $tap_name drives [llength $group] gates: [join [lmap g $group {$g getName}] {, }]"
        }
    }
    puts "clock_balance: $moved late clock gates moved behind $created new buffers"
    return [dict keys $touched]
}
