===========================================
005 core_clk insertion delay under 3.5 ns
===========================================

Flow from the floorplan to the GDS (``make finish``) with the layout of 004,
a clock tree built as below and the scan stitch fix. This is the routed
database that the hand-off views are made from.

Cause
-----

In 004 the core_clk tree reached 3.807 ns at ss_100C_1v60 against the
specification's 3.5 ns, with 1,762 sinks within 0.1 ns of the latest one.
The tree builder balances every branch to its deepest one, and that was the
branch of the SRAM read capture gate (u_mem/u_capture_gate), which clocks
256 registers beside all eight banks, from x 661 to 1,805 um and y 223 to
1,468 um. Its own branch took 1.75 ns below the gate::

   worst sink u_mem/captured[250]$_DFF_P_/CLK late 3.9224
   u_mem/u_capture_gate/u_cell  sky130_fd_sc_hd__sdlclkp_4  1312.8  881.3
   ... five levels to (1725.9, 1452.5)

Trials on fixed placements showed that the result also moves by 0.2 to
0.4 ns with small changes of the placement or of the builder's slew aim, so
no single setting held the limit on every placement.

Fix
---

- The tree builder may copy clock gates, and aims at a register clock slew
  of 0.15 or 0.2 ns, in place of its default of about 0.18 ns from the
  libraries. The sharper edges took one to three levels out of the tree.
- A gate whose registers span more than 1,000 um (half perimeter) is split
  before the tree is built, one copy for each 600 um tile of the core that
  holds some of its registers, placed among them.
- The tree is built four times in trials (two slew aims, with and without
  the split), each is timed at ss on placement estimates, and the one with
  the least core_clk insertion is kept. Each trial takes about 10 seconds.
- Moving clock gates to the middle of their registers was tried and left
  out, because it made the tree later (3.32 against 2.90 ns mean).
  Building the tree from clkbuf cells alone was worse too (4.01 ns).
- The scan stitch no longer ends a chain on a flop whose output already
  reaches a port. In 004, chain 1 ended on the dac0 frame flop and the
  floorplan check failed.

::

   clock tree trial: slew 0.15, split gates 0, core_clk insertion 3.486 ns at ss_100C_1v60
   clock tree trial: slew 0.15, split gates 1, core_clk insertion 3.571 ns at ss_100C_1v60
   clock tree trial: slew 0.2, split gates 0, core_clk insertion 3.104 ns at ss_100C_1v60
   clock tree trial: slew 0.2, split gates 1, core_clk insertion 3.307 ns at ss_100C_1v60
   clock tree kept: slew 0.2, split gates 0, core_clk insertion 3.104 ns

Results
-------

The project's clock check on the routed layout, with extracted parasitics::

   core_clk insertion max 3.350 mean 3.093 ns (limit 3.5), skew over flops and SRAM clock pins 0.388 ns (limit 0.6)

=========================================  ===========  ===========
Figure (ss_100C_1v60 unless named)         004          005
=========================================  ===========  ===========
core_clk insertion max, tree stage (ns)    3.586        3.103
core_clk insertion max, global route (ns)  3.765        3.298
core_clk insertion max, routed (ns)        3.807        3.350
core_clk skew, routed (ns)                 0.326        0.388
Setup WNS / TNS (ns)                       0.000/0.000  0.000/0.000
Hold WNS / TNS at ff_n40C_1v95 (ns)        0.000/0.000  0.000/0.000
Global route overflow (edges)              0            0
Router markers / antenna violations        0 / 0        0 / 0
DAC lane spread, worst lane, ss / ff (ns)  not kept     0.191/0.077
ADC capture insertion late, ss (ns)        not kept     6.64/6.17
Design area (um2)                          not taken    1,949,727
=========================================  ===========  ===========

The run took 2 minutes 53 seconds from the floorplan to the GDS on four
threads (tree 74 seconds, detailed routing 23 seconds). Equivalence of the
placed netlist, the floorplan check and the scan shift simulation passed.

Not met or not checked
----------------------

The margin on insertion is 0.15 ns, and a different placement can still
move the tree by 0.2 ns. The trials only choose among the builder's results;
splitting the read capture gate by bank in the RTL would take the deepest
branch out of the tree for good.

The ADC lanes still miss the specification: capture insertion is 6.07 and
6.17 ns at ss against 4.0 ns (the miss that the architecture derives, made
larger by the capture buffer's delay cell that fast-corner setup needs), and
adc1's rising and falling capture registers lie 0.548 ns apart against
0.5 ns. The forwarded-clock check's table was complete, but the check failed
on a router message in the timer's output. Clock pin slew at
tt_025C_1v80 was estimated on the slow extraction at 179 ps on 22 pins
(SRAM clk1 pins and ADC capture registers), against the sign-off's 150 ps.
The sign-off command's slack and electrical groups were run on this layout.
Slack passed in both modes at every corner, electrical did not::

   PASS  slack        45 of 45 items passed, 85 s
   figures: period_ns=12.5 setup_slack_ns=0.072715 hold_slack_ns=0.079236
   fail slew/func/ss_100C_1v60: 160 pins over; worst u_grid_bank0/u_macro/wmask0[0] 0.1374 ns (at most 0.04) ...
        listed pins need set_max_transition on the design

The listed SRAM pins are held to the SDC's limit, and the SDC sets none, so
the constraints need set_max_transition on them. Against the flow's own
0.075 ns, 34 address and mask pins still miss at ss after extraction (worst
0.137 ns, behind inverter pairs that timing repair put in). An extra
repair_design after timing repair at global route left them as they were.
The other sign-off checks were not run.
