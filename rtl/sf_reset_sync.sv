// ============================================================================
// sf_reset_sync.sv
// Reset synchroniser, asynchronous assertion
// ============================================================================

module sf_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic meta_n;
  logic last_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_n <= 1'b0;
      last_n <= 1'b0;
    end else begin
      meta_n <= 1'b1;
      last_n <= meta_n;
    end
  end

  // Test mode hands the reset straight to the registers, so scan controls it
  assign rst_sync_n = test_mode ? rst_n : last_n;

endmodule
