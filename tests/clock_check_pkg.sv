// Clock check helpers

// Find a part of an instance name
// The clock checks bind to the kit's clock-gate cell and pick their gates by instance name, since sign-off's flat
// mutated netlist renames every net but keeps the cells' names.
package pipit_clock_check_pkg;
  function automatic bit name_has(string name, string part);
    for (int i = 0; i + part.len() <= name.len(); i++)
      if (name.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction
endpackage
