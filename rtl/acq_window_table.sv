// ============================================================================
// acq_window_table.sv : window descriptors, installation and code phase
// ============================================================================

module acq_window_table
  import acq_pkg::*;
(
  input  logic                     clk_core,
  input  logic                     core_rst_n,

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
  logic [W-1:0][7:0]  pend_tag;
  logic [W-1:0][7:0]  pend_dwell;
  logic [W-1:0][4:0]  pend_edge;
  logic [W-1:0][15:0] pend_ref_ms;
  logic [W-1:0][9:0]  pend_g2_init;
  logic [W-1:0][10:0] pend_code_index;
  logic [W-1:0][26:0] pend_code_frac;
  logic [W-1:0][26:0] pend_code_rate;
  logic [W-1:0][23:0] pend_carrier_start;
  logic [W-1:0][23:0] pend_carrier_step;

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
      m_next <= '0;
      desc_ready <= 1'b0;
    end else begin
      if (frame_running && (frame_slot == 5'(HOUSEKEEP_SLOT)) && (frame_cycle == 12'(COMPUTE_DEADLINE))) begin
        assert (seq == SEQ_IDLE);
      end
      assert (!(void_frame_next && (seq != SEQ_IDLE)));
      assert (read_select == (W'(1) << seq_window));
      desc_ready <= !(install_start || (seq == SEQ_INSTALL) || fetch_valid);
      case (seq)
        SEQ_IDLE: begin
          if (install_start) begin
            seq <= SEQ_INSTALL;
            m_next <= frame_ms + 16'd1;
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

  // --------------------------------------------------------------------------
  // Installation pipeline
  // --------------------------------------------------------------------------

  // One window enters per cycle: fetch its entries, decide, then write.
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
      if (seq == SEQ_INSTALL) begin
        fetch_window <= seq_window;
        fetch_ref_ms <= read_pend_ref_ms;
        fetch_pending <= pend_valid[seq_window];
        fetch_stays <= win_active[seq_window] && !win_last[seq_window];
      end
      apply_valid <= fetch_valid;
      if (fetch_valid) begin
        apply_window <= fetch_window;
        apply_stays <= fetch_stays;
        apply_installs <= !fetch_stays && fetch_pending && (16'(m_next - fetch_ref_ms) < 16'h8000);
      end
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
  logic [26:0] mul_rate;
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

  assign mul_partial = {mul_product[25:0], 1'b0} + (mul_distance[15] ? mul_rate : 27'd0);
  assign edge_partial = {edge_remainder, mul_distance[15]};
  assign index_wrapped = (index_sum >= 12'(HALF_CHIPS)) ? 11'(index_sum - 12'(HALF_CHIPS)) : index_sum[10:0];
  assign edge_hit = (select_edge < 5'(EDGE_PERIOD)) && (edge_remainder == select_edge);

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      select_ref_ms <= '0;
      select_rate <= '0;
      select_edge <= '0;
      select_ref_index <= '0;
      select_ref_frac <= '0;
      mul_distance <= '0;
      mul_rate <= '0;
      mul_product <= '0;
      edge_remainder <= '0;
      scale_low <= '0;
      scale_high <= '0;
      frac_sum <= '0;
      index_sum <= '0;
    end else begin
      case (seq)
        SEQ_SELECT: begin
          select_ref_ms <= read_ref_ms;
          select_rate <= read_rate;
          select_edge <= read_edge;
          select_ref_index <= read_ref_index;
          select_ref_frac <= read_ref_frac;
        end
        SEQ_LOAD: begin
          mul_distance <= m_next - select_ref_ms;
          mul_rate <= {select_rate, 1'b0};
          mul_product <= '0;
          edge_remainder <= '0;
        end
        SEQ_MULTIPLY: begin
          mul_product <= mul_partial;
          mul_distance <= {mul_distance[14:0], 1'b0};
          if (edge_partial >= 6'(EDGE_PERIOD)) begin
            edge_remainder <= 5'(edge_partial - 6'(EDGE_PERIOD));
          end else begin
            edge_remainder <= edge_partial[4:0];
          end
        end
        SEQ_SCALE_LOW: begin
          scale_low <= {1'b0, mul_product[7:0], 11'd0} - {1'b0, mul_product[17:0], 1'b0};
        end
        SEQ_SCALE_HIGH: begin
          scale_high <= mul_product[26:8] - {10'd0, mul_product[26:18]} - {18'd0, scale_low[19]};
        end
        SEQ_ADD_FRAC: begin
          frac_sum <= {1'b0, select_ref_frac} + {1'b0, scale_high[7:0], scale_low[18:0]};
        end
        SEQ_ADD_INDEX: begin
          index_sum <= {1'b0, select_ref_index} + {1'b0, scale_high[18:8]} + {11'd0, frac_sum[27]};
        end
        default: begin
        end
      endcase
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

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      discard_valid <= 1'b0;
      discard_reason <= '0;
      discard_window <= '0;
      discard_tag <= '0;
    end else begin
      assert (!desc_accept || desc_malformed || (desc_select != '0));
      assert (!(desc_accept && (fetch_valid || apply_valid)));
      discard_valid <= desc_accept && (desc_malformed || desc_full);
      if (desc_accept && (desc_malformed || desc_full)) begin
        discard_reason <= desc_malformed ? 4'(REASON_MALFORMED) : 4'(REASON_FULL);
        discard_window <= desc_window;
        discard_tag <= desc_tag;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pending entries
  // --------------------------------------------------------------------------

  logic [W-1:0] pend_write;

  assign pend_write = desc_write ? desc_select : '0;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pend_valid <= '0;
      pend_tag <= '0;
      pend_dwell <= '0;
      pend_edge <= '0;
      pend_ref_ms <= '0;
      pend_g2_init <= '0;
      pend_code_index <= '0;
      pend_code_frac <= '0;
      pend_code_rate <= '0;
      pend_carrier_start <= '0;
      pend_carrier_step <= '0;
    end else begin
      assert ((pend_write & (pend_write - 1'b1)) == '0);
      for (int w = 0; w < W; w++) begin
        if (apply_valid && (apply_window == 4'(w)) && apply_installs) begin
          pend_valid[w] <= 1'b0;
        end
        if (pend_write[w]) begin
          pend_valid[w] <= 1'b1;
          pend_tag[w] <= desc_tag;
          pend_dwell[w] <= desc_dwell;
          pend_edge[w] <= desc_edge;
          pend_ref_ms[w] <= desc_ref_ms;
          pend_g2_init[w] <= desc_g2_init;
          pend_code_index[w] <= desc_code_index;
          pend_code_frac[w] <= desc_code_frac;
          pend_code_rate[w] <= desc_code_rate;
          pend_carrier_start[w] <= desc_carrier_start;
          pend_carrier_step[w] <= desc_carrier_step;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Active entries and frame flags
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      win_active <= '0;
      win_first <= '0;
      win_edge <= '0;
      win_last <= '0;
      win_tag <= '0;
      act_remaining <= '0;
      act_edge <= '0;
      act_ref_ms <= '0;
      act_ref_index <= '0;
      act_ref_frac <= '0;
      win_g2_init <= '0;
      win_code_rate <= '0;
      win_carrier_start <= '0;
      win_carrier_step <= '0;
      win_code_index <= '0;
      win_code_frac <= '0;
    end else begin
      for (int w = 0; w < W; w++) begin

        // install, continue or end the dwell
        if (apply_valid && (apply_window == 4'(w))) begin
          if (apply_installs) begin
            win_active[w] <= 1'b1;
            win_first[w] <= 1'b1;
            win_last[w] <= (pend_dwell[w] == 8'd1);
            win_tag[w] <= pend_tag[w];
            act_remaining[w] <= pend_dwell[w];
            act_edge[w] <= pend_edge[w];
            act_ref_ms[w] <= pend_ref_ms[w];
            act_ref_index[w] <= pend_code_index[w];
            act_ref_frac[w] <= pend_code_frac[w];
            win_g2_init[w] <= pend_g2_init[w];
            win_code_rate[w] <= pend_code_rate[w];
            win_carrier_start[w] <= pend_carrier_start[w];
            win_carrier_step[w] <= pend_carrier_step[w];
          end else if (apply_stays) begin
            win_first[w] <= 1'b0;
            win_last[w] <= (act_remaining[w] == 8'd2);
            act_remaining[w] <= act_remaining[w] - 8'd1;
          end else begin
            win_active[w] <= 1'b0;
            win_first[w] <= 1'b0;
            win_last[w] <= 1'b0;
          end
          win_edge[w] <= 1'b0;
        end

        // code phase and bit edge of the next millisecond
        if ((seq == SEQ_STORE) && (seq_window == 4'(w))) begin
          win_code_index[w] <= index_wrapped;
          win_code_frac[w] <= frac_sum[26:0];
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
