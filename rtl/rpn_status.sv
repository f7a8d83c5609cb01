// ============================================================================
// rpn_status.sv  IEEE 488.2 status byte and event registers
// ============================================================================
module rpn_status (
  input  logic       clk,
  input  logic       rst_n,

  // Register accesses, valid in the cycle before the handshake edge
  input  logic       ese_write,
  input  logic       sre_write,
  input  logic [7:0] write_data,
  input  logic       esr_read,
  input  logic       opc_command,
  input  logic       cls_command,

  // Access errors found by the register bank
  input  logic       query_error,
  input  logic       command_error,
  input  logic       execution_error,

  // Levels and held events from the core clock
  input  logic       device_error,
  input  logic       avg_busy,
  input  logic       spectrum_held,
  input  logic       lanes_locked,

  output logic [7:0] esr,
  output logic [7:0] ese,
  output logic [7:0] sre,
  output logic [7:0] stb,
  output logic       irq
);

  // ==========================================================================
  // Event status register
  // ==========================================================================
  localparam int OPC = 0;
  localparam int QYE = 2;
  localparam int DDE = 3;
  localparam int EXE = 4;
  localparam int CME = 5;

  logic       opc_pending;
  logic       opc_done;
  logic       esr_clear;
  logic [7:0] esr_events;

  // Operation complete
  assign opc_done = (opc_command | opc_pending) & ~avg_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      opc_pending <= 1'b0;
    end else if (cls_command) begin
      opc_pending <= 1'b0;
    end else if (opc_command) begin
      opc_pending <= avg_busy;
    end else if (!avg_busy) begin
      opc_pending <= 1'b0;
    end
  end

  // A clear and an event in the same cycle leave the event set
  assign esr_clear = esr_read | cls_command;

  always_comb begin
    esr_events      = 8'h00;
    esr_events[OPC] = opc_done;
    esr_events[QYE] = query_error;
    esr_events[DDE] = device_error;
    esr_events[EXE] = execution_error;
    esr_events[CME] = command_error;
  end

  // Reset leaves power-on (bit 7) set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      esr <= 8'h80;
    end else if (esr_clear) begin
      esr <= esr_events;
    end else begin
      esr <= esr | esr_events;
    end
  end

  // ==========================================================================
  // Enable masks
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ese <= 8'h00;
    end else if (ese_write) begin
      ese <= write_data;
    end
  end

  // Bit 6 of the service request enable is not stored
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sre <= 8'h00;
    end else if (sre_write) begin
      sre <= write_data & 8'hBF;
    end
  end

  // ==========================================================================
  // Status byte and service request
  // ==========================================================================
  logic       event_summary;
  logic [7:0] summary;
  logic       master_summary;

  assign event_summary = |(esr & ese);

  always_comb begin
    summary    = 8'h00;
    summary[0] = lanes_locked;
    summary[4] = spectrum_held;
    summary[5] = event_summary;
  end

  assign master_summary = |(summary & sre);

  always_comb begin
    stb    = summary;
    stb[6] = master_summary;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= master_summary;
    end
  end

endmodule
