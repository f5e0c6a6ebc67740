=======================
Syrma-DPD specification
=======================

Syrma-DPD corrects beam-deflection steps for the deflection-control chip of an
ion-beam writer. A step of four 16-bit coordinates enters on the north edge, is
corrected for field distortion, passes through an inverse-plant FIR filter for
each channel and leaves as four serial DAC words on the south edge. Two detector
ADC lanes return an error word for each channel, and the adaptation unit updates
the FIR taps by filtered-x LMS. A 144-bit shot bus crosses the block from west to
east through two register stages and does not interact with the datapath.

The block is one flat level, syrma_dpd, in sky130 with the sky130_fd_sc_hd cells
and eight sky130_sram_1kbyte_1rw1r_32x256_8 macros, at 80 MHz. Ports, registers,
memory windows and the order of requests that meet are given in Syrma-DPD
interface. This document gives the design's arithmetic, schedule, latencies,
resets, floorplan and clocking.

Channels and conventions
========================

The four channels are main X (0), main Y (1), subfield X (2) and subfield Y (3).
DAC lane n carries channel n. ADC lane 0 returns the errors of channels 0 and 1,
and ADC lane 1 those of channels 2 and 3.

Eight core_clk cycles (100 ns) form a frame, and every unit is scheduled on it.
The frame counter numbers the cycles 0 to 7. E_q is the rising core_clk edge that
ends frame cycle q, and a register that "loads at E_q" takes its new value on
that edge. Indices of E are taken modulo 8, with the frame named where it
matters. Frame n + 1 begins after E_7 of frame n. After the core domain leaves
reset, the first cycle is cycle 0 of frame 0, and the sample index n counts
frames from there.

Frames run whether or not a step arrives. In a frame without a new step, the FIR,
the secondary-path model, the history and the LMS run again on the last
corrected coordinates and the last tap set.

In the formulas below ``>>>`` is an arithmetic right shift (rounding toward minus
infinity), ``sat16(v)`` clamps v to -32768 to 32767, and every product is exact.
For latencies, the edge at which a transfer is accepted is edge 0 and the next
rising core_clk edge is edge 1.

Number formats
==============

.. list-table::
   :header-rows: 1
   :widths: 50 10 40

   * - Quantity
     - Bits
     - Format
   * - Coordinates x, y, sx, sy, corrected coordinates, DAC words, error words
       e, filtered references r
     - 16
     - two's complement integer in LSBs (read as Q1.15 where a product is
       scaled)
   * - Polynomial offsets a0, b0
     - 16
     - signed, in coordinate LSBs
   * - Polynomial coefficients a1 to a9 and b1 to b9, subfield gains g00, g01,
       g10, g11, secondary-path coefficients m(c, j)
     - 16
     - signed Q2.14 (16384 is 1.0)
   * - FIR taps h
     - 16
     - signed Q3.13 (8192 is 1.0)
   * - Monomials x2, xy, y2, x3, x2y, xy2, y3
     - 17
     - signed Q2.15 (-1.0 to +1.0 inclusive)
   * - Grid residuals
     - 2 x 16
     - bits [15:0] X residual, bits [31:16] Y residual, signed LSBs
   * - Grid fractions fx, fy
     - 16
     - unsigned, 65536 is 1.0
   * - Polynomial results P_x, P_y
     - 22
     - signed, in coordinate LSBs

Frame schedule
==============

Step correction takes 11 cycles and spans two frames, while the FIR, model and
LMS repeat every frame. Because a step is accepted only at E_7 (section Step
input), relative cycle r of a step's correction is frame cycle r of the frame
after acceptance (frame A) for r below 8 and frame cycle r - 8 of frame A + 1
above. The tables show which operation each multiplier and each SRAM port serves
in each frame cycle at TAPS = 8. A multiplier's product is registered at the edge
that ends its cycle.

.. list-table:: Multipliers by frame cycle
   :header-rows: 1
   :widths: 6 22 12 10 16 12 22

   * - Cycle
     - Polynomial PM0, PM1, PM2, PM3
     - Grid GM0, GM1
     - Subfield SM0
     - FIR (4)
     - Model MM0, MM1
     - LMS LM0 to LM3
   * - 0
     -
     - fy*eX, fy*eY (previous step)
     - g00*sx
     - channel 0, taps 0 to 3
     - channel 0, j = 0, 1
     - channel 0, taps 4 to 7
   * - 1
     - x*x, x*y, y*y, a1*x
     -
     - g01*sy
     - channel 0, taps 4 to 7
     - channel 0, j = 2, 3
     - channel 1, taps 0 to 3
   * - 2
     - x2*x, x2*y, x*y2, y2*y
     -
     - g10*sx
     - channel 1, taps 0 to 3
     - channel 1, j = 0, 1
     - channel 1, taps 4 to 7
   * - 3
     - a2*y, b1*x, b2*y, a3*x2
     -
     - g11*sy
     - channel 1, taps 4 to 7
     - channel 1, j = 2, 3
     - channel 2, taps 0 to 3
   * - 4
     - a4*xy, a5*y2, b3*x2, b4*xy
     -
     -
     - channel 2, taps 0 to 3
     - channel 2, j = 0, 1
     - channel 2, taps 4 to 7
   * - 5
     - b5*y2, a6*x3, a7*x2y, a8*xy2
     - fx*dX0, fx*dX1
     -
     - channel 2, taps 4 to 7
     - channel 2, j = 2, 3
     - channel 3, taps 0 to 3
   * - 6
     - a9*y3, b6*x3, b7*x2y, b8*xy2
     - fx*dY0, fx*dY1
     -
     - channel 3, taps 0 to 3
     - channel 3, j = 0, 1
     - channel 3, taps 4 to 7
   * - 7
     - b9*y3
     -
     -
     - channel 3, taps 4 to 7
     - channel 3, j = 2, 3
     - channel 0, taps 0 to 3 (for the next frame)

.. list-table:: SRAM ports and register loads by edge
   :header-rows: 1
   :widths: 6 12 14 14 14 14 26

   * - Edge
     - G0 to G3 port 1
     - T0, T1 port 1 samples
     - T0, T1 port 0 write-back
     - H0 ports
     - H1 ports
     - Other loads
   * - E_0
     -
     - channel 1, word 0
     - channel 3, word 1 (previous frame's update)
     -
     - data of the port-1 read captured
     - error sample S_1, references of channels 2 and 3 shift
   * - E_1
     -
     - channel 1, word 1
     - channel 0, word 0
     -
     - port 0 writes the previous frame's word
     - DAC lane 2 loads (previous frame's sample)
   * - E_2
     - step's four addresses sampled
     - channel 2, word 0
     - channel 0, word 1
     -
     -
     - error sample S_2
   * - E_3
     - data captured beside the banks
     - channel 2, word 1
     - channel 1, word 0
     - port 1 samples word (n - D) mod 256
     -
     - DAC lane 3 loads (previous frame's sample)
   * - E_4
     -
     - channel 3, word 0
     - channel 1, word 1
     - data captured
     -
     - error sample S_3, references of channels 0 and 1 shift
   * - E_5
     -
     - channel 3, word 1
     - channel 2, word 0
     - port 0 writes word n mod 256
     -
     - DAC lane 0 loads, update enable of the next frame decided
   * - E_6
     -
     - channel 0, word 0 (next frame)
     - channel 2, word 1
     -
     -
     - error sample S_0 (for the next frame)
   * - E_7
     -
     - channel 0, word 1 (next frame)
     - channel 3, word 0
     -
     - port 1 samples word (n - D) mod 256
     - DAC lane 1 loads, step accepted, corrected coordinates and set load

Port 0 of every bank also serves the AXI memory windows at the edges given in
Syrma-DPD interface, section Memory windows. Port 0 of G0 to G3 serves nothing
else. With adaptation on, port 0 of T0 and T1 is busy at every edge.

Step input
==========

step_ready is a registered output, high during frame cycle 7 only, and only
while RUN is set, the core domain is out of reset and not in its early reset
cycle, and the configuration-reset drain is not active. A step is accepted at E_7
when step_valid and step_ready are both high. There is no queue, so the accepted
step always starts its correction in cycle 0 of the next frame and the latency to
the DAC is fixed. At most one step is accepted in a frame.

The set index s is step_data[68:64]. When step_data[71:69] is not zero the
sticky SET_ERR bit is set and the step uses s, which is the index modulo 32. The
step register holds the coordinates and set index for at least the 8 cycles
after acceptance.

Field correction
================

Polynomial
----------

The polynomial unit (syrma_field_poly) has four multipliers. With x and y the
main-field coordinates::

   x2  = (x*x)  >>> 15      xy  = (x*y)  >>> 15      y2  = (y*y) >>> 15
   x3  = (x2*x) >>> 15      x2y = (x2*y) >>> 15      xy2 = (x*y2) >>> 15
   y3  = (y2*y) >>> 15

   S_x = a0*2^14 + a1*x + a2*y + a3*x2 + a4*xy + a5*y2
         + a6*x3 + a7*x2y + a8*xy2 + a9*y3                 (36 bits, exact)
   P_x = S_x >>> 14                                        (22 bits)

P_y is formed alike with b0 to b9. The monomials are 17 bits wide because
x = -32768 gives x2 = +32768. P_x and P_y are registered at relative edge E_8
(E_0 of frame A + 1) and held until the next step's E_8. Each of the nine
products is at most 2 x 32768 in magnitude after scaling, so P fits 22 bits with
room to spare.

Every multiplier input comes from a register of the unit. The operands of cycle
r are loaded at E_(r-1), except x2 and y2 of cycle 2, which the multipliers take
from the monomial registers loaded at E_1. Every sum adds three terms, so the
fourth product of cycles 5 and 6 is held for one edge and added with the next
pair.

.. list-table:: Polynomial schedule (relative edges)
   :header-rows: 1
   :widths: 10 36 54

   * - Edge
     - PM0, PM1, PM2, PM3 registered
     - Other loads
   * - E_0
     -
     - operands x, x, y, a1 and x, y, y, x of cycle 1
   * - E_1
     - x*x, x*y, y*y, a1*x
     - x2, xy, y2, and operands x, y, x, y of cycle 2
   * - E_2
     - x2*x, x2*y, x*y2, y2*y
     - x3, x2y, xy2, y3, and S_x = a0*2^14 + a1*x
   * - E_3
     - a2*y, b1*x, b2*y, a3*x2
     -
   * - E_4
     - a4*xy, a5*y2, b3*x2, b4*xy
     - S_x += a2*y + a3*x2, S_y = b0*2^14 + b1*x + b2*y
   * - E_5
     - b5*y2, a6*x3, a7*x2y, a8*xy2
     - S_x += a4*xy + a5*y2, S_y += b3*x2 + b4*xy
   * - E_6
     - a9*y3, b6*x3, b7*x2y, b8*xy2
     - S_x += a6*x3 + a7*x2y, S_y += b5*y2, a8*xy2 held
   * - E_7
     - b9*y3
     - S_x += a9*y3 + a8*xy2, S_y += b6*x3 + b7*x2y, b8*xy2 held
   * - E_8
     -
     - P_x = S_x >>> 14, P_y = (S_y + b9*y3 + b8*xy2) >>> 14

The operand registers load the coordinates at E_0, a cycle ahead of their first
products, so that no multiplier takes its input straight from the step register.
That register is placed with the step input on the north edge, and its wire
across the grid row to the unit (about 0.9 ns) now ends at a register. In
release 1.7 the wire ran into the multipliers within cycle 0, and 62 setup
checks into the product and monomial registers failed under the switching
windows (section Switching windows). The operands of cycles 2 and 3 also take x
and y from the step register, which holds them for 8 cycles (section Step
input). The grid adds P_x and P_y into main X and main Y at E_10 (section Grid),
so the unit keeps a cycle to spare and no latency changes. When a step follows
at the next E_7, its E_0 is the previous step's E_8, at which only the operand
registers load for the new step and only P_x and P_y for the previous one.

Grid
----

The grid unit (syrma_field_grid) has two multipliers and reads port 1 of G0 to
G3. For the X coordinate::

   u  = x + 32768          (offset binary, {~x[15], x[14:0]})
   t  = 31*u               (21 bits)
   i  = t[20:16]           (0 to 30)
   fx = t[15:0]

j and fy are formed from y alike. Because i is at most 30, the upper neighbor
i + 1 always exists. Point (i, j) of the 32 x 32 grid lies in bank b = 2 j[0] +
i[0] at word {j[4:1], i[4:1]}. The four neighbors g00 = G(i, j), g10 = G(i + 1,
j), g01 = G(i, j + 1) and g11 = G(i + 1, j + 1) therefore lie in four different
banks. Bank b reads the neighbor whose i parity is b[0] and whose j parity is
b[1], at its own address. Each residual component (X from bits [15:0], Y from
bits [31:16]) is interpolated with no weight of 1 - f::

   q0  = g00 + ((fx*(g10 - g00)) >>> 16)
   q1  = g01 + ((fx*(g11 - g01)) >>> 16)
   res = q0  + ((fy*(q1 - q0))   >>> 16)

The fractions are zero-extended to 17 bits and the differences are 17-bit
signed. The main results are main X = sat16(P_x + res_X) and main Y = sat16(P_y
+ res_Y).

.. list-table:: Grid schedule (relative edges)
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Loads
   * - E_0
     - t, i, j, fx, fy
   * - E_1
     - the four bank address registers beside the banks
   * - E_2
     - port 1 of G0 to G3 samples the addresses (csb1 is low in this cycle only)
   * - E_3
     - the 128 data bits, into registers beside the banks with no logic between
   * - E_4
     - the four differences g10 - g00 and g11 - g01 of X and Y (dX0, dX1, dY0,
       dY1)
   * - E_5
     - GM0 = fx*dX0, GM1 = fx*dX1
   * - E_6
     - GM0 = fx*dY0, GM1 = fx*dY1, and q0 and q1 of X
   * - E_7
     - q0 and q1 of Y, and the two differences q1 - q0
   * - E_8
     - GM0 = fy*eX, GM1 = fy*eY
   * - E_9
     - res_X, res_Y
   * - E_10
     - main X and main Y, held until the next step's E_10

The SRAM returns data half a cycle after the sampling edge, so the data capture at
E_3 has about half a period. Its slack rests on the macro's typical-only view
scaled to the corner (section SRAM timing scale) and is an estimate.

Subfield
--------

The subfield unit (syrma_subfield) has one multiplier::

   sx' = sat16((g00*sx + g01*sy) >>> 14)
   sy' = sat16((g10*sx + g11*sy) >>> 14)

SM0 forms g00*sx, g01*sy, g10*sx and g11*sy at relative E_0 to E_3. The results
are registered at E_10, with the main results, and held until the next step's
E_10.

Corrected coordinates and set
-----------------------------

At relative E_15 (E_7 of frame A + 1) the corrected-coordinate registers x_c and
the frame set register s load the step's four results and its set index. Frame
A + 2 is the first frame whose sample uses them. In frames without a new step
they keep their values. Core reset clears them to 0 and set 0. In the formulas
below x_c(n) and s(n) are the values of these registers during frame n.

Coefficient registers are read by the units when they are used. A coefficient
written while a step is in correction can give that step a mix of old and new
values, so software writes coefficients with RUN clear.

FIR
===

The FIR (syrma_fir) has TAPS/2 multipliers shared by the four channels::

   y_c(n) = sat16( (sum over k = 0 .. TAPS-1 of h(s(n), c, k) * x_c(n-k)) >>> 13 )

with x_c(m) = 0 for m before frame 0. The sample delay lines are flops (4
channels x (TAPS - 1) x 16 bits), shift at each frame boundary and are cleared by
core reset.

Tap pair p (tap 2p in bits [15:0], tap 2p + 1 in bits [31:16]) of set s and
channel c lies in bank T(p mod 2) at word {s[4:0], c[1:0], p div 2}, so word j (0
or 1) of T0 holds pair 2j and word j of T1 holds pair 2j + 1. Every TAPS value
uses both banks. In every cycle port 1 of T0 and T1 samples word {s(n), c, j} at
E_(2c+j-2), and the word is captured into the tap register at E_(2c+j-1). The tap
register therefore holds word j of channel c during cycle 2c + j of frame n. For
channel 0 the reads are made at E_6 and E_7 of frame n - 1. The products of taps
0 to TAPS/2 - 1 are formed in cycle 2c and the rest in cycle 2c + 1. Words that
hold no tap of the chosen TAPS are not read (csb1 stays high), and the tap
register keeps word 0 in their cycle.

The word that port 1 samples at an edge is held in the FIR's read address
register, which loads it at the edge before. A cycle that follows frame cycle 4,
5 or 6 reads s(n + 1), which set_next holds from E_7 of frame n - 1 on, and the
cycle that follows cycle 7 reads the value that set_current takes at that E_7.
The register therefore takes its set from set_next in frame cycles 4 to 7 and
from set_current in cycles 0 to 3. Core reset sets it to the word of cycle 0
of set 0, which is the word that the set registers and the frame counter give
in reset. The port-1 address registers and csb1 follow it one edge later, as
before.

The memory access unit compares an AXI tap write with this register to decide
the hold of Syrma-DPD interface, section Requests that meet. The set registers
are placed in the north band beside the step input, and the hold steers the
select of the tap banks' port-0 registers in the south row. On the release 1.7
layout the wire from the set registers through the hold into the write-data
select took about 11.7 ns with four repeaters and failed under switching
windows (section Switching windows, Results). With the register that wire ends
one edge earlier in a register of its own, and the hold, the skipped LMS
write-backs and every response edge are the same in every cycle. The word bit
of the register is the complement of the frame counter's bit 0 at every edge.
Synthesis keeps equal and complementary registers, and the synthesized netlist
holds all eight bits with the core reset of the set registers.

y_c(n) loads DAC lane c's output register at E_(2c+5) of frame n, which is E_1
and E_3 of frame n + 1 for channels 2 and 3.

Step-to-DAC latency
-------------------

For a step accepted at edge 0, the first bit of lane c's word (frame bit high)
appears right after edge 22 + 2c. The step's results load at edge 16 (relative
E_15), frame A + 2 begins after it, and E_(2c+5) of that frame is edge 22 + 2c.
The latency is the same for every step because acceptance happens only at E_7.

DAC lanes
=========

A DAC lane (syrma_dac_lane) sends the word that it loads at edge L during the 8
cycles after L, two bits per cycle, in the format of Syrma-DPD interface, section
DAC lanes. Data and frame leave flops clocked on the rising edge of core_clk. The
forwarded clock dacN_clk comes from a flop on the falling edge of core_clk
(syrma_clock_divider) through the clock buffer u_divider/u_clock_buffer, on whose
output dacN_fclk is defined, and then through buffers only. It rises at the
falling core_clk edge in the middle of bits 0, 2, 4 and 6 and falls at the one in
the middle of bits 1, 3, 5 and 7. Each lane sends one word in every frame. After
core reset the lane's clock, data and frame stay low until its first word loads,
which is y_c(0) at E_(2c+5) of frame 0.

DAC window
----------

The lane must keep data and frame stable from 5.0 ns before to 5.0 ns after each
dacN_clk edge at the ports (Syrma-DPD interface, section Ports). Data changes at
a rising core_clk edge and the forwarded clock edge follows at the falling edge,
6.25 ns later, in the middle of the 12.5 ns bit. Let t_d be the delay from the
rising core_clk edge at the block's clock port to a data or frame port, and t_c
the delay from the falling edge to the dacN_clk port. Then

* the setup margin is 6.25 + (t_c - t_d) - 5.0 = 1.25 + (t_c - t_d) ns, and
* the hold margin is 6.25 - (t_c - t_d) - 5.0 = 1.25 - (t_c - t_d) ns.

With the lane target of 0.5 ns between the clock, data and frame delays of one
lane, setup keeps 1.25 - 0.5 - 0.4 = 0.35 ns after the setup uncertainty for
duty-cycle error of core_clk at the lane's leaf, and hold keeps 1.25 - 0.5 -
0.05 = 0.7 ns. The target must hold at both corners, so the clock and data paths
of a lane are built from the same kinds of cells on one clock leaf (section Clock
trees), to make them scale alike from ss to ff.

Secondary-path model and history
================================

The model (syrma_adapt) has two multipliers::

   r_c(n) = sat16( (sum over j = 0..3 of m(c, j) * x_c(n-j)) >>> 14 )

MM0 and MM1 form channel c's four products in cycles 2c (j = 0, 1) and 2c + 1 (j
= 2, 3) of frame n. The history pointer is p(n) = n mod 256 and is cleared with
the frame counter.

History bank H0 holds channels 0 and 1, and H1 channels 2 and 3, one sample in
each 16-bit half (channel 2m in bits [15:0]). Port 0 of H0 writes word p(n) with
{r_1(n), r_0(n)} at E_5 of frame n, and port 0 of H1 writes word p(n) with
{r_3(n), r_2(n)} at E_1 of frame n + 1. In frame m, port 1 of H0 samples word (m -
D) mod 256 at E_3, and the reference shift registers of channels 0 and 1 shift at
E_4 (ref_c[k] takes ref_c[k - 1], ref_c[0] takes r_c(m - D)). Port 1 of H1
samples word (m - D) mod 256 at E_7, and channels 2 and 3 shift at E_0 of frame m
+ 1. During the LMS product cycles of frame n's update, ref_c[k] = r_c(n - 1 - D -
k) for k = 0 to TAPS - 1. Because D is at least 1, a history write and read of
the same word never fall on one edge. The reference registers are cleared by
core reset. Samples from before frame 0 and history words not written since the
last core reset read as whatever the memory holds, and the set-run rule keeps
them out of every update. No H1 word is written for frame -1 after core reset.
The first H1 write after core reset is word 0 with {r_3(0), r_2(0)} at E_1 of
frame 1, and word 255 keeps what it held before the reset.

LMS update
==========

The update of channel c in frame n changes the tap words that the FIR reads for
channel c in frame n::

   h'(k) = sat16( h(k) + ((e*ref_c[k] + dither_k) >>> MU_SHIFT) ),  k = 0 .. TAPS-1
   dither_k = rotr32(L, 4k) & (2^MU_SHIFT - 1)

e is the error word taken for channel c, e*ref_c[k] is an exact 32-bit product,
and the sum is formed in 34 bits. The dither is 0 when MU_SHIFT is 0. L is the
dither LFSR's state during cycle 2c of frame n. Dithered rounding lets updates
smaller than one tap LSB still act on average.

Dither LFSR
-----------

The LFSR is a 32-bit Galois register::

   L_next = (L >> 1) ^ (L[0] ? 32'h80200003 : 32'h0)

Core reset sets L to 32'h00000001, which is its state during cycle 0 of frame 0.
It advances at every core_clk edge after that, so its state during absolute
cycle t = 8n + q is the t-th successor of 1.

Error sample and products
-------------------------

Channel c's error sample edge is S_c = E_((2c-2) mod 8), which is E_6 of frame n -
1 for channel 0 and E_0, E_2 and E_4 of frame n for channels 1, 2 and 3. At S_c
the LMS operand register takes the newest error word of channel c. That is a word
popped from the error FIFO at S_c itself (bypass), else the unused word in the
channel's error register, else none. A word is taken once. A word that is
replaced before it is taken is counted in OVERRUN. Words are taken at S_c also
when no update is made, and are then discarded without a count.

LM0 to LM(TAPS/2 - 1) form the products of taps 0 to TAPS/2 - 1 in cycle 2c - 1
and those of the other taps in cycle 2c.

Write-back
----------

A tap word whose two taps are both below TAPS/2 is added, saturated and
registered at E_(2c) and written by port 0 of its bank at E_(2c+1). Every other
word is registered at E_(2c+1) and written at E_(2c+2).

.. list-table:: Port 0 write edges of channel c
   :header-rows: 1
   :widths: 20 40 40

   * - TAPS
     - Written at E_(2c+1)
     - Written at E_(2c+2)
   * - 8
     - word 0 of T0 and of T1
     - word 1 of T0 and of T1
   * - 6
     - word 0 of T0
     - word 0 of T1, word 1 of T0
   * - 4
     - word 0 of T0
     - word 0 of T1

The FIR reads the same word again 8 cycles after its previous read, which is
after the write-back, so frame n + 1's output uses frame n's update. A word of a
channel that makes no update is not written (csb0 stays high).

Set-run rule
------------

An error measured in frame n comes from outputs made D frames earlier, and the
oldest reference sample in the update, r_c(n - D - TAPS), depends on x_c back to
frame n - D - TAPS - 3. An update is therefore made only if every frame from n -
D - TAPS - 3 to n used set s(n). The enable of frame n, for all channels, is
decided at E_5 of frame n - 1::

   en(n)  = ADAPT and run(n) >= D + TAPS + 3
   run(n) = 0                             for n = 0 or s(n) != s(n-1)
            min(run(n-1) + 1, 511)        otherwise

A restart event sets the running count to 0 at once, so events at or before E_5
of frame n - 1 give run(n) of at most 1. The restart events are core reset, a
write of DELAY, a write of any SEC_M register and a write to the tap window that
is made. For a write whose AXI handshake completes at edge X, the count is held
at 0 at the core_clk edges X + 1 and X + 2, and an enable decided at either of
them is false. An enable decided at E_5 is also cancelled when the count is held
at 0 at E_6 or E_7 of the same frame, before the enable is applied, because the
delayed reads of that frame may already use a new D. The count then advances from
the first E_5 after X + 2, which gives run = 1. A change of set restarts the count through s(n) differing from s(n -
1). Restarting on coefficient and tap writes keeps errors caused by the old
values from updating the new ones.

A word is written back only if en(n) holds, a word was taken at S_c, ADAPT was
still set and the configuration-reset drain not active at the edge before the
write edge, and no AXI tap read takes that port at the write edge. Clearing
ADAPT therefore stops write-back within 2 cycles, and LMS_IDLE reads 1 once
ADAPT is clear and no write-back can follow.

Error path
==========

ADC lane and error FIFO
-----------------------

An ADC lane (syrma_adc_lane) clocks every one of its registers from adcM_clk
through the input buffer and a small local tree, with no delay on the clock.
Each of the four data bits passes a delay line of its own (syrma_data_delay,
seven sky130_fd_sc_hd__clkdlybuf4s50_1 cells) placed beside its pin. The line
holds each nibble past the edge that launched it, so the nibble is captured by
the next, opposite edge. The rising-edge register rise_q therefore takes the
nibble launched on the falling edge before, and the falling-edge register fall_q
the nibble launched on the rising edge before. At each rising edge the
deserializer shifts in the nibble in rise_q and then the one in fall_q, which
follow each other at the port. The nibble and word phase comes from alignment
(Syrma-DPD interface, section ADC lanes) and is frozen while ALIGN is clear.
Alignment searches pairs that start in either register, so it finds a pair that
the board starts on either edge.

A word is written into the error FIFO at the rising edge at which its last
nibble enters the deserializer, only while the lane is locked and its ALIGN bit
is clear. An entry is 17 bits, the channel bit (0 for the pair's first word) and
the word. The table counts from the port edge that launches the word's last
nibble. Each edge reaches the lane's registers I later (section ADC capture
window).

.. list-table:: FIFO write of a word
   :header-rows: 1
   :widths: 40 16 22 22

   * - Last nibble launched on
     - Captured by
     - Capture edge
     - FIFO write
   * - a rising edge (pairs that start on a falling edge)
     - fall_q
     - 12.5 ns
     - 25.0 ns
   * - a falling edge (pairs that start on a rising edge)
     - rise_q
     - 12.5 ns
     - 37.5 ns

The kit's simulation models give the line's cells no delay. In RTL and netlist
simulation the cell takes its delay from the project's own model of it, 0.25 ns,
the least that the cell's ff_n40C_1v95 Liberty gives, so the line is 1.75 ns. A
nibble that changes up to 1.2 ns before or after its edge is then captured by
the next, opposite edge, as in silicon, and one that changes more than 1.75 ns
before its edge is taken by that edge itself.

The error FIFO (syrma_error_fifo) has 4 entries, its write side on adcM_clk,
3-bit Gray pointers and a two-flop synchronizer in each direction, with no reset
on the pointer synchronizers. The core pops one entry in every cycle in which
the synchronized write pointer differs from the read pointer and the read side
is not holding, and the popped word goes to the error register of channel 2m
plus the channel bit. A lane delivers two words per frame, so the FIFO cannot
fill while the core runs (section ADC clock tolerance). A word that finds it
full is dropped.

ADC-to-error latency
--------------------

The latency from the port edge that launches a word's last nibble to the load of
its error register is the FIFO write of the table above, then I, then t_p, the
write pointer's clock-to-output and path and the setup of the first synchronizer
flop. Up to one core cycle follows to the core edge that samples the pointer,
one more for the second synchronizer flop and one for the pop. I is 1.0 to 1.5
ns at ss and 0.4 to 0.6 ns at ff (section ADC capture window). t_p is about 1.6
ns at ss and 0.5 ns at ff (sdfrtp_1 clock-to-output, a short wire and sdfxtp_1
setup, from the kit's Liberty).

.. list-table:: ADC-to-error latency
   :header-rows: 1
   :widths: 50 26 24

   * - Case
     - Latency
     - Figure
   * - least: last nibble launched on a rising edge, pointer sampled at once,
       ff, adcM_clk at 24.75 ns
     - 24.75 + I + t_p + 25 ns
     - 50.65 ns, 4.05 cycles
   * - most: last nibble launched on a falling edge, pointer just missed, ss,
       adcM_clk at 25.25 ns
     - 37.875 + I + t_p + 12.5 + 25 ns
     - 78.475 ns, 6.28 cycles

In RTL simulation I and t_p are 0, and the range is 49.75 to 75.375 ns, 3.98 to
6.03 cycles. A first synchronizer flop that goes metastable resolves to the old
or the new pointer, and the old one is taken at the next core edge, which the
most already counts. For one board framing the latency varies by one cycle across the
crossing. The whole range is less than a frame, so software sets D to the
detector's delay in frames within one sample. The error word then waits for its
channel's sample edge S_c, at most 7 cycles.

Error path budget
-----------------

An error word must reach the tap memory within 18 core cycles of its last bit at
the port, counted from the port edge that launches its last nibble. The table gives
the worst case: adcM_clk at the slow end of its range (25.25 ns), a pair that
starts on a rising edge, the write pointer just missing a core edge and the word
just missing its channel's sample edge.

.. list-table::
   :header-rows: 1
   :widths: 58 18 24

   * - Stage
     - Adds (ns)
     - Total (ns)
   * - last nibble launched at the port
     -
     - 0
   * - captured by rise_q at the next, opposite edge
     - 12.625 + I
     - 12.625 + I
   * - FIFO write at the next rising edge
     - 25.25
     - 37.875 + I
   * - write pointer taken by the first synchronizer flop (t_p, then the next
       core edge)
     - 12.5 + t_p
     - 50.375 + I + t_p
   * - second synchronizer flop
     - 12.5
     - 62.875 + I + t_p
   * - pop into the error register
     - 12.5
     - 75.375 + I + t_p
   * - wait for the channel's sample edge S_c (bypass, at most 7 cycles)
     - 87.5
     - 162.875 + I + t_p
   * - first-half and second-half products
     - 25.0
     - 187.875 + I + t_p
   * - add, saturate, write-back register
     - 12.5
     - 200.375 + I + t_p
   * - port 0 samples the write
     - 12.5
     - 212.875 + I + t_p

The clock edges alone take 212.875 ns, 17.03 cycles, and I + t_p comes on top.

.. list-table:: Worst case of the error path
   :header-rows: 1
   :widths: 28 24 24 24

   * - Corner
     - I + t_p (ns)
     - Worst case
     - Left of 18 cycles
   * - ss_100C_1v60
     - 3.1
     - 215.975 ns, 17.28 cycles
     - 9.025 ns
   * - ff_n40C_1v95
     - 1.1
     - 213.975 ns, 17.12 cycles
     - 11.025 ns
   * - RTL simulation
     - 0
     - 212.875 ns, 17.03 cycles
     - 12.125 ns

The capture at the next, opposite edge costs the extra half-bit, and the slow
ADC clock adds 0.375 ns over its three half periods, so the worst case exceeds
17 cycles by 0.375 ns + I + t_p, at most 0.28 cycles, and stays within the
requirement's 18 cycles at both corners. A metastable first synchronizer flop
adds nothing beyond the table, which already takes the latest core edge that can
sample the pointer, so no cycle is kept in reserve for it. A pair that starts on
a falling edge is written half an ADC period (12.625 ns) earlier and takes at
most 16.27 cycles at ss.

ADC clock tolerance
-------------------

The design supports adcM_clk within 1% of 40 MHz, 24.75 to 25.25 ns. A lane
writes one word for each of its two channels in every four adcM_clk cycles, and
each channel takes at most one word per frame, at its sample edge S_c. When the
two rates differ by one part in N, the words slide against the frame by one
frame in every N frames, 100 frames at 1%.

* At the fast end a channel finds a second word before its sample edge once in
  N frames. The newer word replaces the older one, and OVERRUN counts one. With
  both lanes 1% fast, OVERRUN grows by 4 in every 100 frames and saturates at
  65,535 after about 1.6 million frames. No frame goes without a word.
* At the slow end a channel finds no new word at its sample edge once in N
  frames. That frame makes no update for the channel, and nothing is counted.
* Near the nominal frequency, a word that pops within one core cycle of its
  sample edge can be taken at that edge or at the next one, so a frame with no
  update can be followed by one with an overrun.

The slide changes by one the frame in which a word is used, as the latency range
of section ADC-to-error latency does, so D aligns the reference with the error
within one sample at either end.

The core pops a word in the first cycle in which the synchronized write pointer
shows it, at most 37.5 ns + t_p after its write, and the moved read pointer
reaches the write side through two adcM_clk flops, at most 50 ns later. An entry
is therefore seen in use for at most about 90 ns, while words are written 49.5
to 50.5 ns apart. When a word is written at most one earlier entry is still in
use, so the FIFO cannot fill while core_clk runs. It stays empty through a
core reset, because the read side then holds its pointer equal to the
synchronized write pointer. It fills only if core_clk stops while a lane writes.
Four words are then kept and later ones are dropped without a count. When
core_clk runs again the four are popped as new words, unless a core reset comes
first.

The ADC domains are timed at 25 ns. At the fast end their paths have 0.25 ns
less in a full cycle and 0.125 ns less in a half cycle, which the setup slack of
every adcM_clk path at ss_100C_1v60 must cover. The capture paths keep more than
5 ns (section ADC capture window).

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 14 26 28 32

   * - Banks
     - Contents
     - Port 1 (read only)
     - Port 0 (read and write)
   * - G0 to G3
     - calibration grid, 1,024 points
     - step read, one per accepted step
     - AXI reads and writes
   * - T0, T1
     - 32 tap sets x 4 channels x TAPS taps
     - FIR read, every cycle
     - LMS write-back at every edge with adaptation on, AXI
   * - H0, H1
     - filtered-reference history, the last 256 frames of each channel
     - delayed read, one per frame
     - history write, one per frame, and AXI reads

Every SRAM address, mask, chip-select and write-enable pin is driven from its
register through a pair of inverters at the pin, a sky130_fd_sc_hd__clkinv_16
within about 15 um of the pin and another clkinv_16 beside it. The macro's
Liberty limits the slew on its address and mask pins to 0.04 ns at 10 to 90%,
which is about 0.030 ns in the cells' 20 to 80% terms. A buffer cannot meet it at
ss, because its weak first stage sets its output edge (buf_8 and clkbuf_16 give
0.049 to 0.054 ns into 8.9 fF at ss_100C_1v60), while a clkinv_16 fed by a sharp
edge gives about 0.037 ns. A clkinv_8 in front leaves the pin at about 0.041
ns, so the first stage is a clkinv_16 as well. The pair's first inverter needs
an input edge under about 0.15 ns at ss, which repair gives its driver. A pin
still over the limit, such as a mask pin at 0.0401 ns behind a feed at
0.148 ns (run 032), has its feed driven by a buf_16 of its own beside the pair.
Sign-off holds the pins to the Liberty's own limit. SRAM address and data registers carry no reset. Memory contents survive
every reset.

Register file
=============

The register file (syrma_axi_regs) runs on cfg_clk and is the AXI4-Lite slave
of Syrma-DPD interface, section AXI4-Lite. The AXI inputs arrive 11 ns into the
25 ns cycle, which leaves 14 ns for logic and wire from a pin to a register, and
the 32 read data registers are spread over the north band. Each address is
therefore decoded one edge before its handshake, and the handshake edge takes
the decision from a register.

s_axi_arready rises at the edge after the slave is idle with s_axi_arvalid high,
and s_axi_awready and s_axi_wready at the edge after it is idle with
s_axi_awvalid and s_axi_wvalid high and no read waiting. At that edge the
address is decoded into a target register. Each ready output is high for one
cycle, so the handshake, if any, follows at the next edge, and AXI requires the
master to hold the address until then. At the handshake edge X the read mux,
the response codes, the register write enables and the request handed to the
core take their target from these registers. Registers and status are still
sampled at X, so every response keeps its edge and its value.

.. list-table:: Decode registers of u_regs
   :header-rows: 1
   :widths: 18 10 30 42

   * - Register
     - Bits
     - Loaded at
     - Used at the handshake edge by
   * - read_target_q
     - 20
     - the edge at which s_axi_arready rises
     - read mux, s_axi_rresp, request bank and word
   * - write_target_q
     - 20
     - the edge at which s_axi_awready rises
     - register write enables, restart, s_axi_bresp, request bank and word

A target holds the register and memory hits, the register offset (address bits
[8:2]) and the bank and word of a memory window. The decode registers carry no
reset, because each is loaded at the edge before every handshake that uses it.

A memory-window access is handed to the core (syrma_mem_access) in request
registers that load at the handshake edge X through u_regs.u_request_gate. They
carry no reset, so that an access held through a configuration reset completes
as it was handed over. Write, bank and word are held twice, once for the
port-0 registers and the response and once for the select of port 0.

.. list-table:: Request registers of u_regs
   :header-rows: 1
   :widths: 34 10 56

   * - Register
     - Bits
     - Read by
   * - request_write, request_bank, request_word
     - 1, 3, 8
     - port-0 address registers, read data select, done, responses
   * - request_data, request_strobe
     - 32, 4
     - port-0 data and mask registers
   * - select_write, select_bank, select_word
     - 1, 3, 8
     - the hold of Syrma-DPD interface, section Requests that meet, the bank
       selects of the port-0 registers and their load gates, csb0, web0

The register file lies in the north band and the banks' port-0 registers in the
south row. With one set of request registers the path from request_word through
the tap hold compare and the bank select into the port-0 data, mask and load
gate enables crossed the die within the 12.5 ns from a cfg_clk edge to the next
core_clk edge, and on a release 1.8 trial layout 61 such cfg_clk to core_clk
setup checks failed under switching windows, worst -0.72 ns. The select copies
are read only by the memory access unit, so placement puts them beside it. The
long wire then ends at the copies, which have a whole cfg_clk cycle from the
decode registers.

The copies load at the same edges and from the same targets as the request
fields, so from the first access after power-up on they hold the same values
at every edge, and every access keeps its edges and outcome. Before that
access no request has reached the core, and the selects are inactive whatever
the copies hold. Synthesis keeps equal registers apart, and the synthesized
netlist holds all twelve copies on the request gate's clock.

s_axi_rdata and s_axi_rresp load at every edge at which s_axi_arready is high
and the read stays in the register file. With a master that keeps to AXI that
edge is the read handshake, and no input port reaches the read data registers.
s_axi_rvalid still waits for s_axi_arvalid, so a master that lowers
s_axi_arvalid while s_axi_arready is high gets no response, and only the data
and response code change while s_axi_rvalid is low. The read response registers
do not look at the write handshake. Both ready outputs are loaded only while the
slave holds no response and no access in flight, and never together, so a read
handshake never meets a write handshake or the end of an access handed to the
core.

Resets
======

core_rst_n passes through a syrma_reset_sync on core_clk and cfg_rst_n through
one on cfg_clk, and each of these two domains takes the other's reset from that
synchronizer's early output. adc_rst_n passes through one on each adcM_clk and
one on core_clk. The synchronizer is three flops s1, s2 and s3 on the domain
clock, sampling the port, with no asynchronous action of their own. early_n is the AND
of s2 and s3, and the domain reset is s3. A reset therefore takes effect at the third edge
after the port falls, the ready outputs and every SRAM csb0, csb1 and web0 are
forced inactive one edge earlier, and the reset is released at the third edge
after the port rises. The domain logic uses asynchronous-reset flops driven by
s3, which changes only just after a clock edge. test_mode bypasses the
synchronizers, and early_n and the domain reset then follow the port.

.. list-table::
   :header-rows: 1
   :widths: 14 20 44 22

   * - Reset
     - Reaches
     - Effect
     - Minimum assertion
   * - core_rst_n
     - core_clk, cfg_clk through the early output (memory-window responses)
     - step_ready low. Frame counter, history pointer, every core pipeline, FIR
       delay lines, corrected and set registers, error, operand and reference
       registers, LFSR and run count cleared. DAC lanes stopped with clock, data
       and frame low. Error FIFO read sides hold their pointers equal to the
       synchronized write pointers. Memory-window accesses complete with SLVERR.
       Shot pipe and memory contents unaffected.
     - 16 core_clk cycles
   * - cfg_rst_n
     - cfg_clk, core_clk through the early output (drain)
     - AXI ready outputs fall at the early edge, and from the same edge
       step_ready is held low (the drain), which also ends LMS write-back as
       section Set-run rule gives. A transaction in progress gets no response.
       A memory access already handed to the core completes in the SRAM. 16
       cfg_clk cycles after the early edge the registers take their reset
       values, with RUN and ADAPT clear. Steps accepted before step_ready fell
       finish with the old coefficients.
     - 24 cfg_clk cycles
   * - adc_rst_n
     - each lane's capture clock, core_clk (FIFO read hold)
     - Lane capture, deserializer, nibble and word phase and LOCK cleared. FIFO
       write pointer cleared (by this reset only). The read side holds its
       pointer equal to the synchronized write pointer while this reset, in
       core_clk, or core reset is asserted, so the FIFO is empty at release. No
       error word enters the FIFO until the lane has been aligned again.
     - 8 cycles of each ADC clock and 8 core_clk cycles, with the ADC clocks
       running

A reset of one domain alone clears that domain's logic only. After core reset the
adaptation waits for D + TAPS + 3 new frames through the run count.

Minimum lengths
---------------

Each minimum counts from the port's fall, which can come just after a sampling
edge and so costs up to one cycle before s1 sees it.

core_rst_n must be seen by the cfg domain, which takes it from the early output
of the core_clk synchronizer, and must outlast any memory-window access handed
to the core before the cfg domain sees it. That is 1 core_clk cycle to sample, 1
to the early output, up to 2 to the next cfg_clk edge and 4 cfg_clk cycles (8
core_clk cycles) for the longest memory-window access, 12 core_clk cycles in
all. The minimum is 16 core_clk cycles (8 cfg_clk cycles), which leaves 4 cycles
of margin. The core
domain itself needs only 4 of them (sample, early edge, reset edge, one cycle in
reset), because its flops clear asynchronously.

cfg_rst_n must keep the domain in reset until the registers have been cleared at
the end of the drain. That is 1 cycle to sample, 2 to the early edge, 16 of
drain and 1 in which the clear is made, 20 cfg_clk cycles, and the minimum is
rounded up to 24 to cover a memory access handed to the core just before the
early edge. The drain of 16 cfg_clk cycles (32 core_clk cycles) is twice the 16
core_clk cycles in which a step accepted at the early edge reaches the corrected
registers, and it also covers the 8 cycles in which LMS products in flight are
dropped.

adc_rst_n must clear the write pointer, and the cleared pointer must reach the
core through the pointer synchronizer before the read side stops holding. In
each lane that is 1 ADC cycle to sample, 3 to pass the synchronizer and about 2
for the pointer register and the two core_clk synchronizer flops, with margin to
8 ADC cycles. On the core side it is 1 cycle to sample, 3
to pass the synchronizer, 2 for the pointer synchronizer and 1 for the read
pointer to follow, 7 core_clk cycles, taken as 8. The ADC clocks must run during
the reset, because the lane's synchronizer and its flops clear on them.

Reset testbench
---------------

The reset testbench (syrma_dpd_reset_tb) checks that a reset of the
configuration or core domain leaves STATUS showing the lanes' lock. Both ADC
lanes are locked by the ALIGN procedure on TRAIN's reset value, ALIGN is
cleared and the board model sends error words, so STATUS reads 0x0000_000B.
Each run then asserts one reset four times for exactly its minimum length,
once in each quarter of a cfg_clk cycle, in an order drawn from the seed.

.. list-table:: Runs of the reset testbench
   :header-rows: 1
   :widths: 24 76

   * - Run
     - Sequence and check
   * - test=status_after_cfg_reset
     - cfg_rst_n low for 24 cfg_clk cycles, with a STATUS read held valid from
       the release. The read must complete at C5, at most 125 ns after the
       port rises, and answer 0x0000_000B at that edge. MU_SHIFT, written
       before the reset, must then read its reset value.
   * - test=status_after_core_reset
     - core_rst_n low for 16 core_clk cycles while STATUS is read back to back.
       Every answer must be OKAY and 0x0000_000B at its handshake edge, the
       reads must keep their spacing, and dac0_clk must stop in the reset.

The case reset_lock_sync_cleared gives the lock synchronizer the configuration
reset, and status_after_cfg_reset then reads 0x0000_0008 at C5 (make
bench-reset-case). Sign-off runs the testbench as an extra bench in its coverage
and mutants checks, and make bench-seeds runs it at every seed.

Reset distribution
------------------

Each synchronized reset (core and cfg) reaches its asynchronous set and reset
pins through a tree that placement plans in full, from the synchronizer's last
stage to the pins, from where the pins stand after global placement. The tree
is every cell from the last stage forward that leads on to an asynchronous pin:
the test mux, the gate and mux of the early reset, the AND of both early resets
at step_ready, and the planned buffers. Buffers that timing-driven placement
put on these nets are removed before the tree is planned.

The test mux drives the reset's own pins. A leaf buffer (buf_8) stands among a
cluster of at most 32 pins of one unit within 250 um, and a cluster of fewer
than four pins joins the nearest leaf. A leaf that stays over 0.5 ns at ss even
as a buf_16 hands its farther pins to a second leaf. A region buffer (buf_8)
drives up to ten neighbouring leaves within 400 um, whatever their unit, and a
root (buf_16) beside the mux drives up to four regions within 400 um. A root
whose regions stand more than 500 um away reaches them through buf_16 repeaters
on the straight line toward them, no more than 500 um apart. The DAC dividers
capture on the falling edge of core_clk, so their recovery check has half a
cycle. The DAC lanes' leaves therefore have regions and a root of their own,
which the mux drives directly, and the other roots hang on a stem buffer
(buf_16) beside the mux. Both last stages are sdfxtp_4 cells. Repair in the
tree stage took the core reset's mux down to mux2_2, 0.2 ns slower into the
roots, so once the port buffers stand the mux is sized to mux2_8 again and
marked do-not-touch.

The two early resets meet at an AND gate in front of step_ready, close to both
last stages, and the removal check there at ff_n40C_1v95 came to +0.047 to
+0.394 ns with whichever reset came first. A delay cell (dlygate4sd3_1,
reset_meeting_delay0) stands between that gate and step_ready's reset pin, so
that the release comes later after the clock edge. step_ready's recovery check
has a whole cycle and keeps about +7.9 ns at ss.

The other logic cells of the tree drive loads within 250 um directly. Farther
loads, such as the SRAM select flops on the early reset, are reached through a
branch planned in the same way, in which every cluster has a leaf of its own
when the branch holds at most 32 loads, and whose roots hang on a stem. Logic
that reads a reset (the SRAM select terms and the FIFO hold) stands behind a
tap buffer (buf_4) beside the cell that drives the tree net, and is repaired
as data. The planned cells and every net of the tree are marked do-not-touch,
and are sized to 0.5 ns at ss on estimates from the extraction rules, half the
data slew limit, since the routed nets read up to 1.7 times the estimate. The
tree's logic cells are sized too but stay free until the port buffer stands
ahead of the mux.

``make reset-arrival`` lists every cell of each tree and fails where one carries
a name that is neither the tree's own (``core_reset_`` or ``cfg_reset_``, and
``reset_`` for a cell that both trees share) nor one that synthesis gives (a number such as _25023_, or an RTL path). Any other name comes
from a later stage, such as repair's load_slew and rebuffer cells.

.. list-table:: Reset trees on the release 1.4 layout
   :header-rows: 1

   * - Reset
     - Pins
     - Roots
     - Region buffers
     - Leaves
   * - core_rst_n
     - 1,426
     - 18
     - 26
     - 95
   * - cfg_rst_n
     - 50
     - 2
     - 2
     - 5

The counts take in the early reset's branches. The core tree holds 170 cells
from the last stage to the pins and the cfg tree 16, the shared delay cell
counted in both. The worst slew on a tree net is 0.471 ns at ss on the
placement's estimate, and every tree net passes sign-off's electrical check.

.. list-table:: Latest release of the core reset at each unit, ss_100C_1v60, func mode, from the core_clk edge at the port (make reset-arrival)
   :header-rows: 1

   * - Unit
     - Release 1.3 (ns)
     - Release 1.4 (ns)
   * - u_adapt
     - 9.72
     - 6.78
   * - u_dac0 to u_dac3
     - 7.74 to 7.80
     - 5.96 to 5.97
   * - u_fir
     - 9.21
     - 6.76
   * - u_grid
     - 8.43
     - 6.47
   * - u_mem
     - 10.29
     - 6.63
   * - u_poly
     - 6.97
     - 6.47
   * - u_step_in
     - 7.80
     - 7.33
   * - u_subfield
     - 7.37
     - 6.47

u_step_in's latest release is step_ready's, behind the delay cell. The core
reset's worst recovery check, at the DAC dividers' falling edge, has +3.191 ns
at ss (release 1.3 +1.450 ns) and +4.905 ns at ff. Its worst removal check has
+1.512 ns at ss and +0.570 ns at ff. The cfg reset reaches u_regs at 5.89 ns at
ss, with its worst removal +0.323 ns at ff. In shift mode both resets come from
their ports, whose hold paths are false, so no removal check is timed there.

Scan enable distribution
------------------------

scan_en reaches the test enable of every scan flop and clock gate, about 5,570
pins, through a tree that placement plans in the same way as the reset trees.
The buffers and inverter pairs that timing-driven placement put on it are
removed first, and the port then drives the planned tree alone. The tree is
planned with buf_16 cells. A leaf stands among at most 24 pins of one unit within
150 um, a region buffer drives up to 12 leaves within 300 um, and a root drives
one or two regions within 200 um. The roots stand beside the pin on the south
edge and reach their regions through repeaters no more than 180 um apart, the
last of them among the regions that it drives. Where the box between a root
and its regions holds a macro, the repeaters follow a vertical lane clear of
every macro by 10 um, the nearest to the straight way, since a repeater's net
that runs round a macro is far longer than the distance between its pins. A
stem buffer beside the pin drives the roots. The cells are marked
do-not-touch, so that no repair sizes or removes them. The tree stage gives
every clock gate whose leaf stands farther than 150 um away, the copies that
placement made among their registers and the clones of the tree builder with
their enable buffer among them, the scan enable of the nearest leaf, and then
marks the tree's nets as well.

In functional mode scan_en is held at 0 and in shift mode at 1, so every net of
the tree is quiet and its driver holds it against the glitches that its
neighbours couple in. The lengths and the driver follow from the model of
section Glitch analysis, in which every aggressor switches at once. Each
planned net is judged with

* the routed length taken as 1.2 times the rectilinear spanning tree of its
  pins,
* a coupling of 0.10 fF per um (the 90th percentile on the routed scan_en wire
  of run 039) and a grounded wire capacitance of 0.05 fF per um,
* a wire resistance of 0.8 ohm per um to the farthest pin,
* every aggressor edge at 0.020 ns, the fastest seen at ff_n40C_1v95 on run 039,
* the holding resistance of buf_16 at ff_n40C_1v95 at half the supply, 153 ohm
  held low and 482 ohm held high, from the holding decks.

A net passes when the peak stays 0.10 of the supply under the lowest threshold
of its receivers, so at 0.35 of the supply held low and 0.45 held high (the
scan enables of sdlclkp_4 and the scan flops, 0.45 and 0.55). Solved for a
buf_16 driving one buf_16, the model allows about 280 um of routed wire, which
sets the repeater spacing with room for the detour and for the nearest free
site. A leaf of 16 scan enables allows about 470 um and a region of eight
buffers about 680 um, since their pins' capacitance lowers the coupling share.
buf_16 is the strongest holder of the buffers: a buf_8 holds at twice its
resistance. A leaf over the bound is split in halves by place. A single load
over it gets a repeater on the way, where that shortens the longer of the two
nets, and a net over the slew aim of 0.5 ns at ss shares its loads between two
buffers among them. A net that stays over the bound takes the clock nets'
double spacing at global route. Every cell is then taken down to a buf_8
where the model, with the buf_8's holding resistance (305 ohm held low and 964
ohm held high), and the slew aim still hold, which on the release 1.7 netlist
left 5 of the 999 cells at buf_16 and kept the placed utilization at 46.87%.
The leaves that the tree stage gives further clock gates are judged again, and
on the release layout 18 of the tree's 1,304 cells are buf_16.
The planned tree and the model's figure for each net are in
reports/3_place_scan_enable.rpt. The reset trees take the same model: a leaf
or region buffer whose net it leaves over the bound is a buf_16, and a single
load over it gets a repeater on the way. The DAC dividers' branch keeps its
cells, since its recovery check has half a cycle: with a repeater for the bound
on its root it fell from +3.397 to +2.711 ns at ss (run 044).

Timing
======

.. list-table:: Clocks
   :header-rows: 1
   :widths: 16 44 20 20

   * - Clock
     - Source
     - func period
     - shift period
   * - core_clk
     - port, from the chip clock generator
     - 12.5 ns
     - 40 ns
   * - cfg_clk
     - port, edge-aligned with core_clk, timed as synchronous
     - 25 ns
     - 40 ns
   * - dacN_fclk
     - divider on the falling edge of core_clk, defined on
       u_dacN/u_divider/u_clock_buffer/X
     - 25 ns
     - 80 ns
   * - dacN_clk
     - generated on the output port from dacN_fclk
     - 25 ns
     - 80 ns
   * - adcM_clk
     - port, from the detector board, asynchronous to all others
     - 25 ns
     - 40 ns

Setup uncertainty is 0.4 ns and hold uncertainty 0.05 ns in both modes. Timing
is closed at ss_100C_1v60 with 5% OCV derates, and hold is checked at
ff_n40C_1v95 as well. The SRAM has a typical timing view only, which is scaled
to the corners as the next section gives, so every slack on an SRAM pin is an
estimate.

Paths between cfg_clk and core_clk are timed as synchronous, with 12.5 ns
between a launching edge of one and the next capturing edge of the other. The
two trees share no buffer, so such paths get no common-path credit. With both
insertions at 3.5 ns, the 5% derates take about 0.35 ns and the tree mismatch at
most the 0.6 ns skew target, about 1 ns of the 12.5 ns.

The repairs before routing hold setup 0.05 ns and hold 0.1 ns beyond the
constraints. The routed layouts of one flow then kept anywhere from +0.04 to
+0.65 ns of setup at ss (run 044), since routing moves the multiplier paths by
tenths of a nanosecond, so the ECO stage repairs setup up to 0.55 ns on its own
extraction, and a release keeps at least +0.5 ns, the margin that the crosstalk
analysis spends first.

SRAM timing scale
-----------------

The macro's Liberty holds only tt_025C_1v80 figures: clk to dout 0.339 to
0.484 ns, setup 0.103 ns and hold -0.056 ns on every input. The macro is built
from the same devices as the standard cells, so its delays and checks are scaled
by how far the kit's own cells move between corners. scripts/sram_scale.py
interpolates the rise and fall delays of six cells in the kit's Liberty at
tt_025C_1v80, ss_100C_1v60 and ff_n40C_1v95, at input slews of 0.01, 0.03 and
0.06 ns and loads of 2, 5 and 15 fF, which are the sharp edges and light loads
of a memory's periphery. Slower input edges were left out because there the
delay is mostly the input's own ramp, and the ratios stop describing the
transistors.

.. list-table:: Delay ratios of the kit's cells
   :header-rows: 1
   :widths: 40 30 30

   * - Cell (arc)
     - largest ss / tt
     - smallest ff / tt
   * - inv_1 (A to Y)
     - 1.825
     - 0.580
   * - inv_4 (A to Y)
     - 1.805
     - 0.450
   * - nand2_1 (A to Y)
     - 2.266
     - 0.576
   * - nor2_1 (A to Y)
     - 1.860
     - 0.633
   * - buf_4 (A to X)
     - 1.853
     - 0.653
   * - dfxtp_1 (CLK to Q)
     - 2.086
     - 0.620

The largest slow ratio (2.266, nand2_1 falling at 0.01 ns and 15 fF) is the late
scale and the smallest fast ratio (0.450, inv_4 falling at 0.06 ns and 2 fF) the
early scale. With the 5% OCV on top, the SDC derates the macro by 2.379 late and
0.427 early, and applies the pessimistic scale at every corner and in both
modes, because the layout flow times both corners in one session and a derate
cannot follow the corner there. The late derate applies to the macro's delays
and to its setup checks. The early derate applies to its delays. Every hold
constraint of the macro is negative, so the early scale would move it 0.032 ns
toward zero, and this is the pessimistic side. The sign-off command reads an
early check derate under 1 as one that helps, whatever the sign of the check,
so the macro's clock pins carry 0.083 ns of hold uncertainty (0.05 ns plus
0.032 ns, rounded up) in place of that derate. An uncertainty given on a pin
replaces the clock's there, so these pins carry the 0.4 ns setup uncertainty
again as well. make check-sram-scale recomputes
the figures and fails unless the SDC holds them.

At ss the scaled macro reads out 0.45 ns later than with the former 10%
derate, and its setup time grows from 0.103 to 0.245 ns. The effect on each
class of SRAM path is given in the section SRAM clock gates.

The kit also holds an older 32 x 256 macro, sram_1rw1r_32_256_8_sky130, with
Liberty views at SS and FF (1.8 V, 25 C) and at TT for 1.7, 1.8 and 1.9 V and
0, 25 and 100 C. make sram-corner-views reads all seven against their own
TT_1p8V_25C view. They are not a characterisation. Every table of a view is the
typical table times one factor, as the memory compiler's analytical corner
model gives it: 1.1 for SS and 0.9 for FF whatever the cell, the supply ratio
for voltage, and a temperature factor of the wrong sign, which makes the 100 C
view 13 times slower than the typical one. Setup, hold and leakage are the same
in every view, and the clock pin's internal power is one figure for every
operation that falls at the slow corner.

.. list-table:: The older macro's views against its TT_1p8V_25C view
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - View
     - clk to dout (5 fF)
     - setup, hold
     - clock internal power
     - kit cells, nearest corner change
   * - TT_1p8V_25C
     - 0.467 ns
     - 0.165, -0.052 ns
     - 19.03 (view's unit)
     -
   * - SS_1p8V_25C
     - x 1.100
     - x 1.000
     - x 0.909
     - 1.14 to 1.70 (ss_n40C_1v76)
   * - FF_1p8V_25C
     - x 0.900
     - x 1.000
     - x 1.111
     - 0.63 to 0.94 (ff_n40C_1v76)
   * - TT_1p7V_25C
     - x 1.059
     - x 1.000
     - x 0.892
     - 1.13 to 1.39 (ss, 1.76 to 1.60 V)
   * - TT_1p9V_25C
     - x 0.948
     - x 1.000
     - x 1.114
     - 0.72 to 0.93 (ff, 1.76 to 1.95 V)
   * - TT_1p8V_0C
     - x 0.765
     - x 1.000
     - x 1.308
     - no tt corner at 0 C
   * - TT_1p8V_100C
     - x 13.18
     - x 1.000
     - x 0.076
     - 0.89 to 1.16 (tt_100C_1v80)

The cell ratios are those of the six arcs above, at the same slews and loads.
The views do not bear on the scale, which stays at 2.379 late and 0.427 early.
The SS view's 1.1 would give a late derate of 1.155 with OCV, while the kit's
cells move 1.33 to 2.27 at ss_100C_1v60, so it would be optimistic, and being a
fixed factor it is no evidence that 2.266 overstates the macro either. SS at
1.8 V and 25 C also leaves out the slow corner's lower supply and higher
temperature. A product of the SS, 1.7 V and 100 C factors (15.4) rests on the
wrong-signed temperature factor and is no sounder. On the fast side the product
of FF, 1.9 V and 0 C is 0.652, above the early scale of 0.450, so the early
scale stays the pessimistic one for hold. The views' hold is constant, so the
0.083 ns of hold uncertainty at the macro's clock pins stands.

The older macro cannot stand for the used one in any case. Its outline is
376.48 x 446.24 um against 479.78 x 397.5 um, its supplies are vdd and gnd, and
its typical clk to dout is 0.449 to 0.595 ns against 0.339 to 0.484 ns, with a
setup of 0.165 against 0.103 ns. The used macro's typical view bears the same
model's marks: its setup and hold are the compiler's constants at every slew
and its dout table is flat along the input slew. The typical figures that the
scale multiplies are therefore estimates as well.

Slew limits
-----------

The SDC limits the transition on every data net to 1.0 ns (set_max_transition on
the design) and on every clock path to 0.2 ns (set_max_transition -clock_path on
every clock). The SDC is the same at every corner, so both limits bind at
ss_100C_1v60. The timer refuses a limit on a single pin (STA-0100), so the SDC
cannot give any pin, such as an SRAM input, a limit of its own. Sign-off's
electrical check holds the data limit but not the clock-path limit. On the layout
of run 007 it passes at tt_025C_1v80, where the project's clock slew check finds
92 clock pins above 0.2 ns, so that check alone measures the clock-path limit.

.. list-table:: Slew limits
   :header-rows: 1
   :widths: 30 15 55

   * - Paths
     - Limit
     - Measured by
   * - data, on the design
     - 1.0 ns
     - sign-off's electrical check, at every corner and mode
   * - clock, on every clock
     - 0.2 ns
     - the project's clock slew check, at every pin of every clock tree, at
       every corner and mode

The kit's cells allow 1.5 ns at every corner, which is what the flow repaired
to while the SDC set no limit. In the slow tables a slow edge costs a path time
twice. The cell that it drives slows by about 0.3 ns for each ns of input
transition (nand2_1 into 12.6 fF takes 0.26 ns at 0.22 ns, 0.45 ns at 0.63 ns
and 0.79 ns at 1.77 ns), and a flop's setup grows by about 0.4 ns for each ns
of data transition (sdfxtp_1, falling data, 0.45 ns at 0.01 ns and 1.41 ns at
2.5 ns). The setup tables have points at 0.01, 2.5 and 5 ns of data transition
only, so every setup figure between them is a straight-line estimate. Against a
0.22 ns edge, a net at 1.5 ns costs its path about 0.5 ns of the 12.5 ns
period, and a net at 1.0 ns about 0.3 ns. The flow repairs transitions at
ss_100C_1v60 after placement, after the clock tree and after global routing,
against the tighter of Liberty's and the SDC's limits, on estimated wires, while
sign-off judges them on extracted ones. On the layout of run 007, repaired to
Liberty's limit alone, sign-off's electrical check finds 277 pins above 1.0 ns
at ss_100C_1v60 (worst 1.49 ns) and none at tt_025C_1v80 or ff_n40C_1v95, so
the limit asks the repair for a few hundred pins.

Sign-off holds every register clock pin to 150 ps at tt_025C_1v80. Compared at
equal input transition and load, the kit's clock buffers and inverters switch
1.1 to 1.9 times as slowly at ss_100C_1v60 as at tt_025C_1v80, so the ratio
alone does not bound the typical edge. Read cell by cell, an output edge of
0.2 ns at ss_100C_1v60 from any clkbuf, clkinv or the sdlclkp_4 is at most
about 0.145 ns at tt_025C_1v80 (a clkinv_16 rising into 190 fF), inside
sign-off's 150 ps by little, and the clock slew check measures tt_025C_1v80
itself. On the layout of run 007 that check read 0.227 ns at ss_100C_1v60 and
0.140 ns at tt_025C_1v80 at the slowest register clock pin. The limit also covers the pins that
sign-off's 150 ps does not reach, which are the tree's own buffers and inverters,
the clock gates, delay cells, the SRAM clock pins and the forwarded clock ports.
The tree builder's trials aim at 0.17 ns, the clock net repair after the tree
and in the ECO at 0.19 ns, 5% under the limit, because on the layout of run 008
sign-off's extraction gave nine in ten clock pins above 0.17 ns at most 5% more
slew than the flow's own, and the repairs on the global routes at 0.17 ns
(section Clock trees). The limit is
judged on the extracted layout, and the ECO stage fails while a clock pin is
over 0.2 ns at ss_100C_1v60 on its own extraction, which the clock slew check
reads too. Data nets are repaired 20% under their 1.0 ns limit, because
sign-off's extraction read up to 1.036 ns on a select net that the flow had
repaired 5% under it, and 1.007 ns at 10% (run 012). Data nets also keep 20%
of capacitance in hand, because sign-off read an SRAM read data pin at 27.75 fF
against its 27.56 fF where the ECO had held it 10% under (run 028).

ADC capture window
------------------

The lane clock reaches the capture registers with the insertion I, from the
adcM_clk pin to a register's clock pin, through the input buffer and the lane's
own tree. Each data bit reaches its capture register through its delay line,
with the delay L from the data pin. A nibble changes at the pin within 1.2 ns of
its launching edge and is captured by the next, opposite edge, 12.5 ns later.
Hold is checked against the nibble launched at the capturing edge itself, which
can change 1.2 ns before that edge. With the early and late values of L and I
under the 5% derates, the uncertainties of 0.05 ns for hold and 0.4 ns for
setup, and the capture register's t_hold and t_setup,

* hold needs L_min >= 1.2 + I_max + t_hold + 0.05 ns, and
* setup needs 1.2 + L_max + t_setup + 0.4 <= 12.5 + I_min ns.

The line is seven sky130_fd_sc_hd__clkdlybuf4s50_1 cells, each driving the next
one's input or the capture register beside it. The table takes its delay from
the kit's Liberty at that load, the early delay with 0.5 fF of wire at each
stage and the late one with 2 fF, both derated. t_hold and t_setup are the worse
of sdfrtp_1 and sdfrtn_1, which the capture registers are after the scan swap:
t_hold is 0.008 ns for rising and -0.365 ns for falling data at ss and 0.028 and
-0.093 ns at ff, t_setup 0.274 and 0.691 ns at ss and 0.072 and 0.176 ns at ff.
I is estimated for the input buffer and a tree of two levels, 1.0 to 1.5 ns at
ss and 0.4 to 0.6 ns at ff. The cell's rising and falling delays differ, so each
data edge has a row of its own.

.. list-table:: Capture window for the line delay L (ns)
   :header-rows: 1
   :widths: 16 12 18 18 18 9 9

   * - Corner
     - Data
     - L, early to late
     - Lower bound (hold)
     - Upper bound (setup)
     - Hold slack
     - Setup slack
   * - ss_100C_1v60
     - rising
     - 5.25 to 6.01
     - 2.76
     - 11.63
     - 2.49
     - 5.62
   * - ss_100C_1v60
     - falling
     - 4.69 to 5.43
     - 2.38
     - 11.21
     - 2.30
     - 5.78
   * - ff_n40C_1v95
     - rising
     - 2.07 to 2.38
     - 1.88
     - 11.23
     - 0.19
     - 8.85
   * - ff_n40C_1v95
     - falling
     - 1.83 to 2.11
     - 1.76
     - 11.12
     - 0.07
     - 9.02

Hold at ff binds. It holds while the late insertion at ff stays below 0.67 ns,
which at the kit's ratio of 2.5 to 2.8 between the corners is about 1.7 to 1.9
ns at ss. The lane's tree must therefore stay well below the requirement's 4.0 ns
insertion target, and the 0.5 ns skew target among the eight capture registers
of a lane applies as well. Setup leaves more than 5 ns at both corners. A line of
eight cells would add about 0.26 ns of hold slack at ff and take about 0.9 ns of
setup slack at ss.

These figures come from the kit's Liberty tables and an estimated tree, not
from a timing run. The measured insertion, skew and capture slacks come from
sign-off on the routed layout and are recorded in the run records.

Floorplan
=========

Sizes
-----

The block has 17 multipliers of about 16 x 16 bits at TAPS = 8.

.. list-table:: Multipliers
   :header-rows: 1
   :widths: 40 30 30

   * - Unit
     - At TAPS = 8
     - In general
   * - polynomial
     - 4
     - 4
   * - grid
     - 2
     - 2
   * - subfield
     - 1
     - 1
   * - FIR
     - 4
     - TAPS/2
   * - adaptation (model and LMS)
     - 6
     - 2 + TAPS/2
   * - total
     - 17
     - 9 + TAPS

Before the first synthesis the cell count is estimated at about 1,000 cells for a
multiplier with its product register, about 17,000 for the seventeen, and about
4,800 scan flops. Adders, saturation, multiplexers, clock gates and control make
up the rest of the 38,000. Each step of TAPS by 2 adds or removes 2 multipliers,
128 FIR delay-line flops, 128 reference flops, 64 LMS product flops and two
saturating 16-bit adders, about 2,500 cells. TAPS takes 4, 6 or 8 and is set
once, after the first synthesis, to bring the cell count nearest 38,000.

Each macro is 479.78 x 397.5 um (0.191 mm2), 1.53 mm2 for the eight. At 38,000
cells of about 12 um2 the cells take 0.456 mm2, so the core must hold 1.98 mm2 at
46% utilization, 4.31 mm2. A 3:2 rectangle of that area, long side east-west, is
about 2,540 x 1,700 um.

Bands
-----

From north to south the core has five bands.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Band
     - Height
     - Contents
   * - north
     - 180 um
     - step input, AXI slave and register file, grid write path with the
       port-0 registers of G0 to G3, the channel in front of their port-0 faces
   * - grid row
     - 398 um
     - G0 to G3 side by side, centered, 40 um apart, mirrored so that port 1
       faces south
   * - middle
     - 420 um
     - polynomial, grid interpolation, subfield, FIR, model and LMS arithmetic,
       with the shot bus crossing on met3
   * - tap and history row
     - 398 um
     - T0 and T1 west of center, H0 and H1 east of center, port 1 facing north,
       400 um gap at the center
   * - south
     - 300 um
     - four DAC lanes and two ADC lanes against their pins at the center, tap
       and history write-back registers under port 0 of each macro, error
       FIFOs

The macro rows take their height from the macro, 397.5 um. The remaining 904 um
are divided among the other three bands by what they hold. The middle band holds the 17
multipliers and the datapath between the two macro rows, with the 144 shot-bus
wires on met3 (about 100 um of tracks). The south band holds the lanes, the
write-back registers and the wires from the center gap to the lane pins. The
north band holds the register file, whose 640 coefficient bits run south to the
middle band, and the step input. 180 + 398 + 420 + 398 + 300 um gives 1,696 um.

SRAM pins lie on three faces. Port 1's addr1[7:4] lies on the port-0 face,
addr1[3:1] and csb1 on the east face, and addr0[7:1], csb0 and web0 on the west
face. Every macro keeps a channel of at least 40 um on each face that carries
pins, and each macro row is checked against the core width.

Each macro's top edge stands 0.8 um above a line of the router's 6.9 um grid,
and the macro then moves down by less than one met3 pitch (0.68 um) so that
the side-face pins, met3 rectangles 0.38 um high, are centered on met3 tracks.
Such a pin is then reached along its track from the channel. Off its track, it
can be reached only by a via from the one met2 or met4 track over it, and a
passing net that took that track sent grid bank G1's addr1[3] net 140 um round
the macro's corner at 0.067 ns (run 025).

.. list-table:: Macro rows against the 2,540 um core width
   :header-rows: 1
   :widths: 22 48 15 15

   * - Row
     - Macros and channels
     - Width
     - Left at each end
   * - grid
     - 4 x 479.78 um + 3 x 40 um
     - 2,039 um
     - 250 um
   * - tap and history
     - 4 x 479.78 um + 40 um + 400 um + 40 um
     - 2,399 um
     - 70 um

Both rows leave at least 40 um at the outer faces. The tap and history row is
the tight one, and its center gap was narrowed to 400 um to keep 30 um beyond
its end channels.

Pins
----

The step link, AXI4-Lite, core_clk, cfg_clk, core_rst_n and cfg_rst_n are on the
north edge. shot_in is on the west edge and shot_out on the east edge, within the
middle band's height. The DAC and ADC lanes, adc_rst_n, test_mode, scan_en,
scan_in and scan_out are on the south edge, with the lanes at the center. Shot
stage 1 stands beside the west pins and stage 2 beside the east pins, so that
each port budget sees one register and one buffer and the long wire between the
stages has a full period. Each DAC lane's divider flop, data and frame flops and
output buffers stand within 20 um of each other and of their pins. Each ADC
lane's capture flops stand beside their pins.

Every port is placed by the floorplan script at a position given by rule, in
tracks of its layer, and none is left to the pin placer. North and south pins
are on met2, whose tracks are 0.46 um apart, and west and east pins on met3,
0.68 um apart. Each bus stands in bit order with bit 0 to the west or south,
and each group in the order that the chip's neighbours and pads keep, so that
no route to them crosses another.

.. list-table:: Pin groups (positions along the edge from the lower left corner)
   :header-rows: 1
   :widths: 16 8 40 12 24

   * - Group
     - Edge
     - Order, west to east or south to north
     - Pitch (um)
     - Span (um)
   * - step link
     - north
     - step_valid, step_ready, step_data[0] to step_data[71]
     - 0.92
     - 18.63 to 48.99 (to step_data[31]) and 610.19 to 646.07
   * - AXI write address
     - north
     - s_axi_awvalid, s_axi_awready, s_axi_awaddr[0] to [15]
     - 0.92
     - 646.99 to 662.63
   * - AXI write data
     - north
     - s_axi_wvalid, s_axi_wready, s_axi_wdata[0] to [31], s_axi_wstrb[0] to [3]
     - 0.92
     - 1,202.21 to 1,236.25
   * - AXI write response
     - north
     - s_axi_bvalid, s_axi_bready, s_axi_bresp[0] and [1]
     - 0.92
     - 1,794.23 to 1,796.99
   * - AXI read address
     - north
     - s_axi_arvalid, s_axi_arready, s_axi_araddr[0] to [15]
     - 0.92
     - 1,797.91 to 1,813.55
   * - AXI read data
     - north
     - s_axi_rvalid, s_axi_rready, s_axi_rdata[0] to [31], s_axi_rresp[0] and [1]
     - 0.92
     - 2,385.79 to 2,417.99
   * - clocks and core resets
     - north
     - core_clk, cfg_clk, then core_rst_n, cfg_rst_n
     - 1.38, 0.92
     - 1,250.05 to 1,251.43 and 1,296.51 to 1,297.43
   * - shot bus in
     - west
     - shot_in[0] to shot_in[143]
     - 1.36
     - 784.38 to 978.86
   * - shot bus out
     - east
     - shot_out[0] to shot_out[143], each at the height of its shot_in bit
     - 1.36
     - 784.38 to 978.86
   * - DAC lanes
     - south
     - lanes 0 to 3, each dacN_data[0], dacN_clk, dacN_data[1], dacN_frame
     - 4.60
     - 1,215.55 to 1,284.55
   * - ADC lanes
     - south
     - lanes 0 and 1, each adcM_data[0], adcM_data[1], adcM_clk, adcM_data[2],
       adcM_data[3]
     - 9.20
     - 1,362.29 to 1,445.09
   * - ADC reset, test and scan
     - south
     - adc_rst_n, test_mode, scan_out[0] to [7], then scan_en, then scan_in[0]
       to [7]
     - 0.92
     - 1,470.39 to 1,478.67, 1,488.79 and 1,841.15 to 1,847.59

The north ports are shared among the grid row's five gaps, a side region at
each end and three channels, so that their nets come down to the middle band
through every gap rather than through the center channel alone (run 004). Each
gap holds whole channels of the AXI4-Lite, with the write channels west and the
read channels east, and the step link fills the west side region and the first
channel, split between step_data[31] and step_data[32], where main Y ends. A
gap's pins start 8 um inside it. The clocks and resets keep their places of
release 1.4 at the center, beside the core_clk pin that drives the trunk, and
the ADC reset, test and scan ports keep theirs east of the lanes.

The 144 shot pins are centered on the middle band at two met3 tracks, so that
each bit's wire between the two stages runs straight across at one height.

Each lane's clock stands among its own data pins, so that its route to the pads
runs beside theirs and differs in length from each by no more than the lane's
own width. A DAC lane's clock stands between its two data bits, with the frame
east of them, and the ADC lane's clock at the middle of its four data bits. The
DAC pitch of 4.6 um gives each lane 18.4 um for its four output flops, which
stand at the lane's pins. At the ADC pitch of 9.2 um each data pin has a column
of its own above it for the seven delay cells and the capture registers, one
cell a row.

make check-pin-plan reads the pins of the final layout and fails on any signal
port that stands outside its group, out of order, off its edge or layer, at
another pitch than its row's, or, for shot_out, at another height than its
shot_in bit, and on a clock, reset, test or scan port that moved. The case
tests/cases/pin_plan_lane_pins_swapped.sed swaps dac1_clk and dac1_data[0], and
the check must fail on it.

Power grid and IR drop
----------------------

Signals and the block grid use met1 to met4, and met5 is left to the chip grid.
The grid has met1 rails and met4 straps, which are the block's supply pins. The
met4 straps run north-south, 1.6 um wide, every 60 um for each rail, with each
vssd1 strap 30 um east of a vccd1 strap. Each SRAM's vccd1 and vssd1 rings (met3
and met4) are joined by met4 straps over the macro's side columns, which its LEF
leaves free of met4. Each strap runs 24 um past the macro's edge into the rows,
so that it crosses four or five rails of its net and the macro's current spreads
over as many via stacks. Straps that ran 12 um past the edge crossed one or two
rails, and the met1-to-met2 vias under them carried up to 1.06 times their
electromigration limit (section Electromigration). Across the two macro rows only the straps beside and between
the macros continue.

The chip grid crosses the block on met5 in straps that run east-west, 3.2 um
wide. vccd1 and vssd1 straps alternate 90 um apart, so that each rail repeats
every 180 um, and the first vccd1 strap lies 45 um and the first vssd1 strap 135
um above the block's south edge. The block is placed on the chip at that
alignment, and each strap is joined by vias to every met4 supply pin of its own
rail that it crosses wholly. The supply enters the block only at these
crossings. Sign-off is fed at the same points, which scripts/power_sources.tcl
finds in the final DEF and writes to the generated file
signoff/syrma_dpd.power_sources.toml (make power-sources). The layout of run 007
has 250 crossings on vccd1 and 213 on vssd1. The drop hardly depends on the
alignment. With the chip grid 90 um further north, which swaps the rails'
straps, sign-off's worst drop on that layout moves by less than 0.02% of the
supply on either rail.

The static drop limit is 3% of the supply on each rail, 54 mV at the 1.80 V of
the typical corner at which the drop is judged. The drop inside the block adds to
that of the chip's met5 straps and pads, so the block takes half, 1.5% (27 mV),
from the crossings to its cells, and leaves the other half to the chip. A met5
strap across the block alone is about 23 ohm end to end (0.0285 ohm per square,
3.2 um wide), and the SRAM current that one strap carries drops about 6 mV at its
middle, so the chip's half is not spare. The limits hold the block to its
1.5% on each rail, and sign-off judges each rail's figure against it.

The power counts 5 mW for each SRAM, 40 mW for the eight. The logic is
estimated at about 35 mW before the workload's activity is known, about 75 mW
or 42 mA in all. Sign-off counts 64.6 mW in the eight macros and 97.7 mW in all
at the workload (run 012), and measures the drop at that power. A met1 rail
between two straps a distance P apart, fed at both ends, drops i r P^2 / 8, with
r = 0.26 ohm/um for the 0.48 um rail and i the current per um of rail. In the middle band, with 60% of the logic
current on about 200 mm of VPWR rail, i is about 60 nA/um, so half the budget
would allow P of more than 3 mm. The drop therefore does not set the strap
pitch, which follows the macro side columns and the met4 tracks that signals
need. The measured drop comes from sign-off at the workload's power.

Decoupling fill
---------------

The rows are filled after the last ECO. Every stretch of free sites of three
sites or more takes the kit's decap cells (sky130_fd_sc_hd__decap_12, decap_8,
decap_6, decap_4 and decap_3), and plain fill (fill_8 to fill_1) takes only what
no decap fits. A stretch of one or two sites therefore takes plain fill, and one
of five sites takes a decap_4 and a fill_1, because five is no sum of the decap
widths of 3, 4, 6, 8 and 12 sites. Every longer stretch is filled by decaps
alone. The lpflow decap cells are never used.

Two kinds of free site keep plain fill. The site on each side of a padded cell
(conb_1, o21ai_0 and and2_0) takes plain fill, which has no npc, because these
cells break npc.2 beside some neighbours and the decaps carry npc from edge to
edge. The channels between neighbouring macros of a row, under the floorplan's soft
blockages, are kept for the pin buffers of a later placement. The macro halos,
the 5 um clearance at the macros' pin faces and the core margin hold no rows,
and the tap cells keep their places.

On the release 1.5 layout (run 035) the fill places these decaps, as the
finish stage's fill report gives them.

.. list-table:: Decap cells
   :header-rows: 1
   :widths: 40 30 30

   * - Cell
     - Count
     - Area (um2)
   * - decap_12
     - 88,334
     - 1,326,282
   * - decap_8
     - 23,851
     - 238,739
   * - decap_6
     - 10,574
     - 79,381
   * - decap_4
     - 10,146
     - 50,779
   * - decap_3
     - 29,612
     - 111,152
   * - total
     - 162,517
     - 1,806,332

The decaps cover 1.81 mm2, 44.9% of the 4.02 mm2 core. Plain fill is left on
133,340 sites, of which 121,411 lie in the channels, 1,675 beside padded cells
and 10,254 in stretches of one, two and five sites.

The kit's Liberty gives every decap cell a cell_leakage_power of 0.00324 nW at
tt_025C_1v80 and of 0.00303 to 0.00375 nW at ss_100C_1v60, so the decaps leak
0.53 uW at tt_025C_1v80 and about 0.57 uW at ss_100C_1v60. The figure grows with the
cell count rather than with the capacitor area. Sign-off's power counts the
decaps with every other cell at the typical corner, and reads 79.22 mW for the
block on the release 1.5 layout (run 035).

Cells placed by rule
--------------------

The flow places some cells by rule: the reset and scan enable trees, the ADC
data lines and capture registers, the DAC lane flops and their buffers, the
core_clk trunk, the SRAM pin pairs and clock gates, the copies of clock gates,
and every cell that the clock repair makes or moves. Each is marked where it is
placed, and the legalisation that follows fixes it, so that no later
legalisation or repair moves it. A fixed cell that a rule resizes before
detailed routing is legalised again, since its new size can overlap a fixed
neighbour, and the clock repair may still move the cells that it placed itself
until then. On the routed layout a fixed cell keeps its size and place, and the
ECO stage fails where one has moved.

The shot pipe's first stage of bit n stands beside shot_in[n] at the west edge
of the core, and its second stage beside shot_out[n] at the east edge, in two
columns of alternate bits. Each port budget then sees one flop and its wire,
and the wire between the stages has the whole period. Timing-driven placement
had put both stages of every bit beside the east pins (release 1.7), so that
each input bit crossed the block through a chain of repair inverters to its
first stage, and five of those chains failed setup under switching windows. The
stages are placed by the same rule before the scan chains are ordered, so that
each chain links them where they stand.

Clock trees
===========

core_clk enters at the north center, and its trunk runs 800 um on met4 to a
clkbuf_16 root at the core's center. At the pin a clkinv_8 loads the port with
one small input and feeds a clkinv_16, which drives the whole trunk into the
root alone. The trunk has no repair after the tree, so every pin on it, from
the port to the inputs of the first branch cells, is held to 0.18 ns at
ss_100C_1v60 in both modes, 10% under the clock-path limit. The root's input,
the trunk's slowest pin, reads about 0.165 ns there. Release 1.2 also placed a
copy of the root on the trunk, which took that pin to 0.193 ns. A second
inverter pair halfway held the trunk to 0.142 ns but added 0.11 ns to every
sink, and core_clk's insertion then came to 3.526 ns (run 024), so the trunk is
one leg. The tree below the root reaches the flops, the clock gates and the
sixteen SRAM clock pins within 0.6 ns of skew and 3.5 ns of insertion delay at
ss. The latest sinks are flops and SRAM clock pins behind clock gates, whose
branches carry the gate's delay. The measured insertion, skew and trunk slews
are in the run records.

Each buffer and inverter of the trees drives no more than its load needs. The
tree builder sizes cells for balance as well as for slew, so after the tree is
built each clkbuf_16 and clkinv_16 is taken to drive 8 wherever every pin of
its net stays under 0.19 ns at ss and the latest sink below it stays no later
than its clock's latest sink. The repairs that follow take a cell back up where
the routed wires need it. Taken down on the latest branches as well, the
smaller cells added 0.08 ns to core_clk's insertion and skew.

The tree builder puts its first cell at the middle of its sinks, or starts two
branches right at the root, and either leaves the root's net, which no repair
may change, long. The root's first cells are therefore moved beside it, and
the nets below them, which repairs can mend, take the distance. A single first
cell also shares its branches with a copy beside it. Driving two branches
250 um apart, one clkinv_16 came to 0.28 ns on the routed wires, and the
ECO's copies of it piled onto the root's net (run 024). No clock driver whose
input net, or that net's driver, is marked do-not-touch is copied by a repair.
cfg_clk's tree is
built to the same mean insertion delay, with delay cells at its pin, and shares
no buffer with core_clk's.

Every clock gate is an sdlclkp_4, the library's largest. At ss_100C_1v60 its
output rises in 0.152 ns into 23.8 fF and in 0.413 ns into 86.5 fF, so it stays
under 0.19 ns, the clock-path limit less its 5% margin (section Slew limits),
up to about 33 fF of pins and wire. A clkinv_16 has 38.3 fF at its input (40.8
fF rising), so no branch below a gate starts with one. A clkinv_8 (21.6 fF
rising) takes its place, which leaves about 11 fF for the gate's wire, and its
falling edge meets 0.19 ns up to about 95 fF of its own load. A clkbuf_8 or
clkbuf_16 (3.9 and 7.5 fF) may start a branch as the tree builder chooses.

The tree builder sizes gates down to balance its branches, and the flow takes
every gate back to sdlclkp_4 after each tree build and tree repair. That moves
each gated branch by up to about 30 ps at ss (faster into a heavy load, slower
into a light one) against the balance that the builder computed, so the skew
and hold that count are those measured on the routed layout, not the builder's.

After the repairs that follow the tree, after global routing, and in each round
of the ECO on the extracted layout, every clock net over 0.19 ns at
ss_100C_1v60 is mended at its driver. A buffer or inverter is taken one size
up. A gate, a cell already at its largest size, or an inverter below a gate that
would then load the gate beyond 33 fF, gets a copy beside it instead, and the
copy takes the half of the loads that lie on the far side along the longer side
of their bounding box. The copy stands beside the driver so that the input net
changes little, and each of the two drives the wire on its own side. A copy
placed at the middle of its loads moved the long wire onto the input net, and
in run 014 it left nine pins at up to 0.42 ns. A cell right below a gate is
copied together with a copy of the gate, since a second inverter on the gate's
output would take it to about 43 fF. A driver with one load moves that load
toward itself, where the load is a buffer, inverter or gate, until the load's
own net is as long as the one it leaves, so that the two nets share the wire.
Moved right beside its driver, a leaf took the whole wire onto its own net and
left its flops 200 um away (run 019), and moved halfway whatever its own net, a
cell in a chain of single loads left its own net 540 um long (run 025). An inverter fed
straight from a clock port is never taken to clkinv_16, whose 38 fF at the
port's buf_4 put adc1_clk at 0.229 ns (run 019). A driver whose own input pin is
over the aim waits a round for the net above it, because a copy or a larger size
would load that net further, and copies below one slow cfg_clk net piled four
clkinv_16 inputs onto it (run 019). A driver whose input net may take no further
pin, such as the root's first cells beside it, and a single load that cannot
move toward its driver because its own net is the longer, get a clkbuf_16
repeater halfway to their loads instead. A clock gate at its largest size whose
single load cannot move so moves itself halfway to that load, because the tree
cell ahead of the gate drives the longer input wire far better than the gate
drives its output. A repeater there put 0.25 ns on the gate's branch and 0.77 ns
of skew on core_clk's tree at placement density 0.44 (run 037). The ECO runs up
to five rounds.

The routed trees meet the limit before the ECO, whose clock repair stays as a
guard. Clock nets above the leaves carry the tree builder's non-default rule,
which doubles the spacing on met3 and met4, and nets that later repairs make
get it as well. Without the rule the router lays signal wires beside a clock
net. On the release 1.3 layout such nets came up to 1.30 times the global
routes' estimate of their slew once routed, and the placement estimate read up
to 1.76 times low on nets over 400 um, against 1.10 times at most for the nets
with the rule (run 028). Nets that reach registers, the gates' outputs among
them, keep the default rule for pin access. A trial gave the rule to every leaf
whose pins span more than 150 um (half the perimeter of their box), 237 of 718
leaves in place of 114. The leaves' coupling share at ss fell from 0.370 to
0.332, and the checks under the switching windows whose chief victim is a leaf
from 87 to 6. But core_clk's insertion rose from 3.184 to 3.328 ns and its skew
from 0.312 to 0.495 ns, with no overflow either way, and the checks under the
windows went from 203 to 259, since those with data victims (64 against 154)
vary more from layout to layout than the rule removes (run 043). The rule
spends 0.18 ns of a skew margin that another layout of the same flow left at
0.06 ns, so leaves keep the default rule. After the second global route up to six
rounds mend every clock net over 0.17 ns on the routes' estimate, legalize and
route again the nets that they changed.

A clock gate drives a single inverter, which the tree then fans out to all of
the gate's registers. A gate of more than 64 registers gets a copy for each
group of at most 48 of them, split across the longer side of their box, before
the tree is built. The two history shift gates of u_adapt, with 162 and 169
registers, had five levels below them and set core_clk's insertion at
3.514 ns (run 028).

Cells and nets marked do-not-touch (the DAC lanes and their leaf, the SRAM pin
pairs, the core_clk trunk and root, and the ADC data lines) are never resized
or copied, and the ECO holds them in place while it legalizes the others. No
repair can then mend their clock nets, so the tree stage fails unless each is
under 0.17 ns at ss_100C_1v60 on the flow's estimate, 15% under the limit,
because sign-off's extraction read up to 12% above the flow's repair aim on
data nets (run 012).

Each SRAM clock pin is driven by its own clock gate (section SRAM clock gates),
which stands in a free site within 15 um of the pin, so that the gate drives the
pin's 6.9 fF and a few microns of wire and nothing else. The tree reaches the
gate's clock input as one of its sinks. The tree builder balances the gated
branches, so the gate's delay is taken out of the depth of the tree above it
rather than added to it, and the macro's clock pin is balanced against the flops
that capture its read data.

Each DAC lane hangs on one core_clk leaf that drives its divider flop (on the
falling edge) and its data and frame flops (on the rising edge). The lane's clock,
data and frame leave within 0.5 ns of one another at both corners.

Each adcM_clk reaches its lane's capture flops, deserializer and FIFO write side
through its input buffer and a small local tree, with no delay line, within 0.5
ns of skew and 4.0 ns of insertion at ss. Hold at ff bounds the insertion
further (section ADC capture window).

The error FIFO's read side draws the lane's registers toward the adaptation
logic. On the release 1.3 netlist global placement left them 900 um north of
their pins, and the lane's tree ran up to them and back down to the capture
flops, which put adc0_clk's insertion at 2.368 ns at ss and had hold repair put
delay cells in front of the data lines. Global placement therefore holds every
register and clock gate that a lane's clock reaches in a box over the ADC pins,
200 um high and reaching 100 um beyond the outermost pin. The box is taken away
before legalization, which would keep every other cell out of it.

SRAM clock gates
----------------

The macro draws the same power at every edge of each clock pin, whatever csb0,
web0 and csb1 are (section Power), so each pin runs only at the edges at which
its port is selected. syrma_sram holds two syrma_clock_gate instances:
u_port0_gate drives clk0 and is enabled by !csb0, and u_port1_gate drives clk1
and is enabled by !csb1. Every csb0 and csb1 is a register output with no logic
after it (csb0 in syrma_mem_access, csb1 in syrma_field_grid, syrma_fir and
syrma_adapt). The register that selects a port for edge E is loaded at E - 1,
and the gate's latch is open while core_clk is low and closes at its rising
edge. The gate passes three kinds of edge: every edge at which the macro samples
its select low, the edge after each of them, and every edge that ends a cycle in
which the core domain is in reset. The macro ends an access only when a rising
edge samples its select high, and until then it keeps the row's word line on,
so the edge after an access must pass. The edges in reset close an access that
the macro holds from power-up. Each passed edge carries the whole cycle, so the
read that the macro makes after the falling edge completes as before. At every
other edge the pin stays low.

An idle edge of a clock pin is one at which the macro samples its select high
and had sampled it high at the pin's edge before. A pin has no idle edge out of
core reset. Within a core reset it has at most one idle edge for each edge that
ends a cycle in reset. These are the edges from the one after the reset edge to
the release edge, as many as the core_clk cycles for which core_rst_n was low
when the port changes between edges (section Resets).

The gate adds about
0.3 to 0.37 ns at ss between the tree and the pin, which the tree builder
balances. On the release 1.3 layout (run 026), with the macro scaled as the
section SRAM timing scale gives, the grid read, launched by the falling edge
after the gate and captured half a cycle later beside the banks, keeps +1.544 ns
of setup slack at ss with 0.4 ns of uncertainty, the worst read into u_mem
+1.702 ns, and hold at ff is +0.137 ns at the macro inputs and +0.326 ns at the
gates' enable pins (make sram-paths on the sign-off's extraction, an estimate
on the macro's typical view).

The macro samples its inputs at the rising edge of its clock pin and reads or
writes at the falling edge only if the select that it sampled was low, and its
read data holds otherwise. An edge with the port deselected changes nothing in
the macro or at dout, so removing it changes no function. Every read is captured
at the edge right after the read, and no logic reads dout at a later edge, so
nothing relies on dout across an edge that the gate removes.

The two pins lie at opposite corners of the macro, about 600 um apart (clk0 at
the south-west corner, clk1 at the north-east one), so one gate for both would
drive that wire, where an sdlclkp_4 meets the clock-path limit only up to about
33 fF. A gate for each pin stands at its pin instead, and then each pin can
follow its own port. The gates' test enable is scan_en, as for every other gate,
so the macros are clocked at every shift edge and follow their selects in
capture.

The gates and their closing registers stand in the RTL wrapper, so the
synthesized and placed netlists hold the same cells. The equivalence steps (make
equiv-synth and make equiv) compare every macro input pin, clk0 and clk1
included, so each gated macro clock is proved equal to the RTL's as a function
of core_clk, the selects, the closing registers and the reset, with scan_en
held at 0. Sign-off's rtl check compares the closing registers by name like any
other register.

Scan and clock gating
=====================

Every flop is a scan flop in one of eight chains, each on one clock, so no chain
crosses between asynchronous clocks.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Chains
     - Clock
   * - 0 to 4
     - core_clk
   * - 5
     - cfg_clk
   * - 6
     - adc0_clk
   * - 7
     - adc1_clk

Falling-edge flops stand at the head of their chain, so that every shift moves
each bit by exactly one place. No chain ends on the first stage of a
synchronizer, and each first stage is followed in its chain by its own second
stage, so that its scan link shares the short net to that stage and adds no wire
or load to the output that must resolve. Flops are swapped to scan flops after
the floorplan and stitched by location after the first global placement. Every register group with an enable,
and every SRAM clock pin, is clocked through syrma_clock_gate
(sky130_fd_sc_hd__sdlclkp_4), whose test enable is scan_en, so every gate is open
in shift. test_mode bypasses the reset
synchronizers in shift.

The registers that capture SRAM read data (u_mem's captured bank and the grid's
capture registers) sit on the latest clock branches of core_clk. A chain link
that enters one of them from any other flop therefore has a dlygate4sd1_1 on the
scan path. On the release 1.7 layout two such links, from grid address registers
into u_mem's capture registers, had 0.10 ns of hold at ff_n40C_1v95 with the
couplings grounded and lost it under switching windows. The cell sits on the
scan data input alone, so no functional path sees it.

Clock gate activity
-------------------

The gates of the step units open only for a step in correction, at the relative
edges at which the schedule loads their registers (sections Frame schedule,
Polynomial, Grid and Subfield). Each accepted step makes every gate of the table
below pass exactly its number of edges, and none of them passes an edge in core
reset.

.. list-table:: Clock gates of the step units
   :header-rows: 1
   :widths: 30 36 20 14

   * - Gate
     - Registers
     - Relative edges
     - Edges per step
   * - u_step_in.u_step_gate
     - step register
     - acceptance
     - 1
   * - u_poly.u_quadratic_gate
     - x2, xy, y2
     - E_1
     - 1
   * - u_poly.u_cubic_gate
     - x3, x2y, xy2, y3
     - E_2
     - 1
   * - u_poly.u_operand_gate
     - multiplier operands of cycles 1 to 7
     - E_0 to E_6
     - 7
   * - u_poly.u_sum_gate
     - partial sums of S_x and S_y, and the held product
     - E_2, E_4 to E_7
     - 5
   * - u_poly.u_result_gate
     - P_x, P_y
     - E_8
     - 1
   * - u_grid.u_index_gate
     - t, i, j, fx, fy
     - E_0
     - 1
   * - u_grid.u_address_gate
     - bank address registers
     - E_1
     - 1
   * - u_grid.u_data_gate
     - data registers beside the banks
     - E_3
     - 1
   * - u_grid.u_difference_gate
     - dX0, dX1, dY0, dY1
     - E_4
     - 1
   * - u_grid.u_row_x_gate
     - q0 and q1 of X
     - E_6
     - 1
   * - u_grid.u_row_y_gate
     - q0 and q1 of Y, the differences q1 - q0
     - E_7
     - 1
   * - u_grid.u_residual_gate
     - res_X, res_Y
     - E_9
     - 1
   * - u_grid.u_result_gate
     - main X, main Y
     - E_10
     - 1
   * - u_subfield.u_sum_x_gate
     - g00*sx + g01*sy
     - E_2
     - 1
   * - u_subfield.u_sum_y_gate
     - g10*sx + g11*sy
     - E_4
     - 1
   * - u_subfield.u_result_gate
     - sx', sy'
     - E_10
     - 1

The polynomial loads the operands of cycles 1 to 7 at the edge before their
cycle, those of cycle 1 being the coordinates at E_0. The products of cycles 1
and 3 to 6 are added to the sums at the edge after the one that registers them,
which gives E_2 and E_4 to E_7. Cycle 2 forms only monomials, and b9*y3 of cycle
7 is added on its way into P_y at E_8. The subfield adds its two products of
each output at the edge after the second one is registered.

Four more gates drive registers that load once in each step or frame and that
core reset clears. Out of core reset they pass exactly the edges below, and in
core reset they may pass any edge.

.. list-table:: Clock gates of registers that core reset clears
   :header-rows: 1
   :widths: 30 36 34

   * - Gate
     - Registers
     - Edges out of reset
   * - u_fir.u_corrected_gate
     - corrected coordinates x_c and set s
     - relative E_15 of each step
   * - u_fir.u_delay_gate
     - FIR sample delay lines
     - E_7 of every frame
   * - u_adapt.u_low_shift_gate
     - references of channels 0 and 1
     - E_4 of every frame
   * - u_adapt.u_high_shift_gate
     - references of channels 2 and 3
     - E_0 of every frame after frame 0

The high shift gate has no edge in frame 0, because channels 2 and 3 shift at
E_0 of the frame after the one whose sample they take (section Secondary-path
model and history).

The remaining gates load the registers of the memory windows, the register file
and the error path, at edges that the frame schedule, the memory windows
(Syrma-DPD interface, section Memory windows) and the register writes fix. Out
of reset each passes exactly the edges of the table below. In the column In
reset, "any" marks registers that the reset clears, whose gate may then pass any
edge of its clock, and "none" marks a gate that passes no edge while the reset
is on. The edges out of reset include the early edge and the reset edge, at
which the units still load before they clear, because the early reset forces
only the selects and the ready outputs.

.. list-table:: Clock gates of the memory, register and error paths
   :header-rows: 1
   :widths: 28 10 24 26 12

   * - Gate
     - Clock
     - Registers
     - Edges out of reset
     - In reset
   * - u_fir.g_read[b].u_capture_gate (b = 0, 1)
     - core_clk
     - tap register of bank Tb
     - the edge after every port-1 read of Tb, which at TAPS = 8 is every
       edge from E_2 of frame 0
     - none
   * - u_adapt.u_operand_gate
     - core_clk
     - LMS error operand
     - every sample edge, E_0, E_2, E_4 and E_6 of every frame
     - any
   * - u_adapt.g_error[c].u_error_gate (c = 0 to 3)
     - core_clk
     - error register of channel c
     - every pop of a word of channel c at an edge other than S_c
     - any
   * - u_mem.g_bank[b].u_load_gate (b = 0 to 5)
     - core_clk
     - port-0 address, data and mask of G0 to G3, T0 and T1
     - the edge before every port-0 access of the bank (AXI accesses, and
       the LMS write-backs of T0 and T1)
     - none
   * - u_mem.g_bank[6].u_load_gate
     - core_clk
     - the same of H0
     - E_4 of every frame, and the edge before every AXI read of H0
     - none
   * - u_mem.g_bank[7].u_load_gate
     - core_clk
     - the same of H1
     - E_0 of every frame after frame 0, and the edge before every AXI read
       of H1
     - none
   * - u_mem.u_capture_gate
     - core_clk
     - AXI read data
     - the edge after the access edge of every memory-window read
     - none
   * - u_regs.u_request_gate
     - cfg_clk
     - the request handed to the core
     - the handshake edge X of every memory-window access handed to the core
     - none
   * - u_regs.u_control_gate, u_regs.u_delay_gate, u_regs.u_mu_shift_gate
     - cfg_clk
     - CTRL, DELAY, MU_SHIFT
     - the edge X of every write to the register with byte 0
     - any, to C4
   * - u_regs.u_train_gate
     - cfg_clk
     - TRAIN
     - the edge X of every write that is made to TRAIN
     - any, to C4
   * - u_regs.g_coef[k].u_gate (k = 0 to 39)
     - cfg_clk
     - POLY_A, POLY_B, SUB_G and SEC_M, k in address order
     - the edge X of every write to the register with byte 0 or 1
     - any, to C4
   * - u_adcM.u_align_gate (M = 0, 1)
     - adcM_clk
     - the lane's boundary, match and LOCK registers
     - every rising edge at which the lane sees ALIGNm set
     - none
   * - u_fifoM.g_entry[i].u_gate (M = 0, 1, i = 0 to 3)
     - adcM_clk
     - error FIFO entry i
     - every edge at which the lane writes a word into entry i (words fill
       entries 0 to 3 in turn)
     - none

The select of port 1 for E_0 of frame 0 would be loaded at the release edge,
which is still in reset, so the first tap read after core reset is made at E_1
of frame 0 and the first capture at E_2. Frame 0's output uses no tap, since
every sample of frame 0 is 0. The operand register takes a word or none at each
sample edge, so its gate opens at every one. A port-0 access that is held or
moved (Syrma-DPD interface, section Requests that meet) still loads its
registers once, at the edge before the access that it makes.

The register file is cleared 16 cfg_clk cycles after the early edge of a
configuration reset, and the specification fixes no edge at which that clear
ends. Its gates may therefore pass any cfg_clk edge while the configuration
domain is in reset and at C4, the edge after the release (Syrma-DPD interface,
section Resets), since no write can complete before C5.

Clock gate testbench
--------------------

A clock gate held enabled changes only the power, so neither the ports nor the
models of the other testbenches see it. The clock gate testbench
(syrma_dpd_gates_tb) counts the edges that each gate passes and compares them
with the tables of section Clock gate activity and with the access rule of
section SRAM clock gates. A monitor is bound into every
sky130_fd_sc_hd__sdlclkp_4 cell and every SRAM macro, so it finds them in the
RTL, in a flattened netlist and in the placed netlist, where the layout's copies
of a gate are named after it. Each copy must pass the same edges as the gate.

The testbench drives the block through its ports alone. It releases every reset
and sets RUN, offers a step in every cycle, and reaches port 0 of every bank
through the memory windows (a grid point in each of G0 to G3, tap pairs 0 and 1
of T0 and T1, and a word of HIST0 and HIST1). It then stops the steps, holds
core_rst_n low, and repeats the steps and accesses after the release. Counting
starts while the core and configuration domains are in reset and ends two frames
after the last step. From the port's level three edges earlier it knows at each
edge of core_clk and cfg_clk whether the preceding cycle was in that domain's
reset, and out of core reset it numbers the frames from the release. It counts
its own memory-window accesses by bank and its register writes by offset, each
answered with OKAY. No ADC lane is aligned, so no error word reaches the core,
no LMS write-back is made, and the gates of the error path have no edge.

A gate of the step units fails when its count differs from the table's edges
times the accepted steps. Every other gate fails when its count lies outside its
edges out of reset plus at most every edge of its clock in reset where its table
allows any. Each gate cell must also see every edge of its own clock. An SRAM
port fails when its idle edges outnumber the edges in reset, or when its select
was never low. A gate or macro port that the testbench cannot find fails the
run, and so does a gate cell that no table names, so every cell is checked (the
SRAM port gates at the macro pins).
A netlist simulation that writes every cell as logic holds no gate cell. The
testbench then checks the SRAM ports alone and prints a note, and it fails if
the design holds syrma_clock_gate instances without their cell.

.. list-table:: Runs of the clock gate testbench
   :header-rows: 1
   :widths: 16 44 40

   * - Run
     - Sequence
     - Counted
   * - test=steps
     - steps and window accesses, a core reset of 16 cycles, steps and
       accesses again
     - 776 core_clk edges, 69 in reset, 77 steps. 388 cfg_clk edges, 29
       in reset or at C4. 28 window accesses
   * - test=adapt
     - taps written, then ADAPT set, and a core reset of 40 cycles. With no
       error word, no write-back is made and port 0 of T0 and T1 serves
       the AXI accesses alone
     - 912 core_clk edges, 93 in reset, 70 steps. 456 cfg_clk edges, 29
       in reset or at C4. 38 window accesses

The counts are those of the RTL, which passes 92 of its 108 gate cells against
the tables and the other 16, the SRAM port gates, against the access rule. On
release 1.6's final netlist both runs count the same edges and all 360 gate
cells, 344 against the tables (the layout's copies with their gates) and 16 SRAM
port gates. On run 038's mutated
netlist, mutants 100 (the polynomial's sum gate held enabled) and 91 (grid bank
0's port-0 gate held enabled) fail both runs with the misses of the cases below,
and the netlist without a mutant passes.

Sign-off runs the testbench as an extra bench in its coverage and mutants
checks. Its bench and netlist simulation checks run the main testbench alone.

.. list-table:: Cases of the clock gate testbench (make bench-gates-cases)
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Change, and the miss reported in both runs
   * - gates_poly_sum_held
     - the polynomial's sum gate held enabled. u_poly.u_sum_gate passes
       776 edges where the schedule gives 385 for 77 steps
   * - gates_grid_bank0_port0_held
     - the closing term of grid bank 0's port-0 gate held at 1. Port 0 of
       u_grid_bank0 has 768 idle edges where the rule allows 69
   * - gates_hist_load_held
     - history bank 0's port-0 load gate held enabled.
       u_mem.g_bank[6].u_load_gate passes 776 edges where the frame schedule
       and the window accesses give 90
   * - gates_cell_renamed
     - the gate wrapper built on sdlclkp_2. 108 wrappers and no gate cell

The SRAM port gates are checked at the macro pins through the access rule,
which also bounds their edges in reset. The counts leave these edges open:

* The active edges of the error path. The ALIGN gates, the error FIFO entry
  gates and the error register gates are checked at zero edges only, and the
  write-backs behind the load gates of T0 and T1 are not made. With a lane
  aligned, the words that it writes follow its pair boundary, and the side of
  its sample edge on which each word pops follows the ADC phase across the
  crossing (section ADC-to-error latency), so the specification fixes no count.
* Edges of registers that a reset clears, while the reset is on. The
  specification fixes only that such registers are cleared, so a gate held
  enabled in reset alone is not found.
* Counts at TAPS = 4 or 6, where the words that hold no tap are not read and
  the tap capture gates pass fewer edges. The testbench is built at TAPS = 8.

Power
=====

Sign-off computes the power of the final netlist with its extracted parasitics
at tt_025C_1v80, on the activity of the testbench's workload run. The run brings
the block up over AXI (tap sets, coefficients, grid and plant model), aligns the
ADC lanes, and then offers a step in every frame for 1,200 frames with
adaptation on, with a tap read over AXI every 100 cycles. Its window is
296,131 ns, or 23,690 core_clk cycles, of which the frames with steps are about
two fifths. The limits add 5 mW for each SRAM to the figure, 40.0 mW that no
change of the design moves. The specification's bar is 85.0 mW, and the design
aims at 80 mW.

Budget of release 1.1
---------------------

Release 1.1 (run 018) drew 97.9 mW, of which 57.9 mW is the design's own. The
tables come from that run's instance power table, sorted by
scripts/power_table.py (make power-table), which charges each instance to its unit by name. Cells on a clock path from a clock port are charged to that clock's tree, and
the shot pipe's flops and the buffers that it drives form the shot bus. A
combinational cell or buffer is charged to the nearest unit that it feeds.

.. list-table:: Power by kind, release 1.1 (mW)
   :header-rows: 1
   :widths: 40 14 46

   * - Kind
     - Power
     - Contents
   * - SRAM clocks
     - 24.63
     - eight macros, internal power charged at every edge of clk0 and clk1
   * - clock tree cells
     - 9.15
     - core_clk 7.83, cfg_clk 0.69, adc0_clk 0.38, adc1_clk 0.25, with the wires
       and clock pins that they drive
   * - clock gates
     - 0.70
     - 307 sdlclkp_4 gates, 93 from the RTL and 214 copies that the tree builder and the flow made
   * - flops
     - 7.62
     - 5,153 flops outside the shot pipe
   * - buffers
     - 4.57
     - repair and port buffers on data nets, with their wires
   * - logic
     - 4.61
     - every other cell, with its output wires
   * - shot bus
     - 6.61
     - 288 flops of the shot pipe and the buffers that carry the bus
   * - limits' SRAM allowance
     - 40.00
     - 5 mW for each macro
   * - total
     - 97.90
     -

.. list-table:: Power by unit, release 1.1 (mW)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Unit
     - Flops and gates
     - Buffers
     - Logic
     - Total
   * - syrma_adapt (u_adapt)
     - 2.76
     - 1.23
     - 1.66
     - 5.64
   * - syrma_fir (u_fir)
     - 1.98
     - 1.02
     - 1.00
     - 4.00
   * - syrma_field_poly (u_poly)
     - 1.01
     - 0.69
     - 0.99
     - 2.70
   * - syrma_mem_access (u_mem)
     - 0.59
     - 0.66
     - 0.37
     - 1.62
   * - syrma_field_grid (u_grid)
     - 0.41
     - 0.33
     - 0.36
     - 1.11
   * - syrma_subfield (u_subfield)
     - 0.31
     - 0.20
     - 0.12
     - 0.62
   * - syrma_axi_regs (u_regs)
     - 0.35
     - 0.07
     - 0.03
     - 0.44
   * - lanes, FIFOs, step input and reset synchronizers
     - 0.92
     - 0.33
     - 0.08
     - 1.32
   * - shot pipe (u_shot), flops and bus buffers
     -
     -
     -
     - 6.61
   * - clock trees
     -
     -
     -
     - 9.15
   * - SRAM macros, with their pin inverters
     -
     -
     -
     - 24.69

Every macro clock pin runs on core_clk at every edge, and each pin's edges cost
1.53 mW at 80 MHz whatever its port does, because the macro's Liberty charges
9.59 pJ at each rise and fall of clk0 and clk1 for every state of csb0, web0 and
csb1. The ports are used far less often. The table gives the share of edges at
which each port is selected on the workload, read from its select register's
activity, and the edges per frame that follow.

.. list-table:: SRAM port use on the workload
   :header-rows: 1
   :widths: 16 18 18 48

   * - Banks
     - Port 0 edges
     - Port 1 edges
     - Use
   * - G0 to G3
     - 1.1% (0.09 a frame)
     - 5.1% (0.41 a frame)
     - port 1 at E_2 of a frame with a step, port 0 for AXI grid writes
   * - T0, T1
     - 34.7% (2.8 a frame)
     - 99.7% (8 a frame)
     - port 1 every edge, port 0 every edge with adaptation on
   * - H0, H1
     - 12.5% (1 a frame)
     - 12.5% (1 a frame)
     - one history write and one delayed read a frame

Changes
-------

The SRAM clocks are a quarter of the total and almost all of it is spent on
edges at which the port is not selected, so each macro clock pin gets its own
clock gate in syrma_sram (section SRAM clock gates). The gate passes the edges at
which its port is selected and the edge after each of them, which the macro needs
to close the access. At the workload's port use that is about twice the share of
selected edges for a port used in single edges (grid and history) and a little
more than it for the tap banks, so the pins would draw 1.53 mW times that share.
The plan's figure was a saving of 18.0 mW (10.9 mW in the grid banks, 4.6 mW in
the history banks and 2.0 mW in the tap banks, whose port 0 idles while
adaptation is off), less about 0.1 mW for the sixteen gates and their closing
registers, or about 80 mW in all. The SRAM figures rest on the macro's
typical-only view, which charges every edge alike, and a deselected edge in the
macro itself only clocks its input registers and clock driver, so the saving in
silicon is smaller than the figure. Every SRAM power figure is an estimate.

The other kinds were read for savings of their own.

* Clock tree cells. The core_clk tree has 524 cells. The 153 clkbuf_16 cells
  draw 2.2 mW of internal power against 0.26 mW for the 185 clkinv cells, and
  the rest of the tree's figure is the switching of the wires and the 5,441 clock
  pins that it drives, which no choice of cells removes. A tree with fewer
  levels was not tried. The sizes are larger than the slew limit alone needs,
  because the tree builder also sizes for balance: on the layout of run 020, 113 of the 270
  clkbuf_16 cells and 49 of the 95 clkinv_16 cells in all trees would still meet
  0.19 ns at ss one size down, with no other change. Such cells are now taken
  down after the tree is built (section Clock trees).
* Flops. 3,677 of the 5,441 flops (67.6%) are behind a clock gate, and 3,677
  of 5,457 (67.4%) in release 1.2, whose sixteen closing registers run at every
  edge. Of the 1,764
  that are not, the ones that draw most are loaded at every edge: the product
  registers of the time-shared multipliers (u_adapt, u_fir, u_poly, 1.75 mW),
  the FIR operands, the model's samples and the dither LFSR, and the shot pipe.
  A gate saves nothing on a register that is loaded at every edge.
* Logic activity. The multipliers that idle for part of the frame are the grid's
  two (busy in three cycles of eight) and the subfield's one (four of eight).
  The whole logic of those units draws 0.36 and 0.11 mW, so isolating their
  operands can save a few tenths of a milliwatt at most.
* The shot bus carries the pattern path's traffic at every edge through two
  register stages across the die, and its power follows that traffic.

Release 1.2
-----------

The layout with the SRAM clock gates (run 020) draws 79.5 mW on the same
workload, with the same run, window and power settings.

.. list-table:: Power by kind, release 1.1 and release 1.2 (mW)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Kind
     - Release 1.1
     - Release 1.2
     - Change
   * - SRAM clocks
     - 24.63
     - 6.57
     - -18.06
   * - clock tree cells
     - 9.15
     - 8.99
     - -0.16
   * - clock gates
     - 0.70
     - 0.90
     - +0.19
   * - flops
     - 7.62
     - 7.75
     - +0.13
   * - buffers
     - 4.57
     - 4.02
     - -0.56
   * - logic
     - 4.61
     - 4.57
     - -0.04
   * - shot bus
     - 6.61
     - 6.73
     - +0.12
   * - limits' SRAM allowance
     - 40.00
     - 40.00
     -
   * - total
     - 97.90
     - 79.52
     - -18.37

.. list-table:: SRAM clock edges passed on the workload, release 1.2
   :header-rows: 1
   :widths: 20 20 20 40

   * - Banks
     - clk0
     - clk1
     - SRAM clock power
   * - G0 to G3
     - 2.5%
     - 10.4%
     - 0.21 mW each
   * - T0, T1
     - 35.2%
     - 100%
     - 2.08 mW each
   * - H0, H1
     - 25.2%
     - 25.2%
     - 0.78 mW each

The changes other than the SRAM clocks come from the new layout, whose trees,
repairs and buffering differ in detail.

Release 1.3
-----------

The release 1.3 layout (run 026) draws 80.0 mW on the same workload. Its
clock trees, with their cells sized to the load, draw 8.80 mW against 8.99 mW,
and the larger netlist that synthesis builds with room for the tree's skew
takes the rest.

.. list-table:: Power by kind, release 1.2 and release 1.3 (mW, make power-table)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Kind
     - Release 1.2
     - Release 1.3
     - Change
   * - SRAM clocks
     - 6.57
     - 6.57
     - 0.00
   * - clock trees
     - 8.99
     - 8.80
     - -0.19
   * - clock gates
     - 0.90
     - 0.65
     - -0.25
   * - flops
     - 7.75
     - 7.52
     - -0.24
   * - buffers
     - 4.02
     - 4.94
     - +0.92
   * - logic
     - 4.57
     - 4.78
     - +0.21
   * - shot bus
     - 6.73
     - 6.75
     - +0.02
   * - limits' SRAM allowance
     - 40.00
     - 40.00
     -
   * - total
     - 79.52
     - 80.00
     - +0.48

Release 1.4
-----------

The release 1.4 layout (run 033) draws 80.38 mW on the same workload. The clock
trees draw 9.45 mW, 0.65 mW more, because the copies of the large clock gates
and the repeaters of the clock repair add cells, and the gates draw 1.04 mW
against 0.65 mW for the same reason. Fewer repair buffers on the planned reset
trees and on the ADC lanes take the buffers down by 0.49 mW. The decap cells
add 0.5 uW of leakage (section Decoupling fill).

.. list-table:: Power by kind, release 1.3 and release 1.4 (mW, make power-table)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Kind
     - Release 1.3
     - Release 1.4
     - Change
   * - SRAM clocks
     - 6.57
     - 6.57
     - 0.00
   * - clock trees
     - 8.80
     - 9.45
     - +0.65
   * - clock gates
     - 0.65
     - 1.04
     - +0.39
   * - flops
     - 7.52
     - 7.69
     - +0.17
   * - buffers
     - 4.94
     - 4.45
     - -0.49
   * - logic
     - 4.78
     - 4.88
     - +0.10
   * - shot bus
     - 6.75
     - 6.31
     - -0.44
   * - limits' SRAM allowance
     - 40.00
     - 40.00
     -
   * - total
     - 80.00
     - 80.38
     - +0.38

Release 1.5
-----------

The release 1.5 layout (run 035) differs from release 1.4's only in its pin
plan, and draws 79.22 mW on the same workload. On the new placement the tree
builder left 162 clkbuf_16 cells in the clock network against 221, and the
clock trees draw 0.93 mW less. That change was not traced further. The shot
bus's stages now face each other at one height, and it draws 0.12 mW less.

.. list-table:: Power by kind, release 1.4 and release 1.5 (mW, make power-table)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Kind
     - Release 1.4
     - Release 1.5
     - Change
   * - SRAM clocks
     - 6.57
     - 6.57
     - 0.00
   * - clock trees
     - 9.45
     - 8.52
     - -0.93
   * - clock gates
     - 1.04
     - 0.98
     - -0.06
   * - flops
     - 7.69
     - 7.89
     - +0.20
   * - buffers
     - 4.45
     - 4.08
     - -0.37
   * - logic
     - 4.88
     - 4.99
     - +0.11
   * - shot bus
     - 6.31
     - 6.19
     - -0.12
   * - limits' SRAM allowance
     - 40.00
     - 40.00
     -
   * - total
     - 80.38
     - 79.22
     - -1.16

Release 1.6
-----------

The release 1.6 layout (run 039) differs from release 1.5's in its SRAM feed
straps, which run 24 um past the macros (section Electromigration), and in the
placement that follows from them. It draws 79.28 mW on the same workload.

.. list-table:: Power by kind, release 1.5 and release 1.6 (mW, make power-table)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Kind
     - Release 1.5
     - Release 1.6
     - Change
   * - SRAM clocks
     - 6.57
     - 6.57
     - 0.00
   * - clock trees
     - 8.52
     - 8.56
     - +0.04
   * - clock gates
     - 0.98
     - 1.06
     - +0.08
   * - flops
     - 7.89
     - 7.86
     - -0.03
   * - buffers
     - 4.08
     - 4.20
     - +0.12
   * - logic
     - 4.99
     - 4.99
     - 0.00
   * - shot bus
     - 6.19
     - 6.05
     - -0.14
   * - limits' SRAM allowance
     - 40.00
     - 40.00
     -
   * - total
     - 79.22
     - 79.28
     - +0.06

Release 1.7
-----------

The release 1.7 layout (run 045) differs from release 1.6's in its planned
scan_en tree, the wire limit, hold and setup repairs of section Crosstalk,
Repair rules, and the placement that follows from them. It draws 78.85 mW on
the same workload.

.. list-table:: Power by kind, release 1.6 and release 1.7 (mW, make power-table)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Kind
     - Release 1.6
     - Release 1.7
     - Change
   * - SRAM clocks
     - 6.57
     - 6.57
     - 0.00
   * - clock trees
     - 8.56
     - 8.30
     - -0.26
   * - clock gates
     - 1.06
     - 0.97
     - -0.09
   * - flops
     - 7.86
     - 7.86
     - 0.00
   * - buffers
     - 4.20
     - 4.17
     - -0.03
   * - logic
     - 4.99
     - 4.71
     - -0.28
   * - shot bus
     - 6.05
     - 6.28
     - +0.23
   * - limits' SRAM allowance
     - 40.00
     - 40.00
     -
   * - total
     - 79.28
     - 78.85
     - -0.43

Reliability and signal integrity
================================

Sign-off makes no electromigration, crosstalk or synchronizer analysis, so the
project makes its own on the sign-off layout. make signoff runs each after the
sign-off command, on that run's layout, parasitics and workload activity, and
fails where a figure is over its bar. Each writes its report to
signoff/reports/, and a case in tests/cases/ shows each failing.

Electromigration
----------------

The supply grid and every routed signal and clock net are held to the kit's
current limits (make em, which writes signoff/reports/em.txt). The limits are
read from the kit's technology LEF: a DC average limit per um of width and an
AC RMS limit per um for met1 to met5, and a DC average limit per cut for mcon,
via, via2, via3 and via4. The check fails if any of them is missing. The kit
gives no limit for li1, which the block uses only inside cells, and the check
fails on a routed wire on a layer without a limit.

Temperature
~~~~~~~~~~~

The kit gives its limits at Tj = 90 C, and the block's slow corner runs at
100 C. The limits are taken to 100 C at equal life by Black's equation, MTTF =
A J^-n exp(Ea / kT) (J. R. Black, "Electromigration - A brief survey and some
recent results", IEEE Transactions on Electron Devices, vol. ED-16, no. 4,
1969). The current density at equal life then scales by exp((Ea / nk)(1/T1 -
1/T0)). The current exponent is Black's own, n = 2. The activation energy is
0.9 eV, at the top of the range usually taken for aluminium lines, because a
higher Ea cuts the limit further. The factor is 0.680, and it is applied to
every limit, the RMS limits included. The RMS limits bound self-heating, whose
effect on life at a hotter junction follows the same law, so the same factor
is the cautious choice. With n = 1 the factor would be 0.463, and every ratio
in the report would grow by 1.47.

.. list-table:: Limits at 100 C
   :header-rows: 1
   :widths: 20 40 40

   * - Layer
     - DC average
     - AC RMS
   * - met1, met2
     - 1.905 mA/um
     - 4.149 mA/um
   * - met3, met4
     - 4.625 mA/um
     - 10.135 mA/um
   * - met5
     - 6.918 mA/um
     - 15.196 mA/um
   * - mcon
     - 0.245 mA/cut
     -
   * - via
     - 0.197 mA/cut
     -
   * - via2, via3
     - 0.326 mA/cut
     -
   * - via4
     - 1.694 mA/cut
     -

Corner
~~~~~~

The charge that a cell switches in a cycle scales with the supply, so the fast
corner at 1.95 V draws the most current for the same workload. Its cells also
switch fastest, which raises the peak and RMS current of every net. Current is
therefore taken at ff_n40C_1v95, with the parasitics of the largest
capacitance (the ss_100C_1v60 extraction, with the kit's maximum RC rules; its
wire capacitance is 630 pF against 514 pF in the fast extraction), and held
against the 100 C limits. No real die is at once at -40 C and 100 C, so the
pairing bounds both.

Supply grid
~~~~~~~~~~~

The power of every instance is computed at the fast corner with the sign-off
run's workload activity. Each SRAM has a typical view only, so its own figure
and the 5 mW that the power limits add for it are scaled by (1.95 / 1.80)^2,
which makes its current grow with the supply like that of the cells. The IR
solver then takes each rail with these powers, fed only at the met5 crossings
of section "Power grid and IR drop", each a square as wide as the met5 strap,
and gives the current in every wire piece and via array. The check fails
unless the feed points carry the current that the instances draw to within 2%.

Each wire piece is held against the DC limit for the width of the shape that
it lies on. The solver joins the cells of a rail at the rail's via stacks, so
that a met1 piece between two stacks carries only the current passing through.
Each met1 piece is therefore charged with the current of every cell along it
as well, which bounds the current at its ends.

The solver takes each via array of the grid as one resistor at the array's
centre. Every such resistor is matched with exactly one via of the layout at
the same place and cut layer, and held against the cuts of that via. The
grid's arrays are 1 x 5 via cuts and 1 x 4 via2 and via3 cuts under both the
1.6 um straps and the 1.74 um SRAM feed straps, as the layout's via
definitions give them. Where a macro's met3 and met4 pin shapes overlap, the
solver joins them with a resistor of its own. These joins lie inside the macro,
have no cuts in the layout, and are left out. The current through each feed
crossing is held against the via4 cuts that the crossing can hold under the
kit's via4 width, spacing and enclosure rules (2 cuts on a 1.6 um strap under
the 3.2 um met5 strap). The chip places these vias, and they need at least
that many.

Signal and clock nets
~~~~~~~~~~~~~~~~~~~~~

Each transition of a net moves the charge C V, which is taken as a
rectangular pulse as long as the driver's 10-90% slew t. At r transitions a
second this gives

* peak current C V / t,
* average current C V r,
* RMS current C V sqrt(r / t).

C is the net's capacitance with its pins, V = 1.95 V, and t is the faster of
the driver's rise and fall slews at the fast corner. A clock net switches
twice in each period of the fastest clock that reaches it, 160 million times
a second on core_clk and 80 million on cfg_clk, the ADC clocks and the DAC
clocks. Clock gates are passed, so a gated branch counts at the ungated rate.
A data net switches at its driver's rate in the workload. Nets that the mode
holds constant are left out.

The whole net's RMS current is held against the AC RMS limit of its narrowest
routed wire, and its average current against the DC limit of its fewest cuts,
wherever they lie on the net. The kit gives no peak limit, so the peak current
is reported only.

Results
~~~~~~~

On the release 1.5 layout (run 038) three met1-to-met2 via arrays were over
their limit, all under or next to an SRAM feed strap. Each SRAM's supply
reaches it through short 1.74 um met4 straps over the macro's side columns,
and with straps that ran 12 um past the macro these met the grid through one
or two rails, often through a single via stack. South of u_tap_bank0 the vssd1
strap drew 0.99 mA through one stack, and the arrays at both ends of the 7.4 um
of rail to the next core strap carried 1.06 and 1.01 times their limit. North
of u_tap_bank1 the single stack under the vccd1 strap was at 1.02. The straps
now run 24 um past the macros (section Power grid and IR drop), and on the
layout of run 039 the worst SRAM feed via is at 0.48.

.. list-table:: Worst ratio of current to limit (make em on run 039; run 038 before the fix)
   :header-rows: 1
   :widths: 22 10 10 58

   * - Class
     - Run 038
     - Run 039
     - Item on run 039
   * - met1 rails
     - 0.81
     - 0.39
     - vssd1 rail at y = 304.64 um west of u_tap_bank0, 0.356 mA
   * - met4 straps
     - 0.17
     - 0.19
     - vssd1 strap at x = 535.12 um, 1.413 mA
   * - via arrays
     - 1.06
     - 0.41
     - vssd1 via (5 cuts) at 535.12, 304.64 um, 0.409 mA
   * - via2, via3 arrays
     - 0.80
     - 0.31
     - the same stack, 4 cuts each
   * - feed crossings
     - 0.38
     - 0.42
     - vssd1 at 535.12, 315.00 um, 1.421 mA on 2 via4 cuts
   * - via stacks at feed points
     - 0.41
     - 0.18
     - vssd1 at 655.12, 1039.04 um
   * - SRAM pins
     - 0.16
     - 0.14
     - u_tap_bank0/u_macro vssd1, 1.149 mA
   * - SRAM feed straps
     - 0.17
     - 0.15
     - vssd1 strap to u_tap_bank0/u_macro, 1.201 mA
   * - SRAM feed vias
     - 1.02
     - 0.48
     - vssd1 via (5 cuts) under the strap to u_tap_bank0/u_macro at 52.37, 304.64 um, 0.472 mA
   * - clock nets
     - 0.82
     - 0.76
     - clknet_5_3__f_core_clock_center, 0.444 mA RMS on met2 0.14 um
   * - data nets
     - 0.53
     - 0.67
     - net5349 (buf_12, 0.258 pF, 40.1 million transitions a second), 0.388 mA RMS on met2 0.14 um

The core_clk trunk, the DAC forwarded clocks, the SRAM clock pins and the SRAM
address pins are listed by name in the report, at most 0.69, 0.08, 0.08 and
0.07 of their limits on run 038. Each SRAM carries about 1.1 mA on each rail at
the fast corner, which its straps, pins and vias hold at 0.15 or less of the
limit, and the via stacks under its straps at 0.48 or less.

Every figure rests on the check's cautious choices (fast-corner current with
the largest capacitance, the 100 C factor, the SRAM allowance scaled with the
supply). At the typical corner and sign-off's power the check's IR solver gave
the largest vccd1 via current 2% below the figure of sign-off's own IR check on
the same layout (0.925 mA against 0.942 mA). Data nets are taken at their rates
in the workload. The report also counts, without judging, the data nets that
one transition in every core_clk cycle (80 million a second, the most that a
data net can make) would take over their limit: none on run 045's layout,
whose worst data net reaches 0.62 of its limit at that rate. Release 1.6's
documents gave 43 nets of run 038 by a count that no script kept, so the two
figures are not from one method. Each net's whole current is held against its
narrowest wire and fewest cuts anywhere on it, which overstates the current in
the branches.

A case (tests/cases/em_sram_feed_single_cuts.sed) gives every met1-to-met2
stack under the SRAM feed straps a single cut, and the check must then report
such a via over its limit (make em-case). A first case that spoiled one via
array under u_tap_bank0's strap passed on run 039's layout, where that array
carries 0.41 of its limit, so it was replaced.

Synchronizer MTBF
-----------------

Every asynchronous crossing of the block is taken by a synchronizer whose first
stage samples the crossing signal with no logic in front of it. The error FIFOs'
Gray pointers, ALIGN0 and ALIGN1 and the lanes' LOCK bits pass syrma_sync, two
flops on the capture clock, and each reset port passes syrma_reset_sync on every
clock that samples it. cfg_clk is edge-aligned with core_clk, so paths between
the two are not crossings. Every stage is a scan flop as placed, with its scan
multiplexer held on D in func mode.

The check finds the synchronizers in the final layout. A first stage is a register
that samples a path which the SDC bounds by set_max_delay, with buffers or inverters
at most in front of it, and that reaches exactly one register on its own clock
through buffers or inverters alone, its second stage. Its output may also feed scan pins, and nothing
else. Every register that the flow names as a first stage must be found so.
Crossings captured behind logic, the FIFO words read under the synchronized
pointers and the training pattern, are not synchronizers and are not counted.

.. list-table:: Synchronizers on the layout of run 050
   :header-rows: 1
   :widths: 30 22 16 8 24

   * - Synchronizer
     - Source
     - Capture clock
     - Bits
     - Stages
   * - u_fifo0/u_write_pointer_sync, u_fifo1/u_write_pointer_sync
     - write_gray_q (adcM_clk)
     - core_clk
     - 3
     - sdfxtp_1, sdfxtp_1
   * - u_fifo0/u_read_pointer_sync, u_fifo1/u_read_pointer_sync
     - read_gray_q (core_clk)
     - adcM_clk
     - 3
     - sdfxtp_1, sdfxtp_1
   * - u_adc0/u_align_sync, u_adc1/u_align_sync
     - ALIGNm (cfg_clk)
     - adcM_clk
     - 1
     - sdfrtp_1, sdfrtp_1 or sdfrtp_2
   * - u_regs/u_lock_sync
     - each lane's lock (adcM_clk)
     - cfg_clk
     - 2
     - sdfxtp_1, sdfxtp_1 or sdfxtp_2
   * - u_core_reset, u_adc_reset
     - core_rst_n, adc_rst_n
     - core_clk
     - 1
     - sdfxtp_1, then sdfxtp_1 or sdfxtp_2, then sdfxtp_1 or sdfxtp_4
   * - u_cfg_reset
     - cfg_rst_n
     - cfg_clk
     - 1
     - sdfxtp_1, sdfxtp_1, sdfxtp_2
   * - u_adc0/u_reset_sync, u_adc1/u_reset_sync
     - adc_rst_n
     - adcM_clk
     - 1
     - sdfxtp_1, sdfxtp_1 or sdfxtp_2, sdfxtp_1

The mean time between failures of a synchronizer bit is

    MTBF = exp(t_r / tau) / (T_w f_clk f_data)

after W. J. Dally and J. W. Poulton, Digital Systems Engineering, Cambridge
University Press, 1998, chapter Synchronization. tau is the first stage's
metastability time constant and T_w its window, f_clk the capture clock's
frequency and f_data the rate at which the first stage's input changes. t_r is
the resolution time, the time by which the first stage's output may settle later
than its own clock-to-output and still meet the second stage's setup. A bit fails
at the rate 1/MTBF, and a synchronizer's or the block's rate is the sum over its
bits. A reset synchronizer's second stage already feeds early_n, so its third
stage is not counted.

Resolution time
~~~~~~~~~~~~~~~

t_r is the setup slack of the path from the first stage's clock pin to the second
stage's D pin at ss_100C_1v60, on the sign-off layout and parasitics, with the
SDC's 5% derates and setup uncertainty. It is the capture clock's period less the
first stage's clock-to-output, the wire and any buffers to the second stage, the
second stage's setup, and the skew and uncertainty between the two stages. 1% of
the period is taken off for the ADC clocks' tolerance (section ADC clock
tolerance), and every clock is taken at that fast end. The synchronizers are
bypassed in shift mode, so only func mode is timed.

Window and time constant
~~~~~~~~~~~~~~~~~~~~~~~~

tau and T_w are measured in ngspice for each first-stage cell as placed, with the
kit's models and cell netlist, at ss_100C_1v60 and tt_025C_1v80. SCD and SCE are
held low and RESET_B high. The output carries the largest placed first-stage load
of that cell (the second stage's D pin, the wire and any scan pin on the net), and
the clock and data ramps take the largest placed slews. For each data edge the
data-to-clock offset dt0 at which the cell just fails to take the new value is
found by bisection to 0.01 fs. The clock-to-output delay is then measured at
offsets dt0 - dt from 1 fs to 0.1 ps and fitted to

    t_cq = t0 - tau ln(dt0 - dt)

T_w = 2 exp((t0 - t_cq,nom) / tau), where t_cq,nom is the delay at 0.5 ns of
setup. The factor 2 counts both sides of dt0, which the latch's linear response
makes even. A bit takes the data edge that gives the higher failure rate. A fit
whose worst residual exceeds 5% of tau is undecided and fails.

.. list-table:: First-stage windows (make mtbf on run 039)
   :header-rows: 1
   :widths: 16 18 10 12 12 14 18

   * - Cell
     - Corner
     - Data
     - tau (ps)
     - T_w (ps)
     - t_cq,nom (ps)
     - Worst residual (ps)
   * - sdfxtp_1
     - ss_100C_1v60
     - rise
     - 101.2
     - 15.5
     - 448.2
     - 0.64
   * - sdfxtp_1
     - ss_100C_1v60
     - fall
     - 99.0
     - 34.3
     - 366.9
     - 0.77
   * - sdfrtp_1
     - ss_100C_1v60
     - rise
     - 103.9
     - 26.5
     - 468.9
     - 0.22
   * - sdfrtp_1
     - ss_100C_1v60
     - fall
     - 102.9
     - 48.6
     - 432.7
     - 0.07
   * - sdfxtp_1
     - tt_025C_1v80
     - rise
     - 44.6
     - 10.7
     - 271.8
     - 0.36
   * - sdfxtp_1
     - tt_025C_1v80
     - fall
     - 41.7
     - 16.6
     - 218.7
     - 0.88
   * - sdfrtp_1
     - tt_025C_1v80
     - rise
     - 44.6
     - 16.4
     - 286.7
     - 0.33
   * - sdfrtp_1
     - tt_025C_1v80
     - fall
     - 43.7
     - 21.2
     - 258.9
     - 0.49

The ss measurements used 11.1 fF on sdfxtp_1 and 14.1 fF on sdfrtp_1, a clock
slew of 0.14 ns and data slews of 0.54 and 0.67 ns, the worst placed of each
cell.

Input rates
~~~~~~~~~~~

f_data is the larger of the workload's toggle rate at the first stage's D pin and
a bound. A register's output changes at most once in each cycle of its own clock,
so a bit from a register is bounded by its source clock's frequency at the fast
end (40.4 MHz from adcM_clk and cfg_clk, 80.8 MHz from core_clk). This is loose
for the pointers, whose Gray code changes one bit for each word written or read,
at most 20.2 MHz for a whole pointer. A reset port is taken to change at most
twice a second, one reset a second asserted and released. Resets are given at
power-up and on a fault, so this is far above any use. The workload's 3,377
changes a second at the reset ports come from the short workload simulation,
which opens with a reset, and these higher rates are the ones used.

Bars
~~~~

Every synchronizer, and the block as a whole, must have an MTBF of at least
10^7 years at ss_100C_1v60 and at tt_025C_1v80. The bar assumes a fleet of 1,000
writers in use without a break for a 10-year service life, 10^4 writer-years, and
lets the block add at most 0.001 expected synchronizer failures to it. At the
window and rates above the bar holds while t_r stays above about 4.6 ns at
core_clk and 4.6 to 4.7 ns at the 40 MHz clocks.

A synchronizer's second stage must stand within 100 um of its first, from the
first stage's Q pin to the second stage's D pin (Manhattan distance between pin
centres), and the nets between them must hold at most 100 um of routed wire. At
ss_100C_1v60 a micron of signal wire adds about 0.2 fF, and the sdfxtp_1's
clock-to-output grows by about 10.5 ps per fF in the kit's Liberty. 100 um
therefore costs about 0.21 ns of t_r, about two tau at ss. The flow places the
stages by timing alone, with no constraint of its own to keep them together, so
the bar stops placement from pulling a second stage away where the MTBF still
passes with wide margin and would not show it.

Results
~~~~~~~

``make mtbf`` runs the timing session at both corners, the ngspice measurements
(about two minutes in three processes) and the check. It writes its report
among the sign-off reports and fails where a bar is missed or a figure cannot be
read. ``make mtbf-case`` runs the check on a copy of the layout whose bit 1 of
u_fifo0's write pointer synchronizer has its second stage moved 500 um away, and
with a copy of the func SDC that gives core_clk 7.5 ns of setup uncertainty. Both
must fail, the first on the distance bar and the second on the MTBF bar.

.. list-table:: MTBF on the layout of run 050 (make mtbf), log10 years
   :header-rows: 1
   :widths: 34 14 14 19 19

   * - Synchronizer
     - Least t_r at ss (ns)
     - Farthest stages (um)
     - ss_100C_1v60
     - tt_025C_1v80
   * - u_fifo0/u_write_pointer_sync
     - 10.89
     - 11.6
     - 34.1
     - 99.0
   * - u_fifo1/u_write_pointer_sync
     - 10.76
     - 90.8
     - 33.7
     - 98.6
   * - u_fifo0/u_read_pointer_sync
     - 23.24
     - 10.3
     - 87.1
     - 219.4
   * - u_fifo1/u_read_pointer_sync
     - 23.27
     - 10.4
     - 87.2
     - 219.5
   * - u_adc0/u_align_sync
     - 22.95
     - 10.9
     - 83.9
     - 220.1
   * - u_adc1/u_align_sync
     - 22.93
     - 23.5
     - 83.8
     - 220.0
   * - u_regs/u_lock_sync
     - 23.25
     - 19.2
     - 87.6
     - 219.9
   * - u_core_reset
     - 10.88
     - 16.9
     - 38.6
     - 103.4
   * - u_adc_reset
     - 10.90
     - 4.3
     - 38.7
     - 103.6
   * - u_cfg_reset
     - 23.26
     - 14.7
     - 92.0
     - 224.3
   * - u_adc0/u_reset_sync, u_adc1/u_reset_sync
     - 23.27
     - 11.1
     - 92.1
     - 224.3
   * - block
     -
     -
     - 33.6
     - 98.4

The block meets the bar by 26 orders of magnitude at ss. The core_clk write
pointer synchronizers set it, with about 6 ns of t_r to spare. The farthest
stages, those of u_fifo1/u_write_pointer_sync bit 2, stand 90.8 um apart on
90.0 um of wire. On run 039's layout, repair put an inverter pair in front of u_adc0's
ALIGN synchronizer, so the search follows inverters as it follows buffers.

Crosstalk
---------

The extracted parasitics hold the coupling capacitance between neighbouring
nets, and sign-off's timer counts every coupling as a capacitance to ground.
Two analyses cover what that leaves out: the delay that a switching neighbour
can add or take away, and the glitch that neighbours can put on a net that
holds its level. ``make crosstalk`` runs both on the layout and parasitics of a
sign-off run, and writes signoff/reports/crosstalk.txt and the window table
build/crosstalk/windows.tsv.

Delay bound
~~~~~~~~~~~

Each mode (func, shift) is timed at each corner (ss_100C_1v60, tt_025C_1v80,
ff_n40C_1v95) in a session of its own, set up as sign-off sets up its own: the
corner's Liberty with the macro's typical view, the mode's SDC read from the
project's root, propagated clocks, on-chip variation with the SDC's derates,
and recovery, removal and clock gating checks. The corner's parasitics are read
three ways. With a coupling factor of 1 on both sides the session repeats
sign-off's view. Then the late side is read with a factor of 2 and the early
side with a factor of 0, so that every coupling is doubled on late paths and
removed on early ones. Both annotations are confirmed on one core_clk leaf net
in every session, whose total capacitance at ss_100C_1v60 is 106 to 111 fF with
the couplings grounded and 92 to 125 fF under the bound.

The bound takes no timing windows, so every neighbour is taken to switch
against the path at the worst moment, on the clock branches as well as on the
data path. Where a launch and a capture path share clock nets, the timer's
common-path credit takes the shared part out. An input whose delay counts from
a register's clock pin (the port budgets) gets no such credit, so both sides of
the shared trunk are counted there.

A check that keeps positive slack under the bound passes. A check with negative
slack under the bound is timed again under switching windows (below), and it
fails where its slack stays negative there. A check that the window table does
not list fails. Both slacks are reported. A failing check must be removed at
its cause (spacing, shielding or sizing of the victim net, or a hold buffer on
it).

The grounded view must repeat sign-off's own slack, so that the sessions are
known to time what sign-off times. The two timers differ by a few ps per path
in delay calculation. An endpoint therefore fails only where the grounded view
reads more than 5 ps more slack than sign-off and the bound's slack there is
smaller than that difference, so that the difference could hide a failure of
the bound. A grounded view that reads less slack than sign-off errs on the
safe side. On run 038 it reads up to 0.21 ns less at the shot_out ports and
never more. The layout tool also times the forwarded clock ports (dacN_clk
against dacN_fclk) as output endpoints, which sign-off's timer does not list.

The layout tool also times each forwarded clock port (dacN_clk) as an output
endpoint against its source pin, a check that sign-off's timer does not list.
The core_clk tree and the divider ahead of that pin are one path for both ends
of the check, so a neighbour moves both alike, and only the port's own net
(0.2 to 0.3 fF of coupling) can move one end against the other. The bound's
-0.16 to -0.27 ns there come from counting the shared path early on one side
and late on the other, and the windows give these checks +0.10 ns or more.

Switching windows
~~~~~~~~~~~~~~~~~

The delay bound lets every neighbour switch against every path at the worst
moment. A narrower bound counts a coupling doubled late and removed early only
where the two nets can switch at the same time, and counts it once, as a
capacitance to ground as sign-off does, everywhere else. This is the
timing-window treatment of crosstalk in static timing analysis (P. Chen,
D. A. Kirkpatrick and K. Keutzer, "Switching window computation for static
timing analysis in presence of crosstalk noise", ICCAD 2000; J. Bhasker and
R. Chadha, Static Timing Analysis for Nanometer Designs, Springer 2009, the
chapter on crosstalk and noise). The factors 2 and 0 are the bounds of the
Miller factor for a neighbour that switches in the opposite and in the same
direction (P. Chen, D. A. Kirkpatrick and K. Keutzer, "Miller factor for
gate-level coupling delay calculation", ICCAD 2000).

The sessions of the delay bound time each pass, and the window table holds
every check that fails the bound, with its slack grounded, under the bound and
under the windows.

**Quiet nets.**

A net that cannot switch while the victim is timed keeps its coupling
grounded. Two kinds of net are quiet.

* Every net that the timer holds at a constant in the mode: the scan_en and
  test_mode trees (by case analysis, in both modes) and the tie cells' nets.
  The session takes them from the timer's own constant propagation.
* The reset trees. The session finds them by tracing back from every
  asynchronous set and reset pin through the logic ahead of it to the first
  register or port. On run 038 that gives 283 nets from the three reset ports,
  test_mode, the second and last stages of the core and cfg synchronizers, the
  ADC lanes' last stages and u_regs' registers_reset_q.

A reset net switches only as its domain enters reset and as it leaves. On entry
every register that it reaches is cleared just after the edge, so whatever
those registers capture at that edge is lost, and every SRAM select was made
inactive one edge earlier (section Resets). On release the registers that it
reaches held their reset values through the edge, so none of them launches a
transition that the next edge times. The argument covers the registers on the
tree. It does not cover a victim whose capture lies in another domain that keeps
running, such as the core domain during a cfg reset's drain. Timed on their own
windows instead, the reset nets move the worst setup slack at ss_100C_1v60 from
-0.586 to -0.639 ns and the worst hold slack at ff_n40C_1v95 by 1 ps, and add
two failing setup and two failing hold checks on run 038, all in groups that
fail without them.

**Windows.**

Every other net has a switching window at each corner, taken from the timer.
For each launching clock and edge, the window runs from the earliest arrival
at any pin of the net, less that pin's slew, to the latest arrival, plus that
pin's slew. A window is folded into the base period, the least common
multiple of the periods of the clocks that time hold against each other:
25 ns in func mode (core_clk at 12.5 ns, cfg_clk and the DAC clocks at 25 ns)
and 80 ns in shift mode (the DAC clocks at 80 ns). A window as long as its
clock's period covers the whole base period. Clock nets have a window round
each of their clock's edges, in the same way.

A net switches at any time in three cases: it carries an arrival from the ADC
clocks, which are asynchronous to the base period; it carries an arrival from
no clock; or it has no arrival at all (six nets on run 038, four unused AXI
address inputs and the two supply nets). The input ports keep the windows that
their input delays give them.

The windows depend on the delays, which depend on the couplings. The first
pass takes the windows from the delay bound, whose earliest and latest
arrivals contain every arrival that any alignment of the neighbours can give,
so the first pass is conservative. The second pass takes them from the first
pass, which also contains every real arrival, so it is conservative too and
narrower. Two passes are timed. A third moved the worst setup slack at
ss_100C_1v60 by 5 ps on run 038.

**Annotation.**

Each pass writes two copies of the corner's parasitics into the build folder.
In the late copy each coupling whose two nets' windows overlap is doubled, and
in the early copy it is set to zero. Every other coupling is left as
extracted. The late copy is read for the late side and the early copy for the
early side, both with a coupling factor of 1. The session reads back the total
capacitance of the most coupled net of each kind, and the check fails unless
it moved by exactly that net's overlapping coupling, within 0.02 fF and 0.1%.

.. list-table:: Couplings by the windows of their two nets, func ss_100C_1v60, run 038 (release 1.5 layout)
   :header-rows: 1

   * - Kind
     - Couplings
     - Capacitance (pF)
   * - overlapping
     - 887,746
     - 250.7
   * - apart
     - 79,438
     - 27.7
   * - on a quiet net
     - 149,314
     - 31.0


Results
~~~~~~~

On run 050, the release 1.9 layout, 494 checks fail the bound: 24 on the late
side and 470 on the early side. Under the windows none of them keeps negative
slack, and every check that the window table lists passes the bound or the
windows. The worst late failures of the bound lie on u_mem's read capture
(core_clk to core_clk, worst -0.564 ns), u_fir's operand registers (-0.440 ns)
and u_regs' read data (core_clk to cfg_clk, -0.269 ns). The early failures are
hold checks at every corner and the forwarded DAC clocks' output holds at
ss_100C_1v60 (worst -0.176 ns under the bound), all of which pass under the
windows.

Release 1.7's layout (run 045) kept 107 checks under the windows: 105 setup
checks at ss, worst -1.642 ns into u_regs' read data, on the paths of u_poly
(62), u_mem's write data (18), u_regs' read data (16), the shot bus's first
stage (5), u_step_in and u_adapt (2 each), and two hold checks at ff on scan
links into u_mem's read capture registers (-0.020 ns). Each class had one
cause, which release 1.8 removed (sections Polynomial, FIR, Register file and
Cells placed by rule), and the crosstalk repair stage takes what the rest of
the flow leaves. On release 1.6's layout (run 039) the analysis left 52 checks
under the windows.

Repair rules
~~~~~~~~~~~~

Coupling doubled on a net adds about (R_d + r L / 2) k L to its delay, where
R_d is its driver's output resistance, r and k the wire's resistance and
coupling per um, and L its length. With k = 0.10 fF per um (the 90th
percentile on run 039's routed scan_en wire, which runs through the same
channels as the data), r = 0.8 ohm per um and 1.5 kohm for a buf_4 at
ss_100C_1v60, a net of 500 um gains about 0.09 ns. Every repair (the tree
stage, global route and the ECO) therefore buffers a net whose wire is longer
than 500 um. The setup victims of run 039 were longer nets behind small
drivers. net8362 ran 817 um (477 um on met4, 226 um on met2) from an inv_6 in
the centre gap of the tap and history row to a single clkbuf_2 700 um north.
net4431 ran 1,180 um (710 um on met3, 424 um on met4) from an inv_8 along the
south face of that row to four loads 700 um apart. The shot bus victim net6647
ran 272 um behind a clkinv_2 that an earlier repair had put in the path.

The step link and AXI inputs may change at any moment within their budgets, so
no window separates their neighbouring wires, and their couplings removed took
up to 0.19 ns from the hold checks behind them at ff_n40C_1v95 on run 039
(u_step_in/step_x[3], +0.116 ns grounded and -0.076 ns under the windows).
Hold repair at global route therefore takes those inputs' minimum delay 0.3 ns
earlier, on the input paths alone, and the ECO repairs hold to the constraints
as they stand. Placing the inputs' first registers at their pins would shorten
the wires instead, but those pins stand at the block's north-west corner, and
the clock tree that reached the registers there came 0.3 to 1.4 ns later
(run 042).

Crosstalk repair
~~~~~~~~~~~~~~~~

A stage between the ECO and the finish repairs the checks that fail under
switching windows on the routed layout (flow stage crosstalk_repair, database
7_crosstalk). Each round extracts the layout with the stage's own rules and
runs the window analysis of section Switching windows in func mode, at
ss_100C_1v60 for setup and ff_n40C_1v95 for hold, in sessions of its own. The
analysis writes each corner's parasitics twice: with every coupling doubled on
the late side and removed on the early side where the neighbours' windows
overlap. The round reads both sides, as the analysis does, so that a setup
check's capture clock is timed on the early side. It then makes these repairs:

* slew and capacitance repair on the extracted parasitics as they are,
* setup repair on the windows' parasitics to a margin of 0.25 ns, by sizing
  drivers up and by no other move,
* hold repair on the windows' parasitics, which puts delay cells in front of
  the endpoints that fail,
* double spacing (the clock nets' rule) for every victim net that none of these
  changed and to which the windows add 0.1 ns or more on a failing path,
* double spacing for every reset and scan_en net behind a planned buffer whose
  routed coupling, all of it aligned, puts it over the bound of the glitch
  model of section Scan enable distribution.

Victims are ranked by the delay that the windows add to them along the failing
paths, largest first. Changed nets and newly spaced ones are routed again, and
the next round analyses the result. A setup check counts as failing below the
margin. The rounds end when nothing fails, when a round gains nothing (neither
fewer failures nor a better worst slack), or after four rounds. Every round's layout is kept, and the stage ends on the one with
the fewest failures, then the better worst slack, since a round's reroutes can
leave more failing than the round before. Cells placed by rule keep their
places, and the stage fails where one has moved, as the ECO does.

Four settings come from trial layouts of release 1.8 (runs 046 and 047).
With the late side alone for both clocks, an endpoint read +0.159 ns in the
stage and -0.079 ns in the analysis, and the rounds stopped with checks still
failing. With buffers allowed and a margin of 0.3 ns, one round put 2,035
buffers into the routed layout, and their reroutes took 0.28 ns from the
grounded setup. With a margin of 0.05 ns and a limit of 0.2% on buffers, one
round still put in 1,489. The stage's extraction read one check 0.22 ns less
under the windows than sign-off's on the same layout (+0.186 against -0.037
ns), which sets the margin. The 0.1 ns for spacing is the largest delay that the
wire rule of section Repair rules allows a net.

Glitch analysis
~~~~~~~~~~~~~~~

The analysis covers every net of each clock tree, from the port or the
generated clock's source through buffers, inverters, gates and muxes to the
register and macro clock pins (every net that the timer finds on a clock
network in either mode, and the nets that feed each generated clock's source
cell), every net of the two reset trees and the test muxes ahead of them (every
net behind an asynchronous set or reset pin, back to the first register), and
scan_en's buffer and inverter tree.

Each net is taken as one node of total capacitance C_t, the sum of its
grounded wire capacitance, the Liberty capacitance of its receiving pins and
all its couplings. The node is held at its quiet level through R_hold, the
holding resistance of its driver plus the wire resistance from the driver to
its farthest receiver. An aggressor that switches as a ramp of length t_r
through a coupling C_c puts a glitch on the node whose peak, at the end of the
ramp, is

    V = R_hold C_c (Vdd / t_r) (1 - exp(-t_r / (R_hold C_t)))

and which then decays with the time constant R_hold C_t. This is the lumped
coupled-RC model of A. Vittal and M. Marek-Sadowska, "Crosstalk reduction for
VLSI", IEEE Transactions on Computer-Aided Design, 1997. For t_r much longer
than R_hold C_t it becomes the bound of A. Devgan, "Efficient coupled noise
estimation for on-chip interconnects", ICCAD 1997, and for a step it becomes
charge sharing, C_c / C_t. The model is linear, so the glitches of several
aggressors add.

Every aggressor is taken to switch away from the victim's quiet level, with
the peaks of all aggressors at one moment, so the peaks add. t_r is the
shortest 20 to 80% transition that the timer gives at the aggressor's driver,
with couplings removed, in either mode. The whole edge is longer, which makes
the peak higher. An aggressor that the timer holds constant in both modes (the
scan_en and test_mode trees) takes the fastest transition that its driving
cell shows anywhere in the design, an aggressor with no known transition is
taken as a step, and tie cells never switch. The driver's transition at the
coupling, rather than the slower one at the far end of the aggressor, and the
farthest receiver's wire resistance for every coupling both raise the peak.

The glitch's width is its area divided by its peak. Each aggressor adds the
area R_hold C_c Vdd whatever its ramp, so the width is R_hold (sum of C_c) Vdd
/ V. For the decaying tail the width is R_hold C_t, longer than the time above
half the peak (0.69 R_hold C_t), and a longer width meets a lower threshold.
With their peaks aligned the aggressors give the highest and narrowest glitch
that their charge can make. Aggressors that switch apart spread the same area
over a wider, lower glitch, which the verdict below also covers.

R_hold is measured in ngspice with the kit's models and cell netlists at each
corner (the hold_resistance deck). The driver's output is held off its rail in
steps of 0.1 of the supply up to 0.8, and the holding resistance at each step
is the offset divided by the current. The current grows more slowly than the
offset, so the resistance at a step is the largest that the driver shows for
any glitch up to that step. Each glitch takes the resistance at the first step
at or above its peak. A port's driver is the constraints' buf_4.

Each receiving pin has a noise immunity curve, measured in ngspice at each
corner and quiet level (the noise_threshold deck). The pin is given pulses of
0.02, 0.05, 0.1, 0.2 and 0.5 ns width at half height, with 0.02 ns edges (0.01
ns for the narrowest), and heights from 0.25 to 1.00 of the supply in steps of
0.05, one ns apart. The threshold at a width is the highest pulse after which
a gate's output has not passed half the supply, and a register or clock gate's
output has stayed within 0.1 of the supply of its rail. A flop's clock pin is
pulsed with its data input opposite to its state, a reset or set pin with the
register holding the opposite value, and a clock gate's clock pin with the
gate enabled. The outputs carry no load. The measured threshold lies up to one
step (0.05) below the pin's own.

A scan enable or clock gate enable (SCE, GATE) is read only at a clock edge,
and a glitch can come at any moment against that edge. These pins are pulsed
with their data inputs apart and a clock edge inside each 0.5 ns pulse, and
take that threshold at every width. Data pins on the reset trees (the
synchronizers' D and SCD pins), asynchronous pins at their asserted level, and
the delay cell dlygate4sd3_1, whose hvt device the kit's ss models stop on,
take the lowest 0.5 ns threshold of the corner (and the delay cell the highest
holding resistance). The macro's clk0 and clk1 pins take half of that
threshold, because no netlist of the macro's input stage is available.

Each curve is made to fall with the width, every point capped by the
narrower ones. A glitch takes its receiver's threshold at the glitch's width,
interpolated linearly between the measured widths, with the 0.02 ns value
below 0.02 ns and the 0.5 ns value above 0.5 ns. A net passes where, at every
corner and quiet level and for each of its receivers, its peak is at most the
threshold at its width, and the same area spread over each wider measured
width stays at most the threshold there. Between two measured widths the
excess of the spread glitch over the interpolated threshold is convex, so the
measured widths are the only places to look. No further margin is added. The aligned aggressors at their
drivers' fastest edges, the farthest receiver's wire resistance and the
holding resistance at the peak for the whole glitch already make the peak an
upper bound.

.. list-table:: Noise thresholds, lowest over the sizes of a family and the corners (fraction of the supply, quiet low / quiet high)
   :header-rows: 1

   * - Pin
     - 0.02 ns
     - 0.05 ns
     - 0.1 ns
     - 0.2 ns
     - 0.5 ns
   * - and2/A
     - 1.00 / 1.00
     - 0.65 / 0.95
     - 0.50 / 0.70
     - 0.45 / 0.60
     - 0.40 / 0.55
   * - and2/B
     - 1.00 / 1.00
     - 0.65 / 1.00
     - 0.50 / 0.75
     - 0.45 / 0.60
     - 0.40 / 0.55
   * - buf/A
     - 0.75 / 1.00
     - 0.55 / 0.70
     - 0.45 / 0.60
     - 0.40 / 0.55
     - 0.40 / 0.55
   * - bufbuf/A
     - 1.00 / 1.00
     - 1.00 / 1.00
     - 0.60 / 0.95
     - 0.50 / 0.70
     - 0.45 / 0.55
   * - clkbuf/A
     - 0.75 / 1.00
     - 0.55 / 0.70
     - 0.45 / 0.60
     - 0.40 / 0.55
     - 0.40 / 0.55
   * - clkinv/A
     - 0.50 / 0.60
     - 0.45 / 0.55
     - 0.40 / 0.50
     - 0.40 / 0.50
     - 0.40 / 0.50
   * - inv/A
     - 0.45 / 0.60
     - 0.40 / 0.55
     - 0.40 / 0.55
     - 0.40 / 0.55
     - 0.40 / 0.50
   * - mux2/A0
     - 1.00 / 1.00
     - 0.70 / 1.00
     - 0.50 / 0.90
     - 0.45 / 0.65
     - 0.40 / 0.60
   * - mux2/A1
     - 1.00 / 1.00
     - 0.70 / 1.00
     - 0.50 / 0.90
     - 0.45 / 0.65
     - 0.40 / 0.60
   * - mux2/S
     - 1.00 / 1.00
     - 1.00 / 1.00
     - 0.70 / 0.70
     - 0.45 / 0.60
     - 0.40 / 0.55
   * - mux2i/A0
     - 0.60 / 1.00
     - 0.45 / 0.65
     - 0.40 / 0.60
     - 0.40 / 0.55
     - 0.40 / 0.55
   * - mux2i/A1
     - 0.60 / 1.00
     - 0.45 / 0.65
     - 0.40 / 0.60
     - 0.40 / 0.55
     - 0.40 / 0.55
   * - mux2i/S
     - 1.00 / 1.00
     - 0.75 / 1.00
     - 0.55 / 0.70
     - 0.45 / 0.60
     - 0.40 / 0.55
   * - nand2/A
     - 0.55 / 0.65
     - 0.45 / 0.55
     - 0.40 / 0.55
     - 0.40 / 0.55
     - 0.40 / 0.50
   * - nand2/B
     - 0.55 / 0.95
     - 0.45 / 0.65
     - 0.40 / 0.60
     - 0.40 / 0.55
     - 0.40 / 0.55
   * - o21ai/B1
     - 0.70 / 0.70
     - 0.50 / 0.60
     - 0.45 / 0.55
     - 0.40 / 0.55
     - 0.40 / 0.50
   * - o221a/B1
     - 1.00 / 1.00
     - 1.00 / 1.00
     - 0.65 / 1.00
     - 0.50 / 0.70
     - 0.45 / 0.60
   * - sdfrtn/CLK_N
     - 1.00 / 1.00
     - 0.70 / 1.00
     - 0.50 / 0.80
     - 0.45 / 0.60
     - 0.40 / 0.55
   * - sdfrtn/RESET_B
     - - / 1.00
     - - / 1.00
     - - / 0.75
     - - / 0.65
     - - / 0.55
   * - sdfrtn/SCE
     - - / -
     - - / -
     - - / -
     - - / -
     - 0.50 / 0.55
   * - sdfrtp/CLK
     - 1.00 / 1.00
     - 0.90 / 1.00
     - 0.55 / 0.75
     - 0.45 / 0.60
     - 0.40 / 0.55
   * - sdfrtp/RESET_B
     - - / 1.00
     - - / 1.00
     - - / 0.75
     - - / 0.65
     - - / 0.55
   * - sdfrtp/SCE
     - - / -
     - - / -
     - - / -
     - - / -
     - 0.50 / 0.55
   * - sdfstp/CLK
     - 1.00 / 1.00
     - 1.00 / 1.00
     - 0.60 / 0.90
     - 0.50 / 0.65
     - 0.45 / 0.55
   * - sdfstp/SCE
     - - / -
     - - / -
     - - / -
     - - / -
     - 0.45 / 0.55
   * - sdfstp/SET_B
     - - / 1.00
     - - / 1.00
     - - / 0.85
     - - / 0.70
     - - / 0.60
   * - sdfxtp/CLK
     - 1.00 / 1.00
     - 1.00 / 1.00
     - 0.60 / 0.80
     - 0.45 / 0.60
     - 0.40 / 0.55
   * - sdfxtp/SCE
     - - / -
     - - / -
     - - / -
     - - / -
     - 0.45 / 0.55
   * - sdlclkp/CLK
     - 1.00 / 1.00
     - 0.80 / 1.00
     - 0.60 / 0.80
     - 0.50 / 0.65
     - 0.45 / 0.55
   * - sdlclkp/SCE
     - - / -
     - - / -
     - - / -
     - - / -
     - 0.45 / 0.55

A value of 1.00 means that no pulse upset the pin, and a dash marks a level or
width that the deck does not pulse.


.. list-table:: Glitch analysis on run 050 (release 1.9) and run 039 (release 1.6)
   :header-rows: 1
   :widths: 12 10 12 20 46

   * - Nets
     - Count
     - Failing nets
     - Failing cases of corner and quiet level
     - Least margin
   * - clock
     - 1,107
     - 0
     - 0 of 6,618
     - 0.193 of the supply (_00587_, 0.007 against 0.200 at the SRAM's clk0, tt_025C_1v80)
   * - reset
     - 313
     - 0
     - 0 of 1,878
     - 0.045 (net11400, 0.455 against 0.500 at sdfxtp_1/D, ff_n40C_1v95)
   * - scan_en
     - 1,305
     - 0
     - 0 of 7,830
     - 0.136 (scan_enable_mem_leaf6_out, 0.314 against 0.450 at sdfstp_1/SCE, ff_n40C_1v95)
   * - scan_en, run 039
     - 443
     - 12
     - 44 of 2,658
     - net9014, 0.650 of the supply at 0.129 ns against 0.450 (sdlclkp_4/SCE, ff_n40C_1v95)

On the clock nets the glitches are short (0.03 to 0.12 ns), and the clock pins
need close to the full supply at that width. On run 039 every failing scan_en
net held low and fed scan enables of clock gates and registers, whose
width-independent threshold is 0.45 of the supply at ff_n40C_1v95. They were
long branches of a tree that repair had built for slew, capacitance and fanout,
with 330 to 955 ohm of wire to the farthest receiver and 45 to 156 fF of
coupling. The planned tree (section Scan enable distribution) clears every
receiver. On release 1.7's layout its least margin in the analysis was 0.062 of
the supply, under the 0.10 that the tree's model keeps, because a leaf took
clock gates from far away after the model had sized it. The crosstalk repair
stage now spaces every scan_en and reset net that the model, with its routed
coupling, puts over its bound, and on release 1.9's layout the least margin is
0.136. The analysis, not the model, is the check.

Clock net coupling
~~~~~~~~~~~~~~~~~~

Clock nets above the leaves carry the tree builder's non-default rule, with
double spacing on met3 and met4 (section Clock trees). The share of coupling
in each level's total capacitance shows what the rule saves.

.. list-table:: Coupling share of clock nets on run 050 (release 1.9)
   :header-rows: 1

   * - Level
     - Nets
     - With the rule
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - root and trunk
     - 15
     - 14
     - 0.376
     - 0.411
     - 0.428
   * - upper levels
     - 394
     - 390
     - 0.322
     - 0.358
     - 0.370
   * - leaves
     - 698
     - 115
     - 0.379
     - 0.419
     - 0.431

The root and trunk are the nets from each clock's source down to the first net
that branches, the leaves are the nets that reach a register, latch or macro
clock pin, and the upper levels lie between.

Changes that no port shows
==========================

Three changes of the RTL, each a mutant of sign-off's draw, leave every port
and every register read unchanged. The first is equivalent in every mode of the
block. The other two change only the power, and the clock gate testbench
catches them by counting the gates' edges (section Clock gate testbench).

* u_step_in's set error register without its reset. Its only input is a step
  accepted with an index above 31, and step_ready falls at the early edge of
  core reset, one edge before the domain clears. The register is therefore 0 at
  every edge at which the reset acts, in func mode, and a difference can appear
  only before the first reset or with test_mode = 1 and scan_en = 0, which is
  not a mode of the block.
* The polynomial's sum clock gate held enabled. The extra edges load the sums
  with no addend, so they keep their values, and the held operand register is
  loaded again at relative E_6 and E_7 before it is used in cycles 7 and 8.
  Only the power changes, and the clock gate testbench counts the sum gate's
  extra edges.
* An SRAM clock gate held enabled (in the mutant drawn, the closing-edge
  register of grid bank 0's port 0 stuck at 1 in the gate's enable). The macro
  then sees every edge, as it did with no gate, and an edge with its select high
  changes nothing that the model or a port shows. Only the power changes, by
  about 1.5 mW for each pin that runs free, which sign-off's power figure shows
  but no bar catches. The clock gate testbench counts the idle edges.

Measured figures
================

This document gives design values and estimates only. Insertion, skew, the DAC
lane skew table, the ADC insertion at ss, slacks, power and IR drop are measured
on the routed layout and recorded in the run records, and the README's table of
targets against results quotes them.
