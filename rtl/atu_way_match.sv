// Tag compare and tag parity of one way, placed in that way's channel.
module atu_way_match (
  input  logic [70:0] tag_word,                 // way word [70:0] as read
  input  logic        entry_valid,
  // compare of the operation in H
  input  logic        compare_exact,            // checkout or release: the 4 KB fragment itself
  input  logic        compare_page,             // probe: any overlap at the recorded size
  input  logic [15:0] compare_context,
  input  logic [51:0] compare_vpage,
  input  logic [1:0]  compare_size,
  // compare of the active sweep
  input  logic        sweep_active,
  input  logic [1:0]  sweep_kind,
  input  logic [1:0]  sweep_size,
  input  logic [15:0] sweep_context,
  input  logic [51:0] sweep_vpage,
  output logic        match,
  output logic        sweep_match,
  output logic        parity_error
);

  import atu_pkg::*;

  logic [51:0] way_vpage;
  logic [15:0] way_context;
  logic [1:0]  way_size;
  logic        context_equal;
  logic        vpage_equal;
  logic        vpage_overlap;

  assign way_vpage = tag_word[51:0];
  assign way_context = tag_word[67:52];
  assign way_size = tag_word[69:68];

  assign context_equal = way_context == compare_context;
  assign vpage_equal = way_vpage == compare_vpage;
  assign vpage_overlap = page_overlap(way_vpage, way_size, compare_vpage, compare_size);

  assign match = entry_valid && context_equal && ((compare_exact && vpage_equal) || (compare_page && vpage_overlap));
  assign sweep_match = entry_valid && sweep_active
                       && entry_covers(sweep_kind, sweep_size, sweep_context, sweep_vpage, way_context, way_vpage, way_size);
  assign parity_error = entry_valid && ^tag_word;

endmodule
