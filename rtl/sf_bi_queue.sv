// ============================================================================
// sf_bi_queue.sv
// Back-invalidation queue of victims
// ============================================================================

module sf_bi_queue #(
  parameter int DEPTH = sf_pkg::BIQ_DEPTH
) (
  input  logic                                           clk,
  input  logic                                           rst_n,
  input  logic                                           scan_en,

  // Reservation by a FILL at S0
  input  logic                                           reserve,
  output logic                                           space,
  output logic [sf_pkg::BIQ_ID_W-1:0]                    free_entry,

  // Outcome of the FILL at S4
  input  logic                                           finish,
  input  logic [sf_pkg::BIQ_ID_W-1:0]                    finish_entry,
  input  logic                                           evict,
  input  logic [sf_pkg::SREG_W-1:0]                      victim_region,
  input  logic [1:0]                                     victim_level,
  input  logic [3:0]                                     victim_holders,
  input  logic [31:0]                                    victim_bitmap,

  // Search by the lookups at S3 of each bank
  input  logic [sf_pkg::BANKS-1:0][sf_pkg::SREG_W-1:0]   search_region,
  input  logic [sf_pkg::BANKS-1:0][31:0]                 search_sectors,
  output logic [sf_pkg::BANKS-1:0][3:0]                  search_holders,

  // Victim port
  input  logic                                           bi_take,
  input  logic                                           bi_ack_valid,
  input  logic [sf_pkg::BIQ_ID_W-1:0]                    bi_ack_entry,
  output logic                                           bi_valid,
  output logic [sf_pkg::SBI_W-1:0]                       bi_data,
  output logic                                           bi_idle
);

  localparam int BANKS  = sf_pkg::BANKS;
  localparam int ID_W   = sf_pkg::BIQ_ID_W;
  localparam int REG_W  = sf_pkg::SREG_W;
  localparam int DATA_W = REG_W + 2 + 4 + 32;

  typedef enum logic [1:0] {
    FREE     = 2'd0,
    RESERVED = 2'd1,
    QUEUED   = 2'd2,
    SENT     = 2'd3
  } entry_state_t;

  entry_state_t     state      [DEPTH];
  entry_state_t     state_next [DEPTH];
  logic [DATA_W-1:0] entry_word [DEPTH];
  logic [DEPTH-1:0]  is_free;
  logic [DEPTH-1:0]  is_live;

  // Order of queued victims, oldest at the head
  logic [ID_W-1:0]   order      [DEPTH];
  logic [ID_W-1:0]   order_head;
  logic [ID_W-1:0]   order_tail;
  logic [ID_W:0]     order_count;
  logic [ID_W-1:0]   oldest;
  logic              take;

  assign oldest = order[order_head];
  assign take   = bi_take && bi_valid;

  // ---------------------------------------------------------------- entry states
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      state_next[i] = state[i];
      if (reserve && (free_entry == ID_W'(i))) begin
        state_next[i] = RESERVED;
      end
      if (finish && (finish_entry == ID_W'(i))) begin
        state_next[i] = evict ? QUEUED : FREE;
      end
      if (take && (oldest == ID_W'(i))) begin
        state_next[i] = SENT;
      end
      if (bi_ack_valid && (bi_ack_entry == ID_W'(i)) && (state[i] == SENT)) begin
        state_next[i] = FREE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        state[i] <= FREE;
      end
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        state[i] <= state_next[i];
      end
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_flags
    assign is_free[i] = (state[i] == FREE);
    assign is_live[i] = (state[i] == QUEUED) || (state[i] == SENT);
  end

  // ---------------------------------------------------------------- victim words
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic              entry_clk;
    logic [DATA_W-1:0] stored;

    sf_clock_gate u_cg (
      .clk         (clk),
      .enable      (finish && evict && (finish_entry == ID_W'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {victim_region, victim_level, victim_holders, victim_bitmap};
    end

    assign entry_word[i] = stored;
  end

  // ---------------------------------------------------------------- order of victims
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_head  <= '0;
      order_tail  <= '0;
      order_count <= '0;
    end else begin
      if (finish && evict) begin
        order_tail <= order_tail + 1'b1;
      end
      if (take) begin
        order_head <= order_head + 1'b1;
      end
      order_count <= order_count + (ID_W + 1)'(finish && evict) - (ID_W + 1)'(take);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_order
    logic            order_clk;
    logic [ID_W-1:0] stored;

    sf_clock_gate u_cg (
      .clk         (clk),
      .enable      (finish && evict && (order_tail == ID_W'(i))),
      .test_enable (scan_en),
      .gated_clk   (order_clk)
    );

    always_ff @(posedge order_clk) begin
      stored <= finish_entry;
    end

    assign order[i] = stored;
  end

  // ---------------------------------------------------------------- search
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      search_holders[b] = '0;
      for (int i = 0; i < DEPTH; i++) begin
        logic [REG_W-1:0] region;
        logic [1:0]       level;
        logic [3:0]       holders;
        logic [31:0]      bitmap;
        logic [2:0]       low_mask;
        logic             covers;

        {region, level, holders, bitmap} = entry_word[i];
        low_mask = 3'((4'b0001 << level) - 4'b0001);
        covers   = (region[REG_W-1:3] == search_region[b][REG_W-1:3])
                && (((region[2:0] ^ search_region[b][2:0]) & ~low_mask) == 3'b000);
        if (is_live[i] && covers && ((bitmap & search_sectors[b]) != '0)) begin
          search_holders[b] = search_holders[b] | holders;
        end
      end
    end
  end

  // ---------------------------------------------------------------- victim port
  logic port_clk;

  sf_clock_gate u_cg_port (
    .clk         (clk),
    .enable      (!bi_valid),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  // The word follows the oldest victim while the port shows none, and then
  // holds it until the take
  always_ff @(posedge port_clk) begin
    bi_data <= {oldest, entry_word[oldest]};
  end

  // ---------------------------------------------------------------- free entries
  // The flags are registered from the next state, so they are exact and keep
  // the state decode off the select path at S0. A take moves an entry between
  // two busy states and does not enter them.
  logic [DEPTH-1:0] free_next;
  logic [ID_W-1:0]  lowest_next;

  for (genvar i = 0; i < DEPTH; i++) begin : g_free
    assign free_next[i] = (is_free[i] && !(reserve && (free_entry == ID_W'(i))))
                       || (finish && !evict && (finish_entry == ID_W'(i)))
                       || (bi_ack_valid && (bi_ack_entry == ID_W'(i)) && (state[i] == SENT));
  end

  always_comb begin
    lowest_next = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (free_next[i]) begin
        lowest_next = ID_W'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      space      <= 1'b1;
      free_entry <= '0;
      bi_valid   <= 1'b0;
      bi_idle    <= 1'b1;
    end else begin
      space      <= |free_next;
      free_entry <= lowest_next;
      bi_valid   <= (order_count != '0) && !bi_take;
      bi_idle    <= &free_next;
    end
  end

endmodule
