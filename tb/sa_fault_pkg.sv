// Fault controls shared by the sa_fault_tb bench and the probes it binds into kit cells and macros
package sa_fault_pkg;

  // Physical columns whose clock gates are held off
  logic [8:0] columns_off = '0;
  int         gate_probes = 0;

  // Bit flips in one activation macro word: bank, macro (lane), address and mask
  int          flip_bank = 0;
  int          flip_macro = 0;
  int          flip_address = 0;
  logic [47:0] flip_mask = '0;
  int          flip_requests = 0;
  int          flips_done = 0;

  // Position of text in path, or -1
  function automatic int find(string path, string text);
    for (int i = 0; i + text.len() <= path.len(); i++) begin
      if (path.substr(i, i + text.len() - 1) == text)
        return i;
    end
    return -1;
  endfunction

  // Decimal digit that follows text in path, or -1
  function automatic int digit_after(string path, string text);
    int at;
    at = find(path, text);
    if (at < 0 || at + text.len() >= path.len())
      return -1;
    return int'(path[at + text.len()]) - int'("0");
  endfunction

endpackage
