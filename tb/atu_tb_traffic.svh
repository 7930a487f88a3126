  // WORKLOAD STATE
  localparam int WORKING_PAGES = 192;
  localparam int HELD_LIMIT = 16;
  localparam int FRESH_PER_MILLE = 50;
  localparam int NEW_PAGE_PER_MILLE = 62;      // working-set checkouts that move on to the next page of the set

  int          working_list [8][$];
  int          working_next [8];
  int          first_pass_left [8];
  int          fresh_list [8][$];
  int          fresh_next [8];
  bit          working_keys [logic [67:0]];
  int          unit_turn [4];

  longint      window_start;
  longint      window_end;
  longint      window_requests;
  longint      window_checkouts;
  longint      window_hits;
  longint      window_releases;
  longint      next_page_invalidation;
  longint      next_context_invalidation;
  int          workload_page_invalidations;
  int          workload_context_invalidations;

  // WARM-UP MEASUREMENT
  bit          first_pass_key [8][logic [67:0]];
  int          first_pass_open;
  longint      first_pass_end;
  longint      first_accept [logic [67:0]];
  longint      first_answer [logic [67:0]];
  longint      read_taken_cycle [32];
  longint      slot_last_read [32];
  int          reads_open;
  longint      warmup_reads;
  longint      warmup_read_cycles;
  longint      warmup_outstanding_sum;
  longint      warmup_cycles;
  longint      slot_reuses;
  longint      slot_reuse_cycles;
  bit [31:0]   slots_seen;

  function automatic bit working_page(input logic [67:0] key);
    return working_keys.exists(key);
  endfunction

  // Unit u of port p shares its working set with unit u of port p xor 1. Each unit walks its own half of
  // the shared pages first, so that the warm-up caches the whole set, then the partner's half.
  function automatic void build_working_sets();
    int pair_members [4][$];
    int pair;
    int half;
    foreach (group_members[GROUP_WORKING_SET][i]) begin
      int lookup;
      lookup = group_members[GROUP_WORKING_SET][i];
      pair = i % 4;
      pair_members[pair].push_back(lookup);
      working_keys[{lookups[lookup].context_id, lookups[lookup].vpage}] = 1'b1;
    end
    for (int unit = 0; unit < unit_count; unit++) begin
      pair = (unit & 1) | ((unit >> 2) << 1);
      half = (unit >> 1) & 1;
      if (pair_members[pair].size() != WORKING_PAGES) fail($sformatf("working set of pair %0d has %0d pages", pair, pair_members[pair].size()));
      for (int i = 0; i < pair_members[pair].size(); i++)
        working_list[unit].push_back(pair_members[pair][(i + half * WORKING_PAGES / 2) % pair_members[pair].size()]);
      working_next[unit] = 0;
      first_pass_left[unit] = WORKING_PAGES / 2;
      fresh_next[unit] = 0;
    end
    foreach (group_members[GROUP_FRESH][i]) begin
      int lookup;
      lookup = group_members[GROUP_FRESH][i];
      fresh_list[int'(lookups[lookup].aux) % 8].push_back(lookup);
    end
  endfunction

  function automatic bit page_busy(input int unit, input logic [67:0] key);
    return release_outstanding[unit].exists(key) && release_outstanding[unit][key] > 0;
  endfunction

  function automatic bit checkout_busy(input int unit, input logic [67:0] key);
    return checkout_outstanding[unit].exists(key) && checkout_outstanding[unit][key] > 0;
  endfunction

  // The oldest holding without a checkout outstanding is released once the unit holds more than 16 pages.
  function automatic bit unit_release(input int unit, output request_t request);
    logic [67:0] key;
    if (held[unit].size() <= HELD_LIMIT) return 1'b0;
    foreach (held[unit][i]) begin
      key = {held[unit][i].context_id, held[unit][i].vpage};
      if (!checkout_busy(unit, key)) begin
        request = make_release(unit % 2, held[unit][i].context_id, held[unit][i].vpage, held[unit][i].handle);
        held[unit].delete(i);
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int next_working_lookup(input int unit);
    int lookup;
    for (int i = 0; i < WORKING_PAGES; i++) begin
      lookup = working_list[unit][working_next[unit]];
      working_next[unit] = (working_next[unit] + 1) % WORKING_PAGES;
      if (!page_busy(unit, {lookups[lookup].context_id, lookups[lookup].vpage})) return lookup;
    end
    return -1;
  endfunction

  function automatic int held_working_lookup(input int unit);
    int choices [$];
    int pick;
    foreach (held[unit][i]) begin
      if (held[unit][i].working) choices.push_back(i);
    end
    if (choices.size() == 0) return -1;
    pick = choices[random_range(0, choices.size() - 1)];
    return key_lookup({held[unit][pick].context_id, held[unit][pick].vpage});
  endfunction

  int lookup_of_key [logic [67:0]];

  function automatic int key_lookup(input logic [67:0] key);
    if (lookup_of_key.size() == 0) begin
      for (int i = lookup_count - 1; i >= 0; i--) lookup_of_key[{lookups[i].context_id, lookups[i].vpage}] = i;
    end
    return lookup_of_key.exists(key) ? lookup_of_key[key] : -1;
  endfunction

  function automatic bit workload_unit_request(input int unit, output request_t request);
    int lookup;
    if (unit_release(unit, request)) return 1'b1;
    lookup = -1;
    if (random_range(0, 999) < FRESH_PER_MILLE) begin
      if (fresh_next[unit] < fresh_list[unit].size()) lookup = fresh_list[unit][fresh_next[unit]++];
      else fail($sformatf("unit %0d used up its fresh pages", unit));
    end else begin
      if (first_pass_left[unit] == 0 && random_range(0, 999) >= NEW_PAGE_PER_MILLE) lookup = held_working_lookup(unit);
      if (lookup < 0) begin
        lookup = next_working_lookup(unit);
        if (first_pass_left[unit] > 0 && lookup >= 0) begin
          first_pass_left[unit]--;
          first_pass_key[unit][{lookups[lookup].context_id, lookups[lookup].vpage}] = 1'b1;
          first_pass_open++;
        end
      end
    end
    if (lookup < 0) return 1'b0;
    request = make_checkout(unit % 2, lookups[lookup].context_id, lookups[lookup].vpage, random_range(0, 2));
    return 1'b1;
  endfunction

  function automatic bit first_pass_running();
    foreach (first_pass_left[unit]) if (first_pass_left[unit] > 0) return 1'b1;
    return first_pass_open > 0;
  endfunction

  // Group reads are followed at the fabric port by slot number, so the walk slots are timed without
  // looking inside the design. Under a full walker a slot takes its next walk as soon as it frees,
  // so the time from one read of a slot to its next is the time a walk holds the slot.
  function automatic void watch_fabric();
    int slot;
    if (!first_pass_running()) return;
    warmup_cycles++;
    warmup_outstanding_sum += reads_open;
    if (fab_req_valid && fab_req_ready === 1'b1) begin
      slot = int'(fab_req_id[4:0]);
      if (slots_seen[slot]) begin
        slot_reuses++;
        slot_reuse_cycles += cycle - slot_last_read[slot];
      end
      slots_seen[slot] = 1'b1;
      slot_last_read[slot] = cycle;
      read_taken_cycle[slot] = cycle;
      reads_open++;
    end
    if (fab_rsp_valid && fab_rsp_ready === 1'b1 && fab_rsp_last) begin
      slot = int'(fab_rsp_id[4:0]);
      warmup_reads++;
      warmup_read_cycles += cycle - read_taken_cycle[slot];
      reads_open--;
    end
  endfunction

  function automatic void workload_step();
    int unit;
    int lookup;
    watch_fabric();
    if (cycle == next_page_invalidation) begin
      unit = random_range(0, 7);
      lookup = held_working_lookup(unit);
      if (lookup < 0) lookup = working_list[unit][random_range(0, WORKING_PAGES - 1)];
      void'(send_invalidation(KIND_PAGE, 2'd0, lookups[lookup].context_id, lookups[lookup].vpage, '0));
      workload_page_invalidations++;
      next_page_invalidation += 500;
    end
    if (cycle == next_context_invalidation) begin
      void'(send_invalidation(KIND_CONTEXT, 2'd0, unused_context, '0, '0));
      workload_context_invalidations++;
      next_context_invalidation += 10000;
    end
  endfunction

  // RANDOM TRAFFIC
  int random_offer_percent;
  int random_pool [$];
  int random_modify_period;
  int random_inval_period;
  longint next_random_inval;
  longint next_random_modify;
  int random_versions [int];
  int random_invalidations;
  int random_modifications;

  function automatic void build_random_pool();
    int groups [8];
    groups = '{GROUP_POOL, GROUP_DIRECT, GROUP_LARGE, GROUP_SECONDARY, GROUP_FAULT, GROUP_TWO_MATCHES, GROUP_SAME_SET_A,
               GROUP_FABRIC_ERROR};
    foreach (groups[g]) begin
      foreach (group_members[groups[g]][i]) random_pool.push_back(group_members[groups[g]][i]);
    end
  endfunction

  function automatic bit random_unit_request(input int unit, output request_t request);
    int lookup;
    int choice;
    choice = random_range(0, 999);
    if (choice < 120 && held[unit].size() > 0) begin
      int index;
      logic [67:0] key;
      index = random_range(0, held[unit].size() - 1);
      key = {held[unit][index].context_id, held[unit][index].vpage};
      if (!checkout_busy(unit, key)) begin
        request = make_release(unit % 2, held[unit][index].context_id, held[unit][index].vpage, held[unit][index].handle);
        held[unit].delete(index);
        return 1'b1;
      end
    end
    lookup = random_pool[random_range(0, random_pool.size() - 1)];
    if (page_busy(unit, {lookups[lookup].context_id, lookups[lookup].vpage})) return 1'b0;
    request = make_checkout(unit % 2, lookups[lookup].context_id, lookups[lookup].vpage, random_range(0, 2));
    if (choice >= 990) begin
      case (random_range(0, 2))
        0: request.op = 2'(random_range(2, 3));
        1: request.access = 2'd3;
        default: request.reserved = 2'(random_range(1, 3));
      endcase
    end
    return 1'b1;
  endfunction

  // Software order: the page table is changed first, then an invalidation that covers the change is sent.
  function automatic void random_modify();
    int          lookup;
    int          pte;
    logic [127:0] entry;
    lookup = group_members[GROUP_POOL][random_range(0, group_members[GROUP_POOL].size() - 1)];
    pte = int'(lookups[lookup].pte);
    if (pte >= record_count) return;
    entry = u_fabric.read_entry(memory_records[pte].block[44:0], int'(memory_records[pte].index));
    entry[111:72] ^= version_mask(random_range(1, 3));
    if (random_range(0, 3) == 0) entry[114:112] = 3'(random_range(1, 7));
    table_write(memory_records[pte].block[44:0], int'(memory_records[pte].index), entry);
    void'(send_invalidation(KIND_PAGE, 2'd0, lookups[lookup].context_id, lookups[lookup].vpage, '0));
    random_modifications++;
  endfunction

  function automatic void random_invalidation();
    int lookup;
    lookup = random_pool[random_range(0, random_pool.size() - 1)];
    case (random_range(0, 19))
      0: void'(send_invalidation(KIND_CONTEXT, 2'd0, lookups[lookup].context_id, '0, '0));
      1: void'(send_invalidation(KIND_PARTITION, 2'd0, {lookups[lookup].context_id[15:9], 9'd0}, '0, '0));
      2: void'(send_invalidation(KIND_ALL, 2'd0, '0, '0, '0));
      3: void'(send_invalidation(KIND_PAGE, 2'd0, lookups[lookup].context_id, lookups[lookup].vpage, 14'(random_range(1, 255))));
      4, 5, 6: void'(send_invalidation(KIND_PAGE, 2'(random_range(1, 3)), lookups[lookup].context_id, lookups[lookup].vpage, '0));
      default: void'(send_invalidation(KIND_PAGE, 2'd0, lookups[lookup].context_id, lookups[lookup].vpage, '0));
    endcase
    random_invalidations++;
  endfunction

  function automatic void random_step();
    if (cycle >= next_random_inval) begin
      random_invalidation();
      next_random_inval = cycle + random_range(random_inval_period / 2, random_inval_period * 3 / 2);
    end
    if (cycle >= next_random_modify) begin
      random_modify();
      next_random_modify = cycle + random_range(random_modify_period / 2, random_modify_period * 3 / 2);
    end
    if (random_range(0, 999) < 2) begin
      int lookup;
      lookup = member(GROUP_FABRIC_ERROR, random_range(0, group_members[GROUP_FABRIC_ERROR].size() - 1));
      u_fabric.error_mode[lookups[lookup].primary] = 2;
    end
    if (random_range(0, 999) < 5) begin
      u_fabric.latency_min = random_range(2, 40);
      u_fabric.latency_max = u_fabric.latency_min + random_range(0, 60);
    end
  endfunction

  // UNUSED-CONTEXT STREAM
  // Context invalidations of contexts that no page uses, kept offered in every cycle while the flag is set,
  // so that inv_req_ready alone sets the pace.
  function automatic void context_stream_step();
    while (inv_queue.size() < 2) begin
      void'(send_invalidation(KIND_CONTEXT, 2'd0, unused_context ^ 16'(context_stream_next % 8), '0, '0));
      context_stream_next++;
    end
  endfunction

  // HOOKS CALLED BY THE PORT AGENTS
  function automatic bit traffic_next_request(input int port, output queued_request_t entry);
    request_t request;
    int       tag;
    bit       found;
    int       unit;
    entry = '0;
    found = 1'b0;
    if (traffic_mode == TRAFFIC_RANDOM && random_range(1, 100) > random_offer_percent) return 1'b0;
    for (int attempt = 0; attempt < 2 && !found; attempt++) begin
      unit = 2 * port + (unit_turn[port] ^ attempt);
      if (traffic_mode == TRAFFIC_WORKLOAD) found = workload_unit_request(unit, request);
      else found = random_unit_request(unit, request);
      if (found) unit_turn[port] = (unit % 2) ^ 1;
    end
    if (!found) return 1'b0;
    tag = allocate_tag(port);
    if (tag < 0) return 1'b0;
    request.tag = tag[9:0];
    entry.request = request;
    entry.expect_released = request.op == OP_RELEASE;
    entry.ticket = '1;
    return 1'b1;
  endfunction

  function automatic void traffic_request_accepted(input int port, input request_t request);
    logic [67:0] key;
    if (cycle >= window_start && cycle < window_end) window_requests++;
    key = {request.context_id, request.vpage};
    if (traffic_mode == TRAFFIC_WORKLOAD && request.op == OP_CHECKOUT && working_page(key) && !first_accept.exists(key))
      first_accept[key] = cycle;
  endfunction

  function automatic void traffic_response_taken(input int port, input request_t request, input response_t response);
    logic [67:0] key;
    int          unit;
    key = {request.context_id, request.vpage};
    unit = 2 * port + int'(request.unit);
    if (request.op == OP_CHECKOUT && !malformed(request)) begin
      if (working_page(key) && !first_answer.exists(key)) first_answer[key] = cycle;
      if (first_pass_key[unit].exists(key)) begin
        first_pass_key[unit].delete(key);
        first_pass_open--;
        first_pass_end = cycle;
      end
    end
    if (cycle >= window_start && cycle < window_end && !malformed(request)) begin
      if (request.op == OP_CHECKOUT) begin
        window_checkouts++;
        if (response.hit) window_hits++;
      end else begin
        window_releases++;
      end
    end
  endfunction

  function automatic void traffic_step();
    if (!rst_core_n) return;
    if (traffic_mode == TRAFFIC_WORKLOAD) workload_step();
    if (traffic_mode == TRAFFIC_RANDOM) random_step();
    if (context_stream) context_stream_step();
  endfunction
