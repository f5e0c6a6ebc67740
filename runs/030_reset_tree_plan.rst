===========================================
030 Reset trees planned from the last stage
===========================================

In release 1.3 the leaves and regions of the core and cfg reset trees were
planned, but the roots' nets from the test mux to the regions were left to
electrical repair. Repair strung each of them into a chain of up to seventeen
small buffers, and the early reset (the SRAM select flops and step_ready) was
repaired as data all the way. ``make reset-arrival`` on the release layout now
lists 116 repair cells on the core tree and 25 on the cfg tree, and the core
reset reached u_mem at 10.29 ns at ss with +1.450 ns of recovery at the DAC
dividers, whose check has half a cycle.

Fix
---

Placement now plans every cell from the synchronizer's last stage to the
asynchronous pins (specification, section Reset distribution). Buffers that
timing-driven placement put on the trees are removed, each root reaches its
regions through buf_16 repeaters no more than 500 um apart, the DAC lanes'
root hangs on the mux alone while the other roots hang on a stem, the early
resets get branches of their own, and logic that reads a reset stands behind
a tap. Every tree net is marked do-not-touch. ``make reset-arrival`` lists the
cells of each tree and fails on any name from repair, and ``make
reset-tree-case`` renames a planned root as repair would::

   tests/cases/reset_tree_repair_name.sed: u_core_reset tree: 1 of 155 cells come from repair: load_slew90000

Attempts
--------

Each attempt was built with ``make finish`` from placement, timed with
``signoff run --only slack`` and measured with ``make reset-arrival`` on that
run's extraction. Attempts 1 to 3 were built with release 1.3's clock trees,
whose ECO left two clock pins over 0.2 ns on attempts 2 and 3b (those were
measured with the ECO's clock check set aside). Attempt 4 is built with the
clock trees of run 028 and is the flow of release 1.4.

===================================  =========  =========  =========  =========  =========
Figure                               1          2          3          3b         4
===================================  =========  =========  =========  =========  =========
Core recovery at ss, func            +2.915     +2.966     +3.043     +2.985     +3.191
Core removal at ff, func             +0.520     +0.509     +0.515     +0.225     +0.570
cfg removal at ff, func              +0.358     +0.134     +0.047     +0.394     +0.323
Latest core release at ss (ns)       6.25-6.75  6.35-7.55  6.30-7.02  6.13-6.79  5.96-6.78
Cells on the core / cfg tree         160 / 28   153 / 24   155 / 25   155 / 25   170 / 16
ECO rounds                           4          5, failed  2          5, failed  1
===================================  =========  =========  =========  =========  =========

1. Repeaters along each root's way, the synchronizer where placement put it.
   The DAC path was stage3 0.81 ns (sdfxtp_2), mux 0.71 ns (repair had taken
   it down to mux2_4, driving seven roots and a tap), root and two repeaters
   1.0 ns, region and leaf 0.66 ns.
2. Attempt 1 with the last stage and its mux moved to the centre of their pins
   (1386, 625 um). The DAC branch lost a repeater, but the last stage's clock
   came 0.36 ns later in the middle of the die, and the cfg reset's removal at
   step_ready fell to +0.134 ns. Moving the stage gains nothing.
3. Attempt 1 with the DAC root alone on the mux, the other roots behind a
   stem, and both last stages as sdfxtp_4. The mux then drives three loads and
   the DAC path gains 0.13 ns, but the faster cfg last stage took step_ready's
   removal to +0.047 ns. Attempt 3b kept only the core reset's last stage as
   an sdfxtp_4, which moved the miss to the core reset's removal there.
4. Attempt 3 with a delay cell (dlygate4sd3_1) between step_ready's reset pin
   and the AND gate where the two early resets meet, so that the release
   comes later after the clock edge there, and with the test mux sized to
   mux2_8 again and marked once the port buffers stand. Repair in the tree
   stage had taken it down to mux2_2, 0.53 ns into the roots against about
   0.3 ns. The recovery check of step_ready has a whole cycle and keeps
   +7.9 ns at ss.

Result
------

Attempt 4 is the flow of release 1.4. On its layout (the flow's own of run
032, which the release rebuilt) the trees hold no repair cell::

   u_core_reset tree: pass
   u_cfg_reset tree: pass
   u_core_reset   recovery  worst slack   3.191 at u_dac3/u_divider/level_q$_DFF_NP0_/RESET_B
   u_core_reset   removal   worst slack   0.570 at u_adapt/g_reference[3].stage_q[0][11]$_DFF_PP0_/RESET_B    (ff)
   u_cfg_reset    removal   worst slack   0.323 at u_regs/request$_DFF_PP0_/RESET_B                          (ff)

Every target is met. The core recovery is limited by the last stage, the mux
and the two repeaters to the DAC lanes, and the cfg reset's removal at ff by
the short branch to u_regs beside its synchronizer. On the two neighbouring
layouts of run 032 the core recovery came to +3.238 and +3.081 ns and the
removals at ff to +0.367 and +0.322 ns or more. In shift mode both resets come
from their ports, whose hold paths are false, so no removal check is timed
there.

Before and after
----------------

==========================================  ====================  ====================
Figure (ss_100C_1v60, func mode)            Run 026               Release 1.4 flow
==========================================  ====================  ====================
Core recovery at the DAC dividers           +1.450                +3.191
Core removal at ff                          +0.590                +0.570
cfg removal at ff                           +0.424                +0.323
Latest core release (u_mem)                 10.29                 6.63
Latest core release (DAC lanes)             7.74 to 7.80          5.96 to 5.97
cfg release at u_regs                       9.32                  5.89
Repair cells on the core / cfg trees        116 / 25              0 / 0
Setup, worst (slack group)                  +0.605                +0.642
Hold at ff (slack group)                    +0.113                +0.076
==========================================  ====================  ====================

Not checked here: the whole sign-off, which runs 033 and 034 cover. The u_regs
register reset (722 pins, driven by u_regs/registers_reset_q and not by a
synchronizer) is outside the planned trees and still repaired as data.
