# syrma_mode (func or shift) comes from the mode's own file

if {$syrma_mode eq "func"} {
    set core_period 12.5
    set cfg_period 25.0
    set adc_period 25.0
} else {
    set core_period 40.0
    set cfg_period 40.0
    set adc_period 40.0
}

set dac_lanes {0 1 2 3}
set adc_lanes {0 1}

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]

# cfg_clk
# Edge-aligned with core_clk from the same generator, so both start at 0 and are timed as one family.
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]

# dac clocks
# Each divider flop toggles on the falling edge of core_clk, so the divided clock rises on the second
# master edge; it is defined on the buffer after the flop because the tree builder can't start on a flop output.
foreach lane $dac_lanes {
    create_generated_clock -name dac${lane}_fclk -source [get_ports core_clk] -edges {2 4 6} \
        [get_pins u_dac${lane}/u_divider/u_clock_buffer/X]
}
# The forwarded lane clock is a copy of the divided clock at the port, so lane data is timed against the pin.
foreach lane $dac_lanes {
    create_generated_clock -name dac${lane}_clk -source [get_pins u_dac${lane}/u_divider/u_clock_buffer/X] \
        -master_clock dac${lane}_fclk -divide_by 1 [get_ports dac${lane}_clk]
}

# adc clocks
foreach lane $adc_lanes {
    create_clock -name adc${lane}_clk -period $adc_period [get_ports adc${lane}_clk]
}

# margins
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# sram scaling
# The macro has a typical view only. Its delays and its setup and hold are scaled at every corner by the
# kit's own cells: the largest slow-to-typical ratio late, the smallest fast-to-typical ratio early, each
# with the 5% OCV on top. scripts/sram_scale.py derives the figures and fails unless these lines hold them.
set sram_cells [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late 2.379 -cell_delay -cell_check $sram_cells
set_timing_derate -early 0.427 -cell_delay $sram_cells
# Every hold constraint of the macro is negative (-0.056 ns), so its pessimistic scale is the early one,
# which moves it 0.032 ns toward zero. Sign-off reads an early check derate under 1 as one that helps,
# whatever the sign, so the macro's clock pins carry 0.083 ns of hold uncertainty instead of 0.05 ns.
# An uncertainty on a pin replaces the clock's, so the setup uncertainty is given there again.
set sram_clock_pins [get_pins */u_macro/clk*]
set_clock_uncertainty -setup 0.4 $sram_clock_pins
set_clock_uncertainty -hold 0.083 $sram_clock_pins

# design rules
set_max_transition 1.0 [current_design]
set_max_transition -clock_path 0.2 [all_clocks]

# mode
if {$syrma_mode eq "func"} {
    # Functional mode holds the scan muxes, clock gate test enables and reset bypasses off.
    set_case_analysis 0 [get_ports test_mode]
    # Functional mode holds the scan muxes, clock gate test enables and reset bypasses off.
    set_case_analysis 0 [get_ports scan_en]
} else {
    # Shift mode selects the scan inputs, opens every clock gate and bypasses the reset synchronizers.
    set_case_analysis 1 [get_ports test_mode]
    # Shift mode selects the scan inputs, opens every clock gate and bypasses the reset synchronizers.
    set_case_analysis 1 [get_ports scan_en]
}

# port drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# step link
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 5.0 [get_ports {step_valid step_data[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {step_valid step_data[*]}]
set_output_delay {*}$outside -max 5.6 [get_ports step_ready]
set_output_delay {*}$outside -min 0.0 [get_ports step_ready]

# shot bus
set_input_delay {*}$outside -max 6.3 [get_ports {shot_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {shot_in[*]}]
set_output_delay {*}$outside -max 6.8 [get_ports {shot_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {shot_out[*]}]

# axi4-lite
set outside [at_mean_arrival cfg_clk]
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
    s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready
    s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$outside -max 11.0 $axi_inputs
set_input_delay {*}$outside -min 0.0 $axi_inputs
set_output_delay {*}$outside -max 11.0 $axi_outputs
set_output_delay {*}$outside -min 0.0 $axi_outputs

# dac lanes
foreach lane $dac_lanes {
    # The forwarded clock port is a clock source with no data check of its own; this keeps it a timed
    # endpoint. Its check compares the port with its own source under early and late derates, so the
    # hold side is given the lane's 0.5 ns skew window, which the DAC skew table measures.
    set_output_delay -clock dac${lane}_fclk -max 0.5 [get_ports dac${lane}_clk]
    set_output_delay -clock dac${lane}_fclk -min 0.5 [get_ports dac${lane}_clk]
    set lane_outputs [get_ports "dac${lane}_data[*] dac${lane}_frame"]
    set_output_delay -clock dac${lane}_clk -max 5.0 $lane_outputs
    set_output_delay -clock dac${lane}_clk -min -5.0 $lane_outputs
    set_output_delay -clock dac${lane}_clk -clock_fall -max 5.0 -add_delay $lane_outputs
    set_output_delay -clock dac${lane}_clk -clock_fall -min -5.0 -add_delay $lane_outputs
}

# adc lanes
foreach lane $adc_lanes {
    set lane_inputs [get_ports "adc${lane}_data[*]"]
    # Shift mode only shifts the chains, so there the lane's window counts from the mean capture
    # arrival like every other port budget; func mode times it against the clock pin.
    if {$syrma_mode eq "func"} {
        set lane_clock [list -clock adc${lane}_clk]
    } else {
        set lane_clock [at_mean_arrival adc${lane}_clk]
    }
    # The data delay lines hold each half-bit past the edge that launched it, so the default relations
    # are the capture's own: setup at the next opposite edge, hold against the launching edge.
    set_input_delay {*}$lane_clock -max 1.2 $lane_inputs
    set_input_delay {*}$lane_clock -min -1.2 $lane_inputs
    set_input_delay {*}$lane_clock -clock_fall -max 1.2 -add_delay $lane_inputs
    set_input_delay {*}$lane_clock -clock_fall -min -1.2 -add_delay $lane_inputs
    if {$syrma_mode eq "shift"} {
        # In shift mode every capture flop takes its scan input, so the lane's data pins reach no
        # capture and their setup is cut; their hold check stays.
        set_false_path -setup -from $lane_inputs
    }
}

# crossings
set adc_clocks [get_clocks {adc0_clk adc1_clk}]
set core_clocks [get_clocks {core_clk cfg_clk}]
# Error FIFO words and Gray write pointers, and lock status, reach the core and register domains through
# two-flop synchronizers; one core period keeps pointer bits within one destination cycle of each other.
set_max_delay $core_period -ignore_clock_latency -from $adc_clocks -to $core_clocks
# Asynchronous clocks have no hold relation; the synchronizers take whatever arrives.
set_false_path -hold -from $adc_clocks -to $core_clocks
# Gray read pointers, ALIGN and the training pattern reach the ADC lanes through synchronizers or are
# static while they are read; the bound keeps the pointer bits within one cycle of each other.
set_max_delay $core_period -ignore_clock_latency -from $core_clocks -to $adc_clocks
# Asynchronous clocks have no hold relation; the synchronizers take whatever arrives.
set_false_path -hold -from $core_clocks -to $adc_clocks

# asynchronous inputs
set async_inputs [get_ports {core_rst_n cfg_rst_n adc_rst_n test_mode scan_en}]
# syrma_reset_sync samples each reset port at a register's data pin, which has no timed start without a
# delay; the bound below governs these paths, and the zero delay only gives them a launch.
set_input_delay -clock core_clk 0.0 [get_ports {core_rst_n adc_rst_n}]
set_input_delay -clock cfg_clk 0.0 [get_ports cfg_rst_n]
# Resets assert asynchronously and are released through syrma_reset_sync, test_mode and scan_en change
# only while the clocks are stopped, so they carry a bound of one core period and no hold check.
set_max_delay $core_period -ignore_clock_latency -from $async_inputs
# Resets assert asynchronously and are released through syrma_reset_sync, test_mode and scan_en change
# only while the clocks are stopped, so they carry a bound of one core period and no hold check.
set_false_path -hold -from $async_inputs

# scan ports
# Chains 0 to 4 run on core_clk, 5 on cfg_clk, 6 and 7 on the ADC clocks.
# A chain that holds falling-edge flops starts on one, which takes scan_in half a period after the
# rising edge, so scan_in changes a quarter period after that edge.
set shift_half [expr {$core_period / 2.0}]
set shift_quarter [expr {$core_period / 4.0}]
set scan_groups {
    core_clk {0 1 2 3 4}
    cfg_clk {5}
    adc0_clk {6}
    adc1_clk {7}
}
foreach {clock chains} $scan_groups {
    set outside [at_mean_arrival $clock]
    set inputs [get_ports [lmap chain $chains { string cat "scan_in\[$chain\]" }]]
    set outputs [get_ports [lmap chain $chains { string cat "scan_out\[$chain\]" }]]
    set_input_delay {*}$outside $shift_quarter $inputs
    set_output_delay {*}$outside $shift_half $outputs
}
