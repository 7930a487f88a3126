-- Fussen-ATU lookup pipeline, cycle by cycle, for one set

const
  -- FIXES (run.sh clears one at a time and expects the named violation)
  FIX_FORWARD : true;           -- holder updates queued at H, merged and forwarded to probes and fills
  FIX_VICTIM_LATE : true;       -- victim picked at the fill's H from the flops
  FIX_MARKER : true;            -- kind-all shootdowns queued behind a marker at E
  FIX_WALK_RESTART : true;      -- a returned walk restarts too
  FIX_HELD_AT_H : true;         -- a checkout sets the held flop at H
  FIX_LIVE_VALID : true;        -- H uses the valid flops of its own cycle
  FIX_FILL_DUPLICATE : true;    -- a fill of a page already in the set answers like a hit
  FIX_EVICTION_HANDOFF : true;  -- an invalidation waits for an eviction of its page made before its clear
  FIX_BUFFERED_MATCH : true;    -- a buffered invalidation takes effect at acceptance

  -- SIZE
  UNITS : 2;                    -- unit u on port u
  WAYS : 2;
  PAGES : 2;                    -- both pages hash to the one set
  ENTRIES : 2;
  UPDATE_DEPTH : 2;
  SHOOTDOWN_DEPTH : 2;
  ACK_DEPTH : 2;
  MAX_VERSION : 1;
  MAX_INVALIDATIONS : 1;
  MAX_CHECKOUTS : 2;            -- per unit

type
  unit_t : 0..UNITS-1;
  way_t : 0..WAYS-1;
  page_t : 0..PAGES-1;
  entry_t : 0..ENTRIES-1;
  version_t : 0..MAX_VERSION;
  kind_t : enum { PAGE, ALL };
  op_kind_t : enum { NONE, CHECKOUT, RELEASE, FILL, PROBE, MARKER, SWEEP };
  outcome_t : enum { RESPOND, MISS, PARK, RESTART, DEFER, RELEASED, STALE };
  request_state_t : enum { IDLE, OFFERED, INFLIGHT, PARKED };
  walk_state_t : enum { WALK_IDLE, WALKING, RETURNED, FILLING };

  op_t : record
    kind : op_kind_t;
    unit : unit_t;
    page : page_t;
    entry : entry_t;
    version : version_t;
    -- read at R
    read_valid : array [way_t] of boolean;
    read_held : array [way_t] of boolean;
    read_page : array [way_t] of page_t;
    read_version : array [way_t] of version_t;
    read_holders : array [way_t] of array [unit_t] of boolean;
    -- decided at H
    outcome : outcome_t;
    way : way_t;
    holders : array [unit_t] of boolean;
    evict : boolean;
    duplicate : boolean;                  -- fill of a page already in the set
    evict_entry : entry_t;
    older : array [entry_t] of boolean;   -- passed H before that entry was allocated
  end;

  update_t : record
    way : way_t;
    page : page_t;
    unit : unit_t;
    set : boolean;
  end;

  response_t : record
    valid : boolean;
    ok : boolean;
    page : page_t;
    version : version_t;
    way : way_t;
    older : array [entry_t] of boolean;
  end;

  shootdown_t : record
    entry : entry_t;
    kind : kind_t;
    page : page_t;
    ahead : 0..1;                         -- responses that must leave first
  end;

  entry_state_t : record
    valid : boolean;
    invalidation : boolean;
    kind : kind_t;
    page : page_t;
    floor : array [page_t] of version_t;
    waiting : array [unit_t] of boolean;
    older : array [entry_t] of boolean;
    issued : boolean;                     -- probe or marker has entered A
    swept : boolean;                      -- sweep has entered A
    cleared : boolean;                    -- the clear is written
  end;

  way_state_t : record
    valid : boolean;
    held : boolean;
    page : page_t;
    version : version_t;
    tag : page_t;                         -- reverse-map tag check
    holders : array [unit_t] of boolean;  -- reverse-map word
  end;

  walk_t : record
    state : walk_state_t;
    page : page_t;
    unit : unit_t;
    version : version_t;
    victim : way_t;                       -- only without FIX_VICTIM_LATE
    victim_held : boolean;
  end;

  unit_state_t : record
    request : request_state_t;
    op : op_kind_t;
    page : page_t;
    has : array [page_t] of boolean;
    version : array [page_t] of version_t;
    handle : array [page_t] of way_t;
    acks : array [0..ACK_DEPTH-1] of entry_t;
    ack_count : 0..ACK_DEPTH;
    checkouts : 0..MAX_CHECKOUTS;
    response : response_t;                -- port response queue, one deep
    shootdowns : array [0..SHOOTDOWN_DEPTH-1] of shootdown_t;
    shootdown_count : 0..SHOOTDOWN_DEPTH;
  end;

var
  ways : array [way_t] of way_state_t;
  lru : way_t;
  stage_r : op_t;
  stage_h : op_t;
  stage_e : op_t;
  updates : array [0..UPDATE_DEPTH-1] of update_t;
  update_count : 0..UPDATE_DEPTH;
  entries : array [entry_t] of entry_state_t;
  walk : walk_t;
  units : array [unit_t] of unit_state_t;

  table_version : array [page_t] of version_t;
  accepted_floor : array [page_t] of version_t;
  offered : boolean;
  buffered : boolean;                     -- accepted, waiting for a free entry
  offered_kind : kind_t;
  offered_page : page_t;
  invalidations : 0..MAX_INVALIDATIONS;

-- HELPERS

function covers(kind : kind_t; page : page_t; q : page_t) : boolean;
begin
  return kind = ALL | page = q;
end;

-- Pending match at H, which also sees an invalidation waiting for an entry
function covering_entry(q : page_t) : boolean;
begin
  return (exists n : entry_t do
            entries[n].valid & covers(entries[n].kind, entries[n].page, q)
          end)
       | (FIX_BUFFERED_MATCH & buffered & covers(offered_kind, offered_page, q));
end;

function free_entry() : boolean;
begin
  return exists n : entry_t do !entries[n].valid end;
end;

function first_free_entry() : entry_t;
begin
  for n : entry_t do
    if !entries[n].valid then return n; end;
  end;
  error "no free entry";
end;

function is_lookup(kind : op_kind_t) : boolean;
begin
  return kind = CHECKOUT | kind = RELEASE;
end;

-- Prefer an invalid way, then a way without holders, then the LRU way.
function pick_victim(valid : array [way_t] of boolean; held : array [way_t] of boolean) : way_t;
begin
  if !valid[lru] then return lru; end;
  for w : way_t do
    if !valid[w] then return w; end;
  end;
  if !held[lru] then return lru; end;
  for w : way_t do
    if !held[w] then return w; end;
  end;
  return lru;
end;

procedure clear_op(var op : op_t);
begin
  undefine op;
  op.kind := NONE;
end;

procedure clear_way(w : way_t);
begin
  ways[w].valid := false;
  ways[w].held := false;
  undefine ways[w].page;
  undefine ways[w].version;
  undefine ways[w].tag;
  for u : unit_t do ways[w].holders[u] := false; end;
end;

procedure clear_entry(n : entry_t);
begin
  undefine entries[n];
  entries[n].valid := false;
end;

procedure merge_queued(w : way_t; var holders : array [unit_t] of boolean; page : page_t);
begin
  for i : 0..UPDATE_DEPTH-1 do
    if i < update_count & updates[i].way = w & updates[i].page = page then
      holders[updates[i].unit] := updates[i].set;
    end;
  end;
end;

procedure push_update(w : way_t; page : page_t; u : unit_t; set : boolean);
begin
  assert update_count < UPDATE_DEPTH "update queue overflow";
  updates[update_count].way := w;
  updates[update_count].page := page;
  updates[update_count].unit := u;
  updates[update_count].set := set;
  update_count := update_count + 1;
end;

procedure push_response(u : unit_t; ok : boolean; page : page_t; version : version_t; w : way_t);
begin
  assert !units[u].response.valid "response queue overflow";
  units[u].response.valid := true;
  units[u].response.ok := ok;
  units[u].response.page := page;
  if ok then
    units[u].response.version := version;
    units[u].response.way := w;
  else
    undefine units[u].response.version;
    undefine units[u].response.way;
  end;
  for n : entry_t do units[u].response.older[n] := false; end;
end;

procedure push_shootdown(u : unit_t; n : entry_t; kind : kind_t; page : page_t);
begin
  assert units[u].shootdown_count < SHOOTDOWN_DEPTH "shootdown queue overflow";
  alias s : units[u].shootdowns[units[u].shootdown_count] do
    s.entry := n;
    s.kind := kind;
    if kind = PAGE then s.page := page; else undefine s.page; end;
    if units[u].response.valid then s.ahead := 1; else s.ahead := 0; end;
  end;
  units[u].shootdown_count := units[u].shootdown_count + 1;
end;

procedure restart_walk(kind : kind_t; page : page_t);
begin
  if walk.state = WALKING | (walk.state = RETURNED & FIX_WALK_RESTART) then
    if covers(kind, page, walk.page) then
      walk.state := WALKING;
      undefine walk.version;
    end;
  end;
end;

procedure allocate_entry(n : entry_t; invalidation : boolean; kind : kind_t; page : page_t);
begin
  entries[n].valid := true;
  entries[n].invalidation := invalidation;
  entries[n].kind := kind;
  if kind = PAGE then entries[n].page := page; else undefine entries[n].page; end;
  for q : page_t do entries[n].floor[q] := table_version[q]; end;
  for u : unit_t do entries[n].waiting[u] := false; end;
  for m : entry_t do
    entries[n].older[m] := m != n & entries[m].valid & invalidation
      & (exists q : page_t do covers(kind, page, q) & covers(entries[m].kind, entries[m].page, q) end);
  end;
  entries[n].issued := false;
  entries[n].swept := false;
  entries[n].cleared := false;

  -- An eviction takes holders away from an invalidation of its page whose clear
  -- is not written yet, so that invalidation waits for the eviction too.
  if !invalidation & FIX_EVICTION_HANDOFF then
    for m : entry_t do
      if m != n & entries[m].valid & entries[m].invalidation & !entries[m].cleared
         & covers(entries[m].kind, entries[m].page, page) then
        entries[m].older[n] := true;
      end;
    end;
  end;
end;

-- CHECKS

procedure check_data(page : page_t; version : version_t);
begin
  assert version >= accepted_floor[page] "data: a translation older than an accepted invalidation was returned";
end;

procedure check_ownership(n : entry_t);
begin
  for q : page_t do
    if covers(entries[n].kind, entries[n].page, q) then
      for u : unit_t do
        assert !units[u].has[q] | units[u].version[q] >= entries[n].floor[q]
          "ownership: a unit holds a covered translation at the acknowledgment";
        assert !units[u].response.valid | !units[u].response.ok | units[u].response.page != q
               | units[u].response.version >= entries[n].floor[q]
          "ownership: a covered translation is still on its way at the acknowledgment";
      end;
      assert stage_e.kind != CHECKOUT | stage_e.outcome != RESPOND | stage_e.page != q
             | stage_e.read_version[stage_e.way] >= entries[n].floor[q]
        "ownership: a covered translation is still on its way at the acknowledgment";
    end;
  end;
end;

-- START

startstate
begin
  for w : way_t do clear_way(w); end;
  lru := 0;
  clear_op(stage_r);
  clear_op(stage_h);
  clear_op(stage_e);
  undefine updates;
  update_count := 0;
  for n : entry_t do clear_entry(n); end;
  undefine walk;
  walk.state := WALK_IDLE;
  for u : unit_t do
    undefine units[u];
    units[u].request := IDLE;
    for q : page_t do units[u].has[q] := false; end;
    units[u].ack_count := 0;
    units[u].checkouts := 0;
    units[u].response.valid := false;
    units[u].shootdown_count := 0;
  end;
  for q : page_t do
    table_version[q] := 0;
    accepted_floor[q] := 0;
  end;
  offered := false;
  buffered := false;
  undefine offered_kind;
  undefine offered_page;
  invalidations := 0;
end;

-- ENVIRONMENT

ruleset u : unit_t; q : page_t do
  rule "unit offers a checkout"
    units[u].request = IDLE & units[u].checkouts < MAX_CHECKOUTS
  ==>
  begin
    units[u].checkouts := units[u].checkouts + 1;
    units[u].request := OFFERED;
    units[u].op := CHECKOUT;
    units[u].page := q;
  end;

  rule "unit offers a release"
    units[u].request = IDLE & units[u].has[q]
  ==>
  begin
    units[u].request := OFFERED;
    units[u].op := RELEASE;
    units[u].page := q;
    units[u].has[q] := false;
    undefine units[u].version[q];
  end;
end;

ruleset u : unit_t do
  rule "unit takes a response"
    units[u].response.valid
  ==>
  begin
    alias r : units[u].response do
      assert units[u].request = INFLIGHT & units[u].page = r.page "unexpected response";
      assert (units[u].op = CHECKOUT) = r.ok | units[u].op = RELEASE "unexpected response";
      if r.ok then
        if !units[u].has[r.page] | r.version < units[u].version[r.page] then
          units[u].version[r.page] := r.version;
        end;
        units[u].has[r.page] := true;
        units[u].handle[r.page] := r.way;
      end;
      undefine r;
      r.valid := false;
    end;
    units[u].request := IDLE;
    undefine units[u].op;
    undefine units[u].page;
    for i : 0..SHOOTDOWN_DEPTH-1 do
      if i < units[u].shootdown_count then
        units[u].shootdowns[i].ahead := 0;
      end;
    end;
  end;

  rule "port delivers a shootdown"
    units[u].shootdown_count > 0 & units[u].shootdowns[0].ahead = 0
  ==>
  var s : shootdown_t;
  begin
    s := units[u].shootdowns[0];
    for i : 0..SHOOTDOWN_DEPTH-1 do
      if i + 1 < units[u].shootdown_count then
        units[u].shootdowns[i] := units[u].shootdowns[i + 1];
      else
        undefine units[u].shootdowns[i];
      end;
    end;
    units[u].shootdown_count := units[u].shootdown_count - 1;

    assert !units[u].response.valid | !units[u].response.older[s.entry]
      "order: a shootdown overtook an older response";

    for q : page_t do
      if covers(s.kind, s.page, q) then
        units[u].has[q] := false;
        undefine units[u].version[q];
      end;
    end;
    assert units[u].ack_count < ACK_DEPTH "drain acknowledgment overflow";
    units[u].acks[units[u].ack_count] := s.entry;
    units[u].ack_count := units[u].ack_count + 1;
  end;

  rule "unit sends a drain acknowledgment"
    units[u].ack_count > 0
  ==>
  var n : entry_t;
  begin
    n := units[u].acks[0];
    for i : 0..ACK_DEPTH-1 do
      if i + 1 < units[u].ack_count then
        units[u].acks[i] := units[u].acks[i + 1];
      else
        undefine units[u].acks[i];
      end;
    end;
    units[u].ack_count := units[u].ack_count - 1;
    assert entries[n].valid & entries[n].waiting[u] "unexpected drain acknowledgment";
    entries[n].waiting[u] := false;
  end;
end;

ruleset q : page_t; kind : kind_t do
  rule "source updates the page table and offers an invalidation"
    !offered & !buffered & invalidations < MAX_INVALIDATIONS & table_version[q] < MAX_VERSION
  ==>
  begin
    table_version[q] := table_version[q] + 1;
    offered := true;
    offered_kind := kind;
    offered_page := q;
    invalidations := invalidations + 1;
  end;
end;

rule "walk returns its group"
  walk.state = WALKING
==>
begin
  walk.state := RETURNED;
  walk.version := table_version[walk.page];
end;

-- CLOCK

-- Fill grants stand for the other walk slots' fills that compete for the write slot.
ruleset port : unit_t; fill_grant : boolean do
  rule "clock"
    !(walk.state = WALK_IDLE & stage_r.kind = NONE & stage_h.kind = NONE & stage_e.kind = NONE
      & update_count = 0 & !offered & !buffered
      & (forall n : entry_t do !entries[n].valid end)
      & (forall u : unit_t do units[u].request = IDLE | units[u].request = INFLIGHT end))
    & (port = 0 | units[port].request = OFFERED)
    & (fill_grant | walk.state = RETURNED)
  ==>
  var next : op_t;
      rmap_claimed : boolean;
      held_set : array [way_t] of boolean;
      new_updates : array [0..1] of update_t;
      new_update_count : 0..2;
      lookups_in_flight : 0..2;
      victim : way_t;
      n : entry_t;
      holders : array [unit_t] of boolean;
      chosen : boolean;
      hit : boolean;
      valid_flops : array [way_t] of boolean;
      held_flops : array [way_t] of boolean;
      remaining : array [0..UPDATE_DEPTH-1] of update_t;
      kept : 0..UPDATE_DEPTH;
      updated_way : way_t;
  begin
    clear_op(next);
    for w : way_t do held_set[w] := false; end;
    undefine new_updates;
    new_update_count := 0;

    -- A: arbitration from the state at the start of the cycle
    lookups_in_flight := 0;
    if is_lookup(stage_r.kind) | stage_r.kind = FILL then lookups_in_flight := lookups_in_flight + 1; end;
    if is_lookup(stage_h.kind) | stage_h.kind = FILL then lookups_in_flight := lookups_in_flight + 1; end;
    chosen := false;
    if stage_h.kind = FILL then
      -- slot kept free for the fill's SRAM write at E
      chosen := true;
    end;
    if !chosen & walk.state = RETURNED & fill_grant & lookups_in_flight + update_count < UPDATE_DEPTH then
      next.kind := FILL;
      next.unit := walk.unit;
      next.page := walk.page;
      next.version := walk.version;
      walk.state := FILLING;
      chosen := true;
    end;
    if !chosen then
      for m : entry_t do
        if !chosen & entries[m].valid & entries[m].invalidation then
          if !entries[m].issued & (entries[m].kind = PAGE | FIX_MARKER) then
            if entries[m].kind = PAGE then next.kind := PROBE; else next.kind := MARKER; end;
            next.entry := m;
            if entries[m].kind = PAGE then next.page := entries[m].page; end;
            entries[m].issued := true;
            chosen := true;
          elsif entries[m].kind = ALL & !entries[m].swept & (entries[m].issued | !FIX_MARKER) then
            next.kind := SWEEP;
            next.entry := m;
            entries[m].issued := true;
            entries[m].swept := true;
            chosen := true;
          end;
        end;
      end;
    end;
    if !chosen & lookups_in_flight + update_count < UPDATE_DEPTH then
      -- replays ahead of new requests
      for u : unit_t do
        if !chosen & units[u].request = PARKED & !covering_entry(units[u].page) & walk.state = WALK_IDLE then
          next.kind := units[u].op;
          next.unit := u;
          next.page := units[u].page;
          units[u].request := INFLIGHT;
          chosen := true;
        end;
      end;
      if !chosen & units[port].request = OFFERED then
        next.kind := units[port].op;
        next.unit := port;
        next.page := units[port].page;
        units[port].request := INFLIGHT;
        chosen := true;
      end;
    end;

    rmap_claimed := stage_r.kind = PROBE | stage_r.kind = FILL | stage_r.kind = SWEEP
                  | stage_e.kind = PROBE | stage_e.kind = FILL | stage_e.kind = SWEEP
                  | (!FIX_FORWARD & (is_lookup(stage_r.kind) | is_lookup(stage_e.kind)));

    -- R: way, reverse-map and flop reads
    if stage_r.kind != NONE then
      for w : way_t do
        stage_r.read_valid[w] := ways[w].valid;
        stage_r.read_held[w] := ways[w].held;
        if ways[w].valid then
          stage_r.read_page[w] := ways[w].page;
          stage_r.read_version[w] := ways[w].version;
        end;
        stage_r.read_holders[w] := ways[w].holders;
      end;
    end;

    -- H: hit decision, pending match, holder select, victim
    if stage_h.kind = CHECKOUT then
      if covering_entry(stage_h.page) then
        stage_h.outcome := PARK;
      else
        hit := false;
        for w : way_t do
          if !hit & stage_h.read_valid[w] & (ways[w].valid | !FIX_LIVE_VALID)
             & stage_h.read_page[w] = stage_h.page then
            hit := true;
            stage_h.way := w;
          end;
        end;
        if hit then
          stage_h.outcome := RESPOND;
          check_data(stage_h.page, stage_h.read_version[stage_h.way]);
          if FIX_HELD_AT_H then
            ways[stage_h.way].held := true;
            held_set[stage_h.way] := true;
          end;
          if FIX_FORWARD then
            new_updates[new_update_count].way := stage_h.way;
            new_updates[new_update_count].page := stage_h.page;
            new_updates[new_update_count].unit := stage_h.unit;
            new_updates[new_update_count].set := true;
            new_update_count := new_update_count + 1;
          end;
        else
          stage_h.outcome := MISS;
        end;
      end;
    elsif stage_h.kind = RELEASE then
      stage_h.way := units[stage_h.unit].handle[stage_h.page];
      if stage_h.read_valid[stage_h.way] & stage_h.read_page[stage_h.way] = stage_h.page then
        stage_h.outcome := RELEASED;
        if FIX_FORWARD then
          new_updates[new_update_count].way := stage_h.way;
          new_updates[new_update_count].page := stage_h.page;
          new_updates[new_update_count].unit := stage_h.unit;
          new_updates[new_update_count].set := false;
          new_update_count := new_update_count + 1;
        end;
      else
        stage_h.outcome := STALE;
      end;
    elsif stage_h.kind = FILL then
      stage_h.evict := false;
      stage_h.duplicate := false;
      hit := false;
      for w : way_t do
        if FIX_FILL_DUPLICATE & !hit & stage_h.read_valid[w] & ways[w].valid
           & stage_h.read_page[w] = stage_h.page then
          hit := true;
          stage_h.way := w;
        end;
      end;
      if covering_entry(stage_h.page) then
        stage_h.outcome := RESTART;
      elsif hit then
        -- the page was installed after this walk's miss: answer like a hit
        stage_h.outcome := RESPOND;
        stage_h.version := stage_h.read_version[stage_h.way];
        check_data(stage_h.page, stage_h.version);
        ways[stage_h.way].held := true;
        held_set[stage_h.way] := true;
        new_updates[new_update_count].way := stage_h.way;
        new_updates[new_update_count].page := stage_h.page;
        new_updates[new_update_count].unit := stage_h.unit;
        new_updates[new_update_count].set := true;
        new_update_count := new_update_count + 1;
        stage_h.duplicate := true;
      else
        if FIX_VICTIM_LATE then
          for w : way_t do
            valid_flops[w] := ways[w].valid;
            held_flops[w] := ways[w].held;
          end;
          victim := pick_victim(valid_flops, held_flops);
          stage_h.evict := ways[victim].valid & ways[victim].held;
        else
          victim := walk.victim;
          stage_h.evict := walk.victim_held & ways[victim].valid;
        end;
        stage_h.way := victim;
        if stage_h.evict & !free_entry() then
          stage_h.outcome := DEFER;
        else
          stage_h.outcome := RESPOND;
          check_data(stage_h.page, stage_h.version);
          if stage_h.evict then
            holders := stage_h.read_holders[victim];
            if FIX_FORWARD then merge_queued(victim, holders, ways[victim].page); end;
            stage_h.holders := holders;
            n := first_free_entry();
            stage_h.evict_entry := n;
            allocate_entry(n, false, PAGE, ways[victim].page);
          end;
          if FIX_LIVE_VALID then
            ways[victim].valid := false;
            ways[victim].held := false;
          end;
        end;
      end;
    elsif stage_h.kind = PROBE then
      hit := false;
      for w : way_t do
        if !hit & stage_h.read_valid[w] & stage_h.read_page[w] = stage_h.page then
          hit := true;
          stage_h.way := w;
        end;
      end;
      for u : unit_t do stage_h.holders[u] := false; end;
      if hit then
        holders := stage_h.read_holders[stage_h.way];
        if FIX_FORWARD then merge_queued(stage_h.way, holders, stage_h.page); end;
        stage_h.holders := holders;
        stage_h.outcome := RESPOND;
      else
        stage_h.outcome := MISS;
      end;
    end;

    -- REVERSE-MAP CONTROLLER in a cycle that no probe, fill or clear claims
    -- Every queued update of the head's entry is merged into one write, and an
    -- update lands only on a word whose tag check names its page.
    if FIX_FORWARD & !rmap_claimed & update_count > 0 then
      updated_way := updates[0].way;
      for i : 0..UPDATE_DEPTH-1 do
        if i < update_count & updates[i].way = updated_way then
          if ways[updated_way].valid & ways[updated_way].tag = updates[i].page then
            ways[updated_way].holders[updates[i].unit] := updates[i].set;
          end;
        end;
      end;
      if !held_set[updated_way] then
        ways[updated_way].held := ways[updated_way].valid & (exists u : unit_t do ways[updated_way].holders[u] end);
      end;
      kept := 0;
      undefine remaining;
      for i : 0..UPDATE_DEPTH-1 do
        if i < update_count & updates[i].way != updated_way then
          remaining[kept] := updates[i];
          kept := kept + 1;
        end;
      end;
      updates := remaining;
      update_count := kept;
    end;

    -- E: outcome
    switch stage_e.kind
    case CHECKOUT:
      if stage_e.outcome = RESPOND then
        push_response(stage_e.unit, true, stage_e.page, stage_e.read_version[stage_e.way], stage_e.way);
        lru := (stage_e.way + 1) % WAYS;
        if !FIX_FORWARD then
          -- without forwarding the word read at R is written back with this bit
          ways[stage_e.way].holders := stage_e.read_holders[stage_e.way];
          ways[stage_e.way].holders[stage_e.unit] := true;
          ways[stage_e.way].held := true;
        end;
      elsif stage_e.outcome = MISS & walk.state = WALK_IDLE then
        walk.state := WALKING;
        walk.page := stage_e.page;
        walk.unit := stage_e.unit;
        undefine walk.version;
        if !FIX_VICTIM_LATE then
          walk.victim := pick_victim(stage_e.read_valid, stage_e.read_held);
          walk.victim_held := stage_e.read_valid[walk.victim] & stage_e.read_held[walk.victim];
        end;
      else
        units[stage_e.unit].request := PARKED;
      end;
    case RELEASE:
      push_response(stage_e.unit, false, stage_e.page, 0, 0);
      if !FIX_FORWARD & stage_e.outcome = RELEASED then
        ways[stage_e.way].holders := stage_e.read_holders[stage_e.way];
        ways[stage_e.way].holders[stage_e.unit] := false;
        ways[stage_e.way].held := exists u : unit_t do ways[stage_e.way].holders[u] end;
      end;
    case FILL:
      if stage_e.outcome = RESTART then
        walk.state := WALKING;
        undefine walk.version;
      elsif stage_e.outcome = DEFER then
        walk.state := RETURNED;
      elsif stage_e.duplicate then
        lru := (stage_e.way + 1) % WAYS;
        push_response(stage_e.unit, true, stage_e.page, stage_e.version, stage_e.way);
        undefine walk;
        walk.state := WALK_IDLE;
      else
        if stage_e.evict then
          for u : unit_t do
            if stage_e.holders[u] then
              push_shootdown(u, stage_e.evict_entry, PAGE, entries[stage_e.evict_entry].page);
              entries[stage_e.evict_entry].waiting[u] := true;
            end;
          end;
          entries[stage_e.evict_entry].cleared := true;
        end;
        ways[stage_e.way].valid := true;
        ways[stage_e.way].held := true;
        ways[stage_e.way].page := stage_e.page;
        ways[stage_e.way].version := stage_e.version;
        ways[stage_e.way].tag := stage_e.page;
        for u : unit_t do ways[stage_e.way].holders[u] := u = stage_e.unit; end;
        lru := (stage_e.way + 1) % WAYS;
        push_response(stage_e.unit, true, stage_e.page, stage_e.version, stage_e.way);
        undefine walk;
        walk.state := WALK_IDLE;
      end;
    case PROBE:
      if stage_e.outcome = RESPOND then
        clear_way(stage_e.way);
        for u : unit_t do
          if stage_e.holders[u] then
            push_shootdown(u, stage_e.entry, PAGE, stage_e.page);
            entries[stage_e.entry].waiting[u] := true;
          end;
        end;
      end;
      entries[stage_e.entry].cleared := true;
    case MARKER:
      for u : unit_t do
        push_shootdown(u, stage_e.entry, ALL, 0);
        entries[stage_e.entry].waiting[u] := true;
      end;
    case SWEEP:
      for w : way_t do clear_way(w); end;
      entries[stage_e.entry].cleared := true;
    end;

    -- queue the updates decided at H behind the ones already queued
    for i : 0..1 do
      if i < new_update_count then
        push_update(new_updates[i].way, new_updates[i].page, new_updates[i].unit, new_updates[i].set);
      end;
    end;

    -- advance
    stage_e := stage_h;
    stage_h := stage_r;
    stage_r := next;

    -- INVALIDATION ACCEPTED at the end of the cycle into the input buffer, which
    -- passes it to a free entry at the same edge
    if offered then
      for q : page_t do
        if covers(offered_kind, offered_page, q) then
          accepted_floor[q] := table_version[q];
        end;
      end;
      if FIX_BUFFERED_MATCH then
        restart_walk(offered_kind, offered_page);
      end;
      offered := false;
      buffered := true;
    end;
    if buffered & free_entry() then
      n := first_free_entry();
      allocate_entry(n, true, offered_kind, offered_page);
      if offered_kind = ALL & !FIX_MARKER then
        for u : unit_t do
          push_shootdown(u, n, ALL, 0);
          entries[n].waiting[u] := true;
        end;
      end;
      if !FIX_BUFFERED_MATCH then
        restart_walk(offered_kind, offered_page);
      end;
      if stage_e.kind != NONE then stage_e.older[n] := true; end;
      for u : unit_t do
        if units[u].response.valid then units[u].response.older[n] := true; end;
      end;
      buffered := false;
      undefine offered_kind;
      undefine offered_page;
    end;

    -- RETIRE
    for m : entry_t do
      if entries[m].valid & entries[m].cleared
         & (forall u : unit_t do !entries[m].waiting[u] end)
         & (forall k : entry_t do !entries[m].older[k] end) then
        if entries[m].invalidation then check_ownership(m); end;
        for k : entry_t do
          if entries[k].valid then entries[k].older[m] := false; end;
        end;
        for u : unit_t do
          if units[u].response.valid then units[u].response.older[m] := false; end;
        end;
        clear_entry(m);
      end;
    end;
  end;
end;

-- PROPERTIES

liveness "every request is answered and every invalidation acknowledged"
  !offered & !buffered & walk.state = WALK_IDLE
  & (forall n : entry_t do !entries[n].valid end)
  & (forall u : unit_t do units[u].request = IDLE end);
