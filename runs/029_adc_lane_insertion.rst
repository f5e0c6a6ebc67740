=========================
029 ADC lane insertion
=========================

adc0_clk's insertion at ss rose from 1.074 ns in run 022 to 2.368 ns in run 026,
and adc1_clk's from 1.035 to 1.770 ns. Both stayed under the 4.0 ns target, but
the rise had never been traced.

Cause
-----

The placed layouts of the commits between run 022 (4fdcb39) and run 026
(3c3ff6b) were built and compared. The lanes' 133 registers other than the
capture flops stood at y 25 to 197 um at 4fdcb39 and at y 860 to 1,033 um from
e603475 on, the commit that synthesizes core_clk and cfg_clk paths with 0.8 ns
of setup uncertainty. Only the synthesis script changed there, so the new
netlist moved them. They were already north after the scan stitch's first
placement, and with timing-driven placement turned off as well. The pull
comes from the error FIFO's read side, which feeds u_adapt in the middle band.
The capture flops stay at the pins, where placement puts them, so the tree
builder balanced the two groups, and adc0_clk reached its capture flops
through ten cells and about 3.2 mm of wire::

   adc0_clk -> clkinv_8 x6 -> clkinv_16 x2 -> clkbuf_16 -> clkbuf_8 (leaf)
   route from the pin (1519, 11) up to (1773, 925) and back to (1436, 35) um

Release 1.2's path was three cells and about 600 um. Stage by stage on the
release 1.3 build, adc0_clk's latest capture pin read 2.107 ns at the tree
(estimate), 2.218 ns after global routing, where the clock net repair split
the 1,021 um return net, 2.310 ns routed and 2.368 ns after the ECO's copies.
Hold repair also put 20 cells in front of the data lines (8 at the tree, 12 in
the ECO), which release 1.2 did not have, and which took 1.47 ns of adc0's
setup slack at ss.

The rise serves no rule: the specification places the lanes and the FIFOs'
write side in the south band and gives the lane a small local tree.

Fix
---

During the scan stitch's first placement and the timing-driven global
placement, every register and clock gate that an ADC lane's clock reaches (282
cells) is held in a box over the ADC pins, 200 um high and reaching 100 um
beyond the outermost pin. The box is removed before legalization, since the
legalizer keeps every other cell out of a region of any type.

Figures
-------

Insertion and skew at ss from ``make check-clock-trees``; capture slacks over
the eight capture D pins of each lane from the flow's final extraction, with
func.sdc and propagated clocks. Run 021 is a clean build of 5a6a313 (its
figures equal run 020's); "fix" is the release 1.3 netlist with the box alone.

======  =====  ===============  ========  =========  =======  =========  =======
Layout  Lane   Insertion, ss    Skew, ss  Setup ss   Hold ss  Setup ff   Hold ff
               (max / mean)
======  =====  ===============  ========  =========  =======  =========  =======
021     adc0   1.065 / 1.042    0.046     +5.585     +2.881   +8.833     +0.325
021     adc1   1.007 / 0.996    0.023     +5.581     +2.935   +8.835     +0.333
026     adc0   2.368 / 2.342    0.083     +4.112     +3.879   +8.362     +0.567
026     adc1   1.770 / 1.756    0.021     +4.966     +3.402   +8.627     +0.444
fix     adc0   1.020 / 0.996    0.047     +5.568     +2.897   +8.835     +0.323
fix     adc1   1.116 / 1.102    0.026     +5.666     +2.799   +8.874     +0.281
======  =====  ===============  ========  =========  =======  =========  =======

Run 026's better hold at ff came only from the delay cells in front of the
lines; none stands there on the fixed layout.

On the release 1.4 layout (run 033), with the planned reset trees and the clock
rules of run 028 as well, every register of both lanes stands in the box, and
adc1_clk's capture flops come later only because the tree builder balances
them against the gated branches of the error FIFO (run 032).

======  ========================  ========================  =========  =======  =========  =======
Lane    Insertion, ss (max/mean)  Insertion, ff (max/mean)  Setup ss   Hold ss  Setup ff   Hold ff
======  ========================  ========================  =========  =======  =========  =======
adc0    1.335 / 1.251             0.502 / 0.472             +5.431     +3.078   +8.800     +0.334
adc1    1.774 / 1.676             0.660 / 0.625             +5.105     +3.253   +8.679     +0.383
======  ========================  ========================  =========  =======  =========  =======

Skew at ss is 0.043 and 0.028 ns. Release 1.3's insertion at ff was 0.895 and
0.655 ns at most. Insertion at ff comes from the flow's final stage report,
the slacks from the flow's final extraction as above, and the ss insertion and
skew from ``make check-clock-trees``.

Not run: run 022's own layout, since a clean build of 4fdcb39 stops at the tree
stage on a marked net over its aim, so the bisection used placed layouts and
the tree stage's logs. The placements of 21bc43e, 05e5ac8 and 1f35865 were not
built separately.
