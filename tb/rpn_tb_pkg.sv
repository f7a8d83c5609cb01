// ============================================================================
// rpn_tb_pkg.sv  Testbench constants and failure reporting
// ============================================================================
package rpn_tb_pkg;

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_CAPABILITY = 12'h004;
  localparam logic [11:0] REG_CONTROL    = 12'h008;
  localparam logic [11:0] REG_DECIMATION = 12'h00C;
  localparam logic [11:0] REG_AVERAGES   = 12'h010;
  localparam logic [11:0] REG_LOOP       = 12'h014;
  localparam logic [11:0] REG_LOCK_LEVEL = 12'h018;
  localparam logic [11:0] REG_DELAY_INIT = 12'h01C;
  localparam logic [11:0] REG_SCALE      = 12'h020;
  localparam logic [11:0] REG_DELAY      = 12'h024;
  localparam logic [11:0] REG_RECORDS    = 12'h028;
  localparam logic [11:0] REG_DROPPED    = 12'h02C;
  localparam logic [11:0] REG_PULSES     = 12'h030;
  localparam logic [11:0] REG_ENGINE     = 12'h034;
  localparam logic [11:0] REG_STB        = 12'h040;
  localparam logic [11:0] REG_SRE        = 12'h044;
  localparam logic [11:0] REG_ESR        = 12'h048;
  localparam logic [11:0] REG_ESE        = 12'h04C;
  localparam logic [11:0] REG_OPC        = 12'h050;
  localparam logic [11:0] REG_CLS        = 12'h054;

  localparam logic [31:0] ID_VALUE       = 32'h5352_504E;
  localparam int          VERSION        = 1;

  // CONTROL fields
  localparam int CONTROL_RUN     = 0;
  localparam int CONTROL_LOOP    = 1;
  localparam int CONTROL_RESTART = 2;

  // ENGINE fields
  localparam int ENGINE_TWIDDLES = 16;
  localparam int ENGINE_LOCK_A   = 17;
  localparam int ENGINE_LOCK_B   = 18;
  localparam int ENGINE_AVERAGE  = 19;
  localparam int ENGINE_HELD     = 20;

  // Status byte and event register bits
  localparam int STB_LOCKED = 0;
  localparam int STB_MAV    = 4;
  localparam int STB_ESB    = 5;
  localparam int STB_MSS    = 6;

  localparam int ESR_OPC = 0;
  localparam int ESR_QYE = 2;
  localparam int ESR_DDE = 3;
  localparam int ESR_EXE = 4;
  localparam int ESR_CME = 5;
  localparam int ESR_PON = 7;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // ==========================================================================
  // Stream and record sizes
  // ==========================================================================
  localparam int FRAME_BEATS   = 1024;
  localparam int RECORD_WORDS  = 2048;

  // ==========================================================================
  // Failure reporting
  // ==========================================================================
  // The first failure ends the run, so that a mutant is caught quickly and
  // the log stays short.
  function automatic void fail(string message);
    $display("BENCH FAIL %t %s", $realtime, message);
    $finish;
  endfunction

  function automatic void note(string message);
    $display("%t %s", $realtime, message);
  endfunction

endpackage
