============
035 Pin plan
============

Release 1.4 left the order of the ports to the pin placer within each edge's
region. On its final DEF the sixteen DAC pins interleaved the four lanes
(from the west dac1_clk, dac0_clk, dac1_frame, dac1_data[0], and so on), the
ten ADC pins the two lanes, 5,223 of the 10,296 pairs of shot_in bits and
2,165 of the 2,556 pairs of step_data bits stood inverted, and the AXI address
bits of both channels were mixed. Every port is now placed by the floorplan
script at a track given by rule (Syrma-DPD specification, section Pins), and
make check-pin-plan reads the order back from a layout::

   DAC lanes                  south met2  16 ports  1215.55 to  1284.55 um
       dac0_data[0]     to dac3_frame        1215.55 to  1284.55, pitch 4.60
   ADC lanes                  south met2  10 ports  1362.29 to  1445.09 um
       adc0_data[0]     to adc1_data[3]      1362.29 to  1445.09, pitch 9.20
   shot_in                    west  met3 144 ports   784.38 to   978.86 um
   shot_out                   east  met3 144 ports   784.38 to   978.86 um
   525 signal pins, 525 in the plan
   pin_plan: pass

On release 1.4's final DEF the same check finds 351 misses, and the case that
swaps dac1_clk and dac1_data[0] fails it::

   tests/cases/pin_plan_lane_pins_swapped.sed: MISS: DAC lanes: dac1_clk at 1233.95 does not follow dac1_data[0] at 1238.55

The north pins keep the grid row's five gaps of run 004, with whole AXI4-Lite
channels in each gap and the step link split at step_data[31]. The clocks,
resets, test and scan ports keep release 1.4's places, except scan_in[6] and
scan_in[7], which close up to the pitch of the other six (1.84 um).

A clean checkout of efb2460 ran ``make signoff SIGNOFF_FLAGS=--record`` in 28
minutes. The whole sign-off ended SIGNOFF PASS, and runs/signoff.csv was
recorded from it::

   PASS  drc          3 of 3 items passed, 1119 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS syrma_dpd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``make signoff`` still exited 2, because the floorplan check stopped chain 1
after 278 of its 869 flops::

   MISS: chain 1 of 278 flops ends at , not at scan_out[1]
   MISS: 591 scan flops lie in no chain, such as u_adapt\/lms_product_q\[0\]\[0\]$_DFF_P_

Placement repair had put an inverter pair, inv_2 and bufinv_8, between
u_grid/cycle_q[6] and the next flop's scan input, and the check followed
buffers and inverters by a name pattern that bufinv does not match. The scan
shift simulation of the same netlist passed every chain at its full length.
The check now follows bufinv and bufbuf cells too (0d51046), and passes on the
same layout with chains of 868, 869, 869, 869, 869, 841, 136 and 136 flops.
Both floorplan cases still fail it. Every other project check of the run
passed, with 420 seeded testbench runs.

Figures
-------

======================================  ==========================  ===================
Figure (ss_100C_1v60 unless stated)     Run 033 (release 1.4)       Run 035
======================================  ==========================  ===================
Setup, worst                            +0.642                      +0.620
Hold, worst (ff)                        +0.076                      +0.100
core_clk insertion, skew                3.137, 0.391                3.024, 0.414
Worst clock pin at ss, tt, ff           0.184, 0.112, 0.081         0.189, 0.116, 0.081
Trunk, worst pin                        0.147                       0.153
Clock pins over 0.19 ns before the ECO  4                           4
ECO rounds                              1                           2
Core reset recovery, removal (ff)       +3.191, +0.570              +3.299, +0.497
cfg reset removal (ff)                  +0.323                      +0.368
Repair cells on the reset trees         0                           0
Power at the workload (mW)              80.38                       79.22
Clock trees, gates (mW)                 9.45, 1.04                  8.52, 0.98
IR drop vccd1, vssd1                    0.70%, 0.67%                0.70%, 0.67%
SRAM pin slew, worst                    0.0379                      0.0385
Decap cells, share of the core          162,558, 45.0%              162,517, 44.9%
Cells besides fill, decap and taps      36,949                      36,324
Cell area (um2)                         420,149                     420,328
rtl points left to random cycles        551                         551
Mutants caught, coverage                29/30, 18/20; 99.6%, 97.9%  the same
======================================  ==========================  ===================

Run 033's record gave 161,744 decap cells, the count of run 031's layout. Its
own layout holds 162,558.

.. list-table:: Lanes against run 033 (ns; DAC late against early with the shared path credited)
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Lane
     - Run 033, ss
     - Run 035, ss
     - Run 033, ff
     - Run 035, ff
   * - dac0 spread, late-early
     - 0.167, 0.283
     - 0.172, 0.279
     - 0.065, 0.102
     - 0.078, 0.113
   * - dac1 spread, late-early
     - 0.176, 0.290
     - 0.162, 0.275
     - 0.063, 0.099
     - 0.050, 0.087
   * - dac2 spread, late-early
     - 0.214, 0.328
     - 0.224, 0.333
     - 0.075, 0.111
     - 0.075, 0.110
   * - dac3 spread, late-early
     - 0.152, 0.268
     - 0.128, 0.241
     - 0.063, 0.100
     - 0.050, 0.086
   * - adc0 insertion, skew
     - 1.335, 0.043
     - 0.994, 0.013
     -
     -
   * - adc1 insertion, skew
     - 1.774, 0.028
     - 1.267, 0.007
     -
     -

Each DAC lane's four flops now stand at pins 4.6 um apart instead of among the
other lanes', and the lanes' spreads move by up to 0.025 ns either way. The
ADC capture registers stand in one column above each pin, and both lanes'
insertion fell, adc1's by 0.51 ns. The clock trees draw 0.93 mW less with 162
clkbuf_16 cells against 221 on the new placement. That change was not traced.

Not run here: ``make views`` and the release bars, which run 038 runs on the
release commit. The views of this layout were tried in the chip trial of run
036.
