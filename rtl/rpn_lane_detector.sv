// ============================================================================
// rpn_lane_detector.sv  Timing error detector and loop gain
// ============================================================================
// The detector forms the negated error
//   -e[n] = Re{ y[n-1] conj(x'[n]) - y[n] conj(x'[n-1]) }
// so that a positive result asks for more delay. The four products are
// summed as Booth rows into one carry-save pair at E6. E7 adds the pair,
// scales it by 2^-(12 + loop_shift) with rounding and saturates the step.
// The error divided by 256 goes on to the lock test.
module rpn_lane_detector (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [15:0] y_now_i,
  input  logic signed [15:0] y_now_q,
  input  logic signed [15:0] y_prev_i,
  input  logic signed [15:0] y_prev_q,
  input  logic [23:0]        ref_i_digits,
  input  logic [23:0]        ref_q_digits,
  input  logic [3:0]         loop_shift,
  output logic signed [11:0] step_e7,
  output logic signed [25:0] error_e7
);

  localparam int WIDTH  = 34;
  localparam int DIGITS = 8;
  localparam int ROWS   = 4 * (DIGITS + 1);

  // ==========================================================================
  // E6 products in carry-save form
  // ==========================================================================
  // The previous reference is stored with its digits negated, which turns
  // its two products into subtractions at no cost in the E6 path.
  logic [23:0] ref_prev_i_digits;
  logic [23:0] ref_prev_q_digits;
  logic [23:0] ref_negated_i;
  logic [23:0] ref_negated_q;

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_negate
    assign ref_negated_i[3*digit +: 2] = ref_i_digits[3*digit +: 2];
    assign ref_negated_q[3*digit +: 2] = ref_q_digits[3*digit +: 2];
    assign ref_negated_i[3*digit + 2]  = ref_i_digits[3*digit + 2] ^ (|ref_i_digits[3*digit +: 2]);
    assign ref_negated_q[3*digit + 2]  = ref_q_digits[3*digit + 2] ^ (|ref_q_digits[3*digit +: 2]);
  end

  logic [DIGITS:0][WIDTH-1:0] rows_plus_i;
  logic [DIGITS:0][WIDTH-1:0] rows_plus_q;
  logic [DIGITS:0][WIDTH-1:0] rows_minus_i;
  logic [DIGITS:0][WIDTH-1:0] rows_minus_q;

  // y[n-1] x'[n]
  rpn_lane_booth_rows #(
    .A_WIDTH (16),
    .DIGITS  (DIGITS),
    .WIDTH   (WIDTH)
  ) u_rows_plus_i (
    .multiplicand (y_prev_i),
    .digits       (ref_i_digits),
    .rows         (rows_plus_i)
  );

  rpn_lane_booth_rows #(
    .A_WIDTH (16),
    .DIGITS  (DIGITS),
    .WIDTH   (WIDTH)
  ) u_rows_plus_q (
    .multiplicand (y_prev_q),
    .digits       (ref_q_digits),
    .rows         (rows_plus_q)
  );

  // -y[n] x'[n-1]
  rpn_lane_booth_rows #(
    .A_WIDTH (16),
    .DIGITS  (DIGITS),
    .WIDTH   (WIDTH)
  ) u_rows_minus_i (
    .multiplicand (y_now_i),
    .digits       (ref_prev_i_digits),
    .rows         (rows_minus_i)
  );

  rpn_lane_booth_rows #(
    .A_WIDTH (16),
    .DIGITS  (DIGITS),
    .WIDTH   (WIDTH)
  ) u_rows_minus_q (
    .multiplicand (y_now_q),
    .digits       (ref_prev_q_digits),
    .rows         (rows_minus_q)
  );

  logic [ROWS-1:0][WIDTH-1:0] rows;
  logic [WIDTH-1:0]           sum;
  logic [WIDTH-1:0]           carry;

  assign rows = {rows_minus_q, rows_minus_i, rows_plus_q, rows_plus_i};

  rpn_lane_csa_tree #(
    .ROWS  (ROWS),
    .WIDTH (WIDTH)
  ) u_tree (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

  logic [WIDTH-1:0] sum_e6;
  logic [WIDTH-1:0] carry_e6;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_prev_i_digits <= '0;
      ref_prev_q_digits <= '0;
      sum_e6            <= '0;
      carry_e6          <= '0;
    end else begin
      ref_prev_i_digits <= ref_negated_i;
      ref_prev_q_digits <= ref_negated_q;
      sum_e6            <= sum;
      carry_e6          <= carry;
    end
  end

  // ==========================================================================
  // E7 sum, gain, saturation
  // ==========================================================================
  logic signed [WIDTH-1:0] error;
  logic signed [22:0]      coarse;
  logic signed [22:0]      scaled;
  logic signed [21:0]      halved;
  logic                    overflow;
  logic signed [11:0]      step;

  assign error   = sum_e6 + carry_e6;
  assign coarse  = error[WIDTH-1:11];
  assign scaled  = coarse >>> loop_shift;
  assign halved  = 22'((scaled + 23'sd1) >>> 1);

  assign overflow = (halved[21:11] != {11{halved[21]}});

  always_comb begin
    if (!overflow) begin
      step = halved[11:0];
    end else if (halved[21]) begin
      step = 12'sh800;
    end else begin
      step = 12'sh7FF;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_e7  <= '0;
      error_e7 <= '0;
    end else begin
      step_e7  <= step;
      error_e7 <= 26'(error >>> 8);
    end
  end

endmodule
