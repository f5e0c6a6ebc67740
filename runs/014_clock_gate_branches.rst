============================================
014 Clock gate branches and clock net repair
============================================

The flow from the clock tree to the GDS, with the project's checks and
sign-off's slack and electrical checks, in a scratch checkout of commit
3944bbf with the flow changes of commit a799b66, on the placement of run 013
(the release 1.0 build, whose stages up to placement are unchanged).

Cause
-----

Run 012 left 8 of 7,639 clock pins over the SDC's 0.2 ns clock-path limit at
ss_100C_1v60. Reading the routed layout of run 013 gate by gate showed two
causes, and the tree report one more:

* The tree builder sizes clock gates down to balance its branches. Of the 304
  gates after the tree stage, 41 were sdlclkp_1 and 89 sdlclkp_2, although the
  RTL instantiates sdlclkp_4 and synthesis kept it. The worst pin (0.232 ns)
  was the output of an sdlclkp_1 copy of the adaptation unit's shift gate
  driving a clkbuf_16.
* The memory access unit's capture gate, an sdlclkp_4, drove a clkinv_16,
  whose 38.3 fF input is more than the gate can drive within 0.19 ns at ss
  (0.219 ns).
* The two core_clk tree nets at 0.206 to 0.207 ns were driven by a cell at its
  largest size. The clock net sizing of runs 009 to 013 could only take a
  driver one size up, and the ECO ran it once.

Fix
---

The rule in the specification, section Clock trees, is applied in the flow
(``size_clock_gates`` and ``repair_clock_nets`` in flow/common.tcl):

* every gate is an sdlclkp_4, after every tree build and tree repair, and a
  clkinv_16 behind a gate is replaced by a clkinv_8 (the kit's ss tables give
  the gate 0.19 ns at about 33 fF);
* after the repairs that follow the tree, after global routing and in the ECO,
  a clock net over 0.19 ns at ss has its driver taken one size up, or, where
  that is not possible or would overload a gate, shares its loads with a copy
  of the driver placed beside it;
* the ECO repeats its round (repair, incremental route, extraction) up to three
  times while anything fails, holds cells marked do-not-touch in place, and
  fails if a clock pin is over 0.2 ns at ss on its extraction or a marked cell
  has moved.

The first form of the copy stood at the middle of its own loads. That moved
the long wire onto the input net, and the ECO stage failed after its three
rounds::

   clock pins over 0.2 ns at ss_100C_1v60 9
     clkbuf_3_2_0_core_clock_center/Y                             0.357
     clkbuf_4_5_0_core_clock_center_split1_split1/A               0.419
   FLOW FAIL: 9 clock pins over 0.2 ns at ss_100C_1v60 after the eco

With the copy beside its driver the ECO ended after two rounds::

   before: setup 0.000 ns, hold 0.000 ns, 29 slew or capacitance violations, 2 slow sram pin feeds, 7 slow clock pins
   after:  setup 0.000 ns, hold 0.000 ns, 0 slew or capacitance violations, 0 slow sram pin feeds, 0 slow clock pins
   clock pins over 0.2 ns at ss_100C_1v60 0
   cells marked do-not-touch moved or removed 0

The tree stage's trials gave the same insertions as in run 013 (3.216 ns kept,
against 3.212 ns), since the builder had already sized the gates of its own
trials.

Results
-------

::

   7653 clock pins at ss_100C_1v60, worst slew 0.190 ns at clkbuf_leaf_83_core_clock_center/A (limit 0.200)
   7653 clock pins at tt_025C_1v80, worst slew 0.118 ns at clkbuf_leaf_69_core_clock_center/A (limit 0.200)
   7653 clock pins at ff_n40C_1v95, worst slew 0.088 ns at clkbuf_4_1__f__00515_/A (limit 0.200)
   core_clk insertion max 3.298 mean 3.105 ns (limit 3.5), skew over flops and SRAM clock pins 0.302 ns (limit 0.6)
   PASS  electrical   19 of 19 items passed
   PASS  slack        45 of 45 items passed
   figures: period_ns=12.5 setup_slack_ns=0.56441 hold_slack_ns=0.10989

The shift mode gives the same worst pins as func at each corner. The latest
core_clk sink is now an SRAM read capture flop behind a copy of the memory
access unit's capture gate (3.298 ns, 0.202 ns inside the target).

=======================================  ======================  ======================
Figure (ss_100C_1v60 unless named)       012 (7b6fce2)           014
=======================================  ======================  ======================
Clock pins over 0.2 ns at ss             8 of 7,639 (0.232)      0 of 7,653 (0.190)
Worst clock pin at tt / ff (ns)          0.142 / 0.103           0.118 / 0.088
core_clk insertion / skew (ns)           3.333 / 0.363           3.298 / 0.302
ADC insertion, lane 0 / 1 (ns)           1.949 / 1.792           1.944 / 1.793
ADC capture skew, lane 0 / 1 (ns)        0.092 / 0.007           0.072 / 0.005
DAC spread, ss / ff (ns)                 0.202 / 0.086           0.287 / 0.113
DAC late against early, ss / ff (ns)     0.313 / 0.122           0.392 / 0.147
Setup / hold slack, sign-off (ns)        +0.460 / +0.100         +0.564 / +0.110
Clock gates at sdlclkp_1 / _2 / _4       41 / 89 / 174           0 / 0 / 307
=======================================  ======================  ======================

The DAC lanes' spread grew by about 0.09 ns at ss and stays inside the 0.5 ns
target at both corners. Its cause was not traced in this run.

Not checked here
----------------

The whole sign-off was not run on this scratch layout; it is run 015, from a
clean checkout.
