# expect: MISS: vssd1 via3 under strap to u_tap_bank0/u_macro at 527\.69 304\.64, 1 cuts
s/( 527690 304640 ) via4_5_1740_480_1_4_400_400/( 527690 304640 ) M3M4_PR/
