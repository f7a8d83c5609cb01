// ============================================================================
// sirtaki_rpn_tb.sv  Self-checking top-level testbench
// ============================================================================
module sirtaki_rpn_tb;
  import rpn_tb_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================
  localparam real DRIVE_DELAY = 1.0;

  // Minimum reset lengths in cycles of the domain's own clock
  localparam int CORE_RESET_CYCLES = 12;
  localparam int AXIL_RESET_CYCLES = 2;
  localparam int READ_RESET_CYCLES = 11;

  // Long enough for six register reads inside the reset
  localparam int HELD_RESET_CYCLES = 96;

  string       test_name     = "workload";
  string       case_list     = "";
  string       case_dir      = "tests/cases/";
  bit          unmarked_run  = 0;
  int          seed          = 1;
  real         clk_period    = 8.0;
  real         rd_period     = 10.0;
  real         rd_phase      = 0.0;
  longint      watchdog_ns   = 3000000;
  logic [31:0] random_state  = 32'hB5AD_4ECE;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  logic clk         = 1'b0;
  logic s_axil_aclk = 1'b0;
  logic rd_clk      = 1'b0;

  initial begin
    $timeformat(-9, 1, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_list));
    void'($value$plusargs("case_dir=%s", case_dir));
    unmarked_run = $test$plusargs("unmarked_run");
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
    random_state = random_state ^ (seed * 32'h0100_0193);
    if (random_state == 0) begin
      random_state = 32'h1;
    end
    rd_phase = rd_period * real'(next_random() % 1000) / 1000.0;
    fork
      run_core_clocks();
      run_read_clock();
    join_none
  end

  // s_axil_aclk rises on every second rising edge of clk, in the same time step
  task automatic run_core_clocks();
    #(clk_period / 4.0);
    forever begin
      #(clk_period / 2.0);
      clk         = 1'b1;
      s_axil_aclk = !s_axil_aclk;
      #(clk_period / 2.0);
      clk         = 1'b0;
    end
  endtask

  // rd_clk starts at a seed-dependent phase
  task automatic run_read_clock();
    #(clk_period / 4.0 + rd_phase);
    forever begin
      #(rd_period / 2.0);
      rd_clk = 1'b1;
      #(rd_period / 2.0);
      rd_clk = 1'b0;
    end
  endtask

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // ==========================================================================
  // Design
  // ==========================================================================
  logic         rst_n          = 1'b0;
  logic         s_axil_aresetn = 1'b0;
  logic         rd_rst_n       = 1'b0;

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
  logic [2:0]   s_axil_awprot;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [11:0]  s_axil_araddr;
  logic [2:0]   s_axil_arprot;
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
    .s_axil_awprot      (s_axil_awprot),
    .s_axil_awvalid     (s_axil_awvalid),
    .s_axil_awready     (s_axil_awready),
    .s_axil_wdata       (s_axil_wdata),
    .s_axil_wstrb       (s_axil_wstrb),
    .s_axil_wvalid      (s_axil_wvalid),
    .s_axil_wready      (s_axil_wready),
    .s_axil_bresp       (s_axil_bresp),
    .s_axil_bvalid      (s_axil_bvalid),
    .s_axil_bready      (s_axil_bready),
    .s_axil_araddr      (s_axil_araddr),
    .s_axil_arprot      (s_axil_arprot),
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
  // Reset windows
  // ==========================================================================
  logic core_blocked;
  logic core_active;
  logic core_live;
  logic axil_blocked;
  logic axil_active;
  logic axil_live;
  logic read_blocked;
  logic read_active;
  logic read_live;

  rpn_tb_reset_tracker u_core_reset (
    .clk         (clk),
    .reset_pin_n (rst_n),
    .blocked     (core_blocked),
    .active      (core_active),
    .live        (core_live)
  );

  rpn_tb_reset_tracker u_axil_reset (
    .clk         (s_axil_aclk),
    .reset_pin_n (s_axil_aresetn),
    .blocked     (axil_blocked),
    .active      (axil_active),
    .live        (axil_live)
  );

  rpn_tb_reset_tracker u_read_reset (
    .clk         (rd_clk),
    .reset_pin_n (rd_rst_n),
    .blocked     (read_blocked),
    .active      (read_active),
    .live        (read_live)
  );

  // ==========================================================================
  // Ports
  // ==========================================================================
  rpn_tb_sample_source #(
    .DRIVE_DELAY (DRIVE_DELAY)
  ) u_source (
    .clk             (clk),
    .port_blocked    (core_blocked),
    .port_live       (core_live),
    .tdata           (s_axis_smp_tdata),
    .tvalid          (s_axis_smp_tvalid),
    .tready          (s_axis_smp_tready),
    .pt_gate         (pt_gate),
    .pt_pulse_start  (pt_pulse_start),
    .pt_record_start (pt_record_start)
  );

  rpn_tb_pulse_monitor u_pulses (
    .clk            (clk),
    .port_blocked   (core_blocked),
    .port_active    (core_active),
    .smp_tvalid     (s_axis_smp_tvalid),
    .smp_tready     (s_axis_smp_tready),
    .pt_gate        (pt_gate),
    .pt_pulse_start (pt_pulse_start),
    .pt_valid       (pt_valid),
    .pt_lock        (pt_lock),
    .pt_delay       (pt_delay)
  );

  rpn_tb_axil_master #(
    .DRIVE_DELAY (DRIVE_DELAY)
  ) u_axil (
    .aclk          (s_axil_aclk),
    .reset_pin_low (!s_axil_aresetn),
    .port_blocked  (axil_blocked),
    .port_active   (axil_active),
    .awaddr        (s_axil_awaddr),
    .awprot        (s_axil_awprot),
    .awvalid       (s_axil_awvalid),
    .awready       (s_axil_awready),
    .wdata         (s_axil_wdata),
    .wstrb         (s_axil_wstrb),
    .wvalid        (s_axil_wvalid),
    .wready        (s_axil_wready),
    .bresp         (s_axil_bresp),
    .bvalid        (s_axil_bvalid),
    .bready        (s_axil_bready),
    .araddr        (s_axil_araddr),
    .arprot        (s_axil_arprot),
    .arvalid       (s_axil_arvalid),
    .arready       (s_axil_arready),
    .rdata         (s_axil_rdata),
    .rresp         (s_axil_rresp),
    .rvalid        (s_axil_rvalid),
    .rready        (s_axil_rready)
  );

  rpn_tb_spec_sink #(
    .DRIVE_DELAY (DRIVE_DELAY)
  ) u_sink (
    .rd_clk       (rd_clk),
    .port_blocked (read_blocked),
    .port_active  (read_active),
    .tdata        (m_axis_spec_tdata),
    .tvalid       (m_axis_spec_tvalid),
    .tlast        (m_axis_spec_tlast),
    .tuser        (m_axis_spec_tuser),
    .tready       (m_axis_spec_tready)
  );

  // ==========================================================================
  // Interrupt
  // ==========================================================================
  // irq is compared in every axil_clk cycle while irq_checked is set, and
  // must be 0 while the control logic is in reset. Tests clear irq_checked
  // before an action that moves MSS and set it again with irq_expect.
  bit    irq_checked  = 1;
  bit    irq_expected = 0;
  string irq_context  = "power-on";

  always @(posedge s_axil_aclk) begin
    if ((axil_blocked || (axil_live && irq_checked)) && irq != (axil_blocked ? 1'b0 : irq_expected)) begin
      fail($sformatf("irq %0b, expected %0b (%s)", irq, axil_blocked ? 1'b0 : irq_expected, irq_context));
    end
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================
  initial begin
    #1;
    #(real'(watchdog_ns));
    fail($sformatf("watchdog: test %s still running after %0d ns (line %0d of %0d, beat %0d, %0d pulses)",
                   test_name, watchdog_ns, u_source.line_index, u_source.line_count, u_sink.next_beat,
                   u_pulses.strobes));
  end

  // ==========================================================================
  // Waits
  // ==========================================================================
  task automatic clk_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic axil_cycles(input int count);
    repeat (count) @(posedge s_axil_aclk);
  endtask

  task automatic read_cycles(input int count);
    repeat (count) @(posedge rd_clk);
  endtask

  // ==========================================================================
  // Register access
  // ==========================================================================
  task automatic write_expect(input logic [11:0] address, input logic [31:0] data,
                              input logic [1:0] response, input string what);
    logic [1:0] got;
    u_axil.write(address, data, got);
    if (got != response) begin
      fail($sformatf("%s: write %08h to %03h gave bresp %0d, expected %0d",
                     what, data, address, got, response));
    end
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data);
    write_expect(address, data, RESP_OKAY, "register write");
  endtask

  task automatic read_response(input logic [11:0] address, output logic [31:0] data,
                               input logic [1:0] response, input string what);
    logic [1:0] got;
    u_axil.read(address, data, got);
    if (got != response) begin
      fail($sformatf("%s: read of %03h gave rresp %0d, expected %0d",
                     what, address, got, response));
    end
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data);
    read_response(address, data, RESP_OKAY, "register read");
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] value,
                            input logic [31:0] mask, input string what);
    logic [31:0] data;
    read_reg(address, data);
    if ((data & mask) != (value & mask)) begin
      fail($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h",
                     what, address, data, value, mask));
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  task automatic core_reset_pulse(input int cycles);
    @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b0;
    clk_cycles(cycles);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
  endtask

  task automatic axil_reset_pulse(input int cycles);
    @(posedge s_axil_aclk);
    #(DRIVE_DELAY);
    s_axil_aresetn = 1'b0;
    axil_cycles(cycles);
    #(DRIVE_DELAY);
    s_axil_aresetn = 1'b1;
  endtask

  task automatic read_reset_pulse(input int cycles);
    @(posedge rd_clk);
    #(DRIVE_DELAY);
    rd_rst_n = 1'b0;
    read_cycles(cycles);
    #(DRIVE_DELAY);
    rd_rst_n = 1'b1;
  endtask

  task automatic wait_all_live(input string what);
    int cycles;
    cycles = 0;
    while (!(core_live && axil_live && read_live)) begin
      @(posedge clk);
      cycles++;
      if (cycles > 1000) begin
        fail($sformatf("%s: domains not out of reset", what));
      end
    end
  endtask

  // All pins are low from time zero; they rise in a seed-dependent order.
  task automatic power_on();
    fork
      begin
        axil_cycles(AXIL_RESET_CYCLES + int'(next_random() % 4));
        #(DRIVE_DELAY);
        s_axil_aresetn = 1'b1;
      end
      begin
        clk_cycles(CORE_RESET_CYCLES + int'(next_random() % 8));
        #(DRIVE_DELAY);
        rst_n = 1'b1;
      end
      begin
        read_cycles(READ_RESET_CYCLES + int'(next_random() % 8));
        #(DRIVE_DELAY);
        rd_rst_n = 1'b1;
      end
    join
    wait_all_live("power-on");
    axil_cycles(2);
    check_identity();
  endtask

  task automatic check_identity();
    logic [31:0] data;
    expect_reg(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    read_reg(REG_CAPABILITY, data);
    if ((data & 32'hFFFF_FFF8) != 32'(VERSION << 8) || data[2:0] < 1 || data[2:0] > 4) begin
      fail($sformatf("CAPABILITY %08h: version or butterfly count out of range", data));
    end
  endtask

  // Twiddle tables are written after every reset of the clk domain
  task automatic wait_twiddles();
    logic [31:0] data;
    int          polls;
    polls = 0;
    do begin
      read_reg(REG_ENGINE, data);
      polls++;
      if (polls > 2000) begin
        fail("twiddle tables not ready 2,000 polls after reset");
      end
    end while (!data[ENGINE_TWIDDLES]);
  endtask

  // ==========================================================================
  // Case files
  // ==========================================================================
  // Each word of a case's configuration is {kind[15:0], key[15:0], value[31:0]}.
  localparam logic [15:0] CFG_WRITE       = 16'h0001;
  localparam logic [15:0] CFG_STIM_LINES  = 16'h0002;
  localparam logic [15:0] CFG_BEATS       = 16'h0003;
  localparam logic [15:0] CFG_READY       = 16'h0004;
  localparam logic [15:0] CFG_WRITE_AFTER = 16'h0006;
  localparam logic [15:0] CFG_EXPECT      = 16'h0010;
  localparam logic [15:0] CFG_MASK        = 16'h0011;
  localparam logic [15:0] CFG_DELAY_TOL   = 16'h0012;
  localparam logic [15:0] CFG_ALIGNED     = 16'h0013;
  localparam logic [15:0] CFG_END         = 16'hFFFF;
  localparam int          CONFIG_DEPTH    = 256;
  localparam int          CONFIG_ITEMS    = 64;

  logic [67:0] config_words [CONFIG_DEPTH];

  typedef struct {
    string       name;
    int          stim_lines;
    int          beats;
    int          ready_percent;
    int          delay_tolerance;
    logic [31:0] aligned_delay;
    int          aligned_tolerance;
    int          write_count;
    logic [11:0] write_address [CONFIG_ITEMS];
    logic [31:0] write_data    [CONFIG_ITEMS];
    int          after_count;
    logic [11:0] after_address [CONFIG_ITEMS];
    logic [31:0] after_data    [CONFIG_ITEMS];
    int          expect_count;
    logic [11:0] expect_address [CONFIG_ITEMS];
    logic [31:0] expect_value   [CONFIG_ITEMS];
    logic [31:0] expect_mask    [CONFIG_ITEMS];
  } case_config_t;

  case_config_t current;

  task automatic load_config(input string name);
    string       file_name;
    logic [63:0] word;
    logic [31:0] mask;
    bit          ended;

    file_name = {case_dir, "bench_", name, "_config.hex"};
    for (int i = 0; i < CONFIG_DEPTH; i++) begin
      config_words[i] = {4'hF, 64'h0};
    end
    $readmemh(file_name, config_words);

    current.name              = name;
    current.stim_lines        = 0;
    current.beats             = -1;
    current.ready_percent     = 100;
    current.delay_tolerance   = 0;
    current.aligned_delay     = '0;
    current.aligned_tolerance = -1;
    current.write_count       = 0;
    current.after_count       = 0;
    current.expect_count      = 0;
    mask  = 32'hFFFF_FFFF;
    ended = 0;
    for (int i = 0; i < CONFIG_DEPTH && !ended; i++) begin
      if (config_words[i][67:64] != 4'h0) begin
        fail($sformatf("%s: word %0d missing, or no end word", file_name, i));
      end
      word = config_words[i][63:0];
      if ((word[63:48] == CFG_WRITE && current.write_count == CONFIG_ITEMS) ||
          (word[63:48] == CFG_WRITE_AFTER && current.after_count == CONFIG_ITEMS) ||
          (word[63:48] == CFG_EXPECT && current.expect_count == CONFIG_ITEMS)) begin
        fail($sformatf("%s: more than %0d words of kind %04h", file_name, CONFIG_ITEMS, word[63:48]));
      end
      case (word[63:48])
        CFG_WRITE: begin
          current.write_address[current.write_count] = word[43:32];
          current.write_data[current.write_count]    = word[31:0];
          current.write_count++;
        end
        CFG_WRITE_AFTER: begin
          current.after_address[current.after_count] = word[43:32];
          current.after_data[current.after_count]    = word[31:0];
          current.after_count++;
        end
        CFG_STIM_LINES: current.stim_lines    = int'(word[31:0]);
        CFG_BEATS:      current.beats         = int'(word[31:0]);
        CFG_READY:      current.ready_percent = int'(word[31:0]);
        CFG_MASK:       mask = word[31:0];
        CFG_EXPECT: begin
          current.expect_address[current.expect_count] = word[43:32];
          current.expect_value[current.expect_count]   = word[31:0];
          current.expect_mask[current.expect_count]    = mask;
          current.expect_count++;
          mask = 32'hFFFF_FFFF;
        end
        CFG_DELAY_TOL:  current.delay_tolerance = int'(word[31:0]);
        CFG_ALIGNED: begin
          current.aligned_delay     = word[31:0];
          current.aligned_tolerance = int'(word[47:32]);
        end
        CFG_END:        ended = 1;
        default: fail($sformatf("%s: word %0d of unknown kind %04h", file_name, i, word[63:48]));
      endcase
    end
    if (!ended) begin
      fail($sformatf("%s: no end word", file_name));
    end
    if (current.stim_lines <= 0 || current.beats < 0 || current.write_count == 0) begin
      fail($sformatf("%s: no register writes, stimulus line count or result beat count", file_name));
    end
    if (current.ready_percent < 1 || current.ready_percent > 100) begin
      fail($sformatf("%s: tready share %0d%%", file_name, current.ready_percent));
    end
    note($sformatf("case %s: %0d writes, %0d lines, %0d beats, %0d register checks, tready %0d%%",
                   name, current.write_count, current.stim_lines, current.beats,
                   current.expect_count, current.ready_percent));
  endtask

  task automatic load_case(input string name);
    load_config(name);
    u_source.load({case_dir, "bench_", name, "_stim.hex"}, current.stim_lines);
    u_sink.load({case_dir, "bench_", name, "_expect.hex"}, current.beats);
    u_sink.ready_percent = current.ready_percent;
    u_pulses.load({case_dir, "bench_", name, "_pulse.hex"});
  endtask

  task automatic program_case();
    for (int i = 0; i < current.write_count; i++) begin
      write_reg(current.write_address[i], current.write_data[i]);
    end
  endtask

  // Records are taken while RUN is set, so the after-stimulus writes follow
  // the last line at once. Beats come at up to one per rd_clk cycle, with
  // margin for the last transform and for back-pressure.
  task automatic stream_case();
    u_pulses.clear();
    u_source.start();
    u_source.wait_done();
    for (int i = 0; i < current.after_count; i++) begin
      write_reg(current.after_address[i], current.after_data[i]);
    end
    u_sink.wait_beats(current.beats, longint'(current.beats) * 20 + 200000);
  endtask

  task automatic check_delay(input logic [31:0] got, input logic [31:0] want,
                             input int tolerance, input string what);
    int delta;
    for (int lane = 0; lane < 2; lane++) begin
      delta = int'(got[16 * lane +: 16]) - int'(want[16 * lane +: 16]);
      if (delta > tolerance || -delta > tolerance) begin
        fail($sformatf("case %s: lane %s delay %04h, %s %04h within %0d",
                       current.name, lane == 0 ? "A" : "B", got[16 * lane +: 16],
                       what, want[16 * lane +: 16], tolerance));
      end
    end
  endtask

  task automatic check_case_registers();
    logic [31:0] data;

    for (int i = 0; i < current.expect_count; i++) begin
      if (current.expect_address[i] == REG_DELAY) begin
        read_reg(REG_DELAY, data);
        check_delay(data & current.expect_mask[i], current.expect_value[i] & current.expect_mask[i],
                    current.delay_tolerance, "model");
      end else begin
        expect_reg(current.expect_address[i], current.expect_value[i], current.expect_mask[i],
                   {"case ", current.name});
      end
    end
    if (current.aligned_tolerance >= 0) begin
      read_reg(REG_DELAY, data);
      check_delay(data, current.aligned_delay, current.aligned_tolerance, "aligning delay");
      note($sformatf("case %s: DELAY %08h, aligning delays %08h", current.name, data, current.aligned_delay));
    end
  endtask

  // Lock and delay ports agree with the registers once the last pulse is done
  task automatic check_pulse_outputs();
    logic [31:0] delay;
    logic [31:0] engine;
    logic [31:0] status;

    if (u_pulses.strobes != u_pulses.gate_falls) begin
      fail($sformatf("%0d pt_valid strobes for %0d pulses", u_pulses.strobes, u_pulses.gate_falls));
    end
    if (u_pulses.comparing && u_pulses.strobes != longint'(u_pulses.report_count)) begin
      fail($sformatf("%0d pt_valid strobes, %0d pulse reports expected", u_pulses.strobes, u_pulses.report_count));
    end
    expect_reg(REG_PULSES, 32'(u_pulses.pulse_starts), 32'hFFFF_FFFF, "PULSES against the slots marked");
    read_reg(REG_DELAY, delay);
    read_reg(REG_ENGINE, engine);
    read_reg(REG_STB, status);
    if (u_pulses.strobes > 0) begin
      if (pt_delay[7:0] != 8'(delay[15:12]) || pt_delay[15:8] != 8'(delay[31:28])) begin
        fail($sformatf("pt_delay %04h against DELAY %08h", pt_delay, delay));
      end
      if (pt_lock != {engine[ENGINE_LOCK_B], engine[ENGINE_LOCK_A]}) begin
        fail($sformatf("pt_lock %02b against ENGINE %08h", pt_lock, engine));
      end
    end
    if (status[STB_LOCKED] != (engine[ENGINE_LOCK_A] && engine[ENGINE_LOCK_B])) begin
      fail($sformatf("STB %08h against ENGINE %08h", status, engine));
    end
  endtask

  task automatic run_case(input string name);
    load_case(name);
    wait_twiddles();
    program_case();
    stream_case();
    check_case_registers();
    check_pulse_outputs();
    note($sformatf("case %s: %0d beats, %0d frames, %0d pulses checked",
                   name, u_sink.next_beat, u_sink.frames, u_pulses.strobes));
  endtask

  // ==========================================================================
  // Workload
  // ==========================================================================
  task automatic test_workload();
    logic [31:0] capability;
    logic [31:0] engine;
    int          butterflies;
    int          record_cycles;

    power_on();
    read_reg(REG_CAPABILITY, capability);
    butterflies = int'(capability[2:0]);
    $display("FIGURE butterfly_units %0d", butterflies);

    // The last frame is read with back-pressure. No record is taken after
    // its average, so its pace cannot change which records are dropped.
    load_case("workload");
    wait_twiddles();
    program_case();
    fork
      stream_case();
      begin
        while (u_sink.frames < current.beats / FRAME_BEATS - 1) begin
          @(posedge rd_clk);
        end
        u_sink.ready_percent = 70;
      end
    join
    check_case_registers();
    check_pulse_outputs();
    note($sformatf("case workload: %0d beats, %0d frames, %0d pulses checked",
                   u_sink.next_beat, u_sink.frames, u_pulses.strobes));

    read_reg(REG_ENGINE, engine);
    record_cycles = int'(engine[15:0]);
    $display("FIGURE record_cycles %0d", record_cycles);
    if (record_cycles == 0 || record_cycles > 11264 / butterflies + 1100) begin
      fail($sformatf("record period %0d cycles, limit %0d for %0d butterfly units",
                     record_cycles, 11264 / butterflies + 1100, butterflies));
    end
  endtask

  // ==========================================================================
  // Review cases
  // ==========================================================================
  task automatic test_cases();
    string name;
    int    start;
    bit    first;

    if (case_list.len() == 0) begin
      fail("+case= names no case");
    end
    power_on();
    start = 0;
    first = 1;
    for (int i = 0; i <= case_list.len(); i++) begin
      if (i == case_list.len() || case_list[i] == ",") begin
        name = case_list.substr(start, i - 1);
        start = i + 1;
        if (!first) begin
          all_resets_together();
        end
        first = 0;
        run_case(name);
      end
    end
    if (unmarked_run) begin
      run_without_mark();
    end
  endtask

  // RUN set again after the case, with no record mark on the port: no record
  // may begin. The wait covers a whole record at the case's decimation, so a
  // record that went on from where RUN cleared it would be done by then.
  task automatic run_without_mark();
    logic [31:0] records;
    logic [31:0] dropped;
    logic [31:0] control;
    int          decimation;

    decimation = 2;
    control    = 32'(1 << CONTROL_RUN);
    for (int i = 0; i < current.write_count; i++) begin
      if (current.write_address[i] == REG_DECIMATION) begin
        decimation = int'(current.write_data[i]);
      end
      if (current.write_address[i] == REG_CONTROL) begin
        control = current.write_data[i];
      end
    end

    read_reg(REG_RECORDS, records);
    read_reg(REG_DROPPED, dropped);
    write_reg(REG_CONTROL, control);
    clk_cycles(RECORD_WORDS * decimation + 1000);
    expect_reg(REG_RECORDS, records, 32'hFFFF_FFFF, "RECORDS after RUN with no record mark");
    expect_reg(REG_DROPPED, dropped, 32'hFFFF_FFFF, "DROPPED after RUN with no record mark");
    write_reg(REG_CONTROL, control & ~32'(1 << CONTROL_RUN));
    note($sformatf("RUN set for %0d cycles with no record mark: no record taken or dropped",
                   RECORD_WORDS * decimation + 1000));
  endtask

  task automatic all_resets_together();
    fork
      core_reset_pulse(CORE_RESET_CYCLES);
      axil_reset_pulse(AXIL_RESET_CYCLES);
      read_reset_pulse(READ_RESET_CYCLES);
    join
    wait_all_live("resets");
    axil_cycles(2);
  endtask

  // ==========================================================================
  // Status model
  // ==========================================================================
  // irq is MSS registered on s_axil_aclk. Every access that moves MSS does so
  // at its request handshake, so irq has moved by the time its response has
  // been taken; irq_expect is therefore checked at once.
  task automatic irq_expect(input bit value, input string what);
    irq_context = what;
    if (irq != value) begin
      fail($sformatf("irq %0b, expected %0b (%s)", irq, value, what));
    end
    irq_expected = value;
    irq_checked  = 1;
  endtask

  task automatic esr_expect(input logic [7:0] value, input string what);
    expect_reg(REG_ESR, {24'h0, value}, 32'hFFFF_FFFF, what);
  endtask

  task automatic esr_expect_masked(input logic [7:0] value, input logic [7:0] mask, input string what);
    expect_reg(REG_ESR, {24'h0, value}, {24'h0, mask}, what);
  endtask

  // Access errors answer SLVERR and raise their event
  task automatic write_rejected(input logic [11:0] address, input logic [31:0] data,
                                input logic [3:0] strobe, input int event_bit, input string what);
    logic [1:0] response;
    u_axil.write_strobe(address, data, strobe, response);
    if (response != RESP_SLVERR) begin
      fail($sformatf("%s: write %08h (strobe %04b) to %03h gave bresp %0d, expected SLVERR",
                     what, data, strobe, address, response));
    end
    esr_expect(8'(1 << event_bit), what);
  endtask

  task automatic read_rejected(input logic [11:0] address, input int event_bit, input string what);
    logic [31:0] data;
    read_response(address, data, RESP_SLVERR, what);
    if (data != 32'h0) begin
      fail($sformatf("%s: read of %03h returned %08h, expected 0", what, address, data));
    end
    esr_expect(8'(1 << event_bit), what);
  endtask

  task automatic check_defaults(input string what);
    expect_reg(REG_CONTROL,    32'h0000_0000, 32'hFFFF_FFFF, {what, ": CONTROL"});
    expect_reg(REG_DECIMATION, 32'h0000_0002, 32'hFFFF_FFFF, {what, ": DECIMATION"});
    expect_reg(REG_AVERAGES,   32'h0000_0001, 32'hFFFF_FFFF, {what, ": AVERAGES"});
    expect_reg(REG_LOOP,       32'h0000_0004, 32'hFFFF_FFFF, {what, ": LOOP"});
    expect_reg(REG_LOCK_LEVEL, 32'h0000_0100, 32'hFFFF_FFFF, {what, ": LOCK_LEVEL"});
    expect_reg(REG_DELAY_INIT, 32'h4000_4000, 32'hFFFF_FFFF, {what, ": DELAY_INIT"});
    expect_reg(REG_SCALE,      32'h0000_0001, 32'hFFFF_FFFF, {what, ": SCALE"});
    expect_reg(REG_SRE,        32'h0000_0000, 32'hFFFF_FFFF, {what, ": SRE"});
    expect_reg(REG_ESE,        32'h0000_0000, 32'hFFFF_FFFF, {what, ": ESE"});
  endtask

  task automatic check_read_write(input logic [11:0] address, input logic [31:0] data,
                                  input logic [3:0] strobe, input logic [31:0] readback,
                                  input string what);
    logic [1:0] response;
    u_axil.write_strobe(address, data, strobe, response);
    if (response != RESP_OKAY) begin
      fail($sformatf("%s: write %08h (strobe %04b) to %03h gave bresp %0d", what, data, strobe,
                     address, response));
    end
    expect_reg(address, readback, 32'hFFFF_FFFF, what);
  endtask

  // A write raising EXE is offered write_delay cycles and a read of ESR
  // read_delay cycles from now. The slave serves one access at a time, the
  // write first when both are offered together, so the event is in the first
  // read exactly when the write is offered no later than the read.
  task automatic event_against_clear(input int write_delay, input int read_delay);
    logic [31:0] first;
    logic [31:0] second;
    logic [1:0]  response;
    bit          in_first;

    fork
      begin
        axil_cycles(write_delay);
        u_axil.write(REG_DECIMATION, 32'd1, response);
      end
      begin
        axil_cycles(read_delay);
        read_reg(REG_ESR, first);
      end
    join
    read_reg(REG_ESR, second);
    in_first = write_delay <= read_delay;
    if (first[7:0] != (in_first ? 8'(1 << ESR_EXE) : 8'h00) ||
        second[7:0] != (in_first ? 8'h00 : 8'(1 << ESR_EXE))) begin
      fail($sformatf("EXE offered %0d cycles after an ESR read: reads %02h then %02h",
                     write_delay - read_delay, first[7:0], second[7:0]));
    end
  endtask

  task automatic wait_engine_bit(input int bit_index, input bit value, input int limit, input string what);
    logic [31:0] data;
    int          polls;
    polls = 0;
    do begin
      read_reg(REG_ENGINE, data);
      polls++;
      if (polls > limit) begin
        fail($sformatf("%s: ENGINE bit %0d not %0b after %0d reads", what, bit_index, value, limit));
      end
    end while (data[bit_index] != value);
  endtask

  task automatic test_status();
    logic [31:0] data;
    logic [31:0] first;
    logic [1:0]  response;
    int          butterflies;

    power_on();

    // power-on event, read clears
    irq_expect(0, "power-on");
    esr_expect(8'h80, "ESR after power-on");
    esr_expect(8'h00, "ESR after a read");
    expect_reg(REG_STB, 32'h0, 32'hFFFF_FFFF, "STB after power-on");
    check_defaults("after power-on");
    read_reg(REG_CAPABILITY, data);
    butterflies = int'(data[2:0]);
    expect_reg(REG_CAPABILITY, 32'h0000_0100 | butterflies, 32'hFFFF_FFFF, "CAPABILITY");
    expect_reg(12'h003, ID_VALUE, 32'hFFFF_FFFF, "ID with address bits 1:0 set");

    // read and write back, byte strobes, reserved bits
    u_axil.random_ready = 1;
    check_read_write(REG_DECIMATION, 32'd256,       4'hF, 32'd256,       "DECIMATION");
    check_read_write(REG_DECIMATION, 32'd2,         4'hF, 32'd2,         "DECIMATION");
    check_read_write(REG_DECIMATION, 32'hFFFF_FF07, 4'h1, 32'd7,         "DECIMATION low byte");
    check_read_write(REG_DECIMATION, 32'd2,         4'hF, 32'd2,         "DECIMATION");
    check_read_write(REG_AVERAGES,   32'd65535,     4'hF, 32'd65535,     "AVERAGES");
    check_read_write(REG_AVERAGES,   32'h0000_0300, 4'h2, 32'h0000_03FF, "AVERAGES high byte");
    check_read_write(REG_AVERAGES,   32'd1,         4'hF, 32'd1,         "AVERAGES");
    check_read_write(REG_LOOP,       32'd15,        4'hF, 32'd15,        "LOOP");
    check_read_write(REG_LOOP,       32'd4,         4'hF, 32'd4,         "LOOP");
    check_read_write(REG_LOCK_LEVEL, 32'h0000_A5C3, 4'hF, 32'h0000_A5C3, "LOCK_LEVEL");
    check_read_write(REG_LOCK_LEVEL, 32'h0000_5A00, 4'h2, 32'h0000_5AC3, "LOCK_LEVEL high byte");
    check_read_write(REG_DELAY_INIT, 32'h8000_8000, 4'hF, 32'h8000_8000, "DELAY_INIT");
    check_read_write(REG_DELAY_INIT, 32'h1234_6ABC, 4'hF, 32'h1234_6ABC, "DELAY_INIT");
    check_read_write(REG_DELAY_INIT, 32'h5600_0000, 4'h8, 32'h5634_6ABC, "DELAY_INIT top byte");
    check_read_write(REG_DELAY_INIT, 32'h4000_4000, 4'hF, 32'h4000_4000, "DELAY_INIT");
    check_read_write(REG_SCALE,      32'hFFFF_FFFF, 4'hF, 32'h003F_FFFF, "SCALE");
    check_read_write(REG_SCALE,      32'h0015_5AA5, 4'hF, 32'h0015_5AA5, "SCALE");
    check_read_write(REG_SCALE,      32'h0000_0001, 4'hF, 32'h0000_0001, "SCALE");
    irq_checked = 0;
    check_read_write(REG_SRE,        32'hFFFF_FFFF, 4'hF, 32'h0000_00BF, "SRE");
    check_read_write(REG_SRE,        32'h0000_0000, 4'hF, 32'h0000_0000, "SRE");
    irq_expect(0, "SRE cleared");
    check_read_write(REG_ESE,        32'hFFFF_FFFF, 4'hF, 32'h0000_00FF, "ESE");
    check_read_write(REG_ESE,        32'h0000_0000, 4'hF, 32'h0000_0000, "ESE");
    check_read_write(REG_CONTROL,    32'hFFFF_FFF8, 4'hF, 32'h0000_0000, "CONTROL reserved bits");
    check_read_write(REG_CONTROL,    32'h0000_0004, 4'hF, 32'h0000_0000, "CONTROL restart");
    check_read_write(REG_CONTROL,    32'h0000_0000, 4'hF, 32'h0000_0000, "CONTROL");
    esr_expect(8'h00, "ESR after valid writes");

    // values out of range keep every bit of the register
    write_reg(REG_DECIMATION, 32'd7);
    write_rejected(REG_DECIMATION, 32'd1,         4'hF, ESR_EXE, "DECIMATION 1");
    write_rejected(REG_DECIMATION, 32'd257,       4'hF, ESR_EXE, "DECIMATION 257");
    write_rejected(REG_DECIMATION, 32'h0001_0004, 4'hF, ESR_EXE, "DECIMATION with a reserved bit");
    write_rejected(REG_DECIMATION, 32'h0000_0100, 4'h2, ESR_EXE, "DECIMATION high byte to 263");
    expect_reg(REG_DECIMATION, 32'd7, 32'hFFFF_FFFF, "DECIMATION after rejected writes");
    write_reg(REG_AVERAGES, 32'd3);
    write_rejected(REG_AVERAGES,   32'd0,         4'hF, ESR_EXE, "AVERAGES 0");
    write_rejected(REG_AVERAGES,   32'h0001_0000, 4'hF, ESR_EXE, "AVERAGES 65536");
    expect_reg(REG_AVERAGES, 32'd3, 32'hFFFF_FFFF, "AVERAGES after rejected writes");
    write_rejected(REG_LOOP,       32'd16,        4'hF, ESR_EXE, "LOOP 16");
    expect_reg(REG_LOOP, 32'd4, 32'hFFFF_FFFF, "LOOP after a rejected write");
    write_rejected(REG_LOCK_LEVEL, 32'h0001_0000, 4'hF, ESR_EXE, "LOCK_LEVEL 65536");
    expect_reg(REG_LOCK_LEVEL, 32'h0000_5AC3, 32'hFFFF_FFFF, "LOCK_LEVEL after a rejected write");
    write_rejected(REG_DELAY_INIT, 32'h8001_0000, 4'hF, ESR_EXE, "DELAY_INIT lane B above 8");
    write_rejected(REG_DELAY_INIT, 32'h2000_8001, 4'hF, ESR_EXE, "DELAY_INIT lane A above 8");
    expect_reg(REG_DELAY_INIT, 32'h4000_4000, 32'hFFFF_FFFF, "DELAY_INIT after rejected writes");
    write_reg(REG_DECIMATION, 32'd2);
    write_reg(REG_AVERAGES, 32'd1);
    write_reg(REG_LOCK_LEVEL, 32'h0000_0100);

    // unmapped, read-only and write-only addresses
    read_rejected(12'h038, ESR_CME, "read of 038");
    read_rejected(12'h03C, ESR_CME, "read of 03C");
    read_rejected(12'h058, ESR_CME, "read of 058");
    read_rejected(12'hFFC, ESR_CME, "read of FFC");
    write_rejected(12'h038, 32'hFFFF_FFFF, 4'hF, ESR_CME, "write to 038");
    write_rejected(12'h100, 32'hFFFF_FFFF, 4'hF, ESR_CME, "write to 100");
    write_rejected(REG_ID,         32'h0, 4'hF, ESR_CME, "write to ID");
    write_rejected(REG_CAPABILITY, 32'h0, 4'hF, ESR_CME, "write to CAPABILITY");
    write_rejected(REG_DELAY,      32'h0, 4'hF, ESR_CME, "write to DELAY");
    write_rejected(REG_RECORDS,    32'h5, 4'h0, ESR_CME, "write to RECORDS with no strobe");
    write_rejected(REG_DROPPED,    32'h5, 4'hF, ESR_CME, "write to DROPPED");
    write_rejected(REG_PULSES,     32'h5, 4'hF, ESR_CME, "write to PULSES");
    write_rejected(REG_ENGINE,     32'h5, 4'hF, ESR_CME, "write to ENGINE");
    write_rejected(REG_STB,        32'h5, 4'hF, ESR_CME, "write to STB");
    write_rejected(REG_ESR,        32'hFF, 4'hF, ESR_CME, "write to ESR");
    expect_reg(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    read_rejected(REG_OPC, ESR_QYE, "read of OPC");

    // a read of CLS is not executed
    read_response(12'h03C, data, RESP_SLVERR, "read of 03C");
    read_response(REG_CLS, data, RESP_SLVERR, "read of CLS");
    esr_expect(8'((1 << ESR_CME) | (1 << ESR_QYE)), "ESR after a read of CLS");

    // ESE gates ESB, SRE gates MSS and irq
    write_reg(REG_ESE, 32'(1 << ESR_CME));
    read_response(12'h03C, data, RESP_SLVERR, "read of 03C");
    expect_reg(REG_STB, 32'(1 << STB_ESB), 32'hFFFF_FFFE, "STB with CME enabled");
    irq_expect(0, "CME event, ESB not enabled in SRE");
    irq_checked = 0;
    write_reg(REG_SRE, 32'(1 << STB_ESB));
    irq_expect(1, "ESB enabled in SRE");
    expect_reg(REG_STB, 32'((1 << STB_ESB) | (1 << STB_MSS)), 32'hFFFF_FFFE, "STB with ESB enabled");
    irq_checked = 0;
    write_reg(REG_ESE, 32'(1 << ESR_EXE));
    irq_expect(0, "CME masked by ESE");
    expect_reg(REG_STB, 32'h0, 32'hFFFF_FFFE, "STB with CME masked");
    irq_checked = 0;
    write_reg(REG_ESE, 32'(1 << ESR_CME));
    irq_expect(1, "CME enabled again");
    irq_checked = 0;
    write_reg(REG_SRE, 32'hFF & ~32'(1 << STB_ESB));
    irq_expect(0, "ESB masked by SRE");
    irq_checked = 0;
    write_reg(REG_SRE, 32'(1 << STB_ESB));
    irq_expect(1, "ESB enabled again");
    irq_checked = 0;
    esr_expect(8'(1 << ESR_CME), "ESR read with irq");
    irq_expect(0, "ESR read");
    expect_reg(REG_STB, 32'h0, 32'hFFFF_FFFE, "STB after ESR read");
    write_reg(REG_ESE, 32'h0);
    write_reg(REG_SRE, 32'h0);

    // *OPC while idle, with any data and strobe
    u_axil.write_strobe(REG_OPC, 32'h0, 4'h0, response);
    if (response != RESP_OKAY) begin
      fail("*OPC with no strobe not answered OKAY");
    end
    esr_expect(8'(1 << ESR_OPC), "ESR after *OPC while idle");

    // *CLS clears the events and keeps the enables
    write_reg(REG_ESE, 32'h0000_00BD);
    write_reg(REG_SRE, 32'(1 << STB_ESB));
    irq_checked = 0;
    u_axil.write(REG_DECIMATION, 32'd0, response);
    irq_expect(1, "EXE before *CLS");
    read_response(12'h03C, data, RESP_SLVERR, "read of 03C");
    read_response(REG_OPC, data, RESP_SLVERR, "read of OPC");
    write_reg(REG_OPC, 32'h0);
    irq_checked = 0;
    u_axil.write_strobe(REG_CLS, 32'hFFFF_FFFF, 4'h0, response);
    irq_expect(0, "*CLS");
    esr_expect(8'h00, "ESR after *CLS");
    expect_reg(REG_ESE, 32'h0000_00BD, 32'hFFFF_FFFF, "ESE after *CLS");
    expect_reg(REG_SRE, 32'(1 << STB_ESB), 32'hFFFF_FFFF, "SRE after *CLS");
    write_reg(REG_ESE, 32'h0);
    write_reg(REG_SRE, 32'h0);

    // an event against a clear-on-read, offered at each offset
    u_axil.random_ready = 0;
    u_axil.check_timing = 0;
    for (int offset = -3; offset <= 3; offset++) begin
      event_against_clear(offset > 0 ? offset : 0, offset < 0 ? -offset : 0);
    end

    // a write and a read of one address offered together: the write goes first
    write_reg(REG_DECIMATION, 32'd2);
    fork
      u_axil.write(REG_DECIMATION, 32'd9, response);
      read_reg(REG_DECIMATION, first);
    join
    if (first != 32'd9) begin
      fail($sformatf("DECIMATION read offered with a write of 9 returned %0d", first));
    end
    write_reg(REG_DECIMATION, 32'd7);
    u_axil.check_timing = 1;
    u_axil.random_ready = 1;

    // an average: *OPC waits for it, MAV holds while the frame waits, and
    // records dropped meanwhile raise DDE
    // At the minimum decimation no record is lost, so the third record is
    // the first one whose unload falls due while the spectrum is held
    u_source.synthesize(4 * 7 * RECORD_WORDS + 3000);
    u_sink.protocol_only();
    u_sink.hold(0, -1);
    wait_twiddles();
    write_reg(REG_AVERAGES, 32'd2);
    write_reg(REG_CONTROL, 32'((1 << CONTROL_RUN) | (1 << CONTROL_LOOP)));
    write_reg(REG_OPC, 32'h0);
    esr_expect_masked(8'(1 << ESR_OPC), 8'hF7, "ESR after *OPC with RUN just set");
    u_source.start();
    wait_engine_bit(ENGINE_AVERAGE, 1, 10000, "first record");
    write_reg(REG_OPC, 32'h0);
    write_reg(REG_OPC, 32'h0);
    esr_expect_masked(8'h00, 8'hF7, "ESR after *OPC during an average");
    write_reg(REG_SRE, 32'(1 << STB_MAV));
    expect_reg(REG_STB, 32'h0, 32'hFFFF_FFFE, "STB during the average");
    irq_expect(0, "average in progress");
    irq_checked = 0;
    wait_engine_bit(ENGINE_HELD, 1, 20000, "average");
    irq_expect(1, "spectrum held, MAV enabled");
    expect_reg(REG_ENGINE, 32'((1 << ENGINE_HELD) | (1 << ENGINE_TWIDDLES)),
               32'((1 << ENGINE_HELD) | (1 << ENGINE_TWIDDLES) | (1 << ENGINE_AVERAGE)),
               "ENGINE with the spectrum held");
    expect_reg(REG_STB, 32'((1 << STB_MAV) | (1 << STB_MSS)), 32'hFFFF_FFFE, "STB with a spectrum held");
    esr_expect_masked(8'(1 << ESR_OPC), 8'hF7, "ESR after the average");
    u_source.wait_done();
    read_reg(REG_DROPPED, data);
    if (data == 0) begin
      fail("no record dropped while the spectrum was held");
    end
    esr_expect(8'(1 << ESR_DDE), "ESR after dropped records");
    expect_reg(REG_STB, 32'((1 << STB_MAV) | (1 << STB_MSS)), 32'hFFFF_FFFE, "STB while held");
    irq_expect(1, "spectrum still held");

    // *CLS keeps MAV and cancels a pending *OPC
    write_reg(REG_CLS, 32'h0);
    expect_reg(REG_STB, 32'((1 << STB_MAV) | (1 << STB_MSS)), 32'hFFFF_FFFE, "STB after *CLS");
    irq_checked = 0;
    u_sink.release_hold();
    u_sink.wait_beats(FRAME_BEATS, 20000);
    axil_cycles(8);
    expect_reg(REG_ENGINE, 32'h0, 32'(1 << ENGINE_HELD), "ENGINE after the frame");
    expect_reg(REG_STB, 32'h0, 32'hFFFF_FFFE, "STB after the frame");
    irq_expect(0, "frame sent");
    write_reg(REG_SRE, 32'h0);
    if (u_sink.frames != 1) begin
      fail($sformatf("%0d frames after one average", u_sink.frames));
    end

    // second average, its *OPC cancelled by *CLS
    write_reg(REG_CONTROL, 32'((1 << CONTROL_RUN) | (1 << CONTROL_LOOP) | (1 << CONTROL_RESTART)));
    u_source.synthesize(4 * 7 * RECORD_WORDS + 3000);
    u_source.start();
    wait_engine_bit(ENGINE_AVERAGE, 1, 10000, "second average");
    write_reg(REG_OPC, 32'h0);
    write_reg(REG_CLS, 32'h0);
    wait_engine_bit(ENGINE_HELD, 1, 8000, "second average");
    esr_expect_masked(8'h00, 8'hF7, "ESR after an average whose *OPC was cancelled");
    u_sink.wait_beats(2 * FRAME_BEATS, 20000);
    u_source.wait_done();
  endtask

  // ==========================================================================
  // Resets in traffic
  // ==========================================================================
  task automatic start_workload();
    load_case("workload");
    wait_twiddles();
    program_case();
    u_pulses.clear();
    u_source.start();
  endtask

  task automatic wait_frame_beat(input int frame, input int beat, input int limit_cycles);
    int cycles;
    cycles = 0;
    while (!(u_sink.frames == frame && u_sink.frame_beat >= beat)) begin
      @(posedge rd_clk);
      cycles++;
      if (cycles > limit_cycles) begin
        fail($sformatf("frame %0d beat %0d not reached in %0d rd_clk cycles (frame %0d beat %0d)",
                       frame, beat, limit_cycles, u_sink.frames, u_sink.frame_beat));
      end
    end
  endtask

  task automatic wait_frames(input int count, input int limit_cycles);
    int cycles;
    cycles = 0;
    while (u_sink.frames < count) begin
      @(posedge rd_clk);
      cycles++;
      if (cycles > limit_cycles) begin
        fail($sformatf("%0d frames after %0d rd_clk cycles, expected %0d",
                       u_sink.frames, limit_cycles, count));
      end
    end
  endtask

  task automatic wait_tvalid(input int limit_cycles);
    int cycles;
    cycles = 0;
    while (!m_axis_spec_tvalid) begin
      @(posedge rd_clk);
      cycles++;
      if (cycles > limit_cycles) begin
        fail("m_axis_spec_tvalid not raised");
      end
    end
  endtask

  // The clk domain starts again with its settings as the case wrote them,
  // so the workload stimulus gives its first frame and pulses again.
  task automatic replay_first_frame();
    u_source.idle_valid = 0;
    wait_twiddles();
    write_reg(REG_CONTROL, 32'h0);
    program_case();
    u_pulses.clear();
    u_pulses.compare_again();
    u_source.start();
    wait_frames(1, 400000);
  endtask

  // Settings written by the case survive a reset of another domain
  task automatic check_register_values(input string what);
    for (int i = 0; i < current.write_count; i++) begin
      expect_reg(current.write_address[i], current.write_data[i], 32'hFFFF_FFFF, what);
    end
  endtask

  // What rst_n clears
  task automatic check_core_cleared(input string what);
    expect_reg(REG_RECORDS, 32'h0, 32'hFFFF_FFFF, {what, ": RECORDS"});
    expect_reg(REG_DROPPED, 32'h0, 32'hFFFF_FFFF, {what, ": DROPPED"});
    expect_reg(REG_PULSES,  32'h0, 32'hFFFF_FFFF, {what, ": PULSES"});
    expect_reg(REG_ENGINE,  32'h0, 32'h001E_0000, {what, ": ENGINE"});
    expect_reg(REG_STB,     32'h0, 32'h0000_0011, {what, ": STB"});
  endtask

  // rst_n alone with beat 700 shown and stalled: the beat is completed and a
  // closing beat of zeros ends the frame; settings and events stay
  task automatic test_reset_core();
    logic [31:0] data;

    power_on();
    u_sink.hold(700, -1);
    start_workload();
    wait_frame_beat(0, 700, 400000);
    wait_tvalid(1000);

    read_reg(REG_ESR, data);
    read_response(12'h03C, data, RESP_SLVERR, "read of 03C");
    write_reg(REG_OPC, 32'h0);

    u_sink.abort_allowed = 1;
    u_sink.abort_at      = 701;
    u_sink.abort_resume  = 0;
    fork
      core_reset_pulse(CORE_RESET_CYCLES);
      begin
        u_source.stop();
        check_register_values("during rst_n");
      end
    join

    // samples offered from the first cycle after the pin rises
    u_source.idle_valid = 1;
    clk_cycles(8);
    u_sink.release_hold();
    while (!u_sink.abort_seen) begin
      @(posedge rd_clk);
      if (u_sink.accepted > 800) begin
        fail("frame in flight at rst_n not closed");
      end
    end
    u_sink.abort_at = -1;
    if (u_sink.frames != 0) begin
      fail("frame in flight at rst_n counted as complete");
    end
    check_core_cleared("after rst_n");
    esr_expect_masked(8'((1 << ESR_OPC) | (1 << ESR_CME)), 8'((1 << ESR_OPC) | (1 << ESR_CME)),
                      "events kept through rst_n");
    check_register_values("after rst_n");
    replay_first_frame();
    reads_in_reset();
  endtask

  // rst_n held in traffic while the core fields are read. DELAY reads the
  // lanes' reset delay of 0x4000 in both halves there.
  task automatic reads_in_reset();
    u_sink.protocol_only();
    u_sink.abort_allowed = 1;
    u_sink.abort_at      = -1;
    u_pulses.protocol_only();
    fork
      core_reset_pulse(HELD_RESET_CYCLES);
      begin
        while (!core_blocked) begin
          @(posedge clk);
        end
        u_source.stop();
        check_core_cleared("during rst_n");
        expect_reg(REG_DELAY, 32'h4000_4000, 32'hFFFF_FFFF, "DELAY during rst_n");
        if (rst_n) begin
          fail("rst_n released before the reads in it were done");
        end
      end
    join
    wait_all_live("held rst_n");
  endtask

  // rd_rst_n alone in flowing traffic at five successive beats, then with the
  // beat stalled at beats 57 and 1,023: each time the frame starts again at
  // bin 0 and the spectrum stays held
  task automatic test_reset_read();
    int beats [7] = '{300, 301, 302, 303, 304, 57, 1023};

    power_on();
    start_workload();
    foreach (beats[i]) begin
      if (i >= 5) begin
        u_sink.hold(beats[i], -1);
      end
      wait_frame_beat(0, beats[i], 400000);
      read_cycles(int'(next_random() % 2));
      read_reset_pulse(READ_RESET_CYCLES);
      u_sink.release_hold();
      if (u_sink.frame_beat != 0 || u_sink.next_beat != 0) begin
        fail($sformatf("result stream went on through rd_rst_n (beat %0d)", u_sink.frame_beat));
      end
      expect_reg(REG_STB, 32'(1 << STB_MAV), 32'(1 << STB_MAV), "MAV after rd_rst_n");
    end
    wait_frames(1, 20000);
    check_register_values("after rd_rst_n");
  endtask

  // s_axil_aresetn alone in a write, then all three resets together
  task automatic test_reset_axil();
    logic [31:0] data;
    logic [1:0]  response;
    longint      release_cycle;
    longint      data_beats;
    int          core_delay;
    int          axil_delay;

    power_on();
    start_workload();
    wait_frame_beat(0, 200, 400000);

    // write accepted, response stalled
    u_axil.stall_responses = 1;
    u_pulses.protocol_only();
    fork
      u_axil.write(REG_LOCK_LEVEL, 32'h0000_1357, response);
      begin
        axil_cycles(4 + int'(next_random() % 4));
        axil_reset_pulse(AXIL_RESET_CYCLES);
        release_cycle = u_axil.cycle_count;
      end
    join
    u_axil.stall_responses = 0;
    if (!u_axil.last_aborted) begin
      fail("write completed across s_axil_aresetn");
    end

    // read offered from the first edge after the pin rises: handshake at
    // edge 4
    read_reg(REG_DECIMATION, data);
    if (u_axil.last_ar_cycle != release_cycle + 3) begin
      fail($sformatf("first read after s_axil_aresetn taken at edge %0d after the release, expected 4",
                     u_axil.last_ar_cycle - release_cycle + 1));
    end
    esr_expect_masked(8'h80, 8'hF7, "ESR after s_axil_aresetn");
    check_defaults("after s_axil_aresetn");
    expect_reg(REG_ENGINE, 32'(1 << ENGINE_HELD), 32'(1 << ENGINE_HELD), "spectrum held through s_axil_aresetn");

    // the frame in flight is not touched
    wait_frames(1, 20000);

    // all three together from a seed-dependent point of the traffic; rd_rst_n
    // falls first, so no closing beat is sent
    u_source.stop();
    program_case();
    irq_checked = 0;
    write_reg(REG_ESE, 32'(1 << ESR_CME));
    write_reg(REG_SRE, 32'(1 << STB_ESB));
    read_response(12'h03C, data, RESP_SLVERR, "read of 03C");
    irq_expect(1, "CME enabled before the resets");
    u_sink.protocol_only();
    u_source.start();
    clk_cycles(int'(next_random() % 20000));
    core_delay = int'(next_random() % 4);
    axil_delay = int'(next_random() % 8);
    irq_checked = 0;
    irq_context = "resets together";
    fork
      read_reset_pulse(READ_RESET_CYCLES);
      begin
        clk_cycles(core_delay);
        core_reset_pulse(CORE_RESET_CYCLES);
        u_source.stop();
        u_source.idle_valid = 1;
      end
      begin
        axil_cycles(axil_delay);
        axil_reset_pulse(AXIL_RESET_CYCLES);
        release_cycle = u_axil.cycle_count;
        fork
          read_reg(REG_ID, data);
          begin
            irq_expected = 0;
            irq_checked  = 1;
          end
        join
        if (data != ID_VALUE || u_axil.last_ar_cycle != release_cycle + 3) begin
          fail($sformatf("ID %08h read at edge %0d after s_axil_aresetn", data,
                         u_axil.last_ar_cycle - release_cycle + 1));
        end
      end
    join
    wait_all_live("resets together");
    esr_expect(8'h80, "ESR after all resets");
    check_defaults("after all resets");
    check_core_cleared("after all resets");

    // nothing is left to send
    data_beats = u_sink.data_beats;
    read_cycles(2000);
    if (u_sink.data_beats != data_beats || u_sink.aborted != 0 || m_axis_spec_tvalid) begin
      fail("result beats after all resets");
    end
    u_sink.load({case_dir, "bench_workload_expect.hex"}, current.beats);
    replay_first_frame();
  endtask

  // tready low for 30 us at bin 500 of the first frame while the records of
  // the next average arrive: the frame stays whole, and a record that
  // finishes while it is held is dropped and raises DDE
  task automatic test_hold();
    logic [31:0] dropped;
    logic [31:0] data;

    power_on();
    load_case("workload");
    // The next unload falls due about 106 us after an average ends at the
    // minimum decimation, so the stall must outlast it to force a discard
    u_sink.hold(500, int'(120000.0 / rd_period));
    wait_twiddles();
    program_case();
    u_pulses.clear();
    u_source.start();
    wait_frame_beat(0, 500, 400000);
    read_reg(REG_DROPPED, dropped);
    read_reg(REG_ESR, data);
    while (u_sink.holding) begin
      @(posedge rd_clk);
    end
    wait_frames(1, 20000);
    read_reg(REG_DROPPED, data);
    if (data <= dropped) begin
      fail($sformatf("DROPPED %0d after the held frame, %0d at its bin 500", data, dropped));
    end
    esr_expect_masked(8'(1 << ESR_DDE), 8'(1 << ESR_DDE), "DDE after a record dropped in the hold");
    note($sformatf("records dropped while the frame was held: %0d", data - dropped));
  endtask

  // ==========================================================================
  // Test selection
  // ==========================================================================
  initial begin
    #1;
    note($sformatf("test %s seed %0d clk %.3f ns rd_clk %.3f ns phase %.3f ns",
                   test_name, seed, clk_period, rd_period, rd_phase));
    case (test_name)
      "workload":   test_workload();
      "case":       test_cases();
      "status":     test_status();
      "reset_core": test_reset_core();
      "reset_read": test_reset_read();
      "reset_axil": test_reset_axil();
      "hold":       test_hold();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    $display("BENCH PASS");
    $finish;
  end

endmodule
