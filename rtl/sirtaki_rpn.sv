// ============================================================================
// sirtaki_rpn.sv  Pulsed residual phase-noise analyzer core
// ============================================================================
module sirtaki_rpn
  import rpn_pkg::*;
#(
`ifdef SIRTAKI_RPN_B4
  // Derivative sirtaki_rpn_b4, with the spectrum engine hardened
  parameter int BUTTERFLIES = 4
`else
  parameter int BUTTERFLIES = 1
`endif
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         s_axil_aclk,
  input  logic         s_axil_aresetn,
  input  logic         rd_clk,
  input  logic         rd_rst_n,

  // Samples
  input  logic [127:0] s_axis_smp_tdata,
  input  logic         s_axis_smp_tvalid,
  output logic         s_axis_smp_tready,

  // Pulse timing
  input  logic         pt_gate,
  input  logic         pt_pulse_start,
  input  logic         pt_record_start,
  output logic         pt_valid,
  output logic [1:0]   pt_lock,
  output logic [15:0]  pt_delay,

  // Control
  input  logic [11:0]  s_axil_awaddr,
  // Protection type ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   s_axil_awprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  // Protection type ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   s_axil_arprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic         irq,

  // Results
  output logic [63:0]  m_axis_spec_tdata,
  output logic         m_axis_spec_tvalid,
  output logic         m_axis_spec_tlast,
  output logic         m_axis_spec_tuser,
  input  logic         m_axis_spec_tready,

  // Test, scan inputs read once the chains are stitched in layout
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================
  logic core_rst_n;
  logic axil_rst_n;
  logic read_rst_n;

  rpn_reset_sync u_reset_sync_core (
    .clk       (clk),
    .raw_rst_n (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  rpn_reset_sync u_reset_sync_axil (
    .clk       (s_axil_aclk),
    .raw_rst_n (s_axil_aresetn),
    .test_mode (test_mode),
    .rst_n     (axil_rst_n)
  );

  rpn_reset_sync u_reset_sync_read (
    .clk       (rd_clk),
    .raw_rst_n (rd_rst_n),
    .test_mode (test_mode),
    .rst_n     (read_rst_n)
  );

  // ==========================================================================
  // Port registers (E0)
  // ==========================================================================
  // A slot without a sample carries zeros with the gate off. The ready flop
  // rises one cycle after the core reset ends, and no sample is taken before.
  logic         sample_ready;
  logic         sample_taken;
  logic         sample_valid;
  logic [127:0] sample_word;
  logic         sample_gate;
  logic         sample_pulse_start;
  logic         sample_record_start;

  assign sample_taken = s_axis_smp_tvalid & sample_ready;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sample_ready        <= 1'b0;
      sample_valid        <= 1'b0;
      sample_word         <= '0;
      sample_gate         <= 1'b0;
      sample_pulse_start  <= 1'b0;
      sample_record_start <= 1'b0;
    end else begin
      sample_ready        <= 1'b1;
      sample_valid        <= sample_taken;
      sample_word         <= sample_taken ? s_axis_smp_tdata : '0;
      sample_gate         <= sample_taken & pt_gate;
      sample_pulse_start  <= pt_pulse_start;
      sample_record_start <= pt_record_start;
    end
  end

  assign s_axis_smp_tready = sample_ready;

  // ==========================================================================
  // Control registers and status (s_axil_aclk)
  // ==========================================================================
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

  // Core state read by the register bank
  logic [15:0] delay_a;
  logic [15:0] delay_b;
  logic [15:0] state_delay_a;
  logic [15:0] state_delay_b;
  logic        lock_a;
  logic        lock_b;
  logic [31:0] records;
  logic [31:0] dropped;
  logic [31:0] pulses;
  logic [15:0] engine_cycles;
  logic        twiddle_ready;
  logic        avg_busy;
  logic        spectrum_held;
  logic        record_taken;
  logic        record_dropped;
  logic        gap_lost;
  logic        device_error;

  rpn_regs #(
    .BUTTERFLIES (BUTTERFLIES)
  ) u_regs (
    .clk               (s_axil_aclk),
    .rst_n             (axil_rst_n),
    .test_mode         (test_mode),
    .s_axil_awaddr     (s_axil_awaddr),
    .s_axil_awvalid    (s_axil_awvalid),
    .s_axil_awready    (s_axil_awready),
    .s_axil_wdata      (s_axil_wdata),
    .s_axil_wstrb      (s_axil_wstrb),
    .s_axil_wvalid     (s_axil_wvalid),
    .s_axil_wready     (s_axil_wready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (s_axil_bready),
    .s_axil_araddr     (s_axil_araddr),
    .s_axil_arvalid    (s_axil_arvalid),
    .s_axil_arready    (s_axil_arready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (s_axil_rready),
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
    .delay_a           (state_delay_a),
    .delay_b           (state_delay_b),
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
    .clk             (s_axil_aclk),
    .rst_n           (axil_rst_n),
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
  // Core events and counters toward the register bank
  // ==========================================================================
  // The record buffer holds its lost-correction event for two cycles itself
  logic dropped_held;

  rpn_event_hold u_dropped_hold (
    .clk    (clk),
    .rst_n  (core_rst_n),
    .strobe (record_dropped),
    .held   (dropped_held)
  );

  assign device_error = dropped_held | gap_lost;

  rpn_top_counters u_counters (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .record_taken   (record_taken),
    .record_dropped (record_dropped),
    .pulse_start    (sample_pulse_start),
    .records        (records),
    .dropped        (dropped),
    .pulses         (pulses)
  );

  // ==========================================================================
  // Alignment lanes
  // ==========================================================================
  logic        lane_a_valid;
  logic        lane_a_gate;
  logic [31:0] lane_a_stim;
  logic [31:0] lane_a_dut;
  logic        lane_a_pulse_start;
  logic        lane_a_record_start;
  logic        lane_a_update_gate;
  logic [15:0] ref_phase_a;
  logic        ref_ready_a;

  logic        lane_b_valid;
  logic        lane_b_gate;
  logic [31:0] lane_b_stim;
  logic [31:0] lane_b_dut;
  logic        lane_b_pulse_start;
  logic        lane_b_record_start;
  logic [15:0] ref_phase_b;
  logic        ref_ready_b;

  rpn_align_lane u_lane_a (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .smp_valid        (sample_valid),
    .stim             (sample_word[31:0]),
    .dut              (sample_word[63:32]),
    .gate             (sample_gate),
    .pulse_start      (sample_pulse_start),
    .record_start     (sample_record_start),
    .loop_enable      (loop_enable),
    .loop_shift       (loop_shift),
    .delay_init       (delay_init_a),
    .lock_level       (lock_level),
    .ref_phase        (ref_phase_a),
    .ref_ready        (ref_ready_a),
    .out_valid        (lane_a_valid),
    .out_gate         (lane_a_gate),
    .out_stim         (lane_a_stim),
    .out_dut          (lane_a_dut),
    .out_pulse_start  (lane_a_pulse_start),
    .out_record_start (lane_a_record_start),
    .delay            (delay_a),
    .lock             (lock_a),
    .update_gate      (lane_a_update_gate)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  rpn_align_lane u_lane_b (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .smp_valid        (sample_valid),
    .stim             (sample_word[95:64]),
    .dut              (sample_word[127:96]),
    .gate             (sample_gate),
    .pulse_start      (sample_pulse_start),
    .record_start     (sample_record_start),
    .loop_enable      (loop_enable),
    .loop_shift       (loop_shift),
    .delay_init       (delay_init_b),
    .lock_level       (lock_level),
    .ref_phase        (ref_phase_b),
    .ref_ready        (ref_ready_b),
    .out_valid        (lane_b_valid),
    .out_gate         (lane_b_gate),
    .out_stim         (lane_b_stim),
    .out_dut          (lane_b_dut),
    .out_pulse_start  (lane_b_pulse_start),
    .out_record_start (lane_b_record_start),
    .delay            (delay_b),
    .lock             (lock_b),
    .update_gate      ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Both lanes take the same gate, so lane A marks the pulse end for both
  rpn_pulse_report u_pulse_report (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .update_gate   (lane_a_update_gate),
    .delay_a       (delay_a),
    .delay_b       (delay_b),
    .lock_a        (lock_a),
    .lock_b        (lock_b),
    .pt_valid      (pt_valid),
    .pt_lock       (pt_lock),
    .pt_delay      (pt_delay),
    .state_delay_a (state_delay_a),
    .state_delay_b (state_delay_b)
  );

  // ==========================================================================
  // Phase conversion
  // ==========================================================================
  // The four CORDICs carry the same marks, so the stimulus ones give the
  // gate and record start of each path.
  logic        a_stim_gate;
  logic        a_stim_record_start;
  logic [15:0] a_stim_phase;
  logic [15:0] a_dut_phase;
  logic        b_stim_gate;
  logic        b_stim_record_start;
  logic [15:0] b_stim_phase;
  logic [15:0] b_dut_phase;

  /* verilator lint_off PINCONNECTEMPTY */
  rpn_cordic u_cordic_a_stim (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .in_valid         (lane_a_valid),
    .in_gate          (lane_a_gate),
    .in_pulse_start   (lane_a_pulse_start),
    .in_record_start  (lane_a_record_start),
    .in_i             (lane_a_stim[15:0]),
    .in_q             (lane_a_stim[31:16]),
    .out_valid        (),
    .out_gate         (a_stim_gate),
    .out_pulse_start  (),
    .out_record_start (a_stim_record_start),
    .out_phase        (a_stim_phase)
  );

  rpn_cordic u_cordic_a_dut (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .in_valid         (lane_a_valid),
    .in_gate          (lane_a_gate),
    .in_pulse_start   (lane_a_pulse_start),
    .in_record_start  (lane_a_record_start),
    .in_i             (lane_a_dut[15:0]),
    .in_q             (lane_a_dut[31:16]),
    .out_valid        (),
    .out_gate         (),
    .out_pulse_start  (),
    .out_record_start (),
    .out_phase        (a_dut_phase)
  );

  rpn_cordic u_cordic_b_stim (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .in_valid         (lane_b_valid),
    .in_gate          (lane_b_gate),
    .in_pulse_start   (lane_b_pulse_start),
    .in_record_start  (lane_b_record_start),
    .in_i             (lane_b_stim[15:0]),
    .in_q             (lane_b_stim[31:16]),
    .out_valid        (),
    .out_gate         (b_stim_gate),
    .out_pulse_start  (),
    .out_record_start (b_stim_record_start),
    .out_phase        (b_stim_phase)
  );

  rpn_cordic u_cordic_b_dut (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .in_valid         (lane_b_valid),
    .in_gate          (lane_b_gate),
    .in_pulse_start   (lane_b_pulse_start),
    .in_record_start  (lane_b_record_start),
    .in_i             (lane_b_dut[15:0]),
    .in_q             (lane_b_dut[31:16]),
    .out_valid        (),
    .out_gate         (),
    .out_pulse_start  (),
    .out_record_start (),
    .out_phase        (b_dut_phase)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ==========================================================================
  // Phase paths
  // ==========================================================================
  logic        word_valid;
  logic        word_last;
  logic [1:0]  word_tag;
  logic [10:0] word_index;
  logic [15:0] word_a;
  logic [15:0] word_b;
  logic [8:0]  word_decimation;
  logic        record_abort;
  logic        gap_valid;
  logic [1:0]  gap_tag;
  logic [15:0] gap_delta_a;
  logic [15:0] gap_delta_b;
  logic [15:0] gap_span;
  logic [10:0] gap_first;
  logic [11:0] gap_count;
  logic [23:0] gap_sum_first;
  logic [23:0] gap_sum_second;
  logic [23:0] gap_sum_last;
  logic [8:0]  gap_decimation;
  logic        path_gap_lost;

  rpn_phase_path u_path_a (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .in_gate         (a_stim_gate),
    .in_record_start (a_stim_record_start),
    .stim_phase      (a_stim_phase),
    .dut_phase       (a_dut_phase),
    .run             (run),
    .restart         (restart),
    .decimation      (decimation),
    .loop_enable     (loop_enable),
    .ref_phase       (ref_phase_a),
    .ref_ready       (ref_ready_a),
    .word_valid      (word_valid),
    .word_last       (word_last),
    .word_tag        (word_tag),
    .word_index      (word_index),
    .word_data       (word_a),
    .word_decimation (word_decimation),
    .record_abort    (record_abort),
    .gap_valid       (gap_valid),
    .gap_tag         (gap_tag),
    .gap_delta       (gap_delta_a),
    .gap_span        (gap_span),
    .gap_first       (gap_first),
    .gap_count       (gap_count),
    .gap_sum_first   (gap_sum_first),
    .gap_sum_second  (gap_sum_second),
    .gap_sum_last    (gap_sum_last),
    .gap_decimation  (gap_decimation),
    .gap_lost        (path_gap_lost)
  );

  // Both paths take the same gate and marks, so record framing and gap
  // geometry come from path A and path B gives only its data and slopes.
  /* verilator lint_off PINCONNECTEMPTY */
  rpn_phase_path u_path_b (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .in_gate         (b_stim_gate),
    .in_record_start (b_stim_record_start),
    .stim_phase      (b_stim_phase),
    .dut_phase       (b_dut_phase),
    .run             (run),
    .restart         (restart),
    .decimation      (decimation),
    .loop_enable     (loop_enable),
    .ref_phase       (ref_phase_b),
    .ref_ready       (ref_ready_b),
    .word_valid      (),
    .word_last       (),
    .word_tag        (),
    .word_index      (),
    .word_data       (word_b),
    .word_decimation (),
    .record_abort    (),
    .gap_valid       (),
    .gap_tag         (),
    .gap_delta       (gap_delta_b),
    .gap_span        (),
    .gap_first       (),
    .gap_count       (),
    .gap_sum_first   (),
    .gap_sum_second  (),
    .gap_sum_last    (),
    .gap_decimation  (),
    .gap_lost        ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ==========================================================================
  // Record buffer
  // ==========================================================================
  logic         record_done;
  logic [3:0]   rb_rd_en;
  logic [35:0]  rb_rd_addr;
  logic [127:0] rb_rd_data;

  rpn_record_buf u_record_buf (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .word_valid      (word_valid),
    .word_last       (word_last),
    .word_tag        (word_tag),
    .word_index      (word_index),
    .word_decimation (word_decimation),
    .record_abort    (record_abort),
    .word_a          (word_a),
    .word_b          (word_b),
    .gap_valid       (gap_valid),
    .gap_tag         (gap_tag),
    .gap_delta_a     (gap_delta_a),
    .gap_delta_b     (gap_delta_b),
    .gap_span        (gap_span),
    .gap_first       (gap_first),
    .gap_count       (gap_count),
    .gap_sum_first   (gap_sum_first),
    .gap_sum_second  (gap_sum_second),
    .gap_sum_last    (gap_sum_last),
    .gap_decimation  (gap_decimation),
    .gap_lost_in     (path_gap_lost),
    .record_done     (record_done),
    .rb_rd_en        (rb_rd_en),
    .rb_rd_addr      (rb_rd_addr),
    .rb_rd_data      (rb_rd_data),
    .gap_lost        (gap_lost)
  );

  // ==========================================================================
  // Spectrum engine
  // ==========================================================================
  logic        xs_accept;
  logic        un_valid;
  logic [9:0]  un_bin;
  logic [47:0] un_xk;
  logic [47:0] un_xnk;
  logic        un_first;
  logic        un_last;

  /* verilator lint_off PINCONNECTEMPTY */
  // The hardened engine of the derivative is placed at its own default of
  // four units, since a hardened block takes no parameter override.
  rpn_fft
`ifndef SIRTAKI_RPN_B4
  #(
    .BUTTERFLIES (BUTTERFLIES)
  )
`endif
  u_fft (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .record_done    (record_done),
    .rb_rd_en       (rb_rd_en),
    .rb_rd_addr     (rb_rd_addr),
    .rb_rd_data     (rb_rd_data),
    .xs_accept      (xs_accept),
    .un_valid       (un_valid),
    .un_bin         (un_bin),
    .un_xk          (un_xk),
    .un_xnk         (un_xnk),
    .un_first       (un_first),
    .un_last        (un_last),
    .record_taken   (record_taken),
    .record_dropped (record_dropped),
    .twiddle_ready  (twiddle_ready),
    .engine_busy    (),
    .engine_cycles  (engine_cycles),
    .scan_en        (scan_en),
    .scan_in        ('0),
    .scan_out       ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ==========================================================================
  // Cross-spectrum and readout
  // ==========================================================================
  logic        frame_release;
  logic        bank_read;
  logic [9:0]  bank_bin;
  logic [63:0] bank_data;

  /* verilator lint_off PINCONNECTEMPTY */
  rpn_xspec u_xspec (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .averages      (averages),
    .restart       (restart),
    .record_framed (word_valid && word_last),
    .record_done   (record_done),
    .record_taken  (record_taken),
    .xs_accept     (xs_accept),
    .un_valid      (un_valid),
    .un_bin        (un_bin),
    .un_xk         (un_xk),
    .un_xnk        (un_xnk),
    .un_first      (un_first),
    .un_last       (un_last),
    .avg_done      (),
    .avg_busy      (avg_busy),
    .spectrum_held (spectrum_held),
    .frame_release (frame_release),
    .bank_read     (bank_read),
    .bank_bin      (bank_bin),
    .bank_data     (bank_data)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  rpn_readout u_readout (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .scale              (scale),
    .scale_shift        (scale_shift),
    .spectrum_held      (spectrum_held),
    .frame_release      (frame_release),
    .bank_read          (bank_read),
    .bank_bin           (bank_bin),
    .bank_data          (bank_data),
    .rd_clk             (rd_clk),
    .rd_rst_n           (read_rst_n),
    .m_axis_spec_tdata  (m_axis_spec_tdata),
    .m_axis_spec_tvalid (m_axis_spec_tvalid),
    .m_axis_spec_tready (m_axis_spec_tready),
    .m_axis_spec_tlast  (m_axis_spec_tlast),
    .m_axis_spec_tuser  (m_axis_spec_tuser)
  );

  // ==========================================================================
  // Test
  // ==========================================================================
  // Chains are stitched in layout, which rewires scan_out
  assign scan_out = '0;

endmodule
