=========================
033 Record sign-off
=========================

A clean checkout of e447aa1 ran ``make signoff SIGNOFF_FLAGS=--record`` in
25 minutes, from synthesis to the GDS and every check. The whole sign-off
ended with every check passed, and runs/signoff.csv was recorded from it::

   PASS  drc          3 of 3 items passed, 1015 s
   PASS  lvs          10 of 10 items passed, 567 s
   PASS  power        6 of 6 items passed, 443 s
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS syrma_dpd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every project check that ``make signoff`` runs passed: the clock tree, DAC
skew, clock slew and four-state reset checks, the SRAM scale check, the
floorplan and scan shift checks, both equivalence steps, the reset tree check
and its bad case, the reset arrival report, and 420 seeded runs of both
testbenches. The final DEF equals that of the flow's own layout in run 032.

Figures
-------

======================================  ==========================  ===================
Figure (ss_100C_1v60 unless stated)     Run 026 (release 1.3)       Run 033
======================================  ==========================  ===================
Setup, worst                            +0.605                      +0.642
Hold, worst (ff)                        +0.113                      +0.076
core_clk insertion, skew                3.386, 0.496                3.137, 0.391
Worst clock pin at ss, tt, ff           0.190, 0.120, 0.090         0.184, 0.112, 0.081
Trunk, worst pin                        0.157                       0.147
Clock pins over 0.19 ns before the ECO  61                          4
ECO rounds                              3                           1
adc0_clk, adc1_clk insertion            2.368, 1.770                1.335, 1.774
DAC spread at ss and ff                 0.169, 0.066                0.214, 0.075
DAC late against early at ss and ff     0.284, 0.103                0.328, 0.111
Core reset recovery, removal (ff)       +1.450, +0.590              +3.191, +0.570
cfg reset removal (ff)                  +0.424                      +0.323
Repair cells on the reset trees         141                         0
Power at the workload (mW)              80.00                       80.38
Clock trees, gates (mW)                 8.80, 0.65                  9.45, 1.04
IR drop vccd1, vssd1                    0.70%, 0.67%                0.70%, 0.67%
SRAM pin slew, worst                    0.0388                      0.0379
Decap cells, share of the core          none                        161,744, 44.8%
Synthesized cells                       28,229                      28,229
Cells besides fill and taps             37,927                      36,949
Cell area (um2)                         420,505                     420,149
rtl points left to random cycles        553                         551
Mutants caught, coverage                29/30, 18/20; 99.6%, 97.9%  the same
======================================  ==========================  ===================

The copies of the large clock gates and the repeaters of run 028 add clock
cells, and the clock trees and gates draw 1.04 mW more. Hold fell to
+0.076 ns and the cfg reset's removal to +0.323 ns, both met.

Not run here: ``make views`` and the release bars, which run 034 runs on the
release commit.
