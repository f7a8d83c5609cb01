// ============================================================================
// rpn_tb_sample_source.sv  Sample and pulse-timing stimulus driver
// ============================================================================
module rpn_tb_sample_source
  import rpn_tb_pkg::*;
#(
  parameter real DRIVE_DELAY = 1.0,
  parameter int  DEPTH       = 1 << 17
) (
  input  logic         clk,
  input  logic         port_blocked,
  input  logic         port_live,

  output logic [127:0] tdata,
  output logic         tvalid,
  input  logic         tready,
  output logic         pt_gate,
  output logic         pt_pulse_start,
  output logic         pt_record_start
);

  // ==========================================================================
  // Stimulus memory
  // ==========================================================================
  // One line per slot: {tvalid, record_start, pulse_start, gate, tdata}. The
  // top nibble of the word marks lines that the file did not fill.
  logic [135:0] lines [DEPTH];
  int           line_count  = 0;
  int           line_index  = 0;
  bit           running     = 0;
  bit           idle_valid  = 0;
  bit           presenting  = 0;
  longint       cycle_count = 0;

  initial begin
    tdata           = '0;
    tvalid          = 1'b0;
    pt_gate         = 1'b0;
    pt_pulse_start  = 1'b0;
    pt_record_start = 1'b0;
  end

  task automatic load(input string file_name, input int count);
    if (count <= 0 || count >= DEPTH) begin
      fail($sformatf("stimulus %s: line count %0d out of range", file_name, count));
    end
    for (int i = 0; i < DEPTH; i++) begin
      lines[i] = {4'hF, 132'h0};
    end
    $readmemh(file_name, lines);
    for (int i = 0; i < count; i++) begin
      if (lines[i][135:132] != 4'h0) begin
        fail($sformatf("stimulus %s: line %0d missing", file_name, i));
      end
    end
    if (lines[count][135:132] != 4'hF) begin
      fail($sformatf("stimulus %s: more than %0d lines", file_name, count));
    end
    line_count = count;
    line_index = 0;
    note($sformatf("stimulus %s: %0d lines", file_name, count));
  endtask

  // Synthetic pulsed tone, for runs that compare no result data: one record
  // mark, gate on for 700 of every 1,000 slots, the DUT channels two samples
  // behind their stimulus.
  task automatic synthesize(input int count);
    real         angle;
    logic [15:0] tone_i [1024];
    logic [15:0] tone_q [1024];
    logic [31:0] stim;
    logic [31:0] dut;
    bit          gate;

    if (count <= 0 || count >= DEPTH) begin
      fail($sformatf("synthetic stimulus: line count %0d out of range", count));
    end
    for (int i = 0; i < 1024; i++) begin
      angle     = 6.283185307179586 * i * 13.0 / 1024.0;
      tone_i[i] = 16'($rtoi(9000.0 * $cos(angle)));
      tone_q[i] = 16'($rtoi(9000.0 * $sin(angle)));
    end
    for (int n = 0; n < DEPTH; n++) begin
      lines[n] = {4'hF, 132'h0};
    end
    for (int n = 0; n < count; n++) begin
      stim = {tone_q[n % 1024], tone_i[n % 1024]};
      dut  = {tone_q[(n + 1022) % 1024], tone_i[(n + 1022) % 1024]};
      gate = (n % 1000) >= 100 && (n % 1000) < 800;
      lines[n] = {4'h0, 1'b1, 1'(n == 50), 1'((n % 1000) == 100), gate, dut, stim, dut, stim};
    end
    line_count = count;
    line_index = 0;
  endtask

  // Lines are presented from the next cycle, one per cycle in which tready is
  // high. The port has no back-pressure, so a line without tvalid still
  // takes its slot.
  task automatic start();
    line_index = 0;
    running    = 1;
  endtask

  task automatic stop();
    running = 0;
  endtask

  task automatic wait_done();
    while (running) begin
      @(posedge clk);
    end
  endtask

  // ==========================================================================
  // Driver
  // ==========================================================================
  always @(posedge clk) begin
    logic [135:0] line;

    cycle_count++;
    if (presenting && tready) begin
      line_index++;
      if (line_index >= line_count) begin
        running = 0;
      end
    end

    // ready follows the reset of the clk domain
    if (port_blocked && tready) begin
      fail("s_axis_smp_tready high while the clk domain is in reset");
    end
    if (port_live && !tready) begin
      fail("s_axis_smp_tready low while the clk domain is out of reset");
    end

    #(DRIVE_DELAY);
    presenting = running;
    if (running) begin
      line            = lines[line_index];
      tvalid          = line[131];
      pt_record_start = line[130];
      pt_pulse_start  = line[129];
      pt_gate         = line[128];
      tdata           = line[127:0];
    end else begin
      tvalid          = idle_valid;
      pt_record_start = 1'b0;
      pt_pulse_start  = 1'b0;
      pt_gate         = 1'b0;
      tdata           = '0;
    end
  end

endmodule
