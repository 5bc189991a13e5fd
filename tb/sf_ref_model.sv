// ============================================================================
// sf_ref_model.sv
// Reference model and scoreboard of the filter
// ============================================================================

package sf_ref_model;

  import sf_pkg::*;

  // ==========================================================================
  // Words and records
  // ==========================================================================

  typedef struct packed {
    bit [1:0]  op;
    bit [1:0]  group;
    bit [7:0]  id;
    bit [35:0] region;
    bit [31:0] sectors;
  } request_t;

  typedef struct packed {
    bit [7:0]  id;
    bit [1:0]  op;
    bit [1:0]  status;
    bit [3:0]  holders;
    bit [1:0]  level;
    bit [21:0] reserved;
  } response_t;

  // The corrupt flag stands for a stored word with odd parity
  typedef struct packed {
    bit [23:0] tag;
    bit        valid;
    bit [1:0]  level;
    bit [3:0]  holders;
    bit [31:0] bitmap;
    bit        corrupt;
  } way_t;

  localparam int SET_COUNT  = SLICES * BANKS * SETS;
  localparam int PORT_BANKS = PORTS * SLICES * BANKS;

  // A lookup accepted more than this many cycles after a victim's acknowledge
  // must no longer see the victim. In the same cycle the outcome is free.
  localparam int ACK_GRACE = 0;

  // The top takes from one slice at most once in this many cycles, so two
  // victims of one slice appear on bi_data at least this far apart.
  localparam int TAKE_SPACING = 6;

  // One state of a set, and the operation that produced it
  class set_version;
    way_t    ways [WAYS];
    longint  serial;
    bit      has_op;
    longint  accept_cycle;
    longint  complete_cycle;
    int      port;
    int      bank_global;
    longint  port_bank_order;
    bit      merged;
    bit      evicted;
  endclass

  typedef class pending_request;

  // Two updates of one set from different ports, in either order. Index 0
  // is the order of acceptance, index 1 the other.
  class race_pair;
    pending_request  first;
    pending_request  second;
    bit [7:0]  first_answer  [2];
    bit [7:0]  second_answer [2];
    way_t      final_ways    [2][WAYS];
    int        merge_change;
    bit        first_done;
    bit        second_done;
    bit [7:0]  first_got;
    bit [7:0]  second_got;
  endclass

  // Sets with operations in flight keep their recent states
  class set_history;
    set_version versions [$];
    longint   lookup_accepts [$];
    race_pair    race;
  endclass

  class victim_entry;
    int        slice;
    int        set_index;
    bit [35:0] region;
    bit [1:0]  level;
    bit [3:0]  holders;
    bit [31:0] bitmap;
    longint    serial;
    int        id;
    bit        sent;
    bit        acked;
    longint    ack_cycle;
  endclass

  // Sectors that a group must be reported for, with the cycle of each fill response
  class duty_record;
    longint   cycles [$];
    bit [31:0] sectors [$];
  endclass

  class pending_request;
    int        port;
    request_t  req;
    bit [1:0]  op;
    longint    accept_cycle;
    int        set_index;
    int        bank_global;
    longint    port_bank_order;
    bit        mutating;
    set_version  version;
    bit [1:0]  expected_status;
    bit [3:0]  expected_holders;
    bit [1:0]  expected_level;
    bit        off_ok;
    bit        must_off;
    bit        reserved;
    bit        unchecked;
    bit        deferred;
    bit        to_isolated;
    race_pair     race;
  endclass

  // ==========================================================================
  // Address map
  // ==========================================================================

  function automatic int set_index_of(bit [35:0] region);
    return int'({region[5:3], region[6], region[14:7]});
  endfunction

  function automatic bit [23:0] tag_of(bit [35:0] region);
    return {region[35:15], region[2:0]};
  endfunction

  function automatic bit [35:0] region_of(bit [23:0] tag, int set_index);
    bit [11:0] index;
    index = set_index[11:0];
    return {tag[23:3], index[7:0], index[8], index[11:9], tag[2:0]};
  endfunction

  function automatic bit covers(way_t way, bit [23:0] tag);
    return way.valid && (((way.tag ^ tag) >> way.level) == 24'd0);
  endfunction

  function automatic string status_name(bit [1:0] status);
    case (status)
      ST_MISS:   return "MISS";
      ST_HIT:    return "HIT";
      ST_LOCKED: return "LOCKED";
      default:   return "OFF";
    endcase
  endfunction

  function automatic string op_name(bit [1:0] op);
    case (op)
      OP_FILL:    return "FILL";
      OP_RELEASE: return "RELEASE";
      default:    return "LOOKUP";
    endcase
  endfunction

  // ==========================================================================
  // Filter model
  // ==========================================================================

  class filter_model;

    way_t       store [SET_COUNT][WAYS];
    set_history   history [int];
    victim_entry    victims [SLICES][$];
    pending_request   pending [int];
    int         order [PORT_BANKS][$];
    longint     port_bank_count [PORT_BANKS];
    int         reserve_count [SET_COUNT];
    int         reserve_port [SET_COUNT];
    duty_record      duties [bit [37:0]];
    longint     cleared [bit [37:0]];
    longint     serial;

    // Counters as the registers keep them
    bit [31:0]  count_lookups;
    bit [31:0]  count_fills;
    bit [31:0]  count_releases;
    bit [31:0]  count_evicts;
    bit [31:0]  count_merges;
    bit [31:0]  count_perrs;
    bit         plog_valid;
    bit [PERR_W-1:0] plog_info;
    bit [2:0]   plog_slice;

    // Power windows, set by the bench. Updates taken in while the rail is
    // still to go down wait at the ports and are applied to the swept sets.
    bit         off_window;
    bit         must_off;
    bit         wipe_due;
    bit         wiped;
    pending_request   deferred [$];

    // Slices whose sweep failed, answered by the top until rst_sf_n
    bit [SLICES-1:0] isolated;

    // First beats of victims on bi_data, per slice
    longint     shown_cycle [SLICES];
    longint     min_spacing;

    // Statistics
    longint     stat_merges_step3;
    longint     stat_merges_step4;
    longint     stat_victims;
    longint     stat_hits;

    function new();
      min_spacing = -1;
      reset_all();
    endfunction

    // ------------------------------------------------------------------ reset

    // rst_sf_n: the filter begins empty and drops every request in flight
    function void reset_all();
      foreach (store[i, w]) store[i][w] = '0;
      history.delete();
      foreach (victims[s]) victims[s].delete();
      pending.delete();
      foreach (order[i]) order[i].delete();
      foreach (port_bank_count[i]) port_bank_count[i] = 0;
      foreach (reserve_count[i]) begin
        reserve_count[i] = 0;
        reserve_port[i] = -1;
      end
      duties.delete();
      cleared.delete();
      serial = 0;
      count_lookups = 0;
      count_fills = 0;
      count_releases = 0;
      count_evicts = 0;
      count_merges = 0;
      count_perrs = 0;
      plog_valid = 0;
      plog_info = 0;
      plog_slice = 0;
      off_window = 0;
      must_off = 0;
      wipe_due = 0;
      wiped = 0;
      deferred.delete();
      isolated = '0;
      foreach (shown_cycle[s]) shown_cycle[s] = -1;
    endfunction

    // The rail went down: every way is swept on the way up
    function void wipe(longint cycle);
      foreach (store[i, w]) store[i][w] = '0;
      foreach (history[i]) begin
        set_version base;
        base = new();
        foreach (base.ways[w]) base.ways[w] = '0;
        base.serial = ++serial;
        base.has_op = 0;
        base.complete_cycle = -1;
        history[i].versions.delete();
        history[i].versions.push_back(base);
        history[i].race = null;
      end
      foreach (victims[s]) victims[s].delete();
      duties.delete();
      cleared.delete();
      wiped = 1;
      wipe_due = 0;
      foreach (deferred[i]) void'(apply_update(deferred[i], cycle));
      deferred.delete();
    endfunction

    // Software confirmed the tiles flushed
    function void drop_duties();
      duties.delete();
      cleared.delete();
    endfunction

    // ------------------------------------------------------------------ reservations

    // A bench rule: fills and releases of one set come from one port at a time
    function bit may_mutate(int set_index, int port);
      return reserve_count[set_index] == 0 || reserve_port[set_index] == port;
    endfunction

    function void reserve(int set_index, int port);
      reserve_count[set_index]++;
      reserve_port[set_index] = port;
    endfunction

    function void unreserve(int set_index);
      if (reserve_count[set_index] > 0) begin
        reserve_count[set_index]--;
      end
      if (reserve_count[set_index] == 0) begin
        reserve_port[set_index] = -1;
      end
    endfunction

    // ------------------------------------------------------------------ queries

    function int outstanding();
      return pending.num();
    endfunction

    function int outstanding_on(int port);
      int count;
      count = 0;
      foreach (pending[key]) begin
        if (pending[key].port == port) count++;
      end
      return count;
    endfunction

    function bit id_busy(int port, int id);
      return pending.exists(port * 256 + id);
    endfunction

    function longint oldest_accept();
      longint oldest;
      oldest = -1;
      foreach (pending[key]) begin
        if (oldest < 0 || pending[key].accept_cycle < oldest) begin
          oldest = pending[key].accept_cycle;
        end
      end
      return oldest;
    endfunction

    function int victims_waiting();
      int count;
      count = 0;
      foreach (victims[s]) begin
        for (int i = 0; i < victims[s].size(); i++) begin
          if (!victims[s][i].acked) count++;
        end
      end
      return count;
    endfunction

    // ------------------------------------------------------------------ history

    function set_version snapshot(int set_index);
      set_version version;
      version = new();
      foreach (version.ways[w]) version.ways[w] = store[set_index][w];
      version.serial = ++serial;
      version.has_op = 0;
      version.complete_cycle = -1;
      return version;
    endfunction

    function set_history history_of(int set_index);
      if (!history.exists(set_index)) begin
        set_history fresh;
        fresh = new();
        fresh.versions.push_back(snapshot(set_index));
        history[set_index] = fresh;
      end
      return history[set_index];
    endfunction

    // Drop states that no lookup in flight can still observe
    function void prune(int set_index);
      set_history history_entry;
      if (!history.exists(set_index)) return;
      history_entry = history[set_index];
      while (history_entry.versions.size() > 1) begin
        set_version next;
        bit needed;
        next = history_entry.versions[1];
        if (next.complete_cycle < 0) break;
        needed = 0;
        foreach (history_entry.lookup_accepts[i]) begin
          if (history_entry.lookup_accepts[i] <= next.complete_cycle) needed = 1;
        end
        if (needed) break;
        void'(history_entry.versions.pop_front());
      end
      if (history_entry.versions.size() == 1 && history_entry.lookup_accepts.size() == 0) begin
        history.delete(set_index);
      end
    endfunction

    // Victims acknowledged before every request in flight was accepted are gone
    function void purge_victims();
      longint oldest;
      oldest = oldest_accept();
      foreach (victims[s]) begin
        for (int i = victims[s].size() - 1; i >= 0; i--) begin
          if (victims[s][i].acked &&
              (oldest < 0 || victims[s][i].ack_cycle + ACK_GRACE <= oldest)) begin
            victims[s].delete(i);
          end
        end
      end
    endfunction

    // ------------------------------------------------------------------ parity

    // One report for each read of a set with a locked way, naming the lowest
    function void count_parity(int set_index);
      for (int w = 0; w < WAYS; w++) begin
        if (store[set_index][w].corrupt) begin
          count_perrs++;
          if (!plog_valid) begin
            plog_valid = 1;
            plog_slice = set_index[11:9];
            plog_info = {set_index[8], set_index[7:0], w[WAY_W-1:0]};
          end
          return;
        end
      end
    endfunction

    function void flip(int set_index, int way);
      store[set_index][way].corrupt = !store[set_index][way].corrupt;
      if (history.exists(set_index)) begin
        set_version last;
        last = history[set_index].versions[$];
        last.ways[way].corrupt = store[set_index][way].corrupt;
      end
    endfunction

    function void snapshot_taken();
      plog_valid = 0;
    endfunction

    // ------------------------------------------------------------------ fill

    function void apply_fill(int set_index, bit [23:0] tag, bit [1:0] group, bit [31:0] sectors,
                             output bit [1:0] status, output bit [3:0] holders, output bit [1:0] level,
                             output victim_entry victim);
      way_t ways [WAYS];
      bit   usable [WAYS];
      bit   any_usable;
      bit [3:0] group_bit;

      victim = null;
      group_bit = 4'b0001 << group;
      foreach (ways[w]) ways[w] = store[set_index][w];
      any_usable = 0;
      foreach (ways[w]) begin
        usable[w] = !ways[w].corrupt;
        if (usable[w]) any_usable = 1;
      end

      // Every way locked
      if (!any_usable) begin
        status = ST_LOCKED;
        holders = 0;
        level = 0;
        return;
      end

      // Covering entry
      foreach (ways[w]) begin
        if (usable[w] && covers(ways[w], tag)) begin
          store[set_index][w].holders = ways[w].holders | group_bit;
          store[set_index][w].bitmap = ways[w].bitmap | sectors;
          status = ST_HIT;
          holders = store[set_index][w].holders;
          level = ways[w].level;
          stat_hits++;
          return;
        end
      end

      // Free way
      foreach (ways[w]) begin
        if (usable[w] && !ways[w].valid) begin
          store[set_index][w] = '{tag: tag, valid: 1'b1, level: 2'd0, holders: group_bit,
                                  bitmap: sectors, corrupt: 1'b0};
          status = ST_MISS;
          holders = group_bit;
          level = 0;
          return;
        end
      end

      // Merge the new region into entries of its block
      for (int merge_level = 1; merge_level <= 3; merge_level++) begin
        int first;
        bit [3:0] merged_holders;
        bit [31:0] merged_bitmap;
        first = -1;
        merged_holders = group_bit;
        merged_bitmap = sectors;
        foreach (ways[w]) begin
          if (usable[w] && ways[w].valid && ways[w].level <= merge_level &&
              (ways[w].tag >> merge_level) == (tag >> merge_level)) begin
            if (first < 0) first = w;
            merged_holders |= ways[w].holders;
            merged_bitmap |= ways[w].bitmap;
          end
        end
        if (first >= 0) begin
          foreach (ways[w]) begin
            if (usable[w] && ways[w].valid && ways[w].level <= merge_level &&
                (ways[w].tag >> merge_level) == (tag >> merge_level)) begin
              store[set_index][w] = '0;
            end
          end
          store[set_index][first] = '{tag: (tag >> merge_level) << merge_level, valid: 1'b1,
                                      level: merge_level[1:0], holders: merged_holders,
                                      bitmap: merged_bitmap, corrupt: 1'b0};
          status = ST_HIT;
          holders = merged_holders;
          level = merge_level[1:0];
          count_merges++;
          stat_merges_step3++;
          return;
        end
      end

      // Merge two entries of the set to free a way
      for (int merge_level = 1; merge_level <= 3; merge_level++) begin
        int first;
        first = -1;
        for (int a = 0; a < WAYS && first < 0; a++) begin
          if (usable[a] && ways[a].valid && ways[a].level <= merge_level) begin
            for (int b = a + 1; b < WAYS; b++) begin
              if (usable[b] && ways[b].valid && ways[b].level <= merge_level &&
                  (ways[a].tag >> merge_level) == (ways[b].tag >> merge_level)) begin
                first = a;
              end
            end
          end
        end
        if (first >= 0) begin
          bit [23:0] block;
          bit [3:0] merged_holders;
          bit [31:0] merged_bitmap;
          int freed;
          block = ways[first].tag >> merge_level;
          merged_holders = 0;
          merged_bitmap = 0;
          freed = -1;
          foreach (ways[w]) begin
            if (usable[w] && ways[w].valid && ways[w].level <= merge_level &&
                (ways[w].tag >> merge_level) == block) begin
              merged_holders |= ways[w].holders;
              merged_bitmap |= ways[w].bitmap;
              store[set_index][w] = '0;
              if (w != first && freed < 0) freed = w;
            end
          end
          store[set_index][first] = '{tag: block << merge_level, valid: 1'b1,
                                      level: merge_level[1:0], holders: merged_holders,
                                      bitmap: merged_bitmap, corrupt: 1'b0};
          store[set_index][freed] = '{tag: tag, valid: 1'b1, level: 2'd0, holders: group_bit,
                                      bitmap: sectors, corrupt: 1'b0};
          status = ST_MISS;
          holders = group_bit;
          level = 0;
          count_merges++;
          stat_merges_step4++;
          return;
        end
      end

      // Victim: first way of the lowest level
      begin
        int lowest;
        int chosen;
        lowest = 4;
        chosen = -1;
        foreach (ways[w]) begin
          if (usable[w] && ways[w].level < lowest) lowest = ways[w].level;
        end
        foreach (ways[w]) begin
          if (usable[w] && chosen < 0 && ways[w].level == lowest) chosen = w;
        end
        victim = new();
        victim.slice = set_index >> 9;
        victim.set_index = set_index;
        victim.region = region_of(ways[chosen].tag, set_index);
        victim.level = ways[chosen].level;
        victim.holders = ways[chosen].holders;
        victim.bitmap = ways[chosen].bitmap;
        victim.id = -1;
        victim.sent = 0;
        victim.acked = 0;
        store[set_index][chosen] = '{tag: tag, valid: 1'b1, level: 2'd0, holders: group_bit,
                                     bitmap: sectors, corrupt: 1'b0};
        status = ST_MISS;
        holders = group_bit;
        level = 0;
        stat_victims++;
      end
    endfunction

    // ------------------------------------------------------------------ release

    function void apply_release(int set_index, bit [23:0] tag, bit [1:0] group,
                                output bit [1:0] status, output bit [3:0] holders,
                                output bit [1:0] level);
      status = ST_MISS;
      holders = 0;
      level = 0;
      for (int w = 0; w < WAYS; w++) begin
        way_t way;
        way = store[set_index][w];
        if (!way.corrupt && way.valid && way.level == 0 && way.tag == tag) begin
          way.holders &= ~(4'b0001 << group);
          if (way.holders == 0) way = '0;
          store[set_index][w] = way;
          status = ST_HIT;
          holders = way.holders;
          return;
        end
      end
    endfunction

    // ------------------------------------------------------------------ duties

    // A release or acknowledge also cancels fills accepted before it whose
    // responses are still to come
    function void add_duty(bit [1:0] group, bit [35:0] region, bit [31:0] sectors, longint cycle,
                           longint accepted);
      bit [37:0] key;
      key = {group, region};
      if (cleared.exists(key) && cleared[key] >= accepted) return;
      if (!duties.exists(key)) duties[key] = new();
      duties[key].cycles.push_back(cycle);
      duties[key].sectors.push_back(sectors);
    endfunction

    function bit [3:0] duty_holders(bit [35:0] region, bit [31:0] sectors, longint accepted);
      bit [3:0] result;
      result = 0;
      for (int g = 0; g < 4; g++) begin
        bit [37:0] key;
        key = {g[1:0], region};
        if (duties.exists(key)) begin
          foreach (duties[key].cycles[i]) begin
            if (duties[key].cycles[i] < accepted && (duties[key].sectors[i] & sectors) != 0) begin
              result[g] = 1;
            end
          end
        end
      end
      return result;
    endfunction

    // ------------------------------------------------------------------ accept

    // Returns an empty string, or the bench rule that the request breaks
    function string accept(int port, request_t req, longint cycle, bit reserved = 1);
      pending_request request;
      int key;
      int index;

      key = port * 256 + req.id;
      if (pending.exists(key)) begin
        return $sformatf("bench reused id %0d on port %0d", req.id, port);
      end

      index = set_index_of(req.region);
      request = new();
      request.port = port;
      request.req = req;
      request.op = req.op;
      request.accept_cycle = cycle;
      request.set_index = index;
      request.bank_global = index >> 8;
      request.port_bank_order = port_bank_count[port * 16 + (index >> 8)]++;
      request.mutating = (req.op == OP_FILL || req.op == OP_RELEASE);
      request.off_ok = off_window && req.op != OP_FILL;
      request.must_off = must_off && req.op != OP_FILL;
      request.reserved = reserved && request.mutating;
      pending[key] = request;
      order[port * 16 + request.bank_global].push_back(req.id);

      case (req.op)
        OP_FILL: count_fills++;
        OP_RELEASE: count_releases++;
        default: count_lookups++;
      endcase

      // Releases while the rail is going down are not applied, so the
      // bench keeps their regions apart from the lookups of that window.
      if (request.off_ok || request.must_off) begin
        if (req.op == OP_RELEASE) begin
          bit [1:0] status;
          bit [3:0] holders;
          bit [1:0] level;
          way_t saved [WAYS];
          foreach (saved[w]) saved[w] = store[index][w];
          apply_release(index, tag_of(req.region), req.group, status, holders, level);
          foreach (saved[w]) store[index][w] = saved[w];
          request.mutating = 0;
          request.expected_status = status;
          request.expected_holders = holders;
          request.expected_level = level;
          return "";
        end
      end

      // The top answers for an isolated slice, which sees nothing
      if (isolated[index >> 9] && !request.off_ok && !request.must_off) begin
        request.to_isolated = 1;
        request.mutating = 0;
        request.expected_status = ST_OFF;
        request.expected_holders = (req.op == OP_FILL || req.op == OP_RELEASE) ? 4'h0 : 4'hF;
        request.expected_level = 2'd0;
        return "";
      end

      if ((req.op == OP_FILL && off_window && !wiped) || (request.mutating && wipe_due)) begin
        request.deferred = 1;
        deferred.push_back(request);
        return "";
      end

      if (!request.off_ok && !request.must_off) count_parity(index);

      if (request.mutating) begin
        return apply_update(request, cycle);
      end else begin
        set_history history_entry;
        history_entry = history_of(index);
        history_entry.lookup_accepts.push_back(cycle);
        if (history_entry.race != null) request.unchecked = 1;
      end
      return "";
    endfunction

    // A fill or release applied to the set, in the order of acceptance
    function string apply_update(pending_request request, longint cycle);
      int index;
      int port;
      request_t req;
      set_history history_entry;
      set_version after;
      victim_entry victim;
      index = request.set_index;
      port = request.port;
      req = request.req;
      if (request.deferred) count_parity(index);
      history_entry = history_of(index);

      begin
        int in_flight;
        int other;
        in_flight = 0;
        other = -1;
        foreach (history_entry.versions[i]) begin
          set_version version;
          version = history_entry.versions[i];
          if (version.has_op && version.complete_cycle < 0) begin
            in_flight++;
            if (version.port != port) other = i;
          end
        end
        if (other >= 0) begin
          if (in_flight != 1 || history_entry.race != null) begin
            return $sformatf("bench sent more than two racing updates of set %03h", index);
          end
          return start_race(request, history_entry, other);
        end
        if (history_entry.race != null) begin
          return $sformatf("bench sent an update of set %03h behind a race", index);
        end
      end

      begin
        bit [31:0] merges_before;
        merges_before = count_merges;
        if (req.op == OP_FILL) begin
          apply_fill(index, tag_of(req.region), req.group, req.sectors,
                     request.expected_status, request.expected_holders, request.expected_level,
                     victim);
        end else begin
          apply_release(index, tag_of(req.region), req.group,
                        request.expected_status, request.expected_holders, request.expected_level);
          duties.delete({req.group, req.region});
          cleared[{req.group, req.region}] = cycle;
          victim = null;
        end
        after = snapshot(index);
        after.merged = count_merges != merges_before;
      end

      after.has_op = 1;
      after.accept_cycle = cycle;
      after.complete_cycle = -1;
      after.port = port;
      after.bank_global = request.bank_global;
      after.port_bank_order = request.port_bank_order;
      history_entry.versions.push_back(after);
      request.version = after;

      after.evicted = victim != null;
      if (victim != null) begin
        victim.serial = after.serial;
        victims[victim.slice].push_back(victim);
      end
      return "";
    endfunction

    // ------------------------------------------------------------------ races

    function bit [7:0] apply_request(int set_index, request_t req);
      bit [1:0] status;
      bit [3:0] holders;
      bit [1:0] level;
      victim_entry  victim;
      if (req.op == OP_FILL) begin
        apply_fill(set_index, tag_of(req.region), req.group, req.sectors, status, holders, level, victim);
      end else begin
        apply_release(set_index, tag_of(req.region), req.group, status, holders, level);
      end
      return {status, holders, level};
    endfunction

    // The second update is applied in both orders; the responses decide
    function string start_race(pending_request second, set_history history_entry, int other);
      set_version  first_version;
      set_version  earlier;
      set_version  after;
      race_pair     race;
      int        index;
      bit [31:0] merges_base;
      int        merges_in_order;
      longint    victims_before;

      index = second.set_index;
      first_version = history_entry.versions[other];
      earlier = history_entry.versions[other - 1];
      if (first_version.evicted) return $sformatf("bench raced an evicting update of set %03h", index);

      race = new();
      race.first = null;
      foreach (pending[key]) begin
        if (pending[key].version == first_version) race.first = pending[key];
      end
      race.second = second;
      race.first_answer[0] = {race.first.expected_status, race.first.expected_holders, race.first.expected_level};
      victims_before = stat_victims;
      merges_base = count_merges;

      // Order of acceptance
      race.second_answer[0] = apply_request(index, second.req);
      for (int w = 0; w < WAYS; w++) race.final_ways[0][w] = store[index][w];
      merges_in_order = count_merges - merges_base;

      // The other order, from the state before the first update
      count_merges = merges_base;
      for (int w = 0; w < WAYS; w++) store[index][w] = earlier.ways[w];
      race.second_answer[1] = apply_request(index, second.req);
      race.first_answer[1] = apply_request(index, race.first.req);
      for (int w = 0; w < WAYS; w++) race.final_ways[1][w] = store[index][w];
      race.merge_change = (count_merges - merges_base) - merges_in_order - first_version.merged;

      count_merges = merges_base + merges_in_order;
      for (int w = 0; w < WAYS; w++) store[index][w] = race.final_ways[0][w];
      if (stat_victims != victims_before) return $sformatf("bench raced evicting updates of set %03h", index);
      if (race.first_answer[0] == race.first_answer[1] && race.second_answer[0] == race.second_answer[1]) begin
        for (int w = 0; w < WAYS; w++) begin
          if (race.final_ways[0][w] != race.final_ways[1][w]) begin
            return $sformatf("bench raced updates of set %03h whose order the answers cannot show", index);
          end
        end
      end

      if (second.req.op == OP_RELEASE) begin
        duties.delete({second.req.group, second.req.region});
        cleared[{second.req.group, second.req.region}] = second.accept_cycle;
      end
      after = snapshot(index);
      after.has_op = 1;
      after.accept_cycle = second.accept_cycle;
      after.complete_cycle = -1;
      after.port = second.port;
      after.bank_global = second.bank_global;
      after.port_bank_order = second.port_bank_order;
      history_entry.versions.push_back(after);
      second.version = after;
      race.first.race = race;
      second.race = race;
      history_entry.race = race;
      foreach (pending[key]) begin
        if (pending[key].set_index == index && !pending[key].mutating) pending[key].unchecked = 1;
      end
      return "";
    endfunction

    function string race_answer(pending_request request, response_t rsp);
      race_pair race;
      bit [7:0] got;
      set_history history_entry;
      race = request.race;
      got = {rsp.status, rsp.holders, rsp.level};
      if (request == race.first) begin
        race.first_done = 1;
        race.first_got = got;
        if (got != race.first_answer[0] && got != race.first_answer[1]) begin
          return {describe(request, rsp), $sformatf(", racing update expected %02h or %02h",
                                                          race.first_answer[0], race.first_answer[1])};
        end
      end else begin
        race.second_done = 1;
        race.second_got = got;
        if (got != race.second_answer[0] && got != race.second_answer[1]) begin
          return {describe(request, rsp), $sformatf(", racing update expected %02h or %02h",
                                                          race.second_answer[0], race.second_answer[1])};
        end
      end
      if (!(race.first_done && race.second_done)) return "";

      history_entry = history[request.set_index];
      history_entry.race = null;
      if (race.first_got == race.first_answer[0] && race.second_got == race.second_answer[0]) return "";
      if (race.first_got == race.first_answer[1] && race.second_got == race.second_answer[1]) begin
        for (int w = 0; w < WAYS; w++) begin
          store[request.set_index][w] = race.final_ways[1][w];
          history_entry.versions[$].ways[w] = race.final_ways[1][w];
        end
        count_merges += race.merge_change;
        return "";
      end
      return {describe(request, rsp), ", the two racing updates fit neither order"};
    endfunction

    // ------------------------------------------------------------------ lookup answers

    // Whether the lookup can have been ordered against version i of its set
    function bit observable(pending_request lookup, set_history history_entry, int i, longint cycle);
      set_version this_version;
      this_version = history_entry.versions[i];
      if (this_version.has_op) begin
        if (this_version.accept_cycle >= cycle) return 0;
        if (this_version.port == lookup.port && this_version.bank_global == lookup.bank_global &&
            this_version.port_bank_order > lookup.port_bank_order) return 0;
      end
      if (i + 1 < history_entry.versions.size()) begin
        set_version next;
        next = history_entry.versions[i + 1];
        if (next.complete_cycle >= 0 && next.complete_cycle < lookup.accept_cycle) return 0;
        if (next.port == lookup.port && next.bank_global == lookup.bank_global &&
            next.port_bank_order < lookup.port_bank_order - 1) return 0;
      end
      return 1;
    endfunction

    // Whether a response matches the lookup against one version
    function bit lookup_matches(pending_request lookup, set_version version, response_t rsp, longint cycle,
                                output string expected);
      bit [23:0] tag;
      bit [31:0] sectors;
      bit [3:0]  entry_holders;
      bit [1:0]  want_level;
      bit [3:0]  must;
      bit [3:0]  may;
      bit [1:0]  want_status;
      int        covering;

      tag = tag_of(lookup.req.region);
      sectors = lookup.req.sectors;

      covering = -1;
      foreach (version.ways[w]) begin
        if (covering < 0 && !version.ways[w].corrupt && covers(version.ways[w], tag)) covering = w;
      end
      want_level = (covering >= 0) ? version.ways[covering].level : 2'd0;

      foreach (version.ways[w]) begin
        if (version.ways[w].corrupt) begin
          expected = $sformatf("LOCKED holders F level %0d", want_level);
          return rsp.status == ST_LOCKED && rsp.holders == 4'hF && rsp.level == want_level;
        end
      end

      entry_holders = 0;
      if (covering >= 0 && (version.ways[covering].bitmap & sectors) != 0) begin
        entry_holders = version.ways[covering].holders;
      end

      must = 0;
      may = 0;
      for (int i = 0; i < victims[lookup.set_index >> 9].size(); i++) begin
        victim_entry victim;
        victim = victims[lookup.set_index >> 9][i];
        if (victim.set_index == lookup.set_index && victim.serial <= version.serial &&
            (((tag_of(victim.region) ^ tag) >> victim.level) == 0) &&
            (victim.bitmap & sectors) != 0) begin
          if (victim.acked && victim.ack_cycle + ACK_GRACE < lookup.accept_cycle) begin
            continue;
          end
          if (victim.acked && victim.ack_cycle <= cycle) begin
            may |= victim.holders;
          end else begin
            must |= victim.holders;
          end
        end
      end

      must |= entry_holders;
      may |= must;
      want_status = (rsp.holders != 0) ? ST_HIT : ST_MISS;
      expected = $sformatf("holders %h..%h level %0d", must, may, want_level);
      return rsp.status == want_status && (rsp.holders & must) == must &&
             (rsp.holders & ~may) == 0 && rsp.level == want_level;
    endfunction

    // ------------------------------------------------------------------ respond

    // Returns an empty string, or what is wrong with the response
    function string respond(int port, response_t rsp, longint cycle);
      pending_request request;
      int key;
      int order_index;
      string problem;

      key = port * 256 + rsp.id;
      if (!pending.exists(key)) begin
        return $sformatf("response with id %0d on port %0d matches no request", rsp.id, port);
      end
      request = pending[key];
      pending.delete(key);
      problem = "";

      order_index = port * 16 + request.bank_global;
      if (order[order_index].size() == 0 || order[order_index][0] != rsp.id) begin
        problem = $sformatf("port %0d bank %0d answered id %0d before id %0d",
                            port, request.bank_global, rsp.id,
                            order[order_index].size() ? order[order_index][0] : -1);
      end
      for (int i = 0; i < order[order_index].size(); i++) begin
        if (order[order_index][i] == rsp.id) begin
          order[order_index].delete(i);
          break;
        end
      end

      if (request.reserved) unreserve(request.set_index);
      if (request.deferred && request.version == null) begin
        foreach (deferred[i]) begin
          if (deferred[i] == request) begin
            deferred.delete(i);
            break;
          end
        end
        return {describe(request, rsp), ", a fill taken in while the slices go down was answered before they were swept"};
      end
      // An update that broke a bench rule was reported when it was accepted
      if (request.mutating && request.version == null) return problem;
      if (request.mutating) begin
        request.version.complete_cycle = cycle;
      end else if (history.exists(request.set_index)) begin
        set_history history_entry;
        history_entry = history[request.set_index];
        foreach (history_entry.lookup_accepts[i]) begin
          if (history_entry.lookup_accepts[i] == request.accept_cycle) begin
            history_entry.lookup_accepts.delete(i);
            break;
          end
        end
      end

      if (problem == "") problem = check_response(request, rsp, cycle);

      if (request.op == OP_FILL && problem == "" &&
          (rsp.status == ST_HIT || rsp.status == ST_MISS)) begin
        add_duty(request.req.group, request.req.region, request.req.sectors, cycle,
                 request.accept_cycle);
      end

      prune(request.set_index);
      return problem;
    endfunction

    function string describe(pending_request request, response_t rsp);
      return $sformatf("port %0d id %0d %s region %09h sectors %08h group %0d set %03h (accepted cycle %0d): got %s holders %h level %0d",
                       request.port, request.req.id, op_name(request.op),
                       request.req.region, request.req.sectors, request.req.group,
                       request.set_index, request.accept_cycle,
                       status_name(rsp.status), rsp.holders, rsp.level);
    endfunction

    function string check_response(pending_request request, response_t rsp, longint cycle);
      if (rsp.op != request.op) begin
        return {describe(request, rsp), $sformatf(", op field %0d", rsp.op)};
      end
      if (rsp.reserved != 0) begin
        return {describe(request, rsp), ", reserved bits not zero"};
      end

      if (request.to_isolated) begin
        if (rsp.status != ST_OFF || rsp.holders != request.expected_holders || rsp.level != 0) begin
          return {describe(request, rsp), $sformatf(", expected the top's answer for isolated slice %0d, OFF holders %h level 0",
                                                    request.set_index >> 9, request.expected_holders)};
        end
        return "";
      end

      // Answers of the top while the slices are off
      if (rsp.status == ST_OFF) begin
        if (!(request.off_ok || request.must_off)) begin
          return {describe(request, rsp), ", OFF while the slices are on"};
        end
        if (rsp.holders != 0 || rsp.level != 0) begin
          return {describe(request, rsp), ", OFF answer must carry no holders and level 0"};
        end
        return "";
      end
      if (request.must_off) begin
        return {describe(request, rsp), ", expected OFF"};
      end

      if (request.race != null) return race_answer(request, rsp);
      if (request.op == OP_FILL || request.op == OP_RELEASE) begin
        if (rsp.status != request.expected_status || rsp.holders != request.expected_holders ||
            rsp.level != request.expected_level) begin
          return {describe(request, rsp),
                  $sformatf(", expected %s holders %h level %0d", status_name(request.expected_status),
                            request.expected_holders, request.expected_level)};
        end
        return "";
      end

      // Lookups: never miss a group that the port protocol says may hold data
      begin
        bit [3:0] duty;
        duty = duty_holders(request.req.region, request.req.sectors, request.accept_cycle);
        if ((rsp.holders & duty) != duty) begin
          return {describe(request, rsp), $sformatf(", missed groups %h", duty & ~rsp.holders)};
        end
      end

      // Lookups: one of the states the set passed through while it was in flight
      if (request.unchecked) return "";
      begin
        set_history history_entry;
        string expected;
        string all_expected;
        bit seen;
        if (!history.exists(request.set_index)) begin
          return {describe(request, rsp), ", model lost the set history"};
        end
        history_entry = history[request.set_index];
        seen = 0;
        all_expected = "";
        foreach (history_entry.versions[i]) begin
          if (observable(request, history_entry, i, cycle)) begin
            seen = 1;
            if (lookup_matches(request, history_entry.versions[i], rsp, cycle, expected)) begin
              return "";
            end
            all_expected = {all_expected, " or ", expected};
          end
        end
        if (!seen) return {describe(request, rsp), ", model has no observable state"};
        return {describe(request, rsp), ", expected", all_expected.substr(3, all_expected.len() - 1)};
      end
    endfunction

    // ------------------------------------------------------------------ back-invalidation

    function string victim_sent(int id, bit [35:0] region, bit [1:0] level, bit [3:0] holders,
                                bit [31:0] bitmap, longint cycle);
      int slice;
      int index;
      slice = id >> 4;
      index = set_index_of(region);
      if ((index >> 9) != slice) begin
        return $sformatf("victim id %02h carries region %09h of slice %0d", id, region, index >> 9);
      end
      for (int i = 0; i < victims[slice].size(); i++) begin
        if (victims[slice][i].sent && !victims[slice][i].acked && victims[slice][i].id == id) begin
          return $sformatf("victim id %02h sent again before its acknowledge", id);
        end
      end
      for (int i = 0; i < victims[slice].size(); i++) begin
        victim_entry victim;
        victim = victims[slice][i];
        if (!victim.sent && victim.set_index == index) begin
          if (victim.region != region || victim.level != level || victim.holders != holders ||
              victim.bitmap != bitmap) begin
            return $sformatf("victim id %02h region %09h level %0d holders %h bitmap %08h, expected region %09h level %0d holders %h bitmap %08h",
                             id, region, level, holders, bitmap, victim.region, victim.level,
                             victim.holders, victim.bitmap);
          end
          victim.sent = 1;
          victim.id = id;
          count_evicts++;
          return "";
        end
      end
      return $sformatf("victim id %02h region %09h level %0d holders %h bitmap %08h was never evicted",
                       id, region, level, holders, bitmap);
    endfunction

    // A victim's first beat appeared on bi_data. A held beat is not a new one.
    function string victim_shown(int slice, longint cycle);
      longint last;
      last = shown_cycle[slice];
      shown_cycle[slice] = cycle;
      if (last < 0) return "";
      if (min_spacing < 0 || cycle - last < min_spacing) min_spacing = cycle - last;
      if (cycle - last < TAKE_SPACING) begin
        return $sformatf("slice %0d victims %0d cycles apart on bi_data, at least %0d expected",
                         slice, cycle - last, TAKE_SPACING);
      end
      return "";
    endfunction

    function void acknowledge(int id, longint cycle);
      int slice;
      slice = id >> 4;
      for (int i = 0; i < victims[slice].size(); i++) begin
        victim_entry victim;
        victim = victims[slice][i];
        if (victim.sent && !victim.acked && victim.id == id) begin
          victim.acked = 1;
          victim.ack_cycle = cycle;
          for (int covered = 0; covered < (1 << victim.level); covered++) begin
            bit [35:0] region;
            region = victim.region | covered;
            for (int g = 0; g < 4; g++) begin
              if (victim.holders[g]) begin
                duties.delete({g[1:0], region});
                cleared[{g[1:0], region}] = cycle;
              end
            end
          end
          return;
        end
      end
    endfunction

    // ------------------------------------------------------------------ power windows

    // Requests in flight when SLEEP is written may be answered by the top
    function void start_off_window();
      off_window = 1;
      wiped = 0;
      foreach (pending[key]) begin
        if (pending[key].op != OP_FILL) pending[key].off_ok = 1;
      end
    endfunction

    function void end_off_window();
      off_window = 0;
      must_off = 0;
    endfunction

  endclass

endpackage
