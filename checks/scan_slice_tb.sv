// ============================================================================
// scan_slice_tb.sv
// Scan shift through the chain of sf_slice
// ============================================================================

`timescale 1ns / 1ps

module scan_slice_tb;

  import sf_pkg::*;

  // ==========================================================================
  // Design in shift
  // ==========================================================================

  logic clk_sf = 1'b0;
  logic scan_in;
  logic scan_out;
  bit   shifting = 1'b0;
  int   chain_length;

  always #5.0 clk_sf = ~clk_sf;

  sf_slice dut (
    .clk_sf       (clk_sf),
    .slice_rst_n  (1'b1),
    .req_valid    ('0),
    .req_data     ('0),
    .req_credit   (),
    .rsp_valid    (),
    .rsp_data     (),
    .rsp_credit   ('0),
    .bi_valid     (),
    .bi_data      (),
    .bi_take      (1'b0),
    .bi_ack_valid (1'b0),
    .bi_ack_entry ('0),
    .bi_idle      (),
    .sweep_done   (),
    .ev_merge     (),
    .perr_valid   (),
    .perr_info    (),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  scan_chain_check u_chain (
    .clk      (clk_sf),
    .enable   (shifting),
    .length   (chain_length),
    .seed     (32'h5EED_0001),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    if (!$value$plusargs("slice_chain=%d", chain_length) || chain_length <= 0) begin
      $display("FAIL scan_shift sf_slice: no chain length given (+slice_chain=N)");
      $fatal(1, "missing chain length");
    end
    $display("scan shift: sf_slice, one chain of %0d flops", chain_length);
    repeat (2) @(posedge clk_sf);
    shifting = 1'b1;

    while (!u_chain.done && u_chain.shifted < 2 * chain_length + 200) @(posedge clk_sf);

    if (u_chain.passed()) begin
      $display("PASS scan_shift sf_slice: pattern out after %0d shifts, %0d bits compared, %s", chain_length,
               u_chain.compared, u_chain.polarity());
    end else begin
      $display("FAIL scan_shift sf_slice: chain of %0d, %0d of %0d bits wrong or unknown", chain_length,
               u_chain.wrong(), u_chain.compared);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
