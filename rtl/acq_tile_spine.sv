// ============================================================================
// acq_tile_spine.sv : tile broadcast pipeline, dump merge and reset
// ============================================================================

module acq_tile_spine
  import acq_pkg::*;
(
  input  logic                               clk,
  input  logic                               scan_en,

  // broadcast bus, west
  input  logic                               bc_in_rst,
  input  logic                               bc_in_smp_valid,
  input  logic [1:0]                         bc_in_smp_i,
  input  logic [1:0]                         bc_in_smp_q,
  input  logic                               bc_in_pass_start,
  input  logic                               bc_in_cfg_valid,
  input  logic [7:0]                         bc_in_cfg_data,

  // broadcast bus, east
  output logic                               bc_out_rst,
  output logic                               bc_out_smp_valid,
  output logic [1:0]                         bc_out_smp_i,
  output logic [1:0]                         bc_out_smp_q,
  output logic                               bc_out_pass_start,
  output logic                               bc_out_cfg_valid,
  output logic [7:0]                         bc_out_cfg_data,

  // dump chain
  input  logic                               dump_in_valid,
  input  logic [WINDOW_BITS-1:0]             dump_in_window,
  input  logic [CELL_BITS-1:0]               dump_in_cell,
  input  logic [SUM_WIDTH-1:0]               dump_in_i,
  input  logic [SUM_WIDTH-1:0]               dump_in_q,
  output logic                               dump_out_valid,
  output logic [WINDOW_BITS-1:0]             dump_out_window,
  output logic [CELL_BITS-1:0]               dump_out_cell,
  output logic [SUM_WIDTH-1:0]               dump_out_i,
  output logic [SUM_WIDTH-1:0]               dump_out_q,

  // lanes
  output logic                               tile_rst,
  output logic                               lane_smp_valid,
  output logic                               lane_smp_start,
  output logic                               lane_smp_last,
  output logic [1:0]                         lane_smp_i,
  output logic [1:0]                         lane_smp_q,
  output logic                               cfg_shift,
  output logic [7:0]                         cfg_byte,
  input  logic [7:0]                         cfg_byte_return,
  input  dump_word_t [LANES_PER_TILE-1:0]    lane_words
);

  // ---------------------------------------------------------------- west input registers
  logic       west_rst;
  logic       west_smp_valid;
  logic [1:0] west_smp_i;
  logic [1:0] west_smp_q;
  logic       west_pass_start;
  logic       west_cfg_valid;
  logic [7:0] west_cfg_data;

  always_ff @(posedge clk) begin
    west_rst        <= bc_in_rst;
    west_smp_valid  <= bc_in_smp_valid;
    west_smp_i      <= bc_in_smp_i;
    west_smp_q      <= bc_in_smp_q;
    west_pass_start <= bc_in_pass_start;
    west_cfg_valid  <= bc_in_cfg_valid;
    west_cfg_data   <= bc_in_cfg_data;
  end

  // tile reset, held off in scan shift
  assign tile_rst = west_rst & ~scan_en;

  // ---------------------------------------------------------------- east output registers
  always_ff @(posedge clk) begin
    bc_out_rst        <= west_rst;
    bc_out_smp_valid  <= west_smp_valid;
    bc_out_smp_i      <= west_smp_i;
    bc_out_smp_q      <= west_smp_q;
    bc_out_pass_start <= west_pass_start;
    bc_out_cfg_valid  <= west_cfg_valid;
    bc_out_cfg_data   <= cfg_byte_return;
  end

  // ---------------------------------------------------------------- pass sample counter
  // The counter holds the index of the next sample of the pass, and rests at
  // PASS_CYCLES after the last sample so that only a pass start restarts it.
  logic [PASS_COUNT_BITS-1:0] pass_count;
  logic                       west_start;
  logic                       west_last;

  assign west_start = west_smp_valid & west_pass_start;
  assign west_last  = west_smp_valid & ~west_pass_start &
                      (pass_count == PASS_COUNT_BITS'(PASS_CYCLES - 1));

  always_ff @(posedge clk) begin
    if (tile_rst) begin
      pass_count <= PASS_COUNT_BITS'(PASS_CYCLES);
    end else if (west_start) begin
      pass_count <= PASS_COUNT_BITS'(1);
    end else if (west_smp_valid && pass_count != PASS_COUNT_BITS'(PASS_CYCLES)) begin
      pass_count <= pass_count + 1'b1;
    end
  end

  // ---------------------------------------------------------------- distribution to the lanes
  // Every lane registers these at its input, so the wires across the tile
  // end in a flop and the start mark fans out inside each lane.
  assign lane_smp_valid = west_smp_valid;
  assign lane_smp_start = west_start;
  assign lane_smp_last  = west_last;
  assign lane_smp_i     = west_smp_i;
  assign lane_smp_q     = west_smp_q;
  assign cfg_shift      = west_cfg_valid;
  assign cfg_byte       = west_cfg_data;

  // ---------------------------------------------------------------- dump chain
  dump_word_t east_word;
  dump_word_t merged_word;
  dump_word_t west_word;
  logic       merge_seen;
  logic       merge_collision;

  // The east input register takes the pins with no gate in front, so the
  // crossing stays flop to flop; the reset qualifies the west register.
  always_ff @(posedge clk) begin
    east_word.valid      <= dump_in_valid;
    east_word.window     <= dump_in_window;
    east_word.cell_index <= dump_in_cell;
    east_word.sum_i      <= dump_in_i;
    east_word.sum_q      <= dump_in_q;
  end

  // Merge multiplexer: at most one source is valid in a cycle, so the
  // qualified words are ORed.
  always_comb begin
    merged_word     = east_word.valid ? east_word : '0;
    merge_seen      = east_word.valid;
    merge_collision = 1'b0;
    for (int l = 0; l < LANES_PER_TILE; l++) begin
      merged_word     = merged_word | (lane_words[l].valid ? lane_words[l] : '0);
      merge_collision = merge_collision | (merge_seen & lane_words[l].valid);
      merge_seen      = merge_seen | lane_words[l].valid;
    end
  end

  always_ff @(posedge clk) begin
    west_word       <= merged_word;
    west_word.valid <= merged_word.valid & ~tile_rst;
  end

  assign dump_out_valid  = west_word.valid;
  assign dump_out_window = west_word.window;
  assign dump_out_cell   = west_word.cell_index;
  assign dump_out_i      = west_word.sum_i;
  assign dump_out_q      = west_word.sum_q;

  // ---------------------------------------------------------------- checks
  always_ff @(posedge clk) begin
    if (!tile_rst) begin
      assert (!merge_collision);
    end
  end

endmodule
