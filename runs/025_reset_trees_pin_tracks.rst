=====================================================
025 Reset trees, SRAM pin tracks and the ECO's trees
=====================================================

The planned reset trees were first built on release 1.2's netlist, where the
core reset reached every unit at 5.66 to 5.94 ns at ss with +3.41 ns of
recovery. That layout passed the whole sign-off apart from the record check.
Brought onto the netlist of run 024, the trees and the flow met six faults, and
each was fixed where it arose. The layouts were built from the tree stage or
from placement with ``make finish`` and judged with sign-off's checks and
``make checks``.

Faults and fixes
----------------

1. Timing-driven placement put a buf_4 between the core reset synchronizer's
   last stage and its test mux, and the tree stopped with ``no test mux behind
   u_core_reset``. The mux is now found through buffers.
2. A leaf of 32 pins within 250 um of u_adapt read 0.505 ns as a buf_16,
   over the 0.5 ns aim. Such a leaf now hands its farther pins to a second leaf.
3. The four roots beside the mux, which now stands in the north band, read
   0.55 to 0.72 ns at ss into regions up to 1.45 mm away.
4. The flow's SRAM pin check found u_grid_bank1/u_macro/addr1[3] at 0.0666 ns
   in sign-off, because its net went 140 um round the macro's corner::

      fail slew/func/ss_100C_1v60: 1 pins over; worst u_grid_bank1/u_macro/addr1[3] 0.0666 ns (at most 0.04)

   The grid row stood one router grid step higher on the larger netlist, which
   left the side-face pins 0.19 um off the met3 tracks, at the edge of the
   0.38 um pin, and a passing data net had taken the one met2 track over the
   pin. Routing the pin's net again with the 30 nets around it gave the same
   detour. Each bank now moves down by less than a met3 pitch so that its
   side-face pins lie on tracks, and the ECO fails where an SRAM pin is left
   over 0.04 ns.
5. A DAC lane leaf that the tree builder shared with shot-bus flops up to
   150 um away is marked do-not-touch, and read 0.179 ns against the 0.17 ns
   aim of marked nets. The lane flops now get their own copy of the leaf's
   driver, placed among them, and only that net is marked.
6. The ECO did not settle its clock nets in five rounds: 57 to 64 clock pins
   were over 0.19 ns before it, and after five rounds one to seven stayed over
   0.2 ns (up to 0.336 ns). Three causes were found in its logs:

   * a single load in a chain of single loads was moved halfway to its driver,
     which left its own net 540 um long, and the next round moved the next;
   * trees built to 0.19 ns and cells sized down to 0.19 ns on the estimate
     left many extracted nets over it;
   * nets marked do-not-touch were sized down with the rest.

   A single load now moves only until its own net is as long as the one it
   leaves, cells are sized down only to 0.17 ns and not on marked nets, and
   every tree trial aims at 0.17 ns. The ECO then met the limit in three
   rounds.

The roots
---------

With the roots' nets left to electrical repair (fault 3), the layout passed the
whole sign-off apart from the record check, and this is the flow of release 1.3.
Repair turned each root net into a chain of up to seventeen small buffers and
took the root down to clkbuf_1::

   core_reset_root2/X (sky130_fd_sc_hd__clkbuf_1)        4.485
   load_slew6552/X ... load_slew10568/X (17 buffers)     8.863
   core_reset_region6/X (sky130_fd_sc_hd__buf_8)         9.262
   core_reset_adapt_leaf2/X (sky130_fd_sc_hd__buf_8)     9.708

A second version placed buf_16 repeaters no more than 500 um apart from each
root toward its regions and marked them, so that every net of the tree was
planned and read at most 0.47 ns at ss on the estimate. Eight layouts were
built with it, and none passed the ECO. The counts are clock pins over the
0.19 ns aim at ss before the ECO and after its last round:

======================================================  =======  ======  =============
Repeaters, with                                         Rounds   Before  After
======================================================  =======  ======  =============
the fixes above                                         5        57      9 (0.236 ns)
and clock repair to 0.17 ns before routing              5        25      12
the same                                                8        25      6 (0.243 ns)
and antenna diodes kept off the copies                  5 and 8  25      13 and 7
and a single load that cannot move drawing its driver   5 and 8  23      14 and 12
but clock repair to 0.19 ns before routing again        5 and 8  57      9 and 5
======================================================  =======  ======  =============

In the later ones the same leaf net was left each time: one flop 590 um
from its leaf after a split, with three antenna diodes that the rerouted net
collected. The clock tree stage and its ECO move by 0.2 ns and more with any
change of the placement, and a layout that the ECO settles is not found by
these rules alone. The repeaters stay out of the flow, and the reset
distribution stands in the README's open items with its figures.

Result
------

On the release 1.3 layout (run 026) the core reset reaches the units at 6.97 to
10.29 ns at ss, against 5.44 to 9.68 ns in release 1.2. Its worst recovery
check rose from +1.003 to +1.450 ns at ss, and removal has +1.788 ns at ss and
+0.590 ns at ff. The cfg reset's recovery is +9.378 ns at ss and its removal
+0.424 ns at ff. Figures from ``make reset-arrival`` on the sign-off's
extraction.

Not done: the roots' nets as planned wires, and a rule that keeps the ECO's
clock repair from oscillating on any placement.
