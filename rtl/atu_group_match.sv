// Compares the eight entries of a page-table group against a walk in one cycle.
module atu_group_match (
  input  logic [1023:0] group,
  input  logic [15:0]   walk_context,
  input  logic [51:0]   vpage,
  input  logic          secondary,              // hash that read the group
  input  logic          force_select,           // take force_index instead of the match
  input  logic [2:0]    force_index,
  output logic          match,
  output logic [2:0]    match_index,
  output logic [127:0]  entry,                  // the matched or forced entry
  output logic [39:0]   fragment_rpage          // entry's real page for the 4 KB fragment of vpage
);

  logic [7:0]  entry_hit;
  logic [7:0]  lowest_hit;
  logic [7:0]  chosen;
  logic [51:0] covered [8];

  // ENTRY COMPARE
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      case (group[128*i+3 -: 2])
        2'd0:    covered[i] = 52'h0;
        2'd1:    covered[i] = 52'hf;
        2'd2:    covered[i] = 52'h1ff;
        default: covered[i] = 52'h3ffff;
      endcase
      entry_hit[i] = group[128*i]
                     && (group[128*i+1] == secondary)
                     && (group[128*i+19 -: 16] == walk_context)
                     && (((group[128*i+71 -: 52] ^ vpage) & ~covered[i]) == 52'h0);
    end
  end

  // LOWEST MATCHING ENTRY
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      lowest_hit[i] = entry_hit[i];
      for (int j = 0; j < 8; j++) begin
        if (j < i) lowest_hit[i] = lowest_hit[i] & !entry_hit[j];
      end
    end
    match = |entry_hit;
    match_index = '0;
    for (int i = 0; i < 8; i++) begin
      if (lowest_hit[i]) match_index = match_index | 3'(i);
    end
  end

  // ENTRY SELECT
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      chosen[i] = force_select ? (force_index == 3'(i)) : lowest_hit[i];
    end
    entry = '0;
    for (int i = 0; i < 8; i++) begin
      entry = entry | (group[128*i +: 128] & {128{chosen[i]}});
    end
  end

  // REAL PAGE OF THE FRAGMENT
  always_comb begin
    fragment_rpage = entry[111:72];
    if (entry[3:2] != 2'd0) fragment_rpage[3:0] = vpage[3:0];
    if (entry[3]) fragment_rpage[8:4] = vpage[8:4];
    if (entry[3:2] == 2'd3) fragment_rpage[17:9] = vpage[17:9];
  end

endmodule
