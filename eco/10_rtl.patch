--- a/design.json
+++ b/design.json
@@ -19,6 +19,7 @@
     "rtl/rpn_lane_booth_rows.sv",
     "rtl/rpn_lane_csa_tree.sv",
     "rtl/rpn_lane_detector.sv",
+    "rtl/rpn_lane_eco_step.sv",
     "rtl/rpn_lane_farrow.sv",
     "rtl/rpn_lane_horner_step.sv",
     "rtl/rpn_lane_rotator.sv",
--- a/rtl/rpn_align_lane.sv
+++ b/rtl/rpn_align_lane.sv
@@ -206,7 +206,22 @@
   logic [15:0]        delay_start;
   logic [15:0]        delay_next;
 
-  assign delay_sum = $signed({1'b0, delay_q}) + 17'(step_e7);
+  // Step hold and halving after a gate edge
+  // The counter runs whatever loop_enable and ref_ready are, and a slot with
+  // the gate at 0 clears it.
+  logic [4:0]         pulse_count;
+  logic [4:0]         pulse_count_next;
+  logic signed [11:0] step_selected;
+
+  rpn_lane_eco_step u_eco_step (
+    .gate_e7          (gate_e7),
+    .pulse_count      (pulse_count),
+    .step_e7          (step_e7),
+    .pulse_count_next (pulse_count_next),
+    .step_selected    (step_selected)
+  );
+
+  assign delay_sum = $signed({1'b0, delay_q}) + 17'(step_selected);
 
   always_comb begin
     if (delay_sum[16]) begin
@@ -246,12 +261,14 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       delay_q       <= DELAY_RESET;
+      pulse_count   <= '0;
       lock_sum      <= '0;
       lock_samples  <= '0;
       lock_q        <= 1'b0;
       update_gate_q <= 1'b0;
     end else begin
       delay_q       <= delay_next;
+      pulse_count   <= pulse_count_next;
       update_gate_q <= gate_e7;
       if (!loop_enable || !ref_ready_q) begin
         lock_sum     <= '0;
--- a/rtl/rpn_lane_eco_step.sv
+++ b/rtl/rpn_lane_eco_step.sv
@@ -0,0 +1,53 @@
+// ============================================================================
+// rpn_lane_eco_step.sv  Step hold and halving after a gate edge
+// ============================================================================
+module rpn_lane_eco_step (
+  input  logic               gate_e7,
+  input  logic [4:0]         pulse_count,
+  input  logic signed [11:0] step_e7,
+  output logic [4:0]         pulse_count_next,
+  output logic signed [11:0] step_selected
+);
+
+  localparam logic [4:0] HOLD_END = 5'd4;
+  localparam logic [4:0] HALF_END = 5'd16;
+
+  // ==========================================================================
+  // Gated samples since the gate was last 0
+  // ==========================================================================
+  // Counts 17 to 31 never occur. They load 16 and take the full step, so
+  // that every state of the register has a defined successor.
+  always_comb begin
+    if (!gate_e7) begin
+      pulse_count_next = '0;
+    end else if (pulse_count >= HALF_END) begin
+      pulse_count_next = HALF_END;
+    end else begin
+      pulse_count_next = pulse_count + 5'd1;
+    end
+  end
+
+  // ==========================================================================
+  // Step selection
+  // ==========================================================================
+  // The half step rounds toward zero, because a floor would bias the delay
+  // downward under a constant carrier. A negative odd step gets its LSB back
+  // after the shift.
+  logic [11:0] step_shifted;
+  logic [11:0] step_half;
+
+  assign step_shifted = {step_e7[11], step_e7[11:1]};
+  assign step_half    = step_shifted + {11'd0, step_e7[11] & step_e7[0]};
+
+  // The hold is a zero step into the unchanged adder and limit
+  always_comb begin
+    if (pulse_count < HOLD_END) begin
+      step_selected = '0;
+    end else if (pulse_count < HALF_END) begin
+      step_selected = step_half;
+    end else begin
+      step_selected = step_e7;
+    end
+  end
+
+endmodule
