=============================
048 Neighbouring layouts
=============================

The release 1.8 flow (commit 487e25f) was run at placement densities of 0.44
and 0.46, in checkouts of their own (``FLOW_PLACEMENT_DENSITY``), next to the
release's own 0.45. Each layout was timed by ``signoff run --only slack`` and
analysed by ``make crosstalk`` on that run, with the decks of the release
candidate's analysis. The whole sign-off and the project's other checks were
not run on them.

.. list-table:: Neighbouring layouts of the release 1.8 flow
   :header-rows: 1
   :widths: 16 14 14 28 28

   * - Density
     - Setup at ss (ns)
     - Hold at ff (ns)
     - Crosstalk repair stage, setup checks under 0.25 ns on its own extraction
     - make crosstalk under the windows
   * - 0.44
     - +0.623
     - +0.104
     - 173 (worst -1.103 ns) before, 0 after four rounds
     - 4 hold checks at ss on dac0_clk to dac3_clk, -0.009 to -0.029 ns; no setup check
   * - 0.45 (release candidate)
     - +0.603
     - +0.121
     - 142 (worst -0.577 ns) before, 1 after four rounds, none negative
     - none; no glitch case
   * - 0.46
     - +0.605
     - +0.096
     - 100 (worst -0.301 ns) before, 0 after four rounds
     - none; no glitch case

The grounded setup of all three stays over the +0.5 ns that releases keep,
where release 1.7's flow had left one 0.44 layout at +0.038 ns before its ECO
margin (run 044). Under the windows the 0.44 layout keeps four output hold
checks of the forwarded DAC clocks at ss_100C_1v60 by up to 0.029 ns. The
repair stage analyses hold at ff_n40C_1v95 alone, so it does not see them, and
the lane's cells are fixed and marked do-not-touch, so its repairs could not
act on them either. The release layout passes those checks under the windows,
and the weakness stays listed in the README.

At 0.44 the 0.25 ns setup margin of the stage left no check under it after
four rounds; at 0.46 likewise. An earlier run of each density on commit
8b6211d, whose stage stopped after three rounds at a margin of 0.15 ns, had
kept two checks under the windows at 0.44 (u_grid/cell_j_q[0], -0.086 ns, and
step_ready, -0.004 ns) and none at 0.46.
