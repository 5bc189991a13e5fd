// ============================================================================
// sf_update.sv
// Merge and update datapath with its write registers
// ============================================================================

module sf_update #(
  parameter int RSP_PTR_W = 3
) (
  input  logic                                                 clk,
  input  logic                                                 rst_n,
  input  logic                                                 scan_en,

  // Updates from S3 of each bank, at most one a cycle
  input  logic [sf_pkg::BANKS-1:0]                             in_valid,
  input  logic [sf_pkg::BANKS-1:0]                             in_fill,
  input  logic [sf_pkg::BANKS-1:0][1:0]                        in_group,
  input  logic [sf_pkg::BANKS-1:0][7:0]                        in_id,
  input  logic [sf_pkg::BANKS-1:0][1:0]                        in_port,
  input  logic [sf_pkg::BANKS-1:0][RSP_PTR_W-1:0]              in_slot,
  input  logic [sf_pkg::BANKS-1:0][sf_pkg::BIQ_ID_W-1:0]       in_entry,
  input  logic [sf_pkg::BANKS-1:0][23:0]                       in_tag,
  input  logic [sf_pkg::BANKS-1:0][sf_pkg::SET_W-1:0]          in_set,
  input  logic [sf_pkg::BANKS-1:0][31:0]                       in_sectors,
  input  logic [sf_pkg::BANKS-1:0][sf_pkg::WAYS-1:0][63:0]     in_word,
  input  logic [sf_pkg::BANKS-1:0][sf_pkg::WAYS-1:0]           in_locked,
  input  logic [sf_pkg::BANKS-1:0]                             in_bypass,

  // S4 state
  output logic                                                 s4_valid,
  output logic                                                 s4_bank,
  output logic [sf_pkg::SET_W-1:0]                             s4_set,
  output logic [sf_pkg::WAYS-1:0]                              s4_write_way,

  // S5 write register and the retired write
  output logic                                                 s5_valid,
  output logic                                                 s5_bank,
  output logic [sf_pkg::SET_W-1:0]                             s5_set,
  output logic [sf_pkg::WAYS-1:0][63:0]                        s5_word,
  output logic [sf_pkg::WAYS-1:0]                              s5_locked,
  output logic [sf_pkg::WAYS-1:0][63:0]                        ret_word,
  output logic [sf_pkg::WAYS-1:0]                              ret_locked,

  // Macro write data
  input  logic                                                 write_zero,
  output logic [sf_pkg::WAYS-1:0][63:0]                        write_word,

  // Response of the update
  output logic                                                 rsp_valid,
  output logic [1:0]                                           rsp_port,
  output logic [RSP_PTR_W-1:0]                                 rsp_slot,
  output logic [sf_pkg::SRSP_W-1:0]                            rsp_data,

  // Back-invalidation queue
  output logic                                                 biq_finish,
  output logic [sf_pkg::BIQ_ID_W-1:0]                          biq_entry,
  output logic                                                 biq_evict,
  output logic [sf_pkg::SREG_W-1:0]                            victim_region,
  output logic [1:0]                                           victim_level,
  output logic [3:0]                                           victim_holders,
  output logic [31:0]                                          victim_bitmap,

  output logic                                                 merged
);

  import sf_pkg::*;

  // ==========================================================================
  // S4 register
  // ==========================================================================

  logic                  s4_fill;
  logic [1:0]            s4_group;
  logic [7:0]            s4_id;
  logic [1:0]            s4_port;
  logic [RSP_PTR_W-1:0]  s4_slot;
  logic [BIQ_ID_W-1:0]   s4_entry;
  logic [23:0]           s4_tag;
  logic [31:0]           s4_sectors;
  logic [WAYS-1:0][63:0] s4_word;
  logic [WAYS-1:0]       s4_locked;
  logic                  s4_bypass;
  logic                  in_any;
  logic                  in_bank;
  logic                  s4_clk;

  assign in_any  = |in_valid;
  assign in_bank = in_valid[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= in_any;
    end
  end

  sf_clock_gate u_cg_s4 (
    .clk         (clk),
    .enable      (in_any),
    .test_enable (scan_en),
    .gated_clk   (s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    s4_bank    <= in_bank;
    s4_fill    <= in_fill[in_bank];
    s4_group   <= in_group[in_bank];
    s4_id      <= in_id[in_bank];
    s4_port    <= in_port[in_bank];
    s4_slot    <= in_slot[in_bank];
    s4_entry   <= in_entry[in_bank];
    s4_tag     <= in_tag[in_bank];
    s4_set     <= in_set[in_bank];
    s4_sectors <= in_sectors[in_bank];
    s4_word    <= in_word[in_bank];
    s4_locked  <= in_locked[in_bank];
    s4_bypass  <= in_bypass[in_bank];
  end

  // ==========================================================================
  // S4 update
  // ==========================================================================

  // ---------------------------------------------------------------- set as seen by this update
  // An update directly behind a same-set update takes the set from the S5
  // register, which holds the older update's result in this cycle
  logic [WAYS-1:0][63:0] word;
  logic [WAYS-1:0]       locked;
  logic [WAYS-1:0]       used;
  logic [WAYS-1:0]       empty;
  logic [WAYS-1:0][23:0] tag;
  logic [WAYS-1:0][1:0]  level;
  logic [WAYS-1:0][3:0]  holders;
  logic [WAYS-1:0][31:0] bitmap;
  logic [3:0]            group_bit;

  assign word      = s4_bypass ? s5_word : s4_word;
  assign locked    = s4_bypass ? s5_locked : s4_locked;
  assign group_bit = 4'(4'b0001 << s4_group);

  for (genvar w = 0; w < WAYS; w++) begin : g_field
    assign used[w]    = word[w][ENT_VALID] && !locked[w];
    assign empty[w]   = !word[w][ENT_VALID] && !locked[w];
    assign tag[w]     = word[w][ENT_TAG_LSB +: 24];
    assign level[w]   = word[w][ENT_LVL_LSB +: 2];
    assign holders[w] = word[w][ENT_HLD_LSB +: 4];
    assign bitmap[w]  = word[w][ENT_MAP_LSB +: 32];
  end

  // ---------------------------------------------------------------- compares
  // A partner at level L is a used way of level at most L whose tag equals
  // the request's above the L low bits. A pair at level L is two such ways
  // that agree with each other.
  logic [WAYS-1:0]                     covers;
  logic [3:1][WAYS-1:0]                partner;
  logic [3:1][WAYS-1:0][WAYS-1:0]      pair;

  for (genvar w = 0; w < WAYS; w++) begin : g_request
    logic [2:0] low_mask;
    logic       high_equal;

    assign low_mask   = 3'((4'b0001 << level[w]) - 4'b0001);
    assign high_equal = (tag[w][23:3] == s4_tag[23:3]);
    assign covers[w]  = used[w] && high_equal && (((tag[w][2:0] ^ s4_tag[2:0]) & ~low_mask) == 3'b000);
    assign partner[1][w] = used[w] && (level[w] <= 2'd1) && high_equal && (tag[w][2:1] == s4_tag[2:1]);
    assign partner[2][w] = used[w] && (level[w] <= 2'd2) && high_equal && (tag[w][2] == s4_tag[2]);
    assign partner[3][w] = used[w] && high_equal;
  end

  for (genvar i = 0; i < WAYS; i++) begin : g_pair_row
    for (genvar j = 0; j < WAYS; j++) begin : g_pair
      if (j > i) begin : g_upper
        logic both;
        logic high_equal;

        assign both          = used[i] && used[j];
        assign high_equal    = (tag[i][23:3] == tag[j][23:3]);
        assign pair[1][i][j] = both && (level[i] <= 2'd1) && (level[j] <= 2'd1) && high_equal
                            && (tag[i][2:1] == tag[j][2:1]);
        assign pair[2][i][j] = both && (level[i] <= 2'd2) && (level[j] <= 2'd2) && high_equal
                            && (tag[i][2] == tag[j][2]);
        assign pair[3][i][j] = both && high_equal;
      end else begin : g_lower
        assign pair[1][i][j] = 1'b0;
        assign pair[2][i][j] = 1'b0;
        assign pair[3][i][j] = 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------- choice of step
  logic [WAYS-1:0][63:0] new_word;
  logic [WAYS-1:0]       write_way;
  logic [1:0]            status;
  logic [3:0]            out_holders;
  logic [1:0]            out_level;
  logic                  merge;
  logic [WAYS-1:0]       victim_way;
  logic [23:0]           victim_tag;

  function automatic logic [63:0] entry(logic [23:0] entry_tag, logic [1:0] entry_level,
                                        logic [3:0] entry_holders, logic [31:0] entry_bitmap);
    entry = '0;
    entry[ENT_TAG_LSB +: 24] = entry_tag;
    entry[ENT_VALID]         = 1'b1;
    entry[ENT_LVL_LSB +: 2]  = entry_level;
    entry[ENT_HLD_LSB +: 4]  = entry_holders;
    entry[ENT_MAP_LSB +: 32] = entry_bitmap;
  endfunction

  function automatic logic [23:0] clear_low(logic [23:0] value, logic [1:0] bits);
    clear_low = value & ~((24'd1 << bits) - 24'd1);
  endfunction

  always_comb begin
    logic            found;
    logic [1:0]      merge_level;
    logic [WAYS-1:0] members;
    logic [3:0]      merge_holders;
    logic [31:0]     merge_bitmap;
    logic [WAYS-1:0] lead_pairs;
    logic [1:0]      lowest_level;

    new_word      = word;
    write_way     = '0;
    status        = ST_MISS;
    out_holders   = '0;
    out_level     = '0;
    merge         = 1'b0;
    victim_way    = '0;
    found         = 1'b0;
    merge_level   = '0;
    members       = '0;
    merge_holders = '0;
    merge_bitmap  = '0;
    lead_pairs    = '0;
    lowest_level  = 2'd3;

    if (!s4_fill) begin
      // RELEASE: exact entries only
      for (int w = 0; w < WAYS; w++) begin
        if (covers[w] && (level[w] == 2'd0) && !found) begin
          found        = 1'b1;
          status       = ST_HIT;
          out_holders  = holders[w] & ~group_bit;
          new_word[w]  = (out_holders == '0) ? '0 : entry(tag[w], 2'd0, out_holders, bitmap[w]);
          write_way[w] = 1'b1;
        end
      end
    end else if (|covers) begin
      // Step 1: covering entry
      for (int w = 0; w < WAYS; w++) begin
        if (covers[w] && !found) begin
          found        = 1'b1;
          status       = ST_HIT;
          out_holders  = holders[w] | group_bit;
          out_level    = level[w];
          new_word[w]  = entry(tag[w], level[w], out_holders, bitmap[w] | s4_sectors);
          write_way[w] = 1'b1;
        end
      end
    end else if (|empty) begin
      // Step 2: lowest invalid way
      for (int w = 0; w < WAYS; w++) begin
        if (empty[w] && !found) begin
          found        = 1'b1;
          out_holders  = group_bit;
          new_word[w]  = entry(s4_tag, 2'd0, group_bit, s4_sectors);
          write_way[w] = 1'b1;
        end
      end
    end else if (|partner[3]) begin
      // Step 3: the request merges into its partners
      if (|partner[1]) begin
        merge_level = 2'd1;
        members     = partner[1];
      end else if (|partner[2]) begin
        merge_level = 2'd2;
        members     = partner[2];
      end else begin
        merge_level = 2'd3;
        members     = partner[3];
      end
      merge_holders = group_bit;
      merge_bitmap  = s4_sectors;
      for (int w = 0; w < WAYS; w++) begin
        if (members[w]) begin
          merge_holders = merge_holders | holders[w];
          merge_bitmap  = merge_bitmap | bitmap[w];
        end
      end
      merge       = 1'b1;
      status      = ST_HIT;
      out_holders = merge_holders;
      out_level   = merge_level;
      for (int w = 0; w < WAYS; w++) begin
        if (members[w]) begin
          new_word[w]  = found ? '0 : entry(clear_low(s4_tag, merge_level), merge_level,
                                            merge_holders, merge_bitmap);
          write_way[w] = 1'b1;
          found        = 1'b1;
        end
      end
    end else if (|pair[3]) begin
      // Step 4: two or more ways merge and free a way for the request
      if (|pair[1]) begin
        merge_level = 2'd1;
      end else if (|pair[2]) begin
        merge_level = 2'd2;
      end else begin
        merge_level = 2'd3;
      end
      for (int i = 0; i < WAYS; i++) begin
        if ((|pair[merge_level][i]) && !found) begin
          found      = 1'b1;
          lead_pairs = pair[merge_level][i];
          members    = lead_pairs;
          members[i] = 1'b1;
        end
      end
      for (int w = 0; w < WAYS; w++) begin
        if (members[w]) begin
          merge_holders = merge_holders | holders[w];
          merge_bitmap  = merge_bitmap | bitmap[w];
        end
      end
      merge       = 1'b1;
      out_holders = group_bit;
      found       = 1'b0;
      for (int w = 0; w < WAYS; w++) begin
        if (members[w] && !lead_pairs[w]) begin
          new_word[w] = entry(clear_low(tag[w], merge_level), merge_level, merge_holders, merge_bitmap);
        end
        if (lead_pairs[w]) begin
          new_word[w] = found ? '0 : entry(s4_tag, 2'd0, group_bit, s4_sectors);
          found       = 1'b1;
        end
        write_way[w] = members[w];
      end
    end else if (|used) begin
      // Step 5: first way of the lowest level leaves
      for (int w = 0; w < WAYS; w++) begin
        if (used[w] && (level[w] < lowest_level)) begin
          lowest_level = level[w];
        end
      end
      for (int w = 0; w < WAYS; w++) begin
        if (used[w] && (level[w] == lowest_level) && !found) begin
          found        = 1'b1;
          victim_way[w] = 1'b1;
          out_holders  = group_bit;
          new_word[w]  = entry(s4_tag, 2'd0, group_bit, s4_sectors);
          write_way[w] = 1'b1;
        end
      end
    end else begin
      // Step 6: every way is locked
      status = ST_LOCKED;
    end
  end

  // ---------------------------------------------------------------- victim
  always_comb begin
    victim_tag     = '0;
    victim_level   = '0;
    victim_holders = '0;
    victim_bitmap  = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (victim_way[w]) begin
        victim_tag     = victim_tag | tag[w];
        victim_level   = victim_level | level[w];
        victim_holders = victim_holders | holders[w];
        victim_bitmap  = victim_bitmap | bitmap[w];
      end
    end
  end

  assign victim_region = {victim_tag[23:3], s4_set, s4_bank, victim_tag[2:0]};

  assign biq_finish   = s4_valid && s4_fill;
  assign biq_entry    = s4_entry;
  assign biq_evict    = |victim_way;
  assign merged       = s4_valid && merge;

  assign rsp_valid    = s4_valid;
  assign rsp_port     = s4_port;
  assign rsp_slot     = s4_slot;
  assign rsp_data     = {s4_id, s4_fill ? OP_FILL : OP_RELEASE, status, out_holders, out_level};

  assign s4_write_way = write_way;

  // ==========================================================================
  // S5 write register and retired write
  // ==========================================================================

  logic s5_clk;
  logic ret_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
    end
  end

  sf_clock_gate u_cg_s5 (
    .clk         (clk),
    .enable      (s4_valid),
    .test_enable (scan_en),
    .gated_clk   (s5_clk)
  );

  always_ff @(posedge s5_clk) begin
    s5_bank   <= s4_bank;
    s5_set    <= s4_set;
    s5_word   <= new_word;
    s5_locked <= locked;
  end

  sf_clock_gate u_cg_ret (
    .clk         (clk),
    .enable      (s5_valid),
    .test_enable (scan_en),
    .gated_clk   (ret_clk)
  );

  always_ff @(posedge ret_clk) begin
    ret_word   <= s5_word;
    ret_locked <= s5_locked;
  end

  // ---------------------------------------------------------------- macro write data
  // Parity is added after the register to keep it off the update path. The
  // sweep writes all-zero words, which have even parity.
  for (genvar w = 0; w < WAYS; w++) begin : g_write
    logic [62:0] body;

    assign body          = write_zero ? '0 : {s5_word[w][63:33], s5_word[w][31:0]};
    assign write_word[w] = {body[62:32], ^body, body[31:0]};
  end

endmodule
