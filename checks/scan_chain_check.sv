// ============================================================================
// scan_chain_check.sv
// Pattern source and compare for one scan chain
// ============================================================================

`timescale 1ns / 1ps

// A random pattern enters at scan_in, one bit a clock, and must come out of
// scan_out exactly length clocks later. The scan flops drive their
// successors from QN and repair may add inverters on the way, so the
// pattern may arrive inverted, but it must do so in every bit.
module scan_chain_check #(
  parameter int COMPARED = 64
) (
  input  logic clk,
  input  logic enable,
  input  int   length,
  input  int   seed,
  output logic scan_in,
  input  logic scan_out
);

  bit   pattern [$];
  int   shifted    = 0;
  int   compared   = 0;
  int   equal      = 0;
  int   differ     = 0;
  int   unknowns   = 0;
  bit   done       = 1'b0;
  int   state;

  initial begin
    scan_in = 1'b0;
    state   = seed | 1;
  end

  function automatic bit next_bit();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state[0];
  endfunction

  // Sampled between edges, after the flops have settled: after n shifts the
  // chain's output holds bit n - length of the pattern (counted from 0).
  always @(negedge clk) begin
    if (enable && !done) begin
      if (shifted >= length && length > 0) begin
        compared++;
        if ($isunknown(scan_out)) begin
          unknowns++;
        end else if (scan_out === pattern[shifted - length]) begin
          equal++;
        end else begin
          differ++;
        end
        if (compared >= COMPARED) done = 1'b1;
      end
      pattern.push_back(next_bit());
      scan_in = pattern[shifted];
      shifted++;
    end
  end

  // Bits that differ from the pattern under the better of the two polarities
  function automatic int wrong();
    return unknowns + (equal < differ ? equal : differ);
  endfunction

  function automatic bit passed();
    return done && wrong() == 0;
  endfunction

  function automatic string polarity();
    return differ > equal ? "inverted" : "true";
  endfunction

endmodule
