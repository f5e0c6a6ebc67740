kind = "block"
kit = "sky130hd"
cells = 55000

[limits]
ir_drop_pct = 1.5

[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

[[timing.clock]]
name = ["dac*_fclk", "dac*_clk"]
modes = ["func"]
period_ns = 25.0

[[timing.clock]]
name = ["dac*_fclk", "dac*_clk"]
modes = ["shift"]
period_ns = 80.0

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 12.5

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 25.0

[[timing.clock]]
name = ["adc*_clk"]
modes = ["func"]
period_ns = 25.0

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.4]

[[timing.port]]
name = ["step_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.6]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]

[[timing.port]]
name = ["shot_*"]
modes = ["func"]
input_ns = [0.0, 6.3]
output_ns = [0.0, 6.8]

[[timing.port]]
name = ["dac*_data*", "dac*_frame"]
modes = ["func"]
output_ns = [-5.0, 5.0]
against = "pin"
both_edges = true

[[timing.port]]
name = ["adc*_data*"]
modes = ["func"]
input_ns = [-1.2, 1.2]
against = "pin"
both_edges = true

[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0

[routing]
top_layer = "met4"
top_supply_layer = "met4"

[[goal]]
figure = "bench_step_interval_cycles"
max = 8.0

[[goal]]
figure = "bench_dac_word_interval_cycles"
max = 2.0

[[goal]]
figure = "bench_error_to_tap_max_cycles"
max = 18.0

[[goal]]
figure = "die_area_um2"
min = 4000000
max = 4180000

[[goal]]
figure = "power_mw"
max = 85.0
