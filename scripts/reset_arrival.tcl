set run $::env(RESET_ARRIVAL_RUN)
set corner $::env(RESET_ARRIVAL_CORNER)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $::env(LIB_SRAM)
read_db $run/layout/final.odb
read_spef $run/parasitics/$corner.spef
set ::clock_tree_built 1
read_sdc $::env(RESET_ARRIVAL_SDC)
set_propagated_clock [all_clocks]

set pins [get_pins -quiet -hierarchical */RESET_B]
set pins [concat $pins [get_pins -quiet -hierarchical */SET_B]]
set latest {}
foreach side {max min} {
    foreach end [find_timing_paths -path_delay $side -to $pins -group_path_count 100000 -endpoint_path_count 1] {
        set start [get_full_name [get_property $end startpoint]]
        if {![regexp {^(u_[a-z0-9]+_reset)/} $start -> reset]} continue
        set pin [get_full_name [get_property $end endpoint]]
        set unit [lindex [split $pin /] 0]
        set arrival [expr {[get_property [lindex [get_property $end points] end] arrival] }]
        set slack [get_property $end slack]
        set key [list $reset $unit $side]
        if {![dict exists $latest $key] || $arrival > [lindex [dict get $latest $key] 0]} {
            dict set latest $key [list $arrival $pin]
        }
        set worst_key [list $reset $side]
        if {![dict exists $latest $worst_key] || $slack < [lindex [dict get $latest $worst_key] 0]} {
            dict set latest $worst_key [list $slack $pin]
        }
    }
}
puts "reset release at $corner with [file tail $::env(RESET_ARRIVAL_SDC)] on $run (latest arrival from the clock edge at the port, ns)"
foreach key [lsort [dict keys $latest]] {
    lassign $key reset unit side
    if {$side eq ""} {
        lassign [dict get $latest $key] slack pin
        set check [expr {$unit eq "max" ? "recovery" : "removal"}]
        puts [format "%-14s %-9s worst slack %7.3f at %s" $reset $check $slack $pin]
    } elseif {$side eq "max"} {
        lassign [dict get $latest $key] arrival pin
        puts [format "%-14s %-14s %7.3f  %s" $reset $unit $arrival $pin]
    }
}
