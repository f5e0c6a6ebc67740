set run $::env(XTALK_RUN)
set corner $::env(XTALK_CORNER)
set mode $::env(XTALK_MODE)
set spef $::env(XTALK_SPEF)
set kit $::env(PDK_ROOT)/sky130A/libs.ref

# session as sign-off sets it up
suppress_message STA 1212
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $::env(LIB_SRAM)
read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef $kit/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
read_def $run/layout/final.def
read_spef $spef
set ::clock_tree_built 1
set role [dict get {ss_100C_1v60 slow tt_025C_1v80 typical ff_n40C_1v95 fast} $corner]
foreach {name value} [list SIGNOFF_CORNER $corner SIGNOFF_ROLE $role SIGNOFF_MODE $mode] {
    set ::$name $value
    set ::env($name) $value
}
set here [pwd]
cd $::env(XTALK_ROOT)
source constraints/$mode.sdc
cd $here
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
set_cmd_units -time ns -capacitance fF -resistance kohm

set out [open $::env(XTALK_TABLE) w]
proc row {args} { puts $::out [join $args \t] }
proc clock_name {clock} { expr {$clock in {"" NULL} ? "none" : [get_full_name $clock]} }

# worst path of every endpoint
proc collect {view} {
    foreach side {max min} {
        foreach end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
            row endpoint $view $side [string map {{ } _} [$end check_role]] \
                [clock_name [get_property $end startpoint_clock]] [clock_name [get_property $end endpoint_clock]] \
                [format %.4f [get_property $end slack]] [get_full_name [get_property $end endpoint]] \
                [get_full_name [get_property $end startpoint]]
        }
    }
}

# total capacitance of a net on each side
proc capacitance {view net} {
    sta::redirect_string_begin
    report_net -digits 2 $net
    set text [sta::redirect_string_end]
    if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
        error "no capacitance for $net in report_net"
    }
    if {$high eq ""} { set high $low }
    row capacitance $view $net $low $high
}

set probe [get_full_name [get_nets -of_objects [lindex [get_pins -of_objects [get_cells clkbuf_leaf_*] -filter {direction == output}] 0]]]

# the data path of each failing endpoint, point by point, from the same start in the grounded view
proc points {view side ends} {
    if {![llength $ends]} return
    if {$view in {bound window}} {
        set found $ends
    } else {
        set found {}
        foreach {start pin} $::starts($side) {
            lappend found {*}[find_timing_paths -path_delay $side -from $start -to $pin -group_path_count 1 -endpoint_path_count 1]
        }
    }
    foreach end $found {
        set endpoint [get_full_name [get_property $end endpoint]]
        set previous 0
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            set net [get_nets -quiet -of_objects $pin]
            row point $view $side $endpoint [get_full_name $pin] [expr {$net eq "" ? "-" : [get_full_name $net]}] \
                [format %.4f $arrival] [format %.4f [expr {$arrival - $previous}]]
            set previous $arrival
        }
        if {$view eq "grounded"} continue
        foreach {branch path} [list launch [$end path] capture [$end target_clk_path]] {
            if {$path in {"" NULL}} continue
            set nets {}
            foreach pin [$path pins] {
                if {![sta::is_clock $pin]} continue
                set net [get_nets -quiet -of_objects $pin]
                if {$net ne "" && [get_full_name $net] ni $nets} { lappend nets [get_full_name $net] }
            }
            row clock_nets $side $endpoint $branch {*}$nets
        }
    }
}

# switching window of every net under the parasitics last read
proc write_windows {path} {
    set file [open $path w]

    # Clocks that share a timed hold relation are one family, and the largest family sets the base period.
    # A clock outside it runs asynchronously, so its nets can switch at any time of the base period.
    set clocks [lsort [lmap clock [all_clocks] { get_full_name $clock }]]
    foreach clock $clocks { set family($clock) $clock }
    foreach from $clocks {
        foreach to $clocks {
            if {$family($from) eq $family($to)} continue
            if {![llength [find_timing_paths -path_delay min -from [get_clocks $from] -to [get_clocks $to] -group_path_count 1]]} continue
            set old $family($to)
            foreach clock $clocks { if {$family($clock) eq $old} { set family($clock) $family($from) } }
        }
    }
    foreach clock $clocks { incr members($family($clock)) }
    set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing [array get members]] 0]
    foreach clock $clocks {
        puts $file [join [list clock $clock [get_property [get_clocks $clock] period] \
            [expr {$family($clock) eq $largest ? "sync" : "async"}]] \t]
    }

    # reset trees, back from every asynchronous pin to the registers and ports that drive them
    set register_outputs {}
    foreach pin [all_registers -output_pins] { dict set register_outputs [get_full_name $pin] 1 }
    set queue [lmap pin [all_registers -async_pins] { get_nets -of_objects $pin }]
    set resets {}
    while {[llength $queue]} {
        set net [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        set name [get_full_name $net]
        if {[dict exists $resets $name]} continue
        dict set resets $name 1
        set port [get_ports -quiet -of_objects $net -filter {direction == input}]
        if {[llength $port]} {
            puts $file [join [list reset_source [get_full_name $port] port] \t]
            continue
        }
        set driver [get_pins -of_objects $net -filter {direction == output}]
        if {[llength $driver] != 1} { error "reset net $name has [llength $driver] drivers" }
        if {[dict exists $register_outputs [get_full_name $driver]]} {
            puts $file [join [list reset_source [get_full_name $driver] register] \t]
            continue
        }
        foreach input [get_pins -of_objects [get_cells -of_objects $driver] -filter {direction == input}] {
            set next [get_nets -quiet -of_objects $input]
            if {$next ne ""} { lappend queue $next }
        }
    }

    # earliest and latest arrival on every pin of the net, per launching clock and edge, widened by the slew
    foreach net [get_nets *] {
        set name [get_full_name $net]
        set pins [get_pins -quiet -of_objects $net]
        set kind data
        if {[dict exists $resets $name]} {
            set kind reset
        } elseif {[llength $pins] && [sta::pin_sim_logic_value [lindex $pins 0]] in {0 1}} {
            set kind constant
        }
        set clock_net 0
        set low {}
        set high {}
        foreach pin $pins {
            if {[sta::is_clock $pin]} { set clock_net 1 }
            set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
            foreach vertex [$pin vertices] {
                foreach edge {rise fall} {
                    foreach side {min max} {
                        set paths [$vertex path_iterator $edge $side]
                        while {[$paths has_next]} {
                            set path [$paths next]
                            if {![regexp {^\S+ \S+ \S+ (\S+) ([v^])} [$path tag] -> clock mark]} { set clock none; set mark - }
                            set key $clock,$mark
                            set time [expr {[$path arrival] * 1e9}]
                            if {$side eq "min"} {
                                set time [expr {$time - $slew}]
                                if {![dict exists $low $key] || $time < [dict get $low $key]} { dict set low $key $time }
                            } else {
                                set time [expr {$time + $slew}]
                                if {![dict exists $high $key] || $time > [dict get $high $key]} { dict set high $key $time }
                            }
                        }
                        $paths finish
                    }
                }
            }
        }
        if {$clock_net && $kind eq "data"} { set kind clock }
        set fields [list net $name $kind]
        foreach key [lsort [dict keys [dict merge $low $high]]] {
            lassign [split $key ,] clock mark
            set early [expr {[dict exists $low $key] ? [dict get $low $key] : [dict get $high $key]}]
            set late [expr {[dict exists $high $key] ? [dict get $high $key] : [dict get $low $key]}]
            lappend fields $clock $mark [format %.4f $early] [format %.4f $late]
        }
        puts $file [join $fields \t]
    }
    close $file
}

# couplings grounded
read_spef $spef
collect grounded

# couplings doubled late and removed early
read_spef -max -coupling_reduction_factor 2 $spef
read_spef -min -coupling_reduction_factor 0 $spef
collect bound
capacitance bound $probe
foreach side {max min} {
    set failing($side) [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 -slack_max 0]
    set starts($side) {}
    foreach end $failing($side) { lappend starts($side) [get_property $end startpoint] [get_property $end endpoint] }
    points bound $side $failing($side)
}

# fastest edge at each driver, couplings removed
foreach net [get_nets *] {
    set drivers [concat [get_pins -quiet -of_objects $net -filter {direction == output}] \
        [get_ports -quiet -of_objects $net -filter {direction == input}]]
    set slew {}
    foreach driver $drivers {
        foreach edge {rise fall} { lappend slew [get_property $driver slew_min_$edge] }
    }
    set clock 0
    foreach pin [get_pins -quiet -of_objects $net] { if {[sta::is_clock $pin]} { set clock 1; break } }
    if {[llength $slew]} { row net [get_full_name $net] [format %.4f [tcl::mathfunc::min {*}$slew]] $clock }
}

# the same endpoints with couplings grounded
read_spef $spef
capacitance grounded $probe
foreach side {max min} { points grounded $side $failing($side) }
close $out
puts "crosstalk timing $mode $corner: [llength $failing(max)] late and [llength $failing(min)] early endpoints under the bound"
if {[info exists ::env(XTALK_SWITCHING_WINDOWS)] && $::env(XTALK_SWITCHING_WINDOWS)} {
    # Windows are taken first from the bound, whose arrivals hold every arrival that a coupling can cause, so
    # the first pass is conservative. Each later pass takes them from the pass before, which stays conservative.
    set folder [file dirname $::env(XTALK_TABLE)]
    set python [expr {[info exists ::env(XTALK_PYTHON)] ? $::env(XTALK_PYTHON) : "python3"}]
    set resets [expr {[info exists ::env(XTALK_RESETS)] ? $::env(XTALK_RESETS) : "quiet"}]
    set passes [expr {[info exists ::env(XTALK_WINDOW_PASSES)] ? $::env(XTALK_WINDOW_PASSES) : 2}]
    set windows $folder/windows_${mode}_$corner.tsv
    set couplings $folder/couplings_${mode}_$corner.tsv
    set late $folder/late_${mode}_$corner.spef
    set early $folder/early_${mode}_$corner.spef
    read_spef -max -coupling_reduction_factor 2 $spef
    read_spef -min -coupling_reduction_factor 0 $spef
    for {set pass 1} {$pass <= $passes} {incr pass} {
        write_windows $windows
        puts [exec {*}$python $::env(XTALK_ROOT)/scripts/crosstalk_windows.py scale --windows $windows --spef $spef \
            --resets $resets --late $late --early $early --couplings $couplings 2>@ stderr]

        # couplings doubled late and removed early where the windows overlap
        read_spef -max $late
        read_spef -min $early
        puts "window pass $pass"
        report_worst_slack -max -digits 4
        report_worst_slack -min -digits 4
    }
    set out [open $folder/window_[file tail $::env(XTALK_TABLE)] w]
    collect window
    set probes [split [string trim [exec {*}$python $::env(XTALK_ROOT)/scripts/crosstalk_windows.py probes --couplings $couplings]] \n]
    foreach net $probes { capacitance window $net }
    foreach side {max min} {
        set failing($side) [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 -slack_max 0]
        set starts($side) {}
        foreach end $failing($side) { lappend starts($side) [get_property $end startpoint] [get_property $end endpoint] }
        points window $side $failing($side)
    }
    read_spef $spef
    foreach net $probes { capacitance grounded $net }
    foreach side {max min} { points grounded $side $failing($side) }
    close $out
    if {![info exists ::env(XTALK_KEEP_SPEF)]} { file delete $late $early }
    puts "crosstalk timing $mode $corner: [llength $failing(max)] late and [llength $failing(min)] early endpoints under the windows"
}
