// Cache set index of a context and 4 KB virtual page.
module atu_set_hash (
  input  logic [15:0] lookup_context,
  input  logic [51:0] lookup_vpage,
  output logic [7:0]  set_index
);

  import atu_pkg::*;

  assign set_index = fold8(lookup_context, lookup_vpage);

endmodule
