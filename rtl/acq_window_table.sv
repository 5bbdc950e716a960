// ============================================================================
// acq_window_table.sv : window descriptors, installation and code phase
// ============================================================================

module acq_window_table
  import acq_pkg::*;
(
  input  logic                     clk_core,
  input  logic                     core_rst_n,
  input  logic                     scan_en,

  // frame
  input  logic                     frame_running,
  input  logic [4:0]               frame_slot,
  input  logic [11:0]              frame_cycle,
  input  logic [15:0]              frame_ms,
  input  logic                     void_frame_next,

  // descriptors from acq_pkt_rx
  input  logic                     desc_valid,
  output logic                     desc_ready,
  input  logic                     desc_malformed,
  input  logic [3:0]               desc_window,
  input  logic [7:0]               desc_tag,
  input  logic [7:0]               desc_dwell,
  input  logic [4:0]               desc_edge,
  input  logic [15:0]              desc_ref_ms,
  input  logic [9:0]               desc_g2_init,
  input  logic [10:0]              desc_code_index,
  input  logic [26:0]              desc_code_frac,
  input  logic [26:0]              desc_code_rate,
  input  logic [23:0]              desc_carrier_start,
  input  logic [23:0]              desc_carrier_step,

  // discarded descriptors
  output logic                     discard_valid,
  output logic [3:0]               discard_reason,
  output logic [3:0]               discard_window,
  output logic [7:0]               discard_tag,

  // window flags of the frame
  output logic [WINDOWS-1:0]       win_active,
  output logic [WINDOWS-1:0]       win_first,
  output logic [WINDOWS-1:0]       win_edge,
  output logic [WINDOWS-1:0]       win_last,
  output logic [WINDOWS-1:0][7:0]  win_tag,
  output logic [15:0]              active_mask,
  output logic [15:0]              pending_mask,

  // lane parameters of the frame
  output logic [WINDOWS-1:0][9:0]  win_g2_init,
  output logic [WINDOWS-1:0][26:0] win_code_rate,
  output logic [WINDOWS-1:0][23:0] win_carrier_start,
  output logic [WINDOWS-1:0][23:0] win_carrier_step,
  output logic [WINDOWS-1:0][10:0] win_code_index,
  output logic [WINDOWS-1:0][26:0] win_code_frac
);

  localparam int W = WINDOWS;

  localparam int REASON_FULL      = 1;
  localparam int REASON_MALFORMED = 2;
  localparam int EDGE_PERIOD      = 20;
  localparam int MUL_STEPS        = 16;

  // The scheduler starts to read the lane parameters for slot 0 shortly
  // before CFG_START_HK, so the computation must end well ahead of it.
  localparam int COMPUTE_DEADLINE = CFG_START_HK - 32;

  // --------------------------------------------------------------------------
  // Stored descriptors
  // --------------------------------------------------------------------------

  logic [W-1:0]       pend_valid;
  logic [W-1:0][7:0]  pend_dwell;
  logic [W-1:0][15:0] pend_ref_ms;

  logic [W-1:0][7:0]  act_remaining;
  logic [W-1:0][4:0]  act_edge;
  logic [W-1:0][15:0] act_ref_ms;
  logic [W-1:0][10:0] act_ref_index;
  logic [W-1:0][26:0] act_ref_frac;

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  typedef enum logic [3:0] {
    SEQ_IDLE,
    SEQ_INSTALL,
    SEQ_SELECT,
    SEQ_LOAD,
    SEQ_MULTIPLY,
    SEQ_SCALE_LOW,
    SEQ_SCALE_HIGH,
    SEQ_ADD_FRAC,
    SEQ_ADD_INDEX,
    SEQ_STORE
  } seq_state_t;

  seq_state_t  seq;
  logic [3:0]  seq_window;
  logic [W-1:0] read_select;
  logic [3:0]  seq_step;
  logic [15:0] m_next;
  logic        install_start;
  logic        seq_last_window;
  logic        window_clear;
  logic        window_advance;
  logic        fetch_valid;

  assign install_start = frame_running && (frame_slot == 5'(HOUSEKEEP_SLOT)) && (frame_cycle == 12'(INSTALL_CYCLE - 1));
  assign seq_last_window = (seq_window == 4'(W - 1));

  always_comb begin
    window_clear = 1'b0;
    window_advance = 1'b0;
    case (seq)
      SEQ_IDLE: begin
        window_clear = install_start;
      end
      SEQ_INSTALL: begin
        window_clear = seq_last_window;
        window_advance = !seq_last_window;
      end
      SEQ_SELECT: begin
        window_advance = !win_active[seq_window] && !seq_last_window;
      end
      SEQ_STORE: begin
        window_advance = !seq_last_window;
      end
      default: begin
      end
    endcase
  end

  // read_select is seq_window in one-hot form. It drives only the wide read
  // multiplexers, so their load stays off the sequencer's own paths.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      seq_window <= '0;
      read_select <= W'(1);
    end else if (window_clear) begin
      seq_window <= '0;
      read_select <= W'(1);
    end else if (window_advance) begin
      seq_window <= seq_window + 4'd1;
      read_select <= {read_select[W-2:0], 1'b0};
    end
  end

  // Read multiplexers
  logic [15:0] read_pend_ref_ms;
  logic [15:0] read_ref_ms;
  logic [25:0] read_rate;
  logic [4:0]  read_edge;
  logic [10:0] read_ref_index;
  logic [26:0] read_ref_frac;

  always_comb begin
    read_pend_ref_ms = '0;
    read_ref_ms = '0;
    read_rate = '0;
    read_edge = '0;
    read_ref_index = '0;
    read_ref_frac = '0;
    for (int w = 0; w < W; w++) begin
      read_pend_ref_ms = read_pend_ref_ms | (pend_ref_ms[w] & {16{read_select[w]}});
      read_ref_ms = read_ref_ms | (act_ref_ms[w] & {16{read_select[w]}});
      read_rate = read_rate | (win_code_rate[w][25:0] & {26{read_select[w]}});
      read_edge = read_edge | (act_edge[w] & {5{read_select[w]}});
      read_ref_index = read_ref_index | (act_ref_index[w] & {11{read_select[w]}});
      read_ref_frac = read_ref_frac | (act_ref_frac[w] & {27{read_select[w]}});
    end
  end

  // Descriptors are held from the first installation fetch to the last
  // installation write, so each one sees the entry as installation left it.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      seq <= SEQ_IDLE;
      seq_step <= '0;
      desc_ready <= 1'b0;
    end else begin
      if (frame_running && (frame_slot == 5'(HOUSEKEEP_SLOT)) && (frame_cycle == 12'(COMPUTE_DEADLINE))) begin
        assert (seq == SEQ_IDLE);
      end
      if (void_frame_next) begin
        assert (seq == SEQ_IDLE);
      end
      assert (read_select == (W'(1) << seq_window));
      desc_ready <= !(install_start || (seq == SEQ_INSTALL) || fetch_valid);
      case (seq)
        SEQ_IDLE: begin
          if (install_start) begin
            seq <= SEQ_INSTALL;
          end
        end
        SEQ_INSTALL: begin
          if (seq_last_window) begin
            seq <= SEQ_SELECT;
          end
        end
        SEQ_SELECT: begin
          if (win_active[seq_window]) begin
            seq <= SEQ_LOAD;
          end else if (seq_last_window) begin
            seq <= SEQ_IDLE;
          end
        end
        SEQ_LOAD: begin
          seq <= SEQ_MULTIPLY;
          seq_step <= '0;
        end
        SEQ_MULTIPLY: begin
          seq_step <= seq_step + 4'd1;
          if (seq_step == 4'(MUL_STEPS - 1)) begin
            seq <= SEQ_SCALE_LOW;
          end
        end
        SEQ_SCALE_LOW: begin
          seq <= SEQ_SCALE_HIGH;
        end
        SEQ_SCALE_HIGH: begin
          seq <= SEQ_ADD_FRAC;
        end
        SEQ_ADD_FRAC: begin
          seq <= SEQ_ADD_INDEX;
        end
        SEQ_ADD_INDEX: begin
          seq <= SEQ_STORE;
        end
        SEQ_STORE: begin
          if (seq_last_window) begin
            seq <= SEQ_IDLE;
          end else begin
            seq <= SEQ_SELECT;
          end
        end
        default: begin
          seq <= SEQ_IDLE;
        end
      endcase
    end
  end

  // Wide registers run on gated clocks instead of hold multiplexers, because
  // the kit has no enable flip-flop. Reset opens every gate, as scan_en does.

  // m_next from the start of installation to the last store
  logic clk_m_next;

  acq_clock_gate u_gate_m_next (
    .clk       (clk_core),
    .enable    (((seq == SEQ_IDLE) && install_start) || !core_rst_n),
    .scan_en   (scan_en),
    .gated_clk (clk_m_next)
  );

  always_ff @(posedge clk_m_next or negedge core_rst_n) begin
    if (!core_rst_n) begin
      m_next <= '0;
    end else begin
      m_next <= frame_ms + 16'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Installation pipeline
  // --------------------------------------------------------------------------

  // One window enters per cycle: fetch its entries, decide, then write. The
  // fetch and apply registers load on every cycle, because they are read
  // only in the cycle that fetch_valid and apply_valid mark.
  logic [3:0]  fetch_window;
  logic [15:0] fetch_ref_ms;
  logic        fetch_pending;
  logic        fetch_stays;
  logic        apply_valid;
  logic [3:0]  apply_window;
  logic        apply_installs;
  logic        apply_stays;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fetch_valid <= 1'b0;
      fetch_window <= '0;
      fetch_ref_ms <= '0;
      fetch_pending <= 1'b0;
      fetch_stays <= 1'b0;
      apply_valid <= 1'b0;
      apply_window <= '0;
      apply_installs <= 1'b0;
      apply_stays <= 1'b0;
    end else begin
      fetch_valid <= (seq == SEQ_INSTALL);
      fetch_window <= seq_window;
      fetch_ref_ms <= read_pend_ref_ms;
      fetch_pending <= pend_valid[seq_window];
      fetch_stays <= win_active[seq_window] && !win_last[seq_window];
      apply_valid <= fetch_valid;
      apply_window <= fetch_window;
      apply_stays <= fetch_stays;
      apply_installs <= !fetch_stays && fetch_pending && (16'(m_next - fetch_ref_ms) < 16'h8000);
    end
  end

  // --------------------------------------------------------------------------
  // Serial code phase and bit-edge remainder
  // --------------------------------------------------------------------------

  // With A = 4092 R' and R' = R mod 2^26, d A mod (2046 x 2^27) equals
  // 2046 x ((2 R' d) mod 2^27), so the multiply runs modulo 2^27 and the
  // product is scaled by 2046 = 2^11 - 2 afterwards.
  logic [15:0] select_ref_ms;
  logic [25:0] select_rate;
  logic [4:0]  select_edge;
  logic [10:0] select_ref_index;
  logic [26:0] select_ref_frac;
  logic [15:0] mul_distance;
  logic [26:0] mul_product;
  logic [4:0]  edge_remainder;
  logic [5:0]  edge_partial;
  logic [26:0] mul_partial;
  logic [19:0] scale_low;
  logic [18:0] scale_high;
  logic [27:0] frac_sum;
  logic [11:0] index_sum;
  logic [10:0] index_wrapped;
  logic        edge_hit;
  logic        clk_select;
  logic        clk_multiply;

  assign mul_partial = {mul_product[25:0], 1'b0} + (mul_distance[15] ? {select_rate, 1'b0} : 27'd0);
  assign edge_partial = {edge_remainder, mul_distance[15]};
  assign index_wrapped = (index_sum >= 12'(HALF_CHIPS)) ? 11'(index_sum - 12'(HALF_CHIPS)) : index_sum[10:0];
  assign edge_hit = (select_edge < 5'(EDGE_PERIOD)) && (edge_remainder == select_edge);

  // operands of one window
  acq_clock_gate u_gate_select (
    .clk       (clk_core),
    .enable    ((seq == SEQ_SELECT) || !core_rst_n),
    .scan_en   (scan_en),
    .gated_clk (clk_select)
  );

  always_ff @(posedge clk_select or negedge core_rst_n) begin
    if (!core_rst_n) begin
      select_ref_ms <= '0;
      select_rate <= '0;
      select_edge <= '0;
      select_ref_index <= '0;
      select_ref_frac <= '0;
    end else begin
      select_ref_ms <= read_ref_ms;
      select_rate <= read_rate;
      select_edge <= read_edge;
      select_ref_index <= read_ref_index;
      select_ref_frac <= read_ref_frac;
    end
  end

  // multiply and remainder steps
  acq_clock_gate u_gate_multiply (
    .clk       (clk_core),
    .enable    ((seq == SEQ_LOAD) || (seq == SEQ_MULTIPLY) || !core_rst_n),
    .scan_en   (scan_en),
    .gated_clk (clk_multiply)
  );

  always_ff @(posedge clk_multiply or negedge core_rst_n) begin
    if (!core_rst_n) begin
      mul_distance <= '0;
      mul_product <= '0;
      edge_remainder <= '0;
    end else if (seq == SEQ_LOAD) begin
      mul_distance <= m_next - select_ref_ms;
      mul_product <= '0;
      edge_remainder <= '0;
    end else begin
      mul_product <= mul_partial;
      mul_distance <= {mul_distance[14:0], 1'b0};
      if (edge_partial >= 6'(EDGE_PERIOD)) begin
        edge_remainder <= 5'(edge_partial - 6'(EDGE_PERIOD));
      end else begin
        edge_remainder <= edge_partial[4:0];
      end
    end
  end

  // The scaling and sum stages load on every cycle. Their operands stay
  // fixed from the last multiply step to the store, so each stage holds its
  // final value one cycle after the stage before it, in time for SEQ_STORE.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      scale_low <= '0;
      scale_high <= '0;
      frac_sum <= '0;
      index_sum <= '0;
    end else begin
      scale_low <= {1'b0, mul_product[7:0], 11'd0} - {1'b0, mul_product[17:0], 1'b0};
      scale_high <= mul_product[26:8] - {10'd0, mul_product[26:18]} - {18'd0, scale_low[19]};
      frac_sum <= {1'b0, select_ref_frac} + {1'b0, scale_high[7:0], scale_low[18:0]};
      index_sum <= {1'b0, select_ref_index} + {1'b0, scale_high[18:8]} + {11'd0, frac_sum[27]};
    end
  end

  // --------------------------------------------------------------------------
  // Descriptor intake
  // --------------------------------------------------------------------------

  logic         desc_accept;
  logic         desc_full;
  logic [W-1:0] desc_select;
  logic         desc_write;

  always_comb begin
    for (int w = 0; w < W; w++) begin
      desc_select[w] = (desc_window == 4'(w));
    end
  end

  assign desc_accept = desc_valid && desc_ready;
  assign desc_full = |(pend_valid & desc_select);
  assign desc_write = desc_accept && !desc_malformed && !desc_full;

  // The reason, window and tag load on every cycle, because the
  // transmitter reads them only with discard_valid.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      discard_valid <= 1'b0;
      discard_reason <= '0;
      discard_window <= '0;
      discard_tag <= '0;
    end else begin
      if (desc_accept) begin
        assert (desc_malformed || (desc_select != '0));
        assert (!(fetch_valid || apply_valid));
      end
      discard_valid <= desc_accept && (desc_malformed || desc_full);
      discard_reason <= desc_malformed ? 4'(REASON_MALFORMED) : 4'(REASON_FULL);
      discard_window <= desc_window;
      discard_tag <= desc_tag;
    end
  end

  // --------------------------------------------------------------------------
  // Window entries
  // --------------------------------------------------------------------------

  logic [W-1:0] pend_write;
  logic [W-1:0] install_write;
  logic [W-1:0] count_write;
  logic [W-1:0] phase_write;

  assign pend_write = desc_write ? desc_select : '0;

  always_comb begin
    for (int w = 0; w < W; w++) begin
      install_write[w] = apply_valid && (apply_window == 4'(w)) && apply_installs;
      count_write[w] = apply_valid && (apply_window == 4'(w)) && (apply_installs || apply_stays);
      phase_write[w] = (seq == SEQ_STORE) && (seq_window == 4'(w));
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pend_valid <= '0;
    end else begin
      if (pend_write != '0) begin
        assert ((pend_write & (pend_write - 1'b1)) == '0);
      end
      for (int w = 0; w < W; w++) begin
        if (install_write[w]) begin
          pend_valid[w] <= 1'b0;
        end
        if (pend_write[w]) begin
          pend_valid[w] <= 1'b1;
        end
      end
    end
  end

  // gated entries of each window
  for (genvar w = 0; w < W; w++) begin : g_window
    logic        clk_pend;
    logic        clk_install;
    logic        clk_count;
    logic        clk_phase;
    logic [7:0]  entry_pend_tag;
    logic [7:0]  entry_pend_dwell;
    logic [4:0]  entry_pend_edge;
    logic [15:0] entry_pend_ref_ms;
    logic [9:0]  entry_pend_g2_init;
    logic [10:0] entry_pend_code_index;
    logic [26:0] entry_pend_code_frac;
    logic [26:0] entry_pend_code_rate;
    logic [23:0] entry_pend_carrier_start;
    logic [23:0] entry_pend_carrier_step;
    logic [7:0]  entry_tag;
    logic [7:0]  entry_remaining;
    logic [4:0]  entry_edge;
    logic [15:0] entry_ref_ms;
    logic [10:0] entry_ref_index;
    logic [26:0] entry_ref_frac;
    logic [9:0]  entry_g2_init;
    logic [26:0] entry_code_rate;
    logic [23:0] entry_carrier_start;
    logic [23:0] entry_carrier_step;
    logic [10:0] entry_code_index;
    logic [26:0] entry_code_frac;

    // pending descriptor
    acq_clock_gate u_gate_pend (
      .clk       (clk_core),
      .enable    (pend_write[w] || !core_rst_n),
      .scan_en   (scan_en),
      .gated_clk (clk_pend)
    );

    always_ff @(posedge clk_pend or negedge core_rst_n) begin
      if (!core_rst_n) begin
        entry_pend_tag <= '0;
        entry_pend_dwell <= '0;
        entry_pend_edge <= '0;
        entry_pend_ref_ms <= '0;
        entry_pend_g2_init <= '0;
        entry_pend_code_index <= '0;
        entry_pend_code_frac <= '0;
        entry_pend_code_rate <= '0;
        entry_pend_carrier_start <= '0;
        entry_pend_carrier_step <= '0;
      end else begin
        entry_pend_tag <= desc_tag;
        entry_pend_dwell <= desc_dwell;
        entry_pend_edge <= desc_edge;
        entry_pend_ref_ms <= desc_ref_ms;
        entry_pend_g2_init <= desc_g2_init;
        entry_pend_code_index <= desc_code_index;
        entry_pend_code_frac <= desc_code_frac;
        entry_pend_code_rate <= desc_code_rate;
        entry_pend_carrier_start <= desc_carrier_start;
        entry_pend_carrier_step <= desc_carrier_step;
      end
    end

    // active descriptor, written at installation
    acq_clock_gate u_gate_install (
      .clk       (clk_core),
      .enable    (install_write[w] || !core_rst_n),
      .scan_en   (scan_en),
      .gated_clk (clk_install)
    );

    always_ff @(posedge clk_install or negedge core_rst_n) begin
      if (!core_rst_n) begin
        entry_tag <= '0;
        entry_edge <= '0;
        entry_ref_ms <= '0;
        entry_ref_index <= '0;
        entry_ref_frac <= '0;
        entry_g2_init <= '0;
        entry_code_rate <= '0;
        entry_carrier_start <= '0;
        entry_carrier_step <= '0;
      end else begin
        entry_tag <= entry_pend_tag;
        entry_edge <= entry_pend_edge;
        entry_ref_ms <= entry_pend_ref_ms;
        entry_ref_index <= entry_pend_code_index;
        entry_ref_frac <= entry_pend_code_frac;
        entry_g2_init <= entry_pend_g2_init;
        entry_code_rate <= entry_pend_code_rate;
        entry_carrier_start <= entry_pend_carrier_start;
        entry_carrier_step <= entry_pend_carrier_step;
      end
    end

    // milliseconds left in the dwell
    acq_clock_gate u_gate_count (
      .clk       (clk_core),
      .enable    (count_write[w] || !core_rst_n),
      .scan_en   (scan_en),
      .gated_clk (clk_count)
    );

    always_ff @(posedge clk_count or negedge core_rst_n) begin
      if (!core_rst_n) begin
        entry_remaining <= '0;
      end else if (apply_installs) begin
        entry_remaining <= entry_pend_dwell;
      end else begin
        entry_remaining <= entry_remaining - 8'd1;
      end
    end

    // code phase of the next millisecond
    acq_clock_gate u_gate_phase (
      .clk       (clk_core),
      .enable    (phase_write[w] || !core_rst_n),
      .scan_en   (scan_en),
      .gated_clk (clk_phase)
    );

    always_ff @(posedge clk_phase or negedge core_rst_n) begin
      if (!core_rst_n) begin
        entry_code_index <= '0;
        entry_code_frac <= '0;
      end else begin
        entry_code_index <= index_wrapped;
        entry_code_frac <= frac_sum[26:0];
      end
    end

    assign pend_dwell[w] = entry_pend_dwell;
    assign pend_ref_ms[w] = entry_pend_ref_ms;
    assign act_remaining[w] = entry_remaining;
    assign act_edge[w] = entry_edge;
    assign act_ref_ms[w] = entry_ref_ms;
    assign act_ref_index[w] = entry_ref_index;
    assign act_ref_frac[w] = entry_ref_frac;
    assign win_tag[w] = entry_tag;
    assign win_g2_init[w] = entry_g2_init;
    assign win_code_rate[w] = entry_code_rate;
    assign win_carrier_start[w] = entry_carrier_start;
    assign win_carrier_step[w] = entry_carrier_step;
    assign win_code_index[w] = entry_code_index;
    assign win_code_frac[w] = entry_code_frac;
  end

  // --------------------------------------------------------------------------
  // Frame flags
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      win_active <= '0;
      win_first <= '0;
      win_edge <= '0;
      win_last <= '0;
    end else begin
      for (int w = 0; w < W; w++) begin

        // install, continue or end the dwell
        if (apply_valid && (apply_window == 4'(w))) begin
          if (apply_installs) begin
            win_active[w] <= 1'b1;
            win_first[w] <= 1'b1;
            win_last[w] <= (pend_dwell[w] == 8'd1);
          end else if (apply_stays) begin
            win_first[w] <= 1'b0;
            win_last[w] <= (act_remaining[w] == 8'd2);
          end else begin
            win_active[w] <= 1'b0;
            win_first[w] <= 1'b0;
            win_last[w] <= 1'b0;
          end
          win_edge[w] <= 1'b0;
        end

        // bit edge of the next millisecond
        if (phase_write[w]) begin
          win_edge[w] <= edge_hit;
        end
      end

      // A void frame cancels every dwell without a result.
      if (void_frame_next) begin
        win_active <= '0;
        win_first <= '0;
        win_edge <= '0;
        win_last <= '0;
      end
    end
  end

  assign active_mask = 16'(win_active);
  assign pending_mask = 16'(pend_valid);

endmodule
