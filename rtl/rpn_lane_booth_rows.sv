// ============================================================================
// rpn_lane_booth_rows.sv  Booth partial-product rows of one product
// ============================================================================
// A negative digit inverts its row, and the matching +1 is collected in
// the last row at the digit's weight. Rows are not sign-extended. Each keeps
// its own bits with the sign bit inverted, which leaves a constant of
// -2^A_WIDTH at the row's weight, and the sum of these constants is added
// into the last row as well.
module rpn_lane_booth_rows #(
  parameter int A_WIDTH = 16,
  parameter int DIGITS  = 8,
  parameter int WIDTH   = 34
) (
  input  logic signed [A_WIDTH-1:0]  multiplicand,
  input  logic [3*DIGITS-1:0]        digits,
  output logic [DIGITS:0][WIDTH-1:0] rows
);

  function automatic logic [WIDTH-1:0] sign_constant();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int index = 0; index < DIGITS; index++) begin
      total = total - (WIDTH'(1) << (A_WIDTH + 2*index));
    end
    return total;
  endfunction

  localparam logic [WIDTH-1:0] SIGN_CONSTANT = sign_constant();

  logic [WIDTH-1:0] negatives;

  for (genvar index = 0; index < DIGITS; index++) begin : g_row
    logic                    one;
    logic                    two;
    logic                    negative;
    logic signed [A_WIDTH:0] selected;
    logic [A_WIDTH:0]        inverted;
    logic [A_WIDTH:0]        offset;

    assign one      = digits[3*index];
    assign two      = digits[3*index + 1];
    assign negative = digits[3*index + 2];

    always_comb begin
      if (one) begin
        selected = (A_WIDTH+1)'(multiplicand);
      end else if (two) begin
        selected = {multiplicand, 1'b0};
      end else begin
        selected = '0;
      end
    end

    assign inverted    = selected ^ {(A_WIDTH+1){negative}};
    assign offset      = {~inverted[A_WIDTH], inverted[A_WIDTH-1:0]};
    assign rows[index] = WIDTH'(offset) << (2*index);

    assign negatives[2*index]     = negative;
    assign negatives[2*index + 1] = 1'b0;
  end

  assign negatives[WIDTH-1:2*DIGITS] = '0;
  assign rows[DIGITS]                = negatives + SIGN_CONSTANT;

endmodule
