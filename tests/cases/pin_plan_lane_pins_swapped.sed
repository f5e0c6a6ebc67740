# expect: MISS: DAC lanes: dac1_clk at [0-9.]+ does not follow
/^ *- dac1_clk + NET/,/;$/ s/FIXED ( 1238550 /FIXED ( 1233950 /
/^ *- dac1_data\[0\] + NET/,/;$/ s/FIXED ( 1233950 /FIXED ( 1238550 /
