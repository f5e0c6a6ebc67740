source flow/corners.tcl
read_corners 7_eco
set ::clock_tree_built 1
read_constraints
set_thread_count $route_threads
set block [ord::get_db_block]
set hold_fixed 1
set_placement_padding -masters $eco_padded_cells -left 1 -right 1
set marked [marked_cells]
set work $::env(FLOW_BUILD)/crosstalk_repair
file delete -force $work
file mkdir $work

# switching windows of the layout as it stands, func mode, setup at the slow corner and hold at the fast
# one, in sessions of their own on this stage's extraction
proc analyse {round} {
    set folder $::work/round$round
    file mkdir $folder/layout
    write_def $folder/layout/final.def
    set sessions {}
    foreach corner [list $::slow_corner $::fast_corner] {
        lappend sessions [format {XTALK_CORNER=%s XTALK_SPEF=%s XTALK_TABLE=%s %s scripts/crosstalk_timing.tcl > %s 2>&1 &} \
            $corner $::db_dir/7_crosstalk_$corner.spef $folder/func_$corner.tsv $::env(XTALK_PNR_RUN) $folder/func_$corner.log]
    }
    set ::env(XTALK_RUN) $folder
    set ::env(XTALK_MODE) func
    set ::env(XTALK_ROOT) [pwd]
    set ::env(XTALK_SWITCHING_WINDOWS) 1
    set ::env(XTALK_KEEP_SPEF) 1
    exec sh -c "[join $sessions { }] wait"
    foreach corner [list $::slow_corner $::fast_corner] {
        set log [open $folder/func_$corner.log]
        set text [read $log]
        close $log
        if {![regexp {endpoints under the windows} $text]} { fail "window analysis at $corner did not finish, see $folder/func_$corner.log" }
    }

    # failing endpoints, and the delay that the windows add to each net of their paths
    set failing {setup 0 setup_worst 0.0 hold 0 hold_worst 0.0}
    set victims {}
    foreach {corner side kind} [list $::slow_corner max setup $::fast_corner min hold] {
        set window {}
        set grounded {}
        set nets {}
        set file [open $folder/window_func_$corner.tsv]
        while {[gets $file line] >= 0} {
            set fields [split $line \t]
            if {[lindex $fields 0] eq "endpoint" && [lindex $fields 2] eq $side} {
                set slack [lindex $fields 6]
                if {$slack < ($side eq "max" ? $::crosstalk_setup_margin : 0.0)} {
                    dict incr failing $kind
                    dict set failing ${kind}_worst [expr {min([dict get $failing ${kind}_worst], $slack)}]
                }
            } elseif {[lindex $fields 0] eq "point" && [lindex $fields 2] eq $side} {
                lassign $fields - view - endpoint pin net arrival increment
                dict set $view $endpoint,$pin $increment
                if {$view eq "window" && $net ne "-"} { dict lappend nets $endpoint $pin $net }
            }
        }
        close $file
        dict for {endpoint pins} $nets {
            set added {}
            foreach {pin net} $pins {
                if {![dict exists $grounded $endpoint,$pin]} continue
                set delay [expr {[dict get $window $endpoint,$pin] - [dict get $grounded $endpoint,$pin]}]
                if {[dict exists $added $net]} { set delay [expr {$delay + [dict get $added $net]}] }
                dict set added $net $delay
            }
            dict for {net delay} $added {
                if {![dict exists $victims $net] || abs($delay) > abs([dict get $victims $net])} { dict set victims $net $delay }
            }
        }
    }
    # Reset and scan_en nets behind a planned buffer, with their routed couplings in the glitch model of the
    # tree plans. Every coupling counts, since a glitch needs no window to line up with the aggressor.
    dict set failing glitch {}
    set file [open $folder/couplings_func_$::fast_corner.tsv]
    while {[gets $file line] >= 0} {
        set fields [split $line \t]
        if {[lindex $fields 0] ne "net" || [lindex $fields 2] ni {reset constant}} continue
        set net [[ord::get_db_block] findNet [lindex $fields 1]]
        if {$net eq "NULL"} continue
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![dict exists $::glitch_holding [[$driver getMaster] getName]]} continue
        set coupled [expr {[lindex $fields 4] + [lindex $fields 5] + [lindex $fields 6]}]
        if {[glitch_excess $driver $coupled] > 0} { dict lappend failing glitch [lindex $fields 1] }
    }
    close $file
    list $failing $victims
}

proc summary_line {label failing} {
    format "%s: %d setup checks at %s under %.2f ns under the windows (worst %.3f ns), %d hold checks at %s (worst %.3f ns), %d reset or scan_en nets over the glitch model's bound" $label \
        [dict get $failing setup] $::slow_corner $::crosstalk_setup_margin [dict get $failing setup_worst] \
        [dict get $failing hold] $::fast_corner [dict get $failing hold_worst] [llength [dict get $failing glitch]]
}
proc failing_count {failing} {
    expr {[dict get $failing setup] + [dict get $failing hold] + [llength [dict get $failing glitch]]}
}

# A round can leave more checks failing than the one before, since its reroutes move other nets. The
# layout of every round is kept, and the stage ends on the best: fewest failing checks, then the better
# worst slack.
proc keep_round {round failing markers antennas} {
    write_db $::work/round$round.odb
    set moved {}
    set resized 0
    dict for {name place} $::marked {
        set inst [[ord::get_db_block] findInst $name]
        if {$inst ne "NULL" && [[$inst getMaster] getName] ne [lindex $place 3]} {
            incr resized
        } elseif {$inst eq "NULL" || [$inst getLocation] ne [lrange $place 0 1]} {
            lappend moved $name
        }
    }
    dict set ::states $round [list $markers $antennas [violations] $moved $resized]
    set score [list [failing_count $failing] \
        [expr {-min([dict get $failing setup_worst], [dict get $failing hold_worst])}]]
    if {![info exists ::best] || [lindex $score 0] < [lindex $::best 1 0] ||
        ([lindex $score 0] == [lindex $::best 1 0] && [lindex $score 1] < [lindex $::best 1 1])} {
        set ::best [list $round $score]
    }
}

extract_corners 7_crosstalk
lassign [analyse 0] failing victims
keep_round 0 $failing 0 0
set history [list [summary_line "before" $failing]]
puts [lindex $history end]

# A round times the repairs on the windows' parasitics, couplings doubled at the slow corner and removed
# at the fast one where the neighbours switch together, so that slew repair, sizing a victim's driver up,
# a buffer that splits its run, and hold delay cells act on what the windows add. A victim that neither move changed,
# with at least crosstalk_spacing_delay from its windows, takes the clock nets' double spacing and is
# routed again. Rounds stop when one gains nothing.
set rounds 0
set changed 0
set spaced 0
set markers 0
set antennas 0
while {$rounds < $crosstalk_rounds && [failing_count $failing] > 0} {
    incr rounds
    set old [net_signatures]

    # slew on the extracted parasitics as they are, then timing on the windows' parasitics
    global_route -start_incremental
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_design -slew_margin $data_slew_margin -cap_margin $data_cap_margin -max_wire_length $max_wire_length
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    # Both sides of each corner as the analysis reads them: a setup check's capture clock takes the early
    # side, whose clock nets lose their couplings, and with the late side alone an endpoint read +0.159 ns
    # here and -0.079 ns in the analysis.
    set folder $work/round[expr {$rounds - 1}]
    foreach corner [list $slow_corner $fast_corner] {
        read_spef -corner $corner -max $folder/late_func_$corner.spef
        read_spef -corner $corner -min $folder/early_func_$corner.spef
    }
    repair_timing -setup -setup_margin $crosstalk_setup_margin -sequence $crosstalk_setup_moves
    repair_timing -hold -hold_margin $eco_hold_margin
    set touched [net_signatures]
    set ranked [lsort -real -decreasing -stride 2 -index 1 $victims]
    foreach {name delay} $ranked {
        if {$delay < $crosstalk_spacing_delay} break
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getNonDefaultRule] ne "NULL" || [$net isDoNotTouch]} continue
        if {![dict exists $old $name] || ![dict exists $touched $name] || [dict get $old $name] ne [dict get $touched $name]} continue
        if {[odb::dbIntProperty_find $net spacing_rule] eq "NULL"} {
            odb::dbIntProperty_create $net spacing_rule 1
            incr spaced
        }
    }
    foreach name [dict get $failing glitch] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getNonDefaultRule] ne "NULL" || [odb::dbIntProperty_find $net spacing_rule] ne "NULL"} continue
        odb::dbIntProperty_create $net spacing_rule 1
        incr spaced
    }
    legalise_around_marked
    check_placement

    lassign [route_changes $old 7_crosstalk] count markers antennas
    incr changed $count
    extract_corners 7_crosstalk
    set previous $failing
    lassign [analyse $rounds] failing victims
    keep_round $rounds $failing $markers $antennas
    lappend history [summary_line "round $rounds" $failing]
    puts [lindex $history end]
    puts [format "grounded after round %d: setup short of the eco margin %.3f ns, hold %.3f ns, %d slew or capacitance violations, %d slow sram pin feeds, %d slow clock pins, %d slow sram pins" $rounds {*}[lindex [dict get $states $rounds] 2]]
    set gain [expr {[failing_count $previous] - [failing_count $failing]}]
    if {$gain <= 0 && [dict get $failing setup_worst] <= [dict get $previous setup_worst] && [dict get $failing hold_worst] <= [dict get $previous hold_worst]} break
}
lappend history "kept: [expr {[lindex $best 0] ? "round [lindex $best 0]" : "the layout before the repair"}]"

# The kept round's database and DEF become the stage's own, and its figures are the stage's.
set kept [lindex $best 0]
file copy -force $work/round$kept.odb $db_dir/7_crosstalk.odb
file copy -force $work/round$kept/layout/final.def $db_dir/7_crosstalk.def
lassign [dict get $states $kept] markers antennas after moved resized

set summary [open $report_dir/7_crosstalk.rpt w]
puts $summary [join $history \n]
puts $summary "rounds $rounds\nnets rerouted $changed\nnets given the spacing rule $spaced"
puts $summary "kept layout: router markers $markers, antenna violations $antennas"
puts $summary [format "kept layout, grounded: setup short of the eco margin %.3f ns, hold %.3f ns, %d slew or capacitance violations, %d slow sram pin feeds, %d slow clock pins, %d slow sram pins" {*}$after]
puts $summary "cells marked do-not-touch or placed by rule moved or removed [llength $moved], resized by repair $resized"
close $summary
if {$markers > 0} { fail "$markers router markers after the crosstalk repair, see $report_dir/7_crosstalk_drc.rpt" }
if {$antennas > 0} { fail "$antennas antenna violations after the crosstalk repair" }
if {[llength $moved]} { fail "cells marked do-not-touch or placed by rule moved or removed by the crosstalk repair: [lrange $moved 0 9]" }
if {[lindex $after 5] > 0} { fail "[lindex $after 5] sram pins over $sram_pin_slew ns at $slow_corner after the crosstalk repair" }
