// ============================================================================
// sf_sweep.sv
// Invalidation sweep after the slice reset
// ============================================================================

module sf_sweep (
  input  logic                             clk,
  input  logic                             rst_n,
  output logic                             active,
  output logic [sf_pkg::SET_W-1:0]         set,
  output logic [sf_pkg::WAYS-1:0]          way,
  output logic                             done
);

  localparam int WAYS = sf_pkg::WAYS;

  logic last_set;

  assign last_set = (set == '1);

  // One way of every bank a cycle, set by set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b1;
      set    <= '0;
      way    <= WAYS'(1);
      done   <= 1'b0;
    end else begin
      if (active) begin
        way <= {way[WAYS-2:0], way[WAYS-1]};
        if (way[WAYS-1]) begin
          set <= set + 1'b1;
          if (last_set) begin
            active <= 1'b0;
          end
        end
      end
      done <= !active;
    end
  end

endmodule
