`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam realtime PERIOD = 40.0;
  localparam int CHECKED_BITS = 256;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic adc0_clk = 1'b0;
  logic adc1_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // shift clocks
  // core_clk and cfg_clk are edge-aligned, the ADC clocks run at their own phases.
  always #(PERIOD / 2) core_clk = ~core_clk;
  always #(PERIOD / 2) cfg_clk = ~cfg_clk;

  initial begin
    #7.0;
    forever #(PERIOD / 2) adc0_clk = ~adc0_clk;
  end

  initial begin
    #13.0;
    forever #(PERIOD / 2) adc1_clk = ~adc1_clk;
  end

  syrma_dpd dut (
    .core_clk      (core_clk),
    .cfg_clk       (cfg_clk),
    .core_rst_n    (1'b1),
    .cfg_rst_n     (1'b1),
    .adc_rst_n     (1'b1),
    .step_valid    (1'b0),
    .step_ready    (),
    .step_data     (72'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_awaddr  (16'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_araddr  (16'd0),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .shot_in       (144'd0),
    .shot_out      (),
    .dac0_clk      (),
    .dac0_data     (),
    .dac0_frame    (),
    .dac1_clk      (),
    .dac1_data     (),
    .dac1_frame    (),
    .dac2_clk      (),
    .dac2_data     (),
    .dac2_frame    (),
    .dac3_clk      (),
    .dac3_data     (),
    .dac3_frame    (),
    .adc0_clk      (adc0_clk),
    .adc0_data     (4'd0),
    .adc1_clk      (adc1_clk),
    .adc1_data     (4'd0),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int errors = 0;
  bit [CHAINS-1:0] finished = '0;

  // Each chain shifts on its own clock. The pattern changes a quarter period after the rising edge,
  // and scan_out is read just before that. A chain that starts on falling-edge flops gains half a
  // cycle where it passes to the rising-edge ones, so its bits leave one cycle early.
  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    wire clock = chain < 5 ? core_clk : chain == 5 ? cfg_clk : chain == 6 ? adc0_clk : adc1_clk;

    initial begin
      int length;
      int falling;
      int latency;
      int cycle;
      logic [31:0] lfsr;
      logic sent [$];

      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length)) begin
        $fatal(1, "no +length%0d", chain);
      end
      if (!$value$plusargs($sformatf("falling%0d=%%d", chain), falling)) begin
        $fatal(1, "no +falling%0d", chain);
      end
      latency = (falling > 0 && falling < length) ? length - 1 : length;
      lfsr = 32'h1d87_2b41 ^ (32'h0101_0101 * (chain + 1));

      for (cycle = 0; cycle < latency + CHECKED_BITS; cycle++) begin
        @(posedge clock);
        #(PERIOD / 4);
        if (cycle >= latency && scan_out[chain] !== sent[cycle - latency]) begin
          errors++;
          if (errors <= 10) begin
            $display("chain %0d: bit %0d left as %b, sent %b", chain, cycle - latency, scan_out[chain],
                     sent[cycle - latency]);
          end
        end
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        scan_in[chain] = lfsr[0];
        sent.push_back(lfsr[0]);
      end
      $display("chain %0d: %0d flops, %0d bits shifted out after %0d cycles", chain, length, CHECKED_BITS,
               latency);
      finished[chain] = 1'b1;
    end
  end

  initial begin
    wait (&finished);
    if (errors != 0) begin
      $fatal(1, "SCAN SHIFT FAIL: %0d wrong bits", errors);
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end

  initial begin
    #(PERIOD * 4000);
    $fatal(1, "SCAN SHIFT FAIL: time-out with chains %b finished", finished);
  end

endmodule
