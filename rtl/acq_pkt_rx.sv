// ============================================================================
// acq_pkt_rx.sv : descriptor receiver, s_axis to descriptor port
// ============================================================================

module acq_pkt_rx
  import acq_pkg::*;
(
  input  logic        clk_fabric,
  input  logic        fabric_rst_n,
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        scan_en,

  // descriptor link
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  // descriptor port
  output logic        desc_valid,
  input  logic        desc_ready,
  output logic        desc_malformed,
  output logic [3:0]  desc_window,
  output logic [7:0]  desc_tag,
  output logic [7:0]  desc_dwell,
  output logic [4:0]  desc_edge,
  output logic [15:0] desc_ref_ms,
  output logic [9:0]  desc_g2_init,
  output logic [10:0] desc_code_index,
  output logic [26:0] desc_code_frac,
  output logic [26:0] desc_code_rate,
  output logic [23:0] desc_carrier_start,
  output logic [23:0] desc_carrier_step
);

  localparam logic [3:0] TYPE_DESC = 4'd1;
  localparam int         LAST_BEAT = 6;
  localparam int         OVERRUN   = 7;

  // ==========================================================================
  // Descriptor FIFO
  // ==========================================================================

  logic        fifo_wr_en;
  logic [32:0] fifo_wr_data;
  logic [4:0]  fifo_free;
  logic        fifo_rd_en;
  logic [32:0] fifo_rd_data;
  logic        fifo_empty;
  logic        core_up;
  logic        fabric_up;

  acq_async_fifo #(
    .WIDTH     (33),
    .ADDR_BITS (4)
  ) u_fifo (
    .scan_en       (scan_en),
    .wr_clk        (clk_fabric),
    .wr_rst_n      (fabric_rst_n),
    .wr_peer_up    (core_up),
    .wr_en         (fifo_wr_en),
    .wr_data       (fifo_wr_data),
    /* verilator lint_off PINCONNECTEMPTY */
    .wr_full       (),
    /* verilator lint_on PINCONNECTEMPTY */
    .wr_free       (fifo_free),
    .rd_clk        (clk_core),
    .rd_rst_n      (core_rst_n),
    .rd_peer_up    (fabric_up),
    .rd_en         (fifo_rd_en),
    .rd_data       (fifo_rd_data),
    .rd_empty      (fifo_empty)
  );

  // ==========================================================================
  // Fabric side
  // ==========================================================================

  logic        accept;
  logic        host_open;
  logic        host_open_next;
  logic        cut;
  logic        room;
  logic        in_valid;
  logic        in_last;
  logic [31:0] in_data;

  always_comb begin
    accept         = s_axis_tvalid & s_axis_tready;
    host_open_next = accept ? ~s_axis_tlast : host_open;
    fifo_wr_en     = in_valid;
    fifo_wr_data   = {in_last, in_data};
  end

  // The free count is cleared without warning by a core reset, so it
  // passes one more register before it reaches s_axis_tready. Four free
  // entries then cover every beat that can be under way.
  // host_open follows the host's packet framing over every accepted beat.
  // cut marks a packet that a core reset interrupted; its remaining beats
  // are accepted and dropped, up to and including its tlast. The core reset
  // has emptied the FIFO, so room is there for them.
  always_ff @(posedge clk_fabric or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      room          <= 1'b0;
      s_axis_tready <= 1'b0;
      host_open     <= 1'b0;
      cut           <= 1'b0;
      in_valid      <= 1'b0;
    end else begin
      room          <= fifo_free >= 5'd4;
      s_axis_tready <= core_up & room;
      host_open     <= host_open_next;
      cut           <= core_up ? (cut & host_open_next) : host_open_next;
      in_valid      <= accept & ~cut & core_up;
    end
  end

  // input register
  always_ff @(posedge clk_fabric) begin
    if (accept) begin
      in_data <= s_axis_tdata;
      in_last <= s_axis_tlast;
    end
  end

  // ==========================================================================
  // Core side
  // ==========================================================================

  // ---------------------------------------------------------------- beat checks
  logic [31:0] word;
  logic        word_last;
  logic [2:0]  beat;
  logic        beat_bad;
  logic        malformed;
  logic        field_bad;

  always_comb begin
    word      = fifo_rd_data[31:0];
    word_last = fifo_rd_data[32];
    unique case (beat)
      3'd0: begin
        field_bad = (word[31:28] != TYPE_DESC)
                  | (word[7:5] != 3'd0)
                  | (word[27:24] >= 4'(WINDOWS))
                  | (word[15:8] < 8'd2)
                  | ((word[4:0] >= 5'd20) & (word[4:0] <= 5'd30));
      end
      3'd1: begin
        field_bad = word[15:10] != 6'd0;
      end
      3'd2: begin
        field_bad = (word[31:11] != 21'd0) | (word[10:0] >= 11'(HALF_CHIPS));
      end
      3'd3,
      3'd4: begin
        field_bad = word[31:27] != 5'd0;
      end
      3'd5,
      3'd6: begin
        field_bad = word[31:24] != {8{word[23]}};
      end
      default: begin
        field_bad = 1'b0;
      end
    endcase
    if (beat == 3'(LAST_BEAT)) begin
      beat_bad = field_bad | ~word_last;
    end else if (beat == 3'(OVERRUN)) begin
      beat_bad = 1'b0;
    end else begin
      beat_bad = field_bad | word_last;
    end
  end

  // ---------------------------------------------------------------- parser
  logic take;
  logic complete;
  logic confirmed;

  // The parser stops while a finished descriptor waits to be confirmed or
  // taken. The FIFO shows empty while the fabric side is in reset.
  assign take       = ~fifo_empty & ~complete & ~confirmed & (~desc_valid | desc_ready);
  assign fifo_rd_en = take;

  // A fabric reset clears the read side of the FIFO without warning, so the
  // beat taken at the next edge can be stale. A finished descriptor waits
  // two cycles and is dropped if fabric_up is low in the second. Every
  // fabric reset holds fabric_up low for at least two cycles, and the
  // second cycle after such a take always falls within them.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      beat           <= 3'd0;
      malformed      <= 1'b0;
      complete       <= 1'b0;
      confirmed      <= 1'b0;
      desc_valid     <= 1'b0;
      desc_malformed <= 1'b0;
    end else begin
      desc_valid <= (desc_valid & ~desc_ready) | (confirmed & fabric_up);
      confirmed  <= complete;
      complete   <= take & word_last;

      if (!fabric_up) begin
        beat      <= 3'd0;
        malformed <= 1'b0;
      end else if (take) begin
        if (word_last) begin
          beat           <= 3'd0;
          malformed      <= 1'b0;
          desc_malformed <= malformed | beat_bad;
        end else begin
          beat      <= (beat == 3'(OVERRUN)) ? beat : beat + 3'd1;
          malformed <= malformed | beat_bad;
        end
      end
    end
  end

  // ---------------------------------------------------------------- fields
  always_ff @(posedge clk_core) begin
    if (take) begin
      unique case (beat)
        3'd0: begin
          desc_window <= word[27:24];
          desc_tag    <= word[23:16];
          desc_dwell  <= word[15:8];
          desc_edge   <= word[4:0];
        end
        3'd1: begin
          desc_ref_ms  <= word[31:16];
          desc_g2_init <= word[9:0];
        end
        3'd2: begin
          desc_code_index <= word[10:0];
        end
        3'd3: begin
          desc_code_frac <= word[26:0];
        end
        3'd4: begin
          desc_code_rate <= word[26:0];
        end
        3'd5: begin
          desc_carrier_start <= word[23:0];
        end
        3'd6: begin
          desc_carrier_step <= word[23:0];
        end
        default: begin
        end
      endcase
    end
  end

endmodule
