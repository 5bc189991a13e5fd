// ============================================================================
// reset_top_tb.sv
// Four-state reset check of sf_top
// ============================================================================

`timescale 1ns / 1ps

module reset_top_tb;

  `include "top_harness.svh"

  // ==========================================================================
  // Control outputs
  // ==========================================================================

  // Checked at every clk_sf and hclk edge once both resets have acted. Data
  // outputs and scan_out are left out.
  bit watching = 1'b0;
  int samples  = 0;

  function automatic void check_outputs(string edge_name);
    if (!watching) return;
    samples++;
    for (int port = 0; port < PORTS; port++) begin
      if ($isunknown(fab_req_ready[port])) fail($sformatf("fab%0d_req_ready unknown at %s", port, edge_name));
      if ($isunknown(fab_rsp_valid[port])) fail($sformatf("fab%0d_rsp_valid unknown at %s", port, edge_name));
    end
    if ($isunknown(bi_valid))      fail($sformatf("bi_valid unknown at %s", edge_name));
    if ($isunknown(ahb_hreadyout)) fail($sformatf("ahb_hreadyout unknown at %s", edge_name));
    if ($isunknown(ahb_hresp))     fail($sformatf("ahb_hresp unknown at %s", edge_name));
    if ($isunknown(ahb_irq))       fail($sformatf("ahb_irq unknown at %s", edge_name));
    if ($isunknown(pwr_sf_req))    fail($sformatf("pwr_sf_req unknown at %s", edge_name));
  endfunction

  always @(posedge clk_sf) check_outputs("clk_sf");
  always @(posedge hclk)   check_outputs("hclk");

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // Power-up from reset takes the handshake, 16 cycles of slice reset and
  // the 1,040-cycle sweep, under 300 hclk cycles in all
  localparam int WAKE_LIMIT = 1600;

  task automatic lookup_every_port();
    logic [RSP_W-1:0] response;
    for (int port = 0; port < PORTS; port++) begin
      request(port, make_request(OP_LOOKUP, 2'd0, 8'(port), make_region(port, port & 1, 7 * port, 21'h1234, 3'd0),
                                 32'hFFFF_FFFF), 200, response);
    end
  endtask

  initial begin
    $display("reset check: sf_top from X, resets at their minimum lengths");
    power_on_reset();
    watching = 1'b1;
    wait_status(1, WAKE_LIMIT, "slices on after power-on");
    lookup_every_port();

    // rst_sf_n alone switches the rail off and on and sweeps again
    pulse_sf_reset();
    wait_status(1, WAKE_LIMIT, "slices on after rst_sf_n");
    lookup_every_port();

    pulse_ahb_reset();
    repeat (8) @(posedge hclk);
    lookup_every_port();

    if (errors == 0 && samples > 0) begin
      $display("PASS reset_x sf_top: control outputs known at %0d samples after reset", samples);
    end else begin
      $display("FAIL reset_x sf_top: %0d errors over %0d samples after reset", errors, samples);
      $error("reset check failed");
    end
    $finish;
  end

endmodule
