`timescale 1ns / 1ps

// The kit's own model of the cell stands behind this guard, so a build that reads this file first skips it.
`define SKY130_FD_SC_HD__CLKDLYBUF4S50_1_V

module sky130_fd_sc_hd__clkdlybuf4s50_1 (
  input  wire A,
  output reg  X
);

  // 0.25 ns is the least delay of the cell in the kit's ff_n40C_1v95 Liberty, which gives the shortest line.
  localparam realtime DELAY = 0.25;

  // The first assignment gives the output its value when the input never changes.
  initial X <= #DELAY A;

  always @(A) X <= #DELAY A;

endmodule
