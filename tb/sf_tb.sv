// ============================================================================
// sf_tb.sv
// Self-checking testbench of sf_top
// ============================================================================

module sf_tb;

  import sf_pkg::*;
  import sf_ref_model::*;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  string  test_name     = "workload";
  int     seed          = 1;
  bit     backpressure  = 0;
  bit     trace         = 0;
  real    clk_period    = 1.0;
  real    hclk_period   = 4.0;
  real    hclk_offset   = 0.37;
  longint max_cycles    = 60000;
  longint max_age       = 6000;

  // Outputs are sampled this long before a rising edge, and inputs change
  // this long after it, so no result depends on the order in which a
  // simulator runs processes at the edge.
  localparam real SKEW = 0.001;

  // Minimum reset lengths, in cycles of each reset's own clock
  localparam int SF_RESET_MIN  = 16;
  localparam int AHB_RESET_MIN = 4;

  // Register offsets
  localparam bit [7:0] REG_CMD          = 8'h00;
  localparam bit [7:0] REG_STATUS       = 8'h04;
  localparam bit [7:0] REG_IRQ_STATUS   = 8'h08;
  localparam bit [7:0] REG_IRQ_ENABLE   = 8'h0C;
  localparam bit [7:0] REG_SNAP_STATE   = 8'h10;
  localparam bit [7:0] REG_SNAP_PLOG    = 8'h14;
  localparam bit [7:0] REG_SNAP_LOOKUPS = 8'h18;
  localparam bit [7:0] REG_SNAP_FILLS   = 8'h1C;
  localparam bit [7:0] REG_SNAP_RELS    = 8'h20;
  localparam bit [7:0] REG_SNAP_EVICTS  = 8'h24;
  localparam bit [7:0] REG_SNAP_MERGES  = 8'h28;
  localparam bit [7:0] REG_SNAP_PERRS   = 8'h2C;

  localparam int CMD_HOLD     = 1;
  localparam int CMD_SLEEP    = 2;
  localparam int CMD_WAKE     = 3;
  localparam int CMD_SNAPSHOT = 4;

  localparam int IRQ_SLEEP_DONE = 0;
  localparam int IRQ_WAKE_DONE  = 1;
  localparam int IRQ_CANCELLED  = 2;
  localparam int IRQ_PARITY     = 3;
  localparam int IRQ_SWEEP      = 4;

  localparam int STATE_ON    = 0;
  localparam int STATE_HOLD  = 1;
  localparam int STATE_DRAIN = 2;
  localparam int STATE_DOWN  = 3;
  localparam int STATE_OFF   = 4;
  localparam int STATE_UP    = 5;
  localparam int STATE_SWEEP = 6;

  // Request sources of a port
  localparam int GEN_NONE     = 0;
  localparam int GEN_LOOKUPS  = 1;
  localparam int GEN_MIXED    = 2;
  localparam int GEN_MERGE    = 3;
  localparam int GEN_EVICT    = 4;
  localparam int GEN_DRAIN    = 5;
  localparam int GEN_UPDATES  = 6;
  localparam int GEN_BANK     = 7;
  localparam int GEN_STREAM   = 8;

  // Ready patterns
  localparam int READY_HIGH   = 0;
  localparam int READY_LOW    = 1;
  localparam int READY_RANDOM = 2;

  // ==========================================================================
  // Clocks, resets and the design
  // ==========================================================================

  logic clk_sf   = 1'b0;
  logic hclk     = 1'b0;
  logic rst_sf_n  = 1'b0;
  logic hresetn   = 1'b0;
  logic test_mode = 1'b0;
  event clk_sample;
  event hclk_sample;

  logic        fab_req_valid [PORTS];
  logic        fab_req_ready [PORTS];
  logic [79:0] fab_req_data  [PORTS];
  logic        fab_rsp_valid [PORTS];
  logic        fab_rsp_ready [PORTS];
  logic [39:0] fab_rsp_data  [PORTS];

  logic        bi_valid;
  logic        bi_ready;
  logic [63:0] bi_data;
  logic        bi_ack_valid;
  logic [6:0]  bi_ack_id;

  logic        ahb_hsel;
  logic [7:0]  ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        ahb_irq;

  logic        pwr_sf_req;
  logic        pwr_sf_ack;
  logic [9:0]  scan_out;

  // Inputs for the next edge
  logic        req_valid_next [PORTS];
  logic [79:0] req_data_next  [PORTS];
  logic        rsp_ready_next [PORTS];
  logic        bi_ready_next;
  logic        ack_valid_next;
  logic [6:0]  ack_id_next;
  logic        pwr_ack_next;

  assign ahb_hready = ahb_hreadyout;

  sf_top dut (
    .clk_sf         (clk_sf),
    .rst_sf_n       (rst_sf_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .test_mode      (test_mode),
    .scan_en        (1'b0),
    .scan_in        (10'd0),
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
  // Bench state
  // ==========================================================================

  filter_model model;

  longint    cycle;
  int        errors;
  bit        checks_on;
  bit        sf_in_reset;
  longint    sf_release_cycle;
  bit        drivers_on;
  realtime   ahb_free_at;
  longint    hclk_edges;
  longint    ahb_release_edge;
  longint    ahb_reset_edge;
  logic      last_hreadyout;
  logic      last_hresp;

  // Request sources
  bit        presented       [PORTS];
  bit        presented_race  [PORTS];
  request_t  presented_req   [PORTS];
  request_t  queue_req       [PORTS][$];
  longint    queue_time      [PORTS][$];
  bit        queue_race      [PORTS][$];
  int        gen_mode        [PORTS];
  int        gen_lookup_pct  [PORTS];
  int        gen_slice       [PORTS];
  int        gen_bank        [PORTS];
  bit [7:0]  id_counter      [PORTS];
  longint    accepted        [PORTS];
  longint    accepted_lookups;
  longint    bank_lookups    [SLICES * BANKS];
  longint    bank_updates    [SLICES * BANKS];
  longint    answered        [PORTS];
  int        rsp_ready_mode  [PORTS];
  bit        rsp_hold        [PORTS];
  logic [39:0] rsp_held      [PORTS];

  // Region pools of the generators
  bit [35:0] pool_blocks     [$];
  bit [35:0] pool_lookups    [$];
  bit [35:0] pool_releases   [$];
  bit [1:0]  pool_release_groups [$];
  bit [35:0] filled_regions  [$];
  bit [35:0] stream_base     [PORTS];
  int        stream_index    [PORTS];
  int        stream_count    [PORTS];

  // Last answer per port, and the slices that answered
  longint    last_latency    [PORTS];
  longint    last_accept     [PORTS];
  longint    last_answer     [PORTS];
  response_t last_response   [PORTS];
  bit        slice_watch     [PORTS];
  int        slice_order     [PORTS][$];

  // Back-invalidation node
  int        bi_ready_mode;
  int        bi_ready_pct;
  bit        bi_second;
  logic [63:0] bi_first;
  bit        bi_hold;
  logic [63:0] bi_held;
  longint    bi_victims;
  longint    bi_slice_victims [SLICES];
  bit        ack_hold;
  int        ack_delay_min;
  int        ack_delay_max;
  int        ack_ids         [$];
  longint    ack_due         [$];
  int        held_acks       [$];
  longint    ack_cycle_of    [int];

  // Answers to LOOKUPs of watched regions
  bit [35:0] watch_regions   [$];
  bit [35:0] seen_region     [$];
  longint    seen_accept     [$];
  bit [3:0]  seen_holders    [$];
  longint    seen_answer     [$];

  // Regulator
  int        regulator_rise;
  int        regulator_fall;
  int        regulator_count;
  logic      last_req;
  bit        regulator_checks;
  bit        watch_req;
  logic      watch_value;

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // The bench keeps its own generator, so every simulator sees the same traffic
  longint unsigned rng_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic bit [31:0] rand32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[63:32];
  endfunction

  function automatic int rand_below(int limit);
    return int'(rand32() % limit);
  endfunction

  function automatic bit [35:0] random_region();
    return {rand32(), rand32()[3:0]};
  endfunction

  function automatic bit [31:0] random_sectors();
    int pick;
    int first;
    int length;
    pick = rand_below(16);
    if (pick < 8) begin
      first = rand_below(32);
      length = 1 + rand_below(32 - first);
      return (length == 32) ? 32'hFFFF_FFFF : (((32'd1 << length) - 1) << first);
    end
    if (pick < 12) return rand32();
    if (pick < 15) return 32'hFFFF_FFFF;
    return 32'd0;
  endfunction

  function automatic bit [35:0] make_region(int slice, int bank, int set, bit [20:0] high, bit [2:0] low);
    return {high, set[7:0], bank[0], slice[2:0], low};
  endfunction

  // Regions of one set, block by block
  function automatic bit [35:0] region_in(int slice, int bank, int set, int block, int low);
    return make_region(slice, bank, set, 21'h1_0000 + block * 21'h123, low[2:0]);
  endfunction

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void fail(string message);
    errors++;
    if (errors <= 30) begin
      $display("ERROR %t cycle %0d: %s", $realtime, cycle, message);
    end
  endfunction

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endtask

  // ==========================================================================
  // Fabric masters
  // ==========================================================================

  function automatic bit [7:0] next_id(int port);
    for (int tries = 0; tries < 256; tries++) begin
      bit [7:0] id;
      id = id_counter[port]++;
      if (!model.id_busy(port, id)) return id;
    end
    fail("no free request id");
    return 0;
  endfunction

  function automatic request_t build(bit [1:0] op, bit [1:0] group, bit [35:0] region, bit [31:0] sectors);
    request_t req;
    req.op = op;
    req.group = group;
    req.id = 0;
    req.region = region;
    req.sectors = sectors;
    return req;
  endfunction

  function automatic bit mutating(request_t req);
    return req.op == OP_FILL || req.op == OP_RELEASE;
  endfunction

  // Directed requests, with the earliest edge at which each may transfer
  function automatic void send(int port, request_t req, longint not_before = 0);
    queue_req[port].push_back(req);
    queue_time[port].push_back(not_before);
    queue_race[port].push_back(1'b0);
  endfunction

  // An update that may race one from another port on the same set
  function automatic void send_race(int port, request_t req, longint not_before);
    queue_req[port].push_back(req);
    queue_time[port].push_back(not_before);
    queue_race[port].push_back(1'b1);
  endfunction

  function automatic bit [35:0] pool_region();
    return pool_blocks[rand_below(pool_blocks.size())] | rand32()[2:0];
  endfunction

  // Generated updates keep to one port per set, so the model stays exact
  function automatic bit generate_request(int port, output request_t req);
    bit [35:0] region;
    int pick;
    case (gen_mode[port])
      GEN_LOOKUPS: begin
        req = build(OP_LOOKUP, 0, random_region(), random_sectors());
        return 1;
      end
      GEN_MIXED, GEN_MERGE: begin
        pick = rand_below(100);
        region = (gen_mode[port] == GEN_MERGE || rand_below(10) != 0) ? pool_region() : random_region();
        if (pick >= gen_lookup_pct[port]) begin
          for (int tries = 0; tries < 4; tries++) begin
            if (model.may_mutate(set_index_of(region), port)) begin
              if (pick >= gen_lookup_pct[port] + (100 - gen_lookup_pct[port]) / 3) begin
                req = build(OP_FILL, rand32()[1:0], region, random_sectors());
              end else begin
                req = build(OP_RELEASE, rand32()[1:0], region, 0);
              end
              return 1;
            end
            region = pool_region();
          end
        end
        req = build(rand_below(20) == 0 ? OP_RSVD : OP_LOOKUP, rand32()[1:0], region, random_sectors());
        return 1;
      end
      GEN_EVICT: begin
        if (stream_count[port] > 0 && stream_index[port] >= stream_count[port]) return 0;
        for (int tries = 0; tries < 4; tries++) begin
          region = make_region(gen_slice[port] < 0 ? rand_below(SLICES) : gen_slice[port],
                               gen_bank[port] < 0 ? rand_below(BANKS) : gen_bank[port],
                               4 * rand_below(4) + port, rand32()[20:0], rand32()[2:0]);
          if (model.may_mutate(set_index_of(region), port)) begin
            stream_index[port]++;
            req = build(OP_FILL, rand32()[1:0], region, random_sectors());
            return 1;
          end
        end
        return 0;
      end
      GEN_DRAIN: begin
        if (pool_releases.size() > 0 && rand_below(100) < 30) begin
          region = pool_releases[0];
          if (model.may_mutate(set_index_of(region), port)) begin
            void'(pool_releases.pop_front());
            req = build(OP_RELEASE, pool_release_groups.pop_front(), region, 0);
            return 1;
          end
        end
        if (pool_lookups.size() == 0) return 0;
        req = build(OP_LOOKUP, 0, pool_lookups[rand_below(pool_lookups.size())], random_sectors());
        return 1;
      end
      GEN_UPDATES: begin
        region = make_region(gen_slice[port], gen_bank[port], rand_below(16), 21'h0_0ACE, 0);
        if (!model.may_mutate(set_index_of(region), port)) return 0;
        req = build(OP_FILL, rand32()[1:0], region, 32'h1 << rand_below(32));
        return 1;
      end
      GEN_BANK: begin
        region = make_region(gen_slice[port], rand_below(BANKS), rand_below(256), rand32()[20:0], 0);
        req = build(OP_LOOKUP, 0, region, 32'hFFFF_FFFF);
        return 1;
      end
      GEN_STREAM: begin
        if (stream_index[port] >= stream_count[port]) return 0;
        region = stream_base[port] + (36'd1 << 7) * (stream_index[port] / 8) + stream_index[port] % 8;
        stream_index[port]++;
        req = build(OP_LOOKUP, 0, region, 32'h0000_0001);
        return 1;
      end
      default: return 0;
    endcase
  endfunction

  function automatic bit next_request(int port, output request_t req, output bit race);
    race = 0;
    if (queue_req[port].size() > 0) begin
      if (queue_time[port][0] > cycle + 1) return 0;
      req = queue_req[port].pop_front();
      race = queue_race[port].pop_front();
      void'(queue_time[port].pop_front());
      if (mutating(req) && !race && !model.may_mutate(set_index_of(req.region), port)) begin
        fail($sformatf("bench sequence sends updates of set %03h from two ports", set_index_of(req.region)));
      end
    end else if (!generate_request(port, req)) begin
      return 0;
    end
    req.id = next_id(port);
    if (mutating(req) && !race) model.reserve(set_index_of(req.region), port);
    return 1;
  endfunction

  // The first access after a reset is presented between edges
  function automatic void present_now(int port, request_t req);
    req.id = next_id(port);
    if (mutating(req)) model.reserve(set_index_of(req.region), port);
    presented[port] = 1;
    presented_race[port] = 0;
    presented_req[port] = req;
    req_valid_next[port] = 1'b1;
    req_data_next[port] = req;
    fab_req_valid[port] = 1'b1;
    fab_req_data[port] = req;
  endfunction

  function automatic void drive_requests();
    for (int port = 0; port < PORTS; port++) begin
      if (presented[port] && rst_sf_n === 1'b1 && fab_req_ready[port] === 1'b1) begin
        string problem;
        int bank_global;
        if (trace) begin
          $display("TRACE %0d accept port %0d id %0d %s group %0d region %09h sectors %08h", cycle, port,
                   presented_req[port].id, op_name(presented_req[port].op), presented_req[port].group,
                   presented_req[port].region, presented_req[port].sectors);
        end
        problem = model.accept(port, presented_req[port], cycle, !presented_race[port]);
        if (problem != "") fail(problem);
        accepted[port]++;
        bank_global = set_index_of(presented_req[port].region) >> 8;
        if (mutating(presented_req[port])) begin
          bank_updates[bank_global]++;
        end else begin
          bank_lookups[bank_global]++;
          accepted_lookups++;
        end
        presented[port] = 0;
      end
      if (!presented[port]) begin
        request_t req;
        bit race;
        if (!sf_in_reset && drivers_on && next_request(port, req, race)) begin
          presented[port] = 1;
          presented_race[port] = race;
          presented_req[port] = req;
          req_valid_next[port] = 1'b1;
          req_data_next[port] = req;
        end else begin
          req_valid_next[port] = 1'b0;
          req_data_next[port] = {rand32(), rand32(), rand32()[15:0]};
        end
      end
    end
  endfunction

  // ==========================================================================
  // Response monitor
  // ==========================================================================

  function automatic void monitor_responses();
    if (!checks_on) return;
    for (int port = 0; port < PORTS; port++) begin
      if (rsp_hold[port] && (fab_rsp_valid[port] !== 1'b1 || fab_rsp_data[port] !== rsp_held[port])) begin
        fail($sformatf("port %0d response withdrawn or changed before its transfer", port));
      end
      if (rst_sf_n === 1'b1 && fab_rsp_valid[port] === 1'b1 && fab_rsp_ready[port] === 1'b1) begin
        response_t rsp;
        string problem;
        int key;
        if ($isunknown(fab_rsp_data[port])) fail($sformatf("port %0d response data unknown", port));
        rsp = fab_rsp_data[port];
        if (trace) begin
          $display("TRACE %0d answer port %0d id %0d %s holders %h level %0d", cycle, port, rsp.id,
                   status_name(rsp.status), rsp.holders, rsp.level);
        end
        key = port * 256 + rsp.id;
        if (model.pending.exists(key)) begin
          last_latency[port] = cycle - model.pending[key].accept_cycle;
          last_accept[port] = model.pending[key].accept_cycle;
          last_answer[port] = cycle;
          if (slice_watch[port]) slice_order[port].push_back(model.pending[key].set_index >> 9);
          foreach (watch_regions[i]) begin
            if (model.pending[key].op == OP_LOOKUP && model.pending[key].req.region == watch_regions[i]) begin
              seen_region.push_back(watch_regions[i]);
              seen_accept.push_back(model.pending[key].accept_cycle);
              seen_holders.push_back(rsp.holders);
              seen_answer.push_back(cycle);
            end
          end
        end
        last_response[port] = rsp;
        problem = model.respond(port, rsp, cycle);
        if (problem != "") fail(problem);
        answered[port]++;
      end
      rsp_hold[port] = rst_sf_n === 1'b1 && fab_rsp_valid[port] === 1'b1 && fab_rsp_ready[port] !== 1'b1;
      rsp_held[port] = fab_rsp_data[port];
    end
  endfunction

  // ==========================================================================
  // Back-invalidation node
  // ==========================================================================

  // Valid/ready rules as on the fabric ports, and beats in pairs
  function automatic void monitor_back_invalidation();
    if (!checks_on) return;
    if (bi_hold && (bi_valid !== 1'b1 || bi_data !== bi_held)) begin
      fail("bi_ beat withdrawn or changed before its transfer");
    end
    // New first beats, taken or not, for the spacing of takes
    if (rst_sf_n === 1'b1 && bi_valid === 1'b1 && bi_data[63] === 1'b0 && !bi_hold) begin
      string problem;
      problem = model.victim_shown(int'(bi_data[62:60]), cycle);
      if (problem != "") fail(problem);
    end
    if (rst_sf_n === 1'b1 && bi_valid === 1'b1 && bi_ready === 1'b1) begin
      if ($isunknown(bi_data)) fail("bi_data unknown during a transfer");
      if (!bi_second) begin
        int slice;
        if (bi_data[63] !== 1'b0) fail("bi_ second beat without a first beat");
        if (bi_data[49:36] !== 14'd0) fail("bi_ first beat bits 49:36 not zero");
        slice = int'(bi_data[62:60]);
        bi_slice_victims[slice]++;
        bi_first = bi_data;
        bi_second = 1;
      end else begin
        bit [35:0] region;
        bit [1:0]  level;
        int        id;
        string     problem;
        if (bi_data[63] !== 1'b1) fail("bi_ first beat where the second was due");
        if (bi_data[62:56] !== bi_first[62:56]) fail("bi_ beats carry different ids");
        if (bi_data[55:32] !== 24'd0) fail("bi_ second beat bits 55:32 not zero");
        id = int'(bi_first[62:56]);
        level = bi_first[55:54];
        region = bi_first[35:0];
        if ((region & ((36'd1 << level) - 1)) != 0) fail("bi_ region has low level bits set");
        problem = model.victim_sent(id, region, level, bi_first[53:50], bi_data[31:0], cycle);
        if (problem != "") fail(problem);
        bi_victims++;
        bi_second = 0;
        if (ack_hold) begin
          held_acks.push_back(id);
        end else begin
          ack_ids.push_back(id);
          ack_due.push_back(cycle + ack_delay_min + rand_below(ack_delay_max - ack_delay_min + 1));
        end
      end
    end
    bi_hold = rst_sf_n === 1'b1 && bi_valid === 1'b1 && bi_ready !== 1'b1;
    bi_held = bi_data;
  endfunction

  function automatic void drive_acknowledges();
    int chosen;
    chosen = -1;
    if (!sf_in_reset) begin
      foreach (ack_due[i]) begin
        if (ack_due[i] <= cycle && (chosen < 0 || ack_due[i] < ack_due[chosen])) chosen = i;
      end
    end
    if (chosen >= 0) begin
      ack_valid_next = 1'b1;
      ack_id_next = ack_ids[chosen][6:0];
      model.acknowledge(ack_ids[chosen], cycle + 1);
      ack_cycle_of[ack_ids[chosen]] = cycle + 1;
      ack_ids.delete(chosen);
      ack_due.delete(chosen);
    end else begin
      ack_valid_next = 1'b0;
      ack_id_next = rand32()[6:0];
    end
  endfunction

  function automatic void release_acks(int count);
    for (int i = 0; i < count && held_acks.size() > 0; i++) begin
      ack_ids.push_back(held_acks.pop_front());
      ack_due.push_back(cycle + 1 + i);
    end
  endfunction

  // ==========================================================================
  // Ready patterns, regulator and watchdog
  // ==========================================================================

  function automatic void drive_ready_patterns();
    for (int port = 0; port < PORTS; port++) begin
      case (rsp_ready_mode[port])
        READY_LOW:    rsp_ready_next[port] = 1'b0;
        READY_RANDOM: rsp_ready_next[port] = rand_below(100) < 70;
        default:      rsp_ready_next[port] = 1'b1;
      endcase
    end
    case (bi_ready_mode)
      READY_LOW:    bi_ready_next = 1'b0;
      READY_RANDOM: bi_ready_next = rand_below(100) < bi_ready_pct;
      default:      bi_ready_next = 1'b1;
    endcase
  endfunction

  // The acknowledge follows the request after a delay. The request may
  // change only while the acknowledge equals it.
  function automatic void regulator_tick();
    if (regulator_checks) begin
      if (last_req === 1'b0 && pwr_sf_req === 1'b1 && pwr_sf_ack !== 1'b0) begin
        fail("pwr_sf_req rose before pwr_sf_ack fell");
      end
      if (last_req === 1'b1 && pwr_sf_req === 1'b0 && pwr_sf_ack !== 1'b1) begin
        fail("pwr_sf_req fell before pwr_sf_ack rose");
      end
      if ($isunknown(pwr_sf_req)) fail("pwr_sf_req unknown");
    end
    if (watch_req && pwr_sf_req !== watch_value) begin
      fail("pwr_sf_req changed while only hresetn was cycled");
      watch_req = 0;
    end
    last_req = pwr_sf_req;

    if (pwr_sf_req === 1'b1 && pwr_sf_ack === 1'b0) begin
      regulator_count++;
      if (regulator_count >= regulator_rise) begin
        pwr_ack_next = 1'b1;
        regulator_count = 0;
      end
    end else if (pwr_sf_req !== 1'b1 && pwr_sf_ack === 1'b1) begin
      regulator_count++;
      if (regulator_count >= regulator_fall) begin
        pwr_ack_next = 1'b0;
        regulator_count = 0;
        model.wipe(cycle);
        sf_mem_inject_pkg::rail_off();
      end
    end else begin
      regulator_count = 0;
    end
  endfunction

  // No port offers or accepts a transfer from the assertion of its reset
  // until two edges after the release
  function automatic void check_reset_outputs();
    if (!checks_on) return;
    if (rst_sf_n !== 1'b1 || cycle <= sf_release_cycle + 2) begin
      for (int port = 0; port < PORTS; port++) begin
        if (fab_req_ready[port] !== 1'b0) fail($sformatf("fab%0d_req_ready not low in reset", port));
        if (fab_rsp_valid[port] !== 1'b0) fail($sformatf("fab%0d_rsp_valid not low in reset", port));
      end
      if (bi_valid !== 1'b0) fail("bi_valid not low in reset");
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        if ($isunknown(fab_req_ready[port])) fail($sformatf("fab%0d_req_ready unknown", port));
        if ($isunknown(fab_rsp_valid[port])) fail($sformatf("fab%0d_rsp_valid unknown", port));
      end
      if ($isunknown(bi_valid)) fail("bi_valid unknown");
    end
  endfunction

  function automatic void watchdog();
    longint oldest;
    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: run longer than %0d cycles", max_cycles));
      $display("BENCH FAIL watchdog");
      $finish;
    end
    if (cycle % 64 == 0) begin
      oldest = model.oldest_accept();
      if (oldest >= 0 && cycle - oldest > max_age) begin
        fail($sformatf("watchdog: a request accepted at cycle %0d is still unanswered", oldest));
        $display("BENCH FAIL watchdog");
        $finish;
      end
      model.purge_victims();
    end
    if (errors > 50) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  endfunction

  always @(clk_sample) begin
    cycle++;
    check_reset_outputs();
    monitor_responses();
    drive_requests();
    monitor_back_invalidation();
    drive_acknowledges();
    drive_ready_patterns();
    regulator_tick();
    watchdog();
  end

  // Zero wait states, except from the first edge in hresetn until three
  // edges after its release, while the slave's registers leave their reset
  always @(hclk_sample) begin
    hclk_edges++;
    last_hreadyout = ahb_hreadyout;
    last_hresp = ahb_hresp;
    if (hresetn !== 1'b1) begin
      if (ahb_release_edge != hclk_edges - 1) ahb_reset_edge = hclk_edges;
      ahb_release_edge = hclk_edges;
    end
    if (checks_on && hresetn === 1'b1 && hclk_edges > ahb_release_edge + 3) begin
      if (ahb_hreadyout !== 1'b1) fail("ahb_hreadyout low outside reset");
      if ($isunknown(ahb_irq)) fail("ahb_irq unknown");
    end
    // hresetn low from time zero has no assertion edge to count from
    if (checks_on && ahb_reset_edge > 0 && hclk_edges > ahb_reset_edge &&
        hclk_edges <= ahb_release_edge + 3) begin
      if (ahb_hreadyout !== 1'b0) fail("ahb_hreadyout not low in hresetn");
    end
  end

  always @(posedge clk_sf) begin
    #(SKEW);
    for (int port = 0; port < PORTS; port++) begin
      fab_req_valid[port] = req_valid_next[port];
      fab_req_data[port] = req_data_next[port];
      fab_rsp_ready[port] = rsp_ready_next[port];
    end
    bi_ready = bi_ready_next;
    bi_ack_valid = ack_valid_next;
    bi_ack_id = ack_id_next;
    pwr_sf_ack = pwr_ack_next;
  end

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  // Starts the address phase at the next hclk edge. A transfer starts right
  // after the previous one, or else one step after an edge. HREADY is the
  // slave's own HREADYOUT, as on a bus with one slave.
  task automatic ahb_transfer(bit write, bit [7:0] address, bit [31:0] wdata, output bit [31:0] rdata,
                              input bit now = 0);
    if (!now && $realtime != ahb_free_at) begin
      @(posedge hclk);
      #(SKEW);
    end
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    do begin
      @(hclk_sample);
      @(posedge hclk);
      #(SKEW);
    end while (last_hreadyout !== 1'b1);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = rand32()[7:0];
    ahb_hwrite = 1'b0;
    ahb_hwdata = write ? wdata : rand32();
    do begin
      @(hclk_sample);
      rdata = ahb_hrdata;
      @(posedge hclk);
      #(SKEW);
    end while (last_hreadyout !== 1'b1);
    if (last_hresp !== 1'b0) fail($sformatf("AHB transfer to %02h answered ERROR", address));
    if (!write && $isunknown(rdata)) fail($sformatf("ahb_hrdata unknown reading %02h", address));
    ahb_free_at = $realtime;
  endtask

  task automatic ahb_write(bit [7:0] address, bit [31:0] data);
    bit [31:0] ignored;
    ahb_transfer(1'b1, address, data, ignored);
  endtask

  task automatic ahb_read(bit [7:0] address, output bit [31:0] data);
    ahb_transfer(1'b0, address, 0, data);
  endtask

  task automatic expect_register(bit [7:0] address, bit [31:0] value, bit [31:0] mask = 32'hFFFF_FFFF);
    bit [31:0] data;
    ahb_read(address, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("register %02h reads %08h, expected %08h (mask %08h)", address, data, value, mask));
    end
  endtask

  task automatic wait_not_busy(int limit_ns = 20000);
    bit [31:0] status;
    realtime start;
    start = $realtime;
    forever begin
      ahb_read(REG_STATUS, status);
      if (!status[0]) break;
      if ($realtime - start > limit_ns) begin
        fail("STATUS.busy did not fall");
        break;
      end
    end
  endtask

  task automatic command(int code);
    ahb_write(REG_CMD, code);
  endtask

  // Wait for an IRQ_STATUS bit, then clear it
  task automatic wait_irq(int index, int limit_ns);
    bit [31:0] data;
    realtime start;
    start = $realtime;
    forever begin
      ahb_read(REG_IRQ_STATUS, data);
      if (data[index]) break;
      if ($realtime - start > limit_ns) begin
        fail($sformatf("IRQ_STATUS bit %0d did not rise", index));
        return;
      end
      repeat (8) @(posedge hclk);
    end
    ahb_write(REG_IRQ_STATUS, 32'd1 << index);
  endtask

  task automatic snapshot(output bit [31:0] state);
    wait_not_busy();
    command(CMD_SNAPSHOT);
    wait_not_busy();
    ahb_read(REG_SNAP_STATE, state);
  endtask

  task automatic expect_state(int state);
    bit [31:0] data;
    snapshot(data);
    if (data[2:0] != state[2:0]) fail($sformatf("power state %0d, expected %0d", data[2:0], state));
  endtask

  // SNAPSHOT, then the counters and the parity log against the model
  task automatic check_counters(string label, int state = STATE_ON);
    bit [31:0] data;
    snapshot(data);
    if (data[2:0] != state[2:0]) fail($sformatf("%s: power state %0d, expected %0d", label, data[2:0], state));
    expect_register(REG_SNAP_LOOKUPS, model.count_lookups);
    expect_register(REG_SNAP_FILLS, model.count_fills);
    expect_register(REG_SNAP_RELS, model.count_releases);
    expect_register(REG_SNAP_EVICTS, model.count_evicts);
    expect_register(REG_SNAP_MERGES, model.count_merges);
    expect_register(REG_SNAP_PERRS, model.count_perrs);
    if (model.plog_valid) begin
      expect_register(REG_SNAP_PLOG, {16'd0, model.plog_info[WAY_W-1:0], model.plog_info[WAY_W +: SET_W],
                                      model.plog_info[PERR_W-1], model.plog_slice, 1'b1});
    end else begin
      expect_register(REG_SNAP_PLOG, 0, 32'h0000_0001);
    end
    model.snapshot_taken();
    $display("NOTE %s: lookups %0d fills %0d releases %0d victims %0d merges %0d parity errors %0d",
             label, model.count_lookups, model.count_fills, model.count_releases,
             model.count_evicts, model.count_merges, model.count_perrs);
  endtask

  // SNAPSHOT in traffic: each counter lies between the model's counts at
  // the write and when busy falls
  task automatic check_counters_in_traffic();
    bit [31:0] low [3];
    bit [31:0] high [3];
    bit [31:0] data;
    wait_not_busy();
    low = '{model.count_lookups, model.count_fills, model.count_releases};
    command(CMD_SNAPSHOT);
    wait_not_busy();
    high = '{model.count_lookups, model.count_fills, model.count_releases};
    for (int i = 0; i < 3; i++) begin
      ahb_read(REG_SNAP_LOOKUPS + 4 * i, data);
      if (data - low[i] > high[i] - low[i]) begin
        fail($sformatf("counter %02h reads %0d in traffic, outside %0d to %0d",
                       REG_SNAP_LOOKUPS + 4 * i, data, low[i], high[i]));
      end
    end
    model.snapshot_taken();
  endtask

  // ==========================================================================
  // Sequencing helpers
  // ==========================================================================

  task automatic cycles(int count);
    repeat (count) @(posedge clk_sf);
  endtask

  function automatic void set_generators(int mode, int lookup_pct = 50);
    for (int port = 0; port < PORTS; port++) begin
      gen_mode[port] = mode;
      gen_lookup_pct[port] = lookup_pct;
    end
  endfunction

  function automatic bit quiet();
    for (int port = 0; port < PORTS; port++) begin
      if (presented[port] || queue_req[port].size() > 0) return 0;
    end
    return model.outstanding() == 0;
  endfunction

  // Every request answered, and by default every victim acknowledged
  task automatic wait_idle(int limit = 8000, bit victims_too = 1);
    longint start;
    start = cycle;
    set_generators(GEN_NONE);
    forever begin
      @(posedge clk_sf);
      if (quiet() && (!victims_too || (model.victims_waiting() == 0 && ack_ids.size() == 0 &&
                                       !bi_second))) break;
      if (cycle - start > limit) begin
        fail($sformatf("not idle after %0d cycles: %0d requests and %0d victims open",
                       limit, model.outstanding(), model.victims_waiting()));
        break;
      end
    end
    cycles(2);
  endtask

  // Bounded waits on the regulator handshake and the node
  task automatic wait_pwr(bit ack, logic value, int limit = 4000);
    longint start;
    start = cycle;
    while ((ack ? pwr_sf_ack : pwr_sf_req) !== value) begin
      @(posedge clk_sf);
      if (cycle - start > limit) begin
        fail($sformatf("%s did not reach %b in %0d cycles", ack ? "pwr_sf_ack" : "pwr_sf_req", value, limit));
        return;
      end
    end
  endtask

  task automatic wait_victim(int limit = 4000);
    longint start;
    start = cycle;
    while (held_acks.size() == 0) begin
      @(posedge clk_sf);
      if (cycle - start > limit) begin
        fail("no victim reached bi_");
        return;
      end
    end
  endtask

  // One request alone: present it, wait for its answer
  task automatic single(int port, request_t req, int limit = 4000);
    longint start;
    send(port, req);
    start = cycle;
    forever begin
      @(posedge clk_sf);
      if (queue_req[port].size() == 0 && !presented[port] && model.outstanding_on(port) == 0) break;
      if (cycle - start > limit) begin
        fail($sformatf("port %0d request not answered in %0d cycles", port, limit));
        break;
      end
    end
  endtask

  task automatic lookup_all_ports(bit [35:0] region, bit [31:0] sectors = 32'hFFFF_FFFF);
    for (int port = 0; port < PORTS; port++) begin
      send(port, build(OP_LOOKUP, 0, region, sectors));
    end
  endtask

  function automatic void build_block_pool(int sets_per_bank, int blocks_per_set);
    pool_blocks.delete();
    for (int bank_global = 0; bank_global < SLICES * BANKS; bank_global++) begin
      for (int s = 0; s < sets_per_bank; s++) begin
        int set;
        set = rand_below(256);
        for (int b = 0; b < blocks_per_set; b++) begin
          pool_blocks.push_back(make_region(bank_global >> 1, bank_global & 1, set, rand32()[20:0], 0));
        end
      end
    end
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Drop everything in flight when rst_sf_n falls
  function automatic void bench_sf_reset();
    if (trace) $display("TRACE %0d rst_sf_n asserted at %t", cycle, $realtime);
    sf_in_reset = 1;
    model.reset_all();
    model.wipe_due = pwr_sf_ack === 1'b1;
    for (int port = 0; port < PORTS; port++) begin
      presented[port] = 0;
      req_valid_next[port] = 1'b0;
      fab_req_valid[port] = 1'b0;
      queue_req[port].delete();
      queue_time[port].delete();
      queue_race[port].delete();
      rsp_hold[port] = 0;
    end
    bi_second = 0;
    bi_hold = 0;
    ack_ids.delete();
    ack_due.delete();
    held_acks.delete();
    ack_valid_next = 1'b0;
    bi_ack_valid = 1'b0;
  endfunction

  function automatic void release_sf_reset();
    if (trace) $display("TRACE %0d rst_sf_n released at %t", cycle, $realtime);
    rst_sf_n = 1'b1;
    sf_in_reset = 0;
    sf_release_cycle = cycle;
  endfunction

  // rst_sf_n at a phase of the clk_sf cycle for a count of cycles, then an
  // access in the first cycle after
  task automatic pulse_sf_reset(real phase, int length, bit first_access = 1);
    @(posedge clk_sf);
    #(phase * clk_period);
    rst_sf_n = 1'b0;
    bench_sf_reset();
    repeat (length) @(posedge clk_sf);
    #(0.5 * clk_period);
    release_sf_reset();
    if (first_access) begin
      present_now(int'(cycle % PORTS), build(OP_LOOKUP, 0, random_region(), 32'hFFFF_FFFF));
    end
  endtask

  // Back in ON after rst_sf_n: the first access answered, IRQ bit 1 set
  task automatic after_sf_reset();
    wait_idle(6000);
    wait_irq(IRQ_WAKE_DONE, 4000);
    single(int'(cycle % PORTS), build(OP_LOOKUP, 0, random_region(), 32'hFFFF_FFFF));
  endtask

  // hresetn at a phase of the hclk cycle for a count of cycles, then a
  // write in the first cycle after the release. The slave holds it in wait
  // states until its reset has passed, and then takes it.
  task automatic pulse_ahb_reset(real phase, int length, bit [31:0] value);
    bit [31:0] ignored;
    @(posedge hclk);
    #(phase * hclk_period);
    hresetn = 1'b0;
    repeat (length) @(posedge hclk);
    #(0.5 * hclk_period);
    hresetn = 1'b1;
    ahb_transfer(1'b1, REG_IRQ_ENABLE, value, ignored, 1'b1);
    expect_register(REG_IRQ_ENABLE, value, 32'h1F);

    // No command was in flight, so every SNAP register reads zero
    for (bit [7:0] address = REG_SNAP_STATE; address <= REG_SNAP_PERRS; address += 4) begin
      expect_register(address, 0);
    end
  endtask

  // Both resets from the start of the run. From a random start the clocks
  // run first, and both resets are then held for their minimum length.
  task automatic start_up(bit random_start = 0);
    checks_on = 0;
    if (random_start) begin
      rst_sf_n = 1'b1;
      hresetn = 1'b1;
      repeat (3) @(posedge hclk);
      #(0.3 * hclk_period);
    end
    rst_sf_n = 1'b0;
    hresetn = 1'b0;
    bench_sf_reset();
    #(0.3 * clk_period);
    checks_on = 1;
    fork
      begin
        repeat (random_start ? SF_RESET_MIN : 20) @(posedge clk_sf);
        #(0.5 * clk_period);
        release_sf_reset();
      end
      begin
        repeat (AHB_RESET_MIN) @(posedge hclk);
        #(0.5 * hclk_period);
        hresetn = 1'b1;
      end
    join
    drivers_on = 1;
    repeat (4) @(posedge hclk);
    regulator_checks = 1;
    after_sf_reset();
  endtask

  // A power-down: HOLD, SLEEP, and off
  task automatic go_off();
    command(CMD_HOLD);
    repeat (4) @(posedge hclk);
    model.start_off_window();
    model.drop_duties();
    command(CMD_SLEEP);
    wait_irq(IRQ_SLEEP_DONE, 20000);
    wait_pwr(1, 1'b0);
    model.must_off = 1;
  endtask

  task automatic wake(int limit_ns = 20000);
    model.must_off = 0;
    command(CMD_WAKE);
    wait_irq(IRQ_WAKE_DONE, limit_ns);
    model.end_off_window();
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  task automatic run_workload();
    longint window_start;
    longint merge_accepts;
    longint merge_start_cycle;
    realtime merge_start;
    int window;
    longint longest;

    start_up();

    // One lookup alone, from every port into every slice
    longest = 0;
    for (int port = 0; port < PORTS; port++) begin
      for (int target = port; target < SLICES * BANKS; target += 3) begin
        single(port, build(OP_LOOKUP, 0, make_region(target >> 1, target & 1, rand_below(256),
                                                     rand32()[20:0], rand32()[2:0]), 32'hFFFF_FFFF));
        if (last_latency[port] > longest) longest = last_latency[port];
        cycles(3);
      end
    end
    $display("FIGURE lookup_latency_cycles %0d", longest);
    if (longest > 12) fail($sformatf("uncontended lookup took %0d cycles, above 12", longest));

    // Four ports offer a lookup every cycle
    set_generators(GEN_LOOKUPS);
    cycles(300);
    window = 2400;
    window_start = accepted_lookups;
    cycles(window);
    $display("FIGURE lookups_per_cycle %0.3f", real'(accepted_lookups - window_start) / window);
    wait_idle();

    // Merge-heavy: fills into few blocks a set, lookups and releases
    build_block_pool(8, 5);
    ack_delay_min = 16;
    ack_delay_max = 32;
    set_generators(GEN_MERGE, 25);
    cycles(200);
    merge_start = $realtime;
    merge_start_cycle = cycle;
    merge_accepts = accepted[0] + accepted[1] + accepted[2] + accepted[3];
    cycles(1500);
    merge_accepts = accepted[0] + accepted[1] + accepted[2] + accepted[3] - merge_accepts;
    $display("FIGURE merge_start_ns %0.1f", merge_start);
    $display("FIGURE merge_end_ns %0.1f", $realtime);
    $display("FIGURE merge_ops_per_cycle %0.3f", real'(merge_accepts) / (cycle - merge_start_cycle));
    wait_idle();
    $display("NOTE merges at step 3 %0d, at step 4 %0d, victims %0d",
             model.stat_merges_step3, model.stat_merges_step4, model.stat_victims);
    check_counters("workload");
  endtask

  // ==========================================================================
  // Run: ordering
  // ==========================================================================

  // Updates from one port, lookups from that port and others
  task automatic ordering_one_port(int spacing);
    int slice;
    int bank;
    int set;
    longint base;
    bit [35:0] a;
    bit [35:0] b;
    bit [35:0] c;
    bit [35:0] d;
    bit [35:0] e;
    bit [35:0] f;
    slice = spacing % SLICES;
    bank = spacing & 1;
    set = 16 * spacing + 3;
    a = region_in(slice, bank, set, 0, 0);
    b = region_in(slice, bank, set, 0, 1);
    c = region_in(slice, bank, set, 1, 0);
    d = region_in(slice, bank, set, 2, 5);
    e = region_in(slice, bank, set, 3, 2);
    f = region_in(slice, bank, set, 6, 0);

    // Fill, then lookups behind it
    base = cycle + 8;
    send(0, build(OP_FILL, 0, a, 32'h0000_000F), base);
    send(0, build(OP_LOOKUP, 0, a, 32'h0000_0001), base + spacing);
    send(1, build(OP_LOOKUP, 0, a, 32'h0000_0003), base + spacing);
    send(2, build(OP_LOOKUP, 0, a, 32'h0000_0003), base + spacing + 1);
    wait_idle();

    // Release behind a fill of another group
    base = cycle + 8;
    send(0, build(OP_FILL, 1, a, 32'h0000_00F0), base);
    send(0, build(OP_RELEASE, 0, a, 0), base + spacing);
    send(3, build(OP_LOOKUP, 0, a, 32'h0000_00FF), base + spacing);
    send(1, build(OP_LOOKUP, 0, a, 32'h0000_00FF), base + spacing + 2);
    wait_idle();

    // Fills at the spacing: install, step-3 merge with a, install
    base = cycle + 8;
    send(0, build(OP_FILL, 2, b, 32'h0000_0F00), base);
    send(0, build(OP_FILL, 3, c, 32'h0000_F000), base + spacing);
    send(0, build(OP_FILL, 1, d, 32'h000F_0000), base + 2 * spacing);
    send(2, build(OP_LOOKUP, 0, b, 32'h0000_0F00), base + spacing);
    send(3, build(OP_LOOKUP, 0, c, 32'h0000_F000), base + 2 * spacing);
    wait_idle();

    // Full set: merge of a new region, merge of two entries, then victims
    base = cycle + 8;
    send(1, build(OP_FILL, 0, e, 32'h00F0_0000), base);
    send(1, build(OP_FILL, 1, a | 36'd2, 32'h0F00_0000), base + spacing);
    send(1, build(OP_FILL, 2, region_in(slice, bank, set, 4, 0), 32'hF000_0000), base + 2 * spacing);
    send(1, build(OP_FILL, 3, region_in(slice, bank, set, 5, 0), 32'h0000_0001), base + 3 * spacing);
    send(1, build(OP_FILL, 0, f, 32'h0000_0002), base + 4 * spacing);
    send(0, build(OP_LOOKUP, 0, a, 32'hFFFF_FFFF), base + spacing + 1);
    send(2, build(OP_LOOKUP, 0, e, 32'hFFFF_FFFF), base + 2 * spacing + 1);
    send(3, build(OP_LOOKUP, 0, c, 32'hFFFF_FFFF), base + 3 * spacing);
    send(1, build(OP_LOOKUP, 0, d, 32'hFFFF_FFFF), base + 5 * spacing);
    wait_idle();

    // Release and refill at the spacing
    base = cycle + 8;
    send(2, build(OP_RELEASE, 0, f, 0), base);
    send(2, build(OP_FILL, 1, f, 32'h0000_0004), base + spacing);
    send(2, build(OP_RELEASE, 1, f, 0), base + 2 * spacing);
    send(0, build(OP_LOOKUP, 0, f, 32'h0000_0006), base + spacing);
    send(1, build(OP_LOOKUP, 0, f, 32'h0000_0006), base + 2 * spacing);
    send(3, build(OP_LOOKUP, 0, f, 32'h0000_0006), base + 3 * spacing);
    wait_idle();

    lookup_all_ports(a);
    lookup_all_ports(c);
    lookup_all_ports(d);
    lookup_all_ports(e);
    lookup_all_ports(f);
    wait_idle();
  endtask

  // Updates of one set from two ports: either order, told by the answers
  task automatic ordering_ports(int spacing);
    int slice;
    int bank;
    int set;
    longint base;
    bit [35:0] a;
    bit [35:0] b;
    bit [35:0] c;
    slice = (spacing + 3) % SLICES;
    bank = (spacing + 1) & 1;
    set = 120 + spacing;
    a = region_in(slice, bank, set, 0, 0);
    b = region_in(slice, bank, set, 1, 0);
    c = region_in(slice, bank, set, 2, 0);
    send(0, build(OP_FILL, 0, a, 32'h1));
    send(0, build(OP_FILL, 1, b, 32'h2));
    wait_idle();

    // One region, two groups
    base = cycle + 8;
    send_race(0, build(OP_FILL, 2, a, 32'h4), base);
    send_race(1, build(OP_FILL, 3, a, 32'h8), base + spacing);
    wait_idle();
    lookup_all_ports(a);
    wait_idle();

    // A new region from two ports
    base = cycle + 8;
    send_race(2, build(OP_FILL, 1, c, 32'h10), base);
    send_race(3, build(OP_FILL, 2, c, 32'h20), base + spacing);
    wait_idle();
    lookup_all_ports(c);
    wait_idle();

    // Release and refill
    base = cycle + 8;
    send_race(1, build(OP_RELEASE, 1, b, 0), base);
    send_race(2, build(OP_FILL, 3, b, 32'h40), base + spacing);
    wait_idle();
    lookup_all_ports(b);
    wait_idle();

    // Lookups between the two
    base = cycle + 8;
    send_race(0, build(OP_FILL, 0, c, 32'h80), base);
    send_race(3, build(OP_RELEASE, 2, c, 0), base + spacing);
    send(1, build(OP_LOOKUP, 0, c, 32'hFF), base + 1);
    send(2, build(OP_LOOKUP, 0, c, 32'hFF), base + spacing + 1);
    wait_idle();
    lookup_all_ports(c);
    lookup_all_ports(b);
    wait_idle();
  endtask

  // Both banks of one slice saturated with lookups and updates. Each update
  // may cost its bank one slot beside its own, and no more. The update token
  // alternates between the banks, so each takes at least 40% of the updates.
  task automatic slot_cost(int slice);
    int window;
    longint lookups_start [2];
    longint updates_start [2];
    longint updates [2];
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int set = 0; set < 16; set++) begin
        send(bank, build(OP_FILL, 0, make_region(slice, bank, set, 21'h0_0ACE, 0), 32'h1));
      end
    end
    wait_idle();
    for (int port = 0; port < PORTS; port++) begin
      gen_slice[port] = slice;
      gen_bank[port] = port;
    end
    gen_mode[0] = GEN_UPDATES;
    gen_mode[1] = GEN_UPDATES;
    gen_mode[2] = GEN_BANK;
    gen_mode[3] = GEN_BANK;
    cycles(100);
    window = 600;
    for (int bank = 0; bank < BANKS; bank++) begin
      lookups_start[bank] = bank_lookups[2 * slice + bank];
      updates_start[bank] = bank_updates[2 * slice + bank];
    end
    cycles(window);
    for (int bank = 0; bank < BANKS; bank++) begin
      longint lookups;
      lookups = bank_lookups[2 * slice + bank] - lookups_start[bank];
      updates[bank] = bank_updates[2 * slice + bank] - updates_start[bank];
      $display("NOTE slice %0d bank %0d: %0d lookups and %0d updates in %0d cycles",
               slice, bank, lookups, updates[bank], window);
      if (lookups + 2 * updates[bank] < 0.95 * window) begin
        fail($sformatf("slice %0d bank %0d lost slots: %0d lookups and %0d updates in %0d cycles",
                       slice, bank, lookups, updates[bank], window));
      end
    end
    if (updates[0] + updates[1] < window / 4 || updates[0] < 0.4 * (updates[0] + updates[1]) ||
        updates[1] < 0.4 * (updates[0] + updates[1])) begin
      fail($sformatf("slice %0d banks took %0d and %0d updates under contention", slice, updates[0], updates[1]));
    end
    wait_idle();
  endtask

  // Two fills reach both banks of one slice in one cycle, from ports 0
  // and 1. The bank that did not take the slice's last update goes first,
  // and the other follows one cycle later. After the slice reset bank 0
  // goes first.
  task automatic token_turns(int slice);
    longint alone [BANKS];
    int set;
    set = 8'h60;
    for (int round = 0; round < 5; round++) begin
      int first;
      longint base;
      longint latency [BANKS];

      // The bank that took the last update, alone, except after the reset
      first = 0;
      if (round > 0) begin
        int last;
        last = (round == 2 || round == 4) ? 1 : 0;
        single(last, build(OP_FILL, 0, make_region(slice, last, set++, 21'h0_7A7A, 0), 32'h1));
        if (round > 2) begin
          // Two lone updates of one bank in a row keep the other bank first
          single(last, build(OP_FILL, 1, make_region(slice, last, set++, 21'h0_7A7A, 1), 32'h2));
        end
        alone[last] = last_latency[last];
        first = 1 - last;
      end
      cycles(4);

      base = cycle + 4;
      send(0, build(OP_FILL, 2, make_region(slice, 0, set, 21'h0_7B7B, 0), 32'h4), base);
      send(1, build(OP_FILL, 3, make_region(slice, 1, set, 21'h0_7B7B, 0), 32'h8), base);
      set++;
      wait_idle();
      if (last_accept[0] != last_accept[1]) begin
        fail($sformatf("token round %0d: the two fills were accepted in cycles %0d and %0d",
                       round, last_accept[0], last_accept[1]));
        continue;
      end
      for (int bank = 0; bank < BANKS; bank++) latency[bank] = last_answer[bank] - last_accept[bank];
      if (round == 0) begin
        alone[0] = latency[0];
        alone[1] = latency[0];
      end
      if (latency[first] != alone[first] || latency[1 - first] != latency[first] + 1) begin
        fail($sformatf("token round %0d: bank %0d should go first; bank 0 answered in %0d cycles, bank 1 in %0d, one fill alone in %0d",
                       round, first, latency[0], latency[1], alone[first]));
      end
    end
  endtask

  task automatic run_ordering();
    start_up();
    token_turns(7);
    for (int spacing = 1; spacing <= 5; spacing++) ordering_one_port(spacing);
    for (int spacing = 0; spacing <= 5; spacing++) ordering_ports(spacing);

    // Both banks of one slice filling together
    for (int round = 0; round < 12; round++) begin
      longint base;
      base = cycle + 6;
      send(0, build(OP_FILL, round[1:0], region_in(6, 0, 40 + round % 3, round, round), 32'h1 << round), base);
      send(1, build(OP_FILL, round[1:0], region_in(6, 1, 40 + round % 3, round, round), 32'h1 << round), base);
      send(2, build(OP_LOOKUP, 0, region_in(6, 0, 40 + round % 3, round, round), 32'hFFFF_FFFF), base + 1);
      send(3, build(OP_LOOKUP, 0, region_in(6, 1, 40 + round % 3, round, round), 32'hFFFF_FFFF), base + 1);
      if (round % 4 == 3) wait_idle();
    end
    wait_idle();
    slot_cost(5);
    slot_cost(0);
    check_counters("ordering");
  endtask

  // ==========================================================================
  // Run: victims
  // ==========================================================================

  task automatic run_victims();
    bit [35:0] victim_regions [$];
    start_up();
    bi_ready_mode = READY_LOW;
    ack_hold = 1;

    // Two sets of slice 3 and one of slice 5 filled, then three evictions each
    for (int target = 0; target < 3; target++) begin
      int slice;
      int bank;
      int set;
      slice = (target == 2) ? 5 : 3;
      bank = target & 1;
      set = 70 + target;
      for (int b = 0; b < 4; b++) begin
        send(target, build(OP_FILL, b[1:0], region_in(slice, bank, set, b, b), 32'h1 << (b + 4 * target)));
      end
      wait_idle(8000, 0);
      for (int b = 4; b < 7; b++) begin
        send(target, build(OP_FILL, (b + 1) % 4, region_in(slice, bank, set, b, b), 32'h3 << b));
        victim_regions.push_back(region_in(slice, bank, set, b - 4, b - 4));
      end
      wait_idle(8000, 0);
    end
    cycles(20);

    // Victims still reported while bi_ holds them
    foreach (victim_regions[i]) lookup_all_ports(victim_regions[i]);
    wait_idle(8000, 0);

    // Another group refills a victim, which evicts the next entry
    send(3, build(OP_FILL, 3, victim_regions[0], 32'h8000_0000));
    wait_idle(8000, 0);
    lookup_all_ports(victim_regions[0]);
    lookup_all_ports(victim_regions[0], 32'h8000_0000);
    wait_idle(8000, 0);

    // Slice 3 queues at least ten victims. Regions that share only the low
    // bits of a queued victim, in its own set, the other bank, the next set
    // and far away, do not report it.
    for (int set = 90; set < 92; set++) begin
      for (int b = 0; b < WAYS + 3; b++) begin
        send(1, build(OP_FILL, b[1:0], region_in(3, set & 1, set, b, b), 32'h1 << (3 * b)));
      end
    end
    wait_idle(8000, 0);
    foreach (model.victims[slice, i]) begin
      bit [35:0] region;
      if (model.victims[slice][i].acked) continue;
      region = model.victims[slice][i].region;
      send(0, build(OP_LOOKUP, 0, region ^ (36'd1 << 20), 32'hFFFF_FFFF));
      send(1, build(OP_LOOKUP, 0, region ^ (36'd1 << 6), 32'hFFFF_FFFF));
      send(2, build(OP_LOOKUP, 0, region ^ (36'd1 << 7), 32'hFFFF_FFFF));
      send(3, build(OP_LOOKUP, 0, region ^ (36'd1 << 33), 32'hFFFF_FFFF));
    end
    wait_idle(8000, 0);

    // bi_ takes the victims, their acknowledges stay back
    bi_ready_mode = READY_RANDOM;
    bi_ready_pct = 40;
    cycles(200);
    foreach (victim_regions[i]) lookup_all_ports(victim_regions[i]);
    wait_idle(8000, 0);
    if (held_acks.size() != model.stat_victims) begin
      fail($sformatf("%0d victims seen on bi_, %0d evicted", held_acks.size(), model.stat_victims));
    end

    // Acknowledge half: only those disappear
    release_acks(held_acks.size() / 2);
    cycles(10);
    foreach (victim_regions[i]) lookup_all_ports(victim_regions[i]);
    wait_idle(8000, 0);

    // Lookups racing the remaining acknowledges
    release_acks(held_acks.size());
    foreach (victim_regions[i]) lookup_all_ports(victim_regions[i]);
    wait_idle();
    foreach (victim_regions[i]) lookup_all_ports(victim_regions[i]);
    wait_idle();
    ack_hold = 0;
    pair_merges(0);
    victim_levels(0);
    back_to_back_acks('{4, 4, 4});
    back_to_back_acks('{1, 6, 7});
    check_counters("victims");
  endtask

  // Three victims acknowledged in consecutive cycles while ports 0 to 2 look
  // each one up in every cycle they can. A LOOKUP answered before its
  // victim's acknowledge reports the victim and one accepted after it does
  // not. One accepted by then but answered later may give either answer.
  task automatic back_to_back_acks(int slices [3]);
    bit [35:0] regions [3];
    bit [3:0]  holders [3];
    int        ids     [3];
    longint    first;
    ack_hold = 1;
    bi_ready_mode = READY_HIGH;

    // A full set per victim, then one fill that evicts way 0
    for (int v = 0; v < 3; v++) begin
      int bank;
      int set;
      bank = v & 1;
      set = 8'hB0 + v;
      regions[v] = region_in(slices[v], bank, set, 0, 0);
      holders[v] = 4'h1 << v;
      send(0, build(OP_FILL, v[1:0], regions[v], 32'h0000_FFFF));
      for (int block = 1; block <= WAYS; block++) begin
        send(0, build(OP_FILL, 2'd3, region_in(slices[v], bank, set, block, 0), 32'hFFFF_0000));
      end
    end
    wait_idle(8000, 0);
    wait_victim();
    cycles(40);
    if (held_acks.size() != 3) fail($sformatf("%0d victims on bi_, 3 expected", held_acks.size()));
    foreach (regions[v]) begin
      ids[v] = -1;
      for (int i = 0; i < model.victims[slices[v]].size(); i++) begin
        victim_entry victim;
        victim = model.victims[slices[v]][i];
        if (victim.region == regions[v] && victim.sent && !victim.acked) ids[v] = victim.id;
      end
      if (ids[v] < 0) fail($sformatf("victim of region %09h not sent", regions[v]));
    end

    // LOOKUPs in every cycle, acknowledges in three consecutive cycles
    foreach (regions[v]) watch_regions.push_back(regions[v]);
    seen_region.delete();
    seen_accept.delete();
    seen_holders.delete();
    seen_answer.delete();
    first = cycle + 2;
    for (int i = 0; i < 30; i++) begin
      for (int v = 0; v < 3; v++) send(v, build(OP_LOOKUP, 0, regions[v], 32'hFFFF_FFFF), first + i);
    end
    held_acks.delete();
    for (int v = 0; v < 3; v++) begin
      ack_ids.push_back(ids[v]);
      ack_due.push_back(first + 20 + v);
    end
    wait_idle();
    watch_regions.delete();

    foreach (regions[v]) begin
      longint acked;
      bit     at_previous;
      bit     at_next;
      acked = ack_cycle_of[ids[v]];
      at_previous = 0;
      at_next = 0;
      foreach (seen_region[i]) begin
        if (seen_region[i] != regions[v]) continue;
        if (seen_answer[i] < acked && (seen_holders[i] & holders[v]) != holders[v]) begin
          fail($sformatf("LOOKUP of victim %02h answered at %0d, before its acknowledge at %0d, missed it",
                         ids[v], seen_answer[i], acked));
        end
        if (seen_accept[i] > acked && (seen_holders[i] & holders[v]) != 0) begin
          fail($sformatf("LOOKUP of victim %02h accepted at %0d, after its acknowledge at %0d, reported it",
                         ids[v], seen_accept[i], acked));
        end
        at_previous |= seen_answer[i] == acked - 1 || seen_answer[i] == acked - 2;
        at_next |= seen_accept[i] == acked + 1 || seen_accept[i] == acked + 2;
      end

      // Ports 0 and 2 share a bank in one slice, so each is served every other cycle
      if (!at_previous || !at_next) begin
        fail($sformatf("no LOOKUP of victim %02h answered in the two cycles before its acknowledge, or accepted in the two after it",
                       ids[v]));
      end
    end
    ack_hold = 0;
  endtask

  // Step 4 merges of pairs at neighbouring ways and one way apart, with one
  // sector held by only one member. A lookup of that sector alone must hit.
  task automatic pair_merges(int slice);
    int pairs [11][3] = '{'{0, 1, 0}, '{0, 1, 1}, '{1, 2, 0}, '{1, 2, 1}, '{2, 3, 0}, '{2, 3, 1},
                          '{3, 4, 0}, '{3, 4, 1}, '{0, 2, 0}, '{1, 3, 0}, '{2, 4, 1}};
    foreach (pairs[variant]) begin
      int bank;
      int set;
      int block;
      bit [35:0] pair [2];
      bank = variant & 1;
      set = 8'hD0 + variant;
      pair[0] = region_in(slice, bank, set, 0, 0);
      pair[1] = region_in(slice, bank, set, 0, 1);
      block = 1;
      for (int way = 0; way < WAYS; way++) begin
        if (way == pairs[variant][0] || way == pairs[variant][1]) begin
          int member;
          member = (way == pairs[variant][1]);
          send(0, build(OP_FILL, way[1:0], pair[member],
                        (member == pairs[variant][2]) ? 32'h0040_0000 : 32'h0000_0001));
        end else begin
          send(0, build(OP_FILL, way[1:0], region_in(slice, bank, set, block, 0), 32'h0000_0100 << way));
          block++;
        end
      end
      send(0, build(OP_FILL, 2'd3, region_in(slice, bank, set, 9, 0), 32'h8000_0000));
      wait_idle();
      lookup_all_ports(pair[0], 32'h0040_0000);
      lookup_all_ports(pair[1], 32'h0040_0000);
      wait_idle();
    end
  endtask

  // A full set whose ways all have one level, and a fill that can merge
  // nowhere, for each level. The victim is way 0.
  task automatic victim_levels(int slice);
    for (int level = 0; level <= 3; level++) begin
      int bank;
      int set;
      bank = level & 1;
      set = 8'hE0 + level;
      for (int way = 0; way < WAYS; way++) begin
        send(level, build(OP_FILL, way[1:0], region_in(slice, bank, set, way, 0), 32'h1 << (4 * way)));
      end
      for (int step = 1; step <= level; step++) begin
        for (int way = 0; way < WAYS; way++) begin
          send(level, build(OP_FILL, 2'(way + step), region_in(slice, bank, set, way, 1 << (step - 1)),
                            32'h2 << (4 * way + step)));
        end
      end
      send(level, build(OP_FILL, 2'd3, region_in(slice, bank, set, WAYS, 0), 32'hFFFF_0000));
      wait_idle();
    end
  endtask

  // ==========================================================================
  // Run: evict
  // ==========================================================================

  task automatic run_evict();
    longint lookups_before;
    longint fills_before;
    longint victims_before;
    longint slice_before [SLICES];
    longint start;
    start_up();

    // Full sets of slice 1 bank 0, whose entries cannot merge
    for (int set = 0; set < 16; set += 4) begin
      for (int b = 0; b < 4; b++) begin
        send(0, build(OP_FILL, b[1:0], make_region(1, 0, set, 21'h0_1000 * (b + 1), 0), 32'h0000_00FF));
      end
    end
    wait_idle();

    // Evicting fills from port 0 with bi_ held, lookups from the others
    bi_ready_mode = READY_LOW;
    ack_delay_min = 150;
    ack_delay_max = 250;
    gen_slice[0] = 1;
    gen_bank[0] = 0;
    stream_index[0] = 0;
    stream_count[0] = 40;
    gen_mode[0] = GEN_EVICT;
    cycles(300);
    if (model.stat_victims < BIQ_DEPTH) begin
      fail($sformatf("only %0d victims before the queue should be full", model.stat_victims));
    end
    lookups_before = answered[1] + answered[2] + answered[3];
    fills_before = answered[0];
    for (int port = 1; port < PORTS; port++) gen_mode[port] = GEN_LOOKUPS;
    cycles(400);
    for (int port = 1; port < PORTS; port++) gen_mode[port] = GEN_NONE;
    $display("NOTE queue full: %0d lookups answered on ports 1 to 3, %0d fills on port 0",
             answered[1] + answered[2] + answered[3] - lookups_before, answered[0] - fills_before);
    if (answered[1] + answered[2] + answered[3] - lookups_before < 300) begin
      fail("lookups stalled behind the full back-invalidation queue");
    end
    if (answered[0] != fills_before) fail("an evicting fill completed while the queue was full");

    // Lookups of that slice, both banks, from the other ports
    for (int port = 1; port < PORTS; port++) begin
      for (int i = 0; i < 8; i++) begin
        send(port, build(OP_LOOKUP, 0, make_region(1, i & 1, 4 * (i % 4), 21'h0_1000 * (i % 4 + 1), 0), 32'hFF));
      end
    end
    cycles(200);
    for (int port = 1; port < PORTS; port++) begin
      if (model.outstanding_on(port) != 0 || queue_req[port].size() != 0) begin
        fail($sformatf("port %0d lookups into the slice with a full queue did not complete", port));
      end
    end
    bi_ready_mode = READY_RANDOM;
    bi_ready_pct = 60;
    wait_idle(20000);

    // Eviction rate with slow acknowledges: at most half a victim a cycle
    ack_delay_min = 100;
    ack_delay_max = 200;
    bi_ready_mode = READY_HIGH;
    for (int port = 0; port < PORTS; port++) begin
      gen_slice[port] = -1;
      gen_bank[port] = -1;
      stream_count[port] = 0;
      gen_mode[port] = GEN_EVICT;
    end
    cycles(400);
    victims_before = bi_victims;
    foreach (slice_before[slice]) slice_before[slice] = bi_slice_victims[slice];
    start = cycle;
    cycles(1200);
    $display("FIGURE evictions_per_cycle %0.3f", real'(bi_victims - victims_before) / (cycle - start));
    if (bi_victims - victims_before > (cycle - start) / 2 + 1) fail("more than half a victim a cycle");
    slice_rates(slice_before, start);
    wait_idle(20000);

    // One slice and then two evicting alone, with quick acknowledges
    busy_slices(1);
    busy_slices(2);
    $display("FIGURE take_spacing_cycles %0d", model.min_spacing);
    if (model.min_spacing < 0) fail("no two victims of one slice seen on bi_data");
    check_counters("evict");
  endtask

  // No slice above a sixth of a victim a cycle
  function automatic void slice_rates(longint slice_before [SLICES], longint start);
    foreach (slice_before[slice]) begin
      if (bi_slice_victims[slice] - slice_before[slice] > (cycle - start) / TAKE_SPACING + 1) begin
        fail($sformatf("slice %0d sent %0d victims in %0d cycles", slice,
                       bi_slice_victims[slice] - slice_before[slice], cycle - start));
      end
    end
  endfunction

  // The acknowledges come back within 4 to 12 cycles, so the queue never
  // fills and each busy slice should send exactly at the take spacing.
  task automatic busy_slices(int count);
    int     busy [2] = '{2, 5};
    longint slice_before [SLICES];
    longint start;
    ack_delay_min = 4;
    ack_delay_max = 12;
    bi_ready_mode = READY_HIGH;
    for (int port = 0; port < PORTS; port++) begin
      gen_slice[port] = busy[port % count];
      gen_bank[port] = -1;
      stream_count[port] = 0;
      gen_mode[port] = GEN_EVICT;
    end
    cycles(300);
    foreach (slice_before[slice]) slice_before[slice] = bi_slice_victims[slice];
    start = cycle;
    cycles(900);
    for (int i = 0; i < count; i++) begin
      real rate;
      rate = real'(bi_slice_victims[busy[i]] - slice_before[busy[i]]) / (cycle - start);
      $display("FIGURE evictions_per_cycle_slice%0d_of_%0d %0.3f", busy[i], count, rate);
      if (rate < 0.95 / TAKE_SPACING) begin
        fail($sformatf("slice %0d sent %0.3f victims a cycle alone, below a sixth", busy[i], rate));
      end
    end
    slice_rates(slice_before, start);
    wait_idle(20000);
  endtask

  // ==========================================================================
  // Run: stream
  // ==========================================================================

  function automatic void start_streams(int count);
    for (int port = 0; port < PORTS; port++) begin
      stream_base[port] = make_region(2 * port, port & 1, 20, 21'h0_BEEF + port, 0);
      stream_index[port] = 0;
      stream_count[port] = count;
      gen_mode[port] = GEN_STREAM;
    end
  endfunction

  task automatic run_stream();
    longint start_accepts;
    longint start_port [PORTS];
    start_up();

    // Each port fills 32 KB blocks of its own bank, one region after the other
    for (int port = 0; port < PORTS; port++) begin
      for (int block = 0; block < 4; block++) begin
        for (int low = 0; low < 8; low++) begin
          send(port, build(OP_FILL, port[1:0], make_region(2 * port, port & 1, 20 + block, 21'h0_BEEF + port, low),
                           32'hFFFF_FFFF >> (4 * (low % 4))));
        end
      end
    end
    wait_idle();

    // Lookup streams at one a cycle a port
    start_streams(400);
    cycles(20);
    start_accepts = accepted_lookups;
    cycles(300);
    $display("FIGURE stream_lookups_per_cycle %0.3f", real'(accepted_lookups - start_accepts) / 300.0);
    if (accepted_lookups - start_accepts < 3.96 * 300) begin
      fail($sformatf("four streams took %0d lookups in 300 cycles", accepted_lookups - start_accepts));
    end
    wait_idle();

    // One port holds rsp_ready low, the others carry on
    rsp_ready_mode[3] = READY_LOW;
    start_streams(400);
    cycles(60);
    foreach (start_port[port]) start_port[port] = accepted[port];
    cycles(250);
    for (int port = 0; port < 3; port++) begin
      if (accepted[port] - start_port[port] < 247) begin
        fail($sformatf("port %0d took %0d requests in 250 cycles beside a stopped port",
                       port, accepted[port] - start_port[port]));
      end
    end
    if (accepted[3] - start_port[3] > 0) begin
      fail($sformatf("port 3 took %0d requests with rsp_ready held low", accepted[3] - start_port[3]));
    end
    rsp_ready_mode[3] = READY_HIGH;
    wait_idle();
    response_rotation();
    check_counters("stream");
  endtask

  // Every port holds rsp_ready low while four slices fill its response
  // buffers, four answers each, behind two answers of a fifth slice that
  // fill the port's output stage. The port's round-robin arbiter must then
  // take every slice that still has answers waiting before it takes one
  // slice again.
  task automatic response_rotation();
    for (int port = 0; port < PORTS; port++) begin
      rsp_ready_mode[port] = READY_LOW;
      slice_watch[port] = 1;
      slice_order[port].delete();
      for (int i = 0; i < 2; i++) begin
        send(port, build(OP_LOOKUP, 0, make_region((port + 4) % SLICES, i, 7, 21'h0_0123, 0), 32'h1));
      end
    end
    cycles(40);
    for (int port = 0; port < PORTS; port++) begin
      for (int round = 0; round < 4; round++) begin
        for (int k = 0; k < 4; k++) begin
          send(port, build(OP_LOOKUP, 0, make_region((port + 3 * k) % SLICES, round & 1, rand_below(256),
                                                     rand32()[20:0], rand32()[2:0]), 32'hFFFF_FFFF));
        end
      end
    end
    cycles(120);
    foreach (rsp_ready_mode[port]) rsp_ready_mode[port] = READY_HIGH;
    wait_idle();
    for (int port = 0; port < PORTS; port++) begin
      string order;
      bit in_turn;
      int count;
      slice_watch[port] = 0;
      order = "";
      foreach (slice_order[port][i]) order = {order, $sformatf(" %0d", slice_order[port][i])};
      count = slice_order[port].size();
      in_turn = count == 18;

      // Between two answers of a slice, every slice answered later
      for (int i = 0; i < count && in_turn; i++) begin
        int next;
        if (slice_order[port][i] == (port + 4) % SLICES) continue;
        next = -1;
        for (int j = i + 1; j < count && next < 0; j++) begin
          if (slice_order[port][j] == slice_order[port][i]) next = j;
        end
        if (next < 0) continue;
        for (int later = next + 1; later < count; later++) begin
          bit between;
          between = slice_order[port][later] == slice_order[port][i];
          for (int j = i + 1; j < next; j++) begin
            if (slice_order[port][j] == slice_order[port][later]) between = 1;
          end
          if (!between) in_turn = 0;
        end
      end
      if (!in_turn) fail($sformatf("port %0d answered its slices out of turn:%s", port, order));
    end
  endtask

  // ==========================================================================
  // Run: parity
  // ==========================================================================

  // The macro model wakes once a time step, so each flip gets its own step
  task automatic flip_bit(int slice, int bank, int way, int set, int position);
    sf_mem_inject_pkg::flip(slice, bank, way, set, position);
    model.flip(set_index_of(make_region(slice, bank, set, 0, 0)), way);
    #(SKEW);
  endtask

  task automatic run_parity();
    int slice;
    int bank;
    int set;
    int index;
    int other;
    bit [35:0] regions [8];
    bit [35:0] block [4];
    start_up();
    ahb_write(REG_IRQ_STATUS, 32'h1F);
    ahb_write(REG_IRQ_ENABLE, 32'h08);
    slice = 2;
    bank = 1;
    set = 8'h35;
    index = set_index_of(make_region(slice, bank, set, 0, 0));
    for (int i = 0; i < 8; i++) regions[i] = region_in(slice, bank, set, i, 0);

    // Three entries, then a flipped bit in way 1
    for (int i = 0; i < 3; i++) send(0, build(OP_FILL, i[1:0], regions[i], 32'h0000_0011 << i));
    wait_idle();
    lookup_all_ports(regions[1]);
    wait_idle();
    check_counters("parity before");
    if (ahb_irq !== 1'b0) fail("ahb_irq high before any parity error");
    flip_bit(slice, bank, 1, set, 45);
    cycles(2);

    // Every lookup of the set answers LOCKED
    lookup_all_ports(regions[0]);
    lookup_all_ports(regions[1]);
    lookup_all_ports(regions[7], 32'h8000_0000);
    wait_idle();
    repeat (4) @(posedge hclk);
    expect_register(REG_IRQ_STATUS, 32'h08, 32'h08);
    if (ahb_irq !== 1'b1) fail("ahb_irq low after a parity error");

    // Fills and releases leave the locked way alone
    send(0, build(OP_FILL, 3, regions[3], 32'h0000_1000));
    send(0, build(OP_FILL, 0, regions[4], 32'h0000_2000));
    send(0, build(OP_RELEASE, 1, regions[1], 0));
    send(0, build(OP_RELEASE, 2, regions[2], 0));
    send(0, build(OP_FILL, 1, regions[5], 32'h0000_4000));
    send(0, build(OP_FILL, 2, regions[5] | 36'd1, 32'h0000_8000));
    wait_idle();
    lookup_all_ports(regions[4]);
    wait_idle();

    // The log and the counter; a snapshot with nothing new clears the log
    check_counters("parity after");
    check_counters("parity cleared");
    ahb_write(REG_IRQ_STATUS, 32'h08);
    repeat (2) @(posedge hclk);
    if (ahb_irq !== 1'b0) fail("ahb_irq still high after IRQ_STATUS was cleared");

    // The log gives slice, bank, set and way exactly, also in the low slices
    // and at the highest way. Each error is logged alone.
    begin
      int spots [4][4] = '{'{0, 0, 8'h34, WAYS - 1}, '{1, 1, 8'hC2, 0}, '{3, 0, 8'h5A, 2}, '{0, 1, 8'h01, 3}};
      foreach (spots[i]) begin
        flip_bit(spots[i][0], spots[i][1], spots[i][3], spots[i][2], 13 + 11 * i);
        single(i, build(OP_LOOKUP, 0, region_in(spots[i][0], spots[i][1], spots[i][2], 0, 0), 32'h1));
        check_counters($sformatf("parity log %0d", i));
      end
    end

    // Every way locked: a fill answers LOCKED and writes nothing
    for (int way = 0; way < WAYS; way++) begin
      if (way != 1) flip_bit(slice, bank, way, set, way * 7 + 3);
    end
    send(1, build(OP_FILL, 1, regions[6], 32'h1));
    send(1, build(OP_RELEASE, 3, regions[3], 0));
    lookup_all_ports(regions[6]);
    wait_idle();

    // A flip in an empty word, and a merge beside locked ways
    other = set_index_of(make_region(4, 0, 8'h90, 0, 0));
    for (int i = 0; i < 4; i++) block[i] = make_region(4, 0, 8'h90, 21'h0_0777, i[2:0]);
    send(2, build(OP_FILL, 0, block[0], 32'h1));
    send(2, build(OP_FILL, 1, block[1], 32'h2));
    send(2, build(OP_FILL, 2, make_region(4, 0, 8'h90, 21'h0_0888, 0), 32'h4));
    wait_idle();
    flip_bit(4, 0, 3, 8'h90, 39);
    flip_bit(4, 0, 1, 8'h90, 2);
    send(2, build(OP_FILL, 3, block[2], 32'h8));
    send(2, build(OP_FILL, 3, block[3], 32'h10));
    send(2, build(OP_FILL, 0, make_region(4, 0, 8'h90, 21'h0_0999, 0), 32'h20));
    lookup_all_ports(block[2]);
    wait_idle();
    check_counters("parity locked");

    // Updates and lookups close behind an update of a set with a locked way.
    // Way 0 holds a merged entry, so a way 1 taken for unlocked would be
    // the next victim.
    for (int spacing = 1; spacing <= 5; spacing++) begin
      int locked_set;
      longint base;
      bit [35:0] near [6];
      locked_set = 8'hA0 + spacing;
      for (int i = 0; i < 6; i++) near[i] = region_in(6, spacing & 1, locked_set, i, 0);
      send(3, build(OP_FILL, 0, near[0], 32'h1));
      send(3, build(OP_FILL, 0, near[0] | 36'd1, 32'h2));
      send(3, build(OP_FILL, 1, near[1], 32'h4));
      send(3, build(OP_FILL, 2, near[2], 32'h8));
      send(3, build(OP_FILL, 3, near[3], 32'h10));
      wait_idle();
      flip_bit(6, spacing & 1, 1, locked_set, 50);
      base = cycle + 8;
      send(3, build(OP_FILL, 1, near[4], 32'h20), base);
      send(3, build(OP_FILL, 2, near[5], 32'h40), base + spacing);
      send(1, build(OP_LOOKUP, 0, near[2], 32'hFF), base + spacing);
      send(2, build(OP_LOOKUP, 0, near[4], 32'hFF), base + spacing + 1);
      send(3, build(OP_RELEASE, 1, near[1], 0), base + 2 * spacing);
      wait_idle();
      lookup_all_ports(near[5]);
      wait_idle();
    end
    check_counters("parity spacing");

    // A power cycle sweeps the locks away
    go_off();
    wake();
    lookup_all_ports(regions[1]);
    lookup_all_ports(block[2]);
    send(3, build(OP_FILL, 2, regions[1], 32'h4));
    wait_idle();
    lookup_all_ports(regions[1]);
    wait_idle();
    check_counters("parity after a power cycle");
  endtask

  // ==========================================================================
  // Run: power
  // ==========================================================================

  task automatic run_power();
    bit [31:0] data;
    start_up();
    ahb_write(REG_IRQ_STATUS, 32'h1F);
    ahb_write(REG_IRQ_ENABLE, 32'h1F);
    build_block_pool(4, 3);

    // Traffic that leaves the filter populated
    set_generators(GEN_MIXED, 30);
    cycles(500);
    wait_idle();
    for (int i = 0; i < 64; i++) filled_regions.push_back(pool_region());

    // A fill in HOLD cancels the power-down
    command(CMD_HOLD);
    repeat (4) @(posedge hclk);
    expect_state(STATE_HOLD);
    single(1, build(OP_FILL, 1, filled_regions[0], 32'h1));
    wait_irq(IRQ_CANCELLED, 4000);
    expect_state(STATE_ON);
    if (pwr_sf_req !== 1'b1) fail("pwr_sf_req fell on a cancelled power-down");

    // HOLD, then SLEEP in mid-traffic of lookups and releases
    regulator_fall = 200;
    for (int i = 0; i < 24; i++) pool_lookups.push_back(filled_regions[i]);
    for (int i = 0; i < 64; i++) begin
      bit [35:0] region;
      int slice;
      slice = rand_below(SLICES);
      region = make_region(slice, rand_below(2), rand_below(256), 21'h1_F000 + i, 0);
      pool_releases.push_back(region);
      pool_release_groups.push_back(rand32()[1:0]);
      send(slice % PORTS, build(OP_FILL, pool_release_groups[i], region, 32'h1));
    end
    wait_idle();
    set_generators(GEN_DRAIN);
    cycles(100);
    command(CMD_HOLD);
    cycles(100);
    model.start_off_window();
    model.drop_duties();
    command(CMD_SLEEP);
    cycles(150);
    wait_idle(6000);
    wait_irq(IRQ_SLEEP_DONE, 20000);
    wait_pwr(1, 1'b0);
    cycles(20);
    expect_register(REG_STATUS, 32'h4, 32'h6);
    if (pwr_sf_req !== 1'b0) fail("pwr_sf_req high with the slices off");
    expect_state(STATE_OFF);

    // Lookups and releases while off are answered OFF
    model.must_off = 1;
    // Releases of one set leave from one port, as the bench rule asks
    for (int i = 0; i < 32; i++) begin
      if (i % 3 == 2) begin
        send(set_index_of(filled_regions[i]) % PORTS, build(OP_RELEASE, rand32()[1:0], filled_regions[i], 0));
      end else begin
        send(i % PORTS, build(OP_LOOKUP, rand32()[1:0], filled_regions[i], 32'hFFFF_FFFF));
      end
    end
    wait_idle();

    // A fill wakes the slices; lookups beside it wait or answer OFF
    model.must_off = 0;
    send(2, build(OP_FILL, 0, filled_regions[40], 32'h1));
    for (int i = 0; i < 12; i++) send(i % 2, build(OP_LOOKUP, 0, filled_regions[i + 1], 32'hFFFF_FFFF), cycle + 40 * i);
    wait_irq(IRQ_WAKE_DONE, 20000);
    wait_idle();
    model.end_off_window();
    expect_register(REG_STATUS, 32'h2, 32'h6);

    // Every lookup after the sweep misses, but for the fill that woke it
    foreach (filled_regions[i]) send(i % PORTS, build(OP_LOOKUP, 0, filled_regions[i], 32'hFFFF_FFFF));
    wait_idle();

    // Fills in DRAIN and in DOWN, with an acknowledge that falls slowly. A
    // victim without its acknowledge holds the controller in DRAIN.
    regulator_fall = 600;
    set_generators(GEN_MIXED, 40);
    cycles(200);
    wait_idle();
    ack_hold = 1;
    for (int b = 0; b < 8; b++) send(0, build(OP_FILL, b[1:0], region_in(3, 0, 77, b, 0), 32'h1));
    wait_victim();
    wait_idle(8000, 0);
    command(CMD_HOLD);
    repeat (4) @(posedge hclk);
    model.start_off_window();
    model.drop_duties();
    command(CMD_SLEEP);
    expect_state(STATE_DRAIN);
    send(3, build(OP_FILL, 2, make_region(7, 1, 200, 21'h0_5555, 0), 32'hF));
    cycles(60);
    ack_hold = 0;
    release_acks(held_acks.size());
    wait_pwr(0, 1'b0);
    cycles(30);
    send(1, build(OP_FILL, 3, make_region(6, 0, 201, 21'h0_5555, 0), 32'hF0));
    wait_irq(IRQ_WAKE_DONE, 40000);
    wait_idle();
    model.end_off_window();
    lookup_all_ports(make_region(7, 1, 200, 21'h0_5555, 0));
    lookup_all_ports(make_region(6, 0, 201, 21'h0_5555, 0));
    wait_idle();
    ahb_write(REG_IRQ_STATUS, 32'h1F);

    // SLEEP, then WAKE with port 0 offering a lookup in every cycle from
    // the command to ON, so one is waiting when slice_rst_n ends
    regulator_fall = 30;
    go_off();
    lookup_all_ports(filled_regions[40]);
    send(1, build(OP_RELEASE, 0, filled_regions[40], 0));
    wait_idle();
    gen_mode[0] = GEN_LOOKUPS;
    wake();
    gen_mode[0] = GEN_NONE;
    lookup_all_ports(filled_regions[40]);
    wait_idle();
    ahb_read(REG_IRQ_STATUS, data);
    ahb_write(REG_IRQ_STATUS, 32'h1F);
    repeat (2) @(posedge hclk);
    if (ahb_irq !== 1'b0) fail("ahb_irq high with IRQ_STATUS cleared");
  endtask

  // ==========================================================================
  // Run: isolation
  // ==========================================================================

  // No port can make a sweep fail, so this run asks the isolation hook to
  // hold one slice's sweep_done low through a wake, and while the slice is
  // isolated to drive its other outputs active. The clamps must keep every
  // one of them from the top. Without the hook the sweep passes and the
  // run fails.
  localparam int ISOLATED = 5;

  task automatic expect_isolated(bit [7:0] mask);
    bit [31:0] data;
    snapshot(data);
    if (data[15:8] != mask) fail($sformatf("isolated mask %02h, expected %02h", data[15:8], mask));
  endtask

  // Requests for the isolated slice from every port, next to traffic of
  // the other slices
  task automatic isolated_requests(bit [35:0] regions [8]);
    foreach (regions[i]) begin
      send(i % PORTS, build(OP_LOOKUP, 0, regions[i], 32'hFFFF_FFFF));
      send((i + 1) % PORTS, build(OP_FILL, 2, regions[i] ^ 36'h0_0010_0000, 32'h3));
      send((i + 1) % PORTS, build(OP_RELEASE, i[1:0], regions[i], 0));
      send((i + 2) % PORTS, build(i % 2 ? OP_RSVD : OP_LOOKUP, 0, regions[i], 32'h0));
      send(i % PORTS, build(OP_LOOKUP, 0, make_region(i, i & 1, 8'h41 + i, 21'h0_3C3C, 0), 32'hFFFF_FFFF));
    end
    wait_idle();
  endtask

  // Active slice outputs stay behind the closed clamps: no victim, no
  // response, no merge or parity count, and a drain that finishes
  task automatic clamps_hold(string label);
    sf_mem_inject_pkg::outputs_active = 1'b1;
    set_generators(GEN_MIXED, 40);
    cycles(300);
    wait_idle();
    check_counters(label);
    go_off();
    sf_mem_inject_pkg::outputs_active = 1'b0;
  endtask

  task automatic run_isolation();
    bit [35:0] regions [8];
    start_up();
    ahb_write(REG_IRQ_STATUS, 32'h1F);
    ahb_write(REG_IRQ_ENABLE, 32'h1F);
    build_block_pool(4, 3);
    set_generators(GEN_MIXED, 30);
    cycles(300);
    wait_idle();
    for (int i = 0; i < 8; i++) regions[i] = make_region(ISOLATED, i & 1, 8'h40 + i, 21'h0_3C3C, i[2:0]);
    foreach (regions[i]) send(i % PORTS, build(OP_FILL, i[1:0], regions[i], 32'h1 << i));
    wait_idle();

    // One wake with sweep_done held low
    regulator_fall = 20;
    sf_mem_inject_pkg::hold_sweep_done = 1'b1;
    go_off();
    model.isolated[ISOLATED] = 1'b1;
    wake();
    sf_mem_inject_pkg::hold_sweep_done = 1'b0;
    expect_register(REG_IRQ_STATUS, 32'd1 << IRQ_SWEEP, 32'h1F);
    if (ahb_irq !== 1'b1) fail("ahb_irq low after a sweep error");
    expect_isolated(8'd1 << ISOLATED);
    expect_register(REG_STATUS, 32'h2, 32'h6);
    isolated_requests(regions);
    clamps_hold("isolated slice");
    expect_register(REG_IRQ_STATUS, 32'd1 << IRQ_SWEEP, 32'h1F);
    ahb_write(REG_IRQ_STATUS, 32'h1F);

    // A good sweep later keeps the slice isolated and reports no error
    wake();
    expect_register(REG_IRQ_STATUS, 0, 32'd1 << IRQ_SWEEP);
    expect_isolated(8'd1 << ISOLATED);
    isolated_requests(regions);
    clamps_hold("isolated after a good sweep");
    wake();

    // rst_sf_n ends the isolation, and the slice serves again
    pulse_sf_reset(0.4, SF_RESET_MIN);
    after_sf_reset();
    expect_isolated(8'd0);
    foreach (regions[i]) send(i % PORTS, build(OP_FILL, i[1:0], regions[i], 32'h1 << i));
    wait_idle();
    foreach (regions[i]) send((i + 3) % PORTS, build(OP_LOOKUP, 0, regions[i], 32'hFFFF_FFFF));
    wait_idle();
    swept_sets_miss(ISOLATED, 16);
    check_counters("isolation ended");
  endtask

  // ==========================================================================
  // Run: reset_sf
  // ==========================================================================

  // Bring the controller into a power state. UP and SWEEP follow a reset
  // in OFF, so the three are reached in one power-up.
  task automatic reach_state(int state);
    case (state)
      STATE_HOLD: begin
        command(CMD_HOLD);
        repeat (4) @(posedge hclk);
      end
      STATE_DRAIN: begin
        // A victim without its acknowledge keeps the drain waiting
        ack_hold = 1;
        for (int b = 0; b < 8; b++) send(0, build(OP_FILL, b[1:0], region_in(4, 1, 9, b, 0), 32'h1));
        wait_victim();
        wait_idle(8000, 0);
        command(CMD_HOLD);
        repeat (4) @(posedge hclk);
        model.start_off_window();
        model.drop_duties();
        command(CMD_SLEEP);
        cycles(40);
      end
      STATE_DOWN: begin
        regulator_fall = 500;
        command(CMD_HOLD);
        repeat (4) @(posedge hclk);
        model.start_off_window();
        model.drop_duties();
        command(CMD_SLEEP);
        wait_pwr(0, 1'b0);
        cycles(20);
      end
      STATE_OFF: begin
        go_off();
        regulator_rise = 400;
      end
      STATE_UP: begin
        wait_pwr(0, 1'b1);
        cycles(20);
      end
      STATE_SWEEP: begin
        regulator_rise = 20;
        wait_pwr(1, 1'b1);
        cycles(200);
      end
      default: ;
    endcase
    expect_state(state);
  endtask

  // Lookups of the low sets of both banks of a slice after a power-up. The
  // macros hold garbage after the rail was off, so a set that the sweep
  // left out answers LOCKED or hits.
  task automatic swept_sets_miss(int slice, int count = 64);
    for (int set = 0; set < count; set++) begin
      send(set % PORTS, build(OP_LOOKUP, 0, make_region(slice, set & 1, set, rand32()[20:0], rand32()[2:0]),
                              32'hFFFF_FFFF));
    end
    wait_idle();
  endtask

  task automatic run_reset_sf();
    real phases [3] = '{0.1, 0.45, 0.8};
    start_up();
    ahb_write(REG_IRQ_ENABLE, 32'h15);
    build_block_pool(4, 3);
    bi_ready_mode = READY_RANDOM;
    bi_ready_pct = 50;

    // In mid-traffic at several phases of the clock
    foreach (phases[i]) begin
      set_generators(GEN_MIXED, 40);
      cycles(120 + rand_below(80));
      pulse_sf_reset(phases[i], 4 + i);
      expect_register(REG_IRQ_ENABLE, 32'h15, 32'h1F);
      after_sf_reset();
    end

    // In every power state
    for (int state = STATE_HOLD; state <= STATE_SWEEP; state++) begin
      if (state <= STATE_OFF) begin
        set_generators(GEN_MIXED, 50);
        cycles(60);
        wait_idle();
      end
      reach_state(state);
      pulse_sf_reset(0.3, 5);
      ack_hold = 0;
      if (state < STATE_OFF || state == STATE_SWEEP) after_sf_reset();
      if (state == STATE_SWEEP) begin
        swept_sets_miss(2);
        swept_sets_miss(5);
      end
      regulator_fall = 20;
    end
    sf_reset_in_ack_rise();
    sf_reset_in_wake_event();
    set_generators(GEN_MIXED, 40);
    cycles(300);
    wait_idle();
    check_counters("reset_sf");
  endtask

  task automatic assert_sf_reset(real phase, int length);
    #(phase * clk_period);
    rst_sf_n = 1'b0;
    bench_sf_reset();
    repeat (length) @(posedge clk_sf);
    #(0.5 * clk_period);
    release_sf_reset();
  endtask

  // rst_sf_n in each cycle from the regulator's acknowledge rising in UP,
  // through its capture in hclk and synchronisation, to SWEEP. Each reset
  // restarts UP, so the next rise follows without a sweep.
  task automatic sf_reset_in_ack_rise();
    pulse_sf_reset(0.3, SF_RESET_MIN, 0);
    for (int offset = 0; offset <= 24; offset++) begin
      wait_pwr(1, 1'b0);
      wait_pwr(1, 1'b1);
      repeat (offset) @(posedge clk_sf);
      assert_sf_reset(0.3, SF_RESET_MIN);
    end
    after_sf_reset();
    swept_sets_miss(1, 16);
  endtask

  // rst_sf_n in each cycle of the wake-done event's transfer to hclk. The
  // event starts when the held lookups of port 0 pass at ON, and each reset
  // starts the next wake, whose event the next offset cuts.
  task automatic sf_reset_in_wake_event();
    bit [31:0] data;
    ahb_write(REG_IRQ_STATUS, 32'h1F);
    pulse_sf_reset(0.6, SF_RESET_MIN, 0);
    for (int offset = 0; offset <= 20; offset++) begin
      longint start;
      longint taken;
      taken = accepted[0];
      for (int i = 0; i < 3; i++) send(0, build(OP_LOOKUP, 0, random_region(), 32'hFFFF_FFFF));
      start = cycle;

      // Two lookups fill the port's skid buffer, and the third waits for ON
      while (accepted[0] < taken + 2 || fab_req_ready[0] !== 1'b0) begin
        @(posedge clk_sf);
        if (cycle - start > 400) begin
          fail("port 0 did not hold its lookups during a wake");
          break;
        end
      end
      while (fab_req_ready[0] !== 1'b1) begin
        @(posedge clk_sf);
        if (cycle - start > 4000) begin
          fail("the held lookups did not pass after a wake");
          break;
        end
      end
      if (offset == 0) $display("NOTE port 0 ready again %0d cycles after the reset", cycle - sf_release_cycle);
      repeat (offset) @(posedge clk_sf);
      assert_sf_reset(0.3, SF_RESET_MIN);
    end
    after_sf_reset();

    // Only wake-done events occurred
    ahb_read(REG_IRQ_STATUS, data);
    if ((data & 32'h1D) != 0) fail($sformatf("IRQ_STATUS %02h after resets cut wake events", data));
  endtask

  // ==========================================================================
  // Run: reset_h
  // ==========================================================================

  // hresetn a number of clk_sf cycles after a command is written
  task automatic ahb_reset_in_crossing(int code, int offset);
    command(code);
    repeat (offset) @(posedge clk_sf);
    #(0.3 * clk_period);
    hresetn = 1'b0;
    repeat (4) @(posedge hclk);
    #(0.5 * hclk_period);
    hresetn = 1'b1;
    repeat (3) @(posedge hclk);
  endtask

  task automatic run_reset_h();
    longint start;
    int span;
    bit [31:0] state;
    start_up();
    build_block_pool(4, 3);
    ahb_write(REG_IRQ_ENABLE, 32'h1F);

    // Slices on, traffic running, counts in the SNAP registers
    set_generators(GEN_MIXED, 50);
    cycles(150);
    wait_not_busy();
    command(CMD_SNAPSHOT);
    wait_not_busy();
    model.snapshot_taken();
    expect_register(REG_SNAP_STATE, STATE_ON, 32'h7);
    watch_req = 1;
    watch_value = 1'b1;
    pulse_ahb_reset(0.3, 6, 32'h0A);
    cycles(50);
    command(CMD_SNAPSHOT);
    wait_not_busy();
    model.snapshot_taken();
    pulse_ahb_reset(0.6, 4, 32'h15);
    wait_idle();
    expect_register(REG_STATUS, 32'h2, 32'h7);
    expect_register(REG_CMD, 0);
    expect_register(8'h30, 0);
    expect_register(8'hFC, 0);
    check_counters("hresetn on");

    // Each cycle of a snapshot crossing
    start = cycle;
    command(CMD_SNAPSHOT);
    wait_not_busy();
    span = int'(cycle - start);
    $display("NOTE SNAPSHOT round trip %0d cycles", span);
    for (int offset = 0; offset <= span; offset++) begin
      ahb_reset_in_crossing(CMD_SNAPSHOT, offset);
      command(CMD_SNAPSHOT);
      wait_not_busy();
      expect_register(REG_SNAP_LOOKUPS, model.count_lookups);
    end
    check_counters("hresetn in snapshots");

    // Each cycle of a command crossing: HOLD is taken once or not at all
    for (int offset = 0; offset <= span; offset++) begin
      ahb_reset_in_crossing(CMD_HOLD, offset);
      snapshot(state);
      if (state[2:0] == STATE_HOLD) begin
        single(offset % PORTS, build(OP_FILL, 1, random_region(), 32'h1));
        expect_state(STATE_ON);
      end else if (state[2:0] != STATE_ON) begin
        fail($sformatf("power state %0d after hresetn cut a HOLD", state[2:0]));
      end
    end
    watch_req = 0;
    ahb_reset_in_cancel_event(span);

    // Slices off
    ahb_write(REG_IRQ_STATUS, 32'h1F);
    regulator_fall = 40;
    go_off();
    watch_req = 1;
    watch_value = 1'b0;
    pulse_ahb_reset(0.7, 5, 32'h11);
    cycles(200);
    expect_register(REG_STATUS, 32'h4, 32'h7);
    expect_state(STATE_OFF);
    watch_req = 0;
    lookup_all_ports(random_region());
    wait_idle();
    wake();
    set_generators(GEN_MIXED, 50);
    cycles(200);
    wait_idle();
    check_counters("hresetn off");
    ahb_reset_in_ack();
  endtask

  task automatic pulse_ahb_reset_at(real phase);
    #(phase * clk_period);
    hresetn = 1'b0;
    repeat (AHB_RESET_MIN) @(posedge hclk);
    #(0.5 * hclk_period);
    hresetn = 1'b1;
    repeat (3) @(posedge hclk);
  endtask

  // hresetn in each cycle of the cancel event's transfer to hclk, counted
  // from the cycle in which the FILL that cancels is accepted. The event
  // may be lost, another must never appear, and the next one is reported.
  task automatic ahb_reset_in_cancel_event(int span);
    bit [31:0] data;
    for (int offset = 0; offset <= span; offset++) begin
      longint start;
      ahb_write(REG_IRQ_STATUS, 32'h1F);
      command(CMD_HOLD);
      repeat (4) @(posedge hclk);
      start = accepted[offset % PORTS];
      send(offset % PORTS, build(OP_FILL, 2, make_region(offset % SLICES, 0, 8'hB0 + offset, 21'h0_4E4E, 0), 32'h1));
      while (accepted[offset % PORTS] == start) @(posedge clk_sf);
      repeat (offset) @(posedge clk_sf);
      pulse_ahb_reset_at(0.3);
      wait_idle();
      ahb_read(REG_IRQ_STATUS, data);
      if ((data & ~(32'd1 << IRQ_CANCELLED)) != 0) begin
        fail($sformatf("IRQ_STATUS %02h after hresetn cut a cancel event", data));
      end
      expect_state(STATE_ON);
    end
    command(CMD_HOLD);
    repeat (4) @(posedge hclk);
    single(0, build(OP_FILL, 1, make_region(3, 1, 8'hAF, 21'h0_4E4E, 0), 32'h1));
    wait_irq(IRQ_CANCELLED, 4000);
  endtask

  // hresetn in each cycle around the acknowledge falling in DOWN and rising
  // in UP, one offset each power cycle. The controller's view of
  // pwr_sf_ack and pwr_sf_req must not change.
  task automatic ahb_reset_in_ack();
    regulator_fall = 40;
    regulator_rise = 40;
    for (int offset = 0; offset < 8; offset++) begin
      command(CMD_HOLD);
      repeat (4) @(posedge hclk);
      model.start_off_window();
      model.drop_duties();
      command(CMD_SLEEP);
      wait_pwr(0, 1'b0);
      wait_pwr(1, 1'b0);
      repeat (offset) @(posedge clk_sf);
      pulse_ahb_reset_at(0.4);
      model.must_off = 1;
      cycles(40);
      expect_state(STATE_OFF);
      model.must_off = 0;
      command(CMD_WAKE);
      wait_pwr(1, 1'b1);
      repeat (offset) @(posedge clk_sf);
      pulse_ahb_reset_at(0.4);
      wait_irq(IRQ_WAKE_DONE, 20000);
      model.end_off_window();
      expect_register(REG_STATUS, 32'h2, 32'h7);
      lookup_all_ports(random_region());
      wait_idle();
    end
  endtask

  // ==========================================================================
  // Run: reset_min
  // ==========================================================================

  task automatic run_reset_min();
    longint start;
    int span;
    start_up(1);
    build_block_pool(4, 3);

    // rst_sf_n alone
    set_generators(GEN_MIXED, 50);
    cycles(100);
    pulse_sf_reset(0.45, SF_RESET_MIN);
    after_sf_reset();

    // hresetn alone
    set_generators(GEN_MIXED, 50);
    cycles(100);
    command(CMD_SNAPSHOT);
    wait_not_busy();
    model.snapshot_taken();
    watch_req = 1;
    watch_value = 1'b1;
    pulse_ahb_reset(0.55, AHB_RESET_MIN, 32'h03);
    watch_req = 0;
    wait_idle();

    // Both together
    set_generators(GEN_MIXED, 50);
    cycles(100);
    fork
      pulse_sf_reset(0.2, SF_RESET_MIN);
      begin
        #(1.3 * clk_period);
        hresetn = 1'b0;
        repeat (AHB_RESET_MIN) @(posedge hclk);
        #(0.5 * hclk_period);
        hresetn = 1'b1;
      end
    join
    after_sf_reset();

    // rst_sf_n in each cycle of a snapshot crossing
    start = cycle;
    command(CMD_SNAPSHOT);
    wait_not_busy();
    span = int'(cycle - start);
    $display("NOTE SNAPSHOT round trip %0d cycles", span);
    for (int offset = 0; offset <= span; offset++) begin
      command(CMD_SNAPSHOT);
      repeat (offset) @(posedge clk_sf);
      #(0.2 * clk_period);
      rst_sf_n = 1'b0;
      bench_sf_reset();
      repeat (SF_RESET_MIN) @(posedge clk_sf);
      #(0.4 * clk_period);
      release_sf_reset();
      wait_not_busy();
      command(CMD_SNAPSHOT);
      wait_not_busy();
      expect_register(REG_SNAP_LOOKUPS, 0);
      expect_register(REG_SNAP_FILLS, 0);
    end
    after_sf_reset();
    set_generators(GEN_MIXED, 50);
    cycles(200);
    wait_idle();
    check_counters("reset_min");
    test_mode_in_reset();
  endtask

  // test_mode raised while both resets are held: pwr_sf_req stays high, and
  // the filter starts as usual once test_mode falls and the resets end
  task automatic test_mode_in_reset();
    @(posedge clk_sf);
    #(0.3 * clk_period);
    rst_sf_n = 1'b0;
    hresetn = 1'b0;
    bench_sf_reset();
    cycles(4);
    test_mode = 1'b1;
    cycles(24);
    if (pwr_sf_req !== 1'b1) fail("pwr_sf_req low under test_mode");
    test_mode = 1'b0;
    fork
      begin
        repeat (SF_RESET_MIN) @(posedge clk_sf);
        #(0.5 * clk_period);
        release_sf_reset();
      end
      begin
        repeat (AHB_RESET_MIN) @(posedge hclk);
        #(0.5 * hclk_period);
        hresetn = 1'b1;
      end
    join
    repeat (4) @(posedge hclk);
    after_sf_reset();
    set_generators(GEN_MIXED, 50);
    cycles(200);
    wait_idle();
    check_counters("after test_mode");
  endtask

  // ==========================================================================
  // Run: random
  // ==========================================================================

  task automatic run_random();
    bit [31:0] state;
    start_up();
    build_block_pool(6, 3);
    bi_ready_mode = READY_RANDOM;
    bi_ready_pct = backpressure ? 35 : 80;
    ack_delay_min = 2;
    ack_delay_max = backpressure ? 120 : 40;
    if (backpressure) foreach (rsp_ready_mode[port]) rsp_ready_mode[port] = READY_RANDOM;
    for (int segment = 0; segment < 6; segment++) begin
      set_generators(GEN_MIXED, 30 + 5 * segment);
      cycles(200 + rand_below(200));
      case (rand_below(4))
        0: check_counters_in_traffic();
        1: begin
          command(CMD_HOLD);
          wait_irq(IRQ_CANCELLED, 4000);
          snapshot(state);
          if (state[2:0] != STATE_ON) fail($sformatf("power state %0d after a cancelled HOLD", state[2:0]));
        end
        2: begin
          wait_idle();
          check_counters($sformatf("random segment %0d", segment));
        end
        default: cycles(100);
      endcase
      if (segment == 3) begin
        pulse_sf_reset(0.05 + 0.1 * rand_below(9), 4 + rand_below(4));
        after_sf_reset();
      end
    end
    wait_idle();
    $display("NOTE merges at step 3 %0d, at step 4 %0d, victims %0d, hits %0d",
             model.stat_merges_step3, model.stat_merges_step4, model.stat_victims, model.stat_hits);
    check_counters("random");
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    $timeformat(-9, 3, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    backpressure = $test$plusargs("backpressure");
    trace = $test$plusargs("trace");

    // hclk drifts against clk_sf by up to 4 ps a cycle
    for (int i = 0; i < test_name.len(); i++) rng_state = rng_state * 31 + test_name[i];
    rng_state ^= 64'(seed) * 64'hD6E8_FEB8_6659_FD93;
    for (int i = 0; i < 8; i++) void'(rand32());
    hclk_offset = 0.15 + 0.1 * rand_below(37);
    hclk_period = 4.0 * (1.0 + 0.0005 * (rand_below(5) - 2));

    model = new();
    cycle = 0;
    errors = 0;
    drivers_on = 0;
    sf_in_reset = 1;
    sf_release_cycle = -10;
    ahb_free_at = -1.0;
    hclk_edges = 0;
    ahb_release_edge = 0;
    ahb_reset_edge = 0;
    bi_ready_mode = READY_HIGH;
    bi_ready_pct = 50;
    ack_hold = 0;
    ack_delay_min = 4;
    ack_delay_max = 24;
    regulator_rise = 20;
    regulator_fall = 20;
    regulator_checks = 0;
    watch_req = 0;
    pwr_sf_ack = 1'b0;
    pwr_ack_next = 1'b0;
    bi_ready = 1'b0;
    bi_ready_next = 1'b0;
    bi_ack_valid = 1'b0;
    ack_valid_next = 1'b0;
    bi_ack_id = 0;
    ack_id_next = 0;
    ahb_hsel = 1'b0;
    ahb_haddr = 0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = 0;
    for (int port = 0; port < PORTS; port++) begin
      fab_req_valid[port] = 1'b0;
      req_valid_next[port] = 1'b0;
      fab_req_data[port] = 0;
      req_data_next[port] = 0;
      fab_rsp_ready[port] = 1'b1;
      rsp_ready_next[port] = 1'b1;
      rsp_ready_mode[port] = READY_HIGH;
      gen_mode[port] = GEN_NONE;
      gen_slice[port] = -1;
      gen_bank[port] = -1;
      id_counter[port] = 0;
    end

    $display("NOTE test %s seed %0d clk_sf %0.3f ns hclk %0.4f ns offset %0.2f ns",
             test_name, seed, clk_period, hclk_period, hclk_offset);

    fork
      forever begin
        #(clk_period / 2.0) clk_sf = 1'b0;
        #(clk_period / 2.0 - SKEW) -> clk_sample;
        #(SKEW) clk_sf = 1'b1;
      end
      begin
        #(hclk_offset);
        forever begin
          #(hclk_period / 2.0 - SKEW) -> hclk_sample;
          #(SKEW) hclk = 1'b1;
          #(hclk_period / 2.0) hclk = 1'b0;
        end
      end
    join_none

    case (test_name)
      "workload":  begin max_cycles = 20000;  run_workload();  end
      "ordering":  begin max_cycles = 30000;  run_ordering();  end
      "victims":   begin max_cycles = 20000;  run_victims();   end
      "evict":     begin max_cycles = 30000;  run_evict();     end
      "stream":    begin max_cycles = 20000;  run_stream();    end
      "parity":    begin max_cycles = 30000;  run_parity();    end
      "power":     begin max_cycles = 60000;  run_power();     end
      "reset_sf":  begin max_cycles = 60000;  run_reset_sf();  end
      "reset_h":   begin max_cycles = 60000;  run_reset_h();   end
      "reset_min": begin max_cycles = 60000;  run_reset_min(); end
      "random":    begin max_cycles = 30000;  run_random();    end
      "isolation": begin max_cycles = 30000;  run_isolation(); end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_idle();
    finish_run();
  end

endmodule
