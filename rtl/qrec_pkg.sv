// Charge reconstructor constants
package qrec_pkg;

  // Event word types
  localparam logic [2:0] TYPE_RESET  = 3'd0;
  localparam logic [2:0] TYPE_SYNC   = 3'd1;
  localparam logic [2:0] TYPE_CONFIG = 3'd2;

  // Configuration ops
  localparam logic [1:0] OP_WRITE_REG   = 2'd0;
  localparam logic [1:0] OP_READ_REG    = 2'd1;
  localparam logic [1:0] OP_WRITE_THRESH = 2'd2;
  localparam logic [1:0] OP_READ_PIXEL  = 2'd3;

  // Register addresses
  localparam logic [3:0] REG_STREAM_ENABLE  = 4'd0;
  localparam logic [3:0] REG_EPOCH          = 4'd1;
  localparam logic [3:0] REG_CHARGE         = 4'd2;
  localparam logic [3:0] REG_SKEW_LIMIT     = 4'd3;
  localparam logic [3:0] REG_MAX_DURATION   = 4'd4;
  localparam logic [3:0] REG_BASELINE_SHIFT = 4'd5;
  localparam logic [3:0] REG_HOLDOFF        = 4'd6;
  localparam logic [3:0] REG_LATE_COUNT     = 4'd7;
  localparam logic [3:0] REG_DROP_COUNT     = 4'd8;

  // Register reset values
  localparam logic [3:0]  RESET_STREAM_ENABLE  = 4'hf;
  localparam logic [15:0] RESET_CHARGE         = 16'h1000;
  localparam logic [15:0] RESET_SKEW_LIMIT     = 16'h0400;
  localparam logic [15:0] RESET_MAX_DURATION   = 16'h1000;
  localparam logic [2:0]  RESET_BASELINE_SHIFT = 3'd4;

  // Init sweep values
  localparam logic [11:0] SWEEP_THRESHOLD = 12'd64;

  // Record kinds
  localparam logic [1:0] KIND_HIT        = 2'd0;
  localparam logic [1:0] KIND_READ_REG   = 2'd1;
  localparam logic [1:0] KIND_READ_PIXEL = 2'd2;

  // Limits of the interval and the hit FIFO
  localparam int INTERVAL_BITS = 24;
  localparam int FIFO_RECORDS  = 256;

endpackage
