module syrma_mem_access (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         reset_early_n,
  input  logic         scan_enable,
  input  logic         request,
  input  logic         request_write,
  input  logic [2:0]   request_bank,
  input  logic [7:0]   request_word,
  input  logic [31:0]  request_data,
  input  logic [3:0]   request_strobe,
  input  logic         select_write,
  input  logic [2:0]   select_bank,
  input  logic [7:0]   select_word,
  output logic         done,
  output logic [31:0]  read_data,
  output logic         skipped,
  input  logic         adapt_enable,
  output logic         lms_idle,
  input  logic [1:0]   lms_write,
  input  logic [15:0]  lms_addr,
  input  logic [63:0]  lms_data,
  input  logic [1:0]   hist_write,
  input  logic [15:0]  hist_addr,
  input  logic [31:0]  hist_data,
  input  logic         grid_read_next,
  input  logic [1:0]   tap_read_next,
  input  logic [15:0]  tap_addr_next,
  output logic [7:0]   csb0,
  output logic [7:0]   web0,
  output logic [31:0]  wmask0,
  output logic [63:0]  addr0,
  output logic [255:0] din0,
  input  logic [255:0] dout0
);

  // banks 0 to 3 hold the grid, 4 and 5 the taps, 6 and 7 the history
  localparam int TAP_BANK = 4;
  localparam int HIST_BANK = 6;

  // request from the register file, seen in both core cycles of its cfg cycle
  logic request_seen_q;
  logic new_request;
  logic pending_q;
  logic is_grid;
  logic is_tap;
  logic which_bank;
  logic hold;
  logic issue;

  // The hold and the bank selects read the register file's select copies of write, bank and word, which
  // are placed beside this unit. The originals go on to the port-0 registers and the response.
  assign new_request = request && !request_seen_q;
  assign is_grid = !select_bank[2];
  assign is_tap = select_bank[2:1] == 2'b10;
  assign which_bank = select_bank[0];

  // A grid write is held whenever the grid's own read falls on its edge, which gives the same memory
  // contents and response times as a hold on an equal word only, since the grid reads once per step.
  always_comb begin
    hold = 1'b0;
    if (is_grid) begin
      hold = select_write && grid_read_next;
    end else if (is_tap) begin
      hold = select_write && tap_read_next[which_bank]
          && tap_addr_next[8*which_bank +: 8] == select_word;
    end else begin
      hold = !select_write && hist_write[which_bank];
    end
  end

  assign issue = pending_q || (new_request && !hold);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      request_seen_q <= 1'b0;
      pending_q <= 1'b0;
    end else begin
      request_seen_q <= request;
      pending_q <= new_request && hold;
    end
  end

  // port 0 of every bank
  logic [7:0] axi_select;
  logic [7:0] unit_select;
  logic [1:0] lms_dropped;

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic        load_clock;
    logic [3:0]  mask_q;
    logic [7:0]  word_q;
    logic [31:0] data_q;
    logic        unit_write;
    logic [7:0]  unit_word;
    logic [31:0] unit_data;

    if (bank >= HIST_BANK) begin : g_hist
      assign unit_write = hist_write[bank - HIST_BANK];
      assign unit_word = hist_addr[8*(bank - HIST_BANK) +: 8];
      assign unit_data = hist_data;
    end else if (bank >= TAP_BANK) begin : g_tap
      assign unit_write = lms_write[bank - TAP_BANK];
      assign unit_word = lms_addr[8*(bank - TAP_BANK) +: 8];
      assign unit_data = lms_data[32*(bank - TAP_BANK) +: 32];
    end else begin : g_grid
      assign unit_write = 1'b0;
      assign unit_word = '0;
      assign unit_data = '0;
    end

    assign axi_select[bank] = issue && select_bank == 3'(bank);
    assign unit_select[bank] = unit_write && !axi_select[bank];

    syrma_clock_gate u_load_gate (
      .clock       (clock),
      .enable      (axi_select[bank] || unit_select[bank]),
      .scan_enable (scan_enable),
      .gated_clock (load_clock)
    );

    always_ff @(posedge load_clock) begin
      if (axi_select[bank]) begin
        mask_q <= request_strobe;
        word_q <= request_word;
        data_q <= request_data;
      end else begin
        mask_q <= 4'b1111;
        word_q <= unit_word;
        data_q <= unit_data;
      end
    end

    assign wmask0[4*bank +: 4] = mask_q;
    assign addr0[8*bank +: 8] = word_q;
    assign din0[32*bank +: 32] = data_q;

    always_ff @(posedge clock or negedge reset_early_n) begin
      if (!reset_early_n) begin
        csb0[bank] <= 1'b1;
        web0[bank] <= 1'b1;
      end else begin
        csb0[bank] <= !(axi_select[bank] || unit_select[bank]);
        web0[bank] <= !(unit_select[bank] || (axi_select[bank] && select_write));
      end
    end
  end

  // an lms write-back that meets an axi access on its tap bank is skipped
  assign lms_dropped = lms_write & axi_select[TAP_BANK +: 2];

  // access tracking, with done held for two core cycles so that one cfg edge sees it
  logic access_q;
  logic capture_q;
  logic write_done_q;
  logic write_done_late_q;
  logic read_done_q;
  logic read_done_late_q;
  logic skipped_q;
  logic skipped_late_q;
  logic lms_pending_q;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      access_q <= 1'b0;
      capture_q <= 1'b0;
      write_done_q <= 1'b0;
      write_done_late_q <= 1'b0;
      read_done_q <= 1'b0;
      read_done_late_q <= 1'b0;
      skipped_q <= 1'b0;
      skipped_late_q <= 1'b0;
      lms_pending_q <= 1'b0;
    end else begin
      access_q <= issue;
      capture_q <= access_q && !request_write;
      write_done_q <= access_q && request_write;
      write_done_late_q <= write_done_q;
      read_done_q <= capture_q;
      read_done_late_q <= read_done_q;
      skipped_q <= |lms_dropped;
      skipped_late_q <= skipped_q;
      lms_pending_q <= |unit_select[TAP_BANK +: 2];
    end
  end

  assign done = write_done_q || write_done_late_q || read_done_q || read_done_late_q;
  assign skipped = skipped_q || skipped_late_q;
  assign lms_idle = !adapt_enable && !lms_pending_q;

  // read data, captured at the edge after the access with no logic in front
  logic         capture_clock;
  logic [255:0] captured;

  syrma_clock_gate u_capture_gate (
    .clock       (clock),
    .enable      (capture_q),
    .scan_enable (scan_enable),
    .gated_clock (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    captured <= dout0;
  end

  assign read_data = captured[32*request_bank +: 32];

endmodule
