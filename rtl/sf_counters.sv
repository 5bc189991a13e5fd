// ============================================================================
// sf_counters.sv
// Event counters, parity log and snapshot registers
// ============================================================================

module sf_counters
  import sf_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  // ---------------------------------------------------------------- events
  input  logic [PORTS-1:0]               ev_lookup,
  input  logic [PORTS-1:0]               ev_fill,
  input  logic [PORTS-1:0]               ev_release,
  input  logic                           ev_evict,
  input  logic [SLICES-1:0]              ev_merge,
  input  logic [SLICES-1:0]              perr_valid,
  input  logic [SLICES-1:0][PERR_W-1:0]   perr_info,
  output logic                           ev_parity,

  // ---------------------------------------------------------------- snapshot
  input  logic                           snapshot,
  input  logic                           cmd_idle,
  input  logic [2:0]                     state,
  input  logic [SLICES-1:0]              isolated,
  output logic [2:0]                     snap_state,
  output logic [SLICES-1:0]              snap_isolated,
  output logic [PERR_W+3:0]              snap_plog,
  output logic [31:0]                    snap_lookups,
  output logic [31:0]                    snap_fills,
  output logic [31:0]                    snap_releases,
  output logic [31:0]                    snap_evicts,
  output logic [31:0]                    snap_merges,
  output logic [31:0]                    snap_perrs
);

  logic [SLICES-1:0]             merge_seen;
  logic [SLICES-1:0]             perr_seen;
  logic [SLICES-1:0][PERR_W-1:0]  perr_info_seen;
  logic [31:0]                   lookups;
  logic [31:0]                   fills;
  logic [31:0]                   releases;
  logic [31:0]                   evicts;
  logic [31:0]                   merges;
  logic [31:0]                   perrs;
  logic [2:0]                    lookup_count;
  logic [2:0]                    fill_count;
  logic [2:0]                    release_count;
  logic [3:0]                    merge_count;
  logic [3:0]                    perr_count;
  logic [2:0]                    lookup_step;
  logic [2:0]                    fill_step;
  logic [2:0]                    release_step;
  logic                          evict_step;
  logic [3:0]                    merge_step;
  logic [3:0]                    perr_step;
  logic                          log_valid;
  logic [2:0]                    log_slice;
  logic [PERR_W-1:0]             log_info;
  logic                          log_open;
  logic [2:0]                    first_slice;
  logic [PERR_W-1:0]             first_info;
  logic                          snap_clk;
  logic                          clear_due;

  // ---------------------------------------------------------------- slice flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_seen <= '0;
      perr_seen  <= '0;
    end else begin
      merge_seen <= ev_merge;
      perr_seen  <= perr_valid;
    end
  end

  // Taken only with its valid, so a slice's unknown outputs while it is off
  // never reach a top register
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (perr_valid[s]) begin
        perr_info_seen[s] <= perr_info[s];
      end
    end
  end

  // ---------------------------------------------------------------- counts
  always_comb begin
    lookup_count  = '0;
    fill_count    = '0;
    release_count = '0;
    merge_count   = '0;
    perr_count    = '0;
    for (int p = 0; p < PORTS; p++) begin
      lookup_count  = lookup_count + 3'(ev_lookup[p]);
      fill_count    = fill_count + 3'(ev_fill[p]);
      release_count = release_count + 3'(ev_release[p]);
    end
    for (int s = 0; s < SLICES; s++) begin
      merge_count = merge_count + 4'(merge_seen[s]);
      perr_count  = perr_count + 4'(perr_seen[s]);
    end
  end

  // The sums of a cycle are registered before the 32-bit adders
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_step  <= '0;
      fill_step    <= '0;
      release_step <= '0;
      evict_step   <= 1'b0;
      merge_step   <= '0;
      perr_step    <= '0;
    end else begin
      lookup_step  <= lookup_count;
      fill_step    <= fill_count;
      release_step <= release_count;
      evict_step   <= ev_evict;
      merge_step   <= merge_count;
      perr_step    <= perr_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookups  <= '0;
      fills    <= '0;
      releases <= '0;
      evicts   <= '0;
      merges   <= '0;
      perrs    <= '0;
    end else begin
      lookups  <= lookups + 32'(lookup_step);
      fills    <= fills + 32'(fill_step);
      releases <= releases + 32'(release_step);
      evicts   <= evicts + 32'(evict_step);
      merges   <= merges + 32'(merge_step);
      perrs    <= perrs + 32'(perr_step);
    end
  end

  // ---------------------------------------------------------------- parity log
  always_comb begin
    first_slice = '0;
    first_info  = '0;
    for (int s = SLICES - 1; s >= 0; s--) begin
      if (perr_seen[s]) begin
        first_slice = 3'(s);
        first_info  = perr_info_seen[s];
      end
    end
  end

  // A snapshot empties the log, and an error in the same cycle starts it again
  assign log_open = ~log_valid | snapshot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_valid <= 1'b0;
    end else if (log_open) begin
      log_valid <= |perr_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (log_open && (|perr_seen)) begin
      log_slice <= first_slice;
      log_info  <= first_info;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_parity <= 1'b0;
    end else begin
      ev_parity <= |perr_seen;
    end
  end

  // ---------------------------------------------------------------- snapshot registers
  // hclk copies the bank while a command's request is high, so the clear
  // that rst_sf_n asks for waits until no request is seen. The bank is then
  // stable from its snapshot until the copy, and a read before the first
  // snapshot is known.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_due <= 1'b1;
    end else if (snapshot | cmd_idle) begin
      clear_due <= 1'b0;
    end
  end

  sf_clock_gate u_snap_cg (
    .clk         (clk),
    .enable      (snapshot | (clear_due & cmd_idle)),
    .test_enable (scan_en),
    .gated_clk   (snap_clk)
  );

  always_ff @(posedge snap_clk) begin
    if (!snapshot) begin
      snap_state    <= '0;
      snap_isolated <= '0;
      snap_plog     <= '0;
      snap_lookups  <= '0;
      snap_fills    <= '0;
      snap_releases <= '0;
      snap_evicts   <= '0;
      snap_merges   <= '0;
      snap_perrs    <= '0;
    end else begin
      snap_state    <= state;
      snap_isolated <= isolated;
      snap_plog     <= {log_info[WAY_W-1:0], log_info[WAY_W +: SET_W], log_info[PERR_W-1], log_slice, 1'b1}
                       & {(PERR_W+4){log_valid}};
      snap_lookups  <= lookups;
      snap_fills    <= fills;
      snap_releases <= releases;
      snap_evicts   <= evicts;
      snap_merges   <= merges;
      snap_perrs    <= perrs;
    end
  end

endmodule
