// The macro models test this name before they read the package, so that they still build in
// simulations that leave the package out. It must therefore be compiled ahead of the models.
`define ISAR_SBUF_FAULT_PKG

package isar_sbuf_fault_pkg;

  // STUCK READ BIT
  // Every read of a model instance whose path contains fault_path returns fault_value in
  // bit fault_bit. Writes are kept as they are.
  bit    fault_on     = 1'b0;
  string fault_path   = "";
  int    fault_bit    = 0;
  bit    fault_value  = 1'b0;
  int    fault_serial = 0;     // raised at every change, so that each model matches its path again

  function automatic void set_fault(string path, int index, bit value);
    fault_path   = path;
    fault_bit    = index;
    fault_value  = value;
    fault_on     = 1'b1;
    fault_serial = fault_serial + 1;
  endfunction

  function automatic void clear_fault();
    fault_on     = 1'b0;
    fault_path   = "";
    fault_serial = fault_serial + 1;
  endfunction

  function automatic bit path_matches(string path);
    int n;
    n = fault_path.len();
    if (n == 0) return 1'b0;
    for (int k = 0; k + n <= path.len(); k++)
      if (path.substr(k, k + n - 1) == fault_path) return 1'b1;
    return 1'b0;
  endfunction

endpackage
