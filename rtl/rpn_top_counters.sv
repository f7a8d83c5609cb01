// ============================================================================
// rpn_top_counters.sv  Record, dropped-record and pulse counters
// ============================================================================
module rpn_top_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        record_taken,
  input  logic        record_dropped,
  input  logic        pulse_start,
  output logic [31:0] records,
  output logic [31:0] dropped,
  output logic [31:0] pulses
);

  // All three wrap
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      records <= '0;
    end else if (record_taken) begin
      records <= records + 32'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped <= '0;
    end else if (record_dropped) begin
      dropped <= dropped + 32'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pulses <= '0;
    end else if (pulse_start) begin
      pulses <= pulses + 32'd1;
    end
  end

endmodule
