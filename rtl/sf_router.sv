// ============================================================================
// sf_router.sv
// Request decode, credits and spine registers
// ============================================================================

module sf_router
  import sf_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,

  // ---------------------------------------------------------------- ingress heads
  input  logic [PORTS-1:0]                        head_valid,
  input  logic [PORTS-1:0][REQ_W-1:0]             head_data,
  output logic [PORTS-1:0]                        head_pop,

  // ---------------------------------------------------------------- power controller
  input  logic                                    pass_all,
  input  logic                                    pass_lookups,
  input  logic                                    answer_off,
  input  logic [SLICES-1:0]                       isolated,
  input  logic                                    slice_rst_n,
  output logic                                    fill_waiting,
  output logic [SLICES-1:0][PORTS-1:0]            sent,

  // ---------------------------------------------------------------- slices
  input  logic [SLICES-1:0][2*PORTS-1:0]          req_credit,
  output logic [SLICES-1:0][PORTS-1:0]            slice_valid,
  output logic [COLUMNS-1:0][PORTS*SREQ_W-1:0]    column_data,

  // ---------------------------------------------------------------- answers of the top
  output logic [PORTS-1:0]                        top_push,
  output logic [PORTS-1:0][SRSP_W-1:0]            top_data,
  input  logic [PORTS-1:0]                        top_credit
);

  localparam int CREDIT_W = $clog2(REQ_DEPTH + 1);
  localparam int TOP_W    = $clog2(RSP_CREDITS + 1);

  logic [PORTS-1:0][SLICES-1:0][BANKS-1:0][CREDIT_W-1:0]  credit;
  logic [PORTS-1:0][TOP_W-1:0]                            top_free;
  logic [PORTS-1:0][SLICES-1:0][BANKS-1:0]                send;
  logic [PORTS-1:0]                                       send_slice;
  logic [PORTS-1:0]                                       fill_held;
  logic [PORTS-1:0]                                       off_queued;
  logic [PORTS-1:0]                                       spine_clk;
  logic [PORTS-1:0][SREQ_W-1:0]                           spine_data;

  // ---------------------------------------------------------------- decode and send
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic [1:0]         op;
    logic [2:0]         slice;
    logic               bank;
    logic               is_fill;
    logic               is_lookup;
    logic               may_pass;
    logic               credit_ok;
    logic               to_top;
    logic [SREQ_W-1:0]  stripped;

    assign op        = head_data[p][REQ_OP_LSB +: 2];
    assign slice     = head_data[p][REQ_REG_LSB + 3 +: 3];
    assign bank      = head_data[p][REQ_REG_LSB + 6];
    assign is_fill   = (op == OP_FILL);
    assign is_lookup = (op == OP_LOOKUP) || (op == OP_RSVD);
    assign may_pass  = pass_all | (pass_lookups & ~is_fill);
    assign credit_ok = (credit[p][slice][bank] != '0);

    // Requests for an isolated slice, and lookups and releases while off,
    // are answered by the top.
    assign to_top = (answer_off & ~is_fill) | (may_pass & isolated[slice]);

    // OFF answers still queued at the top leave before any slice answer of
    // the same port, so no request passes to a slice until they have gone.
    assign send_slice[p] = head_valid[p] & may_pass & ~isolated[slice] & credit_ok & ~off_queued[p];
    assign top_push[p]   = head_valid[p] & to_top & (top_free[p] != '0);
    assign head_pop[p]   = send_slice[p] | top_push[p];
    assign fill_held[p]  = head_valid[p] & is_fill & ~pass_all;

    for (genvar s = 0; s < SLICES; s++) begin : g_slice
      for (genvar b = 0; b < BANKS; b++) begin : g_bank
        assign send[p][s][b] = send_slice[p] & (slice == s) & (bank == b);
      end
    end

    assign top_data[p] = {head_data[p][REQ_ID_LSB +: 8],
                          op,
                          ST_OFF,
                          {4{is_lookup & ~answer_off}},
                          2'b00};

    // Slice request: r[5:3] is the slice itself and is dropped
    assign stripped[SREQ_OP_LSB +: 2]       = op;
    assign stripped[SREQ_GRP_LSB +: 2]      = head_data[p][REQ_GRP_LSB +: 2];
    assign stripped[SREQ_ID_LSB +: 8]       = head_data[p][REQ_ID_LSB +: 8];
    assign stripped[SREQ_REG_LSB + 3 +: 30] = head_data[p][REQ_REG_LSB + 6 +: 30];
    assign stripped[SREQ_REG_LSB +: 3]      = head_data[p][REQ_REG_LSB +: 3];
    assign stripped[REQ_SEC_LSB +: 32]      = head_data[p][REQ_SEC_LSB +: 32];

    // ---------------------------------------------------------------- spine register
    sf_clock_gate u_spine_cg (
      .clk         (clk),
      .enable      (send_slice[p]),
      .test_enable (scan_en),
      .gated_clk   (spine_clk[p])
    );

    logic [SREQ_W-1:0] spine_word;

    always_ff @(posedge spine_clk[p]) begin
      spine_word <= stripped;
    end

    assign spine_data[p] = spine_word;

    for (genvar s = 0; s < SLICES; s++) begin : g_valid
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          sent[s][p] <= 1'b0;
        end else begin
          sent[s][p] <= send_slice[p] & (slice == s);
        end
      end
    end

    // ---------------------------------------------------------------- credits
    // Each slice queue holds REQ_DEPTH requests, and its slice reset empties it.
    // A credit comes back five cycles after its send, through the spine and
    // column registers out and the slice's credit register back, so five
    // entries let one port send to one bank every cycle.
    for (genvar s = 0; s < SLICES; s++) begin : g_credit
      for (genvar b = 0; b < BANKS; b++) begin : g_bank
        always_ff @(posedge clk) begin
          if (!rst_n || !slice_rst_n) begin
            credit[p][s][b] <= CREDIT_W'(REQ_DEPTH);
          end else begin
            credit[p][s][b] <= credit[p][s][b]
                               + CREDIT_W'(req_credit[s][2*p+b])
                               - CREDIT_W'(send[p][s][b]);
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        top_free[p] <= TOP_W'(RSP_CREDITS);
      end else begin
        top_free[p] <= top_free[p] + TOP_W'(top_credit[p]) - TOP_W'(top_push[p]);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        off_queued[p] <= 1'b0;
      end else begin
        off_queued[p] <= (top_push[p] & answer_off) | (off_queued[p] & (top_free[p] != TOP_W'(RSP_CREDITS)));
      end
    end
  end

  // ---------------------------------------------------------------- column registers
  // Each column's copy is placed on the spine between its two slices and
  // loads only on its own column's sends, so that no cycle runs from the
  // centre to a slice pin.
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    logic [1:0][PORTS-1:0] column_valid;

    for (genvar p = 0; p < PORTS; p++) begin : g_port
      logic              column_clk;
      logic [SREQ_W-1:0] column_word;

      sf_clock_gate u_column_cg (
        .clk         (clk),
        .enable      (sent[c][p] | sent[c + COLUMNS][p]),
        .test_enable (scan_en),
        .gated_clk   (column_clk)
      );

      always_ff @(posedge column_clk) begin
        column_word <= spine_data[p];
      end

      assign column_data[c][p*SREQ_W +: SREQ_W] = column_word;
    end

    // Row 0 is the north slice c, row 1 the south slice c + 4
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        column_valid <= '0;
      end else begin
        column_valid <= {sent[c + COLUMNS], sent[c]};
      end
    end

    assign slice_valid[c]           = column_valid[0];
    assign slice_valid[c + COLUMNS] = column_valid[1];
  end

  // ---------------------------------------------------------------- held fills
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_waiting <= 1'b0;
    end else begin
      fill_waiting <= |fill_held;
    end
  end

endmodule
