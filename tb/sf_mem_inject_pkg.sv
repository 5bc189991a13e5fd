// ============================================================================
// sf_mem_inject_pkg.sv
// Fault injection requests of the testbench
// ============================================================================

package sf_mem_inject_pkg;

  // Target of the next flip, and a count that the model waits on
  int unsigned slice_index = 0;
  int unsigned bank_index  = 0;
  int unsigned way_index   = 0;
  int unsigned word_addr   = 0;
  int unsigned bit_index   = 0;
  int unsigned flips       = 0;

  // Count of rail-off events, on which every macro loses its words
  int unsigned rail_offs   = 0;

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Instance paths hold u_slice_<s>, g_bank[<b>] and g_way[<w>]
  function automatic bit selects(string path);
    return contains(path, $sformatf("u_slice_%0d.", slice_index)) &&
           contains(path, $sformatf("g_bank[%0d].", bank_index)) &&
           contains(path, $sformatf("g_way[%0d].", way_index));
  endfunction

  task automatic flip(int unsigned slice, int unsigned bank, int unsigned way,
                      int unsigned addr, int unsigned position);
    slice_index = slice;
    bank_index  = bank;
    way_index   = way;
    word_addr   = addr;
    bit_index   = position;
    flips++;
  endtask

  function automatic void rail_off();
    rail_offs++;
  endfunction

  // Requests to the isolation hook of slice 5, which only the
  // fault-injection run loads: hold its sweep_done low, and drive its other
  // outputs active
  bit          hold_sweep_done  = 1'b0;
  bit          outputs_active   = 1'b0;

  // Garbage that a macro holds after the rail returns, different for each
  // macro, word and power cycle
  function automatic bit [63:0] garbage(string path, int unsigned addr);
    longint unsigned state;
    state = 64'hC2B2_AE3D_27D4_EB4F ^ (64'(rail_offs) << 32) ^ 64'(addr);
    for (int i = 0; i < path.len(); i++) state = state * 64'd1099511628211 ^ 64'(path[i]);
    for (int i = 0; i < 3; i++) begin
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
    end
    return state;
  endfunction

endpackage
