// ============================================================================
// acq_async_fifo.sv : Gray-pointer FIFO between clk_core and clk_fabric
// ============================================================================

module acq_async_fifo #(
  parameter int WIDTH     = 33,
  parameter int ADDR_BITS = 4
) (
  input  logic               scan_en,

  // write side
  input  logic               wr_clk,
  input  logic               wr_rst_n,
  output logic               wr_peer_up,
  input  logic               wr_en,
  input  logic [WIDTH-1:0]   wr_data,
  output logic               wr_full,
  output logic [ADDR_BITS:0] wr_free,

  // read side
  input  logic               rd_clk,
  input  logic               rd_rst_n,
  output logic               rd_peer_up,
  input  logic               rd_en,
  output logic [WIDTH-1:0]   rd_data,
  output logic               rd_empty
);

  localparam int DEPTH    = 1 << ADDR_BITS;
  localparam int PTR_BITS = ADDR_BITS + 1;

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Each side also takes the other side's reset, so that a reset in either
  // domain empties both sides and the pointers never disagree.
  logic wr_peer_rst_n;
  logic rd_peer_rst_n;
  logic wr_side_rst_n;
  logic rd_side_rst_n;

  acq_reset_sync u_wr_peer_rst (
    .clk       (wr_clk),
    .rst_n_in  (rd_rst_n),
    .scan_en   (scan_en),
    .rst_n_out (wr_peer_rst_n)
  );

  acq_reset_sync u_rd_peer_rst (
    .clk       (rd_clk),
    .rst_n_in  (wr_rst_n),
    .scan_en   (scan_en),
    .rst_n_out (rd_peer_rst_n)
  );

  assign wr_side_rst_n = wr_rst_n & wr_peer_rst_n;
  assign rd_side_rst_n = rd_rst_n & rd_peer_rst_n;

  // other side's reset as a level, for the logic on the own reset alone
  acq_sync u_wr_peer_up (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (wr_peer_rst_n),
    .q     (wr_peer_up)
  );

  acq_sync u_rd_peer_up (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (rd_peer_rst_n),
    .q     (rd_peer_up)
  );

  // ==========================================================================
  // Storage
  // ==========================================================================

  logic [WIDTH-1:0]     mem [DEPTH];
  logic                 wr_accept;
  logic [PTR_BITS-1:0]  wr_bin;
  logic [DEPTH-1:0]     rd_select;

  // Each entry runs on its own gated clock, opened only for the write of
  // that entry. A reset leaves the gates closed: the reader can still take
  // the next entry at the first edge of a write-side reset, so the entries
  // must keep their contents through it.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             clk_entry;
    logic [WIDTH-1:0] word;

    acq_clock_gate u_gate (
      .clk       (wr_clk),
      .enable    (wr_accept && (wr_bin[ADDR_BITS-1:0] == ADDR_BITS'(entry))),
      .scan_en   (scan_en),
      .gated_clk (clk_entry)
    );

    always_ff @(posedge clk_entry) begin
      word <= wr_data;
    end

    assign mem[entry] = word;
  end

  // read multiplexer as an AND-OR tree on the one-hot read select
  always_comb begin
    rd_data = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      rd_data = rd_data | (mem[entry] & {WIDTH{rd_select[entry]}});
    end
  end

  // ==========================================================================
  // Write side
  // ==========================================================================

  logic [PTR_BITS-1:0] wr_bin_next;
  logic [PTR_BITS-1:0] wr_gray;
  logic [PTR_BITS-1:0] wr_gray_next;
  logic [PTR_BITS-1:0] rd_gray;
  logic [PTR_BITS-1:0] rd_gray_sync;
  logic [PTR_BITS-1:0] rd_bin_sync;
  logic [PTR_BITS-1:0] wr_used_next;
  logic                wr_up;

  acq_sync #(.WIDTH(PTR_BITS)) u_rd_gray_sync (
    .clk   (wr_clk),
    .rst_n (wr_side_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_sync)
  );

  always_comb begin
    wr_accept    = wr_en & ~wr_full;
    wr_bin_next  = wr_bin + PTR_BITS'(wr_accept);
    wr_gray_next = wr_bin_next ^ (wr_bin_next >> 1);
    for (int i = 0; i < PTR_BITS; i++) begin
      rd_bin_sync[i] = ^(rd_gray_sync >> i);
    end
    wr_used_next = wr_bin_next - rd_bin_sync;
  end

  // pointers
  always_ff @(posedge wr_clk or negedge wr_side_rst_n) begin
    if (!wr_side_rst_n) begin
      wr_bin  <= '0;
      wr_gray <= '0;
      wr_up   <= 1'b0;
    end else begin
      wr_bin  <= wr_bin_next;
      wr_gray <= wr_gray_next;
      wr_up   <= 1'b1;
    end
  end

  // The flags are reset by the write domain alone. A reset of the read
  // domain reaches them through wr_up on a clock edge, so that the logic
  // that samples them never sees an asynchronous change.
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_full <= 1'b1;
      wr_free <= '0;
    end else begin
      wr_full <= ~wr_up | (wr_used_next == PTR_BITS'(DEPTH));
      wr_free <= wr_up ? PTR_BITS'(DEPTH) - wr_used_next : '0;
    end
  end

  // ==========================================================================
  // Read side
  // ==========================================================================

  logic                rd_take;
  logic [PTR_BITS-1:0] rd_bin;
  logic [PTR_BITS-1:0] rd_bin_next;
  logic [PTR_BITS-1:0] rd_gray_next;
  logic [PTR_BITS-1:0] wr_gray_sync;
  logic                rd_up;

  acq_sync #(.WIDTH(PTR_BITS)) u_wr_gray_sync (
    .clk   (rd_clk),
    .rst_n (rd_side_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_sync)
  );

  always_comb begin
    rd_take      = rd_en & ~rd_empty;
    rd_bin_next  = rd_bin + PTR_BITS'(rd_take);
    rd_gray_next = rd_bin_next ^ (rd_bin_next >> 1);
  end

  // pointers
  always_ff @(posedge rd_clk or negedge rd_side_rst_n) begin
    if (!rd_side_rst_n) begin
      rd_bin  <= '0;
      rd_gray <= '0;
      rd_up   <= 1'b0;
    end else begin
      rd_bin  <= rd_bin_next;
      rd_gray <= rd_gray_next;
      rd_up   <= 1'b1;
    end
  end

  // The read select is the read address in one-hot form. It keeps its own
  // count and returns to entry 0 only through rd_peer_up, so that a
  // write-side reset never reaches it between edges. An empty flag that
  // still holds its old value at the first edge of such a reset then
  // selects the entry that was next, not a stale one.
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_empty  <= 1'b1;
      rd_select <= DEPTH'(1);
    end else begin
      rd_empty <= ~rd_up | ~rd_peer_up | (rd_gray_next == wr_gray_sync);
      if (!rd_peer_up) begin
        rd_select <= DEPTH'(1);
      end else if (rd_take) begin
        rd_select <= {rd_select[DEPTH-2:0], rd_select[DEPTH-1]};
      end
    end
  end

endmodule
