// ============================================================================
// rpn_phase_record.sv  Record framing on the filled sample stream
// ============================================================================
module rpn_phase_record (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fill_start,
  input  logic        run,
  input  logic        restart,
  input  logic [8:0]  decimation,
  output logic        sample_in_word,
  output logic        sample_first,
  output logic        sample_word_end,
  output logic        sample_record_end,
  output logic        sample_abort,
  output logic [10:0] sample_word,
  output logic [1:0]  sample_tag,
  output logic [8:0]  sample_decimation,
  output logic [3:0]  sample_shift
);

  logic        active;
  logic [7:0]  position;
  logic [10:0] word;
  logic [1:0]  tag;
  logic [8:0]  latched_decimation;
  logic [3:0]  latched_shift;

  // ==========================================================================
  // Current sample
  // ==========================================================================
  logic       begin_now;
  logic [7:0] position_now;
  logic [8:0] decimation_less_one;
  logic [3:0] register_shift;

  // A record begins on the first start mark while RUN is set. Records then
  // follow back to back and later marks are ignored.
  assign begin_now    = !active && run && !restart && fill_start;
  assign sample_abort = active && (!run || restart);

  assign sample_in_word    = begin_now || (active && run && !restart);
  assign position_now      = begin_now ? 8'd0 : position;
  assign sample_first      = (position_now == 8'd0);
  assign sample_word       = begin_now ? 11'd0 : word;
  assign sample_tag        = begin_now ? tag + 2'd1 : tag;
  assign sample_decimation = begin_now ? decimation : latched_decimation;
  assign sample_shift      = begin_now ? register_shift : latched_shift;
  assign sample_word_end   = sample_in_word && ({1'b0, position_now} == sample_decimation - 9'd1);
  assign sample_record_end = sample_word_end && (sample_word == 11'h7FF);

  // Shift that brings D to the power of two at or above it
  assign decimation_less_one = decimation - 9'd1;

  always_comb begin
    register_shift = 4'd0;
    for (int bit_index = 0; bit_index < 9; bit_index++) begin
      if (decimation_less_one[bit_index]) begin
        register_shift = 4'(bit_index + 1);
      end
    end
  end

  // ==========================================================================
  // Framing state
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active             <= 1'b0;
      position           <= '0;
      word               <= '0;
      tag                <= '0;
      latched_decimation <= 9'd2;
      latched_shift      <= 4'd1;
    end else if (sample_abort) begin
      active <= 1'b0;
    end else if (sample_in_word) begin
      active             <= 1'b1;
      tag                <= sample_tag;
      latched_decimation <= sample_decimation;
      latched_shift      <= sample_shift;
      if (sample_word_end) begin
        position <= '0;
        word     <= sample_word + 11'd1;
      end else begin
        position <= position_now + 8'd1;
        word     <= sample_word;
      end

      // The next record follows at once with its own tag and decimation
      if (sample_record_end) begin
        tag                <= sample_tag + 2'd1;
        latched_decimation <= decimation;
        latched_shift      <= register_shift;
      end
    end
  end

endmodule
