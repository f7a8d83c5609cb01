// ============================================================================
// rpn_record_buf.sv  Record pair buffer with gap correction port
// ============================================================================
module rpn_record_buf (
  input  logic         clk,
  input  logic         rst_n,

  // Record words, framing from path A
  input  logic         word_valid,
  input  logic         word_last,
  input  logic [1:0]   word_tag,
  input  logic [10:0]  word_index,
  input  logic [8:0]   word_decimation,
  input  logic         record_abort,
  input  logic [15:0]  word_a,
  input  logic [15:0]  word_b,

  // Long-gap descriptors, geometry from path A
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
  input  logic         gap_lost_in,

  // FFT stage 1
  output logic         record_done,
  input  logic [3:0]   rb_rd_en,
  input  logic [35:0]  rb_rd_addr,
  output logic [127:0] rb_rd_data,

  // Status, held two cycles for the register clock
  output logic         gap_lost
);

  // ==========================================================================
  // Writer
  // ==========================================================================
  logic        write_valid;
  logic [1:0]  write_tag;
  logic [10:0] write_index;
  logic [31:0] write_word;
  logic [1:0]  written_tag;
  logic [11:0] written_count;
  logic [3:0]  writer_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid   <= 1'b0;
      write_tag     <= '0;
      write_index   <= '0;
      written_tag   <= '0;
      written_count <= '0;
    end else begin
      write_valid <= word_valid;
      write_tag   <= word_tag;
      write_index <= word_index;
      if (write_valid) begin
        written_tag   <= write_tag;
        written_count <= {1'b0, write_index} + 12'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    write_word <= {word_b, word_a};
  end

  always_comb begin
    writer_busy = '0;
    writer_busy[{write_index[10], write_index[0]}] = write_valid;
  end

  // ==========================================================================
  // Record close
  // ==========================================================================
  // The last word reaches the writer register one cycle before it is
  // written. From then on the sweep may finish this record's corrections
  // for D - 2 cycles, which keeps the next record's writer 2(w + 1) cycles
  // behind record_done.
  logic       closing;
  logic [1:0] closing_tag;
  logic [7:0] closing_left;
  logic       close_now;
  logic [1:0] close_tag;
  logic [7:0] close_left;
  logic       pending;
  logic       done_now;
  logic       deadline_kill;

  assign close_now  = closing || (word_valid && word_last);
  assign close_tag  = closing ? closing_tag : word_tag;
  assign close_left = closing ? closing_left : 8'(word_decimation - 9'd2);
  assign done_now   = close_now && (!pending || close_left == 8'd0);

  assign deadline_kill = done_now && pending;

  // Work that missed the deadline is removed in the record_done cycle. A
  // sweep write in that cycle still lands before the FFT's first read.
  logic       close_kill;
  logic [1:0] close_kill_tag;
  logic       abort_kill;
  logic [1:0] abort_kill_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closing        <= 1'b0;
      closing_tag    <= '0;
      closing_left   <= '0;
      record_done    <= 1'b0;
      close_kill     <= 1'b0;
      close_kill_tag <= '0;
      abort_kill     <= 1'b0;
      abort_kill_tag <= '0;
    end else begin
      closing        <= close_now && !done_now;
      closing_tag    <= close_tag;
      closing_left   <= close_left - 8'd1;
      record_done    <= done_now;
      close_kill     <= deadline_kill;
      close_kill_tag <= close_tag;
      abort_kill     <= record_abort;
      abort_kill_tag <= word_tag;
    end
  end

  // ==========================================================================
  // Correction sweep
  // ==========================================================================
  logic        overflow;
  logic        sweep_read;
  logic [1:0]  sweep_read_macro;
  logic [8:0]  sweep_read_address;
  logic        sweep_write_a;
  logic        sweep_write_b;
  logic [1:0]  sweep_write_macro;
  logic [8:0]  sweep_write_address;
  logic [31:0] sweep_write_data;
  logic [127:0] port_b_data;

  rpn_record_sweep u_sweep (
    .clk            (clk),
    .rst_n          (rst_n),
    .gap_valid      (gap_valid),
    .gap_tag        (gap_tag),
    .gap_delta_a    (gap_delta_a),
    .gap_delta_b    (gap_delta_b),
    .gap_span       (gap_span),
    .gap_first      (gap_first),
    .gap_count      (gap_count),
    .gap_sum_first  (gap_sum_first),
    .gap_sum_second (gap_sum_second),
    .gap_sum_last   (gap_sum_last),
    .gap_decimation (gap_decimation),
    .written_tag    (written_tag),
    .written_count  (written_count),
    .writer_busy    (writer_busy),
    .reader_busy    (rb_rd_en),
    .query_tag      (close_tag),
    .pending        (pending),
    .close_kill     (close_kill),
    .close_tag      (close_kill_tag),
    .abort_kill     (abort_kill),
    .abort_tag      (abort_kill_tag),
    .overflow       (overflow),
    .read_enable    (sweep_read),
    .read_macro     (sweep_read_macro),
    .read_address   (sweep_read_address),
    .read_data      (port_b_data),
    .write_a_enable (sweep_write_a),
    .write_b_enable (sweep_write_b),
    .write_macro    (sweep_write_macro),
    .write_address  (sweep_write_address),
    .write_data     (sweep_write_data)
  );

  // ==========================================================================
  // Macros
  // ==========================================================================
  // Word w sits in macro {w[10], w[0]} at address w[9:1]. The writer owns
  // port A and the FFT owns port B. The sweep reads on B and writes on A in
  // cycles that they leave free, or on B when the writer holds A.
  for (genvar macro = 0; macro < 4; macro++) begin : g_macro
    logic        writer_here;
    logic        sweep_write_here;
    logic        sweep_write_b_here;
    logic        sweep_read_here;
    logic        a_enable;
    logic [8:0]  a_address;
    logic [31:0] a_write_data;
    // Port A only writes
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] a_read_data;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        b_enable;
    logic        b_write;
    logic [8:0]  b_address;

    always_comb begin
      if (rb_rd_en[macro]) begin
        b_address = rb_rd_addr[9*macro +: 9];
      end else if (sweep_write_b_here) begin
        b_address = sweep_write_address;
      end else begin
        b_address = sweep_read_address;
      end
    end

    assign writer_here      = writer_busy[macro];
    assign sweep_write_here   = sweep_write_a && (sweep_write_macro == 2'(macro));
    assign sweep_write_b_here = sweep_write_b && (sweep_write_macro == 2'(macro));
    assign sweep_read_here    = sweep_read && (sweep_read_macro == 2'(macro));

    assign a_enable     = writer_here || sweep_write_here;
    assign a_address    = writer_here ? write_index[9:1] : sweep_write_address;
    assign a_write_data = writer_here ? write_word : sweep_write_data;
    assign b_enable     = rb_rd_en[macro] || sweep_read_here || sweep_write_b_here;
    assign b_write      = sweep_write_b_here;

    rpn_sram_2p512x32 u_sram (
      .clk          (clk),
      .a_enable     (a_enable),
      .a_write      (1'b1),
      .a_address    (a_address),
      .a_write_data (a_write_data),
      .a_read_data  (a_read_data),
      .b_enable     (b_enable),
      .b_write      (b_write),
      .b_address    (b_address),
      .b_write_data (sweep_write_data),
      .b_read_data  (port_b_data[32*macro +: 32])
    );
  end

  assign rb_rd_data = port_b_data;

  // ==========================================================================
  // Lost corrections
  // ==========================================================================
  // A sweep cut at record_done raises no event. Its words stay held in the
  // record's last pulse periods, like those of a gap across the record end.
  logic lost_now;
  logic lost_1;
  logic lost_2;

  assign lost_now = gap_lost_in || overflow;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_1 <= 1'b0;
      lost_2 <= 1'b0;
    end else begin
      lost_1 <= lost_now;
      lost_2 <= lost_1;
    end
  end

  assign gap_lost = lost_1 || lost_2;

endmodule
