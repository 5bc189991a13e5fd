// ============================================================================
// sf_mem_inject_pkg.sv
// Bit-flip requests for the macro model
// ============================================================================

package sf_mem_inject_pkg;

  // Target of the next flip, and a count that the model waits on
  int unsigned slice_index = 0;
  int unsigned bank_index  = 0;
  int unsigned way_index   = 0;
  int unsigned word_addr   = 0;
  int unsigned bit_index   = 0;
  int unsigned flips       = 0;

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

endpackage
