# ==============================================================================
# floorplan.tcl : acq_tile outline, pins and scan flops
# ==============================================================================

# Outline from the placed area
set placed_area  $::env(PLACED_CELL_AREA_UM2)
set utilization  $::env(CORE_UTILIZATION)
set aspect_ratio $::env(CORE_ASPECT_RATIO)
set margin_x     $::env(CORE_MARGIN_X_UM)
set margin_y     $::env(CORE_MARGIN_Y_UM)
set site_width   0.48
set row_height   3.78
set core_area    [expr {$placed_area / $utilization}]
set core_width   [expr {$site_width * ceil(sqrt($core_area / $aspect_ratio) / $site_width)}]
set core_height  [expr {$row_height * ceil($aspect_ratio * $core_width / $row_height)}]
set die_width    [expr {$core_width + 2 * $margin_x}]
set die_height   [expr {$core_height + 2 * $margin_y}]

source $::env(ACQ_ROOT)/flow/common/open.tcl
open_stage $::env(STAGE_DIR)/1_synth.odb

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set site  [[[ord::get_db] findMaster sg13g2_inv_1] getSite]
if {[$site getWidth] != round($site_width * $dbu) || [$site getHeight] != round($row_height * $dbu)} {
    error "outline: site [$site getName] is not $site_width x $row_height um"
}
puts [format "outline: core %.2f x %.2f um, die %.2f x %.2f um, for %.0f um2 at %.0f%%" \
    $core_width $core_height $die_width $die_height $placed_area [expr {100 * $utilization}]]

# Synthesis buffers and ties
# Ties are split first, because one tie cell can feed several buffers.
foreach cell_and_port [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
    lassign $cell_and_port tie_cell tie_port
    set tie_lib [get_name [get_property [lindex [get_lib_cell $tie_cell] 0] library]]
    repair_tie_fanout $tie_lib/$tie_cell/$tie_port
}
if {$::env(REMOVE_ABC_BUFFERS)} {
    remove_buffers
}

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
    -site $::env(PLACE_SITE)

source $::env(MAKE_TRACKS)
set_routing_layers \
    -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock  $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ==============================================================================
# Pins
# ==============================================================================
# Bits of one port in ascending order
proc port_bits {args} {
    set bits {}
    foreach port [get_ports {*}$args] {
        set name [get_full_name $port]
        regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> base index
        if {$index eq ""} {
            set index 0
        }
        lappend bits [list $base $index $name]
    }
    return [lsort -integer -index 1 [lsort -index 0 $bits]]
}

set side_layer  $::env(PIN_LAYER_SIDES)
set south_layer $::env(PIN_LAYER_SOUTH)
set pitch       $::env(PIN_PITCH_UM)

# Paired west and east ports, by interface and group
set pairs {}
foreach pair $::env(PIN_PAIRS) {
    lassign [split $pair :] west_prefix east_prefix
    foreach group $::env(PIN_GROUP_ORDER) {
        foreach bit [port_bits -quiet ${west_prefix}${group}*] {
            lassign $bit base index west_name
            if {$base ne "${west_prefix}${group}"} {
                continue
            }
            set east_name [string replace $west_name 0 [expr {[string length $west_prefix] - 1}] $east_prefix]
            if {[get_ports -quiet $east_name] eq ""} {
                error "pin plan: $west_name has no partner $east_name"
            }
            lappend pairs [list $west_name $east_name]
        }
    }
    set west_count [llength [get_ports ${west_prefix}*]]
    set paired [llength [lsearch -all -glob [join $pairs] ${west_prefix}*]]
    if {$paired != $west_count} {
        error "pin plan: $paired of $west_count ${west_prefix}* ports are in PIN_GROUP_ORDER"
    }
}

# Heights on the side layer's tracks
proc snap_to_track {y} {
    set track_pitch 0.42
    return [expr {$track_pitch * round($y / $track_pitch)}]
}

set centre  [expr {$margin_y + $core_height / 2.0}]
set first_y [snap_to_track [expr {$centre - $pitch * ([llength $pairs] - 1) / 2.0}]]
set last_y  [expr {$first_y + $pitch * ([llength $pairs] - 1)}]
set heights {}
set index 0
foreach pair $pairs {
    lappend heights [list [lindex $pair 0] [lindex $pair 1] [expr {$first_y + $index * $pitch}]]
    incr index
}

# Scan pairs at the centre of each chain's band, clear of the buses
lassign [split $::env(PIN_SCAN_PAIR) :] scan_west scan_east
set chains $::env(SCAN_CHAINS)
set band   [expr {$core_height / $chains}]
foreach bit [port_bits ${scan_west}*] {
    lassign $bit base chain west_name
    set east_name "${scan_east}\[$chain\]"
    set y [snap_to_track [expr {$margin_y + ($chain + 0.5) * $band}]]
    if {$y > $first_y - $pitch && $y <= $centre} {
        set y [expr {$first_y - $pitch}]
    } elseif {$y < $last_y + $pitch && $y > $centre} {
        set y [expr {$last_y + $pitch}]
    }
    lappend heights [list $west_name $east_name $y]
}

# Pins too close to each other
set sorted [lsort -real -index 2 $heights]
for {set i 1} {$i < [llength $sorted]} {incr i} {
    set gap [expr {[lindex $sorted $i 2] - [lindex $sorted [expr {$i - 1}] 2]}]
    if {$gap < $pitch - 0.001} {
        error "pin plan: [lindex $sorted $i 0] is [format %.2f $gap] um from its neighbour"
    }
}

# Pin shapes start at the die edge; locations are their centres
set pin_depth 0.84
set pin_width 0.20
set inset     [expr {$pin_depth / 2.0}]
foreach entry $heights {
    lassign $entry west_name east_name y
    place_pin -pin_name $west_name -layer $side_layer \
        -location [list $inset $y] -pin_size [list $pin_depth $pin_width]
    place_pin -pin_name $east_name -layer $side_layer \
        -location [list [expr {$die_width - $inset}] $y] -pin_size [list $pin_depth $pin_width]
}

# South edge, clock at the centre
set south_x [expr {0.48 * round($die_width / 2.0 / 0.48)}]
foreach name $::env(PINS_SOUTH) {
    place_pin -pin_name $name -layer $south_layer \
        -location [list $south_x $inset] -pin_size [list $pin_width $pin_depth]
    set south_x [expr {$south_x - $::env(PIN_SOUTH_SPACE_UM)}]
}

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "pin plan: no place for [join $unplaced]"
}

save_stage $::env(STAGE_DIR)/2_1_outline.odb

# ==============================================================================
# Scan flops
# ==============================================================================
# The swap runs before the power grid, because scan_replace crashes on IHP once
# the grid is built. Registers fed only through buffers from the reset input
# stay plain flops: they are left off the chains like a reset synchronizer.
source $::env(ACQ_ROOT)/flow/common/scan_chains.tcl

set reset_flops [registers_fed_from [get_ports $::env(SCAN_EXCLUDE_FROM)]]
puts "scan: [llength $reset_flops] registers behind $::env(SCAN_EXCLUDE_FROM) stay off the chains: [join $reset_flops]"
foreach name $reset_flops {
    set_dont_touch [get_cells $name]
}

set_dft_config -max_chains $::env(SCAN_CHAINS) -clock_mixing no_mix
scan_replace

foreach name $reset_flops {
    unset_dont_touch [get_cells $name]
}
report_scan_flops

save_stage $::env(STAGE_DIR)/2_floorplan.odb
