// ============================================================================
// acq_sram_snap.sv : snapshot SRAM wrapper with pin registers
// ============================================================================

module acq_sram_snap (
  input  logic        clk_core,
  input  logic        core_rst_n,

  input  logic        write_en,
  input  logic        read_en,
  input  logic [7:0]  addr,
  input  logic [63:0] write_data,

  output logic [63:0] read_data,
  output logic        read_valid
);

  // --------------------------------------------------------------------------
  // Pin registers
  // --------------------------------------------------------------------------

  logic        pin_men;
  logic        pin_wen;
  logic        pin_ren;
  logic [7:0]  pin_addr;
  logic [63:0] pin_din;
  logic [63:0] pin_dout;
  logic        access_read;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pin_men <= 1'b0;
      pin_wen <= 1'b0;
      pin_ren <= 1'b0;
      pin_addr <= '0;
      pin_din <= '0;
    end else begin
      if (write_en) begin
        assert (!read_en);
      end
      pin_men <= write_en | read_en;
      pin_wen <= write_en;
      pin_ren <= read_en;
      if (write_en | read_en) begin
        pin_addr <= addr;
      end
      if (write_en) begin
        pin_din <= write_data;
      end
    end
  end

  // Read data capture
  // The macro's clock-to-output is about 6.5 ns at the slow corner, so its
  // output goes straight into this register with no enable or other logic.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_data <= '0;
      access_read <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_data <= pin_dout;
      access_read <= pin_ren;
      read_valid <= access_read;
    end
  end

  // --------------------------------------------------------------------------
  // Macro
  // --------------------------------------------------------------------------

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk_core),
    .A_MEN       (pin_men),
    .A_WEN       (pin_wen),
    .A_REN       (pin_ren),
    .A_ADDR      (pin_addr),
    .A_DIN       (pin_din),
    .A_DLY       (1'b1),
    .A_DOUT      (pin_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

endmodule
