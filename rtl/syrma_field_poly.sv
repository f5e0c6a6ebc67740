module syrma_field_poly (
  input  logic                clock,
  input  logic                reset_n,
  input  logic                start,
  input  logic signed [15:0]  x,
  input  logic signed [15:0]  y,
  input  logic [159:0]        coef_a,
  input  logic [159:0]        coef_b,
  input  logic                scan_enable,
  output logic signed [21:0]  poly_x,
  output logic signed [21:0]  poly_y
);

  logic signed [15:0] a [10];
  logic signed [15:0] b [10];

  for (genvar k = 0; k < 10; k++) begin : g_coef
    assign a[k] = coef_a[16*k +: 16];
    assign b[k] = coef_b[16*k +: 16];
  end

  // step cycle, bit r is high in cycle r
  logic [8:1] cycle_q;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      cycle_q <= '0;
    end else begin
      cycle_q <= {cycle_q[7:1], start};
    end
  end

  // clock gates
  logic operand_clock;
  logic quadratic_clock;
  logic cubic_clock;
  logic sum_clock;
  logic result_clock;

  syrma_clock_gate u_operand_gate (
    .clock       (clock),
    .enable      (start | (|cycle_q[6:1])),
    .scan_enable (scan_enable),
    .gated_clock (operand_clock)
  );

  syrma_clock_gate u_quadratic_gate (
    .clock       (clock),
    .enable      (cycle_q[1]),
    .scan_enable (scan_enable),
    .gated_clock (quadratic_clock)
  );

  syrma_clock_gate u_cubic_gate (
    .clock       (clock),
    .enable      (cycle_q[2]),
    .scan_enable (scan_enable),
    .gated_clock (cubic_clock)
  );

  syrma_clock_gate u_sum_gate (
    .clock       (clock),
    .enable      (cycle_q[2] | (|cycle_q[7:4])),
    .scan_enable (scan_enable),
    .gated_clock (sum_clock)
  );

  syrma_clock_gate u_result_gate (
    .clock       (clock),
    .enable      (cycle_q[8]),
    .scan_enable (scan_enable),
    .gated_clock (result_clock)
  );

  // monomials, Q2.15
  logic signed [16:0] x2_q;
  logic signed [16:0] xy_q;
  logic signed [16:0] y2_q;
  logic signed [16:0] x3_q;
  logic signed [16:0] x2y_q;
  logic signed [16:0] xy2_q;
  logic signed [16:0] y3_q;

  // operand registers for cycles 1 to 7
  // The coordinates load at the end of cycle 0, a cycle ahead of their first products, so that the
  // step register's wire across the row ends at a register and not in a multiplier.
  logic signed [15:0] operand_a_q [4];
  logic signed [16:0] operand_b_q [4];
  logic signed [15:0] operand_a_next [4];
  logic signed [16:0] operand_b_next [4];

  logic signed [16:0] x_wide;
  logic signed [16:0] y_wide;

  assign x_wide = 17'(x);
  assign y_wide = 17'(y);

  always_comb begin
    operand_a_next[0] = b[9];
    operand_a_next[1] = b[6];
    operand_a_next[2] = b[7];
    operand_a_next[3] = b[8];
    operand_b_next[0] = y3_q;
    operand_b_next[1] = x3_q;
    operand_b_next[2] = x2y_q;
    operand_b_next[3] = xy2_q;
    if (start) begin
      operand_a_next[0] = x;
      operand_a_next[1] = x;
      operand_a_next[2] = y;
      operand_a_next[3] = a[1];
      operand_b_next[0] = x_wide;
      operand_b_next[1] = y_wide;
      operand_b_next[2] = y_wide;
      operand_b_next[3] = x_wide;
    end else if (cycle_q[1]) begin
      operand_a_next[0] = x;
      operand_a_next[1] = y;
      operand_a_next[2] = x;
      operand_a_next[3] = y;
    end else if (cycle_q[2]) begin
      operand_a_next[0] = a[2];
      operand_a_next[1] = b[1];
      operand_a_next[2] = b[2];
      operand_a_next[3] = a[3];
      operand_b_next[0] = y_wide;
      operand_b_next[1] = x_wide;
      operand_b_next[2] = y_wide;
      operand_b_next[3] = x2_q;
    end else if (cycle_q[3]) begin
      operand_a_next[0] = a[4];
      operand_a_next[1] = a[5];
      operand_a_next[2] = b[3];
      operand_a_next[3] = b[4];
      operand_b_next[0] = xy_q;
      operand_b_next[1] = y2_q;
      operand_b_next[2] = x2_q;
      operand_b_next[3] = xy_q;
    end else if (cycle_q[4]) begin
      operand_a_next[0] = b[5];
      operand_a_next[1] = a[6];
      operand_a_next[2] = a[7];
      operand_a_next[3] = a[8];
      operand_b_next[0] = y2_q;
    end else if (cycle_q[5]) begin
      operand_a_next[0] = a[9];
    end
  end

  always_ff @(posedge operand_clock) begin
    operand_a_q <= operand_a_next;
    operand_b_q <= operand_b_next;
  end

  // multipliers
  // Cycle 2 takes the new second-order monomials straight from their registers, because they can't
  // be loaded into an operand register one edge ahead.
  logic signed [15:0] factor_a [4];
  logic signed [16:0] factor_b [4];
  logic signed [32:0] product [4];
  logic signed [31:0] product_q [4];

  always_comb begin
    factor_a = operand_a_q;
    factor_b = operand_b_q;
    if (cycle_q[2]) begin
      factor_b[0] = x2_q;
      factor_b[1] = x2_q;
      factor_b[2] = y2_q;
      factor_b[3] = y2_q;
    end
  end

  for (genvar m = 0; m < 4; m++) begin : g_multiplier
    assign product[m] = factor_a[m] * factor_b[m];

    always_ff @(posedge clock) begin
      product_q[m] <= product[m][31:0];
    end
  end

  always_ff @(posedge quadratic_clock) begin
    x2_q <= product[0][31:15];
    xy_q <= product[1][31:15];
    y2_q <= product[2][31:15];
  end

  always_ff @(posedge cubic_clock) begin
    x3_q <= product[0][31:15];
    x2y_q <= product[1][31:15];
    xy2_q <= product[2][31:15];
    y3_q <= product[3][31:15];
  end

  // sums
  // held_q delays the fourth product of cycles 5 and 6 by one cycle to keep every add at three terms.
  logic signed [35:0] term [4];
  logic signed [35:0] held;
  logic signed [35:0] offset_x;
  logic signed [35:0] offset_y;

  logic signed [35:0] sum_x_q;
  logic signed [35:0] sum_y_q;
  logic signed [31:0] held_q;

  logic signed [35:0] base_x;
  logic signed [35:0] base_y;
  logic signed [35:0] addend_x [2];
  logic signed [35:0] addend_y [2];
  logic signed [35:0] final_y;

  for (genvar m = 0; m < 4; m++) begin : g_term
    assign term[m] = 36'(product_q[m]);
  end

  assign held = 36'(held_q);
  assign offset_x = {{6{a[0][15]}}, a[0], 14'd0};
  assign offset_y = {{6{b[0][15]}}, b[0], 14'd0};

  always_comb begin
    base_x = cycle_q[2] ? offset_x : sum_x_q;
    addend_x[0] = ({36{cycle_q[2]}} & term[3])
                | ({36{cycle_q[4] | cycle_q[5] | cycle_q[7]}} & term[0])
                | ({36{cycle_q[6]}} & term[1]);
    addend_x[1] = ({36{cycle_q[4]}} & term[3])
                | ({36{cycle_q[5]}} & term[1])
                | ({36{cycle_q[6]}} & term[2])
                | ({36{cycle_q[7]}} & held);
  end

  always_comb begin
    base_y = cycle_q[4] ? offset_y : sum_y_q;
    addend_y[0] = ({36{cycle_q[4] | cycle_q[7]}} & term[1])
                | ({36{cycle_q[5]}} & term[2])
                | ({36{cycle_q[6]}} & term[0]);
    addend_y[1] = ({36{cycle_q[4] | cycle_q[7]}} & term[2])
                | ({36{cycle_q[5]}} & term[3]);
  end

  always_ff @(posedge sum_clock) begin
    sum_x_q <= base_x + addend_x[0] + addend_x[1];
    sum_y_q <= base_y + addend_y[0] + addend_y[1];
    held_q <= product_q[3];
  end

  assign final_y = sum_y_q + term[0] + held;

  // results
  // No reset here, since nothing reads the results before a step has loaded them.
  always_ff @(posedge result_clock) begin
    poly_x <= 22'(sum_x_q >>> 14);
    poly_y <= 22'(final_y >>> 14);
  end

endmodule
