// Athi-PIE sizes, codes and fixed latencies
package pie_pkg;

  // array size
  localparam int P = 2;
  localparam int TILES = 8;
  localparam int ORDER = 16;
  localparam int PASSES = 2 / P;

  // arithmetic
  localparam int ENTRY_W = 16;
  localparam int ACC_W = 40;
  localparam logic signed [ENTRY_W-1:0] ENTRY_MAX = 16'sh7fff;
  localparam logic signed [ENTRY_W-1:0] ENTRY_MIN = -16'sh8000;
  localparam logic signed [ENTRY_W-1:0] ENTRY_TWO = 16'sh4000;

  // bank words
  localparam int WORD_W = 64;
  localparam int BANK_ADDR_W = 8;
  localparam int BANKS = 8;

  // pipeline: tile input register of the k = 15 entry to res_data valid
  localparam int RES_LATENCY = 6;

  // pipeline: bank address register load to read data register valid
  localparam int BANK_READ_LATENCY = 2;

  // scan chains
  localparam int TILE_CHAINS = 4;
  localparam int TOP_CORE_CHAINS = 4;
  localparam int TOP_FAB_CHAINS = 1;
  localparam int SCAN_CHAINS = TILES * TILE_CHAINS + TOP_CORE_CHAINS + TOP_FAB_CHAINS;

  // coefficient port request codes
  localparam logic [1:0] COEF_READ = 2'd0;
  localparam logic [1:0] COEF_WRITE = 2'd1;
  localparam logic [1:0] COEF_COMMIT = 2'd2;
  localparam logic [1:0] COEF_ABORT = 2'd3;
  localparam int COEF_BEATS = 64;
  localparam int COEF_BEAT_W = 128;

  // packets
  localparam logic [15:0] PKT_MARKER = 16'ha5c3;
  localparam logic [7:0] PKT_MATRIX = 8'h01;
  localparam logic [7:0] PKT_CONFIG = 8'h02;
  localparam int PREAMBLE_BEATS = 9;
  localparam int MATRIX_BEATS = 128;
  localparam int TONE_W = 12;
  localparam int ITERATION_W = 4;
  localparam int STATUS_W = 32;

  // status codes, bits 31:28 of a status word
  localparam logic [3:0] STS_COMMIT = 4'h1;
  localparam logic [3:0] STS_RANGE = 4'h2;
  localparam logic [3:0] STS_UNCONFIGURED = 4'h3;
  localparam logic [3:0] STS_HEADER = 4'h4;
  localparam logic [3:0] STS_DISCARD = 4'h5;
  localparam logic [3:0] STS_CONFIG_BAD = 4'h6;
  localparam logic [3:0] STS_CONFIG_OK = 4'h7;

endpackage
