source flow/corners.tcl
read_corners 7_eco
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

# fill
filler_placement $filler_cells
global_connect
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
