// ============================================================================
// rpn_xspec_product.sv  Unpacked cross product A conj(B), rounded
// ============================================================================
module rpn_xspec_product (
  input  logic               clk,
  input  logic [4:0]         average_log,
  input  logic [47:0]        xk,
  input  logic [47:0]        xnk,
  output logic signed [32:0] word_re,
  output logic signed [32:0] word_im
);

  // --------------------------------------------------------------------------
  // Stage 0: unload registers
  // --------------------------------------------------------------------------
  logic signed [23:0] x_re0;
  logic signed [23:0] x_im0;
  logic signed [23:0] y_re0;
  logic signed [23:0] y_im0;

  always_ff @(posedge clk) begin
    x_re0 <= xk[23:0];
    x_im0 <= xk[47:24];
    y_re0 <= xnk[23:0];
    y_im0 <= xnk[47:24];
  end

  // --------------------------------------------------------------------------
  // Stage 1: unpacking sums
  // --------------------------------------------------------------------------
  // 2A = X + conj(Y) = sr + j di and 2 conj(B) = si + j dr, with
  // sr = x_re + y_re, dr = x_re - y_re, si = x_im + y_im, di = x_im - y_im.
  // Their product 4 A conj(B) takes three real products:
  // k1 = si (sr + di), k2 = sr (dr - si), k3 = di (si + dr),
  // Re = k1 - k3, Im = k1 + k2.
  logic signed [25:0] x_re_wide;
  logic signed [25:0] x_im_wide;
  logic signed [25:0] y_re_wide;
  logic signed [25:0] y_im_wide;

  assign x_re_wide = {{2{x_re0[23]}}, x_re0};
  assign x_im_wide = {{2{x_im0[23]}}, x_im0};
  assign y_re_wide = {{2{y_re0[23]}}, y_re0};
  assign y_im_wide = {{2{y_im0[23]}}, y_im0};

  logic signed [24:0] sum_re1;
  logic signed [24:0] sum_im1;
  logic signed [24:0] diff_im1;
  logic signed [25:0] factor_1;
  logic signed [25:0] factor_2;
  logic signed [25:0] factor_3;

  always_ff @(posedge clk) begin
    sum_re1  <= {x_re0[23], x_re0} + {y_re0[23], y_re0};
    sum_im1  <= {x_im0[23], x_im0} + {y_im0[23], y_im0};
    diff_im1 <= {x_im0[23], x_im0} - {y_im0[23], y_im0};
    factor_1 <= x_re_wide + y_re_wide + x_im_wide - y_im_wide;
    factor_2 <= x_re_wide - y_re_wide - x_im_wide - y_im_wide;
    factor_3 <= x_im_wide + y_im_wide + x_re_wide - y_re_wide;
  end

  // --------------------------------------------------------------------------
  // Stage 2: three products, each in two halves of the second factor
  // --------------------------------------------------------------------------
  logic signed [13:0] factor_1_low;
  logic signed [13:0] factor_2_low;
  logic signed [13:0] factor_3_low;
  logic signed [12:0] factor_1_high;
  logic signed [12:0] factor_2_high;
  logic signed [12:0] factor_3_high;

  assign factor_1_low  = {1'b0, factor_1[12:0]};
  assign factor_2_low  = {1'b0, factor_2[12:0]};
  assign factor_3_low  = {1'b0, factor_3[12:0]};
  assign factor_1_high = factor_1[25:13];
  assign factor_2_high = factor_2[25:13];
  assign factor_3_high = factor_3[25:13];

  logic signed [38:0] low_1;
  logic signed [38:0] low_2;
  logic signed [38:0] low_3;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [37:0] high_1;
  logic signed [37:0] high_2;
  logic signed [37:0] high_3;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    low_1  <= sum_im1 * factor_1_low;
    low_2  <= sum_re1 * factor_2_low;
    low_3  <= diff_im1 * factor_3_low;
    high_1 <= sum_im1 * factor_1_high;
    high_2 <= sum_re1 * factor_2_high;
    high_3 <= diff_im1 * factor_3_high;
  end

  // --------------------------------------------------------------------------
  // Stage 3: real and imaginary parts with the rounding half
  // --------------------------------------------------------------------------
  // The record word is round(A conj(B) / 2^(15+L)), so 4 A conj(B) drops
  // 17+L bits. Both parts lie within +-2^48 and are formed modulo 2^50,
  // which also lets the top bits of the high halves go.
  logic signed [49:0] half;
  logic signed [49:0] product_1;
  logic signed [49:0] product_2;
  logic signed [49:0] product_3;

  assign half      = 50'sd1 <<< (6'd16 + {1'b0, average_log});
  assign product_1 = {high_1[36:0], 13'd0} + {{11{low_1[38]}}, low_1};
  assign product_2 = {high_2[36:0], 13'd0} + {{11{low_2[38]}}, low_2};
  assign product_3 = {high_3[36:0], 13'd0} + {{11{low_3[38]}}, low_3};

  // Low bits below the rounding point are left unread
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [49:0] re_rounded3;
  logic signed [49:0] im_rounded3;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    re_rounded3 <= product_1 - product_3 + half;
    im_rounded3 <= product_1 + product_2 + half;
  end

  // --------------------------------------------------------------------------
  // Stage 4: drop 17+L bits
  // --------------------------------------------------------------------------
  logic signed [32:0] re_fixed;
  logic signed [32:0] im_fixed;

  assign re_fixed = re_rounded3[49:17];
  assign im_fixed = im_rounded3[49:17];

  always_ff @(posedge clk) begin
    word_re <= re_fixed >>> average_log;
    word_im <= im_fixed >>> average_log;
  end

endmodule
