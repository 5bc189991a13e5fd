diff -ruN a/tb/sf_tb.sv b/tb/sf_tb.sv
--- a/tb/sf_tb.sv
+++ b/tb/sf_tb.sv
@@ -15,6 +15,7 @@
   string  test_name     = "workload";
   int     seed          = 1;
   bit     backpressure  = 0;
+  bit     broadcast     = 0;
   bit     trace         = 0;
   real    clk_period    = 1.0;
   real    hclk_period   = 4.0;
@@ -49,6 +50,11 @@
   localparam int CMD_SLEEP    = 2;
   localparam int CMD_WAKE     = 3;
   localparam int CMD_SNAPSHOT = 4;
+  localparam int CMD_BROADCAST_ON  = 5;
+  localparam int CMD_BROADCAST_OFF = 6;
+
+  localparam int STATUS_BUSY      = 0;
+  localparam int STATUS_BROADCAST = 3;
 
   localparam int IRQ_SLEEP_DONE = 0;
   localparam int IRQ_WAKE_DONE  = 1;
@@ -223,6 +229,10 @@
   bit        rsp_hold        [PORTS];
   logic [39:0] rsp_held      [PORTS];
 
+  // Edge at which each port's output register took the answer it shows
+  realtime   last_clk_edge;
+  realtime   rsp_loaded      [PORTS];
+
   // Region pools of the generators
   bit [35:0] pool_blocks     [$];
   bit [35:0] pool_lookups    [$];
@@ -544,6 +554,7 @@
       if (rsp_hold[port] && (fab_rsp_valid[port] !== 1'b1 || fab_rsp_data[port] !== rsp_held[port])) begin
         fail($sformatf("port %0d response withdrawn or changed before its transfer", port));
       end
+      if (rst_sf_n === 1'b1 && fab_rsp_valid[port] === 1'b1 && !rsp_hold[port]) rsp_loaded[port] = last_clk_edge;
       if (rst_sf_n === 1'b1 && fab_rsp_valid[port] === 1'b1 && fab_rsp_ready[port] === 1'b1) begin
         response_t rsp;
         string problem;
@@ -570,7 +581,7 @@
           end
         end
         last_response[port] = rsp;
-        problem = model.respond(port, rsp, cycle);
+        problem = model.respond(port, rsp, cycle, rsp_loaded[port]);
         if (problem != "") fail(problem);
         answered[port]++;
       end
@@ -792,6 +803,7 @@
   end
 
   always @(posedge clk_sf) begin
+    last_clk_edge = $realtime;
     #(SKEW);
     for (int port = 0; port < PORTS; port++) begin
       fab_req_valid[port] = req_valid_next[port];
@@ -808,10 +820,47 @@
   // AHB-Lite master
   // ==========================================================================
 
+  // One process drives the bus, and the tasks below hand it their
+  // transfers. The simulator that sign-off uses copies a task into every
+  // place that calls it, and the bench with a master in each place took
+  // several times as long to compile.
+  bit          job_poll;
+  bit          job_write;
+  bit [7:0]    job_address;
+  bit [31:0]   job_data;
+  bit          job_now;
+  bit          job_mode;
+  bit          job_busy_first;
+  realtime     job_seen;
+  event        job_start;
+  event        job_done;
+
+  always begin
+    @(job_start);
+    if (job_poll) begin
+      bus_poll_status(job_mode, job_busy_first, job_seen);
+    end else begin
+      bus_transfer(job_write, job_address, job_data, job_data, job_now);
+    end
+    -> job_done;
+  end
+
+  task automatic ahb_transfer(bit write, bit [7:0] address, bit [31:0] wdata, output bit [31:0] rdata,
+                              input bit now = 0);
+    job_poll = 0;
+    job_write = write;
+    job_address = address;
+    job_data = wdata;
+    job_now = now;
+    -> job_start;
+    @(job_done);
+    rdata = job_data;
+  endtask
+
   // Starts the address phase at the next hclk edge. A transfer starts right
   // after the previous one, or else one step after an edge. HREADY is the
   // slave's own HREADYOUT, as on a bus with one slave.
-  task automatic ahb_transfer(bit write, bit [7:0] address, bit [31:0] wdata, output bit [31:0] rdata,
+  task automatic bus_transfer(bit write, bit [7:0] address, bit [31:0] wdata, output bit [31:0] rdata,
                               input bit now = 0);
     if (!now && $realtime != ahb_free_at) begin
       @(posedge hclk);
@@ -952,6 +1001,190 @@
   endtask
 
   // ==========================================================================
+  // Broadcast mode
+  // ==========================================================================
+
+  // STATUS read in every hclk cycle, each address phase in the data phase
+  // of the read before, until busy is seen low. The mode bit is checked in
+  // every read, and the first must still see busy. Returns the time of the
+  // read that saw busy low.
+  task automatic wait_busy_seen(bit mode, bit busy_first, output realtime seen);
+    job_poll = 1;
+    job_mode = mode;
+    job_busy_first = busy_first;
+    -> job_start;
+    @(job_done);
+    seen = job_seen;
+  endtask
+
+  task automatic bus_poll_status(bit mode, bit busy_first, output realtime seen, input int limit_ns = 20000);
+    bit [31:0] status;
+    bit        first;
+    realtime   start;
+    start = $realtime;
+    first = 1;
+    if ($realtime != ahb_free_at) begin
+      @(posedge hclk);
+      #(SKEW);
+    end
+    ahb_hsel = 1'b1;
+    ahb_htrans = 2'b10;
+    ahb_haddr = REG_STATUS;
+    ahb_hwrite = 1'b0;
+    @(hclk_sample);
+    if (ahb_hreadyout !== 1'b1) fail("ahb_hreadyout low in a STATUS poll");
+    @(posedge hclk);
+    #(SKEW);
+    forever begin
+      @(hclk_sample);
+      status = ahb_hrdata;
+      seen = $realtime;
+      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) fail("STATUS poll not answered OKAY without wait states");
+      if (first && busy_first && status[STATUS_BUSY] !== 1'b1) fail("STATUS.busy low in the read right after a command");
+      if (status[STATUS_BROADCAST] !== mode) fail($sformatf("STATUS reads %08h, broadcast bit %0d expected", status, mode));
+      first = 0;
+      if (status[STATUS_BUSY] !== 1'b1 || $realtime - start > limit_ns) break;
+      @(posedge hclk);
+      #(SKEW);
+    end
+    if (status[STATUS_BUSY] !== 1'b0) fail("STATUS.busy did not fall");
+
+    // The last address phase still has its data phase to run
+    @(posedge hclk);
+    #(SKEW);
+    ahb_hsel = 1'b0;
+    ahb_htrans = 2'b00;
+    ahb_haddr = rand32()[7:0];
+    @(posedge hclk);
+    #(SKEW);
+    ahb_free_at = $realtime;
+  endtask
+
+  // A broadcast command with no other command in flight. Responses loaded
+  // from the accepted write until busy is seen low may carry either setting.
+  task automatic broadcast_command(int code);
+    flag_change change;
+    realtime seen;
+    wait_not_busy();
+    command(code);
+    change = model.flag_open($realtime - SKEW, code == CMD_BROADCAST_ON);
+    wait_busy_seen(model.mode, 1'b1, seen);
+    model.flag_close(change, seen);
+    if (trace) $display("TRACE %0d command %0d, either setting from %t to %t", cycle, code, change.start, seen);
+  endtask
+
+  // Every command reloads the SNAP registers from the last snapshot, so
+  // after hresetn alone has cleared them a broadcast command brings it back
+  task automatic snap_reload(int code, int state);
+    bit [31:0] taken [8];
+    check_counters($sformatf("before command %0d", code), state);
+    for (int i = 0; i < 8; i++) ahb_read(REG_SNAP_STATE + 4 * i, taken[i]);
+    broadcast_ahb_reset(0.4, AHB_RESET_MIN, 1'b0, state == STATE_OFF ? 32'h4 : 32'h2);
+    for (int i = 0; i < 8; i++) expect_register(REG_SNAP_STATE + 4 * i, 0);
+    broadcast_command(code);
+    for (int i = 0; i < 8; i++) expect_register(REG_SNAP_STATE + 4 * i, taken[i]);
+  endtask
+
+  // A broadcast command in a power state leaves the state as it was
+  task automatic broadcast_in_state(int state, int code);
+    expect_state(state);
+    broadcast_command(code);
+    expect_register(REG_SNAP_STATE, state, 32'h7);
+    expect_state(state);
+    expect_register(REG_STATUS, model.mode << STATUS_BROADCAST, 32'hFFFF_FFF9);
+  endtask
+
+  // A second command written while the first is in flight is ignored
+  task automatic broadcast_ignored(int first, int second);
+    flag_change change;
+    bit [31:0] status;
+    realtime seen;
+    bit mode;
+    wait_not_busy();
+    mode = model.mode;
+    change = null;
+    command(first);
+    if (first == CMD_BROADCAST_ON || first == CMD_BROADCAST_OFF) begin
+      mode = first == CMD_BROADCAST_ON;
+      change = model.flag_open($realtime - SKEW, mode);
+    end
+    command(second);
+    ahb_read(REG_STATUS, status);
+    if (status[STATUS_BUSY] !== 1'b1) fail("STATUS.busy fell before the second command could be shown ignored");
+    wait_busy_seen(mode, 1'b0, seen);
+    if (change != null) model.flag_close(change, seen);
+    if (first == CMD_SNAPSHOT) model.snapshot_taken();
+  endtask
+
+  // Every port holds rsp_ready low while the mode changes. The answer in each
+  // output register was loaded before the write, those behind it after busy fell.
+  task automatic switch_while_held(int code);
+    foreach (rsp_ready_mode[port]) rsp_ready_mode[port] = READY_LOW;
+    for (int port = 0; port < PORTS; port++) begin
+      for (int i = 0; i < 6; i++) begin
+        send(port, build(i == 5 ? OP_RSVD : OP_LOOKUP, 0, make_region((2 * port + i) % SLICES, i & 1, rand_below(256),
+                                                                      rand32()[20:0], rand32()[2:0]), 32'hFFFF_FFFF));
+      end
+    end
+    cycles(60);
+    broadcast_command(code);
+    cycles(20);
+    foreach (rsp_ready_mode[port]) rsp_ready_mode[port] = READY_HIGH;
+    wait_idle();
+  endtask
+
+  task automatic switch_in_traffic(int rounds);
+    for (int round = 0; round < rounds; round++) begin
+      cycles(60 + rand_below(120));
+      broadcast_command(model.mode ? CMD_BROADCAST_OFF : CMD_BROADCAST_ON);
+    end
+  endtask
+
+  // hresetn alone with the first access right after it: a STATUS read, or a
+  // CMD 5 that sets the mode again
+  task automatic broadcast_ahb_reset(real phase, int length, bit write_first, bit [31:0] status = 32'h2);
+    flag_change change;
+    bit [31:0] data;
+    realtime seen;
+    @(posedge hclk);
+    #(phase * hclk_period);
+    ahb_reset_alone(length);
+    if (write_first) begin
+      ahb_transfer(1'b1, REG_CMD, CMD_BROADCAST_ON, data, 1'b1);
+      change = model.flag_open($realtime - SKEW, 1'b1);
+      wait_busy_seen(1'b1, 1'b1, seen);
+      model.flag_close(change, seen);
+    end else begin
+      ahb_transfer(1'b0, REG_STATUS, 0, data, 1'b1);
+      if (data !== status) fail($sformatf("STATUS reads %08h right after hresetn, %08h expected", data, status));
+    end
+  endtask
+
+  // The mode clears in the reset, and the flag within 3 cycles of its end
+  task automatic ahb_reset_alone(int length);
+    flag_change change;
+    hresetn = 1'b0;
+    change = model.flag_open($realtime, 1'b0);
+    repeat (length) @(posedge hclk);
+    #(0.5 * hclk_period);
+    hresetn = 1'b1;
+    model.flag_close(change, $realtime + 3 * clk_period);
+  endtask
+
+  // Lookups that a plain answer would give as MISS or HIT with few groups,
+  // in every slice and bank from every port
+  task automatic lookups_everywhere(int sets_per_bank);
+    for (int bank_global = 0; bank_global < SLICES * BANKS; bank_global++) begin
+      for (int i = 0; i < sets_per_bank; i++) begin
+        send((bank_global + i) % PORTS, build(i % 3 == 2 ? OP_RSVD : OP_LOOKUP, 0,
+                                              make_region(bank_global >> 1, bank_global & 1, rand_below(256),
+                                                          rand32()[20:0], rand32()[2:0]), random_sectors()));
+      end
+    end
+    wait_idle();
+  endtask
+
+  // ==========================================================================
   // Sequencing helpers
   // ==========================================================================
 
@@ -1192,6 +1425,7 @@
     longint longest;
 
     start_up();
+    if (broadcast) broadcast_command(CMD_BROADCAST_ON);
 
     // One lookup alone, from every port into every slice
     longest = 0;
@@ -2289,6 +2523,7 @@
   task automatic run_isolation();
     bit [35:0] regions [8];
     start_up();
+    if (broadcast) broadcast_command(CMD_BROADCAST_ON);
     ahb_write(REG_IRQ_STATUS, 32'h1F);
     ahb_write(REG_IRQ_ENABLE, 32'h1F);
     build_block_pool(4, 3);
@@ -2776,6 +3011,303 @@
   endtask
 
   // ==========================================================================
+  // Run: broadcast
+  // ==========================================================================
+
+  // Merged and locked entries with the flag set: HIT or LOCKED with every
+  // group, at the entry's level. A FILL into a set locked throughout still
+  // answers LOCKED with no holders.
+  task automatic locked_broadcast();
+    int slice;
+    int bank;
+    int set;
+    slice = 2;
+    bank = 1;
+    set = 8'h66;
+    for (int way = 0; way < WAYS; way++) begin
+      send(0, build(OP_FILL, way[1:0], region_in(slice, bank, set, way, 0), 32'h1 << way));
+    end
+    send(0, build(OP_FILL, 2'd3, region_in(slice, bank, set, 0, 1), 32'h0000_0100));
+    wait_idle();
+    for (int port = 0; port < PORTS; port++) begin
+      send(port, build(OP_LOOKUP, 0, region_in(slice, bank, set, 0, port % 2), 32'h8000_0000));
+      send(port, build(OP_RSVD, 0, region_in(slice, bank, set, 1, 0), 32'h0000_0002));
+      send(port, build(OP_LOOKUP, 0, region_in(slice, bank, set, 9, 0), 32'hFFFF_FFFF));
+    end
+    wait_idle();
+
+    // One way locked, then every way of the next set
+    flip_bit(slice, bank, 3, set, 17);
+    for (int way = 0; way < WAYS; way++) flip_bit(slice, bank, way, set + 1, 5 + way);
+    for (int port = 0; port < PORTS; port++) begin
+      send(port, build(OP_LOOKUP, 0, region_in(slice, bank, set, 0, 1), 32'h0000_0001));
+      send(port, build(OP_RSVD, 0, region_in(slice, bank, set, 9, 0), 32'h0000_0001));
+      send(port, build(OP_LOOKUP, 0, region_in(slice, bank, set + 1, port, 0), 32'hFFFF_FFFF));
+    end
+    wait_idle();
+    send(1, build(OP_FILL, 1, region_in(slice, bank, set + 1, 4, 0), 32'h1));
+    send(1, build(OP_RELEASE, 0, region_in(slice, bank, set, 1, 0), 0));
+    wait_idle();
+
+    // The log is read, so that no later command finds it full
+    wait_not_busy();
+    command(CMD_SNAPSHOT);
+    wait_not_busy();
+    model.snapshot_taken();
+  endtask
+
+  // Each power state, with the mode switched in it and the top's own OFF
+  // answers under the flag
+  task automatic power_states_broadcast();
+    bit [35:0] regions [8];
+    for (int i = 0; i < 8; i++) regions[i] = make_region(i, i & 1, 8'h70 + i, 21'h0_2B2B, i[2:0]);
+    foreach (regions[i]) send(i % PORTS, build(OP_FILL, i[1:0], regions[i], 32'h1 << i));
+    wait_idle();
+    broadcast_in_state(STATE_ON, CMD_BROADCAST_OFF);
+    broadcast_in_state(STATE_ON, CMD_BROADCAST_ON);
+
+    // A victim without its acknowledge will hold DRAIN
+    ack_hold = 1;
+    for (int b = 0; b < 8; b++) send(0, build(OP_FILL, b[1:0], region_in(4, 1, 9, b, 0), 32'h1));
+    wait_victim();
+    wait_idle(8000, 0);
+
+    // HOLD passes lookups to the slices
+    command(CMD_HOLD);
+    repeat (4) @(posedge hclk);
+    broadcast_in_state(STATE_HOLD, CMD_BROADCAST_OFF);
+    foreach (regions[i]) send((i + 1) % PORTS, build(OP_LOOKUP, 0, regions[i], 32'hFFFF_FFFF));
+    wait_idle(8000, 0);
+    broadcast_in_state(STATE_HOLD, CMD_BROADCAST_ON);
+    foreach (regions[i]) send((i + 2) % PORTS, build(OP_LOOKUP, 0, regions[i], 32'hFFFF_FFFF));
+    wait_idle(8000, 0);
+
+    // DRAIN, then DOWN with an acknowledge that falls slowly
+    regulator_fall = 500;
+    model.start_off_window();
+    model.drop_duties();
+    command(CMD_SLEEP);
+    cycles(40);
+    broadcast_in_state(STATE_DRAIN, CMD_BROADCAST_OFF);
+    ack_hold = 0;
+    release_acks(held_acks.size());
+    wait_pwr(0, 1'b0);
+    cycles(20);
+    broadcast_in_state(STATE_DOWN, CMD_BROADCAST_ON);
+
+    // OFF: the top answers OFF with the flag set or clear
+    wait_pwr(1, 1'b0, 1000);
+    cycles(20);
+    model.must_off = 1;
+    broadcast_in_state(STATE_OFF, CMD_BROADCAST_OFF);
+    foreach (regions[i]) send(i % PORTS, build(i % 2 ? OP_RSVD : OP_LOOKUP, 0, regions[i], 32'hFFFF_FFFF));
+    wait_idle();
+    broadcast_in_state(STATE_OFF, CMD_BROADCAST_ON);
+    foreach (regions[i]) send((i + 3) % PORTS, build(OP_LOOKUP, 0, regions[i], 32'hFFFF_FFFF));
+    wait_idle();
+    snap_reload(CMD_BROADCAST_ON, STATE_OFF);
+    ahb_write(REG_IRQ_STATUS, 32'h1F);
+
+    // UP with a slow rise, then SWEEP
+    regulator_rise = 400;
+    model.must_off = 0;
+    command(CMD_WAKE);
+    wait_pwr(0, 1'b1);
+    cycles(20);
+    broadcast_in_state(STATE_UP, CMD_BROADCAST_OFF);
+    wait_pwr(1, 1'b1, 1000);
+    cycles(200);
+    broadcast_in_state(STATE_SWEEP, CMD_BROADCAST_ON);
+    wait_irq(IRQ_WAKE_DONE, 20000);
+    model.end_off_window();
+    regulator_rise = 20;
+    regulator_fall = 20;
+
+    // After the sweep every slice answers with every group
+    lookups_everywhere(4);
+    foreach (regions[i]) send(i % PORTS, build(OP_LOOKUP, 0, regions[i], 32'hFFFF_FFFF));
+    wait_idle();
+  endtask
+
+  task automatic run_broadcast();
+    bit [31:0] data;
+    start_up();
+    ahb_write(REG_IRQ_STATUS, 32'h1F);
+    expect_register(REG_STATUS, 32'h2);
+    build_block_pool(4, 3);
+
+    // Entries of all levels, then each command with nothing in flight
+    set_generators(GEN_MERGE, 30);
+    cycles(400);
+    wait_idle();
+    snap_reload(CMD_BROADCAST_ON, STATE_ON);
+    expect_register(REG_STATUS, 32'hA);
+    for (int i = 0; i < 64; i++) send(i % PORTS, build(i % 4 == 3 ? OP_RSVD : OP_LOOKUP, 0, pool_region(), random_sectors()));
+    lookups_everywhere(2);
+    broadcast_command(CMD_BROADCAST_OFF);
+    expect_register(REG_STATUS, 32'h2);
+    for (int i = 0; i < 64; i++) send(i % PORTS, build(OP_LOOKUP, 0, pool_region(), random_sectors()));
+    wait_idle();
+    expect_register(REG_IRQ_STATUS, 0);
+
+    // On and off in mid-traffic at all four ports, also with stalled outputs
+    set_generators(GEN_MIXED, 60);
+    switch_in_traffic(4);
+    set_generators(GEN_LOOKUPS);
+    switch_in_traffic(4);
+    foreach (rsp_ready_mode[port]) rsp_ready_mode[port] = READY_RANDOM;
+    set_generators(GEN_MIXED, 70);
+    switch_in_traffic(4);
+    wait_idle();
+    foreach (rsp_ready_mode[port]) rsp_ready_mode[port] = READY_HIGH;
+    switch_while_held(CMD_BROADCAST_ON);
+    switch_while_held(CMD_BROADCAST_OFF);
+
+    // Ignored while another command is in flight
+    set_generators(GEN_LOOKUPS);
+    broadcast_ignored(CMD_SNAPSHOT, CMD_BROADCAST_ON);
+    broadcast_ignored(CMD_BROADCAST_ON, CMD_BROADCAST_OFF);
+    broadcast_ignored(CMD_SNAPSHOT, CMD_BROADCAST_OFF);
+    broadcast_ignored(CMD_BROADCAST_OFF, CMD_BROADCAST_ON);
+    wait_idle();
+    expect_register(REG_STATUS, 32'h2);
+
+    // Merged and locked entries, and every power state
+    broadcast_command(CMD_BROADCAST_ON);
+    locked_broadcast();
+    power_states_broadcast();
+    broadcast_command(CMD_BROADCAST_OFF);
+    lookups_everywhere(2);
+    check_counters("broadcast");
+  endtask
+
+  // ==========================================================================
+  // Run: broadcast_reset
+  // ==========================================================================
+
+  // rst_sf_n a number of clk_sf cycles after a broadcast command is accepted,
+  // at its minimum length, with an access in the first cycle after it
+  task automatic sf_reset_in_flag_transfer(int offset);
+    flag_change change;
+    realtime seen;
+    int code;
+    code = model.mode ? CMD_BROADCAST_OFF : CMD_BROADCAST_ON;
+    set_generators(GEN_LOOKUPS);
+    cycles(40);
+    wait_not_busy();
+    command(code);
+    change = model.flag_open($realtime - SKEW, code == CMD_BROADCAST_ON);
+    repeat (offset) @(posedge clk_sf);
+    #(0.3 * clk_period);
+    rst_sf_n = 1'b0;
+    bench_sf_reset();
+    repeat (SF_RESET_MIN) @(posedge clk_sf);
+    #(0.5 * clk_period);
+    release_sf_reset();
+    present_now(offset % PORTS, build(OP_LOOKUP, 0, random_region(), 32'hFFFF_FFFF));
+    wait_busy_seen(model.mode, 1'b0, seen);
+    model.flag_close(change, seen);
+    after_sf_reset();
+    expect_register(REG_STATUS, 32'h2 | (model.mode << STATUS_BROADCAST));
+    lookups_everywhere(1);
+  endtask
+
+  task automatic run_broadcast_reset();
+    longint start;
+    int span;
+    start_up(1);
+    build_block_pool(4, 3);
+    broadcast_command(CMD_BROADCAST_ON);
+    expect_register(REG_STATUS, 32'hA);
+
+    // rst_sf_n alone in mid-traffic. STATUS bit 3 reads 1 in the reset and
+    // after it, and every slice LOOKUP after the sweep answers every group.
+    set_generators(GEN_MIXED, 50);
+    cycles(100);
+    fork
+      pulse_sf_reset(0.45, SF_RESET_MIN);
+      begin
+        cycles(3);
+        expect_register(REG_STATUS, 32'h8, 32'h9);
+      end
+    join
+    expect_register(REG_STATUS, 32'h8, 32'h9);
+    after_sf_reset();
+    expect_register(REG_STATUS, 32'hA);
+    lookups_everywhere(4);
+    set_generators(GEN_MIXED, 40);
+    cycles(300);
+    wait_idle();
+    lookups_everywhere(2);
+
+    // A locked way after the sweep stays LOCKED
+    flip_bit(6, 0, 2, 8'h21, 30);
+    for (int port = 0; port < PORTS; port++) begin
+      send(port, build(OP_LOOKUP, 0, make_region(6, 0, 8'h21, rand32()[20:0], rand32()[2:0]), 32'hFFFF_FFFF));
+    end
+    wait_idle();
+    wait_not_busy();
+    command(CMD_SNAPSHOT);
+    wait_not_busy();
+    model.snapshot_taken();
+
+    // rst_sf_n in each cycle of the mode's transfer into clk_sf, both ways
+    for (int offset = 0; offset <= 5; offset++) sf_reset_in_flag_transfer(offset);
+    if (!model.mode) broadcast_command(CMD_BROADCAST_ON);
+
+    // hresetn alone in mid-traffic: the mode clears, and answers follow it
+    set_generators(GEN_LOOKUPS);
+    cycles(100);
+    watch_req = 1;
+    watch_value = 1'b1;
+    broadcast_ahb_reset(0.55, AHB_RESET_MIN, 1'b0);
+    cycles(100);
+    expect_register(REG_STATUS, 32'h2);
+
+    // CMD 5 as the first access after hresetn sets it again
+    broadcast_ahb_reset(0.3, AHB_RESET_MIN, 1'b1);
+    cycles(100);
+    expect_register(REG_STATUS, 32'hA);
+
+    // hresetn in each cycle of a CMD 5 crossing leaves the mode clear
+    broadcast_command(CMD_BROADCAST_OFF);
+    start = cycle;
+    broadcast_command(CMD_BROADCAST_ON);
+    span = int'(cycle - start);
+    $display("NOTE CMD 5 round trip %0d cycles", span);
+    broadcast_command(CMD_BROADCAST_OFF);
+    for (int offset = 0; offset <= span; offset++) begin
+      wait_not_busy();
+      command(CMD_BROADCAST_ON);
+      void'(model.flag_open($realtime - SKEW, 1'b1));
+      repeat (offset) @(posedge clk_sf);
+      #(0.3 * clk_period);
+      ahb_reset_alone(AHB_RESET_MIN);
+      repeat (3) @(posedge hclk);
+      expect_register(REG_STATUS, 32'h2);
+    end
+    watch_req = 0;
+    set_generators(GEN_NONE);
+    wait_idle();
+
+    // Both resets together, with the mode set: both clear
+    broadcast_command(CMD_BROADCAST_ON);
+    set_generators(GEN_MIXED, 50);
+    cycles(100);
+    fork
+      pulse_sf_reset(0.2, SF_RESET_MIN);
+      begin
+        #(1.3 * clk_period);
+        ahb_reset_alone(AHB_RESET_MIN);
+      end
+    join
+    after_sf_reset();
+    expect_register(REG_STATUS, 32'h2);
+    lookups_everywhere(2);
+    check_counters("broadcast_reset");
+  endtask
+
+  // ==========================================================================
   // Run: random
   // ==========================================================================
 
@@ -2820,18 +3352,143 @@
   // Run
   // ==========================================================================
 
+  string tests [$];
+
+  // Each test runs in a process of its own, which the simulator that
+  // sign-off uses compiles as a function of its own. With every test in
+  // the one initial process that function grew past what the compiler
+  // takes in reasonable time.
+  typedef enum int {
+    NO_RUN,
+    RUN_WORKLOAD,
+    RUN_ORDERING,
+    RUN_VICTIMS,
+    RUN_EVICT,
+    RUN_STREAM,
+    RUN_PARITY,
+    RUN_POWER,
+    RUN_RESET_SF,
+    RUN_RESET_H,
+    RUN_RESET_MIN,
+    RUN_RANDOM,
+    RUN_ISOLATION,
+    RUN_BROADCAST,
+    RUN_BROADCAST_RESET
+  } run_t;
+
+  run_t test_running = NO_RUN;
+
+  always begin wait (test_running == RUN_WORKLOAD);        run_workload();        test_running = NO_RUN; end
+  always begin wait (test_running == RUN_ORDERING);        run_ordering();        test_running = NO_RUN; end
+  always begin wait (test_running == RUN_VICTIMS);         run_victims();         test_running = NO_RUN; end
+  always begin wait (test_running == RUN_EVICT);           run_evict();           test_running = NO_RUN; end
+  always begin wait (test_running == RUN_STREAM);          run_stream();          test_running = NO_RUN; end
+  always begin wait (test_running == RUN_PARITY);          run_parity();          test_running = NO_RUN; end
+  always begin wait (test_running == RUN_POWER);           run_power();           test_running = NO_RUN; end
+  always begin wait (test_running == RUN_RESET_SF);        run_reset_sf();        test_running = NO_RUN; end
+  always begin wait (test_running == RUN_RESET_H);         run_reset_h();         test_running = NO_RUN; end
+  always begin wait (test_running == RUN_RESET_MIN);       run_reset_min();       test_running = NO_RUN; end
+  always begin wait (test_running == RUN_RANDOM);          run_random();          test_running = NO_RUN; end
+  always begin wait (test_running == RUN_ISOLATION);       run_isolation();       test_running = NO_RUN; end
+  always begin wait (test_running == RUN_BROADCAST);       run_broadcast();       test_running = NO_RUN; end
+  always begin wait (test_running == RUN_BROADCAST_RESET); run_broadcast_reset(); test_running = NO_RUN; end
+
+  task automatic run_test(string name);
+    run_t chosen;
+    case (name)
+      "workload":        begin chosen = RUN_WORKLOAD;        max_cycles = cycle + 20000; end
+      "ordering":        begin chosen = RUN_ORDERING;        max_cycles = cycle + 30000; end
+      "victims":         begin chosen = RUN_VICTIMS;         max_cycles = cycle + 20000; end
+      "evict":           begin chosen = RUN_EVICT;           max_cycles = cycle + 30000; end
+      "stream":          begin chosen = RUN_STREAM;          max_cycles = cycle + 20000; end
+      "parity":          begin chosen = RUN_PARITY;          max_cycles = cycle + 30000; end
+      "power":           begin chosen = RUN_POWER;           max_cycles = cycle + 60000; end
+      "reset_sf":        begin chosen = RUN_RESET_SF;        max_cycles = cycle + 60000; end
+      "reset_h":         begin chosen = RUN_RESET_H;         max_cycles = cycle + 60000; end
+      "reset_min":       begin chosen = RUN_RESET_MIN;       max_cycles = cycle + 60000; end
+      "random":          begin chosen = RUN_RANDOM;          max_cycles = cycle + 30000; end
+      "isolation":       begin chosen = RUN_ISOLATION;       max_cycles = cycle + 30000; end
+      "broadcast":       begin chosen = RUN_BROADCAST;       max_cycles = cycle + 40000; end
+      "broadcast_reset": begin chosen = RUN_BROADCAST_RESET; max_cycles = cycle + 40000; end
+      default: begin
+        fail($sformatf("unknown test %s", name));
+        return;
+      end
+    endcase
+    test_running = chosen;
+    wait (test_running == NO_RUN);
+    wait_idle();
+  endtask
+
+  // +test may name several tests, separated by commas, which run one after
+  // the other in one simulation. This keeps the sign-off bench within its
+  // count of runs.
+  function automatic void split_tests(string list, ref string names [$]);
+    int first;
+    first = 0;
+    for (int i = 0; i <= list.len(); i++) begin
+      if (i == list.len() || list[i] == ",") begin
+        names.push_back(list.substr(first, i - 1));
+        first = i + 1;
+      end
+    end
+  endfunction
+
+  function automatic void seed_random(string name);
+    rng_state = 64'h9E37_79B9_7F4A_7C15;
+    for (int i = 0; i < name.len(); i++) rng_state = rng_state * 31 + name[i];
+    rng_state ^= 64'(seed) * 64'hD6E8_FEB8_6659_FD93;
+    for (int i = 0; i < 8; i++) void'(rand32());
+  endfunction
+
+  // Each later test starts from a bench at rest and runs its own start-up
+  // through both resets, so it sees the design as after power-on
+  task automatic next_test(string name);
+    @(posedge clk_sf);
+    #(0.3 * clk_period);
+    $display("NOTE test %s follows", name);
+    seed_random(name);
+    model.flag_forget();
+    bi_ready_mode = READY_HIGH;
+    bi_ready_pct = 50;
+    ack_hold = 0;
+    ack_delay_min = 4;
+    ack_delay_max = 24;
+    regulator_rise = 20;
+    regulator_fall = 20;
+    watch_req = 0;
+    test_mode = 1'b0;
+    sf_mem_inject_pkg::hold_sweep_done = 1'b0;
+    sf_mem_inject_pkg::outputs_active = 1'b0;
+    pool_blocks.delete();
+    pool_lookups.delete();
+    pool_releases.delete();
+    pool_release_groups.delete();
+    filled_regions.delete();
+    watch_regions.delete();
+    for (int port = 0; port < PORTS; port++) begin
+      rsp_ready_mode[port] = READY_HIGH;
+      gen_mode[port] = GEN_NONE;
+      gen_slice[port] = -1;
+      gen_bank[port] = -1;
+      stream_index[port] = 0;
+      stream_count[port] = 0;
+      slice_watch[port] = 0;
+    end
+  endtask
+
   initial begin
     $timeformat(-9, 3, " ns", 12);
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("period_ns=%f", clk_period));
     backpressure = $test$plusargs("backpressure");
+    broadcast = $test$plusargs("broadcast");
     trace = $test$plusargs("trace");
+    split_tests(test_name, tests);
 
     // hclk drifts against clk_sf by up to 4 ps a cycle
-    for (int i = 0; i < test_name.len(); i++) rng_state = rng_state * 31 + test_name[i];
-    rng_state ^= 64'(seed) * 64'hD6E8_FEB8_6659_FD93;
-    for (int i = 0; i < 8; i++) void'(rand32());
+    seed_random(tests[0]);
     hclk_offset = 0.15 + 0.1 * rand_below(37);
     hclk_period = 4.0 * (1.0 + 0.0005 * (rand_below(5) - 2));
 
@@ -2900,22 +3557,10 @@
       end
     join_none
 
-    case (test_name)
-      "workload":  begin max_cycles = 20000;  run_workload();  end
-      "ordering":  begin max_cycles = 30000;  run_ordering();  end
-      "victims":   begin max_cycles = 20000;  run_victims();   end
-      "evict":     begin max_cycles = 30000;  run_evict();     end
-      "stream":    begin max_cycles = 20000;  run_stream();    end
-      "parity":    begin max_cycles = 30000;  run_parity();    end
-      "power":     begin max_cycles = 60000;  run_power();     end
-      "reset_sf":  begin max_cycles = 60000;  run_reset_sf();  end
-      "reset_h":   begin max_cycles = 60000;  run_reset_h();   end
-      "reset_min": begin max_cycles = 60000;  run_reset_min(); end
-      "random":    begin max_cycles = 30000;  run_random();    end
-      "isolation": begin max_cycles = 30000;  run_isolation(); end
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
-    wait_idle();
+    foreach (tests[i]) begin
+      if (i > 0) next_test(tests[i]);
+      run_test(tests[i]);
+    end
     finish_run();
   end
 
