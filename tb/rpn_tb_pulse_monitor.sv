// ============================================================================
// rpn_tb_pulse_monitor.sv  Checks of the per-pulse lock and delay outputs
// ============================================================================
module rpn_tb_pulse_monitor
  import rpn_tb_pkg::*;
#(
  parameter int LATENCY = 20,
  parameter int DEPTH   = 4096
) (
  input  logic        clk,
  input  logic        port_blocked,
  input  logic        port_active,
  input  logic        smp_tvalid,
  input  logic        smp_tready,
  input  logic        pt_gate,
  input  logic        pt_pulse_start,
  input  logic        pt_valid,
  input  logic [1:0]  pt_lock,
  input  logic [15:0] pt_delay
);

  longint      cycle_count   = 0;
  longint      gate_falls    = 0;
  longint      pulse_starts  = 0;
  longint      strobes       = 0;
  longint      fall_cycles [$];
  bit          last_gate     = 0;
  bit          outputs_known = 0;
  logic [1:0]  last_lock     = '0;
  logic [15:0] last_delay    = '0;

  // Expected {pt_lock, pt_delay} of each strobe; the top nibble marks
  // lines that the file did not fill.
  logic [23:0] reports [DEPTH];
  int          report_count  = 0;
  bit          comparing     = 0;

  task automatic load(input string file_name);
    for (int i = 0; i < DEPTH; i++) begin
      reports[i] = 24'hF0_0000;
    end
    $readmemh(file_name, reports);
    report_count = 0;
    while (report_count < DEPTH - 1 && reports[report_count][23:20] == 4'h0) begin
      report_count++;
    end
    if (report_count == 0) begin
      fail($sformatf("pulse reports %s: no line", file_name));
    end
    comparing = 1;
    note($sformatf("pulse reports %s: %0d strobes", file_name, report_count));
  endtask

  // Strobes are still counted and timed, but not compared
  task automatic protocol_only();
    comparing = 0;
  endtask

  task automatic compare_again();
    comparing = report_count > 0;
  endtask

  // Counts start again after a reset of the clk domain
  task automatic clear();
    gate_falls   = 0;
    pulse_starts = 0;
    strobes      = 0;
    fall_cycles.delete();
  endtask

  always @(posedge clk) begin
    bit gate_now;

    cycle_count++;
    if (port_blocked && (pt_valid || pt_lock != 2'b00 || pt_delay != 16'h0)) begin
      fail($sformatf("pt_valid %0b pt_lock %02b pt_delay %04h while the clk domain is in reset",
                     pt_valid, pt_lock, pt_delay));
    end
    if (!port_active) begin
      last_gate     = 0;
      outputs_known = 0;
      fall_cycles.delete();
    end else begin
      // strobe follows the last gated sample
      if (pt_valid) begin
        if (comparing) begin
          if (strobes >= longint'(report_count)) begin
            fail($sformatf("pt_valid strobe %0d beyond the %0d expected", strobes, report_count));
          end else if ({pt_lock, pt_delay} != reports[int'(strobes)][17:0]) begin
            fail($sformatf("pulse %0d: pt_lock %02b pt_delay %04h, expected %02b %04h", strobes,
                           pt_lock, pt_delay, reports[int'(strobes)][17:16], reports[int'(strobes)][15:0]));
          end
        end
        strobes++;
        if (fall_cycles.size() == 0 || cycle_count - fall_cycles[0] != longint'(LATENCY)) begin
          fail($sformatf("pt_valid (lock %02b delay %04h) not %0d cycles after the last gated sample of a pulse",
                         pt_lock, pt_delay, LATENCY));
        end
        void'(fall_cycles.pop_front());
      end
      if (fall_cycles.size() > 0 && cycle_count - fall_cycles[0] >= longint'(LATENCY)) begin
        fail($sformatf("no pt_valid %0d cycles after the last gated sample of a pulse", LATENCY));
      end

      // lock and delay change only with the strobe
      if (outputs_known && !pt_valid && (pt_lock != last_lock || pt_delay != last_delay)) begin
        fail($sformatf("pt_lock/pt_delay changed without pt_valid: %02b %04h, held %02b %04h",
                       pt_lock, pt_delay, last_lock, last_delay));
      end
      if (pt_delay[7:0] > 8 || pt_delay[15:8] > 8) begin
        fail($sformatf("pt_delay %04h outside 0 to 8", pt_delay));
      end
      last_lock     = pt_lock;
      last_delay    = pt_delay;
      outputs_known = 1;

      // gated samples taken at this edge
      gate_now = smp_tvalid && smp_tready && pt_gate;
      if (smp_tready && pt_pulse_start) begin
        pulse_starts++;
      end
      if (last_gate && !gate_now) begin
        gate_falls++;
        fall_cycles.push_back(cycle_count - 1);
      end
      last_gate = gate_now;
    end
  end

endmodule
