# ==============================================================================
# floorplan.tcl : acq_top outline, macros, pins and scan flops
# ==============================================================================

source $::env(ACQ_ROOT)/flow/common/open.tcl
source $::env(ACQ_ROOT)/flow/common/scan_chains.tcl
source $::env(ACQ_ROOT)/flow/acq_top/cells.tcl
open_stage $::env(STAGE_DIR)/1_synth.odb

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set db    [ord::get_db]
set dbu   [$tech getDbUnitsPerMicron]

proc master_size {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} {
        error "outline: no master $name"
    }
    return [list [expr {double([$master getWidth]) / $::dbu}] \
                 [expr {double([$master getHeight]) / $::dbu}]]
}

proc snap_up {value grid} {
    return [expr {$grid * ceil($value / $grid - 1e-9)}]
}

proc snap_down {value grid} {
    return [expr {$grid * floor($value / $grid + 1e-9)}]
}

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Grid SRAMs by place: the grid port g_column[j].g_row[r] serves window
# 4 j + r, and the farthest column's rows A and D hold the last two windows.
set grid_places {}
foreach inst [instances_of $::env(SRAM_GRID)] {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {g_column\[(\d+)\]\.g_row\[(\d+)\]} $name -> column row]} {
        error "macros: [$inst getName] names no grid column and row"
    }
    lappend grid_places [list $inst $column $row]
}
set columns [expr {[tcl::mathfunc::max {*}[lmap place $grid_places {lindex $place 1}]] + 1}]

# ==============================================================================
# Outline
# ==============================================================================
# Width, west to east:
#   core margin                                    CORE_MARGIN_X_UM
#   SRAM field: the grid ports' columns of 784.48 um
#     macros with 60 um gaps                       3 x 784.48 + 2 x 60 = 2473.44
#     at three lanes a tile, 3317.92 at four
#   logic column                                   LOGIC_COLUMN_UM
#   tiles 0 to 3 at their abstract's width,
#     with three channels between them             4 x tile + 3 x TILE_CHANNEL_UM
#   channel east of tile 3 for its scan returns    EAST_CHANNEL_UM
#   core margin                                    CORE_MARGIN_X_UM
# Height: the die width over DIE_ASPECT_RATIO. The tile row needs the service
# strip, a tile and both margins; where the ratio gives less, the die grows in
# both directions to keep it, and the added width widens the logic column.
# The SRAM field takes the service strip, four rows of 191.34 um and three
# equal bands (channel S, centre band, channel N) from the rest.
# With a 654.24 x 1,304.10 um tile and three SRAM columns the contents sum to
# 5,439.36 um, whose 4.5:1 height of 1,208.75 um is short of the 1,357.02 um
# that the tile row needs (11.34 + 30.24 + 1,304.10 + 11.34, on the row grid),
# so the die is 6,107.04 x 1,357.02 um with a logic column of 917.76 um.
set site_width   0.48
set row_height   3.78
set margin_x     $::env(CORE_MARGIN_X_UM)
set margin_y     $::env(CORE_MARGIN_Y_UM)
set ratio        $::env(DIE_ASPECT_RATIO)
set gap          $::env(SRAM_COLUMN_GAP_UM)
set logic_width  $::env(LOGIC_COLUMN_UM)
set tile_channel $::env(TILE_CHANNEL_UM)
set east_channel $::env(EAST_CHANNEL_UM)
set strip        $::env(SERVICE_STRIP_UM)

lassign [master_size $::env(SRAM_GRID)]     sram_width sram_height
lassign [master_size $::env(SRAM_SNAPSHOT)] snap_width snap_height
lassign [master_size $::env(TILE_MASTER)]   tile_width tile_height

set field_width [expr {$columns * $sram_width + ($columns - 1) * $gap}]
set tile_row    [expr {4 * $tile_width + 3 * $tile_channel + $east_channel}]
set core_width  [snap_up [expr {$field_width + $logic_width + $tile_row}] $site_width]
set die_width   [expr {$core_width + 2 * $margin_x}]
set core_height [snap_up [expr {$die_width / $ratio - 2 * $margin_y}] $row_height]

set tile_stack  [snap_up [expr {$strip + $tile_height}] $row_height]
set field_stack [expr {$strip + 4 * $sram_height}]
if {$tile_stack > $core_height} {
    set summed_width $die_width
    set core_height  $tile_stack
    set core_width   [snap_up [expr {$ratio * ($core_height + 2 * $margin_y) - 2 * $margin_x}] $site_width]
    set die_width    [expr {$core_width + 2 * $margin_x}]
    set logic_width  [expr {$core_width - $field_width - $tile_row}]
    puts [format "outline: the tile row needs %.2f um of core height, so the die grows from %.2f um to %.2f um wide and the logic column to %.2f um" \
        $tile_stack $summed_width $die_width $logic_width]
}
set die_height [expr {$core_height + 2 * $margin_y}]

set bands   [expr {$core_height - $field_stack}]
set channel [snap_down [expr {$bands / 3.0}] $row_height]
set centre  [expr {$bands - 2 * $channel}]
if {$channel < $gap} {
    error [format "outline: channels S and N of %.2f um are narrower than the column gaps" $channel]
}
puts [format "outline: die %.2f x %.2f um (%.3f:1), core %.2f x %.2f um" \
    $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height]
puts [format "outline: tile %.2f x %.2f um, logic column %.2f um, channels S and N %.2f um, centre band %.2f um" \
    $tile_width $tile_height $logic_width $channel $centre]

# Synthesis buffers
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
# Macros
# ==============================================================================
proc place_block {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "macro %-60s %-4s %9.2f %9.2f %9.2f %9.2f" [$inst getName] $orient \
        [expr {double([$box xMin]) / $::dbu}] [expr {double([$box yMin]) / $::dbu}] \
        [expr {double([$box xMax]) / $::dbu}] [expr {double([$box yMax]) / $::dbu}]]
}

set core_x0 $margin_x
set core_y0 $margin_y
set core_y1 [expr {$margin_y + $core_height}]

# Rows from the south: A (MX) and B (R0) face channel S, C (MX) and D (R0)
# face channel N, with the centre band between B and C.
set row_y [list \
    [expr {$core_y0 + $strip}] \
    [expr {$core_y0 + $strip + $sram_height + $channel}] \
    [expr {$core_y0 + $strip + 2 * $sram_height + $channel + $centre}] \
    [expr {$core_y1 - $sram_height}]]
set row_orient {MX R0 MX R0}

# Column j counts from the logic column, so column 0 is the eastmost.
set field_x1 [expr {$core_x0 + $field_width}]
proc column_x {column} {
    return [expr {$::field_x1 - ($column + 1) * $::sram_width - $column * $::gap}]
}

foreach place $grid_places {
    lassign $place inst column row
    place_block $inst [column_x $column] [lindex $row_y $row] [lindex $row_orient $row]
}

# Snapshot SRAMs in the farthest column's rows B and C, pins to the centre band
set snapshots [instances_of $::env(SRAM_SNAPSHOT)]
if {[llength $snapshots] != 2} {
    error "macros: [llength $snapshots] snapshot SRAMs, where the field holds 2"
}
set far_x [column_x [expr {$columns - 1}]]
place_block [lindex $snapshots 0] $far_x \
    [expr {[lindex $row_y 1] + $sram_height - $snap_height}] MX
place_block [lindex $snapshots 1] $far_x [lindex $row_y 2] R0

# Tiles in a row, tile 0 against the logic column
set tile_x0 [expr {$field_x1 + $logic_width}]
set tile_y  [expr {$core_y0 + $strip}]
set tiles   {}
foreach inst [instances_of $::env(TILE_MASTER)] {
    if {![regexp {u_tile(\d+)$} [$inst getName] -> index]} {
        error "macros: [$inst getName] is no tile instance"
    }
    place_block $inst [expr {$tile_x0 + $index * ($tile_width + $tile_channel)}] $tile_y R0
    lappend tiles $inst
}
puts "macros: [llength $grid_places] grid SRAMs in $columns columns, [llength $snapshots] snapshot SRAMs, [llength $tiles] tiles"

# ==============================================================================
# Rows and blockages
# ==============================================================================
proc block_region {x1 y1 x2 y2} {
    odb::dbBlockage_create [ord::get_db_block] \
        [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}] \
        [expr {round($x2 * $::dbu)}] [expr {round($y2 * $::dbu)}]
}

# Column gaps beside the macros stay free of cells, so that the routes between
# channel S, the centre band and channel N pass them; the bands cross freely.
set blockages 0
for {set column 0} {$column < $columns - 1} {incr column} {
    set x1 [expr {[column_x [expr {$column + 1}]] + $sram_width}]
    set x2 [column_x $column]
    foreach y $row_y {
        block_region $x1 $y $x2 [expr {$y + $sram_height}]
        incr blockages
    }
}

# Channels between the tiles carry the neighbour crossings alone
for {set index 0} {$index < 3} {incr index} {
    set x1 [expr {$tile_x0 + ($index + 1) * $tile_width + $index * $tile_channel}]
    block_region $x1 $tile_y [expr {$x1 + $tile_channel}] [expr {$tile_y + $tile_height}]
    incr blockages
}
puts "blockages: $blockages placement blockages"

set halo $::env(SRAM_HALO_UM)
cut_rows -halo_width_x $halo -halo_width_y $halo

# Rows wholly inside a blockage go, so that no rail stands where no cell may
set removed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {[$box xMin] >= [$area xMin] && [$box xMax] <= [$area xMax] &&
            [$box yMin] >= [$area yMin] && [$box yMax] <= [$area yMax]} {
            odb::dbRow_destroy $row
            incr removed
            break
        }
    }
}
puts "rows: $removed row segments inside blockages removed"

# ==============================================================================
# Pins
# ==============================================================================
# Bits of the ports that match each pattern, patterns in order, bits ascending
proc ports_in_order {patterns} {
    set names {}
    foreach pattern $patterns {
        set bits {}
        foreach port [get_ports $pattern] {
            set name [get_full_name $port]
            regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> base index
            lappend bits [list $base [expr {$index eq "" ? 0 : $index}] $name]
        }
        foreach bit [lsort -integer -index 1 [lsort -index 0 $bits]] {
            if {[lindex $bit 2] ni $names} {
                lappend names [lindex $bit 2]
            }
        }
    }
    return $names
}

# Pin shapes start at the die edge; locations are their centres
set pin_depth 0.84
set pin_width 0.20
set inset     [expr {$pin_depth / 2.0}]

# West edge, centred in the centre band
set west   [ports_in_order $::env(PINS_WEST)]
set pitch  $::env(PIN_PITCH_WEST_UM)
set middle [expr {[lindex $row_y 1] + $sram_height + $centre / 2.0}]
set y      [expr {0.42 * round(($middle - $pitch * ([llength $west] - 1) / 2.0) / 0.42)}]
foreach name $west {
    place_pin -pin_name $name -layer $::env(PIN_LAYER_WEST) \
        -location [list $inset $y] -pin_size [list $pin_depth $pin_width]
    set y [expr {$y + $pitch}]
}

# South edge from the west end
set south [ports_in_order $::env(PINS_SOUTH)]
set x     $::env(PIN_SOUTH_START_UM)
foreach name $south {
    place_pin -pin_name $name -layer $::env(PIN_LAYER_SOUTH) \
        -location [list $x $inset] -pin_size [list $pin_width $pin_depth]
    set x [expr {$x + $::env(PIN_PITCH_SOUTH_UM)}]
}
puts [format "pins: %d west, %d south up to x = %.2f um" [llength $west] [llength $south] \
    [expr {$x - $::env(PIN_PITCH_SOUTH_UM)}]]

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "pins: no place for [join $unplaced]"
}

save_stage $::env(STAGE_DIR)/2_1_outline.odb

# ==============================================================================
# Scan flops
# ==============================================================================
# The swap runs before the power grid, because scan_replace crashes on IHP once
# the grid is built. Reset synchronizers and synchronizers stay plain flops, so
# they are kept from the swap.
set kept_plain {}
foreach inst [$block getInsts] {
    if {![is_register_master [$inst getMaster]]} {
        continue
    }
    foreach name $::env(SCAN_EXCLUDE_BLOCKS) {
        if {[regexp "(^|\[./\])[string map {. \\.} $name](\[./\]|$)" [$inst getName]]} {
            lappend kept_plain $inst
            break
        }
    }
}
puts "scan: [llength $kept_plain] reset and synchronizer flops stay off the chains"
foreach inst $kept_plain {
    $inst setDoNotTouch 1
}

set_dft_config -clock_mixing no_mix
scan_replace

foreach inst $kept_plain {
    $inst setDoNotTouch 0
}
report_scan_flops

file mkdir $::env(STAGE_DIR)/reports
write_cell_report $::env(STAGE_DIR)/reports/2_floorplan_cells.rpt
save_stage $::env(STAGE_DIR)/2_floorplan.odb
