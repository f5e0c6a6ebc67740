=============================================
037 Neighbouring layouts with the pin plan
=============================================

Run 032's robustness test was repeated with the pin plan: the flow of 7ba759d
was run in checkouts of its own at placement densities 0.44 and 0.46, around
the flow's own 0.45, and each layout was judged by sign-off's slack, clocks and
electrical checks and the project's clock tree, clock slew and reset checks.

At 0.46 every check passed. At 0.44 the ECO stopped after five rounds with two
clock pins over the limit::

   clock pins over 0.2 ns at ss_100C_1v60 2
     u_adapt/u_high_shift_gate/u_cell_copy5/GCLK                  0.220
     clkbuf_0__00552__copy5/A                                     0.220
   clock nets: 0 drivers resized, 0 copied, 0 nets left to cells marked do-not-touch

The gate copy is already sdlclkp_4, the largest, and its single load is the
root of its branch, whose own net is longer than the gate's. The clock repair
moves such a load toward its driver only while its own net stays the shorter,
and a gate had no other remedy, so every round left the net as it was. A first
fix gave the gate a clkbuf_16 repeater, as a buffer in that position gets. The
ECO then passed, but the repeater put 0.25 ns on the branch and core_clk's skew
came to 0.767 ns against the 0.6 ns target::

   core_clk insertion max 3.295 mean 2.804 ns (limit 3.5), skew over flops and SRAM clock pins 0.767 ns (limit 0.6)
   MISS: core_clk skew 0.767 ns is over 0.6 ns

The gate now moves halfway to its single load instead (67cf443), because the
tree cell ahead of it drives the longer input wire far better than the gate
drives its output. The move is made in the clock repair of the tree, global
route and ECO stages, and the flow's own layout does not reach it: its final
DEF stayed byte-identical to run 035's with each of the two fixes.

.. list-table:: Layouts at three densities with the pin plan (flow of 67cf443)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure (ss_100C_1v60 unless stated)
     - 0.44
     - 0.45 (run 035)
     - 0.46
   * - ECO rounds, clock pins over 0.19 ns before it
     - 2, 0
     - 2, 4
     - 4, 0
   * - Setup, hold (ff)
     - +0.609, +0.086
     - +0.620, +0.100
     - +0.709, +0.070
   * - core_clk insertion, skew
     - 3.175, 0.525
     - 3.024, 0.414
     - 3.238, 0.362
   * - adc0_clk, adc1_clk insertion
     - 1.181, 1.000
     - 0.994, 1.267
     - 1.175, 1.205
   * - Worst clock pin at ss, tt, ff
     - 0.185, 0.112, 0.082
     - 0.189, 0.116, 0.081
     - 0.184, 0.114, 0.080
   * - Core reset recovery, removal (ff)
     - +3.104, +0.433
     - +3.299, +0.497
     - +3.283, +0.513
   * - cfg reset removal (ff)
     - +0.381
     - +0.368
     - +0.389

Sign-off's slack, clocks and electrical checks and the project's clock tree,
clock slew and reset checks pass on all three. The neighbours were not run
through the whole sign-off, the DAC skew check or the views.
