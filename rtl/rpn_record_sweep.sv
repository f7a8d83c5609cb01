// ============================================================================
// rpn_record_sweep.sv  Long-gap correction sweep over stored record words
// ============================================================================
module rpn_record_sweep (
  input  logic         clk,
  input  logic         rst_n,

  // Descriptors
  input  logic         gap_valid,
  input  logic [1:0]   gap_tag,
  input  logic [15:0]  gap_delta_a,
  input  logic [15:0]  gap_delta_b,
  input  logic [15:0]  gap_span,
  input  logic [10:0]  gap_first,
  input  logic [11:0]  gap_count,
  input  logic [23:0]  gap_sum_first,
  input  logic [23:0]  gap_sum_second,
  input  logic [23:0]  gap_sum_last,
  input  logic [8:0]   gap_decimation,

  // Writer progress and port use
  input  logic [1:0]   written_tag,
  input  logic [11:0]  written_count,
  input  logic [3:0]   writer_busy,
  input  logic [3:0]   reader_busy,

  // Work of the closing record, and removal of a closed or abandoned one
  input  logic [1:0]   query_tag,
  output logic         pending,
  input  logic         close_kill,
  input  logic [1:0]   close_tag,
  input  logic         abort_kill,
  input  logic [1:0]   abort_tag,
  output logic         overflow,

  // Reads on port B, writes on port A or, when the writer holds A, on B
  output logic         read_enable,
  output logic [1:0]   read_macro,
  output logic [8:0]   read_address,
  input  logic [127:0] read_data,
  output logic         write_a_enable,
  output logic         write_b_enable,
  output logic [1:0]   write_macro,
  output logic [8:0]   write_address,
  output logic [31:0]  write_data
);

  localparam int DIVIDE_CYCLES   = 41;
  localparam int MULTIPLY_CYCLES = 24;
  localparam int QUEUE_DEPTH     = 4;

  typedef enum logic [3:0] {
    IDLE,
    DIVIDE,
    MULTIPLY_FIRST,
    ISSUE_FIRST,
    MULTIPLY_MIDDLE,
    ISSUE_MIDDLE,
    MULTIPLY_LAST,
    ISSUE_LAST,
    DRAIN
  } state_t;

  // ==========================================================================
  // Waiting descriptor
  // ==========================================================================
  logic        waiting;
  logic [1:0]  waiting_tag;
  logic [15:0] waiting_delta_a;
  logic [15:0] waiting_delta_b;
  logic [15:0] waiting_span;
  logic [10:0] waiting_first;
  logic [11:0] waiting_count;
  logic [23:0] waiting_sum_first;
  logic [23:0] waiting_sum_second;
  logic [23:0] waiting_sum_last;
  logic [8:0]  waiting_decimation;

  state_t      state;
  logic        take;
  logic        kill_waiting;
  logic        kill_engine;

  assign take         = (state == IDLE) && waiting && !kill_waiting;
  assign kill_waiting = waiting && ((close_kill && waiting_tag == close_tag) || (abort_kill && waiting_tag == abort_tag));
  assign overflow     = gap_valid && waiting && !take && !kill_waiting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= 1'b0;
    end else if (gap_valid && !overflow) begin
      waiting <= 1'b1;
    end else if (take || kill_waiting) begin
      waiting <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (gap_valid && !overflow) begin
      waiting_tag        <= gap_tag;
      waiting_delta_a    <= gap_delta_a;
      waiting_delta_b    <= gap_delta_b;
      waiting_span       <= gap_span;
      waiting_first      <= gap_first;
      waiting_count      <= gap_count;
      waiting_sum_first  <= gap_sum_first;
      waiting_sum_second <= gap_sum_second;
      waiting_sum_last   <= gap_sum_last;
      waiting_decimation <= gap_decimation;
    end
  end

  // ==========================================================================
  // Engine
  // ==========================================================================
  logic [1:0]  tag;
  logic [10:0] first;
  logic [11:0] count;
  logic [23:0] sum_first;
  logic [23:0] sum_second;
  logic [23:0] sum_last;
  logic [23:0] decimation_squared;
  logic [3:0]  shift;
  logic [5:0]  cycles_left;
  logic [10:0] word;
  logic [11:0] middle_left;
  logic        grant;
  logic        pipe_empty;

  logic [3:0]  waiting_shift;
  logic [8:0]  waiting_less_one;

  assign waiting_less_one = waiting_decimation - 9'd1;

  always_comb begin
    waiting_shift = 4'd0;
    for (int bit_index = 0; bit_index < 9; bit_index++) begin
      if (waiting_less_one[bit_index]) begin
        waiting_shift = 4'(bit_index + 1);
      end
    end
  end

  assign kill_engine = (state != IDLE) && ((close_kill && tag == close_tag) || (abort_kill && tag == abort_tag));
  assign pending     = ((state != IDLE) && (tag == query_tag)) || (waiting && (waiting_tag == query_tag));

  logic divide_load;
  logic divide_step;
  logic slope_load;
  logic multiply_load;
  logic multiply_step;
  logic advance;
  logic [23:0] ramp_factor;

  always_comb begin
    // Forty quotient bits, then the signed slope in the last cycle
    divide_load   = take;
    divide_step   = (state == DIVIDE) && (cycles_left != 6'd0);
    slope_load    = (state == DIVIDE) && (cycles_left == 6'd0);
    multiply_load = 1'b0;
    multiply_step = (state == MULTIPLY_FIRST) || (state == MULTIPLY_MIDDLE) || (state == MULTIPLY_LAST);
    advance       = 1'b0;
    ramp_factor   = sum_last;
    if (state == DIVIDE && cycles_left == 6'd0) begin
      multiply_load = 1'b1;
      ramp_factor   = sum_first;
    end
    if (state == ISSUE_FIRST && grant && count > 12'd2) begin
      multiply_load = 1'b1;
      ramp_factor   = sum_second;
    end
    if (state == ISSUE_FIRST && grant && count == 12'd2) begin
      multiply_load = 1'b1;
    end
    if (state == ISSUE_MIDDLE && grant) begin
      if (middle_left == 12'd1) begin
        multiply_load = 1'b1;
      end else begin
        advance = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      cycles_left <= '0;
      word        <= '0;
      middle_left <= '0;
      tag         <= '0;
    end else if (kill_engine) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (take) begin
            state       <= DIVIDE;
            cycles_left <= 6'(DIVIDE_CYCLES - 1);
            tag         <= waiting_tag;
          end
        end
        DIVIDE: begin
          cycles_left <= cycles_left - 6'd1;
          if (cycles_left == 6'd0) begin
            state       <= MULTIPLY_FIRST;
            cycles_left <= 6'(MULTIPLY_CYCLES - 1);
            word        <= first;
          end
        end
        MULTIPLY_FIRST: begin
          cycles_left <= cycles_left - 6'd1;
          if (cycles_left == 6'd0) begin
            state <= ISSUE_FIRST;
          end
        end
        ISSUE_FIRST: begin
          if (grant) begin
            cycles_left <= 6'(MULTIPLY_CYCLES - 1);
            word        <= word + 11'd1;
            middle_left <= count - 12'd2;
            if (count == 12'd1) begin
              state <= DRAIN;
            end else if (count == 12'd2) begin
              state <= MULTIPLY_LAST;
            end else begin
              state <= MULTIPLY_MIDDLE;
            end
          end
        end
        MULTIPLY_MIDDLE: begin
          cycles_left <= cycles_left - 6'd1;
          if (cycles_left == 6'd0) begin
            state <= ISSUE_MIDDLE;
          end
        end
        ISSUE_MIDDLE: begin
          if (grant) begin
            word        <= word + 11'd1;
            middle_left <= middle_left - 12'd1;
            if (middle_left == 12'd1) begin
              state       <= MULTIPLY_LAST;
              cycles_left <= 6'(MULTIPLY_CYCLES - 1);
            end
          end
        end
        MULTIPLY_LAST: begin
          cycles_left <= cycles_left - 6'd1;
          if (cycles_left == 6'd0) begin
            state <= ISSUE_LAST;
          end
        end
        ISSUE_LAST: begin
          if (grant) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (pipe_empty) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      first              <= waiting_first;
      count              <= waiting_count;
      sum_first          <= waiting_sum_first;
      sum_second         <= waiting_sum_second;
      sum_last           <= waiting_sum_last;
      decimation_squared <= 24'(waiting_decimation * waiting_decimation);
      shift              <= waiting_shift;
    end
  end

  // ==========================================================================
  // Slope units, one per path
  // ==========================================================================
  logic [17:0] correction_a;
  logic [17:0] correction_b;

  rpn_gap_slope u_slope_a (
    .clk           (clk),
    .divide_load   (divide_load),
    .divide_step   (divide_step),
    .slope_load    (slope_load),
    .multiply_load (multiply_load),
    .multiply_step (multiply_step),
    .advance       (advance),
    .delta         (waiting_delta_a),
    .span          (waiting_span),
    .ramp_factor   (ramp_factor),
    .step_factor   (decimation_squared),
    .shift         (shift),
    .correction    (correction_a)
  );

  rpn_gap_slope u_slope_b (
    .clk           (clk),
    .divide_load   (divide_load),
    .divide_step   (divide_step),
    .slope_load    (slope_load),
    .multiply_load (multiply_load),
    .multiply_step (multiply_step),
    .advance       (advance),
    .delta         (waiting_delta_b),
    .span          (waiting_span),
    .ramp_factor   (ramp_factor),
    .step_factor   (decimation_squared),
    .shift         (shift),
    .correction    (correction_b)
  );

  // ==========================================================================
  // Read, add, write
  // ==========================================================================
  logic        issuing;
  logic        written;
  logic        reader_free;
  logic [1:0]  word_macro;
  logic [2:0]  queue_count;
  logic        valid_1;
  logic        valid_2;
  logic [10:0] word_1;
  logic [10:0] word_2;
  logic [17:0] correction_a_1;
  logic [17:0] correction_b_1;
  logic [17:0] correction_a_2;
  logic [17:0] correction_b_2;
  logic [3:0]  in_flight;
  logic        port_b_write_here;

  assign issuing     = (state == ISSUE_FIRST) || (state == ISSUE_MIDDLE) || (state == ISSUE_LAST);
  assign word_macro  = {word[10], word[0]};
  assign written     = (written_tag == tag) && (written_count > {1'b0, word});
  assign reader_free = !reader_busy[word_macro];
  assign in_flight   = {3'b000, valid_1} + {3'b000, valid_2} + {1'b0, queue_count};
  assign grant       = issuing && written && reader_free && !port_b_write_here
                       && (in_flight < 4'(QUEUE_DEPTH)) && !kill_engine;

  assign read_enable  = grant;
  assign read_macro   = word_macro;
  assign read_address = word[9:1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
    end else if (kill_engine) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
    end else begin
      valid_1 <= grant;
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge clk) begin
    word_1         <= word;
    correction_a_1 <= correction_a;
    correction_b_1 <= correction_b;
    word_2         <= word_1;
    correction_a_2 <= correction_a_1;
    correction_b_2 <= correction_b_1;
  end

  // Stored word plus correction, each half saturated
  logic [31:0] stored;
  logic [15:0] corrected_a;
  logic [15:0] corrected_b;

  always_comb begin
    case ({word_2[10], word_2[0]})
      2'd0:    stored = read_data[31:0];
      2'd1:    stored = read_data[63:32];
      2'd2:    stored = read_data[95:64];
      default: stored = read_data[127:96];
    endcase
  end

  assign corrected_a = saturate(stored[15:0], correction_a_2);
  assign corrected_b = saturate(stored[31:16], correction_b_2);

  function automatic logic [15:0] saturate(input logic [15:0] value, input logic [17:0] add);
    logic signed [18:0] total;
    total = 19'($signed(value)) + 19'($signed(add));
    if (total > 19'sd32767) begin
      saturate = 16'h7FFF;
    end else if (total < -19'sd32768) begin
      saturate = 16'h8000;
    end else begin
      saturate = total[15:0];
    end
  endfunction

  // ==========================================================================
  // Write queue
  // ==========================================================================
  logic [10:0] queue_word [QUEUE_DEPTH];
  logic [31:0] queue_data [QUEUE_DEPTH];
  logic [1:0]  queue_read;
  logic [1:0]  queue_write;
  logic [1:0]  head_macro;
  logic        head_ready;
  logic        pop_a;
  logic        pop_b;
  logic        pop;
  logic        push;

  // A word that the writer blocks on port A goes out on port B instead,
  // unless the FFT reads that macro. The sweep's own read then waits.
  assign head_macro = {queue_word[queue_read][10], queue_word[queue_read][0]};
  assign head_ready = (queue_count != 3'd0) && !kill_engine;
  assign pop_a      = head_ready && !writer_busy[head_macro];
  assign pop_b      = head_ready && writer_busy[head_macro] && !reader_busy[head_macro];
  assign pop        = pop_a || pop_b;
  assign push       = valid_2 && !kill_engine;
  assign pipe_empty = !valid_1 && !valid_2 && (queue_count == 3'd0);

  assign port_b_write_here = pop_b && (head_macro == word_macro);

  assign write_a_enable = pop_a;
  assign write_b_enable = pop_b;
  assign write_macro    = head_macro;
  assign write_address = queue_word[queue_read][9:1];
  assign write_data    = queue_data[queue_read];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_read  <= '0;
      queue_write <= '0;
    end else if (kill_engine) begin
      queue_count <= '0;
      queue_read  <= '0;
      queue_write <= '0;
    end else begin
      queue_count <= queue_count + {2'b00, push} - {2'b00, pop};
      if (push) begin
        queue_write <= queue_write + 2'd1;
      end
      if (pop) begin
        queue_read <= queue_read + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue_word[queue_write] <= word_2;
      queue_data[queue_write] <= {corrected_b, corrected_a};
    end
  end

endmodule
