====================================================
008 SRAM pin pairs, ADC data lines and the ECO stage
====================================================

Flow from synthesis to the GDS (``make BUILD=build/flow-dev finish``) at
commit 5be397d with the ECO padding of the commit that adds this record, on
the RTL that captures each ADC lane behind its data delay lines (commit
fad3123) and the constraints that set a 1.0 ns data slew limit and a 0.2 ns
clock-path limit. Sign-off's slack and electrical groups
ran on the final layout with a copy of the configuration that names the
build folder, without the ``[[timing.macro_pin]]`` entry.

SRAM address, mask and control pins
-----------------------------------

Cause. The buf_8 in front of each pin has a weak first stage, and the pins
reached 0.070 ns at ss against the macro Liberty's 0.04 ns (run 007). An
inverter pair was planned in its place, a clkinv_8 feeding a clkinv_16. The
macro's Liberty measures slew from 10 to 90% and the cell library from 20 to
80%, so the timer reports a cell's edge at the pin 4/3 times longer, and
0.04 ns at the pin is 0.030 ns in the cells' terms. The first trial with the
clkinv_8 feed gave 46 of 184 pins over 0.04 ns at ss, the worst at 0.048 ns::

   u_tap_bank0_u_macro_addr0_1_pin_inverter/Y (sky130_fd_sc_hd__clkinv_16)  slew 0.0310
   u_tap_bank0/u_macro/addr0[1] (sky130_sram_1kbyte_1rw1r_32x256_8)            slew 0.0413

From the kit's tables at ss into the pin's 7.4 fF, a clkinv_8 feed gives the
pin 0.041 ns with a 0.1 ns input edge, a clkinv_16 feed 0.036 ns.

Fix. Each pin is driven by a clkinv_16 fed by a second clkinv_16, both placed
by the flow in the free sites nearest the pin (taps, macros and other pairs
kept clear) and fixed, with the cells and both nets kept from repair. Pins
on the west and east faces get their inverter 2 to 9 um away. Rows start
5 um from the top and bottom faces, where four addr1 pins lie within 2.4 um,
so those inverters stand 9 to 15 um from their pins. A feed whose input edge
is over 0.15 ns at ss has its driver taken to drive 8, or gets a buf_8 beside
the pair. The flow's run-time Liberty copy stays for repair only; sign-off
read the kit's own view.

::

   sram pins: 184 inverter pairs of sky130_fd_sc_hd__clkinv_16 and sky130_fd_sc_hd__clkinv_16, farthest 14.9 um from its pin
   sram pin feeds: 168 drivers taken to drive 8, 55 buffered, 0 still over 0.15 ns
   slew/func/ss_100C_1v60: 0 pins over; worst u_tap_bank1/u_macro/addr1[6] 0.03899 ns (at most 0.04)

ADC lanes
---------

The clock delay line, its capture leaves and the sizing loop for the capture
delay cell are gone from the tree stage. Each data line's seven
clkdlybuf4s50_1 stand in a column above their pin, one row a cell, and the
bit's two capture flops above them. Placement fails if a line has other than
seven cells or if the cell is used anywhere else, keeps the line cells and
their inner nets from repair, and every stage has the cell on its dont_use
list. cfg_clk's delay cells no longer include it. The lane clock reaches its
registers through the tree builder's own small tree.

::

   adc0_clk insertion max 1.046 mean 1.045 ns (limit 4.0), skew 0.001 ns (limit 0.5)
   adc1_clk insertion max 1.019 mean 1.016 ns (limit 4.0), skew 0.007 ns (limit 0.5)

The slack group, whose paths include the adcM_data inputs timed against
adcM_clk at the pin on both edges, passed at ss, tt and ff. On the flow's own
extraction the data pins have +0.327 and +0.323 ns of hold at ff and +5.57
and +5.59 ns of setup at ss (lanes 0 and 1).

ECO stage
---------

``flow/eco.tcl`` reads the routed database, extracts both corners, and where
setup, hold, slew, capacitance or an SRAM pin feed fails, repairs them,
legalises, destroys the wires of every net whose pins changed or moved,
routes again incrementally, repairs antennas and writes ``7_eco``. The finish
stage now fills and checks that database. scan_en is freed from its case
analysis for the slew repair, because sign-off measures its tree in func
mode too and found 81 pins over 1.0 ns before the change.

::

   before: setup 0.000 ns, hold 0.000 ns, 117 slew or capacitance violations, 2 slow sram pin feeds
   after:  setup 0.000 ns, hold 0.000 ns, 2 slew or capacitance violations, 0 slow sram pin feeds
   nets rerouted 286, router markers 0, antenna violations 0

The first whole DRC on this layout found one npc.2 marker, where a buf_1 that
the ECO's slew repair had put in abutted an and2_0::

   fail rule/npc.2: 1 of 'npc.2 : min. npc spacing ...' at (1392.96, 295.25) in syrma_dpd

The ECO's legalisation now keeps a free site beside and2_0 as well. Padding
and2_0 in every stage was tried first and left out: the tree builder then
gave core_clk 3.944 ns of insertion and one SRAM pin 0.042 ns.

cfg_clk
-------

The tree repair at global route tunes each clock alone and moved cfg_clk's
mean insertion 0.37 ns past core_clk's. The delay cells now stand at the pin
in front of a clkbuf_16 entry, and they are chosen again after the tree
repair::

   cfg_clk: 1 delay cells, mean insertion 3.004 ns against core_clk's 2.966 ns at ss_100C_1v60

core_clk tree
-------------

Before, the latest sinks were the SRAM clock pins at the far corners
(u_hist_bank1 clk0 and u_grid_bank0 clk0 at 3.20 ns on placement estimates),
behind ten cells of the builder's tree, with 0.81 ns spent before the root.
Now the latest sinks are flops behind a copy of the grid's row gate
(u_grid/row_delta_q, 3.16 ns), and the entry and root still take 0.40 and
0.78 ns. Structures tried on this placement, each judged by the builder's
insertion at ss on placement estimates against 3.18 to 3.29 ns from the stock
call:

=================================================  ==========================
Structure                                          core_clk insertion (ns)
=================================================  ==========================
four clkbuf_16 taps at the quadrant centres        3.97
sixteen taps in two levels under the root          4.09
every gate split into copies of 16 or 24 flops     3.53 to 3.73
gates split in tiles of 100 to 400 um              3.20 to 3.87
gates moved to their registers' centre             3.55
clkinv_16 entry and root                           3.39 (best of four trials)
=================================================  ==========================

None came below the builder's own result, and each moved by 0.2 to 0.5 ns with
the builder's slew aim, so the four trials stay. The insertion is not set by
design in this run.

Results
-------

=========================================  ==================  ==================
Figure (ss_100C_1v60 unless named)         007 (build/flow)    008 (build/flow-dev)
=========================================  ==================  ==================
Setup / hold slack, sign-off (ns)          +0.119 / +0.133     +0.402 / +0.082
Electrical, sign-off                       161 SRAM pins over  19 of 19 passed
SRAM pin slew, worst, sign-off (ns)        0.070               0.039
SRAM pin slew at tt / ff (ns)              0.042 / not kept    0.026 / 0.020
ADC insertion max, adc0 / adc1 (ns)        6.62 / 6.35         1.046 / 1.019
ADC capture skew, adc0 / adc1 (ns)         0.544 / 0.539       0.001 / 0.007
core_clk insertion / skew (ns)             3.272 / 0.321       3.280 / 0.366
cfg_clk mean against core_clk mean (ns)    2.974 / 2.958       3.001 / 2.973
Clock pins over 0.2 ns, project check      not checked         2 (trunk)
Global route overflow / router markers     0 / 0               0 / 0
DRC / LVS / antenna, sign-off              pass                pass
Synthesized cells                          27,353              27,493
=========================================  ==================  ==================

Failed or not checked
---------------------

The project's clock slew check finds two pins over 0.2 ns at ss in both
modes, the core_clk trunk from the entry buffer to the root (0.235 ns), which
is kept from repair. A clkbuf_16 halfway down the trunk met the limit but
made the builder's tree 0.25 ns later (3.44 ns at the tree stage), and two
clkinv_16 in place of the two buffers met it too but gave 3.39 ns. The
insertion margin stays about 0.2 ns, as in run 007. After the ECO padding, sign-off's
DRC (3 of 3), LVS (10 of 10) and antenna check passed on this layout, the
SRAM macros as black boxes and metal density not checked. Hold at ff has
+0.08 ns, and the SRAM figures are estimates from its typical-only view.
