module syrma_axi_regs (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         reset_early_n,
  input  logic         sampled_early_n,
  input  logic         test_mode,
  input  logic         scan_enable,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [15:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [15:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  input  logic         core_early_n,
  output logic         run,
  output logic         adapt_enable,
  output logic         align0,
  output logic         align1,
  output logic [7:0]   delay,
  output logic [4:0]   mu_shift,
  output logic [31:0]  train,
  output logic [159:0] coef_a,
  output logic [159:0] coef_b,
  output logic [63:0]  gain,
  output logic [255:0] model_coef,
  output logic         restart,
  output logic         request,
  output logic         request_write,
  output logic [2:0]   request_bank,
  output logic [7:0]   request_word,
  output logic [31:0]  request_data,
  output logic [3:0]   request_strobe,
  output logic         select_write,
  output logic [2:0]   select_bank,
  output logic [7:0]   select_word,
  input  logic         done,
  input  logic [31:0]  read_data,
  input  logic         skipped,
  input  logic         lms_idle,
  input  logic [2:0]   overrun_count,
  input  logic         set_error,
  input  logic         lock0,
  input  logic         lock1
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  // coefficients 0 to 9 are POLY_A, 10 to 19 POLY_B, 20 to 23 SUB_G and 24 to 39 SEC_M
  localparam int COEFS = 40;

  function automatic logic [15:0] coef_reset(input int index);
    if (index == 1 || index == 12 || index == 20 || index == 23) begin
      return 16'h4000;
    end else if (index >= 24 && (index - 24) % 4 == 0) begin
      return 16'h4000;
    end
    return 16'h0000;
  endfunction

  // register file reset, 16 cycles after the early edge of the configuration reset
  // Until then the core goes on with the old values while the drain keeps steps and write-backs out.
  logic [14:0] drain_q;
  logic        registers_reset_q;
  logic        registers_reset_n;

  // The drain counts from the synchronized reset, never from the test bypass, so the port reaches no
  // register here except through the synchronizer.
  always_ff @(posedge clock) begin
    drain_q <= {drain_q[13:0], sampled_early_n};
    registers_reset_q <= sampled_early_n || drain_q[14];
  end

  assign registers_reset_n = test_mode ? reset_early_n : registers_reset_q;

  // address decode
  typedef struct packed {
    logic       register_hit;
    logic       memory_hit;
    logic [6:0] offset;
    logic [2:0] bank;
    logic [7:0] word;
  } target_t;

  function automatic target_t decode(input logic [15:2] address);
    target_t target;
    target = '0;
    target.offset = address[8:2];
    if (address[15:9] == 7'd0) begin
      target.register_hit = address[8:2] <= 7'h06
                     || (address[8:2] >= 7'h10 && address[8:2] <= 7'h19)
                     || (address[8:2] >= 7'h20 && address[8:2] <= 7'h29)
                     || (address[8:2] >= 7'h30 && address[8:2] <= 7'h33)
                     || (address[8:2] >= 7'h40 && address[8:2] <= 7'h4f);
    end else if (address[15:12] == 4'h1) begin
      target.memory_hit = 1'b1;
      target.bank = {1'b0, address[7], address[2]};
      target.word = {address[11:8], address[6:3]};
    end else if (address[15:11] == 5'b00100) begin
      target.memory_hit = 1'b1;
      target.bank = {2'b10, address[2]};
      target.word = {address[10:4], address[3]};
    end else if (address[15:11] == 5'b00110) begin
      target.memory_hit = 1'b1;
      target.bank = {2'b11, address[10]};
      target.word = address[9:2];
    end
    return target;
  endfunction

  function automatic logic [5:0] coef_index(input logic [6:0] offset);
    if (offset >= 7'h40) begin
      return 6'(offset - 7'h40) + 6'd24;
    end else if (offset >= 7'h30) begin
      return 6'(offset - 7'h30) + 6'd20;
    end else if (offset >= 7'h20) begin
      return 6'(offset - 7'h20) + 6'd10;
    end
    return 6'(offset - 7'h10);
  endfunction

  logic    read_handshake;
  logic    write_handshake;
  logic    read_accept;
  logic    write_accept;
  target_t read_target_q;
  target_t write_target_q;
  logic    core_ready;
  logic    register_write;
  logic [31:0] byte_mask;

  assign read_handshake = s_axi_arvalid && s_axi_arready;
  assign write_handshake = s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready;
  assign core_ready = core_early_n;
  assign register_write = write_handshake && write_target_q.register_hit;
  assign byte_mask = {{8{s_axi_wstrb[3]}}, {8{s_axi_wstrb[2]}}, {8{s_axi_wstrb[1]}}, {8{s_axi_wstrb[0]}}};

  function automatic logic [31:0] merge(input logic [31:0] old_value, input logic [31:0] new_value,
                                        input logic [31:0] mask);
    return (old_value & ~mask) | (new_value & mask);
  endfunction

  // control registers
  logic [3:0]  control_q;
  logic [7:0]  delay_q;
  logic [4:0]  mu_shift_q;
  logic [31:0] train_q;
  logic        control_clock;
  logic        delay_clock;
  logic        mu_shift_clock;
  logic        train_clock;

  syrma_clock_gate u_control_gate (
    .clock       (clock),
    .enable      ((register_write && write_target_q.offset == 7'h00 && s_axi_wstrb[0]) || !registers_reset_n),
    .scan_enable (scan_enable),
    .gated_clock (control_clock)
  );

  syrma_clock_gate u_delay_gate (
    .clock       (clock),
    .enable      ((register_write && write_target_q.offset == 7'h02 && s_axi_wstrb[0]) || !registers_reset_n),
    .scan_enable (scan_enable),
    .gated_clock (delay_clock)
  );

  syrma_clock_gate u_mu_shift_gate (
    .clock       (clock),
    .enable      ((register_write && write_target_q.offset == 7'h03 && s_axi_wstrb[0]) || !registers_reset_n),
    .scan_enable (scan_enable),
    .gated_clock (mu_shift_clock)
  );

  syrma_clock_gate u_train_gate (
    .clock       (clock),
    .enable      ((register_write && write_target_q.offset == 7'h04 && !control_q[2] && !control_q[3]) || !registers_reset_n),
    .scan_enable (scan_enable),
    .gated_clock (train_clock)
  );

  always_ff @(posedge control_clock or negedge registers_reset_n) begin
    if (!registers_reset_n) begin
      control_q <= '0;
    end else begin
      control_q <= s_axi_wdata[3:0];
    end
  end

  always_ff @(posedge delay_clock or negedge registers_reset_n) begin
    if (!registers_reset_n) begin
      delay_q <= 8'd1;
    end else if (s_axi_wdata[7:0] == 8'd0) begin
      delay_q <= 8'd1;
    end else begin
      delay_q <= s_axi_wdata[7:0];
    end
  end

  always_ff @(posedge mu_shift_clock or negedge registers_reset_n) begin
    if (!registers_reset_n) begin
      mu_shift_q <= 5'd16;
    end else begin
      mu_shift_q <= s_axi_wdata[4:0];
    end
  end

  always_ff @(posedge train_clock or negedge registers_reset_n) begin
    if (!registers_reset_n) begin
      train_q <= 32'hc3a5_5a3c;
    end else begin
      train_q <= merge(train_q, s_axi_wdata, byte_mask);
    end
  end

  assign run = control_q[0];
  assign adapt_enable = control_q[1];
  assign align0 = control_q[2];
  assign align1 = control_q[3];
  assign delay = delay_q;
  assign mu_shift = mu_shift_q;
  assign train = train_q;

  // coefficients
  logic [15:0] coef_q [COEFS];

  for (genvar index = 0; index < COEFS; index++) begin : g_coef
    localparam logic [15:0] RESET_VALUE = coef_reset(index);

    logic        coef_clock;
    logic [15:0] value_q;

    syrma_clock_gate u_gate (
      .clock       (clock),
      .enable      ((register_write && write_target_q.offset >= 7'h10 && coef_index(write_target_q.offset) == 6'(index)
                    && |s_axi_wstrb[1:0]) || !registers_reset_n),
      .scan_enable (scan_enable),
      .gated_clock (coef_clock)
    );

    always_ff @(posedge coef_clock or negedge registers_reset_n) begin
      if (!registers_reset_n) begin
        value_q <= RESET_VALUE;
      end else begin
        value_q <= 16'(merge({16'd0, value_q}, s_axi_wdata, byte_mask));
      end
    end

    assign coef_q[index] = value_q;
  end

  for (genvar k = 0; k < 10; k++) begin : g_poly
    assign coef_a[16*k +: 16] = coef_q[k];
    assign coef_b[16*k +: 16] = coef_q[10 + k];
  end

  for (genvar k = 0; k < 4; k++) begin : g_gain
    assign gain[16*k +: 16] = coef_q[20 + k];
  end

  for (genvar k = 0; k < 16; k++) begin : g_model
    assign model_coef[16*k +: 16] = coef_q[24 + k];
  end

  // status and counters
  logic [1:0]  lock_sync;
  logic        set_error_q;
  logic [15:0] overrun_q;
  logic [15:0] skipped_q;
  logic [2:0]  overrun_seen_q;
  logic [2:0]  overrun_new;
  logic [16:0] overrun_sum;

  // lane lock synchronizer, without reset
  // It carries only the lanes' state, which a configuration reset leaves alone, so the first read after
  // release must already see it.
  syrma_sync #(
    .WIDTH (2)
  ) u_lock_sync (
    .clock    (clock),
    .reset_n  (1'b1),
    .data_in  ({lock1, lock0}),
    .data_out (lock_sync)
  );

  // the core's overrun count wraps, and each cfg edge adds what it has moved on since the last
  always_ff @(posedge clock) begin
    overrun_seen_q <= overrun_count;
  end

  assign overrun_new = core_ready ? overrun_count - overrun_seen_q : 3'd0;
  assign overrun_sum = 17'(overrun_q) + 17'(overrun_new);

  always_ff @(posedge clock or negedge registers_reset_n) begin
    if (!registers_reset_n) begin
      set_error_q <= 1'b0;
      overrun_q <= '0;
      skipped_q <= '0;
    end else begin
      if (set_error) begin
        set_error_q <= 1'b1;
      end else if (register_write && write_target_q.offset == 7'h01 && s_axi_wstrb[0] && s_axi_wdata[2]) begin
        set_error_q <= 1'b0;
      end
      if (register_write && write_target_q.offset == 7'h05) begin
        overrun_q <= '0;
      end else if (overrun_sum[16]) begin
        overrun_q <= 16'hffff;
      end else begin
        overrun_q <= overrun_sum[15:0];
      end
      if (register_write && write_target_q.offset == 7'h06) begin
        skipped_q <= '0;
      end else if (skipped && skipped_q != 16'hffff) begin
        skipped_q <= skipped_q + 16'd1;
      end
    end
  end

  // register read, the coefficient table padded to 64 entries
  logic [31:0] register_value;
  logic [15:0] coef_table [64];

  for (genvar index = 0; index < 64; index++) begin : g_table
    if (index < COEFS) begin : g_used
      assign coef_table[index] = coef_q[index];
    end else begin : g_pad
      assign coef_table[index] = 16'd0;
    end
  end

  always_comb begin
    register_value = '0;
    case (read_target_q.offset)
      7'h00: register_value = {28'd0, control_q};
      7'h01: register_value = {28'd0, lms_idle, set_error_q, lock_sync};
      7'h02: register_value = {24'd0, delay_q};
      7'h03: register_value = {27'd0, mu_shift_q};
      7'h04: register_value = train_q;
      7'h05: register_value = {16'd0, overrun_q};
      7'h06: register_value = {16'd0, skipped_q};
      default: register_value = {16'd0, coef_table[coef_index(read_target_q.offset)]};
    endcase
  end

  // memory window checks
  logic read_to_core;
  logic write_to_core;
  logic write_refused;

  assign read_to_core = read_target_q.memory_hit && core_ready;
  assign write_refused = !core_ready || write_target_q.bank[2:1] == 2'b11
                      || (write_target_q.bank[2:1] == 2'b10 && (adapt_enable || !lms_idle));
  assign write_to_core = write_target_q.memory_hit && !write_refused;

  // request fields, kept through a configuration reset so that a held access completes as handed over
  logic request_clock;

  syrma_clock_gate u_request_gate (
    .clock       (clock),
    .enable      ((read_handshake && read_to_core) || (write_handshake && write_to_core)),
    .scan_enable (scan_enable),
    .gated_clock (request_clock)
  );

  always_ff @(posedge request_clock) begin
    if (read_handshake) begin
      request_write <= 1'b0;
      request_bank <= read_target_q.bank;
      request_word <= read_target_q.word;
    end else begin
      request_write <= 1'b1;
      request_bank <= write_target_q.bank;
      request_word <= write_target_q.word;
    end
    request_data <= s_axi_wdata;
    request_strobe <= s_axi_wstrb;
  end

  // select copies of write, bank and word
  // They load as the request fields do and drive only the core's port-0 select, so that they can be
  // placed beside the banks while the originals stay here. Synthesis must keep them as separate registers.
  always_ff @(posedge request_clock) begin
    if (read_handshake) begin
      select_write <= 1'b0;
      select_bank <= read_target_q.bank;
      select_word <= read_target_q.word;
    end else begin
      select_write <= 1'b1;
      select_bank <= write_target_q.bank;
      select_word <= write_target_q.word;
    end
  end

  // handshakes, one transaction at a time with reads first
  logic busy_q;
  logic waiting_q;
  logic idle;
  logic core_answer;

  assign idle = !busy_q && !s_axi_arready && !s_axi_awready;
  assign read_accept = idle && s_axi_arvalid;
  assign write_accept = idle && !s_axi_arvalid && s_axi_awvalid && s_axi_wvalid;
  assign core_answer = waiting_q && (done || !core_ready);

  always_ff @(posedge clock or negedge reset_early_n) begin
    if (!reset_early_n) begin
      s_axi_arready <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
    end else begin
      s_axi_arready <= read_accept;
      s_axi_awready <= write_accept;
      s_axi_wready <= write_accept;
    end
  end

  // targets, decoded at the edge where the ready outputs rise
  // The master holds the address until the handshake at the next edge, which then takes its decisions from
  // these registers and not from the address inputs.
  always_ff @(posedge clock) begin
    if (read_accept) begin
      read_target_q <= decode(s_axi_araddr[15:2]);
    end
    if (write_accept) begin
      write_target_q <= decode(s_axi_awaddr[15:2]);
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      busy_q <= 1'b0;
      waiting_q <= 1'b0;
      request <= 1'b0;
      restart <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= OKAY;
    end else begin
      request <= 1'b0;
      restart <= 1'b0;

      if (read_handshake) begin
        busy_q <= 1'b1;
        if (read_to_core) begin
          request <= 1'b1;
          waiting_q <= 1'b1;
        end
      end else if (write_handshake) begin
        busy_q <= 1'b1;
        restart <= register_write && (write_target_q.offset == 7'h02 || write_target_q.offset >= 7'h40);
        if (write_to_core) begin
          request <= 1'b1;
          waiting_q <= 1'b1;
          restart <= write_target_q.bank[2:1] == 2'b10;
        end else begin
          s_axi_bvalid <= 1'b1;
          s_axi_bresp <= write_target_q.register_hit ? OKAY : (write_target_q.memory_hit ? SLVERR : DECERR);
        end
      end else if (core_answer) begin
        waiting_q <= 1'b0;
        if (request_write) begin
          s_axi_bvalid <= 1'b1;
          s_axi_bresp <= core_ready ? OKAY : SLVERR;
        end
      end else if (s_axi_bvalid && s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
        busy_q <= 1'b0;
      end else if (s_axi_rvalid && s_axi_rready) begin
        busy_q <= 1'b0;
      end
    end
  end

  // read response
  // A read handshake never meets a write handshake or an access in flight, because both readies load only
  // while idle. Data and code load whenever s_axi_arready is high, which AXI makes a handshake, to keep
  // every input off the 32 data flops.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      s_axi_rvalid <= 1'b0;
    end else if ((read_handshake && !read_to_core) || (core_answer && !request_write)) begin
      s_axi_rvalid <= 1'b1;
    end else if (s_axi_rvalid && s_axi_rready) begin
      s_axi_rvalid <= 1'b0;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      s_axi_rresp <= OKAY;
      s_axi_rdata <= '0;
    end else if (s_axi_arready && !read_to_core) begin
      s_axi_rdata <= read_target_q.register_hit ? register_value : 32'd0;
      s_axi_rresp <= read_target_q.register_hit ? OKAY : (read_target_q.memory_hit ? SLVERR : DECERR);
    end else if (core_answer && !request_write) begin
      s_axi_rresp <= core_ready ? OKAY : SLVERR;
      s_axi_rdata <= core_ready ? read_data : 32'd0;
    end
  end

endmodule
