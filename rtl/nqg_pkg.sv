// nqg package

package nqg_pkg;

  // strip geometry
  localparam int ROWS = 16;
  localparam int COLUMNS_PER_BEAT = 32 / ROWS;
  localparam int HEADER_BEATS = ROWS / 16;
  localparam int BEATS_PER_BLOCK = 32 / COLUMNS_PER_BEAT;

  // vector limits
  localparam int BLOCK = 32;
  localparam int MAX_LENGTH = 4096;
  localparam int MAX_BLOCKS = MAX_LENGTH / BLOCK;
  localparam int LENGTH_W = 13;
  localparam int BLOCK_W = 7;
  localparam int BLOCK_COUNT_W = 8;
  localparam int ROWS_TOTAL_W = 16;

  // datapath widths
  localparam int ACC_W = 42;
  localparam int SQUARE_SUM_W = 48;
  localparam int FP32_W = 32;

  // register map
  localparam logic [11:0] ADDR_CONTROL = 12'h000;
  localparam logic [11:0] ADDR_LENGTH = 12'h004;
  localparam logic [11:0] ADDR_ROWS_TOTAL = 12'h008;
  localparam logic [11:0] ADDR_EPSILON = 12'h00C;
  localparam logic [11:0] ADDR_TAG = 12'h010;
  localparam logic [11:0] ADDR_ERROR = 12'h014;
  localparam logic [11:0] ADDR_STATUS = 12'h018;
  localparam logic [11:0] ADDR_COUNTS = 12'h01C;

  // register reset values
  localparam logic [LENGTH_W-1:0] LENGTH_RESET = 13'd1024;
  localparam logic [ROWS_TOTAL_W-1:0] ROWS_TOTAL_RESET = 16'd1024;
  localparam logic [31:0] EPSILON_RESET = 32'h3727C5AC;

  // error flags
  localparam int ERROR_W = 6;
  localparam int ERR_A_TLAST_EARLY = 0;
  localparam int ERR_A_TLAST_MISSING = 1;
  localparam int ERR_W_TLAST_EARLY = 2;
  localparam int ERR_W_TLAST_MISSING = 3;
  localparam int ERR_X_NONFINITE = 4;
  localparam int ERR_R_NONFINITE = 5;

  // Flags 3:0 keep their bits at the bottom of both crossing words, and flags 5:4, which
  // came later, sit above the top field, so that no earlier field moves.
  localparam int FRAMING_W = 4;
  localparam int NONFINITE_W = ERROR_W - FRAMING_W;

  // configuration word fields
  localparam int CONFIG_CLEAR = 0;
  localparam int CONFIG_TAG = 4;
  localparam int CONFIG_EPSILON = 12;
  localparam int CONFIG_ROWS_TOTAL = 44;
  localparam int CONFIG_LENGTH = 60;
  localparam int CONFIG_ENABLE = 73;
  localparam int CONFIG_CLEAR_NONFINITE = 74;

  // status word fields
  localparam int STATUS_ERROR = 0;
  localparam int STATUS_FINISHED = 4;
  localparam int STATUS_STARTED = 12;
  localparam int STATUS_TAG = 20;
  localparam int STATUS_BUSY = 28;
  localparam int STATUS_CONFIGURED = 29;
  localparam int STATUS_ERROR_NONFINITE = 30;

endpackage
