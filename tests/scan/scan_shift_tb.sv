// ============================================================================
// scan_shift_tb.sv  Shift through every scan chain of the netlist
// ============================================================================
`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int    CHAINS      = 16;
  localparam real   SHIFT_CYCLE = 40.0;
  localparam int    SLACK       = 8;

  logic        shift_clock = 1'b0;
  logic        test_mode   = 1'b1;
  logic        scan_en     = 1'b1;
  logic [15:0] scan_in     = '0;
  logic [15:0] scan_out;

  // ==========================================================================
  // Design: clocks in phase, resets released, other inputs low
  // ==========================================================================
  sirtaki_rpn dut (
    .clk                (shift_clock),
    .rst_n              (1'b1),
    .s_axil_aclk        (shift_clock),
    .s_axil_aresetn     (1'b1),
    .rd_clk             (shift_clock),
    .rd_rst_n           (1'b1),
    .s_axis_smp_tdata   ('0),
    .s_axis_smp_tvalid  (1'b0),
    .s_axis_smp_tready  (),
    .pt_gate            (1'b0),
    .pt_pulse_start     (1'b0),
    .pt_record_start    (1'b0),
    .pt_valid           (),
    .pt_lock            (),
    .pt_delay           (),
    .s_axil_awaddr      ('0),
    .s_axil_awprot      ('0),
    .s_axil_awvalid     (1'b0),
    .s_axil_awready     (),
    .s_axil_wdata       ('0),
    .s_axil_wstrb       ('0),
    .s_axil_wvalid      (1'b0),
    .s_axil_wready      (),
    .s_axil_bresp       (),
    .s_axil_bvalid      (),
    .s_axil_bready      (1'b0),
    .s_axil_araddr      ('0),
    .s_axil_arprot      ('0),
    .s_axil_arvalid     (1'b0),
    .s_axil_arready     (),
    .s_axil_rdata       (),
    .s_axil_rresp       (),
    .s_axil_rvalid      (),
    .s_axil_rready      (1'b0),
    .irq                (),
    .m_axis_spec_tdata  (),
    .m_axis_spec_tvalid (),
    .m_axis_spec_tlast  (),
    .m_axis_spec_tuser  (),
    .m_axis_spec_tready (1'b0),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  always #(SHIFT_CYCLE / 2) shift_clock = ~shift_clock;

  // ==========================================================================
  // Shift helpers
  // ==========================================================================
  // Inputs change and outputs are read at the falling edge, half a cycle
  // away from the rising edge that shifts.
  int longest;
  int errors;

  function automatic logic expected_out(int chain, logic bit_in);
    return bit_in ^ CHAIN_INVERTED[chain];
  endfunction

  task automatic shift(input logic [15:0] bits, output logic [15:0] seen);
    @(negedge shift_clock);
    seen    = scan_out;
    scan_in = bits;
  endtask

  function automatic logic [31:0] lfsr_step(logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  initial begin
    logic [15:0] seen;
    int          arrival  [CHAINS];
    logic [31:0] lfsr     [CHAINS];
    logic        sent     [CHAINS][$];
    int          intact   [CHAINS];
    int          cycles;

    errors  = 0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest       = (CHAIN_LENGTH[chain] > longest) ? CHAIN_LENGTH[chain] : longest;
      arrival[chain] = -1;
      lfsr[chain]    = 32'h1234_5678 + 32'h0101_0101 * chain;
      intact[chain]  = 0;
    end

    // ========================================================================
    // Flush: every chain full of zeros, so no output is unknown
    // ========================================================================
    repeat (longest + SLACK) shift('0, seen);
    shift('0, seen);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (seen[chain] !== expected_out(chain, 1'b0)) begin
        $display("SCAN FAIL chain %0d: reads %b after a flush of %0d zeros", chain, seen[chain], longest + SLACK);
        errors++;
      end
    end

    // ========================================================================
    // Length: one marker bit, counted to the output
    // ========================================================================
    shift('1, seen);
    for (cycles = 1; cycles <= longest + SLACK; cycles++) begin
      shift('0, seen);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (seen[chain] === expected_out(chain, 1'b1) && arrival[chain] < 0) arrival[chain] = cycles;
        if (seen[chain] !== expected_out(chain, 1'b0) && seen[chain] !== expected_out(chain, 1'b1)) begin
          $display("SCAN FAIL chain %0d: reads %b in cycle %0d of the marker", chain, seen[chain], cycles);
          errors++;
        end
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (arrival[chain] != CHAIN_LENGTH[chain]) begin
        $display("SCAN FAIL chain %0d: marker after %0d cycles, %0d flops traced", chain, arrival[chain],
                 CHAIN_LENGTH[chain]);
        errors++;
      end
    end

    // ========================================================================
    // Pattern: pseudo-random bits, each read back after its chain's length
    // ========================================================================
    repeat (longest + SLACK) shift('0, seen);
    for (cycles = 0; cycles < 2 * longest + SLACK; cycles++) begin
      logic [15:0] bits;
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = lfsr_step(lfsr[chain]);
        bits[chain] = lfsr[chain][0];
      end
      shift(bits, seen);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic bit_in;
        bit_in = (sent[chain].size() >= CHAIN_LENGTH[chain]) ? sent[chain][sent[chain].size() - CHAIN_LENGTH[chain]]
                                                             : 1'b0;
        if (seen[chain] === expected_out(chain, bit_in)) begin
          intact[chain]++;
        end else if (errors < 40) begin
          $display("SCAN FAIL chain %0d: cycle %0d reads %b, expected %b", chain, cycles, seen[chain],
                   expected_out(chain, bit_in));
          errors++;
        end else begin
          errors++;
        end
        sent[chain].push_back(bits[chain]);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %2d: %5d flops, marker after %5d cycles, %5d of %5d pattern bits intact", chain,
               CHAIN_LENGTH[chain], arrival[chain], intact[chain], 2 * longest + SLACK);
    end
    if (errors) begin
      $error("SCAN FAIL: %0d errors", errors);
    end else begin
      $display("SCAN PASS: %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
