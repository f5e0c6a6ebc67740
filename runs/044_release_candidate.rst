==========================================
044 Release 1.7 candidate layouts
==========================================

The flow of run 043 (layout C) still left scan_en and reset nets over their
receivers' thresholds, and its layouts moved core_clk's insertion and setup
slack by more than the figures that the release keeps. Seven layouts followed,
each built in full and judged as in run 043. This record gives what each
changed and what it showed.

Scan enables of clock gate clones
---------------------------------

Four scan_en nets stayed over their threshold on layout C, all driven by a
clkbuf_16 (clkgate_enable5309 and the like). The tree builder's gate clones take
their enables through a buffer of their own, which drove the scan enables of a
gate and its seven clones over their whole spread. The tree stage now gives
each such gate, and every gate whose leaf stands farther than 150 um, the scan
enable of its nearest leaf (246 gates on the release layout), and marks the
tree's nets afterwards, so that no repair buffers them. A leaf left with no
load is removed.

Repeaters round the macros
--------------------------

The remaining scan_en failures of the model were repeater nets whose straight
way crossed a grid or history bank. A repeater snapped to the nearest placed
cell stood at the bank's face, and the net ran round the bank::

   scan_enable_root22_repeater10      buf_16      935.0  1043.1     1  0.149   0.138

The repeaters now follow a vertical lane clear of every macro by 10 um, the
nearest to the straight way, and the last of them stands among the regions
that it drives. Each root drives one or two regions within 200 um. The model
then left no planned net over its bound (worst 0.050 under it), and every
scan_en net passed the glitch check on the next layout (0 of 857 nets).

Clock gate copies and the latest sinks
--------------------------------------

One layout of the same flow came out at 3.542 ns of core_clk insertion and
0.695 ns of skew (make check-clock-trees). Its latest sinks were the history
shift registers of u_adapt behind u_low_shift_gate's fifth copy, which stood at
the north face of history bank 0 among registers on both sides of the bank::

   u_adapt\/u_low_shift_gate\/u_cell_copy5/CLK   sdlclkp_4   1685.0   718.1  arr 1.908
   clkbuf_2_0_0__00551__copy5/A                 clkinv_8    1442.1   587.5  arr 2.576
   clkbuf_leaf_1__00551__copy5/A                clkbuf_8    1658.3   263.8  arr 3.247

Five levels below the gate ran round the bank. A gate's registers are now split
until no group's box holds a macro, as well as to at most 48 registers.

Setup margin
------------

Setup at ss on the routed layouts of one flow ranged from +0.04 to +0.65 ns
(six layouts), the multiplier paths of u_poly, u_subfield and u_adapt moving
by tenths of a nanosecond with the routes. The ECO stage now repairs setup to
0.55 ns on its own extraction. On the layout that had +0.424 ns this gave
+0.685 ns, and the checks under the switching windows fell from 182 on the
previous layout to 91.

Area of the scan_en tree
------------------------

With buf_16 throughout, the tree took the placed utilization to 47.18%, over
the floorplan check's 46% plus 1, and CI's check failed. Each cell is now taken
down to buf_8 where the model and the slew aim still hold: 994 of 999, at
46.87%.

.. list-table:: Layouts of this run (ss_100C_1v60; clock figures from the flow's own extraction)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Change
     - Setup, hold (ns)
     - core_clk latest (ns)
     - core_clk skew (ns)
     - scan_en nets over
   * - gate scan enables, lanes, reset model
     - +0.647, +0.078
     - 3.542
     - 0.662
     - 0
   * - the same, four tree trials
     - not judged
     - 3.550
     - 0.635
     - not judged
   * - the same, placement density 0.44
     - +0.038, +0.103
     - 3.325
     - 0.397
     - not judged
   * - leaves without the spacing rule
     - not judged
     - 3.571
     - 0.580
     - not judged
   * - gate copies split at macros
     - +0.424, +0.141
     - 3.155
     - 0.548
     - not judged
   * - ECO setup margin 0.55 ns
     - +0.685, +0.141
     - 3.156
     - 0.547
     - 0
   * - buf_8 where the model allows (release 1.7)
     - +0.675, +0.097
     - 3.079
     - 0.387
     - see run 045

The release layout's sign-off figures, crosstalk and every project check are
in run 045, which rebuilt this layout from a clean checkout.
