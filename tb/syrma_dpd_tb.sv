`timescale 1ns / 1ps

module syrma_dpd_tb;

  import syrma_model_pkg::*;

  // ports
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

  syrma_core model;

  string test_name;
  int unsigned seed = 1;
  int unsigned random_state;
  real core_period = 12.5;
  longint period_ps = 12500;
  int failures = 0;
  bit debug = 0;
  longint watchdog_ns = 3000000;

  // random numbers of the bench itself, so every simulator draws the same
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
    if (failures <= 12)
      $display("FAIL at %0t ns: %s", $realtime, text);
  endfunction

  function automatic longint now_ps();
    real t;
    t = $realtime;
    return longint'(t * 1000.0);
  endfunction

  // core edge k rises at (k - 1/2) periods, later by the pause for edges after a pause of the clocks
  longint pause_edge = -1;
  longint pause_edges = 0;

  function automatic longint edge_at(longint t_ps);
    longint k = (t_ps + period_ps / 2) / period_ps;
    if (pause_edge >= 0 && k > pause_edge)
      k = k <= pause_edge + pause_edges ? pause_edge : k - pause_edges;
    return k;
  endfunction

  function automatic longint first_edge_after(longint t_ps);
    return edge_at(t_ps) + 1;
  endfunction

  function automatic longint edge_time_ps(longint e);
    return e * period_ps - period_ps / 2 + (pause_edge >= 0 && e > pause_edge ? pause_edges * period_ps : 0);
  endfunction

  function automatic longint edge_now();
    return edge_at(now_ps());
  endfunction

  // clocks: cfg_clk rises with every odd core edge; both stop for pause_edges periods after edge pause_edge
  longint clock_edges = 0;

  initial begin
    forever begin
      #(core_period / 2.0);
      core_clk = 1;
      cfg_clk = ~cfg_clk;
      clock_edges++;
      #(core_period / 2.0);
      core_clk = 0;
      if (clock_edges == pause_edge)
        #(real'(pause_edges) * core_period);
    end
  end

  // reset bookkeeping (edges are core edges; the bench drives the ports)
  longint core_reset_edge = 3;
  longint core_release_edge = -1;
  longint core_fall_edge = 0;
  bit core_port_low = 1;
  longint cfg_early_edge = 3;
  longint cfg_reset_edge = 5;
  longint cfg_release_edge = -1;
  bit cfg_port_low = 1;
  longint adc_fall_ps = 0;
  longint adc_rise_ps = -1;

  function automatic bit core_running(longint e);
    return core_release_edge > core_reset_edge && e >= core_release_edge;
  endfunction

  function automatic bit cfg_in_early(longint e);
    return e >= cfg_early_edge && !(cfg_release_edge > cfg_early_edge && e >= cfg_release_edge);
  endfunction

  // the cfg domain's view of core reset: 0 out, 1 in, 2 either
  function automatic int core_reset_view(longint e);
    if (core_running(e) && e >= core_release_edge + 8 && !(core_port_low && e >= core_fall_edge - 1))
      return 0;
    if (!core_running(e) && e >= core_reset_edge + 6 && core_port_low)
      return 1;
    if (!core_running(e) && core_port_low && e >= core_reset_edge + 6)
      return 1;
    if (!core_running(e) && !core_port_low && e >= core_reset_edge + 6 && e + 6 <= core_release_edge)
      return 1;
    return 2;
  endfunction

  task automatic core_reset_assert();
    @(negedge core_clk);
    #1;
    core_rst_n = 0;
    core_port_low = 1;
    core_fall_edge = first_edge_after(now_ps());
    core_reset_edge = core_fall_edge + 2;
  endtask

  task automatic core_reset_release();
    @(negedge core_clk);
    #1;
    core_rst_n = 1;
    core_port_low = 0;
    core_release_edge = first_edge_after(now_ps()) + 2;
  endtask

  task automatic cfg_reset_assert();
    longint k;
    @(negedge core_clk);
    #1;
    cfg_rst_n = 0;
    cfg_port_low = 1;
    k = first_edge_after(now_ps());
    if (k % 2 == 0)
      k++;
    cfg_early_edge = k + 2;
    cfg_reset_edge = k + 4;
  endtask

  task automatic cfg_reset_release();
    longint k;
    @(negedge core_clk);
    #1;
    cfg_rst_n = 1;
    cfg_port_low = 0;
    k = first_edge_after(now_ps());
    if (k % 2 == 0)
      k++;
    cfg_release_edge = k + 4;
  endtask

  // sampling at the core edge

  logic [143:0] shot_history[4];
  longint accepted_edge = -1;
  logic [71:0] accepted_data;
  int steps_accepted = 0;
  longint first_accept_edge = -1;
  longint last_accept_edge = -1;
  // RUN as the core used it at each edge: a write at cfg edge X acts from core edge X + 1
  bit run_used[4] = '{0, 0, 0, 0};
  longint shot_checks = 0;
  longint edge_count_seen = 0;

  always @(posedge core_clk) begin
    longint e;
    e = edge_now();
    edge_count_seen = e;

    // shot pipe: exactly two cycles, no reset
    if (e >= 4 && shot_out !== shot_history[(e - 2) % 4])
      fail($sformatf("shot_out at edge %0d is %h, expected %h", e, shot_out, shot_history[(e - 2) % 4]));
    shot_history[e % 4] = shot_in;
    shot_checks++;

    // step link
    if (step_valid && step_ready === 1'b1) begin
      accepted_edge = e;
      accepted_data = step_data;
      steps_accepted++;
      if (first_accept_edge < 0)
        first_accept_edge = e;
      last_accept_edge = e;
      if (debug && steps_accepted < 4)
        $display("debug: step accepted at edge %0d, frame cycle %0d, data %h", e, model.phase_of(e), step_data);
    end
    if (e > 8) begin
      bit expect_ready;
      bit check;
      check = !(core_running(e) && e < core_release_edge + 2);
      if (core_port_low && e >= core_fall_edge && e <= core_fall_edge + 1)
        check = 0;
      if (e == cfg_early_edge)
        check = 0;
      expect_ready = core_running(e) && !(core_port_low && e >= core_fall_edge + 2) && !cfg_in_early(e) &&
                     model.phase_of(e) == 7 && run_used[(e - 2) & 3];
      if (check && step_ready !== expect_ready)
        fail($sformatf("step_ready %b at edge %0d (frame cycle %0d), expected %b", step_ready, e,
                       model.phase_of(e), expect_ready));
    end
  end

  // model step at the falling edge after every core edge, once all samplers have seen it
  longint dac_idle_errors = 0;

  always @(negedge core_clk) begin
    longint e;
    e = edge_now();
    if (accepted_edge == e)
      model.accept_step(e, accepted_data);
    if (e == core_reset_edge)
      model.core_reset(e);
    else if (e == core_release_edge)
      model.core_release(e);
    else
      model.tick(e);
    run_used[e & 3] = model.run;
    // DAC lanes are low through core reset
    if (!core_running(e) && e > core_reset_edge) begin
      if ({dac0_clk, dac1_clk, dac2_clk, dac3_clk, dac0_data, dac1_data, dac2_data, dac3_data,
           dac0_frame, dac1_frame, dac2_frame, dac3_frame} !== '0) begin
        dac_idle_errors++;
        if (dac_idle_errors < 3)
          fail($sformatf("DAC lanes not low during core reset at edge %0d", e));
      end
    end
    if (failures + model.failures >= max_failures && !stopping) begin
      stopping = 1;
      finish_run();
    end
    shot_in <= {rand32(), rand32(), rand32(), rand32(), 16'(rand32())};
    step_drive(e);
  end

  bit stopping = 0;
  int max_failures = 10;

  // step driver

  typedef struct {
    logic [71:0] data;
    int gap;
    int phase;
  } step_item_t;

  step_item_t step_queue[$];
  int step_gap_left = 0;
  bit step_offering = 0;

  function automatic void step_drive(longint e);
    if (step_offering && accepted_edge == e) begin
      void'(step_queue.pop_front());
      step_offering = 0;
      step_valid <= 0;
      if (step_queue.size() > 0)
        step_gap_left = step_queue[0].gap;
    end
    if (!step_offering && step_queue.size() > 0) begin
      if (step_gap_left > 0)
        step_gap_left--;
      else if (step_queue[0].phase < 0 || !core_running(e + 1) || model.phase_of(e + 1) == step_queue[0].phase) begin
        step_offering = 1;
        step_valid <= 1;
        step_data <= step_queue[0].data;
      end
    end
  endfunction

  function automatic logic [71:0] step_word(int x, int y, int sx, int sy, int set);
    return {8'(set), 16'(sy), 16'(sx), 16'(y), 16'(x)};
  endfunction

  function automatic void step_push(logic [71:0] data, int gap, int phase);
    step_item_t it;
    it.data = data;
    it.gap = gap;
    it.phase = phase;
    if (step_queue.size() == 0 && !step_offering)
      step_gap_left = gap;
    step_queue.push_back(it);
  endfunction

  task automatic wait_steps_done(int limit_frames);
    int n = 0;
    while ((step_queue.size() > 0) && n < limit_frames * 8) begin
      @(posedge core_clk);
      n++;
    end
    if (step_queue.size() > 0)
      fail($sformatf("%0d steps still waiting after %0d frames", step_queue.size(), limit_frames));
  endtask

  task automatic wait_frames(int n);
    repeat (8 * n) @(posedge core_clk);
  endtask

  // DAC lane monitors (both edges of dacN_clk)

  wire [3:0] dac_clk_w = {dac3_clk, dac2_clk, dac1_clk, dac0_clk};
  wire [1:0] dac_data_w[4];
  wire [3:0] dac_frame_w = {dac3_frame, dac2_frame, dac1_frame, dac0_frame};
  assign dac_data_w[0] = dac0_data;
  assign dac_data_w[1] = dac1_data;
  assign dac_data_w[2] = dac2_data;
  assign dac_data_w[3] = dac3_data;

  longint dac_words = 0;
  longint dac_first_start = -1;
  longint dac_last_start = -1;
  longint dac_start_count = 0;
  int dac_log[4][$];
  longint dac_log_edge[4][$];
  bit dac_log_on = 0;

  for (genvar g = 0; g < 4; g++) begin : lane_monitor
    int bit_index = 8;
    int word = 0;
    longint start = 0;

    always @(dac_clk_w[g]) begin
      logic level;
      level = dac_clk_w[g];
      // a netlist starts from random flops, so nothing is judged before the first core reset ends
      if (core_release_edge < 0) begin
        bit_index = 8;
      end else
      // an edge between core falling edges comes from a reset clearing the divider
      if (now_ps() % period_ps != 0) begin
        if (core_running(edge_now()) && !(core_port_low && edge_now() >= core_fall_edge))
          fail($sformatf("lane %0d: clock edge away from the core falling edge", g));
        bit_index = 8;
      end else
      if (level === 1'b1 && dac_frame_w[g] === 1'b1) begin
        if (bit_index != 8 && core_running(edge_now()) && edge_now() > core_release_edge + 16)
          fail($sformatf("lane %0d: word cut short after %0d bits", g, bit_index));
        bit_index = 0;
        word = 0;
        start = edge_now();
        dac_start_count++;
        if (dac_first_start < 0)
          dac_first_start = start;
        dac_last_start = start;
      end else if (dac_frame_w[g] === 1'b1 && bit_index < 8)
        fail($sformatf("lane %0d: frame bit high at bit %0d", g, bit_index));
      if (bit_index < 8) begin
        if ((level === 1'b1) != (bit_index % 2 == 0))
          fail($sformatf("lane %0d: bit %0d on the wrong clock edge", g, bit_index));
        word |= int'(dac_data_w[g][1]) << (15 - bit_index);
        word |= int'(dac_data_w[g][0]) << (7 - bit_index);
        bit_index++;
        if (bit_index == 8) begin
          model.dac_seen(g, start, word);
          dac_words++;
          if (dac_log_on) begin
            dac_log[g].push_back(sx16(word));
            dac_log_edge[g].push_back(start);
          end
        end
      end
    end
  end

  // AXI4-Lite master

  int axi_latency = 2;
  longint axi_handshakes = 0;
  longint axi_responses = 0;
  longint axi_dropped = 0;
  int axi_last_wait = 0;
  longint axi_last_edge = 0;

  task automatic axi_access(input bit write, input int address, input int data, input int strobe,
                            output int resp, output int rdata);
    longint issue;
    longint x;
    int id;
    int waited = 0;
    axi_op_t op;
    resp = -1;
    rdata = 0;
    @(posedge cfg_clk);
    issue = edge_now();
    #1;
    if (write) begin
      s_axi_awvalid = 1;
      s_axi_awaddr = 16'(address);
      s_axi_wvalid = 1;
      s_axi_wdata = data;
      s_axi_wstrb = 4'(strobe);
    end else begin
      s_axi_arvalid = 1;
      s_axi_araddr = 16'(address);
    end
    forever begin
      @(posedge cfg_clk);
      x = edge_now();
      if (write ? (s_axi_awready === 1'b1 && s_axi_wready === 1'b1) : (s_axi_arready === 1'b1))
        break;
      if (write && (s_axi_awready === 1'b1) != (s_axi_wready === 1'b1))
        fail("AWREADY and WREADY differ");
      if (cfg_in_early(x) && x > cfg_early_edge) begin
        s_axi_awvalid = 0;
        s_axi_wvalid = 0;
        s_axi_arvalid = 0;
        return;
      end
      if (++waited > 400) begin
        fail($sformatf("AXI %s 0x%04h: no handshake", write ? "write" : "read", address));
        s_axi_awvalid = 0;
        s_axi_wvalid = 0;
        s_axi_arvalid = 0;
        return;
      end
    end
    if (!cfg_in_early(x) && cfg_in_early(x - 1))
      fail("AXI handshake in the cfg reset");
    axi_handshakes++;
    axi_last_wait = int'(x - issue);
    axi_last_edge = x;
    id = model.axi_request(x, write, address, data, strobe, core_reset_view(x));
    if (debug)
      $display("debug: AXI %s 0x%04h handshake at edge %0d (frame cycle %0d)", write ? "write" : "read", address, x,
               model.phase_of(x));
    #1;
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_arvalid = 0;
    waited = 0;
    forever begin
      if (cfg_in_early(x + 2 * waited) && (x + 2 * waited) >= cfg_early_edge) begin
        model.axi_drop(id);
        axi_dropped++;
        return;
      end
      @(posedge cfg_clk);
      waited++;
      if (write ? s_axi_bvalid === 1'b1 : s_axi_rvalid === 1'b1)
        break;
      if (waited > 40) begin
        fail($sformatf("AXI %s 0x%04h: no response", write ? "write" : "read", address));
        model.axi_drop(id);
        return;
      end
    end
    axi_responses++;
    resp = write ? int'(s_axi_bresp) : int'(s_axi_rresp);
    rdata = write ? 0 : int'(s_axi_rdata);
    if (!model.axi_result(id, op)) begin
      fail("AXI response with no request");
      return;
    end
    // a core reset that starts while the access is in flight may cut it
    if (op.kind != KIND_REG && op.kind != KIND_NONE && core_fall_edge >= x - 4 && core_fall_edge <= edge_now()) begin
      op.any_response = 1;
      op.any_result = 1;
      if (write && op.accessed) begin
        model.mem_write(op.bank, op.address, op.result);
        model.mem_write_maybe(op.bank, op.address, strobe_merge(op.result, op.data, op.strobe));
      end
    end
    // The response rises at X without an access, at X + 4 after one and at X + 6 for a moved history read.
    // It is seen at the cfg edge after it rises.
    if (waited > 4)
      fail($sformatf("AXI %s 0x%04h answered %0d cfg cycles after its handshake", write ? "write" : "read",
                     address, waited));
    else if (!op.any_response && (op.accessed || op.kind == KIND_REG || op.expect_response != RESP_OKAY)) begin
      int wanted = !op.accessed ? 1 : (op.moved && !write ? 4 : 3);
      if (waited != wanted)
        fail($sformatf("AXI %s 0x%04h answered %0d cfg cycles after its handshake, expected %0d%s",
                       write ? "write" : "read", address, waited, wanted, op.moved ? " (moved)" : ""));
    end
    if (op.any_response) begin
      if (resp != RESP_OKAY && resp != RESP_SLVERR)
        fail($sformatf("AXI 0x%04h response %0d", address, resp));
    end else if (resp != op.expect_response)
      fail($sformatf("AXI %s 0x%04h response %0d, expected %0d", write ? "write" : "read", address, resp,
                     op.expect_response));
    if (!write && resp == RESP_OKAY) begin
      if (op.kind == KIND_REG) begin
        if (!op.any_result && rdata != op.result)
          fail($sformatf("register 0x%04h reads 0x%08h, expected 0x%08h", address, rdata, op.result));
      end else if (op.kind != KIND_NONE) begin
        if (op.any_result) begin
          if (!model.mem_check(op.bank, op.address, rdata) && op.accessed)
            fail($sformatf("memory 0x%04h reads 0x%08h, expected one of 0x%08h 0x%08h", address, rdata,
                           model.memory[op.bank][op.address].value, model.memory[op.bank][op.address].other));
        end else if (rdata != op.result)
          fail($sformatf("memory 0x%04h reads 0x%08h, expected 0x%08h (access edge %0d, frame cycle %0d)",
                         address, rdata, op.result, op.at, model.phase_of(op.at)));
      end
    end
    if (!write && resp == RESP_OKAY && op.kind != KIND_REG && op.kind != KIND_NONE && op.any_response)
      void'(model.mem_check(op.bank, op.address, rdata));
  endtask

  // writes that restart the set-run count land at E_7 or E_0 in most runs, away from the enable at E_5;
  // the run register_edge places them at every cycle
  function automatic bit restarts_count(int address);
    int a = address & 'hFFFC;
    return a == REG_DELAY || (a >= REG_SEC_M && a < REG_SEC_M + 64) || address_kind(a) == KIND_TAP;
  endfunction

  task automatic reg_write(int address, int data);
    int resp, rdata;
    if (restarts_count(address))
      reg_write_safe(address, data);
    else
      axi_access(1, address, data, 'hF, resp, rdata);
  endtask

  task automatic reg_read(int address, output int data);
    int resp;
    axi_access(0, address, 0, 0, resp, data);
  endtask

  task automatic mem_write(int address, int data, output int resp);
    int rdata;
    if (restarts_count(address))
      reg_write_safe_resp(address, data, resp);
    else
      axi_access(1, address, data, 'hF, resp, rdata);
  endtask

  task automatic mem_read(int address, output int data, output int resp);
    axi_access(0, address, 0, 0, resp, data);
  endtask

  // a write whose handshake falls at E_7 or E_0, clear of every decision of the frame (history reads at
  // E_3 and E_7, update enable at E_5, step_ready at E_6)
  task automatic reg_write_safe(int address, int data);
    int resp;
    reg_write_safe_resp(address, data, resp);
  endtask

  task automatic reg_write_safe_resp(int address, int data, output int resp);
    int rdata;
    forever begin
      @(negedge cfg_clk);
      if (core_running(edge_now())) begin
        int q = model.phase_of(edge_now() + 1 + axi_latency);
        if (q == 7 || q == 0)
          break;
      end else
        break;
    end
    axi_access(1, address, data, 'hF, resp, rdata);
    if (core_running(axi_last_edge)) begin
      int q = model.phase_of(axi_last_edge);
      if (!(q == 7 || q == 0))
        fail($sformatf("bench: write 0x%04h landed at frame cycle %0d", address, q));
    end
  endtask

  task automatic set_ctrl(bit run, bit adapt, bit align0, bit align1);
    reg_write_safe(REG_CTRL, int'(run) | (int'(adapt) << 1) | (int'(align0) << 2) | (int'(align1) << 3));
  endtask

  function automatic int ctrl_value();
    return int'(model.run) | (int'(model.adapt) << 1) | (int'(model.align[0]) << 2) | (int'(model.align[1]) << 3);
  endfunction

  // ADC lanes: each nibble changes within the port's window around the edge that launches it

  localparam int ADC_ZERO = 0;
  localparam int ADC_TRAIN = 1;
  localparam int ADC_DATA = 2;
  localparam int ADC_RANDOM = 3;
  localparam int ADC_CONSTANT = 4;
  localparam int ADC_NOISE = 5;

  // where a nibble changes against its edge: anywhere in the window, or pinned to one of its ends
  localparam int WINDOW_RANDOM = 0;
  localparam int WINDOW_EARLY = 1;
  localparam int WINDOW_LATE = 2;

  int adc_mode[2] = '{ADC_ZERO, ADC_ZERO};
  int adc_constant[2] = '{0, 0};
  bit adc_deliver[2] = '{0, 0};
  int adc_slip[2] = '{0, 0};
  int adc_index[2] = '{0, 0};
  int adc_word[2] = '{0, 0};
  longint adc_half_ps[2] = '{12500, 12500};
  longint adc_shift_ps[2] = '{0, 0};
  bit adc_level[2] = '{0, 0};
  longint adc_edge_ps[2] = '{13537, 19213};
  // Each edge may leave its ideal time by an offset drawn ahead, so that a word's write edge is known when
  // its first nibble goes out. Offsets are odd picoseconds and never put an edge on a core edge.
  int adc_jitter_ps[2] = '{0, 0};
  longint adc_jitter[2][$];
  longint adc_write_ps[4] = '{-1, -1, -1, -1};
  longint adc_clock_rise_ps[2] = '{-1, -1};
  int adc_window = WINDOW_RANDOM;
  longint adc_early_ps = 1200;
  int adc_noise = 2000;
  int plant_delay = 6;
  int plant[32][4];
  int probe_value[4];
  bit probe_armed[4];
  bit probe_sent[4];
  longint probe_last_ps[4];
  longint probe_pop_edge[4];
  longint probe_slot_frame[4];
  longint words_pushed = 0;
  longint words_late = 0;

  function automatic int plant_error(int c, longint n);
    longint z = 0;
    int s;
    if (!model.frame_known(n) || !model.output_known(c, n))
      return 0;
    s = model.log_set[int'(n % 1024)];
    for (int j = 0; j < 4; j++)
      if (model.output_known(c, n - j))
        z += longint'(plant[s][j]) * model.log_y[c][int'((n - j) % 1024)];
    return sat16(longint'(model.log_x[c][int'(n % 1024)]) - sat16(z >>> 14));
  endfunction

  // the second rising edge of lane m after time t, which ends the read pointer's passage to the write side
  function automatic longint adc_second_rise_after(int m, longint t);
    longint period = 2 * adc_half_ps[m];
    longint k = adc_clock_rise_ps[m] > t ? 0 : (t - adc_clock_rise_ps[m]) / period + 1;
    return adc_clock_rise_ps[m] + (k + 1) * period;
  endfunction

  // error FIFO of each lane: the core pops one word per cycle once the synchronized write pointer shows
  // it, and a word that finds four entries whose pops the write side has not yet seen is dropped
  longint fifo_seen_ps[2][$];
  longint fifo_last_pop[2] = '{-1, -1};
  longint words_dropped = 0;

  function automatic longint fifo_write(int m, longint write_ps);
    longint pop;
    while (fifo_seen_ps[m].size() > 0 && fifo_seen_ps[m][0] < write_ps)
      void'(fifo_seen_ps[m].pop_front());
    if (fifo_seen_ps[m].size() >= 4) begin
      words_dropped++;
      return -1;
    end
    pop = first_edge_after(write_ps) + 2;
    if (pop <= fifo_last_pop[m] && core_running(pop))
      pop = fifo_last_pop[m] + 1;
    fifo_last_pop[m] = pop;
    fifo_seen_ps[m].push_back(adc_second_rise_after(m, edge_time_ps(pop)));
    return pop;
  endfunction

  // a word's last nibble is launched three half-bits after its first, and the word is written at the
  // rising edge after the capture of that nibble at the next, opposite edge
  function automatic longint adc_jitter_at(int m, int k);
    while (adc_jitter[m].size() <= k)
      adc_jitter[m].push_back(adc_jitter_ps[m] == 0 ? 0 :
                              2 * rand_range(-adc_jitter_ps[m] / 2, adc_jitter_ps[m] / 2 - 1) + 1);
    return adc_jitter[m][k];
  endfunction

  function automatic int adc_choose(int m, int second, bit rising);
    int c = 2 * m + second;
    longint half = adc_half_ps[m];
    longint last_ps = adc_edge_ps[m] + 3 * half + adc_jitter_at(m, 3);
    longint write_ps = adc_edge_ps[m] + (rising ? 6 : 5) * half + adc_jitter_at(m, rising ? 6 : 5);
    longint pop = -1;
    int value = 0;
    adc_write_ps[c] = write_ps;
    if (adc_mode[m] != ADC_TRAIN && adc_mode[m] != ADC_RANDOM)
      pop = fifo_write(m, write_ps);
    case (adc_mode[m])
      ADC_TRAIN: value = second ? int'(model.train >> 16) & 'hFFFF : int'(model.train) & 'hFFFF;
      ADC_RANDOM: value = int'(rand32()) & 'hFFFF;
      ADC_DATA, ADC_ZERO, ADC_CONSTANT, ADC_NOISE: begin
        if (pop < 0)
          value = int'(rand32()) & 'hFFFF;
        else if (core_running(pop)) begin
          int q = model.phase_of(pop);
          int wait_edges = ((2 * c + 6) - q + 16) % 8;
          longint slot = pop + wait_edges;
          longint n = model.frame_of(slot) + (c == 0 ? 1 : 0);
          if (probe_armed[c]) begin
            value = probe_value[c];
            probe_armed[c] = 0;
            probe_sent[c] = 1;
            probe_last_ps[c] = last_ps;
            probe_pop_edge[c] = pop;
            probe_slot_frame[c] = n;
          end else if (adc_mode[m] == ADC_DATA) begin
            longint source = n - 1 - plant_delay;
            if (source >= 0 && !model.output_known(c, source) && model.frame_known(source))
              words_late++;
            value = plant_error(c, source);
          end else if (adc_mode[m] == ADC_CONSTANT)
            value = adc_constant[m] + 300 * second;
          else if (adc_mode[m] == ADC_NOISE)
            value = rand_range(-adc_noise, adc_noise);
          if (adc_deliver[m]) begin
            model.push_error(pop, c, sx16(value));
            words_pushed++;
          end
        end
      end
    endcase
    return value & 'hFFFF;
  endfunction

  task automatic wait_until_ps(longint t);
    if (t > now_ps())
      #(real'(t - now_ps()) / 1000.0);
  endtask

  function automatic longint adc_change_offset_ps();
    case (adc_window)
      WINDOW_EARLY: return -1200;
      WINDOW_LATE: return 1200;
      default: return longint'(rand_range(-int'(adc_early_ps), 1200));
    endcase
  endfunction

  task automatic adc_toggle(int m);
    adc_level[m] = !adc_level[m];
    if (adc_level[m])
      adc_clock_rise_ps[m] = now_ps();
    if (m == 0)
      adc0_clk = adc_level[m];
    else
      adc1_clk = adc_level[m];
  endtask

  task automatic adc_nibble(int m, bit rising);
    logic [3:0] nibble;
    if (adc_index[m] == 0 && adc_slip[m] > 0) begin
      nibble = 4'(rand32());
      adc_slip[m]--;
    end else begin
      if (adc_index[m] == 0 || adc_index[m] == 4)
        adc_word[m] = adc_choose(m, adc_index[m] / 4, rising);
      nibble = 4'(adc_word[m] >> (4 * (3 - adc_index[m] % 4)));
      adc_index[m] = (adc_index[m] + 1) % 8;
    end
    if (m == 0)
      adc0_data = nibble;
    else
      adc1_data = nibble;
  endtask

  task automatic adc_lane(int m);
    forever begin
      longint edge_ps = adc_edge_ps[m] + adc_jitter_at(m, 0);
      longint change_ps = edge_ps + adc_change_offset_ps();
      bit rising = !adc_level[m];
      if (change_ps < edge_ps) begin
        wait_until_ps(change_ps);
        adc_nibble(m, rising);
        wait_until_ps(edge_ps);
        adc_toggle(m);
      end else begin
        wait_until_ps(edge_ps);
        adc_toggle(m);
        wait_until_ps(change_ps);
        adc_nibble(m, rising);
      end
      adc_edge_ps[m] += adc_half_ps[m] + adc_shift_ps[m];
      adc_shift_ps[m] = 0;
      void'(adc_jitter[m].pop_front());
    end
  endtask

  // lock both lanes on the training pattern; adaptation must be off
  task automatic align_lanes();
    int status = 0;
    int polls = 0;
    adc_deliver[0] = 0;
    adc_deliver[1] = 0;
    adc_mode[0] = ADC_TRAIN;
    adc_mode[1] = ADC_TRAIN;
    wait_frames(1);
    set_ctrl(model.run, model.adapt, 1, 1);
    do begin
      wait_frames(1);
      reg_read(REG_STATUS, status);
      polls++;
    end while ((status & 3) != 3 && polls < 40);
    if ((status & 3) != 3)
      fail($sformatf("lanes did not lock (STATUS 0x%0h)", status));
    model.lock[0] = status[0];
    model.lock[1] = status[1];
    set_ctrl(model.run, model.adapt, 0, 0);
    wait_frames(2);
    // pattern words that reach the FIFO after ALIGN clears are error words, taken with no update
    adc_mode[0] = ADC_ZERO;
    adc_mode[1] = ADC_ZERO;
    wait_frames(2);
    adc_deliver[0] = 1;
    adc_deliver[1] = 1;
    wait_frames(2);
    reg_write(REG_OVERRUN, 0);
  endtask

  task automatic adc_reset_pulse();
    longint hold_ps;
    @(negedge core_clk);
    #3;
    adc_rst_n = 0;
    adc_fall_ps = now_ps();
    hold_ps = 8 * 2 * (adc_half_ps[0] > adc_half_ps[1] ? adc_half_ps[0] : adc_half_ps[1]) + 2000;
    if (hold_ps < 8 * period_ps + 2000)
      hold_ps = 8 * period_ps + 2000;
    #(real'(hold_ps) / 1000.0);
    adc_rst_n = 1;
    adc_rise_ps = now_ps();
    model.lock[0] = 0;
    model.lock[1] = 0;
  endtask

  // configuration helpers

  int grid_x[32][32];
  int grid_y[32][32];

  task automatic load_grid(int amplitude);
    int resp;
    for (int j = 0; j < 32; j++)
      for (int i = 0; i < 32; i++) begin
        grid_x[i][j] = amplitude == 0 ? 0 : rand_range(-amplitude, amplitude);
        grid_y[i][j] = amplitude == 0 ? 0 : rand_range(-amplitude, amplitude);
        mem_write(grid_point_address(i, j), pack2(grid_x[i][j], grid_y[i][j]), resp);
      end
  endtask

  task automatic load_taps(int set, int h[TAPS]);
    int resp;
    for (int c = 0; c < 4; c++)
      for (int p = 0; p < PAIRS; p++)
        mem_write(tap_axi_address(set, c, p), pack2(h[2 * p], h[2 * p + 1]), resp);
  endtask

  task automatic load_plant_model(int p[4]);
    for (int c = 0; c < 4; c++)
      for (int j = 0; j < 4; j++)
        reg_write(REG_SEC_M + 16 * c + 4 * j, p[j] & 'hFFFF);
  endtask

  function automatic void plant_all(int p[4]);
    for (int s = 0; s < 32; s++)
      for (int j = 0; j < 4; j++)
        plant[s][j] = p[j];
  endfunction

  task automatic read_all_taps(int set);
    int data, resp;
    for (int c = 0; c < 4; c++)
      for (int p = 0; p < PAIRS; p++)
        mem_read(tap_axi_address(set, c, p), data, resp);
  endtask

  // every word of the eight memories, compared with the mirror, and a sum per memory
  task automatic memory_checksums(string label);
    int data, resp;
    int unsigned sum[8];
    for (int b = 0; b < 8; b++)
      sum[b] = 0;
    for (int p = 0; p < 1024; p++) begin
      mem_read(WIN_GRID + 4 * p, data, resp);
      sum[grid_bank(p % 32, p / 32)] += data;
    end
    for (int w = 0; w < 512; w++) begin
      mem_read(WIN_TAP + 4 * w, data, resp);
      sum[4 + (w & 1)] += data;
    end
    for (int w = 0; w < 256; w++) begin
      mem_read(WIN_HIST0 + 4 * w, data, resp);
      sum[6] += data;
      mem_read(WIN_HIST1 + 4 * w, data, resp);
      sum[7] += data;
    end
    $display("checksums %s: G %08h %08h %08h %08h T %08h %08h H %08h %08h", label, sum[0], sum[1], sum[2],
             sum[3], sum[4], sum[5], sum[6], sum[7]);
  endtask

  int identity[TAPS];
  // plants whose inverse has decayed below an LSB within four taps, so every TAPS value converges
  int plant_a[4] = '{14336, 1434, -287, 0};
  int plant_b[4] = '{17920, 1792, -359, 0};

  // resets, then the registers and memories that every run needs
  task automatic bring_up(int delay, int mu, int grid_amplitude);
    int data;
    for (int k = 0; k < TAPS; k++)
      identity[k] = k == 0 ? 8192 : 0;
    core_rst_n = 0;
    cfg_rst_n = 0;
    adc_rst_n = 0;
    repeat (rand_range(60, 70)) @(posedge core_clk);
    // release order varies with the seed
    if (rand32() % 2 == 0) begin
      core_reset_release();
      repeat (rand_range(0, 3)) @(posedge core_clk);
      cfg_reset_release();
    end else begin
      cfg_reset_release();
      repeat (rand_range(0, 3)) @(posedge core_clk);
      core_reset_release();
    end
    @(negedge core_clk);
    adc_rst_n = 1;
    adc_rise_ps = now_ps();
    wait_frames(2);

    // handshake latency of the slave
    reg_read(REG_CTRL, data);
    axi_latency = axi_last_wait;
    reg_write(REG_DELAY, delay);
    reg_write(REG_MU, mu);
    plant_delay = delay;
    load_grid(grid_amplitude);
    load_taps(0, identity);
  endtask

  task automatic random_steps(int count, int amplitude, int gap_low, int gap_high, int set_low, int set_high,
                              int set_block);
    int set = rand_range(set_low, set_high);
    for (int n = 0; n < count; n++) begin
      if (set_block > 0 && n % set_block == 0)
        set = rand_range(set_low, set_high);
      step_push(step_word(rand_range(-amplitude, amplitude), rand_range(-amplitude, amplitude),
                          rand_range(-amplitude, amplitude), rand_range(-amplitude, amplitude), set),
                rand_range(gap_low, gap_high) * 8, -1);
    end
  endtask

  task automatic tap_read_every(int cycles, int count);
    int data, resp;
    for (int n = 0; n < count; n++) begin
      repeat (cycles - 8) @(posedge core_clk);
      mem_read(tap_axi_address(model.set_now, rand_range(0, 3), rand_range(0, PAIRS - 1)), data, resp);
    end
  endtask

  // runs

  task automatic test_workload();
    int frames = 1200;
    int data;
    int coefficients_a[10];
    void'($value$plusargs("frames=%d", frames));
    bring_up(6, 15, 48);
    for (int s = 1; s < 4; s++)
      load_taps(s, identity);
    for (int k = 0; k < 10; k++)
      reg_write(REG_POLY_A + 4 * k, k == 1 ? 'h4000 : rand_range(-64, 64));
    for (int k = 0; k < 10; k++)
      reg_write(REG_POLY_B + 4 * k, k == 2 ? 'h4000 : rand_range(-64, 64));
    reg_write(REG_SUB_G + 0, 'h3F00);
    reg_write(REG_SUB_G + 4, 'h0120);
    reg_write(REG_SUB_G + 8, -'h0120 & 'hFFFF);
    reg_write(REG_SUB_G + 12, 'h3F00);
    load_plant_model(plant_a);
    plant_all(plant_a);
    align_lanes();
    adc_mode[0] = ADC_DATA;
    adc_mode[1] = ADC_DATA;
    set_ctrl(1, 1, 0, 0);
    random_steps(frames, 4000, 0, 0, 0, 3, 64);
    dac_starts_reset();
    fork
      wait_steps_done(frames + 50);
      tap_read_every(100, frames * 8 / 100 - 2);
    join
    begin
      longint span = last_accept_edge - first_accept_edge;
      $display("FIGURE step_interval_cycles %0.2f", real'(span) / real'(steps_accepted - 1));
      $display("FIGURE dac_word_interval_cycles %0.2f",
               real'(dac_last_start - dac_first_start) / real'(dac_start_count - 1));
      if (span != 8 * (steps_accepted - 1))
        fail($sformatf("steps accepted over %0d cycles, not one every 8", span));
      if (dac_last_start - dac_first_start != 2 * (dac_start_count - 1))
        fail("DAC words did not start every 2 cycles");
    end
    wait_frames(4);
    reg_read(REG_SKIPPED, data);
    if (data != model.skipped)
      fail($sformatf("SKIPPED %0d, expected %0d", data, model.skipped));
    reg_read(REG_OVERRUN, data);
    if (data != model.overrun_seen(axi_last_edge))
      fail($sformatf("OVERRUN %0d, expected %0d", data, model.overrun_seen(axi_last_edge)));
    if (model.updates < frames)
      fail($sformatf("only %0d updates", model.updates));
    $display("FIGURE cycles %0d", edge_now());
  endtask


  // timing helpers

  function automatic longint next_phase_edge(longint from, int q);
    longint e = from;
    while (model.phase_of(e) != q)
      e++;
    return e;
  endfunction

  task automatic wait_edge(longint e);
    while (edge_now() < e)
      @(posedge core_clk);
  endtask

  // an access whose handshake should fall at core edge target
  task automatic axi_at(longint target, bit write, int address, int data, output int resp, output int rdata,
                        input int strobe = 'hF);
    longint p = target - axi_latency;
    if (p % 2 == 0)
      p--;
    wait_edge(p - 1);
    axi_access(write, address, data, strobe, resp, rdata);
  endtask

  function automatic void dac_log_clear();
    for (int c = 0; c < 4; c++) begin
      dac_log[c].delete();
      dac_log_edge[c].delete();
    end
    dac_log_on = 1;
  endfunction

  // the word of lane c that starts right after edge e, or -100000 when none was seen
  function automatic int dac_word_at(int c, longint e);
    foreach (dac_log_edge[c][i])
      if (dac_log_edge[c][i] == e)
        return dac_log[c][i];
    return -100000;
  endfunction

  function automatic int mean_error(int c, longint first, longint last, int set);
    longint sum = 0;
    int count = 0;
    for (longint n = first; n <= last; n++)
      if (model.frame_known(n) && (set < 0 || model.log_set[int'(n % 1024)] == set)) begin
        int e = plant_error(c, n);
        sum += e < 0 ? -e : e;
        count++;
      end
    return count == 0 ? 99999 : int'(sum / count);
  endfunction

  // truncated inverse of a plant, Q3.13 taps
  function automatic void plant_inverse(int p[4], output int h[TAPS]);
    real hr[TAPS];
    for (int k = 0; k < TAPS; k++) begin
      real acc = k == 0 ? 1.0 : 0.0;
      for (int j = 1; j < 4 && j <= k; j++)
        acc -= (real'(p[j]) / 16384.0) * hr[k - j];
      hr[k] = acc / (real'(p[0]) / 16384.0);
      h[k] = int'(hr[k] * 8192.0);
    end
  endfunction

  task automatic adapt_on();
    set_ctrl(1, 1, 0, 0);
  endtask

  // write-backs within two cycles of the clear may or may not land: read the set back to settle them
  task automatic adapt_off();
    set_ctrl(model.run, 0, 0, 0);
    wait_frames(1);
    read_all_taps(model.set_now);
  endtask

  // idle frames, random gaps, and the detector delay D

  task automatic test_idle_delay();
    int h[TAPS];
    longint a;
    int u;
    bring_up(4, 14, 0);
    for (int k = 0; k < TAPS; k++)
      h[k] = 0;
    h[0] = 16384;
    h[1] = -8192;
    load_taps(1, h);
    load_taps(2, identity);
    load_plant_model(plant_a);
    plant_all(plant_a);
    align_lanes();
    set_ctrl(1, 0, 0, 0);

    // a step from 0 to 1000, then idle frames: 2000, 1000, 1000, ...
    dac_log_clear();
    step_push(step_word(1000, 1000, 1000, 1000, 1), 0, -1);
    wait_frames(26);
    a = last_accept_edge;
    for (int c = 0; c < 4; c++) begin
      if (dac_word_at(c, a + 22 + 2 * c - 8) != 0)
        fail($sformatf("R1 lane %0d: word before the step %0d", c, dac_word_at(c, a + 22 + 2 * c - 8)));
      if (dac_word_at(c, a + 22 + 2 * c) != 2000)
        fail($sformatf("R1 lane %0d: first word %0d, expected 2000", c, dac_word_at(c, a + 22 + 2 * c)));
      for (int n = 1; n <= 20; n++)
        if (dac_word_at(c, a + 22 + 2 * c + 8 * n) != 1000)
          fail($sformatf("R1 lane %0d: idle frame %0d word %0d, expected 1000", c, n,
                         dac_word_at(c, a + 22 + 2 * c + 8 * n)));
    end
    dac_log_on = 0;

    // adaptation with gaps of 0 to 10 frames
    adc_mode[0] = ADC_DATA;
    adc_mode[1] = ADC_DATA;
    adapt_on();
    u = model.updates;
    random_steps(110, 4000, 0, 10, 2, 2, 0);
    wait_steps_done(1400);
    if (model.updates - u < 1600)
      fail($sformatf("only %0d updates with gaps", model.updates - u));

    // D = 1, then D changed while adapting, then D = 255
    adapt_off();
    reg_write_safe(REG_DELAY, 1);
    plant_delay = 1;
    adapt_on();
    u = model.updates;
    random_steps(260, 4000, 0, 0, 2, 2, 0);
    wait_steps_done(300);
    if (model.updates - u < 900)
      fail($sformatf("only %0d updates at D = 1", model.updates - u));
    reg_write_safe(REG_DELAY, 3);
    plant_delay = 3;
    random_steps(200, 4000, 0, 0, 2, 2, 0);
    wait_frames(2);
    u = model.updates;
    wait_frames(3 + TAPS + 3 - 3);
    if (model.updates != u)
      fail("updates within D + TAPS + 3 frames of a write of DELAY");
    wait_steps_done(300);
    reg_write_safe(REG_DELAY, 255);
    plant_delay = 255;
    random_steps(520, 4000, 0, 0, 2, 2, 0);
    wait_frames(2);
    u = model.updates;
    wait_frames(250);
    if (model.updates != u)
      fail("updates within D + TAPS + 3 frames of D = 255");
    wait_steps_done(600);
    if (model.updates - u < 800)
      fail($sformatf("only %0d updates at D = 255", model.updates - u));
    begin
      int data, resp;
      for (int n = 0; n < 12; n++) begin
        mem_read(WIN_HIST0 + 4 * rand_range(0, 255), data, resp);
        mem_read(WIN_HIST1 + 4 * rand_range(0, 255), data, resp);
      end
    end
  endtask

  // two sets on two plants (R2)

  task automatic test_two_sets();
    int u;
    int inverse[TAPS];
    int data, resp;
    bring_up(5, 14, 32);
    load_taps(5, identity);
    load_taps(9, identity);
    load_plant_model(plant_a);
    plant_all(plant_a);
    for (int j = 0; j < 4; j++)
      plant[9][j] = plant_b[j];
    align_lanes();
    adc_mode[0] = ADC_DATA;
    adc_mode[1] = ADC_DATA;
    set_ctrl(1, 0, 0, 0);
    for (int n = 0; n < 200; n++)
      step_push(step_word(rand_range(-4000, 4000), rand_range(-4000, 4000), rand_range(-4000, 4000),
                          rand_range(-4000, 4000), (n / 5) % 2 == 0 ? 5 : 9), 0, -1);
    wait_frames(5);
    adapt_on();
    u = model.updates;
    wait_steps_done(220);
    wait_frames(4);
    if (model.updates != u)
      fail($sformatf("%0d updates with sets alternating every 5 steps", model.updates - u));
    for (int n = 0; n < 1600; n++)
      step_push(step_word(rand_range(-4000, 4000), rand_range(-4000, 4000), rand_range(-4000, 4000),
                          rand_range(-4000, 4000), (n / 200) % 2 == 0 ? 5 : 9), 0, -1);
    wait_steps_done(1650);
    wait_frames(4);
    for (int s = 0; s < 2; s++) begin
      int set = s == 0 ? 5 : 9;
      plant_inverse(set == 5 ? plant_a : plant_b, inverse);
      for (int c = 0; c < 4; c++) begin
        int e = mean_error(c, model.frame - 700, model.frame - 20, set);
        if (e > 12)
          fail($sformatf("set %0d channel %0d: mean error %0d LSB at the end", set, c, e));
        for (int p = 0; p < PAIRS; p++) begin
          mem_read(tap_axi_address(set, c, p), data, resp);
          for (int k = 0; k < 2; k++) begin
            int t = sx16(data >>> (16 * k));
            int want = inverse[2 * p + k];
            if (t - want > 200 || want - t > 200)
              fail($sformatf("set %0d channel %0d tap %0d is %0d, inverse of its plant %0d", set, c,
                             2 * p + k, t, want));
          end
        end
      end
    end
  endtask

  // convergence (R11), full scale and saturation (R13)

  task automatic test_converge();
    int h[TAPS];
    int data;
    bring_up(5, 15, 0);
    load_taps(2, identity);
    load_plant_model(plant_a);
    plant_all(plant_a);
    align_lanes();
    adc_mode[0] = ADC_DATA;
    adc_mode[1] = ADC_DATA;
    adapt_on();
    random_steps(1500, 4000, 0, 0, 2, 2, 0);
    wait_steps_done(1550);
    for (int c = 0; c < 4; c++) begin
      int e = mean_error(c, model.frame - 220, model.frame - 20, -1);
      $display("FIGURE residual_error_lsb_channel%0d %0d", c, e);
      if (e > 4)
        fail($sformatf("channel %0d did not converge: mean error %0d LSB", c, e));
    end

    // full-scale coordinates, corners and saturating coefficients
    adapt_off();
    set_ctrl(0, 0, 0, 0);
    load_grid(32767);
    for (int k = 0; k < 10; k++) begin
      reg_write(REG_POLY_A + 4 * k, k == 0 ? 'h7FFF : rand32() & 'hFFFF);
      reg_write(REG_POLY_B + 4 * k, k == 0 ? 'h8000 : rand32() & 'hFFFF);
    end
    reg_write(REG_SUB_G + 0, 'h7FFF);
    reg_write(REG_SUB_G + 4, 'h8000);
    reg_write(REG_SUB_G + 8, 'h8000);
    reg_write(REG_SUB_G + 12, 'h7FFF);
    for (int k = 0; k < TAPS; k++)
      h[k] = k % 2 == 0 ? 32767 : -32768;
    load_taps(3, h);
    for (int k = 0; k < TAPS; k++)
      h[k] = 32767;
    load_taps(4, h);
    for (int k = 0; k < TAPS; k++)
      h[k] = 0;
    h[0] = 16384;
    h[1] = -8192;
    load_taps(6, h);
    set_ctrl(1, 0, 0, 0);
    for (int n = 0; n < 240; n++) begin
      int v[4];
      for (int c = 0; c < 4; c++)
        case (rand_range(0, 5))
          0: v[c] = -32768;
          1: v[c] = 32767;
          2: v[c] = 0;
          3: v[c] = rand_range(-1, 1);
          4: v[c] = (n % 2) == 0 ? -30000 : 30000;
          default: v[c] = rand_range(-32768, 32767);
        endcase
      step_push(step_word(v[0], v[1], v[2], v[3], n < 80 ? 3 : (n < 160 ? 4 : 6)), rand_range(0, 1) * 8, -1);
    end
    wait_steps_done(400);

    // identity correction, LMS into saturation with a large step size
    for (int k = 0; k < 10; k++) begin
      reg_write(REG_POLY_A + 4 * k, k == 1 ? 'h4000 : 0);
      reg_write(REG_POLY_B + 4 * k, k == 2 ? 'h4000 : 0);
    end
    load_grid(0);
    reg_write(REG_MU, 2);
    adapt_on();
    random_steps(120, 20000, 0, 0, 3, 3, 0);
    wait_steps_done(150);
    adapt_off();
    read_all_taps(3);

    // set index above 31: sticky SET_ERR, write 1 to clear
    reg_read(REG_STATUS, data);
    if (data[2])
      fail("SET_ERR set before any bad set index");
    step_push(step_word(100, 100, 100, 100, 'h26), 0, -1);
    wait_steps_done(4);
    wait_frames(4);
    reg_read(REG_STATUS, data);
    if (!data[2])
      fail("SET_ERR not set by set index 0x26");
    reg_write(REG_STATUS, 4);
    reg_read(REG_STATUS, data);
    if (data[2])
      fail("SET_ERR not cleared by writing 1");
  endtask


  // ADC phase sweep (R6, R18, R19), ADC reset in every nibble of a pair, and lanes after ADC reset [case 1]

  task automatic test_adc_phase();
    real worst = 0.0;
    real pop_min = 1.0e9;
    real pop_max = 0.0;
    int status;
    int u;
    bring_up(3, 13, 0);
    align_lanes();
    set_ctrl(1, 0, 0, 0);
    step_push(step_word(8192, 8192, 8192, 8192, 0), 0, -1);
    wait_frames(4);
    adapt_on();
    wait_frames(20);
    for (int it = 0; it < 16; it++) begin
      adapt_off();
      adc_window = it % 3;
      wait (adc_index[0] == (it * 5) % 8);
      adc_reset_pulse();
      if (it == 8) begin
        adc_shift_ps[0] = adc_half_ps[0] + 4000;
        adc_shift_ps[1] = adc_half_ps[1] + 4000;
      end
      adc_slip[0] = 1;
      adc_slip[1] = 1;
      align_lanes();
      adapt_on();
      wait_frames(2);
      dac_log_clear();
      for (int c = 0; c < 4; c++) begin
        probe_value[c] = c + 1;
        probe_sent[c] = 0;
        probe_armed[c] = 1;
      end
      wait_frames(7);
      for (int c = 0; c < 4; c++) begin
        longint used = -1;
        if (!probe_sent[c]) begin
          fail($sformatf("probe of channel %0d not sent", c));
          continue;
        end
        for (int i = 1; i < dac_log[c].size(); i++)
          if (dac_log[c][i] != dac_log[c][i - 1]) begin
            used = (dac_log_edge[c][i] - model.release_edge - 1 - (2 * c + 5)) / 8 - 1;
            break;
          end
        if (used < 0)
          fail($sformatf("probe of channel %0d never reached the taps", c));
        else begin
          real latency = real'(edge_time_ps(model.edge_of(used, 2 * c + 2)) - probe_last_ps[c]) / real'(period_ps);
          real pop = real'(edge_time_ps(probe_pop_edge[c]) - probe_last_ps[c]) / real'(period_ps);
          if (used != probe_slot_frame[c])
            fail($sformatf("sweep %0d: error word of channel %0d updated frame %0d, predicted %0d", it, c, used,
                           probe_slot_frame[c]));
          if (latency > 17.0)
            fail($sformatf("sweep %0d: channel %0d error reached the tap memory %0.2f cycles after its last bit",
                           it, c, latency));
          if (latency > worst)
            worst = latency;
          if (pop < pop_min)
            pop_min = pop;
          if (pop > pop_max)
            pop_max = pop;
        end
      end
      dac_log_on = 0;
    end
    adc_window = WINDOW_RANDOM;
    $display("FIGURE error_to_tap_max_cycles %0.2f", worst);
    $display("FIGURE error_register_latency_min_cycles %0.2f", pop_min);
    $display("FIGURE error_register_latency_max_cycles %0.2f", pop_max);
    if (pop_min < 4.0 || pop_max > 6.0)
      fail("error register latency outside 4 to 6 cycles");

    // ADC reset alone with ALIGN = 0 and adaptation on: no update until the lanes are aligned again
    adapt_off();
    reg_write(REG_MU, 18);
    adc_mode[0] = ADC_DATA;
    adc_mode[1] = ADC_DATA;
    random_steps(400, 4000, 0, 0, 0, 0, 0);
    adapt_on();
    wait_frames(40);
    adc_mode[0] = ADC_ZERO;
    adc_mode[1] = ADC_ZERO;
    wait_frames(3);
    adc_reset_pulse();
    adc_deliver[0] = 0;
    adc_deliver[1] = 0;
    adc_mode[0] = ADC_RANDOM;
    adc_mode[1] = ADC_RANDOM;
    adc_slip[0] = rand_range(1, 7);
    adc_slip[1] = rand_range(1, 7);
    wait_frames(3);
    u = model.updates;
    wait_frames(80);
    reg_read(REG_STATUS, status);
    if ((status & 3) != 0)
      fail($sformatf("LOCK still set after adc_rst_n (STATUS 0x%0h)", status));
    if (model.updates != u)
      fail("model made updates with the lanes unlocked");
    read_all_taps(0);
    adapt_off();
    align_lanes();
    adc_mode[0] = ADC_DATA;
    adc_mode[1] = ADC_DATA;
    adapt_on();
    u = model.updates;
    wait_frames(40);
    if (model.updates - u < 100)
      fail("no updates after the lanes were aligned again");
    adapt_off();

    // LOCK clears on a mismatch at the locked boundary while ALIGN is set, and sets again on the pair
    adc_deliver[0] = 0;
    adc_deliver[1] = 0;
    adc_mode[0] = ADC_TRAIN;
    adc_mode[1] = ADC_TRAIN;
    wait_frames(1);
    set_ctrl(model.run, 0, 1, 1);
    wait_lock(3, "training with both ALIGN bits set");
    adc_mode[0] = ADC_RANDOM;
    wait_frames(4);
    reg_read(REG_STATUS, status);
    if ((status & 3) != 2)
      fail($sformatf("STATUS 0x%0h with other data than the pair on lane 0 and ALIGN set", status));
    adc_mode[0] = ADC_TRAIN;
    wait_lock(3, "the pair again on lane 0");

    // a slip of one nibble on lane 1 moves its boundary; the lane locks at the new one
    adc_slip[1] = 1;
    adc_mode[1] = ADC_RANDOM;
    wait_frames(4);
    reg_read(REG_STATUS, status);
    if ((status & 3) != 1)
      fail($sformatf("STATUS 0x%0h after lane 1 slipped a nibble with ALIGN set", status));
    adc_mode[1] = ADC_TRAIN;
    wait_lock(3, "the pair on lane 1 at its new boundary");
    set_ctrl(model.run, 0, 0, 0);
    wait_frames(2);
    adc_mode[0] = ADC_DATA;
    adc_mode[1] = ADC_DATA;
    wait_frames(2);
    adc_deliver[0] = 1;
    adc_deliver[1] = 1;
    wait_frames(2);
    adapt_on();
    u = model.updates;
    wait_frames(40);
    if (model.updates - u < 100)
      fail("no updates after lane 1 locked at its new boundary");
    reg_read(REG_STATUS, status);
    if ((status & 3) != 3)
      fail($sformatf("STATUS 0x%0h after error data with ALIGN clear", status));
    adapt_off();
  endtask

  task automatic wait_lock(int mask, string what);
    int status = 0;
    int polls = 0;
    do begin
      wait_frames(1);
      reg_read(REG_STATUS, status);
      polls++;
    end while ((status & mask) != mask && polls < 40);
    if ((status & mask) != mask)
      fail($sformatf("%s: STATUS 0x%0h, no lock", what, status));
  endtask


  task automatic cfg_reset_pulse();
    cfg_reset_assert();
    model.cfg_reset(cfg_early_edge, cfg_early_edge + 32);
    if (debug)
      $display("debug: cfg reset early edge %0d (frame cycle %0d)", cfg_early_edge, model.phase_of(cfg_early_edge));
    repeat (24) @(posedge cfg_clk);
    cfg_reset_release();
    wait_edge(cfg_release_edge);
    model.cfg_release();
  endtask

  task automatic core_reset_pulse();
    core_reset_assert();
    repeat (16) @(posedge core_clk);
    core_reset_release();
  endtask

  function automatic int random_memory_address(int kind);
    case (kind)
      0: return WIN_GRID + 4 * rand_range(0, 1023);
      1: return WIN_TAP + 4 * rand_range(0, 511);
      default: return WIN_HIST0 + 4 * rand_range(0, 511);
    endcase
  endfunction

  task automatic reconfigure(int delay, int mu);
    reg_write(REG_DELAY, delay);
    reg_write(REG_MU, mu);
    load_plant_model(plant_a);
    plant_delay = delay;
  endtask

  // core reset alone in traffic, in every cycle of a memory access and of an error word, with ADC reset
  task automatic test_core_reset();
    int data, resp;
    bring_up(4, 14, 16);
    load_taps(1, identity);
    load_plant_model(plant_a);
    align_lanes();
    adc_mode[0] = ADC_DATA;
    adc_mode[1] = ADC_DATA;
    adapt_on();
    random_steps(5000, 4000, 0, 0, 0, 1, 50);
    wait_frames(30);
    memory_checksums("before core resets");
    for (int k = 0; k < 10; k++) begin
      longint x = edge_now() + 16;
      int kind = k % 3;
      int address = random_memory_address(kind);
      if (x % 2 == 0)
        x++;
      fork
        begin
          if (kind == 0)
            axi_at(x, 1, address, rand32(), resp, data);
          else
            axi_at(x, 0, address, 0, resp, data);
        end
        begin
          wait_edge(x - 4 + k);
          core_reset_pulse();
        end
      join
      if (debug)
        $display("debug: core reset %0d: access 0x%04h handshake %0d, reset edge %0d, release %0d", k, address,
                 axi_last_edge, core_reset_edge, core_release_edge);
      mem_read(address, data, resp);
      axi_at(core_release_edge + 1, 0, random_memory_address(k % 3), 0, resp, data);
      wait_frames(24);
    end
    for (int k = 0; k < 8; k++) begin
      int c = k % 4;
      probe_value[c] = rand_range(1, 30000);
      probe_sent[c] = 0;
      probe_armed[c] = 1;
      wait (probe_sent[c]);
      wait_edge(probe_pop_edge[c] - 5 + k - 3);
      core_reset_pulse();
      wait_frames(24);
    end
    for (int k = 0; k < 3; k++) begin
      repeat (rand_range(0, 40)) @(posedge core_clk);
      adapt_off();
      fork
        core_reset_pulse();
        begin
          repeat (rand_range(0, 6)) @(posedge core_clk);
          adc_reset_pulse();
        end
      join
      align_lanes();
      adc_mode[0] = ADC_DATA;
      adc_mode[1] = ADC_DATA;
      adapt_on();
      wait_frames(30);
    end
    adapt_off();
    step_queue = step_queue[0:0];
    wait_steps_done(4);
    memory_checksums("after core resets");
  endtask

  // configuration reset in traffic [case 2], with RUN (R9), in every cycle of a memory access, and all
  // three resets together
  task automatic test_cfg_reset();
    int data, resp;
    int count;
    bring_up(4, 14, 16);
    load_taps(1, identity);
    load_plant_model(plant_a);
    // Coefficients away from their reset values show when the registers clear. Until 16 cfg cycles after
    // the early edge, a step in correction and the history words of the drain use the old ones.
    for (int k = 0; k < 10; k++) begin
      reg_write(REG_POLY_A + 4 * k, k == 1 ? 'h3F00 : rand_range(-64, 64));
      reg_write(REG_POLY_B + 4 * k, k == 2 ? 'h4100 : rand_range(-64, 64));
    end
    reg_write(REG_SUB_G + 0, 'h3E80);
    reg_write(REG_SUB_G + 4, 'h0200);
    reg_write(REG_SUB_G + 8, -'h0180 & 'hFFFF);
    reg_write(REG_SUB_G + 12, 'h4180);
    align_lanes();
    adc_mode[0] = ADC_DATA;
    adc_mode[1] = ADC_DATA;
    adapt_on();
    random_steps(5000, 4000, 0, 0, 0, 1, 50);
    wait_frames(40);

    repeat (rand_range(0, 7)) @(posedge core_clk);
    cfg_reset_pulse();
    begin
      longint first = model.frame_of(cfg_early_edge) - 1;
      longint last = model.frame_of(cfg_early_edge + 32) + 1;
      for (longint n = first; n <= last; n++) begin
        mem_read(WIN_HIST0 + 4 * int'(n % 256), data, resp);
        mem_read(WIN_HIST1 + 4 * int'(n % 256), data, resp);
      end
    end
    count = steps_accepted;
    for (int a = 0; a < 'h140; a += 4)
      if (address_kind(a) == KIND_REG)
        reg_read(a, data);
    wait_frames(10);
    if (steps_accepted != count)
      fail("steps accepted with RUN = 0 after cfg_rst_n");
    read_all_taps(0);
    read_all_taps(1);
    reconfigure(4, 14);
    set_ctrl(1, 1, 0, 0);
    wait_frames(40);
    if (steps_accepted == count)
      fail("no step accepted after RUN was set again");

    for (int k = 0; k < 10; k++) begin
      longint x = edge_now() + 16;
      int kind = k % 3;
      int address = random_memory_address(kind);
      if (x % 2 == 0)
        x++;
      fork
        begin
          if (kind == 0)
            axi_at(x, 1, address, rand32(), resp, data);
          else
            axi_at(x, 0, address, 0, resp, data);
        end
        begin
          wait_edge(x - 4 + k);
          cfg_reset_pulse();
        end
      join
      axi_at(cfg_release_edge + 1, 0, random_memory_address(k % 3), 0, resp, data);
      if (axi_last_edge > cfg_release_edge + 16)
        fail($sformatf("access after cfg_rst_n took its handshake at edge %0d, release at %0d", axi_last_edge,
                       cfg_release_edge));
      mem_read(address, data, resp);
      wait_frames(4);
    end

    for (int k = 0; k < 2; k++) begin
      repeat (rand_range(0, 40)) @(posedge core_clk);
      fork
        core_reset_pulse();
        cfg_reset_pulse();
        adc_reset_pulse();
      join
      reconfigure(4, 14);
      read_all_taps(0);
      read_all_taps(1);
      align_lanes();
      adc_mode[0] = ADC_DATA;
      adc_mode[1] = ADC_DATA;
      set_ctrl(1, 1, 0, 0);
      wait_frames(30);
    end
    adapt_off();
    step_queue = step_queue[0:0];
    wait_steps_done(4);
    memory_checksums("after cfg resets");
  endtask


  // where requests meet: registers, DECERR, grid and tap windows against the datapath, history window,
  // restarts of the set-run count [case 4], step latency from every frame cycle [case 3]
  task automatic test_interface();
    int data, resp, u;
    int h[TAPS];
    int decerr[] = '{'h001C, 'h0020, 'h003C, 'h0068, 'h007C, 'h00A8, 'h00BC, 'h00D0, 'h00FC, 'h0140, 'h01FC,
                     'h0800, 'h0FFC, 'h2800, 'h2FFC, 'h3800, 'h7000, 'hFFFC};
    bring_up(20, 14, 64);
    load_taps(1, identity);

    // register map
    if (!$test$plusargs("skip_registers"))
    for (int a = 0; a < 'h140; a += 4)
      if (address_kind(a) == KIND_REG && a != REG_CTRL && a != REG_STATUS) begin
        int strobe = rand_range(1, 15);
        axi_access(1, a, rand32(), strobe, resp, data);
        reg_read(a, data);
      end
    reg_write(REG_DELAY, 0);
    reg_read(REG_DELAY, data);
    if (data != 1)
      fail($sformatf("DELAY written 0 reads %0d", data));
    reg_write(REG_DELAY, 'h1FF);
    reg_read(REG_DELAY, data);
    set_ctrl(0, 0, 1, 0);
    reg_write(REG_TRAIN, 'h1234_5678);
    reg_read(REG_TRAIN, data);
    set_ctrl(0, 0, 0, 0);
    reg_write(REG_TRAIN, TRAIN_RESET);
    reg_write(REG_OVERRUN, 5);
    reg_write(REG_SKIPPED, 5);
    reg_read(REG_OVERRUN, data);
    reg_read(REG_SKIPPED, data);
    foreach (decerr[i]) begin
      axi_access(1, decerr[i], rand32(), 'hF, resp, data);
      axi_access(0, decerr[i], 0, 0, resp, data);
    end
    for (int a = 0; a < 'h140; a += 4)
      if (address_kind(a) == KIND_REG && a != REG_STATUS)
        reg_read(a, data);

    // clean configuration for the datapath checks
    for (int k = 0; k < 10; k++) begin
      reg_write(REG_POLY_A + 4 * k, k == 1 ? 'h4000 : 0);
      reg_write(REG_POLY_B + 4 * k, k == 2 ? 'h4000 : 0);
    end
    for (int k = 0; k < 4; k++)
      reg_write(REG_SUB_G + 4 * k, (k == 0 || k == 3) ? 'h4000 : 0);
    reconfigure(20, 14);
    align_lanes();
    set_ctrl(1, 0, 0, 0);

    // step latency from every frame cycle [case 3]
    dac_log_clear();
    for (int q = 0; q < 8; q++) begin
      int v = (q % 2 == 0 ? 1 : -1) * (1000 + 300 * q);
      longint a;
      step_push(step_word(v, v, v, v, 0), 0, q);
      wait_steps_done(4);
      a = last_accept_edge;
      if (model.phase_of(a) != 7)
        fail($sformatf("step offered in cycle %0d accepted at frame cycle %0d", q, model.phase_of(a)));
      wait_frames(5);
      for (int c = 0; c < 4; c++) begin
        int want = model.log_x[c][int'(model.frame_of(a + 22 + 2 * c) % 1024)];
        if (dac_word_at(c, a + 22 + 2 * c) == dac_word_at(c, a + 14 + 2 * c) ||
            dac_word_at(c, a + 22 + 2 * c) != want)
          fail($sformatf("step offered in cycle %0d: lane %0d word %0d after edge a + %0d, expected %0d", q, c,
                         dac_word_at(c, a + 22 + 2 * c), 22 + 2 * c, want));
      end
      wait_frames(rand_range(0, 2));
    end
    dac_log_on = 0;

    // grid write against the step's read of the same word. The access edge X + 2 is odd, so the parity of
    // the core release decides whether it can fall on the read edge or on the edge before it.
    if (!$test$plusargs("skip_grid"))
    for (int parity = 0; parity < 2; parity++) begin
      core_reset_parity(parity);
      wait_frames(3);
      for (int n = 0; n < 16; n++) begin
        int x = rand_range(-20000, 20000);
        int y = rand_range(-20000, 20000);
        int i, j, fx, fy;
        longint a = next_phase_edge(edge_now() + 12, 7);
        grid_cell(x, i, fx);
        grid_cell(y, j, fy);
        fork
          begin
            wait_edge(a - 4);
            step_push(step_word(x, y, 0, 0, 0), 0, -1);
          end
          axi_at(a + 1 + (n % 8) - 3, 1, grid_point_address(i + (n & 1), j + ((n >> 1) & 1)),
                 pack2(rand_range(-3000, 3000), rand_range(-3000, 3000)), resp, data, n < 8 ? 'hF : rand_range(0, 15));
        join
        wait_steps_done(4);
        wait_frames(3);
      end
    end
    $display("grid writes of a word that a step reads: %0d at its read edge, %0d one edge before",
             model.grid_write_met, model.grid_write_before);
    if (!$test$plusargs("skip_grid") && (model.grid_write_met == 0 || model.grid_write_before == 0))
      fail("bench: no grid write at the step's read edge or at the edge before it");

    // tap writes against the FIR read of the same word, adaptation off
    step_push(step_word(3000, -3000, 2000, -2000, 1), 0, -1);
    wait_frames(6);
    if (!$test$plusargs("skip_taps"))
    for (int n = 0; n < 16; n++) begin
      int c = rand_range(0, 3);
      int p = rand_range(0, PAIRS - 1);
      longint read_edge = next_phase_edge(edge_now() + 12, (2 * c + (p >> 1) + 6) % 8);
      axi_at(read_edge - 2 + (n % 4) - 1, 1, tap_axi_address(1, c, p),
             pack2(rand_range(-9000, 9000), rand_range(-3000, 3000)), resp, data, n < 8 ? 'hF : rand_range(0, 15));
      wait_frames(2);
    end
    load_taps(1, identity);

    // adaptation on: tap reads take port 0 and skip write-backs, tap writes are refused
    load_plant_model(plant_a);
    adc_mode[0] = ADC_DATA;
    adc_mode[1] = ADC_DATA;
    random_steps(600, 4000, 0, 0, 1, 1, 0);
    adapt_on();
    wait_frames(40);
    reg_write(REG_SKIPPED, 0);
    for (int n = 0; n < 24; n++) begin
      longint target = next_phase_edge(edge_now() + 10, n % 8);
      axi_at(target, 0, tap_axi_address(1, rand_range(0, 3), rand_range(0, PAIRS - 1)), 0, resp, data);
    end
    wait_frames(2);
    reg_read(REG_SKIPPED, data);
    if (data != model.skipped || data == 0)
      fail($sformatf("SKIPPED %0d, expected %0d", data, model.skipped));
    mem_write(tap_axi_address(1, 2, 0), 'h1234_5678, resp);
    if (resp != RESP_SLVERR)
      fail("tap write with adaptation on was not refused");
    for (int n = 0; n < 12; n++) begin
      longint target = next_phase_edge(edge_now() + 10, n % 8);
      axi_at(target, 0, WIN_HIST0 + 4 * rand_range(0, 511), 0, resp, data);
    end
    mem_write(WIN_HIST0 + 4 * 3, 'h5555_AAAA, resp);
    mem_write(WIN_HIST1 + 4 * 200, 'h5555_AAAA, resp);
    for (int strobe = 1; strobe < 15; strobe += 3)
      axi_access(1, WIN_HIST1 + 4 * (strobe + 40), 'h3C3C_C3C3, strobe, resp, data);
    mem_read(WIN_HIST0 + 4 * 3, data, resp);
    for (int strobe = 1; strobe < 15; strobe += 3)
      mem_read(WIN_HIST1 + 4 * (strobe + 40), data, resp);

    // clearing ADAPT drains the LMS within two cycles; a tap write then restarts the set-run count [case 4]
    set_ctrl(1, 0, 0, 0);
    reg_read(REG_STATUS, data);
    if (!data[3])
      fail("LMS_IDLE not set after ADAPT cleared");
    read_all_taps(1);
    for (int k = 0; k < TAPS; k++)
      h[k] = k == 0 ? 9000 : (k == 1 ? -700 : 0);
    load_taps(1, h);
    adapt_on();
    wait_frames(2);
    u = model.updates;
    wait_frames(20);
    if (model.updates != u)
      fail("updates within D + TAPS + 3 frames of a tap write");
    wait_frames(20);
    if (model.updates == u)
      fail("no updates after the wait");

    // a write of a secondary-path coefficient restarts it as well [case 4]
    reg_write_safe(REG_SEC_M + 16 * 2 + 4, 'h0100);
    wait_frames(2);
    u = model.updates;
    wait_frames(20);
    if (model.updates != u)
      fail("updates within D + TAPS + 3 frames of a SEC_M write");
    wait_frames(20);
    adapt_off();
    step_queue = step_queue[0:0];
    wait_steps_done(4);
  endtask

  // core reset whose release edge has the given parity: even puts E_0, E_2, E_4 and E_6 on cfg edges
  task automatic core_reset_parity(int parity);
    core_reset_assert();
    repeat (16) @(posedge core_clk);
    do
      @(posedge core_clk);
    while ((edge_now() + 3) % 2 != parity);
    core_reset_release();
    if (core_release_edge % 2 != parity)
      fail($sformatf("bench: core released at edge %0d, not of parity %0d", core_release_edge, parity));
  endtask

  // a write whose handshake must fall at frame cycle q of the next frame or later
  task automatic write_at_cycle(int q, int address, int data);
    int resp, rdata;
    longint target = next_phase_edge(edge_now() + 12, q);
    axi_at(target, 1, address, data, resp, rdata);
    if (axi_last_edge != target || resp != RESP_OKAY)
      fail($sformatf("bench: write 0x%04h at edge %0d (response %0d), meant for edge %0d", address,
                     axi_last_edge, resp, target));
  endtask

  // register writes in every frame cycle: RUN against step_ready, DELAY, SEC_M and tap writes against the
  // update enable, MU_SHIFT against the LMS products, and the history word of frame -1 after core reset
  task automatic test_register_edge();
    int noise = adc_noise;
    bring_up(4, 16, 0);
    load_taps(0, identity);
    load_plant_model(plant_a);
    align_lanes();
    adc_constant[0] = 1500;
    adc_constant[1] = -1700;
    adc_mode[0] = ADC_CONSTANT;
    adc_mode[1] = ADC_CONSTANT;
    random_steps(4000, 4000, 0, 0, 0, 0, 0);
    for (int parity = 0; parity < 2; parity++) begin
      int u;
      core_reset_parity(parity);
      wait_frames(3);

      // RUN set and cleared at each frame cycle that is a cfg edge
      for (int q = 0; q < 8; q++)
        if ((core_release_edge + q + 1) % 2 == 1) begin
          write_at_cycle(q, REG_CTRL, 1);
          wait_frames(2);
          write_at_cycle(q, REG_CTRL, 0);
          wait_frames(1);
        end

      // restarts of the set-run count at each frame cycle, with D moving between 4 and 5 so that an update
      // left enabled would mix references read with both
      set_ctrl(1, 1, 0, 0);
      wait_frames(20);
      u = model.updates;
      for (int q = 0; q < 8; q++)
        if ((core_release_edge + q + 1) % 2 == 1) begin
          write_at_cycle(q, REG_DELAY, model.delay == 4 ? 5 : 4);
          wait_frames(19);
          write_at_cycle(q, REG_SEC_M + 16 * (q / 2) + 4 * (q % 4), plant_a[q % 4] & 'hFFFF);
          wait_frames(19);
        end
      if (model.updates - u < 64)
        fail($sformatf("only %0d updates around the restarts", model.updates - u));

      // MU_SHIFT from 12 to 4 and back at each frame cycle. Small error words keep the taps clear of
      // saturation, so a product with a 12-bit dither and a shift of 4 would move its tap by up to 255.
      adc_noise = 4;
      adc_mode[0] = ADC_NOISE;
      adc_mode[1] = ADC_NOISE;
      reg_write(REG_MU, 12);
      wait_frames(2);
      u = model.updates;
      for (int q = 0; q < 8; q++)
        if ((core_release_edge + q + 1) % 2 == 1) begin
          write_at_cycle(q, REG_MU, 4);
          write_at_cycle(q, REG_MU, 12);
        end
      if (model.updates - u < 32)
        fail($sformatf("only %0d updates around the MU_SHIFT writes", model.updates - u));
      adapt_off();
      reg_write(REG_MU, 16);
      adc_noise = noise;
      adc_mode[0] = ADC_CONSTANT;
      adc_mode[1] = ADC_CONSTANT;

      // tap writes at each frame cycle restart the count too, but are made only with ADAPT clear
      for (int q = 0; q < 8; q++)
        if ((core_release_edge + q + 1) % 2 == 1) begin
          u = model.updates;
          write_at_cycle(q, tap_axi_address(0, q % 4, 0), pack2(8192, 0));
          adapt_on();
          wait_frames(20);
          if (model.updates - u < 4)
            fail($sformatf("only %0d updates after the tap write at frame cycle %0d", model.updates - u, q));
          adapt_off();
        end
    end

    $display("register_edge: %0d enables cancelled by a restart at E_6 or E_7", model.cancelled);
    if (model.cancelled < 4)
      fail($sformatf("bench: %0d enables cancelled, expected a DELAY and a SEC_M write in each parity",
                     model.cancelled));

    // H1 word 255 after core reset keeps the word of frame 255
    wait_frames(300 - int'(model.frame));
    if (!model.memory[BANK_H0 + 1][255].known || model.memory[BANK_H0 + 1][255].two ||
        model.memory[BANK_H0 + 1][255].value == 0)
      fail("bench: H1 word 255 is not a known non-zero word before the core reset");
    core_reset_pulse();
    wait_frames(3);
    begin
      int data, resp;
      mem_read(WIN_HIST1 + 4 * 255, data, resp);
      mem_read(WIN_HIST1, data, resp);
      mem_read(WIN_HIST0 + 4 * 255, data, resp);
    end
    set_ctrl(1, 0, 0, 0);
    step_queue = step_queue[0:0];
    wait_steps_done(4);
  endtask

  // frames of channel c from first to last that made no update
  function automatic int frames_without_update(int c, longint first, longint last);
    int count = 0;
    for (longint n = first; n <= last; n++)
      if (model.frame_known(n) && !model.log_update[c][int'(n % 1024)])
        count++;
    return count;
  endfunction

  // ADC clocks at the ends of their tolerance, one lane 1% fast and the other 1% slow and then the other
  // way round, with both lanes' FIFOs filled while the core clock stops
  task automatic test_adc_clock();
    int data;
    adc_half_ps[0] = 12375;
    adc_half_ps[1] = 12625;
    bring_up(4, 15, 0);
    load_taps(0, identity);
    load_plant_model(plant_a);
    align_lanes();
    adc_mode[0] = ADC_DATA;
    adc_mode[1] = ADC_DATA;
    random_steps(3000, 4000, 0, 0, 0, 0, 0);
    adapt_on();
    wait_frames(20);
    for (int round = 0; round < 2; round++) begin
      int fast = round;
      int slow = 1 - round;
      longint first;
      reg_write(REG_OVERRUN, 0);
      first = model.frame + 2;
      wait_frames(400);
      reg_read(REG_OVERRUN, data);
      if (data != model.overrun_seen(axi_last_edge))
        fail($sformatf("OVERRUN %0d, expected %0d", data, model.overrun_seen(axi_last_edge)));
      if (data < 6 || data > 10)
        fail($sformatf("OVERRUN %0d after 400 frames with one lane 1%% fast, expected 8", data));
      for (int k = 0; k < 2; k++) begin
        int missing_fast = frames_without_update(2 * fast + k, first, model.frame - 2);
        int missing_slow = frames_without_update(2 * slow + k, first, model.frame - 2);
        $display("round %0d: channel %0d (fast lane) %0d frames without an update, channel %0d (slow lane) %0d",
                 round, 2 * fast + k, missing_fast, 2 * slow + k, missing_slow);
        if (missing_fast != 0)
          fail($sformatf("channel %0d on the fast lane went %0d frames without a word", 2 * fast + k,
                         missing_fast));
        if (missing_slow < 3 || missing_slow > 5)
          fail($sformatf("channel %0d on the slow lane went %0d frames without a word, expected 4",
                         2 * slow + k, missing_slow));
      end

      if (round == 0) begin
        // the core clock stops for 800 ns: each FIFO keeps four words, drops the rest, and the four are
        // popped as new words once the clock runs again
        longint dropped = words_dropped;
        adc_mode[0] = ADC_NOISE;
        adc_mode[1] = ADC_NOISE;
        wait_frames(2);
        pause_edges = 64;
        pause_edge = edge_now() + 20;
        wait_frames(12);
        adc_mode[0] = ADC_DATA;
        adc_mode[1] = ADC_DATA;
        $display("clocks stopped after edge %0d for %0d periods: %0d words dropped", pause_edge, pause_edges,
                 words_dropped - dropped);
        if (words_dropped - dropped < 20)
          fail("bench: the error FIFOs did not fill while the core clock stopped");
        reg_read(REG_OVERRUN, data);
        if (data != model.overrun_seen(axi_last_edge))
          fail($sformatf("OVERRUN %0d after the clock stop, expected %0d", data, model.overrun_seen(axi_last_edge)));

        // the lanes change ends while their words reach neither the model nor the taps
        adapt_off();
        adc_deliver[0] = 0;
        adc_deliver[1] = 0;
        adc_half_ps[0] = 12625;
        adc_half_ps[1] = 12375;
        wait_frames(4);
        adc_deliver[0] = 1;
        adc_deliver[1] = 1;
        wait_frames(3);
        adapt_on();
        wait_frames(4);
      end
    end
    adapt_off();
    step_queue = step_queue[0:0];
    wait_steps_done(4);
  endtask

  // ADC lanes held at the phase where a word pops within one core cycle of its sample edge (review D6).
  // Channel 0 on lane 0 and channel 3 on lane 1 are moved so that their words are written at the core edge
  // two before their sample edge S_c, and the lane edges wander up to 0.1 ns either side of it, which keeps
  // every period within 1% of 25 ns. Each word then pops at S_c or one edge after it.
  task automatic test_adc_boundary();
    int frames = 400;
    int boundary[2] = '{0, 3};
    int data;
    longint first;
    longint last;
    bit expect_rates = $test$plusargs("expect_overrun_from_rates");
    void'($value$plusargs("frames=%d", frames));
    bring_up(4, 16, 0);
    load_taps(0, identity);
    load_plant_model(plant_a);
    align_lanes();
    adc_mode[0] = ADC_DATA;
    adc_mode[1] = ADC_DATA;
    random_steps(frames + 100, 4000, 0, 0, 0, 0, 0);
    set_ctrl(1, 0, 0, 0);
    wait_frames(4);

    // move the lanes with their words kept from the model
    adc_deliver[0] = 0;
    adc_deliver[1] = 0;
    for (int m = 0; m < 2; m++) begin
      int c = boundary[m];
      longint target = next_phase_edge(first_edge_after(adc_write_ps[c]), (2 * c + 4) % 8);
      adc_shift_ps[m] = (edge_time_ps(target) - adc_write_ps[c]) % (8 * period_ps);
      adc_jitter_ps[m] = 100;
    end
    wait_frames(4);
    adc_deliver[0] = 1;
    adc_deliver[1] = 1;
    wait_frames(2);
    reg_write(REG_OVERRUN, 0);
    adapt_on();
    wait_frames(2);

    model.log_samples = 1;
    first = model.frame + 1;
    wait_frames(frames);
    last = model.frame - 1;
    model.log_samples = 0;
    reg_read(REG_OVERRUN, data);

    // OVERRUN counts every word replaced. The clock rates are equal here, so a count of their difference
    // would stay at 0.
    begin
      int wanted = expect_rates ? 0 : model.overrun_seen(axi_last_edge);
      $display("adc_boundary: OVERRUN %0d over %0d frames", data, last - first + 1);
      if (data != wanted)
        fail($sformatf("OVERRUN %0d at the boundary phase, expected %0d", data, wanted));
    end

    // At the boundary a frame without an update and an overrun come in turn, in up to about one frame in four.
    // Every other channel takes one word in every frame.
    for (int c = 0; c < 4; c++) begin
      int missed = frames_without_update(c, first, last);
      int overruns = 0;
      int previous = -1;
      foreach (model.sample_events[c][i]) begin
        sample_event_t entry = model.sample_events[c][i];
        if (entry.frame < first || entry.frame > last)
          continue;
        if (entry.overrun)
          overruns++;
        if (int'(entry.overrun) == previous)
          fail($sformatf("channel %0d: two %s in a row at frame %0d", c, entry.overrun ? "overruns" :
                         "frames without a word", entry.frame));
        previous = int'(entry.overrun);
      end
      $display("adc_boundary: channel %0d, %0d frames without an update, %0d overruns", c, missed, overruns);
      if (c == boundary[0] || c == boundary[1]) begin
        if (overruns == 0 || missed == 0)
          fail($sformatf("bench: channel %0d never crossed its sample edge", c));
        if (overruns > (last - first + 1) * 5 / 16)
          fail($sformatf("channel %0d: %0d overruns in %0d frames, more than about one in four", c, overruns,
                         last - first + 1));
        if (missed - overruns > 1 || overruns - missed > 1)
          fail($sformatf("channel %0d: %0d frames without an update against %0d overruns", c, missed, overruns));
      end else if (missed != 0 || overruns != 0)
        fail($sformatf("channel %0d away from the boundary: %0d frames without an update, %0d overruns", c,
                       missed, overruns));
    end
    adapt_off();
    step_queue = step_queue[0:0];
    wait_steps_done(4);
  endtask

  task automatic dac_starts_reset();
    steps_accepted = 0;
    first_accept_edge = -1;
    dac_first_start = -1;
    dac_start_count = 0;
  endtask


  initial begin
    int unsigned s;
    real early_ns;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    debug = $test$plusargs("debug");
    void'($value$plusargs("max_failures=%d", max_failures));
    if ($value$plusargs("seed=%d", s))
      seed = s;
    $display("seed %0d", seed);
    if ($value$plusargs("period_ns=%f", core_period))
      period_ps = longint'(core_period * 1000.0);
    // changes of the ADC data from this many ns before each edge, outside the window beyond 1.2
    if ($value$plusargs("adc_early_ns=%f", early_ns))
      adc_early_ps = longint'(early_ns * 1000.0);
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101) ^ 32'h1234_5678;
    if (random_state == 0)
      random_state = 1;
    // the lanes' phases against core_clk move with the seed, and seed 1 keeps those of earlier runs
    adc_edge_ps[0] += longint'((seed - 1) * 7919 % 25000);
    adc_edge_ps[1] += longint'((seed - 1) * 15733 % 25000);
    model = new();
    void'($value$plusargs("debug_channel=%d", model.debug_channel));
    for (int m = 0; m < 4; m++) begin
      probe_armed[m] = 0;
      probe_sent[m] = 0;
    end
    plant_all(plant_a);
    for (int k = 0; k < 4; k++)
      shot_history[k] = '0;
    case (test_name)
      "workload": test_workload();
      "idle_delay": test_idle_delay();
      "two_sets": test_two_sets();
      "converge": test_converge();
      "adc_phase": test_adc_phase();
      "core_reset": test_core_reset();
      "cfg_reset": test_cfg_reset();
      "interface": test_interface();
      "register_edge": test_register_edge();
      "adc_clock": test_adc_clock();
      "adc_boundary": test_adc_boundary();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  initial
    adc_lane(0);

  initial
    adc_lane(1);

  initial begin
    void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
    #(real'(watchdog_ns));
    fail("watchdog");
    finish_run();
  end

  task automatic finish_run();
    model.dac_flush(edge_now() - 16);
    if (model.unchecked > 0)
      $display("note: %0d DAC words were not checkable", model.unchecked);
    $display("run %s seed %0d: %0d edges, %0d DAC words, %0d steps, %0d updates, %0d AXI, %0d error words",
             test_name, seed, edge_now(), dac_words, steps_accepted, model.updates, axi_responses, words_pushed);
    if (failures == 0 && model.failures == 0 && axi_handshakes == axi_responses + axi_dropped)
      $display("BENCH PASS");
    else begin
      if (axi_handshakes != axi_responses + axi_dropped)
        $display("AXI handshakes %0d, responses %0d, dropped %0d", axi_handshakes, axi_responses, axi_dropped);
      $display("BENCH FAIL (%0d bench failures, %0d model mismatches)", failures, model.failures);
    end
    $finish;
  endtask

endmodule
