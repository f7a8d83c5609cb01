// ============================================================================
// rpn_readout_stream.sv  AXI4-Stream result master on rd_clk
// ============================================================================
module rpn_readout_stream (
  input  logic        rd_clk,
  input  logic        rd_rst_n,

  // FIFO head
  input  logic        read_ready,
  input  logic [64:0] read_word,
  output logic        read,
  input  logic        write_reset,
  output logic        frame_sent,

  // Result stream
  output logic [63:0] m_axis_spec_tdata,
  output logic        m_axis_spec_tvalid,
  input  logic        m_axis_spec_tready,
  output logic        m_axis_spec_tlast,
  output logic        m_axis_spec_tuser
);

  logic open_frame;
  logic close_pending;
  logic free;
  logic load_word;
  logic load_close;

  // A beat once shown is held until taken; a frame that the clk reset cut
  // short ends with one extra beat of zeros, tlast and tuser.
  assign free       = !m_axis_spec_tvalid || m_axis_spec_tready;
  assign load_word  = free && read_ready && !close_pending;
  assign load_close = free && close_pending;
  assign read       = load_word;
  assign frame_sent = m_axis_spec_tvalid && m_axis_spec_tready && m_axis_spec_tlast && !m_axis_spec_tuser;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      m_axis_spec_tvalid <= 1'b0;
      m_axis_spec_tlast  <= 1'b0;
      m_axis_spec_tuser  <= 1'b0;
      open_frame         <= 1'b0;
      close_pending      <= 1'b0;
    end else begin
      if (load_word) begin
        m_axis_spec_tvalid <= 1'b1;
        m_axis_spec_tlast  <= read_word[64];
        m_axis_spec_tuser  <= 1'b0;
        open_frame         <= !read_word[64];
      end else if (load_close) begin
        m_axis_spec_tvalid <= 1'b1;
        m_axis_spec_tlast  <= 1'b1;
        m_axis_spec_tuser  <= 1'b1;
        open_frame         <= 1'b0;
      end else if (m_axis_spec_tready) begin
        m_axis_spec_tvalid <= 1'b0;
      end

      if (load_close) begin
        close_pending <= 1'b0;
      end else if (write_reset && open_frame) begin
        close_pending <= 1'b1;
      end
    end
  end

  always_ff @(posedge rd_clk) begin
    if (load_word) begin
      m_axis_spec_tdata <= read_word[63:0];
    end else if (load_close) begin
      m_axis_spec_tdata <= 64'd0;
    end
  end

endmodule
