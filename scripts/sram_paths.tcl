set run $::env(SRAM_PATHS_RUN)
set corner $::env(SRAM_PATHS_CORNER)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $::env(LIB_SRAM)
read_db $run/layout/final.odb
read_spef $run/parasitics/$corner.spef
set ::clock_tree_built 1
read_sdc $::env(SRAM_PATHS_SDC)
set_propagated_clock [all_clocks]

proc unit_of {pin} { lindex [split [get_full_name $pin] /] 0 }
proc worst {side args} {
    set ends [find_timing_paths -path_delay $side -group_path_count 5000 -endpoint_path_count 1 {*}$args]
    set result {}
    foreach end $ends {
        set pin [get_property $end endpoint]
        set slack [get_property $end slack]
        set unit [unit_of $pin]
        if {![dict exists $result $unit] || $slack < [lindex [dict get $result $unit] 0]} {
            dict set result $unit [list $slack [get_full_name $pin] [get_full_name [get_property $end startpoint]]]
        }
    }
    return $result
}
proc show {label side args} {
    set result [worst $side {*}$args]
    if {![dict size $result]} { puts "$label: no path"; return }
    dict for {unit entry} $result {
        lassign $entry slack pin start
        puts [format "%-26s %-5s %-14s %8.3f  %s -> %s" $label $side $unit $slack $start $pin]
    }
}

set macros [get_cells */u_macro]
set grid_data [get_pins u_grid_bank*/u_macro/dout1*]
set read_data [get_pins -of_objects $macros -filter {direction == output}]
set macro_inputs [get_pins -of_objects $macros -filter {direction == input && name !~ clk* && name !~ v*}]
set gate_enables [get_pins u_*_bank*/u_port*_gate/u_cell/GATE]

puts "sram paths at $corner with [file tail $::env(SRAM_PATHS_SDC)] on $run"
show "grid read, half cycle" max -through $grid_data
show "grid read, half cycle" min -through $grid_data
show "read into unit" max -through $read_data
show "read into unit" min -through $read_data
show "macro inputs" max -to $macro_inputs
show "macro inputs" min -to $macro_inputs
show "gate enables" max -to $gate_enables
show "gate enables" min -to $gate_enables

report_checks -path_delay max -through $grid_data -format full_clock_expanded -digits 3
report_checks -path_delay min -to $macro_inputs -format full_clock_expanded -digits 3
report_checks -path_delay max -to $macro_inputs -format full_clock_expanded -digits 3
