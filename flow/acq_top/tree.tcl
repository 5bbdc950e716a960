# ==============================================================================
# tree.tcl : acq_top register tree and tile clock trunk
# ==============================================================================

source $::env(ACQ_ROOT)/flow/common/open.tcl
source $::env(ACQ_ROOT)/flow/acq_top/vias.tcl
set ::env(SIGNOFF_MODE) func
open_stage $::env(STAGE_DIR)/4_place.odb
use_lef_via_resistances
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

if {[llength $::env(CORNERS)] != 1} {
    error "tree: the trunk is balanced at one corner, not '$::env(CORNERS)'"
}

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# New buffer at x, y (um) on input_net, driving a new clock net
proc clock_buffer {name master_name input_net x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    set net  [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm X] connect $net
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    return $net
}

# Buffers along a path of points (um), at most step um apart, from input_net
proc clock_run {prefix master_name input_net points step} {
    set net   $input_net
    set count 0
    lassign [lindex $points 0] x0 y0
    foreach point [lrange $points 1 end] {
        lassign $point x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        set pieces [expr {max(1, int(ceil($length / $step)))}]
        for {set i 1} {$i <= $pieces} {incr i} {
            set x [expr {$x0 + ($x1 - $x0) * $i / double($pieces)}]
            set y [expr {$y0 + ($y1 - $y0) * $i / double($pieces)}]
            set net [clock_buffer ${prefix}_$count $master_name $net $x $y]
            incr count
        }
        lassign $point x0 y0
    }
    return $net
}

# Mean of early and late arrival at a clock pin, in ns
proc pin_latency {pin} {
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} {
        error "tree: [get_full_name $pin] has no clock arrival"
    }
    return [expr {($late + $early) / 2.0}]
}

# Mean latency of the top's own registers, macros left out
proc register_latency {clock_name} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set sum [expr {$sum + [pin_latency $pin]}]
        incr count
    }
    return [expr {$sum / $count}]
}

proc clock_timing {} {
    estimate_parasitics -placement
    set ::clock_tree_built 1
    read_sdc $::env(ACQ_SDC_FILE)
}

# ==============================================================================
# Floorplan landmarks
# ==============================================================================
set tiles [lsort -command {apply {{a b} {
    expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
}}} [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq $::env(TILE_MASTER) ? $inst : [continue]}
}]]
set field_east 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in [list $::env(SRAM_GRID) $::env(SRAM_SNAPSHOT)]} {
        set field_east [expr {max($field_east, [[$inst getBBox] xMax])}]
    }
}
set port_net  [[$block findBTerm $::env(CLOCK_PORT)] getNet]
set port_box  [[lindex [[$block findBTerm $::env(CLOCK_PORT)] getBPins] 0] getBBox]
set core      [$block getCoreArea]
set tile_box  [[lindex $tiles 0] getBBox]
set band_y    [um [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
set port_x    [um [$core xMin]]
set split_x   [um [expr {($field_east + [$tile_box xMin]) / 2}]]
set strip_y   [um [expr {([$core yMin] + [$tile_box yMin]) / 2}]]
puts [format "tree: centre band at y %.2f um, logic column centre at x %.2f um, strip at y %.2f um" \
    $band_y $split_x $strip_y]

# ==============================================================================
# Register tree
# ==============================================================================
# The tile clock pins leave the net while the tree is built, so that the
# builder balances the top's registers and SRAMs alone. The tiles are clocked
# from a trunk of their own, ahead of the registers by the tiles' internal
# latency.
set tile_pins {}
foreach tile $tiles {
    set iterm [$tile findITerm $::env(CLOCK_PORT)]
    if {[$iterm getNet] ne $port_net} {
        error "tree: [$tile getName] is not clocked from $::env(CLOCK_PORT)"
    }
    $iterm disconnect
    lappend tile_pins $iterm
}

repair_clock_inverters
clock_tree_synthesis \
    -sink_clustering_enable \
    -sink_clustering_size         $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers     $::env(CTS_BUF_DISTANCE) \
    -buf_list                     $::env(CTS_BUF_LIST) \
    -root_buf                     $::env(CTS_ROOT_BUF) \
    -repair_clock_nets

# Sinks far from their driver get local buffers (leaves.tcl) before the trunk
# is built, so that the branch delay below counts them.
source $::env(ACQ_ROOT)/flow/acq_top/leaves.tcl
split_far_sinks tree
detailed_placement
if {[move_gate_roots]} {
    detailed_placement
}

set tree_roots [lmap iterm [$port_net getITerms] {
    expr {[$iterm isInputSignal] ? $iterm : [continue]}
}]
puts "tree: the register tree has [llength $tree_roots] root pins"

# ==============================================================================
# Trunk
# ==============================================================================
# From the port along the centre band to the logic column, down the logic
# column into the service strip and east along it to an H-tree whose four
# ends are the tile clock pins, so every tile pin sees the same wire and load.
set step   $::env(TRUNK_STEP_UM)
set master $::env(TRUNK_BUF)
set split_net [clock_run clk_trunk_band $master $port_net \
    [list [list $port_x $band_y] [list $split_x $band_y]] $step]

set pin_x [lmap iterm $tile_pins {
    set box [$iterm getBBox]
    um [expr {([$box xMin] + [$box xMax]) / 2}]
}]
lassign $pin_x x0 x1 x2 x3
set htree_x  [expr {($x1 + $x2) / 2.0}]
set west_x  [expr {($x0 + $x1) / 2.0}]
set east_x  [expr {($x2 + $x3) / 2.0}]
set root_net [clock_run clk_trunk_strip $master $split_net \
    [list [list $split_x $band_y] [list $split_x $strip_y] [list $htree_x $strip_y]] $step]
set west_net [clock_run clk_trunk_west $master $root_net \
    [list [list $htree_x $strip_y] [list $west_x $strip_y]] [expr {($htree_x - $west_x) / 2.0}]]
set east_net [clock_run clk_trunk_east $master $root_net \
    [list [list $htree_x $strip_y] [list $east_x $strip_y]] [expr {($east_x - $htree_x) / 2.0}]]
foreach iterm $tile_pins net [list $west_net $west_net $east_net $east_net] {
    $iterm connect $net
}
puts [format "tree: tile pins at x %s um, H-tree root at %.2f um" [join $pin_x {, }] $htree_x]

# ==============================================================================
# Register branch delay
# ==============================================================================
# The register tree is delayed by a chain of buffers until the top's
# registers are clocked at the tile pins' latency plus the tiles' internal
# mean latency, read from the routed tile's timing report for this corner.
set handle [open $::env(TILE_TIMING_REPORT)]
set text [read $handle]
close $handle
if {![regexp {insertion delay min \S+ ns\s+mean (\S+) ns} $text -> tile_internal]} {
    error "tree: no insertion delay in $::env(TILE_TIMING_REPORT)"
}

# The chain stands at the port, ahead of every root pin that the builder
# connected there, so the tree keeps the geometry that it was balanced for.
set chain_master $::env(BRANCH_DELAY_BUF)
set chain_step   $::env(BRANCH_DELAY_STEP_UM)
set chain_cells  {}
proc set_chain {count} {
    global block port_net port_x band_y tree_roots chain_cells chain_master chain_step
    foreach inst $chain_cells {
        set output [[$inst findITerm X] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }
    set chain_cells {}
    set net $port_net
    for {set i 0} {$i < $count} {incr i} {
        set net [clock_buffer clk_branch_delay_$i $chain_master $net \
            [expr {$port_x + ($i + 1) * $chain_step}] [expr {$band_y + $chain_step}]]
        lappend chain_cells [$block findInst clk_branch_delay_$i]
    }
    foreach iterm $tree_roots {
        $iterm disconnect
        $iterm connect $net
    }
    detailed_placement
}

proc balance_figures {} {
    global tile_pins
    clock_timing
    set tile_values [lmap iterm $tile_pins {
        pin_latency [get_pins [get_name [sta::find_instance [[$iterm getInst] getName]]]/$::env(CLOCK_PORT)]
    }]
    set tile_mean [expr {[tcl::mathop::+ {*}$tile_values] / double([llength $tile_values])}]
    set tile_spread [expr {[tcl::mathfunc::max {*}$tile_values] - [tcl::mathfunc::min {*}$tile_values]}]
    return [list $tile_mean $tile_spread [register_latency $::env(CLOCK_PORT)] $tile_values]
}

# One probe stage gives the delay of a stage in place.
set_chain 0
lassign [balance_figures] tile_mean tile_spread register_mean
set target [expr {$tile_mean + $tile_internal}]
puts [format "tree: tile pins %.3f ns, registers %.3f ns, target %.3f ns (tile internal %.3f ns)" \
    $tile_mean $register_mean $target $tile_internal]
set_chain 1
lassign [balance_figures] tile_mean tile_spread probe_mean
set stage_delay [expr {$probe_mean - $register_mean}]
set needed [expr {max(0, int(round(($target - $register_mean) / $stage_delay)))}]
puts [format "tree: %.4f ns a chain stage, %d stages needed" $stage_delay $needed]
set_chain $needed

# The stages nearer the roots drive less, so the delay of a stage is measured
# again over the whole chain until no whole stage is left to add or remove.
set base_mean $register_mean
for {set round 0} {$round < 4} {incr round} {
    lassign [balance_figures] tile_mean tile_spread register_mean
    if {$needed > 0} {
        set stage_delay [expr {($register_mean - $base_mean) / $needed}]
    }
    set residual [expr {int(round(($target - $register_mean) / $stage_delay))}]
    if {$residual == 0 || $needed + $residual < 0} {
        break
    }
    set needed [expr {$needed + $residual}]
    puts [format "tree: %+d stages at %.4f ns a stage" $residual $stage_delay]
    set_chain $needed
}
set chain_length $needed

# ==============================================================================
# Result
# ==============================================================================
lassign [balance_figures] tile_mean tile_spread register_mean tile_values
puts [format "tree: %d chain stages; tile pins %s ns (spread %.3f ns), registers %.3f ns, target %.3f ns" \
    $chain_length [join [lmap value $tile_values {format %.3f $value}] {, }] $tile_spread \
    $register_mean $target]
report_clock_tree $::env(CLOCK_PORT)
report_clock_tree clk_fabric
report_clock_cells
check_placement -verbose
save_stage $::env(STAGE_DIR)/5_1_tree.odb
