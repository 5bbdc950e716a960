// ============================================================================
// acq_dump_probe.sv : dump chain trace of lane sends and combiner captures
// ============================================================================

module acq_dump_probe
  import acq_pkg::*;
#(
  parameter string EVENT = "depart"
) (
  input logic                   clk,
  input logic                   rst,
  input logic                   valid,
  input logic [WINDOW_BITS-1:0] window,
  input logic [CELL_BITS-1:0]   cell_index,
  input logic [SUM_WIDTH-1:0]   sum_i,
  input logic [SUM_WIDTH-1:0]   sum_q
);

  bit     enabled    = 1'b0;
  bit     reset_seen = 1'b0;
  longint cycle      = 0;

  initial begin
    enabled = $test$plusargs("dump_trace");
  end

  // rising clk_core edges since time 0, equal in every probe
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // The falling edge sees the registers as they stand in the cycle. Sends
  // before the first reset come from an uncleared lane and are left out.
  always @(negedge clk) begin
    if (enabled && reset_seen && !rst && valid) begin
      $display("dump_trace %s %m cycle=%0d window=%0d cell=%0d i=%0d q=%0d",
               EVENT, cycle, window, cell_index, sum_i, sum_q);
    end
  end

  final begin
    if (enabled && EVENT == "arrive") begin
      $display("dump_trace end cycle=%0d", cycle);
    end
  end

endmodule

// ---------------------------------------------------------------- lane dump register
// The word in dump_i[0] leaves at the edge that ends a cycle with word_send.
bind acq_lane acq_dump_probe #(.EVENT("depart")) u_dump_probe (
  .clk        (clk),
  .rst        (rst),
  .valid      (word_send),
  .window     (dump_window),
  .cell_index ({dump_bin, dump_group, word_tap}),
  .sum_i      (dump_i[0]),
  .sum_q      (dump_q[0])
);

// ---------------------------------------------------------------- combiner input register
bind acq_combiner acq_dump_probe #(.EVENT("arrive")) u_dump_probe (
  .clk        (clk),
  .rst        (!core_rst_n),
  .valid      (in_valid),
  .window     (in_window),
  .cell_index (in_cell),
  .sum_i      (in_i),
  .sum_q      (in_q)
);
