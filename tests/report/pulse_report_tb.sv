// ============================================================================
// pulse_report_tb.sv  Pulse report unit bench
// ============================================================================
module pulse_report_tb;

  localparam real         PERIOD      = 8.0;
  localparam logic [15:0] DELAY_RESET = 16'h4000;

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic        clk;
  logic        rst_n = 1'b0;
  logic        update_gate = 1'b0;
  logic [15:0] delay_a = DELAY_RESET;
  logic [15:0] delay_b = DELAY_RESET;
  logic        lock_a = 1'b0;
  logic        lock_b = 1'b0;
  logic        pt_valid;
  logic [1:0]  pt_lock;
  logic [15:0] pt_delay;
  logic [15:0] state_delay_a;
  logic [15:0] state_delay_b;

  initial clk = 1'b0;
  always #(PERIOD / 2) clk = ~clk;

  rpn_pulse_report u_report (
    .clk           (clk),
    .rst_n         (rst_n),
    .update_gate   (update_gate),
    .delay_a       (delay_a),
    .delay_b       (delay_b),
    .lock_a        (lock_a),
    .lock_b        (lock_b),
    .pt_valid      (pt_valid),
    .pt_lock       (pt_lock),
    .pt_delay      (pt_delay),
    .state_delay_a (state_delay_a),
    .state_delay_b (state_delay_b)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================
  int checks = 0;
  int errors = 0;

  task automatic expect_equal(input string what, input logic [31:0] got, input logic [31:0] wanted);
    checks++;
    if (got !== wanted) begin
      errors++;
      $display("MISMATCH %s: %08h, expected %08h at %0t", what, got, wanted, $time);
    end
  endtask

  // The lanes' delay registers one clk cycle old. The lanes hold the reset
  // value while rst_n is low.
  logic [15:0] old_a;
  logic [15:0] old_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      old_a <= DELAY_RESET;
      old_b <= DELAY_RESET;
    end else begin
      old_a <= delay_a;
      old_b <= delay_b;
    end
  end

  // The copies equal the delay registers one clk cycle old, in and out of
  // reset
  always @(negedge clk) begin
    #1;
    expect_equal("state_delay_a", 32'(state_delay_a), 32'(old_a));
    expect_equal("state_delay_b", 32'(state_delay_b), 32'(old_b));
    if (!rst_n) begin
      expect_equal("pt_valid in reset", 32'(pt_valid), 32'd0);
      expect_equal("pt_lock in reset", 32'(pt_lock), 32'd0);
      expect_equal("pt_delay in reset", 32'(pt_delay), 32'd0);
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  task automatic hold_reset(input int cycles);
    @(negedge clk);
    rst_n   = 1'b0;
    delay_a = DELAY_RESET;
    delay_b = DELAY_RESET;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic pulse(input int length, input logic [15:0] end_a, input logic [15:0] end_b);
    @(negedge clk);
    update_gate = 1'b1;
    repeat (length) begin
      @(negedge clk);
      delay_a = delay_a + 16'h0123;
      delay_b = delay_b - 16'h0321;
    end
    delay_a     = end_a;
    delay_b     = end_b;
    lock_a      = 1'b1;
    lock_b      = 1'b0;
    @(negedge clk);
    update_gate = 1'b0;
    @(negedge clk);
    #1;
    expect_equal("pt_valid after the pulse", 32'(pt_valid), 32'd1);
    expect_equal("pt_lock", 32'(pt_lock), 32'b01);
    expect_equal("pt_delay", 32'(pt_delay), 32'({4'd0, end_b[15:12], 4'd0, end_a[15:12]}));
  endtask

  initial begin
    repeat (5) @(negedge clk);
    rst_n = 1'b1;

    // A reset from reset values, then from moved delays, at several lengths
    for (int length = 12; length <= 30; length += 6) begin
      pulse(20, 16'h7A5C, 16'h2B93);
      hold_reset(length);
      repeat (3) @(negedge clk);
    end
    pulse(8, 16'hC001, 16'h1FFE);

    $display("%0d checks", checks);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d of %0d checks", errors, checks);
    end
    $finish;
  end

endmodule
