module syrma_step_in (
  input  logic               clock,
  input  logic               reset_n,
  input  logic               reset_early_n,
  input  logic               config_early_n,
  input  logic               scan_enable,
  input  logic               run,
  input  logic               step_valid,
  output logic               step_ready,
  input  logic [71:0]        step_data,
  output logic [2:0]         frame_cycle,
  output logic               past_first_frame,
  output logic               start,
  output logic signed [15:0] step_x,
  output logic signed [15:0] step_y,
  output logic signed [15:0] step_sx,
  output logic signed [15:0] step_sy,
  output logic [4:0]         set_current,
  output logic [4:0]         set_next,
  output logic               coords_load,
  output logic [3:0]         dac_load,
  output logic               grid_read_next,
  output logic               set_error
);

  // frame sequencer
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      frame_cycle <= '0;
      past_first_frame <= 1'b0;
    end else begin
      frame_cycle <= frame_cycle + 3'd1;
      if (frame_cycle == 3'd7) begin
        past_first_frame <= 1'b1;
      end
    end
  end

  // step link, ready in frame cycle 7 only
  // The configuration reset's early edge clears ready at once, so that no step enters during the drain.
  logic ready_reset_n;
  logic accept;

  assign ready_reset_n = reset_early_n & config_early_n;
  assign accept = step_valid && step_ready;

  always_ff @(posedge clock or negedge ready_reset_n) begin
    if (!ready_reset_n) begin
      step_ready <= 1'b0;
    end else begin
      step_ready <= run && frame_cycle == 3'd6;
    end
  end

  // step register
  logic step_clock;
  logic [4:0] step_set;

  syrma_clock_gate u_step_gate (
    .clock       (clock),
    .enable      (accept),
    .scan_enable (scan_enable),
    .gated_clock (step_clock)
  );

  always_ff @(posedge step_clock) begin
    step_x <= step_data[15:0];
    step_y <= step_data[31:16];
    step_sx <= step_data[47:32];
    step_sy <= step_data[63:48];
    step_set <= step_data[68:64];
  end

  // steps in flight and the set pipeline
  // set_next holds s(n+1) during frame n, because the tap reads of the next frame start at E_6.
  logic in_correction_q;
  logic in_transfer_q;
  logic start_late_q;
  logic error_q;
  logic error_late_q;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      start <= 1'b0;
      start_late_q <= 1'b0;
      in_correction_q <= 1'b0;
      in_transfer_q <= 1'b0;
      set_next <= '0;
      set_current <= '0;
      error_q <= 1'b0;
      error_late_q <= 1'b0;
    end else begin
      start <= accept;
      start_late_q <= start;
      error_q <= accept && step_data[71:69] != 3'd0;
      error_late_q <= error_q;
      if (frame_cycle == 3'd7) begin
        in_correction_q <= accept;
        in_transfer_q <= in_correction_q;
        set_current <= set_next;
        if (in_correction_q) begin
          set_next <= step_set;
        end
      end
    end
  end

  assign coords_load = in_transfer_q && frame_cycle == 3'd7;
  assign grid_read_next = start_late_q;

  // held for two cycles so that the register file sees it at one of its edges
  assign set_error = error_q || error_late_q;

  // dac loads at E_{2c+5}, lanes 2 and 3 from frame 1 on
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      dac_load <= '0;
    end else begin
      dac_load[0] <= frame_cycle == 3'd4;
      dac_load[1] <= frame_cycle == 3'd6;
      dac_load[2] <= frame_cycle == 3'd0 && past_first_frame;
      dac_load[3] <= frame_cycle == 3'd2 && past_first_frame;
    end
  end

endmodule
