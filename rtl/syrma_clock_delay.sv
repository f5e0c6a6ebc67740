module syrma_clock_delay #(
  parameter int STAGES = 6
) (
  input  logic clock_in,
  output logic clock_out
);

  // Each cell adds about 0.77 ns at ss_100C_1v60 and 0.30 ns at ff_n40C_1v95.
  logic [STAGES:0] tap;

  assign tap[0] = clock_in;

  for (genvar stage = 0; stage < STAGES; stage++) begin : u_stage
    sky130_fd_sc_hd__clkdlybuf4s50_1 u_cell (
      .A (tap[stage]),
      .X (tap[stage + 1])
    );
  end

  assign clock_out = tap[STAGES];

endmodule
