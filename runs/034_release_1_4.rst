===================
034 Release 1.4
===================

Release 1.4 is commit 24247ed, which records run 033. A clean checkout of it
ran three steps:

* ``make signoff`` exited 0. The whole sign-off ended SIGNOFF PASS with
  30 checks passed, and the record check passed all 25 of its items against
  run 033's runs/signoff.csv. Every project check passed, as did 420 seeded runs
  of both testbenches.
* ``make views`` built the hand-off views and passed every view check.
* ``signoff run signoff/syrma_dpd.toml --release`` ended SIGNOFF PASS.

The final DEF is byte-identical to run 033's, so every figure of run 033
stands for the release. ``.ci/run`` passed on a clean clone of the release
commit with an empty HOME in 5 min 29 s.

Views
-----

``make views`` built the GDS, the LEF abstract, Liberty models at ss, tt and
ff (each in a session of its own), the netlists with and without physical
cells, SPEF at maximum and minimum RC, the SDC of both modes and the DAC skew
table, from the final database at commit 24247ed. Every view check passed::

   view_lef: pass
   view_liberty_layout: pass, view_liberty: pass (at each of the three corners)
   view_spef_layout: pass, view_spef: pass (maximum and minimum RC)

The model against the flat layout, per port group:

================  ============  ============  ============
Figure (ns)       ss_100C_1v60  tt_025C_1v80  ff_n40C_1v95
================  ============  ============  ============
DAC lane credit   0.268         0.152         0.104
Largest diff.     0.008         0.003         0.003
Resets, tests     +2.65         +1.50         +1.03
================  ============  ============  ============

The DAC lane credit is the shared clock path that the flat layout credits and
the model cannot, the largest difference is taken over the other port groups
against the flat slack without that credit, and the last row is how much more
setup slack the model gives the resets and test controls than the flat layout.
Both SPEF views leave seven drivers without parasitics, those that nothing is
wired to, the same in the netlist and the layout.

The release 1.3 commit (b1d04b9) was built again from a clean checkout with
``make finish``, and its final DEF equals release 1.3's.
