source flow/common.tcl
read_stage 2_stitch
read_sdc $sdc_func
set_layer_values
set block [ord::get_db_block]

keep_data_lines

# timing-driven global placement
set adc_lanes [adc_lane_region]
global_placement -timing_driven -density $placement_density
odb::dbRegion_destroy $adc_lanes

# adc data lines and capture registers
# The placer strings a line out toward the lane's far registers, and its wires then add to the delay.
# Each line stands in a column above its pin, one row a cell, and the bit's capture registers above it,
# so that the pin, the line and the capture share one spot and the lane's clock reaches them on one leaf.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach lane {0 1} {
    foreach bit {0 1 2 3} {
        set port adc${lane}_data\[$bit\]
        set x [[[$block findBTerm $port] getBBox] xCenter]
        set y [[$block getCoreArea] yMin]
        foreach stage [data_line_stages $port] {
            $stage setLocation $x $y
            $stage setPlacementStatus PLACED
            mark_rule_placed $stage
            set y [expr {$y + $row_height}]
        }
        foreach register [port_registers $port] {
            $register setLocation $x $y
            $register setPlacementStatus PLACED
            mark_rule_placed $register
            set y [expr {$y + $row_height}]
        }
    }
}

puts "shot pipe: [place_shot_stages 1 1] stages joined to their pins again, [remove_unloaded_buffers] buffers and inverters removed"

# dac lane flops
# The clock tree stage places each lane's divider, data and frame flops together at the lane's pins.
# They are moved there now, so that the reset trees and the repairs below see them where they will stand.
# Placement had left two dividers 800 um east of their lanes.
set core [$block getCoreArea]
foreach lane {0 1 2 3} {
    set ports [list dac${lane}_clk dac${lane}_data\[0\] dac${lane}_data\[1\] dac${lane}_frame]
    set x 0
    foreach port $ports { set x [expr {$x + [[[$block findBTerm $port] getBBox] xCenter] / 4}] }
    foreach port $ports {
        set flop [driver_of [[$block findBTerm $port] getNet]]
        while {[$flop findITerm Q] eq "NULL"} { set flop [driver_of [[$flop findITerm A] getNet]] }
        $flop setLocation $x [$core yMin]
        mark_rule_placed $flop
    }
}

# reset distribution
# Repairs strung each synchronized reset out as a chain of slew buffers, up to seventeen in series on a
# root's net in release 1.3. Every net from the synchronizer's last stage to the asynchronous pins is now
# planned here: leaf buffers among each cluster of one unit's pins, region buffers for neighbouring leaves,
# roots beside the net's driver and repeaters along each root's way. The planned cells and the tree's
# nets are marked do-not-touch, so that no later repair rebuilds them, and are sized with room for the
# routed wires. Logic that reads a reset sits behind a tap buffer and is repaired as data.
proc load_point {iterm} {
    set box [[$iterm getInst] getBBox]
    list $iterm [$box xCenter] [$box yCenter]
}

# points {iterm x y} split in halves across the longer side of their box, until each group holds at
# most count points within span microns
proc split_by_place {points count span} {
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    if {[llength $points] <= $count && max($width, $height) <= $span * $dbu} { return [list $points] }
    set points [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
    set half [expr {[llength $points] / 2}]
    concat [split_by_place [lrange $points 0 $half-1] $count $span] [split_by_place [lrange $points $half end] $count $span]
}

# A buffer that drives the points' pins stands on the point nearest their centre, which is a placed
# cell, so that it never lands on a macro. Returns the point of its input.
proc reset_buffer {name master points} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_out]
    [output_of $inst] connect $net
    set x 0.0
    set y 0.0
    foreach point $points {
        lassign $point iterm point_x point_y
        $iterm disconnect
        $iterm connect $net
        set x [expr {$x + $point_x / double([llength $points])}]
        set y [expr {$y + $point_y / double([llength $points])}]
    }
    set nearest [lindex [lsort -real -index 0 [lmap point $points { list [expr {hypot([lindex $point 1] - $x, [lindex $point 2] - $y)}] {*}[lrange $point 1 2] }]] 0]
    $inst setLocation [expr {round([lindex $nearest 1])}] [expr {round([lindex $nearest 2])}]
    $inst setPlacementStatus PLACED
    mark_rule_placed $inst
    list [$inst findITerm A] [lindex $nearest 1] [lindex $nearest 2]
}

# worst slew at the pins that a cell drives, at the slow corner
proc driven_slew {inst} {
    set worst 0.0
    foreach iterm [[[output_of $inst] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [sta::find_pin [$iterm getName]]
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    return $worst
}

proc sequential {inst} {
    if {[[$inst getMaster] isBlock]} { return 1 }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {CLK CLK_N GATE GATE_N}} { return 1 }
    }
    return 0
}

proc asynchronous {iterm} { expr {[[$iterm getMTerm] getName] in {RESET_B SET_B}} }

# the combinational cells from a last stage forward that lead on to an asynchronous pin
proc reset_cone {last} {
    set block [ord::get_db_block]
    set behind {}
    set nets {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[asynchronous $iterm] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
        }
    }
    while {[llength $nets]} {
        set nets [lassign $nets net]
        set driver [driver_of $net]
        if {$driver eq "NULL" || [dict exists $behind $driver] || [sequential $driver]} continue
        dict set behind $driver 1
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
        }
    }
    set cone {}
    set nets [list [[$last findITerm Q] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach inst [driver_loads_of $net] {
            if {![dict exists $behind $inst] || $inst in $cone} continue
            lappend cone $inst
            lappend nets [[output_of $inst] getNet]
        }
    }
    return $cone
}

# Placed cell centres, where a repeater may stand. Global placement leaves some cells over the macros,
# where legalization would move a repeater far from its line, so those are left out.
proc cell_points {} {
    set macros {}
    set points {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros [$inst getBBox] }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        set box [$inst getBBox]
        set x [$box xCenter]
        set y [$box yCenter]
        set covered 0
        foreach macro $macros {
            if {$x >= [$macro xMin] && $x <= [$macro xMax] && $y >= [$macro yMin] && $y <= [$macro yMax]} { set covered 1 }
        }
        if {!$covered} { lappend points $x $y }
    }
    return $points
}

proc nearest_cell_point {x y} {
    set best {}
    set distance Inf
    foreach {point_x point_y} $::reset_cell_points {
        set here [expr {abs($point_x - $x) + abs($point_y - $y)}]
        if {$here < $distance} {
            set distance $here
            set best [list $point_x $point_y]
        }
    }
    return $best
}

# Repeaters go in on the straight line from a root to the cell that its net drives, no more than the
# spacing apart; the last one takes over the root's loads.
proc reset_repeaters {root master} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set loads [lmap iterm [[[output_of $root] getNet] getITerms] { if {[$iterm isInputSignal]} { load_point $iterm } else continue }]
    set x [expr {[tcl::mathop::+ {*}[lmap point $loads { lindex $point 1 }]] / double([llength $loads])}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $loads { lindex $point 2 }]] / double([llength $loads])}]
    set root_x [[$root getBBox] xCenter]
    set root_y [[$root getBBox] yCenter]
    set path [expr {$::tree(lanes) ? [lane_path $root_x $root_y $x $y] : [list $root_x $root_y $x $y]}]
    set distance 0.0
    foreach {x0 y0} [lrange $path 0 end-2] {x1 y1} [lrange $path 2 end] { set distance [expr {$distance + abs($x1 - $x0) + abs($y1 - $y0)}] }
    # On a lane the last repeater stands among the loads, so that its own net spans only them.
    set count [expr {int(ceil($distance / $dbu / $::tree(repeater_spacing))) - ($::tree(lanes) ? 0 : 1)}]
    set parts [expr {$::tree(lanes) ? $count : $count + 1}]
    set names {}
    for {set index $count} {$index >= 1} {incr index -1} {
        lassign [point_along $path [expr {double($index) / $parts * $distance}]] point_x point_y
        if {!$::tree(lanes) || [over_macro $point_x $point_y]} { lassign [nearest_cell_point $point_x $point_y] point_x point_y }
        set name [$root getName]_repeater$index
        set current [lmap iterm [[[output_of $root] getNet] getITerms] { if {[$iterm isInputSignal]} { load_point $iterm } else continue }]
        set input [reset_buffer $name $master $current]
        [lindex $input 0] connect [[output_of $root] getNet]
        [$block findInst $name] setLocation [expr {round($point_x)}] [expr {round($point_y)}]
        lappend names $name
    }
    return $names
}

proc over_macro {x y} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { return 1 }
    }
    return 0
}

# A way from one point to another that leaves the macros aside: straight where the box between them holds
# no macro, and otherwise across to the nearest vertical lane clear of every macro, along it, and across
# again. Returns its corners {x y ...}.
proc lane_path {x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set clearance [expr {round(10 * $dbu)}]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $clearance}] [$box yMin] [expr {[$box xMax] + $clearance}] [$box yMax]]
    }
    set low [expr {min($y0, $y1)}]
    set high [expr {max($y0, $y1)}]
    set crossed 0
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$bx1 > min($x0, $x1) && $bx0 < max($x0, $x1) && $by1 > $low && $by0 < $high} { set crossed 1 }
    }
    if {!$crossed} { return [list $x0 $y0 $x1 $y1] }
    set best {}
    set step [expr {round(5 * $dbu)}]
    for {set lane [expr {[$core xMin] + $clearance}]} {$lane < [$core xMax] - $clearance} {incr lane $step} {
        set clear 1
        foreach box $boxes {
            lassign $box bx0 by0 bx1 by1
            if {$lane > $bx0 && $lane < $bx1 && $by1 > $low && $by0 < $high} { set clear 0; break }
        }
        if {!$clear} continue
        set length [expr {abs($lane - $x0) + abs($lane - $x1)}]
        if {![llength $best] || $length < [lindex $best 0]} { set best [list $length $lane] }
    }
    if {![llength $best]} { return [list $x0 $y0 $x1 $y1] }
    set lane [lindex $best 1]
    list $x0 $y0 $lane $y0 $lane $y1 $x1 $y1
}

# the point at a distance along a way of corners {x y ...}
proc point_along {path distance} {
    foreach {x0 y0} [lrange $path 0 end-2] {x1 y1} [lrange $path 2 end] {
        set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$distance <= $leg && $leg > 0} {
            set share [expr {$distance / double($leg)}]
            return [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
        }
        set distance [expr {$distance - $leg}]
    }
    lrange $path end-1 end
}

# leaves, regions, roots and repeaters from a tree net to its loads
proc plan_reset_branch {label source loads stem} {
    set block [ord::get_db_block]
    set driver [driver_of $source]
    if {$driver ne "NULL"} {
        set origin [$driver getLocation]
    } else {
        set pin [[lindex [$source getBTerms] 0] getBBox]
        set origin [lmap value [nearest_cell_point [$pin xCenter] [$pin yCenter]] { expr {round($value)} }]
    }
    set cells {}

    # a leaf for each cluster of a unit's loads; a branch of no more than one leaf's loads gives every
    # cluster a leaf of its own
    set units {}
    foreach iterm $loads {
        set path [split [string map {\\ {}} [[$iterm getInst] getName]] /]
        dict lappend units [expr {[llength $path] > 1 ? [lindex $path 0] : "top"}] [load_point $iterm]
    }
    set least [expr {[llength $loads] > $::tree(leaf_fanout) ? $::tree(leaf_least) : 1}]
    set leaves {}
    set strays {}
    dict for {unit points} $units {
        set index 0
        foreach cluster [split_by_place $points $::tree(leaf_fanout) $::tree(leaf_span)] {
            if {[llength $cluster] < $least} {
                set strays [concat $strays $cluster]
                continue
            }
            set name ${label}[regsub {^u_} $unit {}]_leaf$index
            lappend leaves [list {*}[reset_buffer $name $::tree(buffer) $cluster] $unit]
            lappend cells $name
            incr index
        }
    }
    if {![llength $leaves]} { fail "$label has no cluster of $least loads" }

    # A load that stands apart from the rest of its unit joins the nearest leaf of any unit.
    foreach point $strays {
        lassign $point iterm x y
        set nearest [lindex [lsort -real -index 0 [lmap leaf $leaves { list [expr {hypot([lindex $leaf 1] - $x, [lindex $leaf 2] - $y)}] [lindex $leaf 0] }]] 0 1]
        $iterm disconnect
        $iterm connect [[output_of [$nearest getInst]] getNet]
    }

    # A leaf that stays over the aim at the largest size shares its farther loads with a second leaf.
    set largest [[ord::get_db] findMaster $::tree(root)]
    set smallest [[ord::get_db] findMaster $::tree(buffer)]
    for {set round 0} {$round < 4} {incr round} {
        foreach leaf $leaves { [[lindex $leaf 0] getInst] swapMaster $largest }
        estimate_parasitics -placement
        set split 0
        foreach leaf $leaves {
            set inst [[lindex $leaf 0] getInst]
            if {[driven_slew $inst] <= $::tree(slew_aim) && (!$::tree(glitch) || [glitch_excess $inst] <= 0)} continue
            set points {}
            foreach iterm [[[output_of $inst] getNet] getITerms] {
                if {[$iterm isInputSignal]} { lappend points [load_point $iterm] }
            }
            set halves [split_by_place $points [expr {([llength $points] + 1) / 2}] 1e6]
            set name [$inst getName]_split$round
            lappend leaves [list {*}[reset_buffer $name $::tree(root) [lindex $halves end]] [lindex $leaf 3]]
            lappend cells $name
            incr split
        }
        if {!$split} break
    }
    foreach leaf $leaves { [[lindex $leaf 0] getInst] swapMaster $smallest }

    # Region buffers for neighbouring leaves, whatever their unit, and roots beside the driver. The units
    # that capture the reset on the falling edge have regions and roots of their own.
    set groups [dict create own {} shared {}]
    foreach leaf $leaves {
        dict lappend groups [expr {[lindex $leaf 3] in $::tree(own_units) ? "own" : "shared"}] [lrange $leaf 0 2]
    }
    set regions {}
    set roots {}
    set own_roots 0
    foreach kind {own shared} {
        set kind_regions {}
        if {![llength [dict get $groups $kind]]} continue
        foreach group [split_by_place [dict get $groups $kind] $::tree(region_fanout) $::tree(region_span)] {
            set name ${label}region[llength $regions]
            set region [reset_buffer $name $::tree(buffer) $group]
            lappend regions $region
            lappend kind_regions $region
            lappend cells $name
            if {$kind eq "own"} { lappend ::own_branch_cells $name }
        }
        foreach group [split_by_place $kind_regions $::tree(root_fanout) $::tree(root_span)] {
            set name ${label}root[llength $roots]
            reset_buffer $name $::tree(root) $group
            set root [$block findInst $name]
            [$root findITerm A] connect $source
            $root setLocation {*}$origin
            lappend roots $root
            lappend cells $name
            if {$kind eq "own"} { lappend ::own_branch_cells $name }
        }
        if {$kind eq "own"} { set own_roots [llength $roots] }
    }
    foreach root $roots {
        set repeaters [reset_repeaters $root $::tree(root)]
        set cells [concat $cells $repeaters]
        if {[$root getName] in $::own_branch_cells} { set ::own_branch_cells [concat $::own_branch_cells $repeaters] }
    }

    # A logic cell drives its roots through a stem beside it, since a mux2i_4 read 0.75 ns into four roots.
    # The mux keeps only the roots of the falling-edge units and hands the others to a stem.
    set stemmed [expr {$stem ? $roots : [lrange $roots $own_roots end]}]
    if {[llength $stemmed] > 1 || (!$stem && $own_roots && [llength $stemmed])} {
        set name ${label}stem
        reset_buffer $name $::tree(root) [lmap root $stemmed { load_point [$root findITerm A] }]
        [[$block findInst $name] findITerm A] connect $source
        [$block findInst $name] setLocation {*}$origin
        lappend cells $name
    }
    list [llength $loads] [llength $roots] [llength $regions] [llength $leaves] [llength $strays] $cells
}

# A single load still over the glitch bound, where the repeaters' way went round a macro, gets a repeater
# on the way to it, where that shortens the longer of the two nets, and a net over the slew aim shares its
# loads in halves by place, each behind a buffer among its own. A net that is still over the bound, since
# its way round a macro leaves no cell site between, takes the clock nets' double spacing at global
# route. Returns the cells added.
proc split_over_bound {insts cell aim} {
    set block [ord::get_db_block]
    set all {}
    for {set round 0} {$round < 4} {incr round} {
        estimate_parasitics -placement
        set added {}
        foreach inst $insts {
            set net [[output_of $inst] getNet]
            set points [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { load_point $iterm } else continue }]
            if {[llength $points] == 1 && [glitch_excess $inst] > 0} {
                lassign [lindex $points 0] iterm x y
                set box [$inst getBBox]
                lassign [nearest_cell_point [expr {([$box xCenter] + $x) / 2.0}] [expr {([$box yCenter] + $y) / 2.0}]] point_x point_y
                set whole [expr {abs($x - [$box xCenter]) + abs($y - [$box yCenter])}]
                set first [expr {abs($point_x - [$box xCenter]) + abs($point_y - [$box yCenter])}]
                set second [expr {abs($x - $point_x) + abs($y - $point_y)}]
                if {max($first, $second) >= 0.9 * $whole} continue
                set name [$inst getName]_half$round
                [lindex [reset_buffer $name $cell $points] 0] connect $net
                [$block findInst $name] setLocation [expr {round($point_x)}] [expr {round($point_y)}]
                lappend added [$block findInst $name]
            } elseif {[llength $points] > 1 && [driven_slew $inst] > $aim} {
                set index 0
                foreach half [split_by_place $points [expr {([llength $points] + 1) / 2}] 1e6] {
                    set name [$inst getName]_part${round}_$index
                    [lindex [reset_buffer $name $cell $half] 0] connect $net
                    lappend added [$block findInst $name]
                    incr index
                }
            }
        }
        if {![llength $added]} break
        set insts [concat $insts $added]
        set all [concat $all $added]
    }
    return $all
}

proc plan_reset_tree {synchronizer} {
    set block [ord::get_db_block]
    set prefix [string range $synchronizer 2 end]
    set last [sta::sta_to_db_inst [get_cells $synchronizer/stage3_q*]]

    # Timing-driven placement buffers the reset's nets. Those buffers go, and the cone is taken again.
    set removed 0
    foreach inst [reset_cone $last] {
        if {![regexp {__(clk)?buf_[0-9]+$} [[$inst getMaster] getName]]} continue
        set input [[$inst findITerm A] getNet]
        set output [[output_of $inst] getNet]
        foreach iterm [$output getITerms] {
            if {[$iterm getInst] eq $inst} continue
            $iterm disconnect
            $iterm connect $input
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
    }
    set cone [reset_cone $last]
    set mux NULL
    foreach inst $cone {
        if {[string match *__mux2_* [[$inst getMaster] getName]] && [[$inst findITerm A0] getNet] ne "NULL"} {
            foreach input {A0 A1} {
                if {[driver_of [[$inst findITerm $input] getNet]] eq $last} { set mux $inst }
            }
        }
    }
    if {$mux eq "NULL"} {
        fail "no test mux behind $synchronizer: [$last getName] drives [lmap inst [driver_loads_of [[$last findITerm Q] getNet]] { [$inst getMaster] getName }]"
    }
    $mux swapMaster [[ord::get_db] findMaster $::reset_mux_cell]

    if {[dict exists $::reset_last_stage_cells $synchronizer]} {
        $last swapMaster [[ord::get_db] findMaster [dict get $::reset_last_stage_cells $synchronizer]]
    }

    # Each tree net keeps its loads on the tree. Other readers go behind a tap beside the driver. The mux
    # drives its pins through a planned tree, and the tree's other logic cells drive theirs directly where
    # they stand within a leaf's span and through a branch of their own where they stand farther away.
    set summary {}
    set cells {}
    set taps {}
    set sources [concat $last $cone]
    foreach driver $sources {
        set source [[output_of $driver] getNet]
        set loads {}
        set others {}
        foreach iterm [$source getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[asynchronous $iterm] || [$iterm getInst] in $cone} {
                lappend loads $iterm
            } else {
                lappend others [load_point $iterm]
            }
        }
        if {[llength $others]} {
            set name ${prefix}_tap[llength $taps]
            reset_buffer $name $::reset_tap_cell $others
            set tap [$block findInst $name]
            [$tap findITerm A] connect $source
            $tap setLocation {*}[$driver getLocation]
            lappend taps $tap
        }
        if {$driver eq $mux} {
            set branch [plan_reset_branch ${prefix}_ $source $loads 0]
        } else {
            set far {}
            lassign [$driver getLocation] x y
            foreach iterm $loads {
                lassign [[$iterm getInst] getLocation] load_x load_y
                if {abs($load_x - $x) + abs($load_y - $y) > $::reset_leaf_span * [$block getDbUnitsPerMicron]} { lappend far $iterm }
            }
            if {![llength $far]} continue
            set branch [plan_reset_branch ${prefix}_branch[llength $summary]_ $source $far 1]
        }
        lappend summary [list [$driver getName] {*}[lrange $branch 0 4]]
        set cells [concat $cells [lindex $branch 5]]
    }

    # buffers that placement had put on the reset now drive logic alone or nothing
    incr removed [remove_unloaded_buffers]

    # each buffer and logic cell one size up while the pins that it drives are over the aim
    set sizes {1 2 4 6 8 12 16}
    set insts [lmap name $cells { $block findInst $name }]
    for {set round 0} {$round < [llength $sizes]} {incr round} {
        estimate_parasitics -placement
        set resized 0
        foreach inst [concat $last $cone $insts] {
            if {[driven_slew $inst] <= $::reset_slew_aim} continue
            regexp {^(.*_)([0-9]+)$} [[$inst getMaster] getName] -> stem size
            foreach next [lrange $sizes [expr {[lsearch $sizes $size] + 1}] end] {
                set master [[ord::get_db] findMaster ${stem}$next]
                if {$master eq "NULL"} continue
                $inst swapMaster $master
                incr resized
                break
            }
        }
        if {!$resized} break
    }
    # A logic cell still over the aim at its largest size hands its other loads to its branch's stem
    # beside it. The reset bypass mux of u_core_reset's early reset stayed at 0.598 ns as a mux2i_4 with a
    # set pin, a tap and an and2 beside the stem, and came to 0.276 ns with them behind it.
    set handed 0
    foreach inst $cone {
        if {[driven_slew $inst] <= $::reset_slew_aim} continue
        set net [[output_of $inst] getNet]
        set stem NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [$iterm getInst] in $insts && [string match *_stem [[$iterm getInst] getName]]} {
                set stem [$iterm getInst]
            }
        }
        if {$stem eq "NULL"} continue
        set stem_net [[output_of $stem] getNet]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [$iterm getInst] eq $stem} continue
            $iterm disconnect
            $iterm connect $stem_net
            incr handed
        }
    }
    if {$handed} { estimate_parasitics -placement }

    # A buffer whose net the glitch model leaves over its bound holds it as a buf_16, and a repeater's net
    # that stays over it is split. The falling-edge units' branch has half a cycle of recovery and keeps
    # its cells (run 044).
    set held 0
    foreach inst $insts {
        if {[$inst getName] in $::own_branch_cells || [string match *_dac?_leaf* [$inst getName]]} continue
        if {![dict exists $::glitch_holding [[$inst getMaster] getName]] || [glitch_excess $inst] <= 0} continue
        $inst swapMaster [[ord::get_db] findMaster $::reset_root_cell]
        incr held
    }
    set split [split_over_bound [lmap inst $insts {
        if {[[$inst getMaster] getName] eq $::reset_root_cell && [$inst getName] ni $::own_branch_cells} { set inst } else continue
    }] $::reset_root_cell $::reset_slew_aim]
    set insts [concat $insts $split]
    estimate_parasitics -placement
    set worst 0.0
    foreach inst [concat $sources $insts] {
        set slew [driven_slew $inst]
        if {$slew > $worst} {
            set worst $slew
            set worst_inst $inst
        }
    }
    if {$worst > $::reset_slew_aim} {
        fail [format "%s tree: %.3f ns at ss below %s (%s), over its %.2f ns aim" $synchronizer $worst [$worst_inst getName] \
            [[$worst_inst getMaster] getName] $::reset_slew_aim]
    }

    # The tree's logic cells stay free, so that the port buffer can still be put ahead of the mux.
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [concat $sources $insts] {
        if {$inst in $insts} { $inst setDoNotTouch 1 }
        [[output_of $inst] getNet] setDoNotTouch 1
        lassign [$inst getLocation] x y
        lappend ::reset_cells [format "%-34s %-26s %7.1f %7.1f %5d %6.3f" [$inst getName] [[$inst getMaster] getName] \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {[llength [[[output_of $inst] getNet] getITerms]] - 1}] [driven_slew $inst]]
    }
    set lines [list [format "%s: %d cells planned, %d logic cells, %d taps, worst slew %.3f ns at ss, %d buffers removed, %d taken to buf_16 and %d added for the glitch bound" \
        $synchronizer [llength $insts] [llength $cone] [llength $taps] $worst $removed $held [llength $split]]]
    foreach branch $summary {
        lappend lines [format "  from %s: %d loads, %d roots, %d regions, %d leaves (%d loads taken by a leaf of a nearer unit)" {*}$branch]
    }
    join $lines \n
}

# The trees are sized on estimates from the extraction rules, which come near the routed wires, and the
# stage's own wire values come back for the repair below. The routed root nets read up to 2.9 times the
# estimate from the stage's own values.
set_extraction_rules_file $rc_rules_slow
set reset_cells {}
set own_branch_cells {}
set reset_cell_points [cell_points]
array set tree [list buffer $reset_buffer_cell root $reset_root_cell leaf_fanout $reset_leaf_fanout leaf_span $reset_leaf_span \
    leaf_least $reset_leaf_least region_fanout $reset_region_fanout region_span $reset_region_span root_fanout $reset_root_fanout \
    root_span $reset_root_span repeater_spacing $reset_repeater_spacing slew_aim $reset_slew_aim own_units $reset_own_branch_units glitch 0 lanes 0]
set report [open $report_dir/3_place_resets.rpt w]
foreach synchronizer $reset_synchronizers {
    puts $report [plan_reset_tree $synchronizer]
}

# The early resets of both synchronizers meet at an AND gate in front of step_ready, close to both last
# stages, and its removal check at ff came to +0.047 to +0.394 ns with whichever reset came first (run 030).
# A delay cell stands between such a meeting point and its asynchronous pins, so that the release there
# comes later after the clock edge; the recovery check of those full-cycle registers keeps its margin.
set cones [lmap synchronizer $reset_synchronizers { reset_cone [sta::sta_to_db_inst [get_cells $synchronizer/stage3_q*]] }]
set meeting_delays 0
foreach inst [lindex $cones 0] {
    if {$inst ni [lindex $cones 1]} continue
    set pins {}
    foreach iterm [[[output_of $inst] getNet] getITerms] {
        if {[$iterm isInputSignal] && [asynchronous $iterm]} { lappend pins [sta::find_pin [$iterm getName]] }
    }
    if {![llength $pins]} continue
    set name reset_meeting_delay$meeting_delays
    [[output_of $inst] getNet] setDoNotTouch 0
    set delay [$block findInst [get_full_name [insert_buffer -load_pins $pins -buffer_cell $reset_meeting_delay_cell \
        -buffer_name $name -net_name ${name}_out]]]
    $delay rename $name
    $delay setLocation {*}[$inst getLocation]
    $delay setPlacementStatus PLACED
    mark_rule_placed $delay
    $delay setDoNotTouch 1
    [[output_of $delay] getNet] setDoNotTouch 1
    [[output_of $inst] getNet] setDoNotTouch 1
    lappend reset_cells [format "%-34s %-26s meets both trees ahead of %d pins" $name $reset_meeting_delay_cell [llength $pins]]
    incr meeting_delays
}
if {!$meeting_delays} { fail "the core and cfg reset trees meet at no asynchronous pin" }
set_layer_values
puts $report "\ncell                               master                          x       y  fanout slew (ns, ss)"
puts $report [join $reset_cells \n]
close $report
global_connect

# scan enable distribution
# Repair had left scan_en as a tree of slew buffers, with branches up to 1.3 mm long behind buf_4 and inv_2
# drivers whose glitches crossed their receivers' thresholds (run 039). The tree is planned as the reset
# trees are, from the port to every pin, with buf_16 cells throughout, since their holding resistance
# sets the glitch. A leaf is split until the glitch model clears its bound, and the spans and the repeater
# spacing are chosen so that the other nets clear it (section Scan enable distribution).
set source [[$block findBTerm scan_en] getNet]
# Timing-driven placement leaves buffers and inverter pairs on scan_en. Every sink is found through them
# with its number of inversions, and the buffers and inverters go.
set removed 0
set sinks {}
set inverted 0
set nets [list [list $source 0]]
while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net parity
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {__(clk)?(buf|inv)_[0-9]+$} [[$inst getMaster] getName] -> clock kind]} {
            lappend nets [list [[output_of $inst] getNet] [expr {$kind eq "inv" ? !$parity : $parity}]]
            continue
        }
        if {$parity} {
            incr inverted
        } else {
            lappend sinks $iterm
        }
    }
    if {$net ne $source} {
        set driver [driver_of $net]
        foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { $iterm disconnect } }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
    }
}
if {$inverted} { fail "$inverted pins read scan_en inverted" }
foreach iterm $sinks { if {[$iterm getNet] eq "NULL"} { $iterm connect $source } }
set loads [lmap iterm [$source getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
array set tree [list buffer $scan_enable_cell root $scan_enable_cell leaf_fanout $scan_enable_leaf_fanout \
    leaf_span $scan_enable_leaf_span leaf_least 1 region_fanout $scan_enable_region_fanout region_span $scan_enable_region_span \
    root_fanout $scan_enable_root_fanout root_span $scan_enable_root_span repeater_spacing $scan_enable_repeater_spacing \
    slew_aim $scan_enable_slew_aim own_units {} glitch 1 lanes 1]
# scan_en is held by case analysis in func mode, which would leave its nets no slew to measure
unset_case_analysis [get_ports scan_en]
set branch [plan_reset_branch scan_enable_ $source $loads 0]
set insts [lmap name [lindex $branch 5] { $block findInst $name }]

set split [split_over_bound $insts $scan_enable_cell $scan_enable_slew_aim]
set insts [concat $insts $split]
set repeats [llength $split]

# Every cell that the model and the slew aim allow is taken down to a buf_8, which holds at twice the
# resistance in two thirds of the area.
set smaller [[ord::get_db] findMaster $scan_enable_small_cell]
set larger [[ord::get_db] findMaster $scan_enable_cell]
set reduced {}
foreach inst $insts {
    $inst swapMaster $smaller
    if {[glitch_excess $inst] > 0} { $inst swapMaster $larger } else { lappend reduced $inst }
}
estimate_parasitics -placement
foreach inst $reduced {
    if {[driven_slew $inst] > $scan_enable_slew_aim} { $inst swapMaster $larger }
}
# The cells are marked, so that no repair sizes or removes them. The nets are marked once the clock gates'
# copies have joined their nearest leaves, in the tree stage.
foreach inst $insts { $inst setDoNotTouch 1 }
estimate_parasitics -placement
set report [open $report_dir/3_place_scan_enable.rpt w]
puts $report [format "scan_en: %d loads, %d roots, %d regions, %d leaves, %d cells added for the glitch bound and the slew aim, %d buffers and inverters removed" \
    {*}[lrange $branch 0 3] $repeats $removed]
puts $report "\ncell                               master                          x       y  fanout slew (ns, ss) glitch excess"
set worst_slew 0.0
set worst_excess -1.0
set dbu [$block getDbUnitsPerMicron]
foreach inst $insts {
    set slew [driven_slew $inst]
    set excess [glitch_excess $inst]
    set worst_slew [expr {max($worst_slew, $slew)}]
    if {$excess > $worst_excess} {
        set worst_excess $excess
        set worst_net [[[output_of $inst] getNet] getName]
    }
    lassign [$inst getLocation] x y
    puts $report [format "%-34s %-26s %7.1f %7.1f %5d %6.3f %7.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {[llength [[[output_of $inst] getNet] getITerms]] - 1}] $slew $excess]
}
close $report
puts [format "scan_en tree: %d cells, worst slew %.3f ns at ss, worst glitch %.3f of the supply over its bound on %s" \
    [llength $insts] $worst_slew $worst_excess $worst_net]
set_case_analysis 0 [get_ports scan_en]
if {$worst_slew > $scan_enable_slew_aim} { fail [format "scan_en tree: %.3f ns at ss, over its %.2f ns aim" $worst_slew $scan_enable_slew_aim] }
set spaced 0
foreach inst $insts {
    if {[glitch_excess $inst] <= 0} continue
    odb::dbIntProperty_create [[output_of $inst] getNet] spacing_rule 1
    incr spaced
}
puts "scan_en tree: $spaced nets over the glitch bound take double spacing"
global_connect

# ties and electrical repair
repair_tie_fanout $tie_cell/LO
estimate_parasitics -placement
repair_design -case_ports
check_supplies
check_macros

write_stage 3_place

# timing at ss_100C_1v60, func mode
estimate_parasitics -placement
check_setup -verbose -unconstrained_endpoints > $report_dir/3_place_unconstrained.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 3 > $report_dir/3_place_paths.rpt
report_checks -path_delay max -group_path_count 200 -format end > $report_dir/3_place_ends.rpt
report_clock_min_period > $report_dir/3_place_periods.rpt

set worst [sta::worst_slack -max]
set total [sta::total_negative_slack -max]
set summary [open $report_dir/3_place_summary.rpt w]
puts $summary [format "wns %.3f ns, tns %.3f ns at ss_100C_1v60 in func mode" [expr {min($worst, 0)}] $total]
puts $summary [format "instances %d, design area %s" [llength [$block getInsts]] [sta::format_area [rsz::design_area] 0]]
close $summary

write_verilog $db_dir/3_place.v

set unconstrained [open $report_dir/3_place_unconstrained.rpt]
set text [read $unconstrained]
close $unconstrained
if {[regexp {[Uu]nconstrained} $text]} { fail "unconstrained endpoints, see $report_dir/3_place_unconstrained.rpt" }

# placed netlist for the equivalence check, with the scan outputs taken off after the database is saved
foreach bit [$block getBTerms] {
    if {[string match {scan_out*} [$bit getName]]} { odb::dbBTerm_destroy $bit }
}
write_verilog $db_dir/3_place_equiv.v

