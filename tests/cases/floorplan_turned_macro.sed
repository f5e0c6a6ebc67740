# grid bank G1 turned to R0, so its port 1 faces north against the grid row's MX
s/^\( *- u_grid_bank1\\\/u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( [0-9]* [0-9]* )\) FS ;/\1 N ;/
