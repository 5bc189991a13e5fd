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

  // Test mode hands the reset straight to the registers, so scan controls it.
  // last_n is low whenever rst_n is, so an OR replaces the select. The kept
  // net holds the port behind test_mode alone: mapped as a select, the port
  // also reached the output through a redundant term that test_mode = 0
  // does not block, and with it every register's reset.
  (* keep *) logic test_rst_n;

  assign test_rst_n = test_mode & rst_n;
  assign rst_sync_n = last_n | test_rst_n;

endmodule
