===========================
Syrma-DPD integration notes
===========================

Syrma-DPD is a hard block of the deflection-control chip. It sits between the
pattern data path on its west side and the blanker controller on its east side,
with the I/O ring to the south, and it is delivered as one flat level in sky130
(sky130_fd_sc_hd) with eight sky130_sram_1kbyte_1rw1r_32x256_8 macros. The block
owns met1 to met4 over its whole outline, and met5 is left to the chip grid.
This document gives what the chip team needs to place, supply, time and test
the block. Its ports and registers are given in Syrma-DPD interface and its
function, resets and clocking in Syrma-DPD specification.

Layout figures are from the final layout of release 1.9 (run 050, a clean
checkout of the release commit) where they name run 050, from release 1.7's
(run 045) or release 1.6's layout (run 039) where they name those runs and were
not measured again. Figures of the views and the chip trial come from ``make
views`` on run 050's layout, and the comparison with release 1.4's views from
run 036. The whole sign-off of run 050 passed with its record, and every check
of the project passed, the crosstalk analysis included.

Outline and pins
================

The outline is 2,499.64 x 1,642.88 um with its origin at the lower left corner,
and the core is inset by about 10 um on every side. Every signal pin is one
shape on the outline, 0.14 x 0.49 um on met2 on the north and south edges and
0.8 x 0.3 um on met3 on the west and east edges. Positions are the pin's center
along its edge, in um from the lower left corner, x on the north and south
edges and y on the west and east edges.

Every bus stands in bit order, bit 0 to the west or south, and every interface
in the order that the chip's neighbours and pads keep, so the chip can route to
each group without crossings. The pins stand on the tracks of their layer,
0.46 um apart on met2 and 0.68 um apart on met3, and each row below runs from
its first to its last position at one pitch.

.. list-table:: Pin order by edge
   :header-rows: 1
   :widths: 16 8 7 37 20 12

   * - Interface
     - Edge
     - Layer
     - Order, west to east or south to north
     - First to last (um)
     - Pitch (um)
   * - step link
     - north
     - met2
     - step_valid, step_ready, step_data[0] to step_data[31]
     - 18.63 to 48.99
     - 0.92
   * - step link
     - north
     - met2
     - step_data[32] to step_data[71]
     - 610.19 to 646.07
     - 0.92
   * - AXI4-Lite AW
     - north
     - met2
     - s_axi_awvalid, s_axi_awready, s_axi_awaddr[0] to [15]
     - 646.99 to 662.63
     - 0.92
   * - AXI4-Lite W
     - north
     - met2
     - s_axi_wvalid, s_axi_wready, s_axi_wdata[0] to [31],
       s_axi_wstrb[0] to [3]
     - 1,202.21 to 1,236.25
     - 0.92
   * - core_clk, cfg_clk
     - north
     - met2
     - core_clk, cfg_clk
     - 1,250.05 to 1,251.43
     - 1.38
   * - core and configuration resets
     - north
     - met2
     - core_rst_n, cfg_rst_n
     - 1,296.51 to 1,297.43
     - 0.92
   * - AXI4-Lite B
     - north
     - met2
     - s_axi_bvalid, s_axi_bready, s_axi_bresp[0] and [1]
     - 1,794.23 to 1,796.99
     - 0.92
   * - AXI4-Lite AR
     - north
     - met2
     - s_axi_arvalid, s_axi_arready, s_axi_araddr[0] to [15]
     - 1,797.91 to 1,813.55
     - 0.92
   * - AXI4-Lite R
     - north
     - met2
     - s_axi_rvalid, s_axi_rready, s_axi_rdata[0] to [31],
       s_axi_rresp[0] and [1]
     - 2,385.79 to 2,417.99
     - 0.92
   * - shot bus in
     - west
     - met3
     - shot_in[0] to shot_in[143]
     - 784.38 to 978.86
     - 1.36
   * - shot bus out
     - east
     - met3
     - shot_out[0] to shot_out[143]
     - 784.38 to 978.86
     - 1.36
   * - DAC lanes 0 to 3
     - south
     - met2
     - for each lane in turn: dacN_data[0], dacN_clk, dacN_data[1], dacN_frame
     - 1,215.55 to 1,284.55
     - 4.60
   * - ADC lanes 0 and 1
     - south
     - met2
     - for each lane in turn: adcM_data[0], adcM_data[1], adcM_clk,
       adcM_data[2], adcM_data[3]
     - 1,362.29 to 1,445.09
     - 9.20
   * - ADC reset, test, scan outputs
     - south
     - met2
     - adc_rst_n, test_mode, scan_out[0] to [7]
     - 1,470.39 to 1,478.67
     - 0.92
   * - scan enable
     - south
     - met2
     - scan_en
     - 1,488.79
     -
   * - scan inputs
     - south
     - met2
     - scan_in[0] to scan_in[7]
     - 1,841.15 to 1,847.59
     - 0.92
   * - supplies
     - whole area
     - met4
     - vccd1, vssd1
     - north-south straps (section Supplies)
     -

shot_out[n] stands at the same height as shot_in[n], so each bit crosses the
block at one height. Each lane's clock stands among its own data pins, so the
chip's routes from a lane's pads can be matched in length. A DAC lane's clock
lies between its two data bits, one pitch from each and two from the frame,
and an ADC lane's clock at the middle of its four data bits. The abstract gives
the shape of every pin, and make check-pin-plan holds the final layout to this
order (Syrma-DPD specification, section Pins).

Supplies
========

The block has one supply, vccd1 at 1.80 V nominal, and its ground vssd1. The
block grid has met1 rails and met4 straps that run north-south, 1.6 um wide,
every 60 um for each rail, and the straps are the block's supply pins. The
centers of the vccd1 straps lie at x = 25.12 + 60k um and those of the vssd1
straps at x = 55.12 + 60k um, with two further vssd1 straps at x = 28.98 and
1,949.02 um. The straps stop short of the macros' pin faces, so a strap is
pinned as up to three pieces along its column.

The block assumes the chip grid of Syrma-DPD specification, section Power grid
and IR drop. It crosses the block on met5 in straps that run east-west, 3.2 um
wide, with vccd1 and vssd1 alternating 90 um apart, so that each rail repeats
every 180 um. The first vccd1 strap lies 45 um and the first vssd1 strap 135 um
above the block's south edge, and the block is placed on the chip at that
alignment. Each strap is joined by vias to every met4 supply pin of its own rail
that it crosses wholly, and these crossings are the block's only feed points.
The layout of run 039 has 250 of them on vccd1 and 213 on vssd1, and the chip
trial's grid lands a via on each of them (run 040). Release 1.5 had 215 on
vssd1. The SRAM feed straps now reach further below the grid row, the core
straps at x = 595 and 715 um stop clear of them, and the met5 strap at y =
1035 um no longer crosses those two wholly.

.. list-table:: Chip grid over the block
   :header-rows: 1
   :widths: 14 12 12 22 40

   * - Rail
     - Layer
     - Width
     - Pitch of the rail
     - First strap above the south edge
   * - vccd1
     - met5
     - 3.2 um
     - 180 um
     - 45 um
   * - vssd1
     - met5
     - 3.2 um
     - 180 um
     - 135 um

The static drop limit is 3% of the supply on each rail, 54 mV at the 1.80 V of
tt_025C_1v80, counting 5 mW for each SRAM. The drop inside the block adds to that
of the chip's met5 straps and pads, so the block takes half, 1.5% (27 mV), from
the crossings to its cells, and the chip grid must keep its own drop to the
crossings within the other 1.5%. The locked limits hold the block to its
1.5% on each rail. The whole sign-off of run 050 measured 80.11 mW at the
testbench workload, 40.0 mW of it the limits' allowance for the SRAMs. Fed at
the crossings alone, it gave a static drop of 0.49% (8.9 mV) on vccd1, worst at
u_tap_bank1/u_macro, and 0.50% (9.0 mV) on vssd1, worst at
u_tap_bank0/u_macro, both within that limit.

The chip's straps and vias must also carry each crossing's current within the
kit's electromigration limits. At 1.95 V, the fast corner's supply, with the
same workload and the largest extraction, the block draws 48.6 mA on each rail
(run 050). The largest crossing carries 0.98 mA on vccd1 and 1.39 mA on vssd1
(vssd1 at 535.12, 315.00 um), and the median crossing 0.16 mA on each.
signoff/reports/em_feeds.tsv, written by ``make em``, gives the current of
every crossing. Each crossing needs at least two via4 cuts, which carry 3.39 mA
at the kit's 100 C limit (Syrma-DPD specification, section Electromigration),
and two fit under the 3.2 um strap on each 1.6 um met4 strap. The SRAM clock pins are gated inside the block, so the
macros' share of the current follows their use.

Clocks
======

.. list-table:: Clocks at the block's pins
   :header-rows: 1
   :widths: 16 14 14 56

   * - Clock
     - func period
     - shift period
     - Source and timing at the chip level
   * - core_clk
     - 12.5 ns
     - 40 ns
     - chip clock generator; the block's datapath, SRAMs and shot bus
   * - cfg_clk
     - 25 ns
     - 40 ns
     - the same generator, rising edges on every other core_clk rising edge,
       timed as synchronous with core_clk
   * - dac0_clk to dac3_clk
     - 25 ns
     - 80 ns
     - made in the block from the falling edge of core_clk and forwarded at
       the lane's pin
   * - adc0_clk, adc1_clk
     - 25 ns
     - 40 ns
     - detector board, 40 MHz within 1%, asynchronous to every other clock

core_clk and cfg_clk must reach the block's pins from one generator with their
rising edges aligned. Paths between them are timed with both clocks ideal at
the pins, and their worst slacks set how far the chip may skew one pin against
the other. Timed on the layout of run 039 in the model sessions of the views
(run 040), with 0.4 ns setup and 0.05 ns hold uncertainty already counted, the
tightest are the hold of core_clk to cfg_clk paths, 0.184 ns at ff_n40C_1v95,
and the hold of cfg_clk to core_clk paths, 0.200 ns at ff_n40C_1v95. cfg_clk
may therefore arrive at most 0.18 ns after core_clk and at most 0.20 ns before
it. The insertion delay inside the block is about 2.66 ns at ss_100C_1v60 and
1.03 ns at ff_n40C_1v95 for core_clk, and 2.64 ns and 0.99 ns for cfg_clk (mean
of the registers at the ports, sign-off report of run 039). The core_clk pin drives
one clkinv_8, which feeds a clkinv_16 that drives the trunk to a clkbuf_16
root at the core's center. The cfg_clk pin drives one delay cell, so each pin
presents the load of one small cell to the chip's clock tree.

Each forwarded DAC clock is a generated clock on its dacN_clk pin, with core_clk
at the block's pin as its source and edges 2, 4 and 6, so it rises on the second
falling edge of core_clk and runs at half its rate. The chip defines it so on the
instance pin. Its latency then follows the path through the block, which the
netlist and the Liberty model both carry. Lane data and frame change on rising
core_clk edges and the forwarded clock edge comes 6.25 ns later, in the middle of
each bit. The receiving DAC samples on both edges.

The DAC window rests on core_clk's falling edge at the middle of its period.
Each lane keeps 1.25 ns on either side of its data window (Syrma-DPD
specification, section DAC window), of which the 0.5 ns matching target and
the 0.4 ns setup uncertainty leave 0.35 ns. The chip's clock must therefore
keep core_clk's falling edge within 0.35 ns of the middle of the period at the
block's pin, a duty cycle of 47.2% to 52.8%, jitter included.

The ADC clocks are asynchronous. Each lane's data must change within 1.2 ns of
each edge of its clock at the block's pins, so the chip must route a lane's
clock and four data pins from their pads with matched delays. Each data bit
passes a delay line beside its pin inside the block, and the lane's clock
reaches its capture registers through its own small tree with no delay on it.
On the layout of run 039 the lane clock reaches its capture registers at most
0.912 ns after its pin on lane 0 and 1.383 ns on lane 1 at ss_100C_1v60,
against the specification's 4.0 ns, with 0.010 and 0.038 ns of skew against
0.5 ns (project's clock tree check). The crossings from the ADC
clocks into core_clk and cfg_clk pass synchronizers and carry only a bound of
one core_clk period inside the block, so they add nothing to the chip's
constraints.

Resets
======

The three resets are active low and asynchronous at the pins. core_rst_n and
cfg_rst_n each pass through one synchronizer, on core_clk and cfg_clk, and the
other of these two domains takes the reset from that synchronizer. adc_rst_n
passes through one on each ADC clock and one on core_clk. Each reset therefore
takes effect and is released at clock edges, and its clocks must run while it is
asserted. A reset of one domain alone clears that domain's logic only, so the
resets can be asserted and released in any order. At power-up the three are held
low together, with the clocks running, for at least their minimum lengths.

.. list-table:: Resets
   :header-rows: 1
   :widths: 16 28 56

   * - Reset
     - Minimum assertion
     - Effect at the ports
   * - core_rst_n
     - 16 core_clk cycles
     - step_ready low, DAC lanes held low, memory-window accesses answered
       with SLVERR, shots pass
   * - cfg_rst_n
     - 24 cfg_clk cycles
     - AXI ready outputs and step_ready low, registers to their reset values
       with RUN and ADAPT clear
   * - adc_rst_n
     - 8 cycles of each ADC clock and 8 core_clk cycles, with the ADC clocks
       running
     - lanes lose alignment and LOCK0 and LOCK1 clear, no error word reaches
       the core until each lane is aligned again

The lengths are derived in Syrma-DPD specification, section Resets. In shift the
synchronizers are bypassed, so the resets act directly on the flops and must be
held high while the chains shift.

Port budgets
============

The sign-off of run 039 met these budgets in func mode at ss_100C_1v60 with 5%
OCV, and the minimum delays at ff_n40C_1v95 too. The budgets of the step link,
AXI4-Lite, shot bus and scan ports are delays outside the block counted from
the mean clock arrival at the block's registers, which is later than the clock
edge at the block's pin by the insertion delay of section Clocks. The chip's
clock tree must therefore bring core_clk and cfg_clk to the block's pins that
much earlier than to the neighbours' registers, or the budgets lose the
difference. Lane budgets count from the lane clock at its pin, on both edges.

.. list-table:: Port budgets (ns)
   :header-rows: 1
   :widths: 20 34 16 15 15

   * - Interface
     - Ports
     - Clock
     - Input max / min
     - Output max / min
   * - step link
     - step_valid, step_data[71:0], step_ready
     - core_clk
     - 5.0 / 0.0
     - 5.6 / 0.0
   * - AXI4-Lite
     - s_axi_*
     - cfg_clk
     - 11.0 / 0.0
     - 11.0 / 0.0
   * - shot bus
     - shot_in[143:0], shot_out[143:0]
     - core_clk
     - 6.3 / 0.0
     - 6.8 / 0.0
   * - DAC lane N
     - dacN_data[1:0], dacN_frame
     - dacN_clk, both edges
     -
     - 5.0 / -5.0
   * - ADC lane M
     - adcM_data[3:0]
     - adcM_clk, both edges
     - 1.2 / -1.2
     -
   * - scan, func
     - scan_in[7:0], scan_out[7:0]
     - chain clock
     - 3.125
     - 6.25
   * - scan, shift
     - scan_in[7:0], scan_out[7:0]
     - chain clock
     - 10.0
     - 20.0

A DAC lane's output budget holds data and frame from 5.0 ns before to 5.0 ns
after each forwarded clock edge at the block's pins, and the pads and board take
the rest of the DAC's window. The clock-to-pin delays of a lane's clock, data
and frame must lie within 0.5 ns of one another at both corners. The table of
each lane's delays at ss_100C_1v60 and ff_n40C_1v95 is a view of its own
(dac_skew.txt). It gives two figures for each lane, the spread among early and
among late arrivals, and the latest arrival of one pin against the earliest of
another with the shared clock path credited. On run 050 the widest lane
reads 0.191 ns and 0.303 ns (dac0) at ss_100C_1v60 and 0.064 and 0.099 ns
(dac0) at ff_n40C_1v95.

core_rst_n, cfg_rst_n, adc_rst_n, test_mode and scan_en are bounded by one
core_clk period from the pin and have no hold check. test_mode and scan_en
change only while the clocks are stopped.

Scan
====

Every flop is a scan flop in one of eight chains, each on one clock, so no chain
crosses between asynchronous clocks. The chains are stitched by location, and
falling-edge flops stand at the head of their chains.

.. list-table:: Scan chains (run 039)
   :header-rows: 1
   :widths: 16 20 16 48

   * - Chain
     - Clock
     - Flops
     - Ports
   * - 0 to 4
     - core_clk
     - 868, 869, 869, 869, 869
     - scan_in[0] to scan_in[4], scan_out[0] to scan_out[4]
   * - 5
     - cfg_clk
     - 841
     - scan_in[5], scan_out[5]
   * - 6
     - adc0_clk
     - 136
     - scan_in[6], scan_out[6]
   * - 7
     - adc1_clk
     - 136
     - scan_in[7], scan_out[7]

.. list-table:: Modes
   :header-rows: 1
   :widths: 16 14 14 56

   * - Mode
     - test_mode
     - scan_en
     - Clocks
   * - func
     - 0
     - 0
     - core_clk 12.5 ns, cfg_clk and ADC clocks 25 ns
   * - shift
     - 1
     - 1
     - core_clk, cfg_clk and the ADC clocks 40 ns (25 MHz), DAC clocks 80 ns

The chains shift at 25 MHz, with every clock of the block driven by the tester
at 40 ns. In shift every clock gate is open and the reset synchronizers are
bypassed. scan_in must change a quarter period (10 ns) after the chain clock's
rising edge, because a chain that starts on a falling-edge flop takes its first
bit half a period after that edge. scan_out settles within half a period
(20 ns) of the rising edge. The longest chain has 869 flops, so a full load
takes 869 shift cycles (34.76 us). Capture with test_mode at 1 and scan_en at 0
is not a timed mode of the block.

Views
=====

``make views`` builds every view from the final layout into build/views and
then runs the view checks. The views are built, not kept in the repository.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 24 30 46

   * - View
     - File
     - Content
   * - layout
     - syrma_dpd.gds
     - the merged layout that sign-off reads, with the kit's cell and SRAM
       layouts, pin shapes on the drawing and pin datatypes and pin labels
   * - abstract
     - syrma_dpd.lef
     - outline, every pin with its shapes on its layer, met1 to met4
       obstructions, vccd1 and vssd1 on met4, antenna gate and diffusion areas
   * - timing models
     - syrma_dpd_ss_100C_1v60.lib, syrma_dpd_tt_025C_1v80.lib,
       syrma_dpd_ff_n40C_1v95.lib
     - one cell syrma_dpd for each corner in func mode, each written in a
       session of its own corner
   * - netlists
     - syrma_dpd.v, syrma_dpd_physical.v
     - the final Verilog without and with fill and tap cells, the second with
       its supply connections
   * - parasitics
     - syrma_dpd_max.spef, syrma_dpd_min.spef
     - the kit's max and min extraction rules
   * - constraints
     - syrma_dpd_func.sdc, syrma_dpd_shift.sdc
     - one file for each mode, written by the timer from the project's
       constraints
   * - lane skew table
     - dac_skew.txt, dac_skew.csv
     - clock-to-pin delays of each DAC lane at ss_100C_1v60 and ff_n40C_1v95

source.txt names the database that the views were built from.

Abstract and layout
-------------------

The abstract places the block for the chip's router. Within 10 um of the
outline the obstructions keep the layout's detail, so that the router reaches
each pin from outside, and further in every layer that the block uses (nwell,
pwell, li1 and met1 to met4) is closed. No obstruction stands within its
layer's spacing of a signal pin, so a chip route can end anywhere on a pin's
shape. The wire by which the block reaches a pin lies under that clearance,
and only the pin's own net stands there. Every input that reaches a gate
carries ANTENNAGATEAREA and every output ANTENNADIFFAREA, so the chip's antenna
repair counts the block's side of each net. Four byte-address inputs
(s_axi_awaddr[1:0], s_axi_araddr[1:0]) drive nothing and carry no gate area.
The chip stream takes syrma_dpd.gds in place of the abstract. Metal fill is the
chip's.

Timing models
-------------

Each model gives setup and hold of every input against its clock pin,
clock-to-output arcs of every output, and pin loads and limits. The forwarded
clocks dac0_clk to dac3_clk have arcs from the falling edge of core_clk, so a
generated clock on the instance pin (section Clocks) takes its latency through
the model. Three rules apply when the chip reads a model.

* The delay arcs carry no derate, while the setup and hold arcs already include
  the block's own derated paths. The chip's 5% OCV derates must therefore apply
  to the block instance as to any cell, and no further derate is added for it.
* A model has no common clock path inside it. Each DAC lane's data and
  forwarded clock share the core_clk tree up to the lane's leaf, and the flat
  layout credits that shared path, so the model's DAC lane slacks are smaller
  than the flat layout's by 0.25 ns at ss_100C_1v60, 0.14 ns at tt_025C_1v80 and
  0.10 ns at ff_n40C_1v95 (run 040). The model is pessimistic there and never
  optimistic.
* The resets, test_mode and scan_en are bounded inside the block without clock
  latency, which a model cannot hold because the latency lies inside its arcs.
  Their setup arcs include the block's clock insertion, and the resets read
  up to 3.2 ns more slack than the flat layout (run 040).
  The func models have no arc on test_mode and scan_en. At the chip level these
  five are asynchronous inputs of the block and are treated as such.

Netlists and parasitics
-----------------------

For flat timing of the chip, syrma_dpd.v is read with syrma_dpd_max.spef at
ss_100C_1v60 and syrma_dpd_min.spef at ff_n40C_1v95. syrma_dpd.v leaves out the
fill, decap and tap cells, which have no function. On run 040 four drivers
have no parasitics because nothing is wired to them, the same four in the
netlist and in the layout. syrma_dpd_physical.v holds every
instance with its supply connections and serves the chip's LVS and physical
netlist.

Constraints
-----------

The SDC files are written by the timer from the project's constraints of each
mode. They name the block's ports and library cells, and also the sixteen SRAM
clock pins inside the block, which carry the SRAM's own uncertainty (Syrma-DPD
specification, section SRAM timing scale), and the SRAM's library cell, which
carries its derates. Those lines act inside the models' arcs and are not
restated at the chip. Each forwarded clock is stated on its own pin, and the
divided clock inside the block that the project's constraints name is left
out, with the same timing at the lanes. The port budgets in these files count
from the clock edge at the block's pin, which is how the project's constraints
read before the clock tree is built. Timed alone against these files, the
block therefore shows its clock insertion as a hold shortfall on inputs and a
setup shortfall on outputs, which the mean-arrival budgets of section Port
budgets do not have.

At the chip level the chip's own clocks replace the create_clock lines, and the
chip's paths to and from the block replace the input and output delays. The
following carry over, restated on the instance's pins:

* the generated DAC clocks, each on the instance's dacN_clk pin with the
  instance's core_clk pin as its source and edges 2, 4 and 6;
* the case analysis of test_mode and scan_en, on the instance's pins;
* the clock uncertainty of 0.4 ns for setup and 0.05 ns for hold, and the 5%
  OCV derates;
* the bound of one core_clk period, without clock latency, on paths between
  the ADC clocks and core_clk or cfg_clk, with their hold checks cut;
* the bound of one core_clk period on the three resets, with their hold checks
  cut. An instance pin is no start point at the chip, so these end at the
  instance's core_rst_n, cfg_rst_n and adc_rst_n pins (-to) instead. The
  func models have no arc on test_mode and scan_en, which case analysis holds.

The models are of func mode alone. Shift mode is timed at the chip with the
netlist and the parasitics, against syrma_dpd_shift.sdc.

Each output budget holds at 10 fF of load on the block's pin, the load of the
views' constraints. At ss_100C_1v60 each further femtofarad costs about 14 ps
on the step link, AXI4-Lite and scan outputs and 5 ps on shot_out, by the
models' output arcs (run 036). Counted from the clock at the block's pin, as
the views' constraints count the budgets, the least margins at 10 fF are
0.205 ns on shot_out and 0.569 ns on scan_out, and the step link and AXI4-Lite
outputs keep more than 1.3 ns. A chip wire of up to about 35 fF on any output
therefore needs no buffer, and a chip tree that leads the block's pins by the
insertion delay adds that delay to every margin.

The chip trial (section Checks of the views) restates the constraints this
way in tests/cases/chip_trial/chip_func.sdc and times the instance with them.

Checks of the views
-------------------

``make views`` runs three checks on the views and then the chip trial below,
and ``make views-cases`` shows each check failing on a spoiled copy of its view
(tests/cases/view_*.sed).

.. list-table:: View checks
   :header-rows: 1
   :widths: 18 40 42

   * - Check
     - What it compares
     - Tolerance and result on run 040
   * - abstract
     - outline, every pin's direction, use, layers and shapes against the
       layout, supplies on met4 alone, obstructions on met1 to met4 and none
       above, no obstruction within spacing of a signal pin, antenna areas
     - exact; 527 pins with 738 shapes agree
   * - timing models
     - setup and hold slack of every data port in the model, read back in a
       top of its own, against the flat layout at the same corner, for each
       port group (step\_, s_axi\_, shot\_, dacN\_, adcM\_, scan\_)
     - 20 ps or 1% of the flat slack, whichever is larger, against the flat
       slack without the common path credit; largest difference 6 ps at
       ss_100C_1v60 (s_axi\_ outputs and dac3\_), 3 ps at tt_025C_1v80 and
       3 ps at ff_n40C_1v95
   * - parasitics
     - worst slack, total negative slack and each port group's worst slack of
       the netlist with each SPEF, against the flat layout extracted in the
       session
     - 5 ps, and the same drivers without parasitics; no difference at the
       check's 0.1 ps resolution at ss_100C_1v60 or ff_n40C_1v95

The model check times every data port, and the port groups are held to the
tolerance. Resets and test controls are reported and not held, for the reason
given in section Timing models. The SPEF check reads the project's functional
constraints as sign-off does, with the clock tree built.

Chip trial
----------

``make chip-trial`` places the views in a chip-level top that holds one
syrma_dpd instance and nothing else, one top net and one top pin for each of
the 525 signal ports. It reads the kit's technology and cell LEF, syrma_dpd.lef
and, for timing, the Liberty models. Its inputs are in tests/cases/chip_trial/.

* The die leaves a margin of 46.92 um around the block. Against release 1.4's
  interleaved pins, the busiest cut across a side margin is crossed by 79
  nets, which need about 24 um of met2 and met4 tracks, and the margin gives
  twice that. It is a multiple of the met2 and met3 pitches, so the block's pin
  tracks fall on the top's. The block is placed so that the chip grid of
  section Supplies falls at its stated heights.
* The top pins stand on the die edge where the neighbours and pads would be, in
  the order of section Outline and pins, each facing its block pin.
* The chip grid's met5 straps are drawn over the block and joined to its met4
  supply pins by the grid tool. The top nets are routed globally and in detail
  on met1 to met4 within the margin, with the straps in place.
* The top is streamed with syrma_dpd.gds in place of the abstract. The stream
  is checked for cells that share a name with the top's own cells, which must
  be identical, for the block's outline, and for every pin label, which must
  lie within its pin's shape in the abstract on the same layer. The merged
  stream was not checked for DRC, LVS, antennas or density, which are
  sign-off's on the block, and no pads or top-level supply pins were modelled.
* The instance is timed with the models at ss_100C_1v60 and ff_n40C_1v95 and
  the top nets' parasitics extracted from the trial's routing, against the
  constraints of section Constraints restated on the instance's pins
  (tests/cases/chip_trial/chip_func.sdc), in func mode.

The trial fails on a block pin that the router did not reach on a part that no
obstruction covers, on a router violation, on fewer met5 to met4 vias than the
layout's own feed points, on a shared cell name with different contents, on a
pin label out of place, and on a constraint that names nothing or an
unconstrained endpoint. ``make chip-trial-cases`` shows it failing on an
abstract whose step_valid pin is covered by an obstruction and on two spoiled
constraint files.

.. list-table:: Chip trial (run 036)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.4 views
     - These views
   * - block pins reached by the router
     - 525 of 525
     - 525 of 525
   * - global route overflow, router violations
     - 0, 1 (met2 spacing at adc1_data[2])
     - 0, 0
   * - top wire length
     - 176,359 um
     - 24,536 um
   * - longest top net
     - 1,279.5 um
     - 48.2 um
   * - worst routed length over pin distance
     - 1.06
     - 1.03
   * - met5 to met4 vias, vccd1 and vssd1
     - 250 and 215, on every feed point
     - 250 and 215, on every feed point
   * - worst output setup slack at ss_100C_1v60, chip against model check
     - shot_out -0.097 against +0.201 ns
     - shot_out +0.171 against +0.205 ns
   * - run time
     - 8 s and two timing sessions
     - 6 s and two timing sessions

The violation on release 1.4's views came from its abstract, whose obstructions
covered every pin but its outer 0.1 to 0.3 um. The router came into
adc1_data[2] by a jog that ended 0.03 um from one. The abstract now keeps the
obstructions a spacing away from every pin (section Abstract and layout). The
top wire length falls by 86% with the pin order of section Outline and pins,
and every top net now runs straight across the margin. On release 1.6's views
(run 040) the trial reaches all 525 pins with no overflow and no router
violation, on 24,536 um of top wire, and lands a via on each of the 250 and 213
feed points.

With the new views the top wires change each port group's worst slack by at
most 80 ps at ss_100C_1v60 and 34 ps at ff_n40C_1v95, all of it the models'
output arcs driving the top wires' 4 to 7 fF, and the DAC lanes' forwarded
clocks arrive 6 to 20 ps later at the chip pins than the model alone gives.
Each lane's clock, data and frame wires are equal, 46.0 um, so the lane skew
table holds at the chip pins as at the block's.

Signal integrity at the pins
============================

The block's crosstalk analysis (Syrma-DPD specification, section Crosstalk)
covers its own wires. It takes each input as driven by the constraints'
buf_4 through a wire with no coupling, and each output as loaded by the
constraints' 10 fF. The analyses add no spacing or shielding rule at the
block's pins, and the abstract's pins may be reached on any track. The chip's
own crosstalk analysis covers the top wires. The block's clock, reset and
scan_en pins feed inverters and buffers whose noise threshold is 0.40 of the
supply for glitches of 0.05 to 0.5 ns (the lowest of their families in the
specification's table), and a glitch on
scan_en or a reset pin reaches register and clock gate pins inside the block,
so the chip must keep its wires to these pins below that with its own margin.
Inside the block scan_en enters a stem buffer beside its pin and reaches its
pins through a planned tree whose nets keep 0.10 of the supply under their
receivers' thresholds in the block's model (Syrma-DPD specification, section
Scan enable distribution), so the pin's own wire is the chip's share. The hold
repair of the step link and AXI inputs keeps 0.3 ns beyond their minimum input
delay of 0 ns against the coupling of their own long wires inside the block,
and asks nothing more of the chip.

The synchronizers' MTBF (Syrma-DPD specification, section Synchronizer MTBF)
assumes each reset pin changes at most twice a second and each ADC lane's
clock is within 1% of 40 MHz. The block's figure is above 10^33 years at
ss_100C_1v60 and leaves the chip its whole MTBF budget.

Not checked by the block
========================

* Metal fill and density, which the chip's fill sets. Sign-off's DRC notes the
  density rules and does not judge them.
* The SRAM timing, which rests on the macro's typical view alone, scaled to
  each corner by the kit's own cells: 2.379 late on its delays and setup
  checks, 0.427 early on its delays, and 0.083 ns of hold uncertainty at its
  clock pins (Syrma-DPD specification, section SRAM timing scale). Every slack
  on an SRAM pin is an estimate. The slew at the address and mask pins is
  held to the macro Liberty's own 0.04 ns. Each of these pins is driven by a pair of clkinv_16, and the
  worst reads 0.0385 ns at ss_100C_1v60 (run 039).
* The inside of the SRAM macros, which sign-off reads as black boxes.
* The merged chip stream's DRC and LVS, top-level antennas, pads and the
  chip's clock tree, which the chip trial did not model, and shift mode at the
  chip level, for which the models have no view.

Listed misses
=============

signoff/pending lists no miss, and tb/ holds no pending list. Under switching
windows no timing check of run 050's layout keeps negative slack with the
couplings doubled late and removed early, and every clock, reset and scan_en
net clears its receivers' thresholds (Syrma-DPD specification, section
Crosstalk).

On the layout of run 050 none of the 7,744 clock pins is over the constraints'
0.2 ns clock-path limit at any corner in either mode, and the worst pin reads
0.185 ns at ss_100C_1v60, 0.114 ns at tt_025C_1v80 and 0.081 ns at
ff_n40C_1v95. The core_clk trunk is held to 0.18 ns and reads 0.153 ns at
most. Runs 014 to 016,
019 and 028 record the changes to the clock gates and clock nets that hold it,
and run 032 shows the flow holding it on two neighbouring placements as well.
