# expect: MISS: constraints: chip_shot_out\[
/chip_shot_out\[\*\]/d
