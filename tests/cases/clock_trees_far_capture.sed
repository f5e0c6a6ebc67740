# expect: MISS: adc1_clk skew
s|^\( *- u_adc1\\/rise_q\\\[0\\\]\$_DFF_PP0_ .*PLACED (\) [0-9]* [0-9]* |\1 20000 1500000 |
