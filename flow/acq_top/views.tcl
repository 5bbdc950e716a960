# ==============================================================================
# views.tcl : acq_tile abstract and timing view of one corner
# ==============================================================================

source $::env(ACQ_ROOT)/flow/common/open.tcl

set corner   $::env(CORNERS)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir
if {[llength $corner] != 1} {
    error "views: one corner a session, not '$corner'"
}

# Constraints without drivers
# write_timing_model counts an input's driving cell into every arc, the clock
# port's too, so the view is timed from the tile's constraints less their
# set_driving_cell commands.
set handle [open $::env(ACQ_SDC_FILE)]
set lines  [split [read $handle] "\n"]
close $handle
set kept {}
foreach line $lines {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
        if {[string index [string trimright $line] end] eq "\\"} {
            error "views: a set_driving_cell command continues over lines"
        }
        continue
    }
    lappend kept $line
}
set sdc_file $view_dir/acq_tile_$corner.sdc
set handle [open $sdc_file w]
puts $handle [join $kept "\n"]
close $handle
set ::env(ACQ_SDC_FILE) $sdc_file

open_stage $::env(VIEW_SOURCE)
set block [ord::get_db_block]
puts "views: [file tail $::env(VIEW_SOURCE)], corner $corner"

# Parasitics
# A routed tile is extracted, since placement estimates read its clock tree
# about 0.5 ns short and the top balances its registers to that latency. The
# timer sees an extraction only through a SPEF.
set placed 1
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        set placed 0
        break
    }
}
set routed [expr {[llength [lmap net [$block getNets] {
    expr {[$net getWire] ne "NULL" ? $net : [continue]}
}]] > 0}]
if {$routed} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $view_dir/acq_tile_$corner.spef
    read_spef $view_dir/acq_tile_$corner.spef
    read_sdc $::env(ACQ_SDC_FILE)
    puts "views: parasitics extracted from the routed wires"
} elseif {$placed} {
    estimate_parasitics -placement
    puts "views: parasitics estimated from placement"
} else {
    puts "views: cells unplaced, so nets have no parasitics"
}

# ==============================================================================
# Timing view
# ==============================================================================
# The model leaves out the source latency, which the top's tree supplies.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name acq_tile_$corner -cell_name acq_tile \
    $view_dir/acq_tile_$corner.lib
puts "views: written $view_dir/acq_tile_$corner.lib"

# ==============================================================================
# Abstract
# ==============================================================================
if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF) ne ""} {
    # Blocked layers
    # The tile's grid vias pass Metal2 to Metal5, so the top routes nothing
    # across it below TopMetal1, whatever the stage has drawn yet.
    set tech     [ord::get_db_tech]
    set die      [$block getDieArea]
    set blocked  {Metal1 Metal2 Metal3 Metal4 Metal5}
    foreach name $blocked {
        odb::dbObstruction_create $block [$tech findLayer $name] \
            [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    }
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)

    # Abstract check
    set dbu    [$tech getDbUnitsPerMicron]
    set width  [expr {double([$die dx]) / $dbu}]
    set height [expr {double([$die dy]) / $dbu}]
    set handle [open $::env(VIEW_LEF)]
    set text   [read $handle]
    close $handle
    if {![regexp {\n  OBS\n(.*?)\n  END\n} $text -> obstructions]} {
        error "views: the abstract has no obstructions"
    }
    foreach name $blocked {
        set found 0
        foreach {-> x1 y1 x2 y2} [regexp -all -inline \
                "LAYER $name ;\\s+RECT\\s+(\\S+) (\\S+) (\\S+) (\\S+) ;" $obstructions] {
            if {$x1 == 0 && $y1 == 0 && abs($x2 - $width) < 0.001 && abs($y2 - $height) < 0.001} {
                set found 1
            }
        }
        if {!$found} {
            error "views: $name is not blocked over the whole tile"
        }
    }
    foreach net {VDD VSS} {
        if {![regexp "\n  PIN $net\n(.*?)\n  END $net\n" $text -> pin]} {
            error "views: the abstract has no $net pin; the source database has no grid"
        }
        if {![regexp {LAYER TopMetal1 ;} $pin]} {
            error "views: $net has no TopMetal1 shape"
        }
    }
    puts [format "views: written %s, %.2f x %.2f um, Metal1 to Metal5 blocked" \
        $::env(VIEW_LEF) $width $height]
}
