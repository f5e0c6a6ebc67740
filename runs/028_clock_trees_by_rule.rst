==================================
028 Clock trees that close by rule
==================================

Release 1.3's ECO met the 0.2 ns clock-path limit in three rounds on the
flow's own layout, and on none of eight nearby layouts built in run 025. This
run finds why the clock nets move with the placement, on the release 1.3
layout (clean build of b1d04b9, identical to run 026's), and fixes the causes
in placement and the tree and global route stages. Each step below was built
from synthesis on the release netlist with ``make finish`` and judged on the
routed layout before the ECO, extracted with the flow's maximum rules.

Cause
-----

On the release layout the tree stage left no clock pin over 0.19 ns on its
placement estimate, global routing left 18, and the routed layout had 61 pins
on 17 nets over 0.19 ns (9 nets over 0.2 ns, worst 0.248 ns) before the ECO.
The ECO then resized 14 drivers and copied 13 over three rounds. Three causes
were found in the nets' figures.

1. Coupling on the clock nets. Only the five upper levels of core_clk (41
   nets) carried the tree's non-default rule. The others were routed at
   minimum spacing beside signal wires, and their coupling, 56% of the
   capacitance of the longest net, depends on whatever the router lays next to
   them. The ratio of the routed slew to the global routes' estimate:

   =========================  =====  ============  =====
   Nets                       Count  Mean ratio    Worst
   =========================  =====  ============  =====
   with the rule, any length  38     1.00 to 1.02  1.10
   without, under 200 um      920    1.00          1.29
   without, 200 to 400 um     180    1.01          1.30
   without, over 400 um       37     1.08          1.23
   =========================  =====  ============  =====

   Against the placement estimate, which the tree stage and its size-down
   use, nets over 400 um read 1.15 times high on average and up to 1.76 times
   (clknet_7_0_0_adc0_clk: 0.108 ns estimated, 0.190 ns routed). Nets under
   200 um stayed within 1.05 times for nine in ten.

2. The ADC lanes' long wires. adc0_clk's tree climbed 900 um north to the
   lane's deserializer and FIFO write side and back down to the capture flops
   (run 029). Its single-load nets of 620 and 1,011 um were the worst clock
   nets of the layout, 0.190 and 0.248 ns, and the ECO's copies of them
   oscillated.

3. Nothing mended the clock nets on the final global routes. The stage
   repaired them before its second route, which laid other routes, and left 18
   pins over 0.19 ns for the ECO.

Flops far from their leaf were not a cause on this layout: the farthest load
of a clock net stood 1,011 um from its driver on the adc0_clk net above, and
99 in 100 nets had every load within 509 um. No antenna diode stood on a clock
net before the ECO.

Fixes
-----

=  ======================================================================  ==============================================
   Change (cumulative)                                                     Result on the release netlist
=  ======================================================================  ==============================================
a  a tree cell at least every 300 um (the tree builder's distance option)  insertion 3.59 to 3.80 ns at the tree, dropped
b  clock nets mended to 0.17 ns on the global routes                       25 pins over 0.19 ns routed, ECO failed
c  b, and the non-default rule on every clock net above the leaves         17 pins, ECO failed (adc0 net 0.241 ns)
d  c, and the ADC lanes' sinks held at their pins (run 029)                2 pins, ECO 3 rounds, insertion 3.514 ns
e  d, and a copy of each gate of over 64 registers per 48 of them          0 pins, ECO 2 rounds, insertion 3.224 ns
=  ======================================================================  ==============================================

Step d moved the tree: the history shift gates of u_adapt, with 162 and 169
registers, had five levels below them, and their registers set the insertion
at 3.514 ns. Step e gives each such gate copies among its registers, which took
both tree trials from 3.607 and 3.362 ns to 3.197 and 3.135 ns at the tree
stage.

Building the neighbouring layouts of run 032 on step e found three more
faults, each fixed in the flow:

* On the layout at density 0.44 a first cell beside the root drove one load
  600 um away, at 0.255 ns through all five ECO rounds. Its input is the
  root's net, on which no pin may be added, so no copy was allowed. Such a
  driver, and a single load that cannot move toward its driver, now get a
  clkbuf_16 repeater halfway to the loads.
* After the second global route 67 pins were over 0.17 ns on the layout at
  density 0.46, where sizing alone could not mend them. The stage now mends
  the clock nets on the final routes in up to three rounds, each routing again
  what it changed.
* With the planned reset trees (run 030) a cfg_clk delay cell chosen at
  0.17 ns read 0.1713 ns once later legalizations had moved its neighbours,
  and the tree stage stopped. Delay cells are now chosen at 0.16 ns.

Sign-off's electrical check on the first full layout found
u_grid_bank1/u_macro/dout0[30] at 27.75 fF against its 27.56 fF, on a net that
the ECO had held 10% under the limit on its own extraction::

   fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_grid_bank1/u_macro/dout0[30] 27.75 fF (at most 27.56)

Data nets now keep 20% of capacitance in hand.

Before and after
----------------

Figures at ss_100C_1v60 on the routed layout before the ECO, from the same
netlist. The after column is the flow of release 1.4 on its own layout, with
the reset plan and the decap fill.

===========================================  =============  =============
Figure                                       Release 1.3    Release 1.4
===========================================  =============  =============
Clock nets                                   1,159          1,256
Nets over 0.19 ns before the ECO (routed)    17             1
Nets over 0.2 ns before the ECO (routed)     9              0
Worst clock net before the ECO (ns)          0.248          0.194
Pins over 0.19 ns before the ECO (ECO's)     61             4
ECO rounds, clock drivers resized, copied    3, 14, 13      1, 1, 0
Nets over 400 um                             50             37
core_clk insertion, skew (routed)            3.386, 0.496   3.137, 0.391
adc0_clk, adc1_clk insertion                 2.368, 1.770   1.335, 1.774
===========================================  =============  =============

Not checked here: the whole sign-off, which runs 033 and 034 cover, and the
neighbouring layouts, which run 032 covers. The ratios
come from the flow's own extraction with the kit's maximum rules, not from
sign-off's.
