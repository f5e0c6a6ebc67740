module syrma_field_grid (
  input  logic                clock,
  input  logic                reset_n,
  input  logic                reset_early_n,
  input  logic                start,
  input  logic signed [15:0]  x,
  input  logic signed [15:0]  y,
  input  logic signed [21:0]  poly_x,
  input  logic signed [21:0]  poly_y,
  input  logic                scan_enable,
  output logic                grid_csb1,
  output logic [31:0]         grid_addr1,
  input  logic [127:0]        grid_dout1,
  output logic signed [15:0]  main_x,
  output logic signed [15:0]  main_y
);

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
  logic index_clock;
  logic address_clock;
  logic data_clock;
  logic difference_clock;
  logic row_x_clock;
  logic row_y_clock;
  logic residual_clock;
  logic result_clock;

  syrma_clock_gate u_index_gate (
    .clock       (clock),
    .enable      (start),
    .scan_enable (scan_enable),
    .gated_clock (index_clock)
  );

  syrma_clock_gate u_address_gate (
    .clock       (clock),
    .enable      (cycle_q[1]),
    .scan_enable (scan_enable),
    .gated_clock (address_clock)
  );

  syrma_clock_gate u_data_gate (
    .clock       (clock),
    .enable      (cycle_q[3]),
    .scan_enable (scan_enable),
    .gated_clock (data_clock)
  );

  syrma_clock_gate u_difference_gate (
    .clock       (clock),
    .enable      (cycle_q[4]),
    .scan_enable (scan_enable),
    .gated_clock (difference_clock)
  );

  syrma_clock_gate u_row_x_gate (
    .clock       (clock),
    .enable      (cycle_q[6]),
    .scan_enable (scan_enable),
    .gated_clock (row_x_clock)
  );

  syrma_clock_gate u_row_y_gate (
    .clock       (clock),
    .enable      (cycle_q[7]),
    .scan_enable (scan_enable),
    .gated_clock (row_y_clock)
  );

  syrma_clock_gate u_residual_gate (
    .clock       (clock),
    .enable      (cycle_q[9]),
    .scan_enable (scan_enable),
    .gated_clock (residual_clock)
  );

  syrma_clock_gate u_result_gate (
    .clock       (clock),
    .enable      (cycle_q[10]),
    .scan_enable (scan_enable),
    .gated_clock (result_clock)
  );

  // cell index and fraction, t = 31 u with u in offset binary
  logic [15:0] offset_x;
  logic [15:0] offset_y;
  logic [20:0] scaled_x;
  logic [20:0] scaled_y;

  logic [4:0]  cell_i_q;
  logic [4:0]  cell_j_q;
  logic [15:0] fraction_x_q;
  logic [15:0] fraction_y_q;

  assign offset_x = {~x[15], x[14:0]};
  assign offset_y = {~y[15], y[14:0]};
  assign scaled_x = {offset_x, 5'd0} - 21'(offset_x);
  assign scaled_y = {offset_y, 5'd0} - 21'(offset_y);

  always_ff @(posedge index_clock) begin
    cell_i_q <= scaled_x[20:16];
    cell_j_q <= scaled_y[20:16];
    fraction_x_q <= scaled_x[15:0];
    fraction_y_q <= scaled_y[15:0];
  end

  // bank addresses
  // Bank {j[0], i[0]} holds the even or odd neighbour in each direction, so an even bank index
  // takes the next row or column whenever the cell itself is odd.
  logic [3:0] even_i;
  logic [3:0] even_j;

  assign even_i = cell_i_q[4:1] + 4'(cell_i_q[0]);
  assign even_j = cell_j_q[4:1] + 4'(cell_j_q[0]);

  always_ff @(posedge address_clock) begin
    grid_addr1[7:0] <= {even_j, even_i};
    grid_addr1[15:8] <= {even_j, cell_i_q[4:1]};
    grid_addr1[23:16] <= {cell_j_q[4:1], even_i};
    grid_addr1[31:24] <= {cell_j_q[4:1], cell_i_q[4:1]};
  end

  always_ff @(posedge clock or negedge reset_early_n) begin
    if (!reset_early_n) begin
      grid_csb1 <= 1'b1;
    end else begin
      grid_csb1 <= ~cycle_q[1];
    end
  end

  // read data, captured with no logic in front
  logic [127:0] bank_data_q;

  always_ff @(posedge data_clock) begin
    bank_data_q <= grid_dout1;
  end

  // neighbours and differences
  logic [31:0] bank_word [4];
  logic [31:0] point_00;
  logic [31:0] point_10;
  logic [31:0] point_01;
  logic [31:0] point_11;
  logic [1:0]  parity;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    assign bank_word[bank] = bank_data_q[32*bank +: 32];
  end

  assign parity = {cell_j_q[0], cell_i_q[0]};
  assign point_00 = bank_word[parity];
  assign point_10 = bank_word[parity ^ 2'b01];
  assign point_01 = bank_word[parity ^ 2'b10];
  assign point_11 = bank_word[parity ^ 2'b11];

  logic signed [15:0] corner_x_q [2];
  logic signed [15:0] corner_y_q [2];
  logic signed [16:0] delta_x_q [2];
  logic signed [16:0] delta_y_q [2];

  always_ff @(posedge difference_clock) begin
    corner_x_q[0] <= point_00[15:0];
    corner_x_q[1] <= point_01[15:0];
    corner_y_q[0] <= point_00[31:16];
    corner_y_q[1] <= point_01[31:16];
    delta_x_q[0] <= 17'(signed'(point_10[15:0])) - 17'(signed'(point_00[15:0]));
    delta_x_q[1] <= 17'(signed'(point_11[15:0])) - 17'(signed'(point_01[15:0]));
    delta_y_q[0] <= 17'(signed'(point_10[31:16])) - 17'(signed'(point_00[31:16]));
    delta_y_q[1] <= 17'(signed'(point_11[31:16])) - 17'(signed'(point_01[31:16]));
  end

  // multipliers, fraction times difference, kept as (product >>> 16)
  logic signed [16:0] weight;
  logic signed [16:0] factor [2];
  logic signed [33:0] product [2];
  logic signed [16:0] product_q [2];

  logic signed [16:0] row_delta_q [2];

  always_comb begin
    weight = {1'b0, fraction_x_q};
    factor = delta_x_q;
    if (cycle_q[6]) begin
      factor = delta_y_q;
    end else if (cycle_q[8]) begin
      weight = {1'b0, fraction_y_q};
      factor = row_delta_q;
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_multiplier
    assign product[m] = weight * factor[m];

    always_ff @(posedge clock) begin
      product_q[m] <= product[m][32:16];
    end
  end

  // interpolation along x, then along y
  logic signed [17:0] row_x [2];
  logic signed [17:0] row_y [2];
  logic signed [15:0] row_x_q [2];
  logic signed [15:0] row_y_q [2];

  for (genvar m = 0; m < 2; m++) begin : g_row
    assign row_x[m] = 18'(corner_x_q[m]) + 18'(product_q[m]);
    assign row_y[m] = 18'(corner_y_q[m]) + 18'(product_q[m]);
  end

  always_ff @(posedge row_x_clock) begin
    row_x_q[0] <= 16'(row_x[0]);
    row_x_q[1] <= 16'(row_x[1]);
  end

  always_ff @(posedge row_y_clock) begin
    row_y_q[0] <= 16'(row_y[0]);
    row_delta_q[0] <= 17'(row_x_q[1]) - 17'(row_x_q[0]);
    row_delta_q[1] <= 17'(row_y[1] - row_y[0]);
  end

  logic signed [15:0] residual_x;
  logic signed [15:0] residual_y;
  logic signed [15:0] residual_x_q;
  logic signed [15:0] residual_y_q;

  // An interpolated value stays within the range of its end points and fits 16 bits.
  assign residual_x = 16'(18'(row_x_q[0]) + 18'(product_q[0]));
  assign residual_y = 16'(18'(row_y_q[0]) + 18'(product_q[1]));

  always_ff @(posedge residual_clock) begin
    residual_x_q <= residual_x;
    residual_y_q <= residual_y;
  end

  // saturating sum with the polynomial
  logic signed [22:0] total [2];
  logic signed [15:0] saturated [2];

  assign total[0] = 23'(poly_x) + 23'(residual_x_q);
  assign total[1] = 23'(poly_y) + 23'(residual_y_q);

  for (genvar axis = 0; axis < 2; axis++) begin : g_saturate
    always_comb begin
      saturated[axis] = total[axis][15:0];
      if (total[axis] > 23'sd32767) begin
        saturated[axis] = 16'sh7fff;
      end else if (total[axis] < -23'sd32768) begin
        saturated[axis] = 16'sh8000;
      end
    end
  end

  // No reset here, since nothing reads the results before a step has loaded them.
  always_ff @(posedge result_clock) begin
    main_x <= saturated[0];
    main_y <= saturated[1];
  end

endmodule
