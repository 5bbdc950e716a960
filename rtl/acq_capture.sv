// ============================================================================
// acq_capture.sv : sample capture into ping-pong snapshot SRAMs
// ============================================================================

module acq_capture
  import acq_pkg::*;
(
  input  logic             clk_core,
  input  logic             core_rst_n,

  // sample port
  input  logic [1:0]       smp_i,
  input  logic [1:0]       smp_q,
  input  logic             smp_stb,

  // buffer hand-over with acq_replay
  input  logic [1:0]       buffer_take,
  input  logic [1:0]       buffer_release,
  output logic [1:0]       buffer_ready,
  output logic [1:0][15:0] buffer_ms,
  input  logic             dwells_cancelled,

  // snapshot read port for acq_replay
  input  logic             snap_rd_en,
  input  logic             snap_rd_buffer,
  input  logic [7:0]       snap_rd_addr,
  output logic [63:0]      snap_rd_data,
  output logic             snap_rd_valid,

  // status
  output logic [15:0]      capture_ms,
  output logic             dropped_ms_pulse,
  output logic             flag_ms_dropped
);

  typedef enum logic [1:0] {
    BUFFER_FREE,
    BUFFER_FILLING,
    BUFFER_READY,
    BUFFER_REPLAYING
  } buffer_state_t;

  // --------------------------------------------------------------------------
  // Pin registers
  // --------------------------------------------------------------------------

  // These flops are held by the core reset, so a strobe at the first two edges
  // after rst_core_n rises is never seen.
  logic       pin_stb;
  logic [1:0] pin_i;
  logic [1:0] pin_q;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pin_stb <= 1'b0;
      pin_i <= '0;
      pin_q <= '0;
    end else begin
      pin_stb <= smp_stb;
      pin_i <= smp_i;
      pin_q <= smp_q;
    end
  end

  // --------------------------------------------------------------------------
  // Millisecond and sample counters
  // --------------------------------------------------------------------------

  logic [11:0] sample_index;
  logic [15:0] ms_count;
  logic        ms_first;
  logic        ms_last;
  logic        word_last;

  assign ms_first = (sample_index == 12'd0);
  assign ms_last = (sample_index == 12'(SAMPLES_PER_MS - 1));
  assign word_last = (sample_index[3:0] == 4'hF) || ms_last;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sample_index <= '0;
      ms_count <= '0;
      capture_ms <= '0;
    end else if (pin_stb) begin
      if (ms_first) begin
        capture_ms <= ms_count;
      end
      if (ms_last) begin
        sample_index <= '0;
        ms_count <= ms_count + 16'd1;
      end else begin
        sample_index <= sample_index + 12'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Buffer states
  // --------------------------------------------------------------------------

  buffer_state_t [1:0] state;
  logic [1:0]          free_now;
  logic                start_capture;
  logic                start_buffer;
  logic                filling;
  logic                fill_buffer;

  // A buffer released in this cycle counts as free for a first strobe.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      free_now[b] = (state[b] == BUFFER_FREE) || buffer_release[b];
    end
  end

  assign start_capture = pin_stb && ms_first && (free_now != 2'b00);
  assign start_buffer = !free_now[0];

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state <= {BUFFER_FREE, BUFFER_FREE};
      buffer_ms <= '0;
      filling <= 1'b0;
      fill_buffer <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (buffer_take[b]) begin
          assert (state[b] == BUFFER_READY);
          state[b] <= BUFFER_REPLAYING;
        end
        if (buffer_release[b]) begin
          assert (state[b] == BUFFER_REPLAYING);
          state[b] <= BUFFER_FREE;
        end
      end

      // take a free buffer at the first strobe
      if (start_capture) begin
        state[start_buffer] <= BUFFER_FILLING;
        buffer_ms[start_buffer] <= ms_count;
        filling <= 1'b1;
        fill_buffer <= start_buffer;
      end

      // complete the millisecond
      if (pin_stb && ms_last && filling) begin
        state[fill_buffer] <= BUFFER_READY;
        filling <= 1'b0;
      end

      if (state[0] == state[1]) begin
        assert ((state[0] != BUFFER_FILLING) && (state[0] != BUFFER_READY));
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      buffer_ready[b] = (state[b] == BUFFER_READY);
    end
  end

  // --------------------------------------------------------------------------
  // Dropped milliseconds
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dropped_ms_pulse <= 1'b0;
      flag_ms_dropped <= 1'b0;
    end else begin
      dropped_ms_pulse <= pin_stb && ms_first && (free_now == 2'b00);
      flag_ms_dropped <= (pin_stb && ms_first && (free_now == 2'b00)) || dwells_cancelled;
    end
  end

  // --------------------------------------------------------------------------
  // Word packing
  // --------------------------------------------------------------------------

  logic        sample_write;
  logic [63:0] word;
  logic        word_write;
  logic [7:0]  word_addr;
  logic        word_buffer;

  assign sample_write = pin_stb && (filling || start_capture);

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      word <= '0;
      word_write <= 1'b0;
      word_addr <= '0;
      word_buffer <= 1'b0;
    end else begin
      if (sample_write) begin
        for (int n = 0; n < SAMPLES_PER_WORD; n++) begin
          if (sample_index[3:0] == 4'(n)) begin
            word[4*n +: 4] <= {pin_i, pin_q};
          end
        end
      end
      word_write <= sample_write && word_last;
      if (sample_write && word_last) begin
        word_addr <= sample_index[11:4];
        word_buffer <= start_capture ? start_buffer : fill_buffer;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Snapshot SRAMs
  // --------------------------------------------------------------------------

  logic [1:0]       sram_write;
  logic [1:0]       sram_read;
  logic [1:0][7:0]  sram_addr;
  logic [1:0][63:0] sram_read_data;
  logic [1:0]       sram_read_valid;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      sram_write[b] = word_write && (word_buffer == 1'(b));
      sram_read[b] = snap_rd_en && (snap_rd_buffer == 1'(b));
      sram_addr[b] = sram_read[b] ? snap_rd_addr : word_addr;
    end
  end

  acq_sram_snap u_snap0 (
    .clk_core   (clk_core),
    .core_rst_n (core_rst_n),
    .write_en   (sram_write[0]),
    .read_en    (sram_read[0]),
    .addr       (sram_addr[0]),
    .write_data (word),
    .read_data  (sram_read_data[0]),
    .read_valid (sram_read_valid[0])
  );

  acq_sram_snap u_snap1 (
    .clk_core   (clk_core),
    .core_rst_n (core_rst_n),
    .write_en   (sram_write[1]),
    .read_en    (sram_read[1]),
    .addr       (sram_addr[1]),
    .write_data (word),
    .read_data  (sram_read_data[1]),
    .read_valid (sram_read_valid[1])
  );

  assign snap_rd_valid = |sram_read_valid;
  assign snap_rd_data = sram_read_valid[1] ? sram_read_data[1] : sram_read_data[0];

endmodule
