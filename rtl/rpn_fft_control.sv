// ============================================================================
// rpn_fft_control.sv  Record acceptance, stage sequencing and unload order
// ============================================================================
module rpn_fft_control #(
  parameter int BUTTERFLIES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         record_done,
  input  logic         xs_accept,
  input  logic         twiddle_ready,
  output logic         record_taken,
  output logic         record_dropped,
  output logic         engine_busy,
  output logic [15:0]  engine_cycles,
  output logic [3:0]   rb_rd_en,
  output logic [35:0]  rb_rd_addr,
  output logic         issue_valid,
  output logic         issue_unload,
  output logic [3:0]   issue_stage,
  output logic [9:0]   issue_step,
  output logic         issue_set,
  output logic         slot_valid,
  output logic [3:0]   slot_stage,
  output logic [9:0]   slot_step,
  output logic         operand_record,
  output logic         operand_odd,
  output logic         operand_scale,
  output logic         late_valid,
  output logic [3:0]   late_stage,
  output logic [9:0]   late_step,
  output logic         late_set,
  output logic         unload_valid,
  output logic [9:0]   unload_bin,
  output logic         unload_skip,
  output logic         active
);

  localparam logic [9:0] FIRST_LAST = (BUTTERFLIES == 1) ? 10'd1023 : 10'd511;
  localparam logic [9:0] STAGE_LAST = 10'((1024 + BUTTERFLIES - 1) / BUTTERFLIES - 1);

  // Idle cycles after a stage's last issue, so that its writes have landed
  // before the next reader of that set issues.
  localparam logic [3:0] ISSUE_GAP = 4'd8;
  localparam logic [2:0] FIRST_GAP = 3'd4;

  // --------------------------------------------------------------------------
  // Acceptance
  // --------------------------------------------------------------------------
  logic busy;
  logic take;
  logic record_set;
  logic busy_clear;
  logic done_drop;
  logic discard;
  logic discard_owed;

  assign take        = record_done && !busy && twiddle_ready;
  assign done_drop   = record_done && !take;
  assign engine_busy = busy;

  logic [15:0] cycle_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy           <= 1'b0;
      record_set     <= 1'b0;
      record_taken   <= 1'b0;
      record_dropped <= 1'b0;
      discard_owed   <= 1'b0;
      cycle_count    <= 16'd0;
      engine_cycles  <= 16'd0;
    end else begin
      record_taken <= take;

      // A discard that meets a drop at record_done strobes one cycle later,
      // so that every dropped record is counted.
      record_dropped <= done_drop || discard || discard_owed;
      discard_owed   <= done_drop && (discard || discard_owed);

      if (take) begin
        busy        <= 1'b1;
        record_set  <= !record_set;
        cycle_count <= 16'd1;
      end else if (busy) begin
        cycle_count <= cycle_count + 16'd1;
      end
      if (busy_clear) begin
        busy          <= 1'b0;
        engine_cycles <= cycle_count + 16'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 1 front end
  // --------------------------------------------------------------------------
  // Reads start in the cycle after record_done, so that they stay ahead of
  // the writer of the next record.
  logic       first_active;
  logic [9:0] first_step;
  logic [2:0] first_hold;
  logic [9:0] first_next;

  assign first_next = take ? 10'd0 : first_step + 10'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_active <= 1'b0;
      first_step   <= 10'd0;
      first_hold   <= 3'd0;
      rb_rd_en     <= 4'd0;
      rb_rd_addr   <= 36'd0;
    end else begin
      if (first_hold != 3'd0) begin
        first_hold <= first_hold - 3'd1;
      end
      rb_rd_en <= 4'd0;
      if (take || (first_active && first_step != FIRST_LAST)) begin
        first_active <= 1'b1;
        first_step   <= first_next;
        if (BUTTERFLIES == 1) begin
          rb_rd_en   <= first_next[0] ? 4'b1010 : 4'b0101;
          rb_rd_addr <= {4{first_next[9:1]}};
        end else begin
          rb_rd_en   <= 4'b1111;
          rb_rd_addr <= {4{first_next[8:0]}};
        end
      end else if (first_active) begin
        first_active <= 1'b0;
        first_hold   <= FIRST_GAP;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Issue path for stages 2 to 11 and the unload
  // --------------------------------------------------------------------------
  logic [3:0] pending_stage;
  logic       stage_active;
  logic [9:0] stage_step;
  logic [3:0] issue_hold;
  logic       unload_pending;
  logic       unload_active;
  logic [9:0] unload_step;
  logic       unload_set;
  logic       issue_last;

  logic       unload_due;
  logic       start_unload;
  logic       start_stage;
  logic       go_unload;
  logic       go_stage;
  logic [9:0] go_step;
  logic       go_last;

  always_comb begin
    // The banks are claimed here, so a refused unload is discarded whole
    unload_due   = unload_pending && !unload_active && issue_hold == 4'd0;
    start_unload = unload_due && xs_accept;
    discard      = unload_due && !xs_accept;
    start_stage  = !stage_active && pending_stage != 4'd0 && issue_hold == 4'd0
                && !unload_pending && !unload_active
                && (pending_stage != 4'd2 || (!first_active && first_hold == 3'd0));
    go_unload    = unload_active || start_unload;
    go_stage     = !go_unload && (stage_active || start_stage);
    if (go_unload) begin
      go_step = unload_active ? unload_step : 10'd0;
      go_last = go_step == 10'd1023;
    end else begin
      go_step = stage_active ? stage_step : 10'd0;
      go_last = go_step == STAGE_LAST;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_stage  <= 4'd0;
      stage_active   <= 1'b0;
      stage_step     <= 10'd0;
      issue_hold     <= 4'd0;
      unload_pending <= 1'b0;
      unload_active  <= 1'b0;
      unload_step    <= 10'd0;
      unload_set     <= 1'b0;
      issue_valid    <= 1'b0;
      issue_unload   <= 1'b0;
      issue_stage    <= 4'd0;
      issue_step     <= 10'd0;
      issue_set      <= 1'b0;
      issue_last     <= 1'b0;
    end else begin
      if (issue_hold != 4'd0) begin
        issue_hold <= issue_hold - 4'd1;
      end
      if (take) begin
        pending_stage <= 4'd2;
      end
      if (discard) begin
        unload_pending <= 1'b0;
      end

      issue_valid  <= go_unload || go_stage;
      issue_unload <= go_unload;
      issue_step   <= go_step;
      issue_last   <= go_last;

      if (go_unload) begin
        issue_set      <= unload_set;
        unload_pending <= 1'b0;
        unload_active  <= !go_last;
        unload_step    <= go_step + 10'd1;
      end else if (go_stage) begin
        // Odd stages write the record set
        issue_stage  <= pending_stage;
        issue_set    <= record_set ^ pending_stage[0];
        stage_active <= !go_last;
        stage_step   <= go_step + 10'd1;
        if (go_last) begin
          issue_hold <= ISSUE_GAP;
          if (pending_stage == 4'd11) begin
            pending_stage  <= 4'd0;
            unload_pending <= 1'b1;
            unload_set     <= record_set;
          end else begin
            pending_stage <= pending_stage + 4'd1;
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slot pipeline
  // --------------------------------------------------------------------------
  // A slot is one issue cycle of butterflies, timed from its request cycle.
  // Stage 1 requests from the record buffer at once, later stages and the
  // unload three cycles after issue.
  logic [2:0]       lead_valid;
  logic [2:0]       lead_unload;
  logic [2:0][3:0]  lead_stage;
  logic [2:0][9:0]  lead_step;
  logic [2:0]       lead_set;
  logic [2:0]       lead_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lead_valid  <= 3'd0;
      lead_unload <= 3'd0;
      lead_stage  <= '0;
      lead_step   <= '0;
      lead_set    <= 3'd0;
      lead_last   <= 3'd0;
    end else begin
      lead_valid  <= {lead_valid[1:0], issue_valid};
      lead_unload <= {lead_unload[1:0], issue_unload};
      lead_stage  <= {lead_stage[1:0], issue_stage};
      lead_step   <= {lead_step[1:0], issue_step};
      lead_set    <= {lead_set[1:0], issue_set};
      lead_last   <= {lead_last[1:0], issue_last};
    end
  end

  logic slot_set;

  always_comb begin
    if (first_active) begin
      slot_valid = 1'b1;
      slot_stage = 4'd1;
      slot_step  = first_step;
      slot_set   = record_set;
    end else begin
      slot_valid = lead_valid[2] && !lead_unload[2];
      slot_stage = lead_stage[2];
      slot_step  = lead_step[2];
      slot_set   = !lead_set[2];
    end
  end

  assign busy_clear = slot_valid && slot_stage == 4'd11 && lead_last[2];

  // Delays to the operand, scale and write points
  logic [5:1]       delay_valid;
  logic [5:1][3:0]  delay_stage;
  logic [5:1][9:0]  delay_step;
  logic [5:1]       delay_set;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_valid <= '0;
      delay_stage <= '0;
      delay_step  <= '0;
      delay_set   <= '0;
    end else begin
      delay_valid <= {delay_valid[4:1], slot_valid};
      delay_stage <= {delay_stage[4:1], slot_stage};
      delay_step  <= {delay_step[4:1], slot_step};
      delay_set   <= {delay_set[4:1], slot_set};
    end
  end

  assign operand_record = delay_valid[2] && delay_stage[2] == 4'd1;
  assign operand_odd    = delay_step[2][0];
  assign operand_scale  = delay_stage[2] >= 4'd8;
  assign late_valid     = delay_valid[5];
  assign late_stage     = delay_stage[5];
  assign late_step      = delay_step[5];
  assign late_set       = delay_set[5];

  // Unload bins at the read crossbar
  logic [2:1]      unload_delay;
  logic [2:1][9:0] unload_delay_bin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unload_delay     <= 2'd0;
      unload_delay_bin <= '0;
    end else begin
      unload_delay     <= {unload_delay[1], lead_valid[2] && lead_unload[2]};
      unload_delay_bin <= {unload_delay_bin[1], lead_step[2]};
    end
  end

  assign unload_valid = unload_delay[2];
  assign unload_bin   = unload_delay_bin[2];

  // Discard mark, in the cycle of the bin 0 that it replaces
  logic [6:1] skip_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skip_delay <= 6'd0;
    end else begin
      skip_delay <= {skip_delay[5:1], discard};
    end
  end

  assign unload_skip = skip_delay[6];

  // --------------------------------------------------------------------------
  // Activity for the unit clock gate
  // --------------------------------------------------------------------------
  assign active = record_done || busy || record_taken || record_dropped || discard_owed
               || skip_delay != 6'd0 || first_active || first_hold != 3'd0 || rb_rd_en != 4'd0
               || pending_stage != 4'd0 || stage_active || issue_hold != 4'd0
               || unload_pending || unload_active || issue_valid
               || lead_valid != 3'd0 || delay_valid != '0 || unload_delay != 2'd0;

endmodule
