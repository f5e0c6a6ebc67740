# gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILES..
lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
file mkdir $out_dir

set_thread_count 4

# libraries
# The slow corner comes first because it sets the units, and the SRAM comes last.
read_liberty $env(LIB_SLOW)
read_liberty $env(LIB_SRAM)
read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
read_lef $env(SRAM_LEF)

# cells
# Probe, low-power and delay cells stay out, as do latches, enable and set-reset flops; scan flops and
# clock gates come only from the layout's scan swap and from the RTL's own instances.
set_dont_use {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__dlygate4sd* sky130_fd_sc_hd__dlymetal6s*
    sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr* sky130_fd_sc_hd__dlclkp_* sky130_fd_sc_hd__sdlclkp_*
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf* sky130_fd_sc_hd__dfbb*
}

# design rules
set_flatten_separator /
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top syrma_dpd -include rtl {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# Layout adds the tree's skew between gated and free branches, up to its 0.4 ns bound, and the derate on
# the unshared part of the tree. The estimate knows neither, so core_clk and cfg_clk paths are built with
# that much more uncertainty than the constraints give.
set_clock_uncertainty -setup 0.8 [get_clocks {core_clk cfg_clk}]

# The synthesis estimate keeps one arrival and one required time per pin, so on the ADC data pins it pairs
# the falling-edge launch with the rising-to-falling capture and misses by half a period, which relaxes the
# whole netlist. These pins reach only the instantiated data delay lines, which synthesis does not change,
# so their setup is left to layout and sign-off.
set_false_path -setup -from [get_ports {adc0_data[*] adc1_data[*]}]

# the RTL's clock gates stay even where their enable is constant
set clock_gates [get_cells -hierarchical * -filter {ref_name =~ sky130_fd_sc_hd__sdlclkp*}]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

synthesize -stages $out_dir/stages

report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_netlist $out_dir/syrma_dpd.v
