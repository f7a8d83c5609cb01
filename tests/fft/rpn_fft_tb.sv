// ============================================================================
// rpn_fft_tb.sv  Spectrum engine unit testbench against the model
// ============================================================================
`timescale 1ns/1ps

module rpn_fft_tb;

  parameter int BUTTERFLIES = 4;

  localparam int CASES       = 7;
  localparam int RECORD      = 2048;
  localparam int BINS        = 1024;
  localparam int RANDOM_FULL = 5;
  localparam int DENSE       = 8;
  localparam int READOUT     = 1400;
  localparam int WATCHDOG    = 700000;

  // --------------------------------------------------------------------------
  // Clock, reset and the unit
  // --------------------------------------------------------------------------
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;

  always #4 clk = ~clk;

  logic         record_done = 1'b0;
  logic [3:0]   rb_rd_en;
  logic [35:0]  rb_rd_addr;
  logic [127:0] rb_rd_data;
  logic         xs_accept;
  logic         un_valid;
  logic [9:0]   un_bin;
  logic [47:0]  un_xk;
  logic [47:0]  un_xnk;
  logic         un_first;
  logic         un_last;
  logic         record_taken;
  logic         record_dropped;
  logic         twiddle_ready;
  logic         engine_busy;
  logic [15:0]  engine_cycles;
  logic [3:0]   scan_out;

  rpn_fft #(
    .BUTTERFLIES (BUTTERFLIES)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .record_done    (record_done),
    .rb_rd_en       (rb_rd_en),
    .rb_rd_addr     (rb_rd_addr),
    .rb_rd_data     (rb_rd_data),
    .xs_accept      (xs_accept),
    .un_valid       (un_valid),
    .un_bin         (un_bin),
    .un_xk          (un_xk),
    .un_xnk         (un_xnk),
    .un_first       (un_first),
    .un_last        (un_last),
    .record_taken   (record_taken),
    .record_dropped (record_dropped),
    .twiddle_ready  (twiddle_ready),
    .engine_busy    (engine_busy),
    .engine_cycles  (engine_cycles),
    .scan_en        (1'b0),
    .scan_in        (4'h0),
    .scan_out       (scan_out)
  );

  // --------------------------------------------------------------------------
  // Bank, unload and twiddle schedule, every cycle
  // --------------------------------------------------------------------------
  rpn_fft_monitor #(
    .BUTTERFLIES (BUTTERFLIES)
  ) u_monitor (
    .clk              (dut.engine_clk),
    .rst_n            (rst_n),
    .issue_valid      (dut.issue_valid),
    .issue_unload     (dut.issue_unload),
    .issue_stage      (dut.issue_stage),
    .issue_step       (dut.issue_step),
    .request_valid    (dut.u_memory.request_valid),
    .request_index    (dut.u_memory.request_index),
    .request_set      (dut.u_memory.request_set),
    .late_valid       (dut.late_valid),
    .late_stage       (dut.late_stage),
    .late_step        (dut.late_step),
    .write_valid      (dut.u_memory.write_valid),
    .write_index      (dut.u_memory.write_index),
    .write_set        (dut.u_memory.write_set),
    .slot_stage       (dut.slot_stage),
    .twiddle_valid    (dut.twiddle_valid),
    .twiddle_exponent (dut.twiddle_exponent),
    .table_request    (dut.u_twiddle.request),
    .table_address    (dut.u_twiddle.request_address)
  );

  // --------------------------------------------------------------------------
  // Vectors from the model
  // --------------------------------------------------------------------------
  logic [31:0] records  [CASES * RECORD];
  logic [95:0] spectra  [CASES * BINS];
  logic [31:0] twiddles [256];
  logic [31:0] timing   [64];

  initial begin
    $readmemh("tests/cases/fft_records.hex", records);
    $readmemh("tests/cases/fft_spectra.hex", spectra);
    $readmemh("tests/cases/fft_twiddles.hex", twiddles);
    $readmemh("tests/cases/fft_timing.hex", timing);
  end

  int unsigned cycle = 0;
  int          errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // --------------------------------------------------------------------------
  // xs_accept: a level, a window of cycles, and a cross-spectrum stand-in
  // --------------------------------------------------------------------------
  // The stand-in closes an average every second unload and holds the banks
  // for one frame's readout after it.
  logic        accept_level = 1'b1;
  int unsigned low_start = 0;
  int unsigned low_end = 0;
  bit          standin = 1'b0;
  int          standin_unloads = 0;
  int          readout_left = 0;

  always @(posedge clk) begin
    if (standin && un_valid && un_last) begin
      standin_unloads <= standin_unloads + 1;
      if (standin_unloads % 2 == 1) begin
        readout_left <= READOUT;
      end
    end else if (readout_left != 0) begin
      readout_left <= readout_left - 1;
    end
  end

  assign xs_accept = accept_level && !(cycle >= low_start && cycle < low_end) && readout_left == 0;

  // --------------------------------------------------------------------------
  // Record buffer: four macros {w[10], w[0]}, read data two cycles later
  // --------------------------------------------------------------------------
  // A write and a read of one word in the same cycle return the old word,
  // as the two-port macro does.
  logic [31:0]      buffer [4][512];
  logic [3:0][31:0] buffer_stage;

  always @(posedge clk) begin
    for (int macro = 0; macro < 4; macro++) begin
      if (rb_rd_en[macro]) begin
        buffer_stage[macro] <= buffer[macro][rb_rd_addr[9 * macro +: 9]];
      end
    end
    rb_rd_data <= buffer_stage;
  end

  // Stimulus changes 1 ns after the edge, clear of the gated clock
  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  task automatic write_word(input int index, input logic [31:0] value);
    buffer[{index[10], index[0]}][index[9:1]] = value;
  endtask

  task automatic load_record(input int number);
    for (int index = 0; index < RECORD; index++) begin
      buffer[{index[10], index[0]}][index[9:1]] = records[number * RECORD + index];
    end
  endtask

  // Writer of the next record at its fastest: word w in cycle done + 2(w + 1)
  task automatic write_next(input int number);
    for (int index = 0; index < RECORD; index++) begin
      repeat (2) tick();
      write_word(index, records[number * RECORD + index]);
    end
  endtask

  // --------------------------------------------------------------------------
  // Offered, taken and dropped records
  // --------------------------------------------------------------------------
  int offered_case = -1;
  int taken_cases[$];
  int taken_count = 0;
  int dropped_count = 0;
  int taken_cycles[$];

  always @(posedge clk) begin
    if (record_taken) begin
      taken_cases.push_back(offered_case);
      taken_cycles.push_back(cycle);
      taken_count <= taken_count + 1;
    end
    if (record_dropped) begin
      dropped_count <= dropped_count + 1;
    end
  end

  task automatic offer(input int number);
    offered_case = number;
    record_done = 1'b1;
    tick();
    record_done = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Unload start after the engine frees
  // --------------------------------------------------------------------------
  int unsigned freed_cycle = 0;
  logic        busy_before = 1'b0;
  int unsigned unload_due[$];

  always @(posedge clk) begin
    busy_before <= engine_busy;
    if (busy_before && !engine_busy) begin
      freed_cycle <= cycle;
    end
    if (un_first && cycle - freed_cycle != timing[8]) begin
      $display("ERROR cycle %0d: unload began %0d cycles after the engine freed, model %0d", cycle, cycle - freed_cycle, timing[8]);
      errors++;
    end
    if (un_first && unload_due.size() != 0) begin
      if (cycle != unload_due[0]) begin
        $display("ERROR cycle %0d: unload began at cycle %0d, model %0d", cycle, cycle, unload_due[0]);
        errors++;
      end
      void'(unload_due.pop_front());
    end
  end

  // --------------------------------------------------------------------------
  // Unload compare
  // --------------------------------------------------------------------------
  int unload_case = -1;
  int expected_bin = 0;
  int unloaded = 0;
  int discarded = 0;
  int compared_bins = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      expected_bin = 0;
      unload_case  = -1;
      taken_cases.delete();
    end else if (un_valid) begin
      if (expected_bin == 0) begin
        if (taken_cases.size() == 0) begin
          $display("ERROR cycle %0d: unload without a taken record", cycle);
          errors++;
        end else begin
          unload_case = taken_cases.pop_front();
        end
      end
      if (un_bin != 10'(expected_bin) || un_first != (expected_bin == 0) || un_last != (expected_bin == BINS - 1)) begin
        $display("ERROR cycle %0d: bin %0d first %0d last %0d, expected bin %0d", cycle, un_bin, un_first, un_last, expected_bin);
        errors++;
      end
      if (unload_case < 0) begin
        if (expected_bin == 0) begin
          $display("ERROR cycle %0d: unload of a record that should have been dropped", cycle);
          errors++;
        end
      end else if ({un_xnk, un_xk} !== spectra[unload_case * BINS + expected_bin]) begin
        if (errors < 20) begin
          $display("ERROR cycle %0d: case %0d bin %0d X[k] %h X[-k] %h, model %h %h", cycle, unload_case, expected_bin,
                   un_xk, un_xnk, spectra[unload_case * BINS + expected_bin][47:0], spectra[unload_case * BINS + expected_bin][95:48]);
        end
        errors++;
      end
      compared_bins++;
      expected_bin = (expected_bin + 1) % BINS;
      if (expected_bin == 0) begin
        unloaded++;
      end
    end else if (expected_bin != 0) begin
      $display("ERROR cycle %0d: unload broken off at bin %0d", cycle, expected_bin);
      errors++;
      expected_bin = 0;
    end else if (un_first || un_last) begin
      // Discard mark of the oldest taken record
      if (!(un_first && un_last)) begin
        $display("ERROR cycle %0d: first %0d last %0d without a bin", cycle, un_first, un_last);
        errors++;
      end
      if (taken_cases.size() == 0) begin
        $display("ERROR cycle %0d: discard mark without a taken record", cycle);
        errors++;
      end else begin
        void'(taken_cases.pop_front());
      end
      discarded++;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  task automatic expect_strobe(input string name, input logic taken, input logic dropped);
    tick();
    if (record_taken !== taken || record_dropped !== dropped) begin
      $display("ERROR cycle %0d: %s gave taken %0d dropped %0d", cycle, name, record_taken, record_dropped);
      errors++;
    end
  endtask

  task automatic wait_ready();
    do begin
      tick();
    end while (engine_busy);
  endtask

  // Twiddle generation time from the first edge out of reset
  task automatic wait_twiddles(input int already);
    int ticks;
    ticks = already;
    while (!twiddle_ready) begin
      tick();
      ticks++;
    end
    $display("- twiddles ready %0d cycles after reset, model %0d", ticks, timing[9]);
    if (ticks != int'(timing[9])) begin
      $display("ERROR: twiddle generation time differs from the model");
      errors++;
    end
    -> check_tables;
    #1;
    $display("- twiddle tables: %0d entries differ from the model", table_mismatches);
    if (table_mismatches != 0) begin
      errors++;
    end
  endtask

  task automatic wait_unloaded(input int count);
    while (unloaded < count) begin
      tick();
    end
  endtask

  task automatic wait_finished();
    while (unloaded + discarded < taken_count) begin
      tick();
    end
  endtask

  event check_tables;
  int   table_mismatches = 0;

  for (genvar number = 0; number < (BUTTERFLIES == 1 ? 1 : 2); number++) begin : g_table_check
    always @(check_tables) begin
      for (int entry = 0; entry < 256; entry++) begin
        if (dut.u_twiddle.g_table[number].u_table.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[entry] !== twiddles[entry]) begin
          if (table_mismatches < 5) begin
            $display("ERROR: table %0d entry %0d holds %h, model %h", number, entry,
                     dut.u_twiddle.g_table[number].u_table.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[entry], twiddles[entry]);
          end
          table_mismatches++;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  int spacing;
  int period;
  int edges;
  int expected_period;
  int single_period;
  int dense_taken;
  int dense_discarded;
  int dropped_before;
  int dense_base;

  initial begin
    expected_period = int'(timing[BUTTERFLIES - 1]);
    single_period   = int'(timing[BUTTERFLIES + 3]);
    repeat (5) tick();
    rst_n = 1'b1;

    // Too early: twiddles still being generated
    offer(0);
    #1;
    if (record_taken !== 1'b0 || record_dropped !== 1'b1) begin
      $display("ERROR: record before twiddle_ready was not dropped");
      errors++;
    end
    wait_twiddles(1);
    repeat (10) tick();

    // Stream at the fastest writer, one record per minimum decimation
    spacing = ((expected_period + RECORD - 1) / RECORD) * RECORD;
    if (spacing < 2 * RECORD) begin
      spacing = 2 * RECORD;
    end
    $display("- stream: %0d records, %0d cycles apart, averages of two", CASES, spacing);
    standin = 1'b1;
    dropped_before = dropped_count;
    load_record(0);
    for (int number = 0; number < CASES; number++) begin
      int start;
      start = cycle;
      offer(number);
      #1;
      if (record_taken !== 1'b1) begin
        $display("ERROR cycle %0d: streamed record %0d not taken", cycle, number);
        errors++;
      end
      if (number + 1 < CASES) begin
        write_next(number + 1);
      end
      if (number == 0) begin
        // Nothing was unloaded beside the first record
        if (engine_busy) begin
          wait_ready();
        end
        $display("- single record %0d cycles, model %0d", engine_cycles, single_period);
        if (int'(engine_cycles) != single_period) begin
          $display("ERROR: single record period differs from the model");
          errors++;
        end
      end
      while (cycle < start + spacing) tick();
    end
    wait_unloaded(CASES);
    while (readout_left != 0) tick();
    standin = 1'b0;
    $display("- stream: %0d dropped", dropped_count - dropped_before);
    if (dropped_count != dropped_before || discarded != 0) begin
      $display("ERROR: a record was dropped in the stream");
      errors++;
    end

    // Back to back: each record completes as the engine frees
    $display("- back to back");
    wait_ready();
    load_record(RANDOM_FULL);
    offer(RANDOM_FULL);
    for (int number = 0; number < 3; number++) begin
      wait_ready();
      load_record(number + 1);
      offer(number + 1);
      if (number == 0) begin
        // A record completing while the engine is busy is dropped
        repeat (700) tick();
        offered_case = -1;
        record_done = 1'b1;
        expect_strobe("record while busy", 1'b0, 1'b1);
        record_done = 1'b0;
      end
    end
    wait_ready();
    period = taken_cycles[taken_cycles.size() - 1] - taken_cycles[taken_cycles.size() - 2];
    $display("- record period %0d cycles between takes, ENGINE %0d, model %0d", period, engine_cycles, expected_period);
    if (period != expected_period || int'(engine_cycles) != expected_period) begin
      $display("ERROR: record period differs from the model");
      errors++;
    end

    // A record is taken while xs_accept is low. Its unload finds xs_accept
    // still low and is discarded, in the cycle in which the next record,
    // taken as the engine freed, keeps a third one out. Both drops strobe.
    wait_unloaded(CASES + 4);
    $display("- discard");
    accept_level = 1'b0;
    load_record(RANDOM_FULL);
    offer(RANDOM_FULL);
    #1;
    if (record_taken !== 1'b1) begin
      $display("ERROR cycle %0d: record not taken while xs_accept is low", cycle);
      errors++;
    end
    wait_ready();
    load_record(2);
    offer(2);
    repeat (int'(timing[10]) - 1) tick();
    offered_case = -1;
    record_done = 1'b1;
    expect_strobe("discard beside a busy drop", 1'b0, 1'b1);
    record_done = 1'b0;
    expect_strobe("second strobe", 1'b0, 1'b1);
    accept_level = 1'b1;
    expect_strobe("after both drops", 1'b0, 1'b0);
    wait_unloaded(CASES + 5);
    if (discarded != 1) begin
      $display("ERROR: %0d discard marks, 1 expected", discarded);
      errors++;
    end

    // Records closer than the back-to-back period, against the model's timing
    wait_finished();
    repeat (20) tick();
    spacing = int'(timing[12 + 13 * (BUTTERFLIES - 1)]);
    $display("- dense: %0d records, %0d cycles apart, xs_accept low over one decision", DENSE, spacing);
    dense_base = cycle;
    low_start = dense_base + timing[13 + 13 * (BUTTERFLIES - 1)];
    low_end   = dense_base + timing[14 + 13 * (BUTTERFLIES - 1)];
    dense_discarded = $countones(timing[16 + 13 * (BUTTERFLIES - 1)]);
    for (int number = 0; number < DENSE; number++) begin
      int start;
      int unsigned due;
      logic expected;
      start = cycle;
      expected = timing[15 + 13 * (BUTTERFLIES - 1)][number];
      due = start + timing[17 + 13 * (BUTTERFLIES - 1) + number];
      if (!engine_busy) begin
        load_record(number % CASES);
      end
      offer(number % CASES);
      #1;
      if (record_taken !== expected) begin
        $display("ERROR cycle %0d: dense record %0d taken %0d, model %0d", cycle, number, record_taken, expected);
        errors++;
      end
      if (expected) begin
        unload_due.push_back(due);
      end
      while (cycle < start + spacing) tick();
    end
    wait_ready();
    dense_taken = taken_count - CASES - 6;
    wait_finished();
    if (discarded != 1 + dense_discarded) begin
      $display("ERROR: %0d dense records discarded, model %0d", discarded - 1, dense_discarded);
      errors++;
    end

    // Reset in the middle of an unload
    wait_ready();
    load_record(RANDOM_FULL);
    offer(RANDOM_FULL);
    while (!(un_valid && un_bin == 10'd500)) tick();
    rst_n = 1'b0;
    repeat (4) begin
      tick();
      if (un_valid || un_first || un_last || record_taken || record_dropped || engine_busy || twiddle_ready || rb_rd_en != 4'd0) begin
        $display("ERROR cycle %0d: an output is active in reset", cycle);
        errors++;
      end
    end
    rst_n = 1'b1;
    offer(1);
    #1;
    if (record_taken !== 1'b0 || record_dropped !== 1'b1) begin
      $display("ERROR: record in the first cycle after reset was not dropped");
      errors++;
    end
    wait_twiddles(1);
    load_record(2);
    offer(2);
    repeat (2) tick();
    wait_unloaded(taken_count - discarded - 1);

    // Idle engine stops its clock; test_mode runs it
    repeat (50) tick();
    edges = 0;
    fork
      begin
        repeat (100) @(posedge dut.engine_clk) edges++;
      end
      begin
        repeat (100) @(posedge clk);
      end
    join_any
    disable fork;
    $display("- idle: %0d gated clock edges in 100 cycles", edges);
    if (edges != 0) begin
      $display("ERROR: engine clock runs while idle");
      errors++;
    end
    test_mode = 1'b1;
    repeat (10) tick();
    edges = 0;
    fork
      begin
        repeat (100) @(posedge dut.engine_clk) edges++;
      end
      begin
        repeat (20) tick();
      end
    join_any
    disable fork;
    test_mode = 1'b0;
    if (edges < 19) begin
      $display("ERROR: test_mode does not force the engine clock");
      errors++;
    end

    // Totals
    $display("- taken %0d, dropped %0d, discarded %0d, unloaded %0d records, %0d bins compared",
             taken_count, dropped_count, discarded, unloaded, compared_bins);
    if (taken_count != CASES + 8 + dense_taken || dropped_count != 5 + DENSE - dense_taken + dense_discarded
        || discarded != 1 + dense_discarded || unloaded != taken_count - discarded - 1 || taken_cases.size() != 0) begin
      $display("ERROR: record counts differ from the sequence");
      errors++;
    end
    // Schedule monitor: every stage of every record read and written whole
    $display("- schedule monitor: %0d stages read and %0d written whole, %0d cycles of 2B reads, %0d unload bins, %0d twiddle cycles (%0d table reads shared), %0d errors",
             u_monitor.read_stages, u_monitor.write_stages, u_monitor.bank_cycles, u_monitor.unload_bins,
             u_monitor.twiddle_cycles, u_monitor.shared_reads, u_monitor.errors);
    if (u_monitor.errors != 0 || u_monitor.read_stages < 10 * unloaded || u_monitor.write_stages < 11 * unloaded
        || u_monitor.unload_bins < BINS * unloaded) begin
      $display("ERROR: the schedule monitor found faults or saw fewer stages than records unloaded");
      errors++;
    end
    $display("FIGURE record_cycles %0d", engine_cycles);
    $display("FIGURE butterfly_units %0d", BUTTERFLIES);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    repeat (WATCHDOG) @(posedge clk);
    $display("BENCH FAIL: watchdog at cycle %0d", cycle);
    $finish;
  end

endmodule
