# expect: MISS: setup_slack is
s/^\*C_UNIT 1 PF$/*C_UNIT 1 FF/
