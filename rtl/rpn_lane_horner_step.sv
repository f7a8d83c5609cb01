// ============================================================================
// rpn_lane_horner_step.sv  One Horner step, addend plus rounded product
// ============================================================================
// result = addend + floor((multiplicand * mu + 2048) / 4096), with mu given
// as seven Booth digits. The addend and the rounding constant enter the
// carry-save tree as one row, so the step costs a single carry-propagate add.
module rpn_lane_horner_step #(
  parameter int IN_WIDTH  = 21,
  parameter int ADD_WIDTH = 20,
  parameter int OUT_WIDTH = 21
) (
  input  logic signed [IN_WIDTH-1:0]  multiplicand,
  input  logic [20:0]                 mu_digits,
  input  logic signed [ADD_WIDTH-1:0] addend,
  output logic signed [OUT_WIDTH-1:0] result
);

  localparam int FRACTION = 12;
  localparam int DIGITS   = 7;
  localparam int WIDTH    = OUT_WIDTH + FRACTION;
  localparam int ROWS     = DIGITS + 2;

  logic [DIGITS:0][WIDTH-1:0] product_rows;
  logic [ROWS-1:0][WIDTH-1:0] rows;
  logic [OUT_WIDTH-1:0]       addend_wide;
  logic [WIDTH-1:0]           sum;
  logic [WIDTH-1:0]           carry;

  rpn_lane_booth_rows #(
    .A_WIDTH (IN_WIDTH),
    .DIGITS  (DIGITS),
    .WIDTH   (WIDTH)
  ) u_rows (
    .multiplicand (multiplicand),
    .digits       (mu_digits),
    .rows         (product_rows)
  );

  // Addend row with the rounding half
  assign addend_wide = OUT_WIDTH'(addend);
  assign rows        = {{addend_wide, 12'h800}, product_rows};

  rpn_lane_csa_tree #(
    .ROWS  (ROWS),
    .WIDTH (WIDTH)
  ) u_tree (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

  assign result = OUT_WIDTH'((sum + carry) >> FRACTION);

endmodule
