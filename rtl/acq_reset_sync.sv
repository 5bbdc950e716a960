// ============================================================================
// acq_reset_sync.sv : reset synchronizer, asynchronous assert
// ============================================================================

module acq_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_en,
  output logic rst_n_out
);

  logic stage;
  logic held_n;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage  <= 1'b0;
      held_n <= 1'b0;
    end else begin
      stage  <= 1'b1;
      held_n <= stage;
    end
  end

  // scan shift holds the reset inactive
  assign rst_n_out = held_n | scan_en;

endmodule
