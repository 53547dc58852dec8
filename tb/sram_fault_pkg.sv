// ----------------------------------------------------------------------------
// sram_fault_pkg.sv
// Stuck read bits that the testbench plants in macros
// ----------------------------------------------------------------------------

package sram_fault_pkg;

  // One macro at a time reads the stuck bits at their stuck value. The
  // macro is given by its bit in MACRO_FAIL, so -1 plants no fault.
  int          fault_macro = -1;
  logic [31:0] stuck_bits  = '0;
  logic [31:0] stuck_value = '0;

  // The instance path holds the wrapper's name in the RTL and in the flat
  // netlists alike, so the macro is found from it.
  function automatic int macro_index(string path);
    for (int k = 0; k + 12 < path.len(); k++) begin
      if (path.substr(k, k + 11) == "corr_buffer_" && path[k + 12] >= "0" && path[k + 12] <= "3") begin
        return path[k + 12] - "0";
      end
    end
    for (int k = 0; k + 9 < path.len(); k++) begin
      if (path.substr(k, k + 8) == "fifo_ram_" && path[k + 9] >= "0" && path[k + 9] <= "5") begin
        return 4 + path[k + 9] - "0";
      end
    end
    return -1;
  endfunction

endpackage
