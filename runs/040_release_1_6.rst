=================
040 Release 1.6
=================

A clean checkout of the release commit 453acc1 ran, one after the other,
``make signoff``, ``make views`` and ``signoff run signoff/syrma_dpd.toml
--release``::

   SIGNOFF PASS syrma_dpd: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       25 of 25 items passed, 0 s
   em: pass
   mtbf: pass
   crosstalk: FAIL 52 delay checks, 44 glitch cases on 12 nets, 0 other misses
   crosstalk: FAIL, listed in signoff/pending
   bench seeds 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21: 460 runs, 0 failed, 0 failed as listed in signoff/pending, 0 listed that pass

``make signoff`` exited 0. The record check compared all 25 figures with
runs/signoff.csv, and every project check passed: the pin plan, clock tree,
DAC skew, clock slew and four-state reset checks, the SRAM scale check, the
floorplan check, the scan shift, both equivalence steps, the reset tree check
with its case, the reset arrival report, the clock gate testbench on the final
netlist, and the electromigration and MTBF analyses with their cases. The
crosstalk analysis failed as signoff/pending lists it, with the same 52 checks
and 12 scan_en nets as run 039, and both of its cases failed as they must. The
final DEF is byte-identical to run 039's, and the reports that the analyses
wrote differ from run 039's only in the run that their first line names.

``make views`` passed every view check and the chip trial. The chip trial
reached all 525 pins with no overflow and no router violation on 24,536 um of
top wire, and landed a via on each of the 250 and 213 feed points. The models
differ from the flat layout by at most 6 ps at ss_100C_1v60 and 3 ps at the
other corners on the port groups, and the DAC lanes' common path credit that
they lack is 0.249, 0.142 and 0.098 ns.

The release bars ended SIGNOFF PASS as well. At a release only the main
testbench counts for the mutants, and there mutants 19, 91 and 100 survive
(29 of 30 and 18 of 20 caught), which the clock gate testbench catches in the
whole run. The three steps took 80 minutes. A clean clone of 453acc1 passed
.ci/run with an empty HOME in 6 min 16 s.

.. list-table:: Release 1.6 against release 1.5 (ss_100C_1v60 unless stated)
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.5 (runs 035, 038)
     - Release 1.6 (runs 039, 040)
   * - Setup, hold (ff)
     - +0.620, +0.100
     - +0.666, +0.103
   * - core_clk insertion, skew
     - 3.024, 0.414
     - 3.008, 0.548
   * - Widest DAC lane spread at ss and ff
     - 0.224, 0.078
     - 0.239, 0.087
   * - Power, IR drop vccd1 and vssd1
     - 79.22 mW, 0.70%, 0.67%
     - 79.28 mW, 0.49%, 0.50%
   * - Worst electromigration ratio
     - 1.06 (three vias over)
     - 0.76 (clock net); 0.48 on the grid
   * - Block synchronizer MTBF at ss
     - 10^33.7 years
     - 10^33.5 years
   * - Checks under switching windows, scan_en nets over threshold
     - 126, 12
     - 52, 12
   * - Control mutants caught, with the clock gate testbench
     - 18 of 20
     - 20 of 20

Not run here: the neighbouring layouts, DRC, LVS or antenna checks of the chip
trial's merged stream, and any fix of the crosstalk misses.
