# expect: worst slew [0-9.]+ ns at core_clock_root[0-9]*/A
s/^\( *- core_clock_entry[0-9]* \)sky130_fd_sc_hd__clkbuf_16 /\1sky130_fd_sc_hd__clkbuf_2 /
