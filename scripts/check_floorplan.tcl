source flow/settings.tcl
set def_file $::env(CHECK_DEF)
foreach lef [list $tech_lef $cell_lef $macro_lef] { read_lef $lef }
read_def $def_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set misses 0
proc miss {text} {
    puts "MISS: $text"
    incr ::misses
}
proc microns {value} { expr {$value / double($::dbu)} }

set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]; set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]; set core_y1 [microns [$core yMax]]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]

# starting utilization: the synthesized netlist's cells, each flop as the scan twin that replaces it, and
# the macros over the placed core, which the floorplan sizes to the setting
set netlist_file $::env(CHECK_NETLIST)
set netlist [open $netlist_file]
set netlist_area 0.0
set netlist_cells 0
while {[gets $netlist line] >= 0} {
    if {![regexp {^\s*(sky130_\w+)\s+\S+\s*\(} $line -> name]} continue
    set master [[ord::get_db] findMaster [regsub {__df} $name {__sdf}]]
    if {$master eq "NULL"} { miss "netlist cell $name has no LEF view"; continue }
    set netlist_area [expr {$netlist_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    incr netlist_cells
}
close $netlist
if {$netlist_cells == 0} { miss "no cell read from $netlist_file" }
set starting [expr {100.0 * $netlist_area / $core_area}]
puts [format "utilization %.2f%% at the start, %d cells of the netlist (target %.0f%% +-0.5)" $starting $netlist_cells \
    [expr {100 * $utilization}]]
if {abs($starting - 100 * $utilization) > 0.5} { miss [format "starting utilization %.2f%% is off the target" $starting] }

# placed utilization, with the trees, repair and hold cells that the flow adds, reported and not judged
# Well taps and the ties that stand in for unstitched scan data are left out.
set cell_area 0.0
set macro_area 0.0
set plain_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {$name eq $tap_cell || [$master getType] eq "CORE_WELLTAP"} continue
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
    if {[regexp {^sky130_fd_sc_hd__(df|edf)} $name]} { incr plain_flops }
}
set used [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "utilization %.2f%% placed" $used]

# macros: orientation per band and channels at every face that carries pins
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    if {[regexp {^(u_[a-z]+_bank[0-9]+)\\?/u_macro$} [$inst getName] -> bank]} { dict set macros $bank $inst }
}
foreach bank [concat $grid_banks $tap_row_west $tap_row_east] {
    if {![dict exists $macros $bank]} { miss "$bank holds no placed $sram_master"; continue }
    set want [expr {$bank in $grid_banks ? $grid_orientation : $tap_row_orientation}]
    set orientation [[dict get $macros $bank] getOrient]
    if {$orientation ne $want} { miss "$bank is $orientation, its band wants $want" }
}
if {[dict exists $macros [lindex $grid_banks 0]] && [dict exists $macros [lindex $tap_row_west 0]]} {
    set grid_y [[[dict get $macros [lindex $grid_banks 0]] getBBox] yMin]
    set tap_y [[[dict get $macros [lindex $tap_row_west 0]] getBBox] yMin]
    if {$grid_y <= $tap_y} { miss "the grid row is not north of the tap and history row" }
}
foreach {bank inst} $macros {
    set box [$inst getBBox]
    set x0 [microns [$box xMin]]; set y0 [microns [$box yMin]]
    set x1 [microns [$box xMax]]; set y1 [microns [$box yMax]]
    set faces {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        set px [microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]
        set py [microns [expr {([$pin yMin] + [$pin yMax]) / 2}]]
        set nearest [lindex [lsort -real -index 1 [list [list west [expr {$px - $x0}]] [list east [expr {$x1 - $px}]] \
            [list south [expr {$py - $y0}]] [list north [expr {$y1 - $py}]]]] 0 0]
        dict set faces $nearest 1
    }
    foreach face [dict keys $faces] {
        switch $face {
            west  { set gap [expr {$x0 - $core_x0}] }
            east  { set gap [expr {$core_x1 - $x1}] }
            south { set gap [expr {$y0 - $core_y0}] }
            north { set gap [expr {$core_y1 - $y1}] }
        }
        foreach {other other_inst} $macros {
            if {$other eq $bank} continue
            set other_box [$other_inst getBBox]
            set ox0 [microns [$other_box xMin]]; set oy0 [microns [$other_box yMin]]
            set ox1 [microns [$other_box xMax]]; set oy1 [microns [$other_box yMax]]
            set beside [expr {$oy0 < $y1 && $y0 < $oy1}]
            set above [expr {$ox0 < $x1 && $x0 < $ox1}]
            if {$face eq "west" && $beside && $ox1 <= $x0} { set gap [expr {min($gap, $x0 - $ox1)}] }
            if {$face eq "east" && $beside && $ox0 >= $x1} { set gap [expr {min($gap, $ox0 - $x1)}] }
            if {$face eq "south" && $above && $oy1 <= $y0} { set gap [expr {min($gap, $y0 - $oy1)}] }
            if {$face eq "north" && $above && $oy0 >= $y1} { set gap [expr {min($gap, $oy0 - $y1)}] }
        }
        if {$gap < $macro_channel - 0.5} { miss [format "%s has a %s channel of %.1f um" $bank $face $gap] }
    }
}

set allowed_layers {li1 met1 met2 met3 met4}

# pin sides, with the converter lanes at the south centre
set die [$block getDieArea]
set center_x [microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set sides {
    north {step_* s_axi_* core_clk cfg_clk core_rst_n cfg_rst_n}
    west  {shot_in*}
    east  {shot_out*}
    south {dac* adc* test_mode scan_en scan_in* scan_out*}
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set want ""
    dict for {side patterns} $sides {
        foreach pattern $patterns { if {[string match $pattern $name]} { set want $side } }
    }
    if {$want eq ""} { miss "port $name has no side"; continue }
    set pin [$bterm getBBox]
    set px [microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]
    set py [microns [expr {([$pin yMin] + [$pin yMax]) / 2}]]
    set side [lindex [lsort -real -index 1 [list [list west [expr {$px - [microns [$die xMin]]}]] \
        [list east [expr {[microns [$die xMax]] - $px}]] [list south [expr {$py - [microns [$die yMin]]}]] \
        [list north [expr {[microns [$die yMax]] - $py}]]]] 0 0]
    if {$side ne $want} { miss "port $name is on the $side edge, not the $want edge" }
    if {[regexp {^(dac[0-9]|adc[0-9])_} $name] && abs($px - $center_x) > $center_lanes_width / 2.0} {
        miss [format "lane port %s is %.0f um from the centre" $name [expr {abs($px - $center_x)}]]
    }
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            set layer [[$shape getTechLayer] getName]
            if {$layer ni $allowed_layers} { miss "port $name has a shape on $layer" }
        }
    }
}

# routing layers: met1 to met4 in the settings and in the supply wires
if {$routing_layers ne "met1-met4"} { miss "the settings route on $routing_layers" }
foreach layer [concat $signal_layers $clock_layers] {
    if {$layer ni $allowed_layers} { miss "the settings estimate wires on $layer" }
}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            set layer [$shape getTechLayer]
            if {[$shape isVia]} continue
            if {[$layer getName] ni $allowed_layers} { miss "supply net [$net getName] has a wire on [$layer getName]"; break }
        }
    }
}

# scan: every flop swapped and in exactly one chain, each chain on its own clock
if {$plain_flops} { miss "$plain_flops flops have no scan twin in place" }

proc clock_pin {inst} {
    foreach pin {CLK CLK_N} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} { return $iterm }
    }
    return NULL
}

# the clock port of a flop and whether it takes that port's falling edge
proc trace_clock {inst} {
    set iterm [clock_pin $inst]
    set inverted [expr {[[$iterm getMTerm] getName] eq "CLK_N"}]
    for {set depth 0} {$depth < 100} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return [list none 0] }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $inverted] }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq ""} { return [list none 0] }
        set master [[$driver getMaster] getName]
        switch -regexp -- $master {
            {__sdlclkp_} { set iterm [$driver findITerm CLK] }
            {__(clk)?inv_} { set iterm [$driver findITerm A]; set inverted [expr {!$inverted}] }
            {__(clk)?buf_|__clkdlybuf4s|__dlygate|__dlymetal} { set iterm [$driver findITerm A] }
            {__s?df} { set iterm [clock_pin $driver] }
            default { return [list "$master [$driver getName]" 0] }
        }
    }
    return [list loop 0]
}

# scan data pins that a net reaches through buffers and inverters, with the inversion on the way
proc scan_loads {net {inverted 0} {depth 0}} {
    set loads {}
    if {$depth > 20} { return $loads }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {$pin eq "SCD"} {
            lappend loads [list $inst $inverted]
        } elseif {[regexp {__(clk|buf)?(buf|inv)_} $master -> - kind]} {
            set out [$inst findITerm [expr {$kind eq "inv" ? "Y" : "X"}]]
            if {[$out getNet] ne "NULL"} {
                lappend loads {*}[scan_loads [$out getNet] [expr {$inverted ^ ($kind eq "inv")}] [expr {$depth + 1}]]
            }
        }
    }
    return $loads
}

proc port_loads {net {inverted 0} {depth 0}} {
    set ports [lmap bterm [$net getBTerms] { list [$bterm getName] $inverted }]
    if {$depth > 20} { return $ports }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {[regexp {__(clk|buf)?(buf|inv)_} $master -> - kind]} {
            set out [[$iterm getInst] findITerm [expr {$kind eq "inv" ? "Y" : "X"}]]
            if {[$out getNet] ne "NULL"} {
                lappend ports {*}[port_loads [$out getNet] [expr {$inverted ^ ($kind eq "inv")}] [expr {$depth + 1}]]
            }
        }
    }
    return $ports
}

set scan_flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && [clock_pin $inst] ne "NULL"} { dict set scan_flops [$inst getName] 0 }
}
set chain_count [llength $scan_chain_clocks]
set chain_lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set want_clock [lindex $scan_chain_clocks $chain]
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { miss "chain $chain: scan_in\[$chain\] drives nothing"; continue }
    set net [$port getNet]
    set length 0
    set rising_seen 0
    set last ""
    set strangers {}
    set late_falling {}
    while {1} {
        set loads [scan_loads $net]
        if {[llength $loads] == 0} break
        if {[llength $loads] > 1} { miss "chain $chain forks after $length flops into [llength $loads] scan data pins"; break }
        lassign [lindex $loads 0] inst inverted
        set name [$inst getName]
        if {$inverted} { miss "chain $chain inverts ahead of $name" }
        if {![dict exists $scan_flops $name]} { miss "chain $chain reaches $name, which is no scan flop"; break }
        if {[dict get $scan_flops $name]} { miss "$name lies in more than one chain, or its chain loops"; break }
        dict set scan_flops $name [expr {$chain + 1}]
        lassign [trace_clock $inst] clock falling
        if {$clock ne $want_clock} { lappend strangers "$name ($clock)" }
        if {$falling && $rising_seen} { lappend late_falling $name }
        if {!$falling} { set rising_seen 1 }
        incr length
        set last $inst
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL"} break
    }
    if {$length == 0} { miss "chain $chain is not stitched"; continue }
    if {[llength $strangers]} {
        miss "chain $chain holds [llength $strangers] flops not clocked from $want_clock, such as [lindex $strangers 0]"
    }
    if {[llength $late_falling]} {
        miss "chain $chain holds [llength $late_falling] falling-edge flops behind rising-edge ones, such as [lindex $late_falling 0]"
    }
    if {[regexp -- $sync_first_stage_pattern [$last getName]]} {
        miss "chain $chain ends on the synchronizer first stage [$last getName]"
    }
    set ends [port_loads $net]
    if {$ends ne [list [list "scan_out\[$chain\]" 0]]} {
        miss "chain $chain of $length flops ends at [join [lmap end $ends { lindex $end 0 }] {, }], not at scan_out\[$chain\]"
    }
    lappend chain_lengths $length
}
set unchained [llength [lsearch -all -exact [dict values $scan_flops] 0]]
if {$unchained} {
    set first [lindex [dict keys [dict filter $scan_flops value 0]] 0]
    miss "$unchained scan flops lie in no chain, such as $first"
}
puts "scan chains: [llength $chain_lengths] of $chain_count, lengths $chain_lengths, [dict size $scan_flops] scan flops"

# scan_en reaches every scan enable, true, through buffers and inverters alone
proc enable_tree {net level inverted} {
    global enable_sinks enable_buffers enable_depth enable_fanout
    set enable_depth [expr {max($enable_depth, $level)}]
    set enable_fanout [expr {max($enable_fanout, [llength [$net getITerms]] - 1)}]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCE"} {
            lappend enable_sinks [$inst getName]
            if {$inverted} { miss "scan_en reaches [$inst getName]/SCE inverted" }
        } elseif {[regexp {__(clk|buf)?(buf|inv)_} [[$inst getMaster] getName] -> - kind]} {
            incr enable_buffers
            set out [$inst findITerm [expr {$kind eq "inv" ? "Y" : "X"}]]
            enable_tree [$out getNet] [expr {$level + 1}] [expr {$inverted ^ ($kind eq "inv")}]
        } else {
            miss "scan_en reaches [$inst getName]/$pin"
        }
    }
}
set enable_sinks {}
set enable_buffers 0
set enable_depth 0
set enable_fanout 0
set enable_port [$block findBTerm scan_en]
if {$enable_port ne "NULL" && [$enable_port getNet] ne "NULL"} {
    set enable_fanout [llength [[$enable_port getNet] getITerms]]
    enable_tree [$enable_port getNet] 0 0
}
set enable_pins 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCE] ne "NULL"} { incr enable_pins }
}
if {[llength $enable_sinks] != $enable_pins} {
    miss "scan_en reaches [llength $enable_sinks] of $enable_pins scan enable pins"
}
# the planned tree's leaves take a few gate copies beside their own pins, and its stem drives every root
set enable_most [expr {2 * $scan_enable_leaf_fanout}]
if {$enable_fanout > $enable_most} { miss "a scan_en net has $enable_fanout loads, above $enable_most" }
puts "scan enable tree: $enable_buffers buffers and inverters in $enable_depth levels, at most $enable_fanout loads a net, [llength $enable_sinks] pins"

if {$misses} {
    puts "FLOORPLAN CHECK FAIL: $misses misses"
    exit 1
}
puts "FLOORPLAN CHECK PASS"
