  // RACES
  function automatic candidate_t current_candidate(input int lookup);
    int slot;
    slot = key_slot[{lookups[lookup].context_id, lookups[lookup].vpage}];
    return candidates[slot][candidates[slot].size() - 1];
  endfunction

  function automatic void expect_current(input string name, input int lookup, input response_t response);
    candidate_t expected;
    expected = current_candidate(lookup);
    if (response.status != STATUS_OK || response.rpage != expected.rpage || response.perm != expected.perm)
      fail($sformatf("%s: status %0d rpage %010h, expected the current translation, rpage %010h", name, response.status,
                     response.rpage, expected.rpage));
  endfunction

  function automatic logic [127:0] table_entry(input int lookup);
    int pte;
    pte = int'(lookups[lookup].pte);
    return u_fabric.read_entry(memory_records[pte].block[44:0], int'(memory_records[pte].index));
  endfunction

  function automatic void change_translation(input int lookup, input int version);
    int           pte;
    logic [127:0] entry;
    pte = int'(lookups[lookup].pte);
    entry = memory_records[pte].entry;
    entry[111:72] ^= version_mask(version);
    table_write(memory_records[pte].block[44:0], int'(memory_records[pte].index), entry);
  endfunction

  // R4: a context invalidation accepted around a checkout of that context on an idle port.
  task automatic races_context_after_checkout(input int offset, input int lookup);
    response_t response;
    int        tag;
    int        id;
    longint    since;

    checkout_wait(1, 0, lookup, 0, response);
    expect_response("context page fill", response, STATUS_OK, -1);
    wait_cycles(30);
    since = cycle;
    if (offset < 0) begin
      id = send_invalidation(KIND_CONTEXT, 2'd0, lookups[lookup].context_id, '0, '0);
      wait_cycles(-offset);
      tag = lookup_checkout(0, 1, lookup, 0);
    end else begin
      tag = lookup_checkout(0, 1, lookup, 0);
      wait_cycles(offset);
      id = send_invalidation(KIND_CONTEXT, 2'd0, lookups[lookup].context_id, '0, '0);
    end
    wait_response(tag, response);
    wait_ack(id);
    $display("context invalidation accepted %0d edges after the checkout; answered status %0d hit %0b replayed %0b",
             inval_accept_cycle[id] - ticket_accept[tag], response.status, response.hit, response.replayed);
    if (!covered_shootdown_since(2, lookup, since)) fail("the holder of the context was not shot down");
    wait_cycles(20);
  endtask

  // R6: the walk has its data but waits for its fill slot behind a full response queue.
  task automatic races_invalidation_before_fill();
    response_t response;
    int        walk_lookup;
    int        walk_tag;
    int        tags [$];
    int        id;
    longint    last_beat;

    walk_lookup = member(GROUP_POOL, 3);
    for (int i = 0; i < 8; i++) begin
      checkout_wait(0, 1, member(GROUP_DIRECT, 20 + i), 0, response);
      expect_response("queue filler install", response, STATUS_OK, 0);
    end
    wait_cycles(10);

    u_fabric.latency_min = 40;
    u_fabric.latency_max = 40;
    u_fabric.watch_block = lookups[walk_lookup].reads == 3 ? lookups[walk_lookup].secondary : lookups[walk_lookup].primary;
    u_fabric.watch_last_beat_cycle = -1;
    rsp_hold[0] = 1'b1;
    walk_tag = lookup_checkout(0, 0, walk_lookup, 0);
    for (int i = 0; i < 8; i++) tags.push_back(lookup_checkout(0, 1, member(GROUP_DIRECT, 20 + i), 0));
    while (u_fabric.watch_last_beat_cycle < 0) @(negedge clk_core);
    last_beat = u_fabric.watch_last_beat_cycle;
    wait_cycles(12);
    if (ticket_seen[walk_tag]) fail("the fill answered through a held response queue");

    change_translation(walk_lookup, 1);
    id = send_invalidation(KIND_PAGE, 2'd0, lookups[walk_lookup].context_id, lookups[walk_lookup].vpage, '0);
    wait_cycles(60);
    rsp_hold[0] = 1'b0;
    wait_response(walk_tag, response);
    wait_ack(id);
    $display("walk data at edge %0d, invalidation accepted at edge %0d, fill answered at edge %0d", last_beat,
             inval_accept_cycle[id], ticket_cycle[walk_tag]);
    expect_current("fill after an invalidation of its walk", walk_lookup, response);
    foreach (tags[i]) wait_response(tags[i], response);
    checkout_wait(1, 1, walk_lookup, 0, response);
    expect_current("checkout after the invalidation", walk_lookup, response);
    u_fabric.latency_min = 20;
    u_fabric.latency_max = 20;
    wait_cycles(20);
  endtask

  // R3: fragments of one large page in different sets are all removed, whatever size the invalidation names.
  task automatic races_large_page(input int first, input int second, input logic [1:0] size, input logic [1:0] inval_size);
    response_t response;
    int        id;
    longint    since;

    checkout_wait(0, 0, first, 0, response);
    expect_response("first fragment", response, STATUS_OK, -1);
    if (response.size != size) fail($sformatf("fragment answered with size %0d, expected %0d", response.size, size));
    checkout_wait(1, 1, second, 0, response);
    expect_response("second fragment", response, STATUS_OK, -1);
    if (lookups[first].cache_set == lookups[second].cache_set) fail("bench: fragments share a set");
    wait_cycles(10);
    since = cycle;
    id = send_invalidation(KIND_PAGE, inval_size, lookups[first].context_id, lookups[first].vpage, '0);
    wait_ack(id);
    if (!covered_shootdown_since(0, first, since)) fail("holder of the first fragment not shot down");
    if (!covered_shootdown_since(3, second, since)) fail("holder of the second fragment not shot down");
    checkout_wait(2, 0, second, 0, response);
    expect_response("second fragment after the invalidation", response, STATUS_OK, 0);
    checkout_wait(2, 1, first, 0, response);
    expect_response("first fragment after the invalidation", response, STATUS_OK, 0);
    invalidate_wait(KIND_PAGE, size, lookups[first].context_id, lookups[first].vpage);
    wait_cycles(10);
  endtask

  // An invalidation of a page that an older pending entry covers is acknowledged after it.
  task automatic races_older_entry();
    response_t responses [$];
    response_t response;
    int        ports [$];
    int        tags [$];
    int        page;
    int        first;
    int        second;
    int        third;
    int        set_pages [$];
    int        victim_unit;
    int        victim_index;
    int        id;
    longint    since;

    page = member(GROUP_DIRECT, 40);
    checkout_wait(2, 0, page, 0, response);
    expect_response("slow holder", response, STATUS_OK, -1);
    drain_latency[4] = 150;
    first = send_invalidation(KIND_PAGE, 2'd0, lookups[page].context_id, lookups[page].vpage, '0);
    wait_cycles(20);
    second = send_invalidation(KIND_PAGE, 2'd0, lookups[page].context_id, lookups[page].vpage, '0);
    third = send_invalidation(KIND_PAGE, 2'd2, lookups[page].context_id, lookups[page].vpage, '0);
    wait_ack(first);
    wait_ack(second);
    wait_ack(third);
    if (ack_cycle[second] <= ack_cycle[first] || ack_cycle[third] <= ack_cycle[first])
      fail($sformatf("later invalidations acknowledged at edges %0d and %0d, the older one at %0d", ack_cycle[second],
                     ack_cycle[third], ack_cycle[first]));
    drain_latency[4] = 16;

    // an older eviction entry
    for (int i = 0; i < 9; i++) set_pages.push_back(member(GROUP_SAME_SET_B, (8 + i) % 16));
    for (int i = 0; i < 8; i++) begin
      ports.push_back(unit_port(i));
      tags.push_back(lookup_checkout(unit_port(i), i % 2, set_pages[i], 0));
    end
    wait_all(ports, tags, responses);
    for (int unit = 0; unit < 8; unit++) drain_latency[unit] = 150;
    since = cycle;
    void'(lookup_checkout(0, 1, set_pages[8], 0));
    victim_unit = -1;
    while (victim_unit < 0 && cycle < since + 1000) begin
      @(negedge clk_core);
      for (int unit = 0; unit < 8; unit++) begin
        if (sd_log_cycle[unit].size() > 0 && sd_log_cycle[unit][sd_log_cycle[unit].size() - 1] >= since
            && sd_log_data[unit][sd_log_data[unit].size() - 1].eviction) begin
          victim_unit = unit;
          victim_index = sd_log_cycle[unit].size() - 1;
        end
      end
    end
    if (victim_unit < 0) begin
      fail("no eviction shootdown from a fill into a fully held set");
    end else begin
      id = send_invalidation(KIND_PAGE, sd_log_data[victim_unit][victim_index].size, sd_log_data[victim_unit][victim_index].context_id,
                             sd_log_data[victim_unit][victim_index].vpage, '0);
      wait_ack(id);
      if (ack_cycle[id] <= sd_log_drain[victim_unit][victim_index])
        fail($sformatf("invalidation of an evicted page acknowledged at edge %0d, before the eviction's drain at edge %0d",
                       ack_cycle[id], sd_log_drain[victim_unit][victim_index]));
    end
    quiesce(4000);
    for (int unit = 0; unit < 8; unit++) drain_latency[unit] = 16;
    invalidate_lookups_wait(set_pages);
    wait_cycles(10);
  endtask

  // C2: a partition's page table moves, walks and a partition-table fetch are in flight, and the partition
  // is invalidated. Later walks use the new table.
  function automatic logic [15:0] moved_partition_context();
    return {lookups[member(GROUP_MOVED_OLD, 0)].context_id[15:9], 9'd0};
  endfunction

  task automatic races_partition_move();
    response_t response;
    int        tags [$];
    int        id;
    logic [127:0] old_entry;

    for (int i = 0; i < 4; i++) begin
      checkout_wait(i, 0, member(GROUP_MOVED_OLD, i), 0, response);
      expect_response("old table", response, STATUS_OK, -1);
    end
    u_fabric.latency_min = 60;
    u_fabric.latency_max = 60;
    for (int i = 4; i < 8; i++) tags.push_back(lookup_checkout(i - 4, 1, member(GROUP_MOVED_OLD, i), 0));
    wait_cycles(25);
    old_entry = u_fabric.read_entry(moved_partition_block, moved_partition_index);
    table_write(moved_partition_block, moved_partition_index, moved_partition_entry);
    id = send_invalidation(KIND_PARTITION, 2'd0, moved_partition_context(), '0, '0);
    wait_ack(id);
    foreach (tags[i]) begin
      wait_response(tags[i], response);
      if (ticket_cycle[tags[i]] > inval_accept_cycle[id] + 6) expect_current("walk in flight at the move", member(GROUP_MOVED_OLD, 4 + i), response);
    end
    for (int i = 0; i < 12; i++) begin
      checkout_wait(i % 4, 1, member(GROUP_MOVED_NEW, i), 0, response);
      expect_current("new table", member(GROUP_MOVED_NEW, i), response);
    end

    // a partition-table fetch in flight when the partition is invalidated
    invalidate_wait(KIND_PARTITION, 2'd0, moved_partition_context(), '0);
    tags.delete();
    tags.push_back(lookup_checkout(0, 0, member(GROUP_MOVED_OLD, 8), 0));
    wait_cycles(20);
    table_write(moved_partition_block, moved_partition_index, old_entry);
    id = send_invalidation(KIND_PARTITION, 2'd0, moved_partition_context(), '0, '0);
    wait_ack(id);
    wait_response(tags[0], response);
    if (ticket_cycle[tags[0]] > inval_accept_cycle[id] + 6) expect_current("fetch in flight at the move", member(GROUP_MOVED_OLD, 8), response);
    for (int i = 0; i < 12; i++) begin
      checkout_wait(i % 4, 0, member(GROUP_MOVED_OLD, i), 0, response);
      expect_current("old table again", member(GROUP_MOVED_OLD, i), response);
    end
    u_fabric.latency_min = 20;
    u_fabric.latency_max = 20;
    wait_cycles(10);
  endtask

  // Rule 4 at queue depths of one to four: with a port's responses held, its shootdown waits for exactly
  // the responses queued ahead of it, and leaves once they have.
  task automatic races_drain_depth();
    response_t response;
    int        held_page [4];
    int        filler [4][4];
    int        tags [4][$];
    int        fills [$];
    int        ids [4];
    int        depth;
    int        index;
    longint    since;
    longint    last_response;

    for (int port = 0; port < 4; port++) begin
      held_page[port] = member(GROUP_DIRECT, 44 + port);
      for (int i = 0; i < 4; i++) begin
        filler[port][i] = member(GROUP_DIRECT, 48 + 4 * port + i);
        checkout_wait(port, 1, filler[port][i], 0, response);
        expect_response("queue filler", response, STATUS_OK, -1);
      end
    end

    for (int round = 0; round < 16; round++) begin
      depth = 1 + (round + round / 8) % 4;
      fills.delete();
      for (int port = 0; port < 4; port++) fills.push_back(lookup_checkout(port, 0, held_page[port], 0));
      foreach (fills[i]) begin
        wait_response(fills[i], response);
        expect_response("page to shoot down", response, STATUS_OK, 0);
      end
      wait_cycles(10);

      for (int port = 0; port < 4; port++) begin
        rsp_hold[port] = 1'b1;
        tags[port].delete();
        for (int i = 0; i < depth; i++) tags[port].push_back(lookup_checkout(port, 1, filler[port][(round + i) % 4], 0));
      end
      wait_cycles(depth + 12);
      for (int port = 0; port < 4; port++) begin
        if (send_queue[port].size() != 0 || offer_active[port])
          fail($sformatf("port %0d: the %0d requests for the held queue were not all taken", port, depth));
      end
      since = cycle;
      for (int port = 0; port < 4; port++)
        ids[port] = send_invalidation(KIND_PAGE, 2'd0, lookups[held_page[port]].context_id, lookups[held_page[port]].vpage, '0);
      wait_cycles(24);
      for (int port = 0; port < 4; port++) begin
        if (shootdowns_since(2 * port, since) != 0)
          fail($sformatf("port %0d: shootdown taken with %0d older responses held", port, depth));
        rsp_hold[port] = 1'b0;
      end

      for (int port = 0; port < 4; port++) begin
        wait_ack(ids[port]);
        last_response = -1;
        foreach (tags[port][i]) begin
          wait_response(tags[port][i], response);
          expect_response("held response", response, STATUS_OK, 1);
          if (ticket_cycle[tags[port][i] % MAX_TICKETS] > last_response) last_response = ticket_cycle[tags[port][i] % MAX_TICKETS];
        end
        index = -1;
        for (int i = sd_log_cycle[2 * port].size() - 1; i >= 0 && sd_log_cycle[2 * port][i] >= since; i--) begin
          if (shootdown_covers(sd_log_data[2 * port][i], lookups[held_page[port]].context_id, lookups[held_page[port]].vpage, 2'd0))
            index = i;
        end
        if (index < 0) fail($sformatf("port %0d: no shootdown behind %0d held responses", port, depth));
        else if (sd_log_cycle[2 * port][index] <= last_response)
          fail($sformatf("port %0d: shootdown at edge %0d, ahead of a response held before it at edge %0d", port,
                         sd_log_cycle[2 * port][index], last_response));
      end
    end
    wait_cycles(20);
  endtask

  // INVALIDATIONS WAITING FOR A TABLE ENTRY
  // Eight context invalidations of contexts that no page uses fill the pending table, because every unit
  // keeps its drain acknowledgments. The next invalidations wait in the input buffer with inv_req_ready high.
  task automatic fill_table_unused(output int ids [$]);
    int waited;
    for (int i = 0; i < lookup_count; i++) begin
      if ((lookups[i].context_id ^ unused_context) < 16'd8) fail("bench: a context of the filler invalidations is in use");
    end
    for (int unit = 0; unit < unit_count; unit++) drain_latency[unit] = 1000000;
    ids.delete();
    for (int i = 0; i < 8; i++) ids.push_back(send_invalidation(KIND_CONTEXT, 2'd0, unused_context ^ 16'(i), '0, '0));
    waited = 0;
    while ((!inval_accepted_flag[ids[7]] || drain_fifo[7].size() < 8) && waited < 4000) begin
      @(negedge clk_core);
      waited++;
    end
    if (drain_fifo[7].size() < 8) fail($sformatf("unit 7 got %0d of 8 context shootdowns", drain_fifo[7].size()));
    ahb_expect(REG_STATUS, 32'h0000_0801, 32'h0000_0F01);
  endtask

  function automatic void release_drains();
    for (int unit = 0; unit < unit_count; unit++) begin
      foreach (drain_fifo[unit][i]) drain_fifo[unit][i].due = cycle;
      drain_latency[unit] = 16;
    end
  endfunction

  function automatic logic [15:0] covering_context(input logic [1:0] kind, input int lookup);
    return kind == KIND_PARTITION ? {lookups[lookup].context_id[15:9], 9'd0} : lookups[lookup].context_id;
  endfunction

  // Unit 4 holds P. With the table full, P's entry changes and an invalidation of P is accepted into the
  // input buffer. Unit 1 checks out P 0 to 5 edges later, so its stage H comes after the edge at which
  // the pending entry would be allocated with a free table, and it must wait for the acknowledgment.
  task automatic races_buffered_hit(input logic [1:0] kind, input int page, input int offset, input int version);
    response_t response;
    int        ids [$];
    int        tag;
    int        id;

    checkout_wait(2, 0, page, 0, response);
    expect_response("P for unit 4", response, STATUS_OK, -1);
    wait_cycles(10);
    fill_table_unused(ids);
    @(negedge clk_core);

    change_translation(page, version);
    id = send_invalidation(kind, 2'd0, covering_context(kind, page), lookups[page].vpage, '0);
    if (offset > 0) wait_cycles(offset);
    tag = lookup_checkout(0, 1, page, 0);
    wait_cycles(40);
    if (!inval_accepted_flag[id]) fail("invalidation not taken into the input buffer");
    else if (ticket_accept[tag % MAX_TICKETS] - inval_accept_cycle[id] != offset) fail("bench: checkout not accepted at the planned edge");
    $display("buffered invalidation of kind %0d: checkout of P %0d edges after it %s", kind,
             ticket_accept[tag % MAX_TICKETS] - inval_accept_cycle[id],
             ticket_seen[tag % MAX_TICKETS] ? $sformatf("answered %0d edges after its acceptance with rpage %010h, hit %0b",
                                                        ticket_cycle[tag % MAX_TICKETS] - ticket_accept[tag % MAX_TICKETS],
                                                        ticket_response[tag % MAX_TICKETS].rpage, ticket_response[tag % MAX_TICKETS].hit)
                                            : "waits");
    release_drains();
    wait_response(tag, response);
    wait_ack(id);
    foreach (ids[i]) wait_ack(ids[i]);
    if (ticket_cycle[tag % MAX_TICKETS] < ack_cycle[id])
      fail($sformatf("checkout behind a buffered invalidation answered at edge %0d, before the acknowledgment at edge %0d",
                     ticket_cycle[tag % MAX_TICKETS], ack_cycle[id]));
    quiesce(4000);
  endtask

  // P is not cached. Unit 1's walk of P has its group read out (60 cycles) when, with the table full,
  // P's entry changes and an invalidation of P is accepted into the input buffer. The walk must restart.
  task automatic races_buffered_walk(input logic [1:0] kind, input int page);
    response_t response;
    int        ids [$];
    int        tag;
    int        id;
    int        waited;

    fill_table_unused(ids);
    u_fabric.latency_min = 60;
    u_fabric.latency_max = 60;
    u_fabric.watch_block = lookups[page].reads == 3 ? lookups[page].secondary : lookups[page].primary;
    u_fabric.watch_request_cycle = -1;
    u_fabric.watch_last_beat_cycle = -1;
    tag = lookup_checkout(0, 1, page, 0);
    waited = 0;
    while (u_fabric.watch_request_cycle < 0 && waited < 1000) begin
      @(negedge clk_core);
      waited++;
    end
    wait_cycles(2);
    change_translation(page, 1);
    id = send_invalidation(kind, 2'd0, covering_context(kind, page), lookups[page].vpage, '0);
    wait_cycles(100);
    if (u_fabric.watch_request_cycle < 0 || !inval_accepted_flag[id] || u_fabric.watch_last_beat_cycle >= 0
        && u_fabric.watch_last_beat_cycle <= inval_accept_cycle[id])
      fail("bench: the group read was not outstanding when the invalidation was accepted");
    $display("buffered invalidation of kind %0d: group read at edge %0d, invalidation at %0d, last beat at %0d, walk %s", kind,
             u_fabric.watch_request_cycle, inval_accept_cycle[id], u_fabric.watch_last_beat_cycle,
             ticket_seen[tag % MAX_TICKETS] ? $sformatf("answered at %0d with rpage %010h", ticket_cycle[tag % MAX_TICKETS],
                                                        ticket_response[tag % MAX_TICKETS].rpage)
                                            : "waits");
    release_drains();
    wait_response(tag, response);
    wait_ack(id);
    foreach (ids[i]) wait_ack(ids[i]);
    expect_current("walk behind a buffered invalidation", page, response);
    u_fabric.latency_min = 20;
    u_fabric.latency_max = 20;
    quiesce(4000);
  endtask

  task automatic test_races();
    watchdog_cycles = 120000;
    u_fabric.latency_min = 20;
    u_fabric.latency_max = 20;
    for (int offset = -2; offset <= 3; offset++) races_context_after_checkout(offset, member(GROUP_DIRECT, 30 + offset + 2));
    races_invalidation_before_fill();
    races_older_entry();
    races_partition_move();
    races_drain_depth();
    for (int kind = 0; kind < 4; kind++) begin
      for (int offset = 0; offset <= 5; offset++) races_buffered_hit(2'(kind), member(GROUP_DIRECT, 4 + kind), offset, 1 + offset % 3);
      races_buffered_walk(2'(kind), member(GROUP_DIRECT, kind));
    end

    // large pages last, because a cached large page turns later 4 KB invalidations into sweeps
    races_large_page(member(GROUP_LARGE, 0), member(GROUP_LARGE, 1), 2'd2, 2'd2);
    races_large_page(member(GROUP_LARGE, 2), member(GROUP_LARGE, 3), 2'd2, 2'd0);
    races_large_page(member(GROUP_LARGE, 8), member(GROUP_LARGE, 9), 2'd1, 2'd0);
    races_large_page(member(GROUP_LARGE, 13), other_set_member(GROUP_LARGE, 13, 14, 16), 2'd3, 2'd0);
  endtask

  function automatic int other_set_member(input int group, input int first, input int low, input int high);
    for (int i = low; i <= high; i++) begin
      if (lookups[member(group, i)].cache_set != lookups[member(group, first)].cache_set) return member(group, i);
    end
    return member(group, low);
  endfunction
