// ============================================================================
// rpn_xspec.sv  Cross-spectrum accumulation into two interleaved banks
// ============================================================================
module rpn_xspec (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // Control registers
  input  logic [15:0] averages,
  input  logic        restart,

  // Record buffer and spectrum engine
  input  logic        record_framed,
  input  logic        record_done,
  input  logic        record_taken,
  output logic        xs_accept,
  input  logic        un_valid,
  input  logic [9:0]  un_bin,
  input  logic [47:0] un_xk,
  input  logic [47:0] un_xnk,
  input  logic        un_first,
  input  logic        un_last,

  // Status
  output logic        avg_done,
  output logic        avg_busy,
  output logic        spectrum_held,

  // Readout
  input  logic        frame_release,
  input  logic        bank_read,
  input  logic [9:0]  bank_bin,
  output logic [63:0] bank_data
);

  // --------------------------------------------------------------------------
  // Record bookkeeping
  // --------------------------------------------------------------------------
  // Every record that the engine takes ends on the unload port, either as an
  // unload or as the discard mark (first and last without valid).
  logic [1:0]  pending;
  logic [1:0]  stale;
  logic        buffered;
  logic        buffered_stale;
  logic        done_seen;
  logic [2:0]  restart_recent;
  logic [15:0] started;
  logic [15:0] target;
  logic [4:0]  average_log;
  logic        record_discard;
  logic        record_write;
  logic        record_closing;
  logic        held;
  logic        closing_write;

  logic        record_arrives;
  logic        record_start;
  logic        record_accepted;
  logic        discard_now;
  logic        write_now;
  logic        closing_now;
  logic        bin_accepted;
  logic        record_end;
  logic        average_end;
  logic [1:0]  pending_next;
  logic        framed_before;
  logic        stale_taken;
  logic [15:0] target_fill;
  logic [15:0] target_span;
  logic [15:0] target_now;
  logic [4:0]  target_log;

  assign record_arrives = un_first;
  assign record_start    = un_valid && un_first;
  assign record_accepted = record_start && !restart && stale == 2'd0 && !held && started < target_now;
  assign discard_now     = record_start ? !record_accepted : (restart || record_discard);
  assign write_now       = record_start ? (started == 16'd0) : record_write;
  assign closing_now     = record_start ? (started + 16'd1 == target_now) : record_closing;
  assign bin_accepted    = un_valid && !discard_now;
  assign record_end      = bin_accepted && un_last;
  assign average_end     = record_end && closing_now;

  // Taken and not yet on the unload port
  always_comb begin
    pending_next = pending;
    if (record_taken && !record_arrives && pending != 2'd3) begin
      pending_next = pending + 2'd1;
    end else if (record_arrives && !record_taken && pending != 2'd0) begin
      pending_next = pending - 2'd1;
    end
  end

  // A record whose last word reaches the buffer while restart is high, or up
  // to seven cycles later, was framed before the restart. The decimator
  // delays the word by three cycles, and a record framed after the restart
  // ends 4,096 cycles or more later.
  assign framed_before = restart || restart_recent != 3'd0;
  assign stale_taken   = record_taken && buffered_stale;

  // An AVERAGES of 0 counts as 1
  assign target_fill = (averages == 16'd0) ? 16'd1 : averages;
  assign target_span = target_fill - 16'd1;
  assign target_now  = (started == 16'd0) ? target_fill : target;

  // Product shift L = ceil(log2(AVERAGES))
  always_comb begin
    target_log = 5'd0;
    for (int i = 0; i < 16; i++) begin
      if (target_span[i]) begin
        target_log = 5'(i + 1);
      end
    end
  end

  // Next state of the average
  logic        held_next;
  logic [15:0] started_next;
  logic [15:0] target_next;

  assign held_next    = closing_write || (held && !frame_release);
  assign started_next = (restart || closing_write) ? 16'd0
                      : record_accepted ? started + 16'd1
                      : started;
  assign target_next  = record_accepted ? target_now : target;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending        <= 2'd0;
      stale          <= 2'd0;
      buffered       <= 1'b0;
      buffered_stale <= 1'b0;
      done_seen      <= 1'b0;
      restart_recent <= 3'd0;
      started        <= 16'd0;
      target         <= 16'd1;
      average_log    <= 5'd0;
      record_discard <= 1'b0;
      record_write   <= 1'b0;
      record_closing <= 1'b0;
    end else begin
      pending <= pending_next;

      // Records collected before a restart are dropped as they reach the
      // port. One still in the buffer joins them when it is taken.
      if (restart) begin
        stale <= pending_next;
      end else begin
        stale <= stale + {1'b0, stale_taken} - {1'b0, record_arrives && stale != 2'd0};
      end

      // Record between its last word and record_taken
      done_seen <= record_done;
      if (record_framed) begin
        buffered <= 1'b1;
      end else if (record_done) begin
        buffered <= 1'b0;
      end
      if ((record_framed && framed_before) || (restart && buffered)) begin
        buffered_stale <= 1'b1;
      end else if (done_seen) begin
        buffered_stale <= 1'b0;
      end

      if (restart) begin
        restart_recent <= 3'd7;
      end else if (restart_recent != 3'd0) begin
        restart_recent <= restart_recent - 3'd1;
      end

      if (un_valid) begin
        record_discard <= discard_now;
        record_write   <= write_now;
        record_closing <= closing_now;
      end

      started <= started_next;
      target  <= target_next;

      if (record_accepted && started == 16'd0) begin
        average_log <= target_log;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Engine handshake and status
  // --------------------------------------------------------------------------
  logic done_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held       <= 1'b0;
      xs_accept  <= 1'b0;
      avg_busy   <= 1'b0;
      done_first <= 1'b0;
      avg_done   <= 1'b0;
    end else begin
      held      <= held_next;
      xs_accept <= !held_next && started_next < target_next;
      avg_busy  <= started_next != 16'd0;

      // Held for two cycles, so one edge of the half-rate clock takes it
      done_first <= closing_write;
      avg_done   <= closing_write || done_first;
    end
  end

  assign spectrum_held = held;

  // --------------------------------------------------------------------------
  // Datapath clock gate
  // --------------------------------------------------------------------------
  logic       gated_clk;
  logic       gate_enable;
  logic [5:0] stage_valid;

  assign gate_enable = un_valid || restart || (|stage_valid);

  rpn_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  // --------------------------------------------------------------------------
  // Bin pipeline
  // --------------------------------------------------------------------------
  // Stage 0 holds the unload registers, stage 2 reads the bank, stage 4 adds
  // the read data and stage 5 writes it back, three cycles after the read.
  logic [4:0] stage_write;
  logic [5:0] stage_closing;
  logic [9:0] stage_bin [6];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid   <= 6'd0;
      stage_write   <= 5'd0;
      stage_closing <= 6'd0;
    end else if (restart) begin
      stage_valid   <= 6'd0;
      stage_closing <= 6'd0;
    end else begin
      stage_valid   <= {stage_valid[4:0], bin_accepted};
      stage_write   <= {stage_write[3:0], write_now};
      stage_closing <= {stage_closing[4:0], average_end};
    end
  end

  always_ff @(posedge gated_clk) begin
    stage_bin[0] <= un_bin;
    for (int i = 1; i < 6; i++) begin
      stage_bin[i] <= stage_bin[i-1];
    end
  end

  assign closing_write = stage_valid[5] && stage_closing[5];

  // --------------------------------------------------------------------------
  // Product A conj(B)
  // --------------------------------------------------------------------------
  logic signed [32:0] word_re;
  logic signed [32:0] word_im;

  rpn_xspec_product u_product (
    .clk         (gated_clk),
    .average_log (average_log),
    .xk          (un_xk),
    .xnk         (un_xnk),
    .word_re     (word_re),
    .word_im     (word_im)
  );

  // --------------------------------------------------------------------------
  // Bank ports
  // --------------------------------------------------------------------------
  logic        sum_read;
  logic        sum_write;
  logic [63:0] sum_word;
  logic [1:0]  sum_read_bank;
  logic [1:0]  sum_write_bank;
  logic [1:0]  readout_bank;
  logic [1:0]  bank_enable;
  logic [1:0]  bank_write;
  logic [8:0]  bank_address [2];
  logic [63:0] bank_read_data [2];

  assign sum_read  = stage_valid[2] && !stage_write[2];
  assign sum_write = stage_valid[5];

  assign sum_read_bank  = {sum_read && stage_bin[2][0], sum_read && !stage_bin[2][0]};
  assign sum_write_bank = {sum_write && stage_bin[5][0], sum_write && !stage_bin[5][0]};
  assign readout_bank   = {bank_read && bank_bin[0], bank_read && !bank_bin[0]};

  // The bank checks are armed by the first reset, because a run with the
  // neighbours as netlists starts from register values that no reset has
  // cleared yet
  /* verilator lint_off PROCASSINIT */
  logic checks_armed = 1'b0;
  /* verilator lint_on PROCASSINIT */

  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end
  /* verilator lint_on SYNCASYNCNET */

  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_enable[b]  = sum_read_bank[b] || sum_write_bank[b] || readout_bank[b];
    assign bank_write[b]   = sum_write_bank[b];
    assign bank_address[b] = sum_write_bank[b] ? stage_bin[5][9:1]
                           : sum_read_bank[b]  ? stage_bin[2][9:1]
                           : bank_bin[9:1];

    rpn_sram_1p512x64 u_bank (
      .clk        (clk),
      .enable     (bank_enable[b]),
      .write      (bank_write[b]),
      .address    (bank_address[b]),
      .write_data (sum_word),
      .read_data  (bank_read_data[b])
    );

    // Write three cycles after the read keeps one bank to one access
    /* verilator lint_off SYNCASYNCNET */
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
      !(sum_read_bank[b] && sum_write_bank[b]));

    // Readout owns the banks while the spectrum is held
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
      !(readout_bank[b] && (sum_read_bank[b] || sum_write_bank[b])));
    /* verilator lint_on SYNCASYNCNET */
  end

  // No unload begins while readout owns the banks
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    !(record_start && held));
  /* verilator lint_on SYNCASYNCNET */

  // Read data mux, two cycles behind the request
  logic read_select1;
  logic read_select2;
  logic [63:0] read_word;

  always_ff @(posedge clk) begin
    read_select1 <= sum_read ? stage_bin[2][0] : bank_bin[0];
    read_select2 <= read_select1;
  end

  assign read_word = read_select2 ? bank_read_data[1] : bank_read_data[0];
  assign bank_data = read_word;

  // --------------------------------------------------------------------------
  // Saturating accumulation
  // --------------------------------------------------------------------------
  // A record word is at most 2^(31-L) in size and an average has at most
  // 2^L records, so a sum lies within -2^31 and +2^31. Only +2^31 needs the
  // limit.
  logic signed [32:0] total_re;
  logic signed [32:0] total_im;
  logic signed [31:0] clamped_re;
  logic signed [31:0] clamped_im;

  assign total_re = stage_write[4] ? word_re : {read_word[31], read_word[31:0]} + word_re;
  assign total_im = stage_write[4] ? word_im : {read_word[63], read_word[63:32]} + word_im;

  assign clamped_re = (total_re > 33'sh0_7FFF_FFFF) ? 32'sh7FFF_FFFF : total_re[31:0];
  assign clamped_im = (total_im > 33'sh0_7FFF_FFFF) ? 32'sh7FFF_FFFF : total_im[31:0];

  always_ff @(posedge gated_clk) begin
    sum_word <= {clamped_im, clamped_re};
  end

endmodule
