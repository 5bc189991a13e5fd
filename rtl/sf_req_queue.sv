// ============================================================================
// sf_req_queue.sv
// Request queue of one port and bank
// ============================================================================

module sf_req_queue #(
  parameter int WIDTH = 76,
  parameter int DEPTH = sf_pkg::REQ_DEPTH
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             credit
);

  localparam int PTR_W = $clog2(DEPTH);

  logic [PTR_W-1:0] head_ptr;
  logic [PTR_W-1:0] tail_ptr;
  logic [PTR_W:0]   count;
  logic [WIDTH-1:0] entry_word [DEPTH];

  // ---------------------------------------------------------------- entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] stored;

    sf_clock_gate u_cg (
      .clk         (clk),
      .enable      (push && (tail_ptr == PTR_W'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= push_data;
    end

    assign entry_word[i] = stored;
  end

  assign head_valid = (count != '0);
  assign head_data  = entry_word[head_ptr];

  // ---------------------------------------------------------------- pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_ptr <= '0;
      tail_ptr <= '0;
      count    <= '0;
      credit   <= 1'b0;
    end else begin
      if (push) begin
        tail_ptr <= (tail_ptr == PTR_W'(DEPTH - 1)) ? '0 : tail_ptr + 1'b1;
      end
      if (pop) begin
        head_ptr <= (head_ptr == PTR_W'(DEPTH - 1)) ? '0 : head_ptr + 1'b1;
      end
      count  <= count + (PTR_W + 1)'(push) - (PTR_W + 1)'(pop);
      credit <= pop;
    end
  end

endmodule
