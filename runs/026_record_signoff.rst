====================================
026 Whole sign-off of release 1.3
====================================

``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of commit 3c3ff6b
with an empty HOME: synthesis to the GDS, the whole sign-off, then every check
of the project. runs/signoff.csv comes from this run. Its layout is the last
layout of run 025, built again from nothing, and every figure equals that
layout's.

Sign-off
--------

::

   PASS  slack        45 of 45 items passed
   PASS  sdc          23 of 23 items passed
         note: constraints/syrma_dpd.sdc:52: derating factor greater than 2.0.
   PASS  rtl          7 of 7 items passed
         note: not a full proof: 553 of 17045 compare points rest on 20000 random cycles
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS syrma_dpd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   slew/func/ss_100C_1v60: 0 pins over; worst u_grid_bank0/u_macro/addr1[7] 0.03881 ns (at most 0.04)
   drop/vccd1: 0.69739 % (at most 1.5), 12.6 mV at u_tap_bank1/u_macro
   drop/vssd1: 0.67022 % (at most 1.5), 12.1 mV at u_tap_bank1/u_macro
   figures: setup_slack_ns=0.6047 hold_slack_ns=0.11263 power_mw=79.999

The note on the derate is the timer's warning for the SRAM's late scale of
2.379 (run 023).

Project checks
--------------

::

   core_clk insertion max 3.386 mean 3.129 ns (limit 3.5), skew over flops and SRAM clock pins 0.496 ns (limit 0.6)
   adc0_clk insertion max 2.368 mean 2.342 ns (limit 4.0), skew 0.083 ns (limit 0.5)
   adc1_clk insertion max 1.770 mean 1.756 ns (limit 4.0), skew 0.021 ns (limit 0.5)
   dac_skew: pass (worst spread 0.169 ns, late-early 0.284 ns at ss; 0.066 and 0.103 ns at ff)
   7815 clock pins at ss_100C_1v60, worst slew 0.190 ns at clkbuf_3_1__f__00595_/A (limit 0.200)
   core_clk trunk at ss_100C_1v60: worst 0.157 ns at core_clock_root/A (limit 0.18), func and shift
   sram scale: pass
   RESET X PASS
   FLOORPLAN CHECK PASS
   SCAN SHIFT PASS
   Verdict: EQUIVALENT (exit 0), placed and synthesized netlists
   bench seeds 2 to 21: every run of both testbenches passed

The ten worst clock pins at ss are all on core_clk's clkbuf_2_0_0 and
clkbuf_2_1_0 branches, from 0.187 to 0.190 ns, three of them below
u_grid's address gate and two below u_fir's capture gate.

The ten worst setup endpoints at ss in func mode are all DAC lane ports:
dac1_frame +0.605, dac1_data[0] +0.607, dac2_data[1] +0.617, dac2_frame
+0.620, dac1_data[1] +0.634, dac2_data[0] +0.641, dac3_data[1] +0.654,
dac3_data[0] +0.663, dac0_frame +0.663 and dac3_frame +0.670 ns. By class,
the worst are: register to register +0.730 ns (u_grid/product_q[1][0] to
u_grid/residual_y_q[15]), input ports +1.223 ns (shot_in[133]), falling-edge
captures +1.224 ns, recovery +1.450 ns, SRAM reads +1.544 ns, gate enables
+2.250 ns and SRAM inputs +7.374 ns.

Before and after
----------------

Release 1.2 is run 020 (its SRAM rows with the scaled SDC of run 023 on the
same layout). Release 1.3 is this run. SRAM classes and resets from
``make sram-paths`` and ``make reset-arrival`` on the sign-off's extraction,
clock cells counted in the final netlist, power by kind from
``make power-table``.

==========================================  ====================  ====================
Figure (ss_100C_1v60 unless named)          Release 1.2           Release 1.3
==========================================  ====================  ====================
Setup, worst                                +0.264 (grid sum)     +0.605 (DAC ports)
Setup, register to register                 +0.264                +0.730
Setup, DAC ports / recovery                 +0.626 / +1.003       +0.605 / +1.450
Hold at ff                                  +0.094                +0.113
Grid read at the half cycle, ss / ff        +3.190 / +4.441       +1.544 / +3.897
Worst SRAM read into u_mem, ss              +2.092                +1.702
SRAM inputs: setup at ss, hold at ff        +7.422 / +0.095       +7.374 / +0.137
Gate enables: setup at ss, hold at ff       +6.345 / +0.293       +4.616 / +0.326
Core reset removal at ff                    +0.166                +0.590
core_clk insertion / skew                   3.135 / 0.436         3.386 / 0.496
Worst trunk pin / worst clock pin           0.193 / 0.193         0.157 / 0.190
ADC insertion, lanes 0 and 1                1.065 / 1.007         2.368 / 1.770
DAC spread ss / ff                          0.176 / 0.067         0.169 / 0.066
clkbuf_16, clkbuf_8 in the trees            270, 154              189, 376
clkinv_16, clkinv_8 in the trees            95, 151               80, 220
Clock trees at the workload                 8.99 mW               8.80 mW
Power at the workload                       79.52 mW              80.00 mW
Synthesized cells / placed cells            27,529 / 36,432       28,229 / 37,919
Cell area (um2)                             411,928               420,505
Die area (mm2)                              4.0998                4.1066
IR drop vccd1 / vssd1                       0.70% / 0.67%         0.70% / 0.67%
==========================================  ====================  ====================

The trees hold fewer of the strongest cells and more of the next size, and
draw 0.19 mW less. The block draws 0.48 mW more, most of it in the larger
netlist that the synthesis margin builds. The ADC lanes' insertion grew to
2.368 ns, still 1.6 ns inside the 4.0 ns target. That rise was not traced.

Not checked here: the hand-off views and the release bars, which run 027 runs
on the release commit.
