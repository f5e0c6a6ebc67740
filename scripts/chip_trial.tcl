source tests/cases/chip_trial/chip.tcl
set_thread_count $thread_count
set start [clock milliseconds]

set abstract $::env(TRIAL_LEF)
set out $::env(TRIAL_DIR)
set feed_file $::env(TRIAL_SOURCES)
set plan_file tests/cases/chip_trial/pin_plan.txt
set top_verilog tests/cases/chip_trial/syrma_chip_trial.v
set top syrma_chip_trial
set instance u_dpd

proc fail {text} {
    puts "chip trial: FAIL $text"
    exit 1
}

foreach file [list $::env(TECH_LEF) $::env(CELL_LEF) $abstract $feed_file $plan_file $top_verilog] {
    if {![file readable $file]} { fail "cannot read $file" }
}
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $abstract
read_verilog $top_verilog
link_design $top

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set inst [$block findInst $instance]
if {$inst eq "NULL"} { fail "$top has no instance $instance" }
set master [$inst getMaster]

# pin plan
# Each line gives an edge, a group, the first position, the pitch, the lanes and the ports, and expands
# into one position along the edge for each port.
set plan {}
set file [open $plan_file]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {[catch {llength $line} count] || $count != 6} { fail "$plan_file: line not read: $line" }
    lassign $line edge group first pitch lanes ports
    if {$edge ni {north south west east} || ![string is double -strict $first] ||
            !($pitch eq "-" || [string is double -strict $pitch])} {
        fail "$plan_file: line not read: $line"
    }
    if {$lanes eq "-"} {
        set lane_list {{}}
    } elseif {[regexp {^(\d+):(\d+)$} $lanes -> low high] && $low <= $high} {
        set lane_list {}
        for {set lane $low} {$lane <= $high} {incr lane} { lappend lane_list $lane }
    } else {
        fail "$plan_file: lanes '$lanes' not read"
    }
    set names {}
    foreach lane $lane_list {
        foreach pattern $ports {
            set pattern [string map [list # $lane] $pattern]
            if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $pattern -> bus low high]} {
                if {$low > $high} { fail "$plan_file: range in $pattern counts down" }
                for {set bit $low} {$bit <= $high} {incr bit} { lappend names "$bus\[$bit\]" }
            } elseif {[regexp {^\w+(\[\d+\])?$} $pattern]} {
                lappend names $pattern
            } else {
                fail "$plan_file: port '$pattern' not read"
            }
        }
    }
    if {$pitch eq "-" && [llength $names] != 1} { fail "$plan_file: group $group has no pitch" }
    set index 0
    foreach name $names {
        if {[dict exists $plan $name]} { fail "$plan_file: $name is planned twice" }
        set position [expr {$first + ($pitch eq "-" ? 0 : $index * $pitch)}]
        dict set plan $name [list $edge $position $group]
        incr index
    }
}
close $file

# block pins of the abstract against the plan and the top
set block_pins {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} { lappend block_pins [$mterm getName] }
}
set misses {}
foreach name $block_pins {
    if {![dict exists $plan $name]} { lappend misses "block pin $name has no place in the pin plan" }
    if {[$block findBTerm chip_$name] eq "NULL"} { lappend misses "block pin $name has no top pin chip_$name" }
}
foreach name [dict keys $plan] {
    if {$name ni $block_pins} { lappend misses "planned pin $name is no signal pin of the abstract" }
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regsub {^chip_} $name {} port] || $port ni $block_pins} {
        lappend misses "top pin $name has no block pin"
        continue
    }
    set iterm [$inst findITerm $port]
    if {[$bterm getNet] eq "NULL" || $iterm eq "NULL" || [$iterm getNet] ne [$bterm getNet]} {
        lappend misses "top pin $name is not wired to $instance/$port"
    }
}
if {[llength $misses]} {
    foreach line $misses { puts "chip trial: $line" }
    fail "[llength $misses] pin mismatches between the abstract, the pin plan and the top"
}

# die and block
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set die_width [expr {$width + 2 * $block_margin}]
set die_height [expr {$height + 2 * $block_margin}]
set die [odb::Rect]
$die init 0 0 [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]
$block setDieArea $die
$block setCoreArea $die
make_tracks
place_inst -name $instance -location [list $block_margin $block_margin] -orientation R0 -status FIRM

# top pins, each on the die edge facing its block pin
set reach [expr {[lindex $north_south_pin_size 1] / 2}]
set side_reach [expr {[lindex $west_east_pin_size 0] / 2}]
dict for {name place} $plan {
    lassign $place edge position
    switch $edge {
        north { set x [expr {$block_margin + $position}]; set y [expr {$die_height - $reach}] }
        south { set x [expr {$block_margin + $position}]; set y $reach }
        west  { set x $side_reach; set y [expr {$block_margin + $position}] }
        east  { set x [expr {$die_width - $side_reach}]; set y [expr {$block_margin + $position}] }
    }
    if {$edge in {north south}} {
        place_pin -pin_name chip_$name -layer $north_south_pin_layer -location [list $x $y] -pin_size $north_south_pin_size
    } else {
        place_pin -pin_name chip_$name -layer $west_east_pin_layer -location [list $x $y] -pin_size $west_east_pin_size
    }
}

# a top pin that the placer moved off its place breaks the plan
foreach name $block_pins {
    lassign [dict get $plan $name] edge position
    set box [[$block findBTerm chip_$name] getBBox]
    if {$edge in {north south}} {
        set along [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu - $block_margin}]
    } else {
        set along [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu - $block_margin}]
    }
    if {abs($along - $position) > 0.001} {
        fail "top pin chip_$name stands at [format %.3f $along] um, not at its planned $position um"
    }
}

# chip grid
add_global_connection -net $power_net -inst_pattern $instance -pin_pattern "^$power_net\$" -power
add_global_connection -net $ground_net -inst_pattern $instance -pin_pattern "^$ground_net\$" -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net
set power_offset [dict get $strap_offsets $power_net]
set ground_offset [dict get $strap_offsets $ground_net]
define_pdn_grid -name chip_grid -starts_with POWER
add_pdn_stripe -grid chip_grid -layer $strap_layer -width $strap_width -pitch $strap_pitch \
    -spacing [expr {$ground_offset - $power_offset - $strap_width}] -offset [expr {$block_margin + $power_offset}] \
    -starts_with POWER
define_pdn_grid -macro -name block_grid -instances $instance -starts_with POWER
add_pdn_connect -grid block_grid -layers [list $supply_pin_layer $strap_layer]
pdngen

# routing
# A clean global route is the router's own word. Where it ends in overflow, it runs again with the
# overflow allowed, so that the congestion report counts it and the detailed route still shows where it bites.
set_routing_layers -signal $signal_layers
lassign [split $signal_layers -] bottom_layer top_layer
file delete $out/congestion.rpt
set overflow_edges 0
set overflow_tracks 0
if {[catch {global_route -verbose} message]} {
    global_route -allow_congestion -congestion_report_file $out/congestion.rpt -verbose
    if {![file readable $out/congestion.rpt]} { fail "global route failed ($message) and wrote no congestion report" }
    set file [open $out/congestion.rpt]
    foreach line [split [read $file] \n] {
        if {[regexp {congestion:(\d+)} $line -> tracks]} {
            incr overflow_edges
            incr overflow_tracks $tracks
        }
    }
    close $file
    if {$overflow_edges == 0} { fail "global route failed ($message) and its congestion report names no overflow" }
}
detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -verbose 1
set violations [drt::detailed_route_num_drvs]

write_def $out/chip_trial.def
write_db $out/chip_trial.odb

# routed wires of each top net
proc rects_touch {a b} {
    lassign $a layer_a ax0 ay0 ax1 ay1
    lassign $b layer_b bx0 by0 bx1 by1
    expr {$layer_a eq $layer_b && $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}
}

proc find_root {parents node} {
    while {[lindex $parents $node] != $node} { set node [lindex $parents $node] }
    return $node
}

# Every segment and via of the net and both pin shapes go into one set of rectangles, joined where they
# touch on one layer or belong to one via. The pin counts as reached when both pins end up in one group.
proc pins_joined {net top_rects block_rects} {
    set rects {}
    set links {}
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0 }
    set iterator [odb::new_dbWireShapeItr]
    set shape [odb::new_dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set frame [$via getBBox]
            set dx [expr {[$shape xMin] - [$frame xMin]}]
            set dy [expr {[$shape yMin] - [$frame yMin]}]
            set first [llength $rects]
            foreach box [$via getBoxes] {
                if {[[$box getTechLayer] getType] ne "ROUTING"} continue
                lappend rects [list [[$box getTechLayer] getName] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
                    [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
            }
            for {set index [expr {$first + 1}]} {$index < [llength $rects]} {incr index} { lappend links [list $first $index] }
        } else {
            lappend rects [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    odb::delete_dbWireShapeItr $iterator
    odb::delete_dbShape $shape
    set top_first [llength $rects]
    set rects [concat $rects $top_rects]
    set block_first [llength $rects]
    set rects [concat $rects $block_rects]

    set count [llength $rects]
    set parents {}
    for {set index 0} {$index < $count} {incr index} { lappend parents $index }
    for {set a 0} {$a < $count} {incr a} {
        for {set b [expr {$a + 1}]} {$b < $count} {incr b} {
            if {[rects_touch [lindex $rects $a] [lindex $rects $b]]} { lappend links [list $a $b] }
        }
    }
    foreach link $links {
        lassign $link a b
        lset parents [find_root $parents $a] [find_root $parents $b]
    }
    set top_roots {}
    for {set index $top_first} {$index < $block_first} {incr index} { lappend top_roots [find_root $parents $index] }
    for {set index $block_first} {$index < $count} {incr index} {
        if {[find_root $parents $index] in $top_roots} { return 1 }
    }
    return 0
}

# parts of a rectangle that a cut leaves
proc subtract_rect {rects cut} {
    lassign $cut cut_layer cx0 cy0 cx1 cy1
    set pieces {}
    foreach rect $rects {
        lassign $rect layer x0 y0 x1 y1
        if {$layer ne $cut_layer || $cx0 >= $x1 || $x0 >= $cx1 || $cy0 >= $y1 || $y0 >= $cy1} {
            lappend pieces $rect
            continue
        }
        if {$x0 < $cx0} { lappend pieces [list $layer $x0 $y0 $cx0 $y1] }
        if {$cx1 < $x1} { lappend pieces [list $layer $cx1 $y0 $x1 $y1] }
        set mx0 [expr {max($x0, $cx0)}]
        set mx1 [expr {min($x1, $cx1)}]
        if {$y0 < $cy0} { lappend pieces [list $layer $mx0 $y0 $mx1 $cy0] }
        if {$cy1 < $y1} { lappend pieces [list $layer $mx0 $cy1 $mx1 $y1] }
    }
    return $pieces
}

proc rect_center {rects} {
    lassign [lindex $rects 0] layer x0 y0 x1 y1
    list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]
}

set transform [$inst getTransform]
set obstructions {}
foreach box [$master getObstructions] {
    set rect [odb::Rect]
    $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    $transform apply $rect
    lappend obstructions [list [[$box getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

# A pin counts as reached only where the wire meets a part of it that no obstruction of the abstract
# covers. The router takes an obstruction that lies on a pin for part of the pin and routes into it.
set reached 0
set unreached {}
set unreached_lines {}
set total_length 0
set worst_ratio 0
set worst_net ""
set longest_length 0
set longest_net ""
foreach name $block_pins {
    set net [[$block findBTerm chip_$name] getNet]
    set top_rects {}
    foreach bpin [[$block findBTerm chip_$name] getBPins] {
        foreach box [$bpin getBoxes] {
            lappend top_rects [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set block_rects {}
    foreach mpin [[$master findMTerm $name] getMPins] {
        foreach box [$mpin getGeometry] {
            set rect [odb::Rect]
            $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            $transform apply $rect
            lappend block_rects [list [[$box getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
    }
    set free_rects $block_rects
    foreach cut $obstructions { set free_rects [subtract_rect $free_rects $cut] }
    if {[llength $free_rects] && [pins_joined $net $top_rects $free_rects]} {
        incr reached
    } elseif {![llength $free_rects]} {
        lappend unreached $name
        lappend unreached_lines "  $name not reached: obstructions of the abstract cover the pin wholly"
    } elseif {[pins_joined $net $top_rects $block_rects]} {
        lappend unreached $name
        lappend unreached_lines "  $name reached only where obstructions of the abstract cover the pin"
    } else {
        lappend unreached $name
        lappend unreached_lines "  $name not reached"
    }
    set length 0
    if {[$net getWire] ne "NULL"} { set length [expr {[[$net getWire] getLength] / double($dbu)}] }
    set total_length [expr {$total_length + $length}]
    if {$length > $longest_length} {
        set longest_length $length
        set longest_net chip_$name
    }
    lassign [rect_center $top_rects] tx ty
    lassign [rect_center $block_rects] bx by
    set distance [expr {(abs($tx - $bx) + abs($ty - $by)) / double($dbu)}]
    set ratio [expr {$length / $distance}]
    if {$ratio > $worst_ratio} {
        set worst_ratio $ratio
        set worst_net chip_$name
        set worst_figures [list $length $distance]
    }
}

# feed points of the layout
set feeds [dict create $power_net {} $ground_net {}]
set file [open $feed_file]
set net_name ""
foreach line [split [read $file] \n] {
    if {[regexp {^\s*(#.*)?$} $line] || $line eq {[power]}} continue
    if {[regexp {^sources\.(\w+) = \[$} $line -> net_name]} {
        if {![dict exists $feeds $net_name]} { fail "$feed_file: feed points of an unknown net $net_name" }
    } elseif {[regexp {^\s*\["(\w+)", (-?[0-9.]+), (-?[0-9.]+)\],?$} $line -> layer x y] && $net_name ne ""} {
        if {$layer ne $supply_pin_layer} { fail "$feed_file: feed point on $layer" }
        dict lappend feeds $net_name [format "%.3f %.3f" $x $y]
    } elseif {$line eq "\]" && $net_name ne ""} {
        set net_name ""
    } else {
        fail "$feed_file: line not read: $line"
    }
}
close $file

# met4 to met5 vias of the chip grid, in um from the block's corner
set block_x [lindex [$inst getLocation] 0]
set block_y [lindex [$inst getLocation] 1]
set grid_lines {}
set grid_misses {}
foreach net_name [list $power_net $ground_net] {
    if {![llength [dict get $feeds $net_name]]} { fail "$feed_file has no feed points on $net_name" }
    set pieces {}
    foreach mpin [[$master findMTerm $net_name] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] ne $supply_pin_layer} continue
            lappend pieces [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
        }
    }
    set vias {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            set via [$box getTechVia]
            if {$via eq "NULL"} { set via [$box getBlockVia] }
            if {[[$via getBottomLayer] getName] ne $supply_pin_layer || [[$via getTopLayer] getName] ne $strap_layer} continue
            lappend vias [format "%.3f %.3f" [expr {(([$box xMin] + [$box xMax]) / 2.0 - $block_x) / $dbu}] \
                [expr {(([$box yMin] + [$box yMax]) / 2.0 - $block_y) / $dbu}]]
        }
    }
    set matched 0
    set notes {}
    foreach point $vias {
        if {$point in [dict get $feeds $net_name]} { incr matched; continue }
        lassign $point x y
        set text "via at ($x, $y) stands on no $supply_pin_layer pin piece"
        foreach piece $pieces {
            lassign $piece x0 y0 x1 y1
            if {$x0 <= $x && $x <= $x1 && $y0 <= $y && $y <= $y1} {
                if {$y0 > $y - $strap_width / 2 + 0.001 || $y1 < $y + $strap_width / 2 - 0.001} {
                    set text "via at ($x, $y) where the strap crosses only part of the pin piece at x $x, y $y0 to $y1, so the layout counts no feed point there"
                } else {
                    set text "via at ($x, $y) where the strap lies wholly across the pin piece at x $x, y $y0 to $y1, which the feed point file leaves out"
                }
            }
        }
        lappend notes $text
    }
    foreach point [dict get $feeds $net_name] {
        if {$point in $vias} continue
        lassign $point x y
        set text "no via at the feed point ($x, $y): the abstract has no $supply_pin_layer pin piece there"
        foreach piece $pieces {
            lassign $piece x0 y0 x1 y1
            if {$x0 <= $x && $x <= $x1 && $y0 <= $y && $y <= $y1} {
                set text "no via at the feed point ($x, $y) on the pin piece at x $x, y $y0 to $y1"
            }
        }
        lappend notes $text
        lappend grid_misses "$net_name: $text"
    }
    lappend grid_lines [format "%-34s %d, on %d of the layout's %d feed points" "$net_name $supply_pin_layer-$strap_layer vias" \
        [llength $vias] $matched [llength [dict get $feeds $net_name]]]
    foreach text $notes { lappend grid_lines "  $text" }
}

# router violations, in um from the block's corner
set violation_lines {}
if {$violations > 0} {
    if {![file readable $out/route_drc.rpt]} { fail "the router left $violations violations and no report of them" }
    set file [open $out/route_drc.rpt]
    set type ""
    set sources ""
    foreach line [split [read $file] \n] {
        if {[regexp {^violation type: (.*)$} $line -> type]} continue
        if {[regexp {^\s*srcs: (.*)$} $line -> sources]} continue
        if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
            set x0 [expr {$x0 - $block_x / double($dbu)}]
            set x1 [expr {$x1 - $block_x / double($dbu)}]
            set y0 [expr {$y0 - $block_y / double($dbu)}]
            set y1 [expr {$y1 - $block_y / double($dbu)}]
            set place "in the margin"
            if {$x1 >= 0 && $x0 <= $width && $y1 >= 0 && $y0 <= $height} { set place "within the block's outline" }
            lappend violation_lines [format "  %s on %s at (%.3f, %.3f) to (%.3f, %.3f) %s: %s" \
                $type $layer $x0 $y0 $x1 $y1 $place $sources]
            set sources ""
        }
    }
    close $file
    if {![llength $violation_lines]} { fail "the router left $violations violations, and its report lists none" }
}

# report
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
set lines [list "chip trial of $abstract" "feed points of $feed_file" \
    [format "die %.2f x %.2f um, block at (%.2f, %.2f) R0, margin %.2f um" $die_width $die_height \
        $block_margin $block_margin $block_margin] \
    "top nets routed on $signal_layers, $strap_layer kept for the grid" \
    [format "%-34s %d" "block pins in the abstract" [llength $block_pins]] \
    [format "%-34s %d" "block pins reached by the router" $reached]]
set lines [concat $lines $unreached_lines]
lappend lines [format "%-34s %d tracks on %d gcell edges" "global route overflow" $overflow_tracks $overflow_edges]
lappend lines [format "%-34s %d" "router violations" $violations]
set lines [concat $lines $violation_lines]
lappend lines [format "%-34s %.1f um" "top wire length" $total_length]
lappend lines [format "%-34s %.1f um on %s" "longest top net" $longest_length $longest_net]
lassign $worst_figures length distance
lappend lines [format "%-34s %.2f on %s (%.1f um routed, pins %.1f um apart)" "worst length over pin distance" \
    $worst_ratio $worst_net $length $distance]
set lines [concat $lines $grid_lines]
lappend lines [format "%-34s %.1f s" "layout session" $seconds]
set report [open $out/chip_trial.rpt w]
foreach line $lines {
    puts $line
    puts $report $line
}
close $report

set failures {}
if {[llength $unreached]} { lappend failures "block pins not reached ([llength $unreached]): [join [lrange $unreached 0 9] {, }]" }
if {$violations > 0} { lappend failures "router violations left ($violations), see $out/route_drc.rpt" }
foreach text $grid_misses { lappend failures "the grid misses a feed point, $text" }
if {[llength $failures]} {
    foreach text $failures { puts "chip trial: FAIL $text" }
    exit 1
}
puts "chip trial: layout pass"
