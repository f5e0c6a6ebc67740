=================
038 Release 1.5
=================

A clean checkout of the release commit b4de68e ran, one after the other,
``make signoff``, ``make views`` and ``signoff run signoff/syrma_dpd.toml
--release``, in 48 minutes::

   SIGNOFF PASS syrma_dpd: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       25 of 25 items passed, 0 s
   bench seeds 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21: 420 runs, 0 failed, 0 failed as listed in signoff/pending, 0 listed that pass

``make signoff`` exited 0. The record check compared all 25 figures with run
035's csv, and every project check passed: the pin plan, clock tree, DAC skew,
clock slew and four-state reset checks, the SRAM scale check, the floorplan
check (whose chain trace run 035 had stopped at a bufinv cell), the scan shift,
both equivalence steps, the reset tree check with its case, and the reset
arrival report. The final DEF is byte-identical to run 035's, so every layout
figure of runs 035 and 036 holds for the release, and the clock repair changes
of run 037 do not reach it.

``make views`` passed every view check and the chip trial::

   view_lef: pass
   view_liberty: pass (ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95)
   view_spef: pass (max, min)
   chip trial: pass
   chip_trial_timing: pass (ss_100C_1v60, ff_n40C_1v95)

The abstract has 527 pins with 738 shapes and no obstruction within spacing of
a pin. The models differ from the flat layout by at most 8 ps at ss_100C_1v60,
3 ps at tt_025C_1v80 and 3 ps at ff_n40C_1v95 on the port groups, and the
DAC lanes' common path credit that they lack is 0.254, 0.144 and 0.099 ns.
Four drivers have no parasitics, in the netlist and in the layout alike. The
chip trial gave the figures of run 036 on the same views, and the views'
source.txt names the final database at b4de68e.

The release bars ended SIGNOFF PASS as well. A clean clone of b4de68e passed
.ci/run with an empty HOME in 6 min 12 s. The same three steps had passed on
7ba759d, before the clock repair changes of run 037, with the same final DEF.

.. list-table:: Release 1.5 against release 1.4 (ss_100C_1v60 unless stated)
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.4 (runs 033, 034)
     - Release 1.5 (runs 035, 038)
   * - Setup, hold (ff)
     - +0.642, +0.076
     - +0.620, +0.100
   * - core_clk insertion, skew
     - 3.137, 0.391
     - 3.024, 0.414
   * - Widest DAC lane spread at ss and ff
     - 0.214, 0.075
     - 0.224, 0.078
   * - ADC insertion, lanes 0 and 1
     - 1.335, 1.774
     - 0.994, 1.267
   * - Worst clock pin, trunk
     - 0.184, 0.147
     - 0.189, 0.153
   * - Core recovery, removal (ff); cfg removal (ff)
     - +3.191, +0.570; +0.323
     - +3.299, +0.497; +0.368
   * - Power, IR drop vccd1 and vssd1
     - 80.38 mW, 0.70%, 0.67%
     - 79.22 mW, 0.70%, 0.67%
   * - Ports out of the pin plan
     - 351 of 525
     - 0
   * - Chip trial: top wire, router violations
     - 176,359 um, 1
     - 24,536 um, 0

Not run here: the neighbouring layouts, which run 037 judged, and DRC, LVS or
antenna checks of the chip trial's merged stream.
