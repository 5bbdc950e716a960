// ============================================================================
// acq_tile.sv : correlator tile of lanes and the spine
// ============================================================================

module acq_tile
  import acq_pkg::*;
(
  input  logic                         clk_core,
  input  logic                         scan_en,
  // Scan is inserted after synthesis, which connects scan_in and scan_out.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TILE_CHAINS-1:0]       scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TILE_CHAINS-1:0]       scan_out,

  // broadcast bus, west
  input  logic                         bc_in_rst,
  input  logic                         bc_in_smp_valid,
  input  logic                         bc_in_pass_start,
  input  logic                         bc_in_cfg_valid,
  input  logic [1:0]                   bc_in_smp_i,
  input  logic [1:0]                   bc_in_smp_q,
  input  logic [7:0]                   bc_in_cfg_data,

  // broadcast bus, east
  output logic                         bc_out_rst,
  output logic                         bc_out_smp_valid,
  output logic                         bc_out_pass_start,
  output logic                         bc_out_cfg_valid,
  output logic [1:0]                   bc_out_smp_i,
  output logic [1:0]                   bc_out_smp_q,
  output logic [7:0]                   bc_out_cfg_data,

  // dump chain, east
  input  logic                         dump_in_valid,
  input  logic [WINDOW_BITS-1:0]       dump_in_window,
  input  logic [CELL_BITS-1:0]         dump_in_cell,
  input  logic [SUM_WIDTH-1:0]         dump_in_i,
  input  logic [SUM_WIDTH-1:0]         dump_in_q,

  // dump chain, west
  output logic                         dump_out_valid,
  output logic [WINDOW_BITS-1:0]       dump_out_window,
  output logic [CELL_BITS-1:0]         dump_out_cell,
  output logic [SUM_WIDTH-1:0]         dump_out_i,
  output logic [SUM_WIDTH-1:0]         dump_out_q
);

  logic                              tile_rst;
  logic                              lane_smp_valid;
  logic                              lane_smp_start;
  logic                              lane_smp_last;
  logic [1:0]                        lane_smp_i;
  logic [1:0]                        lane_smp_q;
  logic                              cfg_shift;
  logic [7:0]                        cfg_byte [LANES_PER_TILE+1];
  dump_word_t [LANES_PER_TILE-1:0]   lane_words;

  assign scan_out = '0;

  // ---------------------------------------------------------------- spine
  acq_tile_spine u_spine (
    .clk               (clk_core),
    .scan_en           (scan_en),
    .bc_in_rst         (bc_in_rst),
    .bc_in_smp_valid   (bc_in_smp_valid),
    .bc_in_smp_i       (bc_in_smp_i),
    .bc_in_smp_q       (bc_in_smp_q),
    .bc_in_pass_start  (bc_in_pass_start),
    .bc_in_cfg_valid   (bc_in_cfg_valid),
    .bc_in_cfg_data    (bc_in_cfg_data),
    .bc_out_rst        (bc_out_rst),
    .bc_out_smp_valid  (bc_out_smp_valid),
    .bc_out_smp_i      (bc_out_smp_i),
    .bc_out_smp_q      (bc_out_smp_q),
    .bc_out_pass_start (bc_out_pass_start),
    .bc_out_cfg_valid  (bc_out_cfg_valid),
    .bc_out_cfg_data   (bc_out_cfg_data),
    .dump_in_valid     (dump_in_valid),
    .dump_in_window    (dump_in_window),
    .dump_in_cell      (dump_in_cell),
    .dump_in_i         (dump_in_i),
    .dump_in_q         (dump_in_q),
    .dump_out_valid    (dump_out_valid),
    .dump_out_window   (dump_out_window),
    .dump_out_cell     (dump_out_cell),
    .dump_out_i        (dump_out_i),
    .dump_out_q        (dump_out_q),
    .tile_rst          (tile_rst),
    .lane_smp_valid    (lane_smp_valid),
    .lane_smp_start    (lane_smp_start),
    .lane_smp_last     (lane_smp_last),
    .lane_smp_i        (lane_smp_i),
    .lane_smp_q        (lane_smp_q),
    .cfg_shift         (cfg_shift),
    .cfg_byte          (cfg_byte[0]),
    .cfg_byte_return   (cfg_byte[LANES_PER_TILE]),
    .lane_words        (lane_words)
  );

  // ---------------------------------------------------------------- lanes
  // The configuration chain runs from the spine through lane 0 to the last
  // lane and back to the spine's east output register.
  for (genvar l = 0; l < LANES_PER_TILE; l++) begin : g_lane
    acq_lane u_lane (
      .clk          (clk_core),
      .scan_en      (scan_en),
      .rst          (tile_rst),
      .in_valid     (lane_smp_valid),
      .in_start     (lane_smp_start),
      .in_last      (lane_smp_last),
      .in_i         (lane_smp_i),
      .in_q         (lane_smp_q),
      .cfg_shift    (cfg_shift),
      .cfg_byte_in  (cfg_byte[l]),
      .cfg_byte_out (cfg_byte[l+1]),
      .word         (lane_words[l])
    );
  end

endmodule
