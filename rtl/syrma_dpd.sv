`include "syrma_defines.svh"

module syrma_dpd #(
  parameter int TAPS = `SYRMA_TAPS
) (
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,
  input  logic         adc_rst_n,
  input  logic         step_valid,
  output logic         step_ready,
  input  logic [71:0]  step_data,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [15:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [15:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  input  logic [143:0] shot_in,
  output logic [143:0] shot_out,
  output logic         dac0_clk,
  output logic [1:0]   dac0_data,
  output logic         dac0_frame,
  output logic         dac1_clk,
  output logic [1:0]   dac1_data,
  output logic         dac1_frame,
  output logic         dac2_clk,
  output logic [1:0]   dac2_data,
  output logic         dac2_frame,
  output logic         dac3_clk,
  output logic [1:0]   dac3_data,
  output logic         dac3_frame,
  input  logic         adc0_clk,
  input  logic [3:0]   adc0_data,
  input  logic         adc1_clk,
  input  logic [3:0]   adc1_data,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // chains are stitched in layout
  assign scan_out = 8'd0;

  // shot bus
  syrma_shot_pipe u_shot (
    .clock    (core_clk),
    .shot_in  (shot_in),
    .shot_out (shot_out)
  );

  // resets
  logic core_early_n;
  logic core_reset_n;
  logic cfg_early_n;
  logic cfg_sampled_early_n;
  logic cfg_reset_n;
  logic adc_core_reset_n;
  logic fifo_hold;

  syrma_reset_sync u_core_reset (
    .clock         (core_clk),
    .test_mode     (test_mode),
    .reset_in_n    (core_rst_n),
    .reset_early_n (core_early_n),
    .reset_n       (core_reset_n)
  );

  syrma_reset_sync u_cfg_reset (
    .clock         (cfg_clk),
    .test_mode     (test_mode),
    .reset_in_n    (cfg_rst_n),
    .reset_early_n (cfg_early_n),
    .sampled_early_n (cfg_sampled_early_n),
    .reset_n       (cfg_reset_n)
  );

  syrma_reset_sync u_adc_reset (
    .clock         (core_clk),
    .test_mode     (test_mode),
    .reset_in_n    (adc_rst_n),
    .reset_early_n (),
    .reset_n       (adc_core_reset_n)
  );

  assign fifo_hold = !core_reset_n || !adc_core_reset_n;

  // registers
  logic         run;
  logic         adapt_enable;
  logic         align0;
  logic         align1;
  logic [7:0]   delay;
  logic [4:0]   mu_shift;
  logic [31:0]  train;
  logic [159:0] coef_a;
  logic [159:0] coef_b;
  logic [63:0]  gain;
  logic [255:0] model_coef;
  logic         restart;
  logic         request;
  logic         request_write;
  logic [2:0]   request_bank;
  logic [7:0]   request_word;
  logic [31:0]  request_data;
  logic [3:0]   request_strobe;
  logic         select_write;
  logic [2:0]   select_bank;
  logic [7:0]   select_word;
  logic         request_done;
  logic [31:0]  request_read_data;
  logic         skipped;
  logic         lms_idle;
  logic [2:0]   overrun_count;
  logic         set_error;
  logic         lock0;
  logic         lock1;

  syrma_axi_regs u_regs (
    .clock          (cfg_clk),
    .reset_n        (cfg_reset_n),
    .reset_early_n  (cfg_early_n),
    .sampled_early_n (cfg_sampled_early_n),
    .test_mode      (test_mode),
    .scan_enable    (scan_en),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .core_early_n   (core_early_n),
    .run            (run),
    .adapt_enable   (adapt_enable),
    .align0         (align0),
    .align1         (align1),
    .delay          (delay),
    .mu_shift       (mu_shift),
    .train          (train),
    .coef_a         (coef_a),
    .coef_b         (coef_b),
    .gain           (gain),
    .model_coef     (model_coef),
    .restart        (restart),
    .request        (request),
    .request_write  (request_write),
    .request_bank   (request_bank),
    .request_word   (request_word),
    .request_data   (request_data),
    .request_strobe (request_strobe),
    .select_write   (select_write),
    .select_bank    (select_bank),
    .select_word    (select_word),
    .done           (request_done),
    .read_data      (request_read_data),
    .skipped        (skipped),
    .lms_idle       (lms_idle),
    .overrun_count  (overrun_count),
    .set_error      (set_error),
    .lock0          (lock0),
    .lock1          (lock1)
  );

  // step input and frame sequencer
  logic [2:0]         frame_cycle;
  logic               past_first_frame;
  logic               start;
  logic signed [15:0] step_x;
  logic signed [15:0] step_y;
  logic signed [15:0] step_sx;
  logic signed [15:0] step_sy;
  logic [4:0]         set_current;
  logic [4:0]         set_next;
  logic               coords_load;
  logic [3:0]         dac_load;
  logic               grid_read_next;

  syrma_step_in u_step_in (
    .clock            (core_clk),
    .reset_n          (core_reset_n),
    .reset_early_n    (core_early_n),
    .config_early_n   (cfg_early_n),
    .scan_enable      (scan_en),
    .run              (run),
    .step_valid       (step_valid),
    .step_ready       (step_ready),
    .step_data        (step_data),
    .frame_cycle      (frame_cycle),
    .past_first_frame (past_first_frame),
    .start            (start),
    .step_x           (step_x),
    .step_y           (step_y),
    .step_sx          (step_sx),
    .step_sy          (step_sy),
    .set_current      (set_current),
    .set_next         (set_next),
    .coords_load      (coords_load),
    .dac_load         (dac_load),
    .grid_read_next   (grid_read_next),
    .set_error        (set_error)
  );

  // field correction
  logic signed [21:0] poly_x;
  logic signed [21:0] poly_y;
  logic signed [15:0] main_x;
  logic signed [15:0] main_y;
  logic signed [15:0] sub_x;
  logic signed [15:0] sub_y;
  logic               grid_csb1;
  logic [31:0]        grid_addr1;
  logic [127:0]       grid_dout1;

  syrma_field_poly u_poly (
    .clock       (core_clk),
    .reset_n     (core_reset_n),
    .start       (start),
    .x           (step_x),
    .y           (step_y),
    .coef_a      (coef_a),
    .coef_b      (coef_b),
    .scan_enable (scan_en),
    .poly_x      (poly_x),
    .poly_y      (poly_y)
  );

  syrma_field_grid u_grid (
    .clock         (core_clk),
    .reset_n       (core_reset_n),
    .reset_early_n (core_early_n),
    .start         (start),
    .x             (step_x),
    .y             (step_y),
    .poly_x        (poly_x),
    .poly_y        (poly_y),
    .scan_enable   (scan_en),
    .grid_csb1     (grid_csb1),
    .grid_addr1    (grid_addr1),
    .grid_dout1    (grid_dout1),
    .main_x        (main_x),
    .main_y        (main_y)
  );

  syrma_subfield u_subfield (
    .clock       (core_clk),
    .reset_n     (core_reset_n),
    .start       (start),
    .sx          (step_sx),
    .sy          (step_sy),
    .gain        (gain),
    .scan_enable (scan_en),
    .sub_x       (sub_x),
    .sub_y       (sub_y)
  );

  // inverse-plant filter
  logic [1:0]   tap_csb1;
  logic [15:0]  tap_addr1;
  logic [63:0]  tap_dout1;
  logic [63:0]  tap_word;
  logic [1:0]   tap_read_next;
  logic [15:0]  tap_addr_next;
  logic [255:0] samples;
  logic [15:0]  sample_next;
  logic [15:0]  dac_word;

  syrma_fir #(
    .TAPS (TAPS)
  ) u_fir (
    .clock         (core_clk),
    .reset_n       (core_reset_n),
    .reset_early_n (core_early_n),
    .scan_enable   (scan_en),
    .frame_cycle   (frame_cycle),
    .set_current   (set_current),
    .set_next      (set_next),
    .coords_load   (coords_load),
    .main_x        (main_x),
    .main_y        (main_y),
    .sub_x         (sub_x),
    .sub_y         (sub_y),
    .tap_csb1      (tap_csb1),
    .tap_addr1     (tap_addr1),
    .tap_dout1     (tap_dout1),
    .tap_word      (tap_word),
    .tap_read_next (tap_read_next),
    .tap_addr_next (tap_addr_next),
    .samples       (samples),
    .sample_next   (sample_next),
    .dac_word      (dac_word)
  );

  // dac lanes, each loads the filter output of its own channel
  syrma_dac_lane u_dac0 (
    .clock     (core_clk),
    .reset_n   (core_reset_n),
    .load      (dac_load[0]),
    .word      (dac_word),
    .dac_clk   (dac0_clk),
    .dac_data  (dac0_data),
    .dac_frame (dac0_frame)
  );

  syrma_dac_lane u_dac1 (
    .clock     (core_clk),
    .reset_n   (core_reset_n),
    .load      (dac_load[1]),
    .word      (dac_word),
    .dac_clk   (dac1_clk),
    .dac_data  (dac1_data),
    .dac_frame (dac1_frame)
  );

  syrma_dac_lane u_dac2 (
    .clock     (core_clk),
    .reset_n   (core_reset_n),
    .load      (dac_load[2]),
    .word      (dac_word),
    .dac_clk   (dac2_clk),
    .dac_data  (dac2_data),
    .dac_frame (dac2_frame)
  );

  syrma_dac_lane u_dac3 (
    .clock     (core_clk),
    .reset_n   (core_reset_n),
    .load      (dac_load[3]),
    .word      (dac_word),
    .dac_clk   (dac3_clk),
    .dac_data  (dac3_data),
    .dac_frame (dac3_frame)
  );

  // adc lanes and error fifos
  logic        capture_reset_n [2];
  logic        word_write [2];
  logic [16:0] word_entry [2];
  logic        error_valid [2];
  logic [16:0] error_data [2];

  syrma_adc_lane u_adc0 (
    .adc_clk         (adc0_clk),
    .adc_data        (adc0_data),
    .adc_reset_in_n  (adc_rst_n),
    .test_mode       (test_mode),
    .scan_enable     (scan_en),
    .align           (align0),
    .train           (train),
    .capture_reset_n (capture_reset_n[0]),
    .word_write      (word_write[0]),
    .word_entry      (word_entry[0]),
    .lock            (lock0)
  );

  syrma_adc_lane u_adc1 (
    .adc_clk         (adc1_clk),
    .adc_data        (adc1_data),
    .adc_reset_in_n  (adc_rst_n),
    .test_mode       (test_mode),
    .scan_enable     (scan_en),
    .align           (align1),
    .train           (train),
    .capture_reset_n (capture_reset_n[1]),
    .word_write      (word_write[1]),
    .word_entry      (word_entry[1]),
    .lock            (lock1)
  );

  syrma_error_fifo u_fifo0 (
    .write_clock   (adc0_clk),
    .write_reset_n (capture_reset_n[0]),
    .write_enable  (word_write[0]),
    .write_data    (word_entry[0]),
    .read_clock    (core_clk),
    .read_hold     (fifo_hold),
    .read_enable   (1'b1),
    .scan_enable   (scan_en),
    .read_valid    (error_valid[0]),
    .read_data     (error_data[0])
  );

  syrma_error_fifo u_fifo1 (
    .write_clock   (adc1_clk),
    .write_reset_n (capture_reset_n[1]),
    .write_enable  (word_write[1]),
    .write_data    (word_entry[1]),
    .read_clock    (core_clk),
    .read_hold     (fifo_hold),
    .read_enable   (1'b1),
    .scan_enable   (scan_en),
    .read_valid    (error_valid[1]),
    .read_data     (error_data[1])
  );

  // adaptation
  logic [1:0]  hist_csb1;
  logic [15:0] hist_addr1;
  logic [63:0] hist_dout1;
  logic [1:0]  hist_write;
  logic [15:0] hist_addr;
  logic [31:0] hist_data;
  logic [1:0]  lms_write;
  logic [15:0] lms_addr;
  logic [63:0] lms_data;

  syrma_adapt #(
    .TAPS (TAPS)
  ) u_adapt (
    .clock            (core_clk),
    .reset_n          (core_reset_n),
    .reset_early_n    (core_early_n),
    .scan_enable      (scan_en),
    .frame_cycle      (frame_cycle),
    .past_first_frame (past_first_frame),
    .set_current      (set_current),
    .set_next         (set_next),
    .samples          (samples),
    .sample_next      (sample_next),
    .model_coef       (model_coef),
    .adapt_enable     (adapt_enable),
    .config_early_n   (cfg_early_n),
    .delay            (delay),
    .mu_shift         (mu_shift),
    .restart          (restart),
    .error0_valid     (error_valid[0]),
    .error0_data      (error_data[0]),
    .error1_valid     (error_valid[1]),
    .error1_data      (error_data[1]),
    .tap_word         (tap_word),
    .hist_csb1        (hist_csb1),
    .hist_addr1       (hist_addr1),
    .hist_dout1       (hist_dout1),
    .hist_write       (hist_write),
    .hist_addr        (hist_addr),
    .hist_data        (hist_data),
    .lms_write        (lms_write),
    .lms_addr         (lms_addr),
    .lms_data         (lms_data),
    .overrun_count    (overrun_count)
  );

  // port 0 of every bank
  logic [7:0]   csb0;
  logic [7:0]   web0;
  logic [31:0]  wmask0;
  logic [63:0]  addr0;
  logic [255:0] din0;
  logic [255:0] dout0;

  syrma_mem_access u_mem (
    .clock          (core_clk),
    .reset_n        (core_reset_n),
    .reset_early_n  (core_early_n),
    .scan_enable    (scan_en),
    .request        (request),
    .request_write  (request_write),
    .request_bank   (request_bank),
    .request_word   (request_word),
    .request_data   (request_data),
    .request_strobe (request_strobe),
    .select_write   (select_write),
    .select_bank    (select_bank),
    .select_word    (select_word),
    .done           (request_done),
    .read_data      (request_read_data),
    .skipped        (skipped),
    .adapt_enable   (adapt_enable),
    .lms_idle       (lms_idle),
    .lms_write      (lms_write),
    .lms_addr       (lms_addr),
    .lms_data       (lms_data),
    .hist_write     (hist_write),
    .hist_addr      (hist_addr),
    .hist_data      (hist_data),
    .grid_read_next (grid_read_next),
    .tap_read_next  (tap_read_next),
    .tap_addr_next  (tap_addr_next),
    .csb0           (csb0),
    .web0           (web0),
    .wmask0         (wmask0),
    .addr0          (addr0),
    .din0           (din0),
    .dout0          (dout0)
  );

  // memories, port 0 in bank order G0 to G3, T0, T1, H0, H1
  syrma_sram u_grid_bank0 (
    .clock       (core_clk),
    .reset_n     (core_reset_n),
    .scan_enable (scan_en),
    .csb0        (csb0[0]),
    .web0        (web0[0]),
    .wmask0      (wmask0[3:0]),
    .addr0       (addr0[7:0]),
    .din0        (din0[31:0]),
    .dout0       (dout0[31:0]),
    .csb1        (grid_csb1),
    .addr1       (grid_addr1[7:0]),
    .dout1       (grid_dout1[31:0])
  );

  syrma_sram u_grid_bank1 (
    .clock       (core_clk),
    .reset_n     (core_reset_n),
    .scan_enable (scan_en),
    .csb0        (csb0[1]),
    .web0        (web0[1]),
    .wmask0      (wmask0[7:4]),
    .addr0       (addr0[15:8]),
    .din0        (din0[63:32]),
    .dout0       (dout0[63:32]),
    .csb1        (grid_csb1),
    .addr1       (grid_addr1[15:8]),
    .dout1       (grid_dout1[63:32])
  );

  syrma_sram u_grid_bank2 (
    .clock       (core_clk),
    .reset_n     (core_reset_n),
    .scan_enable (scan_en),
    .csb0        (csb0[2]),
    .web0        (web0[2]),
    .wmask0      (wmask0[11:8]),
    .addr0       (addr0[23:16]),
    .din0        (din0[95:64]),
    .dout0       (dout0[95:64]),
    .csb1        (grid_csb1),
    .addr1       (grid_addr1[23:16]),
    .dout1       (grid_dout1[95:64])
  );

  syrma_sram u_grid_bank3 (
    .clock       (core_clk),
    .reset_n     (core_reset_n),
    .scan_enable (scan_en),
    .csb0        (csb0[3]),
    .web0        (web0[3]),
    .wmask0      (wmask0[15:12]),
    .addr0       (addr0[31:24]),
    .din0        (din0[127:96]),
    .dout0       (dout0[127:96]),
    .csb1        (grid_csb1),
    .addr1       (grid_addr1[31:24]),
    .dout1       (grid_dout1[127:96])
  );

  syrma_sram u_tap_bank0 (
    .clock       (core_clk),
    .reset_n     (core_reset_n),
    .scan_enable (scan_en),
    .csb0        (csb0[4]),
    .web0        (web0[4]),
    .wmask0      (wmask0[19:16]),
    .addr0       (addr0[39:32]),
    .din0        (din0[159:128]),
    .dout0       (dout0[159:128]),
    .csb1        (tap_csb1[0]),
    .addr1       (tap_addr1[7:0]),
    .dout1       (tap_dout1[31:0])
  );

  syrma_sram u_tap_bank1 (
    .clock       (core_clk),
    .reset_n     (core_reset_n),
    .scan_enable (scan_en),
    .csb0        (csb0[5]),
    .web0        (web0[5]),
    .wmask0      (wmask0[23:20]),
    .addr0       (addr0[47:40]),
    .din0        (din0[191:160]),
    .dout0       (dout0[191:160]),
    .csb1        (tap_csb1[1]),
    .addr1       (tap_addr1[15:8]),
    .dout1       (tap_dout1[63:32])
  );

  syrma_sram u_hist_bank0 (
    .clock       (core_clk),
    .reset_n     (core_reset_n),
    .scan_enable (scan_en),
    .csb0        (csb0[6]),
    .web0        (web0[6]),
    .wmask0      (wmask0[27:24]),
    .addr0       (addr0[55:48]),
    .din0        (din0[223:192]),
    .dout0       (dout0[223:192]),
    .csb1        (hist_csb1[0]),
    .addr1       (hist_addr1[7:0]),
    .dout1       (hist_dout1[31:0])
  );

  syrma_sram u_hist_bank1 (
    .clock       (core_clk),
    .reset_n     (core_reset_n),
    .scan_enable (scan_en),
    .csb0        (csb0[7]),
    .web0        (web0[7]),
    .wmask0      (wmask0[31:28]),
    .addr0       (addr0[63:56]),
    .din0        (din0[255:224]),
    .dout0       (dout0[255:224]),
    .csb1        (hist_csb1[1]),
    .addr1       (hist_addr1[15:8]),
    .dout1       (hist_dout1[63:32])
  );

endmodule
