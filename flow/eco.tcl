source flow/corners.tcl
read_corners 6_route
set ::clock_tree_built 1
read_constraints
set_thread_count $route_threads
set block [ord::get_db_block]
set hold_fixed 1
set_placement_padding -masters $eco_padded_cells -left 1 -right 1

set marked [marked_cells]

extract_corners 7_eco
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

    lassign [route_changes $old 7_eco] count markers antennas
    incr changed $count
    extract_corners 7_eco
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
