package rxeq_pkg;

  // datapath sizes
  localparam int MAC_UNITS = 3;
  localparam int FFE_TAPS = 20;
  localparam int FB_TAPS = 8;
  localparam int SYMBOL_CYCLES = (FFE_TAPS + MAC_UNITS - 1) / MAC_UNITS;
  localparam int SAMPLE_BITS = 12;
  localparam int COEF_BITS = 16;
  localparam int COEF_ACC_BITS = 24;
  localparam int SOFT_BITS = 16;
  localparam int SYM_BITS = 5;

  // decision delay and adaptation delay
  localparam int REF_TAP = 8;
  localparam int LMS_DELAY = 3;

  // history and handoff
  localparam int HISTORY_DEPTH = 256;
  localparam int HISTORY_PERIOD = 64;
  localparam int VERSIONS = 8;

endpackage
