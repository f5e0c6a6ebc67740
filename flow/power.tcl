# supply nets
add_global_connection -net $power_net -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net -pin_pattern {^VPB$}
add_global_connection -net $power_net -pin_pattern "^$power_net\$"
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
add_global_connection -net $ground_net -pin_pattern "^$ground_net\$"
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# sram straps
# The macro's met4 obstruction covers everything between the two met4 strips of each ring, so the block
# reaches the rings only along the strips' own columns. A strap on each strip runs across the macro's
# bottom and top edges and ends mid-row in the channel, past a few rails of its net. pdngen's macro grid
# cannot do this, because a macro halo may not overlap rows (PDN-0008). The straps are drawn before the
# core grid, which then keeps its own straps clear of them and joins them to the rails.
set block [ord::get_db_block]
set met4 [[ord::get_db_tech] findLayer met4]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($macro_strap_reach * $dbu)}]
set first_row [lindex [$block getRows] 0]
set row_y [lindex [$first_row getOrigin] 1]
set row_pitch [[$first_row getSite] getHeight]
set sram_straps {}
foreach net_name [list $power_net $ground_net] {
    set strap_wire($net_name) [odb::dbSWire_create [$block findNet $net_name] ROUTED]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set box [$inst getBBox]
    set below [expr {[$box yMin] - $reach}]
    set below [expr {$row_y + (($below - $row_y) / $row_pitch) * $row_pitch + $row_pitch / 2}]
    if {$below > [$box yMin] - $reach} { set below [expr {$below - $row_pitch}] }
    set above [expr {[$box yMax] + $reach}]
    set above [expr {$row_y + (($above - $row_y) / $row_pitch) * $row_pitch + $row_pitch / 2}]
    if {$above < [$box yMax] + $reach} { set above [expr {$above + $row_pitch}] }
    set strips 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ni [list $power_net $ground_net]} continue
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[[$shape getTechLayer] getName] ne "met4"} continue
                if {[$shape getDY] < [[$inst getMaster] getHeight] / 2} continue
                set strip [odb::Rect]
                $strip init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
                [$inst getTransform] apply $strip
                set wire $strap_wire([$net getName])
                foreach {y0 y1} [list $below [$strip yMin] [$strip yMax] $above] {
                    odb::dbSBox_create $wire $met4 [$strip xMin] $y0 [$strip xMax] $y1 STRIPE
                    lappend sram_straps [list [$inst getName] [$net getName] [$strip xMin] $y0 [$strip xMax] $y1]
                }
                incr strips
            }
        }
    }
    if {$strips != 4} { fail "[$inst getName] has $strips met4 ring strips, not 4" }

    # a strap that meets the macro's met4 obstruction means the LEF lost its openings
    set spacing [$met4 getSpacing]
    foreach obstruction [[$inst getMaster] getObstructions] {
        if {[$obstruction getTechLayer] ne $met4} continue
        set area [odb::Rect]
        $area init [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]
        [$inst getTransform] apply $area
        foreach strap [lsearch -all -inline -exact -index 0 $sram_straps [$inst getName]] {
            lassign $strap - net_name x0 y0 x1 y1
            if {$x0 < [$area xMax] + $spacing && [$area xMin] < $x1 + $spacing &&
                $y0 < [$area yMax] + $spacing && [$area yMin] < $y1 + $spacing} {
                fail "$net_name strap of [$inst getName] at x [expr {$x0 / double($dbu)}] meets the met4 obstruction"
            }
        }
    }
}

# core grid: met1 rails and met4 straps, the straps being the block's supply pins
define_pdn_grid -name core_grid -pins met4 -starts_with POWER
add_pdn_stripe -grid core_grid -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer met4 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core_grid -layers {met1 met4}

# The core straps stop short of the macros' pin faces, so that the router can leave the met4 pins there
# straight out; temporary obstructions over the faces trim them.
set face_blocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set gap [expr {round($macro_face_clearance * $dbu)}]
    foreach {y0 y1} [list [expr {[$box yMin] - $gap}] [$box yMin] [$box yMax] [expr {[$box yMax] + $gap}]] {
        lappend face_blocks [odb::dbObstruction_create $block $met4 [$box xMin] $y0 [$box xMax] $y1]
    }
}
pdngen
foreach obstruction $face_blocks { odb::dbObstruction_destroy $obstruction }

# every macro supply pin on the grid
foreach net_name [list $power_net $ground_net] {
    if {[catch {check_power_grid -net $net_name -floorplanning \
            -error_file $report_dir/1_floorplan_$net_name.grid.rpt} message]} {
        fail "$net_name: $message"
    }
}

# supply report: via stacks that join each macro's straps to the rails
set supply_report [open $report_dir/1_floorplan_supply.rpt w]
foreach net_name [list $power_net $ground_net] {
    set vias {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] && [[[$shape getBlockVia] getTopLayer] getName] eq "met4"} { lappend vias [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] }
        }
    }
    set macro_count 0
    set strap_count 0
    set lines {}
    foreach strap $sram_straps {
        lassign $strap inst strap_net x0 y0 x1 y1
        if {$strap_net ne $net_name} continue
        incr strap_count
        set landed 0
        foreach via $vias {
            lassign $via vx0 vy0 vx1 vy1
            if {$vx0 >= $x0 && $vx1 <= $x1 && $vy0 >= $y0 && $vy1 <= $y1} { incr landed }
        }
        if {$landed == 0} { fail "$net_name strap of $inst at x [expr {$x0 / double($dbu)}] joins no rail" }
        dict incr lines $inst $landed
    }
    puts $supply_report [format "%s: check_power_grid passed, %d straps (two on each ring strip) on %d macros" \
        $net_name $strap_count [dict size $lines]]
    dict for {inst landed} $lines {
        puts $supply_report [format "  %-22s %3d via stacks to the rails" $inst $landed]
    }
}
close $supply_report
