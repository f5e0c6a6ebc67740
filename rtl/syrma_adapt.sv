module syrma_adapt #(
  parameter int TAPS = 8
) (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        reset_early_n,
  input  logic        scan_enable,
  input  logic [2:0]  frame_cycle,
  input  logic        past_first_frame,
  input  logic [4:0]  set_current,
  input  logic [4:0]  set_next,
  input  logic [255:0] samples,
  input  logic [15:0] sample_next,
  input  logic [255:0] model_coef,
  input  logic        adapt_enable,
  input  logic        config_early_n,
  input  logic [7:0]  delay,
  input  logic [4:0]  mu_shift,
  input  logic        restart,
  input  logic        error0_valid,
  input  logic [16:0] error0_data,
  input  logic        error1_valid,
  input  logic [16:0] error1_data,
  input  logic [63:0] tap_word,
  output logic [1:0]  hist_csb1,
  output logic [15:0] hist_addr1,
  input  logic [63:0] hist_dout1,
  output logic [1:0]  hist_write,
  output logic [15:0] hist_addr,
  output logic [31:0] hist_data,
  output logic [1:0]  lms_write,
  output logic [15:0] lms_addr,
  output logic [63:0] lms_data,
  output logic [2:0]  overrun_count
);

  localparam int HALF = TAPS / 2;

  // tap k sits in tap word slot 2 (pair mod 2) + (k mod 2), and its product is formed by
  // multiplier k mod HALF, in the first half of the channel's cycles when k < HALF
  function automatic int tap_slot(input int k);
    return 2 * ((k / 2) % 2) + (k % 2);
  endfunction

  function automatic int tap_half(input int k);
    return (k < HALF) ? 0 : 1;
  endfunction

  function automatic int tap_multiplier(input int k);
    return k % HALF;
  endfunction

  function automatic logic [31:0] rotate_right(input logic [31:0] value, input int amount);
    return (value >> amount) | (value << (32 - amount));
  endfunction

  // an increment outside 17 bits saturates whatever the tap, so the adder needs only 18 bits
  function automatic logic signed [15:0] add_saturate(input logic signed [15:0] tap,
                                                      input logic signed [33:0] increment);
    logic signed [17:0] sum;
    sum = 18'(tap) + 18'(signed'(increment[16:0]));
    if (increment[33:16] != {18{increment[16]}}) begin
      return increment[33] ? 16'sh8000 : 16'sh7fff;
    end else if (sum > 18'sd32767) begin
      return 16'sh7fff;
    end else if (sum < -18'sd32768) begin
      return 16'sh8000;
    end
    return sum[15:0];
  endfunction

  function automatic logic signed [15:0] saturate(input logic signed [35:0] value);
    if (value > 36'sd32767) begin
      return 16'sh7fff;
    end else if (value < -36'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  logic signed [15:0] sample [4][4];
  logic signed [15:0] coefficient [4][4];

  for (genvar c = 0; c < 4; c++) begin : g_operand_view
    for (genvar j = 0; j < 4; j++) begin : g_delay
      assign sample[c][j] = samples[64*c + 16*j +: 16];
      assign coefficient[c][j] = model_coef[64*c + 16*j +: 16];
    end
  end

  // frame pointer, p(n) = n mod 256
  logic [7:0] pointer;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pointer <= '0;
    end else if (frame_cycle == 3'd7) begin
      pointer <= pointer + 8'd1;
    end
  end

  // secondary-path model, channel c in cycles 2c (j = 0, 1) and 2c+1 (j = 2, 3)
  logic [2:0]         model_cycle;
  logic [1:0]         model_channel;
  logic               model_pair;
  logic signed [15:0] model_sample_q [2];
  logic signed [15:0] model_coef_q [2];
  logic signed [31:0] model_product_q [2];
  logic signed [32:0] model_pair_q;
  logic signed [35:0] model_total;
  logic signed [15:0] reference_now;
  logic signed [15:0] reference_q;
  logic signed [15:0] reference_old_q;

  assign model_cycle = frame_cycle + 3'd1;
  assign model_channel = model_cycle[2:1];
  assign model_pair = model_cycle[0];

  // channel 0 of the next frame is loaded at E_7, while its newest sample is still on its way in
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      model_sample_q[0] <= '0;
      model_sample_q[1] <= '0;
    end else if (model_cycle == 3'd0) begin
      model_sample_q[0] <= sample_next;
      model_sample_q[1] <= sample[0][0];
    end else begin
      model_sample_q[0] <= sample[model_channel][{model_pair, 1'b0}];
      model_sample_q[1] <= sample[model_channel][{model_pair, 1'b1}];
    end
  end

  always_ff @(posedge clock) begin
    model_coef_q[0] <= coefficient[model_channel][{model_pair, 1'b0}];
    model_coef_q[1] <= coefficient[model_channel][{model_pair, 1'b1}];
    model_product_q[0] <= model_sample_q[0] * model_coef_q[0];
    model_product_q[1] <= model_sample_q[1] * model_coef_q[1];
    model_pair_q <= 33'(model_product_q[0]) + 33'(model_product_q[1]);
    reference_q <= reference_now;
    reference_old_q <= reference_q;
  end

  assign model_total = 36'(model_pair_q) + 36'(model_product_q[0]) + 36'(model_product_q[1]);
  assign reference_now = saturate(model_total >>> 14);

  // history writes, r_1 and r_3 straight from the sum and r_0 and r_2 from two cycles before
  assign hist_write[0] = frame_cycle == 3'd4;
  assign hist_write[1] = frame_cycle == 3'd0 && past_first_frame;
  assign hist_addr[7:0] = pointer;
  assign hist_addr[15:8] = pointer - 8'd1;
  assign hist_data = {reference_now, reference_old_q};

  // delayed history reads, H0 at E_3 and H1 at E_7
  logic [7:0] read_word;

  assign read_word = pointer - delay;

  always_ff @(posedge clock) begin
    hist_addr1[7:0] <= read_word;
    hist_addr1[15:8] <= read_word;
  end

  always_ff @(posedge clock or negedge reset_early_n) begin
    if (!reset_early_n) begin
      hist_csb1 <= 2'b11;
    end else begin
      hist_csb1[0] <= frame_cycle != 3'd2;
      hist_csb1[1] <= frame_cycle != 3'd6;
    end
  end

  // reference shift registers, the first stage of each takes the read data
  // Gated groups with a reset also take the clock while the reset is on, so that a simulation that starts
  // with the reset already low still clears them.
  logic               low_shift_clock;
  logic               high_shift_clock;
  logic signed [15:0] reference [4][TAPS];

  syrma_clock_gate u_low_shift_gate (
    .clock       (clock),
    .enable      (frame_cycle == 3'd4 || !reset_n),
    .scan_enable (scan_enable),
    .gated_clock (low_shift_clock)
  );

  syrma_clock_gate u_high_shift_gate (
    .clock       (clock),
    .enable      ((frame_cycle == 3'd0 && past_first_frame) || !reset_n),
    .scan_enable (scan_enable),
    .gated_clock (high_shift_clock)
  );

  for (genvar c = 0; c < 4; c++) begin : g_reference
    logic shift_clock;

    if (c < 2) begin : g_low
      assign shift_clock = low_shift_clock;
    end else begin : g_high
      assign shift_clock = high_shift_clock;
    end

    logic signed [15:0] stage_q [TAPS];

    always_ff @(posedge shift_clock or negedge reset_n) begin
      if (!reset_n) begin
        stage_q <= '{default: '0};
      end else begin
        stage_q[0] <= hist_dout1[16*c +: 16];
        for (int k = 1; k < TAPS; k++) begin
          stage_q[k] <= stage_q[k-1];
        end
      end
    end

    assign reference[c] = stage_q;
  end

  // error registers and the operand taken at the sample edge S_c
  logic [3:0]         pop;
  logic [15:0]        pop_word [4];
  logic [3:0]         take;
  logic               sample_edge;
  logic [1:0]         sample_channel;
  logic [15:0]        error_q [4];
  logic [3:0]         unused_q;
  logic [3:0]         replaced;
  logic               operand_clock;
  logic signed [15:0] error_operand_q;
  logic               taken_q;
  logic               taken_late_q;

  assign sample_edge = !frame_cycle[0];
  assign sample_channel = frame_cycle[2:1] + 2'd1;

  for (genvar c = 0; c < 4; c++) begin : g_error
    logic error_clock;

    if (c < 2) begin : g_lane0
      assign pop[c] = error0_valid && error0_data[16] == c[0];
      assign pop_word[c] = error0_data[15:0];
    end else begin : g_lane1
      assign pop[c] = error1_valid && error1_data[16] == c[0];
      assign pop_word[c] = error1_data[15:0];
    end

    assign take[c] = sample_edge && sample_channel == c[1:0];
    assign replaced[c] = pop[c] && unused_q[c];

    syrma_clock_gate u_error_gate (
      .clock       (clock),
      .enable      ((pop[c] && !take[c]) || !reset_n),
      .scan_enable (scan_enable),
      .gated_clock (error_clock)
    );

    logic [15:0] word_q;

    always_ff @(posedge error_clock or negedge reset_n) begin
      if (!reset_n) begin
        word_q <= '0;
      end else begin
        word_q <= pop_word[c];
      end
    end

    assign error_q[c] = word_q;

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        unused_q[c] <= 1'b0;
      end else if (take[c]) begin
        unused_q[c] <= 1'b0;
      end else if (pop[c]) begin
        unused_q[c] <= 1'b1;
      end
    end
  end

  syrma_clock_gate u_operand_gate (
    .clock       (clock),
    .enable      (sample_edge || !reset_n),
    .scan_enable (scan_enable),
    .gated_clock (operand_clock)
  );

  always_ff @(posedge operand_clock or negedge reset_n) begin
    if (!reset_n) begin
      error_operand_q <= '0;
    end else if (pop[sample_channel]) begin
      error_operand_q <= pop_word[sample_channel];
    end else begin
      error_operand_q <= error_q[sample_channel];
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      taken_q <= 1'b0;
      taken_late_q <= 1'b0;
      overrun_count <= '0;
    end else begin
      if (sample_edge) begin
        taken_q <= pop[sample_channel] || unused_q[sample_channel];
      end
      taken_late_q <= taken_q;
      overrun_count <= overrun_count + 3'(replaced[0] || replaced[1]) + 3'(replaced[2] || replaced[3]);
    end
  end

  // set-run count and update enable, decided at E_5 for the next frame
  logic [8:0] run_count;
  logic [8:0] run_next;
  logic [8:0] threshold;
  logic       enable_decided_q;
  logic       enable_frame_q;

  assign threshold = 9'(delay) + 9'(TAPS + 3);

  always_comb begin
    run_next = '0;
    if (set_next == set_current) begin
      run_next = (run_count == 9'd511) ? run_count : run_count + 9'd1;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      run_count <= '0;
      enable_decided_q <= 1'b0;
      enable_frame_q <= 1'b0;
    end else begin
      if (restart) begin
        run_count <= '0;
      end else if (frame_cycle == 3'd5) begin
        run_count <= run_next;
      end

      // a restart between the decision and its use cancels the next frame's updates, whose references
      // may already have been read with the new delay
      if (frame_cycle == 3'd5) begin
        enable_decided_q <= adapt_enable && !restart && run_next >= threshold;
      end else if (restart) begin
        enable_decided_q <= 1'b0;
      end
      if (frame_cycle == 3'd7) begin
        enable_frame_q <= enable_decided_q && !restart;
      end
    end
  end

  // dither lfsr, the dither of channel c comes from the state during cycle 2c
  logic [31:0] lfsr;
  logic [31:0] lfsr_next;
  logic [31:0] dither_mask;
  logic [4:0]  shift_q;
  logic [4:0]  product_shift_q;

  assign lfsr_next = {1'b0, lfsr[31:1]} ^ (lfsr[0] ? 32'h8020_0003 : 32'h0);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      lfsr <= 32'h0000_0001;
    end else begin
      lfsr <= lfsr_next;
    end
  end

  // MU_SHIFT and its mask are copied into the core domain one cycle ahead, to keep the register file's
  // decode and fanout out of the update cycle
  always_ff @(posedge clock) begin
    shift_q <= mu_shift;
    dither_mask <= (32'h1 << mu_shift) - 32'h1;
  end

  // the shift acts one stage after the dither, so it follows the mask one edge later
  always_ff @(posedge clock) begin
    product_shift_q <= shift_q;
  end

  // lms products with the dither added in the same tree, first half of channel c in cycle 2c-1 (with the
  // state that cycle 2c will hold) and second half in cycle 2c
  logic [1:0]         product_channel;
  logic               product_half;
  logic signed [15:0] reference_operand_q [HALF];
  logic signed [33:0] lms_product_q [HALF];

  assign product_channel = frame_cycle[2:1] + 2'd1;
  assign product_half = frame_cycle[0];

  for (genvar i = 0; i < HALF; i++) begin : g_lms_product
    logic [31:0] dither;

    assign dither = (frame_cycle[0] ? rotate_right(lfsr_next, 4 * i) : rotate_right(lfsr, 4 * (i + HALF)))
                  & dither_mask;

    always_ff @(posedge clock) begin
      reference_operand_q[i] <= product_half ? reference[product_channel][i + HALF]
                                             : reference[product_channel][i];
      lms_product_q[i] <= 34'(error_operand_q * reference_operand_q[i]) + 34'(dither);
    end
  end

  // tap update, h + ((e r + dither) >>> MU_SHIFT)
  logic               update_half;
  logic signed [15:0] new_tap [HALF];
  logic signed [15:0] new_tap_q [HALF];

  assign update_half = frame_cycle[0];

  for (genvar i = 0; i < HALF; i++) begin : g_update
    logic signed [33:0] shifted;
    logic signed [15:0] old_tap;

    assign shifted = lms_product_q[i] >>> product_shift_q;
    assign old_tap = update_half ? tap_word[16*tap_slot(i + HALF) +: 16]
                                 : tap_word[16*tap_slot(i) +: 16];
    assign new_tap[i] = add_saturate(old_tap, shifted);

    always_ff @(posedge clock) begin
      new_tap_q[i] <= new_tap[i];
    end
  end

  // write-back, a word whose taps are both first-half taps in cycle 2c, every other word in cycle 2c+1
  logic write_allowed;

  assign write_allowed = enable_frame_q && adapt_enable && config_early_n
                      && (update_half ? taken_late_q : taken_q);

  for (genvar b = 0; b < 2; b++) begin : g_write
    localparam int EARLY_PAIR = b;
    localparam int LATE_PAIR = (2 * b + 1 >= HALF) ? b : b + 2;
    localparam bit EARLY_EXISTS = 2 * EARLY_PAIR + 1 < HALF;
    localparam bit LATE_EXISTS = LATE_PAIR < HALF;
    localparam int LATE_LOW = 2 * LATE_PAIR;
    localparam int LATE_HIGH = 2 * LATE_PAIR + 1;

    logic [31:0] early_data;
    logic [31:0] late_data;

    if (EARLY_EXISTS) begin : g_early
      assign early_data = {new_tap[tap_multiplier(2 * EARLY_PAIR + 1)], new_tap[tap_multiplier(2 * EARLY_PAIR)]};
    end else begin : g_no_early
      assign early_data = '0;
    end

    if (LATE_EXISTS) begin : g_late
      assign late_data[15:0] = tap_half(LATE_LOW) == 1 ? new_tap[tap_multiplier(LATE_LOW)]
                                                       : new_tap_q[tap_multiplier(LATE_LOW)];
      assign late_data[31:16] = new_tap[tap_multiplier(LATE_HIGH)];
    end else begin : g_no_late
      assign late_data = '0;
    end

    assign lms_write[b] = write_allowed && (update_half ? LATE_EXISTS : EARLY_EXISTS);
    assign lms_addr[8*b +: 8] = {set_current, frame_cycle[2:1], update_half ? 1'(LATE_PAIR / 2) : 1'b0};
    assign lms_data[32*b +: 32] = update_half ? late_data : early_data;
  end

endmodule
