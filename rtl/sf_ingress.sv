// ============================================================================
// sf_ingress.sv
// Two-entry skid buffer on one fabric request port
// ============================================================================

module sf_ingress
  import sf_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // ---------------------------------------------------------------- fabric side
  input  logic              req_valid,
  output logic              req_ready,
  input  logic [REQ_W-1:0]  req_data,

  // ---------------------------------------------------------------- router side
  output logic              head_valid,
  output logic [REQ_W-1:0]  head_data,
  input  logic              head_pop,

  // ---------------------------------------------------------------- accepted requests
  output logic              ev_lookup,
  output logic              ev_fill,
  output logic              ev_release
);

  logic              accept;
  logic              head_free;
  logic              head_load;
  logic              skid_valid;
  logic [REQ_W-1:0]  skid_data;
  logic              head_clk;
  logic              skid_clk;
  logic [1:0]        op;

  assign accept    = req_valid & req_ready;
  assign head_free = ~head_valid | head_pop;
  assign head_load = head_free & (skid_valid | accept);

  // ---------------------------------------------------------------- occupancy
  // Ready is registered and low exactly when the skid entry is full.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      req_ready  <= 1'b0;
    end else begin
      head_valid <= ~head_free | skid_valid | accept;
      skid_valid <= ~head_free & (skid_valid | accept);
      req_ready  <= head_free | ~(skid_valid | accept);
    end
  end

  // ---------------------------------------------------------------- data
  sf_clock_gate u_head_cg (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  sf_clock_gate u_skid_cg (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= skid_valid ? skid_data : req_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= req_data;
  end

  // ---------------------------------------------------------------- events
  assign op = req_data[REQ_OP_LSB +: 2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_lookup  <= 1'b0;
      ev_fill    <= 1'b0;
      ev_release <= 1'b0;
    end else begin
      ev_lookup  <= accept & (op == OP_LOOKUP || op == OP_RSVD);
      ev_fill    <= accept & (op == OP_FILL);
      ev_release <= accept & (op == OP_RELEASE);
    end
  end

endmodule
