# expect: MISS: (vccd1|vssd1) via under strap to u_[a-z_0-9]+/u_macro at [0-9.]+ [0-9.]+, 1 cuts
s/^\(    - via2_3_1740_480_1_5_320_320 + VIARULE M1M2_PR .*+ ROWCOL\) 1 5  ;/\1 1 1  ;/
