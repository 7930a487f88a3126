Fussen-ATU plan
===============

Fussen-ATU translates the virtual pages of four accelerator ports into real pages for one accelerator attach complex.
It caches translations in an 8-way cache of 256 sets, records which of the eight units hold each cached entry, walks the hashed page table in memory on a miss, and turns snooped invalidations into shootdowns to the units that hold the page.
The block is one flat level, ``fussen_atu``, built in ASAP7 for 800 MHz with 18 SRAM macros.
The requirements plan about 50,000 standard cells, and the block is more than twice that (see `Cells`_).

The ports, message layouts, register map and the outcomes seen at the ports are specified in the interface (*Fussen-ATU interface*).
This plan does not repeat them.
It specifies how the block produces them, and it is the source for the RTL, the reference model and the testbench.

Data flow
---------

- A request enters at one of the four north ports through a two-entry skid buffer (``atu_port``), which also checks the reserved codes and fields.
- The arbiter (``atu_arbiter``) puts one operation per cycle into stage A.
  Port requests, replays of parked requests, fills from the walker, invalidation probes, sweep steps and markers all compete for this one slot.
- A checkout or release hashes to a set (``atu_set_hash``, a release takes the set of its handle) and reads the eight way macros.
  The valid, held and PLRU bits of the set come from flops, so neither reads the reverse map.
- Stage H decides hit or miss and checks the pending invalidations.
  Stage E corrects the data, checks the permission and chooses the outcome: respond, record or release a holder, park, or start a walk.
- A response leaves through the port's response queue (``atu_response_queue``).
  Holder records and releases go to the reverse-map controller (``atu_holder_update``), which owns the eight reverse-map macros and works in the cycles that the pipeline leaves them free.
- A miss takes a walk slot in the walker.
  The walk reads the page table over the fabric port, and its result waits in the fill buffer (``atu_fill_buffer``) until it enters stage A as a fill, which writes the cache and answers the requester from its own stage E.
- An invalidation enters at the south edge and takes an entry of the pending-invalidation table (``atu_inval``).
  It probes or sweeps the cache, sends shootdowns through each port's drain ordering (``atu_drain_order``), and is acknowledged once every targeted unit has drained.
- The configuration registers, counters and error log (``atu_config``) live in the core domain and are reached from the AHB-Lite slave on ``clk_fab`` through one handshake crossing.

Pipeline
--------

One operation enters stage A in each cycle.
We number the ``clk_core`` edges from the acceptance edge, edge 0, and cycle *n* is the cycle that ends at edge *n*.

.. list-table:: Lookup pipeline
   :header-rows: 1

   * - stage
     - cycle
     - work
   * - P
     - 0
     - the request is on the port pins and the skid buffer captures it at edge 0, the acceptance edge (ready is registered)
   * - A
     - 1
     - the arbiter chooses one operation, ``fold8`` hashes context and page to the set, and the set address and controls are registered
   * - R
     - 2
     - the registered address drives the eight way macros (for a probe or a held-victim read also the reverse-map macros), which capture it at edge 2
   * - H
     - 3
     - the hit decision: eight tag compares with valid bits and tag parity, the pending-invalidation match, and the holder select (for a probe the hit way's reverse-map word merged with the queued updates of that entry)
   * - E
     - 4
     - SEC-DED correction of the data field, permission check and outcome; a response is loaded into the port's output register and a holder update into the controller's queue at edge 4
   * - O
     - 5
     - the response is on ``acc{p}_rsp_*`` and transfers at edge 5, while the row of valid, held and PLRU bits that E computed is written into the flops (W)

The set's valid, held and PLRU bits are read from the flops before H, and every stage that uses them takes in the row write and the held clear that land in its own cycle, so H and E decide from the flops as they stand (rule 19).
A fill picks its victim from the flops in the cycle before its write.

A latency is counted from the acceptance edge to the first edge at which the output's valid is sampled high with its ready high, which is the transfer edge.

- A hit transfers at edge 5, so its latency is 5 cycles.
  Two of the 7 allowed cycles are left for repeater stages that the floorplan may need.
- A 4 KB page invalidation is registered at the south pins (edge 0) and once more, into the pending-invalidation table, on its way north (edge 1).
  Its probe is in A in cycle 2, R in 3, H in 4 and E in 5, and the shootdown is loaded into the port's shootdown output register at edge 5.
  It transfers at edge 6, so the shootdown latency is 6 cycles with one cycle of margin.

The pending entry of that invalidation is allocated at edge 1, so every operation that is in H from cycle 2 on sees it.
An invalidation that has to wait for a free entry is matched at H from its slot in the input buffer, also from cycle 2 on, so a full table does not move that edge.
From the ports, a checkout accepted one edge before the invalidation, or later, always meets the invalidation at H.

Arbitration
~~~~~~~~~~~

The arbiter takes the first operation that is ready in this order:

#. the initialization sweep after a core reset (it takes every slot until done)
#. an invalidation probe
#. a marker
#. a sweep step once the sweep is urgent, in at most one slot of two
#. a fill or a held-victim read from the fill buffer
#. a replay
#. a port request, the four ports in round robin
#. a sweep step that is not yet urgent

A sweep is urgent once it has run for 1,024 cycles, when its kind is all, or while any request is parked.

An operation that answers port ``p`` enters A only while the port's response queue has more free entries than there are operations for port ``p`` in R, H and E.
The queue has 5 entries, the output register included, which is enough for the three stages behind A, so the pipeline never stops for a response.
A fill that cannot enter for this reason stays in the fill buffer.
A port request also enters only while the replay queue can hold every checkout in flight (rule 8), and a port request or a replay only while the holder-update queue can hold every update in flight (rule 9).
No slot is left empty while an operation is eligible, because the throughput margin is small (see `Throughput`_).

Request types
~~~~~~~~~~~~~

- A **checkout** reads the eight ways.
  On a hit with the access permitted it is answered with status OK and the handle, sets the held bit, and in E hands a holder update (unit, set, way and the ``fold18`` tag check of its page) to the reverse-map controller.
  A hit without permission is answered DENIED and records nothing.
  A hit whose data field has an uncorrectable error is answered DATA, and the entry is cleared as in rule 5.
  A miss starts a walk or parks (rule 7).
- A **release** reads the eight ways at its handle's set.
  At H the way named by the handle is compared with the release's context and page, like a checkout's compare, and E answers RELEASED if that way is valid, free of a tag parity error and holds that page, or STALE otherwise.
  A RELEASED answer also hands a release update (unit, set, way and tag check) to the reverse-map controller.
  A release is never held back at H by a pending invalidation, but it waits at the port like any request while rule 8 holds the ports.
- A **fill** comes from the fill buffer.
  With status OK it picks its victim (rule 10), writes the way word and a new reverse-map word (the requester as the only holder, or no holder if the access is not permitted), and cancels the queued holder updates of the entry it overwrites.
  At H it checks the pending entries at its own page size (rule 3).
  If none covers it, E sets the valid bit (and the held bit if permitted), touches the PLRU bits and answers the requester with the hit bit clear.
  If one covers it, E clears the valid bit of the written way and the walk restarts.
  With status FAULT or FABRIC it writes nothing and only answers.
- A **probe** is a 4 KB page invalidation while no larger page is cached.
  It reads the ways and all eight reverse-map macros of its set, and E clears the valid bits of the ways that match.
  The reverse-map word of a cleared way is left as it is, and the next fill of the way writes a new one.
- A **marker** carries a sweep kind (context, partition, all, or a page that must be swept) through A to E, so that its shootdowns queue behind the port responses that are older (rule 4).
- A **sweep step** reads the ways of one set and clears the valid bit of every entry that the pending entry covers at the entry's recorded page size.
  Every other operation that reads a set while a sweep runs makes the same compare and clear, and marks the set as swept, so sweep steps visit only the sets that traffic has not reached.

Large pages are installed as the 4 KB fragment that missed, with their page size recorded, so one set index serves every page size.

Memories
--------

.. list-table:: SRAM macros
   :header-rows: 1

   * - instances
     - macro
     - count
     - size (um)
     - contents
   * - ways 0 to 7
     - ``fakeram_256x128``
     - 8
     - 16.72 x 84.0
     - one way of the cache, indexed by set
   * - reverse map 0 to 7
     - ``fakeram7_256x32``
     - 8
     - 8.36 x 42.0
     - holders of the entry in the way of the same number
   * - partition cache 0, 1
     - ``fakeram7_128x64``
     - 2
     - 16.72 x 21.6
     - partition-table entries, low and high half

The macros capture address and controls on the rising clock edge and give ``rd_out`` 218 ps later.
Setup and hold are 50 ps on every input.
The Liberty views are typical only, so we scale their delays and checks to each corner as the kit's own cells scale (see `SRAM derates`_), and every figure that rests on them is an estimate.
There is no write mask, so every write is a whole word, and the read data of a write cycle is undefined.
The pins are on the west edge on M4 in R0, with ``rd_out`` on the lowest 37 um of the edge and the clock, address and controls at its top.
The testbench and gate-level runs use our own behavioural model of each shape, because ``fakeram7_128x64`` ships only an empty stub and the stock models OR the written data into the array.

The SRAM contents are unknown at power-up.
After each core reset an initialization sweep writes zero to all 256 words of every way and reverse-map macro and, in the same cycles, to the 128 words of each partition-cache macro.
An all-zero word is a valid code word (tag parity and SEC-DED).
The valid, held and PLRU flops have no reset, and the same sweep writes each set's row: valid and held bits cleared, and the PLRU bits pointing at way ``set[2:0]``, so the first fills of a sparse cache spread over the eight reverse-map macros.

The valid bit (2,048), held bit (2,048) and the 7 tree PLRU bits per set (1,792) are kept in 5,888 flops beside the pipeline, clock-gated in groups of sets.
The held bit of an entry is set by a holder record and cleared by the reverse-map controller when the entry's merged holder mask becomes empty (rule 9).
The held bit of an invalid way has no meaning, and a fill sets it afresh.

Word layouts
------------

.. list-table:: Way word (``fakeram_256x128``)
   :header-rows: 1

   * - bits
     - field
   * - [51:0]
     - vpage of the 4 KB fragment installed
   * - [67:52]
     - context
   * - [69:68]
     - page size code
   * - [70]
     - tag parity: the XOR of bits [70:0] is zero
   * - [110:71]
     - rpage of the 4 KB fragment installed
   * - [113:111]
     - permissions (execute, write, read)
   * - [120:114]
     - attributes
   * - [127:121]
     - SEC-DED check bits over the data field [120:71]

The valid bit of each way is kept in flops, not in the word.

.. list-table:: Reverse-map word (``fakeram7_256x32``)
   :header-rows: 1

   * - bits
     - field
   * - [7:0]
     - holder mask, bit ``2p + u`` for unit ``u`` of port ``p``
   * - [25:8]
     - tag check: ``fold18({context, vpage})`` of the entry
   * - [31:26]
     - SEC-DED check bits over [25:0]

``fold18`` cuts the 68-bit value into 18-bit pieces from bit 0 up, the last one 14 bits wide, and XORs them.

.. list-table:: Partition-cache word (two ``fakeram7_128x64``, one per half)
   :header-rows: 1

   * - macro
     - bits of the partition-table entry
   * - partition cache 0
     - [63:0]
   * - partition cache 1
     - [127:64]

The partition cache is indexed by the partition number, so it holds every partition's entry once fetched.
Its valid bits are flops.


Where operations meet
---------------------

The outcomes at the ports are listed in the interface, section Where operations meet.
The rules below are how the block reaches them, and the reference model and the Murphi models follow them.
Rules 13 to 18 settle cases that the second review of the plan raised, and rule 19 and parts of rules 5, 7, 9, 10 and 15 come from the protocol models (*Protocol models*).

#. **Holder updates in order.**
   A checkout or release hands its holder update to the reverse-map controller in E, and the update joins the controller's queue at the end of E.
   Updates of one entry merge into one queued update until the controller has read that entry's word; a later update of the entry then queues behind it and is applied after it.
   An update is visible to every later read of that entry from E until its write lands, so two checkouts of one entry in consecutive cycles both record.
#. **Probe holder mask.**
   A probe's holder mask is the reverse-map word merged with every queued update of that entry and with the holder of a checkout of that entry that is one stage ahead in E.
   A held-victim read (rule 16) takes its holder mask the same way.
   An unreadable word, or a probe that matches more than one way, gives all eight units.
#. **Age at H.**
   A checkout or replay that meets at H a pending entry covering its page parks until every such entry has retired.
   A fill that meets one, or that was marked stale while it waited (rule 6), restarts its walk instead.
   A well-formed invalidation that waits in the input buffer for a free entry counts as a pending entry from the edge after its acceptance.
   A checkout or replay that it covers parks until it has left the buffer, and meets its entry when it replays.
   An operation that passed H before the entry was allocated, or before the buffered invalidation counted, completes, and its unit is shot down by that entry.
#. **Shootdowns behind responses.**
   A shootdown to a port leaves only after every response that the port's queue held when its probe, marker or held-victim read reached E has left.
   That covers every response of an operation that had passed H when the pending entry was allocated.
   The queue judges this from its state at the start of the cycle, so a shootdown whose last older response leaves in the same cycle waits one cycle more, which keeps the port's ready input out of the word select.
   Context, partition, all and large-page kinds, and a 4 KB page while a larger page is cached, send a marker through A to E for this, and their shootdowns queue behind it.
#. **Inclusion.**
   The cache includes every unit's copy.
   An entry with holders leaves the cache only through a pending entry with shootdowns and drains, whether it is invalidated, evicted or cleared after an uncorrectable error.
   An uncorrectable data error on a held entry allocates an error-clear entry of kind page at the entry's size, which probes the set, and the checkout is answered DATA once the entry is allocated.
   While the table is full it parks, and its replay is offered only while an entry is free, which the table keeps for it as for a held-victim read (rule 16) while the replay waits with response room and until its E.
   An unreadable reverse-map word means that every unit holds the entry.
   A probe that finds a tag parity error in its set treats that way as a match, and a checkout treats it as a miss.
   Any operation that reads a set clears a way with a tag parity error and no holders, and a probe or a fill that evicts a held one widens its entry (rule 15).
   A sweep other than kind all never clears a held way with a tag parity error under its own kind, whatever the flipped tag reads as, because its entry would not cover the page that the way really held.
   Instead, an operation that reads the set while such a sweep runs, other than a probe or a held-victim read, allocates an error-clear entry for those ways, clears them at its E and widens the entry at allocation (rule 15).
   The entry sends a marker whose shootdowns go to every unit, and it retires on their drains.
   A checkout that needs an error clear for its own data error in that E takes the entry first, and the way waits for a later reader.
   While the table is full the way stays, the set still counts as swept, and the next reader of the set during a sweep tries again, so the way can outlive the sweep.
   A sweep of kind all covers every page and clears such a way itself.
#. **Walk restart.**
   A walk that an accepted invalidation covers restarts, in any state until its fill is written, and its old result is never installed or returned.
   Every well-formed invalidation is passed to the walker in the cycle after its acceptance, whether or not a table entry is free.
   The walk slot checks each invalidation until the fill buffer takes its fill, and the fill buffer takes no fill in the cycle in which an invalidation is passed to the walker.
   While the fill waits in the fill buffer, an invalidation that covers it marks it stale, and the fill restarts its walk at its own H.
   A walk is checked as a 1 GB page until its group has matched, because a group read before the invalidation may hold a larger page, and at its matched entry's size after that.
#. **Second miss.**
   A miss to a page with a walk in flight, including one whose fill waits in the fill buffer, parks and replays after that walk's fill is written or restarted.
   A miss with every walk slot busy parks too and replays when a slot frees.
   A checkout that follows a fill into the pipeline sees the fill's way (rule 19), so a page is never installed twice.
#. **No request is dropped.**
   The arbiter takes a port request only while the replay queue (``NUM_REPLAY`` entries, 8) has more free entries than there are checkouts in R, H and E.
   A parked request replays when its reason has passed: every covering entry retired and every covering invalidation gone from the input buffer, its walk's fill written or restarted, a walk slot free, or a table entry free for an error clear.
#. **Reverse-map cycles.**
   The reverse-map controller owns every access to the reverse-map macros except in the cycles that the operation in R claims them: a probe or held-victim read reads them, a fill writes its new word, and the initialization sweep writes zeros.
   The controller keeps its queued updates in a pool of ``NUM_POOL`` (12) entries and runs one engine per macro.
   A holder record for an entry without holders writes the whole word (tag check and the new mask) in one free cycle.
   Any other update reads the word in a free cycle and writes the merged word in a later one.
   A word that is uncorrectable, or whose tag check differs from the update's, is taken as held by every unit and is logged as a reverse-map error.
   A word with a single-bit error is corrected, used, and logged as a reverse-map error.
   A fill's write cancels the queued updates of the entry it overwrites and an engine's read of it in flight, so an update never lands on a newer entry.
   When the merged mask of an entry is empty and no other update of it waits, the controller clears the entry's held bit, unless a checkout of the entry records its holder in the same cycle.
   Checkouts never wait for the controller, but a port request or replay enters A only while the pool has a free entry for it and for every checkout and release in R, H, E and W.
#. **Victim choice.**
   A fill picks its victim from the flops in the cycle before its write.
   Its candidates are the invalid ways if there are any, else the ways without holders if there are any, else every way, and it takes the PLRU way if that is a candidate and the lowest-numbered candidate otherwise.
   Fills pass through the fill buffer one at a time, so no other fill reserves a way.
   The PLRU state of a set is a binary tree of seven bits: bit 0 points to the half (ways 4 to 7 when set), bits 1 and 2 to the quarter within the lower and upper half, and bits 3 to 6 to the way within each quarter.
   A checkout hit and a fill point every bit on the way's path away from that way.
   After the initialization sweep each set's tree points to way ``set[2:0]``, so that first fills spread over the eight reverse-map macros.
   A victim with holders is evicted through an eviction entry (old page and its holders, with shootdowns and no ``inv_ack``) as rule 16 describes.
   An invalidation is acknowledged only after every older pending entry that overlaps it has retired, and after every eviction or error clear of an overlapping page that was allocated before the invalidation's own clear was written.
   A widened entry (rule 15) overlaps every invalidation in both cases, whatever page it recorded.
#. **Ports in reset.**
   While a domain is in reset, no port of that domain accepts a transfer.
   During a core reset the AHB slave answers every transfer with an ERROR response.
#. **Core reset alone.**
   A core reset flips the generation bit carried in ``fab_req_id`` and marks every walk slot with a read outstanding as owed.
   An owed slot drops every beat of its number until the read's last beat and takes no walk before then, so a read sent before a reset is never used, however many resets pass.
   After the initialization sweep the block sends the reset shootdown (rule 18) and waits for its drains before any port is ready, because the cleared reverse map no longer knows the holders.
   The invalidation source must be reset with ``rst_core_n``.
#. **Fill after older operations on its set.**
   A fill (or its held-victim read) enters stage A only when no older operation that reads its set is in R, H or E, and no row write of its set is in W.
   A checkout just ahead of a fill therefore has set its held bit before the victim is chosen, and the entry it hit is evicted with a shootdown.
#. **Partition cache first.**
   Partition and all kinds clear the matching partition-cache valid bits and restart the partition-table fetches in flight of those partitions in the cycle in which the invalidation is passed to the walker.
   Covered walks restart in that cycle too, and a restarted walk reads the partition cache at the earliest in the next cycle, so it never uses the old partition entry.
   A write of ``PTBASE`` clears every partition-cache entry and restarts the fetches in flight in the same way.
#. **Unknown page widens to all.**
   When a probed or evicted way has a tag parity error, or its reverse-map word is unreadable, its pending entry and its shootdowns become kind all with the error bit set (shootdown bit 79).
   They cover whatever page the way held.
   With an unreadable reverse-map word the shootdowns go to all eight units.
   A widened entry is matched as kind all until it retires, by the pending match at H from the cycle after the widening, and by every younger invalidation that waits for older entries (rule 10), including one allocated before the widening or in its cycle.
   A probe widens its entry at its E, for a tag parity error and for an unreadable reverse-map word alike.
   An eviction entry is widened when it is allocated at H for a tag parity error, and at its E for an unreadable reverse-map word.
   An error-clear entry for held ways with a tag parity error is widened when it is allocated, and an invalidation not yet cleared then waits for it like for an eviction (rule 10).
   A widened entry keeps its own search: it starts no sweep, leaves the partition cache alone and retires on its drains.
#. **Held victim read.**
   A fill that evicts a held entry needs the old page and holders, and the design does not rely on the read data of a write cycle.
   The fill first takes a held-victim read slot, which the arbiter grants only while the table has a free entry, and which reads the victim's way word and reverse-map word.
   At that slot's H the eviction entry is allocated, so later checkouts of the old page park (rule 3), and at its E the holder mask is merged as in rule 2, the shootdowns are sent, and the victim's valid and held bits are cleared, with the way kept for this fill.
   While the read waits with response room for its port, and until it reaches H, the table does not give its last free entry to an invalidation request, so that entry is kept for the read.
   Only an error clear at E, which comes first, can take it, and the fill is then offered again, whatever the number of free entries.
   While any fill waits only for the older operations of its set (rule 13), the arbiter takes no port request or replay of that set, so the fill enters A within four cycles.
   The fill's write takes a later slot, so a held victim costs two slots and any other fill one.
#. **Release.**
   One release ends every checkout of that page by that unit.
   A unit may send it only when none of its uses or checkouts of that page is outstanding.
   The block does not count checkouts.
#. **Reset shootdown.**
   The reset shootdown has number 15, which no table entry uses, and names both units of every port.
   Each unit returns all its earlier drain acknowledgments before the one for number 15.
   Until all eight acknowledgments with number 15 are in, acknowledgments with other numbers are dropped, and afterwards acknowledgments with number 15 are ignored.
#. **Live row.**
   The hit decision at H and the outcome at E use the valid, held and PLRU bits as they stand in their own cycle, with the row writes and held clears that land in that cycle taken in.
   A fill one stage ahead counts as written once its H has decided to install, so a checkout just behind it hits the new way, and an entry cleared by an invalidation that has just retired is never hit.

Walker
------

A miss allocates a walk slot (``atu_walk_slot``), one of ``NUM_WALKS``.
``NUM_WALKS`` is 8, the accepted value nearest the planned cell count (see `Cells`_).
The slot holds the request record, its partition and page, and a 1024-bit group buffer.

- The slot reads the partition cache (``atu_partition_cache``) at its partition.
  On a miss it reads the partition table block ``PTBASE + q/8`` over the fabric and installs entry ``q mod 8``.
  A partition entry that is not valid ends the walk with status FAULT.
- It computes the primary group from the partition entry as the interface specifies, reads the 128-byte group as four beats, and reads the secondary group only if the primary one has no match.
- The fabric returns beats tagged with the slot number, interleaved between slots and in order within one slot.
  Each slot keeps its own group buffer, clock-gated per beat.
- When a slot's last beat arrives, its group passes through a ``NUM_WALKS``:1 select into ``atu_group_match``, which compares all eight entries in one cycle.
- A match becomes a fill with status OK.
  No match in either group gives FAULT, and a fabric error on any beat gives FABRIC and an error log entry.
- The fill buffer (``atu_fill_buffer``) takes one fill at a time from the slots and builds its way word and reverse-map word.
  It offers the fill to the arbiter until the fill has been written, answered or restarted.
- The fill enters stage A, picks its victim by rule 10 and answers the requester from its own stage E, so the answer is ordered against probes like any checkout.
  The slot is freed by ``fill_done_valid``.

A walk is restarted by rule 6, in the slot or from the fill buffer, or by its fill's stage H (rule 3).
A slot with a read outstanding takes and drops the remaining beats of that read before it starts again.
The generation bit sits in a flop without reset and flips in the first cycle of each core reset, and beats with the other generation are taken and dropped.

Each slot also has an owed flag in a flop without core reset, which marks a read that the fabric took before a core reset:

- It is set in the first cycle of a core reset when the slot has a read outstanding, unless that request still waits in the request register and is withdrawn by the reset.
- It is cleared when a beat with ``fab_rsp_last`` and the slot's number arrives, whatever its generation.
- While it is set, every beat of the slot's number is taken and dropped, and the slot takes no miss. A miss then uses another slot, or parks by rule 7 when every slot is busy or owed.
  A slot counts as free once it is neither busy nor owed, so a flag that clears wakes the misses parked for a slot.
- The flags are cleared in every cycle in which the walker sees both domains in reset, since the fabric then holds no read of the block (interface, section Resets). This also clears them at power-up.

At most one read per slot is outstanding and the fabric returns every beat, so a slot's next read can only start after the owed one is complete.
No beat is lost in the reset itself, because ``fab_rsp_ready`` is low while the walker is in reset.

Invalidation
------------

An accepted invalidation takes an entry of the pending-invalidation table.
The table has ``NUM_ENTRIES`` (8) entries, numbered 0 to 7, and the number is carried by every shootdown of the entry and returned by the drain acknowledgments.
Numbers up to 14 are free for a larger table, and 15 is the reset shootdown.

.. list-table:: Invalidation kinds
   :header-rows: 1

   * - kind
     - how the cache is searched
     - shootdowns
   * - page, 4 KB, while no larger page is cached
     - one probe of the page's set, with priority
     - to each port with a unit in the probe's holder mask
   * - page, 4 KB, while a larger page may be cached, and page, 64 KB and larger
     - marker, then a sweep of all 256 sets, matching each entry at its recorded page size
     - to all four ports, both units
   * - context
     - marker, then a sweep
     - to all four ports, both units
   * - partition
     - marker, then a sweep, and the partition cache is cleared (rule 14)
     - to all four ports, both units
   * - all
     - marker, then a sweep, and the partition cache is cleared (rule 14)
     - to all four ports, both units

- A pending entry of kind page covers an operation when their pages overlap.
  A checkout or replay is taken at 1 GB, because a hit on a fragment of a larger page learns its size only from the way word, and a fill at the larger of its own size and the invalidation's size.
  A checkout of another page in the same 1 GB region can therefore park until the entry retires, which the workload's random pages never meet.
- The walk check of rule 6 uses the same overlap, with the walk's page at 1 GB until its group has matched.
- A 4 KB page invalidation probes one set only while no larger page is cached, since the other fragments of a larger page sit in other sets.
  A flop is set whenever the arbiter takes a fill of a page above 4 KB, and cleared at the end of a sweep that found no such entry in any set and saw no such fill waiting.
  A held way with a tag parity error, which a sweep leaves in place, counts as such an entry, since its size bits cannot be trusted.
  While it is set, a 4 KB invalidation sends a marker and sweeps like a larger page, and its shootdowns still leave 6 cycles after acceptance.
- A probe clears the valid bit of the ways that match.
  A sweep clears the valid bits of the covered ways of every set, through its own steps and through every other operation that reads a set while it runs.
- An **eviction entry** is allocated by a held-victim read (rule 16), and an **error-clear entry** by a checkout that finds an uncorrectable data error in a held entry, or by an operation that meets held ways with a tag parity error during a sweep (rule 5).
  They send shootdowns with the eviction bit set to the ports of the entry's holders, except that the error clear of a tag parity error met during a sweep sends them to every unit through a marker, and they raise no ``inv_ack``.
  One entry is allocated per cycle, an error clear first, then an eviction, then an invalidation request.
  The last free entry is kept while a held-victim read or the replay of a checkout parked for an error clear waits in A with response room for its port, or is on its way from A to its allocation (rules 5 and 16).
- The table keeps the age order of its entries.
  The arbiter takes a probe first, then a marker, then an urgent sweep step (see `Arbitration`_), and among the entries that wait for one service the oldest goes first.
  One sweep runs at a time, for the oldest entry that needs one.
  So no probe, marker or sweep waits for an entry allocated after it.
- Acknowledgments are not in age order.
  An invalidation is acknowledged once it has retired and the entries that rule 10 names have retired, which include evictions and error clears allocated after it but before its own clear was written.
  Of several invalidations ready in one cycle, the oldest is acknowledged first.
- An entry retires once every targeted unit has returned a drain acknowledgment with its number and its clears are written.
  An invalidation entry then raises ``inv_ack_valid`` with its id, after the older and evicting entries that rule 10 names have retired.
- A request waits for a free entry in a two-entry buffer behind the south pins, and ``inv_req_ready`` falls only when that buffer is full.
  The buffer's two entries are the registers that take the request at the pins, so no third invalidation is held outside the table.
  With the table full, two more invalidations are therefore taken before ``inv_req_ready`` drops.
  A waiting invalidation takes effect in the cycle after its acceptance all the same (rules 3 and 6), and only its search, shootdowns and acknowledgment wait for the entry.
  A held-victim read is not granted while the table is full, so the fill waits in the fill buffer.

Table size
~~~~~~~~~~

The table is sized from the units' drain latency and the eviction rate.

- A page entry lives about 25 cycles.
  The shootdown transfers at cycle 6, the unit acknowledges 16 cycles after it takes it (cycle 22), the acknowledgment is registered at the north pins and counted by cycle 24, and the entry retires in cycle 25.
  A second unit of the same port acknowledges a cycle later.
- An eviction entry lives about as long, counted from its held-victim read.
- A sweep kind lives until every set has been read.
  At 0.95 set reads per cycle, traffic alone reaches all but about 2% of the 256 sets (e^-3.8) in the first 1,024 cycles, and the sweep then steps through the rest in one slot of two, so it lives about 1,050 cycles.
  An urgent sweep (kind all, or a parked request) takes 512 cycles at most.
  One sweep runs at a time, for the oldest entry that needs one, so a sweep kind waits at most for the sweeps of the entries older than itself.
- Even if every fill evicted a held entry (0.045 fills per cycle), evictions would hold 0.045 x 25 = 1.1 entries on average.
- With the table full, a held-victim read or an error clear takes the next entry that retires, whatever invalidations are accepted after it, as long as its port has response room.
  The oldest sweep kind retires when its sweep ends, so the wait is at most 1,024 cycles before that sweep turns urgent and 512 after, plus its drains, and about 25 cycles more for each error clear that takes an entry first.
- The sustained workload holds 25/500 + 1,050/10,000 = 0.16 entries on average.

We take 8 entries.
They carry page invalidations back to back at 8/25 = 0.32 per cycle before ``inv_req_ready`` drops, and seven remain while a sweep holds one.

Each port's shootdown queue in ``atu_drain_order`` holds one shootdown for each table entry, 8 in all.
An entry of the queue keeps the entry number, the units, and the number of responses that were queued ahead of it, which counts down as the port's responses leave.

Clock domains and resets
------------------------

.. list-table:: Clock domains
   :header-rows: 1

   * - domain
     - clock
     - reset
     - contents
   * - core
     - ``clk_core``, 1.25 ns
     - ``rst_core_n``
     - everything except the AHB side
   * - fabric
     - ``clk_fab``, 2.0 ns, asynchronous to ``clk_core``
     - ``rst_fab_n``
     - ``atu_ahb_slave`` and the fabric half of ``atu_cdc_handshake``

In shift mode both clocks run at 10 ns.

.. list-table:: Crossings
   :header-rows: 1

   * - signal
     - direction
     - scheme
   * - register access request
     - fabric to core
     - four-phase handshake, request synchronized by two flops (``atu_sync``), with address, write data and direction held stable in flops without reset while it crosses
   * - register access acknowledge, read data and error
     - core to fabric
     - acknowledge synchronized by two flops, with read data and error held stable until the acknowledge falls
   * - core reset state
     - core to fabric
     - two-flop synchronizer, gives ``core_in_reset``
   * - fabric reset state
     - fabric to core
     - two-flop synchronizer, and the core side drops a request from a fabric domain in reset; a second ``atu_sync`` gives the walker ``fab_reset_core``
   * - error interrupt
     - core to fabric
     - level through ``atu_sync``, held low while the fabric domain is in reset

The request rises only while the synchronized acknowledge is low.
Each domain sees the other's synchronized reset state, so a reset of either domain alone can neither complete nor corrupt an access in flight.

Each reset pin is sampled by its own ``atu_reset_sync`` (two flops) and distributed as registered copies, so assertion and release are both synchronous and the reset is timed like data.
The reset reaches the last flop at most four edges after the pin falls.
In test mode ``atu_reset_sync`` passes the pin through, so scan controls the reset.
Flops have synchronous resets, because ASAP7 scan flops have no asynchronous reset, and data-path flops have none.

- **Core reset alone.**
  Every core port stops accepting, and the valid, held and PLRU bits, the pending table, walk slots, replay and queues are cleared.
  The generation bit flips, and slots with a read outstanding are marked owed.
  The AHB slave answers ERROR until the block is ready again.
  After the release the initialization sweep takes 256 cycles, the reset shootdown is sent (rule 18), and the ports open when its eight drain acknowledgments are in.
- **Fabric reset alone.**
  The AHB slave takes no transfer, ``ahb_hreadyout`` is high and ``ahb_err_irq`` low.
  The core domain runs on, and its registers keep their values.
  An access that was crossing completes in the core or not at all, and the first access after the reset completes normally.
- **Both resets together.**
  The walker clears its owed flags while it sees both resets.
  The core reset reaches the walker at most 5 ns after ``rst_core_n`` falls and leaves it at least 2.5 ns after the pin rises.
  The fabric reset passes two ``clk_fab`` flops and then two ``clk_core`` flops, which takes up to 9.75 ns with one edge lost to metastability on each side, and the walker samples it one edge later (11 ns).
  The pins must therefore overlap by at least 8.5 ns, and the interface asks for 8 ``clk_core`` cycles (10 ns).

The interface, section Resets, states these effects as seen at the ports.

Unit boundaries
---------------

The RTL is split into three groups that meet at the signals below.
All of them are in the ``clk_core`` domain unless stated, and ``reset`` is the registered, active-high copy of the synchronized core reset.

Request record
~~~~~~~~~~~~~~

A request travels inside the block as a 98-bit record ``{port[1:0], request[95:0]}``, where ``request`` is the port's 96-bit request as received.

Walker (``atu_walker``)
~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: systemverilog

   module atu_walker #(parameter NUM_WALKS = 8) (
     input  logic         clk,
     input  logic         reset,
     input  logic         fabric_reset,        // fabric domain in reset, synchronized to clk
     // miss from stage E
     input  logic         miss_valid,
     output logic         miss_ready,          // a slot is free
     input  logic [97:0]  miss_record,
     // walk-in-flight match for stage E (combinational)
     input  logic [15:0]  probe_context,
     input  logic [51:0]  probe_vpage,
     output logic         probe_walk_match,    // a busy slot walks this context and vpage
     output logic [4:0]   probe_walk_slot,
     output logic         slots_full,
     // fill into stage A
     output logic         fill_valid,
     input  logic         fill_ready,          // the fill buffer takes the fill this cycle
     output logic [2:0]   fill_status,         // 0 OK, 2 FAULT, 4 FABRIC (response codes)
     output logic [15:0]  fill_context,
     output logic [51:0]  fill_vpage,          // the 4 KB fragment that missed
     output logic [1:0]   fill_size,
     output logic [39:0]  fill_rpage,          // real page of that fragment
     output logic [2:0]   fill_perm,
     output logic [6:0]   fill_attr,
     output logic         fill_secondary,
     output logic [97:0]  fill_record,
     output logic [4:0]   fill_slot,
     // outcome of a fill, from the pipeline
     input  logic         fill_done_valid,     // written (or answered without install): the slot is freed
     input  logic         fill_restart_valid,  // covered by a pending invalidation at stage H: walk again
     input  logic [4:0]   fill_outcome_slot,
     // accepted invalidation, one edge after its acceptance
     input  logic         inval_valid,
     input  logic [1:0]   inval_kind,
     input  logic [1:0]   inval_size,
     input  logic [15:0]  inval_context,
     input  logic [51:0]  inval_vpage,
     // configuration
     input  logic [44:0]  ptbase,
     // fabric read port
     output logic         fab_req_valid,
     input  logic         fab_req_ready,
     output logic [44:0]  fab_req_addr,
     output logic [5:0]   fab_req_id,
     input  logic         fab_rsp_valid,
     output logic         fab_rsp_ready,
     input  logic [255:0] fab_rsp_data,
     input  logic [5:0]   fab_rsp_id,
     input  logic         fab_rsp_last,
     input  logic         fab_rsp_err,
     // events and status
     output logic         event_walk_started,
     output logic         event_fabric_error,
     output logic [4:0]   walks_busy
   );

A slot whose fill the fill buffer has taken ignores ``inval_valid``, because the fill buffer checks that invalidation and the fill's own stage H sees it, in the table or in the input buffer (rule 6).
Every other busy slot that the invalidation covers restarts; if it has a read outstanding, it drops the remaining beats of that read first.
Partition and all kinds also clear the matching partition-cache valid bits in the same cycle, and restart slots that are fetching a partition-table entry of that partition.
``fill_done_valid`` and ``fill_restart_valid`` are never high together.
The generation bit and the slots' owed flags sit in flops without reset (see `Walker`_).
The owed flags are cleared while ``reset`` and ``fabric_reset`` are both high.

Configuration (``atu_config`` and the AHB side)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: systemverilog

   module atu_config (
     input  logic         clk,
     input  logic         reset,
     // register access, one request at a time from atu_cdc_handshake
     input  logic         reg_request,         // one-cycle pulse
     input  logic         reg_write,
     input  logic [9:0]   reg_word,            // ahb_haddr[11:2]
     input  logic [31:0]  reg_wdata,
     output logic         reg_done,            // one-cycle pulse, a cycle or more after reg_request
     output logic         reg_error,           // with reg_done: unmapped address
     output logic [31:0]  reg_rdata,           // with reg_done
     // status
     input  logic         ports_open,
     input  logic [3:0]   pending_count,
     input  logic [4:0]   walks_busy,
     // error events, pulses; location and syndrome are taken with the first
     input  logic [5:0]   error_event,         // ERR_STATUS bit order
     input  logic [7:0]   error_set,
     input  logic [2:0]   error_way,
     input  logic [6:0]   error_syndrome,
     // counters
     input  logic         event_lookup,
     input  logic         event_hit,
     input  logic         event_walk,
     input  logic         event_inval,
     // outputs
     output logic [44:0]  ptbase,
     output logic         error_interrupt,     // core domain level, synchronized into clk_fab by the top
     output logic         inject_armed,
     output logic [6:0]   inject_bit_a,
     output logic         inject_flip_a,
     output logic [6:0]   inject_bit_b,
     output logic         inject_flip_b,
     output logic         inject_target,
     input  logic         inject_taken         // pulse: the injection was applied
   );

``atu_ahb_slave`` (``clk_fab``) and ``atu_cdc_handshake`` (both clocks) connect the AHB pins to these register signals.

.. code-block:: systemverilog

   module atu_ahb_slave (
     input  logic         clk,                 // clk_fab
     input  logic         reset,               // fabric reset, active high
     input  logic         core_in_reset,       // core reset state, synchronized into clk_fab
     input  logic         hsel,
     input  logic [11:0]  haddr,
     input  logic [1:0]   htrans,
     input  logic         hwrite,
     input  logic [2:0]   hsize,
     input  logic [31:0]  hwdata,
     input  logic         hready,
     output logic         hreadyout,
     output logic [31:0]  hrdata,
     output logic         hresp,
     output logic         access_request,      // held until access_done
     output logic         access_write,
     output logic [9:0]   access_word,
     output logic [31:0]  access_wdata,
     input  logic         access_done,         // one-cycle pulse
     input  logic         access_error,
     input  logic [31:0]  access_rdata
   );

   module atu_cdc_handshake (
     input  logic         fab_clk,
     input  logic         fab_reset,
     input  logic         core_clk,
     input  logic         core_reset,
     // clk_fab side
     input  logic         access_request,
     input  logic         access_write,
     input  logic [9:0]   access_word,
     input  logic [31:0]  access_wdata,
     output logic         access_done,
     output logic         access_error,        // also set when the core domain is in reset
     output logic [31:0]  access_rdata,
     output logic         core_in_reset,       // for atu_ahb_slave
     // clk_core side
     output logic         reg_request,
     output logic         reg_write,
     output logic [9:0]   reg_word,
     output logic [31:0]  reg_wdata,
     input  logic         reg_done,
     input  logic         reg_error,
     input  logic [31:0]  reg_rdata
   );

The error interrupt crosses into ``clk_fab`` through an ``atu_sync`` in the top, and ``ahb_err_irq`` is held low while the fabric domain is in reset.

.. code-block:: systemverilog

   module atu_sync #(parameter WIDTH = 1) (
     input  logic             clk,
     input  logic [WIDTH-1:0] data_in,
     output logic [WIDTH-1:0] data_out
   );

   module atu_reset_sync (
     input  logic clk,
     input  logic reset_n_in,                  // the pin, asynchronous
     input  logic test_mode,                   // 1: the output follows the pin, so scan controls it
     output logic reset_out                    // active high, synchronous to clk
   );

   module atu_sram_way (                       // atu_sram_rmap: 32-bit data; atu_sram_ptc: 7-bit address, 64-bit data
     input  logic         clk,
     input  logic         chip_enable,
     input  logic         write_enable,
     input  logic [7:0]   address,
     input  logic [127:0] write_data,
     output logic [127:0] read_data
   );

   module atu_secded_encode #(parameter DATA_WIDTH = 50, parameter CHECK_WIDTH = 7) (
     input  logic [DATA_WIDTH-1:0]  data,
     output logic [CHECK_WIDTH-1:0] check
   );

   module atu_secded_decode #(parameter DATA_WIDTH = 50, parameter CHECK_WIDTH = 7) (
     input  logic [DATA_WIDTH-1:0]  data,
     input  logic [CHECK_WIDTH-1:0] check,
     output logic [DATA_WIDTH-1:0]  corrected_data,
     output logic [6:0]             syndrome,     // zero-extended
     output logic                   single_error, // corrected
     output logic                   double_error  // uncorrectable
   );

The SRAM read data appears after the clock edge at which ``chip_enable`` is high and ``write_enable`` low, and holds until the next read.
The read data of a write cycle is undefined.
The configuration group also owns ``atu_sync``, ``atu_reset_sync``, ``atu_secded_encode``, ``atu_secded_decode`` and the SRAM wrappers ``atu_sram_way``, ``atu_sram_rmap`` and ``atu_sram_ptc``.

Lookup core
~~~~~~~~~~~

The lookup core is the rest: ports, arbiter, set hash, way match, hit select, stage E, PLRU, reverse-map controller, replay, pending-invalidation table, drain ordering and response queues, and the top ``fussen_atu``.

Clocking
--------

``clk_core`` enters at the southwest corner, at the westmost slot of the south edge, far from most sinks.
The stage budget is derived in `Clock`_, with what the tree measures against the limits.

The three earlier trees were one structure, a trunk of three SLVT BUFx24 stages from the port to a point under the macro row, with the tree builder below it.
On the third the earliest free flop already arrived at 361 ps at SS after the tree (run ``route_fourth_pass``), and its routed, extracted insertion was 497.0 ps (run ``final_2155dca``), so no balancing below that trunk could reach 350 ps.
The fourth tree is built by ``flow/cts_trunk.tcl`` alone, and every ``clk_core`` sink lies behind the same stages:

- **Leaf drivers.**
  The flops of each clock gate are split into compact groups of up to 12 within 40 um, and each group gets its own copy of the gate, sharing the gate's enables.
  Every gate and copy is an ICGx5.
  A driver stands at the centre of its flops, or at the nearest point within four 5 um bins where the cells fill at most 55% of the bin, so that the many small gates of the way-state bits do not pack the rows beside their flops.
  Free flops are split into groups of up to 24 within 40 um, each with a leaf buffer, a BUFx12f for more than 12 flops and a BUFx4f for fewer, so that large and small leaves take about the same time.
  In shift mode ``scan_en`` enables every gate copy through its test enable pin, which is taken from the ``scan_en`` net of the copy's own flops (see `Scan`_).
  Each SRAM clock pin gets a BUFx12f leaf buffer of its own, so the macros are clocked like the flops and balanced to each shape's internal latency (table below).
- **Taps.**
  The core is divided into 8 x 8 tap regions.
  The leaf drivers of a region are split into compact groups of up to 16, each with an SLVT BUFx24 tap buffer at its centre.
- **H-tree.**
  From the root, the grid splits into west and east halves, each half into south and north quarters, and each quarter into four blocks of 2 x 2 regions.
  A BUFx24 node stands at the centre of each part, so that the wires from a node to its children are equal and each level adds the same delay on every path.
  A block node drives at most six tap buffers, and a block with more gets parallel nodes.
  Parts without sinks are left out.
- **Root and trunk.**
  The root stands 4 um below the macro row's south edge, under the grid's centre.
  Two SLVT BUFx16f stages carry the clock from the port east along the south band and north to it, one stage every 120 um or less.
- **Wires.**
  The trunk and H-tree nets have a double-spacing rule at minimum width, since the deck forbids wires of twice the minimum width on M5 to M7 and any bend there.
- **Balancing.**
  A leaf net whose latest flop arrives at least 60 ps before nine tenths of the flops gets an SLVT BUFx8 ahead of its loads (``insert_buffer -load_pins``), before timing repair.
  On the fourth tree no leaf needed one.
- ``clk_fab``'s three clock gates are sized and copied the same way, and the tree builder builds ``clk_fab``'s small tree below them.

.. list-table:: Internal clock latency of the macros
   :header-rows: 1

   * - shape
     - latency
     - source
   * - ``fakeram_256x128``
     - 0 ps
     - Liberty view: no internal clock latency is stated, and the read, setup and hold arcs are referred to the ``clk`` pin
   * - ``fakeram7_256x32``
     - 0 ps
     - Liberty view, as above
   * - ``fakeram7_128x64``
     - 0 ps
     - Liberty view, as above

A macro clock pin is therefore balanced like a flop clock pin.
The three views are typical only (0.7 V, 25 C) and are only scaled to SS and FF by derates, so the 0 ps latency, the macros' clock-to-output and their input setup and hold are estimates.
If a later view states a latency, the target for that shape moves by it.

``clk_fab`` is a small local tree near the west edge for about 110 flops.
In shift mode both clocks run at 10 ns.

Scan
~~~~

Synthesis maps every flop to a flop without scan, and our own odb script swaps them to ``SDFH`` cells.
After global placement ``flow/scan_stitch.tcl`` stitches the chains by location within one clock domain.
Seen from the scan ports, the core is cut into seven sectors of equal flop count, one per core chain, dealt out from south to north in the order of the chains' ports.
A chain runs out along one half of its sector and back along the other, in rings about the ports, so its first and last flops lie beside its ports.

After the clock tree the core chains are stitched again by clock arrival (``flow/scan_restitch.tcl``): the core flops are sorted by arrival and cut into seven chains.
Within a chain the flops are taken leaf net by leaf net, latest leaf first, and among leaves within 5 ps of each other the nearest comes next.
A shift path then goes to a flop clocked at most a few ps after its source, so it needs few hold buffers.
On the first tree this left 141 of 25,000 shift links with a capture clock more than 5 ps later (2,245 with a serpentine in each chain), for about 160 mm of chain wire instead of 72.

The ends of each core chain are chosen apart from the walk:

- The head is the flop nearest ``scan_in``, among flops clocked no more than 5 ps before the chain's latest arrival.
- The tail is the flop nearest ``scan_out``, among flops clocked no more than 5 ps after the chain's earliest arrival.
- Either may come from another chain, so lengths differ by a few flops.
- The scan-out buffer is moved onto the tail, and any buffers that repair had put between it and the port are removed.

The scan-out buffer used to stay where the first stitch had ended its chain, and that detour cost ``scan_out[6]`` 310.9 ps of output setup at sign-off (run record *Scan chain ends beside their ports*).
A synchronizer's second stage always follows its first stage, and no chain ends on a first stage, which includes the handshake's held data flops.

The restitch also moves the test enable of every clock gate and gate copy to the ``scan_en`` net that feeds most of the gate's own flops, which ends beside the gate.
A gate copy is made with its original's nets and no repair runs between the tree and the global route, so without the move one ``scan_en`` branch of placement came to feed up to 175 gates across the die.

- 8 chains: 7 on ``clk_core`` of about 3,560 flops each at eight walk slots, and 1 on ``clk_fab``.
- ``scan_in[7:0]`` and ``scan_out[7:0]`` are on the west edge, below the macro row, with chain 7 on ``clk_fab``.
  The fabric flops sit above the row, so chain 7's ends are about 98 um from its ports.
- ``test_mode`` makes each reset follow its pin, and ``scan_en`` selects shift.

Floorplan
---------

The outline is derived from the scanned netlist by ``flow/outline.tcl`` (``make outline``), which writes ``flow/outline.mk``.
Macros and standard cells fill 52% of the core, whose long edges run north and south at 1.6:1, and the core is snapped to whole sites and rows.
The figures below are derived from the first synthesis at ``NUM_WALKS`` = 8, and they are derived again whenever the design's size changes.

- Standard cells after the scan swap: 17,883 um2 (24,995 scan flops among 108,622 cells).
- Macros: 8 x 1,404.5 + 8 x 351.1 + 2 x 361.2 = 14,767 um2.
- Core area: (17,883 + 14,767) / 0.52 = 62,788 um2, which at 1.6:1 is 316.98 x 198.18 um (62,819 um2, 52.0%).
- The die adds 2.16 um (eight rows) on every side, the nearest whole rows above 2 um, so it is **321.30 x 202.50 um**.

Coordinates below are in um from the core's lower left corner unless stated.

Macro row
~~~~~~~~~

The macros that the hit decision reads form one row, 84 um tall, from y = 76.14 to y = 160.14.
The south band below it takes two thirds of the remaining height, 76.14 um, for the walker, and the north band one third, 38.04 um, for the ports.

.. list-table:: Macro row, west to east (before the shift onto the routing tracks)
   :header-rows: 1

   * - x (um)
     - macros
     - orientation
   * - 0.00 to 8.36
     - reverse map 0 (south), 1 (north)
     - R180
   * - 33.22 to 41.58
     - reverse map 2 (south), 3 (north)
     - MX
   * - 41.68 to 58.40
     - way 0
     - R180
   * - 83.27 to 99.99
     - way 1
     - MX
   * - 100.09 to 116.81
     - way 2
     - R180
   * - 141.67 to 158.39
     - way 3
     - MX
   * - 158.49 to 175.21
     - way 4
     - R180
   * - 200.07 to 216.79
     - way 5
     - MX
   * - 216.89 to 233.61
     - way 6
     - R180
   * - 258.48 to 275.20
     - way 7
     - MX
   * - 275.30 to 283.66
     - reverse map 4 (south), 5 (north)
     - R180
   * - 308.52 to 316.88
     - reverse map 6 (south), 7 (north)
     - MX

- Macros are placed in pairs that fill the core's width, 0.1 um apart.
  In each pair the west macro is R180 and the east one MX, so that both pin edges face a common channel and the read-data pins, on the lowest 37 um of the pin edge in R0, face north.
  The clock, address and control pins then sit at the south end of each channel.
- The six channels share the width left by the macros: (316.98 - 4 x 8.36 - 8 x 16.72 - 6 x 0.1) / 6 = 24.86 um, against the 15 um that a channel needs for tapped rows and its logic.
- Each macro is then moved up and east by less than a track, so that its pins lie on the M4 tracks and its pin edge on an M5 track.
- Each way channel holds the ``atu_way_match`` logic of its two ways and a copy of the registered set address next to the address pins.
  Each reverse-map channel holds the address and write-data registers of its four macros.
- The ways fill the middle of the row, so that their buses reach ``atu_hit_select`` just north of the row's centre (158.5, 160.1).
  The farthest read pins, of ways 0 and 7, are 100 um east or west of it and up to 37 um below it, about 137 um of wire.
  The reverse-map buses of the end columns run up to about 200 um, which only a probe's or held-victim read's holder select uses.
- Partition cache 0 and 1 (R0, pins facing west) are stacked in the southeast corner of the south band, at x = 300.16 to 316.88 and y = 0 to 43.3, beside the fabric pins.

Bands and pins
~~~~~~~~~~~~~~

- The north band holds the ports, the valid, held and PLRU flops, ``atu_hit_select``, stage E, ``atu_inval``, the response queues and drain ordering, each port under its own pin group.
- The south band holds the walker, whose slots are most of the flops, beside the fabric pins, and the partition cache.
  This keeps the control-heavy walk slots away from the crowded north ports.
  The invalidation input is registered at the south pins and pipelined north to ``atu_inval``.
- The AHB slave, the handshake and the configuration registers sit at the west end of the north band, next to their pins.

.. list-table:: Pins (die coordinates)
   :header-rows: 1

   * - edge
     - pins
     - layers
     - order
   * - north
     - 1,072
     - M5, M7
     - four groups of 268 by port, ``p`` = 0 at the west, each in its quarter of the edge less 2 um at both ends
   * - south
     - 432
     - M5, M7
     - ``clk_core`` at the westmost slot (x = 2.66), ``rst_core_n`` beside it, the invalidation group (111) from x = 6.16 to 70, and the fabric read group (319) from x = 72 to 317.30
   * - west
     - 107
     - M4, M6
     - the test group (18) below the macro row, from y = 6.16 to 74.30, ``clk_fab`` and ``rst_fab_n`` just above the row, from y = 163.30 to 165.30, and the AHB group (87) from y = 166.30 to 199.34

The macro row blocks M1 to M4 along the west edge, so no west pin faces it.
Pins are placed by query, from the port name patterns, by the floorplan script, and the pin placer orders them within each group's region.
Signals route up to M7, and M8 and M9 carry power only.
The macros block M1 to M4, so buses may cross them on M5 to M7.

Power grid
----------

.. list-table:: Power grid
   :header-rows: 1

   * - layer
     - use
   * - M1, M2
     - standard cell rails, following the rows
   * - M5
     - vertical straps over cells and macros, 0.12 um wide, a VDD and VSS pair every 5.4 um, landing on the macros' M4 supply pins over the macros
   * - M6
     - horizontal straps over cells and macros, 0.288 um wide, a pair every 5.4 um
   * - M7
     - narrow straps (0.544 um) under the M9 straps only, which carry the via stacks between M6 and M8, since M7 carries signals
   * - M8
     - horizontal straps 1.6 um wide, a pair every 10.8 um in the bands and every 5.4 um over the macro row
   * - M9
     - vertical straps 1.6 um wide, a pair every 8 um, so that every pad covers two straps of its own rail

The chip feeds the block through its M9 straps at its bump sites.
We plan on each rail's bumps 50 um apart, each a 16 um pad, in a checkerboard of 25 um pitch with VSS offset from VDD by half a pitch in both directions, centred on the die.
In die coordinates the pad centres are at x = 10.65 + 25k (k = 0 to 12) and y = 13.75 + 25r (r = 0 to 7).

.. list-table:: Bump plan
   :header-rows: 1

   * - rail
     - rows
     - columns
     - pads
   * - VDD
     - r = 0, 2, 4, 6 (y = 13.75, 63.75, 113.75, 163.75)
     - k = 0, 2, ..., 12
     - 28
   * - VSS
     - r = 1, 3, 5, 7 (y = 38.75, 88.75, 138.75, 188.75)
     - k = 1, 3, ..., 11
     - 24

The sign-off power sources are points on the M9 straps of the pad's own rail under each pad, three along each strap 6 um apart, because feeding every strap hides the drop.
``flow/bumps.tcl`` derives them from the floorplan's grid and writes ``signoff/fussen_atu_bumps.toml``.

Budgets
-------

Cells
~~~~~

The estimate was made before the RTL, for 16 walk slots.
The measured columns are from the first synthesis at 16 slots (run record *First synthesis at NUM_WALKS = 16*), with the flops counted from the register names in the netlist, and the last row adds the first synthesis at 8 slots (run record *Placement at NUM_WALKS = 8*).
Cell counts after synthesis include the 18 macros and no repair buffers.

.. list-table:: Cell budget, estimate and first synthesis
   :header-rows: 1

   * - part
     - flops, estimate
     - flops, measured
     - other cells, estimate
   * - walk slots, 16
     - 19,584
     - 21,020
     - 12,800
   * - valid, held and PLRU bits
     - 5,888
     - 5,888
     - 3,000
   * - response and shootdown queues, pending table, replay queue, ports, reverse-map controller
     - 3,000
     - 6,300
     - 6,000
   * - configuration, AHB and the rest
     - 800
     - 1,330
     - 1,000
   * - repair, hold and clock buffers
     -
     -
     - 5,000
   * - total with 16 slots
     - 29,272
     - 34,538
     - 27,800 (57,072 cells in all)
   * - measured with 16 slots
     -
     - 34,538 and 465 clock gates
     - 95,706 (130,727 cells in all)
   * - measured with 8 slots
     -
     - 24,995 and 417 clock gates
     - 83,210 (108,640 cells in all)

The estimate was wrong in the logic, not in the storage.

- The flops came within 18% of the estimate.
  The walker holds the planned 16 group buffers of 1,024 bits and about 4,600 flops of slot state, and the queues and tables beside the pipeline hold twice the planned 3,000 (response and shootdown queues 2,284, pending table 1,532, replay queue 944, ports 788, reverse-map controller 752).
- The other cells are 4.2 times the estimate at 16 slots, before any repair buffer.
  The ``NUM_WALKS``:1 select of 1,024 bits alone maps to about 15,000 AND-OR cells, and the compares, hashes and SEC-DED to about 9,400 XOR and XNOR cells, where the estimate allowed 800 other cells per slot for everything.
  The rest of the excess is not broken down by unit in the netlist.
  The largest structures in it are the two 256-row reads of the valid, held and PLRU flops (one for the operation in the pipeline and one for the fill's victim choice) and their row writes.
- The cells are smaller than estimated, so the area grows less than the count: 17,883 um2 of standard cells after the scan swap at 8 slots, against 12,000 um2 planned after repair.

``NUM_WALKS`` is 8, the accepted value nearest the planned 50,000 cells.
Halving the slots saves 9,500 flops and 22,000 cells, and the block is still more than twice the plan.
The outline is derived from this size (see `Floorplan`_).
The sustained workload needs about 0.046 walks per cycle of about 126.5 cycles each (measured in the warm-up), so 5.8 slots are busy on average and all 8 are busy about 23% of the time (Poisson).

The planned size is corrected to the measured one.
The requirement's figure of about 50,000 cells was an estimate made before the RTL, and ``NUM_WALKS`` is at its floor, so the block is sized at 107,678 cells after synthesis (commit 7256e85, flat) and about 116,600 once the tree and its repair are in (run record *Second full pass*).
The flat netlist cannot be split by unit, so the table below comes from the same synthesis script run without flattening (run record *Cells by unit*, 122,593 cells), which keeps each unit's cells apart but loses the 15,000 cells that flat optimization saves across unit boundaries.

.. list-table:: Cells by unit at NUM_WALKS = 8, hierarchical synthesis
   :header-rows: 1

   * - unit
     - cells
     - flops
   * - walker (8 slots of 2,611 cells, group select, match, hash, partition cache)
     - 37,580
     - 11,549
   * - valid and held bits (``u_way_state``)
     - 18,889
     - 4,096
   * - holder update engines
     - 17,230
     - 1,020
   * - pending-invalidation table
     - 11,541
     - 1,558
   * - PLRU
     - 10,609
     - 1,792
   * - response queues and drain ordering, 4 ports
     - 10,336
     - 2,296
   * - replay, ports, way match and the macros, hit select, configuration
     - 10,406
     - 2,412
   * - lookup result, fill buffer, read stage, arbiter, AHB, crossings and resets
     - 6,002
     - 928
   * - total
     - 122,593
     - 25,651

The walker and the per-set rows of ``u_way_state``, ``u_plru`` and the holder update are three quarters of the block.
Each of the last three is a 256-row array read and written by row in one cycle, so its read and write multiplexers cost several cells for every flop.

SRAM derates
~~~~~~~~~~~~

The flow and sign-off load the same typical SRAM views at SS and at FF.
We therefore time each macro's delays and its setup and hold checks with a derate per corner, taken from the way the kit's own cells scale from TT to that corner, with the 10% that a typical-only view carries on top.

The scaling was measured by ``doc/sram_derate/scaling.py`` on the NLDM files that the flow reads (``platforms/asap7/lib/NLDM`` in ORFS), in LVT, RVT and SLVT.
Every table point with an input slew of 10 to 80 ps and a load of 1.44 to 11.52 fF counts, and for checks every point with both slews in that range and at least 5 ps at TT.
The cells and arcs are:

- delays of INVx2, INVx4, BUFx2, BUFx4, BUFx8, BUFx12f, NAND2x1, NOR2x1, AND2x2, OR2x2, XOR2x1, XNOR2x1, AO22x1, AOI22x1, AO21x1, OA21x2 and OAI21x1 (first input to output), and clock to output of DFFHQNx1, SDFHx1 and ICGx5;
- setup and hold of DFFHQNx1 (D), SDFHx1 (D, SE and SI) and ICGx5 (ENA).

.. list-table:: Ratio of the corner's value to the TT value
   :header-rows: 1

   * - corner
     - arcs
     - points
     - 5th percentile
     - median
     - 90th percentile
     - 95th percentile
   * - SS
     - delay
     - 2,640
     - 1.27
     - 1.37
     - 1.47
     - 1.49
   * - SS
     - setup
     - 1,057
     - 1.08
     - 1.40
     - 1.62
     - 1.72
   * - SS
     - hold
     - 798
     - 0.90
     - 1.30
     - 1.56
     - 1.69
   * - FF
     - delay
     - 2,640
     - 0.71
     - 0.76
     - 0.81
     - 0.82
   * - FF
     - setup
     - 1,057
     - 0.63
     - 0.80
     - 0.96
     - 1.05
   * - FF
     - hold
     - 798
     - 0.49
     - 0.80
     - 1.02
     - 1.12

The derates follow from the pessimistic end of each scaling:

- Late delay at SS: 1.50, the 95th percentile rounded up, times 1.10 gives 1.65.
- Early delay at FF: 0.70, the 5th percentile rounded down, times 0.90 gives 0.63.
- Checks follow the same rule as the late delay, the 95th percentile rounded up to the next 0.05, times 1.10: setup 1.75 x 1.10 = 1.93 and hold 1.70 x 1.10 = 1.87 at SS, setup 1.05 x 1.10 = 1.16 and hold 1.15 x 1.10 = 1.27 at FF.
  Most of the kit's checks shrink at FF (median 0.80), but their 95th percentiles lie above 1, and no check derate is below 1, since that would loosen the typical view's own check.
- Early delay at SS and late delay at FF keep the typical view's 0.90 and 1.10, which is more pessimistic than the kit's scaling in both cases.

.. list-table:: SRAM derates by session
   :header-rows: 1

   * - session
     - early delay
     - late delay
     - setup check
     - hold check
     - ``rd_out``, early to late (ps)
     - input setup and hold (ps)
   * - SS alone
     - 0.90
     - 1.65
     - 1.93
     - 1.87
     - 196.2 to 359.7
     - 96.5 and 93.5
   * - FF alone
     - 0.63
     - 1.10
     - 1.16
     - 1.27
     - 137.3 to 239.8
     - 58.0 and 63.5
   * - TT alone
     - 0.90
     - 1.10
     - 1.10
     - 1.10
     - 196.2 to 239.8
     - 55.0
   * - SS and FF together
     - 0.63
     - 1.65
     - 1.93
     - 1.87
     - 137.3 to 359.7
     - 96.5 and 93.5

The SDC takes the row from the session.
Sign-off times one mode and corner a session and names the corner's role (``SIGNOFF_ROLE``).
Our own one-corner sessions (the clock report, the views and the view check) set ``CORNERS`` to that corner alone.
Every other flow session loads SS and FF together (placement, the tree stage, the repairs at global route and in the ECO stage, ``make gate`` and ``make report``), and OpenSTA's ``set_timing_derate`` has no corner argument, so these sessions take the envelope of both corners.
The envelope is pessimistic at each corner, most at FF, where the flow repairs hold at the SRAM inputs to 93.5 ps instead of 63.5.
OpenSTA applies the late check derate to a setup check and the early one to a hold check.
With these derates the routed and extracted database of the build of commit 51bb8a2 reads -97.7 ps of setup before the ECO stage and +10.2 ps after its 1,381 threshold swaps, and sign-off finds the worst setup at a clock-gate enable (+10.2 ps at SS) and the worst hold, apart from the unbuffered scan input ``scan_in[7]`` (-5.6 ps), at +5.8 ps at FF (runs ``layout_51bb8a2_eco`` and ``signoff_51bb8a2``).
Every such figure is an estimate, since it rests on the typical-only views.

Hit path at SS
~~~~~~~~~~~~~~

.. list-table:: Stage H at SS, 0.63 V, 100 C
   :header-rows: 1

   * - item
     - ps
   * - clock period less setup uncertainty
     - 1,210
   * - SRAM clock to ``rd_out``, derated by 1.65 (estimate)
     - 360
   * - tag compare with valid and parity
     - 160
   * - hit select and holder select
     - 100
   * - wire from the farthest way to the centre, about 137 um
     - 65
   * - flop setup
     - 25
   * - clock variation at the capturing flop
     - 35
   * - total
     - 745

The slack on paper is 465 ps.
A probe's reverse-map word travels up to 200 um, about 30 ps more, within the same slack.
The risk is routing the 1,280 read bits (8 x 128 from the ways and 8 x 32 from the reverse map), not logic depth.
The first placement agrees: its worst paths are the row reads of the per-set flops and the reverse-map controller's decision, not the read buses (run record *Placement at NUM_WALKS = 8*).

Throughput
~~~~~~~~~~

Every operation takes one stage A slot, except a fill into a held victim, which takes two.
For the sustained workload the slots divide as follows, with ``x`` the port requests accepted per cycle.

.. list-table:: Slots per cycle in the sustained workload
   :header-rows: 1

   * - consumer
     - slots per cycle
     - from
   * - port requests (checkouts and releases)
     - x = 0.927
     - what is left
   * - fills of cold misses
     - 0.042
     - 5% of the checkouts, which are 90% of the requests: 0.045 x
   * - fills after page invalidations
     - 0.002
     - one refill of the invalidated page every 500 cycles
   * - page invalidation probes
     - 0.002
     - 1 every 500 cycles
   * - context marker and sweep
     - 0.026
     - at most 257 slots every 10,000 cycles, fewer since traffic sweeps most sets
   * - replays
     - 0.001
     - estimate for parks behind pending entries and walks of the same page
   * - held-victim reads
     - 0
     - 8 held ways in one set: at most 136 of 2,048 entries are held, (136/2,048)^8 is negligible

Solving 1.045 x = 1 - 0.002 - 0.002 - 0.026 - 0.001 gives x = 0.927 against the required 0.9, a margin of 3% (estimate).
Holder records and releases use only reverse-map cycles (0.9 read-modify-writes per cycle spread over 8 macros), so they take no slot.

The RTL's workload run measures 0.9265 with a warm-up that covers the first pass (0.9188 to 0.9280 over seeds 1 to 4 on the RTL before the last mend), so the margin is about 2% to 3%.
The estimate leaves out the misses that find every walk slot busy, which `Cells`_ puts at about 23% of the time with 8 slots.

- Such a miss parks, and every miss parked for a slot replays when any slot frees, so all but one of them take a slot and park again.
- While five or more requests are parked, the replay queue (8 entries) cannot hold a checkout in each of R, H and E as well, so the arbiter takes no port request (rule 8) and slots stay empty.

These replays and empty slots cost more than the sweep saves by running on traffic.
The arbiter must therefore never leave a slot empty while an operation is eligible.
With 12, 16 or 24 slots the same run reads 0.936 to 0.942 lookups per cycle, so at 8 slots the parked misses cost about 1.5%.

Clock
~~~~~

The first plan allowed about 100 ps of trunk and 200 ps below it, so about 300 ps against the 350 ps limit.
Three trees built on that plan reached 889 ps routed on the first pass (``signoff_e79ba04``, with the clock nets across the macro row detoured), and 497.0 ps at SS and 336.7 ps at FF routed on the second (``final_2155dca``), so the budget is now derived stage by stage.

The farthest tap region's centre lies at (299.3, 187.9) in die coordinates and the port at (2.65, 0.20), so every path of a balanced tree is about 484 um long, 230 um from the port to the root and 225 um down the H-tree, plus the local wires.
The long wires run on M6 and M7 at minimum width, at 12.2 ohm/um (the platform's 11.9 and 12.5) and 0.196 fF/um (the extraction of the second pass's routed nets).
The flow and our clock report estimate every clock wire on M5 before routing, at 19.3 ohm/um and 0.172 fF/um, so the budget is given for both.
Each stage's delay is the Liberty delay of its SLVT cell at its input slew and total load, plus the Elmore delay of its wire to the farthest load (``doc/clock_budget/budget.py``).

.. list-table:: Stage budget from the corner port to the farthest flop, in ps without the 5% late derate
   :header-rows: 1

   * - stage
     - cell
     - wire
     - SS, M5 estimate
     - SS, M6/M7
     - FF, M5 estimate
     - FF, M6/M7
   * - trunk, first stage
     - BUFx16f
     - 115 um
     - 51.2
     - 44.0
     - 43.9
     - 35.9
   * - trunk, second stage
     - BUFx16f
     - 115 um to the root
     - 57.9
     - 49.1
     - 47.8
     - 38.8
   * - root to the halves
     - BUFx24
     - 2 x 110.5 um
     - 65.1
     - 56.8
     - 52.3
     - 43.8
   * - half to its quarters
     - BUFx24
     - 2 x 49.5 um
     - 41.2
     - 38.3
     - 29.6
     - 26.7
   * - quarter to its four blocks
     - BUFx24
     - 4 x 64.4 um
     - 43.5
     - 41.2
     - 32.3
     - 29.3
   * - block to its tap buffers
     - BUFx24
     - 4 x 32.2 um
     - 37.1
     - 36.1
     - 25.9
     - 24.3
   * - tap buffer to up to 16 leaf drivers
     - BUFx24
     - about 60 um
     - 36.0
     - 36.1
     - 24.2
     - 23.9
   * - clock gate to up to 12 flops
     - ICGx5
     - about 45 um
     - 35.1
     - 35.9
     - 20.9
     - 21.2
   * - total
     -
     -
     - 367.0
     - 337.5
     - 276.8
     - 243.9
   * - total with the late derate
     -
     -
     - 385.4
     - 354.4
     - 290.7
     - 256.1

- At SS the budget does not reach 350 ps on this outline with minimum-width wires from the corner port: 354.4 ps derated on M6/M7.
  At FF it meets the limit with 94 ps to spare.
- The floor for the distance alone is a line of BUFx12f repeaters every 125 um, 199.7 ps over 484 um at SS on M6/M7.
  With the tap and leaf stages that is 285 ps derated, so the H-tree's branching, whose four middle stages cover only 32 to 110 um each, costs about 70 ps over the floor.
- Two changes would close SS on paper.
  With ``clk_core`` at the middle of the south edge, one 72 um trunk stage replaces two, for 284.1 ps derated, but the requirements place the port at the southwest corner.
  Wires of five times the minimum width (0.160 um, the next width that the deck allows on M6 and M7) on the trunk and the root's level give 322.0 ps derated, at 2.44 ohm/um and an assumed 0.30 fF/um.
  The platform's extraction rules, which sign-off uses, hold one width a layer, and a 0.160 um M6 wire extracts with the resistance and capacitance of a 0.032 um one (``runs/route_tree4_2e2994b.rst``), so the wide wires would gain nothing in any figure that is measured here, and they are not built.
- Every sink lies behind the same stages, which keeps the spread of late arrivals within 80 ps at both corners.
- The skew that the limit is judged on is taken pair by pair at one corner, with the 5% derates, between a launching and a capturing sink (flop or SRAM clock pin) that a data path joins.
  For setup it is the launch's late arrival less the capture's early one, and for hold the capture's late arrival less the launch's early one, each less the common-path credit (CRPR), the late less the early arrival at the last tree pin that both sinks share.
  The skew of a clock at a corner is that of its worst pair.
  The SRAMs state no internal clock latency, so a macro clock pin counts like a flop clock pin.
  Our clock report takes the timer's worst pair (``report_clock_skew``), the pairs on the worst setup and hold path of every endpoint, and every pair whose early side arrives more than the limit before the clock's latest sink.
  Any pair over the limit is among the last, so none is missed.
  It also lists the spread of late arrivals, and two bounds from above: the timer's own figures as it reports them, and the latest late arrival less the earliest early one (no credit).
  Leaf nets that arrive 20 ps or more before nine tenths of the flops get a delay buffer, so that few sinks sit far below the rest.
- A tap is limited to 16 leaves and to 48 fF of leaf pin load (review T1).
  An ICGx5 clock pin takes 2.35 fF, so 16 gated leaves load a tap with 37.6 fF and the count binds, while the load holds taps with many BUFx12f leaves.
  On the placed database of the build of commit 9b624b1 that gives 1,794 gate copies, 194 taps and 46 H-tree nodes.
- Every clock pin must see at most 60 ps of slew at TT, and the leaf sets it.
  The repairs before the ECO stage hold only Liberty's 320 ps at SS, so the leaves are sized for the limit here.
  An ICGx8DC with 24 flops put out about 35 ps at TT, and its wire, 51 to 67 um in half perimeter once the driver had moved to a bin with room, widened that to up to 88.9 ps routed.
  That is why a gate takes at most 12 flops.
  On the same placed database the worst clock pin then reads 55.7 ps at TT with placement wires, against 70.0 ps for the 24-flop leaves, which routed to 185 pins over the limit.
  The routed slew of a clock pin came out at up to 1.5 times the estimate for 99% of the pins over 30 ps, and at 2.3 times at most.
- No clock gate is an ``ICG*DC`` cell.
  Their CLK pin carries V1 cuts beside its M1 end fingers, and a router via on such a finger lands 18 nm corner to corner from the cut, under the 23 nm of V1.S.2, a rule that the router does not hold.
  All six such vias on the final database of the build of commit 9b624b1 are on ICGx8DC end fingers, and none is on an ICGx5 among 988.
- ``flow/cts_trunk.tcl`` builds the tree: leaf drivers in bins of at most 55% fill, tap buffers limited by load in 8 x 8 regions, a four-level H-tree, a root under the macro row and a two-stage trunk.
  Each leaf driver goes to the nearest 5 um bin with room rather than to the centre of its flops, because the many small gates of the way-state bits, placed at their centres, crowd two 20 x 20 um windows of the north band to a density of 0.70, where the detailed route does not converge (``runs/route_tree4_2e2994b.rst``).
- On the final database of the build of commit 51bb8a2, routed and extracted, ``clk_core`` reads 301.4 to 367.1 ps at SS and 218.1 to 271.7 ps at FF, with a skew with OCV of 76.6 ps at SS and 58.3 ps at FF (run ``final_51bb8a2``, ``doc/clock_report.rst``).
  Skew meets the limit at both corners and insertion at FF.
  Insertion misses the limit at SS by 17.1 ps, and ``signoff/pending`` lists it.
  The gates of at most 12 flops took 6.0 ps off the tree stage's latest sink (415.9 ps against 421.9 ps on the build of commit 9b624b1) and 0.6 ps off the routed one (367.7 ps there).
- Our own clock report gives insertion and the spread of late arrivals per macro shape and per flop group, and the skew pair by pair.

Power and IR drop
~~~~~~~~~~~~~~~~~

- The macros draw 8 x 4 + 8 x 1.5 + 2 x 1.5 = 47 mW at full activity (estimates).
  The standard cells are estimated from the first placement and the workload's activity.
- The row's 44 mW over its 316.98 x 84 um is 1.65 W/mm2, so the M8 straps are twice as dense over it.
- The limit is 2.5% per rail, 15.8 mV at 0.63 V, measured from the bump sites.
  A VDD pad over the row feeds about 50 x 50 um at 1.65 W/mm2, which is 4.1 mW or 6.5 mA, so the grid from the pad to the farthest macro supply pin must stay below about 2.4 ohm (estimate).

Other limits
~~~~~~~~~~~~

- Hold buffers are at most 10% of cell area.
  Every SRAM input needs 93.5 ps of hold at SS and 63.5 ps at FF (see `SRAM derates`_), and the flow repairs 93.5 ps at both, so hold buffers near the pin edges are a known risk.
- Slew is at most Liberty's 320 ps at every corner.
  The repairs after placement and after global routing aim at 192 ps (``SLEW_MARGIN`` of 40%) and split every net of more than 64 loads (``set_max_fanout`` in ``flow/flow_constraints.tcl``, which sign-off does not read).
  The extracted slew has come out up to 1.57 times the global route's estimate, and each load adds its own pin vias, so the widest nets lie furthest above the estimate.
  A net still over the limit after routing can be split on the routed database by the second ECO step (``ECO_FIX=1``), one buffer for each group of up to 24 loads.
- SLVT cells are at most 28% of the cells.
  LVT is the first Vt, so synthesis maps the flops to LVT.
  Every cell of the ``clk_core`` distribution is SLVT (the trunk, root, H-tree nodes, tap buffers, leaf buffers, clock gates and their copies), about 2,200 cells or 1.8% of the cells.
- Timing is signed off at SS (0.63 V, 100 C) and FF with 5% OCV and the SRAM derates above, with 40 ps of setup and 8 ps of hold uncertainty.
  The port budgets are given in the integration notes, section Port timing.

Sustained workload
------------------

The sustained workload is the testbench run ``+test=workload``.
It measures the throughput and hit rate and gives the activity for power.

- Four ports, both units of every port active.
  Every port offers a request in every cycle (valid held high, and a new request as soon as one is taken), so the block is the bottleneck.
  Response and shootdown ready are always high.
- The two units of a port take turns, one request each.
  A unit that has no request to make passes its turn, and the other unit's request is offered instead.
- Warm-up: 16,000 cycles, in which every unit finishes its first pass (below) and nothing is measured.
  The warm-up is derived in `Expected figures`_.
  Measured window: the next 20,000 cycles of ``clk_core``.
- Each unit has its own working set of 192 pages in two contexts.
  Every working-set page is also in the working set of exactly one other unit.
  Units are paired on different ports (unit ``u`` of port ``p`` with unit ``u`` of port ``p`` xor 1), so two units hold each page.
  The eight working sets hold 8 x 192 = 1,536 pages counted per unit, which fits the 2,048-entry cache, and they are 768 distinct entries.
  The testbench chooses the pages with the set hash so that every set holds exactly three of them.
- Each unit's next request is chosen in this order.

  - A release of the oldest page that the unit holds without a checkout of it outstanding, while the unit holds more than 16 pages.
  - Otherwise, with probability 5%, a checkout of a fresh page that has not been used before, which is a cold miss and a walk.
  - Otherwise a checkout to the working set. For the unit's first 96 working-set checkouts (its first pass), and with probability 6.2% after them, it takes the next page of the unit's list, which holds its own half of the shared pages first and then the partner's half, skipping a page with a release outstanding.
    Otherwise it picks one of the working-set pages that the unit holds, uniformly at random, or takes the next page of its list when it holds none.

  This gives the 94% to 96% hit rate that the limits require.
- Releases follow from the choice. After the first pass, a checkout takes a page that the unit does not hold in 5% + 95% x 6.2% = 10.9% of checkouts, and every such holding beyond 16 is released, so releases are 10.9 / 110.9 = 9.8% of requests (9.4% to 10.0% measured in the window, seeds 1 to 4).
- Invalidations: one page invalidation every 500 cycles from cycle 500, of a working-set page that a randomly chosen unit holds (any page of that unit's list if it holds none).
  One context invalidation of a context not in the working set every 10,000 cycles from cycle 2,000, which still broadcasts shootdowns and sweeps.
  The window therefore contains 40 page and 2 context invalidations.
- Units' drain latency: a unit sends its drain acknowledgment 16 cycles after it takes a shootdown.
- Fabric: the model offers the first beat 100 core cycles after the read request is taken, so it transfers at the 101st edge, then one beat per cycle, with at most 32 reads outstanding.
  When beats of several reads are due, the next one is taken from a read chosen at random, so beats of different reads interleave.
- The testbench fails the run if a first-pass checkout is answered after the window opens.
  It prints the cycle at which the last one is answered, the number of working-set pages first used in the window, and the walk timing of the first pass (group reads, reads outstanding on average, cycles from a read request to its last beat, and cycles from one read of a slot to the next).
- ``sustained_lookups_per_cycle`` is the number of requests (checkouts and releases) accepted over all four ports in the window divided by the window's cycles, and must be at least 0.9.
- ``workload_hit_rate_pct`` is the number of checkouts answered with the hit bit set divided by the checkouts answered in the window, times 100, and must be 94 to 96.

The latency run, ``+test=latency``, is uncontended.
The hit latency is counted from the acceptance edge of a checkout that hits to the edge at which its response transfers (response ready high).
The shootdown latency is counted from the acceptance edge of a 4 KB page invalidation of a held page, with empty queues, to the edge at which the shootdown is offered and taken (``sd_valid`` sampled high, ``sd_ready`` high).
Both must be at most 7, and the plan expects 5 and 6.

Expected figures
~~~~~~~~~~~~~~~~

- The figures assume that every page of the workload is 4 KB, so its page invalidations are single probes.
- Throughput: 0.927 by the slot estimate, and 0.919 to 0.928 measured at 8 slots, where the replays of parked misses take part of the margin (see `Throughput`_).
- Hit rate, once the working set is cached: 95% less the refills after page invalidations (40 in about 16,250 checkouts, 0.25%) less conflict misses.
  With three working-set entries in every set, tree PLRU loses about 0.06% of working-set checkouts to fresh fills, so we expect about 94.7% (94.5% to 94.8% measured).
  With randomly chosen pages (three per set on average) the loss is about 0.9% and the rate falls below 94%, which is why the testbench spreads the pages.
- Warm-up: the eight first passes take the 768 distinct working-set pages in order, one walk each.
  The fresh checkouts among them add 8 x 96 x 5/95 = 40 walks, and the page invalidations of the warm-up (one every 500 cycles) add up to 26 refills, so the first pass needs about 830 walks.
  The testbench counts 810 to 822 group reads up to the end of the first pass.
- Misses park for a slot during the whole first pass, so a slot takes its next walk as soon as it frees.
  The time from one read of a slot to its next is then the time a walk holds the slot, which covers the group read itself and the partition-cache read, group match, fill buffer and fill through the pipeline around it.
  At 8 slots the testbench measures 105.3 cycles from read request to last beat, 6.65 reads outstanding on average and 126.5 cycles per walk (four seeds agree within 0.4 cycles).
- ``NUM_WALKS`` slots complete ``NUM_WALKS``/126.5 walks per cycle, so the first pass takes about 830 x 126.5/``NUM_WALKS`` cycles.

  .. list-table:: First pass of the warm-up by slot count
     :header-rows: 1

     * - ``NUM_WALKS``
       - cycles per read
       - cycles per walk
       - first pass, estimate
       - first pass, measured
     * - 8
       - 105.3 to 105.4
       - 126.5 to 126.9
       - 13,100
       - 12,886 to 13,046
     * - 12
       - 105.1 to 105.3
       - 126.4 to 126.9
       - 8,750
       - 8,727 to 8,783
     * - 16
       - 105.2 to 105.7
       - 126.5 to 127.3
       - 6,560
       - 6,606 to 6,656
     * - 24
       - 105.3 to 105.7
       - 126.6 to 127.9
       - 4,380
       - 4,486 to 4,534

  The measured columns cover seeds 1 to 4, with ``NUM_WALKS`` overridden in a separate testbench build for 12 to 24 slots.
  The time per walk hardly changes with the slot count, so the first pass scales with 1/``NUM_WALKS``, and at 24 slots it ends about 3% later than estimated.

- The warm-up is 16,000 cycles, the first pass at 8 slots (the smallest accepted ``NUM_WALKS``) plus about 20% and rounded up, which is 2,950 cycles beyond the latest end measured.
  The margin covers the spread between seeds and any slower walk in the netlist runs.
  The testbench fills the working set in the warm-up with the workload's own request mix.
- The run fails if its first pass ends inside the window.

Verification
------------

This plan and the interface come before the RTL, and so does the reference model (``model/atu_model.py``).
The model is written at the level of the ports.
It follows the rules above, predicts every response and acknowledgment, and tracks which units may hold each translation.

The self-checking testbench (``tb/fussen_atu_tb.sv``) is written from the specification, independently of the RTL.
Every run checks every transfer against the model and the transfer rules, fails on a missed bound, and ends with ``BENCH PASS`` or ``BENCH FAIL``.
The sign-off command's ``bench`` check runs all twelve.

.. list-table:: Testbench runs
   :header-rows: 1

   * - run
     - contents
   * - ``+test=latency``
     - an uncontended hit and a 4 KB page shootdown of a held page; prints ``FIGURE hit_latency_cycles`` and ``FIGURE shootdown_latency_cycles``; a stream of 4 KB page invalidations that all sweep, each acknowledged within the bound derived below; prints ``FIGURE inval_ack_worst_cycles``
   * - ``+test=workload``
     - the sustained workload; prints ``FIGURE sustained_lookups_per_cycle`` and ``FIGURE workload_hit_rate_pct``
   * - ``+test=holders``
     - checkouts of one page by two units in consecutive cycles, then an invalidation that must reach both; a checkout of the only way without holders timed around the fill that picks its victim; fills into sets whose eight ways are all held, with the PLRU victim in every set; a release that ends several checkouts, and stale releases; a fill into eight held ways while the invalidation source keeps two context invalidations of unused contexts offered, answered within the bound derived below, which prints ``FIGURE held_victim_latency_cycles``
   * - ``+test=races``
     - two units using two fragments of a 2 MB page that is then invalidated; a context invalidation around a checkout of that context on a port with an empty response queue; an invalidation accepted while a finished walk waits for its fill slot; an invalidation of a page that an older pending entry covers; a partition invalidation with walks and a partition-table fetch in flight; shootdowns behind one to four queued responses; with the table full, an invalidation of each kind taken into the input buffer ahead of a checkout of the cached page (0 to 5 edges later) or while the page's walk has its group read out
   * - ``+test=walks``
     - twelve misses to one set from walks in flight together, then an invalidation of every page installed; a second miss to a page being walked; all walk slots busy with interleaved beats, which also shows ``NUM_WALKS`` at its default of 8; secondary groups, FAULT, large pages and FABRIC errors; the partition cache and large tables
   * - ``+test=errors``
     - injected corrected and uncorrectable data errors, a tag parity error on a held entry followed by an invalidation of its page (shootdown kind all with the error bit), a reverse-map error, the error log, counters and interrupt; an invalidation accepted 1 to 8 edges after an older one that widens to all, which must wait for the widened entry; a held page of context 0130 (partition 0, given a table of its own) whose tag took one flip in its context, partition or page field, swept by a context, partition or 64 KB page invalidation of the flipped tag, and then invalidated itself 100, 200 or 560 edges into that sweep or after its acknowledgment, while its holder keeps its drains (by 560 edges the sweep has read every set and the holder must already have an all-kind shootdown); a double error in a held entry under the same stream as in the holders run, answered DATA within the same bound (``FIGURE error_clear_latency_cycles``)
   * - ``+test=reset_core``
     - a core reset in mid-traffic with reads outstanding and an invalidation pending; old-generation beats dropped; the reset shootdown with earlier acknowledgments first and other numbers dropped; requests in the first cycle after the ports open; a walk's read held by the fabric across two core resets and returned before or after the first read that follows them, which no walk may use. For every walk slot, a read that is the last one the fabric takes before two core resets is returned while a new walk of its page, whose entry has changed, has its read out, and a read that the fabric still refuses when the core reset acts must be withdrawn, so that afterwards all eight slots have a read out at once (``STATUS[20:16]`` reads 8). The fabric model fails a read that reuses the slot number of a read it still owes from before a core reset
   * - ``+test=reset_fab``
     - a fabric reset during an AHB write that is crossing, then a write in the first fabric cycle after the reset, which must land; accesses from the first edge after the reset at several phases
   * - ``+test=ahb``
     - every register's reset value and access type, ERROR responses (unmapped, misaligned, wrong size and SEQ) and their two-cycle shape, wait states, and ``PTBASE`` taking effect for later walks
   * - ``+test=random +seed=1``, ``+test=random +seed=2``
     - random traffic on all ports with invalidations of every kind and size, page-table changes, releases, fabric delays, and requests and invalidations with reserved codes or fields, checked against the model
   * - ``+test=protocol``
     - one directed test per protocol-model counterexample, 20 named tests, each timed over the cycles around its race (see *Protocol models* and the design review); the last four cover a widening that a younger invalidation must wait for, the order in which entries are probed, the input buffer ahead of a hit and of a fill, and a read owed across two core resets

- **Acknowledgment bound.**
  The latency run keeps a 64 KB page cached, so that every 4 KB page invalidation sweeps, and offers invalidations of unrelated, uncached 4 KB pages in every cycle for 12,000 cycles, with units draining 16 cycles after each shootdown.
  An accepted invalidation has at most eight entries in the table and one in the input buffer ahead of it.
  Served in order of acceptance, it and the nine entries ahead of it each live at most 537 cycles, the 512 of an urgent sweep and the 25 of a page entry's drain, so every invalidation must be acknowledged within 5,370 cycles of its acceptance.
  No port traffic competes with the sweep steps, so an in-order service should stay well inside this bound, while an invalidation that later ones can overtake waits for the whole stream.
- **Entry-wait bound.**
  The holders run holds all eight ways of one set and, from 3,000 cycles before the checkout of a ninth page of that set, keeps two context invalidations of unused contexts offered, with units draining 16 cycles after each shootdown.
  The table then holds eight sweep kinds and the input buffer two more, and one of them is acknowledged about every 270 cycles, the time of one sweep of 256 sets and its drains.
  The fill's walk takes at most three fabric reads at the run's 20-cycle latency, about 80 cycles.
  Its eviction entry must then take the next entry that retires, which is the oldest one, whose sweep has already started and, with no port traffic, reads its remaining sets in idle slots within 256 cycles.
  The eviction entry lives about 25 cycles more before the fill is written and answered, so the checkout is answered within about 360 cycles, and we allow 1,500, which also covers a sweep at a loaded block's pace of about 1,050 cycles.
  The errors run holds a checkout that finds a double error in a held entry to the same bound, since it parks only until one entry frees for its error clear.
  A fill or error clear that lets buffered invalidations take every freed entry waits for as long as the stream lasts.
- **Gate-level runs.**
  Every run is repeated on the synthesized and the final netlist by the sign-off command, from random starts and from all ones, so both latency bounds and the throughput are measured on the final netlist.
  A short four-state simulation (Icarus) checks that no control output is unknown after reset, and a scan shift simulation passes a pattern through every chain.
- **Protocol models.**
  The invalidation, checkout and drain protocol is model-checked in Murphi before its RTL (``make model``, rumur, C compiled with ``-O2 -mcx16``).
  ``model/murphi/messages.m`` models the messages between the block, three units on two ports (two on one port), the invalidation source and the fabric, with two pages in one set, two pending entries, one core reset and one tag parity error.
  It treats any message that a state does not expect as an error.
  ``model/murphi/pipeline.m`` models stages A to E cycle by cycle with one set of two ways, two pages, one walk slot and two pending entries, with the valid and held flops, the reverse-map word and its update queue, and only the stalls and bypasses stated here.
  Both check ownership (no unit holds a translation that the reverse map does not know), data (no translation is returned or held after the acknowledgment of an invalidation that covers it), order (shootdowns behind older responses, acknowledgments in order) and freedom from deadlock.
  They leave out page sizes above 4 KB, the context and partition kinds, sweeps over more than one set, SEC-DED, the partition cache and AHB.
  ``model/murphi/run.sh`` makes 32 checks: each model with every fix in place, each with one fix cleared, which must fail with the named violation, and variants without drain acknowledgments.
  Each check runs in less than five minutes, and the script takes about 17 minutes on three threads.
  Each counterexample is a directed test of ``+test=protocol``.
- **Mutants and coverage.**
  The sign-off command's mutant check runs from the first landing whose testbench passes, and its coverage check (90% of lines and branches) from RTL freeze.
  A surviving mutant is answered with a better test.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 5174e89.
It was first frozen at commit 38ef3a4, then at commit 422eb86, and laid out from each.
Four faults then showed at the ports, each with a directed test that fails on that RTL: a widened entry that younger invalidations did not wait for, a fabric read taken as new data after two core resets, invalidations without effect while they waited for a table entry, and sweeps served lowest-numbered first.
They were mended in the pending-invalidation table, the pending match, the replay queue and the walker, and the layout started again from synthesis (``runs/rtl_mend_e536510.rst``).
Two faults that the review of those mends had left open then got directed tests that fail on the RTL of commit 422eb86: a sweep that cleared a held way with a tag parity error under its own kind, and a held-victim fill starved by a stream of invalidations.
They were mended in stage E, the table's allocation, the arbiter and the replay queue, and the layout started again from synthesis (``runs/rtl_mend_5174e89.rst``).
The last change before the first freeze answers a SEQ transfer on the AHB port with ERROR, so that ``ahb_htrans[0]`` is read, which the sign-off command's structure check asked for on the first tree's database.
The hold and congestion misses of the first tree and global route came from the placement density, the order of the scan chains and the hanging of the SRAM clocks, which are flow scripts, and they closed without an RTL change (``runs/cts_second_pass.rst``).
The clock insertion miss at SS comes from the distance from the corner port, and its next fix is in the tree scripts.
Power and IR drop had not been measured at freeze, because no routed design existed yet.
The first whole sign-off run found RTL registers without a partner in the final netlist, and the cause was in synthesis, which named the flops of register arrays as bits of one merged word (``runs/route_fourth_pass.rst``), so no RTL change followed.
From here on an RTL change needs a reason from a report, a review or a failing test, and is recorded with it in ``runs/``.
