# expect: MISS: .*-late -cell_delay is 1.1, not
s/^set_timing_derate -late [0-9.]* -cell_delay -cell_check \$sram_cells$/set_timing_derate -late 1.10 -cell_delay -cell_check $sram_cells/
