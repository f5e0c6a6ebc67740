source flow/corners.tcl
read_corners 7_crosstalk
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

# fill
filler_placement $filler_cells

# The filler takes the widest cell that fits, which leaves a fill_1 or fill_2 in gaps of 7, 10, 13 sites
# and more that decaps alone can fill, so each gap is split again: decap wherever it fits, fewest cells
# first, and plain fill only in what is left. Two kinds of site keep plain fill. The site beside a padded
# cell is kept free of npc, which the decaps carry from edge to edge (npc.2), and the channels under the
# soft blockages are kept for the pin buffers of a later placement.
set row_site [[lindex [$block getRows] 0] getSite]
set site_width [$row_site getWidth]
set row_height [$row_site getHeight]
set core [$block getCoreArea]

set fillers {}
set padded_edges {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    if {[$master getName] in $filler_cells} {
        lappend fillers [list $y $x [$master getWidth] $inst]
    } elseif {[$master getName] in $eco_padded_cells} {
        dict set padded_edges $y,$x 1
        dict set padded_edges $y,[expr {$x + [$master getWidth]}] 1
    }
}
set gaps {}
set end {}
foreach filler [lsort -integer -index 0 [lsort -integer -index 1 $fillers]] {
    lassign $filler y x width
    if {[list $y $x] ne $end} { lappend gaps {} }
    lset gaps end end+1 $filler
    set end [list $y [expr {$x + $width}]]
}
set longest [tcl::mathfunc::max {*}[lmap gap $gaps { expr {[lindex $gap end 1] + [lindex $gap end 2] - [lindex $gap 0 1]} }]]
set longest [expr {$longest / $site_width}]

# splits of every length: each plain fill site costs more than any number of cells
foreach {table cells} [list decap_split $filler_cells plain_split $plain_fill_cells] {
    set ${table}(0) {0 {}}
    for {set sites 1} {$sites <= $longest} {incr sites} {
        set best {}
        foreach name $cells {
            set width [expr {[[[ord::get_db] findMaster $name] getWidth] / $site_width}]
            if {$width > $sites} continue
            lassign [set ${table}([expr {$sites - $width}])] cost split
            set cost [expr {$cost + 1 + ($name in $plain_fill_cells ? 1000 * $width : 0)}]
            if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost [concat $name $split]] }
        }
        set ${table}($sites) $best
    }
}

set channels {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend channels [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set plain_sites {}
foreach gap $gaps {
    lassign [lindex $gap 0] y x0
    set x1 [expr {[lindex $gap end 1] + [lindex $gap end 2]}]
    set kinds {}
    for {set x $x0} {$x < $x1} {incr x $site_width} {
        set kind decap
        if {($x == $x0 && [dict exists $padded_edges $y,$x0]) || ($x + $site_width == $x1 && [dict exists $padded_edges $y,$x1])} {
            set kind padded
        }
        foreach box $channels {
            lassign $box bx0 by0 bx1 by1
            if {$x < $bx1 && $x + $site_width > $bx0 && $y < $by1 && $y + $row_height > $by0} { set kind channel }
        }
        lappend kinds $kind
    }

    # stretches of one kind of site, each split on its own
    set cells {}
    set start 0
    for {set index 1} {$index <= [llength $kinds]} {incr index} {
        set kind [lindex $kinds $start]
        if {$index < [llength $kinds] && [lindex $kinds $index] eq $kind} continue
        set sites [expr {$index - $start}]
        set split [lindex [set [expr {$kind eq "decap" ? "decap_split" : "plain_split"}]($sites)] 1]
        foreach name $split {
            if {$name ni $plain_fill_cells} continue
            set width [expr {[[[ord::get_db] findMaster $name] getWidth] / $site_width}]
            dict incr plain_sites [expr {$kind eq "decap" ? $sites : $kind}] $width
        }
        set cells [concat $cells $split]
        set start $index
    }
    if {$cells eq [lmap filler $gap { [[lindex $filler 3] getMaster] getName }]} continue

    set orient [[lindex $gap 0 3] getOrient]
    foreach filler $gap { odb::dbInst_destroy [lindex $filler 3] }
    set x $x0
    foreach name $cells {
        set master [[ord::get_db] findMaster $name]
        set inst_name FILLER_[expr {($y - [$core yMin]) / $row_height}]_[expr {($x - [$core xMin]) / $site_width}]
        set inst [odb::dbInst_create $block $master $inst_name]
        if {$inst eq "NULL"} { fail "$inst_name is taken" }
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x [$master getWidth]
    }
}
global_connect

# fill by cell, and the plain fill's sites by the stretch or reservation that they stand in
set counts {}
foreach inst [$block getInsts] {
    dict incr counts [[$inst getMaster] getName]
}
set dbu [$block getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set decap_area 0.0
set report [open $report_dir/7_final_fill.rpt w]
puts $report "cell                          count    area um2"
foreach name $filler_cells {
    set master [[ord::get_db] findMaster $name]
    set count [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}]
    set area [expr {$count * [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {$name in $decap_cells} { set decap_area [expr {$decap_area + $area}] }
    puts $report [format "%-28s %7d %11.1f" $name $count $area]
}
puts $report [format "\ndecap %.1f um2, %.2f%% of the core's %.1f um2" $decap_area [expr {100 * $decap_area / $core_area}] $core_area]
puts $report "\nplain fill sites"
foreach kind [lsort -dictionary [dict keys $plain_sites]] {
    if {[string is integer $kind]} {
        set where "in stretches of $kind site[expr {$kind > 1 ? "s" : ""}]"
    } else {
        set where [dict get {padded "beside padded cells" channel "in the channels"} $kind]
    }
    puts $report [format "  %-26s %7d" $where [dict get $plain_sites $kind]]
}
close $report

check_placement
check_supplies
check_macros

# checks on the final layout
drt::check_drc -output_file $report_dir/7_final_drc.rpt
set file [open $report_dir/7_final_drc.rpt]
set markers [regexp -all {violation type:} [read $file]]
close $file
set antennas [check_antennas -report_file $report_dir/7_final_antennas.rpt]
set faults [check_wiring]

# The database and DEF are written before extraction, which drops the router's patches.
write_stage 7_final
write_verilog $db_dir/7_final.v

# timing on extracted parasitics, max rules at the slow corner and min rules at the fast one
foreach {corner rules} [list $slow_corner $rc_rules_slow $fast_corner $rc_rules_fast] {
    extract_parasitics -ext_model_file $rules
    write_spef $db_dir/7_final_$corner.spef
}
foreach corner [list $slow_corner $fast_corner] {
    read_spef -corner $corner $db_dir/7_final_$corner.spef
}

stage_report 7_final
set summary [open $report_dir/7_final_summary.rpt a]
puts $summary "\nrouter markers $markers\nantenna violations $antennas\nwiring faults $faults"
close $summary
report_checks -path_delay max -scenes $slow_corner -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $report_dir/7_final_setup.rpt
report_checks -path_delay min -scenes $fast_corner -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $report_dir/7_final_hold.rpt
report_clock_skew -scenes $slow_corner -digits 3 > $report_dir/7_final_skew.rpt

if {$markers > 0} { fail "$markers router markers on the final layout, see $report_dir/7_final_drc.rpt" }
if {$antennas > 0} { fail "$antennas antenna violations on the final layout" }
