// ============================================================================
// rpn_twiddle_store.sv  Octant twiddle tables and per-unit fold
// ============================================================================
module rpn_twiddle_store #(
  parameter int BUTTERFLIES = 4
) (
  input  logic                         clk,
  input  logic                         generator_write,
  input  logic [7:0]                   generator_address,
  input  logic [31:0]                  generator_data,
  input  logic [BUTTERFLIES-1:0]       valid,
  input  logic [BUTTERFLIES-1:0][9:0]  exponent,
  output logic [BUTTERFLIES-1:0][16:0] twiddle_cos,
  output logic [BUTTERFLIES-1:0][17:0] twiddle_plus,
  output logic [BUTTERFLIES-1:0][17:0] twiddle_minus,
  output logic                         active
);

  localparam int TABLES = (BUTTERFLIES == 1) ? 1 : 2;

  localparam logic [15:0] DIAGONAL = 16'h5A82;

  function automatic int table_of(input int unit);
    if (BUTTERFLIES >= 3) begin
      return unit / 2;
    end
    return unit;
  endfunction

  // --------------------------------------------------------------------------
  // Table requests
  // --------------------------------------------------------------------------
  // Units that share a table are given exponents 0 or 512 apart, which fold
  // onto the same entry, so the first valid unit of the pair addresses it.
  logic [TABLES-1:0]      request;
  logic [TABLES-1:0][7:0] request_address;

  always_comb begin
    for (int number = 0; number < TABLES; number++) begin
      request[number]         = 1'b0;
      request_address[number] = 8'd0;
      for (int unit = BUTTERFLIES - 1; unit >= 0; unit--) begin
        if (table_of(unit) == number && valid[unit]) begin
          request[number] = 1'b1;
          if (exponent[unit][8]) begin
            request_address[number] = 8'd0 - exponent[unit][7:0];
          end else begin
            request_address[number] = exponent[unit][7:0];
          end
        end
      end
    end
  end

  logic [TABLES-1:0]       table_enable;
  logic [TABLES-1:0][7:0]  table_address;
  logic [TABLES-1:0][31:0] table_data;
  logic                    table_write;
  logic [31:0]             table_write_data;

  always_ff @(posedge clk) begin
    table_write      <= generator_write;
    table_write_data <= generator_data;
    for (int number = 0; number < TABLES; number++) begin
      table_enable[number]  <= generator_write | request[number];
      table_address[number] <= generator_write ? generator_address : request_address[number];
    end
  end

  assign active = |table_enable;

  for (genvar number = 0; number < TABLES; number++) begin : g_table
    rpn_sram_1p256x32 u_table (
      .clk        (clk),
      .enable     (table_enable[number]),
      .write      (table_write),
      .address    (table_address[number]),
      .write_data (table_write_data),
      .read_data  (table_data[number])
    );
  end

  // --------------------------------------------------------------------------
  // Fold controls, aligned with the table data
  // --------------------------------------------------------------------------
  logic [BUTTERFLIES-1:0][2:0] fold_1;
  logic [BUTTERFLIES-1:0][2:0] fold_2;
  logic [BUTTERFLIES-1:0][2:0] fold_3;

  always_ff @(posedge clk) begin
    for (int unit = 0; unit < BUTTERFLIES; unit++) begin
      fold_1[unit] <= {exponent[unit][9:8], exponent[unit][8] && exponent[unit][7:0] == 8'd0};
      fold_2[unit] <= fold_1[unit];
      fold_3[unit] <= fold_2[unit];
    end
  end

  // --------------------------------------------------------------------------
  // Fold to the full half circle
  // --------------------------------------------------------------------------
  // Exponent 256 (45 degrees) lies one past the stored octant and is the
  // constant 0x5A82 for both parts.
  logic [BUTTERFLIES-1:0][15:0]        cos_part;
  logic [BUTTERFLIES-1:0][15:0]        sin_part;
  logic [BUTTERFLIES-1:0]              swap;
  logic [BUTTERFLIES-1:0]              negate;
  logic [BUTTERFLIES-1:0][16:0]        folded_cos;
  logic [BUTTERFLIES-1:0][16:0]        folded_sin;

  always_comb begin
    for (int unit = 0; unit < BUTTERFLIES; unit++) begin
      cos_part[unit] = table_data[table_of(unit)][15:0];
      sin_part[unit] = table_data[table_of(unit)][31:16];
      if (fold_3[unit][0]) begin
        cos_part[unit] = DIAGONAL;
        sin_part[unit] = DIAGONAL;
      end
      swap[unit]   = fold_3[unit][2] ^ fold_3[unit][1];
      negate[unit] = fold_3[unit][2];
      if (swap[unit]) begin
        folded_cos[unit] = {1'b0, sin_part[unit]};
        folded_sin[unit] = {1'b0, cos_part[unit]};
      end else begin
        folded_cos[unit] = {1'b0, cos_part[unit]};
        folded_sin[unit] = {1'b0, sin_part[unit]};
      end
      if (negate[unit]) begin
        folded_cos[unit] = 17'd0 - folded_cos[unit];
      end
    end
  end

  // Cosine, sum and difference
  always_ff @(posedge clk) begin
    for (int unit = 0; unit < BUTTERFLIES; unit++) begin
      twiddle_cos[unit]   <= folded_cos[unit];
      twiddle_plus[unit]  <= 18'($signed(folded_cos[unit])) + 18'($signed(folded_sin[unit]));
      twiddle_minus[unit] <= 18'($signed(folded_cos[unit])) - 18'($signed(folded_sin[unit]));
    end
  end

endmodule
