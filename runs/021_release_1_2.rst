=================
021 Release 1.2
=================

A clean checkout of commit 5a6a313 (release 1.2) with an empty HOME ran, in
turn, ``make signoff`` (24 minutes), ``make views`` and
``signoff run signoff/syrma_dpd.toml --release``. Its final DEF is byte for
byte that of run 020, and its layout picture and DAC skew table equal the
committed ones.

make signoff
------------

::

   PASS  slack        45 of 45 items passed
   PASS  power        6 of 6 items passed
   PASS  record       25 of 25 items passed
   SIGNOFF PASS syrma_dpd: 30 passed; not applicable: frozen, rebuilt, levels, faults
   figures: setup_slack_ns=0.26375 hold_slack_ns=0.094138 power_mw=79.524
   core_clk insertion max 3.135 mean 2.808 ns (limit 3.5), skew over flops and SRAM clock pins 0.436 ns (limit 0.6)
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
at the maximum and minimum extraction.

Release bars
------------

::

   PASS  mutants      2 of 2 items passed
   PASS  goals        6 of 6 items passed
   PASS  drc          3 of 3 items passed, 870 s
   PASS  record       25 of 25 items passed
   SIGNOFF PASS syrma_dpd: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release bars count the main testbench alone, which catches 29 of 30 drawn
mutants and 18 of 20 in control logic. The survivors are 19, 91 and 100, which
no port or register read shows (specification, section Changes that no port
shows). The goals include power_mw at most 85.0, met at 79.524.

Figures
-------

The figures are those of run 020 (runs/020_record_signoff.rst), whose table
holds them against release 1.1: power 79.52 mW against 97.90 mW and the bar of
85.0 mW, setup +0.264 ns at ss, hold +0.094 ns at ff, no clock pin over 0.2 ns
(worst 0.193 ns at ss), core_clk 3.135 ns with 0.436 ns of skew, IR drop 0.70%
and 0.67% against 1.5%.

The commit of release 1.1 (7d72c8e) still builds: a clean checkout of it ran
``make place`` to its placed database. It was not taken further in this run.
