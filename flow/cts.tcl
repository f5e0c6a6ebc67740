source flow/corners.tcl
read_corners 3_place
read_sdc $sdc_func
set_layer_values
set_extraction_rules_file $rc_rules_slow
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# conb_1 and o21ai_0 beside some cells break npc.2, so they keep a site free on either side in every legalisation
set_placement_padding -masters $padded_cells -left 1 -right 1

proc port_net {name} { [$::block findBTerm $name] getNet }
proc driver_of {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getInst] } }
    return NULL
}
proc place_near {inst x y} {
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
}

# dac lanes
# Scan data taken from a lane flop goes through a buffer of its own, so that the chain's wire loads
# neither the forwarded clock nor the data.
# Placement may have buffered the divider's output for the scan load; the clock buffer then takes the
# flop's own net again, and the repair buffer stays on the scan side, behind the local scan buffer.
proc flop_behind {input} {
    set net [$input getNet]
    set driver [driver_of $net]
    while {[$driver findITerm Q] eq "NULL"} {
        if {![regexp {__(clk)?buf_[0-9]+$} [[$driver getMaster] getName]]} { fail "[$driver getName] stands between a lane flop and its pin" }
        set net [[$driver findITerm A] getNet]
        set driver [driver_of $net]
    }
    if {$net ne [$input getNet]} {
        $input disconnect
        $input connect $net
    }
    return $driver
}
proc split_scan_loads {flop lane_input lane} {
    set loads {}
    foreach iterm [[[$flop findITerm Q] getNet] getITerms] {
        if {[$iterm isInputSignal] && $iterm ne $lane_input} { lappend loads $iterm }
    }
    if {![llength $loads]} return
    set loads [lmap iterm $loads { sta::find_pin [$iterm getName] }]
    set buffer [insert_buffer -load_pins $loads -buffer_cell $::lane_scan_cell -buffer_name dac${lane}_scan_buffer \
        -net_name dac${lane}_scan_data]
    return [$::block findInst [get_full_name $buffer]]
}
# The divider flop, the data and frame flops and one clkbuf_4 per output stand together at the lane's pins,
# so that the forwarded clock and the data leave through the same cells and the same short wires.
set lane_flops {}
foreach lane {0 1 2 3} {
    set ports [list dac${lane}_clk dac${lane}_data\[0\] dac${lane}_data\[1\] dac${lane}_frame]
    set x 0.0
    foreach port $ports { set x [expr {$x + [[[$block findBTerm $port] getBBox] xCenter] / double($dbu) / 4.0}] }
    set y [expr {[$core yMin] / double($dbu)}]

    set clock_buffer [driver_of [port_net dac${lane}_clk]]
    set divider [flop_behind [$clock_buffer findITerm A]]
    set cells [list $clock_buffer $divider {*}[split_scan_loads $divider [$clock_buffer findITerm A] $lane]]
    set flops [list $divider]
    foreach port [lrange $ports 1 end] {
        set net [port_net $port]
        set flop [driver_of $net]
        if {[$flop findITerm Q] eq "NULL"} { fail "$port is not driven by its lane flop" }
        lappend flops $flop
        lappend cells $flop {*}[split_scan_loads $flop NULL $lane]
        set name [string map {[ _ ] {}} $port]
        lappend cells [$block findInst [get_full_name [insert_buffer -net [$net getName] -buffer_cell $lane_buffer_cell \
            -location [list $x $y] -buffer_name ${name}_buffer -net_name ${name}_out]]]
    }
    foreach inst $cells { place_near $inst $x $y }
    dict set lane_flops $lane $flops
}

# port buffers
# Sign-off wants a buffer at every port that switches; clock inputs are left to the trees.
buffer_ports -buffer_cell $port_buffer_cell
detailed_placement

# clock gates of spread registers
# A gate whose registers spread over much of the die, such as the SRAM read capture beside all eight
# banks, needs a deep branch of its own, which can set the insertion delay of the whole tree. Such a gate
# gets a copy for each tile of the core that holds some of its registers, placed among them.
proc split_spread_gates {} {
    set block $::block
    set core [$block getCoreArea]
    set tile [expr {round($::clock_gate_tile * $::dbu)}]
    foreach gate [$block getInsts] {
        if {![string match *__sdlclkp_* [[$gate getMaster] getName]]} continue
        set groups {}
        set x0 [$core xMax]
        set y0 [$core yMax]
        set x1 [$core xMin]
        set y1 [$core yMin]
        foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            set box [[$iterm getInst] getBBox]
            set x0 [expr {min($x0, [$box xCenter])}]
            set y0 [expr {min($y0, [$box yCenter])}]
            set x1 [expr {max($x1, [$box xCenter])}]
            set y1 [expr {max($y1, [$box yCenter])}]
            dict lappend groups [list [expr {([$box xCenter] - [$core xMin]) / $tile}] \
                [expr {([$box yCenter] - [$core yMin]) / $tile}]] $iterm
        }
        if {($x1 - $x0) + ($y1 - $y0) < $::clock_gate_spread * $::dbu} continue
        set copy_index 0
        dict for {key iterms} $groups {
            if {$copy_index == 0} {
                set copy $gate
            } else {
                set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$copy_index"]
                foreach pin {CLK GATE SCE} { [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet] }
                set clock [odb::dbNet_create $block "[[[$gate findITerm GCLK] getNet] getName]_copy$copy_index"]
                [$copy findITerm GCLK] connect $clock
                foreach iterm $iterms {
                    $iterm disconnect
                    $iterm connect $clock
                }
            }
            set x 0.0
            set y 0.0
            foreach iterm $iterms {
                set box [[$iterm getInst] getBBox]
                set x [expr {$x + [$box xCenter] / double($::dbu) / [llength $iterms]}]
                set y [expr {$y + [$box yCenter] / double($::dbu) / [llength $iterms]}]
            }
            place_near $copy $x $y
            incr copy_index
        }
    }
    global_connect
    detailed_placement
}

proc build_tree {slew split} {
    if {$split} { split_spread_gates }
    clock_tree_synthesis -max_skew $::clock_max_skew -clone_clock_gates -max_slew $slew
}

proc core_insertion {} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set late 0.0
    foreach pin [clock_sinks core_clk] {
        set latency [pin_latency $pin $::slow_corner]
        if {[llength $latency]} { set late [expr {max($late, [lindex $latency 1])}] }
    }
    return $late
}

# core_clk root
# core_clk enters at the north edge; its tree starts from one buffer at the core's centre.
set center_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set center_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set root [insert_buffer -net [[port_net core_clk] getName] -buffer_cell $clock_root_cell \
    -location [list $center_x $center_y] -buffer_name core_clock_root -net_name core_clock_center]

# The port's own driver is weak, so a second buffer at the pin drives the wire down to the root.
set clock_pin [[$block findBTerm core_clk] getBBox]
set entry [insert_buffer -net [[port_net core_clk] getName] -buffer_cell $clock_root_cell \
    -location [list [expr {[$clock_pin xCenter] / double($dbu)}] [expr {[$core yMax] / double($dbu) - 5.0}]] \
    -buffer_name core_clock_entry -net_name core_clock_trunk]
detailed_placement
set_dont_touch [list $root $entry]
set_dont_touch [get_nets core_clock_trunk*]

# The delay lines are found before the tree builder buffers their ports.
set delay_lines {}
foreach lane {0 1} { dict set delay_lines $lane [delay_line_stages adc${lane}_clk] }

# The tree builder's result moves by 0.2 ns or more with small changes of the placement, so the tree is
# built for each of a few slew aims, with and without splitting the spread gates, and the one with the
# least insertion delay of core_clk at the slow corner is kept.
set best {}
foreach trial $clock_tree_trials {
    begin_trial
    build_tree {*}$trial
    set insertion [core_insertion]
    end_trial -undo
    puts [format "clock tree trial: slew %s, split gates %s, core_clk insertion %.3f ns at %s" {*}$trial $insertion $slow_corner]
    if {![llength $best] || $insertion < [lindex $best 1]} { set best [list $trial $insertion] }
}
build_tree {*}[lindex $best 0]
puts [format "clock tree kept: slew %s, split gates %s, core_clk insertion %.3f ns" {*}[lindex $best 0] [core_insertion]]
report_cts -out_file $report_dir/4_cts_tree.rpt
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc clock_net_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {CLK CLK_N}} { return [$iterm getNet] }
    }
    return NULL
}
proc move_clock_pin {inst net} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {CLK CLK_N}} {
            $iterm disconnect
            $iterm connect $net
        }
    }
}

# one leaf for each dac lane
# The tree builder spreads a lane's four flops over neighbouring leaves; all four move onto the leaf of
# the first data flop, so that the forwarded clock and the data start from one clock edge.
set lane_leaves {}
dict for {lane flops} $lane_flops {
    set leaf [clock_net_of [lindex $flops 1]]
    foreach flop $flops { move_clock_pin $flop $leaf }
    lappend lane_leaves [$leaf getName]
}
set_dont_touch [get_nets [lsort -unique $lane_leaves]]
# Repairs keep off the lane's cells and wires, so that the four outputs stay alike.
foreach lane {0 1 2 3} {
    foreach port [list dac${lane}_clk dac${lane}_data\[0\] dac${lane}_data\[1\] dac${lane}_frame] {
        set net [port_net $port]
        while {$net ne "NULL"} {
            set driver [driver_of $net]
            $net setDoNotTouch 1
            $driver setDoNotTouch 1
            set input [$driver findITerm A]
            set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        }
    }
}

# adc capture leaves
set capture_buffers {}
set capture_pins {}
# The capture registers take the delay line's output through one delay cell and one buffer at the pins of
# their lane, apart from the tree of the rest of the lane, whose gated branches would otherwise set their
# insertion delay. The delay cells are weak, and one driving the eight registers alone gave them 151 ps of
# clock slew at tt_025C_1v80, so the buffer drives them.
foreach lane {0 1} {
    set registers {}
    foreach bit {0 1 2 3} { lappend registers {*}[port_registers adc${lane}_data\[$bit\]] }
    set line_net [[[lindex [dict get $delay_lines $lane] end] findITerm X] getNet]
    set x 0.0
    set y 0.0
    foreach register $registers {
        set x [expr {$x + [[$register getBBox] xCenter] / double($dbu) / [llength $registers]}]
        set y [expr {$y + [[$register getBBox] yCenter] / double($dbu) / [llength $registers]}]
    }
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $adc_capture_cells 0]] adc${lane}_capture_delay]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $lane_buffer_cell] adc${lane}_capture_buffer]
    set delayed [odb::dbNet_create $block adc${lane}_capture_line]
    set capture [odb::dbNet_create $block adc${lane}_capture_clock]
    [$delay findITerm A] connect $line_net
    [$delay findITerm X] connect $delayed
    [$buffer findITerm A] connect $delayed
    [$buffer findITerm X] connect $capture
    place_near $delay $x $y
    place_near $buffer $x $y
    foreach register $registers { move_clock_pin $register $capture }
    set_dont_touch [get_nets [list adc${lane}_capture_line adc${lane}_capture_clock]]
    dict set capture_buffers $lane $delay
    dict set capture_pins $lane [lmap register $registers { sta::find_pin [[$register findITerm D] getName] }]
}
estimate_parasitics -placement

# The capture delay cell is sized up in delay until setup at the fast corner holds, which sets the insertion
# delay at the slow corner. A line that needs more than the last cell has too few stages.
proc capture_slack {pins} {
    with_output_to_variable text {
        report_checks -to $pins -path_delay max -scenes $::fast_corner -format slack_only -digits 4
    }
    set slack [lindex [lindex [split [string trim $text] \n] end] end]
    if {![string is double -strict $slack]} { fail "no capture slack in: $text" }
    return $slack
}
dict for {lane buffer} $capture_buffers {
    foreach cell $adc_capture_cells {
        $buffer swapMaster [[ord::get_db] findMaster $cell]
        estimate_parasitics -placement
        set slack [capture_slack [dict get $capture_pins $lane]]
        puts [format "adc%d capture delay %s: setup slack %.3f ns at %s" $lane $cell $slack $fast_corner]
        if {$slack >= $setup_margin} break
    }
    if {$slack < $setup_margin} { fail "adc$lane capture misses setup at $fast_corner with $adc_delay_stages delay stages" }
}
global_connect
detailed_placement
estimate_parasitics -placement

# sram clock leaves
puts "sram clock leaves: [strengthen_macro_clock_leaves] taken from drive 1 to 2"
detailed_placement
estimate_parasitics -placement

# cfg_clk insertion
# cfg_clk's tree is smaller than core_clk's, so delay cells after its port bring its mean insertion up to
# core_clk's at the slow corner.
proc mean_latency {clock} {
    set values {}
    foreach pin [clock_sinks $clock] {
        set latency [pin_latency $pin $::slow_corner]
        if {[llength $latency]} { lappend values [expr {([lindex $latency 0] + [lindex $latency 1]) / 2.0}] }
    }
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}
set core_mean [mean_latency core_clk]
set cfg_net [port_net cfg_clk]
set cfg_port [[$block findBTerm cfg_clk] getBBox]
set cfg_x [expr {[$cfg_port xCenter] / double($dbu)}]
set cfg_y [expr {[$core yMax] / double($dbu) - 5.0}]
set count 0
while {1} {
    set gap [expr {$core_mean - [mean_latency cfg_clk]}]
    set best ""
    foreach cell $cfg_delay_cells {
        begin_trial
        insert_buffer -net [$cfg_net getName] -buffer_cell $cell -location [list $cfg_x $cfg_y] \
            -buffer_name cfg_clock_delay -net_name cfg_clock_delayed
        estimate_parasitics -placement
        set trial_gap [expr {$core_mean - [mean_latency cfg_clk]}]
        end_trial -undo
        if {abs($trial_gap) < abs($gap) && ($best eq "" || abs($trial_gap) < abs($best_gap))} {
            set best $cell
            set best_gap $trial_gap
        }
    }
    if {$best eq ""} break
    insert_buffer -net [$cfg_net getName] -buffer_cell $best -location [list $cfg_x $cfg_y] \
        -buffer_name cfg_clock_delay -net_name cfg_clock_delayed
    estimate_parasitics -placement
    incr count
}
puts [format "cfg_clk: %d delay cells, mean insertion %.3f ns against core_clk's %.3f ns at %s" \
    $count [mean_latency cfg_clk] $core_mean $slow_corner]
detailed_placement

# sram address, mask and control pins
# Each pin gets a strong buffer of its own just outside the macro face that holds it, so that its edge is
# set by that buffer and a few microns of wire. Timing repair put inverter pairs and long wires there
# before, up to 0.137 ns at ss. Repairs keep off the buffer and its net.
proc face_location {macro pin_box master} {
    set box [$macro getBBox]
    set x [$pin_box xCenter]
    set y [$pin_box yCenter]
    set reach [expr {round($::sram_pin_buffer_reach * $::dbu)}]
    set faces [list \
        west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
        south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
    set face [lindex [lsort -stride 2 -index 1 -integer $faces] 0]
    switch $face {
        west { set x [expr {[$box xMin] - $reach - [$master getWidth]}] }
        east { set x [expr {[$box xMax] + $reach}] }
        south { set y [expr {[$box yMin] - $reach - [$master getHeight]}] }
        north { set y [expr {[$box yMax] + $reach}] }
    }
    list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]
}
set sram_buffer_master [[ord::get_db] findMaster $sram_pin_buffer_cell]
set sram_buffers 0
foreach macro [$block getInsts] {
    if {[[$macro getMaster] getName] ne $sram_master} continue
    foreach iterm [$macro getITerms] {
        if {![sram_buffered_pin $iterm]} continue
        set name [string map {\\ {} / _ [ _ ] {}} "[$macro getName]_[[$iterm getMTerm] getName]"]
        set buffer [insert_buffer -load_pins [sta::find_pin [$iterm getName]] -buffer_cell $sram_pin_buffer_cell \
            -location [face_location $macro [$iterm getBBox] $sram_buffer_master] \
            -buffer_name ${name}_buffer -net_name ${name}_drive]
        set buffer [$block findInst [get_full_name $buffer]]
        $buffer setDoNotTouch 1
        [[$buffer findITerm X] getNet] setDoNotTouch 1
        incr sram_buffers
    }
}
puts "sram pins: $sram_buffers buffers of $sram_pin_buffer_cell"
detailed_placement

# constraints again, now with the port budgets against the built trees
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# setup at the slow corner and hold at the fast one
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
puts "sram pin feeds: [strengthen_sram_pin_feeds] taken to drive 4"
detailed_placement
check_placement
global_connect
check_supplies
check_macros
estimate_parasitics -placement

write_stage 4_cts

stage_report 4_cts
report_checks -path_delay max -scenes $slow_corner -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $report_dir/4_cts_setup.rpt
report_checks -path_delay min -scenes $fast_corner -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $report_dir/4_cts_hold.rpt
report_clock_skew -scenes $slow_corner -digits 3 > $report_dir/4_cts_skew.rpt
report_clock_latency -scenes $slow_corner -digits 3 >> $report_dir/4_cts_skew.rpt
