======================================
002 Global placement at 12.5 ns
======================================

Flow through global placement at commit f82d301 (``make place``), with the
full RTL at TAPS = 8, scan flops swapped after the floorplan and stitched
after a first global placement, clock gates from the RTL, 5% OCV and 0.4 ns
setup uncertainty, ideal clocks.

Floorplan
---------

The 3:2 outline at 46% utilization would be 2,455 um wide, but the tap and
history row needs 2,479 um with its 40 um channels and the 400 um center
gap. The floorplan keeps the area and takes the row's width, so the core is
2,479.4 x 1,618.4 um (1.53 to 1) and utilization stays at 46.0%.

::

   core 2479.40 x 1618.40 um, die 2499.64 x 1640.16 um
   cells 320462 um2, macros 1525700 um2, utilization 46.01%
   bands: north 180.0, grid row 1045.4 to 1442.9, middle 333.9, tap row 314.0 to 711.5, south 303.1 um

Timing
------

::

   wns 0.000 ns, tns 0.000 ns at ss_100C_1v60 in func mode
   core_clk period_min = 12.15 fmax = 82.29
   cfg_clk period_min = 8.89 fmax = 112.48

The bar for this stage (WNS no worse than -0.625 ns) is met without RTL
changes. The tightest register paths at placement are the grid
interpolation's product into its difference register (about +0.37 ns) and
the subfield's operand select from the step start pulse. Before the tree the
DAC output paths are judged against an ideal forwarded clock, so their
slack is not yet meaningful.

Checks of the same run: equivalence of the placed netlist with the RTL
(scan_en held at 0, scan outputs removed) passed; the floorplan check passed
(utilization 46.25% placed, eight chains of 864, 865, 864, 865, 865, 841,
136 and 136 flops); the scan shift simulation passed on all eight chains.

Not run at this stage: hold, the fast corner, shift-mode timing, routing.
