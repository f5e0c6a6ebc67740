module syrma_dac_lane (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        load,
  input  logic [15:0] word,
  output logic        dac_clk,
  output logic [1:0]  dac_data,
  output logic        dac_frame
);

  // serializer, bit b of a word carries word[15-b] and word[7-b]
  logic [6:0] high_q;
  logic [6:0] low_q;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      high_q <= '0;
      low_q <= '0;
      dac_data <= '0;
      dac_frame <= 1'b0;
    end else if (load) begin
      high_q <= word[14:8];
      low_q <= word[6:0];
      dac_data <= {word[15], word[7]};
      dac_frame <= 1'b1;
    end else begin
      high_q <= {high_q[5:0], 1'b0};
      low_q <= {low_q[5:0], 1'b0};
      dac_data <= {high_q[6], low_q[6]};
      dac_frame <= 1'b0;
    end
  end

  // forwarded clock
  // The level is high in even bits and low in odd bits, and the divider moves it to the falling edge
  // so that each clock edge sits in the middle of a bit. It stays low until the first word.
  logic running_q;
  logic level_q;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      running_q <= 1'b0;
      level_q <= 1'b0;
    end else begin
      running_q <= running_q | load;
      level_q <= load | (running_q & ~level_q);
    end
  end

  syrma_clock_divider u_divider (
    .clock      (clock),
    .reset_n    (reset_n),
    .next_level (level_q),
    .clock_out  (dac_clk)
  );

endmodule
