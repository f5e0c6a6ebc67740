source scripts/clock_session.tcl
set spread_limit 0.5
set table_file $::env(CHECK_TABLE)

# Each port is timed from the core_clk port edge that starts it: the falling edge for the forwarded
# clock, through the divider, and the rising edge for data and frame. Rise and fall at the port both
# count, and the spread is taken among late and among early arrivals.
set table [open $table_file w]
puts $table "lane,corner,port,rise_early_ns,rise_late_ns,fall_early_ns,fall_late_ns"
puts "\nclock-to-port delay at $corner (ns, early:late)"
puts [format "  %-5s %-15s %-15s %-15s %-15s %s" lane clk data0 data1 frame spread]
foreach lane {0 1 2 3} {
    set early {}
    set late {}
    set line [format "  dac%-2d" $lane]
    foreach port [list dac${lane}_clk dac${lane}_data\[0\] dac${lane}_data\[1\] dac${lane}_frame] {
        set values [dict create r {} f {}]
        foreach arrival [arrivals [get_ports $port]] {
            lassign $arrival clock edge transition port_early port_late
            dict set values $transition [list $port_early $port_late]
            lappend early $port_early
            lappend late $port_late
        }
        if {![llength [dict get $values r]] || ![llength [dict get $values f]]} {
            miss "$port has no rising and falling arrival at $corner"
            continue
        }
        lassign [dict get $values r] rise_early rise_late
        lassign [dict get $values f] fall_early fall_late
        puts $table [format "%d,%s,%s,%.3f,%.3f,%.3f,%.3f" $lane $corner $port $rise_early $rise_late $fall_early $fall_late]
        append line [format " %6.3f:%-8.3f" [expr {min($rise_early, $fall_early)}] [expr {max($rise_late, $fall_late)}]]
    }
    if {![llength $late]} continue
    set lane_spread [expr {max([spread $early], [spread $late])}]
    puts [format "%s %6.3f" $line $lane_spread]
    if {$lane_spread > $spread_limit} {
        miss [format "dac%d spread %.3f ns at %s is over %.1f ns" $lane $lane_spread $corner $spread_limit]
    }
}
close $table

finish dac_skew
