// ============================================================================
// scan_top_tb.sv
// Scan shift through the ten chains of sf_top
// ============================================================================

`timescale 1ns / 1ps

`define CLK_SF_PERIOD 10.0
`define HCLK_PERIOD   10.0

module scan_top_tb;

  `include "top_harness.svh"

  // ==========================================================================
  // Chains
  // ==========================================================================

  // Chains 0 to 7 run through the slices and their clamps, chain 8 through
  // the top's clk_sf registers and chain 9 through its hclk registers.
  localparam int CHAINS = 10;

  int lengths [CHAINS];
  bit shifting = 1'b0;
  bit chain_done [CHAINS];
  bit chain_passed [CHAINS];
  int chain_wrong [CHAINS];
  string chain_polarity [CHAINS];

  for (genvar c = 0; c < CHAINS; c++) begin : g_chain
    scan_chain_check u_check (
      .clk      (c == 9 ? hclk : clk_sf),
      .enable   (shifting),
      .length   (lengths[c]),
      .seed     (32'h5EED_0100 + c),
      .scan_in  (scan_in[c]),
      .scan_out (scan_out[c])
    );

    always @(posedge u_check.done) begin
      chain_done[c]     = 1'b1;
      chain_passed[c]   = u_check.passed();
      chain_wrong[c]    = u_check.wrong();
      chain_polarity[c] = u_check.polarity();
    end
  end

  // ==========================================================================
  // Test mode outputs
  // ==========================================================================

  int req_low = 0;

  always @(negedge hclk) begin
    if (shifting && pwr_sf_req !== 1'b1) req_low++;
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  function automatic bit all_done();
    foreach (chain_done[c]) begin
      if (!chain_done[c]) return 1'b0;
    end
    return 1'b1;
  endfunction

  initial begin
    int slice_chain;
    int longest;
    bit ok;

    test_mode = 1'b1;
    scan_en   = 1'b1;
    rst_sf_n  = 1'b1;
    hresetn   = 1'b1;

    if (!$value$plusargs("slice_chain=%d", slice_chain) ||
        !$value$plusargs("clk_sf_chain=%d", lengths[8]) ||
        !$value$plusargs("hclk_chain=%d", lengths[9]) ||
        slice_chain <= 0 || lengths[8] <= 0 || lengths[9] <= 0) begin
      $display("FAIL scan_shift sf_top: chain lengths not given (+slice_chain, +clk_sf_chain, +hclk_chain)");
      $fatal(1, "missing chain lengths");
    end
    for (int c = 0; c < 8; c++) lengths[c] = slice_chain;
    longest = 0;
    foreach (lengths[c]) longest = lengths[c] > longest ? lengths[c] : longest;
    $display("scan shift: sf_top, chains of %0d (slices), %0d (clk_sf) and %0d (hclk)", slice_chain, lengths[8], lengths[9]);

    repeat (2) @(posedge clk_sf);
    shifting = 1'b1;
    for (int cycle = 0; cycle < longest + 200 && !all_done(); cycle++) @(posedge clk_sf);

    ok = req_low == 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!chain_done[c] || !chain_passed[c]) begin
        ok = 1'b0;
        $display("ERROR chain %0d of %0d flops: %s", c, lengths[c],
                 chain_done[c] ? $sformatf("%0d bits wrong or unknown", chain_wrong[c]) : "not finished");
      end
    end
    if (req_low > 0) $display("ERROR pwr_sf_req not high at %0d hclk samples under test_mode", req_low);

    if (ok) begin
      $display("PASS scan_shift sf_top: 10 chains shifted (longest %0d), pwr_sf_req high, slice chains through open clamps",
               longest);
    end else begin
      $display("FAIL scan_shift sf_top: chains or test mode outputs wrong, %0d pwr_sf_req samples low", req_low);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
