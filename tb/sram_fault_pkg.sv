`timescale 1ns / 1ps

package sram_fault_pkg;

  typedef enum int {
    FAULT_NONE,
    FAULT_STUCK,                     // cell (address, bit_index) stuck at value
    FAULT_DECODER,                   // address reaches the word at other_address instead of its own
    FAULT_COUPLING                   // a change of cell (address, bit_index) sets the same bit of other_address to value
  } fault_kind_t;

  // CONTROL
  // Every variable has an initial value, since gate-level runs start the bench's other variables at random.
  string       target = "";          // part of the macro's instance path
  fault_kind_t kind = FAULT_NONE;
  int          address = 0;
  int          other_address = 0;
  int          bit_index = 0;
  bit          value = 1'b0;
  int unsigned serial = 0;           // counts changes; the models look at target only then

  function automatic void plant(input string where, input fault_kind_t what, input int at, input int bit_at,
                                input bit level, input int other = 0);
    target = where;
    kind = what;
    address = at;
    bit_index = bit_at;
    value = level;
    other_address = other;
    serial++;
  endfunction

  function automatic void clear();
    target = "";
    kind = FAULT_NONE;
    serial++;
  endfunction

  // A netlist names the macros differently from the RTL (u_u_field.u_rc.u_macro in a flattened
  // one), so the target is looked for anywhere in the path.
  function automatic bit names(input string path, input string part);
    if (part.len() == 0 || part.len() > path.len()) return 1'b0;
    for (int start = 0; start + part.len() <= path.len(); start++)
      if (path.substr(start, start + part.len() - 1) == part) return 1'b1;
    return 1'b0;
  endfunction

endpackage
