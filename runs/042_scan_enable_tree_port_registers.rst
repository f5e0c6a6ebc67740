=============================================
042 Planned scan_en tree and port registers
=============================================

Run 039 left scan_en to repair for slew, capacitance and fanout, which built a
tree of 443 nets with drivers from inv_1 to clkbuf_16 and branches up to 1.3 mm
long, and twelve of them took glitches over their receivers' thresholds. The
scan_en fanout setting had no effect, because the port drove the whole net only
until timing-driven placement buffered it, and from then on slew and
capacitance bounded every net of the tree well below 16 loads. The setting is
gone.

The placement stage now plans the tree (specification, section Scan enable
distribution). On run 039's netlist the planner removed 380 buffers and
inverters of placement and built 828 buf_16 cells: 514 leaves, 79 regions, 33
roots with their repeaters and a stem. The glitch model left 13 nets over its
bound, repeater nets whose way runs round a grid bank, and gave them double
spacing::

   scan_en tree: 828 cells, worst slew 0.371 ns at ss, worst glitch 0.138 of the supply over its bound on scan_enable_root22_repeater10_out
   scan_en tree: 13 nets over the glitch bound take double spacing

The same trial placed the first register of every step link and AXI input in
free sites below its pin, fixed before the scan chains were ordered, so that
the inputs' long wires of run 039 would become short. 121 registers were
placed, all at the west end of the north edge, where the step link and AXI pins
stand. The clock tree then had to reach the block's north-west corner, 1.3 mm
from its root, and core_clk's latest sink moved from 3.16 to 3.42 ns at the
tree stage. After global route a level-six clock buffer stood in the channel
between grid banks 1 and 2 with its load 390 um away above bank 2, its input
edge 0.64 to 0.92 ns, and six rounds of clock net repair left four pins over
0.17 ns. Four layouts showed it, with and without the other changes:

.. list-table:: core_clk at global route, ss_100C_1v60 (flow estimate)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Layout
     - Latest sink (ns)
     - Skew (ns)
     - Hold at ff (ns)
   * - port registers, wire limit, leaf rule
     - 4.698
     - 1.415
     - -0.314
   * - the same, leaves without the rule
     - 4.324
     - 1.090
     - -0.201
   * - port registers, no wire limit
     - 4.359
     - 1.098
     - -0.186
   * - no port registers, wire limit
     - 3.285
     - 0.400
     - 0.000

The port registers are therefore not in the flow, and the hold checks behind
the inputs take a margin in repair instead (run 043). On the layouts without
them the clock trees met their limits. Not run here: sign-off on any of these
layouts.
