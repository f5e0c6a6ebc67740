====================================
017 Whole sign-off of the final flow
====================================

``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of commit 5ae1c53
with an empty HOME, in 23 minutes: synthesis to the GDS, the whole sign-off,
then every check of the project. runs/signoff.csv comes from this run. The
layout is the third layout of run 016, rebuilt from nothing.

Sign-off
--------

::

   PASS  electrical   19 of 19 items passed
   PASS  slack        45 of 45 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed, 1003 s
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS syrma_dpd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   slew/func/ss_100C_1v60: 0 pins over; worst u_tap_bank1/u_macro/addr1[6] 0.03856 ns (at most 0.04)
   drop/vccd1: 0.7925 % (at most 1.5), 14.3 mV at u_tap_bank1/u_macro
   drop/vssd1: 0.76228 % (at most 1.5), 13.7 mV at u_tap_bank1/u_macro
   figures: setup_slack_ns=0.516244 hold_slack_ns=0.082633 power_mw=97.8962

Project checks
--------------

::

   core_clk insertion max 3.305 mean 3.093 ns (limit 3.5), skew over flops and SRAM clock pins 0.338 ns (limit 0.6)
   adc0_clk insertion max 1.956 mean 1.907 ns (limit 4.0), skew 0.093 ns (limit 0.5)
   adc1_clk insertion max 1.791 mean 1.787 ns (limit 4.0), skew 0.007 ns (limit 0.5)
   dac_skew: pass (worst spread 0.201 ns, late-early 0.313 ns at ss; 0.086 and 0.122 ns at ff)
   7647 clock pins at ss_100C_1v60, worst slew 0.189 ns at u_regs/u_request_gate/u_cell_copy1/CLK (limit 0.200)
   7647 clock pins at tt_025C_1v80, worst slew 0.120 ns at u_regs/u_request_gate/u_cell_copy1/CLK (limit 0.200)
   7647 clock pins at ff_n40C_1v95, worst slew 0.085 ns at u_regs/u_request_gate/u_cell_copy1/CLK (limit 0.200)
   RESET X PASS
   FLOORPLAN CHECK PASS
   SCAN SHIFT PASS
   bench seeds 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21: 420 runs, 0 failed

The clock slew check gives the same worst pins in func and shift. Its margin
to the 0.2 ns limit is 0.011 ns at ss, 0.080 ns at tt and 0.115 ns at ff. The
latest core_clk sink sets the insertion at 3.305 ns, 0.195 ns inside the
target.

Before and after
----------------

======================================  ======================  ======================
Figure (ss_100C_1v60 unless named)      012 (7b6fce2)           017 (5ae1c53)
======================================  ======================  ======================
Verdict                                 SIGNOFF PASS            SIGNOFF PASS
Project checks                          clock slew missed       all pass
Clock pins over 0.2 ns, ss              8 of 7,639 (0.232)      0 of 7,647 (0.189)
Worst clock pin, tt / ff (ns)           0.142 / 0.103           0.120 / 0.085
Setup / hold slack, sign-off (ns)       +0.460 / +0.100         +0.516 / +0.083
core_clk insertion / skew (ns)          3.333 / 0.363           3.305 / 0.338
ADC insertion, lane 0 / 1 (ns)          1.949 / 1.792           1.956 / 1.791
ADC capture skew, lane 0 / 1 (ns)       0.092 / 0.007           0.093 / 0.007
DAC spread, ss / ff (ns)                0.202 / 0.086           0.201 / 0.086
DAC late against early, ss / ff (ns)    0.313 / 0.122           0.313 / 0.122
SRAM pin slew, worst (ns)               0.039                   0.039
IR drop vccd1 / vssd1 (limit)           0.79% / 0.76% (3%)      0.79% / 0.76% (1.5%)
Power (workload)                        97.7 mW                 97.9 mW
Cell area (um2)                         409,050                 413,547
Placed cells                            36,280                  36,360
Testbench seeds run                     1                       1 to 21
======================================  ======================  ======================

Hold slack fell by 0.017 ns to +0.083 ns at ff, with the 0.05 ns uncertainty
already taken. It was not traced to a path in this run.

Not checked
-----------

Metal density and fill are left to the chip. SRAM timing and power rest on
the macro's typical-only view and are estimates. The equivalence of the
synthesized netlist with the RTL was added to ``make signoff`` after this
commit and runs in the release run.
