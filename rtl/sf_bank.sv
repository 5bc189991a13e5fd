// ============================================================================
// sf_bank.sv
// Bank pipeline from select to compare, with its macros
// ============================================================================

module sf_bank #(
  parameter int BANK      = 0,
  parameter int QUEUE_W   = 76,
  parameter int RSP_PTR_W = 3
) (
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic                                          scan_en,

  // Heads of the request queues
  input  logic [sf_pkg::PORTS-1:0]                      head_valid,
  input  logic [sf_pkg::PORTS-1:0][QUEUE_W-1:0]         head_data,
  output logic [sf_pkg::PORTS-1:0]                      pop,

  // Dispatch conditions
  input  logic [sf_pkg::PORTS-1:0]                      rsp_space,
  input  logic                                          update_token,
  output logic                                          want_update,
  input  logic                                          biq_space,
  input  logic [sf_pkg::BIQ_ID_W-1:0]                   biq_entry,
  output logic                                          dispatch,
  output logic [1:0]                                    dispatch_port,
  output logic                                          dispatch_fill,
  input  logic [RSP_PTR_W-1:0]                          dispatch_slot,

  // Sweep
  input  logic                                          sweep_active,
  input  logic [sf_pkg::SET_W-1:0]                      sweep_set,
  input  logic [sf_pkg::WAYS-1:0]                       sweep_way,

  // Update in S4, write in S5 and the retired write
  input  logic                                          s4_valid,
  input  logic                                          s4_bank,
  input  logic [sf_pkg::SET_W-1:0]                      s4_set,
  input  logic [sf_pkg::WAYS-1:0]                       s4_write_way,
  input  logic                                          s5_valid,
  input  logic                                          s5_bank,
  input  logic [sf_pkg::SET_W-1:0]                      s5_set,
  input  logic [sf_pkg::WAYS-1:0][63:0]                 s5_word,
  input  logic [sf_pkg::WAYS-1:0]                       s5_locked,
  input  logic [sf_pkg::WAYS-1:0][63:0]                 ret_word,
  input  logic [sf_pkg::WAYS-1:0]                       ret_locked,
  input  logic [sf_pkg::WAYS-1:0][63:0]                 write_word,

  // Lookup result at S3
  output logic                                          lookup_valid,
  output logic [1:0]                                    lookup_port,
  output logic [RSP_PTR_W-1:0]                          lookup_slot,
  output logic [sf_pkg::SRSP_W-1:0]                     lookup_data,
  output logic [sf_pkg::SREG_W-1:0]                     search_region,
  output logic [31:0]                                   search_sectors,
  input  logic [3:0]                                    search_holders,

  // Update handed to S4
  output logic                                          upd_valid,
  output logic                                          upd_fill,
  output logic [1:0]                                    upd_group,
  output logic [7:0]                                    upd_id,
  output logic [1:0]                                    upd_port,
  output logic [RSP_PTR_W-1:0]                          upd_slot,
  output logic [sf_pkg::BIQ_ID_W-1:0]                   upd_entry,
  output logic [23:0]                                   upd_tag,
  output logic [sf_pkg::SET_W-1:0]                      upd_set,
  output logic [31:0]                                   upd_sectors,
  output logic [sf_pkg::WAYS-1:0][63:0]                 upd_word,
  output logic [sf_pkg::WAYS-1:0]                       upd_locked,
  output logic                                          upd_bypass,

  // Parity error seen at S3
  output logic                                          perr_valid,
  output logic [sf_pkg::SET_W-1:0]                      perr_set,
  output logic [sf_pkg::WAY_W-1:0]                      perr_way
);

  import sf_pkg::*;

  // Queue word: {op, group, id, r[35:7], r[2:0], sectors}
  localparam int Q_OP_LSB  = 74;
  localparam int Q_GRP_LSB = 72;
  localparam int Q_ID_LSB  = 64;
  localparam int Q_SET_LSB = 35;
  localparam int Q_TAG_LSB = 43;
  localparam int Q_LOW_LSB = 32;

  // ==========================================================================
  // S0 select
  // ==========================================================================

  logic [PORTS-1:0] head_fill;
  logic [PORTS-1:0] head_update;
  logic [PORTS-1:0] ready;
  logic [PORTS-1:0] eligible;
  logic             bubble;
  logic             open;
  logic [1:0]       last_port;
  logic [QUEUE_W-1:0] chosen;

  for (genvar p = 0; p < PORTS; p++) begin : g_head
    logic [1:0] op;

    assign op             = head_data[p][Q_OP_LSB +: 2];
    assign head_fill[p]   = (op == OP_FILL);
    assign head_update[p] = (op == OP_FILL) || (op == OP_RELEASE);
    assign ready[p]       = head_valid[p] && rsp_space[p] && (!head_fill[p] || biq_space);
  end

  // The write of an update in S4 takes the macro port in the next cycle
  assign bubble      = s4_valid && (s4_bank == 1'(BANK));
  assign open        = !sweep_active && !bubble;
  assign want_update = open && |(ready & head_update);
  assign eligible    = open ? (ready & (~head_update | {PORTS{update_token}})) : '0;
  assign dispatch       = |eligible;

  // Round robin from the port after the last grant
  always_comb begin
    logic found;

    found      = 1'b0;
    dispatch_port = '0;
    for (int i = 1; i <= PORTS; i++) begin
      logic [1:0] port;

      port = 2'(int'(last_port) + i);
      if (eligible[port] && !found) begin
        found      = 1'b1;
        dispatch_port = port;
      end
    end
  end

  always_comb begin
    pop = '0;
    pop[dispatch_port] = dispatch;
  end

  assign chosen     = head_data[dispatch_port];
  assign dispatch_fill = (chosen[Q_OP_LSB +: 2] == OP_FILL);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_port <= 2'(PORTS - 1);
    end else if (dispatch) begin
      last_port <= dispatch_port;
    end
  end

  // ---------------------------------------------------------------- SRAM address register
  logic [WAYS-1:0]  sram_access;
  logic [WAYS-1:0]  sram_write;
  logic [SET_W-1:0] sram_set;
  logic [WAYS-1:0][63:0] read_out;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_access <= '0;
      sram_write  <= '0;
    end else if (sweep_active) begin
      sram_access <= sweep_way;
      sram_write  <= sweep_way;
    end else if (bubble) begin
      sram_access <= s4_write_way;
      sram_write  <= s4_write_way;
    end else begin
      sram_access <= {WAYS{dispatch}};
      sram_write  <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_active) begin
      sram_set <= sweep_set;
    end else if (bubble) begin
      sram_set <= s4_set;
    end else begin
      sram_set <= chosen[Q_SET_LSB +: SET_W];
    end
  end

  // ==========================================================================
  // S1 SRAM access
  // ==========================================================================

  logic                 s1_valid;
  logic [1:0]           s1_op;
  logic [1:0]           s1_group;
  logic [7:0]           s1_id;
  logic [1:0]           s1_port;
  logic [RSP_PTR_W-1:0] s1_slot;
  logic [BIQ_ID_W-1:0]  s1_entry;
  logic [23:0]          s1_tag;
  logic [SET_W-1:0]     s1_set;
  logic [31:0]          s1_sectors;
  logic                 s1_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= dispatch;
    end
  end

  sf_clock_gate u_cg_s1 (
    .clk         (clk),
    .enable      (dispatch),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_op      <= chosen[Q_OP_LSB +: 2];
    s1_group   <= chosen[Q_GRP_LSB +: 2];
    s1_id      <= chosen[Q_ID_LSB +: 8];
    s1_port    <= dispatch_port;
    s1_slot    <= dispatch_slot;
    s1_entry   <= biq_entry;
    s1_tag     <= {chosen[Q_TAG_LSB +: 21], chosen[Q_LOW_LSB +: 3]};
    s1_set     <= chosen[Q_SET_LSB +: SET_W];
    s1_sectors <= chosen[31:0];
  end

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    sf_sram u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .access  (sram_access[w]),
      .write   (sram_write[w]),
      .addr    (sram_set),
      .wdata   (write_word[w]),
      .rdata   (read_out[w])
    );
  end

  // ==========================================================================
  // S2 read data register
  // ==========================================================================

  logic                 s2_valid;
  logic [1:0]           s2_op;
  logic [1:0]           s2_group;
  logic [7:0]           s2_id;
  logic [1:0]           s2_port;
  logic [RSP_PTR_W-1:0] s2_slot;
  logic [BIQ_ID_W-1:0]  s2_entry;
  logic [23:0]          s2_tag;
  logic [SET_W-1:0]     s2_set;
  logic [31:0]          s2_sectors;
  logic                 s2_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  sf_clock_gate u_cg_s2 (
    .clk         (clk),
    .enable      (s1_valid),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_op      <= s1_op;
    s2_group   <= s1_group;
    s2_id      <= s1_id;
    s2_port    <= s1_port;
    s2_slot    <= s1_slot;
    s2_entry   <= s1_entry;
    s2_tag     <= s1_tag;
    s2_set     <= s1_set;
    s2_sectors <= s1_sectors;
  end

  // ==========================================================================
  // S3 compare
  // ==========================================================================

  logic                  s3_valid;
  logic [1:0]            s3_op;
  logic [1:0]            s3_group;
  logic [7:0]            s3_id;
  logic [1:0]            s3_port;
  logic [RSP_PTR_W-1:0]  s3_slot;
  logic [BIQ_ID_W-1:0]   s3_entry;
  logic [23:0]           s3_tag;
  logic [SET_W-1:0]      s3_set;
  logic [31:0]           s3_sectors;
  logic                  s3_from_s5;
  logic                  s3_from_ret;
  logic [WAYS-1:0][63:0] read_word;
  logic                  s3_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  sf_clock_gate u_cg_s3 (
    .clk         (clk),
    .enable      (s2_valid),
    .test_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  // The forwarding sources are chosen a cycle early: what S4 and S5 hold now
  // is what S5 and the retired write hold when this operation reaches S3
  always_ff @(posedge s3_clk) begin
    s3_op       <= s2_op;
    s3_group    <= s2_group;
    s3_id       <= s2_id;
    s3_port     <= s2_port;
    s3_slot     <= s2_slot;
    s3_entry    <= s2_entry;
    s3_tag      <= s2_tag;
    s3_set      <= s2_set;
    s3_sectors  <= s2_sectors;
    s3_from_s5  <= s4_valid && (s4_bank == 1'(BANK)) && (s4_set == s2_set);
    s3_from_ret <= s5_valid && (s5_bank == 1'(BANK)) && (s5_set == s2_set);
    read_word   <= read_out;
  end

  // ---------------------------------------------------------------- forwarding and parity
  logic [WAYS-1:0][63:0] word;
  logic [WAYS-1:0]       locked;
  logic [WAYS-1:0]       parity_fail;

  for (genvar w = 0; w < WAYS; w++) begin : g_select
    assign parity_fail[w] = ^read_word[w];
    assign word[w]        = s3_from_s5 ? s5_word[w] : (s3_from_ret ? ret_word[w] : read_word[w]);
    assign locked[w]      = s3_from_s5 ? s5_locked[w] : (s3_from_ret ? ret_locked[w] : parity_fail[w]);
  end

  // ---------------------------------------------------------------- masked compare
  logic [WAYS-1:0] covers;
  logic [WAYS-1:0] meets;
  logic [3:0]      hit_holders;
  logic [1:0]      hit_level;
  logic [3:0]      holders;
  logic [1:0]      status;
  logic            s3_update;

  for (genvar w = 0; w < WAYS; w++) begin : g_compare
    logic [1:0] level;
    logic [2:0] low_mask;

    assign level     = word[w][ENT_LVL_LSB +: 2];
    assign low_mask  = 3'((4'b0001 << level) - 4'b0001);
    assign covers[w] = word[w][ENT_VALID] && !locked[w]
                    && (word[w][ENT_TAG_LSB + 3 +: 21] == s3_tag[23:3])
                    && (((word[w][ENT_TAG_LSB +: 3] ^ s3_tag[2:0]) & ~low_mask) == 3'b000);
    assign meets[w]  = (word[w][ENT_MAP_LSB +: 32] & s3_sectors) != '0;
  end

  always_comb begin
    hit_holders = '0;
    hit_level   = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (covers[w] && meets[w]) begin
        hit_holders = hit_holders | word[w][ENT_HLD_LSB +: 4];
      end
      if (covers[w]) begin
        hit_level = hit_level | word[w][ENT_LVL_LSB +: 2];
      end
    end
  end

  always_comb begin
    if (|locked) begin
      holders = 4'hF;
      status  = ST_LOCKED;
    end else begin
      holders = hit_holders | search_holders;
      status  = (holders != '0) ? ST_HIT : ST_MISS;
    end
  end

  assign search_region  = {s3_tag[23:3], s3_set, 1'(BANK), s3_tag[2:0]};
  assign search_sectors = s3_sectors;

  assign s3_update    = (s3_op == OP_FILL) || (s3_op == OP_RELEASE);
  assign lookup_valid = s3_valid && !s3_update;
  assign lookup_port  = s3_port;
  assign lookup_slot  = s3_slot;
  assign lookup_data  = {s3_id, s3_op, status, holders, hit_level};

  // ---------------------------------------------------------------- update handoff
  assign upd_valid   = s3_valid && s3_update;
  assign upd_fill    = (s3_op == OP_FILL);
  assign upd_group   = s3_group;
  assign upd_id      = s3_id;
  assign upd_port    = s3_port;
  assign upd_slot    = s3_slot;
  assign upd_entry   = s3_entry;
  assign upd_tag     = s3_tag;
  assign upd_set     = s3_set;
  assign upd_sectors = s3_sectors;
  assign upd_word    = word;
  assign upd_locked  = locked;

  // An update directly behind a same-set update takes the set from S5 in S4
  assign upd_bypass  = s4_valid && (s4_bank == 1'(BANK)) && (s4_set == s3_set);

  // ---------------------------------------------------------------- parity errors
  always_comb begin
    perr_way = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (parity_fail[w]) begin
        perr_way = WAY_W'(w);
      end
    end
  end

  // A locked way is never written, so its macro word is current even when the
  // set is forwarded, and every read of it is reported
  assign perr_valid = s3_valid && (|parity_fail);
  assign perr_set   = s3_set;

endmodule
