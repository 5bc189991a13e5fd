// ============================================================================
// sf_top.sv
// Snoop filter top level
// ============================================================================

module sf_top
  import sf_pkg::*;
(
  // ---------------------------------------------------------------- clocks, resets and test
  input  logic               clk_sf,
  input  logic               rst_sf_n,
  input  logic               hclk,
  input  logic               hresetn,
  input  logic               test_mode,
  input  logic               scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]         scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [9:0]         scan_out,

  // ---------------------------------------------------------------- fabric ports
  input  logic               fab0_req_valid,
  output logic               fab0_req_ready,
  input  logic [REQ_W-1:0]   fab0_req_data,
  output logic               fab0_rsp_valid,
  input  logic               fab0_rsp_ready,
  output logic [RSP_W-1:0]   fab0_rsp_data,

  input  logic               fab1_req_valid,
  output logic               fab1_req_ready,
  input  logic [REQ_W-1:0]   fab1_req_data,
  output logic               fab1_rsp_valid,
  input  logic               fab1_rsp_ready,
  output logic [RSP_W-1:0]   fab1_rsp_data,

  input  logic               fab2_req_valid,
  output logic               fab2_req_ready,
  input  logic [REQ_W-1:0]   fab2_req_data,
  output logic               fab2_rsp_valid,
  input  logic               fab2_rsp_ready,
  output logic [RSP_W-1:0]   fab2_rsp_data,

  input  logic               fab3_req_valid,
  output logic               fab3_req_ready,
  input  logic [REQ_W-1:0]   fab3_req_data,
  output logic               fab3_rsp_valid,
  input  logic               fab3_rsp_ready,
  output logic [RSP_W-1:0]   fab3_rsp_data,

  // ---------------------------------------------------------------- back-invalidation port
  output logic               bi_valid,
  input  logic               bi_ready,
  output logic [BI_W-1:0]    bi_data,
  input  logic               bi_ack_valid,
  input  logic [BI_ID_W-1:0] bi_ack_id,

  // ---------------------------------------------------------------- AHB-Lite
  input  logic               ahb_hsel,
  input  logic [7:0]         ahb_haddr,
  input  logic [1:0]         ahb_htrans,
  input  logic               ahb_hwrite,
  input  logic [31:0]        ahb_hwdata,
  input  logic               ahb_hready,
  output logic               ahb_hreadyout,
  output logic               ahb_hresp,
  output logic [31:0]        ahb_hrdata,
  output logic               ahb_irq,

  // ---------------------------------------------------------------- power handshake
  output logic               pwr_sf_req,
  input  logic               pwr_sf_ack
);

  // ---------------------------------------------------------------- resets
  logic sf_rst_n;
  logic ahb_rst_n;

  sf_reset_sync u_sf_reset (
    .clk        (clk_sf),
    .rst_n      (rst_sf_n),
    .test_mode  (test_mode),
    .rst_sync_n (sf_rst_n)
  );

  sf_reset_sync u_ahb_reset (
    .clk        (hclk),
    .rst_n      (hresetn),
    .test_mode  (test_mode),
    .rst_sync_n (ahb_rst_n)
  );

  // ---------------------------------------------------------------- fabric port arrays
  logic [PORTS-1:0]              fab_req_valid;
  logic [PORTS-1:0]              fab_req_ready;
  logic [PORTS-1:0][REQ_W-1:0]   fab_req_data;
  logic [PORTS-1:0]              fab_rsp_valid;
  logic [PORTS-1:0]              fab_rsp_ready;
  logic [PORTS-1:0][SRSP_W-1:0]  fab_rsp_data;

  assign fab_req_valid = {fab3_req_valid, fab2_req_valid, fab1_req_valid, fab0_req_valid};
  assign fab_req_data  = {fab3_req_data, fab2_req_data, fab1_req_data, fab0_req_data};
  assign fab_rsp_ready = {fab3_rsp_ready, fab2_rsp_ready, fab1_rsp_ready, fab0_rsp_ready};

  // Ready and valid are gated by the reset port itself, so nothing is
  // transferred in the cycle in which rst_sf_n is asserted, and they are
  // known from the start of a four-state simulation.
  assign fab0_req_ready = fab_req_ready[0] & rst_sf_n;
  assign fab1_req_ready = fab_req_ready[1] & rst_sf_n;
  assign fab2_req_ready = fab_req_ready[2] & rst_sf_n;
  assign fab3_req_ready = fab_req_ready[3] & rst_sf_n;

  assign fab0_rsp_valid = fab_rsp_valid[0] & rst_sf_n;
  assign fab1_rsp_valid = fab_rsp_valid[1] & rst_sf_n;
  assign fab2_rsp_valid = fab_rsp_valid[2] & rst_sf_n;
  assign fab3_rsp_valid = fab_rsp_valid[3] & rst_sf_n;

  assign fab0_rsp_data = {fab_rsp_data[0], 22'd0};
  assign fab1_rsp_data = {fab_rsp_data[1], 22'd0};
  assign fab2_rsp_data = {fab_rsp_data[2], 22'd0};
  assign fab3_rsp_data = {fab_rsp_data[3], 22'd0};

  // ---------------------------------------------------------------- slice signals
  logic [SLICES-1:0][2*PORTS-1:0]       slice_req_credit;
  logic [SLICES-1:0][PORTS-1:0]         slice_rsp_valid;
  logic [SLICES-1:0][PORTS*SRSP_W-1:0]  slice_rsp_data;
  logic [SLICES-1:0]                    slice_bi_valid;
  logic [SLICES-1:0][SBI_W-1:0]         slice_bi_data;
  logic [SLICES-1:0]                    slice_bi_idle;
  logic [SLICES-1:0]                    slice_sweep_done;
  logic [SLICES-1:0]                    slice_ev_merge;
  logic [SLICES-1:0]                    slice_perr_valid;
  logic [SLICES-1:0][PERR_W-1:0]        slice_perr_info;
  logic [SLICES-1:0]                    slice_scan_out;

  logic [SLICES-1:0][2*PORTS-1:0]       clamped_req_credit;
  logic [SLICES-1:0][PORTS-1:0]         clamped_rsp_valid;
  logic [SLICES-1:0][PORTS*SRSP_W-1:0]  clamped_rsp_data;
  logic [SLICES-1:0]                    clamped_bi_valid;
  logic [SLICES-1:0][SBI_W-1:0]         clamped_bi_data;
  logic [SLICES-1:0]                    clamped_bi_idle;
  logic [SLICES-1:0]                    clamped_sweep_done;
  logic [SLICES-1:0]                    clamped_ev_merge;
  logic [SLICES-1:0]                    clamped_perr_valid;
  logic [SLICES-1:0][PERR_W-1:0]        clamped_perr_info;

  logic [SLICES-1:0][PORTS-1:0]         sent;
  logic [SLICES-1:0][PORTS-1:0]         req_valid;
  logic [COLUMNS-1:0][PORTS*SREQ_W-1:0] column_data;
  logic [SLICES-1:0][PORTS-1:0]         rsp_credit;
  logic [SLICES-1:0]                    bi_take;
  logic [SLICES-1:0]                    ack_valid;
  logic [SLICES-1:0][BIQ_ID_W-1:0]      ack_entry;
  logic [SLICES-1:0]                    clamp;
  logic                                 slice_rst_n;

  // ---------------------------------------------------------------- control signals
  logic [PORTS-1:0]              head_valid;
  logic [PORTS-1:0][REQ_W-1:0]   head_data;
  logic [PORTS-1:0]              head_pop;
  logic [PORTS-1:0]              ev_lookup;
  logic [PORTS-1:0]              ev_fill;
  logic [PORTS-1:0]              ev_release;
  logic [PORTS-1:0]              top_push;
  logic [PORTS-1:0][SRSP_W-1:0]  top_data;
  logic [PORTS-1:0]              top_credit;
  logic                          fill_waiting;
  logic                          pass_all;
  logic                          pass_lookups;
  logic                          answer_off;
  logic [SLICES-1:0]             isolated;
  logic                          pwr_level;
  logic                          pwr_ack_held;
  logic                          pwr_ack_sync;
  logic                          broadcast;
  logic                          broadcast_flag;
  logic [2:0]                    state;
  logic                          slices_on;
  logic                          slices_off;
  logic                          bi_valid_out;
  logic                          ev_evict;
  logic                          ev_parity;
  logic                          ev_sleep_done;
  logic                          ev_wake_done;
  logic                          ev_cancelled;
  logic                          ev_sweep_error;
  logic                          cmd_valid;
  logic [2:0]                    cmd_code;
  logic                          snapshot;
  logic                          cmd_req;
  logic [2:0]                    cmd_code_hclk;
  logic                          cmd_ack;
  logic                          cmd_idle;
  logic                          event_req;
  logic [4:0]                    event_bits;
  logic                          event_ack;

  logic [2:0]                    snap_state;
  logic [SLICES-1:0]             snap_isolated;
  logic [PERR_W+3:0]             snap_plog;
  logic [31:0]                   snap_lookups;
  logic [31:0]                   snap_fills;
  logic [31:0]                   snap_releases;
  logic [31:0]                   snap_evicts;
  logic [31:0]                   snap_merges;
  logic [31:0]                   snap_perrs;

  // ---------------------------------------------------------------- ingress
  for (genvar p = 0; p < PORTS; p++) begin : g_ingress
    sf_ingress u_ingress (
      .clk        (clk_sf),
      .rst_n      (sf_rst_n),
      .scan_en    (scan_en),
      .req_valid  (fab_req_valid[p]),
      .req_ready  (fab_req_ready[p]),
      .req_data   (fab_req_data[p]),
      .head_valid (head_valid[p]),
      .head_data  (head_data[p]),
      .head_pop   (head_pop[p]),
      .ev_lookup  (ev_lookup[p]),
      .ev_fill    (ev_fill[p]),
      .ev_release (ev_release[p])
    );
  end

  // ---------------------------------------------------------------- router
  sf_router u_router (
    .clk          (clk_sf),
    .rst_n        (sf_rst_n),
    .scan_en      (scan_en),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .head_pop     (head_pop),
    .pass_all     (pass_all),
    .pass_lookups (pass_lookups),
    .answer_off   (answer_off),
    .isolated     (isolated),
    .slice_rst_n  (slice_rst_n),
    .fill_waiting (fill_waiting),
    .sent         (sent),
    .req_credit   (clamped_req_credit),
    .slice_valid  (req_valid),
    .column_data  (column_data),
    .top_push     (top_push),
    .top_data     (top_data),
    .top_credit   (top_credit)
  );

  // ---------------------------------------------------------------- responses
  sf_sync_clear u_broadcast_sync (
    .clk     (clk_sf),
    .clear_n (sf_rst_n),
    .d       (broadcast),
    .q       (broadcast_flag)
  );

  sf_rsp_xbar u_rsp_xbar (
    .clk        (clk_sf),
    .rst_n      (sf_rst_n),
    .scan_en    (scan_en),
    .broadcast  (broadcast_flag),
    .rsp_valid  (clamped_rsp_valid),
    .rsp_data   (clamped_rsp_data),
    .rsp_credit (rsp_credit),
    .top_push   (top_push),
    .top_data   (top_data),
    .top_credit (top_credit),
    .out_valid  (fab_rsp_valid),
    .out_data   (fab_rsp_data),
    .out_ready  (fab_rsp_ready)
  );

  // ---------------------------------------------------------------- back-invalidation
  sf_bi_merge u_bi_merge (
    .clk          (clk_sf),
    .rst_n        (sf_rst_n),
    .scan_en      (scan_en),
    .slice_valid  (clamped_bi_valid),
    .slice_data   (clamped_bi_data),
    .take         (bi_take),
    .ack_valid    (ack_valid),
    .ack_entry    (ack_entry),
    .bi_valid     (bi_valid_out),
    .bi_ready     (bi_ready),
    .bi_data      (bi_data),
    .bi_ack_valid (bi_ack_valid),
    .bi_ack_id    (bi_ack_id),
    .ev_evict     (ev_evict)
  );

  assign bi_valid = bi_valid_out & rst_sf_n;

  // ---------------------------------------------------------------- power controller
  sf_sync u_pwr_ack_sync (
    .clk (clk_sf),
    .d   (pwr_ack_held),
    .q   (pwr_ack_sync)
  );

  sf_power_ctrl u_power_ctrl (
    .clk            (clk_sf),
    .rst_n          (sf_rst_n),
    .cmd_valid      (cmd_valid),
    .cmd_code       (cmd_code),
    .fill_waiting   (fill_waiting),
    .sent           (sent),
    .answered       (rsp_credit),
    .bi_idle        (clamped_bi_idle),
    .sweep_done     (clamped_sweep_done),
    .pwr_ack        (pwr_ack_sync),
    .pass_all       (pass_all),
    .pass_lookups   (pass_lookups),
    .answer_off     (answer_off),
    .clamp          (clamp),
    .isolated       (isolated),
    .slice_rst_n    (slice_rst_n),
    .pwr_level      (pwr_level),
    .state          (state),
    .slices_on      (slices_on),
    .slices_off     (slices_off),
    .ev_sleep_done  (ev_sleep_done),
    .ev_wake_done   (ev_wake_done),
    .ev_cancelled   (ev_cancelled),
    .ev_sweep_error (ev_sweep_error)
  );

  // ---------------------------------------------------------------- counters
  assign snapshot = cmd_valid & (cmd_code == 3'd4);

  sf_counters u_counters (
    .clk           (clk_sf),
    .rst_n         (sf_rst_n),
    .scan_en       (scan_en),
    .ev_lookup     (ev_lookup),
    .ev_fill       (ev_fill),
    .ev_release    (ev_release),
    .ev_evict      (ev_evict),
    .ev_merge      (clamped_ev_merge),
    .perr_valid    (clamped_perr_valid),
    .perr_info     (clamped_perr_info),
    .ev_parity     (ev_parity),
    .snapshot      (snapshot),
    .cmd_idle      (cmd_idle),
    .state         (state),
    .isolated      (isolated),
    .snap_state    (snap_state),
    .snap_isolated (snap_isolated),
    .snap_plog     (snap_plog),
    .snap_lookups  (snap_lookups),
    .snap_fills    (snap_fills),
    .snap_releases (snap_releases),
    .snap_evicts   (snap_evicts),
    .snap_merges   (snap_merges),
    .snap_perrs    (snap_perrs)
  );

  // ---------------------------------------------------------------- register block
  sf_reg_bridge u_reg_bridge (
    .clk            (clk_sf),
    .rst_n          (sf_rst_n),
    .cmd_req        (cmd_req),
    .cmd_code_hclk  (cmd_code_hclk),
    .cmd_ack        (cmd_ack),
    .cmd_idle       (cmd_idle),
    .cmd_valid      (cmd_valid),
    .cmd_code       (cmd_code),
    .events         ({ev_sweep_error, ev_parity, ev_cancelled, ev_wake_done, ev_sleep_done}),
    .event_req      (event_req),
    .event_bits     (event_bits),
    .event_ack_hclk (event_ack)
  );

  sf_ahb_regs u_ahb_regs (
    .hclk          (hclk),
    .rst_n         (ahb_rst_n),
    .test_mode     (test_mode),
    .hsel          (ahb_hsel),
    .haddr         (ahb_haddr),
    .htrans        (ahb_htrans),
    .hwrite        (ahb_hwrite),
    .hwdata        (ahb_hwdata),
    .hready        (ahb_hready),
    .hreadyout     (ahb_hreadyout),
    .hresp         (ahb_hresp),
    .hrdata        (ahb_hrdata),
    .irq           (ahb_irq),
    .cmd_req       (cmd_req),
    .cmd_code      (cmd_code_hclk),
    .cmd_ack       (cmd_ack),
    .event_req     (event_req),
    .event_bits    (event_bits),
    .event_ack     (event_ack),
    .slices_on     (slices_on),
    .slices_off    (slices_off),
    .pwr_level     (pwr_level),
    .pwr_sf_req    (pwr_sf_req),
    .pwr_sf_ack    (pwr_sf_ack),
    .pwr_ack_held  (pwr_ack_held),
    .broadcast     (broadcast),
    .snap_state    (snap_state),
    .snap_isolated (snap_isolated),
    .snap_plog     (snap_plog),
    .snap_lookups  (snap_lookups),
    .snap_fills    (snap_fills),
    .snap_releases (snap_releases),
    .snap_evicts   (snap_evicts),
    .snap_merges   (snap_merges),
    .snap_perrs    (snap_perrs)
  );

  // ---------------------------------------------------------------- slices and clamps
  sf_slice u_slice_0 (
    .clk_sf       (clk_sf),
    .slice_rst_n  (slice_rst_n),
    .req_valid    (req_valid[0]),
    .req_data     (column_data[0]),
    .req_credit   (slice_req_credit[0]),
    .rsp_valid    (slice_rsp_valid[0]),
    .rsp_data     (slice_rsp_data[0]),
    .rsp_credit   (rsp_credit[0]),
    .bi_valid     (slice_bi_valid[0]),
    .bi_data      (slice_bi_data[0]),
    .bi_take      (bi_take[0]),
    .bi_ack_valid (ack_valid[0]),
    .bi_ack_entry (ack_entry[0]),
    .bi_idle      (slice_bi_idle[0]),
    .sweep_done   (slice_sweep_done[0]),
    .ev_merge     (slice_ev_merge[0]),
    .perr_valid   (slice_perr_valid[0]),
    .perr_info    (slice_perr_info[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[0]),
    .scan_out     (slice_scan_out[0])
  );

  sf_clamp u_clamp_0 (
    .clamp            (clamp[0]),
    .test_mode        (test_mode),
    .slice_req_credit (slice_req_credit[0]),
    .slice_rsp_valid  (slice_rsp_valid[0]),
    .slice_rsp_data   (slice_rsp_data[0]),
    .slice_bi_valid   (slice_bi_valid[0]),
    .slice_bi_data    (slice_bi_data[0]),
    .slice_bi_idle    (slice_bi_idle[0]),
    .slice_sweep_done (slice_sweep_done[0]),
    .slice_ev_merge   (slice_ev_merge[0]),
    .slice_perr_valid (slice_perr_valid[0]),
    .slice_perr_info  (slice_perr_info[0]),
    .slice_scan_out   (slice_scan_out[0]),
    .req_credit       (clamped_req_credit[0]),
    .rsp_valid        (clamped_rsp_valid[0]),
    .rsp_data         (clamped_rsp_data[0]),
    .bi_valid         (clamped_bi_valid[0]),
    .bi_data          (clamped_bi_data[0]),
    .bi_idle          (clamped_bi_idle[0]),
    .sweep_done       (clamped_sweep_done[0]),
    .ev_merge         (clamped_ev_merge[0]),
    .perr_valid       (clamped_perr_valid[0]),
    .perr_info        (clamped_perr_info[0]),
    .scan_out         (scan_out[0])
  );

  sf_slice u_slice_1 (
    .clk_sf       (clk_sf),
    .slice_rst_n  (slice_rst_n),
    .req_valid    (req_valid[1]),
    .req_data     (column_data[1]),
    .req_credit   (slice_req_credit[1]),
    .rsp_valid    (slice_rsp_valid[1]),
    .rsp_data     (slice_rsp_data[1]),
    .rsp_credit   (rsp_credit[1]),
    .bi_valid     (slice_bi_valid[1]),
    .bi_data      (slice_bi_data[1]),
    .bi_take      (bi_take[1]),
    .bi_ack_valid (ack_valid[1]),
    .bi_ack_entry (ack_entry[1]),
    .bi_idle      (slice_bi_idle[1]),
    .sweep_done   (slice_sweep_done[1]),
    .ev_merge     (slice_ev_merge[1]),
    .perr_valid   (slice_perr_valid[1]),
    .perr_info    (slice_perr_info[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[1]),
    .scan_out     (slice_scan_out[1])
  );

  sf_clamp u_clamp_1 (
    .clamp            (clamp[1]),
    .test_mode        (test_mode),
    .slice_req_credit (slice_req_credit[1]),
    .slice_rsp_valid  (slice_rsp_valid[1]),
    .slice_rsp_data   (slice_rsp_data[1]),
    .slice_bi_valid   (slice_bi_valid[1]),
    .slice_bi_data    (slice_bi_data[1]),
    .slice_bi_idle    (slice_bi_idle[1]),
    .slice_sweep_done (slice_sweep_done[1]),
    .slice_ev_merge   (slice_ev_merge[1]),
    .slice_perr_valid (slice_perr_valid[1]),
    .slice_perr_info  (slice_perr_info[1]),
    .slice_scan_out   (slice_scan_out[1]),
    .req_credit       (clamped_req_credit[1]),
    .rsp_valid        (clamped_rsp_valid[1]),
    .rsp_data         (clamped_rsp_data[1]),
    .bi_valid         (clamped_bi_valid[1]),
    .bi_data          (clamped_bi_data[1]),
    .bi_idle          (clamped_bi_idle[1]),
    .sweep_done       (clamped_sweep_done[1]),
    .ev_merge         (clamped_ev_merge[1]),
    .perr_valid       (clamped_perr_valid[1]),
    .perr_info        (clamped_perr_info[1]),
    .scan_out         (scan_out[1])
  );

  sf_slice u_slice_2 (
    .clk_sf       (clk_sf),
    .slice_rst_n  (slice_rst_n),
    .req_valid    (req_valid[2]),
    .req_data     (column_data[2]),
    .req_credit   (slice_req_credit[2]),
    .rsp_valid    (slice_rsp_valid[2]),
    .rsp_data     (slice_rsp_data[2]),
    .rsp_credit   (rsp_credit[2]),
    .bi_valid     (slice_bi_valid[2]),
    .bi_data      (slice_bi_data[2]),
    .bi_take      (bi_take[2]),
    .bi_ack_valid (ack_valid[2]),
    .bi_ack_entry (ack_entry[2]),
    .bi_idle      (slice_bi_idle[2]),
    .sweep_done   (slice_sweep_done[2]),
    .ev_merge     (slice_ev_merge[2]),
    .perr_valid   (slice_perr_valid[2]),
    .perr_info    (slice_perr_info[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[2]),
    .scan_out     (slice_scan_out[2])
  );

  sf_clamp u_clamp_2 (
    .clamp            (clamp[2]),
    .test_mode        (test_mode),
    .slice_req_credit (slice_req_credit[2]),
    .slice_rsp_valid  (slice_rsp_valid[2]),
    .slice_rsp_data   (slice_rsp_data[2]),
    .slice_bi_valid   (slice_bi_valid[2]),
    .slice_bi_data    (slice_bi_data[2]),
    .slice_bi_idle    (slice_bi_idle[2]),
    .slice_sweep_done (slice_sweep_done[2]),
    .slice_ev_merge   (slice_ev_merge[2]),
    .slice_perr_valid (slice_perr_valid[2]),
    .slice_perr_info  (slice_perr_info[2]),
    .slice_scan_out   (slice_scan_out[2]),
    .req_credit       (clamped_req_credit[2]),
    .rsp_valid        (clamped_rsp_valid[2]),
    .rsp_data         (clamped_rsp_data[2]),
    .bi_valid         (clamped_bi_valid[2]),
    .bi_data          (clamped_bi_data[2]),
    .bi_idle          (clamped_bi_idle[2]),
    .sweep_done       (clamped_sweep_done[2]),
    .ev_merge         (clamped_ev_merge[2]),
    .perr_valid       (clamped_perr_valid[2]),
    .perr_info        (clamped_perr_info[2]),
    .scan_out         (scan_out[2])
  );

  sf_slice u_slice_3 (
    .clk_sf       (clk_sf),
    .slice_rst_n  (slice_rst_n),
    .req_valid    (req_valid[3]),
    .req_data     (column_data[3]),
    .req_credit   (slice_req_credit[3]),
    .rsp_valid    (slice_rsp_valid[3]),
    .rsp_data     (slice_rsp_data[3]),
    .rsp_credit   (rsp_credit[3]),
    .bi_valid     (slice_bi_valid[3]),
    .bi_data      (slice_bi_data[3]),
    .bi_take      (bi_take[3]),
    .bi_ack_valid (ack_valid[3]),
    .bi_ack_entry (ack_entry[3]),
    .bi_idle      (slice_bi_idle[3]),
    .sweep_done   (slice_sweep_done[3]),
    .ev_merge     (slice_ev_merge[3]),
    .perr_valid   (slice_perr_valid[3]),
    .perr_info    (slice_perr_info[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3]),
    .scan_out     (slice_scan_out[3])
  );

  sf_clamp u_clamp_3 (
    .clamp            (clamp[3]),
    .test_mode        (test_mode),
    .slice_req_credit (slice_req_credit[3]),
    .slice_rsp_valid  (slice_rsp_valid[3]),
    .slice_rsp_data   (slice_rsp_data[3]),
    .slice_bi_valid   (slice_bi_valid[3]),
    .slice_bi_data    (slice_bi_data[3]),
    .slice_bi_idle    (slice_bi_idle[3]),
    .slice_sweep_done (slice_sweep_done[3]),
    .slice_ev_merge   (slice_ev_merge[3]),
    .slice_perr_valid (slice_perr_valid[3]),
    .slice_perr_info  (slice_perr_info[3]),
    .slice_scan_out   (slice_scan_out[3]),
    .req_credit       (clamped_req_credit[3]),
    .rsp_valid        (clamped_rsp_valid[3]),
    .rsp_data         (clamped_rsp_data[3]),
    .bi_valid         (clamped_bi_valid[3]),
    .bi_data          (clamped_bi_data[3]),
    .bi_idle          (clamped_bi_idle[3]),
    .sweep_done       (clamped_sweep_done[3]),
    .ev_merge         (clamped_ev_merge[3]),
    .perr_valid       (clamped_perr_valid[3]),
    .perr_info        (clamped_perr_info[3]),
    .scan_out         (scan_out[3])
  );

  sf_slice u_slice_4 (
    .clk_sf       (clk_sf),
    .slice_rst_n  (slice_rst_n),
    .req_valid    (req_valid[4]),
    .req_data     (column_data[0]),
    .req_credit   (slice_req_credit[4]),
    .rsp_valid    (slice_rsp_valid[4]),
    .rsp_data     (slice_rsp_data[4]),
    .rsp_credit   (rsp_credit[4]),
    .bi_valid     (slice_bi_valid[4]),
    .bi_data      (slice_bi_data[4]),
    .bi_take      (bi_take[4]),
    .bi_ack_valid (ack_valid[4]),
    .bi_ack_entry (ack_entry[4]),
    .bi_idle      (slice_bi_idle[4]),
    .sweep_done   (slice_sweep_done[4]),
    .ev_merge     (slice_ev_merge[4]),
    .perr_valid   (slice_perr_valid[4]),
    .perr_info    (slice_perr_info[4]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[4]),
    .scan_out     (slice_scan_out[4])
  );

  sf_clamp u_clamp_4 (
    .clamp            (clamp[4]),
    .test_mode        (test_mode),
    .slice_req_credit (slice_req_credit[4]),
    .slice_rsp_valid  (slice_rsp_valid[4]),
    .slice_rsp_data   (slice_rsp_data[4]),
    .slice_bi_valid   (slice_bi_valid[4]),
    .slice_bi_data    (slice_bi_data[4]),
    .slice_bi_idle    (slice_bi_idle[4]),
    .slice_sweep_done (slice_sweep_done[4]),
    .slice_ev_merge   (slice_ev_merge[4]),
    .slice_perr_valid (slice_perr_valid[4]),
    .slice_perr_info  (slice_perr_info[4]),
    .slice_scan_out   (slice_scan_out[4]),
    .req_credit       (clamped_req_credit[4]),
    .rsp_valid        (clamped_rsp_valid[4]),
    .rsp_data         (clamped_rsp_data[4]),
    .bi_valid         (clamped_bi_valid[4]),
    .bi_data          (clamped_bi_data[4]),
    .bi_idle          (clamped_bi_idle[4]),
    .sweep_done       (clamped_sweep_done[4]),
    .ev_merge         (clamped_ev_merge[4]),
    .perr_valid       (clamped_perr_valid[4]),
    .perr_info        (clamped_perr_info[4]),
    .scan_out         (scan_out[4])
  );

  sf_slice u_slice_5 (
    .clk_sf       (clk_sf),
    .slice_rst_n  (slice_rst_n),
    .req_valid    (req_valid[5]),
    .req_data     (column_data[1]),
    .req_credit   (slice_req_credit[5]),
    .rsp_valid    (slice_rsp_valid[5]),
    .rsp_data     (slice_rsp_data[5]),
    .rsp_credit   (rsp_credit[5]),
    .bi_valid     (slice_bi_valid[5]),
    .bi_data      (slice_bi_data[5]),
    .bi_take      (bi_take[5]),
    .bi_ack_valid (ack_valid[5]),
    .bi_ack_entry (ack_entry[5]),
    .bi_idle      (slice_bi_idle[5]),
    .sweep_done   (slice_sweep_done[5]),
    .ev_merge     (slice_ev_merge[5]),
    .perr_valid   (slice_perr_valid[5]),
    .perr_info    (slice_perr_info[5]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[5]),
    .scan_out     (slice_scan_out[5])
  );

  sf_clamp u_clamp_5 (
    .clamp            (clamp[5]),
    .test_mode        (test_mode),
    .slice_req_credit (slice_req_credit[5]),
    .slice_rsp_valid  (slice_rsp_valid[5]),
    .slice_rsp_data   (slice_rsp_data[5]),
    .slice_bi_valid   (slice_bi_valid[5]),
    .slice_bi_data    (slice_bi_data[5]),
    .slice_bi_idle    (slice_bi_idle[5]),
    .slice_sweep_done (slice_sweep_done[5]),
    .slice_ev_merge   (slice_ev_merge[5]),
    .slice_perr_valid (slice_perr_valid[5]),
    .slice_perr_info  (slice_perr_info[5]),
    .slice_scan_out   (slice_scan_out[5]),
    .req_credit       (clamped_req_credit[5]),
    .rsp_valid        (clamped_rsp_valid[5]),
    .rsp_data         (clamped_rsp_data[5]),
    .bi_valid         (clamped_bi_valid[5]),
    .bi_data          (clamped_bi_data[5]),
    .bi_idle          (clamped_bi_idle[5]),
    .sweep_done       (clamped_sweep_done[5]),
    .ev_merge         (clamped_ev_merge[5]),
    .perr_valid       (clamped_perr_valid[5]),
    .perr_info        (clamped_perr_info[5]),
    .scan_out         (scan_out[5])
  );

  sf_slice u_slice_6 (
    .clk_sf       (clk_sf),
    .slice_rst_n  (slice_rst_n),
    .req_valid    (req_valid[6]),
    .req_data     (column_data[2]),
    .req_credit   (slice_req_credit[6]),
    .rsp_valid    (slice_rsp_valid[6]),
    .rsp_data     (slice_rsp_data[6]),
    .rsp_credit   (rsp_credit[6]),
    .bi_valid     (slice_bi_valid[6]),
    .bi_data      (slice_bi_data[6]),
    .bi_take      (bi_take[6]),
    .bi_ack_valid (ack_valid[6]),
    .bi_ack_entry (ack_entry[6]),
    .bi_idle      (slice_bi_idle[6]),
    .sweep_done   (slice_sweep_done[6]),
    .ev_merge     (slice_ev_merge[6]),
    .perr_valid   (slice_perr_valid[6]),
    .perr_info    (slice_perr_info[6]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[6]),
    .scan_out     (slice_scan_out[6])
  );

  sf_clamp u_clamp_6 (
    .clamp            (clamp[6]),
    .test_mode        (test_mode),
    .slice_req_credit (slice_req_credit[6]),
    .slice_rsp_valid  (slice_rsp_valid[6]),
    .slice_rsp_data   (slice_rsp_data[6]),
    .slice_bi_valid   (slice_bi_valid[6]),
    .slice_bi_data    (slice_bi_data[6]),
    .slice_bi_idle    (slice_bi_idle[6]),
    .slice_sweep_done (slice_sweep_done[6]),
    .slice_ev_merge   (slice_ev_merge[6]),
    .slice_perr_valid (slice_perr_valid[6]),
    .slice_perr_info  (slice_perr_info[6]),
    .slice_scan_out   (slice_scan_out[6]),
    .req_credit       (clamped_req_credit[6]),
    .rsp_valid        (clamped_rsp_valid[6]),
    .rsp_data         (clamped_rsp_data[6]),
    .bi_valid         (clamped_bi_valid[6]),
    .bi_data          (clamped_bi_data[6]),
    .bi_idle          (clamped_bi_idle[6]),
    .sweep_done       (clamped_sweep_done[6]),
    .ev_merge         (clamped_ev_merge[6]),
    .perr_valid       (clamped_perr_valid[6]),
    .perr_info        (clamped_perr_info[6]),
    .scan_out         (scan_out[6])
  );

  sf_slice u_slice_7 (
    .clk_sf       (clk_sf),
    .slice_rst_n  (slice_rst_n),
    .req_valid    (req_valid[7]),
    .req_data     (column_data[3]),
    .req_credit   (slice_req_credit[7]),
    .rsp_valid    (slice_rsp_valid[7]),
    .rsp_data     (slice_rsp_data[7]),
    .rsp_credit   (rsp_credit[7]),
    .bi_valid     (slice_bi_valid[7]),
    .bi_data      (slice_bi_data[7]),
    .bi_take      (bi_take[7]),
    .bi_ack_valid (ack_valid[7]),
    .bi_ack_entry (ack_entry[7]),
    .bi_idle      (slice_bi_idle[7]),
    .sweep_done   (slice_sweep_done[7]),
    .ev_merge     (slice_ev_merge[7]),
    .perr_valid   (slice_perr_valid[7]),
    .perr_info    (slice_perr_info[7]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7]),
    .scan_out     (slice_scan_out[7])
  );

  sf_clamp u_clamp_7 (
    .clamp            (clamp[7]),
    .test_mode        (test_mode),
    .slice_req_credit (slice_req_credit[7]),
    .slice_rsp_valid  (slice_rsp_valid[7]),
    .slice_rsp_data   (slice_rsp_data[7]),
    .slice_bi_valid   (slice_bi_valid[7]),
    .slice_bi_data    (slice_bi_data[7]),
    .slice_bi_idle    (slice_bi_idle[7]),
    .slice_sweep_done (slice_sweep_done[7]),
    .slice_ev_merge   (slice_ev_merge[7]),
    .slice_perr_valid (slice_perr_valid[7]),
    .slice_perr_info  (slice_perr_info[7]),
    .slice_scan_out   (slice_scan_out[7]),
    .req_credit       (clamped_req_credit[7]),
    .rsp_valid        (clamped_rsp_valid[7]),
    .rsp_data         (clamped_rsp_data[7]),
    .bi_valid         (clamped_bi_valid[7]),
    .bi_data          (clamped_bi_data[7]),
    .bi_idle          (clamped_bi_idle[7]),
    .sweep_done       (clamped_sweep_done[7]),
    .ev_merge         (clamped_ev_merge[7]),
    .perr_valid       (clamped_perr_valid[7]),
    .perr_info        (clamped_perr_info[7]),
    .scan_out         (scan_out[7])
  );

  // ---------------------------------------------------------------- top scan chains
  // Chains 8 and 9 are stitched after placement.
  assign scan_out[9:8] = 2'b00;

endmodule
