module syrma_error_fifo (
  input  logic        write_clock,
  input  logic        write_reset_n,
  input  logic        write_enable,
  input  logic [16:0] write_data,
  input  logic        read_clock,
  input  logic        read_hold,
  input  logic        read_enable,
  input  logic        scan_enable,
  output logic        read_valid,
  output logic [16:0] read_data
);

  function automatic logic [2:0] to_gray(input logic [2:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [2:0] to_binary(input logic [2:0] gray);
    return {gray[2], gray[2] ^ gray[1], gray[2] ^ gray[1] ^ gray[0]};
  endfunction

  logic [2:0] write_binary_q;
  logic [2:0] write_gray_q;
  logic [2:0] read_gray_q;
  logic [2:0] write_gray_sync;
  logic [2:0] read_gray_sync;

  // pointer synchronizers, without reset
  syrma_sync #(
    .WIDTH (3)
  ) u_read_pointer_sync (
    .clock    (write_clock),
    .reset_n  (1'b1),
    .data_in  (read_gray_q),
    .data_out (read_gray_sync)
  );

  syrma_sync #(
    .WIDTH (3)
  ) u_write_pointer_sync (
    .clock    (read_clock),
    .reset_n  (1'b1),
    .data_in  (write_gray_q),
    .data_out (write_gray_sync)
  );

  // write side
  logic full;
  logic push;

  assign full = write_gray_q == {~read_gray_sync[2:1], read_gray_sync[0]};
  assign push = write_enable && !full;

  always_ff @(posedge write_clock or negedge write_reset_n) begin
    if (!write_reset_n) begin
      write_binary_q <= '0;
      write_gray_q <= '0;
    end else if (push) begin
      write_binary_q <= write_binary_q + 3'd1;
      write_gray_q <= to_gray(write_binary_q + 3'd1);
    end
  end

  // storage
  logic [16:0] entry [4];

  for (genvar index = 0; index < 4; index++) begin : g_entry
    logic        entry_clock;
    logic [16:0] entry_q;

    syrma_clock_gate u_gate (
      .clock       (write_clock),
      .enable      (push && write_binary_q[1:0] == 2'(index)),
      .scan_enable (scan_enable),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_q <= write_data;
    end

    assign entry[index] = entry_q;
  end

  // read side
  // The pointer has no reset. While the hold is on it follows the synchronized write pointer, so the
  // queue reads empty at release after a reset of either side.
  logic [2:0] read_binary;

  assign read_binary = to_binary(read_gray_q);
  assign read_valid = read_gray_q != write_gray_sync && !read_hold;
  assign read_data = entry[read_binary[1:0]];

  always_ff @(posedge read_clock) begin
    if (read_hold) begin
      read_gray_q <= write_gray_sync;
    end else if (read_valid && read_enable) begin
      read_gray_q <= to_gray(read_binary + 3'd1);
    end
  end

endmodule
