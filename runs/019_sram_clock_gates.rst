=====================================
019 SRAM clock gates and clock repair
=====================================

Release 1.1 drew 97.9 mW at the workload (run 018), 24.6 mW of it in the eight
macros' clock pins, which the macro's Liberty charges at every edge whatever the
port does (specification, section Power). Each clock pin got its own clock gate
in syrma_sram, and the layouts below were built from the working tree ahead of
commits 9403e99 and 6a639ff, with the whole flow and the sign-off checks named.

Gates by select alone
---------------------

With each gate enabled by its port's select alone, sign-off's power check read
77.4 mW (``signoff run --only power``). The review of the plan then showed that
the macro keeps the last row's word line on until a rising edge samples its
select high (review row P1). Each gate now also passes the edge after every
access, from a register of the select, and the SRAM model stops a run in which
one port reaches a row that the other holds open. Taken out again by
tests/cases/sram_gate_no_closing_edge.patch, the closing edge makes the model
stop the main testbench::

   tests/cases/sram_gate_no_closing_edge.patch: [1050000] %Error: ... u_hist_bank0.u_macro: port 1 access to row 0 while port 0 holds it open since 968750

The first whole sign-off of the closing-edge layout failed gatesim, power and
IR drop: the netlist runs start from random state, and a macro port whose
first edge had not come yet looked open since time 0 while the other port
wrote its row. The same state exists in silicon at power-up, so every gate now
passes its edges while the core reset is on, which closes it, and the model
watches a port from its first edge with the select high.

Clock nets
----------

The new sinks moved the trees, and four clock nets that the repairs could not
mend stopped the flow in turn:

* The tree stage failed on the root's net (0.175 ns against the 0.17 ns aim for
  marked nets), whose first cell stood 300 um from the root, and in a later
  build on a root that drove two branches (0.173 ns). The first cell now moves
  beside the root, and two branches get a copy of the root.
* The ECO ended with 8 clock pins over 0.2 ns (worst 0.244 ns) on a leaf that
  global routing had moved beside its driver, 200 um from its ten flops. A single
  load now moves halfway toward its driver.
* The ECO ended with clkbuf_0_adc1_clk/A at 0.229 ns, after the repair had taken
  that inverter, which the adc1_clk port's buf_4 drives, from clkinv_8 to
  clkinv_16. An inverter on a clock port is no longer taken to clkinv_16.
* The ECO ended with clkbuf_3_0_0_cfg_clk/A at 0.276 ns, then 0.203 ns, after
  copies of that inverter had piled four clkinv_16 inputs onto the net above
  it. A driver whose input is over the aim now waits for the net above, and the
  ECO runs up to five rounds. The last layout needed all five::

   eco round 4: setup 0.000 ns, hold 0.000 ns, 3 slew or capacitance violations, 0 slow sram pin feeds, 5 slow clock pins
   eco round 5: setup 0.000 ns, hold 0.000 ns, 0 slew or capacitance violations, 0 slow sram pin feeds, 2 slow clock pins
   clock pins over 0.2 ns at ss_100C_1v60 0

The two pins still over the 0.19 ns repair aim are under the 0.2 ns limit.

Result
------

The whole sign-off of the last layout passed every check but the record, whose
figures moved (power 79.524 mW against 97.896 mW recorded, setup +0.264 ns
against +0.516 ns). Every project check passed. Run 020 rebuilds this layout
from a clean checkout of 6a639ff and renews the record.
