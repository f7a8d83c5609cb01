// ============================================================================
// rpn_lane_booth_recode.sv  Radix-4 Booth recoding of a multiplier
// ============================================================================
// Each digit is packed as {negative, two, one}. A zero digit is all zeros,
// so a negated copy flips the negative bit only where one or two is set.
module rpn_lane_booth_recode #(
  parameter int WIDTH       = 16,
  parameter int DIGITS      = 8,
  parameter bit SIGNED_CODE = 1'b1
) (
  input  logic [WIDTH-1:0]    value,
  output logic [3*DIGITS-1:0] digits
);

  logic [2*DIGITS-1:0] wide;
  logic [2*DIGITS:0]   extended;

  if (SIGNED_CODE) begin : g_signed
    assign wide = (2*DIGITS)'($signed(value));
  end else begin : g_unsigned
    assign wide = (2*DIGITS)'(value);
  end

  assign extended = {wide, 1'b0};

  for (genvar index = 0; index < DIGITS; index++) begin : g_digit
    logic [2:0] triple;
    assign triple = extended[2*index+2 -: 3];
    assign digits[3*index]     = triple[1] ^ triple[0];
    assign digits[3*index + 1] = (triple == 3'b011) | (triple == 3'b100);
    assign digits[3*index + 2] = triple[2] & ~(triple[1] & triple[0]);
  end

endmodule
