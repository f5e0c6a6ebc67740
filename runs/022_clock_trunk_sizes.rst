=======================================
022 core_clk trunk and clock cell sizes
=======================================

On the layout of run 020 the worst clock pin was the root's input at the far
end of the core_clk trunk, 0.193 ns at ss_100C_1v60 against the SDC's 0.2 ns.
The clkinv_16 at the pin drove the whole 800 um of met4 to the root and its
copy, 152 fF of extracted wire and two clkbuf_16 inputs. The kit's clkinv_16
falls in 0.20 ns into 180 fF at ss, so no size of driver at the pin leaves the
trunk much margin, and the trunk has no repair after the tree. The same layout
held 270 clkbuf_16 and 95 clkinv_16, of which 113 and 49 met 0.19 ns one size
down on the extracted wires.

Fix
---

The trunk now has a second clkinv_8 and clkinv_16 pair halfway, so each
clkinv_16 drives a leg of 400 um and about 100 fF. After the tree is kept, each
clkbuf_16 and clkinv_16 of the trees that is not marked do-not-touch is taken to
drive 8 where every pin of its net stays under 0.19 ns on the flow's estimate
and the latest sink below it stays no later than its clock's latest sink. The
clock slew check now names the branch and the nearest gate of each of the ten
worst pins, and holds every pin of the core_clk trunk, from the port to the
inputs of the first branch cells, to 0.18 ns. Its weak entry case had spoiled a
clkbuf_16 entry that the trunk no longer has, so that make checks-cases stopped
on it, and it now spoils the clkinv_8 entry.

Two layouts were built from the tree stage with ``make finish`` and the
working tree's flow. Layout A took every cell down that met the slew aim
alone (96 clkbuf_16 and 38 clkinv_16). At the tree stage that raised
core_clk's latest sink from 3.050 to 3.130 ns and its skew to 0.292 ns,
because cells on the latest branches slowed. Layout B, the committed flow,
also keeps the latency rule and took 79 and 29 cells down, with the latest
sink unchanged::

   clock tree kept: slew 0.17, split gates 1, core_clk insertion 3.050 ns
   clock cells: 79 clkbuf_16 and 29 clkinv_16 taken to drive 8
   core_clk       ss_100C_1v60     4360    2.827    3.049    0.215

The ECO repaired the extracted clock nets in two rounds and ended with no clock
pin over 0.19 ns.

Trunk at ss_100C_1v60
---------------------

From the project's clock slew check on layout B. The func and shift sessions
read the same figures.

=================================  =========  =========
Pin                                Run 020    Layout B
=================================  =========  =========
core_clk (port)                    0.123      0.123
core_clock_entry/A                 0.123      0.123
core_clock_entry/Y                 0.083      0.083
core_clock_driver/Y                0.189      0.107
core_clock_repeater_entry/A        (none)     0.107
core_clock_repeater_entry/Y        (none)     0.084
core_clock_repeater/Y              (none)     0.111
core_clock_root/A                  0.193      0.111
core_clock_root_split1/A           0.193      0.111
core_clock_root/X                  0.141      0.142
core_clock_root_split1/X           0.137      0.136
clkbuf_1_0_0_core_clock_center/A   0.142      0.142
clkbuf_1_1_0_core_clock_center/A   0.137      0.137
=================================  =========  =========

Results
-------

Run 020's figures are from its records, and its power and clock shares were
read again with ``signoff run signoff/syrma_dpd.toml --only power`` on the
same layout (79.524 mW, equal to the record). Layouts A and B were timed with
``--only slack,power`` and measured with ``make checks``. Clock cells are
counted on each final layout, power by kind with ``make power-table`` pointed
at each run's folder.

=========================================  ==============  ==============  ==============
Figure (ss_100C_1v60 unless named)         Run 020         Layout A        Layout B
=========================================  ==============  ==============  ==============
Setup slack, sign-off                      +0.264 ns       +0.311 ns       +0.616 ns
Hold slack at ff, sign-off                 +0.094 ns       +0.128 ns       +0.102 ns
core_clk insertion, max and mean           3.135, 2.808    3.272, 3.022    3.253, 3.002
core_clk skew                              0.436 ns        0.424 ns        0.400 ns
ADC insertion, lanes 0 and 1               1.065, 1.007    1.099, 1.034    1.074, 1.035
ADC skew, lanes 0 and 1                    0.046, 0.023    0.066, 0.054    0.048, 0.056
DAC spread at ss and ff                    0.176, 0.067    not read        0.175, 0.074
Worst clock pin                            0.193 ns        0.189 ns        0.189 ns
Worst core_clk trunk pin                   0.193 ns        0.140 ns        0.142 ns
Clock pins                                 7,569           7,566           7,567
SRAM address pin slew (flow)               0.0388 ns       0.0389 ns       0.0390 ns
clkbuf_16, clkbuf_8                        270, 154        196, 228        224, 199
clkinv_16, clkinv_8                        95, 151         59, 185         73, 173
Clock trees at the workload                8.992 mW        8.380 mW        8.598 mW
Clock gates at the workload                0.896 mW        0.895 mW        0.896 mW
Power at the workload                      79.524 mW       78.732 mW       79.681 mW
=========================================  ==============  ==============  ==============

The trunk's second pair adds about 0.2 ns to every core_clk sink, which the
mean insertion shows, and the latest sink stays 0.25 ns inside the 3.5 ns
target. cfg_clk follows through its delay cells, which now number two.
On layout B, 66 clkbuf_16 and 29 clkinv_16 still meet 0.19 ns one size down
on the extracted wires, because the flow's estimate reads more than the
extraction on many leaf nets. They are left to the estimate, since a change in
the ECO would move the routed tree.

The clock trees draw 0.39 mW less on layout B than on run 020 (core_clk
7.58 against 7.96 mW, cfg_clk 0.82 against 0.83 mW). The whole block draws
0.16 mW more, because the layout's repair buffers, logic and shot bus draw
0.54 mW more (buffers 4.30 against 4.02 mW). That follows the new placement of
the repairs rather than the clock cells, and layout A, with more cells taken
down but a later tree, drew 78.73 mW. Layout B is kept for its skew and
insertion.

Not run: the whole sign-off, views and the release bars on layout B, the
equivalence and scan checks (the netlist before the tree is unchanged), and a
clean checkout.
