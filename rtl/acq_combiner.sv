// ============================================================================
// acq_combiner.sv : differential combiner, grid cell read-modify-write
// ============================================================================

module acq_combiner
  import acq_pkg::*;
(
  input  logic                clk,
  input  logic                core_rst_n,

  // dump chain from tile 0
  input  logic                dump_valid,
  input  logic [3:0]          dump_window,
  input  logic [8:0]          dump_cell,
  input  logic [16:0]         dump_i,
  input  logic [16:0]         dump_q,

  // frame control
  input  logic                frame_running,
  input  logic                frame_void,
  input  logic [WINDOWS-1:0]  win_active,
  input  logic [WINDOWS-1:0]  win_first,
  input  logic [WINDOWS-1:0]  win_edge,
  input  logic [WINDOWS-1:0]  win_last,

  // grid request bus, to column 0 of channels S and N
  output logic                grid_req_read,
  output logic                grid_req_write,
  output logic [3:0]          grid_req_window,
  output logic [8:0]          grid_req_cell,
  output logic [63:0]         grid_req_data,

  // grid return chains from column 0
  input  logic                grid_south_valid,
  input  logic [63:0]         grid_south_data,
  input  logic                grid_north_valid,
  input  logic [63:0]         grid_north_data,

  // new running sums of the last millisecond
  output logic                peak_valid,
  output logic [3:0]          peak_window,
  output logic [8:0]          peak_cell,
  output logic [19:0]         peak_i,
  output logic [19:0]         peak_q
);

endmodule
