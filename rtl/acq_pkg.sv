// ============================================================================
// acq_pkg.sv : sizes and constants of the acquisition engine
// ============================================================================

package acq_pkg;

  // ---------------------------------------------------------------- sizing
  localparam int LANES_PER_TILE = 4;
  localparam int TILES          = 4;
  localparam int LANES          = TILES * LANES_PER_TILE;
  localparam int WINDOWS        = LANES * 28 / 32;
  localparam int WINDOW_BITS    = 4;
  localparam int IDLE_WINDOW    = 15;

  // ---------------------------------------------------------------- frame
  localparam int PASS_CYCLES     = 4092;
  localparam int SLOTS           = 29;
  localparam int PASSES          = 28;
  localparam int HOUSEKEEP_SLOT  = 28;
  localparam int SAMPLES_PER_MS  = 4092;
  localparam int SAMPLES_PER_WORD = 16;

  // slot 28 schedule, in cycles from the start of the slot
  localparam int REPORT_START    = 640;
  localparam int REPORT_END      = 2600;
  localparam int INSTALL_CYCLE   = 1664;
  localparam int CFG_START_HK    = 2048;
  localparam int CFG_START_PASS  = 64;

  // ---------------------------------------------------------------- lane
  localparam int TAPS            = 16;
  localparam int SUM_WIDTH       = 17;
  localparam int CARRIER_WIDTH   = 24;
  localparam int CODE_FRAC_WIDTH = 27;
  localparam int CODE_INDEX_WIDTH = 11;
  localparam int HALF_CHIPS      = 2046;
  localparam int CFG_BITS        = 120;
  localparam int CFG_BYTES       = CFG_BITS / 8;
  localparam int DUMP_BASE       = 16;
  localparam int DUMP_LANE_STEP  = 32;
  localparam int DUMP_TILE_SKEW  = 4;

  // ---------------------------------------------------------------- grid
  localparam int CELLS           = 512;
  localparam int CELL_BITS       = 9;
  localparam int PREV_WIDTH      = 12;
  localparam int RUN_WIDTH       = 20;
  localparam int PRODUCT_WIDTH   = 16;

  // ---------------------------------------------------------------- scan
  localparam int TILE_CHAINS     = 8;
  localparam int TOP_CHAINS      = 12;

endpackage
