// ============================================================================
// rpn_tb_axil_master.sv  AXI4-Lite master with response checks
// ============================================================================
module rpn_tb_axil_master
  import rpn_tb_pkg::*;
#(
  parameter real DRIVE_DELAY = 1.0,
  parameter int  MAX_WAIT    = 256
) (
  input  logic        aclk,
  input  logic        reset_pin_low,   // aresetn pin is low: abandon accesses
  input  logic        port_blocked,    // logic behind the port is in reset
  input  logic        port_active,     // reset has acted and is released

  output logic [11:0] awaddr,
  output logic [2:0]  awprot,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [11:0] araddr,
  output logic [2:0]  arprot,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);

  // ==========================================================================
  // Settings
  // ==========================================================================
  // write_skew > 0 delays W behind AW by that many cycles, < 0 the reverse.
  int          write_skew      = 0;
  bit          random_skew     = 0;
  bit          random_ready    = 0;
  bit          stall_responses = 0;

  // An access to the idle slave has its request handshake at the second
  // edge after its valid rises and its response valid from that edge on.
  // This is checked while no other access of this master is under way.
  bit          check_timing    = 1;
  int          accesses        = 0;
  logic [31:0] random_state    = 32'h1234_5678;

  // Edge count, and the edge of the last read's request handshake
  longint      cycle_count     = 0;
  longint      last_ar_cycle   = 0;
  bit          last_aborted    = 0;

  // Outstanding transfers seen on the bus
  int          aw_accepted     = 0;
  int          w_accepted      = 0;
  int          b_returned      = 0;
  int          ar_accepted     = 0;
  int          r_returned      = 0;

  initial begin
    int seed;
    awaddr  = '0;
    awprot  = '0;
    awvalid = 1'b0;
    wdata   = '0;
    wstrb   = '0;
    wvalid  = 1'b0;
    bready  = 1'b0;
    araddr  = '0;
    arprot  = '0;
    arvalid = 1'b0;
    rready  = 1'b0;
    seed    = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ seed;
    if (random_state == 0) begin
      random_state = 32'h1;
    end
  end

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic response_ready();
    if (stall_responses) begin
      return 1'b0;
    end
    if (random_ready) begin
      return next_random() % 4 != 0;
    end
    return 1'b1;
  endfunction

  // ==========================================================================
  // Bus monitor
  // ==========================================================================
  logic        held_bvalid = 1'b0;
  logic [1:0]  held_bresp  = '0;
  logic        held_rvalid = 1'b0;
  logic [31:0] held_rdata  = '0;
  logic [1:0]  held_rresp  = '0;

  always @(posedge aclk) begin
    cycle_count <= cycle_count + 1;

    // no transfer while in reset
    if (port_blocked) begin
      if (awready || wready || arready) begin
        fail($sformatf("axil ready in reset: awready %0b wready %0b arready %0b",
                       awready, wready, arready));
      end
      if (bvalid || rvalid) begin
        fail($sformatf("axil response in reset: bvalid %0b rvalid %0b", bvalid, rvalid));
      end
    end

    if (reset_pin_low || port_blocked) begin
      aw_accepted <= 0;
      w_accepted  <= 0;
      b_returned  <= 0;
      ar_accepted <= 0;
      r_returned  <= 0;
      held_bvalid <= 1'b0;
      held_rvalid <= 1'b0;
    end else if (port_active) begin
      // responses wait for their handshake unchanged
      if (held_bvalid && (!bvalid || bresp != held_bresp)) begin
        fail($sformatf("axil B changed before handshake: bvalid %0b bresp %0d (held %0d)",
                       bvalid, bresp, held_bresp));
      end
      if (held_rvalid && (!rvalid || rdata != held_rdata || rresp != held_rresp)) begin
        fail($sformatf("axil R changed before handshake: rvalid %0b rdata %08h rresp %0d (held %08h %0d)",
                       rvalid, rdata, rresp, held_rdata, held_rresp));
      end

      // responses only for accepted requests
      if (bvalid && !(aw_accepted > b_returned && w_accepted > b_returned)) begin
        fail("axil bvalid without an accepted write");
      end
      if (rvalid && !(ar_accepted > r_returned)) begin
        fail("axil rvalid without an accepted read");
      end

      aw_accepted <= aw_accepted + int'(awvalid && awready);
      w_accepted  <= w_accepted + int'(wvalid && wready);
      ar_accepted <= ar_accepted + int'(arvalid && arready);
      b_returned  <= b_returned + int'(bvalid && bready);
      r_returned  <= r_returned + int'(rvalid && rready);

      held_bvalid <= bvalid && !bready;
      held_bresp  <= bresp;
      held_rvalid <= rvalid && !rready;
      held_rdata  <= rdata;
      held_rresp  <= rresp;
    end
  end

  // ==========================================================================
  // Write
  // ==========================================================================
  task automatic write(input logic [11:0] address, input logic [31:0] data,
                       output logic [1:0] response);
    write_strobe(address, data, 4'hF, response);
  endtask

  task automatic write_strobe(input logic [11:0] address, input logic [31:0] data,
                              input logic [3:0] strobe, output logic [1:0] response);
    int  skew;
    int  edges;
    bit  aw_done;
    bit  w_done;
    bit  b_done;
    bit  aborted;
    bit  timed;

    skew = write_skew;
    if (random_skew) begin
      skew = int'(next_random() % 5) - 2;
    end
    aw_done  = 1'b0;
    w_done   = 1'b0;
    b_done   = 1'b0;
    aborted  = 1'b0;
    response = 2'b11;
    edges    = 0;
    accesses++;
    timed = check_timing && accesses == 1 && skew == 0 && port_active;

    @(posedge aclk);
    #(DRIVE_DELAY);
    awaddr  <= address;
    wdata   <= data;
    wstrb   <= strobe;
    awvalid <= (skew >= 0);
    wvalid  <= (skew <= 0);
    bready  <= response_ready();

    while (!b_done && !aborted) begin
      @(posedge aclk);
      edges++;
      if (reset_pin_low) begin
        aborted = 1'b1;
      end else begin
        if (timed && edges <= 2 && ((awvalid && awready) != (edges == 2) || (wvalid && wready) != (edges == 2))) begin
          fail($sformatf("axil write to %03h: awready %0b wready %0b at edge %0d after valid",
                         address, awready, wready, edges));
        end
        if (timed && edges == 3 && !bvalid) begin
          fail($sformatf("axil write to %03h: no bvalid at the edge after the handshake", address));
        end
        if (awvalid && awready) begin
          aw_done = 1'b1;
        end
        if (wvalid && wready) begin
          w_done = 1'b1;
        end
        if (bvalid && bready) begin
          b_done = 1'b1;
          response = bresp;
        end
      end
      if (edges > MAX_WAIT) begin
        fail($sformatf("axil write to %03h not completed in %0d cycles (aw %0b w %0b)",
                       address, MAX_WAIT, aw_done, w_done));
      end
      #(DRIVE_DELAY);
      if (aborted) begin
        awvalid <= 1'b0;
        wvalid  <= 1'b0;
        bready  <= 1'b0;
      end else begin
        if (skew > 0) begin
          skew--;
        end else if (skew < 0) begin
          skew++;
        end
        awvalid <= !aw_done && (skew >= 0);
        wvalid  <= !w_done && (skew <= 0);
        bready  <= b_done ? 1'b0 : response_ready();
      end
    end
    last_aborted = aborted;
    accesses--;
  endtask

  // ==========================================================================
  // Read
  // ==========================================================================
  task automatic read(input logic [11:0] address, output logic [31:0] data,
                      output logic [1:0] response);
    int  edges;
    bit  ar_done;
    bit  r_done;
    bit  aborted;
    bit  timed;

    ar_done  = 1'b0;
    r_done   = 1'b0;
    aborted  = 1'b0;
    data     = '0;
    response = 2'b11;
    edges    = 0;
    accesses++;
    timed = check_timing && accesses == 1 && port_active;

    @(posedge aclk);
    #(DRIVE_DELAY);
    araddr  <= address;
    arvalid <= 1'b1;
    rready  <= response_ready();

    while (!r_done && !aborted) begin
      @(posedge aclk);
      edges++;
      if (reset_pin_low) begin
        aborted = 1'b1;
      end else begin
        if (timed && edges <= 2 && (arvalid && arready) != (edges == 2)) begin
          fail($sformatf("axil read of %03h: arready %0b at edge %0d after valid", address, arready, edges));
        end
        if (timed && edges == 3 && !rvalid) begin
          fail($sformatf("axil read of %03h: no rvalid at the edge after the handshake", address));
        end
        if (arvalid && arready) begin
          ar_done = 1'b1;
          last_ar_cycle = cycle_count;
        end
        if (rvalid && rready) begin
          r_done = 1'b1;
          data = rdata;
          response = rresp;
        end
      end
      if (edges > MAX_WAIT) begin
        fail($sformatf("axil read of %03h not completed in %0d cycles (ar %0b)",
                       address, MAX_WAIT, ar_done));
      end
      #(DRIVE_DELAY);
      if (aborted) begin
        arvalid <= 1'b0;
        rready  <= 1'b0;
      end else begin
        arvalid <= !ar_done;
        rready  <= r_done ? 1'b0 : response_ready();
      end
    end
    last_aborted = aborted;
    accesses--;
  endtask

endmodule
