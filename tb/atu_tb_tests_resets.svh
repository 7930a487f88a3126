  // CORE RESET
  logic   last_generation;
  bit     generation_seen;

  always @(posedge clk_core) begin
    if (bench_running && rst_core_n && fab_req_valid === 1'b1 && fab_req_ready) begin
      last_generation <= fab_req_id[5];
      generation_seen <= 1'b1;
    end
  end

  // R7 and C6: a core reset in mid-traffic with reads outstanding, an invalidation pending and drains
  // owed from before the reset, then requests waiting for the first cycle after the ports open.
  task automatic test_reset_core();
    response_t response;
    int        tags [4];
    int        id;
    int        lookup;
    int        waited;
    logic      generation_before;

    generation_seen = 1'b0;
    u_fabric.latency_min = 40;
    u_fabric.latency_max = 90;
    build_random_pool();
    random_offer_percent = 60;
    random_inval_period = 150;
    random_modify_period = 100000;
    next_random_inval = cycle + 100;
    next_random_modify = FOREVER;
    traffic_mode = TRAFFIC_RANDOM;
    wait_cycles(800);

    // drains owed across the reset and an invalidation pending at it
    for (int unit = 0; unit < 8; unit++) drain_latency[unit] = 400;
    lookup = -1;
    for (int unit = 0; unit < 8 && lookup < 0; unit++) begin
      if (held[unit].size() > 0) lookup = key_lookup({held[unit][0].context_id, held[unit][0].vpage});
    end
    if (lookup < 0) lookup = member(GROUP_POOL, 0);
    id = send_invalidation(KIND_PAGE, 2'd0, lookups[lookup].context_id, lookups[lookup].vpage, '0);
    waited = 0;
    while ((!inval_accepted_flag[id] || u_fabric.active_count == 0) && waited < 2000) begin
      @(negedge clk_core);
      waited++;
    end
    wait_cycles(12);
    if (ack_seen[id]) fail("bench: the invalidation was acknowledged before the reset");
    if (u_fabric.active_count == 0) fail("bench: no fabric read outstanding at the reset");
    generation_before = last_generation;
    traffic_mode = TRAFFIC_NONE;
    $display("core reset at edge %0d with %0d fabric reads outstanding", cycle, u_fabric.active_count);
    assert_core_reset();

    // the AHB slave answers ERROR while the core domain is in reset
    wait_cycles(8);
    ahb_expect_error(1'b0, REG_ID, 3'd2);
    wait_cycles(20);

    for (int unit = 0; unit < 8; unit++) drain_latency[unit] = unit == 3 ? 120 : 16;
    release_core_reset();
    restore_ptbase();
    for (int port = 0; port < 4; port++) tags[port] = lookup_checkout(port, port % 2, member(GROUP_DIRECT, 60 + port), 0);
    id = send_invalidation(KIND_PAGE, 2'd0, lookups[member(GROUP_DIRECT, 61)].context_id, lookups[member(GROUP_DIRECT, 61)].vpage, '0);
    wait_ports_open(4000);
    for (int port = 0; port < 4; port++) begin
      wait_response(tags[port], response);
      expect_response("first request after the reset", response, STATUS_OK, -1);
      if (ticket_accept[tags[port]] != ports_open_cycle)
        fail($sformatf("port %0d: first request taken at edge %0d, ports open at edge %0d", port,
                       ticket_accept[tags[port]], ports_open_cycle));
    end
    wait_ack(id);
    if (inval_accept_cycle[id] != ports_open_cycle)
      fail($sformatf("first invalidation taken at edge %0d, ports open at edge %0d", inval_accept_cycle[id], ports_open_cycle));
    if (!generation_seen || last_generation == generation_before) fail("fab_req_id generation did not flip at the core reset");
    ahb_expect(REG_STATUS, 32'h1, 32'h1);

    // traffic again, with the old generation's beats mixed in earlier
    for (int unit = 0; unit < 8; unit++) drain_latency[unit] = 16;
    next_random_inval = cycle + 50;
    traffic_mode = TRAFFIC_RANDOM;
    wait_cycles(1500);

    // reads held across two resets
    traffic_mode = TRAFFIC_NONE;
    quiesce(6000);
    reset_twice_held_read(1'b1, 0);
    reset_twice_held_read(1'b0, 10);

    // owed flags of every walk slot
    for (int slot = 0; slot < 8; slot++) owed_last_read_round(slot, 200 + 20 * slot);
    for (int slot = 0; slot < 8; slot++) withdrawn_request_round(slot, 20 + 20 * slot);
  endtask

  // HELD READS
  task automatic core_reset_pulse();
    assert_core_reset();
    wait_cycles(5);
    release_core_reset();
    restore_ptbase();
    wait_ports_open(4000);
  endtask

  function automatic int held_read_slot();
    for (int i = 0; i < 64; i++) if (u_fabric.read_active[i] && u_fabric.read_held[i] && !u_fabric.read_stale[i]) return i;
    return -1;
  endfunction

  function automatic int new_read_slot();
    for (int i = 0; i < 64; i++) if (u_fabric.read_active[i] && !u_fabric.read_stale[i]) return i;
    return -1;
  endfunction

  task automatic wait_read_done(input int slot);
    int waited;
    waited = 0;
    while (u_fabric.read_active[slot] && waited < 1000) begin
      @(negedge clk_core);
      waited++;
    end
    if (u_fabric.read_active[slot]) fail("bench: a released fabric read did not finish");
  endtask

  // A walk's group read is held by the fabric through two core resets, so that its generation bit
  // matches again, and is returned once the first walk after them has its own read out: before that
  // read's beats or after them. Neither that walk nor the six after it may use the old beats. The
  // partition entry is cached first, and an all-kind invalidation clears whatever the round before left.
  task automatic reset_twice_held_read(input bit old_first, input int first);
    response_t  response;
    int         tag;
    int         lookup;
    int         old_slot;
    int         new_slot;
    int         waited;
    logic [5:0] old_id;
    logic [5:0] new_id;
    string      order;

    u_fabric.latency_min = 20;
    u_fabric.latency_max = 20;
    invalidate_wait(KIND_ALL, 2'd0, '0, '0);
    checkout_wait(0, 1, member(GROUP_FRESH, first + 8), 0, response);
    expect_current("walk that caches the partition entry", member(GROUP_FRESH, first + 8), response);

    // the held read is a group read
    u_fabric.keep_stale = 1'b1;
    u_fabric.hold_new = 1'b1;
    tag = lookup_checkout(0, 0, member(GROUP_FRESH, first), 0);
    waited = 0;
    while (held_read_slot() < 0 && waited < 200) begin
      @(negedge clk_core);
      waited++;
    end
    old_slot = held_read_slot();
    u_fabric.hold_new = 1'b0;
    if (old_slot < 0) begin
      fail("the walk before the core resets issued no fabric read");
      u_fabric.keep_stale = 1'b0;
      return;
    end
    old_id = u_fabric.read_id[old_slot];
    wait_cycles(4);

    core_reset_pulse();
    core_reset_pulse();
    if (!u_fabric.read_active[old_slot] || !u_fabric.read_stale[old_slot]) fail("bench: the fabric did not keep the old read");

    // first walk after the second reset
    lookup = member(GROUP_FRESH, first + 1);
    u_fabric.hold_new = old_first;
    tag = lookup_checkout(0, 0, lookup, 0);
    waited = 0;
    while (new_read_slot() < 0 && waited < 400) begin
      @(negedge clk_core);
      waited++;
    end
    new_slot = new_read_slot();
    new_id = new_slot >= 0 ? u_fabric.read_id[new_slot] : '1;

    // A block may also wait for the old beats before it reads again, so they are then sent anyway.
    if (new_slot < 0) begin
      order = "sent with no read of the walk out";
      u_fabric.release_read(old_slot);
    end else if (old_first) begin
      order = "ahead of its beats";
      u_fabric.release_read(old_slot);
      wait_read_done(old_slot);
      u_fabric.release_read(new_slot);
    end else begin
      // The old beats are sent once the walk has its next read out, so that they meet a slot that expects beats.
      order = "after its beats";
      wait_read_done(new_slot);
      waited = 0;
      while (new_read_slot() < 0 && waited < 100) begin
        @(negedge clk_core);
        waited++;
      end
      if (new_read_slot() >= 0) order = "after its beats, with its next read out";
      u_fabric.release_read(old_slot);
    end
    $display("read id %02h held across two core resets, first read after them id %02h, old beats %s", old_id, new_id, order);
    u_fabric.hold_new = 1'b0;
    wait_response(tag, response);
    expect_current($sformatf("walk after two core resets, old beats %s", order), lookup, response);

    // later walks, one at a time
    for (int i = 2; i < 8; i++) begin
      lookup = member(GROUP_FRESH, first + i);
      checkout_wait(0, i % 2, lookup, 0, response);
      expect_current($sformatf("walk %0d after the old beats", i - 1), lookup, response);
    end
    u_fabric.keep_stale = 1'b0;
    quiesce(4000);
  endtask

  // WALK SLOTS BY NUMBER
  // Walks take the lowest free slot, so walks whose reads the fabric holds fill the slots below the one wanted.
  function automatic int held_fresh_count();
    int count;
    count = 0;
    for (int i = 0; i < 64; i++) if (u_fabric.read_active[i] && u_fabric.read_held[i] && !u_fabric.read_stale[i]) count++;
    return count;
  endfunction

  function automatic int fresh_read_of_slot(input int slot);
    for (int i = 0; i < 64; i++)
      if (u_fabric.read_active[i] && !u_fabric.read_stale[i] && u_fabric.read_id[i][4:0] == 5'(slot)) return i;
    return -1;
  endfunction

  function automatic void release_fresh_reads(input int kept);
    for (int i = 0; i < 64; i++)
      if (u_fabric.read_active[i] && u_fabric.read_held[i] && !u_fabric.read_stale[i] && i != kept) u_fabric.release_read(i);
  endfunction

  task automatic wait_held_reads(input int count, input int limit);
    int waited;
    waited = 0;
    while (held_fresh_count() < count && waited < limit) begin
      @(negedge clk_core);
      waited++;
    end
  endtask

  task automatic hold_lower_slots(input int slot, input int first, output int pages [$], output int tags [$]);
    pages.delete();
    tags.delete();
    u_fabric.hold_new = 1'b1;
    for (int i = 0; i < slot; i++) begin
      pages.push_back(member(GROUP_FRESH, first + i));
      tags.push_back(lookup_checkout(i % 4, (i / 4) % 2, pages[i], 0));
    end
    wait_held_reads(slot, 400);
    if (held_fresh_count() != slot) fail($sformatf("bench: %0d of %0d walks below walk slot %0d have a read out", held_fresh_count(), slot, slot));
  endtask

  task automatic expect_walks(input string name, input int pages [$], input int tags [$]);
    response_t response;
    foreach (tags[i]) begin
      wait_response(tags[i], response);
      expect_current($sformatf("%s, walk %0d", name, i), pages[i], response);
    end
  endtask

  // WITHDRAWN REQUEST
  // The read of walk slot `slot` is refused by the fabric, the walks below it are answered, and the core
  // reset acts while the read is still offered. The reset withdraws it, so all eight slots must then
  // have a read out at once.
  task automatic withdrawn_request_round(input int slot, input int first);
    response_t   response;
    int          pages [$];
    int          tags [$];
    int          waited;
    logic [31:0] status;
    string       name;

    quiesce(4000);
    checkout_wait(0, 1, member(GROUP_FRESH, first + 9), 0, response);
    expect_current("walk that caches the partition entry", member(GROUP_FRESH, first + 9), response);

    // read of walk slot `slot` left offered
    // A new read would otherwise release the held ones along with any stale read.
    u_fabric.keep_stale = 1'b1;
    hold_lower_slots(slot, first, pages, tags);
    u_fabric.hold_new = 1'b0;
    u_fabric.hold_requests = 1'b1;
    void'(lookup_checkout(3, 1, member(GROUP_FRESH, first + 8), 0));
    waited = 0;
    while (fab_req_valid !== 1'b1 && waited < 200) begin
      @(negedge clk_core);
      waited++;
    end
    release_fresh_reads(-1);
    u_fabric.keep_stale = 1'b0;
    expect_walks($sformatf("walk below the refused read of walk slot %0d", slot), pages, tags);
    wait_cycles(4);
    if (fab_req_valid !== 1'b1 || fab_req_id[4:0] != 5'(slot))
      fail($sformatf("bench: walk slot %0d offers no read at the core reset (valid %b, id %02h)", slot, fab_req_valid, fab_req_id));

    core_reset_pulse();
    u_fabric.hold_requests = 1'b0;
    if (!u_fabric.idle()) fail("bench: the fabric took a refused read");

    // eight walks at once
    checkout_wait(0, 1, member(GROUP_FRESH, first + 9), 0, response);
    expect_current("walk that caches the partition entry again", member(GROUP_FRESH, first + 9), response);
    u_fabric.latency_min = 150;
    u_fabric.latency_max = 150;
    u_fabric.max_fresh_slots = 0;
    pages.delete();
    tags.delete();
    for (int i = 0; i < 8; i++) begin
      pages.push_back(member(GROUP_FRESH, first + 10 + i));
      tags.push_back(lookup_checkout(i % 4, (i / 4) % 2, pages[i], 0));
    end
    wait_cycles(60);
    ahb_read(REG_STATUS, status);
    name = $sformatf("after a core reset that withdrew the read of walk slot %0d", slot);
    expect_walks(name, pages, tags);
    $display("read of walk slot %0d withdrawn by a core reset, then %0d walks in flight and %0d slots with a read out at once",
             slot, status[20:16], u_fabric.max_fresh_slots);
    if (status[20:16] != 5'd8 || u_fabric.max_fresh_slots != 8)
      fail($sformatf("%s: %0d walks in flight and %0d slots with a read out at once, expected 8", name, status[20:16],
                     u_fabric.max_fresh_slots));
    u_fabric.latency_min = 20;
    u_fabric.latency_max = 20;
  endtask

  // LAST READ BEFORE TWO RESETS
  // The group read of a page in walk slot `slot` is the last read that the fabric takes before two core
  // resets, with the request register empty, and the fabric keeps it through both. The page's entry
  // then changes. The old beats are sent once a new walk of the page, behind walks that fill the lower
  // slots again, has its read out. That walk must answer with the new entry.
  task automatic owed_last_read_round(input int slot, input int first);
    response_t   response;
    int          pages [$];
    int          tags [$];
    int          tag;
    int          page;
    int          old_read;
    int          new_read;
    logic [5:0]  old_id;
    string       order;

    page = member(GROUP_FRESH, first + 8);
    quiesce(4000);
    checkout_wait(0, 1, member(GROUP_FRESH, first + 9), 0, response);
    expect_current("walk that caches the partition entry", member(GROUP_FRESH, first + 9), response);

    // read of walk slot `slot` taken last
    u_fabric.keep_stale = 1'b1;
    hold_lower_slots(slot, first, pages, tags);
    tag = lookup_checkout(3, 1, page, 0);
    wait_held_reads(slot + 1, 200);
    u_fabric.hold_new = 1'b0;
    old_read = fresh_read_of_slot(slot);
    if (old_read < 0 || u_fabric.read_block[old_read] != lookups[page].primary) begin
      fail($sformatf("bench: the walk of the page has no group read out in walk slot %0d", slot));
      release_fresh_reads(-1);
      u_fabric.keep_stale = 1'b0;
      quiesce(4000);
      return;
    end
    old_id = u_fabric.read_id[old_read];
    release_fresh_reads(old_read);
    expect_walks($sformatf("walk below the read of walk slot %0d", slot), pages, tags);
    wait_cycles(4);
    if (fab_req_valid !== 1'b0) fail("bench: a read is offered at the core reset");

    core_reset_pulse();
    core_reset_pulse();
    if (!u_fabric.read_active[old_read] || !u_fabric.read_stale[old_read]) fail("bench: the fabric did not keep the old read");
    change_translation(page, 1);
    invalidate_wait(KIND_PAGE, 2'd0, lookups[page].context_id, lookups[page].vpage);
    checkout_wait(0, 1, member(GROUP_FRESH, first + 9), 0, response);
    expect_current("walk that caches the partition entry again", member(GROUP_FRESH, first + 9), response);

    // new walk of the page behind the lower slots
    hold_lower_slots(slot, first + 10, pages, tags);
    tag = lookup_checkout(3, 1, page, 0);
    wait_held_reads(slot + 1, 200);
    u_fabric.hold_new = 1'b0;
    new_read = -1;
    for (int i = 0; i < 64; i++)
      if (u_fabric.read_active[i] && !u_fabric.read_stale[i] && u_fabric.read_block[i] == lookups[page].primary) new_read = i;
    order = new_read >= 0 ? $sformatf("with its read id %02h out", u_fabric.read_id[new_read]) : "before its read";
    u_fabric.release_read(old_read);
    wait_read_done(old_read);
    release_fresh_reads(-1);
    wait_response(tag, response);
    expect_current($sformatf("new walk of the page read by walk slot %0d before two core resets", slot), page, response);
    expect_walks($sformatf("walk below the new walk of walk slot %0d", slot), pages, tags);
    $display("read id %02h of walk slot %0d held across two core resets, old beats sent to the new walk of its page %s",
             old_id, slot, order);
    u_fabric.keep_stale = 1'b0;
  endtask

  // FABRIC RESET
  // R8: the fabric reset falls while a write crosses into the core domain, and a write in the first
  // fabric cycle after the reset must land. Core traffic runs on.
  task automatic reset_fab_during_write(input int delay, input bit read_first);
    logic [31:0] earlier;
    logic [31:0] crossing;
    logic [31:0] after;
    logic [31:0] data;
    int          result;

    earlier = 32'(delay & 15);
    crossing = 32'h10 | 32'(delay & 15);
    after = 32'h1F ^ 32'(delay & 15);
    ahb_write(REG_ERR_IRQ_EN, earlier);
    fork
      ahb_access(1'b1, REG_ERR_IRQ_EN, 3'd2, crossing, data, result);
      begin
        repeat (delay + 1) @(posedge clk_fab);
        #(fab_period * 0.27);
        rst_fab_n = 1'b0;
      end
    join
    repeat (5) @(posedge clk_fab);
    repeat (4) begin
      @(posedge clk_fab);
      if (ahb_hreadyout !== 1'b1 || ahb_err_irq !== 1'b0) fail("AHB side not idle during the fabric reset");
    end
    #(fab_period * 0.41);
    rst_fab_n = 1'b1;
    repeat (4) @(posedge clk_fab);
    if (read_first) begin
      ahb_access(1'b0, REG_ERR_IRQ_EN, 3'd2, 32'h0, data, result);
      if (result != 0 || (data[5:0] != earlier[5:0] && data[5:0] != crossing[5:0]))
        fail($sformatf("after a fabric reset ERR_IRQ_EN reads %08h (result %0d), expected %02h or %02h", data, result,
                       earlier, crossing));
    end
    ahb_access(1'b1, REG_ERR_IRQ_EN, 3'd2, after, data, result);
    if (result != 0) fail($sformatf("write in the first cycle after a fabric reset: result %0d", result));
    ahb_expect(REG_ERR_IRQ_EN, after, 32'h3F);
  endtask

  // Back-to-back accesses from the first edge after the two-flop reset synchronizer has let go, at several
  // phases of the release: every access completes, every write lands once and every read returns it. The
  // first address phase is sampled at the third clk_fab edge after rst_fab_n rises.
  task automatic reset_fab_first_accesses(input int delay, input real phase, input int align);
    int          tickets [4];
    logic [31:0] values [2];

    repeat (align) @(posedge clk_core);
    #(fab_period * 0.19);
    rst_fab_n = 1'b0;
    repeat (6) @(posedge clk_fab);
    #(fab_period * phase);
    rst_fab_n = 1'b1;
    repeat (1 + delay) @(posedge clk_fab);
    @(negedge clk_fab);

    values[0] = 32'(delay & 31) ^ 32'h15;
    values[1] = 32'(delay & 31) ^ 32'h2A;
    tickets[0] = u_ahb.submit(1'b1, REG_ERR_IRQ_EN, 3'd2, values[0]);
    tickets[1] = u_ahb.submit(1'b0, REG_ERR_IRQ_EN, 3'd2, 32'h0);
    tickets[2] = u_ahb.submit(1'b1, REG_ERR_IRQ_EN, 3'd2, values[1]);
    tickets[3] = u_ahb.submit(1'b0, REG_ERR_IRQ_EN, 3'd2, 32'h0);
    for (int i = 0; i < 4; i++) begin
      while (u_ahb.finished <= tickets[i]) @(posedge clk_fab);
      if (u_ahb.finished_log_result[tickets[i] % 64] != 0)
        fail($sformatf("access %0d, address phase %0d clk_fab edges after a fabric reset: result %0d", i, 3 + delay,
                       u_ahb.finished_log_result[tickets[i] % 64]));
      else if (i % 2 == 1 && u_ahb.finished_log_data[tickets[i] % 64][5:0] != values[i / 2][5:0])
        fail($sformatf("read after a fabric reset, first address phase at edge %0d, gives %02h, expected %02h", 3 + delay,
                       u_ahb.finished_log_data[tickets[i] % 64][5:0], values[i / 2][5:0]));
    end
    ahb_write(REG_ERR_IRQ_EN, 32'h0);
  endtask

  task automatic test_reset_fab();
    response_t response;
    request_t  request;
    int        tag;
    u_fabric.latency_min = 10;
    u_fabric.latency_max = 40;
    build_random_pool();
    random_offer_percent = 40;
    random_inval_period = 300;
    random_modify_period = 100000;
    next_random_inval = cycle + 100;
    next_random_modify = FOREVER;
    traffic_mode = TRAFFIC_RANDOM;
    for (int delay = 0; delay < 10; delay++) reset_fab_during_write(delay, delay % 2);
    for (int delay = 0; delay < 12; delay++) begin
      for (int phase = 0; phase < 3; phase++) reset_fab_first_accesses(delay, 0.1 + 0.3 * phase, 0);
    end

    // the first access at every alignment of the two clocks
    for (int align = 1; align < 9; align++) begin
      reset_fab_first_accesses(0, 0.25, align);
      reset_fab_first_accesses(0, 0.75, align);
    end

    // the interrupt level is held low during a fabric reset and returns after it
    traffic_mode = TRAFFIC_NONE;
    quiesce(4000);
    request = make_checkout(0, lookups[member(GROUP_DIRECT, 0)].context_id, lookups[member(GROUP_DIRECT, 0)].vpage, 0);
    request.reserved = 2'd1;
    tag = send_request(0, request, 1'b0);
    wait_response(tag, response);
    ahb_write(REG_ERR_IRQ_EN, 32'h20);
    expect_irq(1'b1);
    #(fab_period * 0.33);
    rst_fab_n = 1'b0;
    repeat (6) @(posedge clk_fab);
    if (ahb_err_irq !== 1'b0) fail("ahb_err_irq high during the fabric reset");
    rst_fab_n = 1'b1;
    expect_irq(1'b1);
    ahb_write(REG_ERR_STATUS, 32'h3F);
    expect_irq(1'b0);
    ahb_write(REG_ERR_IRQ_EN, 32'h0);
  endtask
