source flow/common.tcl
read_stage 2_stitch
read_sdc $sdc_func
set_layer_values
set block [ord::get_db_block]

keep_data_lines

# timing-driven global placement
global_placement -timing_driven -density $placement_density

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

