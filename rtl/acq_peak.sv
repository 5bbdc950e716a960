// ============================================================================
// acq_peak.sv : best and second cell per window, result packets
// ============================================================================

module acq_peak
  import acq_pkg::*;
(
  input  logic                      clk,
  input  logic                      core_rst_n,
  input  logic                      scan_en,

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

  localparam int PACKET_BEATS = 7;
  localparam int METRIC_WIDTH = RUN_WIDTH + 1;

  // A packet starts only if its last beat is presented before REPORT_END.
  localparam int LAST_START = REPORT_END - PACKET_BEATS - 2;

  // ---------------------------------------------------------------- slot 28 events
  logic housekeeping;
  logic report_start;
  logic report_end;
  logic frame_finishes;

  assign housekeeping   = frame_running && (frame_slot == 5'(HOUSEKEEP_SLOT));
  assign report_start   = housekeeping && (frame_cycle == 12'(REPORT_START));
  assign report_end     = housekeeping && (frame_cycle == 12'(REPORT_END));
  assign frame_finishes = housekeeping && !frame_void && ((win_active & win_last) != '0);

  // ---------------------------------------------------------------- window view
  // One window's entries are viewed at a time through a registered one-hot
  // select: the window of the new sum while sums arrive, the window of the
  // packet while reporting. A sum arriving in cycle X is viewed in X+1,
  // ranked in X+2 and written at edge X+3, so the next sum of its window,
  // two or more cycles later, is viewed after the update.
  logic                    best_valid   [WINDOWS];
  logic [8:0]              best_cell    [WINDOWS];
  logic [19:0]             best_i       [WINDOWS];
  logic [19:0]             best_q       [WINDOWS];
  logic                    second_valid [WINDOWS];
  logic [8:0]              second_cell  [WINDOWS];
  logic [19:0]             second_i     [WINDOWS];
  logic [19:0]             second_q     [WINDOWS];
  logic [METRIC_WIDTH-1:0] best_metric  [WINDOWS];
  logic [METRIC_WIDTH-1:0] second_metric [WINDOWS];

  logic [3:0]         packet_window;
  logic [WINDOWS-1:0] view_select;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      view_select <= '0;
    end else begin
      for (int w = 0; w < WINDOWS; w++) begin
        view_select[w] <= peak_valid ? (peak_window == 4'(w)) : (packet_window == 4'(w));
      end
    end
  end

  logic        view_best_valid;
  logic [8:0]  view_best_cell;
  logic [19:0] view_best_i;
  logic [19:0] view_best_q;
  logic        view_second_valid;
  logic [8:0]  view_second_cell;
  logic [19:0] view_second_i;
  logic [19:0] view_second_q;
  logic [METRIC_WIDTH-1:0] view_best_metric;
  logic [METRIC_WIDTH-1:0] view_second_metric;

  always_comb begin
    view_best_valid   = 1'b0;
    view_best_cell    = 9'd0;
    view_best_i       = 20'd0;
    view_best_q       = 20'd0;
    view_second_valid = 1'b0;
    view_second_cell  = 9'd0;
    view_second_i     = 20'd0;
    view_second_q     = 20'd0;
    view_best_metric   = '0;
    view_second_metric = '0;
    for (int w = 0; w < WINDOWS; w++) begin
      view_best_valid   = view_best_valid | (best_valid[w] & view_select[w]);
      view_best_cell    = view_best_cell | (best_cell[w] & {9{view_select[w]}});
      view_best_i       = view_best_i | (best_i[w] & {20{view_select[w]}});
      view_best_q       = view_best_q | (best_q[w] & {20{view_select[w]}});
      view_second_valid = view_second_valid | (second_valid[w] & view_select[w]);
      view_second_cell  = view_second_cell | (second_cell[w] & {9{view_select[w]}});
      view_second_i     = view_second_i | (second_i[w] & {20{view_select[w]}});
      view_second_q     = view_second_q | (second_q[w] & {20{view_select[w]}});
      view_best_metric   = view_best_metric | (best_metric[w] & {METRIC_WIDTH{view_select[w]}});
      view_second_metric = view_second_metric | (second_metric[w] & {METRIC_WIDTH{view_select[w]}});
    end
  end

  // ---------------------------------------------------------------- metrics
  // Metric |r_I| + |r_Q|, computed once for the new sum in the rank stage and
  // kept with each entry, so the viewed entries' metrics come from registers
  // through the window select alone. (Recomputing them from the viewed I and
  // Q put the select, the ten-way view and the metric's adders in one cycle:
  // setup -0.477 ns at held_best_metric in the top's sign-off slack report.)
  function automatic logic [METRIC_WIDTH-1:0] metric(input logic [19:0] run_i, input logic [19:0] run_q);
    logic [19:0] abs_i;
    logic [19:0] abs_q;
    abs_i  = run_i[19] ? 20'(-run_i) : run_i;
    abs_q  = run_q[19] ? 20'(-run_q) : run_q;
    metric = METRIC_WIDTH'(abs_i) + METRIC_WIDTH'(abs_q);
  endfunction

  logic                    cand_valid;
  logic [3:0]              cand_window;
  logic [8:0]              cand_cell;
  logic [19:0]             cand_i;
  logic [19:0]             cand_q;
  logic                    rank_valid;
  logic [3:0]              rank_window;
  logic [8:0]              rank_cell;
  logic [19:0]             rank_i;
  logic [19:0]             rank_q;
  logic [METRIC_WIDTH-1:0] rank_metric;
  logic                    held_best_valid;
  logic [8:0]              held_best_cell;
  logic [METRIC_WIDTH-1:0] held_best_metric;
  logic                    held_second_valid;
  logic [8:0]              held_second_cell;
  logic [METRIC_WIDTH-1:0] held_second_metric;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cand_valid <= 1'b0;
      rank_valid <= 1'b0;
    end else begin
      cand_valid <= peak_valid && (peak_window < 4'(WINDOWS));
      rank_valid <= cand_valid;
      // every sum of the last millisecond arrives before REPORT_START
      if (peak_valid) begin
        assert (!(housekeeping && (frame_cycle >= 12'(REPORT_START))));
      end
    end
  end

  always_ff @(posedge clk) begin
    cand_window        <= peak_window;
    cand_cell          <= peak_cell;
    cand_i             <= peak_i;
    cand_q             <= peak_q;
    rank_window        <= cand_window;
    rank_cell          <= cand_cell;
    rank_i             <= cand_i;
    rank_q             <= cand_q;
    rank_metric        <= metric(cand_i, cand_q);
    held_best_valid    <= view_best_valid;
    held_best_cell     <= view_best_cell;
    held_best_metric   <= view_best_metric;
    held_second_valid  <= view_second_valid;
    held_second_cell   <= view_second_cell;
    held_second_metric <= view_second_metric;
  end

  // ---------------------------------------------------------------- ranking
  // Larger metric ranks higher, and on equal metric the lower cell index.
  logic beats_best;
  logic beats_second;

  assign beats_best = !held_best_valid
                      || (rank_metric > held_best_metric)
                      || ((rank_metric == held_best_metric) && (rank_cell < held_best_cell));

  assign beats_second = !held_second_valid
                        || (rank_metric > held_second_metric)
                        || ((rank_metric == held_second_metric) && (rank_cell < held_second_cell));

  // ---------------------------------------------------------------- update
  // Every window is cleared at REPORT_END, after its packet has been written
  // or dropped and before the next frame delivers sums.
  logic [WINDOWS-1:0] take_best;
  logic [WINDOWS-1:0] take_second;

  always_comb begin
    for (int w = 0; w < WINDOWS; w++) begin
      take_best[w]   = rank_valid && (rank_window == 4'(w)) && beats_best;
      take_second[w] = rank_valid && (rank_window == 4'(w)) && (beats_best || beats_second);
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int w = 0; w < WINDOWS; w++) begin
        best_valid[w]   <= 1'b0;
        second_valid[w] <= 1'b0;
      end
    end else if (report_end) begin
      for (int w = 0; w < WINDOWS; w++) begin
        best_valid[w]   <= 1'b0;
        second_valid[w] <= 1'b0;
      end
    end else begin
      for (int w = 0; w < WINDOWS; w++) begin
        if (take_best[w]) begin
          best_valid[w]   <= 1'b1;
          second_valid[w] <= best_valid[w];
        end else if (take_second[w]) begin
          second_valid[w] <= 1'b1;
        end
      end
    end
  end

  // The entries of each window run on their own gated clocks, so they need
  // no hold multiplexers.
  for (genvar w = 0; w < WINDOWS; w++) begin : g_entry
    logic        clk_best;
    logic        clk_second;
    logic [8:0]  entry_best_cell;
    logic [19:0] entry_best_i;
    logic [19:0] entry_best_q;
    logic [8:0]  entry_second_cell;
    logic [19:0] entry_second_i;
    logic [19:0] entry_second_q;
    logic [METRIC_WIDTH-1:0] entry_best_metric;
    logic [METRIC_WIDTH-1:0] entry_second_metric;

    acq_clock_gate u_gate_best (
      .clk       (clk),
      .enable    (take_best[w]),
      .scan_en   (scan_en),
      .gated_clk (clk_best)
    );

    acq_clock_gate u_gate_second (
      .clk       (clk),
      .enable    (take_second[w]),
      .scan_en   (scan_en),
      .gated_clk (clk_second)
    );

    always_ff @(posedge clk_best) begin
      entry_best_cell <= rank_cell;
      entry_best_i    <= rank_i;
      entry_best_q    <= rank_q;
      entry_best_metric <= rank_metric;
    end

    always_ff @(posedge clk_second) begin
      if (beats_best) begin
        entry_second_cell <= entry_best_cell;
        entry_second_i    <= entry_best_i;
        entry_second_q    <= entry_best_q;
        entry_second_metric <= entry_best_metric;
      end else begin
        entry_second_cell <= rank_cell;
        entry_second_i    <= rank_i;
        entry_second_q    <= rank_q;
        entry_second_metric <= rank_metric;
      end
    end

    assign best_cell[w]   = entry_best_cell;
    assign best_i[w]      = entry_best_i;
    assign best_q[w]      = entry_best_q;
    assign second_cell[w] = entry_second_cell;
    assign second_i[w]    = entry_second_i;
    assign second_q[w]    = entry_second_q;
    assign best_metric[w]   = entry_best_metric;
    assign second_metric[w] = entry_second_metric;
  end

  // ---------------------------------------------------------------- report latch
  logic [WINDOWS-1:0]      pending;
  logic [WINDOWS-1:0][7:0] report_tag;
  logic [15:0]             report_ms;

  logic clk_report;

  acq_clock_gate u_gate_report (
    .clk       (clk),
    .enable    (report_start),
    .scan_en   (scan_en),
    .gated_clk (clk_report)
  );

  always_ff @(posedge clk_report) begin
    report_tag <= win_tag;
    report_ms  <= frame_ms;
  end

  // ---------------------------------------------------------------- packet order
  // The lowest pending window is sent first.
  logic [3:0] first_pending;
  logic [4:0] pending_count;

  always_comb begin
    first_pending = 4'd0;
    for (int w = WINDOWS - 1; w >= 0; w--) begin
      if (pending[w]) begin
        first_pending = 4'(w);
      end
    end
  end

  always_comb begin
    pending_count = 5'd0;
    for (int w = 0; w < WINDOWS; w++) begin
      pending_count = pending_count + 5'(pending[w]);
    end
  end

  // ---------------------------------------------------------------- packet control
  // res_free counts a beat from the edge that writes it, so no packet
  // starts while the last beat of the previous one is still presented.
  logic       sending;
  logic [2:0] beat;
  logic       start;

  assign start = housekeeping
                 && (pending != '0)
                 && !sending
                 && !res_beat_valid
                 && (res_free >= 5'(PACKET_BEATS))
                 && !status_busy
                 && (frame_cycle <= 12'(LAST_START));

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pending             <= '0;
      sending             <= 1'b0;
      beat                <= 3'd0;
      packet_window       <= 4'd0;
      next_seq            <= 16'd0;
      flag_result_dropped <= 1'b0;
      results_busy        <= 1'b0;
    end else begin
      flag_result_dropped <= 1'b0;
      results_busy        <= (frame_finishes && (frame_cycle <= 12'(REPORT_START))) || (pending != '0) || sending;

      if (report_start) begin
        pending <= frame_void ? '0 : (win_active & win_last);
      end else if (report_end) begin
        pending             <= '0;
        next_seq            <= next_seq + 16'(pending_count);
        flag_result_dropped <= (pending != '0);
      end else if (start) begin
        pending[first_pending] <= 1'b0;
        packet_window          <= first_pending;
        next_seq               <= next_seq + 16'd1;
        sending                <= 1'b1;
        beat                   <= 3'd0;
      end

      if (sending) begin
        beat <= beat + 3'd1;
        if (beat == 3'(PACKET_BEATS - 1)) begin
          sending <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------- beats
  logic [15:0] packet_seq;
  logic [31:0] beat_data;

  always_ff @(posedge clk) begin
    if (start) begin
      packet_seq <= next_seq;
    end
  end

  always_comb begin
    case (beat)
      3'd0:    beat_data = {4'd2, packet_window, report_tag[packet_window], report_ms};
      3'd1:    beat_data = {packet_seq, 7'd0, view_best_cell};
      3'd2:    beat_data = 32'($signed(view_best_i));
      3'd3:    beat_data = 32'($signed(view_best_q));
      3'd4:    beat_data = {23'd0, view_second_cell};
      3'd5:    beat_data = 32'($signed(view_second_i));
      default: beat_data = 32'($signed(view_second_q));
    endcase
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      res_beat_valid <= 1'b0;
      res_beat_last  <= 1'b0;
    end else begin
      res_beat_valid <= sending;
      res_beat_last  <= sending && (beat == 3'(PACKET_BEATS - 1));
    end
  end

  always_ff @(posedge clk) begin
    res_beat_data <= beat_data;
  end

endmodule
