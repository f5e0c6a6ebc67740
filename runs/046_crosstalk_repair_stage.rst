==============================
046 Crosstalk repair stage
==============================

The crosstalk repair stage (flow/crosstalk_repair.tcl) was first run on run
045's routed database (7_eco of the release 1.7 layout), in a build folder of
its own, before any other change of release 1.8. This version repaired setup
to a margin of 0.05 ns and had no slew repair. Its rounds, on the stage's own
extraction::

   before: 117 setup checks at ss_100C_1v60 under the windows (worst -1.324 ns), 0 hold checks at ff_n40C_1v95 (worst 0.000 ns)
   round 1: 8 setup checks at ss_100C_1v60 under the windows (worst -0.057 ns), 0 hold checks at ff_n40C_1v95 (worst 0.000 ns)
   round 2: 2 setup checks at ss_100C_1v60 under the windows (worst -0.011 ns), 0 hold checks at ff_n40C_1v95 (worst 0.000 ns)
   round 3: 0 setup checks at ss_100C_1v60 under the windows (worst 0.000 ns), 0 hold checks at ff_n40C_1v95 (worst 0.000 ns)
   rounds 3
   nets rerouted 188
   nets given the spacing rule 90
   router markers 0

On sign-off's extraction the same layout had 105 setup checks under the
windows, worst -1.642 ns, and two hold checks at -0.020 ns (run 045). The
stage's extraction finds a few more setup checks with a smaller worst, and
neither hold check.

Round 1's setup repair sized 33 cells up and its hold repair put in 12 delay
cells, which took the count from 117 to 8. In round 2 the repair found no
setup miss of its own on the windows' parasitics, though the analysis still
found eight, and the 90 victims that it left unchanged took double spacing;
rounds 2 and 3 took the rest. The whole stage ran 5.5 minutes. It left six
slew or capacitance violations against the repairs' aim (20% under the SDC's
limit, not the limit itself), which no step of the stage repaired.

Two changes followed. The stage now repairs slew and capacitance on the
windows' parasitics in every round, and it repairs setup to a margin of 0.3 ns,
since its own timing found no miss where the analysis found eight down to
-0.057 ns. The cause of that difference was not traced. This run did not go on
to a sign-off, so its figures are the stage's own and are not a result of the
crosstalk check.
