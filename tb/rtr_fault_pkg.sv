// Buffer fault injection controls

package rtr_fault_pkg;

  logic [63:0] inject_match = '0;
  logic [63:0] inject_care = '0;
  logic [63:0] inject_flip = '0;
  int inject_count = 0;

endpackage
