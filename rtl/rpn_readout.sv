// ============================================================================
// rpn_readout.sv  Spectrum readout from the banks to the result stream
// ============================================================================
module rpn_readout (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // Control registers
  input  logic [15:0] scale,
  input  logic [5:0]  scale_shift,

  // Cross-spectrum banks
  input  logic        spectrum_held,
  output logic        frame_release,
  output logic        bank_read,
  output logic [9:0]  bank_bin,
  input  logic [63:0] bank_data,

  // Result stream
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  output logic [63:0] m_axis_spec_tdata,
  output logic        m_axis_spec_tvalid,
  input  logic        m_axis_spec_tready,
  output logic        m_axis_spec_tlast,
  output logic        m_axis_spec_tuser
);

  localparam int DEPTH = 16;

  typedef enum logic [1:0] {
    IDLE,
    READ,
    DRAIN,
    RELEASE
  } frame_state_t;

  frame_state_t state;
  logic [9:0]   next_bin;
  logic [15:0]  frame_scale;
  logic [5:0]   frame_shift;
  logic [2:0]   in_flight;
  logic [5:1]   stage_valid;
  logic [5:1]   stage_last;
  logic         bank_last;

  logic         write_open;
  logic [4:0]   write_fill;
  logic         frame_returned;
  logic         fetch;
  logic         write;
  logic         abort;
  logic [5:0]   committed;

  // --------------------------------------------------------------------------
  // Frame sequence
  // --------------------------------------------------------------------------
  // A read-side reset closes the link, which drops the words in flight; the
  // frame then starts again from bin 0 while the spectrum is still held.
  assign committed = {1'b0, write_fill} + {3'd0, in_flight};
  assign fetch     = (state == READ) && write_open && (committed < 6'(DEPTH));
  assign write     = stage_valid[5];
  assign abort     = !write_open && (state == READ || (state == DRAIN && !frame_returned));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      next_bin    <= 10'd0;
      frame_scale <= 16'd0;
      frame_shift <= 6'd0;
      in_flight   <= 3'd0;
      bank_read   <= 1'b0;
      bank_bin    <= 10'd0;
      bank_last   <= 1'b0;
      stage_valid <= 5'd0;
      stage_last  <= 5'd0;
    end else begin
      if (abort) begin
        state <= IDLE;
      end else begin
        case (state)
          IDLE: begin
            if (spectrum_held && write_open) begin
              state       <= READ;
              frame_scale <= scale;
              frame_shift <= scale_shift;
            end
          end
          READ: begin
            if (fetch && next_bin == 10'd1023) begin
              state <= DRAIN;
            end
          end
          DRAIN: begin
            if (frame_returned) begin
              state <= RELEASE;
            end
          end
          default: begin
            state <= IDLE;
          end
        endcase
      end

      if (abort || state == IDLE) begin
        next_bin <= 10'd0;
      end else if (fetch) begin
        next_bin <= next_bin + 10'd1;
      end

      // Bank read two cycles ahead of the data, then three scaling stages
      if (abort) begin
        in_flight   <= 3'd0;
        bank_read   <= 1'b0;
        stage_valid <= 5'd0;
      end else begin
        in_flight   <= in_flight + 3'(fetch) - 3'(write);
        bank_read   <= fetch;
        stage_valid <= {stage_valid[4:1], bank_read};
      end
      bank_bin   <= next_bin;
      bank_last  <= next_bin == 10'd1023;
      stage_last <= {stage_last[4:1], bank_last};
    end
  end

  assign frame_release = (state == RELEASE);

  // --------------------------------------------------------------------------
  // Scaling
  // --------------------------------------------------------------------------
  logic [31:0] result_re;
  logic [31:0] result_im;

  rpn_readout_scale u_scale_re (
    .clk         (clk),
    .value       (bank_data[31:0]),
    .scale       (frame_scale),
    .scale_shift (frame_shift),
    .result      (result_re)
  );

  rpn_readout_scale u_scale_im (
    .clk         (clk),
    .value       (bank_data[63:32]),
    .scale       (frame_scale),
    .scale_shift (frame_shift),
    .result      (result_im)
  );

  // --------------------------------------------------------------------------
  // Crossing to rd_clk
  // --------------------------------------------------------------------------
  logic        read;
  logic [64:0] read_word;
  logic        read_ready;
  logic        write_reset;
  logic        frame_sent;

  rpn_readout_fifo u_fifo (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .write          (write),
    .write_word     ({stage_last[5], result_im, result_re}),
    .write_open     (write_open),
    .write_fill     (write_fill),
    .frame_returned (frame_returned),
    .rd_clk         (rd_clk),
    .rd_rst_n       (rd_rst_n),
    .read           (read),
    .read_word      (read_word),
    .read_ready     (read_ready),
    .write_reset    (write_reset),
    .frame_sent     (frame_sent)
  );

  rpn_readout_stream u_stream (
    .rd_clk             (rd_clk),
    .rd_rst_n           (rd_rst_n),
    .read_ready         (read_ready),
    .read_word          (read_word),
    .read               (read),
    .write_reset        (write_reset),
    .frame_sent         (frame_sent),
    .m_axis_spec_tdata  (m_axis_spec_tdata),
    .m_axis_spec_tvalid (m_axis_spec_tvalid),
    .m_axis_spec_tready (m_axis_spec_tready),
    .m_axis_spec_tlast  (m_axis_spec_tlast),
    .m_axis_spec_tuser  (m_axis_spec_tuser)
  );

endmodule
