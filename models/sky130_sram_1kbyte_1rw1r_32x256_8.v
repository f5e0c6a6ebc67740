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

  // An access stays open, with its row's word line on, from the rising edge that samples the select low
  // until the next rising edge of the same pin. An access on one port to a row that the other port opened
  // at an earlier edge and has not closed makes the two ports' bit lines fight in the macro, which no
  // timing view shows, so the model stops there.
  // A port is watched from its first edge with the select high, since before the design's reset its
  // selects, like the macro's own state at power-up, can be anything.
  realtime open0_time;
  realtime open1_time;
  reg      watched0;
  reg      watched1;

  initial begin
    watched0 = 1'b0;
    watched1 = 1'b0;
  end

  always @(posedge clk0) begin
    open0_time = $realtime;
    if (csb0 === 1'b1) watched0 = 1'b1;
  end

  always @(posedge clk1) begin
    open1_time = $realtime;
    if (csb1 === 1'b1) watched1 = 1'b1;
  end

  always @(negedge clk0) begin
    if (watched0 && watched1 && !csb0_q && !csb1_q && open1_time < open0_time && addr0_q[7:1] == addr1_q[7:1]) begin
      $error("sram %m: port 0 access to row %0d while port 1 holds it open since %0t", addr0_q[7:1], open1_time);
    end
  end

  always @(negedge clk1) begin
    if (watched0 && watched1 && !csb1_q && !csb0_q && open0_time < open1_time && addr0_q[7:1] == addr1_q[7:1]) begin
      $error("sram %m: port 1 access to row %0d while port 0 holds it open since %0t", addr1_q[7:1], open0_time);
    end
  end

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
