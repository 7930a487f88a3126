package atu_tb_pkg;

  // RESPONSE STATUS
  localparam logic [2:0] STATUS_OK       = 3'd0;
  localparam logic [2:0] STATUS_RELEASED = 3'd1;
  localparam logic [2:0] STATUS_FAULT    = 3'd2;
  localparam logic [2:0] STATUS_DENIED   = 3'd3;
  localparam logic [2:0] STATUS_FABRIC   = 3'd4;
  localparam logic [2:0] STATUS_DATA     = 3'd5;
  localparam logic [2:0] STATUS_PROTOCOL = 3'd6;
  localparam logic [2:0] STATUS_STALE    = 3'd7;

  // INVALIDATION KINDS
  localparam logic [1:0] KIND_PAGE      = 2'd0;
  localparam logic [1:0] KIND_CONTEXT   = 2'd1;
  localparam logic [1:0] KIND_PARTITION = 2'd2;
  localparam logic [1:0] KIND_ALL       = 2'd3;

  // REQUEST OPERATIONS
  localparam logic [1:0] OP_CHECKOUT = 2'd0;
  localparam logic [1:0] OP_RELEASE  = 2'd1;

  // LOOKUP GROUPS, numbered as the reference model writes them
  localparam int GROUP_WORKING_SET  = 1;
  localparam int GROUP_FRESH        = 2;
  localparam int GROUP_POOL         = 3;
  localparam int GROUP_SAME_SET_A   = 4;
  localparam int GROUP_SAME_SET_B   = 5;
  localparam int GROUP_LARGE        = 6;
  localparam int GROUP_SECONDARY    = 7;
  localparam int GROUP_FAULT        = 8;
  localparam int GROUP_FABRIC_ERROR = 9;
  localparam int GROUP_MOVED_OLD    = 10;
  localparam int GROUP_MOVED_NEW    = 11;
  localparam int GROUP_DIRECT       = 12;
  localparam int GROUP_TABLE_ERROR  = 13;
  localparam int GROUP_TWO_MATCHES  = 14;
  localparam int GROUP_NEIGHBOURS   = 15;
  localparam int GROUP_LARGE_TABLE  = 16;
  localparam int GROUP_HUGE_SET     = 17;

  // REGISTER MAP
  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_STATUS       = 12'h004;
  localparam logic [11:0] REG_PTBASE_LO    = 12'h008;
  localparam logic [11:0] REG_PTBASE_HI    = 12'h00C;
  localparam logic [11:0] REG_ERR_STATUS   = 12'h010;
  localparam logic [11:0] REG_ERR_IRQ_EN   = 12'h014;
  localparam logic [11:0] REG_ERR_FIRST    = 12'h018;
  localparam logic [11:0] REG_ERR_COUNT0   = 12'h020;
  localparam logic [11:0] REG_ERR_COUNT1   = 12'h024;
  localparam logic [11:0] REG_ERR_COUNT2   = 12'h028;
  localparam logic [11:0] REG_ERR_INJECT   = 12'h030;
  localparam logic [11:0] REG_PERF_LOOKUPS = 12'h040;
  localparam logic [11:0] REG_PERF_HITS    = 12'h044;
  localparam logic [11:0] REG_PERF_WALKS   = 12'h048;
  localparam logic [11:0] REG_PERF_INVALS  = 12'h04C;
  localparam logic [31:0] BLOCK_ID         = 32'h4154_5531;

  // VECTOR RECORDS
  typedef struct packed {
    logic [7:0]  group;
    logic [15:0] aux;
    logic [15:0] pte;
    logic [15:0] context_id;
    logic [51:0] vpage;
    logic [7:0]  cache_set;
    logic [2:0]  status;
    logic [1:0]  size;
    logic [2:0]  perm;
    logic [6:0]  attr;
    logic [39:0] rpage;
    logic [44:0] primary;
    logic [44:0] secondary;
    logic [1:0]  reads;
    logic [24:0] spare;
  } lookup_t;

  typedef struct packed {
    logic [7:0]   kind;                        // 0 page-table entry, 1 partition entry, 2 partition entry after the move
    logic [7:0]   index;
    logic [47:0]  block;
    logic [127:0] entry;
  } memory_record_t;

  typedef struct packed {
    logic [7:0]   kind;
    logic [1:0]   inv_kind;
    logic [1:0]   inv_size;
    logic [15:0]  inv_context;
    logic [51:0]  inv_vpage;
    logic [15:0]  held_context;
    logic [51:0]  held_vpage;
    logic [1:0]   held_size;
    logic         expected;
    logic [104:0] spare;
  } coverage_vector_t;

  // PORT WORDS
  typedef struct packed {
    logic [1:0]  reserved;
    logic [10:0] handle;                       // way [10:8], set [7:0]
    logic [9:0]  tag;
    logic [1:0]  access;
    logic        unit;
    logic [1:0]  op;
    logic [15:0] context_id;
    logic [51:0] vpage;
  } request_t;

  typedef struct packed {
    logic        replayed;
    logic        corrected;
    logic        hit;
    logic [2:0]  status;
    logic        unit;
    logic [9:0]  tag;
    logic [10:0] handle;
    logic [6:0]  attr;
    logic [2:0]  perm;
    logic [1:0]  size;
    logic [39:0] rpage;
  } response_t;

  typedef struct packed {
    logic        error;
    logic        eviction;
    logic [3:0]  number;
    logic [1:0]  units;
    logic [1:0]  size;
    logic [1:0]  kind;
    logic [15:0] context_id;
    logic [51:0] vpage;
  } shootdown_t;

  typedef struct packed {
    logic [13:0] reserved;
    logic [9:0]  id;
    logic [1:0]  size;
    logic [1:0]  kind;
    logic [15:0] context_id;
    logic [51:0] vpage;
  } invalidation_t;

  // COVERAGE
  function automatic int covered_bits(input logic [1:0] size);
    case (size)
      2'd0: return 0;
      2'd1: return 4;
      2'd2: return 9;
      default: return 18;
    endcase
  endfunction

  function automatic logic [51:0] size_mask(input logic [1:0] size);
    return (52'd1 << covered_bits(size)) - 52'd1;
  endfunction

  function automatic bit overlap(input logic [51:0] vpage_a, input logic [1:0] size_a,
                                 input logic [51:0] vpage_b, input logic [1:0] size_b);
    logic [51:0] mask;
    mask = size_mask(size_a > size_b ? size_a : size_b);
    return (vpage_a & ~mask) == (vpage_b & ~mask);
  endfunction

  function automatic bit invalidation_covers(input logic [1:0] kind, input logic [1:0] size,
                                             input logic [15:0] context_id, input logic [51:0] vpage,
                                             input logic [15:0] held_context, input logic [51:0] held_vpage,
                                             input logic [1:0] held_size);
    case (kind)
      KIND_ALL: return 1'b1;
      KIND_PARTITION: return context_id[15:9] == held_context[15:9];
      KIND_CONTEXT: return context_id == held_context;
      default: return context_id == held_context && overlap(vpage, size, held_vpage, held_size);
    endcase
  endfunction

  function automatic bit shootdown_covers(input shootdown_t shootdown, input logic [15:0] held_context,
                                          input logic [51:0] held_vpage, input logic [1:0] held_size);
    return invalidation_covers(shootdown.kind, shootdown.size, shootdown.context_id, shootdown.vpage,
                               held_context, held_vpage, held_size);
  endfunction

  // Version v of a page-table entry differs from the generated one in real page bits [37:36].
  function automatic logic [39:0] version_mask(input int version);
    logic [1:0] low;
    low = version[1:0];
    return {2'b00, low, 36'd0};
  endfunction

  // HASHES
  function automatic logic [7:0] fold8(input logic [15:0] context_id, input logic [51:0] vpage);
    logic [67:0] value;
    logic [7:0]  result;
    value = {context_id, vpage};
    result = '0;
    for (int lsb = 0; lsb < 64; lsb += 8) result ^= value[lsb +: 8];
    result[3:0] ^= value[67:64];
    return result;
  endfunction

  function automatic logic [17:0] fold18(input logic [15:0] context_id, input logic [51:0] vpage);
    logic [67:0] value;
    logic [17:0] result;
    value = {context_id, vpage};
    result = '0;
    for (int lsb = 0; lsb < 54; lsb += 18) result ^= value[lsb +: 18];
    result[13:0] ^= value[67:54];
    return result;
  endfunction

  // BENCH RECORDS
  typedef struct packed {
    logic [2:0]  status;                       // OK with a translation, or FAULT
    logic [1:0]  size;
    logic [2:0]  perm;
    logic [6:0]  attr;
    logic [39:0] rpage;
    logic [63:0] expires;                      // requests accepted before this edge may get it
    logic        superseded;                   // the page table no longer gives it
  } candidate_t;

  typedef struct packed {
    logic [15:0] context_id;
    logic [51:0] vpage;
    logic [1:0]  size;
    logic [10:0] handle;
    logic [63:0] accept_cycle;
    logic [63:0] response_cycle;
    logic        replayed;
    logic        hit;
    logic        working;                      // a working-set page of the workload
    logic [31:0] drain_sequence;               // set when a shootdown moved it to draining
  } holding_t;

  typedef struct packed {
    logic [63:0] cycle;
    shootdown_t  shootdown;
  } shootdown_record_t;

  typedef struct packed {
    logic [63:0] due;
    logic [3:0]  number;
    logic [31:0] sequence_number;
  } drain_t;

  typedef struct packed {
    invalidation_t request;
    logic [63:0]   accept_cycle;
    logic [63:0]   ack_cycle;
    logic          acked;
  } invalidation_record_t;

  function automatic logic [67:0] page_key(input logic [15:0] context_id, input logic [51:0] vpage);
    return {context_id, vpage};
  endfunction

endpackage
