module syrma_reset_sync (
  input  logic clock,
  input  logic test_mode,
  input  logic reset_in_n,
  output logic reset_early_n,
  output logic sampled_early_n,
  output logic reset_n
);

  // The port is only sampled, so a reset takes effect and ends at a clock edge.
  logic stage1_q;
  logic stage2_q;
  logic stage3_q;

  always_ff @(posedge clock) begin
    stage1_q <= reset_in_n;
    stage2_q <= stage1_q;
    stage3_q <= stage2_q;
  end

  assign sampled_early_n = stage2_q & stage3_q;
  assign reset_early_n = test_mode ? reset_in_n : sampled_early_n;
  assign reset_n = test_mode ? reset_in_n : stage3_q;

endmodule
