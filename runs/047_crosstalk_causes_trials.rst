===================================
047 Crosstalk causes, trial layouts
===================================

Release 1.7's window table (run 045) put the 105 setup checks that failed
under switching windows on a few causes. Every path into u_poly started at
u_step_in/step_x, so the wire across the grid row ran into a multiplier within
one cycle. Every path into u_mem's write data started at u_step_in/set_next and
ran through the tap-window hold compare into the SRAM write-data select. The
read data paths into u_regs started at s_axi_awvalid (15) and s_axi_araddr (1).
Placement had put both shot pipe stages beside the east pins, so each shot_in
bit crossed the block through a chain of repair inverters. The two hold checks
at ff were scan links from grid address registers into u_mem's read capture
registers, on the latest clock branches.

The changes that followed, each judged on a trial layout of its own build
folder with the crosstalk repair stage's own analysis and, where noted, with
``signoff run --only slack,electrical,clocks`` and ``make crosstalk``:

* The polynomial's coordinates load into its operand registers at E_0 and its
  schedule moves one cycle later (results at E_8, read by the grid at E_10).
* The FIR's tap read address is registered a cycle ahead, and the hold compare
  reads the register.
* The register file decodes the AXI address at the edge where the ready output
  rises, and the read data and response load from registers alone.
* The memory access unit takes its select from copies of the request fields.
* The shot pipe's stages stand beside their pins by rule, and the buffers that
  placement had strung toward their old places are taken out.
* A delay cell stands on every scan link into an SRAM read capture register
  from another flop (120 links).
* The crosstalk repair stage (run 046).

Trials
------

.. list-table:: Failures under the windows on the stage's own extraction, before and after the crosstalk repair
   :header-rows: 1
   :widths: 10 34 28 28

   * - Trial
     - Change
     - Before the repair
     - After the repair (kept round)
   * - t20
     - RTL of u_poly and the FIR, shot stages by rule, repair margin 0.3 ns
     - 314 setup, worst -0.934 ns
     - 66 after round 1 (-0.345 ns), 87 after round 2 (-0.605 ns)
   * - t21
     - shot stages joined to their pins, margin 0.05 ns, kept round
     - 48 setup, worst -0.907 ns
     - 0
   * - t22
     - AXI decode stage and request copies
     - 20 setup, worst -0.745 ns
     - 1 setup, -0.079 ns
   * - t24
     - both sides of the window parasitics read
     - 20 setup, worst -0.745 ns
     - 0, but 1,489 buffers in round 1 and grounded setup 0.14 ns short of the ECO margin
   * - t27
     - sizing alone, glitch model on the routed couplings
     - 20 setup, 63 nets over the glitch model's bound
     - 0 setup, 0 hold, 1 net over the model's bound

Before t20 was placed, two layout faults showed. The shot stage rule found no
flop behind shot_out[42], where timing-driven placement had put a bufinv_8, and
u_core_reset's early reset mux stayed at 0.598 ns, over the reset trees' 0.50
ns aim, as a mux2i_4 with a set pin, a tap and an and2 beside its branch stem.
The rule now traces through bufinv cells, and a cone cell over the aim hands its
other loads to its stem (0.276 ns).

In t20 the polynomial's paths still failed under the windows (76), now from
u_poly/cycle_q through the operand select and the multiplier, and u_mem's write
data failed from u_regs/request_word (61), the other input of the hold compare.
The shot pipe's first stages stood at the west edge but still took their input
through six buffers that ran east and back (shot_in[64], -0.934 ns). The repair
with a margin of 0.3 ns put 2,035 buffers in and took grounded setup down by
0.28 ns. The request copies and the shot pipe's bypass followed, and the margin
went back to 0.05 ns.

t21 was the first trial timed by sign-off::

   PASS  slack        45 of 45 items passed, 95 s
   PASS  electrical   19 of 19 items passed, 95 s
   PASS  clocks       28 of 28 items passed, 210 s
   figures: period_ns=12.5 setup_slack_ns=0.7058 hold_slack_ns=0.1198

``make crosstalk`` on it found six checks under the windows (four on u_mem's
select from the request fields, and the output holds of dac1_clk and dac3_clk
at ss, -0.012 and -0.009 ns), and 141 misses for cells that the decks did not
measure: bufinv_8 and bufinv_16 on register file reset nets, and o41ai, o41a
and o21a inputs. With the decks extended it found two glitch cases on
core_reset_mem_leaf0_out (0.448 against a threshold of 0.400 at tt and ff),
whose routed coupling was 86.9 fF.

In t22 and t23 the stage's rounds stopped with one check failing that the
stage's own timing passed. The difference lay in the capture clock: the
analysis times it on the early side of the window parasitics, whose clock nets
lose their couplings. A trial with on-chip variation set in the stage (t23)
changed nothing, and the stage now reads both sides. With buffers allowed it
then put in 1,489 buffers in one round (t24), and with a limit of 0.2% on
buffers the same again (t25, stopped). Sizing alone (t26 on t23's routed
layout, then t27 from a full flow) reached no failing check in three rounds.
