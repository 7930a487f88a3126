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
  endtask
