====================================
007 First whole sign-off, RTL freeze
====================================

The whole sign-off (``signoff run signoff/syrma_dpd.toml``) ran on the
layout that ``make finish`` built at commit f8c9735, in func and shift mode
at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, followed by the project's own
checks (``make checks``, the floorplan check and the scan shift simulation).
It took about 17 minutes, most of it DRC.

Earlier whole runs and their fixes
----------------------------------

The first whole run (commit 8af21dc) stopped in every timing session on an
SDC line that set a slew limit on the SRAM pins, which the timer refuses
(STA-0100); found 14 antenna nets (run 006); and found two npc.2 markers,
unread byte address bits, three unlisted crossings and the register-file
drain fed through the reset synchronizer's test bypass. The second (commit
7b5e1c1) found shift-mode setup misses of up to 3.9 ns on the ADC data pins,
whose functional paths only feed scan flops in that mode, and two npc.2
markers between o21ai_0 and and2_0. Each is fixed in the commit named in the
git log: the SDC line removed, the drain started from the synchronized reset,
the byte address bits listed, the crossings listed with their schemes,
setup cut from the ADC data pins in shift mode, and a free site kept beside
o21ai_0 in every legalisation.

Result
------

::

   FAIL  electrical   15 of 19 items passed
         fail slew/func/ss_100C_1v60: 161 pins over; worst u_grid_bank1/u_macro/addr1[7] 0.07013 ns (at most 0.04)
   PASS  slack        45 of 45 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   SIGNOFF FAIL syrma_dpd (not signed off): 28 passed; failed: electrical

The electrical miss is the SRAM address and mask pins against the macro
Liberty's 0.04 ns, which no kit cell meets and which no SDC can replace for
these pins alone; it stands in signoff/pending as a tool row, so the same
run now ends SIGNOFF OPEN.

=============================  ===============================
Figure                         Value
=============================  ===============================
setup slack, worst             +0.119 ns
hold slack, worst              +0.133 ns
power (workload)               94.2 mW, 64.6 mW of it the SRAMs
static IR drop                 0.75% (13.4 mV)
utilisation (final)            48.3%
wire length                    3.05 m
core_clk insertion / skew      3.272 / 0.321 ns (project check)
DAC lane spread, ss / ff       0.159 / 0.055 ns
ADC insertion at ss            6.62 / 6.35 ns (miss)
ADC capture skew               0.544 / 0.539 ns (miss)
=============================  ===============================

The IR figure rests on the grid fed over all its met4 supply pins, since the
chip grid's feed points are not known at this level.

RTL freeze
----------

The RTL is frozen at commit 1a29568, the last RTL change, which a sign-off
report called for. Later RTL changes need a reason from a report, a review
finding or a failing test.

=================================  =======================================
Synthesized cells                  27,353 (5,436 registers), TAPS = 8
Standard-cell area at synthesis    285,463 um2
Macro area                         1,525,700 um2 (eight SRAMs)
Core outline                       2,479.4 x 1,618.4 um (46.0% at floorplan)
=================================  =======================================

``make signoff`` on a clean checkout of commit b76a6d5 rebuilt the layout
from the RTL to the GDS and repeated the run: the record check passed
(26 figures within 2% of runs/signoff.csv), the run ended SIGNOFF OPEN with
electrical as its only open item, and the project's checks gave the
misses listed in signoff/pending (ADC insertion and skew, six SRAM
control pins) and passed the rest.

Not run or not checked: metal density (the sign-off's drc notes it), the
inside of the SRAM macros (black boxes), and the typical-only SRAM timing,
which makes every SRAM figure an estimate.
