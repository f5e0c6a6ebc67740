source flow/common.tcl

set final_db $::env(VIEW_DB)
set corner $::env(VIEW_CORNER)

# Each corner is written in a session of its own, because with several loaded a generated clock's
# latency and the fast model's clock-to-output take the slow corner's delays.
source flow/views_corners.tcl
if {![dict exists $view_corners $corner]} { fail "no libraries for corner $corner" }
lassign [dict get $view_corners $corner] libs rules

foreach lef [list $tech_lef $cell_lef $macro_lef] { read_lef $lef }
foreach lib $libs { read_liberty $lib }
read_db $final_db.odb
read_sdc $::env(VIEW_SDC)
extract_parasitics -ext_model_file $rules -for_timing

# paths between core_clk and cfg_clk, whose slack is what the chip may skew the two clocks by at the pins
report_checks -from [get_clocks core_clk] -to [get_clocks cfg_clk] -path_delay min_max -format end -digits 3 \
    > $::env(VIEW_REPORT)
report_checks -from [get_clocks cfg_clk] -to [get_clocks core_clk] -path_delay min_max -format end -digits 3 \
    >> $::env(VIEW_REPORT)

# forwarded clocks
# The model gives a port that carries a generated clock no arc, so for the model each lane clock is
# timed as data from the falling edge of core_clk, which is the edge that its divider acts on.
foreach lane {0 1 2 3} {
    delete_generated_clock [get_clocks dac${lane}_clk]
    set_output_delay -clock core_clk -clock_fall 0.0 [get_ports dac${lane}_clk]
}

write_timing_model -library_name ${design}_$corner -cell_name $design $::env(VIEW_LIB)
