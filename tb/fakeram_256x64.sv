// ============================================================================
// fakeram_256x64.sv
// Behavioural model of the 256x64 macro
// ============================================================================

// The platform's model ORs write data into the old word, so the project
// keeps its own: writes replace the word, a read returns the old word, and
// the output holds between accesses.
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [0:255];
  int unsigned rail_offs_seen = 0;

  // The words are lost while VDD_SF is off, so the first access after the
  // rail went down finds garbage in every word.
  always @(posedge clk) begin
    if (rail_offs_seen != sf_mem_inject_pkg::rail_offs) begin
      rail_offs_seen = sf_mem_inject_pkg::rail_offs;
      for (int addr = 0; addr < 256; addr++) begin
        mem[addr] = sf_mem_inject_pkg::garbage($sformatf("%m"), addr);
      end
    end
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
  end

  // Parity tests
  always @(sf_mem_inject_pkg::flips) begin
    if (sf_mem_inject_pkg::selects($sformatf("%m"))) begin
      mem[sf_mem_inject_pkg::word_addr][sf_mem_inject_pkg::bit_index] =
        ~mem[sf_mem_inject_pkg::word_addr][sf_mem_inject_pkg::bit_index];
    end
  end

endmodule
