====================================================
010 clock slew repeaters on the current RTL (failed)
====================================================

Flow from synthesis to the GDS (``make BUILD=build/flow-dev3 finish``) on the
committed RTL, whose syrma_adapt.sv differs from the RTL of run 009, then the
project's clock and reset checks (``make checks``) and sign-off's slack,
electrical and clocks groups on the final layout, with a copy of the
configuration that names the build folder. The flow is that of run 009 with one
fix at the DAC lanes. The clock slew repairs tried in this run did not work and
were taken out again, so the layout of the record is built without them.

DAC lane divider behind an inverter pair
----------------------------------------

On the new netlist, placement repairs the output of dac1's divider flop with a
pair of inv_2 (rebuffer3996 and rebuffer3997), which feeds the lane's clock
buffer and the scan input of dac0's divider. The tree stage stopped::

   FLOW FAIL: rebuffer3997 stands between a lane flop and its pin

The search from the lane's clock buffer back to its divider now passes
buffers and inverters alike, and fails on an odd number of inverters. The
clock buffer takes the flop's own net, and the pair stays on the scan side.
The DAC skew check passes (worst spread 0.165 ns, late-early 0.279 ns at
ss_100C_1v60).

Clock tree on the new netlist
-----------------------------

The tree builder's trials gave 3.609, 3.765, 3.728 and 3.995 ns of core_clk
insertion at the tree stage (slew 0.17 and 0.19 ns, without and with the split
gates), against 3.136 ns kept in run 009. On the final layout the clock tree
check reads::

   core_clk insertion max 3.840 mean 3.602 ns (limit 3.5), skew over flops and SRAM clock pins 0.542 ns (limit 0.6)
   MISS: core_clk insertion 3.840 ns is over 3.5 ns

This miss comes before any slew repair. The latest register of the tree stage
(u_mem/g_bank[4].word_q[6], 3.666 ns on the estimate) sits 11 cells below the
root, the last two a sdlclkp_1 and a clkbuf_8 (0.33 and 0.35 ns). A further
0.17 ns appears between that estimate and the extracted final layout, across the
clock net sizing after global routing (26 drivers) and in the ECO (8 drivers).
Other builder options, each a single trial at slew 0.17 ns on the same
placement, came later still: ``-distance_between_buffers`` 300 and 450 um
(3.913 and 3.860 ns), ``-sink_clustering_size 30`` (3.876 ns), ``-apply_ndr
none`` (3.643 ns) and ``-no_inverters`` (4.002 ns).

Clock slew
----------

The clock slew check finds 24 pins over 0.2 ns at ss_100C_1v60 in both modes
(run 009: 7), none at the typical and fast corners::

   clkbuf_7_6__f__00602_/A                0.218
   clkbuf_6_2_0__00602_/Y                 0.215
   clkbuf_3_4__f__00579_/A                0.211
   clkbuf_3_3__f__00523_/A                0.210
   clkbuf_10_103__f_core_clock_center/A   0.208

Most sit in the subtrees of clock gates (_00602_, _00579_, _00523_), the rest
on core_clk and cfg_clk nets. Each slow net is driven by the largest cell of its kind
(inv_16, clkinv_16 or buf_16) and spans 360 to 900 um to one to five loads. On
the placement estimate of the kept trial no clock pin is over 0.19 ns (worst
0.190 ns, 11 pins over 0.18 ns), while the flow's extraction in the ECO finds
59 over 0.19 ns. Three repairs were tried on this netlist:

A. The clock net sizing takes back a size that puts the driver's own clock
   input over 0.19 ns, and a net still over 0.19 ns gets a clkbuf_16 halfway
   between its driver and its slow loads, one for each group of loads that lie
   nearer to each other than to the driver. This ran after the tree and in the
   ECO, before the ECO's setup and hold repairs. The tree stage added no
   repeater, the ECO 30, and the insertion rose to 4.230 ns with 0.908 ns of
   skew. The slew check was not reached.
B. The sizing rule of A alone, with the clock nets first in the ECO. The
   insertion came to 3.754 ns and the skew to 0.426 ns, but 25 pins stayed over
   0.2 ns, worst 0.231 ns (func mode only).
C. Repeaters as in A, but only where the latest register behind the repeater
   stays 0.3 ns ahead of the latest register of its clock. On the layout of B
   none qualified. The latest register behind every group of slow loads read
   3.575 to 3.754 ns against 3.754 ns for the clock.

The slow nets lie on the latest branches, in part because their slow edges make
those branches late, so a repeater added after the tree costs insertion delay
wherever it mends a pin. The tree must be built with these nets split from the
start. The builder appears to take the clock-path limit as its aim on every
net: with a 0.17 ns clock-path limit set before a trial, the placement estimate
of the tree had no clock pin over 0.18 ns (worst 0.167 ns), but the insertion
came to 4.056 ns at both slew aims. Its own wire buffering
(``-distance_between_buffers``) was also later, as above. On this netlist a
tree that the estimate holds under 0.17 ns costs about 0.45 ns more insertion
delay, and that trial was not taken on to routing, so whether it meets the
limit on extracted wires is not known.

Results
-------

=========================================  =====================  =====================  =============  =====================
Figure (ss_100C_1v60 unless named)         009 (build/flow-dev2)  010 (build/flow-dev3)  A (not kept)   B (not kept)
=========================================  =====================  =====================  =============  =====================
RTL                                        before syrma_adapt.sv  committed              committed      committed
Setup / hold slack, sign-off (ns)          +0.563 / +0.103        +0.634 / +0.093        not run        not run
Electrical and clocks, sign-off            19 of 19, 28 of 28     19 of 19, 28 of 28     not run        not run
core_clk insertion / skew (ns)             3.248 / 0.433          3.840 / 0.542          4.230 / 0.908  3.754 / 0.426
Clock pins over 0.2 ns at ss, both modes   7                      24                     not run        25 (func only)
Worst clock pin slew at ss / tt / ff (ns)  0.227 / 0.136 / 0.099  0.218 / 0.134 / 0.098  not run        0.231 / 0.143 / 0.102
ECO pins over 0.19 ns, before/after        36 / 14                59 / 37                92 / 19        92 / 68
=========================================  =====================  =====================  =============  =====================

Failed or not checked
---------------------

The core_clk insertion delay (3.840 ns against 3.5 ns) and the clock-path slew
(24 pins, worst 0.218 ns) both miss on the committed RTL. cfg_clk's mean
insertion stays matched to core_clk's (3.494 against 3.442 ns). The reset
check passed on the committed RTL. Attempts A and B were checked with the
project's clock checks alone, and C only on the layout of B without a run of
its own. Sign-off's slack, electrical and clocks groups passed, and none of
them judges the 3.5 ns insertion target, which the project's clock tree check
holds. The figures rest on the typical-only SRAM view where they touch the
macros. DRC, LVS and antenna sign-off were not run on this layout.
