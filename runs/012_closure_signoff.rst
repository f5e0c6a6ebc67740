========================================
012 Whole sign-off of the closure layout
========================================

``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of commit 7b6fce2
(beside the locked limits, with an empty HOME): synthesis to the GDS, the whole
sign-off, then the project's checks. The same checkout then ran the floorplan
and scan shift checks, which the recipe had skipped after the first failing
check (the recipe now carries on with ``-k``), and ``make views``.
runs/signoff.csv comes from this run.

Changes since run 007
---------------------

* ADC lanes capture behind a delay line of seven clkdlybuf4s50_1 on each data
  bit, on the lane clock itself (runs 008 to 011).
* Every SRAM address, mask, chip-select and write-enable pin is driven by a
  clkinv_16 pair (run 008), and the macro pin listing is gone.
* The SDC limits data slew to 1.0 ns and clock-path slew to 0.2 ns. Data nets
  are repaired 20% under the limit: at 5% (a first whole run of commit
  2fe9a73, which also failed gate simulation) and at 10% in a
  trial, sign-off read 7 pins of one select net at 1.036 and 1.007 ns.
* core_clk reaches its root through an inverter pair at the pin (run 009), and
  the tree is built from the strong clock cells (run 011).
* The ECO stage repairs on the routed database (run 008).
* The LMS cancels an enable when a restart lands between its decision and its
  use, and shifts each product by the MU_SHIFT of its dither (commit 6d7b6ba),
  and the testbench judges the DAC lanes only after the first core reset, which
  a netlist from random flops had failed in gate simulation.

Sign-off
--------

::

   PASS  lock         2 of 2 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        45 of 45 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed, 1157 s
   PASS  goals        5 of 5 items passed
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS syrma_dpd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   slew/func/ss_100C_1v60: 0 pins over; worst u_tap_bank1/u_macro/addr1[6] 0.03912 ns (at most 0.04)
   drop/vccd1: 0.79311 % (at most 3), 14.3 mV at u_tap_bank1/u_macro
   drop/vssd1: 0.76233 % (at most 3), 13.7 mV at u_tap_bank1/u_macro
   bench_error_to_tap_max_cycles: 16.64 (at most 18)
   die_area_um2: 4.0998e+06 (at least 4e+06, at most 4.18e+06)

Project checks
--------------

::

   core_clk insertion max 3.333 mean 3.109 ns (limit 3.5), skew over flops and SRAM clock pins 0.363 ns (limit 0.6)
   adc0_clk insertion max 1.949 mean 1.902 ns (limit 4.0), skew 0.092 ns (limit 0.5)
   adc1_clk insertion max 1.792 mean 1.787 ns (limit 4.0), skew 0.007 ns (limit 0.5)
   dac_skew: pass (worst spread 0.202 ns, late-early 0.313 ns at ss; 0.086 and 0.122 ns at ff)
   MISS: 8 of 7639 clock pins are over their slew limit at ss_100C_1v60 (worst 0.232 ns)
   reset_x: pass
   FLOORPLAN CHECK PASS
   SCAN SHIFT PASS

The clock slew miss is listed in signoff/pending. Its worst nets are the
outputs of two sdlclkp_4 clock gates, the largest gate in the library, each
driving the large input of its branch's first cell, and two core_clk tree nets
at 0.206 and 0.207 ns. Run 011 shows that the count moves between 2 and 8 pins
with the repairs after the tree.

Before and after
----------------

======================================  ======================  ======================
Figure (ss_100C_1v60 unless named)      007 (f8c9735)           012 (7b6fce2)
======================================  ======================  ======================
Verdict                                 SIGNOFF OPEN            SIGNOFF PASS
Setup / hold slack, sign-off (ns)       +0.119 / +0.133         +0.460 / +0.100
core_clk insertion / skew (ns)          3.272 / 0.321           3.333 / 0.363
ADC insertion, lane 0 / 1 (ns)          6.62 / 6.35             1.949 / 1.792
ADC capture skew, lane 0 / 1 (ns)       0.544 / 0.539           0.092 / 0.007
SRAM pin slew, worst (ns)               0.070                   0.039
DAC lane spread, ss / ff (ns)           0.159 / 0.055           0.202 / 0.086
IR drop vccd1 / vssd1                   0.75% (all met4 pins)   0.79% / 0.76% (met5 crossings)
Power (workload)                        94.2 mW                 97.7 mW
Logic cells (synthesis)                 27,353                  27,354
Placed cells (final)                    not recorded            36,280
Clock pins over 0.2 ns at ss            no limit                8 (0.232 ns)
======================================  ======================  ======================

Not checked
-----------

Metal density and fill are left to the chip. SRAM timing and power rest on the
macro's typical-only view and are estimates.
