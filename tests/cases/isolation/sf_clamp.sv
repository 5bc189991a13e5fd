// ============================================================================
// sf_clamp.sv
// Bad clamp that passes parity reports while closed
// ============================================================================

module sf_clamp
  import sf_pkg::*;
(
  input  logic                     clamp,
  input  logic                     test_mode,

  // ---------------------------------------------------------------- from the slice
  input  logic [2*PORTS-1:0]       slice_req_credit,
  input  logic [PORTS-1:0]         slice_rsp_valid,
  input  logic [PORTS*SRSP_W-1:0]  slice_rsp_data,
  input  logic                     slice_bi_valid,
  input  logic [SBI_W-1:0]         slice_bi_data,
  input  logic                     slice_bi_idle,
  input  logic                     slice_sweep_done,
  input  logic                     slice_ev_merge,
  input  logic                     slice_perr_valid,
  input  logic [PERR_W-1:0]        slice_perr_info,
  input  logic                     slice_scan_out,

  // ---------------------------------------------------------------- to the top
  output logic [2*PORTS-1:0]       req_credit,
  output logic [PORTS-1:0]         rsp_valid,
  output logic [PORTS*SRSP_W-1:0]  rsp_data,
  output logic                     bi_valid,
  output logic [SBI_W-1:0]         bi_data,
  output logic                     bi_idle,
  output logic                     sweep_done,
  output logic                     ev_merge,
  output logic                     perr_valid,
  output logic [PERR_W-1:0]        perr_info,
  output logic                     scan_out
);

  logic pass;

  assign pass = ~clamp | test_mode;

  // ---------------------------------------------------------------- idle 0
  assign req_credit = slice_req_credit & {(2*PORTS){pass}};
  assign rsp_valid  = slice_rsp_valid & {PORTS{pass}};
  assign rsp_data   = slice_rsp_data & {(PORTS*SRSP_W){pass}};
  assign bi_valid   = slice_bi_valid & pass;
  assign bi_data    = slice_bi_data & {SBI_W{pass}};
  assign sweep_done = slice_sweep_done & pass;
  assign ev_merge   = slice_ev_merge & pass;
  assign perr_valid = slice_perr_valid;
  assign perr_info  = slice_perr_info & {PERR_W{pass}};
  assign scan_out   = slice_scan_out & pass;

  // ---------------------------------------------------------------- idle 1
  assign bi_idle = slice_bi_idle | ~pass;

endmodule
