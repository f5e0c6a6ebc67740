source flow/corners.tcl
read_corners 6_route
set ::clock_tree_built 1
read_constraints
set_thread_count $route_threads
set block [ord::get_db_block]
set hold_fixed 1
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

# violations left by routing: setup at ss (short of the margin), hold at ff, slew and capacitance at every corner
# Data slew is counted against the repair's aim, 20% under the SDC's limit, since sign-off's extraction
# read up to 1.02 ns on nets that this stage's own had under 1.0 ns (run 016).
proc violations {} {
    # scan_en and test_mode are free here, since sign-off measures the slew of the nets they hold in func
    # mode too: an inverter of test_mode read 1.02 ns in sign-off and a constant's 0.007 ns here (run 016)
    unset_case_analysis [get_ports {scan_en test_mode}]
    set_max_transition [expr {$::data_slew_limit * (1.0 - $::data_slew_margin / 100.0)}] [current_design]
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
    set_max_transition $::data_slew_limit [current_design]
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    set electrical [regexp -all -line {\(VIOLATED\)} $text]
    set setup [expr {min(0.0, [sta::worst_slack_scene [sta::find_scene $::slow_corner] max] * 1e9 - $::eco_setup_margin)}]
    set hold [expr {min(0.0, [sta::worst_slack_scene [sta::find_scene $::fast_corner] min] * 1e9)}]
    set sram_feeds [llength [slow_sram_pin_feeds]]
    list $setup $hold $electrical $sram_feeds [llength [slow_clock_pins]] [llength [slow_sram_pins]]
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

# Cells marked do-not-touch (the dac lanes, the sram pin pairs, the clock trunks and the data delay
# lines) and the cells placed by rule are held in place while the others are legalised, and none may
# have moved at the end.
proc marked_cells {} {
    set cells {}
    foreach inst [$::block getInsts] {
        if {[$inst isDoNotTouch] || [odb::dbIntProperty_find $inst rule_placed] ne "NULL"} {
            dict set cells [$inst getName] [list {*}[$inst getLocation] [$inst getPlacementStatus] [[$inst getMaster] getName]]
        }
    }
    return $cells
}
set marked [marked_cells]

# A fixed cell that repair resized stays fixed where it overlaps nothing fixed, and is legalised again
# otherwise (legalise), which the summary counts apart from the cells that moved.
proc legalise_around_marked {} {
    set locked {}
    dict for {name place} $::marked {
        set inst [$::block findInst $name]
        if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    legalise
    foreach inst $locked { $inst setPlacementStatus PLACED }
    fix_rule_placed
}

extract_corners
set before [violations]
puts [format "eco before: setup short of the margin %.3f ns, hold %.3f ns, %d slew or capacitance violations, %d slow sram pin feeds, %d slow clock pins, %d slow sram pins" {*}$before]

# A round repairs on the extracted parasitics, routes what it changed and extracts again. The clock nets
# are judged on the extracted wires alone, so a net that a round copies or resizes is judged again in the next.
set changed 0
set markers 0
set rounds 0
set clock_repairs {0 0}
set now $before
while {$rounds < $eco_rounds && ([lindex $now 0] < 0 || [lindex $now 1] < 0 || [lindex $now 2] > 0 || [lindex $now 3] > 0 || [lindex $now 4] > 0)} {
    incr rounds
    set old [net_signatures]

    # repairs on the extracted parasitics
    # Holding the other cells LOCKED left new buffers no legal site, so legalisation may move neighbours,
    # whose nets are then routed again with the rest.
    global_route -start_incremental
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_design -slew_margin $data_slew_margin -cap_margin $data_cap_margin -max_wire_length $max_wire_length
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_timing -hold -hold_margin $eco_hold_margin
    puts [format "clock gates: %d taken to the largest size, %d inverters behind them taken down" {*}[size_clock_gates]]
    set repaired [repair_clock_nets none]
    set clock_repairs [list [expr {[lindex $clock_repairs 0] + [lindex $repaired 0]}] [expr {[lindex $clock_repairs 1] + [lindex $repaired 1]}]]
    puts [format "clock nets: %d drivers resized, %d copied, %d nets left to cells marked do-not-touch" {*}$repaired]
    puts [format "sram pin feeds: %d drivers taken to drive 8, %d buffered, %d still over %.2f ns" \
        {*}[sharpen_sram_pin_feeds none] $sram_feed_slew]
    puts "unloaded buffers and inverters: [remove_unloaded_buffers] removed"
    legalise_around_marked
    check_placement

    # new, removed and moved pins lose their wires, and the router joins them again
    set new [net_signatures]
    dict for {name pins} $new {
        if {[dict exists $old $name] && [dict get $old $name] eq $pins} continue
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        incr changed
    }
    foreach net [rule_clock_nets] {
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
    set now [violations]
    puts [format "eco round %d: setup short of the margin %.3f ns, hold %.3f ns, %d slew or capacitance violations, %d slow sram pin feeds, %d slow clock pins, %d slow sram pins" $rounds {*}$now]
}
set antennas [check_antennas -report_file $report_dir/7_eco_antennas.rpt]
set after [violations]

write_stage 7_eco

set summary [open $report_dir/7_eco.rpt w]
puts $summary [format "before: setup short of the margin %.3f ns, hold %.3f ns, %d slew or capacitance violations, %d slow sram pin feeds, %d slow clock pins, %d slow sram pins" {*}$before]
puts $summary [format "after:  setup short of the margin %.3f ns, hold %.3f ns, %d slew or capacitance violations, %d slow sram pin feeds, %d slow clock pins, %d slow sram pins" {*}$after]
puts $summary "rounds $rounds\nnets rerouted $changed\nrouter markers $markers\nantenna violations $antennas"
puts $summary [format "clock nets repaired: %d drivers resized, %d copied" {*}$clock_repairs]
set over [slow_clock_pins $clock_slew_limit]
puts $summary "clock pins over $clock_slew_limit ns at $slow_corner [llength $over]"
foreach pin [lrange $over 0 19] {
    puts $summary [format "  %-60s %.3f" [get_full_name $pin] [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]]
}
set moved {}
set resized 0
dict for {name place} $marked {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] ne [lindex $place 3]} {
        incr resized
    } elseif {$inst eq "NULL" || [$inst getLocation] ne [lrange $place 0 1]} {
        lappend moved $name
    }
}
puts $summary "cells marked do-not-touch or placed by rule moved or removed [llength $moved], resized by repair $resized"
close $summary
unset_case_analysis [get_ports {scan_en test_mode}]
report_check_types -max_slew -max_capacitance -violators -digits 3 > $report_dir/7_eco_electrical.rpt
if {$markers > 0} { fail "$markers router markers after the eco, see $report_dir/7_eco_drc.rpt" }
if {$antennas > 0} { fail "$antennas antenna violations after the eco" }
if {[llength $over]} { fail "[llength $over] clock pins over $clock_slew_limit ns at $slow_corner after the eco, see $report_dir/7_eco.rpt" }
if {[llength $moved]} { fail "cells marked do-not-touch or placed by rule moved or removed by the eco: [lrange $moved 0 9]" }
if {[lindex $after 5] > 0} { fail "[lindex $after 5] sram pins over $sram_pin_slew ns at $slow_corner after the eco" }
