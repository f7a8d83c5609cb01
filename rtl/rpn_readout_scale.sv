// ============================================================================
// rpn_readout_scale.sv  Readout scaling of one accumulator part
// ============================================================================
module rpn_readout_scale (
  input  logic        clk,
  input  logic [31:0] value,
  input  logic [15:0] scale,
  input  logic [5:0]  scale_shift,
  output logic [31:0] result
);

  // --------------------------------------------------------------------------
  // Stage 3: bank word
  // --------------------------------------------------------------------------
  logic signed [31:0] value3;

  always_ff @(posedge clk) begin
    value3 <= value;
  end

  // --------------------------------------------------------------------------
  // Stage 4: partial products on the scale bytes
  // --------------------------------------------------------------------------
  logic signed [8:0]  scale_low;
  logic signed [8:0]  scale_high;
  logic signed [40:0] low4;
  logic signed [40:0] high4;

  assign scale_low  = {1'b0, scale[7:0]};
  assign scale_high = {1'b0, scale[15:8]};

  always_ff @(posedge clk) begin
    low4  <= value3 * scale_low;
    high4 <= value3 * scale_high;
  end

  // --------------------------------------------------------------------------
  // Stage 5: product with the rounding half
  // --------------------------------------------------------------------------
  // value * scale lies within +-2^47, so 49 bits hold it with the half added
  logic signed [48:0] product;
  logic signed [48:0] half;
  logic signed [48:0] total5;
  logic               vanish5;

  assign product = {high4, 8'd0} + {{8{low4[40]}}, low4};
  assign half    = (scale_shift == 6'd0) ? 49'sd0 : 49'sd1 <<< (scale_shift - 6'd1);

  always_ff @(posedge clk) begin
    total5  <= product + half;
    vanish5 <= scale_shift >= 6'd48;
  end

  // --------------------------------------------------------------------------
  // Shift and saturate
  // --------------------------------------------------------------------------
  // A shift of 48 or more rounds every product to zero
  logic signed [48:0] shifted;

  assign shifted = total5 >>> scale_shift;

  always_comb begin
    if (vanish5) begin
      result = 32'd0;
    end else if (shifted > 49'sh0_7FFF_FFFF) begin
      result = 32'h7FFF_FFFF;
    end else if (shifted < -49'sh0_8000_0000) begin
      result = 32'h8000_0000;
    end else begin
      result = shifted[31:0];
    end
  end

endmodule
