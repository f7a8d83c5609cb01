// ============================================================================
// rpn_readout_fifo.sv  Result FIFO from clk to rd_clk with reset handshake
// ============================================================================
module rpn_readout_fifo (
  // Write side, clk
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        write,
  input  logic [64:0] write_word,
  output logic        write_open,
  output logic [4:0]  write_fill,
  output logic        frame_returned,

  // Read side, rd_clk
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        read,
  output logic [64:0] read_word,
  output logic        read_ready,
  output logic        write_reset,
  input  logic        frame_sent
);

  localparam int DEPTH = 16;

  // --------------------------------------------------------------------------
  // Synchronized signals
  // --------------------------------------------------------------------------
  logic       write_request;
  logic       write_answer;
  logic [4:0] write_gray;
  logic       read_request;
  logic       read_answer;
  logic [4:0] read_gray;
  logic       sent_toggle;

  logic       write_request_sync;
  logic       write_answer_sync;
  logic [4:0] write_gray_sync;
  logic       read_request_sync;
  logic       read_answer_sync;
  logic [4:0] read_gray_sync;
  logic       sent_toggle_sync;

  // The handshake itself clears both sides, so no synchronizer takes a reset
  rpn_sync u_sync_write_request (
    .clk      (rd_clk),
    .rst_n    (1'b1),
    .async_in (write_request),
    .sync_out (write_request_sync)
  );

  rpn_sync u_sync_write_answer (
    .clk      (rd_clk),
    .rst_n    (1'b1),
    .async_in (write_answer),
    .sync_out (write_answer_sync)
  );

  rpn_sync u_sync_read_request (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (read_request),
    .sync_out (read_request_sync)
  );

  rpn_sync u_sync_read_answer (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (read_answer),
    .sync_out (read_answer_sync)
  );

  rpn_sync u_sync_sent (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (sent_toggle),
    .sync_out (sent_toggle_sync)
  );

  for (genvar i = 0; i < 5; i++) begin : g_pointer_sync
    rpn_sync u_sync_write_gray (
      .clk      (rd_clk),
      .rst_n    (1'b1),
      .async_in (write_gray[i]),
      .sync_out (write_gray_sync[i])
    );

    rpn_sync u_sync_read_gray (
      .clk      (clk),
      .rst_n    (1'b1),
      .async_in (read_gray[i]),
      .sync_out (read_gray_sync[i])
    );
  end

  // --------------------------------------------------------------------------
  // Write side link
  // --------------------------------------------------------------------------
  // A reset of either side blocks the other side first: the side in reset
  // raises its request, the far side stops, clears its own pointer and
  // answers, and only then is the near pointer cleared. The request stays up
  // until the answer has been seen, however short the reset.
  logic write_granted;
  logic write_clear;
  logic sent_toggle_seen;

  // The domain reset is sampled as a level here, on its own clock
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk) begin
    write_request    <= !rst_n || (write_request && !write_granted);
    write_granted    <= read_answer_sync;
    write_answer     <= read_request_sync;
    sent_toggle_seen <= sent_toggle_sync;
  end
  /* verilator lint_on SYNCASYNCNET */

  assign write_clear    = read_request_sync || read_answer_sync;
  assign write_open     = !write_request && !write_answer && !read_request_sync && !read_answer_sync;
  assign frame_returned = (sent_toggle_sync != sent_toggle_seen) && !write_answer;

  // --------------------------------------------------------------------------
  // Write pointer and storage
  // --------------------------------------------------------------------------
  logic [4:0]  write_count;
  logic [4:0]  read_count_sync;
  logic [64:0] slot [DEPTH];

  rpn_readout_gray u_write_pointer (
    .clk     (clk),
    .clear   (write_clear),
    .advance (write && write_open),
    .count   (write_count),
    .gray    (write_gray)
  );

  // Each slot has its own clock gate, which saves the hold mux of every bit
  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic        slot_clk;
    logic [64:0] word;

    rpn_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (write && write_open && write_count[3:0] == 4'(i)),
      .test_enable (test_mode),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      word <= write_word;
    end

    assign slot[i] = word;
  end

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      read_count_sync[i] = ^(read_gray_sync >> i);
    end
  end

  assign write_fill = write_count - read_count_sync;

  // --------------------------------------------------------------------------
  // Read side link
  // --------------------------------------------------------------------------
  logic read_granted;
  logic read_clear;
  logic read_open;

  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge rd_clk) begin
    read_request <= !rd_rst_n || (read_request && !read_granted);
    read_granted <= write_answer_sync;
    read_answer  <= write_request_sync;
  end
  /* verilator lint_on SYNCASYNCNET */

  assign read_clear  = write_request_sync || write_answer_sync;
  assign read_open   = !read_request && !read_answer && !write_request_sync && !write_answer_sync;
  assign write_reset = write_request_sync;

  // --------------------------------------------------------------------------
  // Read pointer and frame return
  // --------------------------------------------------------------------------
  // The wrap bit of the read count is only needed in Gray form
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0] read_count;
  /* verilator lint_on UNUSEDSIGNAL */

  rpn_readout_gray u_read_pointer (
    .clk     (rd_clk),
    .clear   (read_clear),
    .advance (read && read_ready),
    .count   (read_count),
    .gray    (read_gray)
  );

  assign read_ready = read_open && (read_gray != write_gray_sync);
  assign read_word  = slot[read_count[3:0]];

  always_ff @(posedge rd_clk) begin
    if (read_clear) begin
      sent_toggle <= 1'b0;
    end else if (frame_sent) begin
      sent_toggle <= !sent_toggle;
    end
  end

endmodule
