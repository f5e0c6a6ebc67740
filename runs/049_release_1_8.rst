=====================
049 Release 1.8
=====================

A clean clone of 487e25f, the release commit, ran ``make signoff``, ``make
views`` and ``signoff run signoff/syrma_dpd.toml --release``. Its layout is
the one that the release candidate's trial had built (t29 of run 047), figure
for figure: the flow repeats at its pinned thread counts.

Sign-off
--------

The whole sign-off passed every check with the record that had been renewed on
the release candidate::

   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS syrma_dpd: 30 passed; not applicable: frozen, rebuilt, levels, faults
   figures: ... synth_cells=27815 ... power_mw=79.549 period_ns=12.5 setup_slack_ns=0.60271 hold_slack_ns=0.12141 ... excepted_endpoints=5912

The rtl check proved the next states of 4,978 of 5,534 registers and left 556
multiplier and monomial registers to its random runs. Coverage reached 99.6%
of lines and 98.0% of branches, and the main testbench caught 29 of 30 and 19
of 20 mutants.

``make views`` passed every view check and the chip trial (525 of 525 pins
routed, no overflow, no router violation, 24,540 um of top wire), and the
release run that followed ended::

   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS syrma_dpd: 30 passed; not applicable: frozen, rebuilt, levels, faults

The three steps took 89 minutes. ``.ci/run`` with an empty HOME passed on a
clean clone of bb4d8da in 355 s.

Crosstalk repair
----------------

The stage's rounds on its own extraction::

   before: 142 setup checks at ss_100C_1v60 under 0.25 ns under the windows (worst -0.577 ns), 0 hold checks at ff_n40C_1v95 (worst 0.000 ns), 63 reset or scan_en nets over the glitch model's bound
   round 1: 29 setup checks ..., 6 reset or scan_en nets over the glitch model's bound
   round 2: 13 setup checks ..., 1 reset or scan_en nets over the glitch model's bound
   round 3: 5 setup checks ..., 1 reset or scan_en nets over the glitch model's bound
   round 4: 1 setup checks ..., 1 reset or scan_en nets over the glitch model's bound

None of the checks left under the margin had negative slack in the stage's
view, and the one net over the model's bound is a model figure, not a failure
of the analysis.

Project checks
--------------

Every project check in ``make signoff`` passed. The crosstalk analysis on
sign-off's parasitics::

   Under timing windows 0 of these 737 checks keep negative slack, and 0 have no row in the window table.
   clock    0 of 1173 nets fail, in 0 of 7014 cases of corner and quiet level.
   reset    0 of 299 nets fail, in 0 of 1794 cases of corner and quiet level.
   scan_en  0 of 1266 nets fail, in 0 of 7596 cases of corner and quiet level.
   crosstalk: pass

Both crosstalk cases failed as they must. The least glitch margins are 0.079
of the supply on reset nets, 0.181 on scan_en nets and 0.192 on clock nets.

.. list-table:: Release 1.8 against release 1.7
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - Run 045
     - Run 049
     - Target
   * - Setup at ss (ns)
     - +0.656
     - +0.603
     - +0.5
   * - Hold at ff (ns)
     - +0.098
     - +0.121
     - 0
   * - Checks under the switching windows
     - 107
     - 0
     - 0
   * - core_clk insertion, skew (ns)
     - 3.237, 0.390
     - 3.288, 0.309
     - 3.5, 0.6
   * - Widest DAC spread at ss, ff (ns)
     - 0.197, 0.078
     - 0.152, 0.052
     - 0.5
   * - ADC insertion, skew (ns)
     - 1.132 / 1.024, 0.003 / 0.043
     - 1.087 / 1.101, 0.029 / 0.076
     - 4.0, 0.5
   * - Clock pin slew at ss, trunk (ns)
     - 0.176, 0.144
     - 0.186, 0.159
     - 0.2, 0.18
   * - Core recovery at ss, removal at ff (ns)
     - +3.278, +0.526
     - +3.698, +0.442
     - +3.0, +0.3
   * - cfg_rst_n removal at ff (ns)
     - +0.435
     - +0.200
     - 0
   * - Power (mW), IR drop
     - 78.85, 0.49% / 0.50%
     - 79.55, 0.49% / 0.50%
     - 85, 1.5%
   * - Electromigration, worst, clock nets, data nets
     - 0.48, 0.76, 0.44
     - 0.48, 0.76, 0.57
     - 1
   * - MTBF (log10 years), farthest stages (um)
     - 33.7, 50.4
     - 33.5, 54.3
     - 7, 100
   * - Cells besides fill, decap and taps; placed utilization
     - 38,421; 46.87%
     - 38,751; 46.96%
     - 55,000; 46% +-1

cfg_rst_n's removal at s_axi_arready fell from +0.435 to +0.200 ns. The early
reset reaches that register through three gates beside the synchronizer, and
the slack follows the skew between the synchronizer's and the register's
cfg_clk leaves (1.188 against 1.297 ns at ff), which the register file's new
decode registers moved. It stays positive with the hold uncertainty, and the
target's removal is core_rst_n's.
