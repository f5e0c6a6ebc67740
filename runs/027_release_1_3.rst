=================
027 Release 1.3
=================

A clean checkout of the release commit b1d04b9, with an empty HOME, ran
``make signoff``, then ``make views``, then ``signoff run
signoff/syrma_dpd.toml --release`` with an output folder of its own.

``make signoff`` rebuilt synthesis to the GDS and exited 0. The whole sign-off
compared every recorded figure with runs/signoff.csv of run 026, and the
project's checks and both testbenches at seeds 2 to 21 passed::

   PASS  record       25 of 25 items passed
   SIGNOFF PASS syrma_dpd: 30 passed; not applicable: frozen, rebuilt, levels, faults
   figures: setup_slack_ns=0.6047 hold_slack_ns=0.11263 power_mw=79.999
   core_clk insertion max 3.386 mean 3.129 ns (limit 3.5), skew over flops and SRAM clock pins 0.496 ns (limit 0.6)
   bench seeds 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21: 420 runs, 0 failed

``make views`` built the GDS, the LEF abstract, Liberty models at ss, tt and
ff (each in a session of its own), both netlists, both SPEF files, the func and
shift SDC and the DAC skew table, and every view check passed (view_lef,
view_liberty and view_liberty_layout at each corner, view_spef and
view_spef_layout at maximum and minimum RC). The model sessions give the
tightest crossing holds at ff_n40C_1v95 as 0.171 ns from core_clk to cfg_clk
and 0.279 ns from cfg_clk to core_clk (integration notes, section Clocks).

The release bars::

   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        6 of 6 items passed
   SIGNOFF PASS syrma_dpd: 30 passed; not applicable: frozen, rebuilt, levels, faults

The final DEF of this run equals that of run 026, so the figures of run 026's
record are those of the release. The release 1.2 commit (5a6a313) was also
built again from a clean checkout with ``make finish``: it reached the GDS, and
its final DEF equals release 1.2's.

CI (``.ci/run``) passed on a clean clone of b1d04b9 with an empty HOME in
5 min 23 s, and again on the recording commit 3e02c06 in 6 min 7 s.
