// ============================================================================
// rpn_lane_rotator.sv  Reference rotation by the path phase, CORDIC
// ============================================================================
// The stimulus is rotated by angle (2^16 = one turn) in eight stages: an
// exact quarter-turn first, then fourteen CORDIC iterations, two a stage.
// The CORDIC gain of 1.6468 is kept, since it only scales the loop gain.
// The output is a quarter of the rotated word, Booth-recoded for the
// detector's multipliers.
module rpn_lane_rotator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] stim,
  input  logic [15:0] angle,
  output logic [23:0] ref_i_digits,
  output logic [23:0] ref_q_digits
);

  localparam int STAGES = 7;

  // atan(2^-i) in turns, scaled by 2^18
  localparam logic signed [17:0] ATAN [2*STAGES] = '{
    18'sd32768, 18'sd19344, 18'sd10221, 18'sd5188, 18'sd2604, 18'sd1303, 18'sd652,
    18'sd326,   18'sd163,   18'sd81,    18'sd41,   18'sd20,   18'sd10,   18'sd5
  };

  // ==========================================================================
  // R0 quarter turn
  // ==========================================================================
  logic signed [15:0] stim_i;
  logic signed [15:0] stim_q;
  logic [1:0]         quadrant;
  logic signed [16:0] entry_x;
  logic signed [16:0] entry_y;

  assign stim_i   = stim[15:0];
  assign stim_q   = stim[31:16];
  assign quadrant = angle[15:14] + {1'b0, angle[13]};

  always_comb begin
    case (quadrant)
      2'd0: begin
        entry_x = 17'(stim_i);
        entry_y = 17'(stim_q);
      end
      2'd1: begin
        entry_x = -17'(stim_q);
        entry_y = 17'(stim_i);
      end
      2'd2: begin
        entry_x = -17'(stim_i);
        entry_y = -17'(stim_q);
      end
      default: begin
        entry_x = 17'(stim_q);
        entry_y = -17'(stim_i);
      end
    endcase
  end

  logic signed [19:0] x_q [STAGES];
  logic signed [19:0] y_q [STAGES];
  logic signed [17:0] z_q [STAGES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_q[0] <= '0;
      y_q[0] <= '0;
      z_q[0] <= '0;
    end else begin
      x_q[0] <= {entry_x[16], entry_x, 2'b00};
      y_q[0] <= {entry_y[16], entry_y, 2'b00};
      z_q[0] <= {{2{angle[13]}}, angle[13:0], 2'b00};
    end
  end

  // ==========================================================================
  // R1 to R7 iterations
  // ==========================================================================
  for (genvar stage = 1; stage <= STAGES; stage++) begin : g_stage
    localparam int FIRST  = 2 * (stage - 1);
    localparam int SECOND = FIRST + 1;

    logic signed [19:0] x_mid;
    logic signed [19:0] y_mid;
    logic signed [17:0] z_mid;
    logic signed [19:0] x_out;
    logic signed [19:0] y_out;

    always_comb begin
      if (z_q[stage-1] < 18'sd0) begin
        x_mid = x_q[stage-1] + (y_q[stage-1] >>> FIRST);
        y_mid = y_q[stage-1] - (x_q[stage-1] >>> FIRST);
        z_mid = z_q[stage-1] + ATAN[FIRST];
      end else begin
        x_mid = x_q[stage-1] - (y_q[stage-1] >>> FIRST);
        y_mid = y_q[stage-1] + (x_q[stage-1] >>> FIRST);
        z_mid = z_q[stage-1] - ATAN[FIRST];
      end
    end

    always_comb begin
      if (z_mid < 18'sd0) begin
        x_out = x_mid + (y_mid >>> SECOND);
        y_out = y_mid - (x_mid >>> SECOND);
      end else begin
        x_out = x_mid - (y_mid >>> SECOND);
        y_out = y_mid + (x_mid >>> SECOND);
      end
    end

    if (stage < STAGES) begin : g_register
      logic signed [17:0] z_out;

      always_comb begin
        if (z_mid < 18'sd0) begin
          z_out = z_mid + ATAN[SECOND];
        end else begin
          z_out = z_mid - ATAN[SECOND];
        end
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          x_q[stage] <= '0;
          y_q[stage] <= '0;
          z_q[stage] <= '0;
        end else begin
          x_q[stage] <= x_out;
          y_q[stage] <= y_out;
          z_q[stage] <= z_out;
        end
      end
    end else begin : g_exit
      logic [23:0] i_digits;
      logic [23:0] q_digits;

      // Divide by four and recode
      rpn_lane_booth_recode #(
        .WIDTH       (16),
        .DIGITS      (8),
        .SIGNED_CODE (1'b1)
      ) u_recode_i (
        .value  (16'(x_out >>> 4)),
        .digits (i_digits)
      );

      rpn_lane_booth_recode #(
        .WIDTH       (16),
        .DIGITS      (8),
        .SIGNED_CODE (1'b1)
      ) u_recode_q (
        .value  (16'(y_out >>> 4)),
        .digits (q_digits)
      );

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          ref_i_digits <= '0;
          ref_q_digits <= '0;
        end else begin
          ref_i_digits <= i_digits;
          ref_q_digits <= q_digits;
        end
      end
    end
  end

endmodule
