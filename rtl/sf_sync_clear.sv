// ============================================================================
// sf_sync_clear.sv
// Two-flop level synchroniser with synchronous clear
// ============================================================================

module sf_sync_clear (
  input  logic clk,
  input  logic clear_n,
  input  logic d,
  output logic q
);

  logic meta;

  always_ff @(posedge clk) begin
    meta <= clear_n & d;
    q    <= clear_n & meta;
  end

endmodule
