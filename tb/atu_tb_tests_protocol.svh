  // PROTOCOL-MODEL COUNTEREXAMPLES
  string protocol_case;
  int    protocol_failures_before;

  function automatic int failure_total();
    return failures + u_fabric.errors + u_ahb.errors;
  endfunction

  function automatic void begin_case(input string name);
    protocol_case = name;
    protocol_failures_before = failure_total();
    $display("case %s starts at edge %0d", name, cycle);
  endfunction

  // Every case ends with its own holds lifted and an all-kind invalidation, so that the next case
  // starts from an empty cache and no unit holds anything.
  task automatic end_case();
    int added;
    for (int port = 0; port < port_count; port++) begin
      rsp_hold[port] = 1'b0;
      sd_hold[port] = 1'b0;
    end
    for (int unit = 0; unit < unit_count; unit++) drain_latency[unit] = 16;
    u_fabric.latency_min = 20;
    u_fabric.latency_max = 20;
    quiesce(6000);
    invalidate_wait(KIND_ALL, 2'd0, '0, '0);
    quiesce(4000);
    added = failure_total() - protocol_failures_before;
    if (added == 0) $display("TEST %s PASS", protocol_case);
    else $display("TEST %s FAIL: %0d failures", protocol_case, added);
  endtask

  // PAGES AND WAYS
  function automatic int set_a(input int index);
    return member(GROUP_SAME_SET_A, index);
  endfunction

  function automatic int set_b(input int index);
    return member(GROUP_SAME_SET_B, index);
  endfunction

  function automatic logic [44:0] walk_block(input int lookup);
    return lookups[lookup].reads == 3 ? lookups[lookup].secondary : lookups[lookup].primary;
  endfunction

  function automatic int way_of(input response_t response);
    return int'(response.handle[10:8]);
  endfunction

  task automatic install_pages(input int pages [$], input int units [$], output response_t responses [$]);
    response_t response;
    int        tags [$];
    foreach (pages[i]) tags.push_back(lookup_checkout(units[i] / 2, units[i] % 2, pages[i], 0));
    responses.delete();
    foreach (tags[i]) begin
      wait_response(tags[i], response);
      expect_response("install", response, STATUS_OK, -1);
      responses.push_back(response);
    end
  endtask

  // With tree PLRU the target way becomes the PLRU way when the other seven are hit in order of their
  // distance from it (its pair first, then its quad, then the other half).
  task automatic touch_other_ways(input int target_way, input int way_page [8], input int way_unit [8]);
    response_t response;
    int        way;
    for (int distance = 1; distance < 8; distance++) begin
      way = target_way ^ distance;
      checkout_wait(way_unit[way] / 2, way_unit[way] % 2, way_page[way], 0, response);
      expect_response("PLRU touch", response, STATUS_OK, 1);
    end
  endtask

  // SHOOTDOWN LOG
  function automatic int covering_shootdown(input int unit, input int lookup, input longint since, input bit eviction_only);
    for (int i = 0; i < sd_log_cycle[unit].size(); i++) begin
      if (sd_log_cycle[unit][i] >= since && (!eviction_only || sd_log_data[unit][i].eviction)
          && shootdown_covers(sd_log_data[unit][i], lookups[lookup].context_id, lookups[lookup].vpage, 2'd0)) return i;
    end
    return -1;
  endfunction

  function automatic int evictions_since(input longint since);
    int count;
    count = 0;
    for (int unit = 0; unit < unit_count; unit++) begin
      for (int i = sd_log_cycle[unit].size() - 1; i >= 0 && sd_log_cycle[unit][i] >= since; i--) begin
        if (sd_log_data[unit][i].eviction) count++;
      end
    end
    return count;
  endfunction

  // The unit's first eviction shootdown since the edge, or -1.
  function automatic int eviction_to(input int unit, input longint since);
    for (int i = 0; i < sd_log_cycle[unit].size(); i++) begin
      if (sd_log_cycle[unit][i] >= since && sd_log_data[unit][i].eviction) return i;
    end
    return -1;
  endfunction

  // An acknowledgment must follow the unit's drain of the given shootdown.
  function automatic void expect_ack_after_drain(input string name, input int id, input int unit, input int index);
    if (index < 0) return;
    if (!ack_seen[id]) return;
    if (sd_log_drain[unit][index] == FOREVER)
      fail($sformatf("%s: inv_ack at edge %0d, and unit %0d has not yet acknowledged shootdown %0d of edge %0d", name,
                     ack_cycle[id], unit, sd_log_data[unit][index].number, sd_log_cycle[unit][index]));
    else if (ack_cycle[id] <= sd_log_drain[unit][index])
      fail($sformatf("%s: inv_ack at edge %0d, before unit %0d drained shootdown %0d (acknowledged at edge %0d)", name,
                     ack_cycle[id], unit, sd_log_data[unit][index].number, sd_log_drain[unit][index]));
  endfunction

  // WATCHED WALKS
  // The fabric runs at a fixed latency, so the last beat of a lone read is taken latency + 4 edges after
  // the read request.
  function automatic void arm_watch(input int lookup);
    u_fabric.watch_block = walk_block(lookup);
    u_fabric.watch_request_cycle = -1;
    u_fabric.watch_last_beat_cycle = -1;
  endfunction

  task automatic wait_watched_request(output longint last_beat);
    int waited;
    waited = 0;
    while (u_fabric.watch_request_cycle < 0 && waited < 2000) begin
      @(negedge clk_core);
      waited++;
    end
    if (u_fabric.watch_request_cycle < 0) fail("watched walk never read its group");
    last_beat = u_fabric.watch_request_cycle + u_fabric.latency_min + 4;
  endtask

  task automatic wait_until_edge(input longint target);
    while (cycle < target) @(negedge clk_core);
  endtask

  task automatic wait_rsp_valid(input int port);
    int waited;
    waited = 0;
    while (acc_rsp_valid[port] !== 1'b1 && waited < 2000) begin
      @(negedge clk_core);
      waited++;
    end
    if (acc_rsp_valid[port] !== 1'b1) fail($sformatf("port %0d never offered a response", port));
  endtask

  task automatic wait_accepted(input int id);
    int waited;
    waited = 0;
    while (!inval_accepted_flag[id] && waited < 2000) begin
      @(negedge clk_core);
      waited++;
    end
    if (!inval_accepted_flag[id]) fail($sformatf("invalidation %0d never accepted", id));
  endtask

  // ORDER
  // Message model, order. Unit 3 (port 1) checks out X, which misses, and its response waits in the
  // queue with acc1_rsp_ready low. X is then invalidated and the hold lasts 20 cycles past the
  // acceptance, which stands for the model's unbounded wait.
  task automatic protocol_order();
    response_t response;
    int        page;
    int        tag;
    int        id;
    int        index;
    longint    since;

    begin_case("order_r4");
    page = set_a(0);
    rsp_hold[1] = 1'b1;
    tag = lookup_checkout(1, 1, page, 0);
    wait_rsp_valid(1);
    wait_cycles(2);
    since = cycle;
    id = send_invalidation(KIND_PAGE, 2'd0, lookups[page].context_id, lookups[page].vpage, '0);
    wait_accepted(id);
    for (int i = 0; i < 20; i++) begin
      @(negedge clk_core);
      if (acc_sd_valid[1] === 1'b1) fail("acc1_sd_valid high while the older response waits in the queue");
    end
    if (ticket_seen[tag % MAX_TICKETS]) fail("response taken with acc1_rsp_ready low");
    rsp_hold[1] = 1'b0;
    wait_response(tag, response);
    expect_response("held response", response, STATUS_OK, 0);
    wait_ack(id);
    index = covering_shootdown(3, page, since, 1'b0);
    if (index < 0) fail("unit 3 was not shot down");
    else if (sd_log_cycle[3][index] <= ticket_cycle[tag % MAX_TICKETS])
      fail($sformatf("shootdown at edge %0d, response at edge %0d", sd_log_cycle[3][index], ticket_cycle[tag % MAX_TICKETS]));
    expect_ack_after_drain("order", id, 3, index);
    end_case();
  endtask

  // RESET SHOOTDOWN
  // Message model, unexpected drain acknowledgment. Unit 0 takes the shootdown of an all-kind entry and
  // keeps its acknowledgment across a core reset. It returns that acknowledgment after the reset
  // shootdown has reached it, ahead of its own 15 as a unit must. Once the ports open, page
  // invalidations of pages that unit 0 holds are sent one at a time until one reuses the old entry
  // number, and each must wait for unit 0's new drain.
  task automatic protocol_reset_shootdown();
    response_t response;
    int        id;
    int        index;
    int        page;
    int        reuse;
    int        later;
    bit        reused;
    logic [3:0] old_number;
    longint    since;
    int        waited;

    begin_case("reset_shootdown_r7");
    checkout_wait(0, 0, set_b(0), 0, response);
    expect_response("X before the reset", response, STATUS_OK, -1);
    checkout_wait(1, 1, set_b(1), 0, response);
    expect_response("Y before the reset", response, STATUS_OK, -1);
    drain_latency[0] = 1000000;
    since = cycle;
    id = send_invalidation(KIND_ALL, 2'd0, '0, '0, '0);
    waited = 0;
    while (covering_shootdown(0, set_b(0), since, 1'b0) < 0 && waited < 500) begin
      @(negedge clk_core);
      waited++;
    end
    index = covering_shootdown(0, set_b(0), since, 1'b0);
    if (index < 0) begin
      fail("unit 0 got no shootdown for the all-kind invalidation");
      end_case();
      return;
    end
    old_number = sd_log_data[0][index].number;
    wait_cycles(40);
    if (ack_seen[id]) fail("all-kind invalidation acknowledged while unit 0 owes its drain");

    assert_core_reset();
    wait_cycles(20);
    for (int unit = 0; unit < unit_count; unit++) drain_latency[unit] = 16;
    foreach (drain_fifo[0][i]) if (drain_fifo[0][i].sequence_number == index) drain_fifo[0][i].due = FOREVER;
    release_core_reset();
    restore_ptbase();
    waited = 0;
    while (reset_shootdowns[0] == 0 && waited < 2000) begin
      @(negedge clk_core);
      waited++;
    end
    if (drain_fifo[0].size() > 0 && drain_fifo[0][0].sequence_number == index) drain_fifo[0][0].due = cycle;
    wait_ports_open(4000);
    if (sd_log_drain[0][index] == FOREVER || sd_log_drain[0][index] >= ports_open_cycle)
      fail("unit 0's old acknowledgment was not returned before the ports opened");
    $display("old acknowledgment %0d at edge %0d, unit 0's 15 at edge %0d, ports open at edge %0d", old_number,
             sd_log_drain[0][index], reset_drain_cycle[0], ports_open_cycle);

    reused = 1'b0;
    for (int attempt = 0; attempt < 9 && !reused; attempt++) begin
      page = set_b(2 + attempt);
      checkout_wait(0, 0, page, 0, response);
      expect_response("checkout after the reset", response, STATUS_OK, 0);
      drain_latency[0] = 60;
      since = cycle;
      reuse = send_invalidation(KIND_PAGE, 2'd0, lookups[page].context_id, lookups[page].vpage, '0);
      wait_ack(reuse);
      later = covering_shootdown(0, page, since, 1'b0);
      if (later < 0) fail("unit 0 not shot down by an invalidation after the reset");
      else begin
        expect_ack_after_drain("invalidation after the reset", reuse, 0, later);
        if (sd_log_data[0][later].number == old_number) reused = 1'b1;
      end
    end
    if (!reused) fail($sformatf("no invalidation after the reset reused entry number %0d", old_number));
    end_case();
  endtask

  // STALE DRAIN
  // Message model, unexpected drain acknowledgment 15. Unit 0 keeps the acknowledgment of a page
  // shootdown across a core reset and returns it only after the other seven units' acknowledgments 15,
  // so it is the last thing the block sees before unit 0's own 15, which follows 80 cycles later.
  task automatic protocol_stale_drain();
    response_t   response;
    int          page_x;
    int          page_y;
    int          id;
    int          index;
    int          waited;
    bit          others_done;
    logic [31:0] status;

    begin_case("stale_drain_case6");
    page_x = set_b(0);
    page_y = set_b(1);
    checkout_wait(0, 0, page_x, 0, response);
    expect_response("X before the reset", response, STATUS_OK, -1);
    checkout_wait(2, 1, page_y, 0, response);
    expect_response("Y before the reset", response, STATUS_OK, -1);
    drain_latency[0] = 1000000;
    id = send_invalidation(KIND_PAGE, 2'd0, lookups[page_x].context_id, lookups[page_x].vpage, '0);
    waited = 0;
    while (drain_fifo[0].size() == 0 && waited < 500) begin
      @(negedge clk_core);
      waited++;
    end
    if (drain_fifo[0].size() == 0) begin
      fail("unit 0 got no shootdown for X");
      end_case();
      return;
    end
    index = int'(drain_fifo[0][0].sequence_number);
    wait_cycles(10);

    assert_core_reset();
    wait_cycles(20);
    for (int unit = 0; unit < unit_count; unit++) drain_latency[unit] = 16;
    drain_fifo[0][0].due = FOREVER;
    release_core_reset();
    restore_ptbase();
    others_done = 1'b0;
    waited = 0;
    while (!others_done && waited < 3000) begin
      @(negedge clk_core);
      waited++;
      others_done = reset_shootdowns[0] > 0;
      for (int unit = 1; unit < unit_count; unit++) others_done &= reset_drain_cycle[unit] >= 0;
    end
    if (!others_done) begin
      fail("the reset shootdown did not reach every unit");
      end_case();
      return;
    end

    // old number now, 15 from unit 0 80 cycles later
    if (drain_fifo[0].size() != 2 || drain_fifo[0][1].number != 4'd15) fail("bench: unit 0 does not owe the old and the reset acknowledgment");
    else begin
      drain_fifo[0][0].due = cycle;
      drain_fifo[0][1].due = cycle + 80;
    end
    fork
      begin
        wait_cycles(10);
        ahb_read(REG_STATUS, status);
        if (status[0]) fail("STATUS[0] set before unit 0's acknowledgment 15");
      end
      begin
        while (reset_drain_cycle[0] < 0) begin
          @(negedge clk_core);
          for (int port = 0; port < port_count; port++) begin
            if (acc_req_ready[port] === 1'b1) fail($sformatf("acc%0d_req_ready high before unit 0's acknowledgment 15", port));
          end
          if (inv_req_ready === 1'b1) fail("inv_req_ready high before unit 0's acknowledgment 15");
        end
      end
    join
    wait_ports_open(4000);
    $display("old acknowledgment at edge %0d, unit 0's 15 at edge %0d, ports open at edge %0d", sd_log_drain[0][index],
             reset_drain_cycle[0], ports_open_cycle);
    ahb_expect(REG_STATUS, 32'h1, 32'h1);

    // unit 5 held Y from before the reset and has drained the reset shootdown
    invalidate_wait(KIND_PAGE, 2'd0, lookups[page_y].context_id, lookups[page_y].vpage);
    end_case();
  endtask

  // GENERATION
  // Message model, unexpected fabric beat. Walks of Y (unit 3) and Z (unit 4) have their reads
  // outstanding at a core reset. The fabric keeps their beats and sends them once the first read of the
  // new generation is taken, interleaved with it. Both page-table entries change after the reset, so a
  // walk that took an old beat would answer with the old real page.
  task automatic protocol_generation();
    response_t response;
    int        page_y;
    int        page_z;
    int        tag_y;
    int        tag_z;
    int        waited;
    logic [5:0] old_id;
    logic [5:0] new_id;
    longint    last_beat;

    begin_case("generation_r7");
    page_y = set_b(12);
    page_z = set_b(13);
    u_fabric.latency_min = 60;
    u_fabric.latency_max = 60;
    arm_watch(page_y);
    tag_y = lookup_checkout(1, 1, page_y, 0);
    tag_z = lookup_checkout(2, 0, page_z, 0);
    wait_watched_request(last_beat);
    wait_cycles(1);
    old_id = '1;
    for (int i = 0; i < 64; i++) if (u_fabric.read_active[i] && u_fabric.read_block[i] == walk_block(page_y)) old_id = u_fabric.read_id[i];
    wait_cycles(4);
    $display("core reset at edge %0d with %0d fabric reads outstanding, Y's read id %02h", cycle, u_fabric.active_count, old_id);
    assert_core_reset();
    wait_cycles(20);
    u_fabric.latency_min = 30;
    u_fabric.latency_max = 30;
    release_core_reset();
    restore_ptbase();
    wait_ports_open(4000);

    change_translation(page_y, 1);
    change_translation(page_z, 1);
    wait_cycles(2);
    arm_watch(page_y);
    tag_y = lookup_checkout(1, 1, page_y, 0);
    tag_z = lookup_checkout(2, 0, page_z, 0);
    wait_watched_request(last_beat);
    wait_cycles(1);
    new_id = '1;
    for (int i = 0; i < 64; i++) if (u_fabric.read_active[i] && u_fabric.read_block[i] == walk_block(page_y)) new_id = u_fabric.read_id[i];
    wait_response(tag_y, response);
    expect_current("Y walked after the reset", page_y, response);
    wait_response(tag_z, response);
    expect_current("Z walked after the reset", page_z, response);
    $display("Y's read id %02h before the reset, %02h after", old_id, new_id);
    if (old_id[5] == new_id[5]) fail("fab_req_id generation did not flip at the core reset");
    end_case();
  endtask

  // EVICTION
  // Message model, ownership. At full size every way of the set is held, one page per unit, and a ninth
  // page is checked out. The invalidation of the victim's page is offered in the cycle after its
  // eviction shootdown is seen, with every unit draining 80 cycles after a shootdown.
  task automatic protocol_eviction();
    response_t responses [$];
    response_t response;
    int        pages [$];
    int        units [$];
    int        tag;
    int        id;
    int        victim;
    int        victim_unit;
    int        index;
    longint    since;
    bit        used_ways [8];

    begin_case("eviction_r12");
    for (int i = 0; i < 8; i++) begin
      pages.push_back(set_a(i));
      units.push_back(i);
      used_ways[i] = 1'b0;
    end
    install_pages(pages, units, responses);
    foreach (responses[i]) used_ways[way_of(responses[i])] = 1'b1;
    foreach (used_ways[i]) if (!used_ways[i]) fail("eight pages of one set did not fill eight ways");
    for (int unit = 0; unit < unit_count; unit++) drain_latency[unit] = 80;
    since = cycle;
    tag = lookup_checkout(0, 1, set_a(8), 0);
    victim = -1;
    while (victim < 0 && cycle < since + 1000) begin
      @(negedge clk_core);
      for (int unit = 0; unit < unit_count && victim < 0; unit++) begin
        index = eviction_to(unit, since);
        if (index >= 0) begin
          victim_unit = unit;
          for (int i = 0; i < 8; i++) if (covering_shootdown(unit, pages[i], since, 1'b1) == index) victim = i;
        end
      end
    end
    if (victim < 0) begin
      fail("no eviction shootdown naming a page of the set");
      end_case();
      return;
    end
    if (victim_unit != victim) fail($sformatf("eviction of page %0d went to unit %0d, its holder is unit %0d", victim, victim_unit, victim));
    if (sd_log_data[victim_unit][index].kind != KIND_PAGE || sd_log_data[victim_unit][index].error
        || sd_log_data[victim_unit][index].number == 4'd15)
      fail("eviction shootdown fields");
    id = send_invalidation(KIND_PAGE, 2'd0, lookups[pages[victim]].context_id, lookups[pages[victim]].vpage, '0);
    wait_response(tag, response);
    expect_response("ninth page", response, STATUS_OK, 0);
    wait_ack(id);
    expect_ack_after_drain("invalidation of the evicted page", id, victim_unit, index);
    $display("eviction of way %0d to unit %0d at edge %0d, drained at edge %0d, invalidation accepted at %0d and acknowledged at %0d",
             way_of(responses[victim]), victim_unit, sd_log_cycle[victim_unit][index], sd_log_drain[victim_unit][index],
             inval_accept_cycle[id], ack_cycle[id]);
    end_case();
  endtask

  // OLDER ENTRY
  // Message model, ownership. Unit 0's response to X waits in port 0's queue (acc0_rsp_ready low) when
  // an all-kind invalidation and then an invalidation of X are accepted. The hold lasts 40 cycles.
  task automatic older_entry_all();
    response_t response;
    int        page;
    int        tag;
    int        all_id;
    int        page_id;
    int        index;
    longint    since;

    page = set_a(0);
    checkout_wait(2, 1, page, 0, response);
    expect_response("X cached", response, STATUS_OK, 0);
    rsp_hold[0] = 1'b1;
    tag = lookup_checkout(0, 0, page, 0);
    wait_rsp_valid(0);
    since = cycle;
    all_id = send_invalidation(KIND_ALL, 2'd0, '0, '0, '0);
    wait_accepted(all_id);
    wait_cycles(3);
    page_id = send_invalidation(KIND_PAGE, 2'd0, lookups[page].context_id, lookups[page].vpage, '0);
    wait_accepted(page_id);
    for (int i = 0; i < 40; i++) begin
      @(negedge clk_core);
      if (acc_sd_valid[0] === 1'b1) fail("acc0_sd_valid high while the older response waits");
    end
    if (ack_seen[page_id]) fail("invalidation of X acknowledged while unit 0's response waits");
    rsp_hold[0] = 1'b0;
    wait_response(tag, response);
    expect_response("held response to X", response, STATUS_OK, 1);
    wait_ack(all_id);
    wait_ack(page_id);
    index = -1;
    for (int i = 0; i < sd_log_cycle[0].size(); i++) begin
      if (index < 0 && sd_log_cycle[0][i] >= since && sd_log_data[0][i].kind == KIND_ALL) index = i;
    end
    if (index < 0) fail("unit 0 got no all-kind shootdown");
    else begin
      if (sd_log_cycle[0][index] <= ticket_cycle[tag % MAX_TICKETS]) fail("all-kind shootdown ahead of the older response");
      expect_ack_after_drain("invalidation of X behind the all-kind entry", page_id, 0, index);
      $display("response at edge %0d, all-kind shootdown at %0d drained at %0d, X acknowledged at %0d",
               ticket_cycle[tag % MAX_TICKETS], sd_log_cycle[0][index], sd_log_drain[0][index], ack_cycle[page_id]);
    end
  endtask

  // The same with an eviction of X as the older entry. Seven pages of X's set are held by units of
  // ports 1 to 3, unit 0's fill of X takes the eighth way and its response waits, the other seven ways
  // are hit so that X's way is the PLRU way, and a ninth page is checked out on port 2. Its fill must
  // evict X, whose shootdown to unit 0 waits behind the response. X is then invalidated.
  task automatic older_entry_eviction();
    response_t responses [$];
    response_t response;
    response_t head;
    int        pages [$];
    int        units [$];
    int        way_page [8];
    int        way_unit [8];
    int        page;
    int        tag;
    int        ninth;
    int        id;
    int        index;
    longint    since;

    page = set_a(0);
    for (int i = 1; i < 8; i++) begin
      pages.push_back(set_a(i));
      units.push_back(2 + (i - 1) % 6);
    end
    install_pages(pages, units, responses);
    foreach (responses[i]) begin
      way_page[way_of(responses[i])] = pages[i];
      way_unit[way_of(responses[i])] = units[i];
    end
    rsp_hold[0] = 1'b1;
    tag = lookup_checkout(0, 0, page, 0);
    wait_rsp_valid(0);
    head = acc_rsp_data[0];
    way_page[way_of(head)] = page;
    way_unit[way_of(head)] = 0;
    touch_other_ways(way_of(head), way_page, way_unit);

    for (int unit = 0; unit < unit_count; unit++) drain_latency[unit] = 40;
    since = cycle;
    ninth = lookup_checkout(2, 0, set_a(8), 0);
    wait_response(ninth, response);
    expect_response("ninth page", response, STATUS_OK, 0);
    if (way_of(response) != way_of(head))
      fail($sformatf("ninth page filled way %0d, the PLRU way is X's way %0d", way_of(response), way_of(head)));
    wait_cycles(2);
    id = send_invalidation(KIND_PAGE, 2'd0, lookups[page].context_id, lookups[page].vpage, '0);
    wait_accepted(id);
    for (int i = 0; i < 40; i++) begin
      @(negedge clk_core);
      if (acc_sd_valid[0] === 1'b1) fail("acc0_sd_valid high while the older response waits");
    end
    if (ack_seen[id]) fail("invalidation of X acknowledged while unit 0's response waits");
    rsp_hold[0] = 1'b0;
    wait_response(tag, response);
    expect_response("held response to X", response, STATUS_OK, 0);
    wait_ack(id);
    index = eviction_to(0, since);
    if (index < 0) fail("unit 0 got no eviction shootdown for X");
    else begin
      if (sd_log_cycle[0][index] <= ticket_cycle[tag % MAX_TICKETS]) fail("eviction shootdown ahead of the older response");
      expect_ack_after_drain("invalidation of X behind its eviction", id, 0, index);
      $display("response at edge %0d, eviction shootdown at %0d drained at %0d, X acknowledged at %0d",
               ticket_cycle[tag % MAX_TICKETS], sd_log_cycle[0][index], sd_log_drain[0][index], ack_cycle[id]);
    end
  endtask

  task automatic protocol_older_entry();
    begin_case("older_entry");
    older_entry_all();
    quiesce(4000);
    older_entry_eviction();
    end_case();
  endtask

  // RELEASE ALL
  // Message model, ownership. Unit 1 checks out Y twice and releases it once.
  task automatic protocol_release_all();
    response_t response;
    int        page;
    int        tag;
    int        id;
    longint    since;

    begin_case("release_all_case5");
    page = set_a(5);
    checkout_wait(0, 1, page, 0, response);
    expect_response("first checkout of Y", response, STATUS_OK, 0);
    checkout_wait(0, 1, page, 1, response);
    expect_response("second checkout of Y", response, STATUS_OK, 1);
    tag = release_holding(0, 1, lookups[page].context_id, lookups[page].vpage);
    wait_response(tag, response);
    expect_response("single release", response, STATUS_RELEASED, -1);
    wait_cycles(4);
    drain_latency[1] = 200;
    since = cycle;
    id = send_invalidation(KIND_PAGE, 2'd0, lookups[page].context_id, lookups[page].vpage, '0);
    wait_ack(id);
    if (shootdowns_since(1, since) != 0) fail("unit 1 was shot down after releasing Y");
    $display("invalidation of Y acknowledged %0d edges after its acceptance", ack_cycle[id] - inval_accept_cycle[id]);
    end_case();
  endtask

  // PARITY WIDENING
  // Message model, ownership. Unit 3 holds Y, whose fill took an ERR_INJECT tag flip, and unit 0 holds
  // X of the same set. X is invalidated, and Y is invalidated either one cycle later or once the widened
  // shootdown has reached unit 3, which drains 120 cycles after it.
  task automatic parity_round(input bit after_shootdown);
    response_t response;
    int        page_x;
    int        page_y;
    int        x_id;
    int        y_id;
    int        index;
    int        waited;
    longint    since;

    page_x = set_a(10);
    page_y = set_a(11);
    ahb_write(REG_ERR_INJECT, inject_word(WAY_VPAGE_BIT, -1, 1'b0));
    checkout_wait(1, 1, page_y, 0, response);
    expect_response("fill of Y with a tag error", response, STATUS_OK, 0);
    ahb_expect(REG_ERR_INJECT, 32'h0, 32'h1_FFFF);
    checkout_wait(0, 0, page_x, 0, response);
    expect_response("fill of X", response, STATUS_OK, 0);
    drain_latency[3] = 120;
    wait_cycles(10);

    since = cycle;
    x_id = send_invalidation(KIND_PAGE, 2'd0, lookups[page_x].context_id, lookups[page_x].vpage, '0);
    if (after_shootdown) begin
      waited = 0;
      while (shootdown_with_error_since(3, since) < 0 && waited < 500) begin
        @(negedge clk_core);
        waited++;
      end
    end else begin
      wait_cycles(1);
    end
    y_id = send_invalidation(KIND_PAGE, 2'd0, lookups[page_y].context_id, lookups[page_y].vpage, '0);
    wait_ack(x_id);
    wait_ack(y_id);
    index = shootdown_with_error_since(3, since);
    if (index < 0) begin
      fail("unit 3, holder of Y, got no all-kind shootdown with the error bit");
    end else begin
      expect_ack_after_drain("invalidation of X", x_id, 3, index);
      expect_ack_after_drain("invalidation of Y", y_id, 3, index);
      $display("widened shootdown to unit 3 at edge %0d drained at %0d; Y accepted at %0d, acknowledged at %0d",
               sd_log_cycle[3][index], sd_log_drain[3][index], inval_accept_cycle[y_id], ack_cycle[y_id]);
    end
    if (covering_shootdown(0, page_x, since, 1'b0) < 0) fail("unit 0, holder of X, not shot down");
    else if (!sd_log_data[0][covering_shootdown(0, page_x, since, 1'b0)].error)
      fail("shootdown of the widened entry to unit 0 without the error bit");
    ahb_expect(REG_ERR_STATUS, 32'h4, 32'h4);
    ahb_write(REG_ERR_STATUS, 32'h3F);
    drain_latency[3] = 16;
    quiesce(4000);
  endtask

  task automatic protocol_parity_widening();
    begin_case("parity_widening_case3");
    parity_round(1'b0);
    parity_round(1'b1);
    end_case();
  endtask

  // WALK RESTART
  // Message and pipeline models, data. Y's walk has its data and the page table is changed and Y
  // invalidated around the fill. Without a hold the invalidation is accepted from 2 edges before to
  // 8 edges after the last beat of the first read, and the fill must not return the old page if its stage H came after
  // the entry was allocated, which from the ports is a response 5 or more edges after the acceptance.
  // With a hold, port 1's response queue is full, so the fill waits for its slot, and the hold is
  // lifted 3 edges after the acceptance.
  task automatic restart_round(input int page, input int offset, input bit hold);
    response_t response;
    candidate_t expected;
    int        tag;
    int        id;
    int        fillers [$];
    longint    last_beat;

    arm_watch(page);
    tag = lookup_checkout(1, 0, page, 0);
    if (hold) begin
      rsp_hold[1] = 1'b1;
      for (int i = 0; i < 6; i++) fillers.push_back(lookup_checkout(1, 1, member(GROUP_DIRECT, 20 + i), 0));
    end
    wait_watched_request(last_beat);
    wait_until_edge(last_beat + offset - 1);
    change_translation(page, 1);
    id = send_invalidation(KIND_PAGE, 2'd0, lookups[page].context_id, lookups[page].vpage, '0);
    wait_accepted(id);
    if (hold) begin
      wait_cycles(3);
      if (ticket_seen[tag % MAX_TICKETS]) fail("fill answered through a full response queue");
      rsp_hold[1] = 1'b0;
    end
    wait_response(tag, response);
    wait_ack(id);
    foreach (fillers[i]) wait_response(fillers[i], response);
    response = ticket_response[tag % MAX_TICKETS];
    expected = current_candidate(page);
    $display("walk restart%s: first read's last beat due at edge %0d, invalidation accepted at %0d, answered at %0d with rpage %010h (new %010h)",
             hold ? " behind a full queue" : "", last_beat, inval_accept_cycle[id],
             ticket_cycle[tag % MAX_TICKETS], response.rpage, expected.rpage);
    if (hold || ticket_cycle[tag % MAX_TICKETS] >= inval_accept_cycle[id] + 5)
      expect_current("fill of Y after its invalidation", page, response);
  endtask

  task automatic protocol_walk_restart();
    response_t response;
    begin_case("walk_restart_r6");
    for (int i = 0; i < 6; i++) begin
      checkout_wait(1, 1, member(GROUP_DIRECT, 20 + i), 0, response);
      expect_response("queue filler", response, STATUS_OK, 0);
    end
    for (int offset = -2; offset <= 8; offset++) restart_round(member(GROUP_POOL, 60 + offset + 2), offset, 1'b0);
    for (int offset = 1; offset <= 4; offset++) restart_round(member(GROUP_POOL, 80 + offset), offset, 1'b1);
    end_case();
  endtask

  // FORWARDING
  // Pipeline model, ownership. Unit 1 holds X, unit 0 checks out X and unit 1 releases X on the next
  // edge, both on port 0, so they enter A in consecutive cycles. The same with unit 3 releasing on
  // port 1. X is then invalidated and unit 0 must be shot down. Then two units check out an unheld X on
  // consecutive edges, on one port and on two ports, and both must be shot down.
  task automatic forward_release(input int page, input int holder);
    response_t response;
    int        checkout_tag;
    int        release_tag;
    int        id;
    longint    since;

    checkout_wait(holder / 2, holder % 2, page, 0, response);
    expect_response("X for the releasing unit", response, STATUS_OK, -1);
    wait_cycles(10);
    since = cycle;
    checkout_tag = lookup_checkout(0, 0, page, 0);
    if (holder / 2 != 0) @(negedge clk_core);
    release_tag = release_holding(holder / 2, holder % 2, lookups[page].context_id, lookups[page].vpage);
    wait_until_edge(since + 2);
    id = send_invalidation(KIND_PAGE, 2'd0, lookups[page].context_id, lookups[page].vpage, '0);
    wait_response(checkout_tag, response);
    expect_response("checkout of X", response, STATUS_OK, 1);
    wait_response(release_tag, response);
    expect_response("release of X", response, STATUS_RELEASED, -1);
    wait_ack(id);
    $display("checkout at edge %0d, release at %0d, invalidation at %0d", ticket_accept[checkout_tag % MAX_TICKETS],
             ticket_accept[release_tag % MAX_TICKETS], inval_accept_cycle[id]);
    if (ticket_accept[release_tag % MAX_TICKETS] != ticket_accept[checkout_tag % MAX_TICKETS] + 1)
      fail("bench: checkout and release not on consecutive edges");
    if (covering_shootdown(0, page, since, 1'b0) < 0) fail("unit 0 not shot down after a release of X by another unit");
  endtask

  task automatic forward_checkouts(input int page, input int first, input int second);
    response_t response;
    int        tag_a;
    int        tag_b;
    int        id;
    longint    since;

    checkout_wait(1, 1, page, 0, response);
    tag_a = release_holding(1, 1, lookups[page].context_id, lookups[page].vpage);
    wait_response(tag_a, response);
    wait_cycles(10);
    since = cycle;
    tag_a = lookup_checkout(first / 2, first % 2, page, 0);
    if (first / 2 != second / 2) @(negedge clk_core);
    tag_b = lookup_checkout(second / 2, second % 2, page, 0);
    wait_response(tag_a, response);
    expect_response("first checkout", response, STATUS_OK, 1);
    wait_response(tag_b, response);
    expect_response("second checkout", response, STATUS_OK, 1);
    id = send_invalidation(KIND_PAGE, 2'd0, lookups[page].context_id, lookups[page].vpage, '0);
    wait_ack(id);
    $display("checkouts by units %0d and %0d at edges %0d and %0d", first, second, ticket_accept[tag_a % MAX_TICKETS],
             ticket_accept[tag_b % MAX_TICKETS]);
    if (covering_shootdown(first, page, since, 1'b0) < 0) fail($sformatf("unit %0d not shot down", first));
    if (covering_shootdown(second, page, since, 1'b0) < 0) fail($sformatf("unit %0d not shot down", second));
  endtask

  task automatic protocol_forwarding();
    begin_case("forwarding_r1");
    forward_release(set_a(6), 1);
    forward_release(set_a(7), 3);
    forward_checkouts(set_a(6), 0, 1);
    forward_checkouts(set_a(7), 0, 4);
    forward_checkouts(set_a(9), 6, 3);
    end_case();
  endtask

  // LATE VICTIM
  // Pipeline model, ownership. Seven held pages fill seven ways of a set, unit 3 misses on Y, which
  // takes the eighth way, and unit 0's checkout of X is accepted from 4 edges before to 8 edges after
  // Y's last beat, so that it reads the set around Y's fill. X's fill then finds every way held and
  // must evict one with a shootdown. Every page is invalidated afterwards.
  task automatic late_victim_round(input int offset);
    response_t responses [$];
    response_t response;
    int        pages [$];
    int        units [$];
    int        all_pages [$];
    int        tag_y;
    int        tag_x;
    longint    since;
    longint    last_beat;

    for (int i = 0; i < 7; i++) begin
      pages.push_back(set_a(i));
      units.push_back(2 + i % 6);
      all_pages.push_back(set_a(i));
    end
    install_pages(pages, units, responses);
    all_pages.push_back(set_a(7));
    all_pages.push_back(set_a(8));
    since = cycle;
    arm_watch(set_a(7));
    tag_y = lookup_checkout(1, 1, set_a(7), 0);
    wait_watched_request(last_beat);
    wait_until_edge(last_beat + offset - 1);
    tag_x = lookup_checkout(0, 0, set_a(8), 0);
    wait_response(tag_y, response);
    expect_response("Y", response, STATUS_OK, 0);
    wait_response(tag_x, response);
    expect_response("X", response, STATUS_OK, 0);
    wait_cycles(30);
    $display("late victim: X accepted at edge %0d, Y's last beat at %0d, Y answered at %0d, X at %0d, %0d evictions",
             ticket_accept[tag_x % MAX_TICKETS], u_fabric.watch_last_beat_cycle, ticket_cycle[tag_y % MAX_TICKETS],
             ticket_cycle[tag_x % MAX_TICKETS], evictions_since(since));
    if (evictions_since(since) < 1) fail("nine held pages in one set gave no eviction shootdown");
    invalidate_lookups_wait(all_pages);
    quiesce(4000);
  endtask

  task automatic protocol_late_victim();
    begin_case("late_victim_r2");
    for (int offset = -4; offset <= 8; offset++) late_victim_round(offset);
    end_case();
  endtask

  // MARKER
  // Pipeline model, ownership. Unit 4 holds X. Unit 1 checks out X on an idle port 0, and a context or
  // all-kind invalidation is accepted from 1 edge before to 3 edges after that checkout. A checkout
  // that passed H before the entry was allocated is answered, and port 0's shootdown must leave after
  // that response. A later one must not hit the swept entry.
  task automatic marker_round(input logic [1:0] kind, input int page, input int offset);
    response_t response;
    int        tag;
    int        id;
    int        index;
    longint    since;
    longint    distance;

    checkout_wait(2, 0, page, 0, response);
    expect_response("X for unit 4", response, STATUS_OK, -1);
    wait_cycles(20);
    since = cycle;
    if (offset < 0) begin
      id = send_invalidation(kind, 2'd0, lookups[page].context_id, '0, '0);
      wait_cycles(-offset);
      tag = lookup_checkout(0, 1, page, 0);
    end else begin
      tag = lookup_checkout(0, 1, page, 0);
      wait_cycles(offset);
      id = send_invalidation(kind, 2'd0, lookups[page].context_id, '0, '0);
    end
    wait_response(tag, response);
    wait_ack(id);
    distance = inval_accept_cycle[id] - ticket_accept[tag % MAX_TICKETS];
    index = covering_shootdown(1, page, since, 1'b0);
    $display("marker kind %0d: invalidation %0d edges after the checkout, answered at edge %0d status %0d hit %0b, shootdown at %0d",
             kind, distance, ticket_cycle[tag % MAX_TICKETS], response.status, response.hit, index >= 0 ? sd_log_cycle[1][index] : -1);
    if (index < 0) fail("unit 1 got no shootdown");
    else if (response.status == STATUS_OK && ticket_cycle[tag % MAX_TICKETS] < ack_cycle[id]
             && sd_log_cycle[1][index] <= ticket_cycle[tag % MAX_TICKETS])
      fail("shootdown to port 0 ahead of the checkout's response");
    if (distance <= 0 && response.hit) fail("checkout at or after the invalidation hit the swept entry");
    if (covering_shootdown(4, page, since, 1'b0) < 0) fail("unit 4 got no shootdown");
  endtask

  task automatic protocol_marker();
    begin_case("marker_r4");
    for (int offset = -1; offset <= 3; offset++) marker_round(KIND_CONTEXT, member(GROUP_DIRECT, 30 + offset + 1), offset);
    for (int offset = -1; offset <= 3; offset++) marker_round(KIND_ALL, member(GROUP_DIRECT, 40 + offset + 1), offset);
    end_case();
  endtask

  // HELD BIT
  // Pipeline model, ownership. Seven ways of a set are held and the eighth (P) is not. Unit 7 checks out
  // P while the fill of a ninth page for unit 0 arrives, accepted from 4 edges before to 6 edges after
  // the fill's last beat. If the fill takes P's way after P was hit, unit 7 must have had an eviction
  // shootdown.
  task automatic held_bit_round(input int offset);
    response_t responses [$];
    response_t response;
    response_t fill_response;
    int        pages [$];
    int        units [$];
    int        all_pages [$];
    int        tag;
    int        fill_tag;
    int        page;
    longint    since;
    longint    last_beat;

    for (int i = 0; i < 7; i++) begin
      pages.push_back(set_b(i));
      units.push_back(1 + i % 6);
      all_pages.push_back(set_b(i));
    end
    page = set_b(7);
    install_pages(pages, units, responses);
    checkout_wait(3, 0, page, 0, response);
    expect_response("P", response, STATUS_OK, 0);
    tag = release_holding(3, 0, lookups[page].context_id, lookups[page].vpage);
    wait_response(tag, response);
    expect_response("release of P", response, STATUS_RELEASED, -1);
    all_pages.push_back(page);
    all_pages.push_back(set_b(8));
    wait_cycles(10);

    since = cycle;
    arm_watch(set_b(8));
    fill_tag = lookup_checkout(0, 0, set_b(8), 0);
    wait_watched_request(last_beat);
    wait_until_edge(last_beat + offset - 1);
    tag = lookup_checkout(3, 1, page, 0);
    wait_response(fill_tag, fill_response);
    expect_response("ninth page", fill_response, STATUS_OK, 0);
    wait_response(tag, response);
    expect_response("checkout of P", response, STATUS_OK, -1);
    wait_cycles(30);
    $display("held bit: P accepted at edge %0d, last beat at %0d, P hit %0b way %0d, ninth page way %0d",
             ticket_accept[tag % MAX_TICKETS], u_fabric.watch_last_beat_cycle, response.hit, way_of(response),
             way_of(fill_response));
    if (response.hit && way_of(response) == way_of(fill_response) && covering_shootdown(7, page, since, 1'b1) < 0)
      fail("the fill took P's way after unit 7 hit it, without an eviction shootdown");
    invalidate_lookups_wait(all_pages);
    quiesce(4000);
  endtask

  task automatic protocol_held_bit();
    begin_case("held_bit_case1");
    for (int offset = -4; offset <= 6; offset++) held_bit_round(offset);
    end_case();
  endtask

  // VALID AT H
  // Pipeline model, data. Y is cached without holders and invalidated, so its entry retires at the
  // clear, and unit 3 checks out Y from 2 edges before to 5 edges after the acceptance. The probe is in
  // A two edges after the acceptance, so 3 edges after is the case of the model. A checkout accepted at
  // or after the invalidation reaches H after the entry is allocated and must not hit.
  task automatic protocol_valid_at_h();
    response_t response;
    int        page;
    int        tag;
    int        id;
    longint    distance;
    longint    since;

    begin_case("valid_live_at_h");
    page = member(GROUP_DIRECT, 50);
    for (int offset = -2; offset <= 5; offset++) begin
      if (find_holding(3, lookups[page].context_id, lookups[page].vpage) < 0) begin
        checkout_wait(1, 1, page, 0, response);
        expect_response("Y", response, STATUS_OK, -1);
      end
      tag = release_holding(1, 1, lookups[page].context_id, lookups[page].vpage);
      wait_response(tag, response);
      expect_response("release of Y", response, STATUS_RELEASED, -1);
      wait_cycles(10);
      since = cycle;
      if (offset < 0) begin
        tag = lookup_checkout(1, 1, page, 0);
        wait_cycles(-offset);
        id = send_invalidation(KIND_PAGE, 2'd0, lookups[page].context_id, lookups[page].vpage, '0);
      end else begin
        id = send_invalidation(KIND_PAGE, 2'd0, lookups[page].context_id, lookups[page].vpage, '0);
        wait_cycles(offset);
        tag = lookup_checkout(1, 1, page, 0);
      end
      wait_response(tag, response);
      wait_ack(id);
      distance = ticket_accept[tag % MAX_TICKETS] - inval_accept_cycle[id];
      $display("valid at H: checkout %0d edges after the invalidation, hit %0b replayed %0b, acknowledged %0d edges after it, unit 3 %s shot down",
               distance, response.hit, response.replayed, ack_cycle[id] - inval_accept_cycle[id],
               covering_shootdown(3, page, since, 1'b0) >= 0 ? "was" : "not");
      expect_response("checkout of Y", response, STATUS_OK, -1);
      if (distance >= 0 && response.hit) fail($sformatf("checkout %0d edges after the invalidation hit the cleared entry", distance));
      wait_cycles(10);
    end
    end_case();
  endtask

  // DUPLICATE FILL
  // Pipeline model, ownership. Unit 0 misses on X and unit 5 checks out X from 3 edges before to 8
  // edges after X's last beat, so that one of them enters A in the cycle after X's fill. Only one way may
  // hold X: both answers name the same way, an invalidation shoots both units down, and a checkout
  // afterwards misses.
  task automatic duplicate_round(input int page, input int offset);
    response_t first;
    response_t second;
    response_t response;
    int        tag_a;
    int        tag_b;
    int        id;
    longint    since;
    longint    last_beat;

    arm_watch(page);
    tag_a = lookup_checkout(0, 0, page, 0);
    wait_watched_request(last_beat);
    wait_until_edge(last_beat + offset - 1);
    tag_b = lookup_checkout(2, 1, page, 0);
    wait_response(tag_a, first);
    expect_response("first checkout of X", first, STATUS_OK, 0);
    wait_response(tag_b, second);
    expect_response("second checkout of X", second, STATUS_OK, -1);
    $display("duplicate fill: second checkout at edge %0d, last beat at %0d, hit %0b replayed %0b, ways %0d and %0d",
             ticket_accept[tag_b % MAX_TICKETS], u_fabric.watch_last_beat_cycle, second.hit, second.replayed,
             way_of(first), way_of(second));
    if (way_of(first) != way_of(second)) fail("X answered from two ways");
    since = cycle;
    id = send_invalidation(KIND_PAGE, 2'd0, lookups[page].context_id, lookups[page].vpage, '0);
    wait_ack(id);
    if (covering_shootdown(0, page, since, 1'b0) < 0) fail("unit 0 not shot down");
    if (covering_shootdown(5, page, since, 1'b0) < 0) fail("unit 5 not shot down");
    checkout_wait(1, 0, page, 0, response);
    expect_response("X after its invalidation", response, STATUS_OK, 0);
    invalidate_wait(KIND_PAGE, 2'd0, lookups[page].context_id, lookups[page].vpage);
  endtask

  task automatic protocol_duplicate_fill();
    begin_case("duplicate_fill");
    for (int offset = -3; offset <= 8; offset++) duplicate_round(set_b(offset + 3), offset);
    end_case();
  endtask

  // EVICTION HANDOFF
  // Pipeline model, ownership. Every way of a set is held, one page per unit, X's way is made the PLRU
  // way, and a ninth page is checked out. The invalidation of X is accepted from 2 edges before to
  // 10 edges after the fill's last beat, around the cycle in which the fill evicts X. X's holder drains
  // 60 cycles after a shootdown, and inv_ack must follow that drain.
  task automatic handoff_round(input int offset);
    response_t responses [$];
    response_t response;
    int        pages [$];
    int        units [$];
    int        way_page [8];
    int        way_unit [8];
    int        page;
    int        holder;
    int        tag;
    int        id;
    int        index;
    bit        covered;
    longint    since;
    longint    last_beat;

    for (int i = 0; i < 8; i++) begin
      pages.push_back(set_b(i));
      units.push_back(i);
    end
    install_pages(pages, units, responses);
    foreach (responses[i]) begin
      way_page[way_of(responses[i])] = pages[i];
      way_unit[way_of(responses[i])] = units[i];
    end
    page = pages[offset & 7];
    holder = units[offset & 7];
    touch_other_ways(way_of(responses[offset & 7]), way_page, way_unit);
    drain_latency[holder] = 60;

    since = cycle;
    arm_watch(set_b(8));
    tag = lookup_checkout(3, 1, set_b(8), 0);
    wait_watched_request(last_beat);
    wait_until_edge(last_beat + offset - 1);
    id = send_invalidation(KIND_PAGE, 2'd0, lookups[page].context_id, lookups[page].vpage, '0);
    wait_response(tag, response);
    expect_response("ninth page", response, STATUS_OK, 0);
    wait_ack(id);
    index = eviction_to(holder, since);
    $display("handoff: invalidation of way %0d accepted at edge %0d, last beat at %0d, ninth page in way %0d, eviction to unit %0d at %0d, acknowledged at %0d",
             way_of(responses[offset & 7]), inval_accept_cycle[id], u_fabric.watch_last_beat_cycle, way_of(response), holder,
             index >= 0 ? sd_log_cycle[holder][index] : -1, ack_cycle[id]);
    if (way_of(response) != way_of(responses[offset & 7]) && evictions_since(since) > 0)
      fail($sformatf("ninth page evicted way %0d, the PLRU way is %0d", way_of(response), way_of(responses[offset & 7])));
    covered = 1'b0;
    for (int i = 0; i < sd_log_cycle[holder].size(); i++) begin
      if (sd_log_cycle[holder][i] >= since && shootdown_covers(sd_log_data[holder][i], lookups[page].context_id, lookups[page].vpage, 2'd0)) begin
        covered = 1'b1;
        if (sd_log_data[holder][i].eviction) expect_ack_after_drain("invalidation of the evicted page", id, holder, i);
      end
    end
    if (!covered) fail($sformatf("unit %0d, holder of X, got no shootdown", holder));
    pages.push_back(set_b(8));
    invalidate_lookups_wait(pages);
    quiesce(4000);
  endtask

  task automatic protocol_eviction_handoff();
    begin_case("eviction_handoff");
    for (int offset = -2; offset <= 10; offset++) handoff_round(offset);
    end_case();
  endtask

  // WIDEN YOUNGER
  // Message model, ownership. Unit 0's fill of X takes an ERR_INJECT tag flip and its response waits in
  // port 0's queue (acc0_rsp_ready low). Y, of X's set and not cached, is invalidated, and X's entry
  // changes and X is invalidated 1 to 6 edges later, so that X's entry is allocated before or after the
  // probe of Y widens to all on X's way. The flip is written with the fill, because no port can corrupt
  // a cached tag later, as the model's parity error does.
  task automatic widen_round(input int distance);
    response_t response;
    int        page_x;
    int        page_y;
    int        tag;
    int        y_id;
    int        x_id;
    int        index;
    longint    since;

    page_x = set_a(12);
    page_y = set_a(13);
    ahb_write(REG_ERR_INJECT, inject_word(WAY_VPAGE_BIT, -1, 1'b0));
    rsp_hold[0] = 1'b1;
    tag = lookup_checkout(0, 0, page_x, 0);
    wait_rsp_valid(0);
    ahb_expect(REG_ERR_INJECT, 32'h0, 32'h1_FFFF);
    wait_cycles(4);

    since = cycle;
    y_id = send_invalidation(KIND_PAGE, 2'd0, lookups[page_y].context_id, lookups[page_y].vpage, '0);
    wait_cycles(distance);
    change_translation(page_x, 1 + distance % 3);
    x_id = send_invalidation(KIND_PAGE, 2'd0, lookups[page_x].context_id, lookups[page_x].vpage, '0);
    wait_accepted(x_id);
    if (inval_accept_cycle[x_id] - inval_accept_cycle[y_id] != distance) fail("bench: X not invalidated at the planned edge");
    for (int i = 0; i < 40; i++) begin
      @(negedge clk_core);
      if (acc_sd_valid[0] === 1'b1) fail("acc0_sd_valid high while X's response waits in the queue");
    end
    if (ack_seen[x_id])
      fail($sformatf("invalidation of X acknowledged %0d edges after its acceptance while X waits in port 0's response queue",
                     ack_cycle[x_id] - inval_accept_cycle[x_id]));

    rsp_hold[0] = 1'b0;
    wait_response(tag, response);
    expect_response("held response to X", response, STATUS_OK, 0);
    wait_ack(y_id);
    wait_ack(x_id);
    index = shootdown_with_error_since(0, since);
    $display("widen younger: X invalidated %0d edges after Y, response at edge %0d, widened shootdown at %0d drained at %0d, X acknowledged at %0d",
             distance, ticket_cycle[tag % MAX_TICKETS], index >= 0 ? sd_log_cycle[0][index] : -1,
             index >= 0 ? sd_log_drain[0][index] : -1, ack_cycle[x_id]);
    if (index < 0) fail("unit 0, holder of X, got no all-kind shootdown with the error bit");
    else begin
      if (sd_log_cycle[0][index] <= ticket_cycle[tag % MAX_TICKETS]) fail("widened shootdown ahead of X's response");
      expect_ack_after_drain("invalidation of X", x_id, 0, index);
    end
    checkout_wait(0, 0, page_x, 0, response);
    expect_current("X after its invalidation", page_x, response);
    invalidate_wait(KIND_PAGE, 2'd0, lookups[page_x].context_id, lookups[page_x].vpage);
    ahb_expect(REG_ERR_STATUS, 32'h4, 32'h4);
    ahb_write(REG_ERR_STATUS, 32'h3F);
    quiesce(4000);
  endtask

  task automatic protocol_widen_younger();
    begin_case("widen_younger");
    for (int distance = 1; distance <= 6; distance++) widen_round(distance);
    end_case();
  endtask

  // SET OF HELD WAYS
  // Y and seven more pages of one set are installed, Y for its units and the others on ports 1 to 3, and
  // the other ways are hit so that Y's way is the PLRU way. The next fill into the set evicts Y.
  task automatic hold_set_with_victim(input int pages [$], input int victim_unit, input int second_unit, output int victim_way);
    response_t responses [$];
    response_t response;
    int        units [$];
    int        way_page [8];
    int        way_unit [8];

    units.push_back(victim_unit);
    for (int i = 1; i < 8; i++) units.push_back(2 + (i - 1) % 6);
    install_pages(pages, units, responses);
    foreach (responses[i]) begin
      way_page[way_of(responses[i])] = pages[i];
      way_unit[way_of(responses[i])] = units[i];
    end
    victim_way = way_of(responses[0]);
    if (second_unit >= 0) begin
      checkout_wait(second_unit / 2, second_unit % 2, pages[0], 0, response);
      expect_response("Y for its second unit", response, STATUS_OK, 1);
    end
    touch_other_ways(victim_way, way_page, way_unit);
  endtask

  task automatic wait_eviction(input int unit, input longint since, output int index);
    int waited;
    waited = 0;
    index = eviction_to(unit, since);
    while (index < 0 && waited < 1000) begin
      @(negedge clk_core);
      waited++;
      index = eviction_to(unit, since);
    end
    if (index < 0) fail($sformatf("unit %0d got no eviction shootdown", unit));
  endtask

  // OLDEST FIRST
  // Message model, ownership. Unit 3 holds Y on the PLRU way of X's set, and unit 0's checkout of X evicts
  // Y while X's response waits in port 0's queue. Unit 3 keeps the eviction's drain until edge B + k, for
  // k from -6 to 2. X's entry changes, X is invalidated at edge B and all pages at B + 1, so that the
  // eviction entry frees around X's allocation and the all-kind entry can take a lower number than X's.
  // The RTL probes in the cycle after allocation, before a younger entry exists, so the sweep cannot
  // clear X's way ahead of X's probe as it does in the model. This is the nearest order the ports allow.
  task automatic oldest_round(input int offset, inout int lower);
    response_t response;
    int        pages [$];
    int        page_x;
    int        victim_way;
    int        tag;
    int        x_id;
    int        all_id;
    int        eviction;
    int        index;
    int        x_number;
    int        all_number;
    longint    since;
    longint    base;

    page_x = set_b(8);
    for (int i = 0; i < 8; i++) pages.push_back(set_b(i));
    hold_set_with_victim(pages, 3, -1, victim_way);

    drain_latency[3] = 1000000;
    since = cycle;
    rsp_hold[0] = 1'b1;
    tag = lookup_checkout(0, 0, page_x, 0);
    wait_rsp_valid(0);
    wait_eviction(3, since, eviction);
    if (way_of(acc_rsp_data[0]) != victim_way) fail($sformatf("X filled way %0d, Y's way is %0d", way_of(acc_rsp_data[0]), victim_way));
    drain_latency[3] = 16;
    if (drain_fifo[3].size() != 1) fail("bench: unit 3 owes more than the eviction's drain");

    base = cycle + 10;
    if (drain_fifo[3].size() > 0) drain_fifo[3][0].due = base + offset;
    wait_until_edge(base - 1);
    change_translation(page_x, 1 + (offset + 6) % 3);
    x_id = send_invalidation(KIND_PAGE, 2'd0, lookups[page_x].context_id, lookups[page_x].vpage, '0);
    @(negedge clk_core);
    all_id = send_invalidation(KIND_ALL, 2'd0, '0, '0, '0);
    wait_accepted(all_id);
    if (inval_accept_cycle[x_id] != base || inval_accept_cycle[all_id] != base + 1)
      fail("bench: invalidations not accepted at the planned edges");
    for (int i = 0; i < 40; i++) begin
      @(negedge clk_core);
      if (acc_sd_valid[0] === 1'b1) fail("acc0_sd_valid high while X's response waits in the queue");
    end
    if (ack_seen[x_id])
      fail($sformatf("invalidation of X acknowledged %0d edges after its acceptance while X waits in port 0's response queue",
                     ack_cycle[x_id] - inval_accept_cycle[x_id]));

    rsp_hold[0] = 1'b0;
    wait_response(tag, response);
    expect_response("held response to X", response, STATUS_OK, 0);
    wait_ack(x_id);
    wait_ack(all_id);
    index = covering_shootdown(0, page_x, since, 1'b0);
    if (index < 0) fail("unit 0, holder of X, was not shot down");
    else begin
      if (sd_log_cycle[0][index] <= ticket_cycle[tag % MAX_TICKETS]) fail("shootdown to unit 0 ahead of X's response");
      expect_ack_after_drain("invalidation of X", x_id, 0, index);
    end

    x_number = -1;
    all_number = -1;
    for (int i = 0; i < sd_log_cycle[0].size(); i++) begin
      if (sd_log_cycle[0][i] >= since && sd_log_data[0][i].kind == KIND_PAGE && x_number < 0) x_number = sd_log_data[0][i].number;
      if (sd_log_cycle[0][i] >= since && sd_log_data[0][i].kind == KIND_ALL && all_number < 0) all_number = sd_log_data[0][i].number;
    end
    if (all_number >= 0 && x_number >= 0 && all_number < x_number) lower++;
    $display("oldest first: unit 3 drains the eviction (entry %0d) %0d edges after X's acceptance; X entry %0d, all-kind entry %0d, response at edge %0d, X acknowledged at %0d",
             eviction >= 0 ? sd_log_data[3][eviction].number : -1, offset, x_number, all_number,
             ticket_cycle[tag % MAX_TICKETS], ack_cycle[x_id]);
    quiesce(4000);
  endtask

  task automatic protocol_oldest_first();
    int lower;
    begin_case("oldest_first");
    lower = 0;
    for (int offset = -6; offset <= 2; offset++) oldest_round(offset, lower);
    if (lower == 0) fail("bench: the all-kind invalidation never took a lower entry number than X's");
    end_case();
  endtask

  // BUFFERED MATCH
  // Unit 7 holds pages of other sets and keeps its drain acknowledgments, so that their invalidations
  // keep entries of the pending table.
  task automatic occupy_entries(input int count, output int ids [$]);
    response_t response;
    int        page;
    int        waited;

    for (int i = 0; i < count; i++) begin
      checkout_wait(3, 1, member(GROUP_DIRECT, 52 + i), 0, response);
      expect_response("page of another set for unit 7", response, STATUS_OK, -1);
    end
    drain_latency[7] = 1000000;
    ids.delete();
    for (int i = 0; i < count; i++) begin
      page = member(GROUP_DIRECT, 52 + i);
      ids.push_back(send_invalidation(KIND_PAGE, 2'd0, lookups[page].context_id, lookups[page].vpage, '0));
    end
    waited = 0;
    while (drain_fifo[7].size() < count && waited < 1000) begin
      @(negedge clk_core);
      waited++;
    end
    if (drain_fifo[7].size() < count) fail($sformatf("unit 7 got %0d of %0d shootdowns", drain_fifo[7].size(), count));
  endtask

  // Message model, data. Six entries are kept. Unit 3 holds Y on the PLRU way of X's set, unit 0's fill
  // of X evicts Y through the seventh entry, and the invalidation of Y takes the eighth. X's entry
  // changes and the invalidation of X waits in the input buffer. Unit 1 checks out X 0 to 3 edges
  // after that acceptance, and must be answered after X's acknowledgment with the new translation.
  task automatic buffered_round(input int offset);
    response_t response;
    int        ids [$];
    int        pages [$];
    int        page_x;
    int        page_y;
    int        victim_way;
    int        eviction;
    int        tag;
    int        x_id;
    int        y_id;
    longint    since;

    page_x = set_a(8);
    page_y = set_a(0);
    for (int i = 0; i < 8; i++) pages.push_back(set_a(i));
    occupy_entries(6, ids);
    hold_set_with_victim(pages, 3, -1, victim_way);

    drain_latency[3] = 1000000;
    since = cycle;
    checkout_wait(0, 0, page_x, 0, response);
    expect_response("X for unit 0", response, STATUS_OK, 0);
    wait_eviction(3, since, eviction);
    if (way_of(response) != victim_way) fail($sformatf("X filled way %0d, Y's way is %0d", way_of(response), victim_way));
    y_id = send_invalidation(KIND_PAGE, 2'd0, lookups[page_y].context_id, lookups[page_y].vpage, '0);
    wait_accepted(y_id);
    ahb_expect(REG_STATUS, 32'h0000_0801, 32'h0000_0F01);
    @(negedge clk_core);

    change_translation(page_x, 1 + offset % 3);
    x_id = send_invalidation(KIND_PAGE, 2'd0, lookups[page_x].context_id, lookups[page_x].vpage, '0);
    if (offset > 0) wait_cycles(offset);
    tag = lookup_checkout(0, 1, page_x, 0);
    wait_cycles(40);
    if (!inval_accepted_flag[x_id]) fail("invalidation of X not taken into the input buffer");
    else if (ticket_accept[tag % MAX_TICKETS] - inval_accept_cycle[x_id] != offset) fail("bench: checkout not accepted at the planned edge");
    $display("buffered match: checkout of X %0d edges after its invalidation %s", offset,
             ticket_seen[tag % MAX_TICKETS] ? $sformatf("answered at edge %0d with rpage %010h, hit %0b", ticket_cycle[tag % MAX_TICKETS],
                                                        ticket_response[tag % MAX_TICKETS].rpage, ticket_response[tag % MAX_TICKETS].hit)
                                            : "waits");

    release_drains();
    wait_response(tag, response);
    wait_ack(x_id);
    wait_ack(y_id);
    foreach (ids[i]) wait_ack(ids[i]);
    if (ticket_cycle[tag % MAX_TICKETS] < ack_cycle[x_id])
      fail($sformatf("checkout of X answered at edge %0d, before the acknowledgment of X at edge %0d", ticket_cycle[tag % MAX_TICKETS],
                     ack_cycle[x_id]));
    expect_current("checkout of X behind a buffered invalidation", page_x, response);
    invalidate_wait(KIND_ALL, 2'd0, '0, '0);
    quiesce(4000);
  endtask

  // Pipeline model, data. Seven entries are kept, and units 2 and 3 hold Y on the PLRU way of X's set.
  // Unit 1 misses on X, and X's entry changes once the fabric has taken the group read, so the fill
  // carries the old translation and evicts Y through the last entry. X is invalidated from 4 to 20
  // edges after the read's last beat, around the fill's H, and unit 0 checks out X on the next edge.
  // Unit 0 must be answered after X's acknowledgment with the new translation. A fill that answers
  // with the old translation passed H before X counted, so X found the table full.
  task automatic buffered_fill_round(input int offset, inout int reached);
    response_t response;
    response_t fill_response;
    candidate_t expected;
    int        ids [$];
    int        pages [$];
    int        page_x;
    int        victim_way;
    int        eviction;
    int        fill_tag;
    int        tag;
    int        x_id;
    longint    since;
    longint    last_beat;
    longint    first_beat;

    page_x = set_b(8);
    for (int i = 0; i < 8; i++) pages.push_back(set_b(i));
    occupy_entries(7, ids);
    hold_set_with_victim(pages, 2, 3, victim_way);

    drain_latency[2] = 1000000;
    drain_latency[3] = 1000000;
    since = cycle;
    arm_watch(page_x);
    fill_tag = lookup_checkout(0, 1, page_x, 0);
    wait_watched_request(last_beat);
    @(negedge clk_core);
    change_translation(page_x, 1 + offset % 3);
    wait_until_edge(last_beat + offset - 1);
    x_id = send_invalidation(KIND_PAGE, 2'd0, lookups[page_x].context_id, lookups[page_x].vpage, '0);
    wait_accepted(x_id);
    tag = lookup_checkout(0, 0, page_x, 0);
    first_beat = u_fabric.watch_last_beat_cycle;
    wait_cycles(40);

    release_drains();
    wait_response(fill_tag, fill_response);
    wait_response(tag, response);
    wait_ack(x_id);
    foreach (ids[i]) wait_ack(ids[i]);
    eviction = eviction_to(2, since);
    expected = current_candidate(page_x);
    if (fill_response.rpage != expected.rpage) reached++;
    $display("buffered fill: X invalidated at edge %0d, last beat at %0d, eviction shootdown at %0d, fill answered at %0d with the %s translation, unit 0 answered at %0d hit %0b, X acknowledged at %0d",
             inval_accept_cycle[x_id], first_beat, eviction >= 0 ? sd_log_cycle[2][eviction] : -1,
             ticket_cycle[fill_tag % MAX_TICKETS], fill_response.rpage == expected.rpage ? "new" : "old",
             ticket_cycle[tag % MAX_TICKETS], response.hit, ack_cycle[x_id]);
    if (ticket_cycle[tag % MAX_TICKETS] < ack_cycle[x_id])
      fail($sformatf("checkout of X answered at edge %0d, before the acknowledgment of X at edge %0d", ticket_cycle[tag % MAX_TICKETS],
                     ack_cycle[x_id]));
    expect_current("checkout of X after the fill", page_x, response);
    invalidate_wait(KIND_ALL, 2'd0, '0, '0);
    quiesce(4000);
  endtask

  task automatic protocol_buffered_match();
    int reached;
    begin_case("buffered_match");
    for (int offset = 0; offset <= 3; offset++) buffered_round(offset);
    reached = 0;
    for (int offset = 4; offset <= 20; offset++) buffered_fill_round(offset, reached);
    if (reached == 0) fail("bench: no fill of X answered with the old translation, so X never met a full table");
    end_case();
  endtask

  // OWED READ
  // Message model with two core resets, unexpected fabric beat. Unit 0's walk of X has its group read
  // taken by the fabric, which keeps it through two core resets, so that the read's generation bit
  // matches again. X's entry then changes and X is invalidated. The old beats, which carry X's old entry,
  // are sent with no walk out, or while a new walk of X has its group read out. That walk, and X with
  // eight more pages checked out at once afterwards, must answer from the new entry.
  task automatic owed_round(input bit walk_out, input int first);
    response_t  response;
    int         page_x;
    int         tag;
    int         tags [$];
    int         old_slot;
    int         new_slot;
    int         waited;
    logic [5:0] old_id;
    logic [5:0] new_id;

    page_x = member(GROUP_FRESH, first);
    checkout_wait(0, 1, member(GROUP_FRESH, first + 1), 0, response);
    expect_current("walk that caches the partition entry", member(GROUP_FRESH, first + 1), response);
    u_fabric.keep_stale = 1'b1;
    u_fabric.hold_new = 1'b1;
    tag = lookup_checkout(0, 0, page_x, 0);
    waited = 0;
    while (held_read_slot() < 0 && waited < 200) begin
      @(negedge clk_core);
      waited++;
    end
    old_slot = held_read_slot();
    u_fabric.hold_new = 1'b0;
    if (old_slot < 0) begin
      fail("the walk of X issued no fabric read");
      u_fabric.keep_stale = 1'b0;
      return;
    end
    old_id = u_fabric.read_id[old_slot];
    if (u_fabric.read_block[old_slot] != walk_block(page_x)) fail("bench: the held read is not X's group read");
    wait_cycles(4);

    core_reset_pulse();
    core_reset_pulse();
    if (!u_fabric.read_active[old_slot] || !u_fabric.read_stale[old_slot]) fail("bench: the fabric did not keep the old read");
    change_translation(page_x, walk_out ? 2 : 1);
    invalidate_wait(KIND_PAGE, 2'd0, lookups[page_x].context_id, lookups[page_x].vpage);
    checkout_wait(0, 1, member(GROUP_FRESH, first + 2), 0, response);
    expect_current("walk that caches the partition entry again", member(GROUP_FRESH, first + 2), response);

    new_id = '1;
    if (walk_out) begin
      u_fabric.hold_new = 1'b1;
      tag = lookup_checkout(0, 0, page_x, 0);
      waited = 0;
      while (new_read_slot() < 0 && waited < 400) begin
        @(negedge clk_core);
        waited++;
      end
      new_slot = new_read_slot();
      u_fabric.hold_new = 1'b0;
      if (new_slot < 0) begin
        fail("the walk of X after the resets issued no fabric read");
        u_fabric.release_read(old_slot);
      end else begin
        new_id = u_fabric.read_id[new_slot];
        u_fabric.release_read(old_slot);
        wait_read_done(old_slot);
        u_fabric.release_read(new_slot);
      end
      wait_response(tag, response);
      expect_current("walk of X with the old beats sent during its read", page_x, response);
    end else begin
      u_fabric.release_read(old_slot);
      wait_read_done(old_slot);
    end
    if (walk_out) $display("owed read: id %02h held across two core resets, old beats sent while the new walk of X has read id %02h out",
                           old_id, new_id);
    else $display("owed read: id %02h held across two core resets, old beats sent with no walk out", old_id);

    // every slot walks
    tags.delete();
    tags.push_back(lookup_checkout(1, 0, page_x, 0));
    for (int i = 3; i < 11; i++) tags.push_back(lookup_checkout(i % 4, i % 2, member(GROUP_FRESH, first + i), 0));
    foreach (tags[i]) begin
      wait_response(tags[i], response);
      expect_current($sformatf("walk %0d after the old beats", i), i == 0 ? page_x : member(GROUP_FRESH, first + i + 2), response);
    end
    u_fabric.keep_stale = 1'b0;
    quiesce(4000);
  endtask

  task automatic protocol_owed_read();
    begin_case("owed_read");
    owed_round(1'b0, 100);
    owed_round(1'b1, 120);
    end_case();
  endtask

  task automatic test_protocol();
    watchdog_cycles = 200000;
    u_fabric.latency_min = 20;
    u_fabric.latency_max = 20;
    protocol_order();
    protocol_reset_shootdown();
    protocol_stale_drain();
    protocol_generation();
    protocol_eviction();
    protocol_older_entry();
    protocol_release_all();
    errors_injected = 1'b1;
    protocol_parity_widening();
    protocol_walk_restart();
    protocol_forwarding();
    protocol_late_victim();
    protocol_marker();
    protocol_held_bit();
    protocol_valid_at_h();
    protocol_duplicate_fill();
    protocol_eviction_handoff();
    protocol_widen_younger();
    protocol_oldest_first();
    protocol_buffered_match();
    protocol_owed_read();
  endtask
