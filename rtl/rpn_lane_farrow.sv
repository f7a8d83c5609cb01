// ============================================================================
// rpn_lane_farrow.sv  Cubic fractional-delay filter, one component
// ============================================================================
// Catmull-Rom interpolation in Horner form. Coefficients are kept at twice
// their value, so every one of them is a sum of shifted taps. Tap 0 is the
// newest sample, and mu moves the output from tap 1 towards tap 2.
module rpn_lane_farrow (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [15:0] tap0,
  input  logic signed [15:0] tap1,
  input  logic signed [15:0] tap2,
  input  logic signed [15:0] tap3,
  input  logic [20:0]        mu_e1,
  output logic signed [15:0] y_e5
);

  // ==========================================================================
  // E2 coefficients
  // ==========================================================================
  logic signed [16:0] coef1;
  logic signed [19:0] coef2;
  logic signed [18:0] coef3;

  assign coef1 = 17'(tap2) - 17'(tap0);
  assign coef2 = (20'(tap0) <<< 1) - (20'(tap1) <<< 2) - 20'(tap1) + (20'(tap2) <<< 2) - 20'(tap3);
  assign coef3 = (19'(tap1) <<< 1) + 19'(tap1) - (19'(tap2) <<< 1) - 19'(tap2) + 19'(tap3) - 19'(tap0);

  logic signed [15:0] coef0_e2;
  logic signed [16:0] coef1_e2;
  logic signed [19:0] coef2_e2;
  logic signed [18:0] coef3_e2;
  logic [20:0]        mu_e2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef0_e2 <= '0;
      coef1_e2 <= '0;
      coef2_e2 <= '0;
      coef3_e2 <= '0;
      mu_e2    <= '0;
    end else begin
      coef0_e2 <= tap1;
      coef1_e2 <= coef1;
      coef2_e2 <= coef2;
      coef3_e2 <= coef3;
      mu_e2    <= mu_e1;
    end
  end

  // ==========================================================================
  // E3 v1 = c3 mu + c2
  // ==========================================================================
  logic signed [20:0] v1;

  rpn_lane_horner_step #(
    .IN_WIDTH  (19),
    .ADD_WIDTH (20),
    .OUT_WIDTH (21)
  ) u_step1 (
    .multiplicand (coef3_e2),
    .mu_digits    (mu_e2),
    .addend       (coef2_e2),
    .result       (v1)
  );

  logic signed [20:0] v1_e3;
  logic signed [16:0] coef1_e3;
  logic signed [15:0] coef0_e3;
  logic [20:0]        mu_e3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      v1_e3    <= '0;
      coef1_e3 <= '0;
      coef0_e3 <= '0;
      mu_e3    <= '0;
    end else begin
      v1_e3    <= v1;
      coef1_e3 <= coef1_e2;
      coef0_e3 <= coef0_e2;
      mu_e3    <= mu_e2;
    end
  end

  // ==========================================================================
  // E4 v2 = v1 mu + c1
  // ==========================================================================
  logic signed [20:0] v2;

  rpn_lane_horner_step #(
    .IN_WIDTH  (21),
    .ADD_WIDTH (17),
    .OUT_WIDTH (21)
  ) u_step2 (
    .multiplicand (v1_e3),
    .mu_digits    (mu_e3),
    .addend       (coef1_e3),
    .result       (v2)
  );

  logic signed [20:0] v2_e4;
  logic signed [15:0] coef0_e4;
  logic [20:0]        mu_e4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      v2_e4    <= '0;
      coef0_e4 <= '0;
      mu_e4    <= '0;
    end else begin
      v2_e4    <= v2;
      coef0_e4 <= coef0_e3;
      mu_e4    <= mu_e3;
    end
  end

  // ==========================================================================
  // E5 y = v2 mu + c0, rounded and saturated
  // ==========================================================================
  // The addend 2 c0 + 1 carries the half LSB that rounds the final halving.
  logic signed [16:0] coef0_rounded;
  logic signed [20:0] doubled;
  logic signed [19:0] halved;
  logic               overflow;
  logic signed [15:0] y;

  assign coef0_rounded = {coef0_e4, 1'b1};

  rpn_lane_horner_step #(
    .IN_WIDTH  (21),
    .ADD_WIDTH (17),
    .OUT_WIDTH (21)
  ) u_step3 (
    .multiplicand (v2_e4),
    .mu_digits    (mu_e4),
    .addend       (coef0_rounded),
    .result       (doubled)
  );

  assign halved   = 20'(doubled >>> 1);
  assign overflow = (halved[19:15] != {5{halved[19]}});

  always_comb begin
    if (!overflow) begin
      y = halved[15:0];
    end else if (halved[19]) begin
      y = 16'sh8000;
    end else begin
      y = 16'sh7FFF;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_e5 <= '0;
    end else begin
      y_e5 <= y;
    end
  end

endmodule
