module syrma_data_delay #(
  parameter int STAGES = 7
) (
  input  logic data_in,
  output logic data_out
);

  // The line takes a cell that nothing else in the netlist uses, so that simulation can give it its delay.
  // Seven cells give 1.9 to 2.3 ns at ff_n40C_1v95 and 4.9 to 5.7 ns at ss_100C_1v60.
  logic [STAGES:0] tap;

  assign tap[0] = data_in;

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    sky130_fd_sc_hd__clkdlybuf4s50_1 u_cell (
      .A (tap[stage]),
      .X (tap[stage + 1])
    );
  end

  assign data_out = tap[STAGES];

endmodule
