# every nand2_1 of the synthesized netlist taken at size 8, which puts the starting utilization about 1.5 points over the target
s/^\( *\)sky130_fd_sc_hd__nand2_1 /\1sky130_fd_sc_hd__nand2_8 /
