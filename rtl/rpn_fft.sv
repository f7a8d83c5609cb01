// ============================================================================
// rpn_fft.sv  Memory-based 2048-point spectrum engine
// ============================================================================
module rpn_fft #(
  parameter int BUTTERFLIES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         record_done,
  output logic [3:0]   rb_rd_en,
  output logic [35:0]  rb_rd_addr,
  input  logic [127:0] rb_rd_data,
  input  logic         xs_accept,
  output logic         un_valid,
  output logic [9:0]   un_bin,
  output logic [47:0]  un_xk,
  output logic [47:0]  un_xnk,
  output logic         un_first,
  output logic         un_last,
  output logic         record_taken,
  output logic         record_dropped,
  output logic         twiddle_ready,
  output logic         engine_busy,
  output logic [15:0]  engine_cycles,

  // Test, scan ports joined once the chains are stitched in layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  assign scan_out = '0;

  localparam int PORTS = 2 * BUTTERFLIES;

  function automatic logic [10:0] bit_reverse(input logic [10:0] value);
    for (int bit_index = 0; bit_index < 11; bit_index++) begin
      bit_reverse[bit_index] = value[10 - bit_index];
    end
  endfunction

  // --------------------------------------------------------------------------
  // Unit clock gate
  // --------------------------------------------------------------------------
  logic engine_clk;
  logic control_active;
  logic memory_active;
  logic twiddle_active;
  logic clock_enable;

  logic [PORTS-1:0] read_valid;
  logic [PORTS-1:0] output_valid;
  logic [PORTS-1:0] write_valid;

  assign clock_enable = control_active || memory_active || twiddle_active || !twiddle_ready
                     || read_valid != '0 || output_valid != '0 || write_valid != '0 || un_valid || un_first;

  rpn_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_mode),
    .gated_clk   (engine_clk)
  );

  // --------------------------------------------------------------------------
  // Twiddle generator
  // --------------------------------------------------------------------------
  logic        generator_write;
  logic [7:0]  generator_address;
  logic [31:0] generator_data;

  rpn_twiddle_cordic u_cordic (
    .clk     (engine_clk),
    .rst_n   (rst_n),
    .write   (generator_write),
    .address (generator_address),
    .data    (generator_data),
    .ready   (twiddle_ready)
  );

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------
  logic       issue_valid;
  logic       issue_unload;
  logic [3:0] issue_stage;
  logic [9:0] issue_step;
  logic       issue_set;
  logic       slot_valid;
  logic [3:0] slot_stage;
  logic [9:0] slot_step;
  logic       operand_record;
  logic       operand_odd;
  logic       operand_scale;
  logic       late_valid;
  logic [3:0] late_stage;
  logic [9:0] late_step;
  logic       late_set;
  logic       unload_valid;
  logic [9:0] unload_bin;
  logic       unload_skip;

  rpn_fft_control #(
    .BUTTERFLIES (BUTTERFLIES)
  ) u_control (
    .clk            (engine_clk),
    .rst_n          (rst_n),
    .record_done    (record_done),
    .xs_accept      (xs_accept),
    .twiddle_ready  (twiddle_ready),
    .record_taken   (record_taken),
    .record_dropped (record_dropped),
    .engine_busy    (engine_busy),
    .engine_cycles  (engine_cycles),
    .rb_rd_en       (rb_rd_en),
    .rb_rd_addr     (rb_rd_addr),
    .issue_valid    (issue_valid),
    .issue_unload   (issue_unload),
    .issue_stage    (issue_stage),
    .issue_step     (issue_step),
    .issue_set      (issue_set),
    .slot_valid     (slot_valid),
    .slot_stage     (slot_stage),
    .slot_step      (slot_step),
    .operand_record (operand_record),
    .operand_odd    (operand_odd),
    .operand_scale  (operand_scale),
    .late_valid     (late_valid),
    .late_stage     (late_stage),
    .late_step      (late_step),
    .late_set       (late_set),
    .unload_valid   (unload_valid),
    .unload_bin     (unload_bin),
    .unload_skip    (unload_skip),
    .active         (control_active)
  );

  // --------------------------------------------------------------------------
  // Read requests
  // --------------------------------------------------------------------------
  logic [BUTTERFLIES-1:0]       issue_unit_valid;
  logic [BUTTERFLIES-1:0][10:0] issue_lower;
  logic [BUTTERFLIES-1:0][9:0]  issue_exponent;
  logic [10:0]                  issue_span;

  rpn_fft_schedule #(
    .BUTTERFLIES (BUTTERFLIES)
  ) u_issue_schedule (
    .stage    (issue_stage),
    .step     (issue_step),
    .valid    (issue_unit_valid),
    .lower    (issue_lower),
    .exponent (issue_exponent),
    .span     (issue_span)
  );

  logic [PORTS-1:0]       issue_read_valid;
  logic [PORTS-1:0][10:0] issue_read_index;
  logic [10:0]            mirror_bin;

  assign mirror_bin = 11'd0 - {1'b0, issue_step};

  always_comb begin
    for (int unit = 0; unit < BUTTERFLIES; unit++) begin
      issue_read_valid[2 * unit]     = issue_valid && !issue_unload && issue_unit_valid[unit];
      issue_read_valid[2 * unit + 1] = issue_valid && !issue_unload && issue_unit_valid[unit];
      issue_read_index[2 * unit]     = issue_lower[unit];
      issue_read_index[2 * unit + 1] = issue_lower[unit] | issue_span;
    end

    // X[k] and X[2048 - k], one read for bin 0
    if (issue_unload) begin
      issue_read_valid[0] = issue_valid;
      issue_read_valid[1] = issue_valid && issue_step != 10'd0;
      issue_read_index[0] = bit_reverse({1'b0, issue_step});
      issue_read_index[1] = bit_reverse(mirror_bin);
    end
  end

  logic [PORTS-1:0][10:0] read_index;
  logic                   read_set;

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= '0;
    end else begin
      read_valid <= issue_read_valid;
    end
  end

  always_ff @(posedge engine_clk) begin
    read_index <= issue_read_index;
    read_set   <= issue_set;
  end

  // Exponents to the request cycle
  logic [2:0][BUTTERFLIES-1:0]      travel_valid;
  logic [2:0][BUTTERFLIES-1:0][9:0] travel_exponent;

  always_ff @(posedge engine_clk) begin
    travel_valid    <= {travel_valid[1:0], issue_unload ? '0 : issue_unit_valid};
    travel_exponent <= {travel_exponent[1:0], issue_exponent};
  end

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------
  logic [PORTS-1:0][47:0] read_data;
  logic [PORTS-1:0][10:0] write_index;
  logic [PORTS-1:0][47:0] write_data;
  logic                   write_set;

  rpn_fft_memory #(
    .PORTS (PORTS)
  ) u_memory (
    .clk         (engine_clk),
    .rst_n       (rst_n),
    .read_valid  (read_valid),
    .read_index  (read_index),
    .read_set    (read_set),
    .write_valid (write_valid),
    .write_index (write_index),
    .write_data  (write_data),
    .write_set   (write_set),
    .read_data   (read_data),
    .active      (memory_active)
  );

  // --------------------------------------------------------------------------
  // Operands
  // --------------------------------------------------------------------------
  // Record word to complex operand
  function automatic logic [47:0] widen(input logic [31:0] word);
    return {{8{word[31]}}, word[31:16], {8{word[15]}}, word[15:0]};
  endfunction

  logic [3:0][31:0]             record_word;
  logic [BUTTERFLIES-1:0][47:0] operand_a;
  logic [BUTTERFLIES-1:0][47:0] operand_b;
  logic                         scale;

  assign record_word = rb_rd_data;

  always_ff @(posedge engine_clk) begin
    scale <= operand_scale;
    for (int unit = 0; unit < BUTTERFLIES; unit++) begin
      operand_a[unit] <= read_data[2 * unit];
      operand_b[unit] <= read_data[2 * unit + 1];
      if (operand_record) begin
        if (BUTTERFLIES == 1) begin
          operand_a[unit] <= widen(record_word[{1'b0, operand_odd}]);
          operand_b[unit] <= widen(record_word[{1'b1, operand_odd}]);
        end else if (unit == 0) begin
          operand_a[unit] <= widen(record_word[0]);
          operand_b[unit] <= widen(record_word[2]);
        end else begin
          operand_a[unit] <= widen(record_word[1]);
          operand_b[unit] <= widen(record_word[3]);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Twiddles
  // --------------------------------------------------------------------------
  logic [BUTTERFLIES-1:0]       twiddle_valid;
  logic [BUTTERFLIES-1:0][9:0]  twiddle_exponent;
  logic [BUTTERFLIES-1:0][16:0] twiddle_cos;
  logic [BUTTERFLIES-1:0][17:0] twiddle_plus;
  logic [BUTTERFLIES-1:0][17:0] twiddle_minus;

  // Stage 1 exponents
  always_comb begin
    for (int unit = 0; unit < BUTTERFLIES; unit++) begin
      twiddle_valid[unit]    = slot_valid && travel_valid[2][unit];
      twiddle_exponent[unit] = travel_exponent[2][unit];
      if (slot_stage == 4'd1) begin
        twiddle_valid[unit]    = 1'b0;
        twiddle_exponent[unit] = {slot_step[8:0], 1'b0};
        if (BUTTERFLIES == 1) begin
          twiddle_valid[unit]    = slot_valid;
          twiddle_exponent[unit] = slot_step;
        end else if (unit == 0) begin
          twiddle_valid[unit] = slot_valid;
        end else if (unit == (BUTTERFLIES == 2 ? 1 : 2)) begin
          twiddle_valid[unit]    = slot_valid;
          twiddle_exponent[unit] = {slot_step[8:0], 1'b1};
        end
      end
    end
  end

  rpn_twiddle_store #(
    .BUTTERFLIES (BUTTERFLIES)
  ) u_twiddle (
    .clk               (engine_clk),
    .generator_write   (generator_write),
    .generator_address (generator_address),
    .generator_data    (generator_data),
    .valid             (twiddle_valid),
    .exponent          (twiddle_exponent),
    .twiddle_cos       (twiddle_cos),
    .twiddle_plus      (twiddle_plus),
    .twiddle_minus     (twiddle_minus),
    .active            (twiddle_active)
  );

  // --------------------------------------------------------------------------
  // Butterfly units
  // --------------------------------------------------------------------------
  for (genvar unit = 0; unit < BUTTERFLIES; unit++) begin : g_unit
    rpn_butterfly u_butterfly (
      .clk           (engine_clk),
      .a             (operand_a[unit]),
      .b             (operand_b[unit]),
      .scale         (scale),
      .twiddle_cos   (twiddle_cos[unit]),
      .twiddle_plus  (twiddle_plus[unit]),
      .twiddle_minus (twiddle_minus[unit]),
      .upper         (write_data[2 * unit]),
      .lower         (write_data[2 * unit + 1])
    );
  end

  // --------------------------------------------------------------------------
  // Write requests
  // --------------------------------------------------------------------------
  logic [BUTTERFLIES-1:0]       late_unit_valid;
  logic [BUTTERFLIES-1:0][10:0] late_lower;
  logic [10:0]                  late_span;
  // verilator lint_off UNUSEDSIGNAL
  logic [BUTTERFLIES-1:0][9:0]  late_exponent;
  // verilator lint_on UNUSEDSIGNAL

  rpn_fft_schedule #(
    .BUTTERFLIES (BUTTERFLIES)
  ) u_late_schedule (
    .stage    (late_stage),
    .step     (late_step),
    .valid    (late_unit_valid),
    .lower    (late_lower),
    .exponent (late_exponent),
    .span     (late_span)
  );

  logic [PORTS-1:0][10:0] output_index;
  logic                   output_set;

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      output_valid <= '0;
      write_valid  <= '0;
    end else begin
      for (int unit = 0; unit < BUTTERFLIES; unit++) begin
        output_valid[2 * unit]     <= late_valid && late_unit_valid[unit];
        output_valid[2 * unit + 1] <= late_valid && late_unit_valid[unit];
      end
      write_valid <= output_valid;
    end
  end

  always_ff @(posedge engine_clk) begin
    output_set <= late_set;
    write_set  <= output_set;
    for (int unit = 0; unit < BUTTERFLIES; unit++) begin
      output_index[2 * unit]     <= late_lower[unit];
      output_index[2 * unit + 1] <= late_lower[unit] | late_span;
    end
    write_index <= output_index;
  end

  // --------------------------------------------------------------------------
  // Unload port
  // --------------------------------------------------------------------------
  // A discarded record shows first and last without valid, in place of bin 0
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      un_valid <= 1'b0;
      un_bin   <= 10'd0;
      un_first <= 1'b0;
      un_last  <= 1'b0;
    end else begin
      un_valid <= unload_valid;
      un_bin   <= unload_bin;
      un_first <= (unload_valid && unload_bin == 10'd0) || unload_skip;
      un_last  <= (unload_valid && unload_bin == 10'd1023) || unload_skip;
    end
  end

  always_ff @(posedge engine_clk) begin
    un_xk  <= read_data[0];
    un_xnk <= (unload_bin == 10'd0) ? read_data[0] : read_data[1];
  end

endmodule
