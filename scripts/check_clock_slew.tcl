source scripts/clock_session.tcl

# clock-path limits of the SDC: {clock limit}, the tightest for each clock
set limits {}
foreach call $transition_limits {
    if {"-clock_path" ni $call} continue
    set words [lsearch -all -inline -not -regexp $call {^-(clock_path|data_path|rise|fall)$}]
    lassign $words value objects
    if {[llength $words] != 2 || ![string is double -strict $value]} {
        miss "unread clock-path limit: set_max_transition $call"
        continue
    }
    foreach object $objects {
        set clocks [expr {[string match *_p_Clock $object] ? [list $object] : [get_clocks -quiet $object]}]
        if {![llength $clocks]} { miss "clock-path limit on $object, which is no clock" }
        foreach clock $clocks {
            set name [get_name $clock]
            if {![dict exists $limits $name] || $value < [dict get $limits $name]} { dict set limits $name $value }
        }
    }
}
if {![dict size $limits]} {
    puts "clock-path slew at $corner is not checked: [file tail $sdc_file] sets no set_max_transition -clock_path, so none is required"
    finish clock_slew
}
puts "clock-path slew limits: $limits"

# slew at every pin of the clock network, against the tightest limit of the clocks that reach it
set checked 0
set worst {}
set over {}
set port_pins [lmap port [get_ports *] { sta::find_pin [get_full_name $port] }]
foreach pin [concat $port_pins [get_pins -hierarchical *]] {
    if {![sta::is_clock $pin]} continue
    set limit {}
    foreach arrival [arrivals $pin] {
        set clock [lindex $arrival 0]
        if {[dict exists $limits $clock] && ($limit eq "" || [dict get $limits $clock] < $limit)} {
            set limit [dict get $limits $clock]
        }
    }
    if {$limit eq ""} continue
    incr checked
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {![llength $worst] || $slew > [lindex $worst 1]} { set worst [list [get_full_name $pin] $slew $limit] }
    if {$slew > $limit} { lappend over [list [get_full_name $pin] $slew $limit] }
}
if {!$checked} { miss "no clock pin is under a clock-path limit at $corner" }
foreach entry [lrange [lsort -real -decreasing -index 1 $over] 0 19] {
    puts [format "  %-60s %.3f ns, limit %.3f" {*}$entry]
}
if {[llength $over]} { miss "[llength $over] of $checked clock pins are over their slew limit at $corner" }
puts [format "%d clock pins at %s, worst slew %.3f ns at %s (limit %.3f)" $checked $corner \
    [lindex $worst 1] [lindex $worst 0] [lindex $worst 2]]

finish clock_slew
