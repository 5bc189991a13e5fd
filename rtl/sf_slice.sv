// ============================================================================
// sf_slice.sv
// Hardened filter slice with two banks
// ============================================================================

module sf_slice
  import sf_pkg::*;
(
  input  logic                                   clk_sf,
  input  logic                                   slice_rst_n,

  // Requests and responses
  input  logic [PORTS-1:0]                       req_valid,
  input  logic [PORTS*SREQ_W-1:0]                req_data,
  output logic [PORTS*BANKS-1:0]                 req_credit,
  output logic [PORTS-1:0]                       rsp_valid,
  output logic [PORTS*SRSP_W-1:0]                rsp_data,
  input  logic [PORTS-1:0]                       rsp_credit,

  // Victims
  output logic                                   bi_valid,
  output logic [SBI_W-1:0]                       bi_data,
  input  logic                                   bi_take,
  input  logic                                   bi_ack_valid,
  input  logic [BIQ_ID_W-1:0]                    bi_ack_entry,
  output logic                                   bi_idle,

  // Status and events
  output logic                                   sweep_done,
  output logic                                   ev_merge,
  output logic                                   perr_valid,
  output logic [PERR_W-1:0]                      perr_info,

  // Scan
  input  logic                                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                                   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                                   scan_out
);

  localparam int QUEUE_W   = SREQ_W - 1;
  localparam int RSP_DEPTH = 8;
  localparam int RSP_PTR_W = $clog2(RSP_DEPTH);
  localparam int BANK_BIT  = SREQ_REG_LSB + 3;

  logic clk;
  logic rst_n;

  assign clk = clk_sf;

  // The reset is registered once at the port, so its input delay is kept off
  // the tree that reaches every control register. The slice enters and leaves
  // reset one cycle after the pin, well inside the sweep bound of the top.
  always_ff @(posedge clk) begin
    rst_n <= slice_rst_n;
  end

  // The chain is stitched after placement, which connects scan_in
  assign scan_out = 1'b0;

  // ==========================================================================
  // Sweep
  // ==========================================================================

  logic             sweep_active;
  logic [SET_W-1:0] sweep_set;
  logic [WAYS-1:0]  sweep_way;

  sf_sweep u_sweep (
    .clk    (clk),
    .rst_n  (rst_n),
    .active (sweep_active),
    .set    (sweep_set),
    .way    (sweep_way),
    .done   (sweep_done)
  );

  // ==========================================================================
  // Request queues, one for each port and bank
  // ==========================================================================

  logic [BANKS-1:0][PORTS-1:0]              head_valid;
  logic [BANKS-1:0][PORTS-1:0][QUEUE_W-1:0] head_data;
  logic [BANKS-1:0][PORTS-1:0]              pop;

  for (genvar n = 0; n < PORTS; n++) begin : g_port
    logic [SREQ_W-1:0]  request;
    logic [QUEUE_W-1:0] stored;

    // The bank bit r[6] is dropped, as the queue implies it
    assign request = req_data[n * SREQ_W +: SREQ_W];
    assign stored  = {request[SREQ_W-1:BANK_BIT+1], request[BANK_BIT-1:0]};

    for (genvar b = 0; b < BANKS; b++) begin : g_queue
      sf_req_queue #(
        .WIDTH (QUEUE_W)
      ) u_queue (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .push       (req_valid[n] && (request[BANK_BIT] == 1'(b))),
        .push_data  (stored),
        .pop        (pop[b][n]),
        .head_valid (head_valid[b][n]),
        .head_data  (head_data[b][n]),
        .credit     (req_credit[n * BANKS + b])
      );
    end
  end

  // ==========================================================================
  // Dispatch control
  // ==========================================================================

  logic [BANKS-1:0]                want_update;
  logic [BANKS-1:0]                update_token;
  logic                            token_last;
  logic [BANKS-1:0]                dispatch;
  logic [BANKS-1:0][1:0]           dispatch_port;
  logic [BANKS-1:0]                dispatch_fill;
  logic [BANKS-1:0][RSP_PTR_W-1:0] dispatch_slot;
  logic                            biq_space;
  logic [BIQ_ID_W-1:0]             biq_free_entry;

  // ---------------------------------------------------------------- update token
  // One update a cycle enters the slice, and the banks alternate under contention
  assign update_token[0] = want_update[0] && (!want_update[1] || token_last);
  assign update_token[1] = want_update[1] && (!want_update[0] || !token_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_last <= 1'b1;
    end else if (update_token[0]) begin
      token_last <= 1'b0;
    end else if (update_token[1]) begin
      token_last <= 1'b1;
    end
  end

  // ---------------------------------------------------------------- response slots
  // Each bank may take a slot of a port in a cycle. With one slot left, only
  // the bank whose turn it is may take it, and the turn alternates every cycle.
  logic [PORTS-1:0]                rsp_space_one;
  logic [PORTS-1:0]                rsp_space_two;
  logic [PORTS-1:0][RSP_PTR_W-1:0] rsp_tail;
  logic [PORTS-1:0][1:0]           rsp_alloc;
  logic [BANKS-1:0][PORTS-1:0]     rsp_space;
  logic [BANKS-1:0][PORTS-1:0]     alloc_by;
  logic                            slot_turn;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_turn <= 1'b0;
    end else begin
      slot_turn <= !slot_turn;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_slot
    logic first;
    logic behind;

    assign first        = (slot_turn == 1'(b));
    assign rsp_space[b] = rsp_space_two | (first ? rsp_space_one : '0);

    always_comb begin
      alloc_by[b] = '0;
      alloc_by[b][dispatch_port[b]] = dispatch[b];
    end

    // The bank whose turn it is takes the tail, the other bank the next slot
    assign behind        = !first && alloc_by[1 - b][dispatch_port[b]];
    assign dispatch_slot[b] = rsp_tail[dispatch_port[b]] + RSP_PTR_W'(behind);
  end

  for (genvar n = 0; n < PORTS; n++) begin : g_alloc
    assign rsp_alloc[n] = 2'(alloc_by[0][n]) + 2'(alloc_by[1][n]);
  end

  // ==========================================================================
  // Banks
  // ==========================================================================

  logic                           s4_valid;
  logic                           s4_bank;
  logic [SET_W-1:0]               s4_set;
  logic [WAYS-1:0]                s4_write_way;
  logic                           s5_valid;
  logic                           s5_bank;
  logic [SET_W-1:0]               s5_set;
  logic [WAYS-1:0][63:0]          s5_word;
  logic [WAYS-1:0]                s5_locked;
  logic [WAYS-1:0][63:0]          ret_word;
  logic [WAYS-1:0]                ret_locked;
  logic [WAYS-1:0][63:0]          write_word;

  logic [BANKS-1:0]                    lookup_valid;
  logic [BANKS-1:0][1:0]               lookup_port;
  logic [BANKS-1:0][RSP_PTR_W-1:0]     lookup_slot;
  logic [BANKS-1:0][SRSP_W-1:0]        lookup_data;
  logic [BANKS-1:0][SREG_W-1:0]        search_region;
  logic [BANKS-1:0][31:0]              search_sectors;
  logic [BANKS-1:0][3:0]               search_holders;

  logic [BANKS-1:0]                    upd_valid;
  logic [BANKS-1:0]                    upd_fill;
  logic [BANKS-1:0][1:0]               upd_group;
  logic [BANKS-1:0][7:0]               upd_id;
  logic [BANKS-1:0][1:0]               upd_port;
  logic [BANKS-1:0][RSP_PTR_W-1:0]     upd_slot;
  logic [BANKS-1:0][BIQ_ID_W-1:0]      upd_entry;
  logic [BANKS-1:0][23:0]              upd_tag;
  logic [BANKS-1:0][SET_W-1:0]         upd_set;
  logic [BANKS-1:0][31:0]              upd_sectors;
  logic [BANKS-1:0][WAYS-1:0][63:0]    upd_word;
  logic [BANKS-1:0][WAYS-1:0]          upd_locked;
  logic [BANKS-1:0]                    upd_bypass;

  logic [BANKS-1:0]                    bank_perr;
  logic [BANKS-1:0][SET_W-1:0]         bank_perr_set;
  logic [BANKS-1:0][WAY_W-1:0]         bank_perr_way;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    sf_bank #(
      .BANK      (b),
      .QUEUE_W   (QUEUE_W),
      .RSP_PTR_W (RSP_PTR_W)
    ) u_bank (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .head_valid     (head_valid[b]),
      .head_data      (head_data[b]),
      .pop            (pop[b]),
      .rsp_space      (rsp_space[b]),
      .update_token   (update_token[b]),
      .want_update    (want_update[b]),
      .biq_space      (biq_space),
      .biq_entry      (biq_free_entry),
      .dispatch          (dispatch[b]),
      .dispatch_port     (dispatch_port[b]),
      .dispatch_fill     (dispatch_fill[b]),
      .dispatch_slot     (dispatch_slot[b]),
      .sweep_active   (sweep_active),
      .sweep_set      (sweep_set),
      .sweep_way      (sweep_way),
      .s4_valid       (s4_valid),
      .s4_bank        (s4_bank),
      .s4_set         (s4_set),
      .s4_write_way   (s4_write_way),
      .s5_valid       (s5_valid),
      .s5_bank        (s5_bank),
      .s5_set         (s5_set),
      .s5_word        (s5_word),
      .s5_locked      (s5_locked),
      .ret_word       (ret_word),
      .ret_locked     (ret_locked),
      .write_word     (write_word),
      .lookup_valid   (lookup_valid[b]),
      .lookup_port    (lookup_port[b]),
      .lookup_slot    (lookup_slot[b]),
      .lookup_data    (lookup_data[b]),
      .search_region  (search_region[b]),
      .search_sectors (search_sectors[b]),
      .search_holders (search_holders[b]),
      .upd_valid      (upd_valid[b]),
      .upd_fill       (upd_fill[b]),
      .upd_group      (upd_group[b]),
      .upd_id         (upd_id[b]),
      .upd_port       (upd_port[b]),
      .upd_slot       (upd_slot[b]),
      .upd_entry      (upd_entry[b]),
      .upd_tag        (upd_tag[b]),
      .upd_set        (upd_set[b]),
      .upd_sectors    (upd_sectors[b]),
      .upd_word       (upd_word[b]),
      .upd_locked     (upd_locked[b]),
      .upd_bypass     (upd_bypass[b]),
      .perr_valid     (bank_perr[b]),
      .perr_set       (bank_perr_set[b]),
      .perr_way       (bank_perr_way[b])
    );
  end

  // ==========================================================================
  // Merge and update
  // ==========================================================================

  logic                   upd_rsp_valid;
  logic [1:0]             upd_rsp_port;
  logic [RSP_PTR_W-1:0]   upd_rsp_slot;
  logic [SRSP_W-1:0]      upd_rsp_data;
  logic                   biq_finish;
  logic [BIQ_ID_W-1:0]    biq_finish_entry;
  logic                   biq_evict;
  logic [SREG_W-1:0]      victim_region;
  logic [1:0]             victim_level;
  logic [3:0]             victim_holders;
  logic [31:0]            victim_bitmap;
  logic                   merged;

  sf_update #(
    .RSP_PTR_W (RSP_PTR_W)
  ) u_update (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .in_valid       (upd_valid),
    .in_fill        (upd_fill),
    .in_group       (upd_group),
    .in_id          (upd_id),
    .in_port        (upd_port),
    .in_slot        (upd_slot),
    .in_entry       (upd_entry),
    .in_tag         (upd_tag),
    .in_set         (upd_set),
    .in_sectors     (upd_sectors),
    .in_word        (upd_word),
    .in_locked      (upd_locked),
    .in_bypass      (upd_bypass),
    .s4_valid       (s4_valid),
    .s4_bank        (s4_bank),
    .s4_set         (s4_set),
    .s4_write_way   (s4_write_way),
    .s5_valid       (s5_valid),
    .s5_bank        (s5_bank),
    .s5_set         (s5_set),
    .s5_word        (s5_word),
    .s5_locked      (s5_locked),
    .ret_word       (ret_word),
    .ret_locked     (ret_locked),
    .write_zero     (!sweep_done),
    .write_word     (write_word),
    .rsp_valid      (upd_rsp_valid),
    .rsp_port       (upd_rsp_port),
    .rsp_slot       (upd_rsp_slot),
    .rsp_data       (upd_rsp_data),
    .biq_finish     (biq_finish),
    .biq_entry      (biq_finish_entry),
    .biq_evict      (biq_evict),
    .victim_region  (victim_region),
    .victim_level   (victim_level),
    .victim_holders (victim_holders),
    .victim_bitmap  (victim_bitmap),
    .merged         (merged)
  );

  // ==========================================================================
  // Back-invalidation queue
  // ==========================================================================

  sf_bi_queue u_biq (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .reserve        (|(dispatch & dispatch_fill)),
    .space          (biq_space),
    .free_entry     (biq_free_entry),
    .finish         (biq_finish),
    .finish_entry   (biq_finish_entry),
    .evict          (biq_evict),
    .victim_region  (victim_region),
    .victim_level   (victim_level),
    .victim_holders (victim_holders),
    .victim_bitmap  (victim_bitmap),
    .search_region  (search_region),
    .search_sectors (search_sectors),
    .search_holders (search_holders),
    .bi_take        (bi_take),
    .bi_ack_valid   (bi_ack_valid),
    .bi_ack_entry   (bi_ack_entry),
    .bi_valid       (bi_valid),
    .bi_data        (bi_data),
    .bi_idle        (bi_idle)
  );

  // ==========================================================================
  // Response queues, one for each port
  // ==========================================================================

  for (genvar n = 0; n < PORTS; n++) begin : g_rsp
    logic [2:0]                   write_valid;
    logic [2:0][RSP_PTR_W-1:0]    write_slot;
    logic [2:0][SRSP_W-1:0]       write_data;

    assign write_valid = {upd_rsp_valid && (upd_rsp_port == 2'(n)),
                          lookup_valid[1] && (lookup_port[1] == 2'(n)),
                          lookup_valid[0] && (lookup_port[0] == 2'(n))};
    assign write_slot  = {upd_rsp_slot, lookup_slot[1], lookup_slot[0]};
    assign write_data  = {upd_rsp_data, lookup_data[1], lookup_data[0]};

    sf_rsp_queue #(
      .DEPTH   (RSP_DEPTH),
      .SOURCES (3)
    ) u_queue (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .alloc         (rsp_alloc[n]),
      .tail          (rsp_tail[n]),
      .space_one     (rsp_space_one[n]),
      .space_two     (rsp_space_two[n]),
      .write_valid   (write_valid),
      .write_slot    (write_slot),
      .write_data    (write_data),
      .credit_return (rsp_credit[n]),
      .rsp_valid     (rsp_valid[n]),
      .rsp_data      (rsp_data[n * SRSP_W +: SRSP_W])
    );
  end

  // ==========================================================================
  // Events
  // ==========================================================================

  // When both banks see a parity error in one cycle, bank 0's is reported and
  // bank 1's waits for the next read of its set
  logic perr_clk;

  sf_clock_gate u_cg_perr (
    .clk         (clk),
    .enable      (|bank_perr),
    .test_enable (scan_en),
    .gated_clk   (perr_clk)
  );

  always_ff @(posedge perr_clk) begin
    if (bank_perr[0]) begin
      perr_info <= {1'b0, bank_perr_set[0], bank_perr_way[0]};
    end else begin
      perr_info <= {1'b1, bank_perr_set[1], bank_perr_way[1]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      perr_valid <= 1'b0;
      ev_merge   <= 1'b0;
    end else begin
      perr_valid <= |bank_perr;
      ev_merge   <= merged;
    end
  end

endmodule
