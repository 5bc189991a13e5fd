// ============================================================================
// top_harness.svh
// sf_top instance, clocks, regulator and bus masters
// ============================================================================

  import sf_pkg::*;

  // ==========================================================================
  // Clocks and inputs
  // ==========================================================================

`ifndef CLK_SF_PERIOD
  `define CLK_SF_PERIOD 1.0
`endif
`ifndef HCLK_PERIOD
  `define HCLK_PERIOD 4.0
`endif

  real clk_period  = `CLK_SF_PERIOD;
  real hclk_period = `HCLK_PERIOD;

  logic clk_sf     = 1'b0;
  logic hclk       = 1'b0;
  logic rst_sf_n   = 1'b0;
  logic hresetn    = 1'b0;
  logic test_mode  = 1'b0;
  logic scan_en    = 1'b0;
  logic [9:0] scan_in = '0;
  logic [9:0] scan_out;

  always #(clk_period / 2.0) clk_sf = ~clk_sf;

  // hclk is offset from clk_sf, since the two are asynchronous
  initial begin
    #0.37;
    forever #(hclk_period / 2.0) hclk = ~hclk;
  end

  logic [PORTS-1:0]            fab_req_valid = '0;
  logic [PORTS-1:0]            fab_req_ready;
  logic [PORTS-1:0][REQ_W-1:0] fab_req_data  = '0;
  logic [PORTS-1:0]            fab_rsp_valid;
  logic [PORTS-1:0]            fab_rsp_ready = '1;
  logic [PORTS-1:0][RSP_W-1:0] fab_rsp_data;

  logic               bi_valid;
  logic               bi_ready     = 1'b1;
  logic [BI_W-1:0]    bi_data;
  logic               bi_ack_valid = 1'b0;
  logic [BI_ID_W-1:0] bi_ack_id    = '0;

  logic        ahb_hsel   = 1'b0;
  logic [7:0]  ahb_haddr  = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready = 1'b1;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        ahb_irq;

  logic pwr_sf_req;
  logic pwr_sf_ack = 1'b0;

  // ==========================================================================
  // Design
  // ==========================================================================

  sf_top dut (
    .clk_sf         (clk_sf),
    .rst_sf_n       (rst_sf_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .fab0_req_valid (fab_req_valid[0]),
    .fab0_req_ready (fab_req_ready[0]),
    .fab0_req_data  (fab_req_data[0]),
    .fab0_rsp_valid (fab_rsp_valid[0]),
    .fab0_rsp_ready (fab_rsp_ready[0]),
    .fab0_rsp_data  (fab_rsp_data[0]),
    .fab1_req_valid (fab_req_valid[1]),
    .fab1_req_ready (fab_req_ready[1]),
    .fab1_req_data  (fab_req_data[1]),
    .fab1_rsp_valid (fab_rsp_valid[1]),
    .fab1_rsp_ready (fab_rsp_ready[1]),
    .fab1_rsp_data  (fab_rsp_data[1]),
    .fab2_req_valid (fab_req_valid[2]),
    .fab2_req_ready (fab_req_ready[2]),
    .fab2_req_data  (fab_req_data[2]),
    .fab2_rsp_valid (fab_rsp_valid[2]),
    .fab2_rsp_ready (fab_rsp_ready[2]),
    .fab2_rsp_data  (fab_rsp_data[2]),
    .fab3_req_valid (fab_req_valid[3]),
    .fab3_req_ready (fab_req_ready[3]),
    .fab3_req_data  (fab_req_data[3]),
    .fab3_rsp_valid (fab_rsp_valid[3]),
    .fab3_rsp_ready (fab_rsp_ready[3]),
    .fab3_rsp_data  (fab_rsp_data[3]),
    .bi_valid       (bi_valid),
    .bi_ready       (bi_ready),
    .bi_data        (bi_data),
    .bi_ack_valid   (bi_ack_valid),
    .bi_ack_id      (bi_ack_id),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_irq        (ahb_irq),
    .pwr_sf_req     (pwr_sf_req),
    .pwr_sf_ack     (pwr_sf_ack)
  );

  // ==========================================================================
  // Reporting
  // ==========================================================================

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0.1f ns: %s", $realtime, message);
    end
  endfunction

  // ==========================================================================
  // Regulator
  // ==========================================================================

  // The rail follows the request after a number of hclk cycles. An unknown
  // request leaves the rail as it is.
  int regulator_delay = 12;
  int regulator_count = 0;
  bit rail_on         = 1'b0;

  always @(posedge hclk) begin
    if (pwr_sf_req === 1'b1 && !rail_on || pwr_sf_req === 1'b0 && rail_on) begin
      regulator_count++;
      if (regulator_count >= regulator_delay) begin
        rail_on = !rail_on;
        pwr_sf_ack <= rail_on;
        regulator_count = 0;
      end
    end else begin
      regulator_count = 0;
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Minimum lengths of rst_sf_n and hresetn, each in cycles of its own clock
  localparam int SF_RESET_CYCLES = 16;
  localparam int H_RESET_CYCLES  = 4;

  // Both resets from time 0 at their minimum lengths. rst_sf_n also waits
  // for two hclk edges with pwr_sf_ack driven.
  task automatic power_on_reset();
    rst_sf_n = 1'b0;
    hresetn  = 1'b0;
    fork
      begin
        fork
          repeat (SF_RESET_CYCLES) @(posedge clk_sf);
          repeat (2) @(posedge hclk);
        join
        @(negedge clk_sf);
        rst_sf_n = 1'b1;
      end
      begin
        repeat (H_RESET_CYCLES) @(posedge hclk);
        @(negedge hclk);
        hresetn = 1'b1;
      end
    join
  endtask

  task automatic pulse_sf_reset();
    @(negedge clk_sf);
    rst_sf_n = 1'b0;
    repeat (SF_RESET_CYCLES) @(posedge clk_sf);
    @(negedge clk_sf);
    rst_sf_n = 1'b1;
  endtask

  task automatic pulse_ahb_reset();
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (H_RESET_CYCLES) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
  endtask

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  localparam bit [7:0] REG_CMD        = 8'h00;
  localparam bit [7:0] REG_STATUS     = 8'h04;
  localparam bit [7:0] REG_IRQ_STATUS = 8'h08;

  localparam bit [31:0] CMD_HOLD     = 32'd1;
  localparam bit [31:0] CMD_SLEEP    = 32'd2;
  localparam bit [31:0] CMD_WAKE     = 32'd3;
  localparam bit [31:0] CMD_SNAPSHOT = 32'd4;

  task automatic ahb_transfer(bit write, bit [7:0] address, bit [31:0] wdata, output logic [31:0] rdata);
    @(negedge hclk);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = address;
    ahb_hwrite = write;
    @(negedge hclk);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = wdata;
    @(posedge hclk);
    rdata = ahb_hrdata;
  endtask

  task automatic ahb_write(bit [7:0] address, bit [31:0] data);
    logic [31:0] ignored;
    ahb_transfer(1'b1, address, data, ignored);
  endtask

  task automatic ahb_read(bit [7:0] address, output logic [31:0] data);
    ahb_transfer(1'b0, address, 32'd0, data);
  endtask

  // Polls STATUS until a bit reads 1, within a number of hclk cycles
  task automatic wait_status(int index, int limit, string what);
    logic [31:0] status;
    for (int tries = 0; tries < limit; tries += 2) begin
      ahb_read(REG_STATUS, status);
      if (status[index] === 1'b1) return;
    end
    fail($sformatf("STATUS bit %0d (%s) not set within %0d hclk cycles", index, what, limit));
  endtask

  // ==========================================================================
  // Fabric requests
  // ==========================================================================

  function automatic bit [35:0] make_region(int slice, int bank, int set, bit [20:0] high, bit [2:0] low);
    return {high, set[7:0], bank[0], slice[2:0], low};
  endfunction

  function automatic logic [REQ_W-1:0] make_request(bit [1:0] op, bit [1:0] group, bit [7:0] id,
                                                    bit [35:0] region, bit [31:0] sectors);
    return {op, group, id, region, sectors};
  endfunction

  // One request on a port and its response, within a number of cycles
  task automatic request(int port, logic [REQ_W-1:0] data, int limit, output logic [RSP_W-1:0] response);
    int waited;
    @(negedge clk_sf);
    fab_req_valid[port] = 1'b1;
    fab_req_data[port]  = data;
    waited = 0;
    do begin
      @(posedge clk_sf);
      waited++;
    end while (fab_req_ready[port] !== 1'b1 && waited < limit);
    @(negedge clk_sf);
    fab_req_valid[port] = 1'b0;
    if (waited >= limit) begin
      fail($sformatf("port %0d: request not accepted within %0d cycles", port, limit));
      response = 'x;
      return;
    end
    waited = 0;
    do begin
      @(posedge clk_sf);
      waited++;
    end while (fab_rsp_valid[port] !== 1'b1 && waited < limit);
    response = fab_rsp_data[port];
    if (waited >= limit) begin
      fail($sformatf("port %0d: no response within %0d cycles", port, limit));
      response = 'x;
    end
  endtask
