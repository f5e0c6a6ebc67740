source flow/settings.tcl
set_thread_count $thread_count

set misses 0
proc miss {text} {
    puts "MISS: $text"
    incr ::misses
}
proc finish {} {
    if {$::misses} {
        puts "clock_slew: $::misses misses"
        exit 1
    }
    puts "clock_slew: pass"
    exit 0
}

# inputs
foreach variable {CHECK_DB CHECK_SDC CHECK_CORNER CHECK_LIB_TYPICAL} {
    if {![info exists ::env($variable)]} { miss "$variable is not set"; finish }
}
set def_file $::env(CHECK_DB)
set sdc_file $::env(CHECK_SDC)
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
switch $::env(CHECK_CORNER) {
    slow {
        set corner $slow_corner
        set libs $slow_libs
        set rc_rules $rc_rules_slow
    }
    typical {
        set corner tt_025C_1v80
        set libs [list $::env(CHECK_LIB_TYPICAL) $::env(SRAM_LIB_RUN)]
        set rc_rules $rules_dir/rules.openrcx.sky130A.nom.calibre
    }
    fast {
        set corner $fast_corner
        set libs $fast_libs
        set rc_rules $rc_rules_fast
    }
    default { miss "corner $::env(CHECK_CORNER) is not slow, typical or fast"; finish }
}
foreach file [list $def_file $sdc_file $rc_rules {*}$libs] {
    if {![file exists $file]} { miss "$file does not exist"; finish }
}
if {![string match *$corner* [file tail [lindex $libs 0]]]} { miss "[lindex $libs 0] is not the $corner library" }

# layout at one corner
foreach lef [list $tech_lef $cell_lef $macro_lef] { read_lef $lef }
foreach lib $libs { read_liberty $lib }
read_def $def_file

# The SDC's set_max_transition calls are recorded on their way to the timer.
set transition_limits {}
rename set_max_transition timer_set_max_transition
proc set_max_transition {args} {
    lappend ::transition_limits $args
    uplevel 1 [list timer_set_max_transition {*}$args]
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# parasitics
# The flow writes a SPEF beside the routed DEF for its slow and fast corners, and none for the typical
# corner, which is extracted here from the same wires with the kit's nominal rules.
set wired 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { incr wired }
}
set spef_file [file rootname $def_file]_$corner.spef
if {!$wired} {
    set_wire_rc -signal -layers $signal_layers
    set_wire_rc -clock -layers $clock_layers
    set_extraction_rules_file $rc_rules
    estimate_parasitics -placement
    set parasitics "estimated from placement"
} elseif {$corner eq "tt_025C_1v80"} {
    extract_parasitics -ext_model_file $rc_rules -for_timing
    set parasitics "extracted from $wired routed nets with [file tail $rc_rules]"
} elseif {[file exists $spef_file]} {
    read_spef $spef_file
    set parasitics "read from $spef_file"
} else {
    miss "routed layout $def_file has no $spef_file from the flow"
    finish
}
puts "layout $def_file, $corner, [file tail $sdc_file], parasitics $parasitics"

# clock-path limits of the SDC: the tightest for each clock
set limits {}
foreach call $transition_limits {
    if {"-clock_path" ni $call} continue
    set words [lsearch -all -inline -not -regexp $call {^-(clock_path|rise|fall)$}]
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
foreach clock [all_clocks] {
    if {![dict exists $limits [get_name $clock]]} { miss "clock [get_name $clock] has no set_max_transition -clock_path" }
}
if {![dict size $limits]} { finish }
puts "clock-path slew limits (ns): $limits"

# A clock driver without parasitics is a miss where its net has a load. Leaf buffers that the tree
# builder left without loads have no wire to annotate.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set driver [get_pins -quiet $name]
    if {![llength $driver]} { set driver [get_ports -quiet $name] }
    if {![llength $driver]} { miss "unread unannotated driver $name"; continue }
    if {![sta::is_clock [sta::find_pin [get_full_name $driver]]]} continue
    set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $driver]]
    if {[llength $loads] > 1} { lappend unannotated $name }
}

# branches of the clock network
# A pin's branch is the first cell below the clock's first fanout, followed down through cells that drive
# a single cell, so that the root's copies name the tree cell below them. Pins above every branch form
# the trunk.
proc clock_input {inst} {
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == input"] {
        if {[sta::is_clock $pin]} { return $pin }
    }
    return {}
}
proc load_count {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} { return 0 }
    llength [get_pins -quiet -of_objects $net -filter "direction == input"]
}
proc passes_clock {inst} {
    regexp {__(clk)?(buf|inv)_[0-9]+$|__clkdlybuf|__dlygate|__sdlclkp_} [get_name [$inst liberty_cell]]
}
proc output_pin {inst} { get_pins -quiet -of_objects $inst -filter "direction == output" }

# cells above a clock pin, from its source down to the cell that drives it (or the pin's own cell)
proc cells_above {pin} {
    set chain {}
    if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
        set chain [list [$pin instance]]
        set pin [clock_input [$pin instance]]
    }
    while {[llength $pin]} {
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} break
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {![llength $driver] || ![passes_clock [[lindex $driver 0] instance]]} break
        set inst [[lindex $driver 0] instance]
        set chain [linsert $chain 0 $inst]
        set pin [clock_input $inst]
    }
    return $chain
}

proc branch_of {chain} {
    set fanned 0
    foreach inst $chain {
        if {!$fanned} {
            set input [clock_input $inst]
            if {[llength $input] && [load_count $input] > 1} { set fanned 1 }
        }
        if {$fanned && [load_count [output_pin $inst]] != 1} { return [get_full_name $inst] }
    }
    return {}
}

proc gate_of {chain} {
    foreach inst [lreverse $chain] {
        if {[string match *sdlclkp* [get_name [$inst liberty_cell]]]} { return [get_full_name $inst] }
    }
    return -
}

# every pin of the core_clk trunk, from the port down to the inputs of the first branch cells
proc trunk_pins {port} {
    set pins [list $port]
    set nets [list [get_nets -quiet -of_objects $port]]
    set fanned 0
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
            if {[llength $loads] > 1} { set fanned 1 }
            foreach load $loads {
                lappend pins $load
                set inst [$load instance]
                set output [output_pin $inst]
                if {![passes_clock $inst] || ![llength $output] || ($fanned && [load_count $output] != 1)} continue
                lappend pins {*}$output
                lappend next [get_nets -quiet -of_objects $output]
            }
        }
        set nets $next
    }
    return $pins
}

# slew at every pin of the clock network, against the tightest limit of the clocks that reach it
set pins [get_pins -hierarchical *]
foreach port [get_ports *] { lappend pins [sta::find_pin [get_full_name $port]] }
set checked {}
set over {}
set kinds {}
set worst_of {}
set unclocked 0
foreach pin $pins {
    if {![sta::is_clock $pin]} continue
    set name [get_full_name $pin]
    set limit {}
    foreach clock [get_property $pin clocks] {
        set clock [get_name $clock]
        if {[dict exists $limits $clock] && ($limit eq "" || [dict get $limits $clock] < $limit)} {
            set limit [dict get $limits $clock]
        }
    }
    # a pin of the clock network that no clock reaches, such as one held by a case analysis, never switches
    if {$limit eq ""} {
        incr unclocked
        continue
    }
    set rise [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall] || max($rise, $fall) <= 0.0} {
        miss "no slew at clock pin $name"
        continue
    }
    set slew [expr {max($rise, $fall)}]
    if {[$pin is_top_level_port]} {
        set kind port
    } else {
        set cell [get_name [[$pin instance] liberty_cell]]
        set kind [switch -glob -- $cell {
            *sram* { string cat sram }
            *diode* { string cat diode }
            *sdlclkp* - *dlclkp* { string cat gate }
            *clkdly* - *dlygate* - *dlymetal* { string cat delay }
            *mux* { string cat mux }
            *df* - *dl* { string cat register }
            default { string cat buffer }
        }]
    }
    dict incr kinds $kind
    if {![dict exists $worst_of $kind] || $slew > [lindex [dict get $worst_of $kind] 1]} {
        dict set worst_of $kind [list $name $slew]
    }
    lappend checked [list $name $slew $limit]
    if {$slew > $limit} { lappend over [list $name $slew $limit] }
}
if {![llength $checked]} { miss "no clock pin is under a clock-path limit at $corner"; finish }
foreach entry $unannotated { miss "clock net at $entry has no parasitics" }

puts "clock pins by kind at $corner (count, worst slew in ns):"
dict for {kind count} $kinds {
    puts [format "  %-9s %5d  %.3f  %s" $kind $count [lindex [dict get $worst_of $kind] 1] [lindex [dict get $worst_of $kind] 0]]
}
puts "worst clock pins at $corner (slew, limit in ns, branch, nearest gate above):"
foreach entry [lrange [lsort -real -decreasing -index 1 $checked] 0 9] {
    set chain [cells_above [sta::find_pin [lindex $entry 0]]]
    set branch [branch_of $chain]
    puts [format "  %-52s %.3f  %.3f  %-40s %s" {*}$entry [expr {$branch eq "" ? "trunk" : $branch}] [gate_of $chain]]
}

# The core_clk trunk has no repair after the tree, so it keeps 10% of the SDC's limit in hand.
set clock_trunk_slew 0.18
puts "core_clk trunk at $corner (slew in ns, limit $clock_trunk_slew):"
foreach pin [trunk_pins [sta::find_pin core_clk]] {
    set name [get_full_name $pin]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    puts [format "  %-52s %.3f" $name $slew]
    if {$slew > $clock_trunk_slew} { miss [format "core_clk trunk pin %s at %.3f ns is over %.2f ns at %s" $name $slew $clock_trunk_slew $corner] }
}
set worst [lindex [lsort -real -decreasing -index 1 $checked] 0]
puts "$unclocked pins of the clock network carry no clock in [file tail $sdc_file]"
puts [format "%d clock pins at %s, worst slew %.3f ns at %s (limit %.3f)" [llength $checked] $corner \
    [lindex $worst 1] [lindex $worst 0] [lindex $worst 2]]
if {[llength $over]} { miss "[llength $over] of [llength $checked] clock pins are over their slew limit at $corner" }

finish
