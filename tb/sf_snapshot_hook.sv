// ============================================================================
// sf_snapshot_hook.sv
// Checks the hclk copy of the snapshot bank
// ============================================================================

// A second top beside sf_tb, loaded for +test=snap_reset. It reads the
// register block and the counters by their names in the RTL, so it serves
// the RTL alone. Each copy into hclk must take a bank that has held since
// the second clk_sf edge after the command's acknowledge rose, and the
// copy must equal it.
module sf_snapshot_hook;

  import sf_pkg::*;

  typedef struct packed {
    logic [2:0]         state;
    logic [SLICES-1:0]  isolated;
    logic [PERR_W+3:0]  plog;
    logic [31:0]        lookups;
    logic [31:0]        fills;
    logic [31:0]        releases;
    logic [31:0]        evicts;
    logic [31:0]        merges;
    logic [31:0]        perrs;
  } bank_t;

  bank_t   bank;
  bank_t   copy;
  bank_t   expected;
  longint  edges        = 0;
  longint  ack_edge     = -1;
  longint  change_edge  = -1;
  bit      compare_due  = 0;

  assign bank = {sf_tb.dut.u_counters.snap_state, sf_tb.dut.u_counters.snap_isolated,
                 sf_tb.dut.u_counters.snap_plog, sf_tb.dut.u_counters.snap_lookups,
                 sf_tb.dut.u_counters.snap_fills, sf_tb.dut.u_counters.snap_releases,
                 sf_tb.dut.u_counters.snap_evicts, sf_tb.dut.u_counters.snap_merges,
                 sf_tb.dut.u_counters.snap_perrs};

  assign copy = {sf_tb.dut.u_ahb_regs.copy_state, sf_tb.dut.u_ahb_regs.copy_isolated,
                 sf_tb.dut.u_ahb_regs.copy_plog, sf_tb.dut.u_ahb_regs.copy_lookups,
                 sf_tb.dut.u_ahb_regs.copy_fills, sf_tb.dut.u_ahb_regs.copy_releases,
                 sf_tb.dut.u_ahb_regs.copy_evicts, sf_tb.dut.u_ahb_regs.copy_merges,
                 sf_tb.dut.u_ahb_regs.copy_perrs};

  // ---------------------------------------------------------------- clk_sf side
  // Edges are counted before any register moves on them, so a change
  // carries the number of the edge that made it.
  always @(posedge sf_tb.clk_sf) begin
    edges++;
  end

  always @(posedge sf_tb.dut.u_reg_bridge.cmd_ack) begin
    ack_edge = edges;
  end

  always @(bank) begin
    change_edge = edges;
  end

  // ---------------------------------------------------------------- copy edges
  // snap_load is read before the edge that it enables, and the copy after it
  always @(posedge sf_tb.hclk) begin
    if (sf_tb.dut.u_ahb_regs.snap_load === 1'b1 && sf_tb.dut.u_ahb_regs.rst_n === 1'b1) begin
      sf_tb.snap_copies++;
      if (ack_edge < 0 || change_edge >= ack_edge + 2) begin
        sf_tb.fail($sformatf("snapshot bank changed at clk_sf edge %0d, %0d edges after the acknowledge, before its copy into hclk",
                             change_edge, change_edge - ack_edge));
      end
      expected = bank;
      compare_due = 1;
    end
  end

  always @(negedge sf_tb.hclk) begin
    if (compare_due && copy !== expected) begin
      sf_tb.fail($sformatf("SNAP copy %h differs from the snapshot bank %h", copy, expected));
    end
    compare_due = 0;
  end

endmodule
