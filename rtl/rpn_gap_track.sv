// ============================================================================
// rpn_gap_track.sv  Long-gap descriptors for the record correction sweep
// ============================================================================
module rpn_gap_track (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fill_held,
  input  logic [15:0] fill_offset,
  input  logic        fill_end,
  input  logic [15:0] fill_delta,
  input  logic [15:0] fill_span,
  input  logic        fill_overflow,
  input  logic        sample_in_word,
  input  logic        sample_word_end,
  input  logic        sample_record_end,
  input  logic        sample_abort,
  input  logic [10:0] sample_word,
  input  logic [1:0]  sample_tag,
  input  logic [8:0]  sample_decimation,
  output logic        gap_valid,
  output logic [1:0]  gap_tag,
  output logic [15:0] gap_delta,
  output logic [15:0] gap_span,
  output logic [10:0] gap_first,
  output logic [11:0] gap_count,
  output logic [23:0] gap_sum_first,
  output logic [23:0] gap_sum_second,
  output logic [23:0] gap_sum_last,
  output logic [8:0]  gap_decimation,
  output logic        gap_lost
);

  // Per word of the current record that a long gap touches, the sum of the
  // held samples' offsets from the last on-pulse sample before the gap.
  logic [11:0] count;
  logic [10:0] first_word;
  logic [23:0] sum_current;
  logic        touched;
  logic [23:0] sum_zero;
  logic [23:0] sum_one;
  logic [23:0] sum_previous;

  // ==========================================================================
  // Current sample
  // ==========================================================================
  logic        held_in_word;
  logic [23:0] sum_added;
  logic        touched_now;
  logic [11:0] count_after;
  logic [23:0] sum_last_now;

  assign held_in_word = fill_held && sample_in_word;
  assign sum_added    = sum_current + (held_in_word ? {8'h00, fill_offset} : 24'h0);
  assign touched_now  = touched || held_in_word;
  assign count_after  = count + {11'h0, touched_now};
  assign sum_last_now = touched_now ? sum_added : sum_previous;

  logic descriptor_now;
  logic lost_now;

  always_comb begin
    descriptor_now = 1'b0;
    lost_now       = 1'b0;
    // A gap that runs on past the record end raises no event. That
    // record's words stay held, a stated limit of the fill.
    if (sample_in_word && !sample_abort && fill_end) begin
      descriptor_now = (count_after != 12'h0) && !fill_overflow;
      lost_now       = (count_after != 12'h0) && fill_overflow;
    end
  end

  // ==========================================================================
  // Word capture
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count        <= '0;
      first_word   <= '0;
      sum_current  <= '0;
      touched      <= 1'b0;
      sum_zero     <= '0;
      sum_one      <= '0;
      sum_previous <= '0;
    end else if (!sample_in_word || sample_abort || fill_end) begin
      count       <= '0;
      sum_current <= '0;
      touched     <= 1'b0;
    end else if (sample_word_end) begin
      if (touched_now) begin
        if (count == 12'd0) begin
          sum_zero   <= sum_added;
          first_word <= sample_word;
        end
        if (count == 12'd1) begin
          sum_one <= sum_added;
        end
        sum_previous <= sum_added;
      end
      count       <= sample_record_end ? 12'h0 : count_after;
      sum_current <= '0;
      touched     <= 1'b0;
    end else begin
      sum_current <= sum_added;
      touched     <= touched_now;
    end
  end

  // ==========================================================================
  // Descriptor
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_valid      <= 1'b0;
      gap_lost       <= 1'b0;
      gap_tag        <= '0;
      gap_delta      <= '0;
      gap_span       <= '0;
      gap_first      <= '0;
      gap_count      <= '0;
      gap_sum_first  <= '0;
      gap_sum_second <= '0;
      gap_sum_last   <= '0;
      gap_decimation <= 9'd2;
    end else begin
      gap_valid <= descriptor_now;
      gap_lost  <= lost_now;
      if (descriptor_now) begin
        gap_tag        <= sample_tag;
        gap_delta      <= fill_delta;
        gap_span       <= fill_span;
        gap_first      <= (count == 12'd0) ? sample_word : first_word;
        gap_count      <= count_after;
        gap_sum_first  <= (count == 12'd0) ? sum_last_now : sum_zero;
        gap_sum_second <= sum_one;
        gap_sum_last   <= sum_last_now;
        gap_decimation <= sample_decimation;
      end
    end
  end

endmodule
