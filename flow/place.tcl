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
            set y [expr {$y + $row_height}]
        }
        foreach register [port_registers $port] {
            $register setLocation $x $y
            $register setPlacementStatus PLACED
            set y [expr {$y + $row_height}]
        }
    }
}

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
    }
}

# reset distribution
# Repairs strung each synchronized reset out as a chain of slew buffers, sixteen in series before two dac
# lanes on the release 1.2 layout. Each reset now reaches its asynchronous pins through a tree planned
# from where they stand: a leaf buffer among each cluster of one unit's pins, a region buffer for up to
# ten neighbouring leaves, and roots beside the synchronizer's mux. The tree's cells and nets and the
# mux's output are marked do-not-touch, so that no later repair rebuilds them, and are sized here with
# room for the routed wires. Logic that reads a reset stays on synthesis' own nets and is repaired as data.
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

proc plan_reset_tree {synchronizer} {
    set block [ord::get_db_block]
    set prefix [string range $synchronizer 2 end]
    set last [sta::sta_to_db_inst [get_cells $synchronizer/stage3_q*]]
    # timing-driven placement may have buffered the last stage's output
    set mux NULL
    set nets [list [[$last findITerm Q] getNet]]
    while {$mux eq "NULL" && [llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[[$iterm getInst] getMaster] getName]
            if {[string match *__mux2_* $master]} { set mux [$iterm getInst] }
            if {[regexp {__buf_[0-9]+$} $master]} { lappend nets [[output_of [$iterm getInst]] getNet] }
        }
    }
    if {$mux eq "NULL"} {
        fail "no test mux behind $synchronizer: [$last getName] drives [lmap iterm [[[$last findITerm Q] getNet] getITerms] { [[$iterm getInst] getMaster] getName }]"
    }
    set source [[$mux findITerm X] getNet]

    # asynchronous pins behind the mux, also through buffers and inverter pairs
    set pins {}
    set nets [list $source 0]
    while {[llength $nets]} {
        set nets [lassign $nets net inversions]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] in {RESET_B SET_B}} {
                if {$inversions % 2} { fail "[$inst getName] takes $synchronizer inverted at an asynchronous pin" }
                lappend pins $iterm
            } elseif {[regexp {__(clk)?(buf|inv)_[0-9]+$} [[$inst getMaster] getName] -> clock kind]} {
                lappend nets [[output_of $inst] getNet] [expr {$inversions + ($kind eq "inv")}]
            }
        }
    }

    # a leaf for each cluster of a unit's pins
    set units {}
    foreach iterm $pins {
        set path [split [string map {\\ {}} [[$iterm getInst] getName]] /]
        dict lappend units [expr {[llength $path] > 1 ? [lindex $path 0] : "top"}] [load_point $iterm]
    }
    set cells {}
    set leaves {}
    set strays {}
    dict for {unit points} $units {
        set index 0
        foreach cluster [split_by_place $points $::reset_leaf_fanout $::reset_leaf_span] {
            if {[llength $cluster] < $::reset_leaf_least} {
                set strays [concat $strays $cluster]
                continue
            }
            set name ${prefix}_[regsub {^u_} $unit {}]_leaf$index
            lappend leaves [reset_buffer $name $::reset_buffer_cell $cluster]
            lappend cells $name
            incr index
        }
    }
    if {![llength $leaves]} { fail "$synchronizer has no cluster of $::reset_leaf_least pins" }

    # A pin that stands apart from the rest of its unit joins the nearest leaf of any unit.
    foreach point $strays {
        lassign $point iterm x y
        set nearest [lindex [lsort -real -index 0 [lmap leaf $leaves { list [expr {hypot([lindex $leaf 1] - $x, [lindex $leaf 2] - $y)}] [lindex $leaf 0] }]] 0 1]
        $iterm disconnect
        $iterm connect [[output_of [$nearest getInst]] getNet]
    }

    # A leaf that stays over the aim at the largest size shares its farther pins with a second leaf.
    set largest [[ord::get_db] findMaster $::reset_root_cell]
    set smallest [[ord::get_db] findMaster $::reset_buffer_cell]
    for {set round 0} {$round < 4} {incr round} {
        foreach leaf $leaves { [[lindex $leaf 0] getInst] swapMaster $largest }
        estimate_parasitics -placement
        set split 0
        foreach leaf $leaves {
            set inst [[lindex $leaf 0] getInst]
            if {[driven_slew $inst] <= $::reset_slew_aim} continue
            set points {}
            foreach iterm [[[output_of $inst] getNet] getITerms] {
                if {[$iterm isInputSignal]} { lappend points [load_point $iterm] }
            }
            set halves [split_by_place $points [expr {([llength $points] + 1) / 2}] 1e6]
            set name [$inst getName]_split$round
            lappend leaves [reset_buffer $name $::reset_root_cell [lindex $halves end]]
            lappend cells $name
            incr split
        }
        if {!$split} break
    }
    foreach leaf $leaves { [[lindex $leaf 0] getInst] swapMaster $smallest }

    # a region buffer for neighbouring leaves, whatever their unit, and roots beside the mux
    set regions {}
    foreach group [split_by_place $leaves $::reset_region_fanout $::reset_region_span] {
        set name ${prefix}_region[llength $regions]
        lappend regions [reset_buffer $name $::reset_buffer_cell $group]
        lappend cells $name
    }
    $mux swapMaster [[ord::get_db] findMaster $::reset_mux_cell]
    set roots {}
    foreach group [split_by_place $regions $::reset_root_fanout $::reset_root_span] {
        set name ${prefix}_root[llength $roots]
        reset_buffer $name $::reset_root_cell $group
        set root [$block findInst $name]
        [$root findITerm A] connect $source
        $root setLocation {*}[$mux getLocation]
        lappend roots $root
    }

    # buffers that placement had put on the reset now drive logic alone or nothing
    set removed [remove_unloaded_buffers]

    # each buffer one size up while the pins that it drives are over the aim
    set sizes {2 4 6 8 12 16}
    set insts [lmap name $cells { $block findInst $name }]
    for {set round 0} {$round < [llength $sizes]} {incr round} {
        estimate_parasitics -placement
        set resized 0
        foreach inst $insts {
            if {[driven_slew $inst] <= $::reset_slew_aim} continue
            regexp {^(.*_)([0-9]+)$} [[$inst getMaster] getName] -> stem size
            set next [lindex $sizes [expr {[lsearch $sizes $size] + 1}]]
            if {$next eq ""} continue
            $inst swapMaster [[ord::get_db] findMaster ${stem}$next]
            incr resized
        }
        if {!$resized} break
    }
    estimate_parasitics -placement
    set worst 0.0
    foreach inst [concat $mux $insts] {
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

    # The mux itself stays free, so that the port buffer can still be put ahead of it.
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [concat $mux $insts $roots] {
        if {$inst ni $roots} {
            if {$inst ne $mux} { $inst setDoNotTouch 1 }
            [[output_of $inst] getNet] setDoNotTouch 1
        }
        lassign [$inst getLocation] x y
        lappend ::reset_cells [format "%-34s %-26s %7.1f %7.1f %5d %6.3f" [$inst getName] [[$inst getMaster] getName] \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {[llength [[[output_of $inst] getNet] getITerms]] - 1}] [driven_slew $inst]]
    }
    format "%s: %d pins in %d units, %d roots, %d regions, %d leaves (%d pins taken by a leaf of a nearer unit), worst slew %.3f ns at ss, %d unloaded buffers removed" \
        $synchronizer [llength $pins] [dict size $units] [llength $roots] [llength $regions] [llength $leaves] [llength $strays] $worst $removed
}

# The trees are sized on estimates from the extraction rules, which come near the routed wires, and the
# stage's own wire values come back for the repair below. The routed root nets read up to 2.9 times the
# estimate from the stage's own values.
set_extraction_rules_file $rc_rules_slow
set reset_cells {}
set report [open $report_dir/3_place_resets.rpt w]
foreach synchronizer $reset_synchronizers {
    puts $report [plan_reset_tree $synchronizer]
}
set_layer_values
puts $report "\ncell                               master                          x       y  fanout slew (ns, ss)"
puts $report [join $reset_cells \n]
close $report
global_connect

# ties and electrical repair
repair_tie_fanout $tie_cell/LO
estimate_parasitics -placement
# scan_en is held by case analysis here, and repair leaves such ports alone unless told to
set_max_fanout $scan_enable_fanout [get_ports scan_en]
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

