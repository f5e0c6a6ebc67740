source flow/settings.tcl
set_thread_count $thread_count

set misses 0
proc miss {text} {
    puts "MISS: $text"
    incr ::misses
}
proc finish {name} {
    if {$::misses} {
        puts "$name: $::misses misses"
        exit 1
    }
    puts "$name: pass"
    exit 0
}

# inputs
foreach variable {CHECK_DB CHECK_SDC CHECK_CORNER} {
    if {![info exists ::env($variable)]} { miss "$variable is not set"; exit 1 }
}
set def_file $::env(CHECK_DB)
set sdc_file $::env(CHECK_SDC)
foreach file [list $def_file $sdc_file] {
    if {![file exists $file]} { miss "$file does not exist"; exit 1 }
}
switch $::env(CHECK_CORNER) {
    slow {
        set corner $slow_corner
        set libs $slow_libs
        set rc_rules $rc_rules_slow
    }
    fast {
        set corner $fast_corner
        set libs $fast_libs
        set rc_rules $rc_rules_fast
    }
    default { miss "corner $::env(CHECK_CORNER) is neither slow nor fast"; exit 1 }
}

# layout at one corner
# One corner a session, because a generated clock's latency mixes the corners that are loaded together.
foreach lef [list $tech_lef $cell_lef $macro_lef] { read_lef $lef }
foreach lib $libs { read_liberty $lib }
read_def $def_file

# The SDC's set_max_transition calls are recorded on their way to the timer, for the clock slew check.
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
# A routed layout is extracted; one that has no wires yet is estimated from placement with the same rules.
set wired 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { incr wired }
}
if {$wired} {
    extract_parasitics -ext_model_file $rc_rules -for_timing
    set parasitics "extracted from $wired routed nets"
} else {
    set_wire_rc -signal -layers $signal_layers
    set_wire_rc -clock -layers $clock_layers
    set_extraction_rules_file $rc_rules
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
puts "layout $def_file, $corner, [file tail $sdc_file], parasitics $parasitics"

# {clock source_edge pin_transition early late} for every clock edge that reaches an object,
# in ns after that edge at the clock's source
proc arrivals {object} {
    with_output_to_variable text { report_arrival -digits 4 $object }
    set found {}
    foreach line [split $text \n] {
        if {[string trim $line] eq ""} continue
        # the timer's own messages can land in the captured report
        if {[regexp {^\[(INFO|WARNING) [A-Z]+-[0-9]+\]} [string trim $line]]} continue
        if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} [string trim $line] -> \
                clock edge rise_early rise_late fall_early fall_late]} {
            miss "unread arrival line for [get_full_name $object]: $line"
            continue
        }
        set waveform [[lindex [get_clocks $clock] 0] waveform]
        set start [sta::time_sta_ui [lindex $waveform [expr {$edge eq "^" ? 0 : 1}]]]
        foreach transition {r f} early [list $rise_early $fall_early] late [list $rise_late $fall_late] {
            if {$early eq "---" || $late eq "---"} continue
            lappend found [list $clock $edge $transition [expr {$early - $start}] [expr {$late - $start}]]
        }
    }
    return $found
}

# {early late} latency of the edge that a clock pin acts on, or {} where the clock does not reach it
proc pin_latency {pin clock} {
    set transition [expr {[string match */CLK_N [get_full_name $pin]] ? "f" : "r"}]
    set early {}
    set late {}
    foreach arrival [arrivals $pin] {
        lassign $arrival name edge pin_transition pin_early pin_late
        if {$name ne $clock || $pin_transition ne $transition} continue
        lappend early $pin_early
        lappend late $pin_late
    }
    if {![llength $late]} { return {} }
    list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }
proc spread {values} { expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]} }
