// ============================================================================
// rpn_fft_memory.sv  Ping-pong bank sets with read and write crossbars
// ============================================================================
module rpn_fft_memory #(
  parameter int PORTS = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [PORTS-1:0]       read_valid,
  input  logic [PORTS-1:0][10:0] read_index,
  input  logic                   read_set,
  input  logic [PORTS-1:0]       write_valid,
  input  logic [PORTS-1:0][10:0] write_index,
  input  logic [PORTS-1:0][47:0] write_data,
  input  logic                   write_set,
  output logic [PORTS-1:0][47:0] read_data,
  output logic                   active
);

  // Bank bit j is the parity of the index bits listed for it. Bit 5 enters
  // bank bits 1 and 2, which keeps bins k and 2048 - k in different banks.
  function automatic logic [2:0] bank_of(input logic [10:0] index);
    bank_of[0] = index[0] ^ index[3] ^ index[6] ^ index[9];
    bank_of[1] = index[1] ^ index[4] ^ index[5] ^ index[7] ^ index[10];
    bank_of[2] = index[2] ^ index[5] ^ index[8];
  endfunction

  // --------------------------------------------------------------------------
  // Read requests
  // --------------------------------------------------------------------------
  logic [PORTS-1:0]       request_valid;
  logic [PORTS-1:0][10:0] request_index;
  logic                   request_set;
  logic [PORTS-1:0][2:0]  request_bank;

  always_ff @(posedge clk) begin
    request_valid <= read_valid;
    request_index <= read_index;
    request_set   <= read_set;
  end

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      request_bank[port] = bank_of(request_index[port]);
    end
  end

  // Address crossbar, read side
  logic [7:0]      read_hit;
  logic [7:0][7:0] read_address;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      read_hit[bank]     = 1'b0;
      read_address[bank] = 8'd0;
      for (int port = 0; port < PORTS; port++) begin
        if (request_valid[port] && request_bank[port] == 3'(bank)) begin
          read_hit[bank]     = 1'b1;
          read_address[bank] = read_address[bank] | request_index[port][7:0];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Write crossbar
  // --------------------------------------------------------------------------
  logic [7:0]       write_hit;
  logic [7:0][7:0]  write_address;
  logic [7:0][47:0] write_word;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      write_hit[bank]     = 1'b0;
      write_address[bank] = 8'd0;
      write_word[bank]    = 48'd0;
      for (int port = 0; port < PORTS; port++) begin
        if (write_valid[port] && bank_of(write_index[port]) == 3'(bank)) begin
          write_hit[bank]     = 1'b1;
          write_address[bank] = write_address[bank] | write_index[port][7:0];
          write_word[bank]    = write_word[bank] | write_data[port];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Bank-side registers and macros
  // --------------------------------------------------------------------------
  // A bank sees the reads of the slot requesting now and the writes of the
  // slot issued eight cycles earlier. The schedule keeps them on different
  // banks, so the write simply wins the address.
  logic [1:0][7:0]       bank_enable;
  logic [1:0][7:0]       bank_write;
  logic [1:0][7:0][7:0]  bank_address;
  logic [7:0][47:0]      bank_data;
  logic [1:0][7:0][47:0] bank_read_data;

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_data[bank] <= write_word[bank];
      for (int set = 0; set < 2; set++) begin
        bank_enable[set][bank]  <= (read_hit[bank] && request_set == 1'(set))
                                || (write_hit[bank] && write_set == 1'(set));
        bank_write[set][bank]   <= write_hit[bank] && write_set == 1'(set);
        bank_address[set][bank] <= (write_hit[bank] && write_set == 1'(set)) ? write_address[bank]
                                                                              : read_address[bank];
      end
    end
  end

  assign active = |bank_enable;

  for (genvar set = 0; set < 2; set++) begin : g_set
    for (genvar bank = 0; bank < 8; bank++) begin : g_bank
      rpn_sram_1p256x48 u_bank (
        .clk        (clk),
        .enable     (bank_enable[set][bank]),
        .write      (bank_write[set][bank]),
        .address    (bank_address[set][bank]),
        .write_data (bank_data[bank]),
        .read_data  (bank_read_data[set][bank])
      );
    end
  end

  // --------------------------------------------------------------------------
  // Collision checks
  // --------------------------------------------------------------------------
  // The crossbars merge requests by OR, so two requests on one bank would
  // corrupt both. The schedule rules this out; these catch an RTL slip.
  logic [7:0] read_twice;
  logic [7:0] write_twice;
  logic [7:0] read_and_write;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      logic seen_read;
      logic seen_write;
      seen_read           = 1'b0;
      seen_write          = 1'b0;
      read_twice[bank]    = 1'b0;
      write_twice[bank]   = 1'b0;
      for (int port = 0; port < PORTS; port++) begin
        if (request_valid[port] && request_bank[port] == 3'(bank)) begin
          read_twice[bank] = read_twice[bank] | seen_read;
          seen_read        = 1'b1;
        end
        if (write_valid[port] && bank_of(write_index[port]) == 3'(bank)) begin
          write_twice[bank] = write_twice[bank] | seen_write;
          seen_write        = 1'b1;
        end
      end
      read_and_write[bank] = read_hit[bank] && write_hit[bank] && request_set == write_set;
    end
  end

  // The bank checks are armed by the first reset that holds over two clock
  // edges. A run with the engine's neighbours as netlists starts from
  // register values that no reset has cleared yet: the valid registers are
  // cleared at the first edge in reset, and the request registers, which
  // have no reset, take those zeros at the second. A reset synchronizer that
  // starts released for a cycle therefore arms nothing.
  /* verilator lint_off PROCASSINIT */
  logic reset_seen   = 1'b0;
  logic checks_armed = 1'b0;
  /* verilator lint_on PROCASSINIT */

  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk) begin
    reset_seen <= !rst_n;
    if (!rst_n && reset_seen) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && rst_n) begin
      assert (read_twice == 8'd0);
      assert (write_twice == 8'd0);
      assert (read_and_write == 8'd0);
    end
  end
  /* verilator lint_on SYNCASYNCNET */

  // --------------------------------------------------------------------------
  // Read data crossbar
  // --------------------------------------------------------------------------
  logic [PORTS-1:0][2:0] select_0;
  logic [PORTS-1:0][2:0] select_1;
  logic [PORTS-1:0][2:0] select_2;
  logic                  set_0;
  logic                  set_1;
  logic                  set_2;

  always_ff @(posedge clk) begin
    select_0 <= request_bank;
    select_1 <= select_0;
    select_2 <= select_1;
    set_0    <= request_set;
    set_1    <= set_0;
    set_2    <= set_1;
  end

  logic [7:0][47:0] set_data;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      set_data[bank] = bank_read_data[set_2][bank];
    end
    for (int port = 0; port < PORTS; port++) begin
      read_data[port] = set_data[select_2[port]];
    end
  end

endmodule
