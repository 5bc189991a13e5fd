// ============================================================================
// sf_bi_merge.sv
// Bad merge that takes one slice every five cycles
// ============================================================================

module sf_bi_merge
  import sf_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // ---------------------------------------------------------------- slices, after the clamps
  input  logic [SLICES-1:0]                slice_valid,
  input  logic [SLICES-1:0][SBI_W-1:0]     slice_data,
  output logic [SLICES-1:0]                take,
  output logic [SLICES-1:0]                ack_valid,
  output logic [SLICES-1:0][BIQ_ID_W-1:0]  ack_entry,

  // ---------------------------------------------------------------- bi_ port
  output logic                             bi_valid,
  input  logic                             bi_ready,
  output logic [BI_W-1:0]                  bi_data,
  input  logic                             bi_ack_valid,
  input  logic [BI_ID_W-1:0]               bi_ack_id,

  // ---------------------------------------------------------------- victims sent
  output logic                             ev_evict
);

  logic [SLICES-1:0]              input_valids;
  logic [SLICES-1:0][SBI_W-1:0]   input_words;
  logic [SLICES-1:0]              valid_seen;
  logic [SLICES-1:0][1:0]         cooling;
  logic [SLICES-1:0]              eligible;
  logic [SLICES-1:0]              grant;
  logic [SLICES-1:0]              chosen;
  logic                           chosen_valid;
  logic [2:0]                     chosen_index;
  logic [SBI_W-1:0]               victim;
  logic                           second_due;
  logic [BI_ID_W-1:0]             held_id;
  logic [31:0]                    held_bitmap;
  logic                           out_free;
  logic                           load_first;
  logic                           load_second;
  logic                           out_clk;
  logic                           held_clk;

  // ---------------------------------------------------------------- victim fields
  logic [BIQ_ID_W-1:0]  victim_entry;
  logic [29:0]          victim_upper;
  logic [2:0]           victim_lower;
  logic [1:0]           victim_level;
  logic [3:0]           victim_holders;
  logic [31:0]          victim_bitmap;

  assign {victim_entry, victim_upper, victim_lower, victim_level, victim_holders, victim_bitmap} = victim;

  // ---------------------------------------------------------------- slice inputs
  // Each slice's registers are placed beside its clamp. The word follows the
  // slice while no victim is held and then stays until the slice drops it.
  for (genvar s = 0; s < SLICES; s++) begin : g_input
    logic              input_valid;
    logic              input_clk;
    logic [SBI_W-1:0]  input_word;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        input_valid <= 1'b0;
      end else begin
        input_valid <= slice_valid[s];
      end
    end

    // The word loads once per victim, in the cycle its valid arrives.
    sf_clock_gate u_input_cg (
      .clk         (clk),
      .enable      (slice_valid[s] & ~input_valid),
      .test_enable (scan_en),
      .gated_clk   (input_clk)
    );

    always_ff @(posedge input_clk) begin
      input_word <= slice_data[s];
    end

    assign input_valids[s] = input_valid;
    assign input_words[s]  = input_word;
  end

  // ---------------------------------------------------------------- choice
  // A slice shows its next victim two cycles after a take and drops its
  // valid for the cycle between. The flags here are two cycles behind the
  // slice, so the flag read three cycles after a take is that empty cycle,
  // and a cooling count of three is exact. A register added on take would
  // need one more count.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_seen <= '0;
    end else begin
      valid_seen <= input_valids;
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_eligible
    // Reads the input register, one cycle behind the slice, so the next
    // victim is chosen a cycle early and takes come five cycles apart.
    assign eligible[s] = input_valids[s] & (cooling[s] == 2'd0);
  end

  sf_rr_arbiter #(
    .N (SLICES)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (eligible),
    .advance (~chosen_valid),
    .grant   (grant)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chosen_valid <= 1'b0;
      chosen       <= '0;
    end else if (!chosen_valid) begin
      chosen_valid <= |eligible;
      chosen       <= grant;
    end else if (load_first) begin
      chosen_valid <= 1'b0;
    end
  end

  always_comb begin
    victim       = '0;
    chosen_index = '0;
    for (int s = 0; s < SLICES; s++) begin
      victim       = victim | (input_words[s] & {SBI_W{chosen[s]}});
      chosen_index = chosen_index | (3'(s) & {3{chosen[s]}});
    end
  end

  // ---------------------------------------------------------------- beats
  assign out_free    = ~bi_valid | bi_ready;
  assign load_first  = chosen_valid & out_free & ~second_due;
  assign load_second = second_due & out_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bi_valid   <= 1'b0;
      second_due <= 1'b0;
      take       <= '0;
      ev_evict   <= 1'b0;
    end else begin
      bi_valid   <= load_first | load_second | ~out_free;
      second_due <= load_first | (second_due & ~out_free);
      take       <= chosen & {SLICES{load_first}};
      ev_evict   <= bi_valid & bi_ready & bi_data[BI_W-1];
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_cooling
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        cooling[s] <= 2'd0;
      end else if (load_first && chosen[s]) begin
        cooling[s] <= 2'd3;
      end else if (cooling[s] != 2'd0) begin
        cooling[s] <= cooling[s] - 2'd1;
      end
    end
  end

  sf_clock_gate u_held_cg (
    .clk         (clk),
    .enable      (load_first),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_id     <= {chosen_index, victim_entry};
    held_bitmap <= victim_bitmap;
  end

  sf_clock_gate u_out_cg (
    .clk         (clk),
    .enable      (load_first | load_second),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  // The beat is chosen by second_due alone, so bi_ready reaches only the clock gate
  always_ff @(posedge out_clk) begin
    if (second_due) begin
      bi_data <= {1'b1, held_id, 24'd0, held_bitmap};
    end else begin
      bi_data <= {1'b0, chosen_index, victim_entry, victim_level, victim_holders, 14'd0,
                  victim_upper, chosen_index, victim_lower};
    end
  end

  // ---------------------------------------------------------------- acknowledges
  // The port is registered without logic beside its pins, and each slice
  // gets its own decoded copy beside its port edge. An acknowledge reaches
  // its slice two cycles after the port, which only keeps the victim
  // visible one cycle longer.
  logic                ack_taken;
  logic [BI_ID_W-1:0]  ack_id;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_taken <= 1'b0;
    end else begin
      ack_taken <= bi_ack_valid;
    end
  end

  always_ff @(posedge clk) begin
    ack_id <= bi_ack_id;
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_ack
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ack_valid[s] <= 1'b0;
      end else begin
        ack_valid[s] <= ack_taken & (ack_id[BI_ID_W-1 -: 3] == 3'(s));
      end
    end

    always_ff @(posedge clk) begin
      ack_entry[s] <= ack_id[BIQ_ID_W-1:0];
    end
  end

endmodule
