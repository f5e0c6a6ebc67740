=====================
045 Release 1.7
=====================

A clean clone of f706ce4 ran ``make signoff``, ``make views`` and ``signoff run
signoff/syrma_dpd.toml --release``. The commits after f706ce4 up to the
release commit, 9de2aed, change documents, the tool notes, the sign-off
record, the crosstalk decks and signoff/pending, none of which the flow reads.

Sign-off
--------

The whole sign-off passed 29 checks and failed its record on one figure::

   FAIL  record       24 of 25 items passed, 0 s
           fail excepted_endpoints: 5952, recorded as 5992 (within 0.02)

The record had been taken on run 044's candidate layout, on which the same 11
exceptions reach 5,992 endpoints. ``signoff run --only exceptions --record`` on
this layout renewed it, and the release run that followed read the renewed
file. The first ``signoff run --release`` stopped in LVS when the disk filled
(errno 28 writing the extracted stream), and was run again after old build
folders had been removed. It ended::

   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS syrma_dpd: 30 passed; not applicable: frozen, rebuilt, levels, faults

Project checks
--------------

Every project check in ``make signoff`` passed but the crosstalk analysis. The
clock trees (core_clk 3.237 ns and 0.390 ns of skew), the DAC lanes (widest
spread 0.197 ns at ss), the clock slews (0.176 ns at ss), the reset trees
(recovery +3.278 ns, removal +0.526 ns core and +0.435 ns cfg at ff),
electromigration (worst 0.48, no data net over at one transition a cycle), the
synchronizers (10^33.7 years, 50.4 um) and their cases all passed.

The crosstalk analysis found 466 checks failing the bound and 107 under the
switching windows: 105 setup checks at ss (worst -1.642 ns at
u_regs/s_axi_rdata[13]) and two hold checks at ff on scan data paths of
u_mem's read capture (worst -0.020 ns). No clock, reset or scan_en net was
over its receivers' threshold, but six cases of one reset cone net had no
curve for o31ai_1's B1 pin, so the check failed on them as designed, and the
glitch row of signoff/pending, under which nothing failed, made it fail as
well. The decks now measure o31ai's four inputs, the row is gone, and ``make
crosstalk`` and ``make crosstalk-case`` were run again in the same checkout at
6cc2065: ``make crosstalk`` exited 0 with the delay miss
listed (107 checks under the windows, no glitch case, no other miss), and both
crosstalk cases failed with their misses::

   crosstalk: FAIL 107 delay checks, 0 glitch cases on 0 nets, 0 other misses
   crosstalk: FAIL, listed in signoff/pending
   tests/cases/crosstalk_delay_shot_coupling.sed: MISS: delay bound -41.107 ns at u_shot/stage2_q[5]$_DFF_P_/D
   tests/cases/crosstalk_glitch_clock_port.sed: MISS: glitch 0.916 over threshold 0.450 at 1.074 ns on clock core_clk

The least glitch margins are 0.062 of the supply on scan_en nets, 0.072 on
reset nets and 0.169 on clock nets.

Every testbench passed at seeds 2 to 21 (460 runs), and the clock gate
testbench passed on the final netlist.

Views
-----

``make views`` passed, with the chip trial: 525 of 525 pins routed with no
overflow and no router violation, 24,539 um of top wire, a via on each of the
250 and 213 feed points, the merged stream's pin labels on all 527 pins of the
abstract, and the models timed with the top wires at both corners.

.. list-table:: Release 1.6 against release 1.7 (ss_100C_1v60 unless stated)
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Run 040
     - Run 045
   * - Setup, hold (ff)
     - +0.666, +0.103
     - +0.656, +0.098
   * - core_clk insertion, skew
     - 3.008, 0.548
     - 3.237, 0.390
   * - Widest DAC lane spread at ss and ff
     - 0.239, 0.087
     - 0.197, 0.078
   * - ADC insertion, lanes 0 and 1
     - 0.912, 1.383
     - 1.132, 1.024
   * - Worst clock pin, trunk
     - 0.179, 0.147
     - 0.176, 0.144
   * - Core recovery, removal (ff); cfg removal (ff)
     - +3.397, +0.490; +0.397
     - +3.278, +0.526; +0.435
   * - Power, IR drop vccd1 and vssd1
     - 79.28 mW, 0.49%, 0.50%
     - 78.85 mW, 0.49%, 0.50%
   * - Worst electromigration ratio (grid, nets)
     - 0.48, 0.76
     - 0.48, 0.76
   * - Checks under the bound, under switching windows
     - 811, 52
     - 466, 107
   * - scan_en nets over threshold
     - 12 of 443
     - 0 of 999
   * - Cells besides fill, decap and taps
     - 36,481
     - 38,421

core_clk's skew of release 1.6 lay between grid bank 3's SRAM clock pin (2.461
ns) and the core reset synchronizer's first stage (3.008 ns). On this layout it
lies between history bank 1's SRAM clock pin (2.846 ns) and u_mem's read
capture (3.237 ns).
