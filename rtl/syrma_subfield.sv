module syrma_subfield (
  input  logic                clock,
  input  logic                reset_n,
  input  logic                start,
  input  logic signed [15:0]  sx,
  input  logic signed [15:0]  sy,
  input  logic [63:0]         gain,
  input  logic                scan_enable,
  output logic signed [15:0]  sub_x,
  output logic signed [15:0]  sub_y
);

  logic signed [15:0] g00;
  logic signed [15:0] g01;
  logic signed [15:0] g10;
  logic signed [15:0] g11;

  assign g00 = gain[15:0];
  assign g01 = gain[31:16];
  assign g10 = gain[47:32];
  assign g11 = gain[63:48];

  // step cycle, bit r is high in cycle r
  logic [10:1] cycle_q;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      cycle_q <= '0;
    end else begin
      cycle_q <= {cycle_q[9:1], start};
    end
  end

  // clock gates
  logic sum_x_clock;
  logic sum_y_clock;
  logic result_clock;

  syrma_clock_gate u_sum_x_gate (
    .clock       (clock),
    .enable      (cycle_q[2]),
    .scan_enable (scan_enable),
    .gated_clock (sum_x_clock)
  );

  syrma_clock_gate u_sum_y_gate (
    .clock       (clock),
    .enable      (cycle_q[4]),
    .scan_enable (scan_enable),
    .gated_clock (sum_y_clock)
  );

  syrma_clock_gate u_result_gate (
    .clock       (clock),
    .enable      (cycle_q[10]),
    .scan_enable (scan_enable),
    .gated_clock (result_clock)
  );

  // one multiplier, g00 sx, g01 sy, g10 sx, g11 sy in cycles 0 to 3
  logic signed [15:0] coefficient;
  logic signed [15:0] coordinate;
  logic signed [31:0] product_q;
  logic signed [31:0] first_q;

  assign coefficient = ({16{start}} & g00)
                     | ({16{cycle_q[1]}} & g01)
                     | ({16{cycle_q[2]}} & g10)
                     | ({16{cycle_q[3]}} & g11);
  assign coordinate = cycle_q[1] | cycle_q[3] ? sy : sx;

  always_ff @(posedge clock) begin
    product_q <= coefficient * coordinate;
    first_q <= product_q;
  end

  // row sums, Q2.14 times integer
  logic signed [32:0] row_sum;
  logic signed [32:0] sum_x_q;
  logic signed [32:0] sum_y_q;

  assign row_sum = 33'(first_q) + 33'(product_q);

  always_ff @(posedge sum_x_clock) begin
    sum_x_q <= row_sum;
  end

  always_ff @(posedge sum_y_clock) begin
    sum_y_q <= row_sum;
  end

  // results, loaded with the main field results
  // No reset here, since nothing reads the results before a step has loaded them.
  logic signed [18:0] scaled [2];
  logic signed [15:0] saturated [2];

  assign scaled[0] = 19'(sum_x_q >>> 14);
  assign scaled[1] = 19'(sum_y_q >>> 14);

  for (genvar axis = 0; axis < 2; axis++) begin : g_saturate
    always_comb begin
      saturated[axis] = scaled[axis][15:0];
      if (scaled[axis] > 19'sd32767) begin
        saturated[axis] = 16'sh7fff;
      end else if (scaled[axis] < -19'sd32768) begin
        saturated[axis] = 16'sh8000;
      end
    end
  end

  always_ff @(posedge result_clock) begin
    sub_x <= saturated[0];
    sub_y <= saturated[1];
  end

endmodule
