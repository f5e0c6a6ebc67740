module syrma_sram (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_enable,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [7:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        csb1,
  input  logic [7:0]  addr1,
  output logic [31:0] dout1
);

  // port clocks
  // Each clock pin runs only at the edges at which its port is selected and at the edge after each of
  // them, since the macro draws the same power at every edge of a pin whatever the select. The macro ends
  // an access only when a rising edge samples its select high, and until then it keeps the row's word
  // line on, so the edge after an access must pass too. Every edge passes in reset, which closes an
  // access that the macro holds from power-up.
  logic port0_clock;
  logic port1_clock;
  logic port0_access_q;
  logic port1_access_q;

  always_ff @(posedge clock) begin
    port0_access_q <= !csb0;
    port1_access_q <= !csb1;
  end

  syrma_clock_gate u_port0_gate (
    .clock       (clock),
    .enable      (!csb0 || port0_access_q || !reset_n),
    .scan_enable (scan_enable),
    .gated_clock (port0_clock)
  );

  syrma_clock_gate u_port1_gate (
    .clock       (clock),
    .enable      (!csb1 || port1_access_q || !reset_n),
    .scan_enable (scan_enable),
    .gated_clock (port1_clock)
  );

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (port0_clock),
    .csb0   (csb0),
    .web0   (web0),
    .wmask0 (wmask0),
    .addr0  (addr0),
    .din0   (din0),
    .dout0  (dout0),
    .clk1   (port1_clock),
    .csb1   (csb1),
    .addr1  (addr1),
    .dout1  (dout1)
  );

endmodule
