// ============================================================================
// rpn_event_hold.sv  Core-clock event stretched to two cycles
// ============================================================================
module rpn_event_hold (
  input  logic clk,
  input  logic rst_n,
  input  logic strobe,
  output logic held
);

  logic strobe_delayed;

  // s_axil_aclk rises on every second clk edge, so a level of two clk
  // cycles is taken by exactly one s_axil_aclk edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_delayed <= 1'b0;
      held           <= 1'b0;
    end else begin
      strobe_delayed <= strobe;
      held           <= strobe | strobe_delayed;
    end
  end

endmodule
