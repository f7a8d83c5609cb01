// ============================================================================
// rpn_readout_gray.sv  FIFO pointer with binary and Gray registers
// ============================================================================
module rpn_readout_gray #(
  parameter int WIDTH = 5
) (
  input  logic             clk,
  input  logic             clear,
  input  logic             advance,
  output logic [WIDTH-1:0] count,
  output logic [WIDTH-1:0] gray
);

  logic [WIDTH-1:0] count_next;

  assign count_next = count + WIDTH'(1);

  // Cleared only through the crossing handshake, never by a domain reset.
  // The Gray register feeds synchronizers, so it is a flop with no logic after it.
  always_ff @(posedge clk) begin
    if (clear) begin
      count <= '0;
      gray  <= '0;
    end else if (advance) begin
      count <= count_next;
      gray  <= count_next ^ (count_next >> 1);
    end
  end

endmodule
