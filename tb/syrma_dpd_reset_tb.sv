`timescale 1ns / 1ps

module syrma_dpd_reset_tb;

  localparam logic [1:0] OKAY = 2'b00;

  localparam int CTRL = 'h0000;
  localparam int STATUS = 'h0004;
  localparam int MU_SHIFT = 'h000C;
  localparam int TRAIN = 'h0010;

  localparam logic [31:0] ALIGN_BOTH = 32'h0000_000C;
  localparam logic [31:0] TRAIN_RESET = 32'hC3A5_5A3C;
  localparam logic [31:0] STATUS_LOCKED = 32'h0000_000B;

  // minimum assertion of each reset
  localparam int CFG_RESET_CYCLES = 24;
  localparam int CORE_RESET_CYCLES = 16;

  localparam int ROUNDS = 4;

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

  string test_name = "status_after_cfg_reset";
  real core_period = 12.5;
  int unsigned seed = 1;
  int unsigned random_state;
  int failures = 0;
  int checks = 0;

  function automatic int unsigned rand32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int rand_range(int low, int high);
    return low + int'(rand32() % (high - low + 1));
  endfunction

  function automatic void fail(string text);
    failures++;
    $display("BENCH FAIL at %0t: %s", $realtime, text);
  endfunction

  // clocks
  // cfg_clk rises at every odd core edge, and cfg_edge counts its rising edges
  longint core_edge = 0;
  longint cfg_edge = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      core_edge++;
      if (!cfg_clk)
        cfg_edge++;
      core_clk = 1;
      cfg_clk = ~cfg_clk;
      #(core_period / 2.0);
      core_clk = 0;
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
    #1;
  endtask

  task automatic wait_cfg(int count);
    repeat (count) @(posedge cfg_clk);
    #1;
  endtask

  // detector board
  // Each lane runs at 25 ns from its own phase in odd picoseconds, so that no ADC edge meets a core edge. A
  // nibble changes 0.5 ns after the edge that launches it, inside the port window.
  localparam real ADC_HALF_NS = 12.5;
  localparam real ADC_CHANGE_NS = 0.5;

  localparam int BOARD_NOISE = 0;
  localparam int BOARD_TRAIN = 1;
  localparam int BOARD_ERROR = 2;

  int board_mode[2] = '{BOARD_NOISE, BOARD_NOISE};
  int unsigned board_random[2];
  logic [31:0] board_train = TRAIN_RESET;
  longint board_pairs[2] = '{0, 0};

  // first word (channel 2m) in [15:0], top nibble first, then the second word
  function automatic logic [3:0] pair_nibble(logic [31:0] pair, int index);
    return index < 4 ? pair[15 - 4 * index -: 4] : pair[31 - 4 * (index - 4) -: 4];
  endfunction

  // each lane draws from a state of its own, so that the bench's own draws keep their order in every simulator
  function automatic logic [31:0] board_draw(int lane);
    board_random[lane] ^= board_random[lane] << 13;
    board_random[lane] ^= board_random[lane] >> 17;
    board_random[lane] ^= board_random[lane] << 5;
    return board_random[lane];
  endfunction

  task automatic board_lane(int lane, int phase_ps, int first_index);
    logic [31:0] pair;
    int index;
    pair = board_draw(lane);
    index = first_index;
    #(real'(phase_ps) / 1000.0);
    forever begin
      if (lane == 0)
        adc0_clk = ~adc0_clk;
      else
        adc1_clk = ~adc1_clk;
      #(ADC_CHANGE_NS);
      if (index == 0) begin
        pair = board_mode[lane] == BOARD_TRAIN ? board_train : board_draw(lane);
        board_pairs[lane]++;
      end
      if (lane == 0)
        adc0_data = pair_nibble(pair, index);
      else
        adc1_data = pair_nibble(pair, index);
      index = (index + 1) % 8;
      #(ADC_HALF_NS - ADC_CHANGE_NS);
    end
  endtask

  // DAC lane 0 as a sign of the core domain running
  longint dac_rises = 0;

  always @(posedge dac0_clk)
    dac_rises++;

  // AXI4-Lite, sampled at each cfg edge
  int write_count = 0;
  int b_count = 0;
  logic [1:0] b_code;
  int read_count = 0;
  int r_count = 0;
  longint read_edge = -1;
  realtime read_time;
  longint r_edge = -1;
  logic [1:0] r_code;
  logic [31:0] r_data;

  // every read handshake and response while watching, for the core reset rounds
  bit watching = 0;
  longint watched_reads[$];
  longint watched_responses[$];
  logic [31:0] watched_data[$];
  logic [1:0] watched_codes[$];

  always @(posedge cfg_clk) begin
    if (s_axi_awvalid && s_axi_wvalid && s_axi_awready === 1'b1)
      write_count++;
    if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
      b_code = s_axi_bresp;
      b_count++;
    end
    if (s_axi_arvalid && s_axi_arready === 1'b1) begin
      read_edge = cfg_edge;
      read_time = $realtime;
      read_count++;
      if (watching)
        watched_reads.push_back(cfg_edge);
    end
    if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
      r_edge = cfg_edge;
      r_code = s_axi_rresp;
      r_data = s_axi_rdata;
      r_count++;
      if (watching) begin
        watched_responses.push_back(cfg_edge);
        watched_data.push_back(s_axi_rdata);
        watched_codes.push_back(s_axi_rresp);
      end
    end
  end

  task automatic axi_write(int address, logic [31:0] data);
    int writes;
    int responses;
    @(posedge cfg_clk);
    #1;
    writes = write_count;
    responses = b_count;
    s_axi_awaddr = 16'(address);
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1;
    s_axi_wvalid = 1;
    for (int n = 0; n < 40 && write_count == writes; n++)
      @(posedge cfg_clk);
    #1;
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    checks++;
    if (write_count == writes) begin
      fail($sformatf("write 0x%04h: no handshake", address));
      return;
    end
    for (int n = 0; n < 20 && b_count == responses; n++)
      @(posedge cfg_clk);
    #1;
    if (b_count == responses)
      fail($sformatf("write 0x%04h: no response", address));
    else if (b_code !== OKAY)
      fail($sformatf("write 0x%04h: response %0d", address, b_code));
  endtask

  task automatic axi_read(int address, output logic [31:0] data, output logic [1:0] code);
    int reads;
    int responses;
    @(posedge cfg_clk);
    #1;
    reads = read_count;
    responses = r_count;
    s_axi_araddr = 16'(address);
    s_axi_arvalid = 1;
    for (int n = 0; n < 40 && read_count == reads; n++)
      @(posedge cfg_clk);
    #1;
    s_axi_arvalid = 0;
    data = 'x;
    code = 2'bxx;
    if (read_count == reads) begin
      fail($sformatf("read 0x%04h: no handshake", address));
      return;
    end
    for (int n = 0; n < 20 && r_count == responses; n++)
      @(posedge cfg_clk);
    #1;
    if (r_count == responses) begin
      fail($sformatf("read 0x%04h: no response", address));
      return;
    end
    data = r_data;
    code = r_code;
  endtask

  task automatic read_expect(int address, logic [31:0] wanted, string when);
    logic [31:0] data;
    logic [1:0] code;
    axi_read(address, data, code);
    checks++;
    if (code !== OKAY || data !== wanted)
      fail($sformatf("read 0x%04h %s: 0x%08h with response %0d, expected 0x%08h", address, when, data, code,
                     wanted));
  endtask

  // LOCK0 and LOCK1 set, SET_ERR clear and LMS_IDLE set, with ADAPT clear
  function automatic void check_status(logic [31:0] data, logic [1:0] code, string what);
    checks++;
    if (code !== OKAY)
      fail($sformatf("%s answered with response %0d", what, code));
    else if (data[1:0] !== 2'b11)
      fail($sformatf("LOCK bits clear in %s (0x%08h, expected 0x%08h)", what, data, STATUS_LOCKED));
    else if (data !== STATUS_LOCKED)
      fail($sformatf("%s reads 0x%08h, expected 0x%08h", what, data, STATUS_LOCKED));
  endfunction

  task automatic expect_locked(string when);
    logic [31:0] data;
    logic [1:0] code;
    axi_read(STATUS, data, code);
    check_status(data, code, {"the STATUS read ", when});
  endtask

  // bring-up with every reset held while all clocks run
  task automatic bring_up();
    core_rst_n = 0;
    cfg_rst_n = 0;
    adc_rst_n = 0;
    wait_cycles(60);
    @(negedge core_clk);
    adc_rst_n = 1;
    cfg_rst_n = 1;
    core_rst_n = 1;
    wait_cycles(16);
  endtask

  // ALIGN procedure on both lanes
  task automatic align_lanes();
    logic [31:0] data;
    logic [1:0] code;
    int polls;

    axi_write(CTRL, 0);
    polls = 0;
    do begin
      axi_read(STATUS, data, code);
      polls++;
    end while (data[3] !== 1'b1 && polls < 20);
    checks++;
    if (data[3] !== 1'b1)
      fail($sformatf("LMS_IDLE never set with ADAPT clear (STATUS 0x%08h)", data));

    axi_read(TRAIN, data, code);
    if (data !== board_train)
      axi_write(TRAIN, board_train);

    board_mode = '{BOARD_TRAIN, BOARD_TRAIN};
    axi_write(CTRL, ALIGN_BOTH);
    polls = 0;
    do begin
      wait_cfg(4);
      axi_read(STATUS, data, code);
      polls++;
    end while (data[1:0] !== 2'b11 && polls < 40);
    checks++;
    if (data[1:0] !== 2'b11)
      fail($sformatf("lanes did not lock on the training pair (STATUS 0x%08h)", data));
    axi_write(CTRL, 0);

    // the lane sees ALIGN clear by its third rising edge after the write, so the board waits 8 ADC cycles
    #(16.0 * ADC_HALF_NS);
    board_mode = '{BOARD_ERROR, BOARD_ERROR};
    #(80.0 * ADC_HALF_NS);
    $display("lanes locked after %0d polls, %0d and %0d pairs sent", polls, board_pairs[0], board_pairs[1]);
    expect_locked("with error words");
  endtask

  // one configuration reset at a phase within a cfg cycle, then the read held valid from the release
  task automatic cfg_reset_round(int round, int phase_ps);
    logic [4:0] shift;
    realtime rise;
    longint c1;
    int reads;
    int responses;

    // MU_SHIFT away from its reset value of 16, which shows that the reset acted
    shift = 5'(rand_range(0, 30));
    if (shift >= 16)
      shift++;
    axi_write(MU_SHIFT, 32'(shift));
    expect_locked("before cfg_rst_n");

    @(posedge cfg_clk);
    #(real'(phase_ps) / 1000.0);
    cfg_rst_n = 0;
    #(real'(CFG_RESET_CYCLES) * 2.0 * core_period);
    cfg_rst_n = 1;
    rise = $realtime;
    c1 = cfg_edge + 1;
    reads = read_count;
    responses = r_count;
    s_axi_araddr = 16'(STATUS);
    s_axi_arvalid = 1;

    for (int n = 0; n < 12 && read_count == reads; n++)
      @(posedge cfg_clk);
    #1;
    s_axi_arvalid = 0;
    checks++;
    if (read_count == reads) begin
      fail("no read handshake after cfg_rst_n");
      return;
    end
    for (int n = 0; n < 8 && r_count == responses; n++)
      @(posedge cfg_clk);
    #1;
    if (r_count == responses) begin
      fail("no read response after cfg_rst_n");
      return;
    end

    // with s_axi_rready high, s_axi_rvalid rose at the edge before the one that took the response
    $display("cfg reset %0d at %0d ps: read taken at C%0d, %0.3f ns after the rise, rvalid rose at C%0d, 0x%08h",
             round, phase_ps, read_edge - c1 + 1, read_time - rise, r_edge - c1, r_data);
    checks++;
    if (read_edge != c1 + 4)
      fail($sformatf("first read after cfg_rst_n taken at C%0d, expected C5", read_edge - c1 + 1));
    checks++;
    if (read_time - rise > 125.0)
      fail($sformatf("first read after cfg_rst_n taken %0.3f ns after the rise, over 125 ns", read_time - rise));
    checks++;
    if (r_edge != read_edge + 1)
      fail($sformatf("s_axi_rvalid of the first read after cfg_rst_n rose at C%0d, expected at its handshake C%0d",
                     r_edge - c1, read_edge - c1 + 1));
    check_status(r_data, r_code, "the first STATUS read after cfg_rst_n");

    read_expect(MU_SHIFT, 16, "after cfg_rst_n");
    expect_locked("after cfg_rst_n");
  endtask

  // one core reset at a phase within a cfg cycle, with STATUS read back to back throughout
  task automatic core_reset_round(int round, int phase_ps);
    longint fall_edge;
    longint c1;
    longint dac_start;
    longint dac_held;
    int first_after;
    int gap;
    string when;
    string edge_name;

    expect_locked("before core_rst_n");
    watched_reads.delete();
    watched_responses.delete();
    watched_data.delete();
    watched_codes.delete();
    watching = 1;
    dac_start = dac_rises;
    @(posedge cfg_clk);
    #1;
    s_axi_araddr = 16'(STATUS);
    s_axi_arvalid = 1;
    wait_cfg(rand_range(8, 12));

    @(posedge cfg_clk);
    #(real'(phase_ps) / 1000.0);
    core_rst_n = 0;
    fall_edge = cfg_edge;
    checks++;
    if (dac_rises == dac_start)
      fail("DAC lanes idle before core_rst_n");

    // the reset edge is the third core edge after the fall
    #(4.0 * core_period);
    dac_held = dac_rises;
    #(real'(CORE_RESET_CYCLES - 4) * core_period);
    core_rst_n = 1;
    c1 = cfg_edge + 1;
    checks++;
    if (dac_rises != dac_held)
      fail("DAC lanes ran during core_rst_n, so the reset did not act");

    wait_cfg(rand_range(20, 24));
    begin
      int reads = read_count;
      while (read_count == reads)
        wait_cfg(1);
    end
    s_axi_arvalid = 0;
    wait_cfg(4);
    watching = 0;

    checks++;
    if (watched_reads.size() != watched_responses.size() || watched_reads.size() < 8) begin
      fail($sformatf("%0d STATUS reads taken around core_rst_n, %0d answered", watched_reads.size(),
                     watched_responses.size()));
      return;
    end
    first_after = -1;
    gap = watched_reads[1] - watched_reads[0];
    foreach (watched_reads[k]) begin
      if (watched_reads[k] <= fall_edge)
        when = "before core_rst_n";
      else if (watched_reads[k] < c1)
        when = "during core_rst_n";
      else
        when = "after core_rst_n";
      if (first_after < 0 && watched_reads[k] >= c1)
        first_after = k;
      if (watched_reads[k] >= c1)
        edge_name = $sformatf("C%0d", watched_reads[k] - c1 + 1);
      else
        edge_name = $sformatf("C1 - %0d", c1 - watched_reads[k]);
      check_status(watched_data[k], watched_codes[k], $sformatf("a STATUS read %s (taken at %s)", when, edge_name));
      checks++;
      if (watched_responses[k] != watched_reads[k] + 1)
        fail($sformatf("STATUS read %s: s_axi_rvalid rose %0d cfg cycles after its handshake", when,
                       watched_responses[k] - watched_reads[k] - 1));
      checks++;
      if (k > 0 && watched_reads[k] - watched_reads[k - 1] != gap)
        fail($sformatf("STATUS reads %s: %0d cfg cycles between handshakes, %0d before", when,
                       watched_reads[k] - watched_reads[k - 1], gap));
    end
    checks++;
    if (first_after < 0)
      fail("no STATUS read after core_rst_n");
    else
      $display("core reset %0d at %0d ps: %0d reads %0d cfg cycles apart, the first after it taken at C%0d, 0x%08h",
               round, phase_ps, watched_reads.size(), gap, watched_reads[first_after] - c1 + 1,
               watched_data[first_after]);
  endtask

  task automatic finish();
    $display("run %s seed %0d: %0d checks, %0d failures, %0d core edges", test_name, seed, checks, failures,
             core_edge);
    if (failures == 0 && checks > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    int cfg_cycle_ps;
    int phases[ROUNDS];
    int lane_phase[2];
    int lane_index[2];
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("period_ns=%f", core_period));
    cfg_cycle_ps = int'(2000.0 * core_period);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h6C07_8965 ^ (seed * 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 1;
    $display("test %s seed %0d", test_name, seed);

    // reset phases from a cfg edge, one in each quarter of the cycle and odd in picoseconds, so that no
    // clock edge meets a reset edge
    foreach (phases[k])
      phases[k] = (k * cfg_cycle_ps / ROUNDS + rand_range(0, cfg_cycle_ps / ROUNDS - 2)) | 1;
    for (int k = ROUNDS - 1; k > 0; k--) begin
      int other;
      int phase;
      other = rand_range(0, k);
      phase = phases[k];
      phases[k] = phases[other];
      phases[other] = phase;
    end

    foreach (lane_phase[lane]) begin
      board_random[lane] = rand32() | 1;
      lane_phase[lane] = 2 * rand_range(0, 12499) + 1;
      lane_index[lane] = rand_range(0, 7);
    end
    fork
      board_lane(0, lane_phase[0], lane_index[0]);
      board_lane(1, lane_phase[1], lane_index[1]);
    join_none

    case (test_name)
      "status_after_cfg_reset", "status_after_core_reset": begin
        bring_up();
        align_lanes();
        for (int round = 0; round < ROUNDS; round++) begin
          wait_cfg(rand_range(4, 20));
          if (test_name == "status_after_cfg_reset")
            cfg_reset_round(round, phases[round]);
          else
            core_reset_round(round, phases[round]);
        end
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish();
  end

  initial begin
    longint limit_ns;
    limit_ns = 200000;
    void'($value$plusargs("watchdog_ns=%d", limit_ns));
    #(real'(limit_ns));
    fail("watchdog");
    finish();
  end

endmodule
