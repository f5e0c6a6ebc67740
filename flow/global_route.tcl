source flow/corners.tcl
read_corners 4_cts
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set_placement_padding -masters $padded_cells -left 1 -right 1

set_routing_layers -signal $routing_layers -clock [join $clock_layers -]
foreach {layer adjustment} $global_route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The router writes its congestion report only where some gcell edge is over capacity, and leaves an
# older one in place otherwise, so the report is removed first and its absence means no overflow.
# A route with overflow is kept for its report and pictures, and the stage then fails, so that detailed
# routing never starts on it.
proc overflow_edges {} {
    if {![file exists $::report_dir/5_global_route_congestion.rpt]} { return 0 }
    set file [open $::report_dir/5_global_route_congestion.rpt]
    set count [regexp -all {violation type:} [read $file]]
    close $file
    return $count
}
puts "clock nets given the spacing rule: [llength [rule_clock_nets]]"
file delete -force $report_dir/5_global_route_congestion.rpt
global_route -allow_congestion -congestion_iterations 100 -congestion_report_file $report_dir/5_global_route_congestion.rpt -verbose
if {[overflow_edges]} {
    write_db $db_dir/5_global_route_congested.odb
    write_def $db_dir/5_global_route_congested.def
    fail "global route ends with overflow on [overflow_edges] gcell edges, see $report_dir/5_global_route_congestion.rpt"
}

# antennas on the global routes, then the trees and timing on their parasitics
# Branches that cross the grid row through its channels come out late on their routes, so the trees are
# evened out again before the data paths are repaired.
repair_antennas $antenna_diode -ratio_margin $antenna_margin
estimate_parasitics -global_routing
repair_clock_tree -max_skew $clock_max_skew
puts [format "clock gates: %d taken to the largest size, %d inverters behind them taken down" {*}[size_clock_gates]]
puts "sram clock leaves: [strengthen_macro_clock_leaves] taken from drive 1 to 2"
estimate_parasitics -global_routing
# the tree repair tunes each clock alone, so cfg_clk is matched to core_clk again
puts [format "cfg_clk: %d delay cells, mean insertion %.3f ns against core_clk's %.3f ns at %s" \
    {*}[match_cfg_insertion -global_routing] $slow_corner]
# hold margin on the step link and AXI input paths alone, for the repairs of this stage
set_input_delay {*}[at_mean_arrival core_clk] -min [expr {-$input_hold_margin}] [get_ports {step_valid step_data[*]}]
set_input_delay {*}[at_mean_arrival cfg_clk] -min [expr {-$input_hold_margin}] $axi_inputs
# scan_en is held by case analysis in func mode, and its tree would otherwise be left over the slew limit
repair_design -case_ports -slew_margin $data_slew_margin -cap_margin $data_cap_margin -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
estimate_parasitics -global_routing
puts [format "sram pin feeds: %d drivers taken to drive 8, %d buffered, %d still over %.2f ns" {*}[sharpen_sram_pin_feeds -global_routing] $sram_feed_slew]
puts [format "clock nets: %d drivers resized, %d copied, %d nets left to cells marked do-not-touch" {*}[repair_clock_nets -global_routing $clock_route_aim]]
puts "unloaded buffers and inverters: [remove_unloaded_buffers] removed"
puts "clock gates given a nearer scan_en leaf: [reattach_scan_enables]"

# The repairs move and add cells, so the whole design is routed again on the legal placement; an
# incremental route of the changed nets left a few gcell edges over capacity.
legalise
puts "clock nets given the spacing rule after the repairs: [llength [rule_clock_nets]]"
file delete -force $report_dir/5_global_route_congestion.rpt
global_route -allow_congestion -congestion_iterations 100 -congestion_report_file $report_dir/5_global_route_congestion.rpt
if {[overflow_edges]} { fail "the second global route ends with overflow on [overflow_edges] gcell edges" }

# The first repair's diodes stand on routes that are gone now, so the new routes are repaired again.
repair_antennas $antenna_diode -ratio_margin $antenna_margin
puts "unloaded buffers and inverters after antenna repair: [remove_unloaded_buffers] removed"
legalise
check_placement
global_connect
check_supplies
estimate_parasitics -global_routing

# sizing only, on the final routes; the few cells that it widens move a little, which the router follows
repair_timing -setup -setup_margin $setup_margin -sequence size
legalise

# clock nets on the final routes
# The second route leaves other clock nets over the aim than the first, so each round mends them on
# the routes' estimate, legalises and routes again the nets that it changed.
for {set round 1} {$round <= $clock_route_rounds} {incr round} {
    estimate_parasitics -global_routing
    set slow [llength [slow_clock_pins $clock_route_aim]]
    if {!$slow} break
    global_route -start_incremental
    set repaired [repair_clock_nets none $clock_route_aim]
    legalise
    rule_clock_nets
    global_route -end_incremental
    puts [format "clock route round %d: %d pins over the aim, %d drivers resized, %d copied or repeated, %d nets left" \
        $round $slow {*}$repaired]
}
check_placement
estimate_parasitics -global_routing
puts "clock pins over $clock_route_aim ns at $slow_corner: [llength [slow_clock_pins $clock_route_aim]]"
puts "clock pins over [expr {$clock_slew_limit * (1.0 - $slew_margin / 100.0)}] ns at $slow_corner: [llength [slow_clock_pins]]"

write_stage 5_global_route

stage_report 5_global_route
check_antennas -report_file $report_dir/5_global_route_antennas.rpt
report_checks -path_delay max -scenes $slow_corner -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $report_dir/5_global_route_setup.rpt
report_checks -path_delay min -scenes $fast_corner -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $report_dir/5_global_route_hold.rpt
