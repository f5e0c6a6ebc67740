============================================
016 Clock rule review fixes and data margins
============================================

Three layouts of the flow from the clock tree to the GDS, each with the
project's checks and sign-off's slack and electrical checks, in the scratch
checkout of run 014 with the fixes of review rows K1, K2 and K6 (commit
e2f654e holds the last of them).

First layout: the review fixes
------------------------------

A cell right below a clock gate is copied with a copy of the gate, a lone load
moves beside its driver, marked nets are left alone and held to 0.17 ns at the
tree stage. The clock checks passed (worst 0.190 ns at ss), and sign-off's
electrical check failed on one SRAM read data pin::

   fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_hist_bank1/u_macro/dout0[12] 28.6 fF (at most 27.56)

The flow's own extraction had the pin within its limit. Data nets are now
repaired with 10% of capacitance in hand (``data_cap_margin``).

Second layout: the capacitance margin
-------------------------------------

::

   fail slew/func/ss_100C_1v60: 7 pins over; worst _24346_/B1 1.02 ns (at most 1), _42681_/S 1.02 ns (at most 1)

The net is the output of an inverter of test_mode, which func mode holds at 0.
The flow's timer took it for a constant and read 0.007 ns, while sign-off
measures its slew. The ECO had also counted data slew against the limit itself,
so a net that routing had taken from under 0.8 ns to 0.95 ns was never
repaired again. The ECO now frees test_mode beside scan_en while it counts and
repairs, and counts data slew against the repair's aim, 20% under the limit.

Third layout: the ECO's data counts
-----------------------------------

::

   eco before: setup 0.000 ns, hold 0.000 ns, 216 slew or capacitance violations, 1 slow sram pin feeds, 2 slow clock pins
   eco round 1: setup 0.000 ns, hold 0.000 ns, 0 slew or capacitance violations, 0 slow sram pin feeds, 0 slow clock pins
   PASS  electrical   19 of 19 items passed
   PASS  slack        45 of 45 items passed
   figures: period_ns=12.5 setup_slack_ns=0.51624 hold_slack_ns=0.082633

The tree stage's check of the marked clock nets passed, and the clock checks
gave 0.189 ns at ss, 0.120 ns at tt and 0.085 ns at ff, all at a copy of the
register file's request gate, with core_clk at 3.305 ns and 0.338 ns of skew.

=======================================  ===================  ===================  ===================
Figure (ss_100C_1v60 unless named)       First layout         Second layout        Third layout
=======================================  ===================  ===================  ===================
Sign-off electrical                      1 capacitance miss   7 slew misses        pass
Setup / hold slack (ns)                  +0.567 / +0.139      +0.517 / +0.082      +0.516 / +0.083
Worst clock pin, ss (ns)                 0.190                0.189                0.189
core_clk insertion / skew (ns)           3.261 / 0.319        3.305 / 0.338        3.305 / 0.338
DAC spread, worst lane, ss (ns)          0.282                0.201                0.201
=======================================  ===================  ===================  ===================

Not checked here
----------------

The whole sign-off was not run on these scratch layouts; the clean run of the
final flow is run 017.
