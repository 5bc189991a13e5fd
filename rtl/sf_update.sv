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

  // ---------------------------------------------------------------- entry words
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

  function automatic logic [WAYS-1:0] first_one(logic [WAYS-1:0] ways);
    first_one = ways & ~(ways - 1'b1);
  endfunction

  // ---------------------------------------------------------------- candidates of each step
  // Every step picks its ways in parallel; the step itself is chosen last.
  logic [WAYS-1:0]  release_way;
  logic [WAYS-1:0]  hit_way;
  logic [WAYS-1:0]  empty_way;
  logic [1:0]       join_level;
  logic [WAYS-1:0]  join_members;
  logic [WAYS-1:0]  join_first;
  logic [1:0]       pair_level;
  logic [WAYS-1:0]  pair_lead;
  logic [WAYS-1:0]  pair_rest;
  logic [WAYS-1:0]  pair_first;
  logic [WAYS-1:0]  victim_way;
  logic [63:0]      fresh_word;

  always_comb begin
    logic [WAYS-1:0] exact;

    for (int w = 0; w < WAYS; w++) begin
      exact[w] = covers[w] && (level[w] == 2'd0);
    end
    release_way = first_one(exact);
  end

  assign hit_way   = first_one(covers);
  assign empty_way = first_one(empty);

  // Step 3: the request joins its partners
  always_comb begin
    if (|partner[1]) begin
      join_level   = 2'd1;
      join_members = partner[1];
    end else if (|partner[2]) begin
      join_level   = 2'd2;
      join_members = partner[2];
    end else begin
      join_level   = 2'd3;
      join_members = partner[3];
    end
  end

  assign join_first = first_one(join_members);

  // Step 4: the lowest way with partners leads, and the partners free up
  always_comb begin
    logic [WAYS-1:0][WAYS-1:0] level_pairs;
    logic [WAYS-1:0]           has_pair;

    if (|pair[1]) begin
      pair_level  = 2'd1;
      level_pairs = pair[1];
    end else if (|pair[2]) begin
      pair_level  = 2'd2;
      level_pairs = pair[2];
    end else begin
      pair_level  = 2'd3;
      level_pairs = pair[3];
    end
    for (int i = 0; i < WAYS; i++) begin
      has_pair[i] = |level_pairs[i];
    end
    pair_lead = first_one(has_pair);
    pair_rest = '0;
    for (int i = 0; i < WAYS; i++) begin
      if (pair_lead[i]) begin
        pair_rest = level_pairs[i];
      end
    end
  end

  assign pair_first = first_one(pair_rest);

  // Step 5: the first used way of the lowest level
  always_comb begin
    logic [WAYS-1:0] lowest;

    lowest = '0;
    for (int l = 3; l >= 0; l--) begin
      logic [WAYS-1:0] at_level;

      for (int w = 0; w < WAYS; w++) begin
        at_level[w] = used[w] && (level[w] == 2'(l));
      end
      if (|at_level) begin
        lowest = at_level;
      end
    end
    victim_way = first_one(lowest);
  end

  assign fresh_word = entry(s4_tag, 2'd0, group_bit, s4_sectors);

  // ---------------------------------------------------------------- merged holders and bitmaps
  logic [3:0]  join_holders;
  logic [31:0] join_bitmap;
  logic [3:0]  pair_holders;
  logic [31:0] pair_bitmap;

  always_comb begin
    join_holders = group_bit;
    join_bitmap  = s4_sectors;
    pair_holders = '0;
    pair_bitmap  = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (join_members[w]) begin
        join_holders = join_holders | holders[w];
        join_bitmap  = join_bitmap | bitmap[w];
      end
      if (pair_lead[w] || pair_rest[w]) begin
        pair_holders = pair_holders | holders[w];
        pair_bitmap  = pair_bitmap | bitmap[w];
      end
    end
  end

  // ---------------------------------------------------------------- choice of step
  typedef enum logic [2:0] {
    STEP_RELEASE = 3'd0,
    STEP_HIT     = 3'd1,
    STEP_EMPTY   = 3'd2,
    STEP_JOIN    = 3'd3,
    STEP_PAIR    = 3'd4,
    STEP_EVICT   = 3'd5,
    STEP_LOCKED  = 3'd6
  } step_t;

  step_t step;

  always_comb begin
    if (!s4_fill) begin
      step = STEP_RELEASE;
    end else if (|covers) begin
      step = STEP_HIT;
    end else if (|empty) begin
      step = STEP_EMPTY;
    end else if (|partner[3]) begin
      step = STEP_JOIN;
    end else if (|pair[3]) begin
      step = STEP_PAIR;
    end else if (|used) begin
      step = STEP_EVICT;
    end else begin
      step = STEP_LOCKED;
    end
  end

  // ---------------------------------------------------------------- new words
  logic [WAYS-1:0][63:0] new_word;
  logic [WAYS-1:0]       write_way;
  logic [1:0]            status;
  logic [3:0]            out_holders;
  logic [1:0]            out_level;
  logic                  merge;
  logic [3:0]            release_holders;
  logic [3:0]            hit_holders;
  logic [1:0]            hit_level;

  always_comb begin
    release_holders = '0;
    hit_holders     = '0;
    hit_level       = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (release_way[w]) begin
        release_holders = holders[w] & ~group_bit;
      end
      if (hit_way[w]) begin
        hit_holders = holders[w] | group_bit;
        hit_level   = level[w];
      end
    end
  end

  for (genvar w = 0; w < WAYS; w++) begin : g_new
    logic [3:0]  way_release_holders;
    logic [63:0] release_word;
    logic [63:0] hit_word;
    logic [63:0] join_word;
    logic [63:0] pair_word;

    assign way_release_holders = holders[w] & ~group_bit;
    assign release_word = (way_release_holders == '0) ? '0
                        : entry(tag[w], 2'd0, way_release_holders, bitmap[w]);
    assign hit_word     = entry(tag[w], level[w], holders[w] | group_bit, bitmap[w] | s4_sectors);
    assign join_word    = join_first[w] ? entry(clear_low(s4_tag, join_level), join_level,
                                                join_holders, join_bitmap)
                                        : '0;
    assign pair_word    = pair_lead[w] ? entry(clear_low(tag[w], pair_level), pair_level,
                                               pair_holders, pair_bitmap)
                                       : (pair_first[w] ? fresh_word : '0);

    always_comb begin
      new_word[w]  = word[w];
      write_way[w] = 1'b0;
      case (step)
        STEP_RELEASE: begin
          write_way[w] = release_way[w];
          if (release_way[w]) begin
            new_word[w] = release_word;
          end
        end
        STEP_HIT: begin
          write_way[w] = hit_way[w];
          if (hit_way[w]) begin
            new_word[w] = hit_word;
          end
        end
        STEP_EMPTY: begin
          write_way[w] = empty_way[w];
          if (empty_way[w]) begin
            new_word[w] = fresh_word;
          end
        end
        STEP_JOIN: begin
          write_way[w] = join_members[w];
          if (join_members[w]) begin
            new_word[w] = join_word;
          end
        end
        STEP_PAIR: begin
          write_way[w] = pair_lead[w] || pair_rest[w];
          if (pair_lead[w] || pair_rest[w]) begin
            new_word[w] = pair_word;
          end
        end
        STEP_EVICT: begin
          write_way[w] = victim_way[w];
          if (victim_way[w]) begin
            new_word[w] = fresh_word;
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_comb begin
    status      = ST_MISS;
    out_holders = group_bit;
    out_level   = '0;
    merge       = 1'b0;
    case (step)
      STEP_RELEASE: begin
        status      = (|release_way) ? ST_HIT : ST_MISS;
        out_holders = release_holders;
      end
      STEP_HIT: begin
        status      = ST_HIT;
        out_holders = hit_holders;
        out_level   = hit_level;
      end
      STEP_JOIN: begin
        status      = ST_HIT;
        out_holders = join_holders;
        out_level   = join_level;
        merge       = 1'b1;
      end
      STEP_PAIR: begin
        merge       = 1'b1;
      end
      STEP_LOCKED: begin
        status      = ST_LOCKED;
        out_holders = '0;
      end
      default: begin
      end
    endcase
  end

  // ---------------------------------------------------------------- victim
  // The candidate's fields are taken whatever the step, and only biq_evict
  // waits for the step, to keep the victim word off the step choice.
  logic [23:0] victim_tag;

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
  assign biq_evict    = (step == STEP_EVICT);
  assign merged       = s4_valid && merge;

  assign s4_write_way = write_way;

  // ==========================================================================
  // S5 write register and retired write
  // ==========================================================================

  logic s5_clk;
  logic ret_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_valid  <= 1'b0;
      rsp_valid <= 1'b0;
    end else begin
      s5_valid  <= s4_valid;
      rsp_valid <= s4_valid;
    end
  end

  sf_clock_gate u_cg_s5 (
    .clk         (clk),
    .enable      (s4_valid),
    .test_enable (scan_en),
    .gated_clk   (s5_clk)
  );

  // The response of an update is written from here, a cycle after S4, to keep
  // the step choice off the response slots
  always_ff @(posedge s5_clk) begin
    s5_bank   <= s4_bank;
    s5_set    <= s4_set;
    s5_word   <= new_word;
    s5_locked <= locked;
    rsp_port  <= s4_port;
    rsp_slot  <= s4_slot;
    rsp_data  <= {s4_id, s4_fill ? OP_FILL : OP_RELEASE, status, out_holders, out_level};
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
  // sweep clears the word after the parity tree, since an all-zero word has
  // even parity.
  for (genvar w = 0; w < WAYS; w++) begin : g_write
    logic [63:0] with_parity;

    assign with_parity   = {s5_word[w][63:33], ^{s5_word[w][63:33], s5_word[w][31:0]}, s5_word[w][31:0]};
    assign write_word[w] = write_zero ? '0 : with_parity;
  end

endmodule
