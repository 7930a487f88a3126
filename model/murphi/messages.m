-- Fussen-ATU checkout, invalidation, drain and reset protocol at the message level

const
  -- FIXES (run.sh clears one at a time and expects the named violation)
  FIX_SHOOTDOWN_ORDER : true;   -- shootdown held behind the port's older responses
  FIX_RESET_SHOOTDOWN : true;   -- reset shootdown 15 and its drains before the ports open
  FIX_RESET_ACK_NUMBER : true;  -- only number 15 counts as a reset drain acknowledgment
  FIX_GENERATION : true;        -- fabric beats of a read issued before the reset are dropped
  FIX_EVICTION : true;          -- a held victim leaves through an eviction entry
  FIX_OLDER_PENDING : true;     -- an invalidation waits for older pending entries of its page
  FIX_RELEASE_ALL : true;       -- a release ends every checkout of the page by the unit
  FIX_PARITY_WIDEN : true;      -- a cleared entry with a tag parity error is shot down as kind all
  FIX_WIDENED_ENTRY : true;     -- an entry widened to kind all is matched as kind all
  FIX_WALK_RESTART : true;      -- a walk restarts in any state until its fill
  FIX_WIDEN_YOUNGER : true;     -- a widened entry is waited for by younger invalidations too
  FIX_OWED_READ : true;         -- a slot owed a read from before a reset drops its beats
  FIX_BUFFERED_MATCH : true;    -- a buffered invalidation takes effect at acceptance
  FIX_OLDEST_FIRST : true;      -- probes and sweeps are served in order of acceptance
  FIX_EVICTION_HANDOFF : true;  -- an invalidation waits for an eviction made before its probe
  FIX_SWEEP_PARITY : true;      -- a held way with a tag parity error met during a sweep gets an error clear

  -- SIZE
  PORTS : 2;
  UNITS_PER_PORT : 1;
  UNITS : PORTS * UNITS_PER_PORT;
  PAGES : 2;                    -- both pages hash to the one set, each in a context of its own
  ENTRIES : 2;                  -- pending-invalidation entries
  INPUT_DEPTH : 2;              -- invalidations waiting for a free entry
  RESET_NUMBER : 15;
  RESPONSE_DEPTH : 2;
  SHOOTDOWN_DEPTH : 3;
  ACK_DEPTH : 4;
  MAX_VERSION : 1;
  MAX_INVALIDATIONS : 2;
  MAX_RESETS : 1;
  FABRIC_DEPTH : MAX_RESETS + 1;
  MAX_ERRORS : 1;
  MAX_CHECKOUTS : 2;            -- per unit
  CONTEXT_SWEEPS : false;       -- the source also sends context invalidations

type
  unit_t : 0..UNITS-1;
  port_t : 0..PORTS-1;
  page_t : 0..PAGES-1;
  entry_t : 0..ENTRIES-1;
  number_t : 0..RESET_NUMBER;
  version_t : 0..MAX_VERSION;
  kind_t : enum { PAGE, CONTEXT, ALL };
  status_t : enum { OK, RELEASED, STALE };
  op_t : enum { CHECKOUT, RELEASE };
  request_state_t : enum { IDLE, OFFERED, TAKEN };
  walk_state_t : enum { WALK_IDLE, WALK_READ, WALK_RETURNED };
  phase_t : enum { RUNNING, RESET_WAIT };

  copy_t : record
    count : 0..2;               -- checkouts answered since the unit last let go of the page
    version : version_t;        -- oldest version held
  end;

  unit_state_t : record
    request : request_state_t;
    op : op_t;
    page : page_t;
    copies : array [page_t] of copy_t;
    acks : array [0..ACK_DEPTH-1] of number_t;
    ack_count : 0..ACK_DEPTH;
    checkouts : 0..MAX_CHECKOUTS;
  end;

  response_t : record
    unit : unit_t;
    status : status_t;
    page : page_t;
    version : version_t;
    older : array [entry_t] of boolean;   -- looked up before that entry was allocated
  end;

  shootdown_t : record
    number : number_t;
    kind : kind_t;
    page : page_t;
    units : array [unit_t] of boolean;
    ahead : 0..RESPONSE_DEPTH;            -- responses that must leave first
  end;

  port_state_t : record
    responses : array [0..RESPONSE_DEPTH-1] of response_t;
    response_count : 0..RESPONSE_DEPTH;
    shootdowns : array [0..SHOOTDOWN_DEPTH-1] of shootdown_t;
    shootdown_count : 0..SHOOTDOWN_DEPTH;
  end;

  buffered_t : record
    kind : kind_t;
    page : page_t;
    floor : array [page_t] of version_t;  -- page-table versions when accepted
  end;

  entry_state_t : record
    valid : boolean;
    invalidation : boolean;               -- false for an eviction
    kind : kind_t;
    page : page_t;
    floor : array [page_t] of version_t;
    probed : boolean;                     -- probe or sweep done, shootdowns sent
    waiting : array [unit_t] of boolean;
    older : array [entry_t] of boolean;   -- entries it waits for
    after : array [entry_t] of boolean;   -- allocated after that entry, until its probe
  end;

  way_t : record
    valid : boolean;
    page : page_t;
    version : version_t;
    parity_error : boolean;
    holders : array [unit_t] of boolean;
  end;

  walk_t : record
    state : walk_state_t;
    page : page_t;
    unit : unit_t;
    version : version_t;
    stale : boolean;                      -- restarted while its read is outstanding
    owed : boolean;                       -- a read from before a reset is outstanding
  end;

  fabric_read_t : record
    generation : boolean;
    page : page_t;
    served : boolean;
    version : version_t;
    before_reset : boolean;               -- issued before a core reset (checks only)
  end;

var
  -- BLOCK
  phase : phase_t;
  generation : boolean;
  way : way_t;
  entries : array [entry_t] of entry_state_t;
  buffer : array [0..INPUT_DEPTH-1] of buffered_t;
  buffer_count : 0..INPUT_DEPTH;
  walk : walk_t;
  ports : array [port_t] of port_state_t;
  reset_waiting : array [unit_t] of boolean;

  -- ENVIRONMENT
  units : array [unit_t] of unit_state_t;
  fabric : array [0..FABRIC_DEPTH-1] of fabric_read_t;
  fabric_count : 0..FABRIC_DEPTH;
  table_version : array [page_t] of version_t;
  accepted_floor : array [page_t] of version_t;
  offered : boolean;
  offered_kind : kind_t;
  offered_page : page_t;
  invalidations : 0..MAX_INVALIDATIONS;
  resets : 0..MAX_RESETS;
  errors : 0..MAX_ERRORS;

-- HELPERS

function port_of(u : unit_t) : port_t;
begin
  return u / UNITS_PER_PORT;
end;

function covers(kind : kind_t; page : page_t; q : page_t) : boolean;
begin
  return kind = ALL | page = q;
end;

function any_holder() : boolean;
begin
  return exists u : unit_t do way.holders[u] end;
end;

-- One flipped bit makes the tag read as the other page's context.
function way_tag() : page_t;
begin
  if way.parity_error then
    return PAGES - 1 - way.page;
  end;
  return way.page;
end;

function overlaps(kind_a : kind_t; page_a : page_t; kind_b : kind_t; page_b : page_t) : boolean;
begin
  return exists q : page_t do covers(kind_a, page_a, q) & covers(kind_b, page_b, q) end;
end;

-- Pending match, which also sees the invalidations waiting for an entry
function covering_entry(q : page_t) : boolean;
begin
  return (exists n : entry_t do
            entries[n].valid & covers(entries[n].kind, entries[n].page, q)
          end)
       | (FIX_BUFFERED_MATCH & exists i : 0..INPUT_DEPTH-1 do
            i < buffer_count & covers(buffer[i].kind, buffer[i].page, q)
          end);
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

procedure clear_way();
begin
  way.valid := false;
  way.parity_error := false;
  undefine way.page;
  undefine way.version;
  for u : unit_t do way.holders[u] := false; end;
end;

procedure clear_entry(n : entry_t);
begin
  entries[n].valid := false;
  undefine entries[n].invalidation;
  undefine entries[n].kind;
  undefine entries[n].page;
  undefine entries[n].floor;
  undefine entries[n].probed;
  for u : unit_t do entries[n].waiting[u] := false; end;
  for m : entry_t do
    entries[n].older[m] := false;
    entries[n].after[m] := false;
  end;
end;

procedure push_response(u : unit_t; status : status_t; page : page_t; version : version_t);
var p : port_t;
    r : response_t;
begin
  p := port_of(u);
  assert ports[p].response_count < RESPONSE_DEPTH "response queue overflow";
  r.unit := u;
  r.status := status;
  r.page := page;
  if status = OK then r.version := version; else undefine r.version; end;
  for n : entry_t do r.older[n] := false; end;
  ports[p].responses[ports[p].response_count] := r;
  ports[p].response_count := ports[p].response_count + 1;
end;

procedure push_shootdown(p : port_t; number : number_t; kind : kind_t; page : page_t;
                         targets : array [unit_t] of boolean);
var s : shootdown_t;
begin
  assert ports[p].shootdown_count < SHOOTDOWN_DEPTH "shootdown queue overflow";
  s.number := number;
  s.kind := kind;
  if kind != ALL then s.page := page; else undefine s.page; end;
  for u : unit_t do s.units[u] := targets[u] & port_of(u) = p; end;
  s.ahead := ports[p].response_count;
  ports[p].shootdowns[ports[p].shootdown_count] := s;
  ports[p].shootdown_count := ports[p].shootdown_count + 1;
end;

procedure push_fabric_read(page : page_t);
begin
  assert fabric_count < FABRIC_DEPTH "fabric read overflow";
  fabric[fabric_count].generation := generation;
  fabric[fabric_count].page := page;
  fabric[fabric_count].served := false;
  undefine fabric[fabric_count].version;
  fabric[fabric_count].before_reset := false;
  fabric_count := fabric_count + 1;
end;

-- Queued responses looked up before the entry existed count as older than it.
procedure allocate_entry(n : entry_t; invalidation : boolean; kind : kind_t; page : page_t);
begin
  entries[n].valid := true;
  entries[n].invalidation := invalidation;
  entries[n].kind := kind;
  if kind != ALL then entries[n].page := page; else undefine entries[n].page; end;
  undefine entries[n].floor;
  entries[n].probed := !invalidation;
  for u : unit_t do entries[n].waiting[u] := false; end;
  for m : entry_t do
    entries[n].older[m] := m != n & entries[m].valid & invalidation & FIX_OLDER_PENDING
      & overlaps(kind, page, entries[m].kind, entries[m].page);
    entries[n].after[m] := m != n & entries[m].valid & !entries[m].probed;
  end;

  for p : port_t do
    for i : 0..RESPONSE_DEPTH-1 do
      if i < ports[p].response_count then
        ports[p].responses[i].older[n] := true;
      end;
    end;
  end;
end;

procedure send_shootdowns(n : entry_t; kind : kind_t; page : page_t; targets : array [unit_t] of boolean);
begin
  for u : unit_t do entries[n].waiting[u] := targets[u]; end;
  for p : port_t do
    if exists u : unit_t do targets[u] & port_of(u) = p end then
      push_shootdown(p, n, kind, page, targets);
    end;
  end;
end;

procedure tell_walker(kind : kind_t; page : page_t);
begin
  if walk.state != WALK_IDLE & covers(kind, page, walk.page) then
    if walk.state = WALK_READ then
      walk.stale := true;
    elsif FIX_WALK_RESTART then
      walk.state := WALK_READ;
      undefine walk.version;
      push_fabric_read(walk.page);
    end;
  end;
end;

-- PROBES
-- A probe treats a way with a tag parity error as a match. Kind context stands for the context,
-- partition and large-page sweeps, and kind all for the all-kind sweep. Both send their marker's
-- shootdowns to every unit in the step of the sweep.

function next_to_probe(n : entry_t) : boolean;
begin
  return !(exists m : entry_t do
             m != n & entries[m].valid & entries[m].invalidation & !entries[m].probed
             & ((FIX_OLDEST_FIRST & entries[n].after[m]) | (!FIX_OLDEST_FIRST & m < n))
           end);
end;

-- ERROR CLEARS

-- A sweep runs from the time it is next to be served until it retires, which stands for
-- its steps over the other sets.
function sweep_running() : boolean;
begin
  return exists n : entry_t do
           entries[n].valid & entries[n].invalidation & entries[n].kind = CONTEXT
           & (entries[n].probed | next_to_probe(n))
         end;
end;

-- With the table full the way stays, and the next reader during a sweep tries again.
procedure clear_parity_way();
var c : entry_t;
    everyone : array [unit_t] of boolean;
begin
  if free_entry() then
    c := first_free_entry();
    allocate_entry(c, false, ALL, way.page);
    for k : entry_t do
      if k != c & entries[k].valid & entries[k].invalidation then
        entries[k].older[c] := true;
      end;
    end;
    for v : unit_t do everyone[v] := true; end;
    send_shootdowns(c, ALL, 0, everyone);
    clear_way();
  end;
end;

-- Checkouts, releases, fills and sweep steps. A probe widens its own entry instead.
procedure read_during_sweep();
begin
  if FIX_SWEEP_PARITY & way.valid & way.parity_error & any_holder() & sweep_running() then
    clear_parity_way();
  end;
end;

procedure widen(n : entry_t);
begin
  if FIX_WIDENED_ENTRY then
    entries[n].kind := ALL;
  end;
  if FIX_WIDEN_YOUNGER then
    for m : entry_t do
      if entries[m].valid & entries[m].invalidation & entries[m].after[n] then
        entries[m].older[n] := true;
      end;
    end;
  end;
end;

procedure probe(n : entry_t);
var targets : array [unit_t] of boolean;
    kind : kind_t;
begin
  kind := entries[n].kind;
  for v : unit_t do targets[v] := false; end;
  if kind = ALL then
    for v : unit_t do targets[v] := true; end;
    clear_way();
  elsif kind = CONTEXT then
    for v : unit_t do targets[v] := true; end;
    if way.valid & way.parity_error & any_holder() & FIX_SWEEP_PARITY then
      clear_parity_way();
    elsif way.valid & ((way.parity_error & !any_holder()) | way_tag() = entries[n].page) then
      clear_way();
    end;
  elsif way.valid & (way.page = entries[n].page | way.parity_error) then
    if way.parity_error & FIX_PARITY_WIDEN then
      kind := ALL;
      widen(n);
    end;
    for v : unit_t do targets[v] := way.holders[v]; end;
    clear_way();
  end;
  entries[n].probed := true;
  for m : entry_t do entries[m].after[n] := false; end;
  send_shootdowns(n, kind, entries[n].page, targets);
  if entries[n].kind = ALL then
    undefine entries[n].page;
  end;
end;

-- Only releases and deliveries can happen between the allocation of an all-kind entry
-- and its sweep, so it sweeps at once when no older probe is due.
procedure allocate_invalidation(kind : kind_t; page : page_t; floor : array [page_t] of version_t);
var n : entry_t;
begin
  n := first_free_entry();
  allocate_entry(n, true, kind, page);
  entries[n].floor := floor;
  if !FIX_BUFFERED_MATCH then
    tell_walker(kind, page);
  end;
  if kind = ALL & next_to_probe(n) then
    probe(n);
  end;
end;

-- CHECKS

procedure check_data(page : page_t; version : version_t);
begin
  assert version >= accepted_floor[page] "data: a translation older than an accepted invalidation was returned";
end;

-- The pages that the request itself covers have a floor, whatever its entry was widened to.
procedure check_ownership(n : entry_t);
begin
  for q : page_t do
    if !isundefined(entries[n].floor[q]) then
      for u : unit_t do
        assert units[u].copies[q].count = 0 | units[u].copies[q].version >= entries[n].floor[q]
          "ownership: a unit holds a covered translation at the acknowledgment";
      end;
      for p : port_t do
        for i : 0..RESPONSE_DEPTH-1 do
          if i < ports[p].response_count then
            assert ports[p].responses[i].status != OK | ports[p].responses[i].page != q
                   | ports[p].responses[i].version >= entries[n].floor[q]
              "ownership: a covered translation is still on its way at the acknowledgment";
          end;
        end;
      end;
    end;
  end;
end;

-- START

startstate
begin
  phase := RUNNING;
  generation := false;
  clear_way();
  for n : entry_t do clear_entry(n); end;
  undefine buffer;
  buffer_count := 0;
  walk.state := WALK_IDLE;
  undefine walk.page;
  undefine walk.unit;
  undefine walk.version;
  walk.stale := false;
  walk.owed := false;
  for p : port_t do
    undefine ports[p].responses;
    ports[p].response_count := 0;
    undefine ports[p].shootdowns;
    ports[p].shootdown_count := 0;
  end;
  for u : unit_t do
    reset_waiting[u] := false;
    units[u].request := IDLE;
    undefine units[u].op;
    undefine units[u].page;
    for q : page_t do
      units[u].copies[q].count := 0;
      undefine units[u].copies[q].version;
    end;
    undefine units[u].acks;
    units[u].ack_count := 0;
    units[u].checkouts := 0;
  end;
  undefine fabric;
  fabric_count := 0;
  for q : page_t do
    table_version[q] := 0;
    accepted_floor[q] := 0;
  end;
  offered := false;
  undefine offered_kind;
  undefine offered_page;
  invalidations := 0;
  resets := 0;
  errors := 0;
end;

-- UNITS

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

  -- The unit stops using the page when it sends the release.
  rule "unit offers a release"
    units[u].request = IDLE & units[u].copies[q].count > 0
  ==>
  begin
    units[u].request := OFFERED;
    units[u].op := RELEASE;
    units[u].page := q;
    if FIX_RELEASE_ALL then
      units[u].copies[q].count := 0;
    else
      units[u].copies[q].count := units[u].copies[q].count - 1;
    end;
    if units[u].copies[q].count = 0 then
      undefine units[u].copies[q].version;
    end;
  end;
end;

ruleset u : unit_t do
  rule "unit sends a drain acknowledgment"
    units[u].ack_count > 0
  ==>
  var number : number_t;
  begin
    number := units[u].acks[0];
    for i : 0..ACK_DEPTH-1 do
      if i + 1 < units[u].ack_count then
        units[u].acks[i] := units[u].acks[i + 1];
      else
        undefine units[u].acks[i];
      end;
    end;
    units[u].ack_count := units[u].ack_count - 1;

    if phase = RESET_WAIT then
      if number = RESET_NUMBER then
        assert reset_waiting[u] "unexpected drain acknowledgment 15";
        reset_waiting[u] := false;
      elsif !FIX_RESET_ACK_NUMBER then
        reset_waiting[u] := false;
      end;
      if forall v : unit_t do !reset_waiting[v] end then
        phase := RUNNING;
      end;
    else
      -- Without the reset shootdown nothing tells a drain acknowledgment from before
      -- the reset apart, so that design ignores one for an idle entry.
      if FIX_RESET_SHOOTDOWN | (number < ENTRIES & entries[number].valid) then
        assert number < ENTRIES "unexpected drain acknowledgment";
        assert entries[number].valid & entries[number].waiting[u] "unexpected drain acknowledgment";
        entries[number].waiting[u] := false;
      end;
    end;
  end;
end;

ruleset p : port_t do
  rule "port delivers a response"
    ports[p].response_count > 0
  ==>
  var r : response_t;
  begin
    r := ports[p].responses[0];
    for i : 0..RESPONSE_DEPTH-1 do
      if i + 1 < ports[p].response_count then
        ports[p].responses[i] := ports[p].responses[i + 1];
      else
        undefine ports[p].responses[i];
      end;
    end;
    ports[p].response_count := ports[p].response_count - 1;
    for i : 0..SHOOTDOWN_DEPTH-1 do
      if i < ports[p].shootdown_count & ports[p].shootdowns[i].ahead > 0 then
        ports[p].shootdowns[i].ahead := ports[p].shootdowns[i].ahead - 1;
      end;
    end;

    alias unit : units[r.unit] do
      assert unit.request = TAKEN "unexpected response";
      assert (unit.op = CHECKOUT) = (r.status = OK) "unexpected response";
      assert unit.page = r.page "unexpected response";
      unit.request := IDLE;
      undefine unit.op;
      undefine unit.page;
      if r.status = OK then
        if unit.copies[r.page].count = 0 then
          unit.copies[r.page].version := r.version;
        elsif r.version < unit.copies[r.page].version then
          unit.copies[r.page].version := r.version;
        end;
        if unit.copies[r.page].count < 2 & !(FIX_RELEASE_ALL & unit.copies[r.page].count = 1) then
          unit.copies[r.page].count := unit.copies[r.page].count + 1;
        end;
      end;
    end;
  end;

  rule "port delivers a shootdown"
    ports[p].shootdown_count > 0 & (!FIX_SHOOTDOWN_ORDER | ports[p].shootdowns[0].ahead = 0)
  ==>
  var s : shootdown_t;
  begin
    s := ports[p].shootdowns[0];
    for i : 0..SHOOTDOWN_DEPTH-1 do
      if i + 1 < ports[p].shootdown_count then
        ports[p].shootdowns[i] := ports[p].shootdowns[i + 1];
      else
        undefine ports[p].shootdowns[i];
      end;
    end;
    ports[p].shootdown_count := ports[p].shootdown_count - 1;

    if s.number != RESET_NUMBER then
      for i : 0..RESPONSE_DEPTH-1 do
        if i < ports[p].response_count then
          assert !ports[p].responses[i].older[s.number] "order: a shootdown overtook an older response";
        end;
      end;
    end;

    for u : unit_t do
      if s.units[u] then
        for q : page_t do
          if covers(s.kind, s.page, q) then
            units[u].copies[q].count := 0;
            undefine units[u].copies[q].version;
          end;
        end;
        assert units[u].ack_count < ACK_DEPTH "drain acknowledgment overflow";
        units[u].acks[units[u].ack_count] := s.number;
        units[u].ack_count := units[u].ack_count + 1;
      end;
    end;
  end;
end;

-- INVALIDATION SOURCE

ruleset q : page_t; kind : kind_t do
  rule "source updates the page table and offers an invalidation"
    !offered & invalidations < MAX_INVALIDATIONS & table_version[q] < MAX_VERSION
    & (kind != CONTEXT | CONTEXT_SWEEPS)
  ==>
  begin
    table_version[q] := table_version[q] + 1;
    offered := true;
    offered_kind := kind;
    offered_page := q;
    invalidations := invalidations + 1;
  end;
end;

-- FABRIC

rule "fabric serves a read"
  fabric_count > 0 & !fabric[fabric_count - 1].served
==>
var i : 0..FABRIC_DEPTH-1;
begin
  -- reads are served in order, so the oldest unserved one is the first with served clear
  i := 0;
  while fabric[i].served do i := i + 1; end;
  fabric[i].served := true;
  fabric[i].version := table_version[fabric[i].page];
end;

rule "block takes a fabric beat"
  fabric_count > 0 & fabric[0].served
==>
var beat : fabric_read_t;
begin
  beat := fabric[0];
  for i : 0..FABRIC_DEPTH-1 do
    if i + 1 < fabric_count then
      fabric[i] := fabric[i + 1];
    else
      undefine fabric[i];
    end;
  end;
  fabric_count := fabric_count - 1;

  -- While the slot is owed a read from before a reset it takes no walk, so every beat it gets is that read's.
  if FIX_GENERATION & (beat.generation != generation | walk.owed) then
    walk.owed := false;
  else
    assert !beat.before_reset "unexpected fabric beat from before a reset";
    assert walk.state = WALK_READ "unexpected fabric beat";
    if walk.stale then
      walk.stale := false;
      push_fabric_read(walk.page);
    else
      walk.state := WALK_RETURNED;
      walk.version := beat.version;
    end;
  end;
end;

-- BLOCK

ruleset u : unit_t do
  rule "block takes a checkout"
    phase = RUNNING & units[u].request = OFFERED & units[u].op = CHECKOUT
    & !covering_entry(units[u].page)
    & ((way.valid & way.page = units[u].page & !way.parity_error) | (walk.state = WALK_IDLE & !walk.owed))
  ==>
  var q : page_t;
  begin
    q := units[u].page;
    units[u].request := TAKEN;
    read_during_sweep();
    if way.valid & way.page = q & !way.parity_error then
      check_data(q, way.version);
      way.holders[u] := true;
      push_response(u, OK, q, way.version);
    else
      walk.state := WALK_READ;
      walk.page := q;
      walk.unit := u;
      walk.stale := false;
      push_fabric_read(q);
    end;
  end;

  -- The handle names the one way; the reverse-map tag check tells a stale release.
  rule "block takes a release"
    phase = RUNNING & units[u].request = OFFERED & units[u].op = RELEASE
  ==>
  var q : page_t;
  begin
    q := units[u].page;
    units[u].request := TAKEN;
    if way.valid & way.page = q then
      way.holders[u] := false;
      push_response(u, RELEASED, q, 0);
    else
      push_response(u, STALE, q, 0);
    end;
    read_during_sweep();
  end;
end;

rule "block fills"
  phase = RUNNING & walk.state = WALK_RETURNED
  & (!FIX_EVICTION | !way.valid | !any_holder() | free_entry())
==>
var targets : array [unit_t] of boolean;
    kind : kind_t;
    n : entry_t;
begin
  read_during_sweep();
  if covering_entry(walk.page) then
    walk.state := WALK_READ;
    undefine walk.version;
    push_fabric_read(walk.page);
  else
    if way.valid & any_holder() & FIX_EVICTION then
      n := first_free_entry();
      if way.parity_error & FIX_PARITY_WIDEN then kind := ALL; else kind := PAGE; end;
      for v : unit_t do targets[v] := way.holders[v]; end;
      allocate_entry(n, false, kind, way.page);
      send_shootdowns(n, kind, way.page, targets);

      -- The eviction takes the holders away from invalidations not yet probed.
      if FIX_EVICTION_HANDOFF then
        for m : entry_t do
          if entries[m].valid & entries[m].invalidation & !entries[m].probed
             & overlaps(kind, way.page, entries[m].kind, entries[m].page) then
            entries[m].older[n] := true;
          end;
        end;
      end;
    end;
    check_data(walk.page, walk.version);
    clear_way();
    way.valid := true;
    way.page := walk.page;
    way.version := walk.version;
    way.holders[walk.unit] := true;
    push_response(walk.unit, OK, walk.page, walk.version);
    walk.state := WALK_IDLE;
    undefine walk.page;
    undefine walk.unit;
    undefine walk.version;
  end;
end;

rule "block accepts an invalidation"
  phase = RUNNING & offered & buffer_count < INPUT_DEPTH
==>
var floor : array [page_t] of version_t;
begin
  for q : page_t do
    if covers(offered_kind, offered_page, q) then
      floor[q] := table_version[q];
      accepted_floor[q] := table_version[q];
    else
      undefine floor[q];
    end;
  end;
  if FIX_BUFFERED_MATCH then
    tell_walker(offered_kind, offered_page);
  end;

  if buffer_count = 0 & free_entry() then
    allocate_invalidation(offered_kind, offered_page, floor);
  else
    buffer[buffer_count].kind := offered_kind;
    if offered_kind != ALL then buffer[buffer_count].page := offered_page; end;
    buffer[buffer_count].floor := floor;
    buffer_count := buffer_count + 1;
  end;
  offered := false;
  undefine offered_kind;
  undefine offered_page;
end;

rule "block allocates an entry to a buffered invalidation"
  phase = RUNNING & buffer_count > 0 & free_entry()
==>
begin
  allocate_invalidation(buffer[0].kind, buffer[0].page, buffer[0].floor);
  for i : 0..INPUT_DEPTH-1 do
    if i + 1 < buffer_count then
      buffer[i] := buffer[i + 1];
    else
      undefine buffer[i];
    end;
  end;
  buffer_count := buffer_count - 1;
end;

ruleset n : entry_t do
  rule "block probes for a pending invalidation"
    entries[n].valid & entries[n].invalidation & !entries[n].probed & next_to_probe(n)
  ==>
  begin
    probe(n);
  end;
end;

ruleset n : entry_t do
  rule "block retires a pending entry"
    entries[n].valid & entries[n].probed
    & (forall u : unit_t do !entries[n].waiting[u] end)
    & (forall m : entry_t do !entries[n].older[m] end)
  ==>
  begin
    if entries[n].invalidation then
      check_ownership(n);
    end;
    for m : entry_t do entries[m].older[n] := false; end;
    for p : port_t do
      for i : 0..RESPONSE_DEPTH-1 do
        if i < ports[p].response_count then
          ports[p].responses[i].older[n] := false;
        end;
      end;
    end;
    clear_entry(n);
  end;
end;

rule "parity error in a held way"
  errors < MAX_ERRORS & way.valid & any_holder() & !way.parity_error
==>
begin
  way.parity_error := true;
  errors := errors + 1;
end;

-- Requests and invalidations in flight are lost; the invalidation source is reset too.
rule "core reset"
  resets < MAX_RESETS & phase = RUNNING
==>
var everyone : array [unit_t] of boolean;
begin
  resets := resets + 1;
  if FIX_GENERATION then
    generation := !generation;
    if FIX_OWED_READ & walk.state = WALK_READ then
      walk.owed := true;
    end;
  end;
  for i : 0..FABRIC_DEPTH-1 do
    if i < fabric_count then
      fabric[i].before_reset := true;
    end;
  end;
  clear_way();
  for n : entry_t do clear_entry(n); end;
  undefine buffer;
  buffer_count := 0;
  walk.state := WALK_IDLE;
  undefine walk.page;
  undefine walk.unit;
  undefine walk.version;
  walk.stale := false;
  for p : port_t do
    undefine ports[p].responses;
    ports[p].response_count := 0;
    undefine ports[p].shootdowns;
    ports[p].shootdown_count := 0;
  end;
  for u : unit_t do
    units[u].request := IDLE;
    undefine units[u].op;
    undefine units[u].page;
  end;
  offered := false;
  undefine offered_kind;
  undefine offered_page;

  if FIX_RESET_SHOOTDOWN then
    phase := RESET_WAIT;
    for u : unit_t do
      everyone[u] := true;
      reset_waiting[u] := true;
    end;
    for p : port_t do
      push_shootdown(p, RESET_NUMBER, ALL, 0, everyone);
    end;
  else
    phase := RUNNING;
  end;
end;

-- PROPERTIES

-- With every budget spent, a state without this rule enabled is a deadlock.
rule "quiescent"
  phase = RUNNING & !offered & buffer_count = 0 & walk.state = WALK_IDLE & fabric_count = 0
  & (forall n : entry_t do !entries[n].valid end)
  & (forall u : unit_t do units[u].request = IDLE & units[u].ack_count = 0 end)
  & (forall p : port_t do ports[p].response_count = 0 & ports[p].shootdown_count = 0 end)
==>
begin
end;
