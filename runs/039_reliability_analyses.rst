===================================================
039 Electromigration, crosstalk and synchronizers
===================================================

Sign-off makes no electromigration, crosstalk or synchronizer analysis, so
three project analyses were written and run first on the release 1.5 layout
(run 038), then on the layout that the first of them changed. The clock gate
testbench of the specification's section Clock gate testbench was added in the
same run. Every figure below comes from ``make signoff`` at 8ec9490 and the
analyses' own targets on its sign-off folder, unless it names run 038.

Electromigration
----------------

On run 038 the check found three met1-to-met2 via arrays over the kit's limit
derated to 100 C::

   1.059  vssd1 via stack at 535.12 304.64, 5 cuts: 1.044 mA of 0.986
   1.017  vccd1 via under strap to u_tap_bank1/u_macro at 575.57, 720.80, 5 cuts: 1.003 mA of 0.986
   1.005  vssd1 via under strap to u_tap_bank0/u_macro at 527.69 304.64, 5 cuts: 0.992 mA of 0.986

Each SRAM's met4 feed straps ran 12 um past the macro and met the grid through
one or two rails, so a macro's current left through one or two via stacks. The
straps now run 24 um past the macros (flow/settings.tcl, macro_strap_reach).
The worst SRAM feed via fell to 0.48 of its limit and the worst grid via to
0.41. The static drop fell as well, from 0.70% and 0.67% to 0.49% and 0.50%.

The longer straps end below the grid row, and pdngen keeps two core vssd1
straps clear of them, so the chip grid's met5 strap at y = 1035 um no longer
crosses those straps wholly. Sign-off's power sources still named the two
crossings, and its IR check stopped::

   ERROR ir           1 of 2 items passed, 497 s
           error drop/vssd1: power.sources: ['met4', 595.12, 1035.0] lies on no wire of vssd1

make power-sources rewrote them (213 feed points on vssd1), and ``signoff run
--only ir`` on the same layout passed at 0.494% and 0.496%. The record check
failed on the exceptions' reach alone (6,090 endpoints against 6,070: antenna
diodes and clock gate copies of the new placement), which ``signoff run --only
exceptions --record`` renewed. The first electromigration case spoiled one via
array that carries 0.41 of its limit on the new layout, so it passed, and was
replaced by one that gives every SRAM feed stack a single cut.

Synchronizers
-------------

All 21 bits of 13 synchronizers are found by query. The block's MTBF is 10^33.5
years at ss_100C_1v60 and 10^98.3 years at tt_025C_1v80, against a bar of 10^7,
set by the core_clk write pointer synchronizers with about 6 ns of their 10.7
ns of resolution time to spare. The farthest stages stand 50.4 um apart. On
this layout repair had put an inverter pair ahead of u_adc0's ALIGN
synchronizer, and the search, which followed buffers alone, failed three
first stages until it followed inverters too.

Crosstalk
---------

With every coupling doubled late and removed early, 811 checks fail on this
layout (1,239 on run 038). Timed again under switching windows, 52 keep
negative slack::

   func  ss_100C_1v60 max      1.733    -1.179    -0.701  u_regs/s_axi_rdata[10]$_DFFE_PP0P_/D
   func  ss_100C_1v60 max      1.512    -0.330    -0.104  u_shot/stage1_q[118]$_DFF_P_/D
   func  ff_n40C_1v95 min      0.116    -0.177    -0.076  u_step_in/step_x[3]$_DFF_P_/D
   func  tt_025C_1v80 min      0.205    -0.228    -0.065  u_regs/request_data[10]$_DFF_P_/D

The hold failures sit behind the AXI write data and step link inputs, whose
buffers drive long nets that run side by side. Twelve scan_en nets take
glitches above their receivers' thresholds (worst net9014, 0.650 of the supply
against 0.450 at ff_n40C_1v95). No clock or reset net fails. The decks first
lacked three cell sizes of this layout (nand2_4, mux2i_4, clkinv_2), and the
check failed on them, so they now measure every size of each family.

A trial added margins to the global route stage's repair (0.3 ns more hold
uncertainty on the 996 registers behind the AXI and step link inputs, 0.8 ns
more setup uncertainty between cfg_clk and core_clk). The ECO stage then
stopped, because legalization moved core_reset_root6, which is marked
do-not-touch. A second trial lowered the scan_en fanout limit from 64 to 16,
and the final DEF came out byte-identical, so that setting does not shape the
tree. Neither is in the flow, and both crosstalk misses stand in
signoff/pending.

.. list-table:: Release 1.5's layout against this run's (ss_100C_1v60 unless stated)
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Run 038
     - Run 039
   * - Setup, hold (ff)
     - +0.620, +0.100
     - +0.666, +0.103
   * - core_clk insertion, skew
     - 3.024, 0.414
     - 3.008, 0.548
   * - Widest DAC lane spread at ss and ff
     - 0.224, 0.078
     - 0.239, 0.087
   * - ADC insertion, lanes 0 and 1
     - 0.994, 1.267
     - 0.912, 1.383
   * - Worst clock pin, trunk
     - 0.189, 0.153
     - 0.179, 0.147
   * - Core recovery, removal (ff); cfg removal (ff)
     - +3.299, +0.497; +0.368
     - +3.397, +0.490; +0.397
   * - Power, IR drop vccd1 and vssd1
     - 79.22 mW, 0.70%, 0.67%
     - 79.28 mW, 0.49%, 0.50%
   * - Worst electromigration ratio (grid, nets)
     - 1.06, 0.82
     - 0.48, 0.76
   * - Checks under switching windows, scan_en nets over threshold
     - 126, 12
     - 52, 12
   * - Control mutants caught
     - 18 of 20
     - 20 of 20

The core_clk skew rose from 0.414 to 0.548 ns with the new placement, inside
its 0.6 ns target. Not run here: the views and the chip trial, which run 040
made on the same layout.
