source flow/settings.tcl
set_thread_count $thread_count

set misses 0
proc miss {text} {
    puts "MISS: $text"
    incr ::misses
}

if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
    miss "no layout given in CHECK_DB"
    exit 1
}
foreach lef [list $tech_lef $cell_lef $macro_lef] { read_lef $lef }
read_def $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# each signal pin: edge, layer and place along the edge
set places {}
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    set name [$port getName]
    set boxes {}
    foreach pin [$port getBPins] {
        if {[$pin getPlacementStatus] ni {FIRM LOCKED PLACED}} { miss "$name is not placed" }
        foreach box [$pin getBoxes] { lappend boxes $box }
    }
    if {[llength $boxes] != 1} {
        miss "$name has [llength $boxes] pin shapes"
        continue
    }
    set box [lindex $boxes 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {[$box yMax] == [$die yMax]} {
        set edge north; set along $x
    } elseif {[$box yMin] == [$die yMin]} {
        set edge south; set along $x
    } elseif {[$box xMin] == [$die xMin]} {
        set edge west; set along $y
    } elseif {[$box xMax] == [$die xMax]} {
        set edge east; set along $y
    } else {
        miss "$name is not on the outline"
        continue
    }
    dict set places $name [list $edge $layer $along]
}

# a bus's bits from bit 0 up
proc bus {name} {
    set bits {}
    foreach port [dict keys $::places] {
        if {[regexp "^${name}\\\[(\[0-9\]+)\\\]\$" $port -> bit]} { lappend bits $bit }
    }
    if {![llength $bits]} { miss "no bus $name" }
    lmap bit [lsort -integer $bits] { format {%s[%d]} $name $bit }
}

# the plan: each group on one edge, its ports in order along the edge, in a number of rows of one pitch
set layer_of {north met2 south met2 west met3 east met3}
set dac_lanes {}
foreach lane {0 1 2 3} {
    lappend dac_lanes dac${lane}_data\[0\] dac${lane}_clk dac${lane}_data\[1\] dac${lane}_frame
}
set adc_lanes {}
foreach lane {0 1} {
    lappend adc_lanes adc${lane}_data\[0\] adc${lane}_data\[1\] adc${lane}_clk adc${lane}_data\[2\] adc${lane}_data\[3\]
}
set plan [list \
    "step link" north 2 [concat step_valid step_ready [bus step_data]] \
    "AXI write address" north 1 [concat s_axi_awvalid s_axi_awready [bus s_axi_awaddr]] \
    "AXI write data" north 1 [concat s_axi_wvalid s_axi_wready [bus s_axi_wdata] [bus s_axi_wstrb]] \
    "AXI write response" north 1 [concat s_axi_bvalid s_axi_bready [bus s_axi_bresp]] \
    "AXI read address" north 1 [concat s_axi_arvalid s_axi_arready [bus s_axi_araddr]] \
    "AXI read data" north 1 [concat s_axi_rvalid s_axi_rready [bus s_axi_rdata] [bus s_axi_rresp]] \
    "clocks and core resets" north 2 {core_clk cfg_clk core_rst_n cfg_rst_n} \
    "shot_in" west 1 [bus shot_in] \
    "shot_out" east 1 [bus shot_out] \
    "DAC lanes" south 1 $dac_lanes \
    "ADC lanes" south 1 $adc_lanes \
    "ADC reset, test and scan" south 3 [concat adc_rst_n test_mode [bus scan_out] scan_en [bus scan_in]]]

# Groups follow each other along the north edge in this order, west to east.
set north_order {"step link" "AXI write address" "AXI write data" "AXI write response" "AXI read address" "AXI read data"}

# release 1.4's places, which these ports keep
set kept_places {core_clk 1250.05 cfg_clk 1251.43 core_rst_n 1296.51 cfg_rst_n 1297.43 adc_rst_n 1470.39
    test_mode 1471.31 scan_en 1488.79 scan_in[0] 1841.15}

set planned {}
set spans {}
foreach {group edge row_count ports} $plan {
    set found {}
    foreach port $ports {
        if {![dict exists $places $port]} {
            miss "$group: $port has no pin"
            continue
        }
        dict set planned $port $group
        lassign [dict get $places $port] port_edge layer along
        if {$port_edge ne $edge} { miss "$group: $port stands on the $port_edge edge, not the $edge edge" }
        if {$layer ne [dict get $layer_of $edge]} { miss "$group: $port is on $layer, not [dict get $layer_of $edge]" }
        lappend found $port $along
    }
    if {![llength $found]} continue

    # A step over twice the group's smallest starts a new row, and every row keeps one pitch.
    set steps {}
    foreach {port along} [lrange $found 2 end] {previous_port previous_along} [lrange $found 0 end-2] {
        set step [expr {$along - $previous_along}]
        if {$step <= 0} {
            miss [format "%s: %s at %.2f does not follow %s at %.2f" $group $port $along $previous_port $previous_along]
        }
        lappend steps $step
    }
    set rows [list [list [lindex $found 0] [lindex $found 0] ""]]
    if {[llength $steps]} {
        set smallest [tcl::mathfunc::min {*}[lmap step $steps { expr {$step > 0 ? $step : [continue]} }] inf]
        foreach {port along} [lrange $found 2 end] step $steps {
            lassign [lindex $rows end] row_first row_last row_pitch
            if {$step <= 0 || $step > 2 * $smallest} {
                lappend rows [list $port $port ""]
            } elseif {$row_pitch eq ""} {
                lset rows end [list $row_first $port $step]
            } elseif {abs($step - $row_pitch) < 0.001} {
                lset rows end 1 $port
            } else {
                miss [format "%s: %s stands %.2f um from its neighbour, in a row of pitch %.2f" $group $port $step $row_pitch]
                lset rows end 1 $port
            }
        }
    }
    if {[llength $rows] != $row_count} { miss "$group stands in [llength $rows] rows, not $row_count" }

    lassign [dict get $places [lindex $ports 0]] - - first
    lassign [dict get $places [lindex $ports end]] - - last
    dict set spans $group [list $edge $first $last]
    puts [format "%-26s %-5s %-4s %3d ports %8.2f to %8.2f um" $group $edge [dict get $layer_of $edge] [llength $ports] $first $last]
    foreach row $rows {
        lassign $row row_first row_last row_pitch
        set from [lindex [dict get $places $row_first] 2]
        set to [lindex [dict get $places $row_last] 2]
        if {$row_pitch eq ""} {
            puts [format "    %-16s at %8.2f" $row_first $from]
        } else {
            puts [format "    %-16s to %-16s %8.2f to %8.2f, pitch %.2f" $row_first $row_last $from $to $row_pitch]
        }
    }
}

# every signal port in a group, and no port of another group inside a group's span
foreach port [dict keys $places] {
    if {![dict exists $planned $port]} { miss "$port is in no group of the plan" }
}
foreach {group span} $spans {
    lassign $span edge first last
    foreach port [dict keys $places] {
        lassign [dict get $places $port] port_edge - along
        if {$port_edge ne $edge || ![dict exists $planned $port] || [dict get $planned $port] eq $group} continue
        if {$along > $first && $along < $last} { miss "$port stands inside the $group group" }
    }
}
foreach west [lrange $north_order 0 end-1] east [lrange $north_order 1 end] {
    if {[lindex [dict get $spans $west] 2] >= [lindex [dict get $spans $east] 1]} { miss "$east does not follow $west" }
}

# shot_in[n] and shot_out[n] at one height
foreach in [bus shot_in] out [bus shot_out] {
    if {![dict exists $places $in] || ![dict exists $places $out]} continue
    set in_y [lindex [dict get $places $in] 2]
    set out_y [lindex [dict get $places $out] 2]
    if {abs($in_y - $out_y) > 0.001} { miss [format "%s at %.2f and %s at %.2f" $in $in_y $out $out_y] }
}

foreach {port place} $kept_places {
    if {![dict exists $places $port]} continue
    set along [lindex [dict get $places $port] 2]
    if {abs($along - $place) > 0.001} { miss [format "%s moved from %.2f to %.2f" $port $place $along] }
}

puts "[dict size $places] signal pins, [dict size $planned] in the plan"
if {$misses} {
    puts "pin_plan: $misses misses"
    exit 1
}
puts "pin_plan: pass"
exit 0
