# ROUTER MARKERS
# laypnr's router counts the markers of a routed design without routing.
proc router_marker_count {report} {
    with_output_to_variable text {detailed_route -check_only -output_drc $report}
    if {![regexp {Number of violations = (\d+)} $text -> count]} {
        error "the router's checker printed no count"
    }
    return $count
}
