# ==============================================================================
# flat_timing.tcl : acq_top and its tiles timed flat, one corner
# ==============================================================================

set started [clock seconds]
proc elapsed {} {
    return "[expr {[clock seconds] - $::started}] s"
}

foreach name {FLAT_MODE FLAT_CORNER FLAT_LIBS FLAT_TOP FLAT_TOP_NETLIST FLAT_TOP_SPEF
              FLAT_TILE FLAT_TILE_NETLIST FLAT_TILE_SPEF FLAT_TILES FLAT_SDC FLAT_CLOCK
              FLAT_TOP_CLOCK FLAT_RESULTS FLAT_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "flat_timing: $name is not set"
    }
}
set mode      $::env(FLAT_MODE)
set corner    $::env(FLAT_CORNER)
set top       $::env(FLAT_TOP)
set tile      $::env(FLAT_TILE)
set tiles     $::env(FLAT_TILES)
set clock     $::env(FLAT_CLOCK)
set top_clock $::env(FLAT_TOP_CLOCK)
if {$top_clock ni {propagated ideal}} {
    error "flat_timing: FLAT_TOP_CLOCK is '$top_clock', not propagated or ideal"
}

file delete -force $::env(FLAT_RESULTS) $::env(FLAT_REPORT)

set inputs [list {*}$::env(FLAT_LIBS) $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF) \
    $::env(FLAT_TILE_NETLIST) $::env(FLAT_TILE_SPEF) $::env(FLAT_SDC)]
foreach file $inputs {
    if {![file readable $file] || [file size $file] == 0} {
        error "flat_timing: $file is missing or empty"
    }
}

# clk_core and clk_fabric are asynchronous and have no common period, which
# every path search would warn about.
suppress_msg 1010

# ==============================================================================
# Netlists
# ==============================================================================
# The tile netlist defines the tile module, so each tile instance of the top
# netlist is linked to its cells rather than to an abstract.
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
if {[llength [get_lib_cells -quiet */$tile]]} {
    error "flat_timing: a Liberty view of $tile is loaded, so its instances would stay abstract"
}
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $top

set tile_instances [get_cells -quiet -filter "ref_name == $tile" *]
if {[llength $tile_instances] != [llength $tiles]} {
    error "flat_timing: $top holds [llength $tile_instances] instances of $tile, where [llength $tiles] are named"
}
foreach name $tiles {
    set instance [get_cells -quiet $name]
    if {![llength $instance] || [get_property $instance ref_name] ne $tile} {
        error "flat_timing: $name is no instance of $tile"
    }
    if {![get_property $instance is_hierarchical]} {
        error "flat_timing: $name is not linked to the tile netlist"
    }
    set tile_cells($name) [llength [get_cells -quiet $name/*]]
    if {$tile_cells($name) == 0} {
        error "flat_timing: $name holds no cells"
    }
}
puts "flat_timing: linked $top with [join $tiles {, }] ([elapsed])"

# ==============================================================================
# Parasitics
# ==============================================================================
# The top's file is read first. A tile's file read under its instance path adds
# the tile side of each port net to the top's network of that net, whereas the
# top's file replaces whatever a net held before.
proc read_parasitics {tile_spef} {
    read_checked $::env(FLAT_TOP_SPEF)
    foreach name $::tiles {
        read_checked $tile_spef -path $name
    }
}

proc read_checked {spef args} {
    sta::redirect_string_begin
    read_spef {*}$args $spef
    set messages [sta::redirect_string_end]
    set warnings [regexp -all -line {^Warning} $messages]
    if {$warnings} {
        puts [join [lrange [split $messages "\n"] 0 19] "\n"]
        error "flat_timing: $warnings warnings while reading $spef $args"
    }
}
read_parasitics $::env(FLAT_TILE_SPEF)
puts "flat_timing: parasitics read ([elapsed])"

# The tile's port nets alone, for reading the parasitics again. A tile net read
# a second time under its instance path is added to what it holds, which would
# double every net inside the tiles.
proc write_port_nets {source target} {
    set handle [open $source]
    set text [read $handle]
    close $handle
    set next [string first "\n*D_NET " $text]
    if {$next < 0} {
        error "flat_timing: $source holds no net"
    }
    set output [open $target w]
    puts -nonewline $output [string range $text 0 $next]
    set kept 0
    while {$next >= 0} {
        set following [string first "\n*D_NET " $text [expr {$next + 1}]]
        set end [expr {$following < 0 ? [string length $text] - 1 : $following}]
        set block [string range $text [expr {$next + 1}] $end]
        if {[string first "\n*P " $block] >= 0} {
            puts -nonewline $output $block
            incr kept
        }
        set next $following
    }
    close $output
    return $kept
}
set port_spef $::env(FLAT_RESULTS).ports.spef
set port_nets [write_port_nets $::env(FLAT_TILE_SPEF) $port_spef]

# ==============================================================================
# Constraints
# ==============================================================================
# The port budgets count from the mean register arrival of the flat clock, so
# the tree counts as built. The top's parasitics and the tiles' port nets are
# read again afterwards, because the timer keeps each net's reduced model from
# the arrivals that the SDC asked for, which the SDC's later loads do not reach.
set ::env(SIGNOFF_MODE)   $mode
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE)   $corner
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
foreach defined [all_clocks] {
    set_propagated_clock $defined
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# A top without its own tree drives thousands of sinks from each clock port.
# The ideal view takes those nets as perfect trunks: each clock is defined
# again, in place, on the cells that its port net reaches, inside the tiles too,
# with no slew there, so that the tile crossings show what the tiles' own trees
# leave. The slew is assigned because the timer would otherwise keep the port
# net's own slew of several nanoseconds at those pins.
if {$top_clock eq "ideal"} {
    foreach defined [all_clocks] {
        set roots {}
        foreach source [get_property $defined sources] {
            set pending [get_pins -quiet -of_objects [get_nets [get_full_name $source]]]
            while {[llength $pending]} {
                set pin [lindex $pending 0]
                set pending [lrange $pending 1 end]
                if {[get_property $pin is_hierarchical]} {
                    lappend pending {*}[get_pins -quiet -of_objects [get_nets [get_full_name $pin]]]
                } elseif {[get_property $pin direction] eq "input"} {
                    lappend roots $pin
                }
            }
        }
        set name [get_name $defined]
        create_clock -name $name -period [sta::time_sta_ui [$defined period]] \
            -waveform [lmap edge [$defined waveform] {sta::time_sta_ui $edge}] $roots
        set_propagated_clock [get_clocks $name]
        set_assigned_transition 0.0 $roots
        puts "flat_timing: $name defined again on [llength $roots] pins of its port net"
    }
}

read_parasitics $port_spef
file delete $port_spef
puts "flat_timing: constraints read, mode $mode, $port_nets tile port nets read again ([elapsed])"

# Every driver with a load annotated
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
set partial 0
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        error "flat_timing: unannotated driver $name is no pin"
    }
    set net [$pin net]
    if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] > 1} {
        lappend unannotated $name
    }
}

# ==============================================================================
# Results
# ==============================================================================
file mkdir [file dirname $::env(FLAT_RESULTS)]
set results [open $::env(FLAT_RESULTS).part w]
proc record {args} {
    puts $::results [join $args " "]
}
proc ns {seconds} {
    return [format %.3f [sta::time_sta_ui $seconds]]
}

record session mode $mode corner $corner top_clock $top_clock
foreach {kind variable} {top_netlist FLAT_TOP_NETLIST top_spef FLAT_TOP_SPEF
                         tile_netlist FLAT_TILE_NETLIST tile_spef FLAT_TILE_SPEF sdc FLAT_SDC} {
    record input $kind [file normalize $::env($variable)]
}
foreach name $tiles {
    record tile $name $tile cells $tile_cells($name)
}
record annotation unannotated [llength $unannotated] partial $partial

# ==============================================================================
# Neighbour crossings
# ==============================================================================
# Paths are found through the tiles' port pins and sorted by the instance that
# launches and the one that captures them: a tile, the top's own logic (top) or
# a port of the top (port). Paths into a tile are taken from its inputs, and
# paths out of a tile from its outputs where the capture is outside the tiles.
proc owner {pin} {
    if {[$pin is_top_level_port]} {
        return port
    }
    set name [get_full_name $pin]
    foreach candidate $::tiles {
        if {[string match "$candidate/*" $name]} {
            return $candidate
        }
    }
    return top
}

proc port_groups {instance direction} {
    set groups {}
    foreach pin [get_pins $instance/*] {
        set name [get_property $pin lib_pin_name]
        if {[regexp "^(\[a-z\]+)_${direction}(_|\\\[|\$)" $name -> family]} {
            dict lappend groups $family $pin
        }
    }
    return $groups
}

set groups {}
foreach name $tiles {
    foreach direction {in out} {
        dict for {family pins} [port_groups $name $direction] {
            foreach check {max min} {
                foreach path [find_timing_paths -path_delay $check -through $pins \
                        -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
                    set start [get_property $path startpoint]
                    set end   [get_property $path endpoint]
                    set from  [owner $start]
                    set to    [owner $end]
                    if {$direction eq "out" && $to in $tiles} {
                        continue
                    }
                    set key [list $from $to $family [expr {$check eq "max" ? "setup" : "hold"}]]
                    set slack [get_property $path slack]
                    dict incr groups_count $key
                    if {![dict exists $groups $key] || $slack < [lindex [dict get $groups $key] 0]} {
                        dict set groups $key [list $slack $start $end $check]
                    }
                }
            }
        }
    }
}
dict for {key worst} $groups {
    lassign $key from to family check
    lassign $worst slack start end
    record group $from $to $family $check [dict get $groups_count $key] [format %.3f $slack] \
        [get_full_name $start] [get_full_name $end]
}
puts "flat_timing: [dict size $groups] crossing groups ([elapsed])"

# ==============================================================================
# Whole design
# ==============================================================================
# A path found is gone once the timer searches again, so its endpoint is
# named before the totals are asked for.
foreach {check side} {setup max hold min} {
    set worst_slack ""
    foreach path [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst_slack eq "" || $slack < $worst_slack} {
            set worst_slack $slack
            set worst_endpoint [get_full_name [get_property $path endpoint]]
        }
    }
    if {$worst_slack eq ""} {
        error "flat_timing: no $check path in the design"
    }
    record design $check [ns [sta::worst_slack_cmd $side]] [ns [sta::total_negative_slack_cmd $side]] \
        [sta::endpoint_violation_count $side] $worst_endpoint
}

# ==============================================================================
# Flat clock
# ==============================================================================
# Sinks are the clock pins of every register and macro on the clock, through
# the tiles; clock gates are no sinks. Insertion is the midpoint of the early
# and late arrival of the rising edge.
set sinks {}
set unclocked 0
set macros 0
set worst_late 0.0
foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set cell [[$pin instance] cell]
    if {[regexp {^sg13g2_s?lgcp} [$cell name]]} {
        continue
    }
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} {
        incr unclocked
        continue
    }
    if {![string match sg13g2_* [$cell name]]} {
        incr macros
    }
    set worst_late [expr {max($worst_late, $late)}]
    lappend sinks [list [expr {($late + $early) / 2.0}] [get_full_name $pin] [owner $pin]]
}
if {[llength $sinks]} {
    set sorted [lsort -real -index 0 $sinks]
    set levels {}
    set sum 0.0
    foreach sink $sorted {
        lassign $sink latency pin level
        set sum [expr {$sum + $latency}]
        dict lappend levels $level $latency
    }
    lassign [lindex $sorted 0] lowest earliest
    lassign [lindex $sorted end] highest latest
    record clock $clock sinks [llength $sorted] macros $macros unclocked $unclocked \
        min [format %.3f $lowest] mean [format %.3f [expr {$sum / [llength $sorted]}]] \
        max [format %.3f $highest] skew [format %.3f [expr {$highest - $lowest}]] \
        late [format %.3f $worst_late] earliest $earliest latest $latest
    foreach level [concat top $tiles] {
        if {![dict exists $levels $level]} {
            record level $level sinks 0
            continue
        }
        set values [dict get $levels $level]
        record level $level sinks [llength $values] \
            min [format %.3f [tcl::mathfunc::min {*}$values]] \
            mean [format %.3f [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]] \
            max [format %.3f [tcl::mathfunc::max {*}$values]]
    }
} else {
    record clock $clock sinks 0 macros 0 unclocked $unclocked
}
puts "flat_timing: clock $clock over [llength $sinks] sinks ([elapsed])"
record end [elapsed]
close $results
file rename -force $::env(FLAT_RESULTS).part $::env(FLAT_RESULTS)

# ==============================================================================
# Report
# ==============================================================================
sta::redirect_file_begin $::env(FLAT_REPORT)
puts "$top flat with [join $tiles {, }], mode $mode, corner $corner, top clock $top_clock"
puts "tile netlist [file normalize $::env(FLAT_TILE_NETLIST)]"
puts "tile parasitics [file normalize $::env(FLAT_TILE_SPEF)], read for every tile"
puts "top netlist [file normalize $::env(FLAT_TOP_NETLIST)]"
puts "top parasitics [file normalize $::env(FLAT_TOP_SPEF)]"
puts ""
puts [exec cat $::env(FLAT_RESULTS)]
puts ""
if {[llength $unannotated]} {
    puts "Drivers with loads and no parasitics"
    puts [join [lrange $unannotated 0 49] "\n"]
    puts ""
}
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
puts ""
puts "Ten worst setup endpoints"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 3
puts "Ten worst hold endpoints"
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 3
dict for {key worst} $groups {
    lassign $key from to family check
    lassign $worst slack start end side
    puts "Worst $check path, $family from $from to $to"
    set launch [expr {[$start is_top_level_port] ? "-from" : "-through"}]
    report_checks -path_delay $side $launch $start -to $end -format full_clock_expanded -digits 3
}
sta::redirect_file_end
puts "flat_timing: $::env(FLAT_RESULTS) and $::env(FLAT_REPORT) written ([elapsed])"
