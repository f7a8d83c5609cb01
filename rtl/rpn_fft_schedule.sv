// ============================================================================
// rpn_fft_schedule.sv  Butterflies of one issue cycle, per unit
// ============================================================================
module rpn_fft_schedule #(
  parameter int BUTTERFLIES = 4
) (
  input  logic [3:0]                   stage,
  input  logic [9:0]                   step,
  output logic [BUTTERFLIES-1:0]       valid,
  output logic [BUTTERFLIES-1:0][10:0] lower,
  output logic [BUTTERFLIES-1:0][9:0]  exponent,
  output logic [10:0]                  span
);

  // --------------------------------------------------------------------------
  // Stage geometry
  // --------------------------------------------------------------------------
  // Bit p pairs the operands. A cycle's butterflies differ in the two bits
  // next to p, so their twiddles are equal or 90 degrees apart and their
  // banks are distinct.
  logic [3:0] p;
  logic [3:0] low;
  logic [3:0] partner_a;
  logic [3:0] partner_b;

  assign p         = 4'd11 - stage;
  assign low       = (p == 4'd0) ? 4'd0 : p - 4'd1;
  assign partner_a = (p == 4'd0) ? 4'd1 : p - 4'd1;
  assign partner_b = (p == 4'd0) ? 4'd2 : p + 4'd1;
  assign span      = 11'd1 << p;

  // Pair class of each bank in this stage, two bits per bank
  logic [15:0] class_table;

  always_comb begin
    case (p)
      4'd0:    class_table = 16'hFA50;
      4'd1:    class_table = 16'hEE44;
      4'd2:    class_table = 16'hD8D8;
      4'd3:    class_table = 16'hF5A0;
      4'd4:    class_table = 16'hEE44;
      4'd5:    class_table = 16'h8DD8;
      4'd6:    class_table = 16'h5FA0;
      4'd7:    class_table = 16'hEE44;
      4'd8:    class_table = 16'hD8D8;
      default: class_table = 16'hF5A0;
    endcase
  end

  // --------------------------------------------------------------------------
  // Coset and class of each unit
  // --------------------------------------------------------------------------
  logic [BUTTERFLIES-1:0][7:0] coset;
  logic [BUTTERFLIES-1:0][1:0] wanted;
  logic [BUTTERFLIES-1:0]      member_valid;
  logic [7:0]                  frame_base;

  assign frame_base = 8'({step[9:2], 1'b0}) + 8'(step[9:2]);

  always_comb begin
    for (int unit = 0; unit < BUTTERFLIES; unit++) begin
      coset[unit]        = step[7:0];
      wanted[unit]       = 2'(unit);
      member_valid[unit] = 1'b1;
      if (BUTTERFLIES == 2) begin
        coset[unit]  = step[8:1];
        wanted[unit] = {step[0], 1'(unit)};
      end else if (BUTTERFLIES == 1) begin
        coset[unit]  = step[9:2];
        wanted[unit] = step[1:0];
      end else if (BUTTERFLIES == 3) begin
        // Frames of four cycles over three cosets. Units 0 and 1 take the
        // first two cosets a class pair at a time, unit 2 the third coset.
        if (unit < 2) begin
          coset[unit]  = frame_base + 8'(step[1]);
          wanted[unit] = {step[0], 1'(unit)};
          if (frame_base == 8'd255 && step[1:0] == 2'd1 && unit == 0) begin
            member_valid[unit] = 1'b0;
          end
        end else begin
          coset[unit] = frame_base + 8'd2;
          case (step[1:0])
            2'd0:    wanted[unit] = 2'd2;
            2'd1:    wanted[unit] = 2'd0;
            2'd2:    wanted[unit] = 2'd3;
            default: wanted[unit] = 2'd1;
          endcase
          if (frame_base == 8'd255) begin
            coset[unit]        = 8'd255;
            member_valid[unit] = (step[1:0] == 2'd0);
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Lower index and twiddle exponent
  // --------------------------------------------------------------------------
  logic [BUTTERFLIES-1:0][10:0] base;
  logic [BUTTERFLIES-1:0][2:0]  base_bank;
  logic [BUTTERFLIES-1:0][1:0]  flip;

  always_comb begin
    for (int unit = 0; unit < BUTTERFLIES; unit++) begin
      base[unit] = (11'(coset[unit]) & ((11'd1 << low) - 11'd1))
                 | ((11'(coset[unit]) >> low) << (low + 4'd3));
      base_bank[unit][0] = base[unit][0] ^ base[unit][3] ^ base[unit][6] ^ base[unit][9];
      base_bank[unit][1] = base[unit][1] ^ base[unit][4] ^ base[unit][5] ^ base[unit][7] ^ base[unit][10];
      base_bank[unit][2] = base[unit][2] ^ base[unit][5] ^ base[unit][8];
      flip[unit] = wanted[unit] ^ class_table[2 * base_bank[unit] +: 2];

      if (stage == 4'd1) begin
        // Stage 1 order
        valid[unit] = 1'b0;
        lower[unit] = 11'd0;
        if (BUTTERFLIES == 1) begin
          valid[unit] = 1'b1;
          lower[unit] = {1'b0, step};
        end else if (unit == 0) begin
          valid[unit] = 1'b1;
          lower[unit] = {1'b0, step[8:0], 1'b0};
        end else if (unit == (BUTTERFLIES == 2 ? 1 : 2)) begin
          valid[unit] = 1'b1;
          lower[unit] = {1'b0, step[8:0], 1'b1};
        end
      end else begin
        valid[unit] = member_valid[unit];
        lower[unit] = base[unit]
                    | (11'(flip[unit][0]) << partner_a)
                    | (11'(flip[unit][1]) << partner_b);
      end

      exponent[unit] = 10'(lower[unit] << (4'd10 - p));
    end
  end

endmodule
