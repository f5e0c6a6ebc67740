===========================
032 Neighbouring layouts
===========================

The flow of release 1.4 was built on its own placement and on two
neighbouring ones, to show that its clock trees close by rule and not on one
placement. The neighbours differ from the flow's own by the kind of small
change that a later ECO brings: the global placement density moved one step,
from 0.45 to 0.44 and to 0.46. Each was built from the same netlist in a
checkout of its own with ``make finish FLOW_PLACEMENT_DENSITY=0.44`` (or 0.46)
and judged with ``signoff run signoff/syrma_dpd.toml --only
slack,clocks,electrical``, ``make check-clock-trees``, ``make
check-clock-slew`` and ``make reset-arrival``. The flow's own layout is the
release layout (run 033). The two neighbours are not release candidates.

The layouts met these faults on the way, each fixed in the flow before the
final builds below (run 028): a root's first cell that no repair could copy
(density 0.44), 67 pins over 0.17 ns after the second global route (density
0.46), a cfg_clk delay cell chosen at its aim, an SRAM read pin over its
capacitance in sign-off, and an SRAM mask pin at 0.0401 ns behind a feed at
0.148 ns. An attempt to sharpen every feed to 0.12 ns left 176 feeds over it
behind buf_8 buffers, and the ECO then buffered them again in each round; the
flow now sharpens only the feeds of pins over the limit, once, with a buf_16.

Results
-------

Clock pins over 0.19 ns are the ECO's count on its own extraction, before its
first round and after its last. Clock nets over 0.2 ns were read on the routed
layout before the ECO with the flow's maximum extraction rules. Timing is
sign-off's, insertion and skew the project's clock tree check, all at
ss_100C_1v60 unless stated.

==========================================  ===================  ===================  ===================
Figure                                      0.45 (own)           0.44                 0.46
==========================================  ===================  ===================  ===================
Tree trial kept (split spread gates)        yes                  no                   yes
Global route clock rounds                   2                    3                    1
Clock pins over 0.17 ns after global route  0                    2                    0
Clock nets over 0.2 ns before the ECO       0                    0                    0
Worst routed clock net before the ECO (ns)  0.194                0.197                0.181
Clock pins over 0.19 ns before the ECO      4                    8                    0
Clock pins over 0.19 ns after the ECO       0                    0                    0
ECO rounds (at most 5)                      1                    3                    2
ECO clock repairs (resized, copied)         1, 0                 1, 2                 0, 0
Worst setup slack                           +0.642               +0.674               +0.642
Worst hold slack (ff)                       +0.076               +0.123               +0.076
core_clk insertion, skew                    3.137, 0.391         3.216, 0.321         3.171, 0.362
adc0_clk, adc1_clk insertion                1.335, 1.774         1.302, 1.038         0.991, 1.015
Worst clock pin at ss, tt, ff               0.184, 0.112, 0.081  0.184, 0.109, 0.080  0.185, 0.108, 0.082
Core reset recovery (ss), removal (ff)      +3.191, +0.570       +3.238, +0.454       +3.081, +0.375
cfg reset removal (ff)                      +0.323               +0.367               +0.322
Sign-off slack, clocks, electrical          pass                 pass                 pass
Project clock slew check                    pass                 pass                 pass
Reset tree check                            pass                 pass                 pass
==========================================  ===================  ===================  ===================

The ECO's clock repair is now a guard. On each layout the routed trees met the
0.2 ns limit before it, and the pins that it mended were between 0.19 and
0.2 ns. adc1_clk's insertion on the flow's own layout, 1.774 ns, comes from
the tree builder balancing the lane's capture flops against the gated branches
of its error FIFO (gate at 1.13 ns, three levels below it), not from distance:
every register of the lane stands in the box over its pins.

Not run on the neighbours: the rest of sign-off, the views and the testbench
on their netlists.
