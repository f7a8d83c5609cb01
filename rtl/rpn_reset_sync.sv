// ============================================================================
// rpn_reset_sync.sv  Reset synchronizer, both edges on the clock
// ============================================================================
module rpn_reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic first_stage;
  logic second_stage;

  // Assertion is taken on a clock edge too, so that flops reading another
  // domain of the same source see the reset as a timed path. The clock must
  // run while the reset pin is low.
  always_ff @(posedge clk) begin
    first_stage  <= raw_rst_n;
    second_stage <= first_stage;
  end

  // Scan controls the reset pins directly
  assign rst_n = test_mode ? raw_rst_n : second_stage;

endmodule
