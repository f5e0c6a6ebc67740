==========================================
011 Clock trees from the strong cells only
==========================================

Trials of the tree stage and, where named, the flow to the GDS with the
project's checks, each in a scratch checkout of commit 40dd66e on the
placement of run 010 (the committed RTL, with the LMS fix of commit 6d7b6ba).
The insertion at the tree stage is the builder's best of its four trials on
placement estimates; the final figures come from the project's clock tree and
clock slew checks on the routed layout.

Cause
-----

On the committed RTL core_clk came 3.840 ns late at ss against 3.5 ns (run
010), where run 009 had 3.248 ns on the netlist before the LMS fix. The two
netlists differ by five flops. The builder picked its cells from the whole
library: its tree held 151 clkbuf_4, 150 buf_12, 140 buf_4, 101 buf_6 and
53 buf_2 beside 67 clkinv_16 and 59 clkinv_8. Weak cells give more levels
and a slower edge at each, so the insertion moved by tenths of a nanosecond
with any change of the netlist. The whole tree was late, not one branch (mean
3.614 ns over the flops, against 3.087 below).

Fix
---

The builder takes clkbuf_16, clkbuf_8, clkinv_16 and clkinv_8 only
(``clock_tree_cells`` in flow/settings.tcl). Every one of its four trials then
came earlier than the best trial before.

=======================================================  ===================  ====================  =============================
Cells offered to the builder                             Tree stage (ns)      Final insertion /     Clock pins over 0.2 ns at ss
                                                                              skew (ns)             (worst, ns)
=======================================================  ===================  ====================  =============================
whole library (run 010)                                  3.609 to 3.995       3.840 / 0.542         24 (0.218)
clkbuf_16, clkbuf_8, clkinv_16, clkinv_8 (kept)          3.212 to 3.458       3.302 / 0.345         2 (0.219)
clkbuf_16, clkinv_16                                     3.192 to 3.469       not routed            not routed
clkbuf_16, clkbuf_8, clkinv_8                            3.369                3.464 / 0.333         worst 0.253
clkbuf_16, clkbuf_8                                      3.784                3.915 / 0.438         not read
whole library, clusters of 32 sinks up to 150 um         3.741 to 4.429       not routed            not routed
=======================================================  ===================  ====================  =============================

ADC lane insertion on the kept tree is 1.941 and 1.791 ns, with 0.082 and
0.005 ns of skew.

The last clock slew miss
------------------------

Two pins of one net stay over the clock-path limit at ss in both modes::

   clkbuf_0__00602_/A                   0.219  0.200
   u_mem/u_capture_gate/u_cell/GCLK     0.219  0.200

The net is the output of the memory access unit's capture gate, an
sdlclkp_4, the largest clock gate in the library, which drives a clkinv_16
with 38 fF of input. The flow's clock net sizing had taken that inverter up
to drive the gate's subtree of about 200 capture flops. Two further trials
were made on this tree and not kept:

* each clock gate moved beside the one tree cell that it drives (91 gates):
  the wire was already short, and the pins read 0.219 ns as before, with
  core_clk at 3.322 ns;
* the clock net sizing leaves alone a cell that an sdlclkp_4 drives: the gate
  then passes, but the inverter's own output reads 0.234 ns, with core_clk
  at 3.287 ns.

The branch needs the gate's load split while the tree is built, by more
copies of the gate, which the builder's gate splitting did not do for this
gate. This is the third attempt at the clock-path limit (runs 009 and 010 are
the first two), and the miss stays listed at 0.219 ns. Sign-off's own clocks
check passes, and at tt and ff the worst clock pin reads 0.131 and 0.096 ns.

Not checked here
----------------

Sign-off was not run on these scratch layouts; the whole sign-off of the kept
tree is run 012.
