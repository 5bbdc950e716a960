// ============================================================================
// acq_top.sv : acquisition engine top level
// ============================================================================

module acq_top
  import acq_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   rst_core_n,
  input  logic [1:0]             smp_i,
  input  logic [1:0]             smp_q,
  input  logic                   smp_stb,

  input  logic                   clk_fabric,
  input  logic                   rst_fabric_n,

  input  logic [31:0]            s_axis_tdata,
  input  logic                   s_axis_tvalid,
  input  logic                   s_axis_tlast,
  output logic                   s_axis_tready,

  output logic [31:0]            m_axis_tdata,
  output logic                   m_axis_tvalid,
  output logic                   m_axis_tlast,
  input  logic                   m_axis_tready,

  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TOP_CHAINS-1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TOP_CHAINS-1:0]  scan_out
);

  // ---------------------------------------------------------------- resets
  logic core_rst_n;
  logic fabric_rst_n;

  acq_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .scan_en   (scan_en),
    .rst_n_out (core_rst_n)
  );

  acq_reset_sync u_fabric_reset (
    .clk       (clk_fabric),
    .rst_n_in  (rst_fabric_n),
    .scan_en   (scan_en),
    .rst_n_out (fabric_rst_n)
  );

  // ---------------------------------------------------------------- capture
  logic [1:0]       buffer_take;
  logic [1:0]       buffer_release;
  logic [1:0]       buffer_ready;
  logic [1:0][15:0] buffer_ms;
  logic             void_frame_next;
  logic             snap_rd_en;
  logic             snap_rd_buffer;
  logic [7:0]       snap_rd_addr;
  logic [63:0]      snap_rd_data;
  logic             snap_rd_valid;
  logic [15:0]      capture_ms;
  logic             dropped_ms_pulse;
  logic             flag_ms_dropped;
  logic             dwells_cancelled;

  acq_capture u_capture (
    .clk_core         (clk_core),
    .core_rst_n       (core_rst_n),
    .smp_i            (smp_i),
    .smp_q            (smp_q),
    .smp_stb          (smp_stb),
    .buffer_take      (buffer_take),
    .buffer_release   (buffer_release),
    .buffer_ready     (buffer_ready),
    .buffer_ms        (buffer_ms),
    .dwells_cancelled (dwells_cancelled),
    .snap_rd_en       (snap_rd_en),
    .snap_rd_buffer   (snap_rd_buffer),
    .snap_rd_addr     (snap_rd_addr),
    .snap_rd_data     (snap_rd_data),
    .snap_rd_valid    (snap_rd_valid),
    .capture_ms       (capture_ms),
    .dropped_ms_pulse (dropped_ms_pulse),
    .flag_ms_dropped  (flag_ms_dropped)
  );

  // ---------------------------------------------------------------- replay
  logic        frame_running;
  logic [4:0]  frame_slot;
  logic [11:0] frame_cycle;
  logic        frame_void;
  logic [15:0] frame_ms;

  logic        bc_rst;
  logic        bc_smp_valid;
  logic [1:0]  bc_smp_i;
  logic [1:0]  bc_smp_q;
  logic        bc_pass_start;
  logic        bc_cfg_valid;
  logic [7:0]  bc_cfg_data;

  acq_replay u_replay (
    .clk_core        (clk_core),
    .core_rst_n      (core_rst_n),
    .buffer_ready    (buffer_ready),
    .buffer_ms       (buffer_ms),
    .buffer_take     (buffer_take),
    .buffer_release  (buffer_release),
    .snap_rd_en      (snap_rd_en),
    .snap_rd_buffer  (snap_rd_buffer),
    .snap_rd_addr    (snap_rd_addr),
    .snap_rd_data    (snap_rd_data),
    .snap_rd_valid   (snap_rd_valid),
    .frame_running   (frame_running),
    .frame_slot      (frame_slot),
    .frame_cycle     (frame_cycle),
    .frame_void      (frame_void),
    .frame_ms        (frame_ms),
    .void_frame_next (void_frame_next),
    .bc_rst          (bc_rst),
    .bc_smp_valid    (bc_smp_valid),
    .bc_smp_i        (bc_smp_i),
    .bc_smp_q        (bc_smp_q),
    .bc_pass_start   (bc_pass_start)
  );

  // ---------------------------------------------------------------- descriptors
  logic        desc_valid;
  logic        desc_ready;
  logic        desc_malformed;
  logic [3:0]  desc_window;
  logic [7:0]  desc_tag;
  logic [7:0]  desc_dwell;
  logic [4:0]  desc_edge;
  logic [15:0] desc_ref_ms;
  logic [9:0]  desc_g2_init;
  logic [10:0] desc_code_index;
  logic [26:0] desc_code_frac;
  logic [26:0] desc_code_rate;
  logic [23:0] desc_carrier_start;
  logic [23:0] desc_carrier_step;

  acq_pkt_rx u_pkt_rx (
    .clk_fabric         (clk_fabric),
    .fabric_rst_n       (fabric_rst_n),
    .clk_core           (clk_core),
    .core_rst_n         (core_rst_n),
    .scan_en            (scan_en),
    .s_axis_tdata       (s_axis_tdata),
    .s_axis_tvalid      (s_axis_tvalid),
    .s_axis_tlast       (s_axis_tlast),
    .s_axis_tready      (s_axis_tready),
    .desc_valid         (desc_valid),
    .desc_ready         (desc_ready),
    .desc_malformed     (desc_malformed),
    .desc_window        (desc_window),
    .desc_tag           (desc_tag),
    .desc_dwell         (desc_dwell),
    .desc_edge          (desc_edge),
    .desc_ref_ms        (desc_ref_ms),
    .desc_g2_init       (desc_g2_init),
    .desc_code_index    (desc_code_index),
    .desc_code_frac     (desc_code_frac),
    .desc_code_rate     (desc_code_rate),
    .desc_carrier_start (desc_carrier_start),
    .desc_carrier_step  (desc_carrier_step)
  );

  // ---------------------------------------------------------------- window table
  logic                     discard_valid;
  logic [3:0]               discard_reason;
  logic [3:0]               discard_window;
  logic [7:0]               discard_tag;
  logic [WINDOWS-1:0]       win_active;
  logic [WINDOWS-1:0]       win_first;
  logic [WINDOWS-1:0]       win_edge;
  logic [WINDOWS-1:0]       win_last;
  logic [WINDOWS-1:0][7:0]  win_tag;
  logic [15:0]              active_mask;
  logic [15:0]              pending_mask;
  logic [WINDOWS-1:0][9:0]  win_g2_init;
  logic [WINDOWS-1:0][26:0] win_code_rate;
  logic [WINDOWS-1:0][23:0] win_carrier_start;
  logic [WINDOWS-1:0][23:0] win_carrier_step;
  logic [WINDOWS-1:0][10:0] win_code_index;
  logic [WINDOWS-1:0][26:0] win_code_frac;

  acq_window_table u_window_table (
    .clk_core           (clk_core),
    .core_rst_n         (core_rst_n),
    .scan_en            (scan_en),
    .frame_running      (frame_running),
    .frame_slot         (frame_slot),
    .frame_cycle        (frame_cycle),
    .frame_ms           (frame_ms),
    .void_frame_next    (void_frame_next),
    .desc_valid         (desc_valid),
    .desc_ready         (desc_ready),
    .desc_malformed     (desc_malformed),
    .desc_window        (desc_window),
    .desc_tag           (desc_tag),
    .desc_dwell         (desc_dwell),
    .desc_edge          (desc_edge),
    .desc_ref_ms        (desc_ref_ms),
    .desc_g2_init       (desc_g2_init),
    .desc_code_index    (desc_code_index),
    .desc_code_frac     (desc_code_frac),
    .desc_code_rate     (desc_code_rate),
    .desc_carrier_start (desc_carrier_start),
    .desc_carrier_step  (desc_carrier_step),
    .discard_valid      (discard_valid),
    .discard_reason     (discard_reason),
    .discard_window     (discard_window),
    .discard_tag        (discard_tag),
    .win_active         (win_active),
    .win_first          (win_first),
    .win_edge           (win_edge),
    .win_last           (win_last),
    .win_tag            (win_tag),
    .active_mask        (active_mask),
    .pending_mask       (pending_mask),
    .win_g2_init        (win_g2_init),
    .win_code_rate      (win_code_rate),
    .win_carrier_start  (win_carrier_start),
    .win_carrier_step   (win_carrier_step),
    .win_code_index     (win_code_index),
    .win_code_frac      (win_code_frac)
  );

  // A void frame raises MS_DROPPED only when it cancels a dwell.
  assign dwells_cancelled = void_frame_next && (|win_active);

  // ---------------------------------------------------------------- scheduler
  acq_sched u_sched (
    .clk_core          (clk_core),
    .core_rst_n        (core_rst_n),
    .frame_running     (frame_running),
    .frame_slot        (frame_slot),
    .frame_cycle       (frame_cycle),
    .win_active        (win_active),
    .win_g2_init       (win_g2_init),
    .win_code_rate     (win_code_rate),
    .win_carrier_start (win_carrier_start),
    .win_carrier_step  (win_carrier_step),
    .win_code_index    (win_code_index),
    .win_code_frac     (win_code_frac),
    .bc_cfg_valid      (bc_cfg_valid),
    .bc_cfg_data       (bc_cfg_data)
  );

  // ---------------------------------------------------------------- tiles
  // Broadcast runs west to east, dumps east to west; tile 0 abuts the logic.
  logic [TILES:0]                  tile_bc_rst;
  logic [TILES:0]                  tile_bc_smp_valid;
  logic [TILES:0]                  tile_bc_pass_start;
  logic [TILES:0]                  tile_bc_cfg_valid;
  logic [TILES:0][1:0]             tile_bc_smp_i;
  logic [TILES:0][1:0]             tile_bc_smp_q;
  logic [TILES:0][7:0]             tile_bc_cfg_data;

  logic [TILES:0]                  tile_dump_valid;
  logic [TILES:0][WINDOW_BITS-1:0] tile_dump_window;
  logic [TILES:0][CELL_BITS-1:0]   tile_dump_cell;
  logic [TILES:0][SUM_WIDTH-1:0]   tile_dump_i;
  logic [TILES:0][SUM_WIDTH-1:0]   tile_dump_q;

  logic [TILES:0][TILE_CHAINS-1:0] tile_scan;

  assign tile_bc_rst[0]        = bc_rst;
  assign tile_bc_smp_valid[0]  = bc_smp_valid;
  assign tile_bc_pass_start[0] = bc_pass_start;
  assign tile_bc_cfg_valid[0]  = bc_cfg_valid;
  assign tile_bc_smp_i[0]      = bc_smp_i;
  assign tile_bc_smp_q[0]      = bc_smp_q;
  assign tile_bc_cfg_data[0]   = bc_cfg_data;

  // east end of the dump chain
  assign tile_dump_valid[TILES]  = 1'b0;
  assign tile_dump_window[TILES] = '0;
  assign tile_dump_cell[TILES]   = '0;
  assign tile_dump_i[TILES]      = '0;
  assign tile_dump_q[TILES]      = '0;

  assign tile_scan[0] = scan_in[TILE_CHAINS-1:0];

  acq_tile u_tile0 (
    .clk_core          (clk_core),
    .scan_en           (scan_en),
    .scan_in           (tile_scan[0]),
    .scan_out          (tile_scan[1]),
    .bc_in_rst         (tile_bc_rst[0]),
    .bc_in_smp_valid   (tile_bc_smp_valid[0]),
    .bc_in_pass_start  (tile_bc_pass_start[0]),
    .bc_in_cfg_valid   (tile_bc_cfg_valid[0]),
    .bc_in_smp_i       (tile_bc_smp_i[0]),
    .bc_in_smp_q       (tile_bc_smp_q[0]),
    .bc_in_cfg_data    (tile_bc_cfg_data[0]),
    .bc_out_rst        (tile_bc_rst[1]),
    .bc_out_smp_valid  (tile_bc_smp_valid[1]),
    .bc_out_pass_start (tile_bc_pass_start[1]),
    .bc_out_cfg_valid  (tile_bc_cfg_valid[1]),
    .bc_out_smp_i      (tile_bc_smp_i[1]),
    .bc_out_smp_q      (tile_bc_smp_q[1]),
    .bc_out_cfg_data   (tile_bc_cfg_data[1]),
    .dump_in_valid     (tile_dump_valid[1]),
    .dump_in_window    (tile_dump_window[1]),
    .dump_in_cell      (tile_dump_cell[1]),
    .dump_in_i         (tile_dump_i[1]),
    .dump_in_q         (tile_dump_q[1]),
    .dump_out_valid    (tile_dump_valid[0]),
    .dump_out_window   (tile_dump_window[0]),
    .dump_out_cell     (tile_dump_cell[0]),
    .dump_out_i        (tile_dump_i[0]),
    .dump_out_q        (tile_dump_q[0])
  );

  acq_tile u_tile1 (
    .clk_core          (clk_core),
    .scan_en           (scan_en),
    .scan_in           (tile_scan[1]),
    .scan_out          (tile_scan[2]),
    .bc_in_rst         (tile_bc_rst[1]),
    .bc_in_smp_valid   (tile_bc_smp_valid[1]),
    .bc_in_pass_start  (tile_bc_pass_start[1]),
    .bc_in_cfg_valid   (tile_bc_cfg_valid[1]),
    .bc_in_smp_i       (tile_bc_smp_i[1]),
    .bc_in_smp_q       (tile_bc_smp_q[1]),
    .bc_in_cfg_data    (tile_bc_cfg_data[1]),
    .bc_out_rst        (tile_bc_rst[2]),
    .bc_out_smp_valid  (tile_bc_smp_valid[2]),
    .bc_out_pass_start (tile_bc_pass_start[2]),
    .bc_out_cfg_valid  (tile_bc_cfg_valid[2]),
    .bc_out_smp_i      (tile_bc_smp_i[2]),
    .bc_out_smp_q      (tile_bc_smp_q[2]),
    .bc_out_cfg_data   (tile_bc_cfg_data[2]),
    .dump_in_valid     (tile_dump_valid[2]),
    .dump_in_window    (tile_dump_window[2]),
    .dump_in_cell      (tile_dump_cell[2]),
    .dump_in_i         (tile_dump_i[2]),
    .dump_in_q         (tile_dump_q[2]),
    .dump_out_valid    (tile_dump_valid[1]),
    .dump_out_window   (tile_dump_window[1]),
    .dump_out_cell     (tile_dump_cell[1]),
    .dump_out_i        (tile_dump_i[1]),
    .dump_out_q        (tile_dump_q[1])
  );

  acq_tile u_tile2 (
    .clk_core          (clk_core),
    .scan_en           (scan_en),
    .scan_in           (tile_scan[2]),
    .scan_out          (tile_scan[3]),
    .bc_in_rst         (tile_bc_rst[2]),
    .bc_in_smp_valid   (tile_bc_smp_valid[2]),
    .bc_in_pass_start  (tile_bc_pass_start[2]),
    .bc_in_cfg_valid   (tile_bc_cfg_valid[2]),
    .bc_in_smp_i       (tile_bc_smp_i[2]),
    .bc_in_smp_q       (tile_bc_smp_q[2]),
    .bc_in_cfg_data    (tile_bc_cfg_data[2]),
    .bc_out_rst        (tile_bc_rst[3]),
    .bc_out_smp_valid  (tile_bc_smp_valid[3]),
    .bc_out_pass_start (tile_bc_pass_start[3]),
    .bc_out_cfg_valid  (tile_bc_cfg_valid[3]),
    .bc_out_smp_i      (tile_bc_smp_i[3]),
    .bc_out_smp_q      (tile_bc_smp_q[3]),
    .bc_out_cfg_data   (tile_bc_cfg_data[3]),
    .dump_in_valid     (tile_dump_valid[3]),
    .dump_in_window    (tile_dump_window[3]),
    .dump_in_cell      (tile_dump_cell[3]),
    .dump_in_i         (tile_dump_i[3]),
    .dump_in_q         (tile_dump_q[3]),
    .dump_out_valid    (tile_dump_valid[2]),
    .dump_out_window   (tile_dump_window[2]),
    .dump_out_cell     (tile_dump_cell[2]),
    .dump_out_i        (tile_dump_i[2]),
    .dump_out_q        (tile_dump_q[2])
  );

  acq_tile u_tile3 (
    .clk_core          (clk_core),
    .scan_en           (scan_en),
    .scan_in           (tile_scan[3]),
    .scan_out          (tile_scan[4]),
    .bc_in_rst         (tile_bc_rst[3]),
    .bc_in_smp_valid   (tile_bc_smp_valid[3]),
    .bc_in_pass_start  (tile_bc_pass_start[3]),
    .bc_in_cfg_valid   (tile_bc_cfg_valid[3]),
    .bc_in_smp_i       (tile_bc_smp_i[3]),
    .bc_in_smp_q       (tile_bc_smp_q[3]),
    .bc_in_cfg_data    (tile_bc_cfg_data[3]),
    .bc_out_rst        (tile_bc_rst[4]),
    .bc_out_smp_valid  (tile_bc_smp_valid[4]),
    .bc_out_pass_start (tile_bc_pass_start[4]),
    .bc_out_cfg_valid  (tile_bc_cfg_valid[4]),
    .bc_out_smp_i      (tile_bc_smp_i[4]),
    .bc_out_smp_q      (tile_bc_smp_q[4]),
    .bc_out_cfg_data   (tile_bc_cfg_data[4]),
    .dump_in_valid     (tile_dump_valid[4]),
    .dump_in_window    (tile_dump_window[4]),
    .dump_in_cell      (tile_dump_cell[4]),
    .dump_in_i         (tile_dump_i[4]),
    .dump_in_q         (tile_dump_q[4]),
    .dump_out_valid    (tile_dump_valid[3]),
    .dump_out_window   (tile_dump_window[3]),
    .dump_out_cell     (tile_dump_cell[3]),
    .dump_out_i        (tile_dump_i[3]),
    .dump_out_q        (tile_dump_q[3])
  );

  // ---------------------------------------------------------------- combiner
  logic        grid_req_read;
  logic        grid_req_write;
  logic [3:0]  grid_req_window;
  logic [8:0]  grid_req_cell;
  logic [63:0] grid_req_data;
  logic        grid_south_valid;
  logic [63:0] grid_south_data;
  logic        grid_north_valid;
  logic [63:0] grid_north_data;

  logic        peak_valid;
  logic [3:0]  peak_window;
  logic [8:0]  peak_cell;
  logic [19:0] peak_i;
  logic [19:0] peak_q;

  acq_combiner u_combiner (
    .clk              (clk_core),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .dump_valid       (tile_dump_valid[0]),
    .dump_window      (tile_dump_window[0]),
    .dump_cell        (tile_dump_cell[0]),
    .dump_i           (tile_dump_i[0]),
    .dump_q           (tile_dump_q[0]),
    .frame_running    (frame_running),
    .frame_void       (frame_void),
    .win_active       (win_active),
    .win_first        (win_first),
    .win_edge         (win_edge),
    .win_last         (win_last),
    .grid_req_read    (grid_req_read),
    .grid_req_write   (grid_req_write),
    .grid_req_window  (grid_req_window),
    .grid_req_cell    (grid_req_cell),
    .grid_req_data    (grid_req_data),
    .grid_south_valid (grid_south_valid),
    .grid_south_data  (grid_south_data),
    .grid_north_valid (grid_north_valid),
    .grid_north_data  (grid_north_data),
    .peak_valid       (peak_valid),
    .peak_window      (peak_window),
    .peak_cell        (peak_cell),
    .peak_i           (peak_i),
    .peak_q           (peak_q)
  );

  // ---------------------------------------------------------------- grid field
  // Columns count from the logic column (0) to the farthest. Rows A and B
  // face channel S, rows C and D channel N. Rows A and D hold each column's
  // bus registers and rows B and C tap them. The last two windows take rows
  // A and D of the farthest column, beside the snapshot SRAMs.
  localparam int COLUMNS = GRID_COLUMNS;
  localparam int ROWS    = 4;

  logic [COLUMNS-1:0][ROWS-1:0]        port_req_read;
  logic [COLUMNS-1:0][ROWS-1:0]        port_req_write;
  logic [COLUMNS-1:0][ROWS-1:0][3:0]   port_req_window;
  logic [COLUMNS-1:0][ROWS-1:0][8:0]   port_req_cell;
  logic [COLUMNS-1:0][ROWS-1:0][63:0]  port_req_data;
  logic [COLUMNS-1:0][ROWS-1:0]        port_ret_in_valid;
  logic [COLUMNS-1:0][ROWS-1:0][63:0]  port_ret_in_data;
  logic [COLUMNS-1:0][ROWS-1:0]        port_ret_out_valid;
  logic [COLUMNS-1:0][ROWS-1:0][63:0]  port_ret_out_data;

  assign grid_south_valid = port_ret_out_valid[0][0];
  assign grid_south_data  = port_ret_out_data[0][0];
  assign grid_north_valid = port_ret_out_valid[0][3];
  assign grid_north_data  = port_ret_out_data[0][3];

  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    for (genvar row = 0; row < ROWS; row++) begin : g_row
      // window at this place, or -1 where a snapshot SRAM stands
      localparam int  WINDOW  = (column < COLUMNS - 1) ? 4 * column + row
                              : (row == 0) ? WINDOWS - 2
                              : (row == 3) ? WINDOWS - 1
                              : -1;
      localparam int  HEAD    = (row < 2) ? 0 : 3;
      localparam int  PARTNER = (row < 2) ? 1 : 2;
      localparam bit  IS_HEAD = (row == HEAD);
      localparam bit  LAST    = (column == COLUMNS - 1);

      if (WINDOW >= 0) begin : g_port
        logic        req_in_read;
        logic        req_in_write;
        logic [3:0]  req_in_window;
        logic [8:0]  req_in_cell;
        logic [63:0] req_in_data;

        // requests: the head row takes the nearer column's head, the
        // partner row its own column's head
        if (IS_HEAD && (column == 0)) begin : g_from_combiner
          assign req_in_read   = grid_req_read;
          assign req_in_write  = grid_req_write;
          assign req_in_window = grid_req_window;
          assign req_in_cell   = grid_req_cell;
          assign req_in_data   = grid_req_data;
        end else if (IS_HEAD) begin : g_from_column
          assign req_in_read   = port_req_read[column - 1][HEAD];
          assign req_in_write  = port_req_write[column - 1][HEAD];
          assign req_in_window = port_req_window[column - 1][HEAD];
          assign req_in_cell   = port_req_cell[column - 1][HEAD];
          assign req_in_data   = port_req_data[column - 1][HEAD];
        end else begin : g_from_head
          assign req_in_read   = port_req_read[column][HEAD];
          assign req_in_write  = port_req_write[column][HEAD];
          assign req_in_window = port_req_window[column][HEAD];
          assign req_in_cell   = port_req_cell[column][HEAD];
          assign req_in_data   = port_req_data[column][HEAD];
        end

        // returns: the partner row merges the farther column's chain, then
        // the head row registers it toward the nearer column
        if (IS_HEAD && LAST) begin : g_chain_end
          assign port_ret_in_valid[column][row] = 1'b0;
          assign port_ret_in_data[column][row]  = '0;
        end else if (IS_HEAD) begin : g_from_partner
          assign port_ret_in_valid[column][row] = port_ret_out_valid[column][PARTNER];
          assign port_ret_in_data[column][row]  = port_ret_out_data[column][PARTNER];
        end else begin : g_from_farther
          assign port_ret_in_valid[column][row] = port_ret_out_valid[column + 1][HEAD];
          assign port_ret_in_data[column][row]  = port_ret_out_data[column + 1][HEAD];
        end

        acq_grid_port #(
          .WINDOW (WINDOW),
          .COLUMN (column)
        ) u_grid_port (
          .clk            (clk_core),
          .core_rst_n     (core_rst_n),
          .req_in_read    (req_in_read),
          .req_in_write   (req_in_write),
          .req_in_window  (req_in_window),
          .req_in_cell    (req_in_cell),
          .req_in_data    (req_in_data),
          .req_out_read   (port_req_read[column][row]),
          .req_out_write  (port_req_write[column][row]),
          .req_out_window (port_req_window[column][row]),
          .req_out_cell   (port_req_cell[column][row]),
          .req_out_data   (port_req_data[column][row]),
          .ret_in_valid   (port_ret_in_valid[column][row]),
          .ret_in_data    (port_ret_in_data[column][row]),
          .ret_out_valid  (port_ret_out_valid[column][row]),
          .ret_out_data   (port_ret_out_data[column][row])
        );
      end else begin : g_snapshot_place
        assign port_req_read[column][row]      = 1'b0;
        assign port_req_write[column][row]     = 1'b0;
        assign port_req_window[column][row]    = '0;
        assign port_req_cell[column][row]      = '0;
        assign port_req_data[column][row]      = '0;
        assign port_ret_in_valid[column][row]  = 1'b0;
        assign port_ret_in_data[column][row]   = '0;
        assign port_ret_out_valid[column][row] = 1'b0;
        assign port_ret_out_data[column][row]  = '0;
      end
    end
  end

  // ---------------------------------------------------------------- peak
  logic        res_beat_valid;
  logic [31:0] res_beat_data;
  logic        res_beat_last;
  logic [4:0]  res_free;
  logic        status_busy;
  logic        results_busy;
  logic        flag_result_dropped;
  logic [15:0] next_seq;

  acq_peak u_peak (
    .clk                 (clk_core),
    .core_rst_n          (core_rst_n),
    .scan_en             (scan_en),
    .peak_valid          (peak_valid),
    .peak_window         (peak_window),
    .peak_cell           (peak_cell),
    .peak_i              (peak_i),
    .peak_q              (peak_q),
    .frame_running       (frame_running),
    .frame_slot          (frame_slot),
    .frame_cycle         (frame_cycle),
    .frame_void          (frame_void),
    .frame_ms            (frame_ms),
    .win_active          (win_active),
    .win_last            (win_last),
    .win_tag             (win_tag),
    .res_beat_valid      (res_beat_valid),
    .res_beat_data       (res_beat_data),
    .res_beat_last       (res_beat_last),
    .res_free            (res_free),
    .status_busy         (status_busy),
    .results_busy        (results_busy),
    .flag_result_dropped (flag_result_dropped),
    .next_seq            (next_seq)
  );

  // ---------------------------------------------------------------- results
  acq_pkt_tx u_pkt_tx (
    .clk_fabric          (clk_fabric),
    .fabric_rst_n        (fabric_rst_n),
    .clk_core            (clk_core),
    .core_rst_n          (core_rst_n),
    .scan_en             (scan_en),
    .m_axis_tdata        (m_axis_tdata),
    .m_axis_tvalid       (m_axis_tvalid),
    .m_axis_tlast        (m_axis_tlast),
    .m_axis_tready       (m_axis_tready),
    .res_beat_valid      (res_beat_valid),
    .res_beat_data       (res_beat_data),
    .res_beat_last       (res_beat_last),
    .res_free            (res_free),
    .status_busy         (status_busy),
    .results_busy        (results_busy),
    .flag_ms_dropped     (flag_ms_dropped),
    .dropped_ms_pulse    (dropped_ms_pulse),
    .flag_result_dropped (flag_result_dropped),
    .discard_valid       (discard_valid),
    .discard_reason      (discard_reason),
    .discard_window      (discard_window),
    .discard_tag         (discard_tag),
    .capture_ms          (capture_ms),
    .next_seq            (next_seq),
    .active_mask         (active_mask),
    .pending_mask        (pending_mask)
  );

  // ---------------------------------------------------------------- scan
  // The tile chains return from tile 3; the top's own chains are stitched by
  // the flow, so their outputs are tied low here.
  assign scan_out[TILE_CHAINS-1:0]          = tile_scan[TILES];
  assign scan_out[TOP_CHAINS-1:TILE_CHAINS] = '0;

endmodule
