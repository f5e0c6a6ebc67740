`timescale 1ns / 1ps

module syrma_dpd_directed_tb;

`ifdef SYRMA_TAPS
  localparam int TAPS = `SYRMA_TAPS;
`else
  localparam int TAPS = 8;
`endif

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  localparam int CTRL = 'h0000;
  localparam int STATUS = 'h0004;
  localparam int DELAY = 'h0008;
  localparam int MU_SHIFT = 'h000C;
  localparam int TRAIN = 'h0010;
  localparam int OVERRUN = 'h0014;
  localparam int SKIPPED = 'h0018;
  localparam int POLY_A = 'h0040;
  localparam int POLY_B = 'h0080;
  localparam int SUB_G = 'h00C0;
  localparam int SEC_M = 'h0100;
  localparam int GRID = 'h1000;
  localparam int TAP = 'h2000;
  localparam int HIST0 = 'h3000;
  localparam int HIST1 = 'h3400;

  logic core_clk = 0;
  logic cfg_clk = 0;
  logic core_rst_n = 0;
  logic cfg_rst_n = 0;
  logic adc_rst_n = 0;
  logic step_valid = 0;
  logic step_ready;
  logic [71:0] step_data = '0;
  logic s_axi_awvalid = 0;
  logic s_axi_awready;
  logic [15:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 0;
  logic s_axi_arready;
  logic [15:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic [143:0] shot_in = '0;
  logic [143:0] shot_out;
  logic dac0_clk, dac1_clk, dac2_clk, dac3_clk;
  logic [1:0] dac0_data, dac1_data, dac2_data, dac3_data;
  logic dac0_frame, dac1_frame, dac2_frame, dac3_frame;
  logic adc0_clk = 0;
  logic adc1_clk = 0;
  logic [3:0] adc0_data = '0;
  logic [3:0] adc1_data = '0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  syrma_dpd dut (
    .core_clk(core_clk),
    .cfg_clk(cfg_clk),
    .core_rst_n(core_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .adc_rst_n(adc_rst_n),
    .step_valid(step_valid),
    .step_ready(step_ready),
    .step_data(step_data),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .shot_in(shot_in),
    .shot_out(shot_out),
    .dac0_clk(dac0_clk),
    .dac0_data(dac0_data),
    .dac0_frame(dac0_frame),
    .dac1_clk(dac1_clk),
    .dac1_data(dac1_data),
    .dac1_frame(dac1_frame),
    .dac2_clk(dac2_clk),
    .dac2_data(dac2_data),
    .dac2_frame(dac2_frame),
    .dac3_clk(dac3_clk),
    .dac3_data(dac3_data),
    .dac3_frame(dac3_frame),
    .adc0_clk(adc0_clk),
    .adc0_data(adc0_data),
    .adc1_clk(adc1_clk),
    .adc1_data(adc1_data),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  string test_name;
  real core_period = 12.5;
  int failures = 0;
  int checks = 0;
  int unsigned seed = 1;
  int unsigned random_state;

  function automatic int unsigned rand32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic void fail(string text);
    failures++;
    if (failures <= 20)
      $display("FAIL at %0t: %s", $realtime, text);
  endfunction

  function automatic void expect_equal(string what, longint seen, longint wanted);
    checks++;
    if (seen != wanted)
      fail($sformatf("%s is 0x%0h, expected 0x%0h", what, seen, wanted));
  endfunction

  // clocks
  // cfg_clk rises at every odd core edge, counted from 1
  longint core_edge = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      core_clk = 1;
      core_edge++;
      cfg_clk = ~cfg_clk;
      #(core_period / 2.0);
      core_clk = 0;
    end
  end

  initial forever begin
    #(core_period);
    adc0_clk = ~adc0_clk;
    adc1_clk = ~adc1_clk;
  end

  function automatic bit is_cfg_edge(longint e);
    return e % 2 == 1;
  endfunction

  task automatic wait_core_edge(longint e);
    while (core_edge < e)
      @(posedge core_clk);
    #1;
  endtask

  task automatic wait_cycles(int n);
    wait_core_edge(core_edge + n);
  endtask

  // step link, sampled at the core edge
  longint accept_edge = -1;
  int accept_count = 0;
  longint ready_edge = -1;
  longint ready_count = 0;

  longint accepted_edges[$];
  logic [71:0] accepted_steps[$];

  always @(posedge core_clk) begin
    if (step_ready === 1'b1) begin
      ready_edge = core_edge;
      ready_count++;
    end
    if (step_valid && step_ready === 1'b1) begin
      accept_edge = core_edge;
      accept_count++;
      accepted_edges.push_back(core_edge);
      accepted_steps.push_back(step_data);
      step_valid <= 0;
    end
  end

  function automatic logic [71:0] step_word(int x, int y, int sx, int sy, int set);
    return {8'(set), 16'(sy), 16'(sx), 16'(y), 16'(x)};
  endfunction

  task automatic send_step(logic [71:0] data);
    int count;
    count = accept_count;
    #1;
    step_data = data;
    step_valid = 1;
    for (int n = 0; n < 40 && accept_count == count; n++)
      @(posedge core_clk);
    #1;
    if (accept_count == count) begin
      step_valid = 0;
      fail("step not accepted within 5 frames");
    end
  endtask

  // DAC lanes, decoded on both edges of the forwarded clock
  wire [3:0] dac_clock = {dac3_clk, dac2_clk, dac1_clk, dac0_clk};
  wire [3:0] dac_frame = {dac3_frame, dac2_frame, dac1_frame, dac0_frame};
  wire [1:0] dac_data[4];
  assign dac_data[0] = dac0_data;
  assign dac_data[1] = dac1_data;
  assign dac_data[2] = dac2_data;
  assign dac_data[3] = dac3_data;

  // words by the core edge after which their frame bit rose
  logic [15:0] dac_word[4];
  int dac_count[4];
  logic [15:0] dac_by_start[4][longint];

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    int bit_index = 8;
    logic [15:0] word;
    longint start;

    initial dac_count[lane] = 0;

    always @(dac_clock[lane]) begin
      if (dac_clock[lane] === 1'b1 && dac_frame[lane] === 1'b1) begin
        bit_index = 0;
        word = '0;
        start = core_edge;
      end
      if (bit_index < 8) begin
        word[15 - bit_index] = dac_data[lane][1];
        word[7 - bit_index] = dac_data[lane][0];
        bit_index++;
        if (bit_index == 8) begin
          dac_word[lane] = word;
          dac_count[lane]++;
          dac_by_start[lane][start] = word;
        end
      end
    end
  end

  task automatic expect_dac(int lane, int wanted, string what);
    int count;
    count = dac_count[lane];
    wait_cycles(40);
    checks++;
    if (dac_count[lane] < count + 4)
      fail($sformatf("%s: lane %0d sends no words", what, lane));
    else if (dac_word[lane] !== 16'(wanted))
      fail($sformatf("%s: lane %0d sends %0d, expected %0d", what, lane, $signed(dac_word[lane]),
                     $signed(16'(wanted))));
  endtask

  // AXI4-Lite handshakes and responses, sampled at the cfg edge
  longint write_edge = -1;
  longint read_edge = -1;
  longint b_edge = -1;
  longint r_edge = -1;
  int write_count = 0;
  int read_count = 0;
  int b_count = 0;
  int r_count = 0;
  logic [1:0] b_resp;
  logic [1:0] r_resp;
  logic [31:0] r_data;

  always @(posedge cfg_clk) begin
    if (s_axi_awready !== s_axi_wready)
      fail("AWREADY and WREADY differ");
    if (s_axi_awvalid && s_axi_wvalid && s_axi_awready === 1'b1) begin
      write_edge = core_edge;
      write_count++;
    end
    if (s_axi_arvalid && s_axi_arready === 1'b1) begin
      read_edge = core_edge;
      read_count++;
    end
    if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
      b_edge = core_edge;
      b_resp = s_axi_bresp;
      b_count++;
    end
    if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
      r_edge = core_edge;
      r_resp = s_axi_rresp;
      r_data = s_axi_rdata;
      r_count++;
    end
  end

  // one transaction at a time, and each response held until it is taken
  // The checks rest while cfg_rst_n is low, because a transaction in progress then gets no response.
  int outstanding = 0;
  bit outstanding_write = 0;
  bit b_held = 0;
  bit r_held = 0;
  logic [1:0] b_held_resp;
  logic [1:0] r_held_resp;
  logic [31:0] r_held_data;

  always @(posedge cfg_clk) begin
    bit write_taken;
    bit read_taken;
    write_taken = s_axi_awvalid && s_axi_wvalid && s_axi_awready === 1'b1;
    read_taken = s_axi_arvalid && s_axi_arready === 1'b1;
    if (cfg_rst_n !== 1'b1) begin
      outstanding = 0;
      b_held = 0;
      r_held = 0;
    end else begin
      if (s_axi_awvalid && !s_axi_wvalid && s_axi_awready === 1'b1)
        fail("AWREADY with AWVALID alone");
      if (s_axi_wvalid && !s_axi_awvalid && s_axi_wready === 1'b1)
        fail("WREADY with WVALID alone");
      if (b_held && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== b_held_resp))
        fail("write response changed before BREADY");
      if (r_held && (s_axi_rvalid !== 1'b1 || s_axi_rresp !== r_held_resp || s_axi_rdata !== r_held_data))
        fail("read response changed before RREADY");
      if (s_axi_bvalid === 1'b1 && !(outstanding == 1 && outstanding_write))
        fail("write response with no write outstanding");
      if (s_axi_rvalid === 1'b1 && !(outstanding == 1 && !outstanding_write))
        fail("read response with no read outstanding");
      if ((write_taken || read_taken) && outstanding != 0)
        fail("request taken while a response is outstanding");
      if (write_taken && read_taken)
        fail("read and write taken at one edge");
      b_held = s_axi_bvalid === 1'b1 && !s_axi_bready;
      r_held = s_axi_rvalid === 1'b1 && !s_axi_rready;
      b_held_resp = s_axi_bresp;
      r_held_resp = s_axi_rresp;
      r_held_data = s_axi_rdata;
      if ((s_axi_bvalid === 1'b1 && s_axi_bready) || (s_axi_rvalid === 1'b1 && s_axi_rready))
        outstanding--;
      if (write_taken || read_taken) begin
        outstanding++;
        outstanding_write = write_taken;
      end
    end
  end

  // cfg cycles from the handshake to the edge that takes the response (bready and rready stay high)
  int response_cycles;
  longint handshake_edge;

  task automatic raise_write(int address, logic [31:0] data, logic [3:0] strobe);
    s_axi_awaddr = 16'(address);
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_awvalid = 1;
    s_axi_wvalid = 1;
  endtask

  task automatic finish_write(int count, int responses, output logic [1:0] resp);
    for (int n = 0; n < 40 && write_count == count; n++)
      @(posedge cfg_clk);
    #1;
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_wdata = rand32();
    s_axi_wstrb = 4'hF;
    resp = 2'bxx;
    if (write_count == count) begin
      fail($sformatf("write 0x%04h: no handshake", s_axi_awaddr));
      return;
    end
    handshake_edge = write_edge;
    for (int n = 0; n < 20 && b_count == responses; n++)
      @(posedge cfg_clk);
    #1;
    if (b_count == responses) begin
      fail($sformatf("write 0x%04h: no response", s_axi_awaddr));
      return;
    end
    resp = b_resp;
    response_cycles = int'(b_edge - handshake_edge) / 2;
  endtask

  task automatic axi_write(int address, logic [31:0] data, output logic [1:0] resp, input logic [3:0] strobe = 4'hF);
    int count;
    int responses;
    @(posedge cfg_clk);
    #1;
    count = write_count;
    responses = b_count;
    raise_write(address, data, strobe);
    finish_write(count, responses, resp);
  endtask

  task automatic axi_read(int address, output logic [31:0] data, output logic [1:0] resp);
    int count;
    int responses;
    @(posedge cfg_clk);
    #1;
    count = read_count;
    responses = r_count;
    s_axi_araddr = 16'(address);
    s_axi_arvalid = 1;
    for (int n = 0; n < 40 && read_count == count; n++)
      @(posedge cfg_clk);
    #1;
    s_axi_arvalid = 0;
    resp = 2'bxx;
    data = 'x;
    if (read_count == count) begin
      fail($sformatf("read 0x%04h: no handshake", address));
      return;
    end
    handshake_edge = read_edge;
    for (int n = 0; n < 20 && r_count == responses; n++)
      @(posedge cfg_clk);
    #1;
    if (r_count == responses) begin
      fail($sformatf("read 0x%04h: no response", address));
      return;
    end
    resp = r_resp;
    data = r_data;
    response_cycles = int'(r_edge - handshake_edge) / 2;
  endtask

  function automatic bit is_memory(int address);
    return address >= GRID && address < HIST1 + 'h400;
  endfunction

  // checked accesses, where registers answer after 1 cfg cycle and memory windows after 3 outside every conflict
  task automatic write_expect(int address, logic [31:0] data, logic [1:0] wanted, input logic [3:0] strobe = 4'hF);
    logic [1:0] resp;
    axi_write(address, data, resp, strobe);
    expect_equal($sformatf("BRESP of write 0x%04h", address), resp, wanted);
    if (wanted == OKAY)
      expect_equal($sformatf("response cycles of write 0x%04h", address), response_cycles,
                   is_memory(address) ? 3 : 1);
  endtask

  task automatic read_expect(int address, logic [31:0] wanted, logic [1:0] wanted_resp = OKAY);
    logic [1:0] resp;
    logic [31:0] data;
    axi_read(address, data, resp);
    expect_equal($sformatf("RRESP of read 0x%04h", address), resp, wanted_resp);
    if (wanted_resp == OKAY) begin
      expect_equal($sformatf("read 0x%04h", address), data, wanted);
      expect_equal($sformatf("response cycles of read 0x%04h", address), response_cycles,
                   is_memory(address) ? 3 : 1);
    end
  endtask

  task automatic read_resp(int address, logic [1:0] wanted_resp);
    logic [1:0] resp;
    logic [31:0] data;
    axi_read(address, data, resp);
    expect_equal($sformatf("RRESP of read 0x%04h", address), resp, wanted_resp);
  endtask

  task automatic reg_write(int address, logic [31:0] data);
    write_expect(address, data, OKAY);
  endtask

  function automatic int grid_address(int i, int j);
    return GRID + 4 * (32 * j + i);
  endfunction

  function automatic int tap_address(int set, int channel, int pair);
    return TAP + 4 * (16 * set + 4 * channel + pair);
  endfunction

  // resets
  // a port released just before an odd core edge puts every E_7 on a cfg edge
  task automatic release_edge_even();
    if (core_edge % 2 != 0)
      wait_cycles(1);
    @(negedge core_clk);
  endtask

  task automatic reset_all();
    core_rst_n = 0;
    cfg_rst_n = 0;
    adc_rst_n = 0;
    wait_cycles(60);
    release_edge_even();
    adc_rst_n = 1;
    cfg_rst_n = 1;
    core_rst_n = 1;
    wait_cycles(12);
  endtask

  task automatic core_reset_pulse();
    @(negedge core_clk);
    core_rst_n = 0;
    wait_cycles(24);
    release_edge_even();
    core_rst_n = 1;
    wait_cycles(12);
  endtask

  task automatic cfg_reset_pulse();
    @(negedge core_clk);
    cfg_rst_n = 0;
    wait_cycles(64);
    @(negedge core_clk);
    cfg_rst_n = 1;
    wait_cycles(12);
  endtask

  // the next E_7 after the current edge, seen through step_ready with RUN set
  task automatic next_frame_end(output longint e7);
    longint count;
    count = ready_count;
    for (int n = 0; n < 24 && ready_count == count; n++)
      @(posedge core_clk);
    #1;
    e7 = ready_edge;
    if (ready_count == count)
      fail("no step_ready with RUN set");
  endtask

  task automatic expect_aligned_frames();
    longint e7;
    next_frame_end(e7);
    if (!is_cfg_edge(e7))
      fail($sformatf("frame end at core edge %0d is not a cfg edge", e7));
  endtask

  // a tap set that passes every channel straight through: h(0) = 1.0, unused pairs get filler
  task automatic load_pass_taps(int set);
    for (int c = 0; c < 4; c++)
      for (int p = 0; p < 4; p++)
        write_expect(tap_address(set, c, p), p == 0 ? 32'h0000_2000 : (2 * p < TAPS ? 32'd0 : 32'h1357_2468), OKAY);
  endtask

  task automatic bring_up();
    reset_all();
    s_axi_wdata = rand32();
    s_axi_wstrb = 4'hF;
  endtask

  // register reset values, address decode and DECERR

  task automatic test_decode();
    int unmapped[] = '{'h001C, 'h0020, 'h003C, 'h0068, 'h007C, 'h00A8, 'h00BC, 'h00D0, 'h00FC, 'h0140, 'h01FC,
                       'h0200, 'h0800, 'h0FFC, 'h2800, 'h2FFC, 'h3800, 'h3FFC, 'h4000, 'h5000, 'h7000, 'h8000,
                       'h9000, 'hB000, 'hD000, 'hF000, 'hFFFC};
    bring_up();

    read_expect(CTRL, 0);
    read_expect(STATUS, 32'h8);
    read_expect(DELAY, 1);
    read_expect(MU_SHIFT, 16);
    read_expect(TRAIN, 32'hC3A5_5A3C);
    read_expect(OVERRUN, 0);
    read_expect(SKIPPED, 0);
    for (int k = 0; k < 10; k++) begin
      read_expect(POLY_A + 4 * k, k == 1 ? 32'h4000 : 0);
      read_expect(POLY_B + 4 * k, k == 2 ? 32'h4000 : 0);
    end
    for (int k = 0; k < 4; k++)
      read_expect(SUB_G + 4 * k, (k == 0 || k == 3) ? 32'h4000 : 0);
    for (int k = 0; k < 16; k++)
      read_expect(SEC_M + 4 * k, k % 4 == 0 ? 32'h4000 : 0);

    // every coefficient holds its own value, and unused bits read 0
    for (int k = 0; k < 10; k++) begin
      reg_write(POLY_A + 4 * k, 32'hFFFF_0000 | (16'h1100 + k));
      reg_write(POLY_B + 4 * k, 32'hFFFF_0000 | (16'h2200 + k));
    end
    for (int k = 0; k < 4; k++)
      reg_write(SUB_G + 4 * k, 32'hFFFF_0000 | (16'h3300 + k));
    for (int k = 0; k < 16; k++)
      reg_write(SEC_M + 4 * k, 32'hFFFF_0000 | (16'h4400 + k));
    reg_write(DELAY, 32'hFFFF_FF00);
    read_expect(DELAY, 1);
    reg_write(DELAY, 32'h0000_0137);
    reg_write(MU_SHIFT, 32'hFFFF_FFEB);
    for (int k = 0; k < 10; k++) begin
      read_expect(POLY_A + 4 * k, 16'h1100 + k);
      read_expect(POLY_B + 4 * k, 16'h2200 + k);
    end
    for (int k = 0; k < 4; k++)
      read_expect(SUB_G + 4 * k, 16'h3300 + k);
    for (int k = 0; k < 16; k++)
      read_expect(SEC_M + 4 * k, 16'h4400 + k);
    read_expect(DELAY, 32'h37);
    read_expect(MU_SHIFT, 32'h0B);

    // byte strobes
    write_expect(TRAIN, 32'h1122_3344, OKAY, 4'b0101);
    read_expect(TRAIN, 32'hC322_5A44);
    write_expect(POLY_A, 32'h0000_AB00, OKAY, 4'b0010);
    read_expect(POLY_A, 32'hAB00);

    // outside the map: DECERR, and a write leaves every register as it was
    reg_write(CTRL, 32'h0);
    foreach (unmapped[k]) begin
      read_resp(unmapped[k], DECERR);
      write_expect(unmapped[k], 32'hFFFF_FFFF, DECERR);
    end
    read_expect(CTRL, 0);
    read_expect(DELAY, 32'h37);
    read_expect(TRAIN, 32'hC322_5A44);
    read_expect(POLY_A, 32'hAB00);
    read_expect(SEC_M + 60, 16'h440F);

    // each window answers at its first and last word
    write_expect(grid_address(0, 0), 32'hA5A5_0001, OKAY);
    write_expect(grid_address(31, 31), 32'hA5A5_0002, OKAY);
    write_expect(tap_address(0, 0, 0), 32'hA5A5_0003, OKAY);
    write_expect(tap_address(31, 3, 3), 32'hA5A5_0004, OKAY);
    read_expect(grid_address(0, 0), 32'hA5A5_0001);
    read_expect(grid_address(31, 31), 32'hA5A5_0002);
    read_expect(tap_address(0, 0, 0), 32'hA5A5_0003);
    read_expect(tap_address(31, 3, 3), 32'hA5A5_0004);
    read_resp(HIST0, OKAY);
    read_resp(HIST0 + 'h3FC, OKAY);
    read_resp(HIST1, OKAY);
    read_resp(HIST1 + 'h3FC, OKAY);
  endtask

  // write rules of the memory windows

  task automatic test_windows();
    int points[][2] = '{'{0, 0}, '{1, 0}, '{0, 1}, '{1, 1}, '{31, 31}, '{30, 31}, '{17, 4}, '{6, 23}, '{9, 12},
                        '{22, 29}, '{15, 16}, '{28, 3}};
    int taps[][3] = '{'{0, 0, 0}, '{0, 0, 1}, '{0, 1, 2}, '{0, 3, 3}, '{5, 2, 0}, '{12, 1, 1}, '{19, 3, 2},
                      '{31, 0, 3}, '{31, 3, 0}, '{22, 2, 1}};
    int words[] = '{0, 1, 2, 77, 128, 200, 254, 255};
    logic [31:0] tap_value[];
    bring_up();
    tap_value = new[taps.size()];

    foreach (points[k])
      write_expect(grid_address(points[k][0], points[k][1]), 32'h6100_0000 + 32'(k * 32'h0001_0203), OKAY);
    foreach (taps[k]) begin
      tap_value[k] = 32'h7200_0000 + 32'(k * 32'h0003_0105);
      write_expect(tap_address(taps[k][0], taps[k][1], taps[k][2]), tap_value[k], OKAY);
    end
    foreach (words[k]) begin
      write_expect(HIST0 + 4 * words[k], 32'hDEAD_0000 + words[k], SLVERR);
      write_expect(HIST1 + 4 * words[k], 32'hBEEF_0000 + words[k], SLVERR);
    end
    foreach (points[k])
      read_expect(grid_address(points[k][0], points[k][1]), 32'h6100_0000 + 32'(k * 32'h0001_0203));
    foreach (taps[k])
      read_expect(tap_address(taps[k][0], taps[k][1], taps[k][2]), tap_value[k]);

    // with ADAPT set, tap writes are refused and leave the words, while grid writes still land
    reg_write(CTRL, 32'h2);
    read_expect(STATUS, 32'h0);
    foreach (taps[k])
      write_expect(tap_address(taps[k][0], taps[k][1], taps[k][2]), ~tap_value[k], SLVERR);
    foreach (points[k])
      write_expect(grid_address(points[k][0], points[k][1]), 32'h6200_0000 + 32'(k), OKAY);
    foreach (words[k])
      write_expect(HIST0 + 4 * words[k], 32'h0, SLVERR);
    foreach (taps[k])
      read_expect(tap_address(taps[k][0], taps[k][1], taps[k][2]), tap_value[k]);
    foreach (points[k])
      read_expect(grid_address(points[k][0], points[k][1]), 32'h6200_0000 + 32'(k));

    // taps are written again once ADAPT is clear and LMS_IDLE reads 1, also with RUN set
    reg_write(CTRL, 32'h1);
    wait_cycles(4);
    read_expect(STATUS, 32'h8);
    foreach (taps[k]) begin
      tap_value[k] = ~tap_value[k];
      write_expect(tap_address(taps[k][0], taps[k][1], taps[k][2]), tap_value[k], OKAY);
    end
    foreach (taps[k])
      read_expect(tap_address(taps[k][0], taps[k][1], taps[k][2]), tap_value[k]);
    foreach (words[k])
      write_expect(HIST1 + 4 * words[k], 32'h0, SLVERR);
    reg_write(CTRL, 32'h0);

    // strobes in the windows
    write_expect(grid_address(9, 12), 32'h1122_3344, OKAY, 4'b1001);
    read_expect(grid_address(9, 12), 32'h1100_0044 | (32'(32'h6200_0000 + 8) & 32'h00FF_FF00));
    write_expect(tap_address(5, 2, 0), 32'h5566_7788, OKAY, 4'b0110);
    read_expect(tap_address(5, 2, 0), (tap_value[4] & 32'hFF00_00FF) | 32'h0066_7700);
  endtask

  // reads never change a memory

  task automatic test_grid_memory();
    logic [31:0] value[32][32];
    bring_up();
    for (int j = 0; j < 32; j++)
      for (int i = 0; i < 32; i++)
        if ((i + 3 * j) % 5 == 0 || i < 2 || j < 2) begin
          value[i][j] = {8'(i), 8'(j), 16'(rand32())};
          write_expect(grid_address(i, j), value[i][j], OKAY);
        end
    for (int pass = 0; pass < 2; pass++)
      for (int j = 0; j < 32; j++)
        for (int i = 0; i < 32; i++)
          if ((i + 3 * j) % 5 == 0 || i < 2 || j < 2)
            read_expect(grid_address(i, j), value[i][j]);

    // taps read twice as well
    for (int k = 0; k < 16; k++)
      write_expect(TAP + 4 * (31 * k), 32'h0BAD_0000 + k, OKAY);
    for (int pass = 0; pass < 2; pass++)
      for (int k = 0; k < 16; k++)
        read_expect(TAP + 4 * (31 * k), 32'h0BAD_0000 + k);
  endtask

  // SET_ERR reset value, setting by a step with index above 31, and write 1 to clear

  task automatic expect_set_error(bit wanted, string what);
    logic [1:0] resp;
    logic [31:0] data;
    axi_read(STATUS, data, resp);
    checks++;
    if (resp != OKAY || data[2] !== wanted)
      fail($sformatf("%s: STATUS 0x%0h (response %0d), SET_ERR expected %0d", what, data, resp, wanted));
  endtask

  task automatic test_set_error();
    bring_up();
    expect_set_error(0, "after reset");
    reg_write(CTRL, 32'h1);
    send_step(step_word(100, 200, 0, 0, 31));
    wait_cycles(16);
    expect_set_error(0, "after a step of set 31");
    send_step(step_word(100, 200, 0, 0, 8'h25));
    wait_cycles(16);
    expect_set_error(1, "after a step of index 0x25");
    reg_write(STATUS, 32'h0);
    expect_set_error(1, "after a write of 0");
    write_expect(STATUS, 32'hFFFF_FFFF, OKAY, 4'b1110);
    expect_set_error(1, "after a write of 1 with strobe 0 low");
    reg_write(STATUS, 32'h4);
    expect_set_error(0, "after a write of 1");
    expect_set_error(0, "read again");
    reg_write(STATUS, 32'h4);
    expect_set_error(0, "after a second write of 1");

    // every high index bit
    for (int b = 5; b < 8; b++) begin
      send_step(step_word(0, 0, 0, 0, (1 << b) | 3));
      wait_cycles(16);
      expect_set_error(1, $sformatf("after a step with index bit %0d", b));
      reg_write(STATUS, 32'h4);
      expect_set_error(0, "after clearing");
    end

    // core reset keeps the register file, cfg reset clears it
    send_step(step_word(0, 0, 0, 0, 8'hE0));
    wait_cycles(16);
    core_reset_pulse();
    expect_set_error(1, "after core reset");
    reg_write(CTRL, 32'h1);
    send_step(step_word(0, 0, 0, 0, 8'h40));
    cfg_reset_pulse();
    expect_set_error(0, "after cfg reset with a bad step in flight");
    read_expect(CTRL, 0);
    reg_write(CTRL, 32'h1);
    send_step(step_word(0, 0, 0, 0, 3));
    wait_cycles(16);
    expect_set_error(0, "after a good step following cfg reset");
    send_step(step_word(0, 0, 0, 0, 8'h80));
    wait_cycles(16);
    expect_set_error(1, "after a bad step following cfg reset");
    reg_write(CTRL, 32'h0);
    core_reset_pulse();
    cfg_reset_pulse();
    expect_set_error(0, "after core and cfg reset");
  endtask

  // the last step before the cfg reset drain finishes with the old coefficients

  // x = -32768 gives i = 0 and fx = 0, and y = 16384 gives j = 23 and fy = 0.25
  localparam int DRAIN_Y = 16384;

  task automatic test_cfg_drain();
    longint e7;
    bring_up();
    load_pass_taps(0);
    for (int j = 23; j <= 24; j++)
      for (int i = 0; i <= 1; i++)
        write_expect(grid_address(i, j), 32'h0, OKAY);

    // reference: b9 = 1.0 adds y3 = 4096 to main Y, which only the late products carry
    reg_write(POLY_B + 36, 32'h4000);
    reg_write(CTRL, 32'h1);
    send_step(step_word(-32768, DRAIN_Y, 0, 0, 0));
    expect_dac(1, DRAIN_Y + 4096, "step with b9 = 1.0");
    expect_dac(0, -32768, "step with b9 = 1.0");

    // the step accepted at the last E_7 before the drain
    reg_write(POLY_B + 36, 32'h2000);
    next_frame_end(e7);
    step_data = step_word(-32768, DRAIN_Y, 0, 0, 0);
    step_valid = 1;
    wait_core_edge(e7 + 8);
    // just after the acceptance edge, so that no simulator orders it against that edge
    #1;
    cfg_rst_n = 0;
    expect_equal("acceptance edge", accept_edge, e7 + 8);
    wait_cycles(40);
    checks++;
    if (ready_edge > e7 + 8)
      fail("step_ready high during the cfg reset");
    wait_cycles(40);
    @(negedge core_clk);
    cfg_rst_n = 1;
    wait_cycles(8);
    expect_dac(1, DRAIN_Y + 2048, "step accepted before the drain");
    read_expect(POLY_B + 36, 0);
    read_expect(CTRL, 0);
    read_expect(POLY_B + 8, 32'h4000);
    wait_cycles(32);
    checks++;
    if (ready_edge > e7 + 8)
      fail("step_ready high after the cfg reset with RUN clear");
    expect_dac(1, DRAIN_Y + 2048, "after the cfg reset");

    // the reset values make the polynomial an identity again
    reg_write(CTRL, 32'h1);
    send_step(step_word(-32768, DRAIN_Y, 0, 0, 0));
    expect_dac(1, DRAIN_Y, "step after the cfg reset");
  endtask

  // grid write against the step read, with the access edge at X + 2

  task automatic grid_write_at(longint handshake, logic [31:0] data);
    logic [1:0] resp;
    int count;
    int responses;
    wait_core_edge(handshake - 4);
    count = write_count;
    responses = b_count;
    raise_write(grid_address(0, 0), data, 4'hF);
    finish_write(count, responses, resp);
    expect_equal("grid write handshake edge", handshake_edge, handshake);
    expect_equal("grid write response", resp, OKAY);
    expect_equal("grid write response cycles", response_cycles, 3);
  endtask

  task automatic test_grid_write_edge();
    longint e7;
    bring_up();
    load_pass_taps(0);
    write_expect(grid_address(0, 0), 32'h0, OKAY);
    read_expect(grid_address(0, 0), 32'h0);
    reg_write(CTRL, 32'h1);
    expect_aligned_frames();

    // handshake at the acceptance edge: written at A + 2, before the read at A + 3
    next_frame_end(e7);
    step_data = step_word(-32768, -32768, 0, 0, 0);
    step_valid = 1;
    grid_write_at(e7 + 8, {16'd2000, 16'd1000});
    expect_equal("acceptance edge", accept_edge, e7 + 8);
    wait_cycles(8);
    expect_dac(0, -32768 + 1000, "write made at the acceptance edge");
    expect_dac(1, -32768 + 2000, "write made at the acceptance edge");

    // handshake one cfg cycle later: written at A + 4, after the read
    next_frame_end(e7);
    step_valid = 1;
    grid_write_at(e7 + 10, {16'd4000, 16'd3000});
    expect_equal("acceptance edge", accept_edge, e7 + 8);
    wait_cycles(8);
    expect_dac(0, -32768 + 1000, "write made after the grid read");
    send_step(step_word(-32768, -32768, 0, 0, 0));
    expect_dac(0, -32768 + 3000, "next step");
    expect_dac(1, -32768 + 4000, "next step");

    // handshake one cfg cycle earlier
    next_frame_end(e7);
    step_valid = 1;
    grid_write_at(e7 + 6, {16'd6000, 16'd5000});
    expect_equal("acceptance edge", accept_edge, e7 + 8);
    wait_cycles(8);
    expect_dac(0, -32768 + 5000, "write made before the acceptance edge");
    reg_write(CTRL, 32'h0);
    read_expect(grid_address(0, 0), {16'd6000, 16'd5000});
  endtask

  // field correction against the arithmetic of the specification

  function automatic longint sat16(longint v);
    return v > 32767 ? 32767 : (v < -32768 ? -32768 : v);
  endfunction

  function automatic longint coordinate(logic [15:0] v);
    return longint'($signed(v));
  endfunction

  function automatic longint polynomial(logic [15:0] k[10], longint x, longint y);
    longint x2, xy, y2, x3, x2y, xy2, y3;
    longint c[10];
    foreach (c[n])
      c[n] = coordinate(k[n]);
    x2 = (x * x) >>> 15;
    xy = (x * y) >>> 15;
    y2 = (y * y) >>> 15;
    x3 = (x2 * x) >>> 15;
    x2y = (x2 * y) >>> 15;
    xy2 = (x * y2) >>> 15;
    y3 = (y2 * y) >>> 15;
    return (c[0] * 16384 + c[1] * x + c[2] * y + c[3] * x2 + c[4] * xy + c[5] * y2 + c[6] * x3 + c[7] * x2y
            + c[8] * xy2 + c[9] * y3) >>> 14;
  endfunction

  logic [31:0] grid_value[32][32];

  // component 0 is X (bits [15:0]), 1 is Y
  function automatic longint residual(longint x, longint y, int component);
    longint tx, ty, fx, fy, i, j, g00, g10, g01, g11, q0, q1;
    tx = 31 * (x + 32768);
    ty = 31 * (y + 32768);
    i = tx >> 16;
    j = ty >> 16;
    fx = tx & 'hFFFF;
    fy = ty & 'hFFFF;
    g00 = coordinate(grid_value[i][j][16 * component +: 16]);
    g10 = coordinate(grid_value[i + 1][j][16 * component +: 16]);
    g01 = coordinate(grid_value[i][j + 1][16 * component +: 16]);
    g11 = coordinate(grid_value[i + 1][j + 1][16 * component +: 16]);
    q0 = g00 + ((fx * (g10 - g00)) >>> 16);
    q1 = g01 + ((fx * (g11 - g01)) >>> 16);
    return q0 + ((fy * (q1 - q0)) >>> 16);
  endfunction

  function automatic logic [15:0] random_coefficient(int kind);
    case (kind % 3)
      0: return 16'($signed(rand32()) >>> 18);
      1: return 16'($signed(rand32()) >>> 16);
      default: return 16'($signed(rand32()) >>> 22);
    endcase
  endfunction

  function automatic logic [15:0] random_coordinate();
    case (rand32() % 5)
      0: return 16'h8000;
      1: return 16'h7FFF;
      default: return 16'(rand32());
    endcase
  endfunction

  task automatic test_poly();
    logic [15:0] a[10], b[10], g[4];
    int steps = 0;
    bring_up();
    load_pass_taps(0);
    load_pass_taps(19);
    for (int j = 0; j < 32; j++)
      for (int i = 0; i < 32; i++) begin
        grid_value[i][j] = {16'($signed(rand32()) >>> 20), 16'($signed(rand32()) >>> 20)};
        write_expect(grid_address(i, j), grid_value[i][j], OKAY);
      end

    for (int round = 0; round < 3; round++) begin
      reg_write(CTRL, 32'h0);
      foreach (a[k]) begin
        a[k] = random_coefficient(round + k);
        b[k] = random_coefficient(round + k + 1);
        reg_write(POLY_A + 4 * k, a[k]);
        reg_write(POLY_B + 4 * k, b[k]);
      end
      foreach (g[k]) begin
        g[k] = random_coefficient(round + k);
        reg_write(SUB_G + 4 * k, g[k]);
      end
      reg_write(CTRL, 32'h1);
      accepted_edges.delete();
      accepted_steps.delete();

      // back to back, then with gaps of up to 3 frames
      for (int n = 0; n < 24; n++) begin
        if (n >= 12)
          wait_cycles(8 * int'(rand32() % 4));
        send_step({n % 3 == 2 ? 8'd19 : 8'd0, random_coordinate(), random_coordinate(), random_coordinate(),
                   random_coordinate()});
      end
      wait_cycles(48);

      foreach (accepted_steps[n]) begin
        longint x, y, sx, sy, wanted[4];
        longint start;
        x = coordinate(accepted_steps[n][15:0]);
        y = coordinate(accepted_steps[n][31:16]);
        sx = coordinate(accepted_steps[n][47:32]);
        sy = coordinate(accepted_steps[n][63:48]);
        wanted[0] = sat16(polynomial(a, x, y) + residual(x, y, 0));
        wanted[1] = sat16(polynomial(b, x, y) + residual(x, y, 1));
        wanted[2] = sat16((coordinate(g[0]) * sx + coordinate(g[1]) * sy) >>> 14);
        wanted[3] = sat16((coordinate(g[2]) * sx + coordinate(g[3]) * sy) >>> 14);
        for (int c = 0; c < 4; c++) begin
          start = accepted_edges[n] + 22 + 2 * c;
          checks++;
          if (!dac_by_start[c].exists(start))
            fail($sformatf("step %0d: no word of lane %0d after edge %0d", steps, c, start));
          else if (dac_by_start[c][start] !== 16'(wanted[c]))
            fail($sformatf("step %0d (x %0d, y %0d, sx %0d, sy %0d): lane %0d sends %0d, expected %0d", steps, x, y,
                           sx, sy, c, $signed(dac_by_start[c][start]), wanted[c]));
        end
        steps++;
      end
    end
    expect_equal("steps checked", steps, 72);
  endtask


  // backpressure: responses held against BREADY and RREADY, requests waiting on a busy slave, and
  // valid without ready on the address and write channels

  task automatic wait_cfg(int n);
    repeat (n) @(posedge cfg_clk);
    #1;
  endtask

  // hold the pending response for many cycles, then take it at one edge
  task automatic take_write_response(int hold, logic [1:0] wanted);
    int responses;
    responses = b_count;
    s_axi_bready = 0;
    wait_cfg(hold);
    checks++;
    if (s_axi_bvalid !== 1'b1 || b_count != responses)
      fail("write response not pending while BREADY is low");
    s_axi_bready = 1;
    wait_cfg(1);
    s_axi_bready = 0;
    expect_equal("write responses taken", b_count, responses + 1);
    expect_equal("held BRESP", b_resp, wanted);
  endtask

  task automatic take_read_response(int hold, logic [1:0] wanted, logic [31:0] data);
    int responses;
    responses = r_count;
    s_axi_rready = 0;
    wait_cfg(hold);
    checks++;
    if (s_axi_rvalid !== 1'b1 || r_count != responses)
      fail("read response not pending while RREADY is low");
    s_axi_rready = 1;
    wait_cfg(1);
    s_axi_rready = 0;
    expect_equal("read responses taken", r_count, responses + 1);
    expect_equal("held RRESP", r_resp, wanted);
    if (wanted == OKAY)
      expect_equal("held RDATA", r_data, data);
  endtask

  task automatic wait_taken(ref int count, input int count_before, input string what);
    for (int n = 0; n < 20 && count == count_before; n++)
      @(posedge cfg_clk);
    #1;
    checks++;
    if (count == count_before)
      fail($sformatf("%s: not taken", what));
  endtask

  task automatic test_backpressure();
    int writes, reads;
    bring_up();
    write_expect(tap_address(4, 1, 2), 32'h1122_3344, OKAY);
    s_axi_bready = 0;
    s_axi_rready = 0;

    // register write held, with a read and a write waiting behind it: the read goes first
    writes = write_count;
    reads = read_count;
    @(posedge cfg_clk);
    #1;
    raise_write(TRAIN, 32'h1357_9BDF, 4'hF);
    wait_taken(write_count, writes, "TRAIN write");
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    wait_cfg(3);
    s_axi_araddr = DELAY;
    s_axi_arvalid = 1;
    raise_write(MU_SHIFT, 32'h0000_0007, 4'hF);
    take_write_response(40, OKAY);
    expect_equal("writes taken while the response was held", write_count, writes + 1);
    expect_equal("reads taken while the response was held", read_count, reads);
    wait_taken(read_count, reads, "DELAY read behind a held response");
    s_axi_arvalid = 0;
    expect_equal("write taken before the read", write_count, writes + 1);
    take_read_response(40, OKAY, 1);
    expect_equal("writes taken while the read response was held", write_count, writes + 1);
    wait_taken(write_count, writes + 1, "MU_SHIFT write behind a held read response");
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    take_write_response(25, OKAY);
    s_axi_bready = 1;
    s_axi_rready = 1;
    read_expect(TRAIN, 32'h1357_9BDF);
    read_expect(MU_SHIFT, 7);

    // memory windows: grid write, tap read, history write and an unmapped read, each response held
    s_axi_bready = 0;
    s_axi_rready = 0;
    begin
      int address[4];
      bit write[4] = '{1, 0, 1, 0};
      logic [1:0] wanted[4] = '{OKAY, OKAY, SLVERR, DECERR};
      logic [31:0] held[4] = '{0, 32'h1122_3344, 0, 0};
      address[0] = grid_address(3, 5);
      address[1] = tap_address(4, 1, 2);
      address[2] = HIST0 + 4 * 17;
      address[3] = 'h0800;
      for (int k = 0; k < 4; k++) begin
        @(posedge cfg_clk);
        #1;
        writes = write_count;
        reads = read_count;
        if (write[k]) begin
          raise_write(address[k], 32'h2468_0000 + k, 4'hF);
          wait_taken(write_count, writes, "window write");
          s_axi_awvalid = 0;
          s_axi_wvalid = 0;
        end else begin
          s_axi_araddr = 16'(address[k]);
          s_axi_arvalid = 1;
          wait_taken(read_count, reads, "window read");
          s_axi_arvalid = 0;
        end
        // a read waits behind every held response
        wait_cfg(2);
        s_axi_araddr = 16'(grid_address(3, 5));
        s_axi_arvalid = 1;
        if (write[k])
          take_write_response(30 + 7 * k, wanted[k]);
        else
          take_read_response(30 + 7 * k, wanted[k], held[k]);
        expect_equal("reads taken while a window response was held", read_count, reads + (write[k] ? 0 : 1));
        wait_taken(read_count, reads + (write[k] ? 0 : 1), "grid read behind a held response");
        s_axi_arvalid = 0;
        take_read_response(12, OKAY, 32'h2468_0000);
      end
    end
    s_axi_bready = 1;
    s_axi_rready = 1;

    // AWVALID without WVALID, then WVALID without AWVALID, each for many cycles
    writes = write_count;
    @(posedge cfg_clk);
    #1;
    s_axi_awaddr = 16'(grid_address(30, 2));
    s_axi_awvalid = 1;
    wait_cfg(50);
    expect_equal("writes taken on AWVALID alone", write_count, writes);
    s_axi_wdata = 32'h0F1E_2D3C;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1;
    wait_taken(write_count, writes, "write once WVALID rose");
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    wait_cfg(6);
    writes = write_count;
    s_axi_wdata = 32'h4B5A_6978;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1;
    wait_cfg(50);
    expect_equal("writes taken on WVALID alone", write_count, writes);
    s_axi_awaddr = 16'(grid_address(29, 2));
    s_axi_awvalid = 1;
    wait_taken(write_count, writes, "write once AWVALID rose");
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    wait_cfg(6);
    read_expect(grid_address(30, 2), 32'h0F1E_2D3C);
    read_expect(grid_address(29, 2), 32'h4B5A_6978);
    expect_equal("write responses", b_count, write_count);
    expect_equal("read responses", r_count, read_count);
  endtask

  // byte strobes on the grid, tap and history windows and on registers

  function automatic logic [31:0] merge(logic [31:0] old_value, logic [31:0] data, logic [3:0] strobe);
    for (int b = 0; b < 4; b++)
      if (strobe[b])
        old_value[8 * b +: 8] = data[8 * b +: 8];
    return old_value;
  endfunction

  task automatic test_strobes();
    int windows[2];
    logic [31:0] value[2];
    logic [31:0] data;
    logic [31:0] previous;
    logic [1:0] resp;
    bring_up();
    windows[0] = grid_address(7, 9);
    windows[1] = tap_address(3, 2, 1);

    foreach (windows[w]) begin
      value[w] = 32'h0123_4567 + 32'(w);
      write_expect(windows[w], value[w], OKAY);
      for (int strobe = 0; strobe < 16; strobe++) begin
        data = rand32();
        write_expect(windows[w], data, OKAY, 4'(strobe));
        value[w] = merge(value[w], data, 4'(strobe));
        read_expect(windows[w], value[w]);
      end
    end

    // tap writes with ADAPT set are refused under every strobe
    reg_write(CTRL, 32'h2);
    for (int strobe = 0; strobe < 16; strobe++)
      write_expect(windows[1], rand32(), SLVERR, 4'(strobe));
    read_expect(windows[1], value[1]);
    reg_write(CTRL, 32'h0);
    wait_cycles(8);

    // history writes are refused under every strobe; the core may rewrite the word only with 0
    for (int strobe = 0; strobe < 16; strobe++) begin
      int address = (strobe % 2 == 0 ? HIST0 : HIST1) + 4 * (16 * strobe + 5);
      axi_read(address, previous, resp);
      write_expect(address, 32'hA5C3_965A, SLVERR, 4'(strobe));
      axi_read(address, data, resp);
      checks++;
      if (resp != OKAY || (data !== previous && data !== 0))
        fail($sformatf("history word 0x%04h reads 0x%08h after a refused write, 0x%08h before", address, data,
                       previous));
    end

    // registers: 16-bit coefficients, DELAY with its clamp, and MU_SHIFT
    for (int strobe = 0; strobe < 16; strobe++) begin
      logic [31:0] coefficient;
      axi_read(SUB_G + 4, coefficient, resp);
      data = rand32();
      write_expect(SUB_G + 4, data, OKAY, 4'(strobe));
      read_expect(SUB_G + 4, merge(coefficient, data, 4'(strobe)) & 32'hFFFF);
      axi_read(DELAY, previous, resp);
      write_expect(DELAY, data, OKAY, 4'(strobe));
      previous = merge(previous, data, 4'(strobe)) & 32'hFF;
      read_expect(DELAY, previous == 0 ? 1 : previous);
      axi_read(MU_SHIFT, previous, resp);
      write_expect(MU_SHIFT, data, OKAY, 4'(strobe));
      read_expect(MU_SHIFT, merge(previous, data, 4'(strobe)) & 32'h1F);
    end
  endtask

  // the first AXI handshake after cfg_rst_n: a request held valid from the port's rise is taken at C5,
  // the third cfg edge after C1, which is the first to sample the port high
  task automatic test_cfg_release();
    bring_up();
    for (int k = 0; k < 16; k++) begin
      realtime rise;
      longint first;
      int writes, reads;
      bit write;
      write = k % 2 == 1;
      @(negedge core_clk);
      cfg_rst_n = 0;
      wait_cycles(60);
      @(posedge cfg_clk);
      #(real'(k % 8) * core_period / 4.0 + 0.5);
      rise = $realtime;
      cfg_rst_n = 1;
      writes = write_count;
      reads = read_count;
      #0.1;
      if (write)
        raise_write(k % 4 == 1 ? TRAIN : grid_address(k, 1), 32'h5A00_0000 + k, 4'hF);
      else begin
        s_axi_araddr = 16'(k % 4 == 0 ? DELAY : grid_address(k, 1));
        s_axi_arvalid = 1;
      end
      @(posedge cfg_clk);
      first = core_edge;
      for (int n = 0; n < 8 && write_count == writes && read_count == reads; n++)
        @(posedge cfg_clk);
      #1;
      checks++;
      if (write_count == writes && read_count == reads)
        fail("no handshake after cfg_rst_n");
      else begin
        longint taken = write ? write_edge : read_edge;
        realtime taken_time = (real'(taken) - 0.5) * core_period;
        expect_equal($sformatf("core edges from C1 to the first handshake (release %0d)", k), taken - first, 8);
        checks++;
        if (taken_time - rise > 125.0)
          fail($sformatf("first handshake %0.2f ns after cfg_rst_n rose", taken_time - rise));
      end
      #1;
      s_axi_awvalid = 0;
      s_axi_wvalid = 0;
      s_axi_arvalid = 0;
      wait_cfg(6);
    end
  endtask

  task automatic finish();
    $display("run %s seed %0d: %0d checks, %0d failures, %0d core edges, TAPS %0d", test_name, seed, checks,
             failures, core_edge, TAPS);
    if (failures == 0 && checks > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "decode";
    void'($value$plusargs("seed=%d", seed));
    $display("seed %0d", seed);
    // seed 1 keeps the sequence of earlier runs
    random_state = 32'h2545_F491 ^ ((seed - 1) * 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 1;
    case (test_name)
      "decode": test_decode();
      "windows": test_windows();
      "grid_memory": test_grid_memory();
      "set_error": test_set_error();
      "cfg_drain": test_cfg_drain();
      "grid_write_edge": test_grid_write_edge();
      "poly": test_poly();
      "backpressure": test_backpressure();
      "strobes": test_strobes();
      "cfg_release": test_cfg_release();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish();
  end

  initial begin
    longint limit_ns = 2000000;
    void'($value$plusargs("watchdog_ns=%d", limit_ns));
    #(real'(limit_ns));
    fail("watchdog");
    finish();
  end

endmodule
