// ============================================================================
// rpn_butterfly.sv  Radix-2 DIF butterfly, four-cycle pipeline
// ============================================================================
module rpn_butterfly (
  input  logic        clk,
  input  logic [47:0] a,
  input  logic [47:0] b,
  input  logic        scale,
  input  logic [16:0] twiddle_cos,
  input  logic [17:0] twiddle_plus,
  input  logic [17:0] twiddle_minus,
  output logic [47:0] upper,
  output logic [47:0] lower
);

  // The complex product takes three real products:
  //   re = c (dr + di) - di (c - s),  im = c (dr + di) - dr (c + s)
  // Both are exact integers, so the rounding matches the direct form.

  // --------------------------------------------------------------------------
  // Sum and difference
  // --------------------------------------------------------------------------
  logic signed [24:0] sum_re;
  logic signed [24:0] sum_im;
  logic signed [24:0] diff_re;
  logic signed [24:0] diff_im;
  logic signed [25:0] diff_both;
  logic               scale_1;

  always_ff @(posedge clk) begin
    sum_re    <= 25'($signed(a[23:0])) + 25'($signed(b[23:0]));
    sum_im    <= 25'($signed(a[47:24])) + 25'($signed(b[47:24]));
    diff_re   <= 25'($signed(a[23:0])) - 25'($signed(b[23:0]));
    diff_im   <= 25'($signed(a[47:24])) - 25'($signed(b[47:24]));
    diff_both <= 26'($signed(a[23:0])) + 26'($signed(a[47:24]))
               - 26'($signed(b[23:0])) - 26'($signed(b[47:24]));
    scale_1   <= scale;
  end

  // --------------------------------------------------------------------------
  // Partial products
  // --------------------------------------------------------------------------
  // Each twiddle factor is split into a signed high part and an unsigned low
  // byte, so that every product closes in one cycle.
  logic signed [8:0]  cos_high;
  logic signed [9:0]  plus_high;
  logic signed [9:0]  minus_high;
  logic signed [8:0]  cos_low;
  logic signed [8:0]  plus_low;
  logic signed [8:0]  minus_low;

  assign cos_high   = $signed(twiddle_cos[16:8]);
  assign plus_high  = $signed(twiddle_plus[17:8]);
  assign minus_high = $signed(twiddle_minus[17:8]);
  assign cos_low    = $signed({1'b0, twiddle_cos[7:0]});
  assign plus_low   = $signed({1'b0, twiddle_plus[7:0]});
  assign minus_low  = $signed({1'b0, twiddle_minus[7:0]});

  logic signed [34:0] both_high;
  logic signed [34:0] both_low;
  logic signed [34:0] im_high;
  logic signed [34:0] im_low;
  logic signed [34:0] re_high;
  logic signed [34:0] re_low;
  logic signed [23:0] upper_re_2;
  logic signed [23:0] upper_im_2;
  logic               scale_2;

  always_ff @(posedge clk) begin
    both_high <= 35'(diff_both * cos_high);
    both_low  <= 35'(diff_both * cos_low);
    im_high   <= 35'(diff_im * minus_high);
    im_low    <= 35'(diff_im * minus_low);
    re_high   <= 35'(diff_re * plus_high);
    re_low    <= 35'(diff_re * plus_low);
    scale_2   <= scale_1;
  end

  // Upper output, rounded half up when the stage scales
  always_ff @(posedge clk) begin
    if (scale_1) begin
      upper_re_2 <= 24'((sum_re + 25'sd1) >>> 1);
      upper_im_2 <= 24'((sum_im + 25'sd1) >>> 1);
    end else begin
      upper_re_2 <= sum_re[23:0];
      upper_im_2 <= sum_im[23:0];
    end
  end

  // --------------------------------------------------------------------------
  // Products
  // --------------------------------------------------------------------------
  logic signed [43:0] both_product;
  logic signed [43:0] im_product;
  logic signed [43:0] re_product;
  logic signed [23:0] upper_re_3;
  logic signed [23:0] upper_im_3;
  logic               scale_3;

  always_ff @(posedge clk) begin
    both_product <= (44'(both_high) <<< 8) + 44'(both_low);
    im_product   <= (44'(im_high) <<< 8) + 44'(im_low);
    re_product   <= (44'(re_high) <<< 8) + 44'(re_low);
    upper_re_3   <= upper_re_2;
    upper_im_3   <= upper_im_2;
    scale_3      <= scale_2;
  end

  // --------------------------------------------------------------------------
  // Rounding and output
  // --------------------------------------------------------------------------
  logic signed [43:0] half;
  // verilator lint_off UNUSEDSIGNAL
  logic signed [43:0] re_full;
  logic signed [43:0] im_full;
  // verilator lint_on UNUSEDSIGNAL

  assign half    = scale_3 ? 44'sd32768 : 44'sd16384;
  assign re_full = both_product - im_product + half;
  assign im_full = both_product - re_product + half;

  always_ff @(posedge clk) begin
    upper <= {upper_im_3, upper_re_3};
    if (scale_3) begin
      lower <= {im_full[39:16], re_full[39:16]};
    end else begin
      lower <= {im_full[38:15], re_full[38:15]};
    end
  end

endmodule
