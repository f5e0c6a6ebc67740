=================================================
006 Antennas, SRAM pin slew and clock pin slew
=================================================

Flow from the floorplan to the GDS (``make finish``) with the synthesized
netlist of 001 and the layout of 005, with the changes below. The sign-off
command's antenna, slack, electrical, clocks and routing groups were run on
the final layout before and after.

Cause
-----

Antennas. The sign-off check found 14 nets over the rule on met4 where the
flow's own check had found none::

   fail nets: 14 nets break an antenna rule: s_axi_wstrb[0] on met4 at rebuffer2200/A
   (ratio 3284.65, at most 2773.88), _08471_ on met4 at u_grid/main_y[2]$_DFF_P_/D ...

The two checks read the same technology rules, but not the same cell view.
The kit's cell LEF gives the DIODE pin of sky130_fd_sc_hd__diode_2 an
ANTENNAGATEAREA of 0.4347 um2, as large as its diffusion area, and the
sign-off view has none. Every diode that repair placed was therefore counted
as an extra gate, which cut the net's ratio by up to three times, so repair
stopped early and the flow's check passed. A fresh check of the 005 DEF gave
0 violations with the kit's LEF and exactly the sign-off's 14 with the diode's
gate area taken out.

SRAM address and mask pins. Timing and slew repair drove these pins through
inverter pairs and clkbuf_1 or inv_1 cells over long wires. At ss the worst
pin reached 0.137 ns on sign-off's extraction, against 0.075 ns in the flow's
copy of the macro Liberty and 0.08 ns in the specification.

Clock pin slew. At tt_025C_1v80 the sign-off check measured 150.67 ps on 8
pins, against 150 ps. These were the adc0 capture registers, driven by one
clkdlybuf4s50_2, the weakest cell of the capture list, which the sizing loop
had chosen for fast-corner setup. Two SRAM clk0 pins sat behind buf_1 leaves
that the tree builder and the tree repair had sized down for delay (123 ps at
tt on the flow's extraction).

Fix
---

- The layout reads a run-time copy of the cell LEF without the diode's gate
  area, so that the flow's repair and check see what sign-off sees. Making
  the copy fails if the kit's LEF has no such gate area to take out.
- Antenna repair runs again after the second global route, whose routes
  replace those that the first repair fixed.
- In detailed routing, the check and repair rounds also run after the
  routed timing repair, which reroutes the nets that it touches.
- Each SRAM address, mask and control pin (addr0, addr1, wmask0, csb0, csb1
  and web0, 184 pins) gets a buf_8 of its own just outside the macro face
  that holds the pin, before the repairs of the tree stage. The buffer and
  its net are kept from repair.
- After timing repair in the tree and global route stages, a buf, clkbuf or
  inv of drive 1 or 2 that feeds one of those buffers is taken to drive 4
  and kept from being sized down. In the first trial such feeds gave the
  buf_8 up to 1.1 ns of input slew, and the pin still 0.088 ns at ss.
- The ADC capture registers take their clock from a clkbuf_4, behind the
  delay cell that the sizing loop chooses, in place of the delay cell alone.
- Clock leaves of drive 1 in front of an SRAM clock pin are taken to drive 2
  after the tree is built and again after the tree repair at global route.

::

   sram clock leaves: 2 taken from drive 1 to 2
   sram pins: 184 buffers of sky130_fd_sc_hd__buf_8
   sram pin feeds: 162 taken to drive 4
   adc0 capture delay sky130_fd_sc_hd__clkdlybuf4s18_2: setup slack 0.055 ns at ff_n40C_1v95
   adc1 capture delay sky130_fd_sc_hd__clkdlybuf4s15_2: setup slack 0.066 ns at ff_n40C_1v95

Results
-------

Sign-off on the final layout (``--only antenna,slack,electrical,clocks,routing``)::

   PASS  antenna      1 of 1 items passed, 69 s
   FAIL  electrical   15 of 19 items passed, 88 s
         fail slew/func/ss_100C_1v60: 160 pins over; worst u_grid_bank2/u_macro/wmask0[3] 0.06856 ns (at most 0.04) ...
         fail slew/func/tt_025C_1v80: 5 pins over; worst u_grid_bank2/u_macro/wmask0[3] 0.04102 ns (at most 0.04) ...
   PASS  slack        45 of 45 items passed, 88 s
   FAIL  clocks       24 of 28 items passed, 207 s
         fail port_skew/func/ss_100C_1v60/adc0_clk: 1.307 ns (at most 0.75) ...
   PASS  routing      6 of 6 items passed, 236 s
   figures: wire_length_um=3.0151e+06 period_ns=12.5 setup_slack_ns=0.085356 hold_slack_ns=0.083743

The flow's own checks::

   router markers 0
   antenna violations 0
   wiring faults 0
   core_clk insertion max 3.318 mean 3.086 ns (limit 3.5), skew over flops and SRAM clock pins 0.366 ns (limit 0.6)
   184 SRAM address, mask and control pins at ss_100C_1v60, worst slew 0.090 ns at u_grid_bank1/u_macro/csb1 (limit 0.075)

Sign-off figures are on its own extraction, and the project's clock check is
on the flow's extraction at ss_100C_1v60.

=================================================  ==================  ==================
Figure                                             005                 006
=================================================  ==================  ==================
Antenna nets over the rule, sign-off               14                  0
Antenna nets over the rule, flow's check           0                   0
Antenna diodes                                     80                  108
SRAM address and mask pin slew, worst at ss (ns)   0.1374              0.0686
SRAM pins over 0.04 ns at tt / ff                  144 / 5             5 / 0
SRAM control pin slew, worst at ss (ns)            not measured        0.090
Clock pin slew, worst at tt (ps)                   150.67 (8 over)     130.47 (0 over)
Setup slack at ss / ff, sign-off (ns)              0.563 / 0.073       0.608 / 0.085
Hold slack at ff, sign-off (ns)                    0.079               0.084
core_clk insertion max, project check (ns)         3.350               3.318
core_clk skew, project check (ns)                  0.388               0.366
ADC capture insertion late, adc0 / adc1 (ns)       6.640 / 6.174       6.222 / 6.199
ADC capture skew, adc0 / adc1 (ns)                 0.572 / 0.548       0.565 / 0.566
ADC port skew at ss, sign-off (ns)                 0.891 / 1.220       1.307 / 1.255
Global route overflow / router markers             0 / 0               0 / 0
Signal wire length (um)                            3,054,587           3,015,144
=================================================  ==================  ==================

The run took 2 minutes 36 seconds from the floorplan to the GDS on four
threads. A trial with only the address and mask pins buffered gave 1.634 ns
at ss on web0 in the project's SRAM pin slew check. The DAC skew check
passed at both corners.

Not met or not checked
----------------------

The electrical group still lists all 160 SRAM address and mask pins at ss,
because it holds them to the macro Liberty's 0.04 ns. No listed pin can be
given a limit of its own in this timer (set_max_transition takes no pin), and
the constraints set none, although the specification's section Memories says
that they hold those pins to 0.08 ns. The worst pin now meets both the flow's
0.075 ns and the specification's 0.08 ns.

The control pins csb0, csb1 and web0 have no slew limit in the macro
Liberty beyond the library's default. Nine of them still lie between 0.075
and 0.090 ns at ss in the project's SRAM pin slew check. The feed sizing
takes only buffers and inverters, and the feeds of these pins were not
traced.

The ADC port skew fails as before in func mode for both lanes and in shift
mode for adc1, and now also in shift mode for adc0 (1.307 ns against 1.2 ns,
0.891 ns in 005). The capture buffer let the sizing loop take a shorter
delay cell, so the capture registers are clocked about 0.4 ns earlier at ss
than in 005. The loop keeps the capture
insertion as short as fast-corner setup allows, which the ADC capture window
asks for, while the port skew asks for the capture registers to be clocked
near the lane's mean. The capture insertion still misses the 4.0 ns target
and the rise-to-fall skew still misses 0.5 ns in both lanes, as in 005.

Equivalence of the placed netlist with the RTL and the floorplan check
passed. The scan shift simulation and the other sign-off groups were not run
on this layout.
