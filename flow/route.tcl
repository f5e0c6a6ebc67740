source flow/corners.tcl
read_corners 5_global_route
set ::clock_tree_built 1
read_constraints
set_thread_count $route_threads
set block [ord::get_db_block]
set_placement_padding -masters $padded_cells -left 1 -right 1

# The router stops at its time limit with the markers that are left, and the stage then fails on them.
detailed_route -output_drc $report_dir/6_route_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 \
    -droute_time_limit $route_time_limit -verbose 1
set markers [drt::detailed_route_num_drvs]

# Long nets that the router's own cure leaves over the limit get diodes and a local reroute.
proc repair_routed_antennas {} {
    set antennas [check_antennas -report_file $::report_dir/6_route_antennas.rpt]
    for {set round 0} {$antennas > 0 && $round < $::antenna_rounds} {incr round} {
        repair_antennas $::antenna_diode -ratio_margin $::antenna_margin
        detailed_route -output_drc $::report_dir/6_route_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 \
            -droute_time_limit $::route_time_limit -verbose 1
        set antennas [check_antennas -report_file $::report_dir/6_route_antennas.rpt]
    }
    return $antennas
}
set antennas [repair_routed_antennas]
set markers [drt::detailed_route_num_drvs]

# timing on extracted wires at the slow corner's rules; each round routes and extracts again
repair_routed_timing -extract_args [list -ext_model_file $rc_rules_slow] -hold_margin $hold_margin \
    -route_args [list -bottom_routing_layer met1 -top_routing_layer met4 -droute_time_limit $route_time_limit]

# the timing rounds reroute the nets that they touch, which can break the rule again
set antennas [repair_routed_antennas]
set markers [drt::detailed_route_num_drvs]
global_connect
check_supplies

write_stage 6_route

set summary [open $report_dir/6_route_checks.rpt w]
puts $summary "router markers $markers"
puts $summary "antenna violations $antennas"
puts $summary "wiring faults [check_wiring]"
close $summary
if {$markers > 0} { fail "$markers router markers remain, see $report_dir/6_route_drc.rpt" }
if {$antennas > 0} { fail "$antennas antenna violations remain, see $report_dir/6_route_antennas.rpt" }
