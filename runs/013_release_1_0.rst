===============
013 Release 1.0
===============

A clean checkout of commit 534fc97 (the design of run 012 with its records),
beside the locked limits and with an empty HOME, ran ``make finish``, then
``make signoff``, ``make views`` and ``signoff run signoff/syrma_dpd.toml
--release``, the last two beside the first. The layout is the one of run 012:
every figure that the sign-off records came out the same, and the record check
compared 25 of them with runs/signoff.csv.

Sign-off
--------

::

   make signoff:     SIGNOFF PASS syrma_dpd: 30 passed; not applicable: frozen, rebuilt, levels, faults
   --release:        SIGNOFF PASS syrma_dpd: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 1370 s
   PASS  record       25 of 25 items passed
   PASS  goals        5 of 5 items passed
   setup slack +0.460 ns, hold slack +0.100 ns, IR drop 0.79%, power 97.7 mW, 36,280 placed cells

The release bars hold coverage and mutants to the design's own testbench
alone: 99.6% of lines, 97.9% of branches, 28 of 30 and 18 of 20 mutants. Four
mutants survive it. Two change no port (specification, section Changes that no
port shows). The other two, the register file's reset selection with test_mode
stuck at 1 (mutant 27) and the memory access unit's grid write hold stuck on
(mutant 92), are caught by the directed testbench alone, which the release bars
do not count::

   survivor 27 (all): rtl/syrma_axi_regs.sv:83: u_adc0.u_reset_sync.test_mode stuck at 1 ...
   survivor 92 (control): rtl/syrma_mem_access.sv:58: 'request_write && grid_read_next' stuck at 1 ...

Project checks
--------------

::

   core_clk insertion max 3.333 mean 3.109 ns (limit 3.5), skew over flops and SRAM clock pins 0.363 ns (limit 0.6)
   adc0_clk insertion max 1.949 mean 1.902 ns (limit 4.0), skew 0.092 ns (limit 0.5)
   adc1_clk insertion max 1.792 mean 1.787 ns (limit 4.0), skew 0.007 ns (limit 0.5)
   dac_skew: pass
   MISS: 8 of 7639 clock pins are over their slew limit at ss_100C_1v60
   reset_x: pass
   FLOORPLAN CHECK PASS
   SCAN SHIFT PASS

``make signoff`` therefore exits with an error. The clock slew miss stands in
signoff/pending, and the release is made with it listed: the block is not
signed off while it stands.

Views
-----

``make views`` built the GDS, the LEF abstract, a Liberty model for each of
ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, the netlists with and without
physical cells, the SPEF for maximum and minimum RC, the SDC for func and
shift, and the DAC skew table, and its checks passed::

   outline 2499.640 x 1640.160 um, 527 pins with 738 shapes, obstructions on li1 met1 met2 met3 met4 nwell pwell,
       antenna areas on 311 inputs and 210 outputs
   view_lef: pass
   view_liberty: pass (ss, tt and ff; largest difference against the flat layout 0.011 ns on a port group)
   view_spef: pass (max and min RC)

The models carry no common-path credit, so their DAC lane slacks are 0.282 ns
(ss) and 0.162 ns (tt) below the flat layout's, and the resets and test
controls read up to 2.8 ns more slack in a model than flat. The integration
notes give both.

Not checked
-----------

Metal density and fill are left to the chip. SRAM timing and power rest on the
macro's typical-only view and are estimates. The abstract and the models were
not tried in a chip-level router or timer.
