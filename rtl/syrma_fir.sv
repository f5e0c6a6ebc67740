module syrma_fir #(
  parameter int TAPS = 8
) (
  input  logic               clock,
  input  logic               reset_n,
  input  logic               reset_early_n,
  input  logic               scan_enable,
  input  logic [2:0]         frame_cycle,
  input  logic [4:0]         set_current,
  input  logic [4:0]         set_next,
  input  logic               coords_load,
  input  logic signed [15:0] main_x,
  input  logic signed [15:0] main_y,
  input  logic signed [15:0] sub_x,
  input  logic signed [15:0] sub_y,
  output logic [1:0]         tap_csb1,
  output logic [15:0]        tap_addr1,
  input  logic [63:0]        tap_dout1,
  output logic [63:0]        tap_word,
  output logic [1:0]         tap_read_next,
  output logic [15:0]        tap_addr_next,
  output logic [255:0]       samples,
  output logic [15:0]        sample_next,
  output logic [15:0]        dac_word
);

  localparam int HALF = TAPS / 2;

  function automatic int tap_slot(input int k);
    return 2 * ((k / 2) % 2) + (k % 2);
  endfunction

  // corrected coordinates x_c(n) and the sample delay lines x_c(n-k)
  logic               corrected_clock;
  logic               delay_clock;
  logic signed [15:0] corrected [4];
  logic signed [15:0] delayed [4][1:TAPS-1];
  logic signed [15:0] sample [4][TAPS];

  syrma_clock_gate u_corrected_gate (
    .clock       (clock),
    .enable      (coords_load || !reset_n),
    .scan_enable (scan_enable),
    .gated_clock (corrected_clock)
  );

  syrma_clock_gate u_delay_gate (
    .clock       (clock),
    .enable      (frame_cycle == 3'd7 || !reset_n),
    .scan_enable (scan_enable),
    .gated_clock (delay_clock)
  );

  always_ff @(posedge corrected_clock or negedge reset_n) begin
    if (!reset_n) begin
      corrected <= '{default: '0};
    end else begin
      corrected[0] <= main_x;
      corrected[1] <= main_y;
      corrected[2] <= sub_x;
      corrected[3] <= sub_y;
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_channel
    always_ff @(posedge delay_clock or negedge reset_n) begin
      if (!reset_n) begin
        delayed[c] <= '{default: '0};
      end else begin
        delayed[c][1] <= corrected[c];
        for (int k = 2; k < TAPS; k++) begin
          delayed[c][k] <= delayed[c][k-1];
        end
      end
    end

    assign sample[c][0] = corrected[c];
    for (genvar k = 1; k < TAPS; k++) begin : g_tap
      assign sample[c][k] = delayed[c][k];
    end
    for (genvar k = 0; k < 4; k++) begin : g_export
      assign samples[64*c + 16*k +: 16] = sample[c][k];
    end
  end

  assign sample_next = coords_load ? main_x : corrected[0];

  // tap reads on port 1, word j of channel c sampled at E_{2c+j-2}
  function automatic logic [2:0] read_slot(input logic [2:0] cycle);
    return {cycle[2:1] + 2'(cycle[0]) + 2'd1, !cycle[0]};
  endfunction

  // The address of the coming edge is registered one cycle ahead, so that the long wires from the set
  // registers end here and not in the tap-window hold of syrma_mem_access. A frame cycle of 4 to 7 is
  // followed by one that reads set_next, or by cycle 0, in which set_current already holds it.
  logic [4:0] ahead_set;
  logic [7:0] read_address_q;
  logic       read_word;

  assign ahead_set = frame_cycle[2] ? set_next : set_current;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_address_q <= {5'd0, read_slot(3'd0)};
    end else begin
      read_address_q <= {ahead_set, read_slot(frame_cycle + 3'd1)};
    end
  end

  assign read_word = read_address_q[0];

  for (genvar b = 0; b < 2; b++) begin : g_read
    localparam bit SECOND_WORD = b + 2 < HALF;

    logic        capture_clock;
    logic        read_done_q;
    logic [31:0] word_q;

    assign tap_read_next[b] = !read_word || SECOND_WORD;
    assign tap_addr_next[8*b +: 8] = read_address_q;

    always_ff @(posedge clock) begin
      tap_addr1[8*b +: 8] <= tap_addr_next[8*b +: 8];
    end

    always_ff @(posedge clock or negedge reset_early_n) begin
      if (!reset_early_n) begin
        tap_csb1[b] <= 1'b1;
      end else begin
        tap_csb1[b] <= !tap_read_next[b];
      end
    end

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        read_done_q <= 1'b0;
      end else begin
        read_done_q <= !tap_csb1[b];
      end
    end

    // a bank with no second word keeps the first one for both cycles of the channel
    syrma_clock_gate u_capture_gate (
      .clock       (clock),
      .enable      (read_done_q),
      .scan_enable (scan_enable),
      .gated_clock (capture_clock)
    );

    always_ff @(posedge capture_clock) begin
      word_q <= tap_dout1[32*b +: 32];
    end

    assign tap_word[32*b +: 32] = word_q;
  end

  // operands, loaded one cycle ahead; channel 0 of the next frame takes the samples as they shift at E_7
  logic [2:0]         operand_cycle;
  logic [1:0]         operand_channel;
  logic               operand_half;
  logic signed [15:0] operand_q [HALF];

  assign operand_cycle = frame_cycle + 3'd1;
  assign operand_channel = operand_cycle[2:1];
  assign operand_half = operand_cycle[0];

  for (genvar i = 0; i < HALF; i++) begin : g_operand
    logic signed [15:0] next_frame_sample;

    if (i == 0) begin : g_newest
      assign next_frame_sample = sample_next;
    end else begin : g_older
      assign next_frame_sample = sample[0][i-1];
    end

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        operand_q[i] <= '0;
      end else if (operand_cycle == 3'd0) begin
        operand_q[i] <= next_frame_sample;
      end else if (operand_half) begin
        operand_q[i] <= sample[operand_channel][i + HALF];
      end else begin
        operand_q[i] <= sample[operand_channel][i];
      end
    end
  end

  // products, first-half taps in cycle 2c and second-half taps in cycle 2c+1
  logic               product_half;
  logic signed [31:0] product_q [HALF];
  logic signed [35:0] half_sum;
  logic signed [35:0] half_sum_q;
  logic signed [35:0] half_sum_old_q;
  logic signed [35:0] total_q;
  logic signed [35:0] scaled;

  assign product_half = frame_cycle[0];

  for (genvar i = 0; i < HALF; i++) begin : g_product
    logic signed [15:0] tap;

    assign tap = product_half ? tap_word[16*tap_slot(i + HALF) +: 16] : tap_word[16*tap_slot(i) +: 16];

    always_ff @(posedge clock) begin
      product_q[i] <= operand_q[i] * tap;
    end
  end

  always_comb begin
    half_sum = '0;
    for (int i = 0; i < HALF; i++) begin
      half_sum = half_sum + 36'(product_q[i]);
    end
  end

  // sums, half_sum_q holds the second half while half_sum_old_q holds the first
  assign scaled = total_q >>> 13;

  always_ff @(posedge clock) begin
    half_sum_q <= half_sum;
    half_sum_old_q <= half_sum_q;
    total_q <= half_sum_q + half_sum_old_q;
    if (scaled > 36'sd32767) begin
      dac_word <= 16'h7fff;
    end else if (scaled < -36'sd32768) begin
      dac_word <= 16'h8000;
    end else begin
      dac_word <= scaled[15:0];
    end
  end

endmodule
