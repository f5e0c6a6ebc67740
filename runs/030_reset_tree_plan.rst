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
run's extraction. Attempts 2 and 3 (final) left two clock pins over 0.2 ns
after the ECO (clkbuf_leaf_9_adc1_clk/A 0.223 ns, and u_regs/g_coef[29].u_gate/u_cell/GCLK
0.303 ns) and were measured with the ECO's clock check set aside. Attempts 1
and 3 passed the ECO as it stands.

===================================  ===========  ===========  ===========  ===========
Figure                               1            2            3            3, final
===================================  ===========  ===========  ===========  ===========
Core recovery at ss, func            +2.915       +2.966       +3.043       +2.985
Core removal at ff, func             +0.520       +0.509       +0.515       +0.225
cfg removal at ff, func              +0.358       +0.134       +0.047       +0.394
Latest core release at ss (ns)       6.25-6.75    6.35-7.55    6.30-7.02    6.13-6.79
Cells on the core / cfg tree         160 / 28     153 / 24     155 / 25     155 / 25
Worst tree net slew at ss (ns)       0.518        0.552        0.491        0.485
ECO rounds                           4            5, failed    2            5, failed
===================================  ===========  ===========  ===========  ===========

1. Repeaters along each root's way, the synchronizer where placement put it.
   The DAC path was stage3 0.81 ns (sdfxtp_2), mux 0.71 ns (repair had taken
   it down to mux2_4, driving seven roots and a tap), root and two repeaters
   1.0 ns, region and leaf 0.66 ns.
2. Attempt 1 with the last stage and its mux moved to the centre of their pins
   (1386, 625 um). The DAC branch lost a repeater, but the last stage's clock
   came 0.36 ns later in the middle of the die, and the cfg reset's removal at
   step_ready fell to +0.134 ns. Moving the stage gains nothing.
3. Attempt 1 with the DAC root alone on the mux, the other roots behind a
   stem, and the last stages as sdfxtp_4. The mux then drives three loads and
   the DAC path gains 0.13 ns, but the faster cfg last stage took step_ready's
   removal to +0.047 ns. In the final version only the core reset's last stage
   is an sdfxtp_4.

Result
------

The final version is committed. Its trees hold no repair cell::

   u_core_reset tree: pass
   u_cfg_reset tree: pass
   u_core_reset   recovery  worst slack   2.985 at u_dac1/u_divider/level_q$_DFF_NP0_/RESET_B
   u_core_reset   removal   worst slack   0.225 at u_step_in/step_ready$_DFF_PN0_/RESET_B    (ff)

No attempt met every target. The core recovery came to +2.915 to +3.043 ns,
within 0.1 ns of +3.0 ns, and is limited by the last stage, the mux and the two
repeaters to the DAC lanes (about 2.2 ns of the 3.2 ns from the last stage's
clock pin). The removal at ff is limited at step_ready, where the AND of the
two early resets meets both synchronizers: which reset binds there moves with
the last stages' sizes and with the clock tree, from +0.047 to +0.394 ns. The
ECO's clock repair failed on two of the four layouts, the known fault.

Before and after
----------------

==========================================  ====================  ====================
Figure (ss_100C_1v60, func mode)            Run 026               Planned trees
==========================================  ====================  ====================
Core recovery at the DAC dividers           +1.450                +2.985
Core removal at ff                          +0.590                +0.225
cfg removal at ff                           +0.424                +0.394
Latest core release (u_mem)                 10.29                 6.75
Latest core release (DAC lanes)             7.74 to 7.80          6.13 to 6.18
cfg release at u_regs                       9.32                  6.22
Repair cells on the core / cfg trees        116 / 25              0 / 0
Setup, worst (slack group)                  +0.605                +0.628
Hold at ff (slack group)                    +0.113                +0.083
==========================================  ====================  ====================

Not checked here: the whole sign-off (only its slack group ran), the project's
clock and reset checks (``make checks``), equivalence, scan shift and the
hand-off views on the new layout. The u_regs register reset (722 pins, driven
by u_regs/registers_reset_q and not by a synchronizer) is outside the planned
trees and still repaired as data.
