source flow/corners.tcl
read_corners 6_route
set ::clock_tree_built 1
read_constraints
set_thread_count $route_threads
set block [ord::get_db_block]
set_placement_padding -masters $eco_padded_cells -left 1 -right 1

# parasitics extracted from the routed wires, max rules at the slow corner and min rules at the fast one
proc extract_corners {} {
    foreach {corner rules} [list $::slow_corner $::rc_rules_slow $::fast_corner $::rc_rules_fast] {
        extract_parasitics -ext_model_file $rules
        write_spef $::db_dir/7_eco_$corner.spef
    }
    foreach corner [list $::slow_corner $::fast_corner] {
        read_spef -corner $corner $::db_dir/7_eco_$corner.spef
    }
}

# violations left by routing: setup at ss, hold at ff, slew and capacitance at every corner
proc violations {} {
    # scan_en is free here, since sign-off measures its tree's slew in func mode too
    unset_case_analysis [get_ports scan_en]
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
    set_case_analysis 0 [get_ports scan_en]
    set electrical [regexp -all -line {\(VIOLATED\)} $text]
    set setup [expr {min(0.0, [sta::worst_slack_scene [sta::find_scene $::slow_corner] max] * 1e9)}]
    set hold [expr {min(0.0, [sta::worst_slack_scene [sta::find_scene $::fast_corner] min] * 1e9)}]
    set sram_feeds [llength [slow_sram_pin_feeds]]
    list $setup $hold $electrical $sram_feeds [llength [slow_clock_pins]]
}

# each net's pins and their cells' places, to find the nets that the repairs change
proc net_signatures {} {
    set signatures {}
    foreach net [$::block getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [list [$iterm getName] {*}[[$iterm getInst] getLocation] [[[$iterm getInst] getMaster] getName]]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

extract_corners
set before [violations]
puts [format "eco before: setup %.3f ns, hold %.3f ns, %d slew or capacitance violations, %d slow sram pin feeds, %d slow clock pins" {*}$before]

set changed 0
set markers 0
if {[lindex $before 0] < 0 || [lindex $before 1] < 0 || [lindex $before 2] > 0 || [lindex $before 3] > 0 || [lindex $before 4] > 0} {
    set old [net_signatures]

    # repairs on the extracted parasitics
    # Holding the other cells LOCKED left new buffers no legal site, so legalisation may move neighbours,
    # whose nets are then routed again with the rest.
    global_route -start_incremental
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin $data_slew_margin
    set_case_analysis 0 [get_ports scan_en]
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_timing -hold -hold_margin $eco_hold_margin
    puts "clock nets: [sharpen_clock_nets] drivers taken one size up for the clock-path slew limit"
    puts [format "sram pin feeds: %d drivers taken to drive 8, %d buffered, %d still over %.2f ns" \
        {*}[sharpen_sram_pin_feeds none] $sram_feed_slew]
    puts "unloaded buffers and inverters: [remove_unloaded_buffers] removed"
    detailed_placement
    check_placement

    # new, removed and moved pins lose their wires, and the router joins them again
    set new [net_signatures]
    dict for {name pins} $new {
        if {[dict exists $old $name] && [dict get $old $name] eq $pins} continue
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        incr changed
    }
    global_route -end_incremental
    detailed_route -output_drc $report_dir/7_eco_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 \
        -droute_time_limit $route_time_limit -verbose 1
    set antennas [check_antennas -report_file $report_dir/7_eco_antennas.rpt]
    for {set round 0} {$antennas > 0 && $round < $antenna_rounds} {incr round} {
        repair_antennas $antenna_diode -ratio_margin $antenna_margin
        detailed_route -output_drc $report_dir/7_eco_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 \
            -droute_time_limit $route_time_limit -verbose 1
        set antennas [check_antennas -report_file $report_dir/7_eco_antennas.rpt]
    }
    set markers [drt::detailed_route_num_drvs]
    global_connect
    check_supplies
    extract_corners
}
set antennas [check_antennas -report_file $report_dir/7_eco_antennas.rpt]
set after [violations]

write_stage 7_eco

set summary [open $report_dir/7_eco.rpt w]
puts $summary [format "before: setup %.3f ns, hold %.3f ns, %d slew or capacitance violations, %d slow sram pin feeds, %d slow clock pins" {*}$before]
puts $summary [format "after:  setup %.3f ns, hold %.3f ns, %d slew or capacitance violations, %d slow sram pin feeds, %d slow clock pins" {*}$after]
puts $summary "nets rerouted $changed\nrouter markers $markers\nantenna violations $antennas"
close $summary
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -violators -digits 3 > $report_dir/7_eco_electrical.rpt
if {$markers > 0} { fail "$markers router markers after the eco, see $report_dir/7_eco_drc.rpt" }
if {$antennas > 0} { fail "$antennas antenna violations after the eco" }
