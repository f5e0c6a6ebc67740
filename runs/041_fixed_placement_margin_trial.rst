=================================================
041 Fixed placement and the repair margin trial
=================================================

Run 039's trial of repair margins stopped in the ECO stage, because a
legalisation had moved core_reset_root6, a reset tree cell marked
do-not-touch. The cells that the flow places by rule were then only marked, and
every later legalisation could still move them. They are now fixed: the reset
and scan enable trees, the ADC lane cells, the DAC lane cells, the clock trunk,
the clock gate copies and every cell that the clock repair makes or moves are
marked where they are placed, and the legalisation that follows fixes them
(flow/common.tcl, legalise). A fixed cell that a rule resizes before the routed
layout is legalised again, and the clock repair may still move the cells that
it placed itself. On the routed layout no fixed cell moves, and the ECO stage
fails where one has.

The trial of run 039 was run again on this flow, with the planned scan_en tree
of run 042 in place. Its global route stage held 0.3 ns of extra hold
uncertainty on the 996 registers that the step link and AXI inputs reach through
logic, and 0.8 ns of extra setup uncertainty between cfg_clk and core_clk. The
whole flow completed. The ECO took two rounds and left every fixed cell in its
place::

   before: setup 0.000 ns, hold 0.000 ns, 95 slew or capacitance violations, 1 slow sram pin feeds, 0 slow clock pins, 0 slow sram pins
   after:  setup 0.000 ns, hold 0.000 ns, 0 slew or capacitance violations, 0 slow sram pin feeds, 0 slow clock pins, 0 slow sram pins
   cells marked do-not-touch or placed by rule moved or removed 0

Sign-off's slack, electrical and clocks checks passed on the layout (``signoff
run --only slack,electrical,clocks``), and ``make crosstalk`` ran on that
folder with run 039's deck results.

.. list-table:: Run 039 against the trial (ss_100C_1v60 unless stated)
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Run 039
     - Trial
   * - Setup, hold (ff)
     - +0.666, +0.103
     - +0.477, +0.096
   * - core_clk insertion, skew (make check-clock-trees)
     - 3.008, 0.548
     - 3.288, 0.404
   * - Checks failing the delay bound, late and early
     - 43, 768
     - 381, 338
   * - Checks failing under switching windows, setup and hold
     - 5, 47
     - 112, 0
   * - scan_en nets over their receivers' threshold
     - 12 of 443
     - 8 of 857

The hold margin cleared every hold check behind the inputs under the windows.
The setup margin cleared the paths between cfg_clk and core_clk, but setup at
ss fell to +0.477 ns, under the +0.5 ns that the release keeps, and 112 setup
checks inside core_clk failed under the windows, worst -0.503 ns into
u_poly/product_q[0][25]. Their victim is the capture clock's net
clknet_3_2_0_core_clock_center (76.7 fF coupled, 713 um between the channels
of grid banks 1 and 2), which the bound makes early. Seven of the eight scan_en
nets over their threshold are the scan enables of clock gate copies that the
tree stage placed among their registers, far from the gate's leaf, where repair
then buffered the long net with buf_6 and clkbuf_16 cells. The crosstalk check
also failed for three cells without a curve in run 039's decks
(dlygate4sd1_1, o221a_4 at A1, clkdlybuf4s50_2). The setup margin between the
clocks is not kept, since it costs the core_clk paths their margin, and the hold
margin is kept in the form of run 043, on the input paths alone. Not run here:
the whole sign-off, the views and the other project checks.
