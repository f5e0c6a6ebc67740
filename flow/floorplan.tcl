source flow/common.tcl

read_kit
read_verilog $netlist
link_design $design
read_sdc $sdc_func
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} { expr {$value / double($::dbu)} }
proc snap_down {value pitch {origin 0.0}} { expr {$origin + floor(($value - $origin) / $pitch + 1e-9) * $pitch} }

# site
foreach lib [[ord::get_db] getLibs] {
    set site_object [$lib findSite $site]
    if {$site_object ne "NULL"} break
}
set site_width [microns [$site_object getWidth]]
set row_height [microns [$site_object getHeight]]

# macros by query
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    if {![regexp {^(u_[a-z]+_bank[0-9]+)\\?/u_macro$} [$inst getName] -> bank]} {
        fail "macro [$inst getName] is not in a bank wrapper"
    }
    dict set macros $bank $inst
}
foreach bank [concat $grid_banks $tap_row_west $tap_row_east] {
    if {![dict exists $macros $bank]} { fail "no $sram_master under $bank" }
}
if {[dict size $macros] != 8} { fail "expected 8 macros of $sram_master, found [dict size $macros]" }
set sram [[ord::get_db] findMaster $sram_master]
set macro_width [microns [$sram getWidth]]
set macro_height [microns [$sram getHeight]]

# core size from the netlist, with each flop counted as the scan twin that replaces it
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^sky130_fd_sc_hd__df} [$master getName]]} {
        set master [[ord::get_db] findMaster [regsub {__df} [$master getName] {__sdf}]]
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {sqrt($core_area * $aspect_width / $aspect_height)}]

# rows of macros against the core
# Where the widest macro row does not fit the 3:2 outline, the core takes that row's width at the same
# area, so that utilization stays on target and the outline grows a little wider than 3:2.
set grid_row_width [expr {4 * $macro_width + 5 * $macro_channel}]
set tap_row_width [expr {4 * $macro_width + 4 * $macro_channel + $tap_row_center_gap}]
set core_width [tcl::mathfunc::max $core_width $grid_row_width $tap_row_width]
set core_width [expr {ceil($core_width / $site_width - 1e-6) * $site_width}]
set core_height [expr {round($core_area / $core_width / $row_height) * $row_height}]
puts [format "cells %.0f um2, macros %.0f um2, core %.2f x %.2f um" $cell_area $macro_area $core_width $core_height]
foreach {row width} [list grid $grid_row_width "tap and history" $tap_row_width] {
    if {$width > $core_width} { fail [format "the %s row needs %.1f um with its channels, the core is %.1f um wide" $row $width $core_width] }
}
set middle_band [expr {$core_height - $north_band - $south_band - 2 * $macro_height}]
if {$middle_band < 2 * $macro_channel} {
    fail [format "the middle band is %.1f um, less than two channels" $middle_band]
}

# outline
set core_x0 [expr {ceil($core_margin / $site_width) * $site_width}]
set core_y0 [expr {ceil($core_margin / $row_height) * $row_height}]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$core_x1 + $core_x0}] [expr {$core_y1 + $core_y0}]] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
make_tracks
set center_x [expr {($core_x0 + $core_x1) / 2.0}]

# Macro tops sit 0.8 um above a line of the router's 6.9 um grid; other offsets overflowed at the macro faces.
proc macro_bottom {top_limit} {
    set top [expr {floor(($top_limit - $::macro_top_offset) / $::gcell_pitch) * $::gcell_pitch + $::macro_top_offset}]
    expr {$top - $::macro_height}
}

# The side-face pins are met3 rectangles 0.38 um high, reached from the east or west on a met3 track
# through the pin, or else by a via from the one free met2 or met4 track above them. A row whose pins
# missed the tracks by 0.19 um lost that track to a passing net, and one pin's net went 140 um round the
# macro's corner (run 025). A bank therefore moves down by less than a track pitch, so that its side-face
# pins are centred on met3 tracks. Moved up instead, a tap row bank's top-face pins lost a row and their
# inverters came 15.2 um away.
set met3 [[ord::get_db_tech] findLayer met3]
set met3_pitch [microns [$met3 getPitchY]]
set met3_offset [microns [$met3 getOffsetY]]
set side_pin_y {}
foreach mterm [$sram getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
            if {[[$shape getTechLayer] getName] eq "met3"} { lappend side_pin_y [microns [expr {([$shape yMin] + [$shape yMax]) / 2.0}]] }
        }
    }
}
if {![llength $side_pin_y]} { fail "$sram_master has no met3 pins" }
proc on_tracks {y orientation} {
    set pin [lindex $::side_pin_y 0]
    set pin_y [expr {$orientation in {MX FS} ? $y + $::macro_height - $pin : $y + $pin}]
    expr {$y - fmod($pin_y - $::met3_offset, $::met3_pitch)}
}

proc place_bank {bank x y orientation} {
    set inst [dict get $::macros $bank]
    set x [snap_down $x $::site_width $::core_x0]
    set y [expr {round([on_tracks $y $orientation] * $::dbu) / double($::dbu)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# grid row: G0 to G3 under the north band at equal gaps, port 0 facing north
# The north band's nets reach the middle band only between and beside the banks, so the row is spread
# over the core's width, which gives each of its five gaps the same share of the crossing nets.
set grid_y [macro_bottom [expr {$core_y1 - $north_band}]]
set grid_gap [expr {($core_width - 4 * $macro_width) / 5.0}]
set grid_x [expr {$core_x0 + $grid_gap}]
set grid_gaps {}
foreach bank $grid_banks {
    lappend grid_gaps [expr {$grid_x - $grid_gap}] $grid_x
    place_bank $bank $grid_x $grid_y $grid_orientation
    set grid_x [expr {$grid_x + $macro_width + $grid_gap}]
}
lappend grid_gaps [expr {$grid_x - $grid_gap}] $core_x1

# tap and history row: T0 and T1 west, H0 and H1 east of the centre gap, port 1 facing north
set tap_y [macro_bottom [expr {$core_y0 + $south_band + $macro_height + $gcell_pitch}]]
if {$tap_y < $core_y0 + $south_band} {
    set tap_y [expr {$tap_y + $gcell_pitch}]
}
set west_x [expr {$center_x - $tap_row_center_gap / 2.0 - 2 * $macro_width - $macro_channel}]
set east_x [expr {$center_x + $tap_row_center_gap / 2.0}]
foreach bank $tap_row_west {
    place_bank $bank $west_x $tap_y $tap_row_orientation
    set west_x [expr {$west_x + $macro_width + $macro_channel}]
}
foreach bank $tap_row_east {
    place_bank $bank $east_x $tap_y $tap_row_orientation
    set east_x [expr {$east_x + $macro_width + $macro_channel}]
}
check_macros

# channels on every face, all of which carry pins
foreach {bank inst} $macros {
    set box [$inst getBBox]
    set x0 [microns [$box xMin]]; set y0 [microns [$box yMin]]
    set x1 [microns [$box xMax]]; set y1 [microns [$box yMax]]
    set gaps [list [expr {$x0 - $core_x0}] [expr {$core_x1 - $x1}] [expr {$y0 - $core_y0}] [expr {$core_y1 - $y1}]]
    foreach {other other_inst} $macros {
        if {$other eq $bank} continue
        set other_box [$other_inst getBBox]
        set ox0 [microns [$other_box xMin]]; set oy0 [microns [$other_box yMin]]
        set ox1 [microns [$other_box xMax]]; set oy1 [microns [$other_box yMax]]
        if {$oy0 < $y1 && $y0 < $oy1} {
            lappend gaps [expr {$ox0 >= $x1 ? $ox0 - $x1 : $x0 - $ox1}]
        }
        if {$ox0 < $x1 && $x0 < $ox1} {
            lappend gaps [expr {$oy0 >= $y1 ? $oy0 - $y1 : $y0 - $oy1}]
        }
    }
    set narrowest [tcl::mathfunc::min {*}$gaps]
    if {$narrowest < $macro_channel - 0.5} {
        fail [format "%s has a channel of %.1f um" $bank $narrowest]
    }
}

# rows and taps
# Rows stop short of the macros' top and bottom faces, where the core straps are trimmed back too.
tapcell -distance $tap_distance -tapcell_master $tap_cell \
    -halo_width_x $macro_row_halo -halo_width_y $macro_face_clearance

# The placer fills the channels between neighbouring macros, and global routing then overflows at
# their mouths, so those channels get soft blockages that leave room for the pin buffers.
foreach row [list $grid_banks $tap_row_west $tap_row_east] {
    foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
        set west_box [[dict get $macros $west] getBBox]
        set east_box [[dict get $macros $east] getBBox]
        create_blockage -soft -region [list [microns [$west_box xMax]] [microns [$west_box yMin]] \
            [microns [$east_box xMin]] [microns [$west_box yMax]]]
    }
}

# pins
# Every port is placed here by rule, in the order that the chip's neighbours and pads keep. The step link
# and AXI face north, the shot bus crosses the middle band from west to east, and the converter lanes sit
# at the south centre against the I/O ring. Positions are counted in tracks of the pin's layer.
set middle_y0 [expr {$tap_y + $macro_height + $macro_channel}]
set middle_y1 [expr {$grid_y - $macro_channel}]
set die_x1 [expr {$core_x1 + $core_x0}]
set die_y1 [expr {$core_y1 + $core_y0}]

foreach layer_name {met2 met3} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [[ord::get_db_block] findTrackGrid $layer]
    if {$layer_name eq "met2"} {
        set track_origin($layer_name) [microns [lindex [$grid getGridX] 0]]
        set track_pitch($layer_name) [microns [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]]
    } else {
        set track_origin($layer_name) [microns [lindex [$grid getGridY] 0]]
        set track_pitch($layer_name) [microns [expr {[lindex [$grid getGridY] 1] - [lindex [$grid getGridY] 0]}]]
    }
}
proc track_of {layer position} {
    expr {int(floor(($position - $::track_origin($layer)) / $::track_pitch($layer) + 0.5 + 1e-6))}
}
proc track_position {layer track} {
    expr {$::track_origin($layer) + $track * $::track_pitch($layer)}
}

# a bus's bits from bit 0 up, or a single port
proc bus {name} {
    set bits {}
    foreach port [get_ports -quiet ${name}*] {
        set full [get_full_name $port]
        if {[string first "${name}\[" $full] == 0 && [regexp {\[([0-9]+)\]$} $full -> bit]} { lappend bits $bit }
    }
    if {![llength $bits]} {
        if {![llength [get_ports -quiet $name]]} { fail "no port $name" }
        return [list $name]
    }
    lmap bit [lsort -integer $bits] { format {%s[%d]} $name $bit }
}

proc place_port {port edge track} {
    switch $edge {
        north { place_pin -pin_name $port -layer met2 -location [list [track_position met2 $track] $::die_y1] -force_to_die_boundary }
        south { place_pin -pin_name $port -layer met2 -location [list [track_position met2 $track] 0] -force_to_die_boundary }
        west  { place_pin -pin_name $port -layer met3 -location [list 0 [track_position met3 $track]] -force_to_die_boundary }
        east  { place_pin -pin_name $port -layer met3 -location [list $::die_x1 [track_position met3 $track]] -force_to_die_boundary }
    }
}

# ports in order from a first track at a pitch in tracks, west to east or south to north
proc place_row {ports edge first pitch} {
    set track $first
    foreach port $ports {
        place_port $port $edge $track
        incr track $pitch
    }
    return $track
}

set center_track [track_of met2 $center_x]

# north: the clocks and core resets keep release 1.4's places at the centre
foreach {port offset} $north_center_pins {
    place_port $port north [expr {$center_track + $offset}]
}

# north: the step link and the AXI channels in the grid row's five gaps, so that their nets come down
# through every gap rather than through the centre channel alone
set north_gap_ports [list \
    [concat step_valid step_ready [lrange [bus step_data] 0 31]] \
    [concat [lrange [bus step_data] 32 71] s_axi_awvalid s_axi_awready [bus s_axi_awaddr]] \
    [concat s_axi_wvalid s_axi_wready [bus s_axi_wdata] [bus s_axi_wstrb]] \
    [concat s_axi_bvalid s_axi_bready [bus s_axi_bresp] s_axi_arvalid s_axi_arready [bus s_axi_araddr]] \
    [concat s_axi_rvalid s_axi_rready [bus s_axi_rdata] [bus s_axi_rresp]]]
foreach {gap_x0 gap_x1} $grid_gaps ports $north_gap_ports {
    set first [expr {[track_of met2 [expr {$gap_x0 + $north_pin_inset}]] + 1}]
    set last [place_row $ports north $first $north_pin_pitch]
    if {[track_position met2 [expr {$last - $north_pin_pitch}]] > $gap_x1 - $north_pin_inset} {
        fail "[llength $ports] north pins overrun the gap at $gap_x0 to $gap_x1 um"
    }
}

# west and east: shot_in[n] and shot_out[n] at one height, bit 0 lowest, centred in the middle band
set shot_bits [llength [bus shot_in]]
if {$shot_bits != [llength [bus shot_out]]} { fail "shot_in and shot_out differ in width" }
set shot_first [expr {[track_of met3 [expr {($middle_y0 + $middle_y1) / 2.0}]] - ($shot_bits - 1) * $shot_pin_pitch / 2}]
place_row [bus shot_in] west $shot_first $shot_pin_pitch
place_row [bus shot_out] east $shot_first $shot_pin_pitch

# south: the DAC lanes centred on the core, lane 0 west, each lane's clock between its data bits
set dac_ports {}
foreach lane {0 1 2 3} {
    lappend dac_ports dac${lane}_data\[0\] dac${lane}_clk dac${lane}_data\[1\] dac${lane}_frame
}
set dac_first [expr {$center_track - ([llength $dac_ports] - 1) * $dac_pin_pitch / 2}]
place_row $dac_ports south $dac_first $dac_pin_pitch

# south: the ADC lanes east of the DAC lanes, lane 0 west, each lane's clock at the middle of its data
set adc_ports {}
foreach lane {0 1} {
    lappend adc_ports adc${lane}_data\[0\] adc${lane}_data\[1\] adc${lane}_clk adc${lane}_data\[2\] adc${lane}_data\[3\]
}
place_row $adc_ports south [expr {$center_track + $adc_pin_offset}] $adc_pin_pitch

# south: the ADC reset, test controls and scan ports keep release 1.4's places
foreach {ports offset} [list [concat adc_rst_n test_mode [bus scan_out]] $south_test_pin_offset \
    scan_en $scan_enable_pin_offset [bus scan_in] $scan_in_pin_offset] {
    place_row $ports south [expr {$center_track + $offset}] $test_pin_pitch
}

# no signal port is left to the pin placer
foreach port [[ord::get_db_block] getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    if {[$port getFirstPinPlacementStatus] ne "FIRM" && [$port getFirstPinPlacementStatus] ne "LOCKED"} {
        fail "port [$port getName] has no place in the pin plan"
    }
}

# power grid
source flow/power.tcl
check_supplies

write_stage 1_floorplan

set report [open $report_dir/1_floorplan.rpt w]
puts $report [format "core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_x1 $die_y1]
puts $report [format "cells %.0f um2, macros %.0f um2, utilization %.2f%%" $cell_area $macro_area \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "bands: north %.1f, grid row %.1f to %.1f, middle %.1f, tap row %.1f to %.1f, south %.1f um" \
    $north_band $grid_y [expr {$grid_y + $macro_height}] [expr {$grid_y - $tap_y - $macro_height}] \
    $tap_y [expr {$tap_y + $macro_height}] [expr {$tap_y - $core_y0}]]
foreach {bank inst} $macros {
    puts $report [format "%-14s %-4s %.2f %.2f" $bank [$inst getOrient] [microns [[$inst getBBox] xMin]] [microns [[$inst getBBox] yMin]]]
}
close $report
