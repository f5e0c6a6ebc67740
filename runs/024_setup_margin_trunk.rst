============================================
024 Setup margin at its cause, and the trunk
============================================

The record of run 020 named the core reset synchronizer's path to DAC lane 2's
falling-edge divider as the worst setup path. That path is the first one in
sign-off's setup report, but it is a recovery check at +1.003 ns. The worst
setup path of release 1.2 is u_grid/product_q[1][0] to u_grid/row_x_q[1][15]
at +0.264 ns (func, ss_100C_1v60), and it was also the worst in run 017 at
+0.516 ns. The record of run 020 now says so.

The fall from run 017
---------------------

The layout of run 017 (commit 5ae1c53) was rebuilt with ``make finish`` and
timed with ``signoff run --only slack``, which gave its recorded +0.516 ns. The
same path in both, from the sign-off reports:

=========================================  ===========  ===========
Part of the path (ns)                      Run 017      Run 020
=========================================  ===========  ===========
Launch clock at product_q[1][0]/CLK        3.300        2.997
Clock to Q and the sum, to row_x_q/D       10.820       11.039
Capture clock at row_x_q[1][15]/CLK        2.851        2.618
Common-path credit                         0.127        0.040
Setup time                                 0.442        0.459
Slack                                      +0.516       +0.264
=========================================  ===========  ===========

Release 1.2 changed the SRAM wrapper, so the whole netlist was synthesized
again. Synthesis built the 18-bit sum as a ripple chain of twelve fa_2 cells
of about 0.76 ns each in both runs, and its first stages came out 0.22 ns
slower the second time. The capture flop hangs behind u_grid's row_x gate,
whose branch came 0.23 ns earlier, while the launch flop's leaf came 0.30 ns
earlier. The launch and capture branches also parted at the trunk in run 020,
where the root's copy took one of them, so the common-path credit fell by
0.087 ns. Synthesis timed the path by ideal clocks and an estimate of the
wires, and built the slowest adder that met the period, so nothing was left for
the skew of up to 0.4 ns that the tree may put between two branches.

Fix
---

Synthesis now builds the core_clk and cfg_clk paths with 0.8 ns of setup
uncertainty in place of 0.4 ns, which leaves room for the tree's skew bound of
0.4 ns and its derate. The netlist grew from 27,537 to 28,237 cells (2.5%)
and its area by 0.14%.

Three layouts were judged, each with ``signoff run --only slack`` and
``make checks``:

1. Release 1.2's netlist with the clock trees of run 022. Setup +0.616 ns,
   limited by the DAC data ports, and +0.778 ns register to register. The
   grid sum came to +1.24 ns, because the new tree moved the skew on that path.
2. The new netlist with the same trees. Setup +0.661 ns (DAC ports) and
   +0.755 ns or more register to register, but core_clk's latest sink came to
   3.526 ns against the 3.5 ns target::

      core_clk insertion max 3.526 mean 3.304 ns (limit 3.5), skew over flops and SRAM clock pins 0.406 ns (limit 0.6)
      MISS: core_clk insertion 3.526 ns is over 3.5 ns

   The trunk's second inverter pair of run 022 adds 0.11 ns to every sink
   (port to root output 0.839 ns, against 0.729 ns in run 020), and this
   placement's tree was 0.27 ns deeper than that of run 022.
3. The new netlist with a one-leg trunk. The slowest trunk pin of release 1.2
   was the root's input because the root's copy also hung on the trunk. With
   the root alone on it, and the root's first cells moved beside it, the
   trunk reads 0.164 ns at most at ss, and the extra pair is not needed.

Two flow faults were met on the way. The clkinv_16 that the tree builder put
first below the root drove two branches 250 um apart, came to 0.28 ns on the
routed wires, and the ECO copied it three times onto the root's net, which no
repair may change::

   clock pins over 0.2 ns at ss_100C_1v60 5
     core_clock_root/X                                            0.276
     clkbuf_0_core_clock_center_split1_split1_split1/A            0.276

A single first cell now shares its branches with a copy beside the root at
the tree stage, and no repair copies a driver whose input net, or that net's
driver, is marked do-not-touch. The cfg_clk delay cells chose a clkdlybuf4s50_2
whose output read 0.178 ns once legalised, over the 0.17 ns aim of marked nets,
so each trial cell is now legalised before its edge is read.

Results
-------

Sign-off's slack, power and the project's checks on each layout. Layout 3
became the flow.

=====================================  ============  ============  ============  ============
Figure (ss unless named)               Run 020       Layout 1      Layout 2      Layout 3
=====================================  ============  ============  ============  ============
Setup, worst                           +0.264        +0.616        +0.661        +0.634
Setup, register to register            +0.264        +0.778        +0.755        +0.929
Setup, DAC data ports                  +0.626        +0.616        +0.661        +0.634
Hold at ff                             +0.094        +0.102        not read      +0.088
Recovery                               +1.003        not read      not read      +1.797
core_clk insertion, max                3.135         3.253         3.526         3.269
core_clk skew                          0.436         0.400         0.406         0.266
Worst trunk pin                        0.193         0.142         0.142         0.164
Worst clock pin                        0.193         0.189         0.189         0.189
Synthesized cells                      27,537        27,537        28,237        28,237
=====================================  ============  ============  ============  ============

Ten worst setup endpoints at ss, func, by class, on run 020's layout (the
sign-off's timing of release 1.2, before the SRAM scale of run 023, which
moves none of them):

====  ======================  ======  ========================================================
Rank  Class                   Slack   Endpoint (release 1.2)
====  ======================  ======  ========================================================
1     register to register    +0.264  u_grid/row_x_q[1][15] from u_grid/product_q[1][0]
2     register to register    +0.288  u_grid/residual_y_q[15] from u_grid/product_q[1][0]
3     register to register    +0.488  u_grid/row_x_q[1][14]
4     register to register    +0.505  u_grid/delta_y_q[1][13] from u_grid/cell_i_q[0]
5     register to register    +0.511  u_grid/delta_y_q[1][15]
6     register to register    +0.518  u_grid/residual_y_q[14]
7     register to register    +0.583  u_grid/row_x_q[1][13]
8     register to register    +0.593  u_grid/delta_y_q[1][16]
9     register to register    +0.610  u_grid/row_x_q[0][15] from u_grid/product_q[0][0]
10    DAC data port           +0.626  dac2_data[0] from u_dac2/dac_data[0]
====  ======================  ======  ========================================================

On layout 3 the ten worst are all DAC lane ports, from +0.634 ns (dac0_data[1])
to +0.703 ns (dac1_frame), and the worst register-to-register path is
u_grid/row_y_q[0][0] to u_grid/residual_y_q[15] at +0.929 ns. The DAC ports'
setup is set by the lane's flop, its clkbuf_4 and the port against the
forwarded clock, which synthesis does not change.

By class on layout 3: register to register +0.929, falling-edge captures
+1.246, SRAM reads +1.536, input ports +1.734, recovery +1.797, gate enables
+2.289 and SRAM inputs +8.095 ns.

Equivalence of the placed and synthesized netlists, the scan shift
simulation, the floorplan check and every bad-input case of the clock checks
passed on layout 3. The release 1.3 layout, with the core reset's distribution
as well, has its own record.
