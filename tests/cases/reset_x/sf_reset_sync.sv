// ============================================================================
// sf_reset_sync.sv
// Faulty reset synchroniser for the reset check
// ============================================================================

// The asynchronous assertion is missing, so from an unknown start the
// synchronised reset goes high without ever having been low, and the
// registers behind it are never reset.
module sf_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic meta_n;
  logic last_n;

  always_ff @(posedge clk) begin
    meta_n <= 1'b1;
    last_n <= meta_n;
  end

  assign rst_sync_n = test_mode ? rst_n : last_n;

endmodule
