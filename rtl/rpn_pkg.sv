// ============================================================================
// rpn_pkg.sv  Shared sizes and register addresses
// ============================================================================
package rpn_pkg;

  // Record and transform sizes
  localparam int RECORD_WORDS   = 2048;
  localparam int FFT_POINTS     = 2048;
  localparam int SPECTRUM_BINS  = 1024;

  // Sample and phase formats
  localparam int SAMPLE_BITS    = 16;
  localparam int PHASE_BITS     = 16;
  localparam int DELAY_BITS     = 16;
  localparam int DELAY_FRAC     = 12;

  // Pipeline depths fixed by the units
  localparam int CORDIC_LATENCY = 17;

  // Register addresses (byte offsets)
  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CAPABILITY  = 12'h004;
  localparam logic [11:0] ADDR_CONTROL     = 12'h008;
  localparam logic [11:0] ADDR_DECIMATION  = 12'h00C;
  localparam logic [11:0] ADDR_AVERAGES    = 12'h010;
  localparam logic [11:0] ADDR_LOOP        = 12'h014;
  localparam logic [11:0] ADDR_LOCK_LEVEL  = 12'h018;
  localparam logic [11:0] ADDR_DELAY_INIT  = 12'h01C;
  localparam logic [11:0] ADDR_SCALE       = 12'h020;
  localparam logic [11:0] ADDR_LANE_STATE  = 12'h024;
  localparam logic [11:0] ADDR_RECORDS     = 12'h028;
  localparam logic [11:0] ADDR_DROPPED     = 12'h02C;
  localparam logic [11:0] ADDR_PULSES      = 12'h030;
  localparam logic [11:0] ADDR_ENGINE      = 12'h034;
  localparam logic [11:0] ADDR_STB         = 12'h040;
  localparam logic [11:0] ADDR_SRE         = 12'h044;
  localparam logic [11:0] ADDR_ESR         = 12'h048;
  localparam logic [11:0] ADDR_ESE         = 12'h04C;
  localparam logic [11:0] ADDR_OPC         = 12'h050;
  localparam logic [11:0] ADDR_CLS         = 12'h054;

  localparam logic [31:0] ID_VALUE         = 32'h5352_504E;

endpackage
