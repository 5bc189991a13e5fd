// ============================================================================
// sf_rr_arbiter.sv
// Round-robin arbiter with one-hot grant
// ============================================================================

module sf_rr_arbiter #(
  parameter int N = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] request,
  input  logic         advance,
  output logic [N-1:0] grant
);

  logic [N-1:0] after_last;
  logic [N-1:0] upper;
  logic [N-1:0] upper_first;
  logic [N-1:0] request_first;

  // ---------------------------------------------------------------- lowest request above the last grant
  assign upper         = request & after_last;
  assign upper_first   = upper & (~upper + 1'b1);
  assign request_first = request & (~request + 1'b1);
  assign grant         = (|upper) ? upper_first : request_first;

  // ---------------------------------------------------------------- pointer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_last <= '0;
    end else if (advance && (|request)) begin
      after_last <= ~(grant | (grant - 1'b1));
    end
  end

endmodule
