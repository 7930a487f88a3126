// Sizes, operation codes and page-matching functions of the lookup core.
package atu_pkg;

  // SIZES
  localparam int NUM_PORTS = 4;
  localparam int NUM_WAYS = 8;
  localparam int NUM_ENTRIES = 8;               // pending-invalidation table
  localparam int NUM_REPLAY = 8;                // parked requests
  localparam int NUM_POOL = 12;                 // queued holder updates
  localparam int RESPONSE_DEPTH = 5;            // per port, output register included
  localparam int SHOOTDOWN_DEPTH = 8;           // per port, one per table entry
  localparam int PAYLOAD_WIDTH = 74;            // shootdown fields kept in the table

  // OPERATIONS IN THE PIPELINE
  localparam logic [3:0] OP_NONE = 4'd0;
  localparam logic [3:0] OP_CHECKOUT = 4'd1;
  localparam logic [3:0] OP_RELEASE = 4'd2;
  localparam logic [3:0] OP_PROTOCOL = 4'd3;
  localparam logic [3:0] OP_FILL = 4'd4;
  localparam logic [3:0] OP_PROBE = 4'd5;
  localparam logic [3:0] OP_MARKER = 4'd6;
  localparam logic [3:0] OP_SWEEP = 4'd7;
  localparam logic [3:0] OP_INIT = 4'd8;

  // FILL PASSES
  localparam logic [1:0] FILL_ANSWER = 2'd0;    // no install: FAULT or FABRIC
  localparam logic [1:0] FILL_WRITE = 2'd1;
  localparam logic [1:0] FILL_VICTIM = 2'd2;    // read of a held victim before its eviction

  // RESPONSE STATUS
  localparam logic [2:0] STATUS_OK = 3'd0;
  localparam logic [2:0] STATUS_RELEASED = 3'd1;
  localparam logic [2:0] STATUS_DENIED = 3'd3;
  localparam logic [2:0] STATUS_DATA = 3'd5;
  localparam logic [2:0] STATUS_PROTOCOL = 3'd6;
  localparam logic [2:0] STATUS_STALE = 3'd7;

  // INVALIDATION KINDS
  localparam logic [1:0] KIND_PAGE = 2'd0;
  localparam logic [1:0] KIND_CONTEXT = 2'd1;
  localparam logic [1:0] KIND_PARTITION = 2'd2;
  localparam logic [1:0] KIND_ALL = 2'd3;

  // PARK REASONS
  localparam logic [1:0] WAIT_ENTRIES = 2'd0;   // covering table entries retire
  localparam logic [1:0] WAIT_SLOT = 2'd1;      // a given walk slot ends
  localparam logic [1:0] WAIT_ANY_SLOT = 2'd2;  // any walk slot frees
  localparam logic [1:0] WAIT_ANY_ENTRY = 2'd3; // any table entry frees

  // ERROR CLASSES (ERR_STATUS bit order)
  localparam int ERROR_CORRECTED = 0;
  localparam int ERROR_UNCORRECTABLE = 1;
  localparam int ERROR_TAG_PARITY = 2;
  localparam int ERROR_REVERSE_MAP = 3;
  localparam int ERROR_FABRIC = 4;
  localparam int ERROR_PROTOCOL = 5;

  // Cache set: the 68-bit {context, vpage} cut into bytes and XORed
  function automatic logic [7:0] fold8(input logic [15:0] context_handle, input logic [51:0] vpage);
    logic [67:0] key;
    key = {context_handle, vpage};
    fold8 = key[7:0] ^ key[15:8] ^ key[23:16] ^ key[31:24] ^ key[39:32]
            ^ key[47:40] ^ key[55:48] ^ key[63:56] ^ {4'b0, key[67:64]};
  endfunction

  // Tag check of a reverse-map word
  function automatic logic [17:0] fold18(input logic [15:0] context_handle, input logic [51:0] vpage);
    logic [67:0] key;
    key = {context_handle, vpage};
    fold18 = key[17:0] ^ key[35:18] ^ key[53:36] ^ {4'b0, key[67:54]};
  endfunction

  // Low virtual page bits compared for a page of the given size code
  function automatic logic [17:0] size_care(input logic [1:0] size);
    case (size)
      2'd0:    size_care = 18'h3ffff;
      2'd1:    size_care = 18'h3fff0;
      2'd2:    size_care = 18'h3fe00;
      default: size_care = 18'h00000;
    endcase
  endfunction

  function automatic logic page_overlap(input logic [51:0] vpage_a, input logic [1:0] size_a,
                                        input logic [51:0] vpage_b, input logic [1:0] size_b);
    logic [51:0] difference;
    difference = vpage_a ^ vpage_b;
    page_overlap = difference[51:18] == '0 && (difference[17:0] & size_care(size_a) & size_care(size_b)) == '0;
  endfunction

  // A table entry covers a page of the given size
  function automatic logic entry_covers(input logic [1:0] kind, input logic [1:0] size,
                                        input logic [15:0] entry_context, input logic [51:0] entry_vpage,
                                        input logic [15:0] page_context, input logic [51:0] page_vpage,
                                        input logic [1:0] page_size);
    case (kind)
      KIND_PAGE:      entry_covers = entry_context == page_context
                                     && page_overlap(entry_vpage, size, page_vpage, page_size);
      KIND_CONTEXT:   entry_covers = entry_context == page_context;
      KIND_PARTITION: entry_covers = entry_context[15:9] == page_context[15:9];
      default:        entry_covers = 1'b1;
    endcase
  endfunction

  // Two table entries overlap
  function automatic logic entries_overlap(input logic [1:0] kind_a, input logic [1:0] size_a,
                                           input logic [15:0] context_a, input logic [51:0] vpage_a,
                                           input logic [1:0] kind_b, input logic [1:0] size_b,
                                           input logic [15:0] context_b, input logic [51:0] vpage_b);
    if (kind_a == KIND_ALL || kind_b == KIND_ALL)
      entries_overlap = 1'b1;
    else if (kind_a == KIND_PARTITION || kind_b == KIND_PARTITION)
      entries_overlap = context_a[15:9] == context_b[15:9];
    else if (kind_a == KIND_CONTEXT || kind_b == KIND_CONTEXT)
      entries_overlap = context_a == context_b;
    else
      entries_overlap = context_a == context_b && page_overlap(vpage_a, size_a, vpage_b, size_b);
  endfunction

  // Tree PLRU: node 0 is the root, nodes 1 and 2 the halves, nodes 3 to 6 the
  // pairs. A node bit of 1 points the victim to its upper half.
  function automatic logic [6:0] plru_touch(input logic [6:0] tree, input logic [2:0] way);
    plru_touch = tree;
    plru_touch[0] = !way[2];
    plru_touch[1 + 3'(way[2])] = !way[1];
    plru_touch[3 + 3'(way[2:1])] = !way[0];
  endfunction

  function automatic logic [6:0] plru_point(input logic [2:0] way);
    plru_point = '0;
    plru_point[0] = way[2];
    plru_point[1 + 3'(way[2])] = way[1];
    plru_point[3 + 3'(way[2:1])] = way[0];
  endfunction

  function automatic logic [2:0] plru_victim(input logic [6:0] tree);
    logic upper;
    logic middle;
    upper = tree[0];
    middle = tree[1 + 3'(upper)];
    plru_victim = {upper, middle, tree[3 + 3'({upper, middle})]};
  endfunction

  // Lowest set bit as a one-hot vector
  function automatic logic [7:0] first_one(input logic [7:0] vector);
    first_one = vector & ~(vector - 8'd1);
  endfunction

  function automatic logic [15:0] decode16(input logic [3:0] index);
    decode16 = 16'(1) << index;
  endfunction

  function automatic logic [2:0] encode8(input logic [7:0] one_hot);
    encode8 = '0;
    for (int index = 0; index < 8; index++)
      encode8 = encode8 | (one_hot[index] ? 3'(index) : 3'b0);
  endfunction

endpackage
