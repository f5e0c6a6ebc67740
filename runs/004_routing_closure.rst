=========================================
004 Global and detailed routing closed
=========================================

Flow from the floorplan to the GDS (``make finish``) after the floorplan,
pin and power grid changes below, with the synthesized netlist of 001.

Cause
-----

At a placement density of 0.60 the placer packed the logic into the middle
band's centre and the tap and history row's centre gap. About 300 signal
nets run from the north band (step link and AXI pins, AXI slave, grid write
path) to the middle band, and the grid row let them through only in three
40 um channels at the centre and two side regions 220 um wide, far from the
logic. The SRAMs obstruct met1 to met4 almost completely, so nothing crosses
over them. Global routing ended with edges over capacity next to the centre
channel, and the router reported 7% of the die above what detailed routing
can fill::

   violation type: Vertical congestion ... bbox = (1262.7000, 1435.2000) - (1269.6000, 1442.1000)
   [WARNING GRT-9012] 7% of the die asks for more than detailed routing can fill, up to 143%

A copy at density 0.40 routed globally without overflow, but detailed
routing left signal spacing markers at every SRAM face with pins. The core
grid's met4 straps ended 0.6 um from the macro edges, right above met4 pins
such as dout1[7], so the router could not leave those pins on met4 and
broke met3 and met4 spacing to the strap or to the macro::

   Metal Spacing  net:_00104_ net:vssd1  (234.61, 712.06) - (234.94, 712.10) on met4
   Metal Spacing  net:_00128_ inst:u_tap_bank0/u_macro  (384.65, 710.88) - (385.03, 711.12) on met3

A trial route also met a short between a repaired clock buffer and the
rails: the layout stages had no list of cells to avoid, and timing repair
had swapped a clkbuf_16 for sky130_fd_sc_hd__probec_p_8.

Fix
---

- The grid row is spread over the core's width with five equal gaps of
  112 um (two side regions and three channels), in place of 40 um channels
  at the centre. Every pin face keeps at least the 40 um channel.
- The step link and AXI ports are dealt out in order over the five gaps, and
  cfg_clk and the core resets stand in the centre gap beside core_clk.
- Placement density 0.45.
- The core grid's met4 straps are trimmed 5 um short of each macro's top
  and bottom faces, and the rows stop at the same distance, so no rail
  there lacks a strap via.
- Probe and low-power cells are kept out of every layout stage.
- The ADC delay lines are placed in one column at their clock pins and the
  capture registers above them. The placer had strung a line over 900 um
  toward the lane's far registers.

Results
-------

::

   [INFO GRT-9038] Overflow: 47 tracks on 47 gcell edges, 47 edges short of tracks.
   [INFO GRT-9038] Overflow: 17 tracks on 17 gcell edges, 17 edges short of tracks.
   Total          2655382        442765           16.67%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (828.0, 993.6) (855.6, 1021.2) um: 131% ...; 4.6% of the die is above 100%.
   router markers 0
   antenna violations 0
   wiring faults 0

===============================  =======================  ==========
Figure                           Before (density 0.60)    This run
===============================  =======================  ==========
Global route overflow (edges)    1                        0
Die above routable demand        7.2%                     4.6%
Router markers                   147 (copy at 0.40)       0
Antenna violations               0 (copy at 0.40)         0
Setup WNS at ss (ns)             0.000                    0.000
Hold WNS at ff (ns)              -0.162 (tree)            0.000
core_clk insertion max (ns)      4.013 (tree)             3.807
core_clk skew (ns)               0.218 (tree)             0.326
===============================  =======================  ==========

The run took 2 minutes 19 seconds from the floorplan to the GDS on four
threads, of which detailed routing took 22 seconds.

Not met or not checked
----------------------

core_clk insertion at ss was 3.807 ns against the specification's 3.5 ns,
which 005_clock_tree takes up. The floorplan check failed on this run,
because the new placement let scan chain 1 end on the dac0 frame flop, whose
output is also the dac0_frame port; 005 shows the fix. The sign-off command
was not run on this layout.
