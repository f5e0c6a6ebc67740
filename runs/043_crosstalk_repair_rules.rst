===============================
043 Crosstalk repair rules
===============================

Four layouts of the flow with the planned scan_en tree tried the repair rules
of the specification's section Crosstalk, Repair rules, against run 039's
failures. Each was built in full, checked with ``signoff run --only
slack,electrical,clocks`` and ``make check-clock-trees``, and analysed with
``make crosstalk`` on that folder.

Setup victims
-------------

Run 039's setup victims were long nets behind small drivers (net8362, 817 um
behind an inv_6; net4431, 1,180 um behind an inv_8; net6647, 272 um behind a
clkinv_2). Layout A buffers every net longer than 500 um in each repair and
takes the step link and AXI inputs' minimum delay 0.3 ns earlier for hold
repair at global route. Layout B adds a setup margin of 0.5 ns to the repairs
of the tree and global route stages. Layouts C and D add the buffer trees'
glitch rules of run 044, C with the spacing rule on every clock leaf that spans
more than 150 um and D without it.

.. list-table:: Run 039 against the trials (ss_100C_1v60 unless stated)
   :header-rows: 1
   :widths: 34 13 13 13 13 14

   * - Figure
     - Run 039
     - A
     - B
     - C
     - D
   * - Setup, hold (ff)
     - +0.666, +0.103
     - +0.569, +0.102
     - +0.111, +0.086
     - +0.432, +0.101
     - +0.200, +0.105
   * - core_clk insertion, skew
     - 3.008, 0.548
     - 3.329, 0.462
     - 3.251, 0.367
     - 3.328, 0.495
     - 3.184, 0.312
   * - Checks failing the bound, late and early
     - 43, 768
     - 446, 270
     - 701, 372
     - 460, 388
     - 290, 312
   * - Under the windows, setup and hold
     - 5, 47
     - 132, 0
     - 547, 3
     - 260, 3
     - 203, 0
   * - Leaves with the spacing rule, leaf coupling share
     - 116, 0.371
     - 221, 0.329
     - 222, 0.334
     - 237, 0.332
     - 114, 0.370

The hold margin on the input paths alone cleared every hold check behind the
inputs, as the broader margin of run 041 had. The wire limit did not close the
setup checks. On layout A, 72 of the 132 failures under the windows end at
u_mem's SRAM write data and mask registers and 13 at u_regs' read data, worst
-1.319 ns into u_regs/s_axi_rdata[9] (victim net7961, 61.1 fF coupled, +2.548
ns of data delay under the bound on a path of 23 stages from the ARVALID input
through the read mux). The paths are long in the RTL's structure, and every one
of their nets couples to neighbours that switch in the same window. The setup
margin of layout B left setup at +0.111 ns on the routed layout, far under the
+0.5 ns that the release keeps, and quadrupled the failures, so it is not kept.

Layouts C and D differ in the leaf rule alone. The rule took the checks whose
chief victim is a leaf from 87 to 6, but core_clk's insertion rose by 0.144 ns
and its skew by 0.183 ns, and the failures with data victims moved from 64 to
154 with the layout. Leaves keep the default rule. The three attempts at the
setup checks (the clock pair margin of run 041, the wire limit, the setup
margin) leave the delay failures listed in signoff/pending with run 045's
figures. Power and overflow were not measured apart on these trials; none had
overflow at global route.
