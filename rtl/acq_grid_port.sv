// ============================================================================
// acq_grid_port.sv : grid SRAM port with request delay and read capture
// ============================================================================

module acq_grid_port #(
  parameter int WINDOW = 0,
  parameter int COLUMN = 0
) (
  input  logic        clk,
  input  logic        core_rst_n,

  // request bus from the combiner side
  input  logic        req_in_read,
  input  logic        req_in_write,
  input  logic [3:0]  req_in_window,
  input  logic [8:0]  req_in_cell,
  input  logic [63:0] req_in_data,

  // request bus of this column, to the partner port and the next column
  output logic        req_out_read,
  output logic        req_out_write,
  output logic [3:0]  req_out_window,
  output logic [8:0]  req_out_cell,
  output logic [63:0] req_out_data,

  // return chain from the far side
  input  logic        ret_in_valid,
  input  logic [63:0] ret_in_data,

  // return chain toward the combiner
  output logic        ret_out_valid,
  output logic [63:0] ret_out_data
);

  // ---------------------------------------------------------------- placement
  // Rows A and D hold the column register of channel S and N, because the
  // farthest column has no grid macro in rows B and C. Its two windows are
  // the last two.
  localparam int  ROW         = (WINDOW == acq_pkg::WINDOWS - 2) ? 0
                              : (WINDOW == acq_pkg::WINDOWS - 1) ? 3
                              : WINDOW % 4;
  localparam bit  HOLDS_STAGE = (ROW == 0) || (ROW == 3);

  // Reads are padded to four column positions whatever the number of
  // columns, because the combiner's return latency is fixed at that depth.
  localparam int  READ_DELAY  = 2 * (3 - COLUMN);
  localparam logic [3:0] OWN_WINDOW = 4'(WINDOW);

  // ---------------------------------------------------------------- column stage
  logic        stage_read;
  logic        stage_write;
  logic [3:0]  stage_window;
  logic [8:0]  stage_cell;
  logic [63:0] stage_data;

  if (HOLDS_STAGE) begin : g_stage
    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        stage_read  <= 1'b0;
        stage_write <= 1'b0;
      end else begin
        stage_read  <= req_in_read;
        stage_write <= req_in_write;
      end
    end

    always_ff @(posedge clk) begin
      stage_window <= req_in_window;
      stage_cell   <= req_in_cell;
      stage_data   <= req_in_data;
    end
  end else begin : g_through
    assign stage_read   = req_in_read;
    assign stage_write  = req_in_write;
    assign stage_window = req_in_window;
    assign stage_cell   = req_in_cell;
    assign stage_data   = req_in_data;
  end

  assign req_out_read   = stage_read;
  assign req_out_write  = stage_write;
  assign req_out_window = stage_window;
  assign req_out_cell   = stage_cell;
  assign req_out_data   = stage_data;

  // ---------------------------------------------------------------- own requests
  logic own_read;
  logic own_write;

  assign own_read  = stage_read && (stage_window == OWN_WINDOW);
  assign own_write = stage_write && (stage_window == OWN_WINDOW);

  // ---------------------------------------------------------------- read delay
  // Reads are padded to the farthest column so that every read returns to
  // the combiner at one latency.
  logic       read_now;
  logic [8:0] read_cell;

  if (READ_DELAY > 0) begin : g_delay
    logic [READ_DELAY-1:0] line_valid;
    logic [8:0]            line_cell [READ_DELAY];

    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        line_valid <= '0;
      end else begin
        line_valid[0] <= own_read;
        for (int k = 1; k < READ_DELAY; k++) begin
          line_valid[k] <= line_valid[k - 1];
        end
      end
    end

    always_ff @(posedge clk) begin
      line_cell[0] <= stage_cell;
      for (int k = 1; k < READ_DELAY; k++) begin
        line_cell[k] <= line_cell[k - 1];
      end
    end

    assign read_now  = line_valid[READ_DELAY-1];
    assign read_cell = line_cell[READ_DELAY-1];
  end else begin : g_direct
    assign read_now  = own_read;
    assign read_cell = stage_cell;
  end

  // ---------------------------------------------------------------- pin registers
  logic        pin_enable;
  logic        pin_write;
  logic        pin_read;
  logic [8:0]  pin_address;
  logic [63:0] pin_data;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pin_enable <= 1'b0;
      pin_write  <= 1'b0;
      pin_read   <= 1'b0;
    end else begin
      pin_enable <= own_write || read_now;
      pin_write  <= own_write;
      pin_read   <= read_now;
      if (own_write) begin
        assert (!read_now);
      end
    end
  end

  always_ff @(posedge clk) begin
    pin_address <= own_write ? stage_cell : read_cell;
  end

  // The data pins follow the bus, since the macro takes them only with WEN.
  always_ff @(posedge clk) begin
    pin_data <= stage_data;
  end

  // ---------------------------------------------------------------- macro
  logic [63:0] sram_data;

  acq_sram_grid u_sram (
    .clk          (clk),
    .mem_enable   (pin_enable),
    .write_enable (pin_write),
    .read_enable  (pin_read),
    .address      (pin_address),
    .write_data   (pin_data),
    .read_data    (sram_data)
  );

  // ---------------------------------------------------------------- read capture
  // The capture register takes the macro output with nothing in between,
  // because its clock-to-output leaves under 2 ns of the cycle.
  logic        sram_read;
  logic        capture_valid;
  logic [63:0] capture_data;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sram_read     <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      sram_read     <= pin_read;
      capture_valid <= sram_read;
      if (capture_valid) begin
        assert (!ret_in_valid);
      end
    end
  end

  always_ff @(posedge clk) begin
    capture_data <= sram_data;
  end

  // ---------------------------------------------------------------- return chain
  logic        merge_valid;
  logic [63:0] merge_data;

  assign merge_valid = ret_in_valid || capture_valid;
  assign merge_data  = ret_in_data | (capture_data & {64{capture_valid}});

  if (HOLDS_STAGE) begin : g_return
    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        ret_out_valid <= 1'b0;
      end else begin
        ret_out_valid <= merge_valid;
      end
    end

    always_ff @(posedge clk) begin
      ret_out_data <= merge_data;
    end
  end else begin : g_merge
    assign ret_out_valid = merge_valid;
    assign ret_out_data  = merge_data;
  end

endmodule
