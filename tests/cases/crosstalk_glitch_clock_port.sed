# expect: glitch [0-9.]+ over threshold [0-9.]+ at [0-9.]+ ns on clock core_clk at ss_100C_1v60
# A 0.5 pF coupling from the core_clk port net to the output of u_shot/stage1_q[9].
\%^\*D_NET core_clk %,\%^\*RES$%s|^\*RES$|999 core_clk u_shot\\/stage1_q\\[9\\]\\$_DFF_P_:Q 0.5\n*RES|
