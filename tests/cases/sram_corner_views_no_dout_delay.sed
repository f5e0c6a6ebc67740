# expect: FAIL: .*SS_1p8V_25C\.lib: sram_1rw1r_32_256_8_sky130 pin dout0\[31:0\] falling_edge from clk0: no cell_rise table of dout0
/cell_rise(CELL_TABLE)/,/}/d
