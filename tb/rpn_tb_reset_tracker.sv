// ============================================================================
// rpn_tb_reset_tracker.sv  Reset window of one clock domain
// ============================================================================
module rpn_tb_reset_tracker #(
  parameter int ACT_EDGES     = 2,
  parameter int RELEASE_EDGES = 3,
  parameter int LIVE_EDGES    = 3
) (
  input  logic clk,
  input  logic reset_pin_n,
  output logic blocked,    // port outputs must show no transfer
  output logic active,     // reset has acted and the port may transfer
  output logic live        // port must be ready
);

  // Counts of earlier edges in the present low or high interval, so a
  // monitor sampling at an edge sees the edges before it. With edge 1 the
  // first edge that sees the pin low, the logic enters reset just after
  // edge 2, so outputs sampled at edge 3 are reset values. With edge 1 the
  // first edge that sees the pin high, the logic leaves reset just after
  // edge 2 and its outputs may change from edge 3 on, so a transfer can
  // complete at edge 4 at the earliest.
  int low_edges  = 0;
  int high_edges = 0;
  bit acted      = 0;

  always @(posedge clk) begin
    if (!reset_pin_n) begin
      low_edges  <= (low_edges < 1000000) ? low_edges + 1 : low_edges;
      high_edges <= 0;
      if (low_edges + 1 >= ACT_EDGES) begin
        acted <= 1;
      end
    end else begin
      high_edges <= (high_edges < 1000000) ? high_edges + 1 : high_edges;
      low_edges  <= 0;
    end
  end

  assign blocked = (!reset_pin_n && low_edges >= ACT_EDGES) ||
                   (reset_pin_n && acted && high_edges < RELEASE_EDGES);
  assign active  = reset_pin_n && acted && high_edges >= RELEASE_EDGES;
  assign live    = reset_pin_n && acted && high_edges >= LIVE_EDGES;

endmodule
