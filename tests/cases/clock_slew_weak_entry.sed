# expect: MISS: core_clk trunk pin core_clock_driver/A at [0-9.]+ ns is over 0\.18 ns
s/^\( *- core_clock_entry \)sky130_fd_sc_hd__clkinv_8 /\1sky130_fd_sc_hd__clkinv_1 /
