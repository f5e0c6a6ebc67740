`timescale 1ns / 1ps

module reset_x_tb;

  localparam realtime CORE_PERIOD = 12.5;
  localparam realtime CFG_PERIOD = 25.0;
  localparam realtime ADC_PERIOD = 25.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int CFG_RESET_CYCLES = 24;
  localparam int ADC_RESET_CYCLES = 8;
  localparam int SETTLE_CYCLES = 16;
  localparam int CHECKED_CYCLES = 400;
  localparam int SHOT_CYCLE = 100;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic adc0_clk = 1'b0;
  logic adc1_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic adc_rst_n = 1'b0;
  logic [143:0] shot_in = 'x;

  wire step_ready;
  wire s_axi_awready;
  wire s_axi_wready;
  wire s_axi_bvalid;
  wire [1:0] s_axi_bresp;
  wire s_axi_arready;
  wire s_axi_rvalid;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire [143:0] shot_out;
  wire [3:0] dac_clk;
  wire [1:0] dac_data [4];
  wire [3:0] dac_frame;
  wire [7:0] scan_out;

  // clocks
  // cfg_clk rises with every other core_clk rising edge, the ADC clocks run at phases of their own.
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(CFG_PERIOD / 2) cfg_clk = ~cfg_clk;

  initial begin
    #3.1;
    forever #(ADC_PERIOD / 2) adc0_clk = ~adc0_clk;
  end

  initial begin
    #8.7;
    forever #(ADC_PERIOD / 2) adc1_clk = ~adc1_clk;
  end

  syrma_dpd dut (
    .core_clk      (core_clk),
    .cfg_clk       (cfg_clk),
    .core_rst_n    (core_rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .adc_rst_n     (adc_rst_n),
    .step_valid    (1'b0),
    .step_ready    (step_ready),
    .step_data     (72'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (16'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (16'd0),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .shot_in       (shot_in),
    .shot_out      (shot_out),
    .dac0_clk      (dac_clk[0]),
    .dac0_data     (dac_data[0]),
    .dac0_frame    (dac_frame[0]),
    .dac1_clk      (dac_clk[1]),
    .dac1_data     (dac_data[1]),
    .dac1_frame    (dac_frame[1]),
    .dac2_clk      (dac_clk[2]),
    .dac2_data     (dac_data[2]),
    .dac2_frame    (dac_frame[2]),
    .dac3_clk      (dac_clk[3]),
    .dac3_data     (dac_data[3]),
    .dac3_frame    (dac_frame[3]),
    .adc0_clk      (adc0_clk),
    .adc0_data     (4'd0),
    .adc1_clk      (adc1_clk),
    .adc1_data     (4'd0),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  int errors = 0;
  bit [2:0] released = '0;

  // power-up contents
  // No reset clears the macros, and the FIR reads its taps from them from the first frame on, so they
  // start from a known pattern; an unknown output then comes from the logic alone.
  initial begin
    for (int word = 0; word < 256; word++) begin
      dut.u_grid_bank0.u_macro.memory[word] = $urandom;
      dut.u_grid_bank1.u_macro.memory[word] = $urandom;
      dut.u_grid_bank2.u_macro.memory[word] = $urandom;
      dut.u_grid_bank3.u_macro.memory[word] = $urandom;
      dut.u_tap_bank0.u_macro.memory[word] = $urandom;
      dut.u_tap_bank1.u_macro.memory[word] = $urandom;
      dut.u_hist_bank0.u_macro.memory[word] = $urandom;
      dut.u_hist_bank1.u_macro.memory[word] = $urandom;
    end
  end

  task automatic check_known(string name, logic [143:0] value, int width);
    logic [143:0] mask = (144'd1 << width) - 1;
    if ($isunknown(value & mask)) begin
      errors++;
      if (errors <= 20) begin
        $display("%t: %s is %b", $realtime, name, value[31:0]);
      end
    end
  endtask

  // resets
  // Each reset is held one cycle past its minimum and released between edges, so the synchronizers
  // see a clean release. A SKIP define leaves that reset high from the start.
  initial begin
`ifdef SKIP_CORE_RESET
    core_rst_n = 1'b1;
`endif
    repeat (CORE_RESET_CYCLES + 1) @(posedge core_clk);
    #2.0;
    core_rst_n = 1'b1;
    released[0] = 1'b1;
  end

  initial begin
`ifdef SKIP_CFG_RESET
    cfg_rst_n = 1'b1;
`endif
    repeat (CFG_RESET_CYCLES + 1) @(posedge cfg_clk);
    #3.0;
    cfg_rst_n = 1'b1;
    released[1] = 1'b1;
  end

  // adc_rst_n needs its length in each ADC clock and in core_clk
  initial begin
`ifdef SKIP_ADC_RESET
    adc_rst_n = 1'b1;
`endif
    fork
      repeat (ADC_RESET_CYCLES + 1) @(posedge adc0_clk);
      repeat (ADC_RESET_CYCLES + 1) @(posedge adc1_clk);
      repeat (ADC_RESET_CYCLES + 1) @(posedge core_clk);
    join
    #1.0;
    adc_rst_n = 1'b1;
    released[2] = 1'b1;
  end

  // control outputs, read in the middle of each core_clk cycle
  initial begin
    wait (&released);
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    $display("%t: all resets released, checking %0d core_clk cycles", $realtime, CHECKED_CYCLES);
    for (int cycle = 0; cycle < CHECKED_CYCLES; cycle++) begin
      @(negedge core_clk);
      check_known("step_ready", step_ready, 1);
      check_known("s_axi_awready", s_axi_awready, 1);
      check_known("s_axi_wready", s_axi_wready, 1);
      check_known("s_axi_bvalid", s_axi_bvalid, 1);
      check_known("s_axi_bresp", s_axi_bresp, 2);
      check_known("s_axi_arready", s_axi_arready, 1);
      check_known("s_axi_rvalid", s_axi_rvalid, 1);
      check_known("s_axi_rresp", s_axi_rresp, 2);
      for (int lane = 0; lane < 4; lane++) begin
        check_known($sformatf("dac%0d_clk", lane), dac_clk[lane], 1);
        check_known($sformatf("dac%0d_data", lane), dac_data[lane], 2);
        check_known($sformatf("dac%0d_frame", lane), dac_frame[lane], 1);
      end
      check_known("scan_out", scan_out, 8);
      if (cycle > SHOT_CYCLE + 2) begin
        check_known("shot_out", shot_out, 144);
      end
    end
    if (errors != 0) begin
      $fatal(1, "RESET X FAIL: %0d unknown control outputs after reset", errors);
    end
    $display("RESET X PASS");
    $finish;
  end

  // shot bus
  // The pipe has no reset, so shot_out stays unknown until a known shot has passed both stages.
  initial begin
    static logic [143:0] shot = {8{18'h2b5c9}};
    wait (&released);
    repeat (SETTLE_CYCLES + SHOT_CYCLE) @(posedge core_clk);
    #1.0;
    shot_in = shot;
    @(posedge core_clk);
    #1.0;
    if (!$isunknown(shot_out)) begin
      errors++;
      $display("%t: shot_out known one cycle after shot_in", $realtime);
    end
    @(posedge core_clk);
    #1.0;
    if (shot_out !== shot) begin
      errors++;
      $display("%t: shot_out is %h two cycles after shot_in, not %h", $realtime, shot_out, shot);
    end
  end

  initial begin
    #20000;
    $fatal(1, "RESET X FAIL: time-out");
  end

endmodule
