// ============================================================================
// sf_isolation_hook.sv
// Forces on slice 5 for the isolation run
// ============================================================================

// A second top beside sf_tb, loaded only for +test=isolation. The slice's
// ports are kept in every netlist, so the same forces work at gate level.
module sf_isolation_hook;

  always @(sf_mem_inject_pkg::hold_sweep_done) begin
    if (sf_mem_inject_pkg::hold_sweep_done) begin
      force sf_tb.dut.u_slice_5.sweep_done = 1'b0;
    end else begin
      release sf_tb.dut.u_slice_5.sweep_done;
    end
  end

  always @(sf_mem_inject_pkg::outputs_active) begin
    if (sf_mem_inject_pkg::outputs_active) begin
      force sf_tb.dut.u_slice_5.req_credit = '1;
      force sf_tb.dut.u_slice_5.rsp_valid  = '1;
      force sf_tb.dut.u_slice_5.rsp_data   = '1;
      force sf_tb.dut.u_slice_5.bi_valid   = 1'b1;
      force sf_tb.dut.u_slice_5.bi_data    = '1;
      force sf_tb.dut.u_slice_5.bi_idle    = 1'b0;
      force sf_tb.dut.u_slice_5.ev_merge   = 1'b1;
      force sf_tb.dut.u_slice_5.perr_valid = 1'b1;
      force sf_tb.dut.u_slice_5.perr_info  = '1;
    end else begin
      release sf_tb.dut.u_slice_5.req_credit;
      release sf_tb.dut.u_slice_5.rsp_valid;
      release sf_tb.dut.u_slice_5.rsp_data;
      release sf_tb.dut.u_slice_5.bi_valid;
      release sf_tb.dut.u_slice_5.bi_data;
      release sf_tb.dut.u_slice_5.bi_idle;
      release sf_tb.dut.u_slice_5.ev_merge;
      release sf_tb.dut.u_slice_5.perr_valid;
      release sf_tb.dut.u_slice_5.perr_info;
    end
  end

endmodule
