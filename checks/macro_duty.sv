// ============================================================================
// macro_duty.sv
// Macro accesses of each slice over the workload run
// ============================================================================

`timescale 1ns / 1ps

// Runs beside the testbench as a second top and prints the running count of
// macro accesses of each slice every cycle, so that the duty can be taken
// over any window of the run. A macro is accessed in a cycle when its clock
// gate is enabled.
module macro_duty;

  import sf_pkg::*;

  localparam int PER_SLICE = BANKS * WAYS;

  logic [SLICES-1:0][PER_SLICE-1:0] access;
  longint                           accesses [SLICES];

  `define SLICE_ACCESS(n) \
    for (genvar b = 0; b < BANKS; b++) begin : g_bank_``n \
      for (genvar w = 0; w < WAYS; w++) begin : g_way \
        assign access[n][b * WAYS + w] = sf_tb.dut.u_slice_``n.g_bank[b].u_bank.g_way[w].u_sram.access; \
      end \
    end

  `SLICE_ACCESS(0)
  `SLICE_ACCESS(1)
  `SLICE_ACCESS(2)
  `SLICE_ACCESS(3)
  `SLICE_ACCESS(4)
  `SLICE_ACCESS(5)
  `SLICE_ACCESS(6)
  `SLICE_ACCESS(7)

  initial begin
    foreach (accesses[s]) accesses[s] = 0;
    $display("DUTY macros_per_slice %0d", PER_SLICE);
  end

  always @(posedge sf_tb.clk_sf) begin
    string line;
    line = $sformatf("DUTY %0.3f", $realtime);
    for (int s = 0; s < SLICES; s++) begin
      accesses[s] += $countones(access[s]);
      line = {line, $sformatf(" %0d", accesses[s])};
    end
    $display("%s", line);
  end

endmodule
