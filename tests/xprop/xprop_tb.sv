// ============================================================================
// xprop_tb.sv  Known control outputs after every reset, from all-X
// ============================================================================
module xprop_tb;

  // Minimum reset lengths, in rising edges of the pin's own clock
  localparam int CORE_RESET_EDGES = 12;
  localparam int AXIL_RESET_EDGES = 2;
  localparam int READ_RESET_EDGES = 11;

  localparam int TRAFFIC_CYCLES = 300;
  localparam int GAP_CYCLES     = 100;
  localparam int FRAME_CYCLES   = 40000;
  localparam int CUT_BEAT       = 300;
  localparam int MAX_REPORTS    = 20;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // s_axil_aclk rises with every second rising edge of clk
  logic clk         = 1'b0;
  logic s_axil_aclk = 1'b0;
  logic rd_clk      = 1'b0;

  initial begin
    forever begin
      #4;
      clk         = 1'b1;
      s_axil_aclk = !s_axil_aclk;
      #4;
      clk         = 1'b0;
    end
  end

  initial begin
    #2.7;
    forever begin
      #5;
      rd_clk = !rd_clk;
    end
  end

  // ==========================================================================
  // Design
  // ==========================================================================
  logic         rst_n;
  logic         s_axil_aresetn;
  logic         rd_rst_n;
  logic [127:0] s_axis_smp_tdata;
  logic         s_axis_smp_tvalid;
  logic         s_axis_smp_tready;
  logic         pt_gate;
  logic         pt_pulse_start;
  logic         pt_record_start;
  logic         pt_valid;
  logic [1:0]   pt_lock;
  logic [15:0]  pt_delay;
  logic [11:0]  s_axil_awaddr;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [11:0]  s_axil_araddr;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic         irq;
  logic [63:0]  m_axis_spec_tdata;
  logic         m_axis_spec_tvalid;
  logic         m_axis_spec_tlast;
  logic         m_axis_spec_tuser;
  logic         m_axis_spec_tready;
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
    .m_axis_spec_tready (m_axis_spec_tready),
    .test_mode          (1'b0),
    .scan_en            (1'b0),
    .scan_in            (16'h0000),
    .scan_out           (scan_out)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================
  // A domain is checked from the edge after its logic has entered reset,
  // the second rising edge of its clock with the pin low, to the end.
  int unknowns;
  int checks;
  int core_low_edges;
  int axil_low_edges;
  int read_low_edges;
  int beats;
  int frame_beats;
  int frames;
  int reports;

  task automatic expect_known(input string name, input logic unknown);
    checks++;
    if (unknown) begin
      unknowns++;
      if (unknowns <= MAX_REPORTS) begin
        $error("XPROP FAIL %s is unknown at %0t", name, $time);
      end
    end
  endtask

  initial begin
    unknowns       = 0;
    checks         = 0;
    core_low_edges = 0;
    axil_low_edges = 0;
    read_low_edges = 0;
    beats          = 0;
    frame_beats    = 0;
    frames         = 0;
    reports        = 0;
  end

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      core_low_edges <= core_low_edges + 1;
    end
  end

  always @(posedge s_axil_aclk) begin
    if (s_axil_aresetn !== 1'b1) begin
      axil_low_edges <= axil_low_edges + 1;
    end
  end

  always @(posedge rd_clk) begin
    if (rd_rst_n !== 1'b1) begin
      read_low_edges <= read_low_edges + 1;
    end
  end

  // Core clock
  always @(negedge clk) begin
    if (core_low_edges >= 2) begin
      expect_known("s_axis_smp_tready", $isunknown(s_axis_smp_tready));
      expect_known("pt_valid", $isunknown(pt_valid));
      expect_known("pt_lock", $isunknown(pt_lock));
      expect_known("pt_delay", $isunknown(pt_delay));
      expect_known("scan_out", $isunknown(scan_out));
      if (pt_valid === 1'b1) begin
        reports++;
      end
    end
  end

  // Control clock
  always @(negedge s_axil_aclk) begin
    if (axil_low_edges >= 2) begin
      expect_known("s_axil_awready", $isunknown(s_axil_awready));
      expect_known("s_axil_wready", $isunknown(s_axil_wready));
      expect_known("s_axil_bvalid", $isunknown(s_axil_bvalid));
      expect_known("s_axil_arready", $isunknown(s_axil_arready));
      expect_known("s_axil_rvalid", $isunknown(s_axil_rvalid));
      expect_known("irq", $isunknown(irq));
      if (s_axil_bvalid === 1'b1) begin
        expect_known("s_axil_bresp", $isunknown(s_axil_bresp));
      end
      if (s_axil_rvalid === 1'b1) begin
        expect_known("s_axil_rdata", $isunknown(s_axil_rdata));
        expect_known("s_axil_rresp", $isunknown(s_axil_rresp));
      end
    end
  end

  // Result clock
  always @(negedge rd_clk) begin
    if (read_low_edges >= 2) begin
      expect_known("m_axis_spec_tvalid", $isunknown(m_axis_spec_tvalid));
      expect_known("m_axis_spec_tlast", $isunknown(m_axis_spec_tlast));
      if (m_axis_spec_tvalid === 1'b1) begin
        expect_known("m_axis_spec_tdata", $isunknown(m_axis_spec_tdata));
        expect_known("m_axis_spec_tuser", $isunknown(m_axis_spec_tuser));
      end
    end
  end

  // Beats taken, and whole frames
  always @(posedge rd_clk) begin
    if (rd_rst_n !== 1'b1) begin
      frame_beats <= 0;
    end else if (m_axis_spec_tvalid === 1'b1 && m_axis_spec_tready === 1'b1) begin
      beats++;
      frame_beats <= (m_axis_spec_tlast === 1'b1) ? 0 : frame_beats + 1;
      if (m_axis_spec_tlast === 1'b1) begin
        frames++;
      end
    end
  end

  // ==========================================================================
  // Traffic
  // ==========================================================================
  logic [31:0] random_state = 32'h2545_F491;
  logic        traffic      = 1'b0;
  int          slot         = 0;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Samples: pulses of 60 slots in 100, a slot without a sample now and then
  always @(posedge clk) begin
    #1;
    if (traffic) begin
      slot              <= slot + 1;
      s_axis_smp_tvalid <= (slot % 37) != 5;
      s_axis_smp_tdata  <= {next_random(), next_random(), next_random(), next_random()};
      pt_gate           <= (slot % 100) < 60;
      pt_pulse_start    <= (slot % 100) == 0;
      pt_record_start   <= slot == 30;
    end
  end

  // Result stream taken on about three cycles in four
  always @(posedge rd_clk) begin
    #1;
    m_axis_spec_tready <= next_random() % 4 != 0;
  end

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data);
    logic address_open;
    logic data_open;
    logic address_taken;
    logic data_taken;
    logic response;
    @(posedge s_axil_aclk);
    #1;
    s_axil_awaddr  = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata   = data;
    s_axil_wvalid  = 1'b1;
    s_axil_bready  = 1'b1;
    address_open   = 1'b1;
    data_open      = 1'b1;
    while (address_open || data_open) begin
      @(negedge s_axil_aclk);
      address_taken = address_open && s_axil_awready === 1'b1;
      data_taken    = data_open && s_axil_wready === 1'b1;
      @(posedge s_axil_aclk);
      #1;
      if (address_taken) begin
        s_axil_awvalid = 1'b0;
        address_open   = 1'b0;
      end
      if (data_taken) begin
        s_axil_wvalid = 1'b0;
        data_open     = 1'b0;
      end
    end
    do begin
      @(negedge s_axil_aclk);
      response = s_axil_bvalid === 1'b1;
      @(posedge s_axil_aclk);
      #1;
    end while (!response);
    s_axil_bready = 1'b0;
  endtask

  task automatic axil_read(input logic [11:0] address);
    logic address_taken;
    logic response;
    @(posedge s_axil_aclk);
    #1;
    s_axil_araddr  = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready  = 1'b1;
    do begin
      @(negedge s_axil_aclk);
      address_taken = s_axil_arready === 1'b1;
      @(posedge s_axil_aclk);
      #1;
    end while (!address_taken);
    s_axil_arvalid = 1'b0;
    do begin
      @(negedge s_axil_aclk);
      response = s_axil_rvalid === 1'b1;
      @(posedge s_axil_aclk);
      #1;
    end while (!response);
    s_axil_rready = 1'b0;
  endtask

  // Settings of a run, and reads of every kind of register
  task automatic axil_traffic();
    axil_write(12'h00C, 32'd2);
    axil_write(12'h010, 32'd1);
    axil_write(12'h014, 32'd4);
    axil_write(12'h018, 32'h0000_1400);
    axil_write(12'h01C, 32'h2800_5800);
    axil_write(12'h020, 32'h000A_9A3D);
    axil_write(12'h044, 32'h0000_00FF);
    axil_write(12'h04C, 32'h0000_00FF);
    axil_write(12'h008, 32'h0000_0003);
    axil_read(12'h000);
    axil_read(12'h024);
    axil_read(12'h034);
    axil_read(12'h040);
    axil_read(12'h048);
    axil_read(12'h050);
    axil_read(12'h100);
    axil_write(12'h000, 32'h0);
    axil_write(12'h00C, 32'd1);
    axil_write(12'h050, 32'h0);
    axil_read(12'h048);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  task automatic core_reset();
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    repeat (CORE_RESET_EDGES) @(posedge clk);
    #1;
    rst_n = 1'b1;
  endtask

  task automatic axil_reset();
    @(posedge s_axil_aclk);
    #1;
    s_axil_aresetn = 1'b0;
    repeat (AXIL_RESET_EDGES) @(posedge s_axil_aclk);
    #1;
    s_axil_aresetn = 1'b1;
  endtask

  task automatic read_reset();
    @(posedge rd_clk);
    #1;
    rd_rst_n = 1'b0;
    repeat (READ_RESET_EDGES) @(posedge rd_clk);
    #1;
    rd_rst_n = 1'b1;
  endtask

  // Traffic goes on until the frame has the given beats or frames are done
  task automatic wait_for(input int wanted_beats, input int wanted_frames);
    int cycles;
    cycles = 0;
    while (frame_beats < wanted_beats || frames < wanted_frames) begin
      repeat (500) @(posedge clk);
      cycles += 500;
      axil_read(12'h040);
      if (cycles >= FRAME_CYCLES) begin
        $error("XPROP FAIL no result frame within %0d cycles", FRAME_CYCLES);
        $finish;
      end
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  // Every input is known from the start. The design is left as the
  // simulator starts it, with every register and memory bit unknown.
  initial begin
    rst_n              = 1'b0;
    s_axil_aresetn     = 1'b0;
    rd_rst_n           = 1'b0;
    s_axis_smp_tdata   = '0;
    s_axis_smp_tvalid  = 1'b0;
    pt_gate            = 1'b0;
    pt_pulse_start     = 1'b0;
    pt_record_start    = 1'b0;
    s_axil_awaddr      = '0;
    s_axil_awvalid     = 1'b0;
    s_axil_wdata       = '0;
    s_axil_wvalid      = 1'b0;
    s_axil_bready      = 1'b0;
    s_axil_araddr      = '0;
    s_axil_arvalid     = 1'b0;
    s_axil_rready      = 1'b0;
    m_axis_spec_tready = 1'b0;

    // All three resets from the unknown start, each at its minimum
    fork
      begin
        repeat (CORE_RESET_EDGES) @(posedge clk);
        #1;
        rst_n = 1'b1;
      end
      begin
        repeat (AXIL_RESET_EDGES) @(posedge s_axil_aclk);
        #1;
        s_axil_aresetn = 1'b1;
      end
      begin
        repeat (READ_RESET_EDGES) @(posedge rd_clk);
        #1;
        rd_rst_n = 1'b1;
      end
    join
    traffic = 1'b1;
    axil_traffic();
    repeat (TRAFFIC_CYCLES) @(posedge clk);

    // A read reset in the middle of the first frame, then the frame again
    wait_for(CUT_BEAT, 0);
    read_reset();
    wait_for(0, 1);

    // Core and control resets alone, in mid-traffic
    core_reset();
    repeat (GAP_CYCLES) @(posedge clk);
    axil_reset();
    axil_traffic();
    repeat (GAP_CYCLES) @(posedge clk);
    axil_read(12'h034);

    // Verdict
    if (checks == 0 || beats == 0) begin
      $error("XPROP FAIL no output or no result beat was checked");
    end
    if (unknowns != 0) begin
      $error("XPROP FAIL %0d unknown outputs in %0d checks", unknowns, checks);
    end
    if (checks != 0 && beats != 0 && unknowns == 0) begin
      $display("XPROP outputs known in %0d checks, %0d pulse reports, %0d result beats, %0d frames, %0t",
               checks, reports, beats, frames, $time);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #1ms;
    $error("XPROP FAIL watchdog: still running after 1 ms");
    $finish;
  end

endmodule
