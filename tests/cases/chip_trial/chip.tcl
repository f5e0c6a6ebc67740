# die around the block
# Against release 1.4's interleaved pins, the densest cut across the west and east margins is crossed by
# 79 nets and the densest on the north by 74. With met2 and met4 across the west and east margins
# (3.26 tracks per um) that needs 24 um. The margin gives such a cut about twice the tracks it needs, and
# is a multiple of 15.64 um, so the block's pin tracks (met2 0.46 um, met3 0.68 um) stay on the top's.
set block_margin 46.92

# chip grid over the block
set strap_layer met5
set strap_width 3.2
set strap_pitch 180.0
set strap_offsets {vccd1 45.0 vssd1 135.0}
set supply_pin_layer met4
set power_net vccd1
set ground_net vssd1

# top routing
# The block owns met1 to met4 over its outline and met5 is the chip grid's, so the top nets keep to
# met1 to met4 and run in the margin alone.
set signal_layers met1-met4
set north_south_pin_layer met2
set west_east_pin_layer met3
set north_south_pin_size {0.14 0.49}
set west_east_pin_size {0.8 0.3}
set thread_count 4
