// ============================================================================
// rpn_pulse_report.sv  Per-pulse lock and delay outputs
// ============================================================================
module rpn_pulse_report (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        update_gate,
  input  logic [15:0] delay_a,
  input  logic [15:0] delay_b,
  input  logic        lock_a,
  input  logic        lock_b,
  output logic        pt_valid,
  output logic [1:0]  pt_lock,
  output logic [15:0] pt_delay,
  output logic [15:0] state_delay_a,
  output logic [15:0] state_delay_b
);

  logic update_gate_before;
  logic pulse_end;

  // Pulse end at the update stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_gate_before <= 1'b0;
    end else begin
      update_gate_before <= update_gate;
    end
  end

  assign pulse_end = update_gate_before & ~update_gate;

  // Pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pt_valid <= 1'b0;
    end else begin
      pt_valid <= pulse_end;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pt_lock  <= '0;
      pt_delay <= '0;
    end else if (pulse_end) begin
      pt_lock  <= {lock_b, lock_a};
      pt_delay <= {4'd0, delay_b[15:12], 4'd0, delay_a[15:12]};
    end
  end

  // The register bank reads these copies, so the loop registers carry one
  // extra load next to the lanes instead of a wire to the east edge. They
  // reset to the delay registers' own reset value, so DELAY reads the same
  // in and out of reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_delay_a <= 16'h4000;
      state_delay_b <= 16'h4000;
    end else begin
      state_delay_a <= delay_a;
      state_delay_b <= delay_b;
    end
  end

endmodule
