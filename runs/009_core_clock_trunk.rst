=====================================================
009 core_clk trunk, clock slew margin, unloaded cells
=====================================================

Flow from the placement of run 008 to the GDS (``make BUILD=build/flow-dev2
finish``) at commit 723937c, on the netlist and placement of run 008, then the
project's clock and reset checks (``make checks``) and sign-off's slack,
electrical and clocks groups on the final layout, with a copy of the
configuration that names the build folder.

core_clk trunk
--------------

Cause. One clkbuf_16 at the north pin drove the whole 800 um met4 trunk to the
clkbuf_16 root at the core's centre. On the flow's extraction the trunk carries
0.132 pF of wire, and at ss the clkbuf_16 gives 0.235 ns into it, so the root's
input read 0.237 ns against 0.2 ns. The wire itself adds little. The placement
estimate of the same net gave 0.163 ns, so the tree stage never saw the miss.

Fix. A clkinv_8 at the pin, which loads the port with 20 fF, feeds a clkinv_16
beside it, which drives the trunk, and the root stays a clkbuf_16. The three
cells, the port net and both trunk nets are kept from repair. Each arrangement
was built on the placement of run 008. Slews and the root's output time are
taken on placement estimates (for run 008 on its final layout), and the
insertion is the tree builder's best trial at the tree stage.

=================================================  =====================  ================  =======================
Trunk (pin to root)                                Worst trunk slew (ns)  Root output (ns)  core_clk insertion (ns)
=================================================  =====================  ================  =======================
clkbuf_16, clkbuf_16 (run 008)                     0.163                  0.70              3.184
clkinv_16, clkinv_16                               0.203 (port)           0.644             3.464
clkbuf_16, clkinv_16 halfway, clkinv_16            0.171                  0.770             3.562
clkinv_8, clkinv_16, clkinv_16 halfway, clkinv_16  0.124                  0.741             3.548
clkinv_8, clkinv_16, clkbuf_16 (kept)              0.143                  0.736             3.136
=================================================  =====================  ================  =======================

A clkinv_16 alone at the pin is the fastest, but the input's driving cell in
the SDC then gives the port 0.203 ns, and the tree builder put a buffer in
front of it until the port net was kept from it. Below an inverter root the
builder used buffers only (193 buf_4 and 92 buf_6 among others) and padded
branches with buf_1, which cost 0.3 to 0.4 ns of insertion. Below a clkbuf_16
root it used clkinv_16 and clkinv_8 again (15 and 13), as in run 008. On the
extracted final layout the kept trunk reads::

   core_clock_driver/Y  slew 0.152
   core_clock_root/A    slew 0.155
   core_clock_root/X    slew 0.128  arrival 0.725 ns (0.805 ns in run 008)

Slew margin
-----------

Sign-off extracts the layout itself. On the run 008 layout its parasitics gave
the 478 clock pins that read above 0.17 ns on the flow's own a median of 0.996
times the flow's slew, and nine in ten of them at most 1.052 times. Fourteen
read over 10% more and three over 15% (clkbuf_8_22__f_core_clock_center5327/A,
0.187 ns in the flow, 0.218 ns in sign-off). The flow therefore aims 5% under
every slew limit: repair_design takes ``-slew_margin 5``, clock nets are sized
against 0.19 ns in up to four rounds, and the ECO now also runs where a clock
pin is over 0.19 ns. The tree builder's trials aim at 0.17 and 0.19 ns. It
built the same tree for 0.18, 0.19 and 0.2 ns.

The same flow without the margin on repair_design failed
sign-off's electrical check on three scan_en pins::

   fail slew/func/ss_100C_1v60: 3 pins over; worst u_adapt/u_high_shift_gate/u_cell/SCE 1.084 ns (at most 1)

With the margin it passed 19 of 19. The margin costs cells: the final layout
has 38,022 logic and clock cells against 36,393 in run 008. About 1,000 of them
come from setup repair at the tree stage, which remapped gates against the new
tree in both runs, and about 600 from the margin.

::

   eco before: setup 0.000 ns, hold 0.000 ns, 82 slew or capacitance violations, 0 slow sram pin feeds, 36 slow clock pins
   eco after:  setup 0.000 ns, hold 0.000 ns, 7 slew or capacitance violations, 0 slow sram pin feeds, 14 slow clock pins

Unloaded buffers and inverters
------------------------------

Buffers and inverters whose output reaches no cell input or port are found by
their Liberty function and removed with their output nets, and with any diode
on those nets, until none is left. This runs after the tree, after the repairs
at global route, after the second antenna repair and in the ECO. The run 008
layout held four: antload35, antload42 and antload71 (buf_1 with no output
net) and clkbuf_leaf_148_core_clock_center5327 (a leaf with no load).

::

   4_cts: unloaded buffers and inverters: 1 removed
   5_global_route: unloaded buffers and inverters: 4 removed
   5_global_route: unloaded buffers and inverters after antenna repair: 2 removed
   7_eco: unloaded buffers and inverters: 0 removed
   final layout: 0 unloaded buffers and inverters (run 008: 4)

Results
-------

=========================================  =====================  =====================
Figure (ss_100C_1v60 unless named)         008 (build/flow-dev)   009 (build/flow-dev2)
=========================================  =====================  =====================
Setup / hold slack, sign-off (ns)          +0.402 / +0.082        +0.563 / +0.103
Electrical and clocks, sign-off            19 of 19, not run      19 of 19, 28 of 28
core_clk insertion / skew (ns)             3.280 / 0.366          3.248 / 0.433
Clock pins over 0.2 ns at ss, both modes   2 (trunk)              7
Worst clock pin slew at ss / tt / ff (ns)  0.237 / 0.145 / 0.105  0.227 / 0.136 / 0.099
ADC insertion max, adc0 / adc1 (ns)        1.046 / 1.019          1.040 / 1.023
ADC capture skew, adc0 / adc1 (ns)         0.001 / 0.007          0.006 / 0.023
DAC lane spread / late-early, worst (ns)   0.172 / 0.283          0.204 / 0.320
DAC lane spread / late-early at ff (ns)    0.072 / 0.108          0.064 / 0.101
Unloaded buffers and inverters             4                      0
Logic and clock cells (final layout)       36,393                 38,022
Router markers / antenna violations        0 / 0                  0 / 0
=========================================  =====================  =====================

Failed or not checked
---------------------

The project's clock slew check still finds seven pins over 0.2 ns at ss in
both modes, worst 0.227 ns, at typical and fast corners none (0.136 and
0.099 ns). Their drivers are already the largest of their kind, so the sizing
cannot mend them::

   clkbuf_0__00530__copy1/A                 0.227  (driven by u_step_in/u_step_gate/u_cell_copy1, sdlclkp_4)
   clkbuf_4_0_0_cfg_clk/A                   0.210  (driven by clkbuf_3_0_0_cfg_clk, clkinv_16)
   clkbuf_6_6_0_core_clock_center/A         0.202  (driven by clkbuf_5_6_0_core_clock_center, clkinv_16)

The first is the copy of a split clock gate whose own tree starts far from it.
A buffer in front of such loads, or a gate copy placed at its tree's first
buffer, was not tried. The second round of clock net sizing mended two pins
and raised core_clk skew from 0.304 to 0.433 ns. The tree builder's result
still moves by 0.3 to 0.9 ns between trials and with small changes of the
trunk, and a trial rebuilt after other trials gave 3.749 ns where it had
given 3.548 ns, so the insertion margin of about 0.25 ns is not set by design.
The clock tree, DAC skew and reset checks passed. The reset check simulates
the RTL of the working tree, which differed from commit 723937c in
syrma_adapt.sv when it ran. The sign-off figures are on sign-off's own
extraction, the SRAM figures are estimates from its typical-only view, and DRC,
LVS and antenna sign-off were not run on this layout.
