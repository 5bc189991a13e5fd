// ============================================================================
// power_cycle_tb.sv
// Slice power cycle with unknown slice outputs
// ============================================================================

`timescale 1ns / 1ps

module power_cycle_tb;

  `include "top_harness.svh"
  `include "top_registers.svh"

  // ==========================================================================
  // Slice outputs while VDD_SF is off
  // ==========================================================================

  // Every output of every slice is forced unknown from the fall of
  // pwr_sf_req until pwr_sf_ack confirms the rail again. An RTL output that
  // is a variable keeps the unknown after the release until the slice next
  // writes it, as a register does that lost its supply. A netlist's output
  // nets return to their drivers at once, so there the slices' own state
  // survives the off time.
  `define FORCE_SLICE(n) \
    force dut.u_slice_``n.req_credit = 'x; \
    force dut.u_slice_``n.rsp_valid  = 'x; \
    force dut.u_slice_``n.rsp_data   = 'x; \
    force dut.u_slice_``n.bi_valid   = 'x; \
    force dut.u_slice_``n.bi_data    = 'x; \
    force dut.u_slice_``n.bi_idle    = 'x; \
    force dut.u_slice_``n.sweep_done = 'x; \
    force dut.u_slice_``n.ev_merge   = 'x; \
    force dut.u_slice_``n.perr_valid = 'x; \
    force dut.u_slice_``n.perr_info  = 'x; \
    force dut.u_slice_``n.scan_out   = 'x;

  `define RELEASE_SLICE(n) \
    release dut.u_slice_``n.req_credit; \
    release dut.u_slice_``n.rsp_valid; \
    release dut.u_slice_``n.rsp_data; \
    release dut.u_slice_``n.bi_valid; \
    release dut.u_slice_``n.bi_data; \
    release dut.u_slice_``n.bi_idle; \
    release dut.u_slice_``n.sweep_done; \
    release dut.u_slice_``n.ev_merge; \
    release dut.u_slice_``n.perr_valid; \
    release dut.u_slice_``n.perr_info; \
    release dut.u_slice_``n.scan_out;

  bit  forced     = 1'b0;
  real forced_ns  = 0.0;
  real off_from   = 0.0;

  always @(negedge pwr_sf_req) begin
    if (!forced && rail_on) begin
      `FORCE_SLICE(0)
      `FORCE_SLICE(1)
      `FORCE_SLICE(2)
      `FORCE_SLICE(3)
      `FORCE_SLICE(4)
      `FORCE_SLICE(5)
      `FORCE_SLICE(6)
      `FORCE_SLICE(7)
      forced   = 1'b1;
      off_from = $realtime;
      $display("%0.1f ns: VDD_SF switching off, slice outputs forced unknown", $realtime);
    end
  end

  always @(posedge pwr_sf_ack) begin
    if (forced) begin
      `RELEASE_SLICE(0)
      `RELEASE_SLICE(1)
      `RELEASE_SLICE(2)
      `RELEASE_SLICE(3)
      `RELEASE_SLICE(4)
      `RELEASE_SLICE(5)
      `RELEASE_SLICE(6)
      `RELEASE_SLICE(7)
      forced    = 1'b0;
      forced_ns += $realtime - off_from;
      $display("%0.1f ns: VDD_SF on again, slice outputs released", $realtime);
    end
  end

  // ==========================================================================
  // Top registers and ports
  // ==========================================================================

  bit    watching      = 1'b0;
  int    samples       = 0;
  int    worst_unknown = 0;
  string first_phase   = "";

  function automatic string phase();
    if (forced) return "while VDD_SF is off";
    if (off_from > 0.0) return "after VDD_SF is on again";
    return "after reset";
  endfunction

  function automatic void unknown(string what);
    if (first_phase == "") first_phase = phase();
    fail($sformatf("%s unknown %s", what, phase()));
  endfunction

  function automatic void check_top();
    int    count;
    string first;
    if (!watching) return;
    samples++;
    count = unknown_top_registers(first);
    if (count > worst_unknown) worst_unknown = count;
    if (count > 0) unknown($sformatf("%0d top registers (first %s)", count, first));
    if ($isunknown(fab_req_ready)) unknown("a fabN_req_ready");
    if ($isunknown(fab_rsp_valid)) unknown("a fabN_rsp_valid");
    if ($isunknown(fab_rsp_data))  unknown("a fabN_rsp_data");
    if ($isunknown(bi_valid))      unknown("bi_valid");
    if ($isunknown(bi_data))       unknown("bi_data");
    if ($isunknown(ahb_hreadyout)) unknown("ahb_hreadyout");
    if ($isunknown(ahb_hresp))     unknown("ahb_hresp");
    if ($isunknown(ahb_hrdata))    unknown("ahb_hrdata");
    if ($isunknown(ahb_irq))       unknown("ahb_irq");
    if ($isunknown(pwr_sf_req))    unknown("pwr_sf_req");
    if ($isunknown(scan_out))      unknown("scan_out");
  endfunction

  always @(negedge clk_sf) check_top();
  always @(negedge hclk)   check_top();

  // ==========================================================================
  // Regions
  // ==========================================================================

  // One region in each bank of each slice, filled from a port and group
  // that follow the slice
  localparam int REGIONS = SLICES * BANKS;

  function automatic bit [35:0] region_of(int index);
    int slice;
    int bank;
    slice = index / BANKS;
    bank  = index % BANKS;
    return make_region(slice, bank, 3 * slice + 40 * bank, 21'h0ABC0 + 21'(index), 3'(index));
  endfunction

  function automatic bit [1:0] status_of(logic [RSP_W-1:0] response);
    return response[RSP_ST_LSB +: 2];
  endfunction

  function automatic bit [3:0] holders_of(logic [RSP_W-1:0] response);
    return response[RSP_HLD_LSB +: 4];
  endfunction

  int lookups_after = 0;
  int misses_after  = 0;

  // Every region, with the expected status and holders given per region
  task automatic lookup_all(string phase, bit expect_hit, bit [1:0] expect_status);
    logic [RSP_W-1:0] response;
    for (int index = 0; index < REGIONS; index++) begin
      int port;
      port = index % PORTS;
      request(port, make_request(OP_LOOKUP, 2'd0, 8'(index), region_of(index), 32'hFFFF_FFFF), 400, response);
      if ($isunknown(response)) continue;
      if (expect_hit) begin
        if (status_of(response) != ST_HIT || holders_of(response) != 4'(1 << (index % 4))) begin
          fail($sformatf("%s: lookup of region %0d gave status %0d holders %h", phase, index,
                         status_of(response), holders_of(response)));
        end
      end else begin
        if (status_of(response) != expect_status || holders_of(response) != 4'd0) begin
          fail($sformatf("%s: lookup of region %0d gave status %0d holders %h, expected status %0d and none",
                         phase, index, status_of(response), holders_of(response), expect_status));
        end else if (expect_status == ST_MISS) begin
          misses_after++;
        end
        if (expect_status == ST_MISS) lookups_after++;
      end
    end
  endtask

  task automatic fill_all();
    logic [RSP_W-1:0] response;
    for (int index = 0; index < REGIONS; index++) begin
      request(index % PORTS, make_request(OP_FILL, 2'(index % 4), 8'(index), region_of(index), 32'hF0F0_F0F0),
              400, response);
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  localparam int WAKE_LIMIT  = 1600;
  localparam int SLEEP_LIMIT = 400;

  // The sweep after WAKE can be dumped for the sweep power check. It starts
  // when the slices leave reset.
  string sweep_vcd;
  bit    woken = 1'b0;

  initial void'($value$plusargs("sweep_vcd=%s", sweep_vcd));

  always @(posedge dut.u_slice_0.slice_rst_n) begin
    if (woken && sweep_vcd != "") begin
      $dumpfile(sweep_vcd);
      $dumpvars(0, dut);
      repeat (SWEEP_CYCLES) @(posedge clk_sf);
      $dumpoff;
    end
  end

  initial begin
    $display("power cycle: slices filled, switched off with unknown outputs, woken and swept");
    power_on_reset();
    watching = 1'b1;
    wait_status(1, WAKE_LIMIT, "slices on after power-on");

    fill_all();
    lookup_all("before power-down", 1'b1, ST_HIT);

    ahb_write(REG_CMD, CMD_HOLD);
    repeat (4) @(posedge hclk);
    ahb_write(REG_CMD, CMD_SLEEP);
    wait_status(2, SLEEP_LIMIT, "slices off");
    if (!forced) fail("slices reported off, but pwr_sf_req never fell");
    lookup_all("while off", 1'b0, ST_OFF);

    woken = 1'b1;
    ahb_write(REG_CMD, CMD_WAKE);
    wait_status(1, WAKE_LIMIT, "slices on after WAKE");
    lookup_all("after the sweep", 1'b0, ST_MISS);

    if (errors == 0 && samples > 0 && forced_ns > 0.0 && misses_after == REGIONS) begin
      $display("PASS power_cycle: %0d top registers and every port known at %0d samples, %0.1f ns forced off, %0d of %0d lookups missed after the sweep",
               TOP_REGISTERS, samples, forced_ns, misses_after, lookups_after);
    end else begin
      $display("FAIL power_cycle: %0d errors, first unknown %s, at most %0d top registers unknown, %0.1f ns forced off, %0d of %0d lookups missed after the sweep",
               errors, first_phase == "" ? "none" : first_phase, worst_unknown, forced_ns, misses_after, REGIONS);
      $error("power cycle check failed");
    end
    $finish;
  end

endmodule
