module syrma_adc_lane (
  input  logic        adc_clk,
  input  logic [3:0]  adc_data,
  input  logic        adc_reset_in_n,
  input  logic        test_mode,
  input  logic        scan_enable,
  input  logic        align,
  input  logic [31:0] train,
  output logic        capture_reset_n,
  output logic        word_write,
  output logic [16:0] word_entry,
  output logic        lock
);

  // lane reset
  syrma_reset_sync u_reset_sync (
    .clock         (adc_clk),
    .test_mode     (test_mode),
    .reset_in_n    (adc_reset_in_n),
    .reset_early_n (),
    .reset_n       (capture_reset_n)
  );

  logic align_sync;

  syrma_sync u_align_sync (
    .clock    (adc_clk),
    .reset_n  (capture_reset_n),
    .data_in  (align),
    .data_out (align_sync)
  );

  // data delay lines, one beside each pin
  logic [3:0] data_delayed;

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_line
    syrma_data_delay u_delay (
      .data_in  (adc_data[bit_index]),
      .data_out (data_delayed[bit_index])
    );
  end

  // ddr capture
  // The lines hold each nibble past the edge that launched it, so the next, opposite edge takes it. rise_q
  // holds the nibble launched on the falling edge before, and fall_q the one launched on the rising edge.
  logic [3:0] rise_q;
  logic [3:0] fall_q;

  always_ff @(posedge adc_clk or negedge capture_reset_n) begin
    if (!capture_reset_n) begin
      rise_q <= '0;
    end else begin
      rise_q <= data_delayed;
    end
  end

  always_ff @(negedge adc_clk or negedge capture_reset_n) begin
    if (!capture_reset_n) begin
      fall_q <= '0;
    end else begin
      fall_q <= data_delayed;
    end
  end

  // deserializer, nine nibbles with the newest in the low bits
  logic [35:0] window_q;
  logic [1:0]  edge_count_q;

  always_ff @(posedge adc_clk or negedge capture_reset_n) begin
    if (!capture_reset_n) begin
      window_q <= '0;
      edge_count_q <= '0;
    end else begin
      window_q <= {window_q[27:0], rise_q, fall_q};
      edge_count_q <= edge_count_q + 2'd1;
    end
  end

  // alignment
  // window_q[31:0] is a pair that starts on a nibble taken by rise_q and window_q[35:4] one that starts on
  // a nibble taken by fall_q. A match sets the pair end to the count of the edge before, and LOCK needs a
  // second match at that same phase four edges later.
  logic [31:0] pattern;
  logic        match_rising_start;
  logic        match_falling_start;
  logic        at_pair_end;
  logic        match_here;

  logic        align_clock;
  logic [1:0]  pair_phase_q;
  logic        falling_start_q;
  logic        seen_q;

  assign pattern = {train[15:0], train[31:16]};
  assign match_rising_start = window_q[31:0] == pattern;
  assign match_falling_start = window_q[35:4] == pattern;
  assign at_pair_end = edge_count_q == pair_phase_q + 2'd1;
  assign match_here = falling_start_q ? match_falling_start : match_rising_start;

  syrma_clock_gate u_align_gate (
    .clock       (adc_clk),
    .enable      (align_sync),
    .scan_enable (scan_enable),
    .gated_clock (align_clock)
  );

  always_ff @(posedge align_clock or negedge capture_reset_n) begin
    if (!capture_reset_n) begin
      pair_phase_q <= '0;
      falling_start_q <= 1'b0;
      seen_q <= 1'b0;
      lock <= 1'b0;
    end else if (at_pair_end && match_here) begin
      seen_q <= 1'b1;
      lock <= seen_q;
    end else if (at_pair_end || !seen_q) begin
      pair_phase_q <= edge_count_q - 2'd1;
      falling_start_q <= !match_rising_start;
      seen_q <= match_rising_start || match_falling_start;
      lock <= 1'b0;
    end
  end

  // fifo entry
  // A word is written at the edge that shifts in its last nibble.
  logic [15:0] word_rising_start;
  logic [15:0] word_falling_start;
  logic        second_word;

  assign word_rising_start = {window_q[7:0], rise_q, fall_q};
  assign word_falling_start = {window_q[11:0], rise_q};
  assign second_word = edge_count_q[1] == pair_phase_q[1];
  assign word_write = lock && !align_sync && edge_count_q[0] == pair_phase_q[0];
  assign word_entry = {second_word, falling_start_q ? word_falling_start : word_rising_start};

endmodule
