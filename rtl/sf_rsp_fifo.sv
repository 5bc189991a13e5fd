// ============================================================================
// sf_rsp_fifo.sv
// Four-entry response buffer
// ============================================================================

module sf_rsp_fifo
  import sf_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               push,
  input  logic [SRSP_W-1:0]  push_data,
  input  logic               pop,
  output logic               head_valid,
  output logic [SRSP_W-1:0]  head_data
);

  localparam int DEPTH = RSP_CREDITS;
  localparam int PTR_W = $clog2(DEPTH);

  logic [DEPTH-1:0][SRSP_W-1:0]  entry;
  logic [DEPTH-1:0]              entry_clk;
  logic [PTR_W-1:0]              write_ptr;
  logic [PTR_W-1:0]              read_ptr;
  logic [PTR_W:0]                count;

  // ---------------------------------------------------------------- entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    sf_clock_gate u_cg (
      .clk         (clk),
      .enable      (push && write_ptr == i),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [SRSP_W-1:0] word;

    always_ff @(posedge entry_clk[i]) begin
      word <= push_data;
    end

    assign entry[i] = word;
  end

  assign head_valid = (count != '0);
  assign head_data  = entry[read_ptr];

  // ---------------------------------------------------------------- pointers
  // The sender holds a credit for every entry, so push never meets a full buffer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      write_ptr <= write_ptr + PTR_W'(push);
      read_ptr  <= read_ptr + PTR_W'(pop);
      count     <= count + (PTR_W+1)'(push) - (PTR_W+1)'(pop);
    end
  end

endmodule
