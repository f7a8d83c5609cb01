// ============================================================================
// early_record_tb.sv  A record before twiddle_ready is dropped, and counted once
// ============================================================================
// Top-level bench of the derivative from the specification, sections 3.3.2.1
// and 3.3.4.2: the twiddle tables are full 6,402 clock edges after rst_n
// ends, every record before that is dropped, and each dropped record gives
// exactly one strobe, which DROPPED counts and which raises DDE.
//
// The registers are written right after the resets, without waiting for the
// twiddle tables. Records of 4,096 slots (decimation 2) follow a record mark
// at slot MARK: the first completes about 4,300 cycles after rst_n, before
// the tables are full, and the next two after it, 4,096 cycles apart, which
// the engine at four units takes (its period is 3,153 cycles with no unload
// beside). RUN is cleared before a fourth record completes. The bench expects
// RECORDS = 2, DROPPED = 1, DDE set, and two frames of 1,024 beats.
//
// The locked bench waits for the tables before every case, so it never
// offers such a record, and at four units the engine is never busy at a
// record_done of any legal decimation (2,048 D >= 4,096 cycles).
`timescale 1ns/1ps

module early_record_tb;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int AXIL_RESET_CYCLES = 4;
  localparam int READ_RESET_CYCLES = 16;
  localparam int RECORD_SLOTS      = 4096;
  localparam int MARK              = 64;
  localparam int RECORDS           = 3;
  localparam int TAIL_SLOTS        = 400;
  localparam int FRAME_BEATS       = 1024;
  localparam int TWIDDLE_EDGES     = 6402;

  localparam logic [11:0] REG_CONTROL    = 12'h008;
  localparam logic [11:0] REG_DECIMATION = 12'h00C;
  localparam logic [11:0] REG_AVERAGES   = 12'h010;
  localparam logic [11:0] REG_RECORDS    = 12'h028;
  localparam logic [11:0] REG_DROPPED    = 12'h02C;
  localparam logic [11:0] REG_ENGINE     = 12'h034;
  localparam logic [11:0] REG_ESR        = 12'h048;
  localparam int          ENGINE_TWIDDLES = 16;
  localparam int          ESR_DDE         = 3;

  // ==========================================================================
  // Clocks: s_axil_aclk rises with every second rising edge of clk
  // ==========================================================================
  logic clk         = 1'b0;
  logic s_axil_aclk = 1'b0;
  logic rd_clk      = 1'b0;
  real  clk_period  = 8.0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    #(clk_period / 4.0);
    forever begin
      #(clk_period / 2.0);
      clk         = 1'b1;
      s_axil_aclk = !s_axil_aclk;
      #(clk_period / 2.0);
      clk         = 1'b0;
    end
  end

  initial begin
    #2.7;
    forever begin
      #5.0;
      rd_clk = !rd_clk;
    end
  end

  // ==========================================================================
  // Design
  // ==========================================================================
  logic         rst_n          = 1'b0;
  logic         s_axil_aresetn = 1'b0;
  logic         rd_rst_n       = 1'b0;
  logic [127:0] s_axis_smp_tdata  = '0;
  logic         s_axis_smp_tvalid = 1'b0;
  logic         s_axis_smp_tready;
  logic         pt_gate         = 1'b0;
  logic         pt_pulse_start  = 1'b0;
  logic         pt_record_start = 1'b0;
  logic         pt_valid;
  logic [1:0]   pt_lock;
  logic [15:0]  pt_delay;
  logic [11:0]  s_axil_awaddr  = '0;
  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata   = '0;
  logic         s_axil_wvalid  = 1'b0;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready  = 1'b0;
  logic [11:0]  s_axil_araddr  = '0;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready  = 1'b0;
  logic         irq;
  logic [63:0]  m_axis_spec_tdata;
  logic         m_axis_spec_tvalid;
  logic         m_axis_spec_tlast;
  logic         m_axis_spec_tuser;
  logic [15:0]  scan_out;

  sirtaki_rpn dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .s_axil_aclk        (s_axil_aclk),
    .s_axil_aresetn     (s_axil_aresetn),
    .rd_clk             (rd_clk),
    .rd_rst_n           (rd_rst_n),
    .s_axis_smp_tdata   (s_axis_smp_tdata),
    .s_axis_smp_tvalid  (s_axis_smp_tvalid),
    .s_axis_smp_tready  (s_axis_smp_tready),
    .pt_gate            (pt_gate),
    .pt_pulse_start     (pt_pulse_start),
    .pt_record_start    (pt_record_start),
    .pt_valid           (pt_valid),
    .pt_lock            (pt_lock),
    .pt_delay           (pt_delay),
    .s_axil_awaddr      (s_axil_awaddr),
    .s_axil_awprot      (3'b000),
    .s_axil_awvalid     (s_axil_awvalid),
    .s_axil_awready     (s_axil_awready),
    .s_axil_wdata       (s_axil_wdata),
    .s_axil_wstrb       (4'hF),
    .s_axil_wvalid      (s_axil_wvalid),
    .s_axil_wready      (s_axil_wready),
    .s_axil_bresp       (s_axil_bresp),
    .s_axil_bvalid      (s_axil_bvalid),
    .s_axil_bready      (s_axil_bready),
    .s_axil_araddr      (s_axil_araddr),
    .s_axil_arprot      (3'b000),
    .s_axil_arvalid     (s_axil_arvalid),
    .s_axil_arready     (s_axil_arready),
    .s_axil_rdata       (s_axil_rdata),
    .s_axil_rresp       (s_axil_rresp),
    .s_axil_rvalid      (s_axil_rvalid),
    .s_axil_rready      (s_axil_rready),
    .irq                (irq),
    .m_axis_spec_tdata  (m_axis_spec_tdata),
    .m_axis_spec_tvalid (m_axis_spec_tvalid),
    .m_axis_spec_tlast  (m_axis_spec_tlast),
    .m_axis_spec_tuser  (m_axis_spec_tuser),
    .m_axis_spec_tready (1'b1),
    .test_mode          (1'b0),
    .scan_en            (1'b0),
    .scan_in            (16'h0000),
    .scan_out           (scan_out)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================
  int errors = 0;
  int beats  = 0;
  int frames = 0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR %0t: %s", $time, text);
  endtask

  always @(posedge rd_clk) begin
    if (rd_rst_n && m_axis_spec_tvalid) begin
      beats <= beats + 1;
      if (m_axis_spec_tlast) begin
        frames <= frames + 1;
      end
    end
  end

  // ==========================================================================
  // AXI4-Lite, one access at a time
  // ==========================================================================
  task automatic axil_write(input logic [11:0] address, input logic [31:0] data);
    bit address_open;
    bit data_open;
    @(posedge s_axil_aclk);
    #1;
    s_axil_awaddr  = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata   = data;
    s_axil_wvalid  = 1'b1;
    s_axil_bready  = 1'b1;
    address_open   = 1;
    data_open      = 1;
    while (address_open || data_open) begin
      @(posedge s_axil_aclk);
      if (address_open && s_axil_awready) address_open = 0;
      if (data_open && s_axil_wready) data_open = 0;
      #1;
      s_axil_awvalid = address_open;
      s_axil_wvalid  = data_open;
    end
    while (!s_axil_bvalid) begin
      @(posedge s_axil_aclk);
      #1;
    end
    @(posedge s_axil_aclk);
    #1;
    s_axil_bready = 1'b0;
    if (s_axil_bresp != 2'b00) begin
      fail($sformatf("write of %08h to %03h answered %0d", data, address, s_axil_bresp));
    end
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data);
    @(posedge s_axil_aclk);
    #1;
    s_axil_araddr  = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready  = 1'b1;
    do begin
      @(posedge s_axil_aclk);
    end while (!s_axil_arready);
    #1;
    s_axil_arvalid = 1'b0;
    while (!s_axil_rvalid) begin
      @(posedge s_axil_aclk);
      #1;
    end
    data = s_axil_rdata;
    @(posedge s_axil_aclk);
    #1;
    s_axil_rready = 1'b0;
  endtask

  // ==========================================================================
  // Samples: one phasor on all four channels, gate on throughout
  // ==========================================================================
  int  slot = -1;
  bit  streaming = 0;
  int  core_edges = 0;
  int  mark_edge = 0;

  function automatic logic [31:0] phasor(input int n);
    real angle;
    angle = 2.0 * 3.14159265358979 * real'(n % 1000) / 1000.0;
    return {16'($rtoi(12000.0 * $sin(angle))), 16'($rtoi(12000.0 * $cos(angle)))};
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      core_edges <= core_edges + 1;
    end
    #1;
    if (streaming) begin
      slot              = slot + 1;
      s_axis_smp_tvalid = 1'b1;
      s_axis_smp_tdata  = {phasor(slot), phasor(slot), phasor(slot), phasor(slot)};
      pt_gate           = 1'b1;
      pt_pulse_start    = slot == 0;
      pt_record_start   = slot == MARK;
      if (slot == MARK) begin
        mark_edge = core_edges;
      end
    end else begin
      s_axis_smp_tvalid = 1'b0;
      pt_gate           = 1'b0;
      pt_pulse_start    = 1'b0;
      pt_record_start   = 1'b0;
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================
  logic [31:0] data;

  initial begin
    $timeformat(-9, 1, " ns", 12);
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        #1 rst_n = 1'b1;
      end
      begin
        repeat (AXIL_RESET_CYCLES) @(posedge s_axil_aclk);
        #1 s_axil_aresetn = 1'b1;
      end
      begin
        repeat (READ_RESET_CYCLES) @(posedge rd_clk);
        #1 rd_rst_n = 1'b1;
      end
    join

    // Settings and RUN at once, the tables still being filled
    axil_write(REG_DECIMATION, 32'd2);
    axil_write(REG_AVERAGES, 32'd1);
    axil_write(REG_CONTROL, 32'h0000_0001);
    axil_read(REG_ENGINE, data);
    if (data[ENGINE_TWIDDLES]) begin
      fail("twiddles ready before the samples start");
    end
    streaming = 1;

    // The first record ends before the tables are full
    wait (slot == MARK + RECORD_SLOTS + 400);
    axil_read(REG_ENGINE, data);
    $display("- record mark at clk edge %0d after rst_n, first record ends near edge %0d, tables full at edge %0d",
             mark_edge, mark_edge + RECORD_SLOTS, TWIDDLE_EDGES);
    if (data[ENGINE_TWIDDLES]) begin
      fail("twiddles ready before the first record ended; the bench must start its records sooner");
    end
    axil_read(REG_DROPPED, data);
    if (data != 32'd1) begin
      fail($sformatf("DROPPED %0d after the record that ended before the tables were full, 1 expected", data));
    end

    // Two more records, then RUN cleared before a fourth
    wait (slot == MARK + RECORDS * RECORD_SLOTS + TAIL_SLOTS);
    streaming = 0;
    axil_write(REG_CONTROL, 32'h0000_0000);
    while (frames < 2) begin
      @(posedge clk);
    end
    repeat (2000) @(posedge clk);

    axil_read(REG_RECORDS, data);
    if (data != 32'd2) begin
      fail($sformatf("RECORDS %0d, 2 expected", data));
    end
    axil_read(REG_DROPPED, data);
    if (data != 32'd1) begin
      fail($sformatf("DROPPED %0d, 1 expected: one record before the tables were full", data));
    end
    axil_read(REG_ESR, data);
    if (!data[ESR_DDE]) begin
      fail($sformatf("ESR %02h without DDE after a dropped record", data[7:0]));
    end
    axil_read(REG_ENGINE, data);
    if (!data[ENGINE_TWIDDLES]) begin
      fail("twiddles not ready at the end");
    end
    if (frames != 2 || beats != 2 * FRAME_BEATS) begin
      fail($sformatf("%0d frames and %0d beats, 2 and %0d expected", frames, beats, 2 * FRAME_BEATS));
    end
    $display("- %0d frames, %0d beats, RECORDS 2, DROPPED 1, DDE set", frames, beats);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("BENCH FAIL: watchdog at 2 ms");
    $finish;
  end

endmodule
