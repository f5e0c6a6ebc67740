source flow/common.tcl
read_stage 1_floorplan
set block [ord::get_db_block]
set db [ord::get_db]

# scan enable and the tie for scan data
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} { fail "scan_en reaches no net" }
set tie_master [$db findMaster $tie_cell]
set tie [odb::dbInst_create $block $tie_master scan_tie]
set scan_tie [odb::dbNet_create $block scan_tie_lo]
[$tie findITerm LO] connect $scan_tie

# Plain flops become their scan twins under the same name, with the same connections. Scan data stays
# on the tie until the chains are stitched by location after the first global placement.
set swapped 0
set flops {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^sky130_fd_sc_hd__df[a-z]+_[0-9]+$} $name]} { lappend flops $inst }
}
foreach inst $flops {
    set master [$inst getMaster]
    set twin_name [regsub {__df} [$master getName] {__sdf}]
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} { fail "[$master getName] has no scan twin" }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections { [$scan_flop findITerm $pin] connect $net }
    [$scan_flop findITerm SCE] connect $scan_enable
    [$scan_flop findITerm SCD] connect $scan_tie
    incr swapped
}

global_connect
check_supplies

set left 0
foreach inst [$block getInsts] {
    if {[regexp {^sky130_fd_sc_hd__(df|edf|dl)} [[$inst getMaster] getName]]} { incr left }
}
if {$left} { fail "$left sequential cells have no scan twin" }

write_stage 2_scan

set report [open $report_dir/2_scan.rpt w]
puts $report "scan flops swapped: $swapped"
close $report
