====================================
020 Whole sign-off of the SRAM gates
====================================

``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of commit 6a639ff
with an empty HOME, in 24 minutes: synthesis to the GDS, the whole sign-off,
then every check of the project. runs/signoff.csv comes from this run. The
layout equals the last layout of run 019 in every figure, and its power table
is the same line for line.

Sign-off
--------

::

   PASS  slack        45 of 45 items passed
   PASS  electrical   19 of 19 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  power        6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS syrma_dpd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   slew/func/ss_100C_1v60: 0 pins over; worst u_tap_bank1/u_macro/addr1[6] 0.03877 ns (at most 0.04)
   drop/vccd1: 0.6975 % (at most 1.5), 12.6 mV at u_tap_bank1/u_macro
   drop/vssd1: 0.67172 % (at most 1.5), 12.1 mV at u_tap_bank1/u_macro
   figures: setup_slack_ns=0.26375 hold_slack_ns=0.094138 power_mw=79.524

The worst setup path runs from u_grid/product_q[1][0] to u_grid/row_x_q[1][15]
at +0.264 ns, and release 1.1's worst was the same path at +0.516 ns. This
record first named the core reset synchronizer's path to DAC lane 2's divider,
the first path in the setup report, which is a recovery check at +1.003 ns
(corrected with run 024, which traces the fall). The SRAM paths, which the gates' delay moves, keep more: on
the flow's own extraction the grid read has +3.64 ns at its capture beside the
banks, the worst SRAM read +2.67 ns (port 0 data into u_mem), and hold at ff
+0.143 ns at the macro inputs and +0.290 ns at the gates' enable pins.

The mutant draw has three survivors. 19 and 100 are those of release 1.1 under
new numbers, and 91 holds grid bank 0's port 0 gate enabled, which no port
shows (specification, section Changes that no port shows). The main testbench
alone catches 29 of 30 and 18 of 20 in control logic.

Project checks
--------------

::

   core_clk insertion max 3.135 mean 2.808 ns (limit 3.5), skew over flops and SRAM clock pins 0.436 ns (limit 0.6)
   adc0_clk insertion max 1.065 mean 1.042 ns (limit 4.0), skew 0.046 ns (limit 0.5)
   adc1_clk insertion max 1.007 mean 0.996 ns (limit 4.0), skew 0.023 ns (limit 0.5)
   7569 clock pins at ss_100C_1v60, worst slew 0.193 ns at core_clock_root/A (limit 0.200)
   7569 clock pins at tt_025C_1v80, worst slew 0.119 ns at clkbuf_4_8__f_core_clock_center/A (limit 0.200)
   7569 clock pins at ff_n40C_1v95, worst slew 0.090 ns at clkbuf_2_3_0_core_clock_center/A (limit 0.200)
   dac_skew: pass (worst spread 0.176 ns, late-early 0.288 ns at ss)
   RESET X PASS
   FLOORPLAN CHECK PASS
   SCAN SHIFT PASS
   Verdict: EQUIVALENT (exit 0)   (placed and synthesized netlists)
   bench seeds 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21: 420 runs, 0 failed

The latest core_clk sink is grid bank G1's clk0 pin behind its gate, at 3.135 ns,
and the earliest a write data register of the memory access unit at 2.700 ns.
The worst clock pin is the root's input on the trunk, which now also drives the
root's copy, 0.007 ns under the limit.

Before and after
----------------

======================================  ======================  ======================
Figure (ss_100C_1v60 unless named)      017 and 018 (7d72c8e)   020 (6a639ff)
======================================  ======================  ======================
Verdict                                 SIGNOFF PASS            SIGNOFF PASS
Power at the workload, tt               97.90 mW                79.52 mW
SRAM clocks                             24.63 mW                6.57 mW
Clock tree cells                        9.15 mW                 8.99 mW
Clock gates                             0.70 mW                 0.90 mW
Flops                                   7.62 mW                 7.75 mW
Buffers                                 4.57 mW                 4.02 mW
Logic                                   4.61 mW                 4.57 mW
Shot bus                                6.61 mW                 6.73 mW
u_adapt, u_fir, u_poly (own cells)      5.64, 4.00, 2.70 mW     5.41, 3.94, 2.57 mW
Setup slack                             +0.516 ns               +0.264 ns
Hold slack, ff                          +0.083 ns               +0.094 ns
core_clk insertion, skew                3.305, 0.338 ns         3.135, 0.436 ns
Worst clock pin, ss / tt / ff           0.189 / 0.120 / 0.085   0.193 / 0.119 / 0.090
ADC insertion, lanes 0 and 1            1.956, 1.791 ns         1.065, 1.007 ns
ADC skew, lanes 0 and 1                 0.093, 0.007 ns         0.046, 0.023 ns
DAC spread, ss / ff                     0.201 / 0.086 ns        0.176 / 0.067 ns
IR drop vccd1 / vssd1                   0.79% / 0.76%           0.70% / 0.67%
SRAM address pin slew                   0.0386 ns               0.0388 ns
Cells after synthesis, placed           27,354, 36,360          27,529, 36,432
Flops behind a gate                     3,677 of 5,441          3,677 of 5,457
======================================  ======================  ======================

Not run here: ``make views`` and the release bars, which run 021 runs on the
release commit.
