// ============================================================================
// rpn_align_lane.sv  Alignment lane, fractional delay and delay loop
// ============================================================================
module rpn_align_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_valid,
  input  logic [31:0] stim,
  input  logic [31:0] dut,
  input  logic        gate,
  input  logic        loop_enable,
  input  logic [3:0]  loop_shift,
  input  logic [15:0] delay_init,
  input  logic [15:0] lock_level,
  input  logic [15:0] ref_phase,
  input  logic        ref_ready,
  output logic        out_valid,
  output logic        out_gate,
  output logic [31:0] out_stim,
  output logic [31:0] out_dut,
  output logic        out_pulse_start,
  output logic        out_record_start,
  input  logic        pulse_start,
  input  logic        record_start,
  output logic [15:0] delay,
  output logic        lock,
  output logic        update_gate
);

  localparam logic [15:0] DELAY_MAX   = 16'h8000;
  localparam logic [15:0] DELAY_RESET = 16'h4000;
  localparam int          STIM_LINE   = 15;
  localparam int          DUT_LINE    = 11;
  localparam int          ROTATOR_TAP = 5;
  localparam logic [3:0]  LOCK_LAST   = 4'd15;

  // ==========================================================================
  // Stimulus and mark lines
  // ==========================================================================
  // The stimulus and its marks wait 15 cycles, nine of them to give the
  // DUT channel its delay range and six to match the filter and detector.
  // Marks stay with their stimulus sample, so the gate that reaches E8 is
  // the gate of the stimulus in the error.
  logic [STIM_LINE-1:0][31:0] stim_line;
  logic [STIM_LINE-1:0][3:0]  mark_line;
  logic [DUT_LINE-1:0][31:0]  dut_line;
  logic [15:0]                ref_phase_q;
  logic                       ref_ready_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stim_line   <= '0;
      mark_line   <= '0;
      dut_line    <= '0;
      ref_phase_q <= '0;
      ref_ready_q <= 1'b0;
    end else begin
      stim_line   <= {stim_line[STIM_LINE-2:0], stim};
      mark_line   <= {mark_line[STIM_LINE-2:0], {record_start, pulse_start, gate, smp_valid}};
      dut_line    <= {dut_line[DUT_LINE-2:0], dut};
      ref_phase_q <= ref_phase;
      ref_ready_q <= ref_ready;
    end
  end

  // ==========================================================================
  // E1 window and fraction
  // ==========================================================================
  // The delay register is read here once for each sample. Its whole part
  // picks four of the twelve newest DUT samples and its fraction travels
  // on with the sample, so a sample is never filtered with two delays.
  logic [15:0]               delay_q;
  logic [DUT_LINE:0][31:0]   window;
  logic [3:0]                whole;
  logic [3:0][31:0]          taps;
  logic [20:0]               mu_digits;

  assign window = {dut_line, dut};
  assign whole  = delay_q[15:12];

  always_comb begin
    taps = window[11:8];
    for (int position = 0; position < 8; position++) begin
      if (whole == 4'(position)) begin
        taps = window[position +: 4];
      end
    end
  end

  rpn_lane_booth_recode #(
    .WIDTH       (12),
    .DIGITS      (7),
    .SIGNED_CODE (1'b0)
  ) u_mu_recode (
    .value  (delay_q[11:0]),
    .digits (mu_digits)
  );

  logic [3:0][31:0] taps_e1;
  logic [20:0]      mu_e1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taps_e1 <= '0;
      mu_e1   <= '0;
    end else begin
      taps_e1 <= taps;
      mu_e1   <= mu_digits;
    end
  end

  // ==========================================================================
  // E2 to E5 filter, I and Q
  // ==========================================================================
  logic signed [15:0] y_i_e5;
  logic signed [15:0] y_q_e5;

  rpn_lane_farrow u_farrow_i (
    .clk   (clk),
    .rst_n (rst_n),
    .tap0  (taps_e1[0][15:0]),
    .tap1  (taps_e1[1][15:0]),
    .tap2  (taps_e1[2][15:0]),
    .tap3  (taps_e1[3][15:0]),
    .mu_e1 (mu_e1),
    .y_e5  (y_i_e5)
  );

  rpn_lane_farrow u_farrow_q (
    .clk   (clk),
    .rst_n (rst_n),
    .tap0  (taps_e1[0][31:16]),
    .tap1  (taps_e1[1][31:16]),
    .tap2  (taps_e1[2][31:16]),
    .tap3  (taps_e1[3][31:16]),
    .mu_e1 (mu_e1),
    .y_e5  (y_q_e5)
  );

  // ==========================================================================
  // Reference rotation, level with E5
  // ==========================================================================
  logic [23:0] ref_i_digits;
  logic [23:0] ref_q_digits;

  rpn_lane_rotator u_rotator (
    .clk          (clk),
    .rst_n        (rst_n),
    .stim         (stim_line[ROTATOR_TAP]),
    .angle        (ref_phase_q),
    .ref_i_digits (ref_i_digits),
    .ref_q_digits (ref_q_digits)
  );

  // ==========================================================================
  // E6 output pair, E6 and E7 detector
  // ==========================================================================
  logic signed [15:0] y_i_e6;
  logic signed [15:0] y_q_e6;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_i_e6 <= '0;
      y_q_e6 <= '0;
    end else begin
      y_i_e6 <= y_i_e5;
      y_q_e6 <= y_q_e5;
    end
  end

  logic signed [11:0] step_e7;
  logic signed [25:0] error_e7;

  rpn_lane_detector u_detector (
    .clk          (clk),
    .rst_n        (rst_n),
    .y_now_i      (y_i_e5),
    .y_now_q      (y_q_e5),
    .y_prev_i     (y_i_e6),
    .y_prev_q     (y_q_e6),
    .ref_i_digits (ref_i_digits),
    .ref_q_digits (ref_q_digits),
    .loop_shift   (loop_shift),
    .step_e7      (step_e7),
    .error_e7     (error_e7)
  );

  logic gate_e7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_e7 <= 1'b0;
    end else begin
      gate_e7 <= mark_line[STIM_LINE-1][1];
    end
  end

  // ==========================================================================
  // E8 delay update
  // ==========================================================================
  // Until the path's reference phase has settled the delay is held and the
  // lock test stays cleared, because a reference that is still far off can
  // turn the detector's sign.
  logic signed [16:0] delay_sum;
  logic [15:0]        delay_stepped;
  logic [15:0]        delay_start;
  logic [15:0]        delay_next;

  assign delay_sum = $signed({1'b0, delay_q}) + 17'(step_e7);

  always_comb begin
    if (delay_sum[16]) begin
      delay_stepped = '0;
    end else if (delay_sum[15:0] > DELAY_MAX) begin
      delay_stepped = DELAY_MAX;
    end else begin
      delay_stepped = delay_sum[15:0];
    end
  end

  assign delay_start = (delay_init > DELAY_MAX) ? DELAY_MAX : delay_init;

  always_comb begin
    if (!loop_enable) begin
      delay_next = delay_start;
    end else if (gate_e7 && ref_ready_q) begin
      delay_next = delay_stepped;
    end else begin
      delay_next = delay_q;
    end
  end

  // Lock test on blocks of 16 gated samples
  // The error is summed over the block, and the lock flag is set or cleared
  // when the block closes, by its mean magnitude against lock_level.
  logic signed [29:0] lock_sum;
  logic signed [29:0] lock_total;
  logic [25:0]        lock_magnitude;
  logic [3:0]         lock_samples;
  logic               lock_q;
  logic               update_gate_q;

  assign lock_total     = lock_sum + 30'(error_e7);
  assign lock_magnitude = lock_total[29:4] ^ {26{lock_total[29]}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_q       <= DELAY_RESET;
      lock_sum      <= '0;
      lock_samples  <= '0;
      lock_q        <= 1'b0;
      update_gate_q <= 1'b0;
    end else begin
      delay_q       <= delay_next;
      update_gate_q <= gate_e7;
      if (!loop_enable || !ref_ready_q) begin
        lock_sum     <= '0;
        lock_samples <= '0;
        lock_q       <= 1'b0;
      end else if (gate_e7) begin
        if (lock_samples == LOCK_LAST) begin
          lock_sum     <= '0;
          lock_samples <= '0;
          lock_q       <= (lock_magnitude < {10'd0, lock_level});
        end else begin
          lock_sum     <= lock_total;
          lock_samples <= lock_samples + 4'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================
  assign out_valid        = mark_line[STIM_LINE-1][0];
  assign out_gate         = mark_line[STIM_LINE-1][1];
  assign out_pulse_start  = mark_line[STIM_LINE-1][2];
  assign out_record_start = mark_line[STIM_LINE-1][3];
  assign out_stim         = stim_line[STIM_LINE-1];
  assign out_dut          = {y_q_e6, y_i_e6};
  assign delay            = delay_q;
  assign lock             = lock_q;
  assign update_gate      = update_gate_q;

endmodule
