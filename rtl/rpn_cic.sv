// ============================================================================
// rpn_cic.sv  First-order CIC decimator and record word format
// ============================================================================
module rpn_cic (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] sample_phase,
  input  logic        sample_in_word,
  input  logic        sample_first,
  input  logic        sample_word_end,
  input  logic        sample_record_end,
  input  logic        sample_abort,
  input  logic [10:0] sample_word,
  input  logic [1:0]  sample_tag,
  input  logic [8:0]  sample_decimation,
  input  logic [3:0]  sample_shift,
  output logic        word_valid,
  output logic        word_last,
  output logic [1:0]  word_tag,
  output logic [10:0] word_index,
  output logic [15:0] word_data,
  output logic [8:0]  word_decimation,
  output logic        record_abort
);

  // ==========================================================================
  // Phase turns
  // ==========================================================================
  // The filled phase moves by less than 2^17 from one cycle to the next, so
  // a step between its top and bottom quadrants is one wrap of the 32-bit
  // phase. Counting the wraps gives the unwrapped phase modulo 2^44, wide
  // enough for every sum difference within one record.
  logic [1:0]  quadrant_last;
  logic [11:0] turns;
  logic [11:0] turns_now;
  logic [43:0] phase_wide;

  always_comb begin
    turns_now = turns;
    if (quadrant_last == 2'b11 && sample_phase[31:30] == 2'b00) begin
      turns_now = turns + 12'd1;
    end else if (quadrant_last == 2'b00 && sample_phase[31:30] == 2'b11) begin
      turns_now = turns - 12'd1;
    end
  end

  assign phase_wide = {turns_now, sample_phase};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quadrant_last <= 2'b00;
      turns         <= '0;
    end else begin
      quadrant_last <= sample_phase[31:30];
      turns         <= turns_now;
    end
  end

  // ==========================================================================
  // Integrate and dump
  // ==========================================================================
  logic [43:0] sum;
  logic [43:0] sum_now;

  assign sum_now = sample_first ? phase_wide : sum + phase_wide;

  always_ff @(posedge clk) begin
    if (sample_in_word) begin
      sum <= sum_now;
    end
  end

  logic        dump_valid;
  logic        dump_last;
  logic [1:0]  dump_tag;
  logic [10:0] dump_index;
  logic [8:0]  dump_decimation;
  logic [3:0]  dump_shift;
  logic        dump_abort;
  logic [43:0] dump_sum;
  logic [43:0] reference;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_valid      <= 1'b0;
      dump_last       <= 1'b0;
      dump_tag        <= '0;
      dump_index      <= '0;
      dump_decimation <= 9'd2;
      dump_shift      <= 4'd1;
      dump_abort      <= 1'b0;
    end else begin
      dump_valid      <= sample_word_end;
      dump_last       <= sample_record_end;
      dump_tag        <= sample_tag;
      dump_index      <= sample_word;
      dump_decimation <= sample_decimation;
      dump_shift      <= sample_shift;
      dump_abort      <= sample_abort;
    end
  end

  always_ff @(posedge clk) begin
    if (sample_word_end) begin
      dump_sum <= sum_now;
    end
    if (sample_word_end && sample_word == 11'd0) begin
      reference <= sum_now;
    end
  end

  // ==========================================================================
  // Word format
  // ==========================================================================
  logic        format_valid;
  logic        format_last;
  logic [1:0]  format_tag;
  logic [10:0] format_index;
  logic [8:0]  format_decimation;
  logic [3:0]  format_shift;
  logic        format_abort;
  logic [43:0] format_difference;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      format_valid      <= 1'b0;
      format_last       <= 1'b0;
      format_tag        <= '0;
      format_index      <= '0;
      format_decimation <= 9'd2;
      format_shift      <= 4'd1;
      format_abort      <= 1'b0;
    end else begin
      format_valid      <= dump_valid;
      format_last       <= dump_last;
      format_tag        <= dump_tag;
      format_index      <= dump_index;
      format_decimation <= dump_decimation;
      format_shift      <= dump_shift;
      format_abort      <= dump_abort;
    end
  end

  always_ff @(posedge clk) begin
    format_difference <= dump_sum - reference;
  end

  logic signed [46:0] difference;
  logic signed [46:0] scaled;
  logic        [15:0] saturated;

  assign difference = 47'($signed(format_difference));

  always_comb begin
    case (format_shift)
      4'd1:    scaled = difference <<< 3;
      4'd2:    scaled = difference <<< 2;
      4'd3:    scaled = difference <<< 1;
      4'd4:    scaled = difference;
      4'd5:    scaled = (difference + 47'sd1) >>> 1;
      4'd6:    scaled = (difference + 47'sd2) >>> 2;
      4'd7:    scaled = (difference + 47'sd4) >>> 3;
      default: scaled = (difference + 47'sd8) >>> 4;
    endcase
  end

  always_comb begin
    if (scaled > 47'sd32767) begin
      saturated = 16'h7FFF;
    end else if (scaled < -47'sd32768) begin
      saturated = 16'h8000;
    end else begin
      saturated = scaled[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid      <= 1'b0;
      word_last       <= 1'b0;
      word_tag        <= '0;
      word_index      <= '0;
      word_data       <= '0;
      word_decimation <= 9'd2;
      record_abort    <= 1'b0;
    end else begin
      word_valid      <= format_valid;
      word_last       <= format_last;
      word_tag        <= format_tag;
      word_index      <= format_index;
      word_data       <= saturated;
      word_decimation <= format_decimation;
      record_abort    <= format_abort;
    end
  end

endmodule
