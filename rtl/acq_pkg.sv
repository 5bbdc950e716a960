// ============================================================================
// acq_pkg.sv : sizes and constants of the acquisition engine
// ============================================================================

package acq_pkg;

  // ---------------------------------------------------------------- sizing
  localparam int LANES_PER_TILE = 3;
  localparam int TILES          = 4;
  localparam int LANES          = TILES * LANES_PER_TILE;
  localparam int WINDOWS        = LANES * 28 / 32;
  localparam int WINDOW_BITS    = 4;
  localparam int IDLE_WINDOW    = 15;

  // grid SRAM field: four rows, the farthest column holding the last two
  // windows beside the snapshot SRAMs
  localparam int GRID_COLUMNS   = (WINDOWS + 2 + 3) / 4;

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

  // ---------------------------------------------------------------- tile
  localparam int BIN_BITS         = 4;
  localparam int PASS_COUNT_BITS  = 12;
  localparam int DUMP_START_WIDTH = 12;
  localparam int G2_WIDTH         = 10;
  localparam int WIPE_WIDTH       = 5;

  // lane configuration, shifted in most significant byte first
  typedef struct packed {
    logic [WINDOW_BITS-1:0]      window;
    logic                        group;
    logic [BIN_BITS-1:0]         bin;
    logic [DUMP_START_WIDTH-1:0] dump_start;
    logic [G2_WIDTH-1:0]         g2_init;
    logic [CARRIER_WIDTH-1:0]    carrier;
    logic [CODE_FRAC_WIDTH-1:0]  rate;
    logic [CODE_INDEX_WIDTH-1:0] index;
    logic [CODE_FRAC_WIDTH-1:0]  fraction;
  } lane_cfg_t;

  // dump chain word
  typedef struct packed {
    logic                        valid;
    logic [WINDOW_BITS-1:0]      window;
    logic [CELL_BITS-1:0]        cell_index;
    logic signed [SUM_WIDTH-1:0] sum_i;
    logic signed [SUM_WIDTH-1:0] sum_q;
  } dump_word_t;

  // ---------------------------------------------------------------- scan
  localparam int TILE_CHAINS     = 8;
  localparam int TOP_CHAINS      = 12;

endpackage
