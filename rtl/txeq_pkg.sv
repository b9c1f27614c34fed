// ============================================================================
// txeq_pkg.sv : sizes and formats shared by every TXEQ unit
// ============================================================================

package txeq_pkg;

  // Sizing
  localparam int TAPS          = 4;
  localparam int CENTRE        = (TAPS - 1) / 2;
  localparam int LANES         = 4;
  localparam int SLOTS         = 4;
  localparam int CHAINS        = LANES * SLOTS;

  // Sample and tap formats
  localparam int SAMPLE_BITS   = 14;
  localparam int WORD_BITS     = 2 * SAMPLE_BITS;
  localparam int COEF_BITS     = 10;
  localparam int COEF_FRAC     = 8;
  localparam int TAP_BITS      = 2 * COEF_BITS;

  // Frames and windows
  localparam int FRAME_SAMPLES = 2048;
  localparam int WINDOW        = 512;
  localparam int CORR_LAGS     = 32;
  localparam int CORR_SAMPLES  = 1024;

  // Covariance banks
  localparam int R_ENTRIES     = TAPS * (TAPS + 1) / 2;
  localparam int COV_ENTRIES   = R_ENTRIES + TAPS;
  localparam int COV_EXP_ADDR  = COV_ENTRIES;
  localparam int MANT_BITS     = 23;

  // Result codes
  localparam int         RESULT_BITS        = 4;
  localparam logic [3:0] RESULT_NONE        = 4'd0;
  localparam logic [3:0] RESULT_UPDATED     = 4'd1;
  localparam logic [3:0] RESULT_PIVOT       = 4'd2;
  localparam logic [3:0] RESULT_RANGE       = 4'd3;
  localparam logic [3:0] RESULT_NO_SIGNAL   = 4'd4;
  localparam logic [3:0] RESULT_ROLLED_BACK = 4'd5;
  localparam logic [3:0] RESULT_LOADED      = 4'd6;
  localparam logic [3:0] RESULT_REFUSED     = 4'd7;
  localparam logic [3:0] RESULT_TIMED_OUT   = 4'd8;

  // Engine time-out of a lane command, in dfe_clk cycles
  localparam int TIMEOUT_CYCLES = 16384;

  // Command codes
  localparam logic [2:0] OP_UPDATE    = 3'd1;
  localparam logic [2:0] OP_SWEEP     = 3'd2;
  localparam logic [2:0] OP_CORRELATE = 3'd3;
  localparam logic [2:0] OP_ROLLBACK  = 3'd4;
  localparam logic [2:0] OP_LOAD      = 3'd5;
  localparam logic [2:0] OP_CLEAR     = 3'd6;

endpackage
