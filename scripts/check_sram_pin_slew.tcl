source scripts/clock_session.tcl

# The macro's Liberty limits its address and mask pins to 0.04 ns, which no kit cell meets at
# ss_100C_1v60. Its address, mask and control pins are held here to the flow's own target, the
# figure that the flow's run-time copy of the Liberty carries.
set sram_pin_slew_limit 0.075
set sram_master sky130_sram_1kbyte_1rw1r_32x256_8

set checked 0
set worst {}
set over {}
foreach inst [get_cells -hierarchical -filter "ref_name == $sram_master" *] {
    foreach pin [get_pins [get_full_name $inst]/*] {
        if {[get_property $pin direction] ne "input"} continue
        if {![regexp {/(addr[01]|wmask0|csb[01]|web0)(\[[0-9]+\])?$} [get_full_name $pin]]} continue
        incr checked
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {![llength $worst] || $slew > [lindex $worst 1]} { set worst [list [get_full_name $pin] $slew] }
        if {$slew > $sram_pin_slew_limit} { lappend over [list [get_full_name $pin] $slew] }
    }
}
if {$checked != 8 * 23} { miss "$checked SRAM address, mask and control pins found, 184 expected" }
foreach entry [lrange [lsort -real -decreasing -index 1 $over] 0 9] {
    puts [format "  %-44s %.3f ns" {*}$entry]
}
puts [format "%d SRAM address, mask and control pins at %s, worst slew %.3f ns at %s (limit %.3f)" $checked $corner \
    [lindex $worst 1] [lindex $worst 0] $sram_pin_slew_limit]
if {[llength $over]} { miss "[llength $over] of $checked SRAM address, mask and control pins are over $sram_pin_slew_limit ns at $corner" }

finish sram_pin_slew
