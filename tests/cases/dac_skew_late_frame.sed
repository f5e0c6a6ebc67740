# expect: MISS: dac0 spread, late against early
s/^\( *- dac0_frame_buffer[0-9]* \)sky130_fd_sc_hd__clkbuf_4 /\1sky130_fd_sc_hd__clkdlybuf4s25_1 /
