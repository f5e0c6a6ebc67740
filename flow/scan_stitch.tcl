source flow/common.tcl
read_stage 2_scan
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# first placement, which only gives the flops the places the chains are ordered by
set adc_lanes [adc_lane_region]
global_placement -density $placement_density
odb::dbRegion_destroy $adc_lanes
place_shot_stages

proc driver_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [list pin $iterm] }
    }
    return {}
}

proc clock_pin {inst} {
    foreach pin {CLK CLK_N} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} { return $iterm }
    }
    return NULL
}

# A flop's clock is traced back to its port through clock gates, buffers, inverters and the delay
# line, and through a divider flop to the divider's own clock. The result is the port and whether the
# flop takes the port's falling edge.
proc trace_clock {inst} {
    set iterm [clock_pin $inst]
    set inverted [expr {[[$iterm getMTerm] getName] eq "CLK_N"}]
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { fail "clock pin of [$inst getName] is unconnected" }
        set driver [driver_of $net]
        if {$driver eq ""} { fail "clock net [$net getName] of [$inst getName] has no driver" }
        lassign $driver kind source
        if {$kind eq "port"} { return [list $source $inverted] }
        set cell [$source getInst]
        set master [[$cell getMaster] getName]
        switch -regexp -- $master {
            {__sdlclkp_} { set iterm [$cell findITerm CLK] }
            {__(clk)?inv_} { set iterm [$cell findITerm A]; set inverted [expr {!$inverted}] }
            {__(clk)?buf_|__clkdlybuf4s|__dlygate|__dlymetal} { set iterm [$cell findITerm A] }
            {__s?df} { set iterm [clock_pin $cell] }
            default { fail "clock of [$inst getName] passes $master ([$cell getName])" }
        }
    }
}

# flops by clock
set scan_flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} continue
    if {[clock_pin $inst] eq "NULL"} continue
    lassign [trace_clock $inst] clock falling
    if {$clock ni $scan_chain_clocks} { fail "[$inst getName] is clocked from $clock, which has no chain" }
    dict lappend scan_flops $clock [list $inst $falling]
}

proc location {inst} {
    lassign [$inst getLocation] x y
    list $x $y
}

# Serpentine through bands of rows: north along the west half, then south along the east half, so
# that a chain starts and ends near the south edge, where the scan ports are.
proc order_by_location {entries} {
    if {[llength $entries] < 2} { return $entries }
    set band [expr {round($::scan_band_height * $::dbu)}]
    set sorted [lsort -integer -index 1 [lmap entry $entries { list $entry [lindex [location [lindex $entry 0]] 0] }]]
    set middle [expr {[llength $sorted] / 2}]
    set order {}
    foreach half [list [lrange $sorted 0 $middle-1] [lrange $sorted $middle end]] direction {increasing decreasing} {
        set bands {}
        foreach item $half {
            lassign [location [lindex $item 0 0]] x y
            dict lappend bands [expr {$y / $band}] [list [lindex $item 0] $x]
        }
        set band_keys [lsort -integer -$direction [dict keys $bands]]
        set flip 0
        foreach key $band_keys {
            set row [lsort -integer -index 1 [expr {$flip ? "-decreasing" : "-increasing"}] [dict get $bands $key]]
            foreach item $row { lappend order [lindex $item 0] }
            set flip [expr {!$flip}]
        }
    }
    return $order
}

proc first_stage {inst} {
    regexp -- $::sync_first_stage_pattern [$inst getName]
}

# A chain's tail feeds its scan output port, so it is neither a synchronizer's first stage nor a flop
# whose output already reaches a port, such as a converter lane's data flop.
proc unfit_tail {inst} {
    if {[first_stage $inst]} { return 1 }
    set nets [list [[$inst findITerm Q] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]]} { return 1 }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [regexp {__(clk)?buf_} [[[$iterm getInst] getMaster] getName]]} {
                lappend nets [[[$iterm getInst] findITerm X] getNet]
            }
        }
    }
    return 0
}

# A synchronizer's first stage is followed in its chain by its own second stage, so that its scan link
# joins the net that already runs to that stage and adds no wire or load to the output that must resolve.
proc second_stage {inst} {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} { return "" }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "D" && [clock_pin [$iterm getInst]] ne "NULL"} { return [$iterm getInst] }
    }
    return ""
}

set stages_together 0
set stages_apart {}
proc keep_stages_together {order} {
    foreach inst $order {
        if {![first_stage $inst]} continue
        set second [second_stage $inst]
        if {$second eq ""} { fail "[$inst getName] drives no second stage" }
        set at [lsearch -exact $order $second]
        if {$at < 0} {
            lappend ::stages_apart [$inst getName]
            continue
        }
        incr ::stages_together
        set order [lreplace $order $at $at]
        set order [linsert $order [expr {[lsearch -exact $order $inst] + 1}] $second]
    }
    return $order
}

# chains by clock: core_clk split into vertical strips of equal count, one chain per strip
set chains {}
set clocks {}
foreach clock $scan_chain_clocks {
    if {$clock ni $clocks} { lappend clocks $clock }
}
foreach clock $clocks {
    if {![dict exists $scan_flops $clock]} { fail "no scan flop is clocked from $clock" }
    set entries [dict get $scan_flops $clock]
    set count [llength [lsearch -all $scan_chain_clocks $clock]]
    set entries [lsort -integer -index 1 [lmap entry $entries { list $entry [lindex [location [lindex $entry 0]] 0] }]]
    set entries [lmap item $entries { lindex $item 0 }]
    set total [llength $entries]
    for {set part 0} {$part < $count} {incr part} {
        set first [expr {$part * $total / $count}]
        set last [expr {($part + 1) * $total / $count - 1}]
        lappend chains $clock [lrange $entries $first $last]
    }
}

# falling-edge flops first, and a tail fit to drive the scan output
set ordered {}
foreach {clock entries} $chains {
    set falling [order_by_location [lsearch -all -inline -index 1 $entries 1]]
    set rising [order_by_location [lsearch -all -inline -index 1 $entries 0]]
    set order [keep_stages_together [lmap entry [concat $falling $rising] { lindex $entry 0 }]]
    set tail [expr {[llength $order] - 1}]
    if {[unfit_tail [lindex $order $tail]]} {
        for {set index [expr {$tail - 1}]} {$index >= [llength $falling]} {incr index -1} {
            if {![unfit_tail [lindex $order $index]]} break
        }
        if {$index < [llength $falling]} { fail "chain on $clock has no flop to end on" }
        set swap [lindex $order $index]
        lset order $index [lindex $order $tail]
        lset order $tail $swap
    }
    lappend ordered [list $clock [llength $falling] $order]
}
if {[llength $ordered] != [llength $scan_chain_clocks]} { fail "[llength $ordered] chains for [llength $scan_chain_clocks] ports" }

proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

# Removes a cell whose output feeds nothing, and then its drivers in turn.
proc remove_unloaded {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { return }
        }
        if {$driver eq ""} { odb::dbNet_destroy $net; return }
        set next "NULL"
        set shared 0
        foreach iterm [$driver getITerms] {
            set other [$iterm getNet]
            if {$other eq "NULL" || $other eq $net} continue
            if {[$iterm isOutputSignal]} { set shared 1 }
            if {[$iterm isInputSignal]} { set next $other }
        }
        if {$shared} {
            odb::dbNet_destroy $net
            return
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $next
    }
}

# Registers that capture SRAM read data sit on the latest clock branches, and scan data from a flop on an
# earlier branch reached them with 0.10 ns of hold at ff_n40C_1v95 and lost it under switching windows
# (run 045). A delay cell stands on each scan link that enters such a register from any other flop, on the
# scan path alone.
proc sram_capture {inst} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} { return 1 }
    }
    return 0
}
set scan_hold_master [$db findMaster $scan_hold_cell]
if {$scan_hold_master eq "NULL"} { fail "no cell $scan_hold_cell" }
set scan_holds 0

# stitching
set scan_out_master [$db findMaster $scan_out_buffer_cell]
set report [open $report_dir/2_stitch.rpt w]
puts $report [format "%-6s %-9s %7s %8s  %-40s %s" chain clock flops falling head tail]
set index 0
foreach chain $ordered {
    lassign $chain clock falling order
    if {$clock ne [lindex $scan_chain_clocks $index]} { fail "chain $index is on $clock" }

    set port [$block findBTerm "scan_in\[$index\]"]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $port connect $net
    }
    set previous ""
    foreach inst $order {
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        if {$previous ne "" && [sram_capture $inst] && ![sram_capture $previous]} {
            set delay [odb::dbInst_create $block $scan_hold_master "scan_hold_$scan_holds"]
            lassign [$inst getLocation] x y
            $delay setLocation $x $y
            $delay setPlacementStatus PLACED
            [$delay findITerm A] connect $net
            set net [odb::dbNet_create $block "scan_hold_$scan_holds"]
            [$delay findITerm X] connect $net
            incr scan_holds
        }
        $scan_data connect $net
        set net [output_net $inst]
        set previous $inst
    }

    set port [$block findBTerm "scan_out\[$index\]"]
    set old [$port getNet]
    if {$old ne "NULL"} {
        $port disconnect
        remove_unloaded $old
    }
    set buffer [odb::dbInst_create $block $scan_out_master "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $net
    set out [odb::dbNet_create $block "scan_out_$index"]
    [$buffer findITerm X] connect $out
    $port connect $out

    puts $report [format "%-6d %-9s %7d %8d  %-40s %s" $index $clock [llength $order] $falling \
        [[lindex $order 0] getName] [[lindex $order end] getName]]
    incr index
}
puts $report "scan links into SRAM capture registers from other flops, behind a delay cell: $scan_holds"
puts $report "synchronizer first stages followed by their second stage: $stages_together, in another chain: [llength $stages_apart] $stages_apart"
close $report

# the tie that held scan data until now
set tie_net [$block findNet scan_tie_lo]
if {$tie_net ne "NULL"} {
    foreach iterm [$tie_net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} { fail "[[$iterm getInst] getName] keeps its scan data tied" }
    }
    remove_unloaded $tie_net
}

global_connect
check_supplies
write_stage 2_stitch
