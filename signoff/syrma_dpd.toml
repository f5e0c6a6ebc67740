include = ["signoff/syrma_dpd.limits.toml", "signoff/syrma_dpd.power_sources.toml"]
design = "design.json"
patience = 3
related_clocks = [["core_clk", "cfg_clk"]]

[files]
synth = "build/flow/synth/syrma_dpd.v"
def = "build/flow/db/7_final.def"
gds = "build/flow/db/syrma_dpd.gds"

# The run-time abstract opens the obstruction over the ring strips (checked against the macro's GDS)
# and gives each input pin a gate area for antenna repair.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/kit/sram.lef"
model = ["models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

# The ADC data delay lines are the only users of this cell, and its model gives them their delay in RTL and
# netlist runs.
[sim]
models = ["models/sky130_fd_sc_hd__clkdlybuf4s50_1.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# shift mode keeps the functional port budgets
[[timing.port]]
name = ["step_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.6]

[[timing.port]]
name = ["s_axi_*"]
modes = ["shift"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]

[[timing.port]]
name = ["shot_*"]
modes = ["shift"]
input_ns = [0.0, 6.3]
output_ns = [0.0, 6.8]

[[timing.port]]
name = ["dac*_data*", "dac*_frame"]
modes = ["shift"]
output_ns = [-5.0, 5.0]

[[timing.port]]
name = ["adc*_data*"]
modes = ["shift"]
input_ns = [-1.2, 1.2]

# scan ports: a quarter of the period in, half out, in both modes
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [3.125, 3.125]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [6.25, 6.25]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [10.0, 10.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [20.0, 20.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after the first global placement, and scan_en = 0 selects every flop's functional data"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n", "adc_rst_n"]
modes = ["func"]
reason = "asynchronous reset ports, each sampled by syrma_reset_sync in every domain it reaches"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n", "adc_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers in shift mode, where the resets are held static"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "registers and memory windows are 32-bit words, so the byte address bits below a word are ignored, as the interface specifies"

[[crossing]]
scheme = "synchroniser"
from = ["u_adc0.lock", "u_adc1.lock", "u_fifo0.read_gray_q", "u_fifo0.write_gray_q", "u_fifo1.read_gray_q", "u_fifo1.write_gray_q", "u_regs.control_q"]
reason = "LOCK to the register file, the error FIFOs' Gray pointers each way, and the ALIGN bits of CTRL to the lanes pass two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_fifo0.g_entry[*].entry_q", "u_fifo1.g_entry[*].entry_q"]
reason = "an error FIFO entry is read only once the synchronized write pointer shows it, and it is written four entries before it can be read again"

[[crossing]]
scheme = "static"
from = ["u_regs.train_q"]
reason = "TRAIN is written only while both ALIGN bits are clear, and the lanes compare it only while ALIGN is set"

[[extra_bench]]
top = "syrma_dpd_directed_tb"
files = ["tb/syrma_dpd_directed_tb.sv"]
plusargs = ["+test=decode", "+test=windows", "+test=grid_memory", "+test=set_error", "+test=cfg_drain", "+test=grid_write_edge", "+test=poly",
    "+test=backpressure", "+test=strobes", "+test=cfg_release"]

# clock gate activity against the frame schedule and the SRAM access rule, which no port shows
[[extra_bench]]
top = "syrma_dpd_gates_tb"
files = ["tb/syrma_gate_monitor.sv", "tb/syrma_dpd_gates_tb.sv"]
plusargs = ["+test=steps", "+test=adapt"]

# the first status read after each configuration and core reset, which must show both lanes still locked
[[extra_bench]]
top = "syrma_dpd_reset_tb"
files = ["tb/syrma_dpd_reset_tb.sv"]
plusargs = ["+test=status_after_cfg_reset", "+test=status_after_core_reset"]
