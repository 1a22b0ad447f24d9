# Routability of the placed design, for the routing stage's overflow gate. The place and route tool
# routes a copy without timing and says whether detailed routing will find tracks for every edge.
proc design_routes {report} {
    return [check_routability -allow_congestion -congestion_iterations 100 -report_file $report]
}
