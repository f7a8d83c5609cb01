// ============================================================================
// rpn_regs.sv  AXI4-Lite slave and control registers
// ============================================================================
module rpn_regs
  import rpn_pkg::*;
#(
  parameter int BUTTERFLIES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // AXI4-Lite slave
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  // Control registers
  output logic        run,
  output logic        loop_enable,
  output logic        restart,
  output logic [8:0]  decimation,
  output logic [15:0] averages,
  output logic [3:0]  loop_shift,
  output logic [15:0] lock_level,
  output logic [15:0] delay_init_a,
  output logic [15:0] delay_init_b,
  output logic [15:0] scale,
  output logic [5:0]  scale_shift,

  // Core state, read across the related clocks
  input  logic [15:0] delay_a,
  input  logic [15:0] delay_b,
  input  logic [31:0] records,
  input  logic [31:0] dropped,
  input  logic [31:0] pulses,
  input  logic [15:0] engine_cycles,
  input  logic        twiddle_ready,
  input  logic        lock_a,
  input  logic        lock_b,
  input  logic        avg_busy,
  input  logic        spectrum_held,

  // Status unit
  output logic        ese_write,
  output logic        sre_write,
  output logic [7:0]  status_write_data,
  output logic        esr_read,
  output logic        opc_command,
  output logic        cls_command,
  output logic        query_error,
  output logic        command_error,
  output logic        execution_error,
  input  logic [7:0]  esr,
  input  logic [7:0]  ese,
  input  logic [7:0]  sre,
  input  logic [7:0]  stb
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [3:0]  VERSION     = 4'd1;
  localparam logic [15:0] DELAY_LIMIT = 16'h8000;

  // ==========================================================================
  // Transaction sequence
  // ==========================================================================
  // One-hot phase flops drive the handshake outputs directly. A transaction
  // is taken in IDLE, its handshake completes in the ACCEPT phase, and its
  // effect on the registers lands on that handshake edge.
  logic       write_accept;
  logic       write_response;
  logic       read_accept;
  logic       read_response;
  logic       idle;
  logic       take_write;
  logic       take_read;
  logic       read_first;
  logic       write_handshake;
  logic       read_handshake;

  logic [9:0]  access_word;
  logic [31:0] access_data;
  logic [3:0]  access_strobe;

  // The byte lanes come from wstrb, so address bits 1:0 are not decoded
  logic [3:0] unused_byte_address;

  assign unused_byte_address = {s_axil_awaddr[1:0], s_axil_araddr[1:0]};

  assign idle = ~(write_accept | write_response | read_accept | read_response);

  // A read that waited through a write goes before the next write
  assign take_write = idle & s_axil_awvalid & s_axil_wvalid & ~(s_axil_arvalid & read_first);
  assign take_read  = idle & s_axil_arvalid & ~take_write;

  // Valid falls before the handshake only when the master enters reset, and
  // the accept phase then waits for the slave's own reset.
  assign write_handshake = write_accept & s_axil_awvalid & s_axil_wvalid;
  assign read_handshake  = read_accept & s_axil_arvalid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_accept   <= 1'b0;
      write_response <= 1'b0;
      read_accept    <= 1'b0;
      read_response  <= 1'b0;
    end else begin
      write_accept   <= take_write | (write_accept & ~write_handshake);
      write_response <= write_handshake | (write_response & ~s_axil_bready);
      read_accept    <= take_read | (read_accept & ~read_handshake);
      read_response  <= read_handshake | (read_response & ~s_axil_rready);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_first <= 1'b0;
    end else if (take_write) begin
      read_first <= s_axil_arvalid;
    end else if (take_read) begin
      read_first <= 1'b0;
    end
  end

  // Address and data are stable from valid to handshake, so they are
  // captured when the transaction is taken.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_word   <= '0;
      access_data   <= '0;
      access_strobe <= '0;
    end else if (take_write) begin
      access_word   <= s_axil_awaddr[11:2];
      access_data   <= s_axil_wdata;
      access_strobe <= s_axil_wstrb;
    end else if (take_read) begin
      access_word   <= s_axil_araddr[11:2];
    end
  end

  assign s_axil_awready = write_accept;
  assign s_axil_wready  = write_accept;
  assign s_axil_bvalid  = write_response;
  assign s_axil_arready = read_accept;
  assign s_axil_rvalid  = read_response;

  // ==========================================================================
  // Address decode
  // ==========================================================================
  logic hit_id;
  logic hit_capability;
  logic hit_control;
  logic hit_decimation;
  logic hit_averages;
  logic hit_loop;
  logic hit_lock_level;
  logic hit_delay_init;
  logic hit_scale;
  logic hit_lane_state;
  logic hit_records;
  logic hit_dropped;
  logic hit_pulses;
  logic hit_engine;
  logic hit_stb;
  logic hit_sre;
  logic hit_esr;
  logic hit_ese;
  logic hit_opc;
  logic hit_cls;
  logic hit_read_only;
  logic hit_write_only;
  logic hit_read_write;
  logic hit_unmapped;

  assign hit_id         = access_word == ADDR_ID[11:2];
  assign hit_capability = access_word == ADDR_CAPABILITY[11:2];
  assign hit_control    = access_word == ADDR_CONTROL[11:2];
  assign hit_decimation = access_word == ADDR_DECIMATION[11:2];
  assign hit_averages   = access_word == ADDR_AVERAGES[11:2];
  assign hit_loop       = access_word == ADDR_LOOP[11:2];
  assign hit_lock_level = access_word == ADDR_LOCK_LEVEL[11:2];
  assign hit_delay_init = access_word == ADDR_DELAY_INIT[11:2];
  assign hit_scale      = access_word == ADDR_SCALE[11:2];
  assign hit_lane_state = access_word == ADDR_LANE_STATE[11:2];
  assign hit_records    = access_word == ADDR_RECORDS[11:2];
  assign hit_dropped    = access_word == ADDR_DROPPED[11:2];
  assign hit_pulses     = access_word == ADDR_PULSES[11:2];
  assign hit_engine     = access_word == ADDR_ENGINE[11:2];
  assign hit_stb        = access_word == ADDR_STB[11:2];
  assign hit_sre        = access_word == ADDR_SRE[11:2];
  assign hit_esr        = access_word == ADDR_ESR[11:2];
  assign hit_ese        = access_word == ADDR_ESE[11:2];
  assign hit_opc        = access_word == ADDR_OPC[11:2];
  assign hit_cls        = access_word == ADDR_CLS[11:2];

  assign hit_read_only  = hit_id | hit_capability | hit_lane_state | hit_records
                        | hit_dropped | hit_pulses | hit_engine | hit_stb | hit_esr;
  assign hit_write_only = hit_opc | hit_cls;
  assign hit_read_write = hit_control | hit_decimation | hit_averages | hit_loop
                        | hit_lock_level | hit_delay_init | hit_scale | hit_sre | hit_ese;
  assign hit_unmapped   = ~(hit_read_only | hit_write_only | hit_read_write);

  // ==========================================================================
  // Write data and range checks
  // ==========================================================================
  // Number registers take the whole merged word as their value, so a write
  // with a reserved bit set is out of range rather than truncated.
  logic [31:0] byte_mask;
  logic [31:0] written;
  logic [1:0]  new_control;
  logic [31:0] new_decimation;
  logic [31:0] new_averages;
  logic [31:0] new_loop;
  logic [31:0] new_lock_level;
  logic [31:0] new_delay_init;
  logic [21:0] new_scale;
  logic        range_error;

  assign byte_mask = {{8{access_strobe[3]}}, {8{access_strobe[2]}},
                      {8{access_strobe[1]}}, {8{access_strobe[0]}}};
  assign written   = access_data & byte_mask;

  assign new_control    = ({loop_enable, run} & ~byte_mask[1:0])      | written[1:0];
  assign new_decimation = ({23'd0, decimation} & ~byte_mask)          | written;
  assign new_averages   = ({16'd0, averages} & ~byte_mask)            | written;
  assign new_loop       = ({28'd0, loop_shift} & ~byte_mask)          | written;
  assign new_lock_level = ({16'd0, lock_level} & ~byte_mask)          | written;
  assign new_delay_init = ({delay_init_b, delay_init_a} & ~byte_mask) | written;
  assign new_scale      = ({scale_shift, scale} & ~byte_mask[21:0])   | written[21:0];

  always_comb begin
    range_error = 1'b0;
    if (hit_decimation) begin
      range_error = (new_decimation < 32'd2) | (new_decimation > 32'd256);
    end
    if (hit_averages) begin
      range_error = (new_averages < 32'd1) | (new_averages > 32'd65535);
    end
    if (hit_loop) begin
      range_error = new_loop > 32'd15;
    end
    if (hit_lock_level) begin
      range_error = new_lock_level > 32'd65535;
    end
    if (hit_delay_init) begin
      range_error = (new_delay_init[15:0] > DELAY_LIMIT) | (new_delay_init[31:16] > DELAY_LIMIT);
    end
  end

  // ==========================================================================
  // Access results
  // ==========================================================================
  logic write_command_error;
  logic write_execution_error;
  logic write_allowed;
  logic read_query_error;
  logic read_command_error;

  assign write_command_error   = hit_unmapped | hit_read_only;
  assign write_execution_error = range_error;
  assign write_allowed         = write_handshake & ~write_command_error & ~write_execution_error;
  assign read_query_error      = hit_write_only;
  assign read_command_error    = hit_unmapped;

  assign command_error   = (write_handshake & write_command_error)
                         | (read_handshake & read_command_error);
  assign execution_error = write_handshake & write_execution_error;
  assign query_error     = read_handshake & read_query_error;

  assign esr_read          = read_handshake & hit_esr;
  assign opc_command       = write_handshake & hit_opc;
  assign cls_command       = write_handshake & hit_cls;
  assign ese_write         = write_allowed & hit_ese & access_strobe[0];
  assign sre_write         = write_allowed & hit_sre & access_strobe[0];
  assign status_write_data = access_data[7:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axil_bresp <= RESP_OKAY;
    end else if (write_handshake) begin
      s_axil_bresp <= (write_command_error | write_execution_error) ? RESP_SLVERR : RESP_OKAY;
    end
  end

  // ==========================================================================
  // Control registers
  // ==========================================================================
  // The settings change only on a write handshake, so they sit behind one
  // clock gate that opens in the accept phase of a write. The gate is also
  // open in reset, so that a simulation that starts every flop at zero and
  // sees no falling reset edge still loads the reset values.
  logic register_clk;
  logic register_clock_enable;

  assign register_clock_enable = write_accept | ~rst_n;

  rpn_clock_gate u_register_gate (
    .clk         (clk),
    .enable      (register_clock_enable),
    .test_enable (test_mode),
    .gated_clk   (register_clk)
  );

  always_ff @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      run         <= 1'b0;
      loop_enable <= 1'b0;
    end else if (write_allowed & hit_control) begin
      run         <= new_control[0];
      loop_enable <= new_control[1];
    end
  end

  always_ff @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      decimation <= 9'd2;
    end else if (write_allowed & hit_decimation) begin
      decimation <= new_decimation[8:0];
    end
  end

  always_ff @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      averages <= 16'd1;
    end else if (write_allowed & hit_averages) begin
      averages <= new_averages[15:0];
    end
  end

  always_ff @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_shift <= 4'd4;
    end else if (write_allowed & hit_loop) begin
      loop_shift <= new_loop[3:0];
    end
  end

  always_ff @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_level <= 16'h0100;
    end else if (write_allowed & hit_lock_level) begin
      lock_level <= new_lock_level[15:0];
    end
  end

  always_ff @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_init_a <= 16'h4000;
      delay_init_b <= 16'h4000;
    end else if (write_allowed & hit_delay_init) begin
      delay_init_a <= new_delay_init[15:0];
      delay_init_b <= new_delay_init[31:16];
    end
  end

  always_ff @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      scale       <= 16'h0001;
      scale_shift <= 6'd0;
    end else if (write_allowed & hit_scale) begin
      scale       <= new_scale[15:0];
      scale_shift <= new_scale[21:16];
    end
  end

  // One s_axil_aclk cycle, so the core clock sees it for two cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart <= 1'b0;
    end else begin
      restart <= write_allowed & hit_control & access_strobe[0] & access_data[2];
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    if (hit_id) begin
      read_value = ID_VALUE;
    end
    if (hit_capability) begin
      read_value = {20'd0, VERSION, 5'd0, 3'(BUTTERFLIES)};
    end
    if (hit_control) begin
      read_value = {30'd0, loop_enable, run};
    end
    if (hit_decimation) begin
      read_value = {23'd0, decimation};
    end
    if (hit_averages) begin
      read_value = {16'd0, averages};
    end
    if (hit_loop) begin
      read_value = {28'd0, loop_shift};
    end
    if (hit_lock_level) begin
      read_value = {16'd0, lock_level};
    end
    if (hit_delay_init) begin
      read_value = {delay_init_b, delay_init_a};
    end
    if (hit_scale) begin
      read_value = {10'd0, scale_shift, scale};
    end
    if (hit_lane_state) begin
      read_value = {delay_b, delay_a};
    end
    if (hit_records) begin
      read_value = records;
    end
    if (hit_dropped) begin
      read_value = dropped;
    end
    if (hit_pulses) begin
      read_value = pulses;
    end
    if (hit_engine) begin
      read_value = {11'd0, spectrum_held, avg_busy, lock_b, lock_a, twiddle_ready, engine_cycles};
    end
    if (hit_stb) begin
      read_value = {24'd0, stb};
    end
    if (hit_sre) begin
      read_value = {24'd0, sre};
    end
    if (hit_esr) begin
      read_value = {24'd0, esr};
    end
    if (hit_ese) begin
      read_value = {24'd0, ese};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axil_rdata <= 32'd0;
      s_axil_rresp <= RESP_OKAY;
    end else if (read_handshake) begin
      s_axil_rdata <= read_value;
      s_axil_rresp <= (read_query_error | read_command_error) ? RESP_SLVERR : RESP_OKAY;
    end
  end

endmodule
