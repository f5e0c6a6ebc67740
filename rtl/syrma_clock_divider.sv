module syrma_clock_divider (
  input  logic clock,
  input  logic reset_n,
  input  logic next_level,
  output logic clock_out
);

  logic level_q;

  always_ff @(negedge clock or negedge reset_n) begin
    if (!reset_n) begin
      level_q <= 1'b0;
    end else begin
      level_q <= next_level;
    end
  end

  // the divided clock is defined on this buffer's output
  sky130_fd_sc_hd__clkbuf_4 u_clock_buffer (
    .A (level_q),
    .X (clock_out)
  );

endmodule
