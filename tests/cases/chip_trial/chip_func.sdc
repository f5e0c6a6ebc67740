set core_period 12.5
set cfg_period 25.0
set adc_period 25.0
set dac_lanes {0 1 2 3}
set adc_lanes {0 1}

# chip clocks
# core_clk and cfg_clk come from one generator with their rising edges aligned, so both start at 0.
create_clock -name core_clk -period $core_period [get_ports chip_core_clk]
create_clock -name cfg_clk -period $cfg_period [get_ports chip_cfg_clk]
foreach lane $adc_lanes {
    create_clock -name adc${lane}_clk -period $adc_period [get_ports chip_adc${lane}_clk]
}

# forwarded dac clocks
# Each lane clock is defined on the instance pin with core_clk at the block's pin as its source, so its
# latency runs through the top wire to the block and the model's arc from the falling edge of core_clk.
foreach lane $dac_lanes {
    create_generated_clock -name dac${lane}_clk -source [get_pins u_dpd/core_clk] -edges {2 4 6} \
        [get_pins u_dpd/dac${lane}_clk]
}
set_propagated_clock [all_clocks]

# margins
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# The block's SRAM derates and the uncertainty on its SRAM clock pins name objects inside the block.
# They act within the model's arcs and are not restated.

# mode
set_case_analysis 0 [get_pins u_dpd/test_mode]
set_case_analysis 0 [get_pins u_dpd/scan_en]

# pin loads
# Each chip output carries the 0.010 pF that the block's constraints put on the block's outputs.
set_load 0.010 [all_outputs]

# step link
# Every budget counts from the chip clock at the chip pin, as the views' constraints count it from the
# block's pin. The mean register arrival that the Syrma-DPD integration notes (section Port budgets)
# count from lies inside the model, so the block's clock insertion remains in the slacks.
set_input_delay -clock core_clk -max 5.0 [get_ports {chip_step_valid chip_step_data[*]}]
set_input_delay -clock core_clk -min 0.0 [get_ports {chip_step_valid chip_step_data[*]}]
set_output_delay -clock core_clk -max 5.6 [get_ports chip_step_ready]
set_output_delay -clock core_clk -min 0.0 [get_ports chip_step_ready]

# shot bus
set_input_delay -clock core_clk -max 6.3 [get_ports {chip_shot_in[*]}]
set_input_delay -clock core_clk -min 0.0 [get_ports {chip_shot_in[*]}]
set_output_delay -clock core_clk -max 6.8 [get_ports {chip_shot_out[*]}]
set_output_delay -clock core_clk -min 0.0 [get_ports {chip_shot_out[*]}]

# axi4-lite
set axi_inputs [get_ports {chip_s_axi_awvalid chip_s_axi_awaddr[*] chip_s_axi_wvalid chip_s_axi_wdata[*]
    chip_s_axi_wstrb[*] chip_s_axi_bready chip_s_axi_arvalid chip_s_axi_araddr[*] chip_s_axi_rready}]
set axi_outputs [get_ports {chip_s_axi_awready chip_s_axi_wready chip_s_axi_bvalid chip_s_axi_bresp[*]
    chip_s_axi_arready chip_s_axi_rvalid chip_s_axi_rdata[*] chip_s_axi_rresp[*]}]
set_input_delay -clock cfg_clk -max 11.0 $axi_inputs
set_input_delay -clock cfg_clk -min 0.0 $axi_inputs
set_output_delay -clock cfg_clk -max 11.0 $axi_outputs
set_output_delay -clock cfg_clk -min 0.0 $axi_outputs

# dac lanes
# The lane window counts from the forwarded clock at the chip pin, where the DAC sees it, so the clock
# arrival is taken at that pin and not at the instance pin where the clock is defined.
foreach lane $dac_lanes {
    set lane_outputs [get_ports "chip_dac${lane}_data[*] chip_dac${lane}_frame"]
    set lane_clock [list -clock dac${lane}_clk -reference_pin [get_ports chip_dac${lane}_clk]]
    set_output_delay {*}$lane_clock -max 5.0 $lane_outputs
    set_output_delay {*}$lane_clock -min -5.0 $lane_outputs
    set_output_delay {*}$lane_clock -clock_fall -max 5.0 -add_delay $lane_outputs
    set_output_delay {*}$lane_clock -clock_fall -min -5.0 -add_delay $lane_outputs
}

# adc lanes
foreach lane $adc_lanes {
    set lane_inputs [get_ports "chip_adc${lane}_data[*]"]
    set_input_delay -clock adc${lane}_clk -max 1.2 $lane_inputs
    set_input_delay -clock adc${lane}_clk -min -1.2 $lane_inputs
    set_input_delay -clock adc${lane}_clk -clock_fall -max 1.2 -add_delay $lane_inputs
    set_input_delay -clock adc${lane}_clk -clock_fall -min -1.2 -add_delay $lane_inputs
}

# crossings
# The ADC crossings pass synchronizers inside the block, and their bounds are kept as the block's
# constraints give them.
set adc_clocks [get_clocks {adc0_clk adc1_clk}]
set core_clocks [get_clocks {core_clk cfg_clk}]
set_max_delay $core_period -ignore_clock_latency -from $adc_clocks -to $core_clocks
set_false_path -hold -from $adc_clocks -to $core_clocks
set_max_delay $core_period -ignore_clock_latency -from $core_clocks -to $adc_clocks
set_false_path -hold -from $core_clocks -to $adc_clocks

# asynchronous inputs
# The block bounds the resets from its ports. The instance pins are no start points at the chip, so the
# bound and the hold exception end at them instead, which covers the same paths in a top without logic.
# test_mode and scan_en are left out because the model has no arc on them in this mode.
set async_pins [get_pins {u_dpd/core_rst_n u_dpd/cfg_rst_n u_dpd/adc_rst_n}]
set_input_delay -clock core_clk 0.0 [get_ports {chip_core_rst_n chip_adc_rst_n}]
set_input_delay -clock cfg_clk 0.0 [get_ports chip_cfg_rst_n]
set_max_delay $core_period -ignore_clock_latency -to $async_pins
set_false_path -hold -to $async_pins

# scan ports
# Chains 0 to 4 run on core_clk, 5 on cfg_clk, 6 and 7 on the ADC clocks.
set scan_groups {
    core_clk {0 1 2 3 4}
    cfg_clk {5}
    adc0_clk {6}
    adc1_clk {7}
}
foreach {clock chains} $scan_groups {
    set inputs [get_ports [lmap chain $chains { string cat "chip_scan_in\[$chain\]" }]]
    set outputs [get_ports [lmap chain $chains { string cat "chip_scan_out\[$chain\]" }]]
    set_input_delay -clock $clock [expr {$core_period / 4.0}] $inputs
    set_output_delay -clock $clock [expr {$core_period / 2.0}] $outputs
}
