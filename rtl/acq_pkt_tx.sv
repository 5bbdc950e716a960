// ============================================================================
// acq_pkt_tx.sv : result transmitter, status packets and m_axis
// ============================================================================

module acq_pkt_tx (
  input  logic        clk_fabric,
  input  logic        fabric_rst_n,
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        scan_en,

  // result link
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,

  // result port
  input  logic        res_beat_valid,
  input  logic [31:0] res_beat_data,
  input  logic        res_beat_last,
  output logic [4:0]  res_free,
  output logic        status_busy,
  input  logic        results_busy,

  // status events
  input  logic        flag_ms_dropped,
  input  logic        dropped_ms_pulse,
  input  logic        flag_result_dropped,
  input  logic        discard_valid,
  input  logic [3:0]  discard_reason,
  input  logic [3:0]  discard_window,
  input  logic [7:0]  discard_tag,
  input  logic [15:0] capture_ms,
  input  logic [15:0] next_seq,
  input  logic [15:0] active_mask,
  input  logic [15:0] pending_mask
);

  localparam logic [3:0]  TYPE_STATUS      = 4'd3;
  localparam logic [31:0] ABORT_WORD       = 32'hF000_0000;
  localparam logic [3:0]  REASON_FULL      = 4'd1;
  localparam logic [3:0]  REASON_MALFORMED = 4'd2;
  localparam int          STATUS_BEATS     = 4;
  localparam int          STATUS_ROOM      = 4;
  localparam int          CLAIM_CYCLES     = 2;
  localparam int          CONFIRM_CYCLES   = 3;
  localparam int          FLAGS            = 6;

  // status flag bits
  localparam int FLAG_CORE_RESET     = 0;
  localparam int FLAG_FABRIC_RESET   = 1;
  localparam int FLAG_RESULT_DROPPED = 2;
  localparam int FLAG_MS_DROPPED     = 3;
  localparam int FLAG_DESC_REJECTED  = 4;
  localparam int FLAG_DESC_MALFORMED = 5;

  localparam logic [FLAGS-1:0] FLAGS_AFTER_RESET = 6'b00_0001;

  // ==========================================================================
  // Result FIFO
  // ==========================================================================

  logic        fifo_wr_en;
  logic [32:0] fifo_wr_data;
  logic        fifo_full;
  logic [4:0]  fifo_free;
  logic        fifo_rd_en;
  logic [32:0] fifo_rd_data;
  logic        fifo_empty;
  logic        fabric_up;
  logic        core_up;

  acq_async_fifo #(
    .WIDTH     (33),
    .ADDR_BITS (4)
  ) u_fifo (
    .scan_en       (scan_en),
    .wr_clk        (clk_core),
    .wr_rst_n      (core_rst_n),
    .wr_peer_up    (fabric_up),
    .wr_en         (fifo_wr_en),
    .wr_data       (fifo_wr_data),
    .wr_full       (fifo_full),
    .wr_free       (fifo_free),
    .rd_clk        (clk_fabric),
    .rd_rst_n      (fabric_rst_n),
    .rd_peer_up    (core_up),
    .rd_en         (fifo_rd_en),
    .rd_data       (fifo_rd_data),
    .rd_empty      (fifo_empty)
  );

  // ==========================================================================
  // Core side
  // ==========================================================================

  // fabric reset as a level on clk_core
  logic fabric_up_prev;
  logic fabric_fall;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fabric_up_prev <= 1'b0;
    end else begin
      fabric_up_prev <= fabric_up;
    end
  end

  // Both flops start at 0 after a core reset, so a fabric reset that
  // overlaps a core reset shows no falling edge.
  assign fabric_fall = fabric_up_prev & ~fabric_up;

  // ---------------------------------------------------------------- result beats
  logic peak_open;
  logic res_cut;
  logic res_write;

  // A result packet that meets a fabric reset is dropped to its last beat,
  // so that no tail of it enters the FIFO once the write side is back.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      peak_open <= 1'b0;
      res_cut   <= 1'b0;
    end else begin
      if (res_beat_valid) begin
        peak_open <= ~res_beat_last;
      end
      res_cut <= (res_cut | (~fabric_up & (peak_open | res_beat_valid))) & ~(res_beat_valid & res_beat_last);
    end
  end

  assign res_write = res_beat_valid & fabric_up & ~res_cut;

  // ---------------------------------------------------------------- builder state
  typedef enum logic [1:0] {
    ST_IDLE,
    ST_CLAIM,
    ST_WRITE,
    ST_CONFIRM
  } status_state_t;

  status_state_t state;
  logic [1:0]    step;
  logic          start;
  logic          snapshot;
  logic          restore;
  logic          status_write;

  logic [FLAGS-1:0] flags_live;
  logic [FLAGS-1:0] flag_set;
  logic [15:0]      dropped_live;
  logic [15:0]      discarded_live;
  logic [3:0]       reason_live;
  logic [3:0]       window_live;
  logic [7:0]       tag_live;

  logic [FLAGS-1:0] report_flags;
  logic [15:0]      report_dropped;
  logic [15:0]      report_discarded;
  logic [3:0]       report_reason;
  logic [3:0]       report_window;
  logic [7:0]       report_tag;
  logic [15:0]      report_pending;

  // status_busy is 1 from a core reset until the first status packet is
  // written, and again whenever CORE_RESET goes back to pending, so that
  // this packet comes first whatever the peak unit holds.
  assign start = (state == ST_IDLE)
               & (flags_live != '0)
               & (flags_live[FLAG_CORE_RESET] | ~results_busy)
               & ~peak_open
               & ~res_beat_valid
               & (res_free >= 5'(STATUS_ROOM));

  assign snapshot = (state == ST_CLAIM)
                  & (step == 2'(CLAIM_CYCLES - 1))
                  & ~res_beat_valid
                  & fabric_up;

  assign restore = ((state == ST_WRITE) | (state == ST_CONFIRM)) & ~fabric_up;

  assign status_write = (state == ST_WRITE) & fabric_up;

  // status_busy rises two cycles before the first status beat. A result
  // packet whose first beat shows up in those two cycles was started before
  // the peak unit could see status_busy, so the builder gives way to it.
  // After the last beat the builder waits three cycles for fabric_up to
  // show a fabric reset that may have cut the packet, and then keeps the
  // flags it reported.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state       <= ST_IDLE;
      step        <= 2'd0;
      status_busy <= 1'b1;
    end else begin
      // a result beat in ST_WRITE means the peak unit started without waiting
      if (res_beat_valid) begin
        assert (state != ST_WRITE);
      end

      unique case (state)
        ST_IDLE: begin
          if (start) begin
            state       <= ST_CLAIM;
            step        <= 2'd0;
            status_busy <= 1'b1;
          end
        end
        ST_CLAIM: begin
          if (res_beat_valid | ~fabric_up) begin
            state       <= ST_IDLE;
            status_busy <= flags_live[FLAG_CORE_RESET];
          end else if (snapshot) begin
            state <= ST_WRITE;
            step  <= 2'd0;
          end else begin
            step <= step + 2'd1;
          end
        end
        ST_WRITE: begin
          if (restore) begin
            state       <= ST_IDLE;
            status_busy <= report_flags[FLAG_CORE_RESET];
          end else if (step == 2'(STATUS_BEATS - 1)) begin
            state       <= ST_CONFIRM;
            step        <= 2'd0;
            status_busy <= 1'b0;
          end else begin
            step <= step + 2'd1;
          end
        end
        ST_CONFIRM: begin
          if (restore) begin
            state       <= ST_IDLE;
            status_busy <= report_flags[FLAG_CORE_RESET];
          end else if (step == 2'(CONFIRM_CYCLES - 1)) begin
            state <= ST_IDLE;
          end else begin
            step <= step + 2'd1;
          end
        end
        default: begin
          state <= ST_IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------- flags and counts

  logic [16:0] dropped_sum;
  logic [16:0] discarded_sum;

  always_comb begin
    flag_set                      = '0;
    flag_set[FLAG_FABRIC_RESET]   = fabric_fall;
    flag_set[FLAG_RESULT_DROPPED] = flag_result_dropped;
    flag_set[FLAG_MS_DROPPED]     = flag_ms_dropped | dropped_ms_pulse;
    flag_set[FLAG_DESC_REJECTED]  = discard_valid & (discard_reason == REASON_FULL);
    flag_set[FLAG_DESC_MALFORMED] = discard_valid & (discard_reason == REASON_MALFORMED);

    dropped_sum   = 17'(snapshot ? 16'd0 : dropped_live)
                  + 17'(restore ? report_dropped : 16'd0)
                  + 17'(dropped_ms_pulse);
    discarded_sum = 17'(snapshot ? 16'd0 : discarded_live)
                  + 17'(restore ? report_discarded : 16'd0)
                  + 17'(discard_valid);
  end

  // A snapshot moves the pending flags and counts into the report registers
  // and a restore adds them back, so events of the same cycle are kept.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      flags_live     <= FLAGS_AFTER_RESET;
      dropped_live   <= 16'd0;
      discarded_live <= 16'd0;
      reason_live    <= 4'd0;
      window_live    <= 4'd0;
      tag_live       <= 8'd0;
    end else begin
      flags_live     <= (snapshot ? '0 : flags_live) | (restore ? report_flags : '0) | flag_set;
      dropped_live   <= dropped_sum[16] ? 16'hFFFF : dropped_sum[15:0];
      discarded_live <= discarded_sum[16] ? 16'hFFFF : discarded_sum[15:0];

      if (discard_valid) begin
        reason_live <= discard_reason;
        window_live <= discard_window;
        tag_live    <= discard_tag;
      end else if (snapshot) begin
        reason_live <= 4'd0;
        window_live <= 4'd0;
        tag_live    <= 8'd0;
      end else if (restore & (discarded_live == 16'd0)) begin
        reason_live <= report_reason;
        window_live <= report_window;
        tag_live    <= report_tag;
      end
    end
  end

  // report registers
  always_ff @(posedge clk_core) begin
    if (snapshot) begin
      report_flags     <= flags_live;
      report_dropped   <= dropped_live;
      report_discarded <= discarded_live;
      report_reason    <= reason_live;
      report_window    <= window_live;
      report_tag       <= tag_live;
    end

    // pending taken with active, for one view of the windows
    if ((state == ST_WRITE) & (step == 2'd1)) begin
      report_pending <= pending_mask;
    end
  end

  // ---------------------------------------------------------------- status beats
  logic [31:0] status_word;

  always_comb begin
    unique case (step)
      2'd0: begin
        status_word = {TYPE_STATUS, 6'd0, report_flags, capture_ms};
      end
      2'd1: begin
        status_word = {next_seq, active_mask};
      end
      2'd2: begin
        status_word = {report_pending, report_dropped};
      end
      default: begin
        status_word = {report_reason, report_window, report_tag, report_discarded};
      end
    endcase
  end

  // ---------------------------------------------------------------- FIFO write
  always_comb begin
    fifo_wr_en = status_write | res_write;
    if (status_write) begin
      fifo_wr_data = {step == 2'(STATUS_BEATS - 1), status_word};
    end else begin
      fifo_wr_data = {res_beat_last, res_beat_data};
    end
  end

  // Free entries count this edge's write at once and a read one cycle late.
  // The FIFO shows no room while its write side is in reset, and room comes
  // back one register after fabric_up at the earliest.
  logic fifo_written;

  assign fifo_written = fifo_wr_en & ~fifo_full;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      res_free <= 5'd0;
    end else begin
      res_free <= fifo_free - 5'(fifo_written);
    end
  end

  // ==========================================================================
  // Fabric side
  // ==========================================================================

  logic load_free;
  logic abort_load;
  logic fifo_load;
  logic packet_open;
  logic packet_open_next;
  logic abort_pending;

  always_comb begin
    load_free        = ~m_axis_tvalid | m_axis_tready;
    abort_load       = load_free & abort_pending;
    fifo_load        = load_free & ~abort_pending & ~fifo_empty;
    fifo_rd_en       = fifo_load;
    packet_open_next = abort_load ? 1'b0 : (fifo_load ? ~fifo_rd_data[32] : packet_open);
  end

  // packet_open covers the beat presented as well as those sent. When a
  // core reset empties the FIFO behind an open packet, the abort beat is
  // the next beat presented.
  always_ff @(posedge clk_fabric or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tdata  <= 32'd0;
      m_axis_tlast  <= 1'b0;
      packet_open   <= 1'b0;
      abort_pending <= 1'b0;
    end else begin
      m_axis_tvalid <= (m_axis_tvalid & ~m_axis_tready) | abort_load | fifo_load;
      if (abort_load) begin
        m_axis_tdata <= ABORT_WORD;
        m_axis_tlast <= 1'b1;
      end else if (fifo_load) begin
        m_axis_tdata <= fifo_rd_data[31:0];
        m_axis_tlast <= fifo_rd_data[32];
      end
      packet_open   <= packet_open_next;
      abort_pending <= (abort_pending & ~abort_load) | (~core_up & packet_open_next);
    end
  end

endmodule
