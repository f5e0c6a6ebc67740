module syrma_shot_pipe (
  input  logic         clock,
  input  logic [143:0] shot_in,
  output logic [143:0] shot_out
);

  // no reset, the bus has no handshake and shots keep passing through a core reset
  logic [143:0] stage1_q;
  logic [143:0] stage2_q;

  always_ff @(posedge clock) begin
    stage1_q <= shot_in;
    stage2_q <= stage1_q;
  end

  assign shot_out = stage2_q;

endmodule
