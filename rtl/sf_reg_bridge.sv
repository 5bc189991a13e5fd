// ============================================================================
// sf_reg_bridge.sv
// clk_sf end of the register block crossings
// ============================================================================

module sf_reg_bridge (
  input  logic        clk,
  input  logic        rst_n,

  // ---------------------------------------------------------------- commands from hclk
  input  logic        cmd_req,
  input  logic [2:0]  cmd_code_hclk,
  output logic        cmd_ack,
  output logic        cmd_idle,
  output logic        cmd_valid,
  output logic [2:0]  cmd_code,

  // ---------------------------------------------------------------- interrupt events to hclk
  input  logic [4:0]  events,
  output logic        event_req,
  output logic [4:0]  event_bits,
  input  logic        event_ack_hclk
);

  logic        cmd_req_sync;
  logic        event_ack;
  logic [4:0]  pending;
  logic        launch;

  // ---------------------------------------------------------------- commands
  sf_sync u_cmd_sync (
    .clk (clk),
    .d   (cmd_req),
    .q   (cmd_req_sync)
  );

  // The acknowledge follows the request even in reset, so a request that
  // was in flight when rst_sf_n came is completed without being run.
  always_ff @(posedge clk) begin
    cmd_ack <= cmd_req_sync;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
    end else begin
      cmd_valid <= cmd_req_sync & ~cmd_ack;
    end
  end

  // No request is seen, so hclk takes no copy of the snapshot bank
  assign cmd_idle = ~cmd_req_sync & ~cmd_ack;

  // The code is held stable by hclk while the request is high
  always_ff @(posedge clk) begin
    if (cmd_req_sync && !cmd_ack) begin
      cmd_code <= cmd_code_hclk;
    end
  end

  // ---------------------------------------------------------------- events
  sf_sync u_event_sync (
    .clk (clk),
    .d   (event_ack_hclk),
    .q   (event_ack)
  );

  assign launch = ~event_req & ~event_ack & (|pending);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending   <= '0;
      event_req <= 1'b0;
    end else if (launch) begin
      pending   <= events;
      event_req <= 1'b1;
    end else begin
      pending   <= pending | events;
      event_req <= event_req & ~event_ack;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      event_bits <= pending;
    end
  end

endmodule
