// Katahdin-OLC shared sizes
package olc_pkg;

  // lag array
  localparam int LAGS = 48;
  localparam int LAGS_PER_ROW = 8;
  localparam int ROWS = LAGS / LAGS_PER_ROW;
  localparam int ACC_W = 22;

  // lag memories
  localparam int SLOTS = 8;
  localparam int LAG_MEM_WORDS = 256;
  localparam int LAG_MEM_ADDR_W = 8;
  localparam int LAG_WORD_W = 32;

  // residual history
  localparam int HIST_WORDS = 512;
  localparam int HIST_ADDR_W = 9;
  localparam int RES_W = 24;
  localparam int DELAY_MAX = 510;

  // rates and phases
  localparam int RATE_W = 40;

  // record link
  localparam int RX_FIFO_DEPTH = 8;

  // epoch rules
  localparam int EPOCH_MIN_CYCLES = 512;
  localparam int EPOCH_MAX_CYCLES = 131072;
  localparam int MODEL_TICK_CYCLES = 1024;

  // scan chains
  localparam int CHAN_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS = 4;
  localparam int SCAN_CHAINS = TOP_SCAN_CHAINS + 4 * CHAN_SCAN_CHAINS;

endpackage
