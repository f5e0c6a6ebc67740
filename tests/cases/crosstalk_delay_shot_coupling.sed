# expect: delay bound -[0-9.]+ ns at u_shot/stage2_q\[5\]
# A 2 pF coupling between the outputs of u_shot/stage1_q[5] and its neighbour stage1_q[9], which the bound doubles on the late side.
\%^\*D_NET u_shot\\/stage1_q\\\[5\\\] %,\%^\*RES$%s|^\*RES$|999 u_shot\\/stage1_q\\[5\\]\\$_DFF_P_:Q u_shot\\/stage1_q\\[9\\]\\$_DFF_P_:Q 2\n*RES|
