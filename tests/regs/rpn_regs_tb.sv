// ============================================================================
// rpn_regs_tb.sv  Unit testbench of the register bank and status
// ============================================================================
`timescale 1ns/1ps

module rpn_regs_tb;
  import rpn_pkg::*;

  localparam int          BUTTERFLIES = 3;
  localparam realtime     PERIOD      = 16.0ns;
  localparam logic [1:0]  OKAY        = 2'b00;
  localparam logic [1:0]  SLVERR      = 2'b10;
  localparam int          MAX_WAIT    = 64;

  // ESR bits
  localparam logic [7:0] OPC = 8'h01;
  localparam logic [7:0] QYE = 8'h04;
  localparam logic [7:0] DDE = 8'h08;
  localparam logic [7:0] EXE = 8'h10;
  localparam logic [7:0] CME = 8'h20;
  localparam logic [7:0] PON = 8'h80;

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic        aclk = 1'b0;
  logic        aresetn = 1'b0;
  logic        test_mode = 1'b0;
  logic        rst_n;

  logic [11:0] awaddr = '0;
  logic        awvalid = 1'b0;
  logic        awready;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = '0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        bready = 1'b0;
  logic [11:0] araddr = '0;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;
  logic        rready = 1'b0;

  logic        run;
  logic        loop_enable;
  logic        restart;
  logic [8:0]  decimation;
  logic [15:0] averages;
  logic [3:0]  loop_shift;
  logic [15:0] lock_level;
  logic [15:0] delay_init_a;
  logic [15:0] delay_init_b;
  logic [15:0] scale;
  logic [5:0]  scale_shift;

  logic [15:0] delay_a = 16'h1234;
  logic [15:0] delay_b = 16'h5678;
  logic [31:0] records = 32'h0000_0011;
  logic [31:0] dropped = 32'h0000_0022;
  logic [31:0] pulses = 32'h0000_0033;
  logic [15:0] engine_cycles = 16'd3670;
  logic        twiddle_ready = 1'b1;
  logic        lock_a = 1'b0;
  logic        lock_b = 1'b0;
  logic        avg_busy = 1'b0;
  logic        spectrum_held = 1'b0;
  logic        device_error = 1'b0;

  logic        ese_write;
  logic        sre_write;
  logic [7:0]  status_write_data;
  logic        esr_read;
  logic        opc_command;
  logic        cls_command;
  logic        query_error;
  logic        command_error;
  logic        execution_error;
  logic [7:0]  esr;
  logic [7:0]  ese;
  logic [7:0]  sre;
  logic [7:0]  stb;
  logic        irq;

  always #(PERIOD / 2) aclk = ~aclk;

  rpn_reset_sync u_reset_sync (
    .clk       (aclk),
    .raw_rst_n (aresetn),
    .test_mode (test_mode),
    .rst_n     (rst_n)
  );

  rpn_regs #(
    .BUTTERFLIES (BUTTERFLIES)
  ) u_regs (
    .clk               (aclk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .s_axil_awaddr     (awaddr),
    .s_axil_awvalid    (awvalid),
    .s_axil_awready    (awready),
    .s_axil_wdata      (wdata),
    .s_axil_wstrb      (wstrb),
    .s_axil_wvalid     (wvalid),
    .s_axil_wready     (wready),
    .s_axil_bresp      (bresp),
    .s_axil_bvalid     (bvalid),
    .s_axil_bready     (bready),
    .s_axil_araddr     (araddr),
    .s_axil_arvalid    (arvalid),
    .s_axil_arready    (arready),
    .s_axil_rdata      (rdata),
    .s_axil_rresp      (rresp),
    .s_axil_rvalid     (rvalid),
    .s_axil_rready     (rready),
    .run               (run),
    .loop_enable       (loop_enable),
    .restart           (restart),
    .decimation        (decimation),
    .averages          (averages),
    .loop_shift        (loop_shift),
    .lock_level        (lock_level),
    .delay_init_a      (delay_init_a),
    .delay_init_b      (delay_init_b),
    .scale             (scale),
    .scale_shift       (scale_shift),
    .delay_a           (delay_a),
    .delay_b           (delay_b),
    .records           (records),
    .dropped           (dropped),
    .pulses            (pulses),
    .engine_cycles     (engine_cycles),
    .twiddle_ready     (twiddle_ready),
    .lock_a            (lock_a),
    .lock_b            (lock_b),
    .avg_busy          (avg_busy),
    .spectrum_held     (spectrum_held),
    .ese_write         (ese_write),
    .sre_write         (sre_write),
    .status_write_data (status_write_data),
    .esr_read          (esr_read),
    .opc_command       (opc_command),
    .cls_command       (cls_command),
    .query_error       (query_error),
    .command_error     (command_error),
    .execution_error   (execution_error),
    .esr               (esr),
    .ese               (ese),
    .sre               (sre),
    .stb               (stb)
  );

  rpn_status u_status (
    .clk             (aclk),
    .rst_n           (rst_n),
    .ese_write       (ese_write),
    .sre_write       (sre_write),
    .write_data      (status_write_data),
    .esr_read        (esr_read),
    .opc_command     (opc_command),
    .cls_command     (cls_command),
    .query_error     (query_error),
    .command_error   (command_error),
    .execution_error (execution_error),
    .device_error    (device_error),
    .avg_busy        (avg_busy),
    .spectrum_held   (spectrum_held),
    .lanes_locked    (lock_a & lock_b),
    .esr             (esr),
    .ese             (ese),
    .sre             (sre),
    .stb             (stb),
    .irq             (irq)
  );

  // ==========================================================================
  // Checks and bookkeeping
  // ==========================================================================
  int     checks = 0;
  longint cycle = 0;
  int     restart_cycles = 0;

  always @(posedge aclk) begin
    cycle <= cycle + 1;
    if (restart) begin
      restart_cycles <= restart_cycles + 1;
    end
  end

  // No handshake while the logic is in reset
  always @(posedge aclk) begin
    if (!rst_n && (awready || wready || bvalid || arready || rvalid)) begin
      fail("handshake output high while in reset");
    end
  end

  // A response only for a request whose handshake completed
  int aw_done = 0;
  int w_done  = 0;
  int b_done  = 0;
  int ar_done = 0;
  int r_done  = 0;

  always @(posedge aclk) begin
    if (!rst_n) begin
      aw_done <= 0;
      w_done  <= 0;
      b_done  <= 0;
      ar_done <= 0;
      r_done  <= 0;
    end else begin
      if (bvalid && !(aw_done > b_done && w_done > b_done)) begin
        fail("bvalid without a write handshake");
      end
      if (rvalid && !(ar_done > r_done)) begin
        fail("rvalid without a read handshake");
      end
      aw_done <= aw_done + int'(awvalid && awready);
      w_done  <= w_done + int'(wvalid && wready);
      b_done  <= b_done + int'(bvalid && bready);
      ar_done <= ar_done + int'(arvalid && arready);
      r_done  <= r_done + int'(rvalid && rready);
    end
  end

  function automatic void fail(string message);
    $display("BENCH FAIL %0t %s", $time, message);
    $finish;
  endfunction

  function automatic void expect_equal(string what, logic [31:0] seen, logic [31:0] wanted);
    checks++;
    if (seen !== wanted) begin
      fail($sformatf("%s: read %08h, expected %08h", what, seen, wanted));
    end
  endfunction

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================
  // Inputs change on the falling edge, and a handshake is counted on the
  // rising edge after a falling edge at which valid and ready were both high.
  longint aw_cycle;
  longint ar_cycle;

  task automatic write_channel(input logic [11:0] address, input logic [31:0] data,
                               input logic [3:0] strobe, output logic [1:0] response);
    int wait_count = 0;
    awaddr  = address;
    wdata   = data;
    wstrb   = strobe;
    awvalid = 1'b1;
    wvalid  = 1'b1;
    do begin
      @(negedge aclk);
      if (++wait_count > MAX_WAIT) fail($sformatf("no write handshake at %03h", address));
    end while (!(awready && wready));
    aw_cycle = cycle;
    @(negedge aclk);
    awvalid = 1'b0;
    wvalid  = 1'b0;
    bready  = 1'b1;
    while (!bvalid) begin
      @(negedge aclk);
      if (++wait_count > MAX_WAIT) fail($sformatf("no write response at %03h", address));
    end
    response = bresp;
    @(negedge aclk);
    bready = 1'b0;
  endtask

  task automatic read_channel(input logic [11:0] address, output logic [31:0] data,
                              output logic [1:0] response);
    int wait_count = 0;
    araddr  = address;
    arvalid = 1'b1;
    do begin
      @(negedge aclk);
      if (++wait_count > MAX_WAIT) fail($sformatf("no read handshake at %03h", address));
    end while (!arready);
    ar_cycle = cycle;
    @(negedge aclk);
    arvalid = 1'b0;
    rready  = 1'b1;
    while (!rvalid) begin
      @(negedge aclk);
      if (++wait_count > MAX_WAIT) fail($sformatf("no read response at %03h", address));
    end
    data     = rdata;
    response = rresp;
    @(negedge aclk);
    rready = 1'b0;
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data,
                           input logic [1:0] wanted = OKAY, input logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    write_channel(address, data, strobe, response);
    expect_equal($sformatf("bresp of write %03h", address), 32'(response), 32'(wanted));
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data,
                          input logic [1:0] wanted = OKAY);
    logic [1:0] response;
    read_channel(address, data, response);
    expect_equal($sformatf("rresp of read %03h", address), 32'(response), 32'(wanted));
  endtask

  task automatic check_reg(input logic [11:0] address, input logic [31:0] wanted);
    logic [31:0] data;
    read_reg(address, data);
    expect_equal($sformatf("register %03h", address), data, wanted);
  endtask

  task automatic check_esr(input logic [7:0] wanted);
    check_reg(ADDR_ESR, 32'(wanted));
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge aclk);
  endtask

  task automatic reset_pin(input int cycles);
    @(negedge aclk);
    aresetn = 1'b0;
    idle(cycles);
    aresetn = 1'b1;
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================
  logic [11:0] read_only[9]      = '{ADDR_ID, ADDR_CAPABILITY, ADDR_LANE_STATE, ADDR_RECORDS,
                                     ADDR_DROPPED, ADDR_PULSES, ADDR_ENGINE, ADDR_STB, ADDR_ESR};
  logic [11:0] unmapped[5]       = '{12'h038, 12'h03C, 12'h058, 12'h800, 12'hFFC};
  logic [31:0] bad_decimation[5] = '{32'd0, 32'd1, 32'd257, 32'h0000_0402, 32'h8000_0010};

  task automatic test_reset_values();
    check_reg(ADDR_ID,          ID_VALUE);
    check_reg(ADDR_CAPABILITY,  32'h0000_0100 | 32'(BUTTERFLIES));
    check_reg(ADDR_CONTROL,     32'h0000_0000);
    check_reg(ADDR_DECIMATION,  32'd2);
    check_reg(ADDR_AVERAGES,    32'd1);
    check_reg(ADDR_LOOP,        32'd4);
    check_reg(ADDR_LOCK_LEVEL,  32'h0000_0100);
    check_reg(ADDR_DELAY_INIT,  32'h4000_4000);
    check_reg(ADDR_SCALE,       32'h0000_0001);
    check_reg(ADDR_LANE_STATE,  32'h5678_1234);
    check_reg(ADDR_RECORDS,     32'h0000_0011);
    check_reg(ADDR_DROPPED,     32'h0000_0022);
    check_reg(ADDR_PULSES,      32'h0000_0033);
    check_reg(ADDR_ENGINE,      32'h0001_0000 | 32'd3670);
    check_reg(ADDR_STB,         32'h0000_0000);
    check_reg(ADDR_SRE,         32'h0000_0000);
    check_reg(ADDR_ESE,         32'h0000_0000);
    check_esr(PON);
    check_esr(8'h00);
    if (irq !== 1'b0) fail("irq after reset");
  endtask

  task automatic test_read_write();
    write_reg(ADDR_CONTROL,    32'hFFFF_FFFB);
    check_reg(ADDR_CONTROL,    32'h0000_0003);
    write_reg(ADDR_DECIMATION, 32'd256);
    check_reg(ADDR_DECIMATION, 32'd256);
    write_reg(ADDR_AVERAGES,   32'd65535);
    check_reg(ADDR_AVERAGES,   32'd65535);
    write_reg(ADDR_LOOP,       32'd15);
    check_reg(ADDR_LOOP,       32'd15);
    write_reg(ADDR_LOCK_LEVEL, 32'h0000_ABCD);
    check_reg(ADDR_LOCK_LEVEL, 32'h0000_ABCD);
    write_reg(ADDR_DELAY_INIT, 32'h8000_0000);
    check_reg(ADDR_DELAY_INIT, 32'h8000_0000);
    write_reg(ADDR_SCALE,      32'hFFFF_FFFF);
    check_reg(ADDR_SCALE,      32'h003F_FFFF);
    write_reg(ADDR_ESE,        32'hFFFF_FFFF);
    check_reg(ADDR_ESE,        32'h0000_00FF);
    write_reg(ADDR_SRE,        32'hFFFF_FFFF);
    check_reg(ADDR_SRE,        32'h0000_00BF);

    // outputs to the core
    expect_equal("run",          32'(run), 1);
    expect_equal("loop_enable",  32'(loop_enable), 1);
    expect_equal("decimation",   32'(decimation), 256);
    expect_equal("averages",     32'(averages), 65535);
    expect_equal("loop_shift",   32'(loop_shift), 15);
    expect_equal("lock_level",   32'(lock_level), 32'hABCD);
    expect_equal("delay_init_a", 32'(delay_init_a), 32'h0000);
    expect_equal("delay_init_b", 32'(delay_init_b), 32'h8000);
    expect_equal("scale",        32'(scale), 32'hFFFF);
    expect_equal("scale_shift",  32'(scale_shift), 63);

    // byte strobes
    write_reg(ADDR_DECIMATION, 32'd31);
    write_reg(ADDR_DECIMATION, 32'hAAAA_AA05, OKAY, 4'b0001);
    check_reg(ADDR_DECIMATION, 32'd5);
    write_reg(ADDR_DECIMATION, 32'h0000_0100, OKAY, 4'b0011);
    check_reg(ADDR_DECIMATION, 32'd256);
    write_reg(ADDR_DELAY_INIT, 32'h1111_2222, OKAY, 4'b1100);
    check_reg(ADDR_DELAY_INIT, 32'h1111_0000);
    write_reg(ADDR_DELAY_INIT, 32'h3333_4444, OKAY, 4'b0001);
    check_reg(ADDR_DELAY_INIT, 32'h1111_0044);
    write_reg(ADDR_SCALE,      32'h0012_3456, OKAY, 4'b0100);
    check_reg(ADDR_SCALE,      32'h0012_FFFF);
    write_reg(ADDR_ESE,        32'h0000_0000, OKAY, 4'b1110);
    check_reg(ADDR_ESE,        32'h0000_00FF);
    write_reg(ADDR_LOOP,       32'h0000_0007, OKAY, 4'b0000);
    check_reg(ADDR_LOOP,       32'd15);

    // unaligned addresses reach the same word
    check_reg(ADDR_ID | 12'h003, ID_VALUE);

    // none of the above raised an event
    check_esr(8'h00);
  endtask

  task automatic test_access_errors();
    logic [31:0] data;

    // writes to read-only registers
    foreach (read_only[i]) begin
      write_reg(read_only[i], 32'hFFFF_FFFF, SLVERR);
      check_esr(CME);
    end
    check_reg(ADDR_ID, ID_VALUE);
    check_reg(ADDR_CAPABILITY, 32'h0000_0100 | 32'(BUTTERFLIES));

    // reads of write-only registers
    read_reg(ADDR_OPC, data, SLVERR);
    expect_equal("read of OPC", data, 0);
    check_esr(QYE);
    read_reg(ADDR_CLS, data, SLVERR);
    expect_equal("read of CLS", data, 0);
    check_esr(QYE);

    // unmapped
    foreach (unmapped[i]) begin
      read_reg(unmapped[i], data, SLVERR);
      expect_equal("read of unmapped", data, 0);
      check_esr(CME);
      write_reg(unmapped[i], 32'hFFFF_FFFF, SLVERR);
      check_esr(CME);
    end
  endtask

  task automatic test_range();
    write_reg(ADDR_DECIMATION, 32'd16);
    write_reg(ADDR_AVERAGES,   32'd100);
    write_reg(ADDR_LOOP,       32'd3);
    write_reg(ADDR_LOCK_LEVEL, 32'd500);
    write_reg(ADDR_DELAY_INIT, 32'h2000_3000);

    foreach (bad_decimation[i]) begin
      write_reg(ADDR_DECIMATION, bad_decimation[i], SLVERR);
      check_esr(EXE);
      check_reg(ADDR_DECIMATION, 32'd16);
    end

    // a byte write whose merged value is out of range
    write_reg(ADDR_DECIMATION, 32'd256);
    write_reg(ADDR_DECIMATION, 32'd5, SLVERR, 4'b0001);
    check_esr(EXE);
    check_reg(ADDR_DECIMATION, 32'd256);

    write_reg(ADDR_AVERAGES, 32'd0, SLVERR);
    write_reg(ADDR_AVERAGES, 32'h0001_0000, SLVERR);
    check_esr(EXE);
    check_reg(ADDR_AVERAGES, 32'd100);

    write_reg(ADDR_LOOP, 32'd16, SLVERR);
    check_esr(EXE);
    check_reg(ADDR_LOOP, 32'd3);

    write_reg(ADDR_LOCK_LEVEL, 32'h0001_0000, SLVERR);
    check_esr(EXE);
    check_reg(ADDR_LOCK_LEVEL, 32'd500);

    write_reg(ADDR_DELAY_INIT, 32'h0000_8001, SLVERR);
    write_reg(ADDR_DELAY_INIT, 32'h8001_0000, SLVERR);
    check_esr(EXE);
    check_reg(ADDR_DELAY_INIT, 32'h2000_3000);
    write_reg(ADDR_DELAY_INIT, 32'h8000_8000);
    check_reg(ADDR_DELAY_INIT, 32'h8000_8000);
    check_esr(8'h00);
  endtask

  task automatic test_restart();
    int pulses_seen;
    write_reg(ADDR_CONTROL, 32'h0000_0000);
    pulses_seen = restart_cycles;
    write_reg(ADDR_CONTROL, 32'h0000_0005);
    idle(2);
    expect_equal("restart pulse length", restart_cycles - pulses_seen, 1);
    check_reg(ADDR_CONTROL, 32'h0000_0001);

    // no pulse without the byte strobe
    write_reg(ADDR_CONTROL, 32'h0000_0004, OKAY, 4'b1110);
    idle(2);
    expect_equal("restart without strobe", restart_cycles - pulses_seen, 1);
    check_reg(ADDR_CONTROL, 32'h0000_0001);
    write_reg(ADDR_CONTROL, 32'h0000_0000);
  endtask

  task automatic test_status_byte();
    // event summary
    write_reg(ADDR_ESE, 32'h0000_0000);
    write_reg(ADDR_SRE, 32'h0000_0000);
    write_reg(ADDR_CLS, 32'h0);
    write_reg(ADDR_DECIMATION, 32'd0, SLVERR);
    check_reg(ADDR_STB, 32'h0000_0000);
    write_reg(ADDR_ESE, EXE);
    check_reg(ADDR_STB, 32'h0000_0020);
    if (irq !== 1'b0) fail("irq without service request enable");

    // service request
    write_reg(ADDR_SRE, 32'h0000_0020);
    check_reg(ADDR_STB, 32'h0000_0060);
    if (irq !== 1'b1) fail("irq missing with ESB enabled");

    // masked event
    write_reg(ADDR_ESE, CME);
    check_reg(ADDR_STB, 32'h0000_0000);
    if (irq !== 1'b0) fail("irq on a masked event");
    write_reg(ADDR_ESE, EXE);
    check_reg(ADDR_STB, 32'h0000_0060);

    // *CLS clears the events, the summary and irq
    write_reg(ADDR_CLS, 32'h0);
    check_reg(ADDR_STB, 32'h0000_0000);
    if (irq !== 1'b0) fail("irq after *CLS");
    check_reg(ADDR_ESE, 32'(EXE));
    check_reg(ADDR_SRE, 32'h0000_0020);

    // message available
    spectrum_held = 1'b1;
    check_reg(ADDR_STB, 32'h0000_0010);
    check_reg(ADDR_ENGINE, 32'h0011_0000 | 32'd3670);
    write_reg(ADDR_SRE, 32'h0000_0010);
    check_reg(ADDR_STB, 32'h0000_0050);
    if (irq !== 1'b1) fail("irq missing with MAV enabled");
    write_reg(ADDR_CLS, 32'h0);
    check_reg(ADDR_STB, 32'h0000_0050);
    spectrum_held = 1'b0;
    idle(2);
    if (irq !== 1'b0) fail("irq after MAV fell");

    // lanes locked
    lock_a = 1'b1;
    check_reg(ADDR_STB, 32'h0000_0000);
    check_reg(ADDR_ENGINE, 32'h0003_0000 | 32'd3670);
    lock_b = 1'b1;
    check_reg(ADDR_STB, 32'h0000_0001);
    check_reg(ADDR_ENGINE, 32'h0007_0000 | 32'd3670);
    write_reg(ADDR_SRE, 32'h0000_0001);
    check_reg(ADDR_STB, 32'h0000_0041);
    if (irq !== 1'b1) fail("irq missing with lock enabled");
    lock_a = 1'b0;
    lock_b = 1'b0;
    idle(2);
    if (irq !== 1'b0) fail("irq after lock fell");

    // irq is MSS taken at the next clock edge
    write_reg(ADDR_SRE, 32'h0000_0010);
    @(negedge aclk);
    spectrum_held = 1'b1;
    #1;
    expect_equal("stb MSS", 32'(stb[6]), 1);
    expect_equal("irq ahead of the edge", 32'(irq), 0);
    @(negedge aclk);
    expect_equal("irq after the edge", 32'(irq), 1);
    spectrum_held = 1'b0;
    write_reg(ADDR_SRE, 32'h0000_0000);
    write_reg(ADDR_ESE, 32'h0000_0000);
    check_esr(8'h00);
  endtask

  task automatic test_operation_complete();
    // idle: at once
    write_reg(ADDR_OPC, 32'h0);
    check_esr(OPC);

    // average in progress: when it ends
    avg_busy = 1'b1;
    write_reg(ADDR_OPC, 32'h0, OKAY, 4'b0000);
    idle(5);
    check_esr(8'h00);
    check_reg(ADDR_ENGINE, 32'h0009_0000 | 32'd3670);
    @(negedge aclk);
    avg_busy = 1'b0;
    @(negedge aclk);
    expect_equal("ESR OPC one cycle after busy fell", 32'(esr), 32'(OPC));
    check_esr(OPC);
    check_esr(8'h00);

    // a second average does not set it again
    avg_busy = 1'b1;
    idle(3);
    avg_busy = 1'b0;
    idle(3);
    check_esr(8'h00);

    // *CLS cancels a pending *OPC
    avg_busy = 1'b1;
    write_reg(ADDR_OPC, 32'h0);
    write_reg(ADDR_CLS, 32'h0);
    avg_busy = 1'b0;
    idle(3);
    check_esr(8'h00);
  endtask

  task automatic test_same_cycle_event();
    logic [31:0] data;
    logic [1:0]  response;

    // device events are sticky
    @(negedge aclk);
    device_error = 1'b1;
    @(negedge aclk);
    device_error = 1'b0;
    idle(3);
    check_esr(DDE);
    check_esr(8'h00);

    // an event in the cycle of the clearing read stays set, and the read
    // returns the register without it
    write_reg(ADDR_DECIMATION, 32'd1, SLVERR);
    fork
      read_channel(ADDR_ESR, data, response);
      begin
        do @(negedge aclk); while (!arready);
        device_error = 1'b1;
        @(negedge aclk);
        device_error = 1'b0;
      end
    join
    expect_equal("ESR read beside an event", data, 32'(EXE));
    check_esr(DDE);

    // *CLS in the cycle of an event
    write_reg(ADDR_DECIMATION, 32'd1, SLVERR);
    fork
      write_channel(ADDR_CLS, 32'h0, 4'hF, response);
      begin
        do @(negedge aclk); while (!awready);
        device_error = 1'b1;
        @(negedge aclk);
        device_error = 1'b0;
      end
    join
    check_esr(DDE);

    // *OPC finishing in the cycle of *CLS
    avg_busy = 1'b1;
    write_reg(ADDR_OPC, 32'h0);
    fork
      write_channel(ADDR_CLS, 32'h0, 4'hF, response);
      begin
        do @(negedge aclk); while (!awready);
        avg_busy = 1'b0;
      end
    join
    check_esr(OPC);
    check_esr(8'h00);
  endtask

  task automatic test_same_cycle_access();
    logic [31:0] data;
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    longint      first_write;

    // write and read of one address offered together: the write goes first
    write_reg(ADDR_DECIMATION, 32'd10);
    @(negedge aclk);
    fork
      write_channel(ADDR_DECIMATION, 32'd20, 4'hF, write_response);
      read_channel(ADDR_DECIMATION, data, read_response);
    join
    expect_equal("read beside a write", data, 32'd20);
    if (!(aw_cycle < ar_cycle)) fail("read taken ahead of a write offered with it");

    // the read that waited goes ahead of the next write
    @(negedge aclk);
    fork
      begin
        write_channel(ADDR_DECIMATION, 32'd30, 4'hF, write_response);
        first_write = aw_cycle;
        write_channel(ADDR_DECIMATION, 32'd40, 4'hF, write_response);
      end
      read_channel(ADDR_DECIMATION, data, read_response);
    join
    expect_equal("waiting read between writes", data, 32'd30);
    if (!(first_write < ar_cycle && ar_cycle < aw_cycle)) fail("waiting read not served next");
    check_reg(ADDR_DECIMATION, 32'd40);

    // ESR read and a write error offered together: the event is in the read
    @(negedge aclk);
    fork
      write_channel(ADDR_ID, 32'h0, 4'hF, write_response);
      read_channel(ADDR_ESR, data, read_response);
    join
    expect_equal("ESR read beside a CME write", data, 32'(CME));
    check_esr(8'h00);
  endtask

  task automatic test_clock_gate_bypass();
    // test_mode opens the register clock gate, which changes no register
    test_mode = 1'b1;
    idle(4);
    test_mode = 1'b0;
    check_reg(ADDR_DECIMATION, 32'd40);
  endtask

  task automatic test_reset();

    // settings away from their reset values and events set
    write_reg(ADDR_DECIMATION, 32'd77);
    write_reg(ADDR_CONTROL, 32'h0000_0003);
    write_reg(ADDR_ESE, 32'h0000_00FF);
    write_reg(ADDR_SRE, 32'h0000_0020);
    write_reg(ADDR_LOOP, 32'd16, SLVERR);
    idle(2);
    if (irq !== 1'b1) fail("irq missing ahead of reset");

    // reset at its minimum length in the middle of a write, which is lost
    awaddr  = ADDR_DECIMATION;
    wdata   = 32'd99;
    wstrb   = 4'hF;
    awvalid = 1'b1;
    wvalid  = 1'b1;
    @(negedge aclk);
    aresetn = 1'b0;
    awvalid = 1'b0;
    wvalid  = 1'b0;
    idle(2);
    aresetn = 1'b1;

    // a read from the first rising edge after the pin rises
    @(negedge aclk);
    araddr  = ADDR_DECIMATION;
    arvalid = 1'b1;
    do begin
      @(negedge aclk);
      if (!rst_n && arready) fail("read accepted in reset");
    end while (!arready);
    @(negedge aclk);
    arvalid = 1'b0;
    rready  = 1'b1;
    while (!rvalid) @(negedge aclk);
    expect_equal("first read after reset", rdata, 32'd2);
    expect_equal("first read response", 32'(rresp), 32'(OKAY));
    @(negedge aclk);
    rready = 1'b0;
    if (irq !== 1'b0) fail("irq after reset");
    check_reg(ADDR_CONTROL, 32'h0);
    check_reg(ADDR_ESE, 32'h0);
    check_reg(ADDR_SRE, 32'h0);
    check_esr(PON);

    // a write from the first rising edge after the pin rises
    reset_pin(2);
    @(negedge aclk);
    write_reg(ADDR_AVERAGES, 32'd9);
    check_reg(ADDR_AVERAGES, 32'd9);
    check_esr(PON);
    check_esr(8'h00);

    // a response waiting for ready is withdrawn by the reset
    araddr  = ADDR_ID;
    arvalid = 1'b1;
    do @(negedge aclk); while (!arready);
    @(negedge aclk);
    arvalid = 1'b0;
    if (!rvalid) fail("read response missing");
    reset_pin(2);
    if (rvalid) fail("read response survived reset");
    idle(3);
    if (rvalid) fail("read response after reset");
    check_esr(PON);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    idle(3);
    aresetn = 1'b1;
    idle(3);

    test_reset_values();
    test_read_write();
    test_access_errors();
    test_range();
    test_restart();
    test_status_byte();
    test_operation_complete();
    test_same_cycle_event();
    test_same_cycle_access();
    test_clock_gate_bypass();
    test_reset();

    $display("%0d checks", checks);
    $display("BENCH PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #(PERIOD * 20000);
    fail("watchdog");
  end

endmodule
