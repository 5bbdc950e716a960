# ==============================================================================
# eco_route.tcl : the routing half of an ECO round on the routed top
# ==============================================================================
# Procedures for a round that changes cells or clock connections on a routed
# database whose global routes were opened with global_route
# -start_incremental and whose fill was taken out: only the new and resized
# cells are legalised, the nets whose pins changed lose their wires and are
# routed again, and the fill goes back. The first round (eco.tcl) keeps its
# own copy of these steps, which also routes the split clock drivers' nets.

# Open a routed stage for a round: the database with the technology LEF's via
# resistances, the routing layers and adjustments, its global routes (routed
# globally again if the database lost them), each corner's parasitics from
# the stage's own extraction (extract.tcl) and the SDC.
proc eco_open_routed {source_stage} {
    open_stage $::env(STAGE_DIR)/$source_stage.odb
    use_lef_via_resistances
    set_routing_layers \
        -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock  $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    if {![grt::have_routes]} {
        puts "eco_route: $source_stage.odb has no global routes; routing globally again"
        global_route -congestion_iterations 50 -verbose
    }
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(ECO_SPEF_DIR)/${source_stage}_$corner.spef
    }
    read_sdc $::env(ACQ_SDC_FILE)
}

proc eco_report_slacks {title} {
    puts $title
    report_worst_slack -max -digits 3
    report_tns -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -min -digits 3
    puts "setup violations [sta::endpoint_violation_count max]"
    puts "hold violations [sta::endpoint_violation_count min]"
}

# Instance name -> master of every cell, taken before the round's edits
proc eco_masters {} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [$inst getMaster]
    }
    return $masters
}

# Legalise the new and resized cells with every other cell locked where it
# stands, take the wires off their nets and off the named nets, and route
# globally; returns the number of changed cells.
proc eco_place_and_release {before net_names congestion_report} {
    set block [ord::get_db_block]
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

    set nets {}
    foreach name $net_names {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            dict set nets $name $net
        }
    }
    foreach inst $changed {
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
    puts [format "eco_route: %d cells inserted or resized, %d nets routed again" [llength $changed] [dict size $nets]]
    global_route -end_incremental -allow_congestion -congestion_report_file $congestion_report
    return [llength $changed]
}

# Fill, detailed route and antenna rounds; stops if a net stays unrouted.
proc eco_detailed_route {report_dir output_stage} {
    filler_placement $::env(TOP_FILL_CELLS)
    check_placement -verbose
    connect_supplies
    set route_args [list \
        -output_drc           $report_dir/${output_stage}_drc.rpt \
        -droute_end_iter      $::env(DROUTE_END_ITERATION) \
        -verbose 1]
    detailed_route {*}$route_args

    set round 0
    while {[check_antennas -report_file $report_dir/${output_stage}_antennas_$round.log] \
            && $round < $::env(ANTENNA_ROUTE_ROUNDS)} {
        incr round
        remove_fillers
        # Without -allow_congestion the antenna repair's own incremental
        # route marks the south edge's few congested guides and the detailed
        # router refuses them (DRT-0352 on an earlier build).
        repair_antennas -iterations 1 -ratio_margin $::env(ANTENNA_RATIO_MARGIN) \
            -allow_congestion
        detailed_placement
        filler_placement $::env(TOP_FILL_CELLS)
        check_placement -verbose
        connect_supplies
        detailed_route {*}$route_args
    }
    set violations [check_antennas -report_file $report_dir/${output_stage}_antennas.log]
    puts "eco_route: $round antenna rounds, [expr {$violations ? "violations remain" : "no violation"}]"
    if {![design_is_routed]} {
        error "eco_route: some nets are not routed"
    }
}
