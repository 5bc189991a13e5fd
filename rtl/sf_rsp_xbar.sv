// ============================================================================
// sf_rsp_xbar.sv
// Response buffers, port arbiters and output registers
// ============================================================================

module sf_rsp_xbar
  import sf_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,
  input  logic                                   broadcast,

  // ---------------------------------------------------------------- slices, after the clamps
  input  logic [SLICES-1:0][PORTS-1:0]           rsp_valid,
  input  logic [SLICES-1:0][PORTS*SRSP_W-1:0]    rsp_data,
  output logic [SLICES-1:0][PORTS-1:0]           rsp_credit,

  // ---------------------------------------------------------------- answers of the top
  input  logic [PORTS-1:0]                       top_push,
  input  logic [PORTS-1:0][SRSP_W-1:0]           top_data,
  output logic [PORTS-1:0]                       top_credit,

  // ---------------------------------------------------------------- fabric
  output logic [PORTS-1:0]                       out_valid,
  output logic [PORTS-1:0][SRSP_W-1:0]           out_data,
  input  logic [PORTS-1:0]                       out_ready
);

  // Sources of a port: the eight slice buffers, then the top's own answers
  localparam int SOURCES = SLICES + 1;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic [SOURCES-1:0]              head_valid;
    logic [SOURCES-1:0][SRSP_W-1:0]  head_data;
    logic [SOURCES-1:0]              grant;
    logic [SOURCES-1:0]              pop;
    logic [SRSP_W-1:0]               selected;
    logic                            take;
    logic                            out_free;
    logic                            out_load;
    logic                            skid_valid;
    logic [SRSP_W-1:0]               skid_word;
    logic [SRSP_W-1:0]               out_word;
    logic                            out_broadcast;
    logic                            is_lookup;
    logic                            from_slice;
    logic                            out_clk;
    logic                            skid_clk;

    // ---------------------------------------------------------------- buffers
    for (genvar s = 0; s < SLICES; s++) begin : g_slice
      sf_rsp_fifo u_fifo (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .push       (rsp_valid[s][p]),
        .push_data  (rsp_data[s][p*SRSP_W +: SRSP_W]),
        .pop        (pop[s]),
        .head_valid (head_valid[s]),
        .head_data  (head_data[s])
      );
    end

    sf_rsp_fifo u_top_fifo (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (top_push[p]),
      .push_data  (top_data[p]),
      .pop        (pop[SLICES]),
      .head_valid (head_valid[SLICES]),
      .head_data  (head_data[SLICES])
    );

    // ---------------------------------------------------------------- arbiter
    // A source is taken whenever the skid entry is empty, so out_ready
    // reaches only the output registers and not the buffers.
    assign take = ~skid_valid & (|head_valid);
    assign pop  = grant & {SOURCES{~skid_valid}};

    sf_rr_arbiter #(
      .N (SOURCES)
    ) u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (head_valid),
      .advance (~skid_valid),
      .grant   (grant)
    );

    always_comb begin
      selected = '0;
      for (int i = 0; i < SOURCES; i++) begin
        selected = selected | (head_data[i] & {SRSP_W{grant[i]}});
      end
    end

    // ---------------------------------------------------------------- output register and skid entry
    assign out_free = ~out_valid[p] | out_ready[p];
    assign out_load = out_free & (skid_valid | take);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_valid[p] <= 1'b0;
        skid_valid   <= 1'b0;
      end else begin
        out_valid[p] <= ~out_free | skid_valid | take;
        skid_valid   <= ~out_free & (skid_valid | take);
      end
    end

    sf_clock_gate u_out_cg (
      .clk         (clk),
      .enable      (out_load),
      .test_enable (scan_en),
      .gated_clk   (out_clk)
    );

    sf_clock_gate u_skid_cg (
      .clk         (clk),
      .enable      (take),
      .test_enable (scan_en),
      .gated_clk   (skid_clk)
    );

    // The flag is loaded with each word and applied on the way out, so the
    // word's input paths, the tightest of the top, keep their timing.
    always_ff @(posedge out_clk) begin
      out_word      <= skid_valid ? skid_word : selected;
      out_broadcast <= broadcast;
    end

    always_ff @(posedge skid_clk) begin
      skid_word <= selected;
    end

    // Broadcast mode answers a slice's lookup with every holder group. Only
    // the top's own answers carry OFF, so they pass unchanged.
    assign is_lookup  = (out_word[9:8] == OP_LOOKUP) | (out_word[9:8] == OP_RSVD);
    assign from_slice = out_word[7:6] != ST_OFF;

    always_comb begin
      out_data[p] = out_word;
      if (out_broadcast && is_lookup && from_slice) begin
        out_data[p][5:2] = 4'hF;
        if (out_word[7:6] != ST_LOCKED) begin
          out_data[p][7:6] = ST_HIT;
        end
      end
    end

    // ---------------------------------------------------------------- credit returns
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        top_credit[p] <= 1'b0;
      end else begin
        top_credit[p] <= pop[SLICES];
      end
    end

    for (genvar s = 0; s < SLICES; s++) begin : g_credit
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          rsp_credit[s][p] <= 1'b0;
        end else begin
          rsp_credit[s][p] <= pop[s];
        end
      end
    end
  end

endmodule
