set misses 0
proc miss {text} {
    puts "MISS: $text"
    incr ::misses
}
proc finish {} {
    if {$::misses} {
        puts "synchronizer_stages: FAIL $::misses misses"
        exit 1
    }
    puts "synchronizer_stages: pass"
    exit 0
}

# inputs
source flow/settings.tcl
foreach variable {MTBF_RUN MTBF_DEF MTBF_CORNER MTBF_TABLE} {
    if {![info exists ::env($variable)]} { miss "$variable is not set"; finish }
}
set run $::env(MTBF_RUN)
set def_file $::env(MTBF_DEF)
set corner $::env(MTBF_CORNER)
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set cell_lib $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
set spef_file $run/parasitics/$corner.spef
# in shift mode test_mode bypasses every reset synchronizer, so the crossings are timed in func alone
set sdc_file constraints/func.sdc
if {[info exists ::env(MTBF_SDC)] && $::env(MTBF_SDC) ne ""} { set sdc_file $::env(MTBF_SDC) }
foreach file [list $def_file $cell_lib $spef_file $sdc_file $::env(LIB_SRAM)] {
    if {![file exists $file]} { miss "$file does not exist"; finish }
}

# layout, parasitics and constraints as sign-off reads them
read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef $kit/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
read_liberty $cell_lib
read_liberty $::env(LIB_SRAM)
read_def $def_file
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set microns [$block getDefUnits]
puts "layout $def_file, $corner, [file tail $sdc_file], parasitics $spef_file"

# netlist walks
proc cell_of {pin} { get_name [[$pin instance] liberty_cell] }
proc passes_data {pin} {
    expr {![$pin is_top_level_port] && [regexp {__(buf|clkbuf|inv|clkinv|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+)_[0-9]+$} [cell_of $pin]]}
}
proc output_of {inst} { get_pins -quiet -of_objects $inst -filter "direction == output" }
proc input_of {inst} { get_pins -quiet -of_objects $inst -filter "direction == input" }
proc net_of {pin} { get_nets -quiet -of_objects $pin }

# the driver of a pin, followed back through buffers: {driver nets}
proc source_of {pin} {
    set nets {}
    while 1 {
        set net [net_of $pin]
        if {![llength $net]} { return [list {} $nets] }
        lappend nets $net
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {![llength $driver]} {
            set port [get_ports -quiet -of_objects $net -filter "direction == input"]
            if {[llength $port] == 1} { return [list [sta::find_pin [get_full_name $port]] $nets] }
        }
        if {[llength $driver] != 1} { return [list {} $nets] }
        if {![passes_data $driver]} { return [list $driver $nets] }
        set pin [input_of [$driver instance]]
    }
}

# the loads of an output pin, followed forward through buffers: {loads nets_to_each_load}
proc loads_of {pin} {
    set loads {}
    set routes {}
    set queue [list [list $pin {}]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry pin nets
        set net [net_of $pin]
        if {![llength $net]} continue
        lappend nets $net
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            if {[passes_data $load]} {
                lappend queue [list [output_of [$load instance]] $nets]
            } else {
                lappend loads $load
                lappend routes $nets
            }
        }
    }
    return [list $loads $routes]
}

set registers {}
foreach inst [all_registers -cells] { dict set registers [get_full_name $inst] 1 }
proc register_data_pin {pin} {
    expr {![$pin is_top_level_port] && [get_property $pin lib_pin_name] eq "D" && [dict exists $::registers [get_full_name [$pin instance]]]}
}
proc clock_pin {inst} { get_pins -quiet -of_objects $inst -filter "lib_pin_name == CLK" }
proc clocks_of {inst} {
    set pin [clock_pin $inst]
    if {![llength $pin]} { return {} }
    lsort [lmap clock [get_property $pin clocks] { get_name $clock }]
}

# layout measures
proc db_pin {pin} {
    set inst [$::block findInst [get_full_name [$pin instance]]]
    $inst findITerm [get_property $pin lib_pin_name]
}
proc pin_xy {pin} {
    set box [[db_pin $pin] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
proc wire_length {net} {
    set wire [[$::block findNet [get_full_name $net]] getWire]
    if {$wire eq "NULL"} { return 0 }
    $wire getLength
}

# late arrival of a clock's rising edge at a register's clock pin
proc launch_latency {inst clock} {
    set pin [clock_pin $inst]
    with_output_to_variable text { report_arrival -digits 5 $pin }
    if {![regexp "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> late]} {
        miss "unread arrival of $clock at [get_full_name $pin]: [string trim $text]"
        return {}
    }
    return $late
}

# synchronizer first stages
# A crossing is a path that the SDC bounds by set_max_delay. Its capture is a first stage where a register
# samples it with no logic in front, and reaches a register on its own clock through buffers alone.
set ends [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1]
set crossing_ends 0
set behind_logic {}
set first_stages {}
foreach end $ends {
    if {![$end is_path_delay]} continue
    set pin [get_property $end endpoint]
    if {![register_data_pin $pin]} continue
    incr crossing_ends
    lassign [source_of $pin] source
    if {![llength $source]} {
        miss "unread driver of crossing capture [get_full_name $pin]"
        continue
    }
    set from_register [expr {![$source is_top_level_port] && [dict exists $registers [get_full_name [$source instance]]]}]
    if {![$source is_top_level_port] && !$from_register} {
        dict incr behind_logic [file dirname [get_full_name [$pin instance]]]
        continue
    }
    lappend first_stages [list [$pin instance] $source $end]
}
if {!$crossing_ends} { miss "no crossing capture in the layout"; finish }
if {![llength $first_stages]} { miss "no synchronizer first stage in the layout"; finish }

# the first stages that the flow knows by name, which scan keeps off the ends of its chains
set found [lmap entry $first_stages { [sta::sta_to_db_inst [lindex $entry 0]] getName }]
foreach inst [$block getInsts] {
    if {[regexp -- $sync_first_stage_pattern [$inst getName]] && [$inst getName] ni $found} {
        miss "[get_full_name [sta::db_inst_to_sta $inst]] is named as a first stage but samples no crossing directly"
    }
}
puts "[llength $ends] endpoints, $crossing_ends crossing captures, [llength $first_stages] sampled directly"
dict for {unit count} $behind_logic { puts "  crossing captures behind logic, no synchronizer: $unit $count" }

set table [open $::env(MTBF_TABLE) w]
puts $table [join {synchronizer bit stage1 stages capture_clock period_ns source source_clock
    source_period_ns resolution_ns clock_to_output_ns wire_ns setup_ns clock_ns buffers distance_um wire_um
    load_ff clock_slew_ns data_slew_ns} \t]
set rows 0
foreach entry [lsort -index 0 -command {apply {{a b} { string compare [get_full_name $a] [get_full_name $b] }}} $first_stages] {
    lassign $entry first source end
    set name [get_full_name $first]
    set clocks [clocks_of $first]
    if {[llength $clocks] != 1} { miss "$name is clocked by [llength $clocks] clocks: $clocks"; continue }
    set clock [lindex $clocks 0]

    # stages along the chain, each reached from the one before through buffers alone
    set stages [list $first]
    set route {}
    set inst $first
    while {[llength $stages] < 4} {
        lassign [loads_of [get_pins -of_objects $inst -filter "lib_pin_name == Q"]] loads routes
        set next {}
        set others {}
        foreach load $loads nets $routes {
            if {[register_data_pin $load] && [clocks_of [$load instance]] eq $clocks} {
                lappend next [list $load $nets]
            } elseif {$inst eq $first && [get_property $load lib_pin_name] ni {SCD DIODE}} {
                lappend others [get_full_name $load]
            }
        }
        if {[llength $others]} { miss "$name drives logic beside its second stage: [lrange $others 0 4]" }
        if {[llength $next] != 1} {
            if {$inst eq $first} { miss "$name reaches [llength $next] registers on $clock, not one second stage" }
            break
        }
        lassign [lindex $next 0] load nets
        if {$inst eq $first} { set route [list $load $nets] }
        set inst [$load instance]
        lappend stages $inst
    }
    if {![llength $route]} continue
    lassign $route second_d nets
    set second [$second_d instance]

    # resolution time: the first-to-second stage path's setup slack, the time by which the first stage may
    # settle later than its own clock-to-output
    set path [lindex [find_timing_paths -path_delay max -from [clock_pin $first] -to $second_d] 0]
    if {![llength $path] || [$path is_unconstrained] || ![$path is_check]} {
        miss "no setup check from $name to [get_full_name $second]"
        continue
    }
    set points [get_property $path points]
    set q_arrival [get_property [lindex $points 0] arrival]
    set d_arrival [get_property [lindex $points end] arrival]
    set latency [launch_latency $first $clock]
    if {$latency eq ""} continue
    set period [get_property [get_clocks $clock] period]
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} { miss "no slack from $name to [get_full_name $second]"; continue }
    set setup [expr {[$path margin] * 1e9}]
    set clock_to_output [expr {$q_arrival - $latency}]
    set wire [expr {$d_arrival - $q_arrival}]
    set other [expr {$period - $clock_to_output - $wire - $setup - $slack}]

    # the source and its clock
    if {[$source is_top_level_port]} {
        set source_name [get_full_name $source]
        set source_clock port
        set source_period -
    } else {
        set source_name [get_full_name [$source instance]]
        set source_clocks [clocks_of [$source instance]]
        if {[llength $source_clocks] != 1} { miss "source $source_name of $name is clocked by [llength $source_clocks] clocks"; continue }
        set source_clock [lindex $source_clocks 0]
        set source_period [format %.4f [get_property [get_clocks $source_clock] period]]
    }

    # distance and wire between the stages
    set q_pin [get_pins -of_objects $first -filter "lib_pin_name == Q"]
    lassign [pin_xy $q_pin] qx qy
    lassign [pin_xy $second_d] dx dy
    set distance [expr {(abs($qx - $dx) + abs($qy - $dy)) / double($microns)}]
    set routed 0
    foreach net $nets { incr routed [wire_length $net] }
    set routed [expr {$routed / double($microns)}]
    set q_net [sta::find_net [get_full_name [net_of $q_pin]]]
    set load [expr {[$q_net capacitance [sta::cmd_corner] max] * 1e15}]
    set clock_slew [expr {max([get_property [clock_pin $first] slew_max_rise], [get_property [clock_pin $first] slew_max_fall])}]
    set d_pin [get_pins -of_objects $first -filter "lib_pin_name == D"]
    set data_slew [expr {max([get_property $d_pin slew_max_rise], [get_property $d_pin slew_max_fall])}]

    set bit -
    regexp {\[([0-9]+)\][^/]*$} $name -> bit
    set cells [join [lmap stage $stages { get_name [$stage liberty_cell] }] ,]
    puts $table [join [list [file dirname $name] $bit $name $cells $clock [format %.4f $period] $source_name $source_clock \
        $source_period [format %.4f $slack] [format %.4f $clock_to_output] [format %.4f $wire] [format %.4f $setup] [format %.4f $other] \
        [expr {[llength $nets] - 1}] [format %.2f $distance] [format %.2f $routed] [format %.3f $load] \
        [format %.4f $clock_slew] [format %.4f $data_slew]] \t]
    incr rows
    puts [format "%-52s %-5s %-22s %8.3f ns  %6.1f um" [file dirname $name] $bit $clock $slack $distance]
}
close $table
if {!$rows} { miss "no synchronizer measured" }
puts "$rows synchronizer bits at $corner in $::env(MTBF_TABLE)"
finish
