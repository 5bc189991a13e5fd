// ============================================================================
// reset_slice_tb.sv
// Four-state reset check of sf_slice
// ============================================================================

`timescale 1ns / 1ps

module reset_slice_tb;

  import sf_pkg::*;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic clk_sf      = 1'b0;
  logic slice_rst_n = 1'b0;

  always #0.5 clk_sf = ~clk_sf;

  logic [PORTS-1:0]            req_valid    = '0;
  logic [PORTS*SREQ_W-1:0]     req_data     = '0;
  logic [PORTS*BANKS-1:0]      req_credit;
  logic [PORTS-1:0]            rsp_valid;
  logic [PORTS*SRSP_W-1:0]     rsp_data;
  logic [PORTS-1:0]            rsp_credit   = '0;
  logic                        bi_valid;
  logic [SBI_W-1:0]            bi_data;
  logic                        bi_take      = 1'b0;
  logic                        bi_ack_valid = 1'b0;
  logic [BIQ_ID_W-1:0]         bi_ack_entry = '0;
  logic                        bi_idle;
  logic                        sweep_done;
  logic                        ev_merge;
  logic                        perr_valid;
  logic [PERR_W-1:0]           perr_info;
  logic                        scan_out;

  sf_slice dut (
    .clk_sf       (clk_sf),
    .slice_rst_n  (slice_rst_n),
    .req_valid    (req_valid),
    .req_data     (req_data),
    .req_credit   (req_credit),
    .rsp_valid    (rsp_valid),
    .rsp_data     (rsp_data),
    .rsp_credit   (rsp_credit),
    .bi_valid     (bi_valid),
    .bi_data      (bi_data),
    .bi_take      (bi_take),
    .bi_ack_valid (bi_ack_valid),
    .bi_ack_entry (bi_ack_entry),
    .bi_idle      (bi_idle),
    .sweep_done   (sweep_done),
    .ev_merge     (ev_merge),
    .perr_valid   (perr_valid),
    .perr_info    (perr_info),
    .scan_en      (1'b0),
    .scan_in      (1'b0),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Control outputs
  // ==========================================================================

  int  errors   = 0;
  int  samples  = 0;
  int  answers  = 0;
  bit  watching = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("ERROR %0.1f ns: %s", $realtime, message);
  endfunction

  always @(posedge clk_sf) begin
    if (watching) begin
      samples++;
      if ($isunknown(req_credit)) fail("req_credit unknown");
      if ($isunknown(rsp_valid))  fail("rsp_valid unknown");
      if ($isunknown(bi_valid))   fail("bi_valid unknown");
      if ($isunknown(bi_idle))    fail("bi_idle unknown");
      if ($isunknown(sweep_done)) fail("sweep_done unknown");
      if ($isunknown(ev_merge))   fail("ev_merge unknown");
      if ($isunknown(perr_valid)) fail("perr_valid unknown");
      answers += $countones(rsp_valid);
      if (slice_rst_n === 1'b0 && (req_credit != '0 || rsp_valid != '0 || bi_valid !== 1'b0)) begin
        fail("a credit, response or victim while slice_rst_n is asserted");
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // One LOOKUP from each port, port n to bank n % 2, within the first credits
  task automatic lookup_every_port();
    @(negedge clk_sf);
    for (int port = 0; port < PORTS; port++) begin
      bit [32:0] region;
      region = {21'h1234, 8'(port), port[0], 3'd0};
      req_data[port * SREQ_W +: SREQ_W] = {OP_LOOKUP, 2'd0, 8'(port), region, 32'hFFFF_FFFF};
    end
    req_valid = '1;
    @(negedge clk_sf);
    req_valid = '0;
  endtask

  localparam int SWEEP_LIMIT = SWEEP_BOUND + 64;

  // The sweep after the first reset can be dumped for the sweep power check
  string sweep_vcd;

  initial begin
    $display("reset check: sf_slice from X, slice_rst_n at its minimum length");
    void'($value$plusargs("sweep_vcd=%s", sweep_vcd));
    repeat (SLICE_RST_CYCLES) @(posedge clk_sf);
    @(negedge clk_sf);
    slice_rst_n = 1'b1;
    watching = 1'b1;
    if (sweep_vcd != "") begin
      $dumpfile(sweep_vcd);
      $dumpvars(0, dut);
    end

    for (int cycle = 0; cycle < SWEEP_LIMIT && sweep_done !== 1'b1; cycle++) @(posedge clk_sf);
    if (sweep_vcd != "") $dumpoff;
    if (sweep_done !== 1'b1) fail("sweep_done not raised");
    lookup_every_port();
    repeat (40) @(posedge clk_sf);
    if (answers != PORTS) fail($sformatf("%0d responses to %0d lookups", answers, PORTS));

    // slice_rst_n again in the middle of traffic
    lookup_every_port();
    repeat (3) @(posedge clk_sf);
    @(negedge clk_sf);
    slice_rst_n = 1'b0;
    repeat (SLICE_RST_CYCLES) @(posedge clk_sf);
    @(negedge clk_sf);
    slice_rst_n = 1'b1;
    repeat (64) @(posedge clk_sf);

    if (errors == 0 && samples > 0) begin
      $display("PASS reset_x sf_slice: control outputs known at %0d samples after reset", samples);
    end else begin
      $display("FAIL reset_x sf_slice: %0d errors over %0d samples after reset", errors, samples);
      $error("reset check failed");
    end
    $finish;
  end

endmodule
