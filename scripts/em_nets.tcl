foreach variable {EM_DEF EM_SPEF EM_SDC EM_ACTIVITY EM_OUT} {
    if {![info exists ::env($variable)]} {
        puts "em nets: $variable is not set"
        exit 1
    }
}
set out $::env(EM_OUT)
proc fail {text} {
    puts "em nets: $text"
    exit 1
}

# layout at the fast corner with the largest wire capacitance
foreach lef [list $::env(TECH_LEF) $::env(CELL_LEF) $::env(SRAM_LEF)] { read_lef $lef }
read_liberty $::env(LIB_FAST)
read_liberty $::env(LIB_SRAM)
read_def $::env(EM_DEF)
set ::clock_tree_built 1
read_sdc $::env(EM_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(EM_SPEF)
set scene [sta::cmd_scene]

# workload activity, transitions per second by pin, with dots for the hierarchy
set activity {}
set file [open $::env(EM_ACTIVITY)]
while {[gets $file line] >= 0} {
    if {[regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
        dict set activity [subst -nocommands -novariables $name] [list $density $duty]
    }
}
close $file
if {![dict size $activity]} { fail "no activity in $::env(EM_ACTIVITY)" }
proc activity_key {object} { string map {\\ {} / .} [get_full_name $object] }

set applied 0
foreach pin [get_pins -hierarchical *] {
    set key [activity_key $pin]
    if {![dict exists $activity $key]} continue
    lassign [dict get $activity $key] density duty
    set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
    incr applied
}
foreach port [get_ports *] {
    set key [activity_key $port]
    if {![dict exists $activity $key]} continue
    lassign [dict get $activity $key] density duty
    set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
    incr applied
}
puts "activity on $applied of [dict size $activity] pins and ports"
if {$applied != [dict size $activity]} { fail "[expr {[dict size $activity] - $applied}] activities name no pin" }

# instance power
set file [open $out/instances.tsv w]
puts $file "instance\tmaster\twatts"
set total 0.0
foreach inst [sta::network_leaf_instances] {
    set watts [lindex [sta::instance_power $inst $scene] 3]
    puts $file "[string map {\\ {}} [get_full_name $inst]]\t[get_property $inst ref_name]\t$watts"
    set total [expr {$total + $watts}]
}
close $file
puts [format "instance power %.2f mW" [expr {$total * 1e3}]]

# first levels of the core_clk tree below its port
set trunk_level {}
set level 0
set nets [list [get_nets -of_objects [get_ports core_clk]]]
while {$level <= 3 && [llength $nets]} {
    set next {}
    foreach net $nets {
        dict set trunk_level [get_full_name $net] $level
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set output [get_pins -quiet -of_objects [$load instance] -filter "direction == output"]
            if {[llength $output] == 1 && [sta::is_clock [lindex $output 0]]} {
                lappend next [get_nets -quiet -of_objects $output]
            }
        }
    }
    set nets $next
    incr level
}

# every routed signal net
proc rate_of_clocks {pin} {
    set rate 0.0
    foreach clock [get_property $pin clocks] {
        set rate [expr {max($rate, 2.0 / ([get_property $clock period] * 1e-9))}]
    }
    return $rate
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set file [open $out/nets.tsv w]
puts $file [join {net kind rate_per_s rate_from driver cell cap_pf slew_ns widths_um cuts tags} \t]
set counts {}
foreach db_net [$block getNets] {
    if {[$db_net getSigType] ni {SIGNAL CLOCK}} continue
    set name [string map {\\ {}} [$db_net getName]]
    set wire [$db_net getWire]
    if {$wire eq "NULL"} {
        if {[llength [$db_net getITerms]] + [llength [$db_net getBTerms]] > 1} { fail "net $name has pins and no wire" }
        dict incr counts unrouted
        continue
    }
    set net [sta::db_to_sta_net $db_net]
    set drivers [sta::net_driver_pins $net]
    if {[llength $drivers] != 1} { fail "net $name has [llength $drivers] drivers" }
    set driver [lindex $drivers 0]
    # a net held by the mode's case analysis never switches
    if {[sta::pin_sim_logic_value $driver] in {0 1}} {
        dict incr counts constant
        continue
    }

    # narrowest wire by layer and fewest cuts by cut layer
    set widths {}
    set cuts {}
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set count {}
            foreach box [$via getBoxes] {
                if {[[$box getTechLayer] getType] eq "CUT"} { dict incr count [[$box getTechLayer] getName] }
            }
            dict for {layer number} $count {
                if {![dict exists $cuts $layer] || $number < [dict get $cuts $layer]} { dict set cuts $layer $number }
            }
        } elseif {![$shapes isPatch]} {
            set layer [[$shape getTechLayer] getName]
            set width [expr {min([$shape getDX], [$shape getDY]) / double($dbu)}]
            if {![dict exists $widths $layer] || $width < [dict get $widths $layer]} { dict set widths $layer $width }
        }
    }
    if {![dict size $widths]} { fail "net $name has a wire without segments" }

    # a clock net at its own clock's rate, a data net at the workload's
    if {[sta::is_clock $driver]} {
        set kind clock
        set rate [rate_of_clocks $driver]
        if {$rate <= 0.0} { fail "clock net $name carries no clock with a period" }
        set from clock
    } else {
        set kind data
        set key [activity_key $driver]
        if {![dict exists $activity $key]} { fail "no activity at $name driver [get_full_name $driver]" }
        set rate [lindex [dict get $activity $key] 0]
        set from workload
    }
    set cap [expr {[$net capacitance $scene max] * 1e12}]
    set slew [expr {min([get_property $driver slew_min_rise], [get_property $driver slew_min_fall])}]
    if {$slew <= 0.0} { fail "no slew at $name driver [get_full_name $driver]" }

    set tags {}
    if {[dict exists $trunk_level $name]} { lappend tags trunk[dict get $trunk_level $name] }
    foreach pin [sta::net_pins $net] {
        if {[$pin is_top_level_port]} {
            lappend tags port:[get_full_name $pin]
        } elseif {[string match *sram* [get_property [$pin instance] ref_name]]} {
            lappend tags macro:[string map {\\ {}} [get_full_name $pin]]
        }
    }
    set cell [expr {[$driver is_top_level_port] ? "port" : [get_property [$driver instance] ref_name]}]
    puts $file [join [list $name $kind $rate $from [string map {\\ {}} [get_full_name $driver]] $cell \
        [format %.6f $cap] [format %.5f $slew] [join [lmap {layer width} $widths {format %s:%.3f $layer $width}] ,] \
        [join [lmap {layer number} $cuts {string cat $layer : $number}] ,] [expr {[llength $tags] ? [join $tags ,] : "-"}]] \t]
    dict incr counts $kind
}
close $file
set file [open $out/nets_left_out.tsv w]
puts $file "unrouted\tconstant\n[expr {[dict exists $counts unrouted] ? [dict get $counts unrouted] : 0}]\t[expr {[dict exists $counts constant] ? [dict get $counts constant] : 0}]"
close $file
puts "nets: $counts"
puts "em nets: done"
