  // AHB
  task automatic ahb_write_unchanged(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    int          result;
    ahb_access(1'b1, address, 3'd2, 32'hFFFF_FFFF, data, result);
    ahb_expect(address, expected, '1);
  endtask

  task automatic test_ahb();
    logic [11:0] read_only [10];
    logic [11:0] unmapped [10];
    logic [11:0] misaligned [6];
    logic [31:0] earlier [4];
    logic [31:0] after [4];
    logic [31:0] data;
    logic [44:0] new_base;
    response_t   response;
    request_t    request;
    int          tag;
    int          id;


    // reset values
    ahb_expect(REG_ID, BLOCK_ID, '1);
    if (u_ahb.last_wait_states == 0) fail("register read without wait states");
    ahb_expect(REG_STATUS, 32'h1, 32'h001F_0F01);
    read_only = '{REG_ID, REG_STATUS, REG_ERR_FIRST, REG_ERR_COUNT0, REG_ERR_COUNT1, REG_ERR_COUNT2, REG_PERF_LOOKUPS,
                  REG_PERF_HITS, REG_PERF_WALKS, REG_PERF_INVALS};
    foreach (read_only[i]) if (i > 1) ahb_expect(read_only[i], 32'h0, '1);
    ahb_expect(REG_PTBASE_LO, 32'h0, '1);
    ahb_expect(REG_PTBASE_HI, 32'h0, 32'h1FFF);
    ahb_expect(REG_ERR_STATUS, 32'h0, 32'h3F);
    ahb_expect(REG_ERR_IRQ_EN, 32'h0, 32'h3F);
    ahb_expect(REG_ERR_INJECT, 32'h0, 32'h1_FFFF);

    // read-write registers
    ahb_write(REG_PTBASE_LO, 32'hA5A5_5A5A);
    ahb_expect(REG_PTBASE_LO, 32'hA5A5_5A5A, '1);
    ahb_write(REG_PTBASE_LO, 32'h5A5A_A5A5);
    ahb_expect(REG_PTBASE_LO, 32'h5A5A_A5A5, '1);
    ahb_write(REG_PTBASE_HI, 32'hFFFF_FFFF);
    ahb_expect(REG_PTBASE_HI, 32'h1FFF, 32'h1FFF);
    ahb_write(REG_ERR_IRQ_EN, 32'hFFFF_FFFF);
    ahb_expect(REG_ERR_IRQ_EN, 32'h3F, 32'h3F);
    ahb_write(REG_ERR_IRQ_EN, 32'h0);
    ahb_write(REG_ERR_INJECT, 32'h1_FFFF);
    ahb_expect(REG_ERR_INJECT, 32'h1_FFFF, 32'h1_FFFF);
    ahb_write(REG_ERR_INJECT, 32'h0);
    ahb_expect(REG_ERR_INJECT, 32'h0, 32'h1_FFFF);

    // read-only registers keep their value whether a write gets OKAY or ERROR
    ahb_write_unchanged(REG_ID, BLOCK_ID);
    for (int i = 2; i < 10; i++) ahb_write_unchanged(read_only[i], 32'h0);

    // unmapped, misaligned and wrong-size accesses
    unmapped = '{12'h01C, 12'h02C, 12'h034, 12'h038, 12'h03C, 12'h050, 12'h080, 12'h100, 12'h7FC, 12'hFFC};
    foreach (unmapped[i]) begin
      ahb_expect_error(1'b0, unmapped[i], 3'd2);
      ahb_expect_error(1'b1, unmapped[i], 3'd2);
    end
    misaligned = '{12'h001, 12'h002, 12'h003, 12'h009, 12'h00A, 12'h016};
    foreach (misaligned[i]) begin
      ahb_expect_error(1'b0, misaligned[i], 3'd2);
      ahb_expect_error(1'b1, misaligned[i], 3'd2);
    end
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      ahb_expect_error(1'b0, REG_PTBASE_LO, 3'(size));
      ahb_expect_error(1'b1, REG_PTBASE_LO, 3'(size));
    end

    // SEQ transfers belong to a burst: ERROR, and the NONSEQ read that follows finds the register unchanged
    ahb_expect_error(1'b1, REG_PTBASE_LO, 3'd2, 1'b1);
    ahb_expect(REG_PTBASE_LO, 32'h5A5A_A5A5, '1);
    ahb_expect_error(1'b1, REG_ERR_IRQ_EN, 3'd2, 1'b1);
    ahb_expect(REG_ERR_IRQ_EN, 32'h0, 32'h3F);
    ahb_expect_error(1'b0, REG_PTBASE_LO, 3'd2, 1'b1);
    ahb_expect_error(1'b0, REG_ID, 3'd2, 1'b1);
    ahb_expect(REG_PTBASE_LO, 32'h5A5A_A5A5, '1);
    ahb_expect(REG_PTBASE_HI, 32'h1FFF, 32'h1FFF);
    ahb_expect(REG_ERR_IRQ_EN, 32'h0, 32'h3F);

    // RW1C with a protocol error
    set_ptbase(config_words[0][44:0]);
    request = make_checkout(1, lookups[member(GROUP_DIRECT, 0)].context_id, lookups[member(GROUP_DIRECT, 0)].vpage, 3);
    tag = send_request(2, request, 1'b0);
    wait_response(tag, response);
    ahb_expect(REG_ERR_STATUS, 32'h20, 32'h3F);
    ahb_expect(REG_ERR_COUNT2, 32'h0001_0000, '1);
    ahb_read(REG_ERR_FIRST, data);
    if (!data[31] || data[13:11] != 3'd5) fail($sformatf("ERR_FIRST %08h after a protocol error", data));
    ahb_write(REG_ERR_STATUS, 32'h0);
    ahb_expect(REG_ERR_STATUS, 32'h20, 32'h3F);
    ahb_write(REG_ERR_STATUS, 32'h20);
    ahb_expect(REG_ERR_STATUS, 32'h0, 32'h3F);

    // counters: six misses, six hits, two invalidations
    ahb_read(REG_PERF_LOOKUPS, earlier[0]);
    ahb_read(REG_PERF_HITS, earlier[1]);
    ahb_read(REG_PERF_WALKS, earlier[2]);
    ahb_read(REG_PERF_INVALS, earlier[3]);
    for (int i = 0; i < 6; i++) begin
      checkout_wait(i % 4, 0, member(GROUP_DIRECT, 2 + i), 0, response);
      expect_response("counted miss", response, STATUS_OK, 0);
    end
    for (int i = 0; i < 6; i++) begin
      checkout_wait(i % 4, 1, member(GROUP_DIRECT, 2 + i), 0, response);
      expect_response("counted hit", response, STATUS_OK, 1);
    end
    for (int i = 0; i < 2; i++) invalidate_wait(KIND_PAGE, 2'd0, lookups[member(GROUP_DIRECT, 2 + i)].context_id, lookups[member(GROUP_DIRECT, 2 + i)].vpage);
    ahb_read(REG_PERF_LOOKUPS, after[0]);
    ahb_read(REG_PERF_HITS, after[1]);
    ahb_read(REG_PERF_WALKS, after[2]);
    ahb_read(REG_PERF_INVALS, after[3]);
    if (after[0] - earlier[0] != 32'd12 || after[1] - earlier[1] != 32'd6 || after[2] - earlier[2] != 32'd6 || after[3] - earlier[3] != 32'd2)
      fail($sformatf("counters rose by %0d lookups, %0d hits, %0d walks, %0d invalidations", after[0] - earlier[0],
                     after[1] - earlier[1], after[2] - earlier[2], after[3] - earlier[3]));

    // PTBASE takes effect for walks that start after the write; the old table is never read again
    new_base = ptbase + 45'h4000;
    for (int block = 0; block < 16; block++) begin
      if (u_fabric.memory.exists(ptbase + 45'(block))) u_fabric.memory[new_base + 45'(block)] = u_fabric.memory[ptbase + 45'(block)];
    end
    set_ptbase(new_base);
    invalidate_wait(KIND_ALL, 2'd0, '0, '0);
    checkout_wait(0, 0, member(GROUP_DIRECT, 20), 0, response);
    expect_response("walk after the PTBASE change", response, STATUS_OK, 0);
    if (!u_fabric.read_count.exists(new_base)) fail("no partition-table read at the new PTBASE");
    ahb_expect(REG_STATUS, 32'h1, 32'h001F_0F01);
    ahb_ptbase_during_fetches();
  endtask

  // A PTBASE write while every walk slot waits to fetch a partition-table entry. Walks that started before
  // may use either table, and those that start after the write's response must use the new one, in
  // which these partitions are not configured.
  task automatic ahb_ptbase_during_fetches();
    response_t   response;
    int          early_pages [$];
    int          late_pages [$];
    int          tags [$];
    int          seen [int];
    int          lookup;
    int          partition;
    logic [44:0] old_base;
    logic [44:0] new_base;
    logic [127:0] entry;

    foreach (group_members[GROUP_NEIGHBOURS][i]) begin
      lookup = group_members[GROUP_NEIGHBOURS][i];
      partition = int'(lookups[lookup].context_id[15:9]);
      if (!seen.exists(partition)) seen[partition] = 0;
      if (seen[partition] == 0) early_pages.push_back(lookup);
      if (seen[partition] == 1) late_pages.push_back(lookup);
      seen[partition]++;
    end
    foreach (group_members[GROUP_LARGE_TABLE][i]) begin
      lookup = group_members[GROUP_LARGE_TABLE][i];
      partition = int'(lookups[lookup].context_id[15:9]);
      if (!seen.exists(partition)) seen[partition] = 0;
      if (seen[partition] == 0) early_pages.push_back(lookup);
      if (seen[partition] == 1) late_pages.push_back(lookup);
      seen[partition]++;
    end
    if (early_pages.size() <= 8) fail($sformatf("bench: %0d partitions for eight walk slots", early_pages.size()));

    // the new table: a copy in which the partitions of these pages are not configured
    old_base = ptbase;
    new_base = ptbase + 45'h8000;
    for (int block = 0; block < 16; block++) begin
      if (u_fabric.memory.exists(old_base + 45'(block))) u_fabric.memory[new_base + 45'(block)] = u_fabric.memory[old_base + 45'(block)];
    end
    foreach (seen[number]) begin
      entry = u_fabric.read_entry(new_base + 45'(number / 8), number % 8);
      entry[0] = 1'b0;
      u_fabric.write_entry(new_base + 45'(number / 8), number % 8, entry);
    end
    u_fabric.region_base[u_fabric.region_count] = old_base;
    u_fabric.region_size[u_fabric.region_count] = 4;
    u_fabric.region_count++;
    invalidate_wait(KIND_ALL, 2'd0, '0, '0);

    u_fabric.ready_percent = 0;
    foreach (early_pages[i]) tags.push_back(lookup_checkout(i % 4, i / 4 % 2, early_pages[i], 0));
    wait_cycles(40);
    set_ptbase(new_base);
    u_fabric.ready_percent = 100;
    foreach (tags[i]) wait_response(tags[i], response);
    wait_cycles(10);

    foreach (late_pages[i]) begin
      checkout_wait(i % 4, 1, late_pages[i], 0, response);
      expect_response($sformatf("walk of partition %0d after the PTBASE write", lookups[late_pages[i]].context_id[15:9]), response,
                      STATUS_FAULT, 0);
    end

    set_ptbase(old_base);
    u_fabric.region_count--;
    invalidate_wait(KIND_ALL, 2'd0, '0, '0);
    foreach (late_pages[i]) begin
      checkout_wait(i % 4, 0, late_pages[i], 0, response);
      expect_current("walk after PTBASE is restored", late_pages[i], response);
    end
  endtask

  // RANDOM TRAFFIC
  task automatic test_random(input int seed);
    build_random_pool();
    for (int port = 0; port < 4; port++) begin
      rsp_ready_percent[port] = random_range(55, 100);
      sd_ready_percent[port] = random_range(55, 100);
    end
    ack_ready_percent = 70;
    for (int unit = 0; unit < 8; unit++) drain_latency[unit] = random_range(1, 40);
    u_fabric.latency_min = 2;
    u_fabric.latency_max = 60;
    u_fabric.ready_percent = 85;
    u_fabric.interleave = 1'b1;
    random_offer_percent = 70;
    random_inval_period = 250;
    random_modify_period = 700;
    next_random_inval = cycle + 200;
    next_random_modify = cycle + 300;
    traffic_mode = TRAFFIC_RANDOM;
    wait_cycles(12000);
    traffic_mode = TRAFFIC_NONE;
    $display("random seed %0d: %0d invalidations, %0d page-table changes", seed, random_invalidations, random_modifications);
  endtask
