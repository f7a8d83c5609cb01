// ============================================================================
// phase_tb.sv  Phase chain bench, replays model records and events
// ============================================================================
// The stimulus is rebuilt here from the case's parameters with the same
// integer steps as the generator, so it must change in both places at once.
module phase_tb;

  localparam int PARAM_WORDS  = 128;
  localparam int EXPECT_WORDS = 1 << 16;
  localparam int SINE_POINTS  = 4096;
  localparam int RECORD_WORDS = 2048;
  localparam int MAX_REPORTS  = 10;

  // Parameter file layout
  localparam int P_CYCLES       = 0;
  localparam int P_DECIMATION   = 1;
  localparam int P_READ_WORDS   = 2;
  localparam int P_RUN_ON       = 3;
  localparam int P_RUN_OFF      = 4;
  localparam int P_SEED         = 5;
  localparam int P_STIM_STEP_A  = 6;
  localparam int P_STIM_STEP_B  = 7;
  localparam int P_DRIFT_A      = 8;
  localparam int P_DRIFT_B      = 9;
  localparam int P_OFFSET_A     = 10;
  localparam int P_OFFSET_B     = 11;
  localparam int P_NOISE_A      = 12;
  localparam int P_NOISE_B      = 13;
  localparam int P_QUIET        = 14;
  localparam int P_SEGMENTS     = 15;
  localparam int P_RESTARTS     = 16;
  localparam int P_INTERVAL     = 17;
  localparam int P_RUN_ON_2     = 18;
  localparam int P_LOOP_ON      = 19;
  localparam int P_LOOP_OFF     = 20;
  localparam int P_LOOP_ON_2    = 21;
  localparam int P_BEND_BASE    = 22;
  localparam int BENDS          = 3;
  localparam int P_SEGMENT_BASE = 32;
  localparam int P_RESTART_BASE = 96;

  localparam logic [31:0] NEVER    = 32'hFFFF_FFFF;
  localparam logic [31:0] NO_NOISE = 32'h0000_00FF;

  logic [31:0] params [PARAM_WORDS];
  logic [31:0] expected [EXPECT_WORDS];
  logic [15:0] sine [SINE_POINTS];

  // ==========================================================================
  // Clock and reset
  // ==========================================================================
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = ~clk;

  // ==========================================================================
  // Chain under test
  // ==========================================================================
  logic        in_valid;
  logic        in_gate;
  logic        in_mark;
  logic [15:0] a_stim_i;
  logic [15:0] a_stim_q;
  logic [15:0] a_dut_i;
  logic [15:0] a_dut_q;
  logic [15:0] b_stim_i;
  logic [15:0] b_stim_q;
  logic [15:0] b_dut_i;
  logic [15:0] b_dut_q;
  logic        run;
  logic        restart;
  logic        loop_enable;
  logic [8:0]  decimation;

  logic [15:0] a_stim_phase;
  logic [15:0] a_dut_phase;
  logic [15:0] b_stim_phase;
  logic [15:0] b_dut_phase;
  logic        a_gate;
  logic        a_mark;
  logic        b_gate;
  logic        b_mark;

  /* verilator lint_off PINCONNECTEMPTY */
  rpn_cordic u_cordic_a_stim (
    .clk (clk), .rst_n (rst_n), .test_mode (1'b0), .in_valid (in_valid), .in_gate (in_gate),
    .in_pulse_start (in_mark), .in_record_start (in_mark),
    .in_i (a_stim_i), .in_q (a_stim_q),
    .out_valid (), .out_gate (), .out_pulse_start (), .out_record_start (),
    .out_phase (a_stim_phase)
  );

  rpn_cordic u_cordic_a_dut (
    .clk (clk), .rst_n (rst_n), .test_mode (1'b0), .in_valid (in_valid), .in_gate (in_gate),
    .in_pulse_start (in_mark), .in_record_start (in_mark),
    .in_i (a_dut_i), .in_q (a_dut_q),
    .out_valid (), .out_gate (a_gate), .out_pulse_start (), .out_record_start (a_mark),
    .out_phase (a_dut_phase)
  );

  rpn_cordic u_cordic_b_stim (
    .clk (clk), .rst_n (rst_n), .test_mode (1'b0), .in_valid (in_valid), .in_gate (in_gate),
    .in_pulse_start (in_mark), .in_record_start (in_mark),
    .in_i (b_stim_i), .in_q (b_stim_q),
    .out_valid (), .out_gate (), .out_pulse_start (), .out_record_start (),
    .out_phase (b_stim_phase)
  );

  rpn_cordic u_cordic_b_dut (
    .clk (clk), .rst_n (rst_n), .test_mode (1'b0), .in_valid (in_valid), .in_gate (in_gate),
    .in_pulse_start (in_mark), .in_record_start (in_mark),
    .in_i (b_dut_i), .in_q (b_dut_q),
    .out_valid (), .out_gate (b_gate), .out_pulse_start (), .out_record_start (b_mark),
    .out_phase (b_dut_phase)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  logic [15:0] ref_phase_a;
  logic [15:0] ref_phase_b;
  logic        ref_ready_a;
  logic        ref_ready_b;
  logic        word_valid;
  logic        word_last;
  logic [1:0]  word_tag;
  logic [10:0] word_index;
  logic [15:0] word_a;
  logic [15:0] word_b;
  logic [8:0]  word_decimation;
  logic        record_abort;
  logic        gap_valid;
  logic [1:0]  gap_tag;
  logic [15:0] gap_delta_a;
  logic [15:0] gap_delta_b;
  logic [15:0] gap_span;
  logic [10:0] gap_first;
  logic [11:0] gap_count;
  logic [23:0] gap_sum_first;
  logic [23:0] gap_sum_second;
  logic [23:0] gap_sum_last;
  logic [8:0]  gap_decimation;
  logic        gap_lost_a;

  // Path B's framing and descriptor geometry equal path A's
  logic        b_word_valid;
  logic        b_word_last;
  logic [1:0]  b_word_tag;
  logic [10:0] b_word_index;
  logic [8:0]  b_word_decimation;
  logic        b_record_abort;
  logic        b_gap_valid;
  logic [1:0]  b_gap_tag;
  logic [15:0] b_gap_span;
  logic [10:0] b_gap_first;
  logic [11:0] b_gap_count;
  logic [23:0] b_gap_sum_first;
  logic [23:0] b_gap_sum_second;
  logic [23:0] b_gap_sum_last;
  logic [8:0]  b_gap_decimation;
  logic        b_gap_lost;

  rpn_phase_path u_path_a (
    .clk (clk), .rst_n (rst_n), .test_mode (1'b0),
    .in_gate (a_gate), .in_record_start (a_mark),
    .stim_phase (a_stim_phase), .dut_phase (a_dut_phase),
    .run (run), .restart (restart), .decimation (decimation), .loop_enable (loop_enable),
    .ref_phase (ref_phase_a), .ref_ready (ref_ready_a),
    .word_valid (word_valid), .word_last (word_last), .word_tag (word_tag),
    .word_index (word_index), .word_data (word_a), .word_decimation (word_decimation),
    .record_abort (record_abort),
    .gap_valid (gap_valid), .gap_tag (gap_tag), .gap_delta (gap_delta_a),
    .gap_span (gap_span), .gap_first (gap_first), .gap_count (gap_count),
    .gap_sum_first (gap_sum_first), .gap_sum_second (gap_sum_second),
    .gap_sum_last (gap_sum_last), .gap_decimation (gap_decimation),
    .gap_lost (gap_lost_a)
  );

  rpn_phase_path u_path_b (
    .clk (clk), .rst_n (rst_n), .test_mode (1'b0),
    .in_gate (b_gate), .in_record_start (b_mark),
    .stim_phase (b_stim_phase), .dut_phase (b_dut_phase),
    .run (run), .restart (restart), .decimation (decimation), .loop_enable (loop_enable),
    .ref_phase (ref_phase_b), .ref_ready (ref_ready_b),
    .word_valid (b_word_valid), .word_last (b_word_last), .word_tag (b_word_tag),
    .word_index (b_word_index), .word_data (word_b), .word_decimation (b_word_decimation),
    .record_abort (b_record_abort),
    .gap_valid (b_gap_valid), .gap_tag (b_gap_tag), .gap_delta (gap_delta_b),
    .gap_span (b_gap_span), .gap_first (b_gap_first), .gap_count (b_gap_count),
    .gap_sum_first (b_gap_sum_first), .gap_sum_second (b_gap_sum_second),
    .gap_sum_last (b_gap_sum_last), .gap_decimation (b_gap_decimation),
    .gap_lost (b_gap_lost)
  );

  logic         record_done;
  logic [3:0]   rb_rd_en;
  logic [35:0]  rb_rd_addr;
  logic [127:0] rb_rd_data;
  logic         gap_lost;

  rpn_record_buf u_record_buf (
    .clk (clk), .rst_n (rst_n),
    .word_valid (word_valid), .word_last (word_last), .word_tag (word_tag),
    .word_index (word_index), .word_decimation (word_decimation),
    .record_abort (record_abort), .word_a (word_a), .word_b (word_b),
    .gap_valid (gap_valid), .gap_tag (gap_tag), .gap_delta_a (gap_delta_a),
    .gap_delta_b (gap_delta_b), .gap_span (gap_span), .gap_first (gap_first),
    .gap_count (gap_count), .gap_sum_first (gap_sum_first),
    .gap_sum_second (gap_sum_second), .gap_sum_last (gap_sum_last),
    .gap_decimation (gap_decimation), .gap_lost_in (gap_lost_a),
    .record_done (record_done), .rb_rd_en (rb_rd_en), .rb_rd_addr (rb_rd_addr),
    .rb_rd_data (rb_rd_data), .gap_lost (gap_lost)
  );

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  logic [31:0] random_state;
  logic [31:0] draw [4];
  logic [31:0] stim_angle_a;
  logic [31:0] stim_angle_b;
  logic [31:0] drift_a;
  logic [31:0] drift_b;
  int          segment;
  int          segment_time;

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic logic [15:0] sine_of(input logic [31:0] angle);
    int index;
    int fraction;
    int low;
    int high;
    int value;
    index    = int'(angle[31:20]);
    fraction = int'(angle[19:8]);
    low      = int'($signed(sine[index]));
    high     = int'($signed(sine[(index + 1) % SINE_POINTS]));
    value    = low + (((high - low) * fraction) >>> 12);
    return value[15:0];
  endfunction

  function automatic logic [31:0] noise_of(input logic [31:0] shift, input logic [31:0] value);
    logic [31:0] extended;
    if (shift == NO_NOISE) begin
      return 32'h0;
    end
    extended = {{24{value[7]}}, value[7:0]};
    return extended << shift;
  endfunction

  task automatic drive_stimulus(input int cycle);
    logic        gate;
    logic        mark;
    logic        valid;
    logic [31:0] on;
    logic [31:0] off;
    logic [31:0] dut_angle_a;
    logic [31:0] dut_angle_b;

    for (int index = 0; index < 4; index++) begin
      random_state = xorshift(random_state);
      draw[index]  = random_state;
    end

    gate = 1'b0;
    mark = 1'b0;
    if (cycle >= int'(params[P_QUIET])) begin
      on   = params[P_SEGMENT_BASE + 2 * (segment % int'(params[P_SEGMENTS]))];
      off  = params[P_SEGMENT_BASE + 2 * (segment % int'(params[P_SEGMENTS])) + 1];
      gate = (segment_time < int'(on));
      mark = (segment_time == 0);
      segment_time++;
      if (segment_time == int'(on + off)) begin
        segment_time = 0;
        segment++;
      end
    end
    valid = gate || !draw[3][31];

    dut_angle_a = stim_angle_a + drift_a + noise_of(params[P_NOISE_A], draw[0]);
    dut_angle_b = stim_angle_b + drift_b + noise_of(params[P_NOISE_B], draw[2]);

    in_valid = valid;
    in_gate  = gate;
    in_mark  = mark;
    if (gate) begin
      a_stim_i = sine_of(stim_angle_a + 32'h4000_0000);
      a_stim_q = sine_of(stim_angle_a);
      a_dut_i  = sine_of(dut_angle_a + 32'h4000_0000);
      a_dut_q  = sine_of(dut_angle_a);
      b_stim_i = sine_of(stim_angle_b + 32'h4000_0000);
      b_stim_q = sine_of(stim_angle_b);
      b_dut_i  = sine_of(dut_angle_b + 32'h4000_0000);
      b_dut_q  = sine_of(dut_angle_b);
    end else if (valid) begin
      a_stim_i = draw[0][15:0];
      a_stim_q = draw[0][31:16];
      a_dut_i  = draw[1][15:0];
      a_dut_q  = draw[1][31:16];
      b_stim_i = draw[2][15:0];
      b_stim_q = draw[2][31:16];
      b_dut_i  = draw[3][15:0];
      b_dut_q  = draw[3][31:16];
    end else begin
      a_stim_i = '0;
      a_stim_q = '0;
      a_dut_i  = '0;
      a_dut_q  = '0;
      b_stim_i = '0;
      b_stim_q = '0;
      b_dut_i  = '0;
      b_dut_q  = '0;
    end

    stim_angle_a = stim_angle_a + params[P_STIM_STEP_A];
    stim_angle_b = stim_angle_b + params[P_STIM_STEP_B];
    drift_a      = drift_a + params[P_DRIFT_A];
    drift_b      = drift_b + params[P_DRIFT_B];
    for (int index = 0; index < BENDS; index++) begin
      if (cycle >= int'(params[P_BEND_BASE + 3 * index])) begin
        drift_a = drift_a + params[P_BEND_BASE + 3 * index + 1];
        drift_b = drift_b + params[P_BEND_BASE + 3 * index + 2];
      end
    end

    run = ((cycle >= int'(params[P_RUN_ON])) && (params[P_RUN_OFF] == NEVER || cycle < int'(params[P_RUN_OFF])))
          || (params[P_RUN_ON_2] != NEVER && cycle >= int'(params[P_RUN_ON_2]));
    loop_enable = ((cycle >= int'(params[P_LOOP_ON])) && (params[P_LOOP_OFF] == NEVER || cycle < int'(params[P_LOOP_OFF])))
                  || (params[P_LOOP_ON_2] != NEVER && cycle >= int'(params[P_LOOP_ON_2]));
    restart = 1'b0;
    for (int index = 0; index < int'(params[P_RESTARTS]); index++) begin
      if (cycle >= int'(params[P_RESTART_BASE + index]) && cycle < int'(params[P_RESTART_BASE + index]) + 2) begin
        restart = 1'b1;
      end
    end
  endtask

  // ==========================================================================
  // Emulated FFT stage 1
  // ==========================================================================
  logic reading;
  int   read_cycle;
  int   read_words [3][4];
  int   read_count [3];

  task automatic drive_reader();
    int words [4];
    int count;
    int last;
    logic [3:0]  enable;
    logic [35:0] address;

    count   = 0;
    enable  = '0;
    address = '0;
    if (reading) begin
      if (params[P_READ_WORDS] == 32'd4) begin
        words[0] = 2 * read_cycle;
        words[1] = 2 * read_cycle + 1;
        words[2] = 1024 + 2 * read_cycle;
        words[3] = 1025 + 2 * read_cycle;
        count    = 4;
        last     = 511;
      end else begin
        words[0] = read_cycle;
        words[1] = 1024 + read_cycle;
        count    = 2;
        last     = 1023;
      end
      for (int index = 0; index < count; index++) begin
        int macro;
        macro = ((words[index] >> 10) & 1) * 2 + (words[index] & 1);
        enable[macro] = 1'b1;
        address[9*macro +: 9] = 9'((words[index] >> 1) & 511);
      end
      if (read_cycle == last) begin
        reading = 1'b0;
      end
      read_cycle++;
    end
    rb_rd_en   = enable;
    rb_rd_addr = address;

    read_words[2] = read_words[1];
    read_count[2] = read_count[1];
    read_words[1] = read_words[0];
    read_count[1] = read_count[0];
    read_words[0] = words;
    read_count[0] = count;
  endtask

  // ==========================================================================
  // Compare
  // ==========================================================================
  int errors;
  int records_expected;
  int lost_expected;
  int checkpoints_expected;
  int ready_expected;
  int interval;
  int record_seen;
  int lost_seen;
  int checkpoint_seen;
  int ready_seen;
  int record_base;
  logic [1:0] ready_before;

  function automatic int lost_base();
    return 5 + records_expected * (1 + RECORD_WORDS);
  endfunction

  function automatic int ready_base();
    return lost_base() + lost_expected + checkpoints_expected;
  endfunction

  task automatic report(input string message);
    errors++;
    if (errors <= MAX_REPORTS) begin
      $display("MISMATCH %s", message);
    end
  endtask

  task automatic compare(input int cycle);
    // Words read two cycles ago
    for (int index = 0; index < read_count[2]; index++) begin
      int word;
      int macro;
      logic [31:0] seen;
      word  = read_words[2][index];
      macro = ((word >> 10) & 1) * 2 + (word & 1);
      seen  = rb_rd_data[32*macro +: 32];
      if (seen !== expected[record_base + 1 + word]) begin
        report($sformatf("cycle %0d record %0d word %0d: %08x, model %08x",
                         cycle, record_seen - 1, word, seen, expected[record_base + 1 + word]));
      end
    end

    if (record_done) begin
      if (record_seen >= records_expected) begin
        report($sformatf("cycle %0d: record_done beyond the model's %0d records", cycle, records_expected));
      end else begin
        record_base = 5 + record_seen * (1 + RECORD_WORDS);
        if (expected[record_base] != 32'(cycle)) begin
          report($sformatf("cycle %0d: record_done, model at %0d", cycle, expected[record_base]));
        end
      end
      record_seen++;
      reading    = 1'b1;
      read_cycle = 0;
    end

    if (gap_lost) begin
      if (lost_seen >= lost_expected) begin
        report($sformatf("cycle %0d: gap_lost beyond the model's", cycle));
      end else if (expected[lost_base() + lost_seen] != 32'(cycle)) begin
        report($sformatf("cycle %0d: gap_lost, model at %0d", cycle, expected[lost_base() + lost_seen]));
      end
      lost_seen++;
    end

    if (cycle % interval == 0 && checkpoint_seen < checkpoints_expected) begin
      if ({ref_phase_b, ref_phase_a} != expected[lost_base() + lost_expected + checkpoint_seen]) begin
        report($sformatf("cycle %0d: ref_phase %04x %04x, model %08x", cycle, ref_phase_b, ref_phase_a,
                         expected[lost_base() + lost_expected + checkpoint_seen]));
      end
      checkpoint_seen++;
    end

    // Every change of either ref_ready, at its exact cycle
    if ({ref_ready_b, ref_ready_a} != ready_before) begin
      if (ready_seen >= ready_expected) begin
        report($sformatf("cycle %0d: ref_ready %b%b beyond the model's changes", cycle, ref_ready_b,
                         ref_ready_a));
      end else if (expected[ready_base() + ready_seen] != {30'(cycle), ref_ready_b, ref_ready_a}) begin
        report($sformatf("cycle %0d: ref_ready %b%b, model %0d at cycle %0d", cycle, ref_ready_b,
                         ref_ready_a, expected[ready_base() + ready_seen][1:0],
                         expected[ready_base() + ready_seen] >> 2));
      end
      ready_seen++;
      ready_before = {ref_ready_b, ref_ready_a};
    end

    // Both paths frame and describe alike
    if ({b_word_valid, b_word_last, b_word_tag, b_word_index, b_word_decimation, b_record_abort}
        != {word_valid, word_last, word_tag, word_index, word_decimation, record_abort}) begin
      report($sformatf("cycle %0d: path B framing differs from path A", cycle));
    end
    if (b_gap_valid != gap_valid || (gap_valid && {b_gap_tag, b_gap_span, b_gap_first, b_gap_count,
        b_gap_sum_first, b_gap_sum_second, b_gap_sum_last, b_gap_decimation} != {gap_tag, gap_span,
        gap_first, gap_count, gap_sum_first, gap_sum_second, gap_sum_last, gap_decimation})) begin
      report($sformatf("cycle %0d: path B descriptor differs from path A", cycle));
    end
    if (b_gap_lost != gap_lost_a) begin
      report($sformatf("cycle %0d: path B gap_lost differs from path A", cycle));
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    string case_name;
    string sine_file;
    int    corrupt;
    int    cycles;

    if (!$value$plusargs("case=%s", case_name)) begin
      $display("FAIL: no +case=PREFIX given");
      $finish;
    end
    if (!$value$plusargs("sine=%s", sine_file)) begin
      $display("FAIL: no +sine=FILE given");
      $finish;
    end
    $readmemh({case_name, ".params.hex"}, params);
    $readmemh({case_name, ".expect.hex"}, expected);
    $readmemh(sine_file, sine);

    // A deliberate error in the expected words, to see the compare fail
    if ($value$plusargs("corrupt=%d", corrupt)) begin
      expected[corrupt] = expected[corrupt] ^ 32'h1;
    end

    cycles               = int'(params[P_CYCLES]);
    decimation           = params[P_DECIMATION][8:0];
    records_expected     = int'(expected[0]);
    lost_expected        = int'(expected[1]);
    checkpoints_expected = int'(expected[2]);
    interval             = int'(expected[3]);
    ready_expected       = int'(expected[4]);

    // A ref_ready change moved by one cycle, to see that compare fail too
    if ($value$plusargs("corrupt_ready=%d", corrupt)) begin
      expected[ready_base() + corrupt] = expected[ready_base() + corrupt] ^ 32'h4;
    end

    random_state         = params[P_SEED];
    stim_angle_a         = '0;
    stim_angle_b         = '0;
    drift_a              = params[P_OFFSET_A];
    drift_b              = params[P_OFFSET_B];
    segment              = 0;
    segment_time         = 0;
    errors               = 0;
    record_seen          = 0;
    lost_seen            = 0;
    checkpoint_seen      = 0;
    ready_seen           = 0;
    ready_before         = 2'b00;
    record_base          = 5;
    reading              = 1'b0;
    read_cycle           = 0;
    read_count[0]        = 0;
    read_count[1]        = 0;
    read_count[2]        = 0;

    in_valid    = 1'b0;
    in_gate     = 1'b0;
    in_mark     = 1'b0;
    a_stim_i    = '0;
    a_stim_q    = '0;
    a_dut_i     = '0;
    a_dut_q     = '0;
    b_stim_i    = '0;
    b_stim_q    = '0;
    b_dut_i     = '0;
    b_dut_q     = '0;
    run         = 1'b0;
    restart     = 1'b0;
    loop_enable = 1'b0;
    rb_rd_en    = '0;
    rb_rd_addr  = '0;

    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      drive_stimulus(cycle);
      drive_reader();
      compare(cycle);
    end

    if (record_seen != records_expected) begin
      report($sformatf("%0d records, model %0d", record_seen, records_expected));
    end
    if (lost_seen != lost_expected) begin
      report($sformatf("%0d gap_lost cycles, model %0d", lost_seen, lost_expected));
    end
    if (checkpoint_seen != checkpoints_expected) begin
      report($sformatf("%0d ref_phase checkpoints, model %0d", checkpoint_seen, checkpoints_expected));
    end
    if (ready_seen != ready_expected) begin
      report($sformatf("%0d ref_ready changes, model %0d", ready_seen, ready_expected));
    end
    if (errors == 0) begin
      $display("PASS %s: %0d cycles, %0d records, %0d gap_lost cycles, %0d ref_ready changes",
               case_name, cycles, record_seen, lost_seen, ready_seen);
    end else begin
      $display("FAIL %s: %0d mismatches", case_name, errors);
    end
    $finish;
  end

endmodule
