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
proc place_near {inst x y} {
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    mark_rule_placed $inst
}

# dac lanes
# Scan data taken from a lane flop goes through a buffer of its own, so that the chain's wire loads
# neither the forwarded clock nor the data.
# Placement may have buffered the divider's output for the scan load, with a buffer or an inverter pair;
# the clock buffer then takes the flop's own net again, and the repair cells stay on the scan side,
# behind the local scan buffer.
proc flop_behind {input} {
    set net [$input getNet]
    set driver [driver_of $net]
    set inversions 0
    while {[$driver findITerm Q] eq "NULL"} {
        set master [[$driver getMaster] getName]
        if {![regexp {__(clk)?(buf|inv)_[0-9]+$} $master -> clock kind]} { fail "[$driver getName] stands between a lane flop and its pin" }
        if {$kind eq "inv"} { incr inversions }
        set net [[$driver findITerm A] getNet]
        set driver [driver_of $net]
    }
    if {$inversions % 2} { fail "an odd number of inverters stands between [$driver getName] and its lane pin" }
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
legalise

# reset test muxes
# The roots of each reset tree hang on the test mux behind its synchronizer, which placement sizes for
# them and leaves free until the port buffer above stands. Repair here then took the core reset's mux down
# to mux2_2, 0.2 ns slower into the roots (run 030), so it is sized again now and marked.
foreach inst [$block getInsts] {
    if {![regexp {^(core|cfg)_reset_(root[0-9]+|stem)$} [$inst getName]]} continue
    set mux [driver_of [[$inst findITerm A] getNet]]
    if {$mux eq "NULL" || ![string match *__mux2_* [[$mux getMaster] getName]]} continue
    $mux setDoNotTouch 0
    swap_master $mux [[ord::get_db] findMaster $reset_mux_cell]
    $mux setDoNotTouch 1
}
legalise

# free sites beside the macros
# Cells that must stand at an SRAM pin are placed in free sites of the rows nearest it, since several pins
# of one face lie within a few microns and the legaliser would push some cells far out. Taps, macros, fixed
# cells and cells placed so are kept clear.
init_free_sites

# sram clock gates
# Each macro clock pin has its own gate in the SRAM wrapper, which stands right outside the macro at the
# pin, so that the tree reaches the gate and the gate drives only the pin and a few microns of wire.
set sram_gates {}
foreach macro [$block getInsts] {
    if {[[$macro getMaster] getName] ne $sram_master} continue
    foreach pin {clk0 clk1} {
        set iterm [$macro findITerm $pin]
        set gate [driver_of [$iterm getNet]]
        if {$gate eq "NULL" || ![string match *__sdlclkp_* [[$gate getMaster] getName]]} {
            fail "[$macro getName]/$pin is not driven by a clock gate"
        }
        set box [$iterm getBBox]
        place_fixed $gate [free_site [$gate getMaster] [$box xCenter] [$box yCenter] [expr {round(30 * $dbu)}]]
        lappend sram_gates $iterm $gate
    }
}
global_connect
legalise

# clock gate copies
# A gate with registers in several places gets a copy for each group of them, placed among them; the
# first group stays on the gate itself.
proc copy_gate_for_groups {gate groups} {
    set copy_index 0
    foreach iterms $groups {
        if {$copy_index == 0} {
            set copy $gate
        } else {
            while {[$::block findInst "[$gate getName]_copy$copy_index"] ne "NULL"} { incr copy_index }
            set copy [odb::dbInst_create $::block [$gate getMaster] "[$gate getName]_copy$copy_index"]
            foreach pin {CLK GATE SCE} { connect_open [$copy findITerm $pin] [[$gate findITerm $pin] getNet] }
            set clock [odb::dbNet_create $::block "[[[$gate findITerm GCLK] getNet] getName]_copy$copy_index"]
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

# 1 where a macro overlaps the box
proc macro_within {x0 y0 x1 y1} {
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} { return 1 }
    }
    return 0
}

proc gate_loads {gate} {
    set loads {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

# Loads split in halves across the longer side of their box until each half holds at most count and its
# box holds no macro. A copy among registers on both sides of a history bank stood at the bank's face, and
# its branch ran round the bank to the farther ones, core_clk's latest sinks at 3.542 ns (run 044).
proc split_loads {iterms count} {
    set points [lmap iterm $iterms { set box [[$iterm getInst] getBBox]; list $iterm [$box xCenter] [$box yCenter] }]
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $iterms] < 2} { return [list $iterms] }
    if {[llength $iterms] <= $count && ![macro_within [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
        [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]} { return [list $iterms] }
    set points [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
    set half [expr {[llength $points] / 2}]
    set iterms [lmap point $points { lindex $point 0 }]
    concat [split_loads [lrange $iterms 0 $half-1] $count] [split_loads [lrange $iterms $half end] $count]
}

# clock gates of many registers
# A gate drives a single inverter, which the tree then fans out to all of the gate's registers. Behind the
# two history shift gates of u_adapt, with 162 and 169 registers, that took five levels, and those
# registers set core_clk's insertion at 3.514 ns (run 028). A gate of more registers than the settings
# allow gets a copy for each group of them, split by place.
proc split_large_gates {} {
    set split 0
    foreach gate [$::block getInsts] {
        if {![string match *__sdlclkp_* [[$gate getMaster] getName]] || [$gate isDoNotTouch]} continue
        set loads [gate_loads $gate]
        if {[llength $loads] <= $::clock_gate_most} continue
        copy_gate_for_groups $gate [split_loads $loads $::clock_gate_group]
        incr split
    }
    global_connect
    legalise
    return $split
}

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
        foreach iterm [gate_loads $gate] {
            set box [[$iterm getInst] getBBox]
            set x0 [expr {min($x0, [$box xCenter])}]
            set y0 [expr {min($y0, [$box yCenter])}]
            set x1 [expr {max($x1, [$box xCenter])}]
            set y1 [expr {max($y1, [$box yCenter])}]
            dict lappend groups [list [expr {([$box xCenter] - [$core xMin]) / $tile}] \
                [expr {([$box yCenter] - [$core yMin]) / $tile}]] $iterm
        }
        if {($x1 - $x0) + ($y1 - $y0) < $::clock_gate_spread * $::dbu} continue
        copy_gate_for_groups $gate [dict values $groups]
    }
    global_connect
    legalise
}

# The tree builder puts its first cell at the middle of the sinks, up to 300 um from the root, or starts
# two branches right at the root. The root hangs on the trunk, which no repair may change, so its own net
# stays short: its first cells are moved beside it, and the nets below them, which repairs can mend, take
# the distance. A single first cell shares its branches with a copy beside it, since one clkinv_16
# driving two branches 250 um apart came to 0.28 ns on the routed wires, and the repairs' copies of it then
# overloaded the root's net (run 024). A copy of the root, which release 1.2 made where the tree started
# with two branches, loaded the trunk to 0.193 ns at ss (run 022).
proc build_tree {slew split} {
    if {$split} { split_spread_gates }
    clock_tree_synthesis -max_skew $::clock_max_skew -clone_clock_gates -max_slew $slew -buf_list $::clock_tree_cells \
        -apply_ndr full
    size_clock_gates
    set root [$::block findInst core_clock_root]
    set first [driver_loads [[$root findITerm X] getNet]]
    if {[llength $first] == 1 && ![[lindex $first 0] isDoNotTouch]} {
        set first [lindex $first 0]
        $first setLocation {*}[$root getLocation]
        mark_rule_placed $first
        if {[llength [driver_loads [[output_of $first] getNet]]] > 1} { split_clock_driver $first }
    } else {
        foreach inst $first {
            if {![$inst isDoNotTouch]} {
                $inst setLocation {*}[$root getLocation]
                mark_rule_placed $inst
            }
        }
    }
    legalise
}
proc driver_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] } }
    return $loads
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

# core_clk trunk
# core_clk enters at the north edge and its tree starts from a clkbuf_16 at the core's centre, 800 um
# away on met4. At the pin a clkinv_8, which loads the port little, feeds a clkinv_16 that drives the
# whole trunk into the root alone, and the root's input reads about 0.165 ns at ss. A clkinv_16 alone at
# the pin gave the port 0.203 ns, and below an inverter root the tree builder used no inverters and came
# later. A second inverter pair halfway took the trunk to 0.142 ns but added 0.11 ns to every sink, and
# core_clk's insertion then came to 3.526 ns on a later netlist (run 024).
set pin_x [expr {[[[$block findBTerm core_clk] getBBox] xCenter] / double($dbu)}]
set pin_y [expr {[$core yMax] / double($dbu) - 5.0}]
set center_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set center_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set trunk_stages [list \
    core_clock_entry $clock_entry_inverter $pin_x $pin_y \
    core_clock_driver $clock_trunk_inverter $pin_x $pin_y \
    core_clock_root $clock_root_cell $center_x $center_y]
set port_net [port_net core_clk]
set center [odb::dbNet_create $block core_clock_center]
foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $center
}
set input $port_net
set trunk_objects {}
foreach {name master x y} $trunk_stages {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [expr {$name eq "core_clock_root" ? $center : [odb::dbNet_create $block ${name}_out]}]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $input }
        if {[$iterm isOutputSignal]} { $iterm connect $output }
    }
    place_near $inst $x $y
    lappend trunk_objects $inst $input
    set input $output
}
global_connect
legalise
foreach object $trunk_objects { $object setDoNotTouch 1 }

puts "clock gates split by their register count: [split_large_gates]"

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
# Such a leaf also drives other flops, up to 150 um away, and marked do-not-touch with them it came to
# 0.179 ns at ss (run 025). The lane flops therefore go to a copy of the leaf's driver, on the same input
# net, placed among them, and only that leaf is marked.
set lane_leaves {}
dict for {lane flops} $lane_flops {
    set leaf [clock_net_of [lindex $flops 1]]
    foreach flop $flops { move_clock_pin $flop $leaf }
}
set shared {}
dict for {lane flops} $lane_flops {
    dict lappend shared [[clock_net_of [lindex $flops 1]] getName] {*}$flops
}
dict for {name flops} $shared {
    set copy [copy_beside [driver_of [$block findNet $name]]]
    set own [[output_of $copy] getNet]
    set x 0.0
    set y 0.0
    foreach flop $flops {
        move_clock_pin $flop $own
        set box [$flop getBBox]
        set x [expr {$x + [$box xCenter] / double($dbu) / [llength $flops]}]
        set y [expr {$y + [$box yCenter] / double($dbu) / [llength $flops]}]
    }
    place_near $copy $x $y
    lappend lane_leaves [$own getName]
}
global_connect
legalise
set_dont_touch [get_nets [lsort -unique $lane_leaves]]
# The sixteen lane pins lie within 15 um, so one leaf can take the flops of several lanes, and no repair
# may mend it later. Such a leaf over the aim for marked nets is driven by the strongest clock buffer.
estimate_parasitics -placement
foreach item [slow_marked_clock_nets $marked_clock_net_aim] {
    if {[lindex $item 0] ni $lane_leaves} continue
    set driver [driver_of [$block findNet [lindex $item 0]]]
    swap_master $driver [[ord::get_db] findMaster $clock_root_cell]
    puts [format "dac lane leaf %s: %.3f ns at %s, driver taken to %s" {*}$item $slow_corner $clock_root_cell]
}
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

# sram clock leaves
puts "sram clock leaves: [strengthen_macro_clock_leaves] taken from drive 1 to 2"
legalise
estimate_parasitics -placement

# clock cells sized to their load
# The tree builder sizes its cells for balance as well as for slew, and left 113 of 270 clkbuf_16 and 49
# of 95 clkinv_16 where the next size down meets the aim (run 020). Each such cell is taken down to drive
# 8 where every pin of its own net stays under the aim and the latest sink below it stays no later than
# its clock's latest sink, so that neither the insertion delay nor the skew grows. Taken down on the
# latest branches as well, the cells added 0.08 ns to core_clk's insertion and skew at the tree (run 022).
# The aim is that of the marked nets, 15% under the limit: taken down to 0.19 ns on the estimate, the
# extracted nets left 18 clock pins over it for the ECO, whose copies then did not settle in five rounds
# (run 025).
proc latest_sink_below {net} {
    set latest 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match *__sdlclkp_* $master] || [regexp {__(clk)?(buf|inv)_[0-9]+$|__clkdlybuf} $master]} {
            set output [output_of $inst]
            if {[$output getNet] ne "NULL"} { set latest [expr {max($latest, [latest_sink_below [$output getNet]])}] }
            continue
        }
        set pin [sta::find_pin [$iterm getName]]
        if {$pin eq "NULL" || ![sta::is_clock $pin]} continue
        set latency [pin_latency $pin $::slow_corner]
        if {[llength $latency]} { set latest [expr {max($latest, [lindex $latency 1])}] }
    }
    return $latest
}
proc size_clock_cells_down {} {
    set aim $::marked_clock_net_aim
    set smaller {clkbuf_16 clkbuf_8 clkinv_16 clkinv_8}
    set latest_of {}
    foreach clock [all_clocks] {
        set latest 0.0
        foreach pin [clock_sinks [get_name $clock]] {
            set latency [pin_latency $pin $::slow_corner]
            if {[llength $latency]} { set latest [expr {max($latest, [lindex $latency 1])}] }
        }
        dict set latest_of [get_name $clock] $latest
    }
    set counts {clkbuf_16 0 clkinv_16 0}
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$inst isDoNotTouch] || ![regexp {^(.*__)(clk(buf|inv)_16)$} [$master getName] -> prefix size]} continue
        set input [sta::find_pin [$inst getName]/A]
        if {$input eq "NULL" || ![sta::is_clock $input]} continue
        set net [[output_of $inst] getNet]
        # a net marked do-not-touch keeps what it has, since it is held to a tighter aim and no repair follows
        if {$net eq "NULL" || [$net isDoNotTouch]} continue
        set bound [tcl::mathfunc::min {*}[lmap clock [get_property $input clocks] { dict get $latest_of [get_name $clock] }]]
        $inst swapMaster [[ord::get_db] findMaster $prefix[dict get $smaller $size]]
        set worst 0.0
        foreach iterm [$net getITerms] {
            set pin [sta::find_pin [$iterm getName]]
            if {$pin eq "NULL"} continue
            set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        }
        if {$worst > $aim || [latest_sink_below $net] > $bound} {
            $inst swapMaster $master
        } else {
            dict incr counts $size
        }
    }
    dict values $counts
}
puts [format "clock cells: %d clkbuf_16 and %d clkinv_16 taken to drive 8" {*}[size_clock_cells_down]]
estimate_parasitics -placement

# cfg_clk insertion
# cfg_clk's tree is smaller than core_clk's, so delay cells after its port bring its mean insertion up to
# core_clk's at the slow corner. The delay cells stand at the pin in front of a strong buffer, which drives
# the wire to the tree. A delay cell that drove that wire itself broke the clock-path slew limit, and the
# repair of it moved the insertion.
set cfg_port [[$block findBTerm cfg_clk] getBBox]
insert_buffer -net [[port_net cfg_clk] getName] -buffer_cell $clock_root_cell \
    -location [list [expr {[$cfg_port xCenter] / double($dbu)}] [expr {[$core yMax] / double($dbu) - 5.0}]] \
    -buffer_name cfg_clock_entry -net_name cfg_clock_entry_in
estimate_parasitics -placement
lassign [match_cfg_insertion -placement] count cfg_mean core_mean
puts [format "cfg_clk: %d delay cells, mean insertion %.3f ns against core_clk's %.3f ns at %s" \
    $count $cfg_mean $core_mean $slow_corner]
legalise

# sram address, mask and control pins
# Each pin is driven by a clkinv_16 right outside the macro face that holds it, fed by a clkinv_8 beside
# it, so that the pin's edge comes from a strong inverter with a sharp input over a few microns of wire.
# A buffer's weak first stage cannot meet the macro's 0.04 ns at ss. Repairs keep off the pair and its nets.
# Pairs are placed in free sites of the rows nearest their pin, since several pins of one face lie within
# a few microns and the legaliser would push some pairs far out. Taps, macros and placed pairs are kept clear.
set pin_inverter [[ord::get_db] findMaster $sram_pin_inverter]
set feed_inverter [[ord::get_db] findMaster $sram_pin_feed_inverter]
set sram_pairs {}
foreach macro [$block getInsts] {
    if {[[$macro getMaster] getName] ne $sram_master} continue
    foreach iterm [$macro getITerms] {
        if {![sram_driven_pin $iterm]} continue
        set name [string map {\\ {} / _ [ _ ] {}} "[$macro getName]_[[$iterm getMTerm] getName]"]
        set source [$iterm getNet]
        set inverter [odb::dbInst_create $block $pin_inverter ${name}_pin_inverter]
        set feed [odb::dbInst_create $block $feed_inverter ${name}_pin_feed]
        set middle [odb::dbNet_create $block ${name}_pin_middle]
        set drive [odb::dbNet_create $block ${name}_pin_drive]
        $iterm disconnect
        [$feed findITerm A] connect $source
        [$feed findITerm Y] connect $middle
        [$inverter findITerm A] connect $middle
        [$inverter findITerm Y] connect $drive
        $iterm connect $drive
        foreach object [list $inverter $feed $middle $drive] { $object setDoNotTouch 1 }
        lappend sram_pairs $iterm $inverter $feed
    }
}
# the inverters at the pins first, then their feeds beside them
set search [expr {round(30 * $dbu)}]
foreach {iterm inverter feed} $sram_pairs {
    set pin [$iterm getBBox]
    place_fixed $inverter [free_site $pin_inverter [$pin xCenter] [$pin yCenter] $search]
}
foreach {iterm inverter feed} $sram_pairs {
    set box [$inverter getBBox]
    place_fixed $feed [free_site $feed_inverter [$box xCenter] [$box yCenter] $search]
}
global_connect
legalise

# every pair stands at its pin
set farthest 0.0
foreach {iterm inverter feed} $sram_pairs {
    set pin [$iterm getBBox]
    set output [[$inverter findITerm Y] getBBox]
    set distance [expr {hypot([$pin xCenter] - [$output xCenter], [$pin yCenter] - [$output yCenter]) / double($dbu)}]
    set farthest [expr {max($farthest, $distance)}]
    if {$distance > $sram_pin_distance} { fail [format "%s stands %.1f um from %s" [$inverter getName] $distance [$iterm getName]] }
}
puts [format "sram pins: %d inverter pairs of %s and %s, farthest %.1f um from its pin" \
    [expr {[llength $sram_pairs] / 3}] $sram_pin_feed_inverter $sram_pin_inverter $farthest]
set farthest 0.0
foreach {iterm gate} $sram_gates {
    set pin [$iterm getBBox]
    set output [[$gate findITerm GCLK] getBBox]
    set distance [expr {hypot([$pin xCenter] - [$output xCenter], [$pin yCenter] - [$output yCenter]) / double($dbu)}]
    set farthest [expr {max($farthest, $distance)}]
    if {$distance > $sram_pin_distance} { fail [format "%s stands %.1f um from %s" [$gate getName] $distance [$iterm getName]] }
}
puts [format "sram clock pins: %d gates, farthest %.1f um from its pin" [expr {[llength $sram_gates] / 2}] $farthest]

puts "clock gates given a nearer scan_en leaf: [reattach_scan_enables]"

# constraints again, now with the port budgets against the built trees
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# setup at the slow corner and hold at the fast one
# scan_en is held by case analysis in func mode, and its tree would otherwise be left over the slew limit
repair_design -case_ports -slew_margin $data_slew_margin -cap_margin $data_cap_margin -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
estimate_parasitics -placement
puts [format "sram pin feeds: %d drivers taken to drive 8, %d buffered, %d still over %.2f ns" {*}[sharpen_sram_pin_feeds -placement] $sram_feed_slew]
puts "unloaded buffers and inverters: [remove_unloaded_buffers] removed"
puts [format "clock gates: %d taken to the largest size, %d inverters behind them taken down" {*}[size_clock_gates]]
puts [format "clock nets: %d drivers resized, %d copied, %d nets left to cells marked do-not-touch" {*}[repair_clock_nets -placement]]
legalise
check_placement
global_connect
check_supplies
check_macros
estimate_parasitics -placement
puts "clock pins over [expr {$clock_slew_limit * (1.0 - $slew_margin / 100.0)}] ns at $slow_corner: [llength [slow_clock_pins]]"
# The repairs and legalisations since move the shared lane leaves' other flops, so their drivers are
# judged again here.
foreach item [slow_marked_clock_nets $marked_clock_net_aim] {
    if {[lindex $item 0] ni $lane_leaves} continue
    set driver [driver_of [$block findNet [lindex $item 0]]]
    puts [format "dac lane leaf %s: %.3f ns at %s, driver %s" {*}$item $slow_corner [[$driver getMaster] getName]]
    swap_master $driver [[ord::get_db] findMaster $clock_root_cell]
}
legalise
estimate_parasitics -placement
set slow_marked [slow_marked_clock_nets $marked_clock_net_aim]
if {[llength $slow_marked]} { fail "clock nets marked do-not-touch over $marked_clock_net_aim ns at $slow_corner: $slow_marked" }

puts "clock nets given the spacing rule after the tree: [llength [rule_clock_nets]]"

write_stage 4_cts

stage_report 4_cts
report_checks -path_delay max -scenes $slow_corner -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $report_dir/4_cts_setup.rpt
report_checks -path_delay min -scenes $fast_corner -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $report_dir/4_cts_hold.rpt
report_clock_skew -scenes $slow_corner -digits 3 > $report_dir/4_cts_skew.rpt
report_clock_latency -scenes $slow_corner -digits 3 >> $report_dir/4_cts_skew.rpt
