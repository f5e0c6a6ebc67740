`timescale 1ns / 1ps

module syrma_dpd_gates_tb;

  import syrma_gate_count_pkg::*;

  localparam logic [1:0] OKAY = 2'b00;

  localparam int CTRL = 'h0000;
  localparam int GRID = 'h1000;
  localparam int TAP = 'h2000;
  localparam int HIST0 = 'h3000;
  localparam int HIST1 = 'h3400;

  localparam logic [31:0] RUN = 32'h1;
  localparam logic [31:0] ADAPT = 32'h2;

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
  logic [3:0] s_axi_wstrb = 4'hF;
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

  string test_name = "steps";
  real core_period = 12.5;
  int unsigned seed = 1;
  int unsigned random_state;
  int failures = 0;

  function automatic int unsigned rand32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic void fail(string text);
    failures++;
    $display("FAIL at %0t: %s", $realtime, text);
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

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
    #1;
  endtask

  // edges in core reset, and frame cycles from the release
  // An edge ends a cycle in reset when it follows the port's level at the edge three before, since the
  // synchronizer asserts and releases the domain reset at the third edge that samples the port.
  logic [2:0] core_port_history = 3'b111;
  longint reset_edges = 0;
  longint core_edges = 0;
  longint since_release = 0;
  longint frame_edges[8] = '{default: 0};
  longint first_frame_edges[8] = '{default: 0};

  always @(posedge core_clk) begin
    if (core_port_history[2] == 1'b0)
      since_release = 0;
    else
      since_release++;
    if (counting) begin
      core_edges++;
      if (since_release == 0)
        reset_edges++;
      else if (since_release <= 8)
        first_frame_edges[(since_release - 1) % 8]++;
      else
        frame_edges[(since_release - 1) % 8]++;
    end
    core_port_history = {core_port_history[1:0], core_rst_n};
  end

  // cfg_clk edges in configuration reset, counted the same way, and the edge after each release (C4), at
  // which the register file may still be held in reset
  logic [2:0] cfg_port_history = 3'b111;
  longint cfg_edges = 0;
  longint cfg_reset_edges = 0;
  longint cfg_since_release = 0;

  always @(posedge cfg_clk) begin
    if (cfg_port_history[2] == 1'b0)
      cfg_since_release = 0;
    else
      cfg_since_release++;
    if (counting) begin
      cfg_edges++;
      if (cfg_since_release <= 1)
        cfg_reset_edges++;
    end
    cfg_port_history = {cfg_port_history[1:0], cfg_rst_n};
  end

  longint adc_edges[2] = '{0, 0};

  always @(posedge adc0_clk)
    if (counting)
      adc_edges[0]++;

  always @(posedge adc1_clk)
    if (counting)
      adc_edges[1]++;

  // step link
  bit offering = 0;
  longint accepted = 0;
  longint last_accept_edge = 0;
  longint data_for = -1;

  always @(posedge core_clk) begin
    if (step_valid && step_ready === 1'b1) begin
      if (counting)
        accepted++;
      last_accept_edge = core_edge;
    end
  end

  always @(negedge core_clk) begin
    if (data_for != accepted) begin
      data_for = accepted;
      step_data <= {3'b000, 5'(rand32()), 16'(rand32()), 16'(rand32()), 16'(rand32()), 16'(rand32())};
    end
    step_valid <= offering;
  end

  // Stopping waits two frames after the last acceptance, which covers the step's correction.
  task automatic stop_steps();
    offering = 0;
    wait_cycles(2);
    while (core_edge < last_accept_edge + 24)
      wait_cycles(1);
  endtask

  // accesses answered OKAY while counting, by memory bank and by register offset
  longint window_accesses[8] = '{default: 0};
  longint window_reads = 0;
  longint register_writes[int];

  // bank of a memory-window address (G0 to G3, T0, T1, H0, H1 as 0 to 7), or -1 for a register
  function automatic int window_bank(int address);
    if (address >= GRID && address < TAP)
      return 2 * ((address >> 7) & 1) + ((address >> 2) & 1);
    if (address >= TAP && address < TAP + 'h800)
      return 4 + ((address >> 2) & 1);
    if (address >= HIST0 && address < HIST1)
      return 6;
    if (address >= HIST1 && address < HIST1 + 'h400)
      return 7;
    return -1;
  endfunction

  function automatic void note_access(int address, bit write, logic [1:0] resp);
    int bank;
    if (!counting || resp !== OKAY)
      return;
    bank = window_bank(address);
    if (bank >= 0) begin
      window_accesses[bank]++;
      if (!write)
        window_reads++;
    end else if (write) begin
      if (!register_writes.exists(address & 'h1FC))
        register_writes[address & 'h1FC] = 0;
      register_writes[address & 'h1FC]++;
    end
  endfunction

  function automatic longint writes_to(int offset);
    return register_writes.exists(offset) ? register_writes[offset] : 0;
  endfunction

  // AXI4-Lite, one transaction at a time
  task automatic axi_write(int address, logic [31:0] data, output logic [1:0] resp);
    int cycles;
    @(posedge cfg_clk);
    #1;
    s_axi_awaddr = 16'(address);
    s_axi_wdata = data;
    s_axi_awvalid = 1;
    s_axi_wvalid = 1;
    cycles = 0;
    do begin
      @(posedge cfg_clk);
      cycles++;
    end while (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1) && cycles < 40);
    #1;
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    resp = 2'bxx;
    if (cycles >= 40) begin
      fail($sformatf("write 0x%04h: no handshake", address));
      return;
    end
    cycles = 0;
    while (s_axi_bvalid !== 1'b1 && cycles < 40) begin
      @(posedge cfg_clk);
      cycles++;
    end
    if (s_axi_bvalid !== 1'b1) begin
      fail($sformatf("write 0x%04h: no response", address));
      return;
    end
    resp = s_axi_bresp;
    note_access(address, 1'b1, resp);
    #1;
  endtask

  task automatic axi_read(int address, output logic [31:0] data, output logic [1:0] resp);
    int cycles;
    @(posedge cfg_clk);
    #1;
    s_axi_araddr = 16'(address);
    s_axi_arvalid = 1;
    cycles = 0;
    do begin
      @(posedge cfg_clk);
      cycles++;
    end while (s_axi_arready !== 1'b1 && cycles < 40);
    #1;
    s_axi_arvalid = 0;
    resp = 2'bxx;
    data = 'x;
    if (cycles >= 40) begin
      fail($sformatf("read 0x%04h: no handshake", address));
      return;
    end
    cycles = 0;
    while (s_axi_rvalid !== 1'b1 && cycles < 40) begin
      @(posedge cfg_clk);
      cycles++;
    end
    if (s_axi_rvalid !== 1'b1) begin
      fail($sformatf("read 0x%04h: no response", address));
      return;
    end
    resp = s_axi_rresp;
    data = s_axi_rdata;
    note_access(address, 1'b0, resp);
    #1;
  endtask

  task automatic write_okay(int address, logic [31:0] data);
    logic [1:0] resp;
    axi_write(address, data, resp);
    if (resp !== OKAY)
      fail($sformatf("write 0x%04h answered %b", address, resp));
  endtask

  task automatic read_okay(int address, output logic [31:0] data);
    logic [1:0] resp;
    axi_read(address, data, resp);
    if (resp !== OKAY)
      fail($sformatf("read 0x%04h answered %b", address, resp));
  endtask

  // port 0 of every bank through its memory window
  task automatic touch_banks(bit write_taps);
    logic [31:0] data;
    logic [31:0] written;
    int address;
    for (int bank = 0; bank < 4; bank++) begin
      address = GRID + 4 * (32 * (bank / 2) + bank % 2) + 4 * 64 * int'(rand32() % 16);
      written = rand32();
      write_okay(address, written);
      read_okay(address, data);
      if (data !== written)
        fail($sformatf("grid word 0x%04h reads 0x%08h, written 0x%08h", address, data, written));
    end
    for (int pair = 0; pair < 2; pair++) begin
      address = TAP + 4 * (16 * int'(rand32() % 32) + 4 * int'(rand32() % 4) + pair);
      if (write_taps)
        write_okay(address, rand32());
      read_okay(address, data);
    end
    read_okay(HIST0 + 4 * int'(rand32() % 256), data);
    read_okay(HIST1 + 4 * int'(rand32() % 256), data);
  endtask

  // core reset pulse
  task automatic core_reset_pulse(int cycles);
    @(negedge core_clk);
    core_rst_n = 0;
    repeat (cycles) @(negedge core_clk);
    core_rst_n = 1;
    wait_cycles(12);
  endtask

  // gate edges out of reset, per step or per frame
  // A gate of registers that core reset clears may pass any edge in reset.
  typedef struct {
    string name;
    int step_edges;
    int frame_cycle;
    bit in_frame_0;
    bit in_reset;
  } gate_rule_t;

  gate_rule_t gate_rules[] = '{
    '{"u_step_in.u_step_gate", 1, -1, 0, 0},
    '{"u_poly.u_operand_gate", 7, -1, 0, 0},
    '{"u_poly.u_quadratic_gate", 1, -1, 0, 0},
    '{"u_poly.u_cubic_gate", 1, -1, 0, 0},
    '{"u_poly.u_sum_gate", 5, -1, 0, 0},
    '{"u_poly.u_result_gate", 1, -1, 0, 0},
    '{"u_grid.u_index_gate", 1, -1, 0, 0},
    '{"u_grid.u_address_gate", 1, -1, 0, 0},
    '{"u_grid.u_data_gate", 1, -1, 0, 0},
    '{"u_grid.u_difference_gate", 1, -1, 0, 0},
    '{"u_grid.u_row_x_gate", 1, -1, 0, 0},
    '{"u_grid.u_row_y_gate", 1, -1, 0, 0},
    '{"u_grid.u_residual_gate", 1, -1, 0, 0},
    '{"u_grid.u_result_gate", 1, -1, 0, 0},
    '{"u_subfield.u_sum_x_gate", 1, -1, 0, 0},
    '{"u_subfield.u_sum_y_gate", 1, -1, 0, 0},
    '{"u_subfield.u_result_gate", 1, -1, 0, 0},
    '{"u_fir.u_corrected_gate", 1, -1, 0, 1},
    '{"u_fir.u_delay_gate", 0, 7, 1, 1},
    '{"u_adapt.u_low_shift_gate", 0, 4, 1, 1},
    '{"u_adapt.u_high_shift_gate", 0, 0, 0, 1}
  };

  // every gate's edge range with the clock that it gates
  localparam int CORE_CLOCK = 0;
  localparam int CFG_CLOCK = 1;
  localparam int ADC0_CLOCK = 2;
  localparam int ADC1_CLOCK = 3;

  typedef struct {
    string name;
    int clock;
    longint fewest;
    longint most;
    string basis;
    string note;
  } gate_count_t;

  gate_count_t gate_counts[$];

  function automatic void expect_edges(string name, int clock, longint fewest, longint most, string basis,
                                       string note = "");
    gate_counts.push_back('{name, clock, fewest, most, basis, note});
  endfunction

  function automatic longint schedule_edges(int frame_cycle, bit in_frame_0);
    return frame_edges[frame_cycle] + (in_frame_0 ? first_frame_edges[frame_cycle] : 0);
  endfunction

  function automatic longint clock_edges(int clock);
    case (clock)
      CFG_CLOCK: return cfg_edges;
      ADC0_CLOCK: return adc_edges[0];
      ADC1_CLOCK: return adc_edges[1];
      default: return core_edges;
    endcase
  endfunction

  function automatic void build_gate_counts();
    longint edges;
    string steps;
    int offset;
    gate_counts.delete();

    // step units and cleared registers
    steps = $sformatf(" for %0d steps", accepted);
    foreach (gate_rules[entry]) begin
      edges = longint'(gate_rules[entry].step_edges) * accepted;
      if (gate_rules[entry].frame_cycle >= 0)
        edges += schedule_edges(gate_rules[entry].frame_cycle, gate_rules[entry].in_frame_0);
      expect_edges(gate_rules[entry].name, CORE_CLOCK, edges, edges + (gate_rules[entry].in_reset ? reset_edges : 0),
                   "the frame schedule gives", steps);
    end

    // tap registers, at the edge after every port-1 read, which begins at E_1 of frame 0 at TAPS = 8
    edges = core_edges - reset_edges - first_frame_edges[0] - first_frame_edges[1];
    for (int bank = 0; bank < 2; bank++)
      expect_edges($sformatf("u_fir.g_read[%0d].u_capture_gate", bank), CORE_CLOCK, edges, edges,
                   "the frame schedule gives");

    // LMS operand, at every sample edge
    edges = schedule_edges(0, 1) + schedule_edges(2, 1) + schedule_edges(4, 1) + schedule_edges(6, 1);
    expect_edges("u_adapt.u_operand_gate", CORE_CLOCK, edges, edges + reset_edges, "the frame schedule gives");

    // No lane is aligned, so no error word reaches the core and no LMS write-back is made.
    for (int channel = 0; channel < 4; channel++)
      expect_edges($sformatf("u_adapt.g_error[%0d].u_error_gate", channel), CORE_CLOCK, 0, reset_edges,
                   "the error path gives");
    for (int lane = 0; lane < 2; lane++) begin
      expect_edges($sformatf("u_adc%0d.u_align_gate", lane), ADC0_CLOCK + lane, 0, 0, "the error path gives");
      for (int entry = 0; entry < 4; entry++)
        expect_edges($sformatf("u_fifo%0d.g_entry[%0d].u_gate", lane, entry), ADC0_CLOCK + lane, 0, 0,
                     "the error path gives");
    end

    // port-0 address and data registers, at the edge before every access of their bank
    for (int bank = 0; bank < 8; bank++) begin
      edges = window_accesses[bank];
      if (bank == 6)
        edges += schedule_edges(4, 1);
      if (bank == 7)
        edges += schedule_edges(0, 0);
      expect_edges($sformatf("u_mem.g_bank[%0d].u_load_gate", bank), CORE_CLOCK, edges, edges,
                   bank >= 6 ? "the frame schedule and the window accesses give" : "the window accesses give");
    end
    expect_edges("u_mem.u_capture_gate", CORE_CLOCK, window_reads, window_reads, "the window reads give");

    // register file, at each write, and at any edge while the configuration reset holds it
    expect_edges("u_regs.u_request_gate", CFG_CLOCK, window_accesses.sum(), window_accesses.sum(),
                 "the window accesses give");
    expect_edges("u_regs.u_control_gate", CFG_CLOCK, writes_to(CTRL), writes_to(CTRL) + cfg_reset_edges,
                 "the register writes give");
    expect_edges("u_regs.u_delay_gate", CFG_CLOCK, writes_to('h08), writes_to('h08) + cfg_reset_edges,
                 "the register writes give");
    expect_edges("u_regs.u_mu_shift_gate", CFG_CLOCK, writes_to('h0C), writes_to('h0C) + cfg_reset_edges,
                 "the register writes give");
    expect_edges("u_regs.u_train_gate", CFG_CLOCK, writes_to('h10), writes_to('h10) + cfg_reset_edges,
                 "the register writes give");
    for (int index = 0; index < 40; index++) begin
      if (index < 10)
        offset = 'h40 + 4 * index;
      else if (index < 20)
        offset = 'h80 + 4 * (index - 10);
      else if (index < 24)
        offset = 'hC0 + 4 * (index - 20);
      else
        offset = 'h100 + 4 * (index - 24);
      expect_edges($sformatf("u_regs.g_coef[%0d].u_gate", index), CFG_CLOCK, writes_to(offset),
                   writes_to(offset) + cfg_reset_edges, "the register writes give");
    end
  endfunction

  string banks[] = '{"u_grid_bank0", "u_grid_bank1", "u_grid_bank2", "u_grid_bank3",
                     "u_tap_bank0", "u_tap_bank1", "u_hist_bank0", "u_hist_bank1"};

  task automatic check_gates();
    int matched;
    int port_gates;
    int unnamed;
    string first_unnamed;
    bit named[];
    // A netlist simulation that writes every cell as logic leaves no gate cell to watch, but the RTL holds
    // its wrapper, so a wrapper without its cell means that the cell was renamed.
    if (gate_path.size() == 0 && wrappers > 0) begin
      fail($sformatf("%0d clock gate wrappers and no sky130_fd_sc_hd__sdlclkp_4 cell", wrappers));
      return;
    end
    if (gate_path.size() == 0) begin
      $display("NOTE no clock gate cell stands as an instance, so the gate counts are not checked");
      return;
    end
    build_gate_counts();
    named = new[gate_path.size()];
    matched = 0;
    foreach (gate_counts[entry]) begin
      longint fewest;
      longint most;
      longint low_seen;
      longint high_seen;
      int found;
      fewest = gate_counts[entry].fewest;
      most = gate_counts[entry].most;
      found = 0;
      foreach (gate_path[index]) begin
        if (!names(gate_path[index], gate_counts[entry].name))
          continue;
        if (found == 0 || gate_edges[index] < low_seen)
          low_seen = gate_edges[index];
        if (found == 0 || gate_edges[index] > high_seen)
          high_seen = gate_edges[index];
        found++;
        if (!named[index])
          matched++;
        named[index] = 1'b1;
        if (gate_edges[index] < fewest || gate_edges[index] > most)
          fail($sformatf("%s: %s passed %0d edges, %s %0d%s%s", gate_counts[entry].name, gate_path[index],
                         gate_edges[index], gate_counts[entry].basis, fewest,
                         most > fewest ? $sformatf(" to %0d", most) : "", gate_counts[entry].note));
        else if (gate_clock_edges[index] != clock_edges(gate_counts[entry].clock))
          fail($sformatf("%s: %s saw %0d clock edges, its clock made %0d", gate_counts[entry].name,
                         gate_path[index], gate_clock_edges[index], clock_edges(gate_counts[entry].clock)));
      end
      if (found == 0)
        fail($sformatf("%s: no clock gate cell found", gate_counts[entry].name));
      else
        $display("gate %-32s %2d cells, %0d to %0d edges, expected %0d to %0d", gate_counts[entry].name,
                 found, low_seen, high_seen, fewest, most);
    end

    // The SRAM port gates are checked at the macro pins, and every other cell must be counted.
    port_gates = 0;
    unnamed = 0;
    foreach (gate_path[index]) begin
      if (named[index])
        continue;
      if (names(gate_path[index], "u_port0_gate") || names(gate_path[index], "u_port1_gate")) begin
        port_gates++;
        continue;
      end
      if (unnamed == 0)
        first_unnamed = gate_path[index];
      unnamed++;
    end
    if (unnamed > 0)
      fail($sformatf("%0d clock gate cells have no count, the first %s", unnamed, first_unnamed));
    $display("gates counted %0d of %0d cells, %0d SRAM port gates checked at the macro pins", matched,
             gate_path.size(), port_gates);
  endtask

  task automatic check_sram_ports();
    foreach (banks[bank]) begin
      for (int port = 0; port < 2; port++) begin
        int found;
        found = 0;
        foreach (port_path[index]) begin
          if (!names(port_path[index], banks[bank]) || !names(port_path[index], $sformatf("port %0d", port)))
            continue;
          found++;
          if (port_selected[index] == 0)
            fail($sformatf("%s port %0d: never selected, so the access rule saw nothing", banks[bank], port));
          if (port_idle[index] > reset_edges)
            fail($sformatf("%s port %0d: %0d idle edges, the access rule allows %0d (edges in core reset)",
                           banks[bank], port, port_idle[index], reset_edges));
          $display("sram %-12s port %0d: %0d edges, %0d selected, %0d idle, %0d allowed", banks[bank], port,
                   port_edges[index], port_selected[index], port_idle[index], reset_edges);
        end
        if (found != 1)
          fail($sformatf("%s port %0d: %0d macro ports found, expected 1", banks[bank], port, found));
      end
    end
  endtask

  // test sequence
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ seed;
    if (test_name != "steps" && test_name != "adapt") begin
      fail($sformatf("unknown test %s", test_name));
      $display("BENCH FAIL");
      $finish;
    end

    wait_cycles(10);
    restart();
    wait_cycles(50);
    @(negedge core_clk);
    adc_rst_n = 1;
    cfg_rst_n = 1;
    core_rst_n = 1;
    wait_cycles(16);

    if (test_name == "adapt") begin
      touch_banks(1);
      write_okay(CTRL, RUN | ADAPT);
    end else begin
      write_okay(CTRL, RUN);
    end
    offering = 1;
    wait_cycles(8 * int'(4 + rand32() % 4));
    touch_banks(test_name != "adapt");
    wait_cycles(8 * int'(8 + rand32() % 8));
    stop_steps();

    core_reset_pulse(test_name == "adapt" ? 40 : 16);
    offering = 1;
    wait_cycles(8 * int'(2 + rand32() % 4));
    touch_banks(test_name != "adapt");
    wait_cycles(8 * int'(8 + rand32() % 8));
    stop_steps();
    wait_cycles(16);
    stop();

    if (accepted == 0)
      fail("no step accepted");
    $display("%0d core edges counted, %0d in core reset, %0d steps accepted", core_edges, reset_edges, accepted);
    $display("%0d cfg edges counted, %0d in cfg reset or at its release, %0d window accesses, %0d of them reads",
             cfg_edges, cfg_reset_edges, window_accesses.sum(), window_reads);
    check_gates();
    check_sram_ports();
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks missed", failures);
    $finish;
  end

  initial begin
    longint limit_ns = 200000;
    void'($value$plusargs("watchdog_ns=%d", limit_ns));
    #(limit_ns * 1.0);
    $display("BENCH FAIL watchdog at %0t", $realtime);
    $finish;
  end

endmodule
