==================================
015 Clean rebuild of the gate rule
==================================

``make signoff`` in a clean checkout of commit a799b66 with an empty HOME:
synthesis to the GDS, the whole sign-off, then the project's checks. The
layout is the one of run 014, rebuilt from nothing: every figure of the
project's checks came out equal to it.

Sign-off
--------

::

   PASS  electrical   19 of 19 items passed
   PASS  slack        45 of 45 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed, 1283 s
   PASS  rtl          7 of 7 items passed, 941 s
   FAIL  record       24 of 25 items passed
           fail excepted_endpoints: 5962, recorded as 5942 (within 0.02)
   SIGNOFF FAIL syrma_dpd (not signed off): 29 passed; failed: record

The one failure is the record check: runs/signoff.csv still held the figures
of run 012, and the new layout times 20 more endpoints behind an exception
(5,962 against 5,942), a change of 0.34% that the record check does not
accept. Its cause was not traced. The figures are renewed by a run with
``--record`` once the layout is final (run 017). The static drop was judged
against the 1.5% of the copied limits for the first time: 0.79% on vccd1.

The project's checks all passed, the clock slew check among them::

   7653 clock pins at ss_100C_1v60, worst slew 0.190 ns at clkbuf_leaf_83_core_clock_center/A (limit 0.200)
   7653 clock pins at tt_025C_1v80, worst slew 0.118 ns at clkbuf_leaf_69_core_clock_center/A (limit 0.200)
   7653 clock pins at ff_n40C_1v95, worst slew 0.088 ns at clkbuf_4_1__f__00515_/A (limit 0.200)
   core_clk insertion max 3.298 mean 3.105 ns (limit 3.5), skew over flops and SRAM clock pins 0.302 ns (limit 0.6)
   FLOORPLAN CHECK PASS
   SCAN SHIFT PASS

While this ran, the rule of run 014 was reviewed (review rows K1 to K7), and
its fixes are run 016.
