// ============================================================================
// acq_peak.sv : best and second cell per window, result packets
// ============================================================================

module acq_peak
  import acq_pkg::*;
(
  input  logic                      clk,
  input  logic                      core_rst_n,

  // new running sums from the combiner
  input  logic                      peak_valid,
  input  logic [3:0]                peak_window,
  input  logic [8:0]                peak_cell,
  input  logic [19:0]               peak_i,
  input  logic [19:0]               peak_q,

  // frame control
  input  logic                      frame_running,
  input  logic [4:0]                frame_slot,
  input  logic [11:0]               frame_cycle,
  input  logic                      frame_void,
  input  logic [15:0]               frame_ms,
  input  logic [WINDOWS-1:0]        win_active,
  input  logic [WINDOWS-1:0]        win_last,
  input  logic [WINDOWS-1:0][7:0]   win_tag,

  // result transmitter
  output logic                      res_beat_valid,
  output logic [31:0]               res_beat_data,
  output logic                      res_beat_last,
  input  logic [4:0]                res_free,
  input  logic                      status_busy,
  output logic                      results_busy,
  output logic                      flag_result_dropped,
  output logic [15:0]               next_seq
);

endmodule
