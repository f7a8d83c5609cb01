// ============================================================================
// xspec_tb.sv  Unit bench of rpn_xspec and rpn_readout
// ============================================================================
`timescale 1ns/1ps

module xspec_tb;

  // Every bench variable has an initial value, because the runs start the
  // design from a random state and would randomize the bench too.

  // --------------------------------------------------------------------------
  // Run options
  // --------------------------------------------------------------------------
  string   case_name;
  int      action_count = 0;
  int      segment_count = 0;
  int      butterflies = 4;
  int      record_period = 4096;
  int      engine_cycles = 3153;
  int      decide_delay = 3157;
  int      decide_lead = 7;
  int      close_delay = 0;
  int      expected_drops = 0;
  int      core_reset_cycles = 12;
  int      read_reset_cycles = 11;
  int      rd_phase_ps = 0;
  int      config_total = 1;
  bit      check_banks = 1'b0;
  bit      verbose = 1'b0;

  localparam int RECORDS    = 8;
  localparam int BINS       = 1024;
  localparam int MAX_FRAMES = 16;

  logic [95:0] record_data [RECORDS*BINS];
  logic [63:0] frame_data  [MAX_FRAMES*BINS];
  logic [63:0] bank_expect [MAX_FRAMES*BINS];
  logic [47:0] config_data [8];
  logic [63:0] action_data [64];
  logic [31:0] stream_data [128];

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("FAIL at %0d ns: %s", $time, message);
    if (errors > 10) begin
      $display("XSPEC BENCH FAIL %s", case_name);
      $finish;
    end
  endtask

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  logic clk = 1'b0;
  logic rd_clk = 1'b0;
  logic rst_pin_n = 1'b0;
  logic rd_rst_pin_n = 1'b0;
  logic rst_n;
  logic rd_rst_n;

  initial begin
    forever #4 clk = !clk;
  end

  initial begin
    void'($value$plusargs("rd_phase_ps=%d", rd_phase_ps));
    #(rd_phase_ps * 1ps);
    forever #5 rd_clk = !rd_clk;
  end

  rpn_reset_sync u_core_reset (
    .clk       (clk),
    .raw_rst_n (rst_pin_n),
    .test_mode (1'b0),
    .rst_n     (rst_n)
  );

  rpn_reset_sync u_read_reset (
    .clk       (rd_clk),
    .raw_rst_n (rd_rst_pin_n),
    .test_mode (1'b0),
    .rst_n     (rd_rst_n)
  );

  // --------------------------------------------------------------------------
  // Units under test
  // --------------------------------------------------------------------------
  logic [15:0] averages = 16'd1;
  logic        restart = 1'b0;
  logic        record_framed = 1'b0;
  logic        record_done = 1'b0;
  logic [15:0] scale = 16'd0;
  logic [5:0]  scale_shift = 6'd0;
  logic        record_taken = 1'b0;
  logic        xs_accept;
  logic        un_valid = 1'b0;
  logic [9:0]  un_bin = 10'd0;
  logic [47:0] un_xk = 48'd0;
  logic [47:0] un_xnk = 48'd0;
  logic        un_first = 1'b0;
  logic        un_last = 1'b0;
  logic        avg_done;
  logic        avg_busy;
  logic        spectrum_held;
  logic        frame_release;
  logic        bank_read;
  logic [9:0]  bank_bin;
  logic [63:0] bank_data;
  logic [63:0] tdata;
  logic        tvalid;
  logic        tready = 1'b0;
  logic        tlast;
  logic        tuser;

  rpn_xspec u_xspec (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .averages      (averages),
    .restart       (restart),
    .record_framed (record_framed),
    .record_done   (record_done),
    .record_taken  (record_taken),
    .xs_accept     (xs_accept),
    .un_valid      (un_valid),
    .un_bin        (un_bin),
    .un_xk         (un_xk),
    .un_xnk        (un_xnk),
    .un_first      (un_first),
    .un_last       (un_last),
    .avg_done      (avg_done),
    .avg_busy      (avg_busy),
    .spectrum_held (spectrum_held),
    .frame_release (frame_release),
    .bank_read     (bank_read),
    .bank_bin      (bank_bin),
    .bank_data     (bank_data)
  );

  rpn_readout u_readout (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (1'b0),
    .scale              (scale),
    .scale_shift        (scale_shift),
    .spectrum_held      (spectrum_held),
    .frame_release      (frame_release),
    .bank_read          (bank_read),
    .bank_bin           (bank_bin),
    .bank_data          (bank_data),
    .rd_clk             (rd_clk),
    .rd_rst_n           (rd_rst_n),
    .m_axis_spec_tdata  (tdata),
    .m_axis_spec_tvalid (tvalid),
    .m_axis_spec_tready (tready),
    .m_axis_spec_tlast  (tlast),
    .m_axis_spec_tuser  (tuser)
  );

  // --------------------------------------------------------------------------
  // Spectrum engine stand-in
  // --------------------------------------------------------------------------
  // A record completes every record_period cycles and is taken when the
  // engine is free. Its last word reaches the record buffer close_delay + 2
  // cycles before and record_done comes one cycle before. Its unload is due decide_delay cycles later: with
  // xs_accept high its 1,024 bins follow on consecutive cycles from
  // decide_lead cycles on, otherwise it is discarded and only the mark
  // (first and last without valid) comes then. Unloads carry the vector
  // records in the order in which they begin.
  int  decide_at [$];
  int  core_cycle = 0;
  int  free_at = 0;
  int  next_record = 0;
  int  period_count = 0;
  int  start_wait = 0;
  bit  start_accepted = 1'b0;
  int  unload_index = -1;
  int  unload_count = 0;
  int  unloads_started = 0;
  int  records_dropped = 0;
  int  records_discarded = 0;
  int  records_taken = 0;
  bit  core_was_reset = 1'b1;
  bit  core_reset_seen = 1'b0;
  bit  read_reset_seen = 1'b0;
  bit  force_unload = 1'b0;
  int  config_index = 0;

  task automatic drive_bin(input int record, input int bin);
    logic [95:0] word;
    word     = record_data[record*BINS + bin];
    un_valid = 1'b1;
    un_bin   = 10'(bin);
    un_xk    = word[47:0];
    un_xnk   = word[95:48];
    un_first = (bin == 0);
    un_last  = (bin == BINS - 1);
  endtask

  task automatic begin_unload();
    unload_index = next_record;
    next_record  = (next_record + 1) % RECORDS;
    unload_count = 0;
    unloads_started++;
  endtask

  task automatic apply_config();
    logic [47:0] entry;
    entry       = config_data[(config_index < config_total) ? config_index : config_total - 1];
    averages    = entry[47:32];
    scale       = entry[31:16];
    scale_shift = entry[5:0];
  endtask

  initial begin
    forever begin
      @(posedge clk);
      #1;
      core_cycle++;
      record_taken  = 1'b0;
      record_framed = 1'b0;
      record_done   = 1'b0;
      un_valid      = 1'b0;
      un_first      = 1'b0;
      un_last       = 1'b0;
      if (!rst_n || !core_reset_seen) begin
        core_reset_seen = core_reset_seen || !rst_n;
        decide_at.delete();
        start_wait     = 0;
        unload_index   = -1;
        period_count   = 0;
        free_at        = 0;
        core_was_reset = 1'b1;
      end else begin
        // The first cycle after a core reset carries the first bin of a record
        if (core_was_reset && force_unload) begin
          record_taken = 1'b1;
          records_taken++;
          begin_unload();
        end
        core_was_reset = 1'b0;

        // Record done
        period_count++;
        record_framed = (period_count == record_period - close_delay - 2);
        record_done   = (period_count == record_period - 1);
        if (period_count >= record_period) begin
          period_count = 0;
          if (core_cycle >= free_at && !record_taken) begin
            record_taken = 1'b1;
            records_taken++;
            free_at = core_cycle + engine_cycles;
            decide_at.push_back(core_cycle + decide_delay);
          end else begin
            records_dropped++;
          end
        end

        // Unload due: xs_accept as it stands in this cycle
        if (decide_at.size() != 0 && core_cycle == decide_at[0]) begin
          void'(decide_at.pop_front());
          if (xs_accept && spectrum_held) begin
            fail("xs_accept high while the spectrum is held");
          end
          if (!xs_accept && !spectrum_held) begin
            fail("record discarded while no spectrum is held");
          end
          start_wait     = decide_lead;
          start_accepted = xs_accept;
          if (!xs_accept) begin
            records_dropped++;
            records_discarded++;
          end
        end else if (start_wait != 0) begin
          start_wait--;
          if (start_wait == 0) begin
            if (start_accepted) begin
              begin_unload();
            end else begin
              un_first = 1'b1;
              un_last  = 1'b1;
            end
          end
        end

        if (unload_index >= 0) begin
          drive_bin(unload_index, unload_count);
          unload_count++;
          if (unload_count == BINS) begin
            unload_index = -1;
          end
        end
      end
    end
  end

  // Configuration of the next average once the banks are free
  always @(posedge clk) begin
    if (core_reset_seen && rst_n && frame_release) begin
      config_index++;
      #1;
      apply_config();
    end
  end

  // Event trace
  always @(posedge clk) begin
    if (verbose) begin
      if (record_taken) begin
        $display("%0d ns: record taken, next %0d", $time, next_record);
      end
      if (un_valid && un_first) begin
        $display("%0d ns: unload", $time);
      end
      if (frame_release) begin
        $display("%0d ns: frame released", $time);
      end
    end
  end

  always @(rst_n or rd_rst_n) begin
    if (verbose) begin
      $display("%0d ns: rst_n %b rd_rst_n %b", $time, rst_n, rd_rst_n);
    end
  end

  // A reset of the minimum length has finished the crossing handshake:
  // the far side has answered and both pointers are cleared
  bit core_armed = 1'b0;
  bit read_armed = 1'b0;

  always @(posedge clk) begin
    core_armed <= core_armed || (!rst_pin_n && !u_core_reset.first_stage && !rst_n);
  end

  always @(posedge rd_clk) begin
    read_armed <= read_armed || (!rd_rst_pin_n && !u_read_reset.first_stage && !rd_rst_n);
  end

  always @(posedge rst_n) begin
    if (core_armed) begin
      core_armed = 1'b0;
      if (!u_readout.u_fifo.write_granted || u_readout.u_fifo.write_count != 0
          || u_readout.u_fifo.read_count != 0) begin
        fail("rst_n ended before the crossing was cleared");
      end
    end
  end

  always @(posedge rd_rst_n) begin
    if (read_armed) begin
      read_armed = 1'b0;
      if (!u_readout.u_fifo.read_granted || u_readout.u_fifo.write_count != 0
          || u_readout.u_fifo.read_count != 0) begin
        fail("rd_rst_n ended before the crossing was cleared");
      end
    end
  end

  // --------------------------------------------------------------------------
  // Bank contents after each average
  // --------------------------------------------------------------------------
  int averages_done = 0;
  bit avg_done_seen = 1'b0;

  always @(posedge clk) begin
    avg_done_seen <= avg_done;
    if (core_reset_seen && rst_n && avg_done && !avg_done_seen) begin
      if (check_banks) begin
        for (int bin = 0; bin < BINS; bin++) begin
          logic [63:0] stored;
          if (bin % 2 == 0) begin
            stored = u_xspec.g_bank[0].u_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[bin / 2];
          end else begin
            stored = u_xspec.g_bank[1].u_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[bin / 2];
          end
          if (stored !== bank_expect[averages_done*BINS + bin]) begin
            fail($sformatf("average %0d bin %0d: bank %h, model %h",
                           averages_done, bin, stored, bank_expect[averages_done*BINS + bin]));
          end
        end
      end
      averages_done++;
    end
  end

  // --------------------------------------------------------------------------
  // Host
  // --------------------------------------------------------------------------
  int  segment = 0;
  int  segment_beat = 0;
  int  frame_beat = 0;
  int  stall_at = -1;
  bit  hold_tready = 1'b0;
  bit  stalled = 1'b0;
  bit  pulse_tready = 1'b0;
  int  frames_closed = 0;
  int  beats_total = 0;
  int  frame_start_cycle = 0;
  int  rd_cycle = 0;
  bit  shown = 1'b0;
  logic [65:0] shown_beat = 66'd0;

  task automatic check_beat();
    logic [31:0] entry;
    logic [63:0] expect_data;
    logic        expect_last;
    logic        expect_user;
    if (segment >= segment_count) begin
      fail("beat after the end of the expected stream");
      return;
    end
    entry = stream_data[segment];
    if (entry[31]) begin
      expect_data = 64'd0;
      expect_last = 1'b1;
      expect_user = 1'b1;
    end else begin
      expect_data = frame_data[int'(entry[30:16])*BINS + segment_beat];
      expect_last = (segment_beat == BINS - 1);
      expect_user = 1'b0;
    end
    if (tdata !== expect_data || tlast !== expect_last || tuser !== expect_user) begin
      fail($sformatf("segment %0d beat %0d: got %h last %b user %b, expected %h last %b user %b",
                     segment, segment_beat, tdata, tlast, tuser, expect_data, expect_last, expect_user));
    end
    segment_beat++;
    if (entry[31] || segment_beat == int'(entry[15:0])) begin
      segment++;
      segment_beat = 0;
    end
  endtask

  initial begin
    forever begin
      @(posedge rd_clk);
      rd_cycle++;

      // Sample at the edge; nothing is judged before the reset has acted
      read_reset_seen = read_reset_seen || !rd_rst_n;
      if (!rd_rst_n || !read_reset_seen) begin
        // The start state holds until the reset synchronizer has run
        if (tvalid && rd_cycle > 3) begin
          fail("tvalid while the read side is in reset");
        end
        frame_beat = 0;
        shown      = 1'b0;
        stalled    = 1'b0;
      end else begin
        if (shown && (!tvalid || {tuser, tlast, tdata} !== shown_beat)) begin
          fail("beat changed or dropped before its handshake");
        end
        shown      = tvalid && !tready;
        shown_beat = {tuser, tlast, tdata};
        if (tvalid && tready) begin
          if (frame_beat == 0) begin
            frame_start_cycle = rd_cycle;
          end
          check_beat();
          beats_total++;
          frame_beat++;
          if (tlast) begin
            frames_closed++;
            if (!tuser && frame_beat == BINS) begin
              $display("frame %0d: 1024 beats in %0d rd_clk cycles", frames_closed, rd_cycle - frame_start_cycle + 1);
            end
            frame_beat = 0;
          end
        end
        stalled = tvalid && !tready && hold_tready;
      end

      // Drive for the next edge; the first cycle out of reset already has tready
      #1;
      if (!rd_rst_n || !read_reset_seen) begin
        tready = 1'b0;
      end else if (pulse_tready) begin
        tready       = 1'b1;
        pulse_tready = 1'b0;
      end else begin
        if (stall_at >= 0 && frame_beat == stall_at) begin
          hold_tready = 1'b1;
          stall_at    = -1;
        end
        tready = !hold_tready;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Scenario
  // --------------------------------------------------------------------------
  task automatic reset_core();
    rst_pin_n = 1'b0;
    #(core_reset_cycles * 8ns);
    rst_pin_n = 1'b1;
  endtask

  task automatic reset_read();
    rd_rst_pin_n = 1'b0;
    #(read_reset_cycles * 10ns);
    rd_rst_pin_n = 1'b1;
  endtask

  initial begin
    logic [63:0] action;
    int kind;
    int hold_tens;
    int offset_ps;
    int closed;

    if (!$value$plusargs("case=%s", case_name)) begin
      $display("XSPEC BENCH FAIL no case");
      $finish;
    end
    void'($value$plusargs("actions=%d", action_count));
    void'($value$plusargs("segments=%d", segment_count));
    void'($value$plusargs("butterflies=%d", butterflies));
    void'($value$plusargs("record_period=%d", record_period));
    void'($value$plusargs("engine_cycles=%d", engine_cycles));
    void'($value$plusargs("decide_delay=%d", decide_delay));
    void'($value$plusargs("decide_lead=%d", decide_lead));
    void'($value$plusargs("close_delay=%d", close_delay));
    void'($value$plusargs("drops=%d", expected_drops));
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("read_reset_cycles=%d", read_reset_cycles));
    void'($value$plusargs("configs=%d", config_total));
    check_banks = $test$plusargs("banks");
    verbose     = $test$plusargs("verbose");

    $readmemh("tests/cases/xspec_records.hex", record_data);
    $readmemh({"tests/cases/xspec_", case_name, "_frames.hex"}, frame_data);
    $readmemh({"tests/cases/xspec_", case_name, "_stream.hex"}, stream_data);
    $readmemh({"tests/cases/xspec_", case_name, "_config.hex"}, config_data);
    if (action_count != 0) begin
      $readmemh({"tests/cases/xspec_", case_name, "_actions.hex"}, action_data);
    end
    if (check_banks) begin
      $readmemh({"tests/cases/xspec_", case_name, "_banks.hex"}, bank_expect);
    end
    apply_config();
    $display("case %s: B = %0d, records %0d cycles apart, %0d actions, %0d segments, rd_clk phase %0d ps",
             case_name, butterflies, record_period, action_count, segment_count, rd_phase_ps);

    // Both resets at their minimum length from the start state. Assertions
    // wait for the reset to act, since the start state is random.
    $assertoff;
    fork
      begin
        wait (core_reset_seen && read_reset_seen);
        $asserton;
      end
    join_none
    fork
      reset_core();
      reset_read();
    join

    for (int i = 0; i < action_count; i++) begin
      action    = action_data[i];
      kind      = int'(action[63:60]);
      hold_tens = int'(action[39:24]);
      offset_ps = int'(action[23:0]);

      // Restart a given number of cycles after a given record was taken or
      // unload began; the pulse lasts two cycles, as the control clock
      // delivers it
      if (kind == 4) begin
        if (action[57]) begin
          wait (unloads_started >= int'(action[55:40]));
        end else begin
          wait (records_taken >= int'(action[55:40]));
        end
        repeat (offset_ps) @(posedge clk);
        #1;
        restart = 1'b1;
        repeat (2) @(posedge clk);
        #1;
        restart = 1'b0;
        continue;
      end

      stalled  = 1'b0;
      stall_at = int'(action[55:40]);
      wait (stalled);
      #(hold_tens * 10ns);

      // One more beat starts one transfer through the FIFO; the reset
      // follows the handshake edge by the offset
      if (action[56]) begin
        @(negedge rd_clk);
        pulse_tready = 1'b1;
        @(posedge rd_clk);
        @(posedge rd_clk);
        #(offset_ps * 1ps);
      end

      closed       = frames_closed;
      force_unload = (kind == 1 || kind == 3);
      case (kind)
        1: reset_core();
        2: reset_read();
        3: fork
             reset_core();
             reset_read();
           join
        default: ;
      endcase
      hold_tready = 1'b0;

      if (kind != 3) begin
        wait (frames_closed != closed);
      end
      force_unload = 1'b0;
    end

    wait (segment >= segment_count);
    repeat (20) @(posedge rd_clk);

    $display("records taken %0d, dropped %0d (discarded %0d, expected %0d), averages %0d, beats %0d",
             records_taken, records_dropped, records_discarded, expected_drops, averages_done, beats_total);
    if (records_dropped != expected_drops) begin
      fail("dropped records differ from the model");
    end
    if (errors == 0) begin
      $display("XSPEC BENCH PASS %s", case_name);
    end else begin
      $display("XSPEC BENCH FAIL %s", case_name);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #20ms;
    $display("XSPEC BENCH FAIL %s: watchdog at segment %0d of %0d", case_name, segment, segment_count);
    $finish;
  end

endmodule
