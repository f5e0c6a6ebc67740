source flow/settings.tcl
set_thread_count $thread_count

proc read_kit {} {
    foreach lef [list $::tech_lef $::cell_lef $::macro_lef] { read_lef $lef }
    foreach lib $::slow_libs { read_liberty $lib }
    set_dont_use $::dont_use_cells
}

proc read_stage {name} {
    read_kit
    read_db $::db_dir/$name.odb
}

proc write_stage {name} {
    write_db $::db_dir/$name.odb
    write_def $::db_dir/$name.def
}

# Cells that the flow places by rule (the reset and scan enable trees, the adc lanes, the port registers,
# the clock trunk and every cell that the clock repair makes or moves) are marked where they are placed,
# and the legalisation that follows fixes them, with every cell marked do-not-touch, so that no later
# legalisation or repair can move them. A reset tree root that a later legalisation had moved stopped the
# eco stage (run 039).
proc mark_rule_placed {inst} {
    if {[odb::dbIntProperty_find $inst rule_placed] eq "NULL"} { odb::dbIntProperty_create $inst rule_placed 1 }
}
proc fix_rule_placed {} {
    set fixed 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        if {[$inst isDoNotTouch] || [odb::dbIntProperty_find $inst rule_placed] ne "NULL"} {
            $inst setPlacementStatus FIRM
            incr fixed
        }
    }
    return $fixed
}
# A fixed cell that a rule resizes is legalised again, since its new size can overlap a neighbour. On
# the routed layout (hold_fixed) no fixed cell may move, so such a cell keeps its size, and the rule
# copies or repeats instead where it can. Returns 1 where the cell was resized.
set hold_fixed 0
proc swap_master {inst master} {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
        if {$::hold_fixed} { return 0 }
        $inst setPlacementStatus PLACED
    }
    $inst swapMaster $master
    return 1
}

proc legalise {} {
    # A fixed cell that repair has resized since can overlap its fixed neighbours, and is legalised again.
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "FIRM" || [[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend boxes [list [$box yMin] [$box xMin] [$box xMax] $inst]
    }
    set boxes [lsort -integer -index 0 [lsort -integer -index 1 $boxes]]
    set freed 0
    for {set index 0} {$index < [llength $boxes] - 1} {incr index} {
        lassign [lindex $boxes $index] y0 x0 x1 inst
        lassign [lindex $boxes $index+1] other_y0 other_x0 other_x1 other
        if {$other_y0 != $y0 || $other_x0 >= $x1} continue
        foreach cell [list $inst $other] {
            if {[odb::dbIntProperty_find $cell rule_placed] ne "NULL" && [$cell getPlacementStatus] eq "FIRM"} {
                $cell setPlacementStatus PLACED
                incr freed
            }
        }
    }
    if {$freed} { puts "fixed cells resized since and legalised again: $freed" }
    if {[catch detailed_placement message]} {
        set boxes {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[$inst getPlacementStatus] ne "FIRM" || [[$inst getMaster] isBlock]} continue
            set box [$inst getBBox]
            lappend boxes [list [$box yMin] [$box xMin] [$box xMax] [$box yMax] [$inst getName]]
        }
        set overlaps {}
        set boxes [lsort -integer -index 0 [lsort -integer -index 1 $boxes]]
        for {set index 0} {$index < [llength $boxes] - 1} {incr index} {
            lassign [lindex $boxes $index] y0 x0 x1 y1 name
            lassign [lindex $boxes $index+1] other_y0 other_x0 other_x1 other_y1 other
            if {$other_y0 == $y0 && $other_x0 < $x1} { lappend overlaps "$name $other" }
        }
        fail "legalisation failed ($message), fixed cells overlapping: [lrange $overlaps 0 9]"
    }
    fix_rule_placed
}

proc fail {message} {
    puts stderr "FLOW FAIL: $message"
    exit 1
}

proc set_layer_values {} {
    set_wire_rc -signal -layers $::signal_layers
    set_wire_rc -clock -layers $::clock_layers
}

# every supply pin of every instance is on a supply net
proc check_supplies {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ne "POWER" && $type ne "GROUND"} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                incr open
                if {$open <= 10} { puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]" }
            }
        }
    }
    if {$open} { fail "$open supply pins are not on a supply net" }
}

# every macro is placed, fixed, inside the core, on the manufacturing grid and clear of the others
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
            fail "macro $name is not fixed"
        }
        set box [$inst getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
            fail "macro $name lies outside the core"
        }
        if {$x0 % $grid || $y0 % $grid} { fail "macro $name is off the manufacturing grid" }
        foreach {other ox0 oy0 ox1 oy1} $boxes {
            if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} { fail "macros $name and $other overlap" }
        }
        lappend boxes $name $x0 $y0 $x1 $y1
    }
}

# cells of an adc data line in order from its port, past any port buffer
proc data_line_stages {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set stages {}
    for {set hops 0} {$hops < 2 * $::data_delay_stages} {incr hops} {
        set next NULL
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[[$iterm getInst] getMaster] getName]
            if {$master eq $::data_delay_cell || (![llength $stages] && [regexp {__(clk)?buf_[0-9]+$} $master])} {
                set next [$iterm getInst]
            }
        }
        if {$next eq "NULL"} break
        if {[[$next getMaster] getName] eq $::data_delay_cell} {
            lappend stages $next
        } elseif {[llength $stages]} {
            break
        }
        set net [[$next findITerm X] getNet]
    }
    if {[llength $stages] != $::data_delay_stages} {
        fail "$port has [llength $stages] data delay cells, the settings ask for $::data_delay_stages"
    }
    return $stages
}

# The lines keep their cells and inner nets through every repair.
proc keep_data_lines {} {
    set lines 0
    foreach port [[ord::get_db_block] getBTerms] {
        if {![regexp {^adc[01]_data\[[0-3]\]$} [$port getName]]} continue
        set stages [data_line_stages [$port getName]]
        foreach stage $stages { $stage setDoNotTouch 1 }
        foreach stage [lrange $stages 0 end-1] { [[$stage findITerm X] getNet] setDoNotTouch 1 }
        incr lines
    }
    if {$lines != 8} { fail "$lines adc data lines found, 8 expected" }
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $::data_delay_cell} { incr count }
    }
    if {$count != 8 * $::data_delay_stages} { fail "$count cells of $::data_delay_cell, only the data lines may use it" }
}

# adc lane sinks
# The FIFO's read side draws a lane's registers toward u_adapt, and on the release 1.3 netlist global
# placement left them 900 um north of their pins, so the lane's tree ran up to them and back down to the
# capture flops. During global placement every register and clock gate that a lane's clock reaches is
# therefore held in a box above the lanes' pins. The legaliser keeps every other cell out of such a box,
# so the caller removes it again once global placement is done.
proc adc_lane_region {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set region [odb::dbRegion_create $block adc_lanes]
    set xs {}
    foreach lane {0 1} {
        foreach port [$block getBTerms] {
            if {[regexp "^adc${lane}_(clk|data)" [$port getName]]} { lappend xs [[$port getBBox] xCenter] }
        }
        set sinks 0
        set nets [list [[$block findBTerm adc${lane}_clk] getNet]]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {__(clk)?(buf|inv)_[0-9]+$} $master]} {
                    lappend nets [[output_of $inst] getNet]
                    continue
                }
                if {[[$iterm getMTerm] getName] ni {CLK CLK_N}} continue
                if {[string match *__sdlclkp_* $master]} { lappend nets [[output_of $inst] getNet] }
                $region addInst $inst
                incr sinks
            }
        }
        if {!$sinks} { fail "adc${lane}_clk reaches no register" }
    }
    set reach [expr {round($::adc_lane_reach * $dbu)}]
    set x0 [expr {max([$core xMin], [tcl::mathfunc::min {*}$xs] - $reach)}]
    set x1 [expr {min([$core xMax], [tcl::mathfunc::max {*}$xs] + $reach)}]
    set y1 [expr {[$core yMin] + round($::adc_lane_height * $dbu)}]
    odb::dbBox_create $region $x0 [$core yMin] $x1 $y1
    puts [format "adc lanes: %d clock sinks held within (%.1f %.1f) (%.1f %.1f)" [llength [$region getRegionInsts]] \
        [expr {$x0 / double($dbu)}] [expr {[$core yMin] / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
    return $region
}

# The tree builder gives each SRAM clock pin a leaf of its own and sizes some down to buf_1 for delay, and
# tree repair does so again. Behind a buf_1 the pin saw 123 ps at tt_025C_1v80, against about 61 ps behind
# a buf_2, so leaves of the weakest drive are taken to the next size.
proc strengthen_macro_clock_leaves {} {
    set count 0
    foreach macro [[ord::get_db_block] getInsts] {
        if {![[$macro getMaster] isBlock]} continue
        foreach iterm [$macro getITerms] {
            if {![string match clk* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
            foreach driver [[$iterm getNet] getITerms] {
                if {![$driver isOutputSignal]} continue
                set leaf [$driver getInst]
                if {![regexp {^(.*__(clk)?buf_)1$} [[$leaf getMaster] getName] -> stem]} continue
                swap_master $leaf [[ord::get_db] findMaster ${stem}2]
                incr count
            }
        }
    }
    return $count
}

# pins of the clock network whose slew is over a limit, by default the clock-path limit less the slew margin
proc slow_clock_pins {{limit ""}} {
    if {$limit eq ""} { set limit [expr {$::clock_slew_limit * (1.0 - $::slew_margin / 100.0)}] }
    set slow {}
    foreach pin [get_pins -hierarchical *] {
        if {![sta::is_clock $pin]} continue
        set rise [get_property $pin slew_max_rise]
        set fall [get_property $pin slew_max_fall]
        if {[string is double -strict $rise] && [string is double -strict $fall] && max($rise, $fall) > $limit} { lappend slow $pin }
    }
    return $slow
}

# clock gate branches
# Every clock gate is the library's largest, sdlclkp_4. At ss_100C_1v60 its output rises in 0.152 ns into
# 23.8 fF and in 0.413 ns into 86.5 fF, so it stays under 0.19 ns (the clock-path limit less the margin) up
# to about 33 fF of pins and wire. A clkinv_16 has 38.3 fF at its input, more than a gate can drive, so a
# clkinv_8 (20.4 fF) takes its place wherever it stands behind a gate; the clkinv_8 itself meets 0.19 ns up
# to about 107 fF. The tree builder sizes gates down to balance its branches, and the rule is applied again
# after it. Returns {gates resized, inverters swapped}.
proc size_clock_gates {} {
    set gate_master [[ord::get_db] findMaster $::clock_gate_cell]
    set inverter_master [[ord::get_db] findMaster $::gate_branch_inverter]
    set gates 0
    set inverters 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match *__sdlclkp_* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
        if {[$inst getMaster] ne $gate_master} { incr gates [swap_master $inst $gate_master] }
        set net [[$inst findITerm GCLK] getNet]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {![$iterm isInputSignal] || [$load isDoNotTouch]} continue
            if {[[$load getMaster] getName] in $::gate_branch_excluded} {
                $load swapMaster $inverter_master
                incr inverters
            }
        }
    }
    return [list $gates $inverters]
}

# the clock gate that drives a cell's input, or NULL
proc gate_ahead_of {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal] && [string match *__sdlclkp_* [[[$other getInst] getMaster] getName]]} { return [$other getInst] }
        }
    }
    return NULL
}

# 1 where an input port drives the cell, through the buf_4 that the constraints give every input
proc port_ahead_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]]} { return 1 }
    }
    return 0
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return NULL
}

proc driver_of {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getInst] } }
    return NULL
}

proc driver_loads_of {net} {
    set loads {}
    if {$net eq "NULL"} { return $loads }
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] } }
    return $loads
}

# joins a pin to a net that may be marked do-not-touch, such as a planned scan_en leaf
proc connect_open {iterm net} {
    set marked [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $marked
}

# The clock repair moves the cells that it placed before, as well as free ones, until the routed layout,
# where no fixed cell moves. Legalisation never moves them.
proc repair_may_move {inst} {
    if {[$inst getPlacementStatus] eq "PLACED"} { return 1 }
    expr {[$inst getPlacementStatus] eq "FIRM" && !$::hold_fixed && ![$inst isDoNotTouch] &&
        [odb::dbIntProperty_find $inst rule_placed] ne "NULL"}
}

# length of the rectilinear spanning tree of points {x y}, in database units
proc spanning_length {points} {
    set total 0
    set reached [list [lindex $points 0]]
    set rest [lrange $points 1 end]
    set distance [lmap point $rest { expr {abs([lindex $point 0] - [lindex $points 0 0]) + abs([lindex $point 1] - [lindex $points 0 1])} }]
    while {[llength $rest]} {
        set best [lindex [lsort -integer -indices $distance] 0]
        set next [lindex $rest $best]
        incr total [lindex $distance $best]
        set rest [lreplace $rest $best $best]
        set distance [lreplace $distance $best $best]
        set index 0
        foreach point $rest {
            set here [expr {abs([lindex $point 0] - [lindex $next 0]) + abs([lindex $point 1] - [lindex $next 1])}]
            if {$here < [lindex $distance $index]} { lset distance $index $here }
            incr index
        }
    }
    return $total
}

proc input_capacitance {iterm} {
    set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    if {![info exists ::input_capacitances($key)]} {
        set pins [get_lib_pins -quiet */$key]
        set ::input_capacitances($key) [expr {[llength $pins] ? [get_property [lindex $pins 0] capacitance] * 1000.0 : 0.0}]
    }
    return $::input_capacitances($key)
}

# Glitch on a net that its driver holds quiet, by the lumped model of section Glitch analysis with every
# aggressor switching at once at the fastest edge, on the pins' spanning tree with a detour as the routed
# length. Returns the largest excess of the peak over its bound, at either held level.
# With routed set, the coupling is the routed extraction's, in fF, and not the estimate per um.
proc glitch_excess {inst {routed ""}} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set net [[output_of $inst] getNet]
    set box [[output_of $inst] getBBox]
    set points [list [list [$box xCenter] [$box yCenter]]]
    set far 0
    set pins 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getBBox]
        lappend points [list [$load xCenter] [$load yCenter]]
        set far [expr {max($far, abs([$load xCenter] - [$box xCenter]) + abs([$load yCenter] - [$box yCenter]))}]
        set pins [expr {$pins + [input_capacitance $iterm]}]
    }
    set length [expr {$::glitch_detour * [spanning_length $points] / double($dbu)}]
    set coupled [expr {($routed eq "" ? $::glitch_coupling * $length : $routed) * 1e-15}]
    set total [expr {$coupled + ($::glitch_ground * $length + $pins) * 1e-15}]
    set edge [expr {$::glitch_edge * 1e-9}]
    set excess -1.0
    foreach level {low high} holding [dict get $::glitch_holding [[$inst getMaster] getName]] {
        set ohms [expr {$holding + $::glitch_wire_resistance * $::glitch_detour * $far / double($dbu)}]
        set peak [expr {$total > 0 ? $ohms * $coupled / $edge * (1 - exp(-$edge / ($ohms * $total))) : 0.0}]
        set excess [expr {max($excess, $peak - [dict get $::glitch_bounds $level])}]
    }
    return $excess
}

# Copies of a clock gate join the gate's own scan_en leaf, which can stand far from them, so each gate
# whose leaf is farther than a leaf's span takes its scan enable from the nearest leaf of the planned
# tree instead. Left open, the leaves took repair buffers where copies had stretched them (run 043).
# Returns the count.
proc reattach_scan_enables {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set leaves {}
    foreach inst [$block getInsts] {
        if {![string match scan_enable_* [$inst getName]]} continue
        set net [[output_of $inst] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCE"} {
                set box [$inst getBBox]
                lappend leaves [list [$box xCenter] [$box yCenter] $net]
                break
            }
        }
    }
    set moved 0
    set span [expr {$::scan_enable_leaf_span * $dbu}]
    foreach gate [$block getInsts] {
        if {![string match *__sdlclkp_* [[$gate getMaster] getName]]} continue
        set sce [$gate findITerm SCE]
        set driver [driver_of [$sce getNet]]
        if {$driver eq "NULL"} continue
        set box [$gate getBBox]
        # The tree builder's gate clones take their enables through a buffer of its own, which then drives
        # the scan enables of a gate and all its clones over their whole spread (run 044).
        if {![string match scan_enable_* [$driver getName]]} {
            set input [$driver findITerm A]
            if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
            set above [driver_of [$input getNet]]
            if {$above eq "NULL" || ![string match scan_enable_* [$above getName]]} continue
        } else {
            set distance [expr {abs([[$driver getBBox] xCenter] - [$box xCenter]) + abs([[$driver getBBox] yCenter] - [$box yCenter])}]
            if {$distance <= $span} continue
        }
        set best [lindex [lsort -real -index 0 [lmap leaf $leaves {
            list [expr {abs([lindex $leaf 0] - [$box xCenter]) + abs([lindex $leaf 1] - [$box yCenter])}] [lindex $leaf 2]
        }]] 0 1]
        set old [$sce getNet]
        $old setDoNotTouch 0
        $sce disconnect
        connect_open $sce $best
        incr moved
    }
    # A leaf that took gates over its glitch bound holds its net as a buf_16. The tree's nets are marked
    # from here on, so that no repair buffers them.
    set larger [[ord::get_db] findMaster $::scan_enable_cell]
    foreach inst [$block getInsts] {
        if {![string match scan_enable_* [$inst getName]]} continue
        if {[$inst getMaster] ne $larger && [glitch_excess $inst] > 0} {
            $inst setDoNotTouch 0
            swap_master $inst $larger
            $inst setDoNotTouch 1
        }
        [[output_of $inst] getNet] setDoNotTouch 1
    }
    [[$block findBTerm scan_en] getNet] setDoNotTouch 1
    return $moved
}

# a copy of a cell beside it, on the same input nets, driving a new net of its own
proc copy_beside {inst} {
    set block [ord::get_db_block]
    set net [[output_of $inst] getNet]
    set index 1
    while {[$block findInst "[$inst getName]_split$index"] ne "NULL"} { incr index }
    set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_split$index"]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { connect_open [$copy findITerm [[$iterm getMTerm] getName]] [$iterm getNet] }
    }
    set copy_net [odb::dbNet_create $block "[$net getName]_split$index"]
    $copy_net setSigType [$net getSigType]
    [output_of $copy] connect $copy_net
    $copy setOrient [$inst getOrient]
    $copy setLocation {*}[$inst getLocation]
    $copy setPlacementStatus PLACED
    mark_rule_placed $copy
    return $copy
}

# A copy of a driver takes over the half of its loads that lie farther along the longer side of their
# bounding box. The copy stands beside the driver, so that the input net grows by one pin and a short wire,
# and each of the two drives the loads and the wire on its own side. A cell right behind a clock gate is
# copied with a copy of the gate, so that each gate still drives one cell. A driver with a single load,
# where that load is a buffer, inverter or gate, has the load moved halfway toward it instead, so that
# the two nets share the wire. Moved right beside its driver, a leaf took the whole wire onto its own net
# and left its flops 200 um away (run 019). Returns 1 where the net was changed.
proc split_clock_driver {inst} {
    set net [[output_of $inst] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set box [[$iterm getInst] getBBox]
        lappend loads [list $iterm [$box xCenter] [$box yCenter]]
    }
    if {[llength $loads] == 1} {
        set load [[lindex $loads 0 0] getInst]
        if {[$load isDoNotTouch] || ![repair_may_move $load] || ![regexp {__(clkbuf|buf|clkinv|inv|sdlclkp)_} [[$load getMaster] getName]]} { return 0 }
        lassign [$inst getLocation] driver_x driver_y
        lassign [$load getLocation] load_x load_y
        # The load moves toward its driver until its own net is as long as the one it leaves, so that the
        # two share the wire. Moved halfway whatever its own net, a load in a chain of single loads left
        # its own net 540 um long at 0.34 ns, and the next round moved the next one (run 025).
        set own_x 0.0
        set own_y 0.0
        set own_loads [driver_loads_of [[output_of $load] getNet]]
        foreach other $own_loads {
            lassign [$other getLocation] x y
            set own_x [expr {$own_x + $x / double([llength $own_loads])}]
            set own_y [expr {$own_y + $y / double([llength $own_loads])}]
        }
        if {![llength $own_loads]} { return 0 }
        set input_length [expr {abs($driver_x - $load_x) + abs($driver_y - $load_y)}]
        set own_length [expr {abs($own_x - $load_x) + abs($own_y - $load_y)}]
        if {$input_length <= $own_length} { return 0 }
        set share [expr {($input_length - $own_length) / (2.0 * $input_length)}]
        $load setPlacementStatus PLACED
        $load setLocation [expr {round($load_x + ($driver_x - $load_x) * $share)}] [expr {round($load_y + ($driver_y - $load_y) * $share)}]
        mark_rule_placed $load
        return 1
    }
    if {[llength $loads] < 2} { return 0 }
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set loads [lsort -integer -index $axis $loads]
    set half [expr {[llength $loads] / 2}]

    set gate [gate_ahead_of $inst]
    set copy [copy_beside $inst]
    foreach load [lrange $loads $half end] {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect [[output_of $copy] getNet]
    }
    if {$gate ne "NULL" && ![string match *__sdlclkp_* [[$inst getMaster] getName]]} {
        set gate_copy [copy_beside $gate]
        foreach iterm [$copy getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] eq [[output_of $gate] getNet]} {
                $iterm disconnect
                $iterm connect [[output_of $gate_copy] getNet]
            }
        }
    }
    return 1
}

# A driver that no repair may copy, because the net above it is marked do-not-touch, keeps its loads
# behind a repeater halfway to them, so that each of the two nets carries half of the wire. The root's
# first cells stand beside it, and one of them with a load 600 um away stayed at 0.255 ns through five
# rounds of the ECO on a neighbouring layout (run 032). A single load that cannot move toward its driver,
# since its own net is the longer, gets a repeater too. Returns 1 where a repeater was put in.
proc repeat_clock_net {inst} {
    set block [ord::get_db_block]
    set net [[output_of $inst] getNet]
    set loads [driver_loads_of $net]
    if {![llength $loads]} { return 0 }
    set x 0.0
    set y 0.0
    foreach load $loads {
        set box [$load getBBox]
        set x [expr {$x + [$box xCenter] / double([llength $loads])}]
        set y [expr {$y + [$box yCenter] / double([llength $loads])}]
    }
    set box [$inst getBBox]
    set dbu [$block getDbUnitsPerMicron]
    set x [expr {([$box xCenter] + $x) / 2.0 / $dbu}]
    set y [expr {([$box yCenter] + $y) / 2.0 / $dbu}]
    set index 1
    while {[$block findInst "[$inst getName]_repeater$index"] ne "NULL"} { incr index }
    set repeater [insert_buffer -net [$net getName] -buffer_cell $::clock_root_cell -location [list $x $y] \
        -buffer_name "[$inst getName]_repeater$index" -net_name "[$net getName]_repeater$index"]
    mark_rule_placed [[ord::get_db_block] findInst [get_full_name $repeater]]
    return 1
}

# a clock gate halfway to its single load, where the two stand more than a few rows apart
proc move_gate_to_load {inst} {
    set loads [driver_loads_of [[output_of $inst] getNet]]
    if {[llength $loads] != 1 || ![repair_may_move $inst]} { return 0 }
    lassign [$inst getLocation] gate_x gate_y
    lassign [[lindex $loads 0] getLocation] load_x load_y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    if {abs($load_x - $gate_x) + abs($load_y - $gate_y) < 10 * $dbu} { return 0 }
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {round(($gate_x + $load_x) / 2.0)}] [expr {round(($gate_y + $load_y) / 2.0)}]
    mark_rule_placed $inst
    return 1
}

# Clock nets over the aim at the slow corner are mended at their driver: a buffer or inverter is taken one
# size up among its kind, and a driver already at its largest size, a clock gate, or an inverter behind a
# gate or an input port that the larger input would overload shares its loads with a copy instead. A
# clkinv_16 on the adc1_clk port took it to 0.229 ns at ss (run 019). Nets and cells marked
# do-not-touch stay as they are. With estimate none the parasitics that are loaded serve a single round;
# otherwise the nets are estimated again after each of a few rounds. An aim other than the default slew
# margin can be given, and copies can be left out where no cell may move. Returns {resized copied left}.
proc repair_clock_nets {estimate {aim ""} {copies 1}} {
    set sizes {clkbuf {1 2 4 8 16} buf {1 2 4 6 8 12 16} clkinv {1 2 4 8 16} inv {1 2 4 6 8 12 16}}
    set block [ord::get_db_block]
    set resized 0
    set copied 0
    set left {}
    set rounds [expr {$estimate eq "none" ? 1 : 6}]
    for {set round 0} {$round < $rounds} {incr round} {
        set done {}
        set slow [slow_clock_pins $aim]
        set slow_names [lmap pin $slow { get_full_name $pin }]
        set slow_nets [lsort -unique [lmap pin $slow { get_full_name [get_nets -quiet -of_objects $pin] }]]
        foreach pin $slow {
            set net [get_nets -quiet -of_objects $pin]
            if {![llength $net] || [get_full_name $net] in $done} continue
            # A pin that a copy took over this round is judged in the next, on its new net's own wires.
            # Judged at once on the old net's slew, a lone clock gate behind a copy was moved halfway
            # to it and left 115 um from its flops, which a gate cannot drive.
            if {[get_full_name $net] ni $slow_nets} continue
            lappend done [get_full_name $net]
            set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
            set db_net [$block findNet [get_full_name $net]]
            if {![llength $driver] || $db_net eq "NULL" || [$db_net isDoNotTouch]} { lappend left [get_full_name $net]; continue }
            set inst [$block findInst [get_full_name [[lindex $driver 0] instance]]]
            if {$inst eq "NULL" || [$inst isDoNotTouch]} { lappend left [get_full_name $net]; continue }
            # A driver whose own input is slow waits for the net above it, since a copy or a larger size
            # would load that net further. Copies below a slow net piled onto it in run 019.
            set input_slow 0
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && "[$inst getName]/[[$iterm getMTerm] getName]" in $slow_names} { set input_slow 1 }
            }
            if {$input_slow} continue
            # A copy adds a pin to the net above, which no repair may change where it or its driver is
            # marked do-not-touch.
            set input_fixed 0
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
                set above [$iterm getNet]
                if {[$above isDoNotTouch]} { set input_fixed 1 }
                foreach other [$above getITerms] {
                    if {[$other isOutputSignal] && [[$other getInst] isDoNotTouch]} { set input_fixed 1 }
                }
            }
            set master [[$inst getMaster] getName]
            if {[string match *__sdlclkp_* $master]} {
                if {$master ne $::clock_gate_cell} {
                    incr resized [swap_master $inst [[ord::get_db] findMaster $::clock_gate_cell]]
                } elseif {$copies} {
                    # A gate copy stood 0.22 ns from its single load, the root of its branch, on a
                    # neighbouring layout, whose own net was longer still. The gate then moves halfway
                    # to that load, since the tree cell ahead of it drives the longer input wire better.
                    # A repeater there put 0.25 ns on the branch and 0.77 ns of skew on the tree.
                    set split [split_clock_driver $inst]
                    if {!$split && [llength [driver_loads_of $db_net]] == 1} { set split [move_gate_to_load $inst] }
                    incr copied $split
                } else {
                    lappend left [get_full_name $net]
                }
                continue
            }
            if {![regexp {^(.*__(clkbuf|buf|clkinv|inv)_)([0-9]+)$} $master -> stem kind size]} { lappend left [get_full_name $net]; continue }
            set list [dict get $sizes $kind]
            set next [lindex $list [expr {[lsearch $list $size] + 1}]]
            if {$next ne "" && ([gate_ahead_of $inst] ne "NULL" || [port_ahead_of $inst]) && "${stem}$next" in $::gate_branch_excluded} {
                set next ""
            }
            if {$next ne "" && $::hold_fixed && [$inst getPlacementStatus] eq "FIRM"} { set next "" }
            if {$next ne ""} {
                incr resized [swap_master $inst [[ord::get_db] findMaster ${stem}$next]]
            } elseif {!$copies} {
                lappend left [get_full_name $net]
            } elseif {$input_fixed} {
                incr copied [repeat_clock_net $inst]
            } else {
                # a single load that cannot move toward its driver gets a repeater instead
                set split [split_clock_driver $inst]
                if {!$split && [llength [driver_loads_of $db_net]] == 1} { set split [repeat_clock_net $inst] }
                incr copied $split
            }
        }
        if {![llength $done]} break
        global_connect
        if {$estimate ne "none"} { estimate_parasitics $estimate }
    }
    return [list $resized $copied [llength [lsort -unique $left]]]
}

# Clock nets above the leaves carry the tree's spacing rule, those that repairs made included. Without it
# the router lays signal wires beside them, and their routed edges came up to 1.30 times the global
# routes' estimate, against 1.10 times with it (run 028). Nets that reach registers, gates' outputs among
# them, keep the default rule, for pin access. Returns the nets given the rule.
proc rule_clock_nets {} {
    set block [ord::get_db_block]
    set rules [$block getNonDefaultRules]
    if {![llength $rules]} { fail "no spacing rule for clock nets in the database" }
    set rule [lindex $rules 0]
    set ruled {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getNonDefaultRule] ne "NULL"} continue
        # scan_en nets that the tree's glitch model leaves over its bound
        if {[odb::dbIntProperty_find $net spacing_rule] ne "NULL"} {
            $net setNonDefaultRule $rule
            lappend ruled $net
            continue
        }
        set driver NULL
        set loads 0
        set leaf 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm; continue }
            if {![$iterm isInputSignal]} continue
            set master [[[$iterm getInst] getMaster] getName]
            if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} continue
            incr loads
            if {![regexp {__(clk)?(buf|inv)_[0-9]+$|__clkdlybuf|__sdlclkp_} $master]} { set leaf 1 }
        }
        if {$driver eq "NULL" || !$loads || $leaf} continue
        set pin [sta::find_pin [$driver getName]]
        if {$pin eq "NULL" || ![sta::is_clock $pin]} continue
        $net setNonDefaultRule $rule
        lappend ruled $net
    }
    return $ruled
}

# Clock nets that no repair may change, those of cells or nets marked do-not-touch, are held to a tighter
# aim where the tree is built, since extraction can read more than the flow's estimate. Returns the nets
# over it with their worst slew.
proc slow_marked_clock_nets {aim} {
    set slow {}
    foreach net [[ord::get_db_block] getNets] {
        set driver NULL
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {![$net isDoNotTouch] && ($driver eq "NULL" || ![$driver isDoNotTouch])} continue
        set worst 0.0
        set clock 0
        foreach iterm [$net getITerms] {
            set pin [sta::find_pin [$iterm getName]]
            if {$pin eq "NULL" || ![sta::is_clock $pin]} continue
            set clock 1
            set rise [get_property $pin slew_max_rise]
            set fall [get_property $pin slew_max_fall]
            if {[string is double -strict $rise] && [string is double -strict $fall]} { set worst [expr {max($worst, $rise, $fall)}] }
        }
        if {$clock && $worst > $aim} { lappend slow [list [$net getName] $worst] }
    }
    return $slow
}

# Buffers and inverters whose output reaches no cell or port serve nothing. They go with their output
# nets and any antenna diodes on them, again while a removal leaves another driver so. Returns the count.
proc remove_unloaded_buffers {} {
    set block [ord::get_db_block]
    set kinds {}
    foreach cell [get_lib_cells */*] {
        if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} { dict set kinds [get_name $cell] 1 }
    }
    set removed 0
    while {1} {
        set idle {}
        foreach inst [$block getInsts] {
            if {![dict exists $kinds [[$inst getMaster] getName]]} continue
            set net NULL
            foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set net [$iterm getNet] } }
            set loads 0
            if {$net ne "NULL"} {
                set loads [llength [$net getBTerms]]
                foreach iterm [$net getITerms] {
                    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} { incr loads }
                }
            }
            if {!$loads} { lappend idle [list $inst $net] }
        }
        if {![llength $idle]} break
        foreach entry $idle {
            lassign $entry inst net
            if {$net ne "NULL"} {
                foreach iterm [$net getITerms] {
                    if {[$iterm getInst] ne $inst} { odb::dbInst_destroy [$iterm getInst] }
                }
                $net setDoNotTouch 0
            }
            # a planned buffer whose loads all went to other leaves drives nothing either
            $inst setDoNotTouch 0
            set inputs {}
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] isDoNotTouch]} {
                    lappend inputs [$iterm getNet]
                    [$iterm getNet] setDoNotTouch 0
                }
            }
            odb::dbInst_destroy $inst
            foreach input $inputs { $input setDoNotTouch 1 }
            if {$net ne "NULL"} { odb::dbNet_destroy $net }
            incr removed
        }
    }
    return $removed
}

proc sram_driven_pin {iterm} {
    if {[$iterm getNet] eq "NULL"} { return 0 }
    set name [[$iterm getMTerm] getName]
    foreach pattern $::sram_driven_pins { if {[string match $pattern $name]} { return 1 } }
    return 0
}

# The pin pair's first inverter needs an input edge under about 0.15 ns at ss for the pin to stay under the
# macro's 0.04 ns. A feed that is slower has its driver taken to drive 8 where that is a buffer or inverter,
# and where that is not enough, a buffer of its own beside the pair. estimate names the parasitics to
# estimate after each step, none keeps those that are loaded.
proc slow_sram_pin_feeds {} {
    set block [ord::get_db_block]
    set slow {}
    foreach inst [$block getInsts] {
        if {![regexp {^(.*)_pin_feed$} [$inst getName] -> name]} continue
        set pin [sta::find_pin [[$inst findITerm A] getName]]
        set pin_slow 0
        set inverter [$block findInst ${name}_pin_inverter]
        if {$inverter ne "NULL"} {
            foreach iterm [[[$inverter findITerm Y] getNet] getITerms] {
                if {![$iterm isInputSignal]} continue
                set macro_pin [sta::find_pin [$iterm getName]]
                if {max([get_property $macro_pin slew_max_rise], [get_property $macro_pin slew_max_fall]) > $::sram_pin_slew} { set pin_slow 1 }
            }
        }
        if {$pin_slow || max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > $::sram_feed_slew} { lappend slow $inst }
    }
    return $slow
}
proc sharpen_sram_pin_feeds {estimate} {
    set resized 0
    foreach inst [slow_sram_pin_feeds] {
        foreach iterm [[[$inst findITerm A] getNet] getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            if {[$driver isDoNotTouch] || ![regexp {^(.*__(clk)?(buf|inv)_)[124]$} [[$driver getMaster] getName] -> stem]} continue
            incr resized [swap_master $driver [[ord::get_db] findMaster ${stem}8]]
        }
    }
    if {$estimate ne "none"} { estimate_parasitics $estimate }
    set buffered 0
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach inst [slow_sram_pin_feeds] {
        # a feed buffered once is left to the ECO's failure rather than buffered again
        set feeder [driver_of [[$inst findITerm A] getNet]]
        if {$feeder ne "NULL" && [string match [$inst getName]_buffer* [$feeder getName]]} continue
        lassign [$inst getLocation] x y
        $inst setDoNotTouch 0
        set buffer [insert_buffer -load_pins [sta::find_pin [[$inst findITerm A] getName]] -buffer_cell $::sram_feed_buffer \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name [$inst getName]_buffer -net_name [$inst getName]_input]
        [[ord::get_db_block] findInst [get_full_name $buffer]] setDoNotTouch 1
        $inst setDoNotTouch 1
        incr buffered
    }
    if {$estimate ne "none"} { estimate_parasitics $estimate }
    return [list $resized $buffered [llength [slow_sram_pin_feeds]]]
}

# worst slew at the SRAM's driven pins, {pin slew}
proc worst_sram_pin_slew {} {
    set worst {"" 0.0}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $::sram_master} continue
        foreach iterm [$inst getITerms] {
            if {![sram_driven_pin $iterm]} continue
            set pin [sta::find_pin [$iterm getName]]
            set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
            if {$slew > [lindex $worst 1]} { set worst [list [$iterm getName] $slew] }
        }
    }
    return $worst
}

# SRAM pins over the macro's limit on the loaded parasitics
proc slow_sram_pins {} {
    set slow {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $::sram_master} continue
        foreach iterm [$inst getITerms] {
            if {![sram_driven_pin $iterm]} continue
            set pin [sta::find_pin [$iterm getName]]
            if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > $::sram_pin_slew} { lappend slow $iterm }
        }
    }
    return $slow
}

# Free sites in the rows, clear of taps, macros, cells fixed in such sites and the cells placed in them since.
proc init_free_sites {} {
    set block [ord::get_db_block]
    set ::rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend ::rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient]]
    }
    set ::site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set ::taken {}
    foreach inst [$block getInsts] {
        # Cells that a tree plan placed give way: the next legalisation moves any that a cell placed here covers.
        if {[[$inst getMaster] getName] ne $::tap_cell && ![[$inst getMaster] isBlock] &&
            ([$inst getPlacementStatus] ne "FIRM" || [odb::dbIntProperty_find $inst rule_placed] ne "NULL")} continue
        set box [$inst getBBox]
        lappend ::taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
proc free_site {master x y reach} {
    set width [$master getWidth]
    set height [$master getHeight]
    set near {}
    foreach box $::taken {
        lassign $box x0 y0 x1 y1
        if {$x1 > $x - $reach && $x0 < $x + $reach && $y1 > $y - $reach && $y0 < $y + $reach} { lappend near $box }
    }
    set best {}
    foreach row $::rows {
        lassign $row rx0 ry0 rx1 ry1 orient
        if {$ry1 < $y - $reach || $ry0 > $y + $reach} continue
        set first [expr {max($rx0, $rx0 + (($x - $reach - $rx0) / $::site_width) * $::site_width)}]
        for {set cx $first} {$cx + $width <= min($rx1, $x + $reach)} {incr cx $::site_width} {
            set distance [expr {hypot($cx + $width / 2 - $x, $ry0 + $height / 2 - $y)}]
            if {[llength $best] && $distance >= [lindex $best 2]} continue
            set clear 1
            foreach box $near {
                lassign $box x0 y0 x1 y1
                if {$cx < $x1 && $x0 < $cx + $width && $ry0 < $y1 && $y0 < $ry0 + $height} { set clear 0; break }
            }
            if {$clear} { set best [list $cx $ry0 $distance $orient] }
        }
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    if {![llength $best]} { fail "no free site for [$master getName] near ([expr {$x / $dbu}], [expr {$y / $dbu}])" }
    lassign $best cx cy distance orient
    lappend ::taken [list $cx $cy [expr {$cx + $width}] [expr {$cy + $height}]]
    return [list $cx $cy $orient]
}
proc place_fixed {inst site} {
    lassign $site x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}


# registers that an input port reaches through buffers, inverters and hold delay cells alone
proc port_registers {port} {
    set found {}
    set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[$inst findITerm CLK] ne "NULL" || [$inst findITerm CLK_N] ne "NULL"} {
                lappend found $inst
            } elseif {[regexp {__(clk)?(buf|inv)_|__bufbuf_|__bufinv_|__dlygate4sd|__dlymetal6s|__clkdlybuf4s} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            }
        }
    }
    return $found
}

# shot pipe stages
# Placement had put both stages of every bit beside the east pins (release 1.7), so that each shot_in
# bit crossed the block through a chain of repair inverters into its first stage, at the end of its
# port budget. The first stage of bit n stands beside shot_in[n] and the second beside shot_out[n], in
# two columns at the core's edge, and the wire between them has the whole period.
proc shot_stage_flops {} {
    set block [ord::get_db_block]
    set stages {}
    set inputs 0
    foreach bterm [$block getBTerms] {
        set port [$bterm getName]
        if {![regexp {^shot_(in|out)\[(\d+)\]$} $port -> side bit]} continue
        if {$side eq "in"} { incr inputs }
        if {$side eq "in"} {
            set flops [port_registers $port]
        } else {
            set flops {}
            set net [$bterm getNet]
            while {$net ne "NULL"} {
                set inst NULL
                foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set inst [$iterm getInst] } }
                if {$inst eq "NULL"} break
                if {[$inst findITerm Q] ne "NULL"} { set flops [list $inst]; break }
                if {![regexp {__(clk)?(bufinv|bufbuf|buf|inv)_} [[$inst getMaster] getName]]} break
                set net [[$inst findITerm A] getNet]
            }
        }
        if {[llength $flops] != 1} { fail "$port reaches [llength $flops] shot pipe flops" }
        lappend stages [list [lindex $flops 0] $bterm $side $bit]
    }
    if {!$inputs || [llength $stages] != 2 * $inputs} { fail "shot pipe flops found for [llength $stages] pins" }
    return $stages
}
# the net that a chain of buffers and inverters leads back to from a net, with its parity, or NULL where
# another cell stands on the way
proc buffered_source {net} {
    set inverted 0
    while {![llength [$net getBTerms]]} {
        set driver NULL
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq "NULL" || ![regexp {__(clk)?(bufinv|bufbuf|buf|inv)_} [[$driver getMaster] getName] -> clock kind]} {
            return [list NULL 0]
        }
        if {$kind in {inv bufinv}} { set inverted [expr {!$inverted}] }
        set net [[$driver findITerm A] getNet]
    }
    list $net $inverted
}

# the pins that a flop's output reaches through buffers and inverters alone, with an even count of inverters
proc buffered_loads {flop} {
    set found {}
    set queue [list [list [[$flop findITerm Q] getNet] 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net inverted
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {__(clk)?(bufinv|bufbuf|buf|inv)_} [[$inst getMaster] getName] -> clock kind]} {
                set odd [expr {$kind in {inv bufinv} ? !$inverted : $inverted}]
                set output [[output_of $inst] getNet]
                if {$output ne "NULL"} { lappend queue [list $output $odd] }
            } elseif {!$inverted} {
                lappend found $iterm
            }
        }
    }
    return $found
}

# With bypass set, the buffers that timing-driven placement put between a stage and its pin, on the way
# to where the stage stood before, are taken out where the chain keeps the polarity, and so are those on
# the stages' other loads. A scan link from one second stage to its neighbour still ran west and back
# through twelve buffers.
proc place_shot_stages {{mark 0} {bypass 0}} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set bypassed 0
    foreach entry [shot_stage_flops] {
        lassign $entry flop bterm side bit
        if {$bypass && $side eq "in"} {
            set data [$flop findITerm D]
            lassign [buffered_source [$data getNet]] source inverted
            if {$source eq [$bterm getNet] && !$inverted && $source ne [$data getNet]} {
                $data disconnect
                $data connect $source
                incr bypassed
            }
        } elseif {$bypass} {
            set output [[$flop findITerm Q] getNet]
            set net [$bterm getNet]
            set inverted 0
            while {$net ne $output} {
                set driver NULL
                foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
                if {$driver eq "NULL" || ![regexp {__(clk)?(bufinv|bufbuf|buf|inv)_} [[$driver getMaster] getName] -> clock kind]} break
                if {$kind in {inv bufinv}} { set inverted [expr {!$inverted}] }
                set net [[$driver findITerm A] getNet]
            }
            if {$net eq $output && !$inverted && [$bterm getNet] ne $output} {
                $bterm disconnect
                $bterm connect $output
                incr bypassed
            }
        }
        set width [[$flop getMaster] getWidth]
        set column [expr {$bit % 2}]
        set y [expr {[[$bterm getBBox] yCenter] - $row_height / 2}]
        if {$side eq "in"} {
            set x [expr {[$core xMin] + $column * $width}]
        } else {
            set x [expr {[$core xMax] - (1 + $column) * $width}]
        }
        $flop setPlacementStatus PLACED
        $flop setLocation $x $y
        if {$mark} { mark_rule_placed $flop }
        if {$bypass} {
            set output [[$flop findITerm Q] getNet]
            foreach iterm [buffered_loads $flop] {
                if {[$iterm getNet] eq $output} continue
                $iterm disconnect
                $iterm connect $output
                incr bypassed
            }
        }
    }
    return $bypassed
}
