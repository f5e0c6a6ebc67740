# expect: MISS: u_fifo[01]/u_write_pointer_sync MTBF 1e[0-9.]+ years at ss_100C_1v60 is under the bar
# core_clk with 7.5 ns of setup uncertainty leaves its synchronizers about 3.4 ns to resolve at ss
source constraints/func.sdc
set_clock_uncertainty -setup 7.5 [get_clocks core_clk]
