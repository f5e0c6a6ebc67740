source flow/common.tcl

# Both corners in one session. The SRAM has only a typical view, which serves both.
proc read_corners {name} {
    define_corners $::slow_corner $::fast_corner
    foreach lef [list $::tech_lef $::cell_lef $::macro_lef] { read_lef $lef }
    foreach lib $::slow_libs { read_liberty -corner $::slow_corner $lib }
    foreach lib $::fast_libs { read_liberty -corner $::fast_corner $lib }
    set_dont_use $::dont_use_cells
    read_db $::db_dir/$name.odb
}

# Estimates follow the kit's extraction rules, so that placement and global routing see the wire loads
# that the routed layout will have.
proc read_constraints {} {
    read_sdc $::sdc_func
    set_propagated_clock [all_clocks]
    set_layer_values
    set_extraction_rules_file $::rc_rules_slow
}

# {early late} latency of a register clock pin's active edge at one corner
proc pin_latency {pin corner} {
    set active [expr {[string match *CLK_N [get_full_name $pin]] ? "f" : "r"}]
    with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
    foreach line [split $text \n] {
        if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)} $line -> clock edge rise_early rise_late fall_early fall_late]} continue
        set early [expr {$active eq "r" ? $rise_early : $fall_early}]
        set late [expr {$active eq "r" ? $rise_late : $fall_late}]
        if {$early eq "---"} continue
        set waveform [[sta::find_clock $clock] waveform]
        set source [sta::time_sta_ui [lindex $waveform [expr {$edge eq "^" ? 0 : 1}]]]
        return [list [expr {$early - $source}] [expr {$late - $source}]]
    }
    return {}
}

# {early late} arrival at an output port against the clock edge that launched it
proc port_arrival {port corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 4 [get_ports $port] }
    set early 1e9
    set late -1e9
    foreach line [split $text \n] {
        if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)} $line -> clock edge rise_early rise_late fall_early fall_late]} continue
        set waveform [[sta::find_clock $clock] waveform]
        set source [sta::time_sta_ui [lindex $waveform [expr {$edge eq "^" ? 0 : 1}]]]
        foreach value [list $rise_early $fall_early] { if {$value ne "---"} { set early [expr {min($early, $value - $source)}] } }
        foreach value [list $rise_late $fall_late] { if {$value ne "---"} { set late [expr {max($late, $value - $source)}] } }
    }
    return [list $early $late]
}

# register and macro clock pins of a clock
proc clock_sinks {clock} {
    set pins [all_registers -clock $clock -edge_triggered -clock_pins]
    if {$clock eq "core_clk"} {
        set pins [concat $pins [get_pins -quiet */u_macro/clk*]]
    }
    return [lsort -unique $pins]
}

proc mean_latency {clock} {
    set values {}
    foreach pin [clock_sinks $clock] {
        set latency [pin_latency $pin $::slow_corner]
        if {[llength $latency]} { lappend values [expr {([lindex $latency 0] + [lindex $latency 1]) / 2.0}] }
    }
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# The cfg_clk delay cells between its port and its entry buffer are taken out and chosen again, one at a
# time, while each brings cfg_clk's mean insertion nearer core_clk's. Returns {cells cfg_mean core_mean}.
# The delay cells' nets are marked do-not-touch once chosen, so a cell whose output edge is over the
# marked nets' aim once legalised is never chosen, since no repair could mend it later.
proc delayed_clock_slew {} {
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet cfg_clock_delayed*]] {
        foreach edge {slew_max_rise slew_max_fall} {
            set slew [get_property $pin $edge]
            if {[string is double -strict $slew]} { set worst [expr {max($worst, $slew)}] }
        }
    }
    return $worst
}

proc match_cfg_insertion {estimate} {
    set block [ord::get_db_block]
    set port_net [[$block findBTerm cfg_clk] getNet]
    set entry [$block findInst [get_full_name [get_cells cfg_clock_entry*]]]
    $entry setDoNotTouch 0
    set delays {}
    foreach inst [$block getInsts] {
        if {![string match cfg_clock_delay* [$inst getName]]} continue
        $inst setDoNotTouch 0
        [[$inst findITerm X] getNet] setDoNotTouch 0
        lappend delays $inst
    }
    foreach inst $delays {
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm X] getNet]
        foreach iterm [$output getITerms] {
            if {[$iterm getInst] eq $inst} continue
            $iterm disconnect
            $iterm connect $input
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }
    if {[[[$entry findITerm A] getNet] getName] ne [$port_net getName]} { fail "cfg_clk delay cells were not removed" }
    set location [$entry getLocation]
    set dbu [$block getDbUnitsPerMicron]
    set x [expr {[lindex $location 0] / double($dbu)}]
    set y [expr {[lindex $location 1] / double($dbu)}]
    estimate_parasitics $estimate
    set core_mean [mean_latency core_clk]
    set count 0
    while {1} {
        set gap [expr {$core_mean - [mean_latency cfg_clk]}]
        set best ""
        foreach cell $::cfg_delay_cells {
            begin_trial
            insert_buffer -net [$port_net getName] -buffer_cell $cell -location [list $x $y] \
                -buffer_name cfg_clock_delay -net_name cfg_clock_delayed
            detailed_placement
            estimate_parasitics $estimate
            set trial_gap [expr {$core_mean - [mean_latency cfg_clk]}]
            set trial_slew [delayed_clock_slew]
            end_trial -undo
            if {$trial_slew > $::cfg_delay_slew_aim} continue
            if {abs($trial_gap) < abs($gap) && ($best eq "" || abs($trial_gap) < abs($best_gap))} {
                set best $cell
                set best_gap $trial_gap
            }
        }
        if {$best eq ""} break
        insert_buffer -net [$port_net getName] -buffer_cell $best -location [list $x $y] \
            -buffer_name cfg_clock_delay -net_name cfg_clock_delayed
        estimate_parasitics $estimate
        incr count
    }
    set_dont_touch [get_cells -quiet cfg_clock_delay*]
    set_dont_touch [get_nets -quiet cfg_clock_delayed*]
    $entry setDoNotTouch 1
    list $count [mean_latency cfg_clk] $core_mean
}

proc stage_report {stage} {
    set file [open $::report_dir/${stage}_summary.rpt w]
    foreach {corner side label} [list $::slow_corner max setup $::fast_corner min hold] {
        set scene [sta::find_scene $corner]
        set worst [expr {[sta::worst_slack_scene $scene $side] * 1e9}]
        set total [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e9}]
        puts $file [format "%-5s %-14s wns %7.3f ns  tns %9.3f ns" $label $corner [expr {min($worst, 0)}] $total]
    }
    foreach {corner side label} [list $::fast_corner max setup $::slow_corner min hold] {
        set scene [sta::find_scene $corner]
        set worst [expr {[sta::worst_slack_scene $scene $side] * 1e9}]
        puts $file [format "%-5s %-14s worst slack %7.3f ns" $label $corner $worst]
    }
    lassign [worst_sram_pin_slew] pin slew
    puts $file [format "sram driven pins worst slew %.4f ns at %s (macro limit %.2f ns)" $slew $pin $::sram_pin_slew]

    # clock trees
    puts $file "\nclock          corner          sinks  insertion mean  max     skew (ns)"
    foreach clock {core_clk cfg_clk adc0_clk adc1_clk} {
        set pins [clock_sinks $clock]
        foreach corner [list $::slow_corner $::fast_corner] {
            set middles {}
            set lates {}
            foreach pin $pins {
                set latency [pin_latency $pin $corner]
                if {![llength $latency]} continue
                lappend middles [expr {([lindex $latency 0] + [lindex $latency 1]) / 2.0}]
                lappend lates [lindex $latency 1]
            }
            set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
            puts $file [format "%-14s %-14s %6d %8.3f %8.3f %8.3f" $clock $corner [llength $middles] $mean \
                [tcl::mathfunc::max {*}$lates] [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}]]
        }
    }

    # adc capture: latency at the lane's input registers
    puts $file "\nadc lane  corner          capture insertion, early  late  mean (ns)"
    foreach lane {0 1} {
        set ends {}
        foreach bit {0 1 2 3} {
            foreach register [port_registers adc${lane}_data\[$bit\]] {
                foreach iterm [$register getITerms] {
                    if {[[$iterm getMTerm] getName] in {CLK CLK_N}} { lappend ends [sta::find_pin [$iterm getName]] }
                }
            }
        }
        foreach corner [list $::slow_corner $::fast_corner] {
            set early {}
            set late {}
            foreach pin $ends {
                lassign [pin_latency $pin $corner] pin_early pin_late
                lappend early $pin_early
                lappend late $pin_late
            }
            set mean [expr {([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / (2.0 * [llength $early])}]
            puts $file [format "adc%d      %-14s %8.3f %8.3f %8.3f" $lane $corner \
                [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] $mean]
        }
    }

    # dac lanes: clock-to-port of the forwarded clock, data and frame
    puts $file "\ndac lane  corner          clk            data0          data1          frame          spread (ns, early:late)"
    foreach lane {0 1 2 3} {
        foreach corner [list $::slow_corner $::fast_corner] {
            set line [format "dac%d      %-14s" $lane $corner]
            set early {}
            set late {}
            foreach port [list dac${lane}_clk dac${lane}_data\[0\] dac${lane}_data\[1\] dac${lane}_frame] {
                lassign [port_arrival $port $corner] port_early port_late
                append line [format " %6.3f:%6.3f" $port_early $port_late]
                lappend early $port_early
                lappend late $port_late
            }
            set spread [expr {max([tcl::mathfunc::max {*}$early] - [tcl::mathfunc::min {*}$early], \
                [tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late])}]
            puts $file [format "%s %6.3f" $line $spread]
        }
    }
    close $file
}


# routed layout repairs
# parasitics extracted from the routed wires, max rules at the slow corner and min rules at the fast one
proc extract_corners {stage} {
    foreach {corner rules} [list $::slow_corner $::rc_rules_slow $::fast_corner $::rc_rules_fast] {
        extract_parasitics -ext_model_file $rules
        write_spef $::db_dir/${stage}_$corner.spef
    }
    foreach corner [list $::slow_corner $::fast_corner] {
        read_spef -corner $corner $::db_dir/${stage}_$corner.spef
    }
}

# violations left by routing: setup at ss (short of the margin), hold at ff, slew and capacitance at every corner
# Data slew is counted against the repair's aim, 20% under the SDC's limit, since sign-off's extraction
# read up to 1.02 ns on nets that this stage's own had under 1.0 ns (run 016).
proc violations {} {
    # scan_en and test_mode are free here, since sign-off measures the slew of the nets they hold in func
    # mode too: an inverter of test_mode read 1.02 ns in sign-off and a constant's 0.007 ns here (run 016)
    unset_case_analysis [get_ports {scan_en test_mode}]
    set_max_transition [expr {$::data_slew_limit * (1.0 - $::data_slew_margin / 100.0)}] [current_design]
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
    set_max_transition $::data_slew_limit [current_design]
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    set electrical [regexp -all -line {\(VIOLATED\)} $text]
    set setup [expr {min(0.0, [sta::worst_slack_scene [sta::find_scene $::slow_corner] max] * 1e9 - $::eco_setup_margin)}]
    set hold [expr {min(0.0, [sta::worst_slack_scene [sta::find_scene $::fast_corner] min] * 1e9)}]
    set sram_feeds [llength [slow_sram_pin_feeds]]
    list $setup $hold $electrical $sram_feeds [llength [slow_clock_pins]] [llength [slow_sram_pins]]
}

# each net's pins and their cells' places, to find the nets that the repairs change
proc net_signatures {} {
    set signatures {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [list [$iterm getName] {*}[[$iterm getInst] getLocation] [[[$iterm getInst] getMaster] getName]]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

# Cells marked do-not-touch (the dac lanes, the sram pin pairs, the clock trunks and the data delay
# lines) and the cells placed by rule are held in place while the others are legalised, and none may
# have moved at the end.
proc marked_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst isDoNotTouch] || [odb::dbIntProperty_find $inst rule_placed] ne "NULL"} {
            dict set cells [$inst getName] [list {*}[$inst getLocation] [$inst getPlacementStatus] [[$inst getMaster] getName]]
        }
    }
    return $cells
}

# A fixed cell that repair resized stays fixed where it overlaps nothing fixed, and is legalised again
# otherwise (legalise), which the summary counts apart from the cells that moved.
proc legalise_around_marked {} {
    set locked {}
    dict for {name place} $::marked {
        set inst [[ord::get_db_block] findInst $name]
        if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    legalise
    foreach inst $locked { $inst setPlacementStatus PLACED }
    fix_rule_placed
}

# New, removed and moved pins lose their wires, as do nets newly given the spacing rule, and the router
# joins them again. Returns the nets rerouted, the router's markers and the antenna violations.
proc route_changes {old stage} {
    set block [ord::get_db_block]
    set changed 0
    dict for {name pins} [net_signatures] {
        if {[dict exists $old $name] && [dict get $old $name] eq $pins} continue
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        incr changed
    }
    foreach net [rule_clock_nets] {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        incr changed
    }
    global_route -end_incremental
    set drc $::report_dir/${stage}_drc.rpt
    detailed_route -output_drc $drc -bottom_routing_layer met1 -top_routing_layer met4 \
        -droute_time_limit $::route_time_limit -verbose 1
    set antennas [check_antennas -report_file $::report_dir/${stage}_antennas.rpt]
    for {set round 0} {$antennas > 0 && $round < $::antenna_rounds} {incr round} {
        repair_antennas $::antenna_diode -ratio_margin $::antenna_margin
        detailed_route -output_drc $drc -bottom_routing_layer met1 -top_routing_layer met4 \
            -droute_time_limit $::route_time_limit -verbose 1
        set antennas [check_antennas -report_file $::report_dir/${stage}_antennas.rpt]
    }
    set markers [drt::detailed_route_num_drvs]
    global_connect
    check_supplies
    list $changed $markers $antennas
}
