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
# router renews at the end of every route, incremental ones included. (The
# count used to read the congestion report file: after an incremental route
# that the router said had ended with congestion (GRT-0115) the file named
# for it did not exist, and the count read 0.) A route that leaves no such
# marker category stops the stage, since its congestion cannot be counted.
proc routed_with_bounded_overflow {report args} {
    file delete $report
    global_route {*}$args -allow_congestion -congestion_report_file $report
    set category [[ord::get_db_block] findMarkerCategory "Global route"]
    if {$category eq "NULL"} {
        error "congestion: global_route $args left no 'Global route' markers, so its congested gcells cannot be counted"
    }
    set count [$category getMarkerCount]
    if {$count > $::env(GRT_OVERFLOW_LIMIT)} {
        error "congestion: $count congested gcells after global_route $args (at most $::env(GRT_OVERFLOW_LIMIT)); see $report"
    }
    puts "congestion: $count congested gcells after global_route $args (at most $::env(GRT_OVERFLOW_LIMIT))"
    return $count
}
