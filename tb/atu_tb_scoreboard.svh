  // FAILURES
  int failures;

  function automatic void fail(input string message);
    failures++;
    if (failures <= 100) $display("BENCH FAIL: %s (edge %0d)", message, cycle);
  endfunction

  // RANDOM NUMBERS
  logic [31:0] random_state;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    if (high <= low) return low;
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic bit chance(input int per_mille);
    return random_range(0, 999) < per_mille;
  endfunction

  // VECTORS
  localparam int     MAX_LOOKUPS = 4096;
  localparam int     MAX_RECORDS = 4096;
  localparam int     MAX_KEYS = 8192;
  localparam longint FOREVER = 64'h3fff_ffff_ffff_ffff;

  lookup_t          lookups [MAX_LOOKUPS];
  memory_record_t   memory_records [MAX_RECORDS];
  coverage_vector_t coverage_vectors [400];
  logic [63:0]      config_words [64];
  int               lookup_count;
  int               record_count;
  int               group_members [32][$];
  logic [127:0]     moved_partition_entry;
  logic [44:0]      moved_partition_block;
  int               moved_partition_index;
  logic [15:0]      unused_context;

  task automatic load_vectors();
    $readmemh("tests/cases/config.hex", config_words);
    $readmemh("tests/cases/lookups.hex", lookups);
    $readmemh("tests/cases/pages.hex", memory_records);
    $readmemh("tests/cases/coverage.hex", coverage_vectors);
    lookup_count = int'(config_words[9]);
    record_count = int'(config_words[10]);
    if (lookup_count < 100 || lookup_count > MAX_LOOKUPS || record_count < 100 || record_count > MAX_RECORDS) begin
      fail($sformatf("vector files unreadable: %0d lookups, %0d memory records", lookup_count, record_count));
      lookup_count = 0;
      record_count = 0;
    end
    unused_context = config_words[6][15:0];
    ptbase = config_words[0][44:0];

    // page table into the fabric memory
    u_fabric.table_block = ptbase;
    u_fabric.region_count = int'(config_words[12]);
    for (int i = 0; i < u_fabric.region_count; i++) begin
      u_fabric.region_base[i] = config_words[16 + 2 * i][44:0];
      u_fabric.region_size[i] = int'(config_words[17 + 2 * i]);
    end
    for (int i = 0; i < record_count; i++) begin
      case (memory_records[i].kind)
        8'd0, 8'd1: u_fabric.write_entry(memory_records[i].block[44:0], int'(memory_records[i].index), memory_records[i].entry);
        8'd2: begin
          moved_partition_entry = memory_records[i].entry;
          moved_partition_block = memory_records[i].block[44:0];
          moved_partition_index = int'(memory_records[i].index);
        end
        default: fail($sformatf("memory record %0d has kind %0d", i, memory_records[i].kind));
      endcase
    end

    for (int i = 0; i < lookup_count; i++) begin
      if (lookups[i].group < 32) group_members[lookups[i].group].push_back(i);
    end
  endtask

  function automatic int member(input int group, input int index);
    if (index >= group_members[group].size()) begin
      member_errors++;
      return 0;
    end
    return group_members[group][index];
  endfunction

  // PAGE-TABLE WALK
  logic [44:0] ptbase;

  function automatic candidate_t translate(input logic [15:0] context_id, input logic [51:0] vpage,
                                           output logic [44:0] table_block, output logic [44:0] primary_block,
                                           output logic [44:0] secondary_block);
    candidate_t   result;
    logic [127:0] partition_entry;
    logic [127:0] entry;
    logic [6:0]   partition;
    logic [4:0]   table_size;
    logic [44:0]  base;
    logic [31:0]  seed;
    logic [51:0]  key;
    logic [67:0]  hashed;
    logic [31:0]  table_mask;
    logic [31:0]  primary;
    logic [31:0]  group;
    logic [44:0]  block;
    logic [51:0]  low_mask;

    result = '0;
    result.status = STATUS_FAULT;
    result.expires = FOREVER;
    partition = context_id[15:9];
    table_block = ptbase + 45'(partition / 8);
    primary_block = '1;
    secondary_block = '1;
    partition_entry = u_fabric.read_entry(table_block, int'(partition % 8));
    if (!partition_entry[0]) return result;

    table_size = partition_entry[7:3];
    base = partition_entry[52:8];
    seed = partition_entry[84:53];
    key = vpage >> covered_bits(partition_entry[2:1]);
    hashed = {context_id, key};
    table_mask = 32'((64'd1 << table_size) - 64'd1);
    primary = (hashed[31:0] ^ hashed[63:32] ^ {28'd0, hashed[67:64]} ^ seed) & table_mask;
    primary_block = base + 45'(primary);
    secondary_block = base + 45'(~primary & table_mask);

    for (int hash = 0; hash < 2; hash++) begin
      group = hash == 0 ? primary : ~primary & table_mask;
      block = base + 45'(group);
      for (int index = 0; index < group_entries; index++) begin
        entry = u_fabric.read_entry(block, index);
        if (entry[0] && entry[1] == hash[0] && entry[19:4] == context_id
            && (entry[71:20] & ~size_mask(entry[3:2])) == (vpage & ~size_mask(entry[3:2]))) begin
          low_mask = size_mask(entry[3:2]);
          result.status = STATUS_OK;
          result.size = entry[3:2];
          result.perm = entry[114:112];
          result.attr = entry[121:115];
          result.rpage = (entry[111:72] & ~low_mask[39:0]) | (vpage[39:0] & low_mask[39:0]);
          return result;
        end
      end
    end
    return result;
  endfunction

  // The walk above and the coverage rule must agree with the reference model's vectors.
  function automatic void check_vectors();
    candidate_t  walked;
    logic [44:0] table_block;
    logic [44:0] primary_block;
    logic [44:0] secondary_block;
    bit          covered;
    int          mismatches;

    mismatches = 0;
    for (int i = 0; i < lookup_count; i++) begin
      if (lookups[i].group == GROUP_MOVED_NEW) continue;
      walked = translate(lookups[i].context_id, lookups[i].vpage, table_block, primary_block, secondary_block);
      if (walked.status != lookups[i].status
          || (walked.status == STATUS_OK && {walked.size, walked.perm, walked.attr, walked.rpage}
              != {lookups[i].size, lookups[i].perm, lookups[i].attr, lookups[i].rpage})
          || fold8(lookups[i].context_id, lookups[i].vpage) != lookups[i].cache_set
          || (lookups[i].reads > 1 && primary_block != lookups[i].primary)) begin
        mismatches++;
        if (mismatches <= 4) fail($sformatf("bench walk differs from the reference model for lookup %0d", i));
      end
    end
    for (int i = 0; i < 400; i++) begin
      covered = invalidation_covers(coverage_vectors[i].inv_kind, coverage_vectors[i].inv_size,
                                    coverage_vectors[i].inv_context, coverage_vectors[i].inv_vpage,
                                    coverage_vectors[i].held_context, coverage_vectors[i].held_vpage,
                                    coverage_vectors[i].held_size);
      if (covered != coverage_vectors[i].expected || coverage_vectors[i].kind != 8'd1) begin
        mismatches++;
        if (mismatches <= 4) fail($sformatf("bench coverage rule differs from the reference model for vector %0d", i));
      end
    end
  endfunction

  // CANDIDATE TRANSLATIONS
  // Each page keeps the translations that a response may carry. The current one never expires. One that
  // the page table no longer gives expires at the acceptance edge of the first invalidation covering it.
  int           key_slot [logic [67:0]];
  logic [67:0]  slot_key [MAX_KEYS];
  logic [44:0]  slot_blocks [MAX_KEYS][3];
  candidate_t   candidates [MAX_KEYS][$];
  int           slot_count;

  function automatic int register_key(input logic [15:0] context_id, input logic [51:0] vpage);
    logic [67:0] key;
    candidate_t  walked;
    int          slot;
    key = {context_id, vpage};
    if (key_slot.exists(key)) return key_slot[key];
    if (slot_count >= MAX_KEYS) begin
      fail("too many distinct pages");
      return 0;
    end
    slot = slot_count++;
    key_slot[key] = slot;
    slot_key[slot] = key;
    walked = translate(context_id, vpage, slot_blocks[slot][0], slot_blocks[slot][1], slot_blocks[slot][2]);
    candidates[slot].push_back(walked);
    return slot;
  endfunction

  function automatic void register_all_keys();
    int slot;
    for (int i = 0; i < lookup_count; i++) slot = register_key(lookups[i].context_id, lookups[i].vpage);
  endfunction

  function automatic bit same_translation(input candidate_t a, input candidate_t b);
    return a.status == b.status && (a.status != STATUS_OK || {a.size, a.perm, a.attr, a.rpage} == {b.size, b.perm, b.attr, b.rpage});
  endfunction

  // Called after every change of the page table or of PTBASE.
  function automatic void refresh_candidates();
    candidate_t walked;
    int         last;
    for (int slot = 0; slot < slot_count; slot++) begin
      walked = translate(slot_key[slot][67:52], slot_key[slot][51:0], slot_blocks[slot][0], slot_blocks[slot][1], slot_blocks[slot][2]);
      last = candidates[slot].size() - 1;
      if (!same_translation(walked, candidates[slot][last])) begin
        for (int i = 0; i <= last; i++) candidates[slot][i].superseded = 1'b1;
        candidates[slot].push_back(walked);
      end else begin
        candidates[slot][last].superseded = 1'b0;
      end
    end
  endfunction

  // The candidates are refreshed once, at the next rising edge, before any transfer of that edge is checked.
  bit refresh_requested;

  function automatic void table_write(input logic [44:0] block, input int index, input logic [127:0] entry);
    u_fabric.write_entry(block, index, entry);
    refresh_requested = 1'b1;
  endfunction

  function automatic void expire_candidates(input invalidation_t request, input longint accept_cycle);
    logic [1:0] size;
    for (int slot = 0; slot < slot_count; slot++) begin
      foreach (candidates[slot][i]) begin
        size = candidates[slot][i].status == STATUS_OK ? candidates[slot][i].size : 2'd0;
        if (candidates[slot][i].superseded && candidates[slot][i].expires == FOREVER
            && invalidation_covers(request.kind, request.size, request.context_id, request.vpage,
                                   slot_key[slot][67:52], slot_key[slot][51:0], size))
          candidates[slot][i].expires = accept_cycle;
      end
    end
  endfunction

  // INVALIDATIONS
  invalidation_record_t invals [$];
  int                   pending_inval [1024];
  int                   pending_inval_count;
  int                   acks_received;

  function automatic void invalidation_accepted(input invalidation_t request);
    invalidation_record_t record;
    record = '0;
    record.request = request;
    record.accept_cycle = cycle;
    if (pending_inval[request.id] >= 0) fail($sformatf("bench reused invalidation id %0d", request.id));
    pending_inval[request.id] = invals.size();
    pending_inval_count++;
    invals.push_back(record);
    if (request.reserved == '0) expire_candidates(request, cycle);
  endfunction

  function automatic void ack_received(input logic [10:0] data);
    int index;
    index = pending_inval[data[9:0]];
    if (index < 0) begin
      fail($sformatf("inv_ack with id %0d, which is not pending", data[9:0]));
      return;
    end
    if (data[10] != (invals[index].request.reserved != '0))
      fail($sformatf("inv_ack of id %0d has error %0b", data[9:0], data[10]));
    if (!data[10]) check_ownership(invals[index]);
    invals[index].acked = 1'b1;
    invals[index].ack_cycle = cycle;
    pending_inval[data[9:0]] = -1;
    pending_inval_count--;
    acks_received++;
  endfunction

  // A holding covered by an acknowledged invalidation must have been shot down and drained, unless it was
  // taken again after a covering shootdown that came once the invalidation was accepted.
  function automatic bit taken_after_shootdown(input int unit, input holding_t holding, input longint since);
    for (int i = sd_log_cycle[unit].size() - 1; i >= 0 && sd_log_cycle[unit][i] >= since; i--) begin
      if (sd_log_cycle[unit][i] < holding.response_cycle
          && shootdown_covers(sd_log_data[unit][i], holding.context_id, holding.vpage, holding.size))
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void check_holding(input int unit, input holding_t holding, input invalidation_record_t record,
                                        input string where);
    if (!invalidation_covers(record.request.kind, record.request.size, record.request.context_id, record.request.vpage,
                             holding.context_id, holding.vpage, holding.size)) return;
    if (holding.accept_cycle >= record.accept_cycle) return;
    if (taken_after_shootdown(unit, holding, record.accept_cycle)) return;
    fail($sformatf("inv_ack of id %0d while unit %0d %s context %04h page %013h (checkout accepted at edge %0d)",
                   record.request.id, unit, where, holding.context_id, holding.vpage, holding.accept_cycle));
  endfunction

  function automatic void check_ownership(input invalidation_record_t record);
    for (int unit = 0; unit < unit_count; unit++) begin
      foreach (held[unit][i]) check_holding(unit, held[unit][i], record, "still holds");
      foreach (draining[unit][i]) check_holding(unit, draining[unit][i], record, "has not drained");
    end
  endfunction

  // RESPONSES
  bit     allow_corrected;
  bit     allow_data_error;
  int     corrected_responses;
  int     data_error_responses;
  int     checkout_responses;
  int     hit_responses;
  int     release_responses;
  int     stale_responses;
  int     fault_responses;
  int     fabric_responses;
  int     denied_responses;
  int     protocol_responses;

  function automatic bit malformed(input request_t request);
    return request.op > OP_RELEASE || request.access == 2'd3 || request.reserved != '0;
  endfunction

  function automatic bit translation_matches(input candidate_t candidate, input request_t request, input response_t response);
    if (candidate.status == STATUS_FAULT) return response.status == STATUS_FAULT;
    if (candidate.perm[request.access]) begin
      return response.status == STATUS_OK && response.size == candidate.size && response.perm == candidate.perm
             && response.attr == candidate.attr && response.rpage == candidate.rpage;
    end
    return response.status == STATUS_DENIED;
  endfunction

  function automatic string describe(input candidate_t candidate);
    if (candidate.status != STATUS_OK) return $sformatf("status %0d", candidate.status);
    return $sformatf("rpage %010h size %0d perm %0d attr %02h", candidate.rpage, candidate.size, candidate.perm, candidate.attr);
  endfunction

  // A response that carries a translation must not reach the unit between a covering shootdown and the end
  // of that shootdown's drain (two edges after the unit's acknowledgment), because the pending entry can
  // only retire after the acknowledgment and every checkout that reached H before it was allocated must
  // have left ahead of the shootdown.
  function automatic void check_order(input int unit, input request_t request, input response_t response);
    for (int i = sd_log_cycle[unit].size() - 1; i >= 0; i--) begin
      if (sd_log_drain[unit][i] + 2 < cycle && sd_log_cycle[unit][i] + 4000 < cycle) break;
      if (sd_log_cycle[unit][i] < cycle && cycle <= sd_log_drain[unit][i] + 2
          && shootdown_covers(sd_log_data[unit][i], request.context_id, request.vpage, response.size))
        fail($sformatf("port %0d tag %0d: translation of %04h:%013h answered at edge %0d after a covering shootdown at edge %0d",
                       unit / 2, response.tag, request.context_id, request.vpage, cycle, sd_log_cycle[unit][i]));
    end
  endfunction

  function automatic void check_checkout(input int port, input request_t request, input longint accept_cycle,
                                         input response_t response);
    int  slot;
    bit  matched;
    bit  zero_fields;
    int  unit;

    unit = 2 * port + int'(request.unit);
    slot = register_key(request.context_id, request.vpage);
    zero_fields = response.rpage == '0 && response.size == '0 && response.perm == '0 && response.attr == '0
                  && response.handle == '0;
    checkout_responses++;
    if (response.corrected) begin
      corrected_responses++;
      if (!allow_corrected) fail($sformatf("port %0d tag %0d: corrected bit without an injected error", port, response.tag));
    end

    case (response.status)
      STATUS_OK, STATUS_DENIED, STATUS_FAULT: begin
        matched = 1'b0;
        foreach (candidates[slot][i]) begin
          if (candidates[slot][i].expires > accept_cycle && translation_matches(candidates[slot][i], request, response))
            matched = 1'b1;
        end
        if (!matched)
          fail($sformatf("port %0d tag %0d: %04h:%013h access %0d accepted at edge %0d answered status %0d rpage %010h size %0d perm %0d attr %02h, expected %s",
                         port, response.tag, request.context_id, request.vpage, request.access, accept_cycle, response.status,
                         response.rpage, response.size, response.perm, response.attr,
                         describe(candidates[slot][candidates[slot].size() - 1])));
        if (response.status == STATUS_OK) begin
          if (response.handle[7:0] != fold8(request.context_id, request.vpage))
            fail($sformatf("port %0d tag %0d: handle set %02h, expected %02h", port, response.tag, response.handle[7:0],
                           fold8(request.context_id, request.vpage)));
          if (response.hit) hit_responses++;
          check_order(unit, request, response);
          add_holding(unit, request, accept_cycle, response);
        end else begin
          if (!zero_fields) fail($sformatf("port %0d tag %0d: status %0d with nonzero fields", port, response.tag, response.status));
          if (response.status == STATUS_FAULT && response.hit) fail($sformatf("port %0d tag %0d: FAULT with the hit bit", port, response.tag));
          if (response.status == STATUS_FAULT) fault_responses++;
          if (response.status == STATUS_DENIED) denied_responses++;
        end
      end
      STATUS_FABRIC: begin
        fabric_responses++;
        if (!zero_fields || response.hit) fail($sformatf("port %0d tag %0d: FABRIC with fields or hit", port, response.tag));
        if (!u_fabric.error_since(slot_blocks[slot][0], accept_cycle) && !u_fabric.error_since(slot_blocks[slot][1], accept_cycle)
            && !u_fabric.error_since(slot_blocks[slot][2], accept_cycle))
          fail($sformatf("port %0d tag %0d: FABRIC for %04h:%013h without a fabric error on its walk", port, response.tag,
                         request.context_id, request.vpage));
      end
      STATUS_DATA: begin
        data_error_responses++;
        if (!zero_fields) fail($sformatf("port %0d tag %0d: DATA with nonzero fields", port, response.tag));
        if (!allow_data_error) fail($sformatf("port %0d tag %0d: DATA without an injected error", port, response.tag));
      end
      default: fail($sformatf("port %0d tag %0d: checkout answered with status %0d", port, response.tag, response.status));
    endcase
  endfunction

  // RELEASES
  // A release of a page that the unit still held is answered RELEASED, or STALE when a shootdown that covers
  // the held translation, at its own size, reaches the unit after the checkout's answer, before or shortly
  // after the release's answer. The release can cross that shootdown in the port queues.
  logic [63:0] stale_deadline [$];
  int          stale_unit [$];
  logic [67:0] stale_key [$];
  logic [1:0]  stale_size [$];

  function automatic void released_holding(input int unit, input request_t request, output logic [1:0] size,
                                           output longint since);
    size = 2'd0;
    since = 0;
    foreach (draining[unit][i]) begin
      if (draining[unit][i].context_id == request.context_id && draining[unit][i].vpage == request.vpage) begin
        size = draining[unit][i].size;
        since = longint'(draining[unit][i].response_cycle);
      end
    end
    foreach (held[unit][i]) begin
      if (held[unit][i].context_id == request.context_id && held[unit][i].vpage == request.vpage) begin
        size = held[unit][i].size;
        since = longint'(held[unit][i].response_cycle);
      end
    end
  endfunction

  function automatic void check_release(input int port, input request_t request, input longint accept_cycle,
                                        input response_t response, input bit expect_released);
    int         unit;
    bit         justified;
    logic [1:0] held_size;
    longint     held_since;
    unit = 2 * port + int'(request.unit);
    release_responses++;
    if (response.handle != request.handle || response.rpage != '0 || response.size != '0 || response.perm != '0
        || response.attr != '0 || response.corrected)
      fail($sformatf("port %0d tag %0d: release answer fields", port, response.tag));
    if (response.status == STATUS_STALE) begin
      stale_responses++;
      if (expect_released) begin
        justified = 1'b0;
        released_holding(unit, request, held_size, held_since);
        for (int i = sd_log_cycle[unit].size() - 1; i >= 0 && sd_log_cycle[unit][i] >= held_since; i--) begin
          if (shootdown_covers(sd_log_data[unit][i], request.context_id, request.vpage, held_size)) justified = 1'b1;
        end
        if (!justified) begin
          stale_deadline.push_back(cycle + 400);
          stale_unit.push_back(unit);
          stale_key.push_back({request.context_id, request.vpage});
          stale_size.push_back(held_size);
        end
      end
    end else if (response.status != STATUS_RELEASED) begin
      fail($sformatf("port %0d tag %0d: release answered with status %0d", port, response.tag, response.status));
    end
  endfunction

  function automatic void justify_stale(input int unit, input shootdown_t shootdown);
    for (int i = stale_unit.size() - 1; i >= 0; i--) begin
      if (stale_unit[i] == unit && shootdown_covers(shootdown, stale_key[i][67:52], stale_key[i][51:0], stale_size[i])) begin
        stale_deadline.delete(i);
        stale_unit.delete(i);
        stale_key.delete(i);
        stale_size.delete(i);
      end
    end
  endfunction

  function automatic void check_stale_deadlines();
    while (stale_deadline.size() > 0 && stale_deadline[0] < cycle) begin
      fail($sformatf("unit %0d got STALE for %04h:%013h, which it held, and no covering shootdown followed",
                     stale_unit[0], stale_key[0][67:52], stale_key[0][51:0]));
      stale_deadline.delete(0);
      stale_unit.delete(0);
      stale_key.delete(0);
      stale_size.delete(0);
    end
  endfunction
