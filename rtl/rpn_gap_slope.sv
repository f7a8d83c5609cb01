// ============================================================================
// rpn_gap_slope.sv  Long-gap slope divider and correction ramp
// ============================================================================
module rpn_gap_slope (
  input  logic        clk,
  input  logic        divide_load,
  input  logic        divide_step,
  input  logic        slope_load,
  input  logic        multiply_load,
  input  logic        multiply_step,
  input  logic        advance,
  input  logic [15:0] delta,
  input  logic [15:0] span,
  input  logic [23:0] ramp_factor,
  input  logic [23:0] step_factor,
  input  logic [3:0]  shift,
  output logic [17:0] correction
);

  // ==========================================================================
  // Slope: delta * 2^24 / span, one quotient bit a cycle
  // ==========================================================================
  logic [39:0] quotient;
  logic [15:0] remainder;
  logic [15:0] divisor;
  logic        negative;
  logic [16:0] partial;
  logic        fits;

  assign partial = {remainder, quotient[39]};
  assign fits    = (partial >= {1'b0, divisor});

  always_ff @(posedge clk) begin
    if (divide_load) begin
      quotient  <= {(delta[15] ? -delta : delta), 24'h000000};
      remainder <= '0;
      divisor   <= span;
      negative  <= delta[15];
    end else if (divide_step) begin
      if (fits) begin
        remainder <= 16'(partial - {1'b0, divisor});
        quotient  <= {quotient[38:0], 1'b1};
      end else begin
        remainder <= partial[15:0];
        quotient  <= {quotient[38:0], 1'b0};
      end
    end
  end

  // A long gap spans at least 34 samples, so the quotient stays below 2^34.
  // The signed slope gets a register of its own, which keeps the negation
  // out of the product adders.
  logic signed [34:0] slope;

  always_ff @(posedge clk) begin
    if (slope_load) begin
      slope <= negative ? -$signed({1'b0, quotient[33:0]}) : $signed({1'b0, quotient[33:0]});
    end
  end

  // ==========================================================================
  // Products and ramp
  // ==========================================================================
  logic signed [58:0] ramp;
  logic signed [58:0] step;
  logic        [23:0] ramp_operand;
  logic        [23:0] step_operand;
  logic signed [58:0] slope_wide;

  assign slope_wide = 59'(slope);

  always_ff @(posedge clk) begin
    if (multiply_load) begin
      ramp         <= '0;
      step         <= '0;
      ramp_operand <= ramp_factor;
      step_operand <= step_factor;
    end else if (multiply_step) begin
      ramp         <= (ramp <<< 1) + (ramp_operand[23] ? slope_wide : 59'sd0);
      step         <= (step <<< 1) + (step_operand[23] ? slope_wide : 59'sd0);
      ramp_operand <= {ramp_operand[22:0], 1'b0};
      step_operand <= {step_operand[22:0], 1'b0};
    end else if (advance) begin
      ramp <= ramp + step;
    end
  end

  // ==========================================================================
  // Correction in record word LSBs
  // ==========================================================================
  // The ramp carries 24 fraction bits of slope and the record word scale
  // 2^(4 - shift), so the word LSB sits at bit 20 + shift. Shifting to the
  // half LSB first leaves only a short increment for the rounding.
  logic signed [39:0] halves;
  logic signed [39:0] shifted;
  logic        [5:0]  point;

  assign point   = 6'd19 + {2'b00, shift};
  assign halves  = 40'(ramp >>> point);
  assign shifted = (halves + 40'sd1) >>> 1;

  always_comb begin
    if (shifted > 40'sd131071) begin
      correction = 18'h1FFFF;
    end else if (shifted < -40'sd131072) begin
      correction = 18'h20000;
    end else begin
      correction = shifted[17:0];
    end
  end

endmodule
