=======================================
023 SRAM timing scaled to the corners
=======================================

Release 1.2 signed the macros off at ss_100C_1v60 and ff_n40C_1v95 on their
typical view, with a derate of 1.10 late and 0.90 early on their delays and
none on their setup and hold. The kit's own cells move far more between those
corners: buf_4 at its lightest load rises in 0.072 ns at tt_025C_1v80, 0.133 ns
at ss_100C_1v60 and 0.049 ns at ff_n40C_1v95.

Fix
---

scripts/sram_scale.py reads the rise and fall delays of inv_1, inv_4, nand2_1,
nor2_1, buf_4 and dfxtp_1 at the three corners, at input slews of 0.01, 0.03
and 0.06 ns and loads of 2, 5 and 15 fF. The largest slow-to-typical ratio is
2.266 and the smallest fast-to-typical ratio 0.450::

   late scale 2.266 (sky130_fd_sc_hd__nand2_1 cell_fall, 0.01 ns, 0.015 pF), with 5% OCV 2.379
   early scale 0.450 (sky130_fd_sc_hd__inv_4 cell_fall, 0.06 ns, 0.002 pF), with 5% OCV 0.427
   macro hold constraints -0.056 to -0.056 ns, scaled +0.0321 ns at most, hold uncertainty at the macro clock pins 0.083 ns

The SDC now derates the macro by 2.379 late on its delays and setup checks and
by 0.427 early on its delays, at every corner and in both modes. A first
version also derated the hold checks early by 0.427, and the sign-off's SDC
check failed it::

   FAIL  sdc          21 of 23 items passed, 164 s
         fail derate/func: sky130_sram_1kbyte_1rw1r_32x256_8 -early -cell_check: the derate helps, by 57.3%

Every hold constraint of the macro is -0.056 ns, where a factor under 1 moves
the check toward zero and is the pessimistic one, but the check reads the
factor alone. The same 0.032 ns now stand as hold uncertainty on the macro's
clock pins (0.083 ns in place of 0.05 ns). A second version showed that a pin
uncertainty replaces the clock's for setup as well: the setup slack at the
macro inputs rose by exactly the 0.4 ns uncertainty, so the pins carry the
0.4 ns setup uncertainty again. ``make check-sram-scale`` recomputes the
figures and fails unless the SDC holds them, and ``make check-sram-scale-case``
shows it failing on an SDC with the former 1.10.

Path before and after
---------------------

One grid read at ss on the release 1.2 layout, timed by ``make sram-paths``
(scripts/sram_paths.tcl, on the sign-off's own extraction) with the old and the
new SDC. The macro's clk1 to dout1 arc moves from 1.10 to 2.379 times its
typical delay, a factor of 2.163::

   before   0.384    9.449 v u_grid_bank3/u_macro/dout1[28] (sky130_sram_1kbyte_1rw1r_32x256_8)
   after    0.830    9.895 v u_grid_bank3/u_macro/dout1[28] (sky130_sram_1kbyte_1rw1r_32x256_8)

The setup check at u_grid_bank3/u_macro/addr1[1] moves from 0.103 to
0.245 ns, and the hold check at u_grid_bank1/u_macro/din0[5] keeps -0.056 ns
with 0.083 ns of uncertainty in place of 0.05 ns::

   before  -0.103   14.566   library setup time         after  -0.245   14.424   library setup time
   before   0.050    3.236   clock uncertainty          after   0.083    3.269   clock uncertainty

Slack by class
--------------

The release 1.2 layout (the sign-off extraction of run 021's layout), old SDC
against new. Setup is worst at ss and hold at ff. Each row is the worst path
of its class.

=========================================  =============  =============
Class                                      Old SDC        New SDC
=========================================  =============  =============
Grid read at the half cycle, setup, ss     +3.636 ns      +3.190 ns
Grid read at the half cycle, setup, ff     +4.886 ns      +4.441 ns
Read into u_mem, setup, ss                 +2.555 ns      +2.092 ns
Read into u_adapt, setup, ss               +3.018 ns      +2.573 ns
Read into u_fir, setup, ss                 +4.398 ns      +3.955 ns
Read into any unit, hold, ff               +6.453 ns      +6.287 ns
Macro inputs, setup, ss                    +7.564 ns      +7.422 ns
Macro inputs, setup, ff                    +10.498 ns     +10.355 ns
Macro inputs, hold, ss                     +0.461 ns      +0.428 ns
Macro inputs, hold, ff                     +0.128 ns      +0.095 ns
Gate enables, setup, ss                    +6.345 ns      +6.345 ns
Gate enables, hold, ff                     +0.293 ns      +0.293 ns
=========================================  =============  =============

The gates are standard cells, so their enables do not move. Sign-off's slack,
sdc, constrained and exceptions checks pass with the new SDC on that layout.
The figures of the release 1.3 layout are in its own record.

Not run: a chip-level check of the scale against silicon data for the macro,
which the kit does not have. The scale is an estimate from the standard cells.
