  // HOLDERS
  function automatic int unit_port(input int unit);
    return unit / 2;
  endfunction

  task automatic wait_all(input int ports [$], input int tags [$], output response_t responses [$]);
    response_t response;
    responses.delete();
    foreach (tags[i]) begin
      wait_response(tags[i], response);
      responses.push_back(response);
    end
  endtask

  task automatic invalidate_lookups_wait(input int lookup_list [$]);
    int ids [$];
    foreach (lookup_list[i])
      ids.push_back(send_invalidation(KIND_PAGE, 2'd0, lookups[lookup_list[i]].context_id, lookups[lookup_list[i]].vpage, '0));
    foreach (ids[i]) wait_ack(ids[i]);
  endtask

  // R1: two units check out one page in consecutive slots, then an invalidation must reach both.
  task automatic holders_back_to_back(input int lookup, input int first_unit, input int second_unit, input bit same_cycle);
    response_t response;
    int        tag_a;
    int        tag_b;
    int        id;
    longint    since;

    // install the page with no holder
    checkout_wait(2, 1, lookup, 0, response);
    expect_response("install", response, STATUS_OK, 0);
    tag_a = release_holding(2, 1, lookups[lookup].context_id, lookups[lookup].vpage);
    wait_response(tag_a, response);
    expect_response("release after install", response, STATUS_RELEASED, -1);
    wait_cycles(10);

    tag_a = lookup_checkout(unit_port(first_unit), first_unit % 2, lookup, 0);
    if (!same_cycle) @(negedge clk_core);
    tag_b = lookup_checkout(unit_port(second_unit), second_unit % 2, lookup, 1);
    wait_response(tag_a, response);
    expect_response("first checkout", response, STATUS_OK, 1);
    wait_response(tag_b, response);
    expect_response("second checkout", response, STATUS_OK, 1);
    $display("back-to-back checkouts by units %0d and %0d accepted at edges %0d and %0d", first_unit, second_unit,
             ticket_accept[tag_a], ticket_accept[tag_b]);

    since = cycle;
    id = send_invalidation(KIND_PAGE, 2'd0, lookups[lookup].context_id, lookups[lookup].vpage, '0);
    wait_ack(id);
    if (!covered_shootdown_since(first_unit, lookup, since)) fail($sformatf("unit %0d was not shot down", first_unit));
    if (!covered_shootdown_since(second_unit, lookup, since)) fail($sformatf("unit %0d was not shot down", second_unit));
    wait_cycles(20);
  endtask

  // C5: one release ends every checkout of the page by that unit, and stale handles are recognized.
  task automatic holders_release();
    response_t response;
    int        page;
    int        other;
    int        tag;
    int        id;
    longint    since;
    logic [10:0] handle;
    logic [10:0] other_handle;

    page = member(GROUP_DIRECT, 11);
    other = member(GROUP_DIRECT, 12);
    for (int i = 0; i < 3; i++) begin
      checkout_wait(0, 0, page, i % 3, response);
      expect_response("repeated checkout", response, STATUS_OK, i == 0 ? 0 : 1);
    end
    handle = response.handle;
    checkout_wait(0, 1, page, 0, response);
    expect_response("checkout by the other unit", response, STATUS_OK, 1);
    tag = release_holding(0, 0, lookups[page].context_id, lookups[page].vpage);
    wait_response(tag, response);
    expect_response("single release", response, STATUS_RELEASED, -1);
    wait_cycles(10);

    since = cycle;
    id = send_invalidation(KIND_PAGE, 2'd0, lookups[page].context_id, lookups[page].vpage, '0);
    wait_ack(id);
    if (!covered_shootdown_since(1, page, since)) fail("unit 1 was not shot down");
    if (shootdowns_since(0, since) != 0) fail("unit 0 was shot down after releasing every checkout");

    // stale releases: the entry is gone, and a handle of another page
    tag = send_request(0, make_release(0, lookups[page].context_id, lookups[page].vpage, handle), 1'b0);
    wait_response(tag, response);
    expect_response("release after invalidation", response, STATUS_STALE, -1);
    checkout_wait(0, 1, other, 0, response);
    expect_response("other page", response, STATUS_OK, 0);
    other_handle = response.handle;
    tag = send_request(0, make_release(1, lookups[page].context_id, lookups[page].vpage, other_handle), 1'b0);
    wait_response(tag, response);
    expect_response("release with another page's handle", response, STATUS_STALE, -1);
    tag = release_holding(0, 1, lookups[other].context_id, lookups[other].vpage);
    wait_response(tag, response);
    expect_response("release of the other page", response, STATUS_RELEASED, -1);
    wait_cycles(20);

    // a release of an entry that has no holders left still holds the page
    tag = send_request(0, make_release(1, lookups[other].context_id, lookups[other].vpage, other_handle), 1'b0);
    wait_response(tag, response);
    expect_response("release without holders", response, STATUS_RELEASED, -1);
    wait_cycles(10);
    checkout_wait(0, 0, other, 0, response);
    expect_response("checkout after the second release", response, STATUS_OK, 1);
    since = cycle;
    id = send_invalidation(KIND_PAGE, 2'd0, lookups[other].context_id, lookups[other].vpage, '0);
    wait_ack(id);
    if (!covered_shootdown_since(0, other, since)) fail("unit 0 was not shot down after recording into a released entry");
    if (shootdowns_since(1, since) != 0) fail("unit 1 was shot down after releasing the page twice");
    wait_cycles(20);
  endtask

  // C1: a checkout of the only way without holders, timed around the fill that picks its victim.
  task automatic holders_checkout_ahead_of_fill(input int offset);
    response_t responses [$];
    response_t response;
    int        ports [$];
    int        tags [$];
    int        set_pages [$];
    int        tag;
    int        fill_tag;
    int        fill;
    longint    request_cycle;
    longint    target;

    for (int i = 0; i < 9; i++) set_pages.push_back(member(GROUP_SAME_SET_A, i));
    for (int i = 0; i < 8; i++) begin
      ports.push_back(unit_port(i));
      tags.push_back(lookup_checkout(unit_port(i), i % 2, set_pages[i], 0));
    end
    wait_all(ports, tags, responses);
    foreach (responses[i]) expect_response("set fill", responses[i], STATUS_OK, 0);
    tag = release_holding(3, 1, lookups[set_pages[7]].context_id, lookups[set_pages[7]].vpage);
    wait_response(tag, response);
    expect_response("release of the eighth way", response, STATUS_RELEASED, -1);
    wait_cycles(10);

    // the ninth page misses and its fill must choose among the eight ways
    fill = set_pages[8];
    u_fabric.watch_block = lookups[fill].reads == 3 ? lookups[fill].secondary : lookups[fill].primary;
    u_fabric.watch_request_cycle = -1;
    fill_tag = lookup_checkout(0, 0, fill, 0);
    while (u_fabric.watch_request_cycle < 0) @(negedge clk_core);
    request_cycle = u_fabric.watch_request_cycle;
    target = request_cycle + u_fabric.latency_min + 3 + offset;
    while (cycle < target - 1) @(negedge clk_core);
    tag = lookup_checkout(2, 1, set_pages[7], 0);
    wait_response(fill_tag, response);
    expect_response("ninth page", response, STATUS_OK, 0);
    wait_response(tag, response);
    expect_response("checkout ahead of the fill", response, STATUS_OK, -1);
    $display("checkout accepted at edge %0d, fill's last beat requested at edge %0d, fill answered at edge %0d",
             ticket_accept[tag], request_cycle, ticket_cycle[fill_tag]);
    invalidate_lookups_wait(set_pages);
    wait_cycles(10);
  endtask

  // R12: a fill into a set whose eight ways all have holders evicts one with a shootdown.
  task automatic holders_full_set(input int misses);
    response_t responses [$];
    int        ports [$];
    int        tags [$];
    int        set_pages [$];
    longint    since;
    int        evictions;

    for (int i = 0; i < 8 + misses; i++) set_pages.push_back(member(GROUP_SAME_SET_B, i));
    for (int i = 0; i < 8; i++) begin
      ports.push_back(unit_port(i));
      tags.push_back(lookup_checkout(unit_port(i), i % 2, set_pages[i], 0));
    end
    wait_all(ports, tags, responses);
    foreach (responses[i]) expect_response("held set", responses[i], STATUS_OK, 0);
    wait_cycles(10);

    since = cycle;
    ports.delete();
    tags.delete();
    for (int i = 0; i < misses; i++) begin
      ports.push_back(i % 4);
      tags.push_back(lookup_checkout(i % 4, 1, set_pages[8 + i], 0));
    end
    wait_all(ports, tags, responses);
    foreach (responses[i]) expect_response("fill into a held set", responses[i], STATUS_OK, 0);
    wait_cycles(60);
    evictions = 0;
    for (int unit = 0; unit < 8; unit++) begin
      for (int i = sd_log_cycle[unit].size() - 1; i >= 0 && sd_log_cycle[unit][i] >= since; i--) begin
        if (sd_log_data[unit][i].eviction) evictions++;
      end
    end
    if (evictions < misses) fail($sformatf("%0d fills into a fully held set gave %0d eviction shootdowns", misses, evictions));
    invalidate_lookups_wait(set_pages);
    wait_cycles(10);
  endtask

  // Holders recorded one after another into an entry that already has one, in every way of a set, must
  // all be shot down by the page's invalidation, and no other unit may be.
  task automatic holders_sequential_records();
    response_t response;
    int        set_pages [$];
    int        unit;
    int        id;
    longint    since;

    for (int i = 0; i < 8; i++) begin
      set_pages.push_back(member(GROUP_SAME_SET_A, i));
      checkout_wait(unit_port(i), i % 2, set_pages[i], 0, response);
      expect_response("sequential records fill", response, STATUS_OK, 0);
    end
    for (int step = 1; step < 4; step++) begin
      for (int i = 0; i < 8; i++) begin
        unit = (i + step) % 8;
        checkout_wait(unit_port(unit), unit % 2, set_pages[i], 0, response);
        expect_response("sequential record", response, STATUS_OK, 1);
        wait_cycles(8);
      end
    end

    for (int i = 0; i < 8; i++) begin
      since = cycle;
      id = send_invalidation(KIND_PAGE, 2'd0, lookups[set_pages[i]].context_id, lookups[set_pages[i]].vpage, '0);
      wait_ack(id);
      for (int step = 0; step < 4; step++) begin
        unit = (i + step) % 8;
        if (!covered_shootdown_since(unit, set_pages[i], since))
          fail($sformatf("way %0d: holder %0d of %0d recorded in turn was not shot down", i, step + 1, unit));
      end
      for (int step = 4; step < 8; step++) begin
        unit = (i + step) % 8;
        if (shootdowns_since(unit, since) != 0)
          fail($sformatf("way %0d: unit %0d, which never held the page, was shot down", i, unit));
      end
    end
    wait_cycles(10);
  endtask

  // Tree PLRU victim after every way was touched, oldest first: below each node, the half without the
  // latest touch.
  function automatic int plru_victim_after(input int order [8]);
    int low;
    int width;
    int latest;
    low = 0;
    width = 8;
    while (width > 1) begin
      latest = -1;
      for (int k = 0; k < 8; k++) if (order[k] >= low && order[k] < low + width) latest = order[k];
      if (latest < low + width / 2) low += width / 2;
      width /= 2;
    end
    return low;
  endfunction

  // Sets whose numbers differ in one bit get victims of different parity, so a set that takes another
  // set's PLRU or held bits evicts the wrong way.
  function automatic int planned_victim(input int set_index, input int pass);
    return ((set_index >> 1) & 6) ^ (7 * pass) ^ int'(^set_index[7:0]);
  endfunction

  // The planned victim first, then the even and the odd offsets from it.
  function automatic int touch_way(input int set_index, input int pass, input int k);
    return planned_victim(set_index, pass) ^ (k < 4 ? 2 * k : 2 * k - 7);
  endfunction

  // R12 and victim choice in every set: eight ways held by eight units are touched in a known order,
  // a ninth fill must evict the PLRU way with a shootdown, and every page is then invalidated. The
  // second pass finds every set's valid, held and PLRU bits written by the first.
  task automatic holders_every_set(input int pass);
    localparam int BATCH = 32;
    int        set_pages [256][$];
    int        way_page [256][8];
    int        ports [$];
    int        tags [$];
    int        order [8];
    int        ids [$];
    int        lookup;
    int        page_set;
    int        victim;
    int        evicted;
    int        wrong;
    response_t responses [$];
    longint    since;

    foreach (group_members[GROUP_WORKING_SET][i]) begin
      lookup = group_members[GROUP_WORKING_SET][i];
      set_pages[lookups[lookup].cache_set].push_back(lookup);
    end
    foreach (group_members[GROUP_FRESH][i]) begin
      lookup = group_members[GROUP_FRESH][i];
      set_pages[lookups[lookup].cache_set].push_back(lookup);
    end
    u_fabric.latency_min = 4;
    u_fabric.latency_max = 4;
    for (int unit = 0; unit < 8; unit++) drain_latency[unit] = 2;

    for (int first = 0; first < 256; first += BATCH) begin
      // eight held ways
      ports.delete();
      tags.delete();
      for (int slot = 0; slot < 8; slot++) begin
        for (int s = first; s < first + BATCH; s++) begin
          if (set_pages[s].size() < 9) begin
            fail($sformatf("bench: set %02h has %0d pages", s, set_pages[s].size()));
            continue;
          end
          ports.push_back(unit_port(slot));
          tags.push_back(lookup_checkout(unit_port(slot), slot % 2, set_pages[s][slot], 0));
        end
      end
      wait_all(ports, tags, responses);
      for (int s = first; s < first + BATCH; s++) for (int way = 0; way < 8; way++) way_page[s][way] = -1;
      foreach (responses[i]) begin
        expect_response("held way", responses[i], STATUS_OK, 0);
        page_set = int'(responses[i].handle[7:0]);
        way_page[page_set][responses[i].handle[10:8]] = set_pages[page_set][i / BATCH];
      end

      // touches in a planned order, each set's from one port in order
      tags.delete();
      ports.delete();
      for (int k = 0; k < 8; k++) begin
        for (int s = first; s < first + BATCH; s++) begin
          if (way_page[s][touch_way(s, pass, k)] < 0) begin
            fail($sformatf("set %02h: way %0d was not filled by the eight held pages", s, touch_way(s, pass, k)));
            continue;
          end
          ports.push_back(0);
          tags.push_back(lookup_checkout(0, 0, way_page[s][touch_way(s, pass, k)], 0));
        end
      end
      wait_all(ports, tags, responses);
      foreach (responses[i]) expect_response("planned touch", responses[i], STATUS_OK, 1);
      wait_cycles(10);

      // the ninth fill of every set
      since = cycle;
      ports.delete();
      tags.delete();
      for (int s = first; s < first + BATCH; s++) begin
        ports.push_back(s % 4);
        tags.push_back(lookup_checkout(s % 4, 1, set_pages[s][8], 0));
      end
      wait_all(ports, tags, responses);
      foreach (responses[i]) expect_response("fill into a held set", responses[i], STATUS_OK, 0);
      wait_cycles(40);
      for (int s = first; s < first + BATCH; s++) begin
        for (int j = 0; j < 8; j++) order[j] = touch_way(s, pass, j);
        victim = plru_victim_after(order);
        evicted = 0;
        wrong = 0;
        for (int unit = 0; unit < 8; unit++) begin
          for (int i = sd_log_cycle[unit].size() - 1; i >= 0 && sd_log_cycle[unit][i] >= since; i--) begin
            if (!sd_log_data[unit][i].eviction) continue;
            for (int way = 0; way < 8; way++) begin
              if (way_page[s][way] >= 0 && sd_log_data[unit][i].context_id == lookups[way_page[s][way]].context_id
                  && sd_log_data[unit][i].vpage == lookups[way_page[s][way]].vpage) begin
                if (way == victim) evicted++;
                else wrong++;
              end
            end
          end
        end
        if (evicted == 0 || wrong != 0)
          fail($sformatf("set %02h: ninth fill into eight held ways gave %0d eviction shootdowns of PLRU way %0d and %0d of other ways",
                         s, evicted, victim, wrong));
      end

      // every page ever installed
      ids.delete();
      for (int s = first; s < first + BATCH; s++) begin
        for (int i = 0; i < 9; i++)
          ids.push_back(send_invalidation(KIND_PAGE, 2'd0, lookups[set_pages[s][i]].context_id, lookups[set_pages[s][i]].vpage, '0));
      end
      foreach (ids[i]) wait_ack(ids[i]);
    end

    for (int unit = 0; unit < 8; unit++) drain_latency[unit] = 16;
    u_fabric.latency_min = 20;
    u_fabric.latency_max = 20;
    wait_cycles(10);
  endtask

  // Eight page invalidations of pages that one unit holds fill the pending table, and stay until the
  // unit's acknowledgments are let go.
  task automatic fill_table(input int unit, input int pages [$], output int ids [$]);
    int waited;
    drain_latency[unit] = 1000000;
    ids.delete();
    foreach (pages[i]) ids.push_back(send_invalidation(KIND_PAGE, 2'd0, lookups[pages[i]].context_id, lookups[pages[i]].vpage, '0));
    waited = 0;
    while (!inval_accepted_flag[ids[ids.size() - 1]] && waited < 400) begin
      @(negedge clk_core);
      waited++;
    end
    if (!inval_accepted_flag[ids[ids.size() - 1]]) fail($sformatf("%0d invalidations not accepted", ids.size()));
    while (drain_fifo[unit].size() < pages.size() && waited < 400) begin
      @(negedge clk_core);
      waited++;
    end
    if (drain_fifo[unit].size() < pages.size())
      fail($sformatf("unit %0d got %0d of %0d shootdowns", unit, drain_fifo[unit].size(), pages.size()));
    ahb_expect(REG_STATUS, 32'h0000_0801, 32'h0000_0F01);
  endtask

  function automatic void release_table(input int unit);
    foreach (drain_fifo[unit][i]) drain_fifo[unit][i].due = cycle;
    drain_latency[unit] = 16;
  endfunction

  // R12 with the table full: the fill into eight held ways waits in the fill buffer, because its
  // held-victim read is granted only with a free table entry, and meanwhile every slot goes to the
  // port requests, one per cycle.
  task automatic holders_full_table();
    localparam int WINDOW = 200;
    response_t responses [$];
    response_t response;
    int        ports [$];
    int        tags [$];
    int        set_pages [$];
    int        slow_pages [$];
    int        hit_pages [$];
    int        hit_ports [$];
    int        hit_tags [$];
    int        ids [$];
    int        fill_tag;
    int        evictions;
    longint    since;
    longint    released;
    longint    earlier;
    longint    accepted;

    for (int i = 0; i < 9; i++) set_pages.push_back(member(GROUP_SAME_SET_B, i));
    for (int i = 0; i < 8; i++) slow_pages.push_back(member(GROUP_DIRECT, 42 + i));
    for (int i = 0; i < 16; i++) hit_pages.push_back(member(GROUP_DIRECT, 20 + i));
    for (int i = 0; i < 8; i++) begin
      ports.push_back(unit_port(i));
      tags.push_back(lookup_checkout(unit_port(i), i % 2, set_pages[i], 0));
      ports.push_back(3);
      tags.push_back(lookup_checkout(3, 1, slow_pages[i], 0));
    end
    foreach (hit_pages[i]) begin
      ports.push_back(i % 4);
      tags.push_back(lookup_checkout(i % 4, (i / 4) % 2, hit_pages[i], 0));
    end
    wait_all(ports, tags, responses);
    foreach (responses[i]) expect_response("full table setup", responses[i], STATUS_OK, 0);
    wait_cycles(20);
    fill_table(7, slow_pages, ids);

    // the ninth page's fill reaches the fill buffer and finds no table entry
    since = cycle;
    u_fabric.watch_block = lookups[set_pages[8]].reads == 3 ? lookups[set_pages[8]].secondary : lookups[set_pages[8]].primary;
    u_fabric.watch_last_beat_cycle = -1;
    fill_tag = lookup_checkout(0, 0, set_pages[8], 0);
    while (u_fabric.watch_last_beat_cycle < 0 && cycle < since + 1000) @(negedge clk_core);
    wait_cycles(10);
    if (ticket_seen[fill_tag % MAX_TICKETS]) fail("fill into eight held ways answered while the table was full");

    // hits from every port, measured over a window in the middle
    for (int round = 0; round < WINDOW / 4 + 16; round++) begin
      for (int port = 0; port < 4; port++) begin
        hit_ports.push_back(port);
        hit_tags.push_back(lookup_checkout(port, (round % 2), hit_pages[port + 4 * (round % 4)], 0));
      end
    end
    wait_cycles(10);
    earlier = 0;
    for (int port = 0; port < 4; port++) earlier += accepted_requests[port];
    wait_cycles(WINDOW);
    accepted = -earlier;
    for (int port = 0; port < 4; port++) accepted += accepted_requests[port];
    $display("full table: %0d port requests accepted in %0d cycles while the fill waited", accepted, WINDOW);
    if (accepted < WINDOW - 2)
      fail($sformatf("%0d port requests in %0d cycles while a fill waited for a table entry", accepted, WINDOW));
    wait_all(hit_ports, hit_tags, responses);
    foreach (responses[i]) expect_response("hit beside the waiting fill", responses[i], STATUS_OK, 1);
    if (ticket_seen[fill_tag % MAX_TICKETS]) fail("fill into eight held ways answered while the table was full");

    // the slow unit drains, and the fill evicts with a shootdown
    released = cycle;
    release_table(7);
    wait_response(fill_tag, response);
    expect_response("fill after the table freed", response, STATUS_OK, 0);
    foreach (ids[i]) wait_ack(ids[i]);
    wait_cycles(40);
    evictions = 0;
    for (int unit = 0; unit < 8; unit++) begin
      for (int i = sd_log_cycle[unit].size() - 1; i >= 0 && sd_log_cycle[unit][i] >= since; i--) begin
        if (!sd_log_data[unit][i].eviction) continue;
        evictions++;
        if (sd_log_cycle[unit][i] <= released)
          fail($sformatf("eviction shootdown at edge %0d, while the table was full until edge %0d", sd_log_cycle[unit][i], released));
      end
    end
    if (evictions != 1) fail($sformatf("fill into a fully held set after a full table gave %0d eviction shootdowns", evictions));
    invalidate_lookups_wait(set_pages);
    invalidate_lookups_wait(hit_pages);
    wait_cycles(10);
  endtask

  // HELD VICTIM UNDER AN INVALIDATION STREAM
  // Units 0 to 7 hold eight pages of context 0231 in set a5, and the source keeps two context invalidations
  // of unused contexts offered, so that every freed table entry is wanted at once. A ninth page of the
  // set must still be answered within the bound, which counts one sweep kind's life and not the stream.
  localparam int STREAM_LEAD = 3000;
  localparam int ENTRY_WAIT_BOUND = 1500;

  function automatic int stream_acks_between(input int first, input longint from, input longint to);
    int count;
    count = 0;
    for (int i = first; i < invals.size(); i++) begin
      if (invals[i].acked && invals[i].ack_cycle >= from && invals[i].ack_cycle < to) count++;
    end
    return count;
  endfunction

  task automatic stop_context_stream(input int first);
    int waited;
    int pending;
    context_stream = 1'b0;
    inv_queue.delete();
    waited = 0;
    pending = 1;
    while (pending > 0 && waited < 20000) begin
      @(negedge clk_core);
      waited++;
      pending = 0;
      for (int i = first; i < invals.size(); i++) if (!invals[i].acked) pending++;
    end
    if (pending > 0) fail($sformatf("%0d invalidations of the unused-context stream not acknowledged", pending));
  endtask

  task automatic wait_ticket_within(input int ticket, input int limit);
    int waited;
    waited = 0;
    while (!ticket_seen[ticket % MAX_TICKETS] && waited < limit) begin
      @(negedge clk_core);
      waited++;
    end
  endtask

  task automatic holders_victim_stream();
    response_t responses [$];
    response_t response;
    int        ports [$];
    int        tags [$];
    int        set_pages [$];
    int        tag;
    int        first;
    int        evictions;
    longint    since;
    longint    latency;

    watchdog_cycles += 30000;
    for (int i = 0; i < 8; i++) set_pages.push_back(member(GROUP_SAME_SET_B, 2 * i));
    set_pages.push_back(member(GROUP_SAME_SET_B, 1));
    for (int i = 0; i < 8; i++) begin
      ports.push_back(unit_port(i));
      tags.push_back(lookup_checkout(unit_port(i), i % 2, set_pages[i], 0));
    end
    wait_all(ports, tags, responses);
    foreach (responses[i]) expect_response("held way under the stream", responses[i], STATUS_OK, 0);
    wait_cycles(10);

    first = invals.size();
    context_stream = 1'b1;
    wait_cycles(STREAM_LEAD);

    since = cycle;
    tag = lookup_checkout(0, 1, set_pages[8], 0);
    wait_ticket_within(tag, 2 * ENTRY_WAIT_BOUND);
    if (!ticket_seen[tag % MAX_TICKETS])
      fail($sformatf("fill into eight held ways unanswered %0d cycles after its checkout, while %0d stream invalidations were acknowledged",
                     cycle - ticket_accept[tag % MAX_TICKETS], stream_acks_between(first, since, cycle)));
    stop_context_stream(first);
    wait_response(tag, response);
    expect_response("fill into eight held ways under the stream", response, STATUS_OK, 0);
    latency = ticket_cycle[tag % MAX_TICKETS] - ticket_accept[tag % MAX_TICKETS];
    $display("held victim under the stream: %0d invalidations accepted, checkout answered %0d cycles after acceptance",
             invals.size() - first, latency);
    figure("held_victim_latency_cycles", real'(latency), 1'b1);
    if (latency > ENTRY_WAIT_BOUND)
      fail($sformatf("fill into eight held ways answered %0d cycles after its checkout, over %0d", latency, ENTRY_WAIT_BOUND));

    evictions = 0;
    for (int unit = 0; unit < 8; unit++) begin
      for (int i = sd_log_cycle[unit].size() - 1; i >= 0 && sd_log_cycle[unit][i] >= since; i--) begin
        if (sd_log_data[unit][i].eviction) evictions++;
      end
    end
    if (evictions != 1) fail($sformatf("fill into eight held ways under the stream gave %0d eviction shootdowns", evictions));
    invalidate_lookups_wait(set_pages);
    wait_cycles(10);
  endtask

  task automatic test_holders();
    u_fabric.latency_min = 20;
    u_fabric.latency_max = 20;
    holders_back_to_back(member(GROUP_DIRECT, 8), 1, 2, 1'b1);
    holders_back_to_back(member(GROUP_DIRECT, 9), 6, 7, 1'b0);
    holders_back_to_back(member(GROUP_DIRECT, 10), 3, 4, 1'b0);
    holders_release();
    for (int offset = -4; offset <= 6; offset++) holders_checkout_ahead_of_fill(offset);
    holders_full_set(1);
    holders_full_set(3);
    holders_sequential_records();
    holders_every_set(0);
    holders_every_set(1);
    holders_full_table();
    holders_victim_stream();
  endtask
