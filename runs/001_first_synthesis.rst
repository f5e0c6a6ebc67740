=======================================
001 First synthesis and the TAPS choice
=======================================

The first synthesis of the full RTL at ss_100C_1v60 (commit 4edbc84, the
synthesis script in tools/) gave the counts below. TAPS is the only sizing
parameter, and the specification asks for the value that comes nearest to
38,000 cells. The two smaller values were synthesized from the same sources
with the tap count define changed in a scratch copy.

=====  ======  =========  =====================
TAPS   Cells   Registers  Area with macros (um2)
=====  ======  =========  =====================
4      22,646  4,728      1,763,657
6      25,445  5,098      1,789,388
8      27,406  5,436      1,812,271
=====  ======  =========  =====================

TAPS = 8 is nearest, and it stays the design's value. The block comes out
28% below the planned 38,000 cells. The plan's estimate of about 1,000 cells
a multiplier was high for the narrow operands here, and no logic was added to
make up the size. Standard cells take 289,000 um2 against the plan's 456,000,
so the core that 46% utilization gives is smaller than the plan's 2,540 x
1,700 um (see 002_placement).

Synthesis estimated a miss of 1.05 ns on the DAC lane output paths and
0.94 ns on the ADC inputs, both with ideal clocks: before the clock tree the
forwarded DAC clock and the ADC capture clock carry no delay line or divider
delay, so these paths are judged only after the tree.
