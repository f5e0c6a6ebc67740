module sky130_sram_1kbyte_1rw1r_32x256_8 (
  clk0,
  csb0,
  web0,
  wmask0,
  addr0,
  din0,
  dout0,
  clk1,
  csb1,
  addr1,
  dout1
);

  input         clk0;
  input         csb0;
  input         web0;
  input  [3:0]  wmask0;
  input  [7:0]  addr0;
  input  [31:0] din0;
  output [31:0] dout0;
  input         clk1;
  input         csb1;
  input  [7:0]  addr1;
  output [31:0] dout1;

  reg [31:0] memory [0:255];

  reg        csb0_q;
  reg        web0_q;
  reg [3:0]  wmask0_q;
  reg [7:0]  addr0_q;
  reg [31:0] din0_q;
  reg [31:0] dout0_q;

  reg        csb1_q;
  reg [7:0]  addr1_q;
  reg [31:0] dout1_q;

  integer index;

  // inputs sampled on the rising edge
  always @(posedge clk0) begin
    csb0_q <= csb0;
    web0_q <= web0;
    wmask0_q <= wmask0;
    addr0_q <= addr0;
    din0_q <= din0;
  end

  always @(posedge clk1) begin
    csb1_q <= csb1;
    addr1_q <= addr1;
  end

  // access on the falling edge
  // A write lands after every read of the same edge has taken the old word.
  always @(negedge clk0) begin
    if (!csb0_q && web0_q) begin
      dout0_q <= #3ns memory[addr0_q];
    end
    if (!csb0_q && !web0_q) begin
      for (index = 0; index < 4; index = index + 1) begin
        if (wmask0_q[index]) begin
          memory[addr0_q][8*index +: 8] <= din0_q[8*index +: 8];
        end
      end
    end
  end

  always @(negedge clk1) begin
    if (!csb1_q) begin
      dout1_q <= #3ns memory[addr1_q];
    end
  end

  assign dout0 = dout0_q;
  assign dout1 = dout1_q;

endmodule
