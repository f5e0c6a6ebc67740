# expect: MISS: RESET X FAIL
-DSKIP_CORE_RESET
