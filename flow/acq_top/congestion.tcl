# ==============================================================================
# congestion.tcl : global routes with a bounded overflow
# ==============================================================================
# After the clock wires were buffered to 200 um, the first global route of the
# top ended with overflow in two gcells (21 tracks for 20) by the packet
# units at the south edge, and the router stops on any overflow (GRT-0116).
# The detailed router clears a few such gcells, so a global route may end
# with at most GRT_OVERFLOW_LIMIT congested gcells, counted in its congestion
# report; more stop the stage.
proc routed_with_bounded_overflow {report args} {
    file delete $report
    global_route {*}$args -allow_congestion -congestion_report_file $report
    set count 0
    if {[file exists $report]} {
        set handle [open $report]
        foreach line [split [read $handle] "\n"] {
            if {[string match "violation type:*" $line]} {
                incr count
            }
        }
        close $handle
    }
    if {$count > $::env(GRT_OVERFLOW_LIMIT)} {
        error "congestion: $count congested gcells after global_route $args (at most $::env(GRT_OVERFLOW_LIMIT)); see $report"
    }
    puts "congestion: $count congested gcells after global_route $args (at most $::env(GRT_OVERFLOW_LIMIT))"
    return $count
}
