// ============================================================================
// trace_tb.sv  Loop-register trace compare over the sustained workload
// ============================================================================
module trace_tb;

  localparam int LANE_REGISTERS = 17;
  localparam int REGISTERS      = 2 * LANE_REGISTERS;
  localparam int CONFIG_WORDS   = 64;
  localparam int LATENCY_LIMIT  = 10;
  localparam int MAX_REPORTS    = 10;
  localparam int RESET_CYCLES   = 20;
  localparam int TWIDDLE_POLLS  = 2000;

  localparam logic [15:0] KIND_WRITE       = 16'h0001;
  localparam logic [15:0] KIND_STIM_LINES  = 16'h0002;
  localparam logic [15:0] KIND_WRITE_AFTER = 16'h0006;
  localparam logic [15:0] KIND_END         = 16'hFFFF;
  localparam logic [11:0] ENGINE           = 12'h034;

  // Register names, in the order of the model's list
  string names [LANE_REGISTERS] = '{
    "delay", "mu_e1", "mu_e2_i", "mu_e2_q", "mu_e3_i", "mu_e3_q", "mu_e4_i", "mu_e4_q",
    "sum_e6", "carry_e6", "step_e7", "error_e7", "gate_e7", "lock_sum", "lock_samples",
    "lock", "update_gate"
  };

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
    #3;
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
  logic [3:0]   s_axil_wstrb;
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
    .s_axil_wstrb       (s_axil_wstrb),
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
  // Lane copy for the latency measurement
  // ==========================================================================
  // The copy takes lane A's own inputs, so it follows lane A exactly until
  // the edge at which it loads another delay through delay_init.
  logic        copy_load;
  logic [15:0] copy_delay;

  /* verilator lint_off PINCONNECTEMPTY */
  rpn_align_lane u_copy (
    .clk              (clk),
    .rst_n            (dut.u_lane_a.rst_n),
    .smp_valid        (dut.u_lane_a.smp_valid),
    .stim             (dut.u_lane_a.stim),
    .dut              (dut.u_lane_a.dut),
    .gate             (dut.u_lane_a.gate),
    .loop_enable      (dut.u_lane_a.loop_enable & !copy_load),
    .loop_shift       (dut.u_lane_a.loop_shift),
    .delay_init       (copy_load ? copy_delay : dut.u_lane_a.delay_init),
    .lock_level       (dut.u_lane_a.lock_level),
    .ref_phase        (dut.u_lane_a.ref_phase),
    .ref_ready        (dut.u_lane_a.ref_ready),
    .out_valid        (),
    .out_gate         (),
    .out_stim         (),
    .out_dut          (),
    .out_pulse_start  (),
    .out_record_start (),
    .pulse_start      (dut.u_lane_a.pulse_start),
    .record_start     (dut.u_lane_a.record_start),
    .delay            (),
    .lock             (),
    .update_gate      ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ==========================================================================
  // Loop registers of the RTL
  // ==========================================================================
`define TRACE_LANE(values, lane) \
  assign values[0]  = 64'({lane.delay_q}); \
  assign values[1]  = 64'({lane.mu_e1}); \
  assign values[2]  = 64'({lane.u_farrow_i.mu_e2}); \
  assign values[3]  = 64'({lane.u_farrow_q.mu_e2}); \
  assign values[4]  = 64'({lane.u_farrow_i.mu_e3}); \
  assign values[5]  = 64'({lane.u_farrow_q.mu_e3}); \
  assign values[6]  = 64'({lane.u_farrow_i.mu_e4}); \
  assign values[7]  = 64'({lane.u_farrow_q.mu_e4}); \
  assign values[8]  = 64'({lane.u_detector.sum_e6}); \
  assign values[9]  = 64'({lane.u_detector.carry_e6}); \
  assign values[10] = 64'({lane.step_e7}); \
  assign values[11] = 64'({lane.error_e7}); \
  assign values[12] = 64'({lane.gate_e7}); \
  assign values[13] = 64'({lane.lock_sum}); \
  assign values[14] = 64'({lane.lock_samples}); \
  assign values[15] = 64'({lane.lock_q}); \
  assign values[16] = 64'({lane.update_gate_q});

  logic [63:0] lane_a_now [LANE_REGISTERS];
  logic [63:0] lane_b_now [LANE_REGISTERS];
  logic [63:0] copy_now   [LANE_REGISTERS];

  `TRACE_LANE(lane_a_now, dut.u_lane_a)
  `TRACE_LANE(lane_b_now, dut.u_lane_b)
  `TRACE_LANE(copy_now, u_copy)

  // ==========================================================================
  // Case files
  // ==========================================================================
  logic [63:0]  config_words [CONFIG_WORDS];
  logic [131:0] stimulus [$];
  logic [63:0]  trace [$][REGISTERS];
  logic [63:0]  loaded [$][LANE_REGISTERS];
  int           config_count;
  int           stimulus_lines;
  int           trace_lines;
  int           load_edge;
  logic [15:0]  load_value;
  int           load_rows;

  function automatic string expected_columns();
    string text;
    text = "";
    foreach (names[index]) begin
      text = {text, " lane_a.", names[index]};
    end
    foreach (names[index]) begin
      text = {text, " lane_b.", names[index]};
    end
    return text.substr(1, text.len() - 1);
  endfunction

  task automatic read_config(input string path);
    logic [15:0] kind;
    config_words = '{default: '0};
    $readmemh(path, config_words);
    config_count   = 0;
    stimulus_lines = -1;
    for (int index = 0; index < CONFIG_WORDS; index++) begin
      kind = config_words[index][63:48];
      if (kind == KIND_STIM_LINES) begin
        stimulus_lines = int'(config_words[index][31:0]);
      end
      if (kind == KIND_END) begin
        config_count = index + 1;
        break;
      end
    end
    if (config_count == 0 || stimulus_lines < 0) begin
      $fatal(1, "TRACE FAIL %s has no end word or no stimulus line count", path);
    end
  endtask

  task automatic read_stimulus(input string path);
    int           file;
    string        line;
    logic [131:0] word;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "TRACE FAIL cannot open %s", path);
    end
    while ($fgets(line, file) != 0) begin
      if (line.len() < 2 || line.substr(0, 1) == "//") begin
        continue;
      end
      if ($sscanf(line, "%h", word) != 1) begin
        $fatal(1, "TRACE FAIL unreadable stimulus line: %s", line);
      end
      stimulus.push_back(word);
    end
    $fclose(file);
    if (stimulus.size() != stimulus_lines) begin
      $fatal(1, "TRACE FAIL %s holds %0d lines, the config gives %0d", path, stimulus.size(),
             stimulus_lines);
    end
  endtask

  task automatic read_trace(input string path);
    int          file;
    string       line;
    string       columns;
    int          rows;
    int          lines;
    logic [63:0] row [REGISTERS];
    logic [63:0] lane [LANE_REGISTERS];
    int          fields;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "TRACE FAIL cannot open %s", path);
    end
    columns   = "";
    rows      = -1;
    lines     = -1;
    load_rows = 0;
    while ($fgets(line, file) != 0) begin
      if (line.len() < 2) begin
        continue;
      end

      // Header
      if (line.substr(0, 1) == "//") begin
        if (line.len() > 11 && line.substr(0, 10) == "// columns ") begin
          columns = line.substr(11, line.len() - 2);
        end
        if (line.len() > 8 && line.substr(0, 7) == "// rows ") begin
          void'($sscanf(line, "// rows %d lines %d", rows, lines));
        end
        continue;
      end

      // Trace rows
      if (line[0] == "t") begin
        fields = $sscanf(line,
          "t %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
          row[0], row[1], row[2], row[3], row[4], row[5], row[6], row[7], row[8], row[9],
          row[10], row[11], row[12], row[13], row[14], row[15], row[16], row[17], row[18],
          row[19], row[20], row[21], row[22], row[23], row[24], row[25], row[26], row[27],
          row[28], row[29], row[30], row[31], row[32], row[33]);
        if (fields != REGISTERS) begin
          $fatal(1, "TRACE FAIL unreadable trace line: %s", line);
        end
        trace.push_back(row);
        continue;
      end

      // Delay load of the lane copy, and the copy's rows after it
      if (line[0] == "k") begin
        if ($sscanf(line, "k %h %h %h", load_edge, load_value, load_rows) != 3) begin
          $fatal(1, "TRACE FAIL unreadable load line: %s", line);
        end
        continue;
      end
      if (line[0] == "p") begin
        fields = $sscanf(line, "p %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
          lane[0], lane[1], lane[2], lane[3], lane[4], lane[5], lane[6], lane[7], lane[8],
          lane[9], lane[10], lane[11], lane[12], lane[13], lane[14], lane[15], lane[16]);
        if (fields != LANE_REGISTERS) begin
          $fatal(1, "TRACE FAIL unreadable copy line: %s", line);
        end
        loaded.push_back(lane);
        continue;
      end
      $fatal(1, "TRACE FAIL unknown trace line: %s", line);
    end
    $fclose(file);

    // A trace of other registers or of another stimulus is a failure
    if (columns != expected_columns()) begin
      $fatal(1, "TRACE FAIL trace columns differ from the bench's list:\n  trace %s\n  bench %s",
             columns, expected_columns());
    end
    if (rows != trace.size() || lines != stimulus.size() || rows < lines) begin
      $fatal(1, "TRACE FAIL trace holds %0d rows for %0d lines, header says %0d and %0d",
             trace.size(), stimulus.size(), rows, lines);
    end
    if (load_rows < 2 || loaded.size() != load_rows || load_edge < 1 ||
        load_edge + load_rows > trace.size()) begin
      $fatal(1, "TRACE FAIL the delay load section is missing or inconsistent");
    end
    trace_lines = rows;
  endtask

  // ==========================================================================
  // Control port
  // ==========================================================================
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
    s_axil_wstrb   = 4'hF;
    s_axil_wvalid  = 1'b1;
    s_axil_bready  = 1'b1;
    address_open   = 1'b1;
    data_open      = 1'b1;
    while (address_open || data_open) begin
      @(negedge s_axil_aclk);
      address_taken = address_open && s_axil_awready;
      data_taken    = data_open && s_axil_wready;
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
      response = s_axil_bvalid;
      if (response && s_axil_bresp != 2'b00) begin
        $fatal(1, "TRACE FAIL write of %h to %h answered %b", data, address, s_axil_bresp);
      end
      @(posedge s_axil_aclk);
      #1;
    end while (!response);
    s_axil_bready = 1'b0;
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data);
    logic address_taken;
    logic response;
    @(posedge s_axil_aclk);
    #1;
    s_axil_araddr  = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready  = 1'b1;
    do begin
      @(negedge s_axil_aclk);
      address_taken = s_axil_arready;
      @(posedge s_axil_aclk);
      #1;
    end while (!address_taken);
    s_axil_arvalid = 1'b0;
    do begin
      @(negedge s_axil_aclk);
      response = s_axil_rvalid;
      data     = s_axil_rdata;
      @(posedge s_axil_aclk);
      #1;
    end while (!response);
    s_axil_rready = 1'b0;
  endtask

  task automatic config_writes(input logic [15:0] wanted);
    for (int index = 0; index < config_count; index++) begin
      if (config_words[index][63:48] == wanted) begin
        axil_write(config_words[index][43:32], config_words[index][31:0]);
      end
    end
  endtask

  // ==========================================================================
  // Compare
  // ==========================================================================
  int mismatches;

  task automatic expect_register(input int row, input string lane, input int index,
                                 input logic [63:0] seen, input logic [63:0] wanted);
    if (seen !== wanted) begin
      mismatches++;
      if (mismatches <= MAX_REPORTS) begin
        $display("MISMATCH row %0d %s.%s: rtl %h model %h", row, lane, names[index], seen, wanted);
      end
    end
  endtask

  function automatic int delay_step(input logic [63:0] later, input logic [63:0] earlier);
    return int'(later[15:0]) - int'(earlier[15:0]);
  endfunction

  // ==========================================================================
  // Run
  // ==========================================================================
  event stimulus_done;

  initial begin
    string       config_path;
    string       stimulus_path;
    string       trace_path;
    logic [31:0] engine;
    int          polls;
    int          model_latency;
    int          rtl_latency;
    logic [63:0] lane_a_before;
    logic [63:0] copy_before;
    longint      started;

    config_path   = "tests/cases/bench_workload_config.hex";
    stimulus_path = "tests/cases/bench_workload_stim.hex";
    trace_path    = "tests/cases/trace_workload.hex";
    void'($value$plusargs("config=%s", config_path));
    void'($value$plusargs("stimulus=%s", stimulus_path));
    void'($value$plusargs("trace=%s", trace_path));

    // Ports idle
    rst_n             = 1'b0;
    s_axil_aresetn    = 1'b0;
    rd_rst_n          = 1'b0;
    s_axis_smp_tdata  = '0;
    s_axis_smp_tvalid = 1'b0;
    pt_gate           = 1'b0;
    pt_pulse_start    = 1'b0;
    pt_record_start   = 1'b0;
    s_axil_awaddr     = '0;
    s_axil_awvalid    = 1'b0;
    s_axil_wdata      = '0;
    s_axil_wstrb      = '0;
    s_axil_wvalid     = 1'b0;
    s_axil_bready     = 1'b0;
    s_axil_araddr     = '0;
    s_axil_arvalid    = 1'b0;
    s_axil_rready     = 1'b0;
    copy_load         = 1'b0;
    copy_delay        = '0;
    mismatches        = 0;

    read_config(config_path);
    read_stimulus(stimulus_path);
    read_trace(trace_path);
    $display("trace %s: %0d rows over %0d stimulus lines, lane copy loaded at row %0d",
             trace_path, trace.size(), stimulus.size(), load_edge);

    // Model latency: first update of the loaded copy that differs from lane A
    model_latency = -1;
    for (int offset = 1; offset < load_rows; offset++) begin
      if (delay_step(loaded[offset][0], loaded[offset - 1][0]) !=
          delay_step(trace[load_edge + offset][0], trace[load_edge + offset - 1][0])) begin
        model_latency = offset;
        break;
      end
    end

    // Resets, twiddle tables, register writes
    repeat (RESET_CYCLES) @(posedge clk);
    #1;
    rst_n          = 1'b1;
    s_axil_aresetn = 1'b1;
    rd_rst_n       = 1'b1;
    polls = 0;
    do begin
      repeat (16) @(posedge s_axil_aclk);
      axil_read(ENGINE, engine);
      polls++;
      if (polls > TWIDDLE_POLLS) begin
        $fatal(1, "TRACE FAIL twiddles not ready after %0d reads of ENGINE", polls);
      end
    end while (!engine[16]);
    config_writes(KIND_WRITE);
    repeat (8) @(posedge clk);

    // Replay and compare, one trace row per clk edge
    started     = longint'($time);
    rtl_latency = -1;
    fork
      begin
        @(stimulus_done);
        config_writes(KIND_WRITE_AFTER);
      end
      begin
        @(posedge clk);
        #1;
        {s_axis_smp_tvalid, pt_record_start, pt_pulse_start, pt_gate, s_axis_smp_tdata} = stimulus[0];
        for (int row = 0; row < trace_lines; row++) begin
          @(posedge clk);
          #1;
          if (row + 1 < stimulus.size()) begin
            {s_axis_smp_tvalid, pt_record_start, pt_pulse_start, pt_gate, s_axis_smp_tdata} =
              stimulus[row + 1];
          end else begin
            {s_axis_smp_tvalid, pt_record_start, pt_pulse_start, pt_gate, s_axis_smp_tdata} = '0;
          end
          if (row + 1 == stimulus.size()) begin
            ->stimulus_done;
          end
          copy_load  = (row + 1 == load_edge);
          copy_delay = load_value;

          @(negedge clk);
          for (int index = 0; index < LANE_REGISTERS; index++) begin
            expect_register(row, "lane_a", index, lane_a_now[index], trace[row][index]);
            expect_register(row, "lane_b", index, lane_b_now[index],
                            trace[row][LANE_REGISTERS + index]);
          end

          // The copy follows lane A, then the model's loaded copy
          if (row < load_edge) begin
            for (int index = 0; index < LANE_REGISTERS; index++) begin
              expect_register(row, "copy", index, copy_now[index], trace[row][index]);
            end
          end else if (row < load_edge + load_rows) begin
            for (int index = 0; index < LANE_REGISTERS; index++) begin
              expect_register(row, "copy", index, copy_now[index], loaded[row - load_edge][index]);
            end
          end

          // RTL latency: first update of the copy that differs from lane A's
          if (row > load_edge && row < load_edge + load_rows && rtl_latency < 0) begin
            if (delay_step(copy_now[0], copy_before) != delay_step(lane_a_now[0], lane_a_before)) begin
              rtl_latency = row - load_edge;
            end
          end
          lane_a_before = lane_a_now[0];
          copy_before   = copy_now[0];
        end
      end
    join
    $display("replayed %0d rows in %0d ns", trace_lines, longint'($time) - started);

    // Verdict
    $display("loop latency from E0 to the delay update: rtl %0d, model %0d cycles (limit %0d)",
             rtl_latency, model_latency, LATENCY_LIMIT);
    if (mismatches != 0) begin
      $display("TRACE FAIL %0d register mismatches", mismatches);
    end
    if (rtl_latency < 0 || model_latency < 0) begin
      $display("TRACE FAIL the delay load changed no update within %0d rows", load_rows);
    end else if (rtl_latency > LATENCY_LIMIT || model_latency > LATENCY_LIMIT) begin
      $display("TRACE FAIL loop latency over %0d cycles", LATENCY_LIMIT);
    end
    if (mismatches != 0 || rtl_latency < 0 || model_latency < 0 ||
        rtl_latency > LATENCY_LIMIT || model_latency > LATENCY_LIMIT) begin
      $fatal(1, "TRACE FAIL");
    end
    $display("TRACE PASS %0d rows, %0d loop registers of both lanes, loop latency %0d cycles",
             trace_lines, LANE_REGISTERS, rtl_latency);
    $finish;
  end

  // Watchdog
  initial begin
    #50ms;
    $fatal(1, "TRACE FAIL watchdog: still running after 50 ms");
  end

endmodule
