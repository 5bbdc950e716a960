// ============================================================================
// acq_replay.sv : frame sequencer and broadcast sample driver
// ============================================================================

module acq_replay
  import acq_pkg::*;
(
  input  logic             clk_core,
  input  logic             core_rst_n,

  // buffer hand-over with acq_capture
  input  logic [1:0]       buffer_ready,
  input  logic [1:0][15:0] buffer_ms,
  output logic [1:0]       buffer_take,
  output logic [1:0]       buffer_release,

  // snapshot read port
  output logic             snap_rd_en,
  output logic             snap_rd_buffer,
  output logic [7:0]       snap_rd_addr,
  input  logic [63:0]      snap_rd_data,
  input  logic             snap_rd_valid,

  // frame
  output logic             frame_running,
  output logic [4:0]       frame_slot,
  output logic [11:0]      frame_cycle,
  output logic             frame_void,
  output logic [15:0]      frame_ms,
  output logic             void_frame_next,

  // broadcast bus into tile 0
  output logic             bc_rst,
  output logic             bc_smp_valid,
  output logic [1:0]       bc_smp_i,
  output logic [1:0]       bc_smp_q,
  output logic             bc_pass_start
);

  localparam int LAST_CYCLE  = PASS_CYCLES - 1;
  localparam int LAST_WORD   = (SAMPLES_PER_MS - 1) / SAMPLES_PER_WORD;
  localparam int LEAD_CYCLES = PASS_CYCLES - LAST_WORD * SAMPLES_PER_WORD;
  localparam int LEAD_START  = PASS_CYCLES - LEAD_CYCLES - 1;

  // --------------------------------------------------------------------------
  // Frame commitment and lead-in
  // --------------------------------------------------------------------------

  // A frame is committed to a ready buffer when no frame runs or the running
  // one is within its last LEAD_CYCLES + 1 cycles. The lead-in then repeats the
  // word timing of the last LEAD_CYCLES cycles of a pass, so sample 0 is on the
  // bus at the first cycle of the frame.
  logic        lead;
  logic [3:0]  lead_count;
  logic        lead_buffer;
  logic [15:0] lead_ms;
  logic        lead_void;
  logic [15:0] prepared_ms;
  logic        prepared_valid;
  logic        frame_tail;
  logic        commit;
  logic        commit_buffer;
  logic        lead_done;

  assign frame_tail = (frame_slot == 5'(HOUSEKEEP_SLOT)) && (frame_cycle >= 12'(LEAD_START));
  assign commit = !lead && (buffer_ready != 2'b00) && (!frame_running || frame_tail);
  assign commit_buffer = buffer_ready[1];
  assign lead_done = lead && (lead_count == 4'(LEAD_CYCLES - 1));

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lead <= 1'b0;
      lead_count <= '0;
      lead_buffer <= 1'b0;
      lead_ms <= '0;
      lead_void <= 1'b0;
      buffer_take <= '0;
      void_frame_next <= 1'b0;
    end else begin
      if (buffer_ready[0]) begin
        assert (!buffer_ready[1]);
      end
      buffer_take <= '0;
      if (commit) begin
        lead <= 1'b1;
        lead_count <= '0;
        lead_buffer <= commit_buffer;
        lead_ms <= buffer_ms[commit_buffer];
        lead_void <= !prepared_valid || (buffer_ms[commit_buffer] != prepared_ms);
        buffer_take[commit_buffer] <= 1'b1;
      end else if (lead_done) begin
        lead <= 1'b0;
      end else if (lead) begin
        lead_count <= lead_count + 4'd1;
      end
      void_frame_next <= lead && (lead_count == 4'(LEAD_CYCLES - 2)) && lead_void;
    end
  end

  // --------------------------------------------------------------------------
  // Frame counters
  // --------------------------------------------------------------------------

  logic slot_end;
  logic frame_end;

  assign slot_end = (frame_cycle == 12'(LAST_CYCLE));
  assign frame_end = slot_end && (frame_slot == 5'(HOUSEKEEP_SLOT));

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frame_running <= 1'b0;
      frame_slot <= '0;
      frame_cycle <= '0;
      frame_ms <= '0;
      frame_void <= 1'b0;
    end else begin
      if (lead_done) begin
        assert (!frame_running || frame_end);
        frame_running <= 1'b1;
        frame_slot <= '0;
        frame_cycle <= '0;
        frame_ms <= lead_ms;
        frame_void <= lead_void;
      end else if (frame_running) begin
        if (frame_end) begin
          frame_running <= 1'b0;
          frame_slot <= '0;
          frame_cycle <= '0;
        end else if (slot_end) begin
          frame_slot <= frame_slot + 5'd1;
          frame_cycle <= '0;
        end else begin
          frame_cycle <= frame_cycle + 12'd1;
        end
      end
    end
  end

  // Frame buffer and preparation
  logic frame_buffer;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frame_buffer <= 1'b0;
      buffer_release <= '0;
      prepared_ms <= '0;
      prepared_valid <= 1'b0;
    end else begin
      if (lead_done) begin
        frame_buffer <= lead_buffer;
      end
      buffer_release <= '0;
      if (frame_running && (frame_slot == 5'(PASSES - 1)) && (frame_cycle == 12'(LAST_CYCLE - 1))) begin
        buffer_release[frame_buffer] <= 1'b1;
      end
      if (frame_running && (frame_slot == 5'(HOUSEKEEP_SLOT)) && (frame_cycle == 12'(INSTALL_CYCLE))) begin
        prepared_ms <= frame_ms + 16'd1;
        prepared_valid <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Snapshot reads
  // --------------------------------------------------------------------------

  // Word k + 1 is read at the first cycle of word k, and word 0 of the next
  // pass at the first cycle of the last word.
  logic pass_slot;
  logic word_start;
  logic read_next_pass;
  logic read_next_word;

  assign pass_slot = frame_running && (frame_slot < 5'(PASSES));
  assign word_start = (frame_cycle[3:0] == 4'd0);
  assign read_next_word = pass_slot && word_start && (frame_cycle < 12'(LAST_WORD * SAMPLES_PER_WORD));
  assign read_next_pass = pass_slot && (frame_cycle == 12'(LAST_WORD * SAMPLES_PER_WORD)) && (frame_slot < 5'(PASSES - 1));

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      snap_rd_en <= 1'b0;
      snap_rd_buffer <= 1'b0;
      snap_rd_addr <= '0;
    end else begin
      snap_rd_en <= read_next_word || read_next_pass || (lead && (lead_count == 4'd0));
      if (lead && (lead_count == 4'd0)) begin
        snap_rd_buffer <= lead_buffer;
        snap_rd_addr <= '0;
      end else if (read_next_pass) begin
        snap_rd_buffer <= frame_buffer;
        snap_rd_addr <= '0;
      end else if (read_next_word) begin
        snap_rd_buffer <= frame_buffer;
        snap_rd_addr <= frame_cycle[11:4] + 8'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sample shift and broadcast
  // --------------------------------------------------------------------------

  // The low nibble of sample_shift holds the sample for the next cycle.
  logic [63:0] next_word;
  logic [63:0] sample_shift;
  logic        load_in_pass;
  logic        load_next_pass;
  logic        load_lead;
  logic        send_in_pass;
  logic        send_next_pass;
  logic        send_lead;

  assign load_in_pass = pass_slot && (frame_cycle[3:0] == 4'd14);
  assign load_next_pass = pass_slot && (frame_cycle == 12'(LAST_CYCLE - 1)) && (frame_slot < 5'(PASSES - 1));
  assign load_lead = lead && (lead_count == 4'(LEAD_CYCLES - 2));
  assign send_in_pass = pass_slot && !slot_end;
  assign send_next_pass = pass_slot && slot_end && (frame_slot < 5'(PASSES - 1));
  assign send_lead = lead_done;

  // next_fresh marks a word that has not yet been moved to sample_shift.
  logic next_fresh;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      next_word <= '0;
      next_fresh <= 1'b0;
      sample_shift <= '0;
    end else begin
      if (load_in_pass || load_next_pass || load_lead) begin
        assert (next_fresh);
      end
      if (snap_rd_valid) begin
        assert (!next_fresh);
        next_word <= snap_rd_data;
        next_fresh <= 1'b1;
      end else if (load_in_pass || load_next_pass || load_lead) begin
        next_fresh <= 1'b0;
      end
      if (load_in_pass || load_next_pass || load_lead) begin
        sample_shift <= next_word;
      end else begin
        sample_shift <= {4'd0, sample_shift[63:4]};
      end
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bc_rst <= 1'b1;
      bc_smp_valid <= 1'b0;
      bc_smp_i <= '0;
      bc_smp_q <= '0;
      bc_pass_start <= 1'b0;
    end else begin
      bc_rst <= 1'b0;
      bc_smp_valid <= send_in_pass || send_next_pass || send_lead;
      bc_pass_start <= send_next_pass || send_lead;
      if (send_in_pass || send_next_pass || send_lead) begin
        bc_smp_i <= sample_shift[3:2];
        bc_smp_q <= sample_shift[1:0];
      end
    end
  end

endmodule
