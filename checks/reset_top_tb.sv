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

  // A design that stays unknown would keep every wait below at its limit,
  // so the run ends once the count is past any doubt.
  localparam int ERROR_LIMIT = 1000;

  always @(posedge clk_sf) begin
    if (errors >= ERROR_LIMIT) begin
      $display("FAIL reset_x sf_top: over %0d errors after %0d samples, run stopped", ERROR_LIMIT, samples);
      $error("reset check failed");
      $finish;
    end
  end

  // No port accepts or offers a transfer while rst_sf_n is asserted
  int transfers_in_reset = 0;

  always @(posedge clk_sf) begin
    if (watching && rst_sf_n === 1'b0) begin
      if ((fab_req_valid & fab_req_ready) != '0 || fab_rsp_valid != '0 || bi_valid !== 1'b0) begin
        transfers_in_reset++;
        fail("a fabric or back-invalidation transfer while rst_sf_n is asserted");
      end
    end
  end

  // pwr_sf_req is left alone by hresetn
  bit   watch_request = 1'b0;
  logic held_request;

  always @(posedge hclk) begin
    if (watch_request && pwr_sf_req !== held_request) fail("pwr_sf_req changed during hresetn");
  end

  // ==========================================================================
  // Fabric traffic
  // ==========================================================================

  // Each port with its traffic bit set offers a LOOKUP in every cycle, each
  // to a region of its own, and every response is taken. A request that is
  // not taken stays offered when its port's traffic stops.
  logic [PORTS-1:0] traffic = '0;
  int accepted  = 0;
  int responses = 0;

  always @(posedge clk_sf) begin
    if (watching) begin
      accepted  += $countones(fab_req_valid & fab_req_ready);
      responses += $countones(fab_rsp_valid & fab_rsp_ready);
    end
  end

  for (genvar port = 0; port < PORTS; port++) begin : g_traffic
    int sent  = 0;
    bit taken = 1'b0;
    bit owned = 1'b0;

    always @(posedge clk_sf) taken = owned && fab_req_valid[port] === 1'b1 && fab_req_ready[port] === 1'b1;

    always @(negedge clk_sf) begin
      if (traffic[port] && (!owned || taken)) begin
        sent++;
        fab_req_data[port]  = make_request(OP_LOOKUP, 2'd0, 8'(sent),
                                           make_region(sent % SLICES, port & 1, sent % 256, 21'h0F00 + 21'(port), 3'd0),
                                           32'hFFFF_FFFF);
        fab_req_valid[port] = 1'b1;
        owned = 1'b1;
      end else if (owned && taken) begin
        fab_req_valid[port] = 1'b0;
        owned = 1'b0;
      end
      taken = 1'b0;
    end
  end

  task automatic stop_traffic();
    traffic = '0;
    repeat (400) begin
      @(posedge clk_sf);
      if (fab_req_valid == '0) break;
    end
    if (fab_req_valid != '0) fail("traffic did not drain");
    repeat (40) @(posedge clk_sf);
  endtask

  // ==========================================================================
  // Resets and accesses
  // ==========================================================================

  localparam int WAKE_LIMIT = 4000;

  // A LOOKUP offered on port 0 from the first cycle after rst_sf_n ends. The
  // port may take it two edges after the release, and it is answered once
  // the rail has been switched off and on and the sets swept.
  int accept_wait       = 0;
  int first_access_wait = 0;

  task automatic sf_reset_with_first_access();
    logic [RSP_W-1:0] response;
    int waited;
    pulse_sf_reset();
    fab_req_data[0]  = make_request(OP_LOOKUP, 2'd0, 8'hA5, make_region(0, 0, 17, 21'h1F0F0, 3'd0), 32'hFFFF_FFFF);
    fab_req_valid[0] = 1'b1;
    waited = 0;
    do begin
      @(posedge clk_sf);
      waited++;
    end while (fab_req_ready[0] !== 1'b1 && waited < WAKE_LIMIT);
    @(negedge clk_sf);
    fab_req_valid[0] = 1'b0;
    if (waited >= WAKE_LIMIT) begin
      fail("the first access after rst_sf_n was never accepted");
      return;
    end
    if (waited < 2) fail($sformatf("the first access after rst_sf_n was accepted after %0d edges", waited));
    accept_wait = waited;
    do begin
      @(posedge clk_sf);
      waited++;
    end while (fab_rsp_valid[0] !== 1'b1 && waited < WAKE_LIMIT);
    response = fab_rsp_data[0];
    if (waited >= WAKE_LIMIT) begin
      fail("the first access after rst_sf_n got no response");
    end else if (waited < SWEEP_CYCLES) begin
      fail($sformatf("the first access after rst_sf_n was answered after %0d cycles, before the sweep", waited));
    end else if (response[RSP_ST_LSB +: 2] !== ST_MISS) begin
      fail("the first access after rst_sf_n did not miss");
    end
    first_access_wait = waited;
  endtask

  // An AHB-Lite write of IRQ_ENABLE whose address phase starts in the first
  // hclk cycle after hresetn ends. HREADY follows the slave's HREADYOUT, as
  // on a bus with one slave, so the address phase waits until the slave
  // has left its reset and the write is then taken.
  localparam bit [7:0] REG_IRQ_ENABLE = 8'h0C;

  bit follow_hready     = 1'b0;
  int first_write_waits = 0;

  always @(ahb_hreadyout or follow_hready) ahb_hready = follow_hready ? ahb_hreadyout : 1'b1;

  task automatic ahb_reset_with_first_write(bit [31:0] value);
    logic [31:0] readback;
    int waits;
    held_request  = pwr_sf_req;
    watch_request = 1'b1;
    follow_hready = 1'b1;
    pulse_ahb_reset();
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = REG_IRQ_ENABLE;
    ahb_hwrite = 1'b1;
    waits = 0;
    while (ahb_hreadyout !== 1'b1 && waits < 16) begin
      @(negedge hclk);
      waits++;
    end
    @(negedge hclk);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = value;
    while (ahb_hreadyout !== 1'b1 && waits < 16) begin
      @(negedge hclk);
      waits++;
    end
    @(posedge hclk);
    follow_hready = 1'b0;
    if (waits >= 16) fail("the first write after hresetn never completed");
    first_write_waits = waits;
    ahb_read(REG_IRQ_ENABLE, readback);
    if (readback[4:0] !== value[4:0]) fail($sformatf("IRQ_ENABLE reads %h after the first write after hresetn", readback));
    ahb_write(REG_IRQ_ENABLE, 32'd0);
    repeat (4) @(posedge hclk);
    watch_request = 1'b0;
  endtask

  task automatic wait_not_busy(int limit);
    wait_status_clear(0, limit);
  endtask

  task automatic wait_status_clear(int index, int limit);
    logic [31:0] status;
    for (int tries = 0; tries < limit; tries += 2) begin
      ahb_read(REG_STATUS, status);
      if (status[index] === 1'b0) return;
    end
    fail($sformatf("STATUS bit %0d still set after %0d hclk cycles", index, limit));
  endtask

  task automatic lookup_every_port();
    logic [RSP_W-1:0] response;
    for (int port = 0; port < PORTS; port++) begin
      request(port, make_request(OP_LOOKUP, 2'd0, 8'(port), make_region(port, port & 1, 7 * port, 21'h1234, 3'd0),
                                 32'hFFFF_FFFF), 200, response);
      if (response[RSP_ST_LSB +: 2] !== ST_MISS) fail($sformatf("port %0d: lookup after reset did not miss", port));
    end
  endtask

  // The round trip of a SNAPSHOT, from its write to busy falling, in clk_sf
  // cycles
  task automatic snapshot_span(output int span);
    realtime start;
    start = $realtime;
    ahb_write(REG_CMD, CMD_SNAPSHOT);
    wait_not_busy(200);
    span = int'(($realtime - start) / clk_period);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int hreset_offsets = 0;
  int sf_reset_offsets = 0;
  int responses_in_hreset = 0;

  initial begin
    int span;
    int answered_before;
    $display("reset check: sf_top from its start state, resets at their minimum lengths");

    // Both resets together from the start
    power_on_reset();
    watching = 1'b1;
    wait_status(1, WAKE_LIMIT, "slices on after power-on");
    lookup_every_port();

    // rst_sf_n alone in mid-traffic on three ports, then an access on the
    // fourth in the first cycle after it
    traffic = 4'b1110;
    repeat (60) @(posedge clk_sf);
    sf_reset_with_first_access();
    wait_status(1, WAKE_LIMIT, "slices on after rst_sf_n");
    stop_traffic();
    lookup_every_port();

    // hresetn alone in mid-traffic, then a read in the first cycle after it
    traffic = '1;
    repeat (40) @(posedge clk_sf);
    answered_before = responses;
    ahb_reset_with_first_write(32'h0A);
    responses_in_hreset = responses - answered_before;
    if (responses_in_hreset == 0) fail("fabric traffic stopped during hresetn");
    stop_traffic();
    lookup_every_port();

    // Both together in mid-traffic
    traffic = '1;
    repeat (40) @(posedge clk_sf);
    fork
      pulse_sf_reset();
      begin
        #(1.3 * clk_period);
        pulse_ahb_reset();
      end
    join
    wait_status(1, WAKE_LIMIT, "slices on after both resets");
    stop_traffic();
    lookup_every_port();

    // hresetn in each cycle of a SNAPSHOT crossing
    snapshot_span(span);
    for (int offset = 0; offset <= span; offset++) begin
      ahb_write(REG_CMD, CMD_SNAPSHOT);
      repeat (offset) @(posedge clk_sf);
      #(0.3 * clk_period);
      hresetn = 1'b0;
      repeat (H_RESET_CYCLES) @(posedge hclk);
      @(negedge hclk);
      hresetn = 1'b1;
      repeat (3) @(posedge hclk);
      ahb_write(REG_CMD, CMD_SNAPSHOT);
      wait_not_busy(200);
      hreset_offsets++;
    end

    // rst_sf_n in each cycle of a SNAPSHOT crossing
    for (int offset = 0; offset <= span; offset++) begin
      ahb_write(REG_CMD, CMD_SNAPSHOT);
      repeat (offset) @(posedge clk_sf);
      #(0.2 * clk_period);
      rst_sf_n = 1'b0;
      repeat (SF_RESET_CYCLES) @(posedge clk_sf);
      @(negedge clk_sf);
      rst_sf_n = 1'b1;
      wait_not_busy(400);
      ahb_write(REG_CMD, CMD_SNAPSHOT);
      wait_not_busy(400);
      sf_reset_offsets++;
    end
    wait_status(1, WAKE_LIMIT, "slices on after the crossings");
    lookup_every_port();

    if (errors == 0 && samples > 0) begin
      $display("PASS reset_x sf_top: control outputs known at %0d samples; %0d accepted and %0d answered in traffic, %0d answered during hresetn; first access after rst_sf_n taken after %0d cycles and answered after %0d, first write after hresetn after %0d wait states; hresetn at %0d and rst_sf_n at %0d offsets of a %0d-cycle SNAPSHOT crossing",
               samples, accepted, responses, responses_in_hreset, accept_wait, first_access_wait, first_write_waits,
               hreset_offsets, sf_reset_offsets, span);
    end else begin
      $display("FAIL reset_x sf_top: %0d errors over %0d samples after reset, %0d transfers in reset", errors, samples,
               transfers_in_reset);
      $error("reset check failed");
    end
    $finish;
  end

endmodule
