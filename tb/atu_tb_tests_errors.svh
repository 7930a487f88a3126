  // ERRORS
  localparam logic [31:0] INJECT_FLIP_A = 32'h80;
  localparam logic [31:0] INJECT_FLIP_B = 32'h8000;
  localparam logic [31:0] INJECT_REVERSE_MAP = 32'h1_0000;
  localparam int          WAY_RPAGE_BIT = 80;        // rpage bit 9, in the SEC-DED data field
  localparam int          WAY_ATTR_BIT = 116;
  localparam int          WAY_VPAGE_BIT = 10;        // in the parity-protected tag

  function automatic logic [31:0] inject_word(input int bit_a, input int bit_b, input bit reverse_map);
    logic [31:0] word;
    word = INJECT_FLIP_A | 32'(bit_a & 127);
    if (bit_b >= 0) word |= INJECT_FLIP_B | (32'(bit_b & 127) << 8);
    if (reverse_map) word |= INJECT_REVERSE_MAP;
    return word;
  endfunction

  task automatic expect_irq(input bit level);
    repeat (12) @(posedge clk_fab);
    if (ahb_err_irq !== level) fail($sformatf("ahb_err_irq is %b, expected %b", ahb_err_irq, level));
  endtask

  function automatic int shootdown_with_error_since(input int unit, input longint since);
    for (int i = sd_log_cycle[unit].size() - 1; i >= 0 && sd_log_cycle[unit][i] >= since; i--) begin
      if (sd_log_data[unit][i].error && sd_log_data[unit][i].kind == KIND_ALL) return i;
    end
    return -1;
  endfunction

  task automatic errors_corrected();
    response_t   response;
    int          page;
    logic [31:0] first;
    logic [31:0] count;
    page = member(GROUP_DIRECT, 50);
    ahb_write(REG_ERR_INJECT, inject_word(WAY_RPAGE_BIT, -1, 1'b0));
    ahb_expect(REG_ERR_INJECT, inject_word(WAY_RPAGE_BIT, -1, 1'b0), 32'h1_FFFF);
    checkout_wait(0, 0, page, 0, response);
    expect_response("fill with an injected single-bit error", response, STATUS_OK, 0);
    ahb_expect(REG_ERR_INJECT, 32'h0, 32'h1_FFFF);
    checkout_wait(0, 1, page, 0, response);
    expect_response("hit on a single-bit error", response, STATUS_OK, 1);
    if (!response.corrected) fail("hit on a single-bit error without the corrected bit");
    ahb_expect(REG_ERR_STATUS, 32'h1, 32'h3F);
    ahb_read(REG_ERR_COUNT0, count);
    if (count[15:0] == 16'd0) fail("corrected error not counted");
    ahb_read(REG_ERR_FIRST, first);
    if (!first[31] || first[13:11] != 3'd0 || first[7:0] != lookups[page].cache_set || first[10:8] != response.handle[10:8])
      fail($sformatf("ERR_FIRST %08h after a corrected error in set %02h way %0d", first, lookups[page].cache_set,
                     response.handle[10:8]));
    expect_irq(1'b0);
    ahb_write(REG_ERR_IRQ_EN, 32'h1);
    expect_irq(1'b1);
    ahb_write(REG_ERR_STATUS, 32'h1);
    ahb_expect(REG_ERR_STATUS, 32'h0, 32'h3F);
    expect_irq(1'b0);
  endtask

  task automatic errors_uncorrectable();
    response_t   response;
    int          page;
    longint      since;
    logic [31:0] count;
    page = member(GROUP_DIRECT, 51);
    ahb_write(REG_ERR_INJECT, inject_word(WAY_RPAGE_BIT, WAY_ATTR_BIT, 1'b0));
    checkout_wait(1, 0, page, 0, response);
    expect_response("fill with an injected double error", response, STATUS_OK, 0);
    since = cycle;
    checkout_wait(1, 1, page, 0, response);
    expect_response("hit on a double error", response, STATUS_DATA, -1);
    wait_cycles(60);
    if (!covered_shootdown_since(2, page, since)) fail("holder of an entry cleared after a double error not shot down");
    checkout_wait(1, 1, page, 0, response);
    expect_response("checkout after the clear", response, STATUS_OK, 0);
    ahb_expect(REG_ERR_STATUS, 32'h2, 32'h2);
    ahb_read(REG_ERR_COUNT0, count);
    if (count[31:16] == 16'd0) fail("uncorrectable error not counted");
    ahb_write(REG_ERR_STATUS, 32'h3F);
  endtask

  // m3: a held entry with a tag parity error is still found by an invalidation of its page.
  task automatic errors_parity_held();
    response_t response;
    int        page;
    int        id;
    longint    since;
    page = member(GROUP_DIRECT, 52);
    ahb_write(REG_ERR_INJECT, inject_word(WAY_VPAGE_BIT, -1, 1'b0));
    checkout_wait(2, 0, page, 0, response);
    expect_response("fill with an injected tag error", response, STATUS_OK, 0);
    wait_cycles(10);
    since = cycle;
    id = send_invalidation(KIND_PAGE, 2'd0, lookups[page].context_id, lookups[page].vpage, '0);
    wait_ack(id);
    if (shootdown_with_error_since(4, since) < 0) fail("holder of an entry with a tag parity error not shot down with kind all");
    ahb_expect(REG_ERR_STATUS, 32'h4, 32'h4);
    ahb_write(REG_ERR_STATUS, 32'h3F);
  endtask

  // C3: page Y has a tag parity error and page X of its set is invalidated. Y's holder is shot down too.
  task automatic errors_parity_neighbour();
    response_t response;
    int        page_y;
    int        page_x;
    int        id;
    int        index;
    longint    since;
    page_y = member(GROUP_SAME_SET_A, 10);
    page_x = member(GROUP_SAME_SET_A, 11);
    ahb_write(REG_ERR_INJECT, inject_word(WAY_VPAGE_BIT + 2, -1, 1'b0));
    checkout_wait(2, 1, page_y, 0, response);
    expect_response("fill of Y with a tag error", response, STATUS_OK, 0);
    checkout_wait(3, 0, page_x, 0, response);
    expect_response("fill of X", response, STATUS_OK, 0);
    wait_cycles(10);
    since = cycle;
    id = send_invalidation(KIND_PAGE, 2'd0, lookups[page_x].context_id, lookups[page_x].vpage, '0);
    wait_ack(id);
    index = shootdown_with_error_since(5, since);
    if (index < 0) fail("holder of Y not shot down when X of its set was invalidated");
    else if (sd_log_drain[5][index] >= ack_cycle[id]) fail("invalidation of X acknowledged before Y's holder drained");
    if (!covered_shootdown_since(6, page_x, since)) fail("holder of X not shot down");
    checkout_wait(2, 1, page_y, 0, response);
    expect_response("Y after the clear", response, STATUS_OK, 0);
    invalidate_wait(KIND_PAGE, 2'd0, lookups[page_y].context_id, lookups[page_y].vpage);
    ahb_write(REG_ERR_STATUS, 32'h3F);
  endtask

  // An unreadable reverse-map word means every unit holds the entry.
  task automatic errors_reverse_map();
    response_t response;
    int        page;
    int        id;
    longint    since;
    page = member(GROUP_DIRECT, 53);
    ahb_write(REG_ERR_INJECT, inject_word(2, 5, 1'b1));
    checkout_wait(0, 0, page, 0, response);
    expect_response("fill with a reverse-map error", response, STATUS_OK, 0);
    wait_cycles(20);
    since = cycle;
    id = send_invalidation(KIND_PAGE, 2'd0, lookups[page].context_id, lookups[page].vpage, '0);
    wait_ack(id);
    for (int unit = 0; unit < 8; unit++) begin
      if (shootdown_with_error_since(unit, since) < 0) fail($sformatf("unit %0d not shot down for an unreadable reverse-map word", unit));
    end
    ahb_expect(REG_ERR_STATUS, 32'h8, 32'h8);
    ahb_write(REG_ERR_STATUS, 32'h3F);
  endtask

  // A second holder's record reads the entry's unreadable reverse-map word. The controller logs the
  // error at the entry's own set and way, and keeps every unit as a holder. Each way has its own
  // engine, so every way is tried, each in an untouched set whose first fill takes way set[2:0]. Set 0
  // is left out, because a log that lost the engine's set would read zero there.
  task automatic errors_reverse_map_record();
    response_t   response;
    int          page;
    int          lookup;
    int          id;
    longint      since;
    logic [10:0] handle;
    logic [31:0] first;
    for (int way = 0; way < 8; way++) begin
      page = -1;
      foreach (group_members[GROUP_WORKING_SET][i]) begin
        lookup = group_members[GROUP_WORKING_SET][i];
        if (page < 0 && lookups[lookup].cache_set >= 8'd8 && lookups[lookup].cache_set < 8'd64
            && lookups[lookup].cache_set[2:0] == 3'(way)) page = lookup;
      end
      if (page < 0) begin
        fail($sformatf("bench: no working-set page for way %0d", way));
        continue;
      end
      ahb_write(REG_ERR_STATUS, 32'h3F);
      ahb_write(REG_ERR_INJECT, inject_word(1 + way % 3, 6, 1'b1));
      checkout_wait(way % 4, 0, page, 0, response);
      expect_response("fill with a reverse-map error", response, STATUS_OK, 0);
      handle = response.handle;
      if (handle[10:8] != 3'(way)) fail($sformatf("first fill of set %02h took way %0d", handle[7:0], handle[10:8]));
      ahb_expect(REG_ERR_INJECT, 32'h0, 32'h1_FFFF);
      ahb_expect(REG_ERR_STATUS, 32'h0, 32'h3F);
      checkout_wait((way + 1) % 4, 1, page, 0, response);
      expect_response("record into an unreadable reverse-map word", response, STATUS_OK, 1);
      wait_cycles(20);
      ahb_expect(REG_ERR_STATUS, 32'h8, 32'h3F);
      ahb_read(REG_ERR_FIRST, first);
      if (!first[31] || first[13:11] != 3'd3 || first[7:0] != handle[7:0] || first[10:8] != handle[10:8])
        fail($sformatf("ERR_FIRST %08h after a reverse-map error in set %02h way %0d", first, handle[7:0], handle[10:8]));
      since = cycle;
      id = send_invalidation(KIND_PAGE, 2'd0, lookups[page].context_id, lookups[page].vpage, '0);
      wait_ack(id);
      for (int unit = 0; unit < 8; unit++) begin
        if (!covered_shootdown_since(unit, page, since))
          fail($sformatf("unit %0d not shot down after a record into an unreadable reverse-map word", unit));
      end
    end
    ahb_write(REG_ERR_STATUS, 32'h3F);
  endtask

  // An uncorrectable error in an entry without holders clears it at once, and nobody is shot down.
  task automatic errors_uncorrectable_unheld();
    response_t response;
    int        page;
    int        tag;
    longint    since;
    page = member(GROUP_DIRECT, 58);
    ahb_write(REG_ERR_INJECT, inject_word(WAY_RPAGE_BIT, WAY_ATTR_BIT, 1'b0));
    checkout_wait(2, 0, page, 0, response);
    expect_response("fill with a double error", response, STATUS_OK, 0);
    tag = release_holding(2, 0, lookups[page].context_id, lookups[page].vpage);
    wait_response(tag, response);
    expect_response("release of the only holder", response, STATUS_RELEASED, -1);
    wait_cycles(20);
    since = cycle;
    checkout_wait(2, 1, page, 0, response);
    expect_response("hit on a double error without holders", response, STATUS_DATA, -1);
    wait_cycles(40);
    for (int unit = 0; unit < 8; unit++) begin
      if (shootdowns_since(unit, since) != 0) fail($sformatf("unit %0d shot down for an entry without holders", unit));
    end
    checkout_wait(2, 1, page, 0, response);
    expect_response("checkout after the clear", response, STATUS_OK, 0);
    invalidate_wait(KIND_PAGE, 2'd0, lookups[page].context_id, lookups[page].vpage);
    ahb_write(REG_ERR_STATUS, 32'h3F);
  endtask

  // Rule 5 with the table full: the checkout that finds an uncorrectable error in a held entry parks
  // until an entry frees for the error clear, and is then answered DATA.
  task automatic errors_uncorrectable_table_full();
    response_t responses [$];
    response_t response;
    int        ports [$];
    int        tags [$];
    int        slow_pages [$];
    int        ids [$];
    int        page;
    int        tag;
    longint    released;
    page = member(GROUP_DIRECT, 57);
    for (int i = 0; i < 8; i++) slow_pages.push_back(member(GROUP_DIRECT, 42 + i));
    ahb_write(REG_ERR_INJECT, inject_word(WAY_RPAGE_BIT, WAY_ATTR_BIT, 1'b0));
    checkout_wait(0, 1, page, 0, response);
    expect_response("fill with a double error", response, STATUS_OK, 0);
    foreach (slow_pages[i]) begin
      ports.push_back(3);
      tags.push_back(lookup_checkout(3, 1, slow_pages[i], 0));
    end
    wait_all(ports, tags, responses);
    foreach (responses[i]) expect_response("slow holder", responses[i], STATUS_OK, 0);
    wait_cycles(20);
    fill_table(7, slow_pages, ids);

    tag = lookup_checkout(1, 0, page, 0);
    wait_cycles(100);
    if (ticket_seen[tag % MAX_TICKETS]) fail("double error in a held entry answered while the table was full");
    released = cycle;
    release_table(7);
    wait_response(tag, response);
    expect_response("double error after the table freed", response, STATUS_DATA, -1);
    if (!response.replayed) fail("double error answered after a full table without the replayed bit");
    foreach (ids[i]) wait_ack(ids[i]);
    wait_cycles(40);
    if (!covered_shootdown_since(1, page, released)) fail("holder of an entry cleared after a double error not shot down");
    checkout_wait(1, 0, page, 0, response);
    expect_response("checkout after the clear", response, STATUS_OK, 0);
    invalidate_wait(KIND_PAGE, 2'd0, lookups[page].context_id, lookups[page].vpage);
    ahb_write(REG_ERR_STATUS, 32'h3F);
  endtask

  // The log keeps the first error until ERR_STATUS is all clear, and the interrupt follows the enables.
  task automatic errors_log();
    response_t   response;
    int          page;
    logic [31:0] first;
    ahb_write(REG_ERR_STATUS, 32'h3F);
    ahb_expect(REG_ERR_STATUS, 32'h0, 32'h3F);
    page = member(GROUP_DIRECT, 54);
    ahb_write(REG_ERR_INJECT, inject_word(WAY_ATTR_BIT, -1, 1'b0));
    checkout_wait(3, 0, page, 0, response);
    checkout_wait(3, 1, page, 0, response);
    expect_response("second corrected error", response, STATUS_OK, 1);
    ahb_write(REG_ERR_INJECT, inject_word(WAY_VPAGE_BIT, -1, 1'b0));
    checkout_wait(3, 0, member(GROUP_DIRECT, 55), 0, response);
    invalidate_wait(KIND_PAGE, 2'd0, lookups[member(GROUP_DIRECT, 55)].context_id, lookups[member(GROUP_DIRECT, 55)].vpage);
    ahb_expect(REG_ERR_STATUS, 32'h5, 32'h3F);
    ahb_read(REG_ERR_FIRST, first);
    if (!first[31] || first[13:11] != 3'd0 || first[7:0] != lookups[page].cache_set)
      fail($sformatf("ERR_FIRST %08h does not keep the first error", first));
    ahb_write(REG_ERR_IRQ_EN, 32'h0);
    expect_irq(1'b0);
    ahb_write(REG_ERR_IRQ_EN, 32'h4);
    expect_irq(1'b1);
    ahb_write(REG_ERR_STATUS, 32'h4);
    expect_irq(1'b0);
    ahb_write(REG_ERR_STATUS, 32'h3F);
    ahb_write(REG_ERR_IRQ_EN, 32'h0);
  endtask

  // A widened entry is older than every invalidation accepted after it, whatever page that one names.
  // Unit 3 holds Q, whose fill took a tag flip, and keeps its drain acknowledgments. The invalidation of
  // P, which shares Q's context and set and is not cached, widens to all at its probe. Q's entry is then
  // changed and Q is invalidated d edges after P. Q's acknowledgment must follow unit 3's drain.
  task automatic errors_widened_older(input int distance, input int version);
    response_t response;
    int        page_p;
    int        page_q;
    int        p_id;
    int        q_id;
    int        index;
    longint    since;

    page_p = member(GROUP_SAME_SET_A, 0);
    page_q = member(GROUP_SAME_SET_A, 2);
    if (lookups[page_p].context_id != lookups[page_q].context_id || lookups[page_p].cache_set != lookups[page_q].cache_set)
      fail("bench: P and Q differ in context or set");
    ahb_write(REG_ERR_INJECT, inject_word(WAY_VPAGE_BIT, -1, 1'b0));
    checkout_wait(1, 1, page_q, 0, response);
    expect_response("fill of Q with a tag error", response, STATUS_OK, 0);
    ahb_expect(REG_ERR_INJECT, 32'h0, 32'h1_FFFF);
    drain_latency[3] = 1000000;
    wait_cycles(10);

    since = cycle;
    p_id = send_invalidation(KIND_PAGE, 2'd0, lookups[page_p].context_id, lookups[page_p].vpage, '0);
    wait_cycles(distance);
    change_translation(page_q, version);
    q_id = send_invalidation(KIND_PAGE, 2'd0, lookups[page_q].context_id, lookups[page_q].vpage, '0);
    wait_accepted(q_id);
    wait_cycles(150);
    index = shootdown_with_error_since(3, since);
    $display("widened entry: Q invalidated %0d edges after P, P's shootdown to unit 3 at edge %0d, Q acknowledged %s",
             inval_accept_cycle[q_id] - inval_accept_cycle[p_id], index >= 0 ? sd_log_cycle[3][index] : -1,
             ack_seen[q_id] ? $sformatf("at edge %0d, with unit 3 not drained", ack_cycle[q_id]) : "not yet");
    if (inval_accept_cycle[q_id] - inval_accept_cycle[p_id] != distance) fail("bench: Q not invalidated at the planned edge");
    if (index < 0) fail("unit 3, holder of Q, got no all-kind shootdown with the error bit");
    if (ack_seen[q_id])
      fail($sformatf("invalidation of Q acknowledged %0d edges after its acceptance while the widened entry of P waits for unit 3",
                     ack_cycle[q_id] - inval_accept_cycle[q_id]));

    foreach (drain_fifo[3][i]) drain_fifo[3][i].due = cycle;
    drain_latency[3] = 16;
    wait_ack(p_id);
    wait_ack(q_id);
    expect_ack_after_drain("invalidation of Q", q_id, 3, index);
    checkout_wait(0, 0, page_q, 0, response);
    expect_current("Q after its invalidation", page_q, response);
    invalidate_wait(KIND_PAGE, 2'd0, lookups[page_q].context_id, lookups[page_q].vpage);
    ahb_write(REG_ERR_STATUS, 32'h3F);
    quiesce(4000);
  endtask

  // SWEEP OVER A HELD PARITY-ERROR WAY
  // Partition 0 has no table in the vectors, so it gets a 16-group table in a block range of its own, and
  // page U of context 0130 one entry in its primary group. Unit 7 holds U in a way whose tag took one flip,
  // and an invalidation that covers the flipped tag and not U sweeps the cache. Unit 7 must get an
  // all-kind shootdown with the error bit before that entry retires, and a later invalidation of U must
  // wait for unit 7's drain of it.
  localparam logic [15:0] SWEEP_CONTEXT = 16'h0130;
  localparam logic [51:0] SWEEP_PAGE = 52'h0_0000_0130_57E2;     // set 97
  localparam logic [44:0] SWEEP_TABLE = 45'h0_0710_0000;
  localparam int          SWEEP_CONTEXT_BIT = 54;                // context bit 2
  localparam int          SWEEP_PARTITION_BIT = 64;              // partition bit 3
  localparam int          SWEEP_HOLD = 600;                      // unit 7 keeps its drains this long
  localparam int          SWEEP_DONE = 512;                      // every set read, even one slot in two

  logic [44:0]  sweep_block;
  logic [127:0] sweep_entry;

  task automatic map_sweep_page();
    logic [127:0] partition_entry;
    logic [44:0]  table_block;
    logic [44:0]  primary_block;
    logic [44:0]  secondary_block;
    candidate_t   walked;
    int           slot;

    partition_entry = '0;
    partition_entry[0] = 1'b1;
    partition_entry[7:3] = 5'd4;
    partition_entry[52:8] = SWEEP_TABLE;
    partition_entry[84:53] = 32'h6D0F_0130;
    u_fabric.region_base[u_fabric.region_count] = SWEEP_TABLE;
    u_fabric.region_size[u_fabric.region_count] = 4;
    u_fabric.region_count++;
    table_write(ptbase + 45'(SWEEP_CONTEXT[15:9] / 8), int'(SWEEP_CONTEXT[15:9] % 8), partition_entry);
    walked = translate(SWEEP_CONTEXT, SWEEP_PAGE, table_block, primary_block, secondary_block);

    sweep_block = primary_block;
    sweep_entry = '0;
    sweep_entry[0] = 1'b1;
    sweep_entry[19:4] = SWEEP_CONTEXT;
    sweep_entry[71:20] = SWEEP_PAGE;
    sweep_entry[111:72] = 40'h00_0130_C400;
    sweep_entry[114:112] = 3'b111;
    sweep_entry[121:115] = 7'h2B;
    table_write(sweep_block, 0, sweep_entry);
    slot = register_key(SWEEP_CONTEXT, SWEEP_PAGE);

    // a partition entry fetched while it was not valid may be cached
    invalidate_wait(KIND_PARTITION, 2'd0, {SWEEP_CONTEXT[15:9], 9'd0}, '0);
  endtask

  function automatic void set_sweep_version(input int version);
    logic [127:0] entry;
    entry = sweep_entry;
    entry[111:72] ^= version_mask(version);
    table_write(sweep_block, 0, entry);
  endfunction

  function automatic int first_error_shootdown(input int unit, input longint since);
    for (int i = 0; i < sd_log_cycle[unit].size(); i++) begin
      if (sd_log_cycle[unit][i] >= since && sd_log_data[unit][i].error && sd_log_data[unit][i].kind == KIND_ALL) return i;
    end
    return -1;
  endfunction

  // U's invalidation is accepted offset edges after the sweeping one, or after its acknowledgment when the
  // offset is negative.
  task automatic sweep_round(input int flipped_bit, input int offset, input int version);
    response_t   response;
    logic [67:0] flipped;
    candidate_t  expected;
    string       name;
    int          tag;
    int          sweep_id;
    int          page_id;
    int          index;
    longint      since;
    longint      release_edge;

    flipped = {SWEEP_CONTEXT, SWEEP_PAGE} ^ (68'd1 << flipped_bit);
    ahb_write(REG_ERR_INJECT, inject_word(flipped_bit, -1, 1'b0));
    tag = send_request(3, make_checkout(1, SWEEP_CONTEXT, SWEEP_PAGE, 0), 1'b0);
    wait_response(tag, response);
    expect_response("fill of U with a tag flip", response, STATUS_OK, 0);
    ahb_expect(REG_ERR_INJECT, 32'h0, 32'h1_FFFF);
    wait_cycles(10);

    // the sweeping invalidation covers the flipped tag and not U
    drain_latency[7] = 1000000;
    since = cycle;
    if (flipped_bit >= 61) begin
      name = "partition";
      sweep_id = send_invalidation(KIND_PARTITION, 2'd0, {flipped[67:61], 9'd0}, '0, '0);
    end else if (flipped_bit >= 52) begin
      name = "context";
      sweep_id = send_invalidation(KIND_CONTEXT, 2'd0, flipped[67:52], '0, '0);
    end else begin
      name = "64 KB page";
      sweep_id = send_invalidation(KIND_PAGE, 2'd1, flipped[67:52], flipped[51:0], '0);
    end
    wait_accepted(sweep_id);
    release_edge = inval_accept_cycle[sweep_id] + SWEEP_HOLD;
    if (offset < 0) begin
      wait_until_edge(release_edge);
      release_table(7);
      wait_ack(sweep_id);
    end else begin
      wait_until_edge(inval_accept_cycle[sweep_id] + offset);
    end

    set_sweep_version(version);
    page_id = send_invalidation(KIND_PAGE, 2'd0, SWEEP_CONTEXT, SWEEP_PAGE, '0);
    wait_accepted(page_id);
    index = first_error_shootdown(7, since);
    if (offset >= SWEEP_DONE && (index < 0 || sd_log_cycle[7][index] >= inval_accept_cycle[page_id]))
      fail($sformatf("the %s invalidation has read every set, and unit 7 got no all-kind shootdown before U's invalidation %0d edges later",
                     name, inval_accept_cycle[page_id] - inval_accept_cycle[sweep_id]));
    if (offset >= 0) begin
      wait_until_edge(release_edge);
      if (ack_seen[page_id])
        fail($sformatf("invalidation of U acknowledged %0d edges after its acceptance, while unit 7 keeps its drain acknowledgments",
                       ack_cycle[page_id] - inval_accept_cycle[page_id]));
      release_table(7);
    end
    wait_ack(sweep_id);
    wait_ack(page_id);

    index = first_error_shootdown(7, since);
    $display("sweep over a parity-error way: tag bit %0d, %s invalidation at edge %0d acknowledged at %0d, U invalidated at %0d acknowledged at %0d, all-kind shootdown to unit 7 %s",
             flipped_bit, name, inval_accept_cycle[sweep_id], ack_cycle[sweep_id], inval_accept_cycle[page_id],
             ack_cycle[page_id], index >= 0 ? $sformatf("at edge %0d drained at %0d", sd_log_cycle[7][index], sd_log_drain[7][index]) : "none");
    if (index < 0) begin
      fail($sformatf("unit 7, holder of U, got no all-kind shootdown with the error bit after the %s invalidation swept its way", name));
    end else begin
      if (sd_log_cycle[7][index] >= ack_cycle[sweep_id])
        fail($sformatf("all-kind shootdown to unit 7 at edge %0d, after the %s invalidation was acknowledged at edge %0d",
                       sd_log_cycle[7][index], name, ack_cycle[sweep_id]));
      expect_ack_after_drain("invalidation of U", page_id, 7, index);
    end

    tag = send_request(3, make_checkout(1, SWEEP_CONTEXT, SWEEP_PAGE, 0), 1'b0);
    wait_response(tag, response);
    expected = candidates[key_slot[{SWEEP_CONTEXT, SWEEP_PAGE}]][$];
    if (response.status != STATUS_OK || response.rpage != expected.rpage)
      fail($sformatf("U after its invalidation: status %0d rpage %010h, expected rpage %010h", response.status, response.rpage,
                     expected.rpage));
    invalidate_wait(KIND_PAGE, 2'd0, SWEEP_CONTEXT, SWEEP_PAGE);
    ahb_expect(REG_ERR_STATUS, 32'h4, 32'h4);
    ahb_write(REG_ERR_STATUS, 32'h3F);
    quiesce(4000);
  endtask

  task automatic errors_sweep_parity();
    int bits [3];
    int offsets [4];
    int round;
    bits = '{SWEEP_CONTEXT_BIT, SWEEP_PARTITION_BIT, WAY_VPAGE_BIT};
    offsets = '{100, 200, 560, -1};
    watchdog_cycles += 30000;
    map_sweep_page();
    round = 0;
    foreach (bits[b]) begin
      foreach (offsets[o]) begin
        sweep_round(bits[b], offsets[o], 1 + round % 3);
        round++;
      end
    end
  endtask

  // The error clear of a held entry must not starve behind the unused-context stream either.
  task automatic errors_uncorrectable_stream();
    response_t response;
    int        page;
    int        tag;
    int        first;
    longint    since;
    longint    latency;

    watchdog_cycles += 20000;
    page = member(GROUP_DIRECT, 60);
    ahb_write(REG_ERR_INJECT, inject_word(WAY_RPAGE_BIT, WAY_ATTR_BIT, 1'b0));
    checkout_wait(1, 0, page, 0, response);
    expect_response("fill with a double error", response, STATUS_OK, 0);
    first = invals.size();
    context_stream = 1'b1;
    wait_cycles(STREAM_LEAD);

    since = cycle;
    tag = lookup_checkout(1, 1, page, 0);
    wait_ticket_within(tag, 2 * ENTRY_WAIT_BOUND);
    if (!ticket_seen[tag % MAX_TICKETS])
      fail($sformatf("double error in a held entry unanswered %0d cycles after its checkout, while %0d stream invalidations were acknowledged",
                     cycle - ticket_accept[tag % MAX_TICKETS], stream_acks_between(first, since, cycle)));
    stop_context_stream(first);
    wait_response(tag, response);
    expect_response("double error in a held entry under the stream", response, STATUS_DATA, -1);
    latency = ticket_cycle[tag % MAX_TICKETS] - ticket_accept[tag % MAX_TICKETS];
    $display("error clear under the stream: %0d invalidations accepted, checkout answered %0d cycles after acceptance",
             invals.size() - first, latency);
    figure("error_clear_latency_cycles", real'(latency), 1'b1);
    if (latency > ENTRY_WAIT_BOUND)
      fail($sformatf("double error in a held entry answered %0d cycles after its checkout, over %0d", latency, ENTRY_WAIT_BOUND));
    wait_cycles(40);
    if (!covered_shootdown_since(2, page, since)) fail("holder of an entry cleared after a double error not shot down");
    checkout_wait(1, 1, page, 0, response);
    expect_response("checkout after the clear", response, STATUS_OK, 0);
    invalidate_wait(KIND_PAGE, 2'd0, lookups[page].context_id, lookups[page].vpage);
    ahb_write(REG_ERR_STATUS, 32'h3F);
  endtask

  task automatic test_errors();
    u_fabric.latency_min = 20;
    u_fabric.latency_max = 20;
    allow_corrected = 1'b1;
    allow_data_error = 1'b1;
    errors_injected = 1'b1;
    errors_corrected();
    errors_uncorrectable();
    errors_parity_held();
    errors_parity_neighbour();
    errors_reverse_map();
    errors_reverse_map_record();
    errors_uncorrectable_unheld();
    errors_uncorrectable_table_full();
    errors_log();
    for (int distance = 1; distance <= 8; distance++) errors_widened_older(distance, 1 + distance % 3);
    errors_sweep_parity();
    errors_uncorrectable_stream();
  endtask
