=================
018 Release 1.1
=================

A clean checkout of commit 7d72c8e (release 1.1) with an empty HOME ran, in
turn, ``make signoff`` (23 minutes), ``make views`` and
``signoff run signoff/syrma_dpd.toml --release``. The layout equals that of
run 017 in every figure that the record and the project's checks hold.

make signoff
------------

::

   PASS  slack        45 of 45 items passed
   PASS  electrical   19 of 19 items passed
   PASS  drc          3 of 3 items passed, 1016 s
   PASS  record       25 of 25 items passed
   SIGNOFF PASS syrma_dpd: 30 passed; not applicable: frozen, rebuilt, levels, faults
   clock_trees: pass
   dac_skew: pass
   clock_slew: pass (six sessions: ss, tt and ff in func and shift)
   RESET X PASS
   FLOORPLAN CHECK PASS
   SCAN SHIFT PASS
   Verdict: EQUIVALENT (exit 0)   (placed netlist, make equiv)
   Verdict: EQUIVALENT (exit 0)   (synthesized netlist, make equiv-synth)
   bench seeds 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21: 420 runs, 0 failed
   make signoff exit 0

make views
----------

Every view check passed: view_lef, view_liberty and view_liberty_layout at
ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, view_spef and view_spef_layout
at the maximum and minimum extraction. The DAC skew table in signoff/reports
and the layout picture in doc/images come from this run.

Release bars
------------

::

   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed, 1019 s
   PASS  record       25 of 25 items passed
   SIGNOFF PASS syrma_dpd: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release bars count the main testbench alone, which catches 29 of 30 drawn
mutants and 19 of 20 in control logic. The survivors are 19 and 99, which no
port or register read shows (specification, section Changes that no port
shows).

Figures
-------

The figures are those of run 017 (runs/017_record_signoff.rst): setup
+0.516 ns at ss, hold +0.083 ns at ff, no clock pin over 0.2 ns (worst
0.189 ns at ss), core_clk 3.305 ns with 0.338 ns of skew, IR drop 0.79% and
0.76% against 1.5%, and the main testbench alone catching 29 of 30 and 19 of
20 mutants.

Equivalence
-----------

Sign-off's rtl check proves 16,427 of its 16,981 compare points between the
final netlist and the RTL::

   note: not a full proof: 554 of 16981 compare points rest on 20000 random cycles (u_adapt.lms_product_q[0][10], u_adapt.lms_product_q[0][11], u_adapt.lms_product_q[0][12] and 551 more)

The 554 are next states of the multiplier product registers of u_poly,
u_grid, u_subfield, u_fir and u_adapt. The project's own steps prove the
synthesized and the placed netlists equal to the RTL at every output and SRAM
input pin, without pairing registers, and sign-off's equiv check proves every
register of the final netlist equal to the synthesized netlist's. The outputs
and SRAM pins of the final netlist are therefore proved against the RTL
through the synthesized netlist, while the 554 register next states are proved
by no step. The same job on the final netlist directly gave no answer within
its 900 s budget, because the clock tree's copies of the clock gates have no
partner in the RTL (a trial at commit 3944bbf, not a step of the project).

Not checked
-----------

Metal density and fill are left to the chip. SRAM timing and power rest on
the macro's typical-only view and are estimates. The abstract and timing
models were not read by a chip-level tool.
