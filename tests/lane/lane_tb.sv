// ============================================================================
// lane_tb.sv  Alignment lane bench, replays model traces
// ============================================================================
module lane_tb;

  localparam int MAX_REPORTS = 10;

  logic        clk;
  logic        rst_n;
  logic        smp_valid;
  logic [31:0] stim;
  logic [31:0] dut;
  logic        gate;
  logic        pulse_start;
  logic        record_start;
  logic        loop_enable;
  logic [3:0]  loop_shift;
  logic [15:0] delay_init;
  logic [15:0] lock_level;
  logic [15:0] ref_phase;
  logic        ref_ready;
  logic        out_valid;
  logic        out_gate;
  logic [31:0] out_stim;
  logic [31:0] out_dut;
  logic        out_pulse_start;
  logic        out_record_start;
  logic [15:0] delay;
  logic        lock;
  logic        update_gate;

  rpn_align_lane u_lane (
    .clk              (clk),
    .rst_n            (rst_n),
    .smp_valid        (smp_valid),
    .stim             (stim),
    .dut              (dut),
    .gate             (gate),
    .loop_enable      (loop_enable),
    .loop_shift       (loop_shift),
    .delay_init       (delay_init),
    .lock_level       (lock_level),
    .ref_phase        (ref_phase),
    .ref_ready        (ref_ready),
    .out_valid        (out_valid),
    .out_gate         (out_gate),
    .out_stim         (out_stim),
    .out_dut          (out_dut),
    .out_pulse_start  (out_pulse_start),
    .out_record_start (out_record_start),
    .pulse_start      (pulse_start),
    .record_start     (record_start),
    .delay            (delay),
    .lock             (lock),
    .update_gate      (update_gate)
  );

  initial begin
    clk = 1'b0;
    forever #4 clk = ~clk;
  end

  // ==========================================================================
  // Compare
  // ==========================================================================
  int mismatches;
  int cycle;
  int waiting_cycles;

  task automatic expect_value(input string name, input logic [63:0] seen, input logic [63:0] wanted);
    if (seen !== wanted) begin
      mismatches++;
      if (mismatches <= MAX_REPORTS) begin
        $display("MISMATCH cycle %0d %s: rtl %h model %h", cycle, name, seen, wanted);
      end
    end
  endtask

  // ==========================================================================
  // Replay
  // ==========================================================================
  initial begin
    string       path;
    string       line;
    int          file;
    int          fields;
    logic [3:0]  in_flags;
    logic [5:0]  out_flags;
    logic [31:0] want_stim;
    logic [31:0] want_dut;
    logic [15:0] want_delay;
    logic [20:0] want_mu_e1;
    logic [20:0] want_mu_e2_i;
    logic [20:0] want_mu_e2_q;
    logic [20:0] want_mu_e3_i;
    logic [20:0] want_mu_e3_q;
    logic [20:0] want_mu_e4_i;
    logic [20:0] want_mu_e4_q;
    logic [33:0] want_sum_e6;
    logic [33:0] want_carry_e6;
    logic [11:0] want_step_e7;
    logic [25:0] want_error_e7;
    logic        want_gate_e7;
    logic [29:0] want_lock_sum;
    logic [3:0]  want_lock_samples;
    logic [31:0] in_stim;
    logic [31:0] in_dut;
    logic [31:0] control_enable;
    logic [31:0] control_shift;
    logic [31:0] control_init;
    logic [31:0] control_level;
    logic [31:0] control_phase;
    logic [31:0] control_ready;
    logic        waiting;
    logic [15:0] delay_before;

    mismatches = 0;
    cycle = 0;
    waiting_cycles = 0;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "FAIL no +vectors=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "FAIL cannot open %s", path);
    end

    rst_n        = 1'b0;
    smp_valid    = 1'b0;
    stim         = '0;
    dut          = '0;
    gate         = 1'b0;
    pulse_start  = 1'b0;
    record_start = 1'b0;
    loop_enable  = 1'b0;
    loop_shift   = '0;
    delay_init   = 16'h4000;
    lock_level   = '0;
    ref_phase    = '0;
    ref_ready    = 1'b0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;

    while ($fgets(line, file) != 0) begin
      if (line.len() < 2 || line[0] == "#") begin
        continue;
      end

      // Control settings, held until the next c line
      if (line[0] == "c") begin
        fields = $sscanf(line, "c %h %h %h %h %h %h", control_enable, control_shift, control_init,
                         control_level, control_phase, control_ready);
        if (fields != 6) begin
          $fatal(1, "FAIL unreadable line: %s", line);
        end
        loop_enable = control_enable[0];
        loop_shift  = control_shift[3:0];
        delay_init  = control_init[15:0];
        lock_level  = control_level[15:0];
        ref_phase   = control_phase[15:0];
        ref_ready   = control_ready[0];
        continue;
      end

      fields = $sscanf(line, "s %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                       in_flags, in_stim, in_dut, out_flags, want_stim, want_dut, want_delay,
                       want_mu_e1, want_mu_e2_i, want_mu_e2_q, want_mu_e3_i, want_mu_e3_q,
                       want_mu_e4_i, want_mu_e4_q, want_sum_e6, want_carry_e6, want_step_e7,
                       want_error_e7, want_gate_e7, want_lock_sum, want_lock_samples);
      if (fields != 21) begin
        $fatal(1, "FAIL unreadable line: %s", line);
      end

      smp_valid    = in_flags[0];
      gate         = in_flags[1];
      pulse_start  = in_flags[2];
      record_start = in_flags[3];
      stim         = in_stim;
      dut          = in_dut;
      waiting      = loop_enable && !u_lane.ref_ready_q;
      delay_before = u_lane.delay_q;
      @(posedge clk);
      #1;
      cycle++;

      // No delay update while the reference has not settled
      if (waiting) begin
        waiting_cycles++;
        if (delay !== delay_before) begin
          mismatches++;
          $display("MISMATCH cycle %0d: delay %h -> %h before ref_ready", cycle, delay_before, delay);
        end
      end

      // Outputs
      expect_value("out_valid", 64'({out_valid}), 64'(out_flags[0]));
      expect_value("out_gate", 64'({out_gate}), 64'(out_flags[1]));
      expect_value("out_pulse_start", 64'({out_pulse_start}), 64'(out_flags[2]));
      expect_value("out_record_start", 64'({out_record_start}), 64'(out_flags[3]));
      expect_value("lock", 64'({lock}), 64'(out_flags[4]));
      expect_value("update_gate", 64'({update_gate}), 64'(out_flags[5]));
      expect_value("out_stim", 64'({out_stim}), 64'(want_stim));
      expect_value("out_dut", 64'({out_dut}), 64'(want_dut));
      expect_value("delay", 64'({delay}), 64'(want_delay));

      // Loop registers
      expect_value("mu_e1", 64'({u_lane.mu_e1}), 64'(want_mu_e1));
      expect_value("mu_e2_i", 64'({u_lane.u_farrow_i.mu_e2}), 64'(want_mu_e2_i));
      expect_value("mu_e2_q", 64'({u_lane.u_farrow_q.mu_e2}), 64'(want_mu_e2_q));
      expect_value("mu_e3_i", 64'({u_lane.u_farrow_i.mu_e3}), 64'(want_mu_e3_i));
      expect_value("mu_e3_q", 64'({u_lane.u_farrow_q.mu_e3}), 64'(want_mu_e3_q));
      expect_value("mu_e4_i", 64'({u_lane.u_farrow_i.mu_e4}), 64'(want_mu_e4_i));
      expect_value("mu_e4_q", 64'({u_lane.u_farrow_q.mu_e4}), 64'(want_mu_e4_q));
      expect_value("sum_e6", 64'({u_lane.u_detector.sum_e6}), 64'(want_sum_e6));
      expect_value("carry_e6", 64'({u_lane.u_detector.carry_e6}), 64'(want_carry_e6));
      expect_value("step_e7", 64'({u_lane.step_e7}), 64'(want_step_e7));
      expect_value("error_e7", 64'({u_lane.error_e7}), 64'(want_error_e7));
      expect_value("gate_e7", 64'({u_lane.gate_e7}), 64'(want_gate_e7));
      expect_value("delay_q", 64'({u_lane.delay_q}), 64'(want_delay));
      expect_value("lock_sum", 64'({u_lane.lock_sum}), 64'(want_lock_sum));
      expect_value("lock_samples", 64'({u_lane.lock_samples}), 64'(want_lock_samples));
      expect_value("lock_q", 64'({u_lane.lock_q}), 64'(out_flags[4]));
    end
    $fclose(file);

    // An empty or unread case is a failure, never a pass
    if (cycle == 0) begin
      $fatal(1, "FAIL %s holds no cycles", path);
    end
    if (mismatches != 0) begin
      $display("FAIL %s: %0d mismatches in %0d cycles", path, mismatches, cycle);
      $fatal(1);
    end
    $display("PASS %s: %0d cycles, outputs and loop registers match, delay held in %0d cycles before ref_ready",
             path, cycle, waiting_cycles);
    $finish;
  end

endmodule
