# expect: MISS: RESET X FAIL
-DSKIP_CFG_RESET
