# ==============================================================================
# congestion.tcl : global routes with a bounded overflow
# ==============================================================================
# After the clock wires were buffered to 200 um, the first global route of the
# top ended with overflow in two gcells (21 tracks for 20) by the packet
# units at the south edge, and the router stops on any overflow (GRT-0116).
# The detailed router clears a few such gcells, so a global route may end
# with at most GRT_OVERFLOW_LIMIT congested gcells; more stop the stage.
#
# The gcells are counted in the database's "Global route" markers, which the
# router writes at the end of a route that leaves congestion, incremental
# ones included; a route without congestion writes none (on the stored-metric
# build's first route: total overflow 0 and no such markers). Any earlier
# markers are removed before each route, so that the count is this route's.
# (The count used to read the congestion report file: after an incremental
# route that the router said had ended with congestion (GRT-0115) the file
# named for it did not exist, and the count read 0.)
proc routed_with_bounded_overflow {report args} {
    file delete $report
    set block [ord::get_db_block]
    set category [$block findMarkerCategory "Global route"]
    if {$category ne "NULL"} {
        odb::dbMarkerCategory_destroy $category
    }
    global_route {*}$args -allow_congestion -congestion_report_file $report
    set category [$block findMarkerCategory "Global route"]
    set count [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
    if {$count > $::env(GRT_OVERFLOW_LIMIT)} {
        error "congestion: $count congested gcells after global_route $args (at most $::env(GRT_OVERFLOW_LIMIT)); see $report"
    }
    puts "congestion: $count congested gcells after global_route $args (at most $::env(GRT_OVERFLOW_LIMIT))"
    return $count
}
