# expect: MISS: core_clk insertion
s/^\( *- core_clock_root[0-9]* \)sky130_fd_sc_hd__clkbuf_16 /\1sky130_fd_sc_hd__clkbuf_1 /
