Fussen-ATU plan
===============

Fussen-ATU translates the virtual pages of four accelerator ports into real pages for one accelerator attach complex.
It caches translations in an 8-way cache of 256 sets, records which of the eight units hold each cached entry, walks the hashed page table in memory on a miss, and turns snooped invalidations into shootdowns to the units that hold the page.
The block is one flat level, ``fussen_atu``, built in ASAP7 for 800 MHz with 18 SRAM macros and about 50,000 standard cells.

The ports, message layouts, register map and the outcomes seen at the ports are specified in the interface (*Fussen-ATU interface*).
This plan does not repeat them.
It specifies how the block produces them, and it is the source for the RTL, the reference model and the testbench.

Data flow
---------

- A request enters at one of the four north ports through a two-entry skid buffer (``atu_port``), which also checks the reserved codes and fields.
- The arbiter (``atu_arbiter``) puts one operation per cycle into stage A.
  Port requests, replays of parked requests, fills from the walker, invalidation probes, sweep steps and markers all compete for this one slot.
- A checkout hashes its context and page to a set (``atu_set_hash``) and reads the eight way macros.
  The valid, held and PLRU bits of the set come from flops, so a checkout never reads the reverse map.
- Stage H decides hit or miss and checks the pending invalidations.
  Stage E corrects the data, checks the permission and chooses the outcome: respond, record a holder, park, or start a walk.
- A hit is answered through the port's response queue (``atu_response_queue``).
  The unit is recorded as a holder by the reverse-map controller (``atu_holder_update``), which owns the eight reverse-map macros and works in their free cycles.
- A miss takes a walk slot in the walker.
  The walk reads the page table over the fabric port and comes back into stage A as a fill, which writes the cache and answers the requester from its own stage E.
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
     - the registered address drives the eight way macros (for a probe or a victim read also the reverse-map macros), which capture it at edge 2, while the set's valid, held and PLRU flops are read and the pending-invalidation compare starts
   * - H
     - 3
     - the hit decision: eight tag compares with valid bits and tag parity, the pending-invalidation match, and the holder select (for a probe the hit way's reverse-map word merged with pending updates, for a checkout the hit way's held bit)
   * - E
     - 4
     - SEC-DED correction of the data field, permission check, PLRU update and outcome; a response is loaded into the port's output register at edge 4
   * - O
     - 5
     - the response is on ``acc{p}_rsp_*`` and transfers at edge 5

A latency is counted from the acceptance edge to the first edge at which the output's valid is sampled high with its ready high, which is the transfer edge.

- A hit transfers at edge 5, so its latency is 5 cycles.
  Two of the 7 allowed cycles are left for repeater stages that the floorplan may need.
- A 4 KB page invalidation is registered at the south pins (edge 0) and once more on its way north (edge 1).
  Its probe is in A in cycle 2, R in 3, H in 4 and E in 5, and the shootdown is loaded into the port's shootdown output register at edge 5.
  It transfers at edge 6, so the shootdown latency is 6 cycles with one cycle of margin.

The pending-invalidation entry of that invalidation is allocated at edge 2, when its probe is registered into stage A.
An operation that is in H from cycle 3 on therefore sees it.

Arbitration
~~~~~~~~~~~

The arbiter takes the first operation that is ready in this order:

#. the initialization sweep after a core reset (it takes every slot until done)
#. a fill or a held-victim read from the walker
#. an invalidation probe or a marker
#. a sweep step, in at most one slot of two while a sweep runs
#. a replay
#. a port request, the four ports in round robin

An operation that answers port ``p`` enters A only while the port's response queue has more free entries than there are operations for port ``p`` in R, H and E.
The queue has 4 entries, which is enough for the three stages behind A, so the pipeline never stops for a response.
A fill that cannot enter for this reason stays in the walker.
A port request also enters only while the replay queue can hold every request in flight (rule 8) and the reverse-map update queue is not full (rule 9).
No slot is left empty while any operation is ready, because the throughput margin is small (see `Budgets`_).

Request types
~~~~~~~~~~~~~

- A **checkout** reads the eight ways.
  On a hit with the access permitted it is answered with status OK and the handle, and in E it hands a holder update (unit, set, way) to the reverse-map controller and sets the held bit.
  A hit without permission is answered DENIED and records nothing.
  A hit whose data field has an uncorrectable error is answered DATA, and the entry is cleared as in rule 5.
  A miss starts a walk or parks (rule 7).
- A **release** reads the valid bit of its handle but no way macro.
  In E it hands a release update (unit, set, way and the ``fold18`` tag check of its page) to the reverse-map controller.
  The controller compares the tag check of the stored word, clears the unit's bit if it matches and the way is valid, and writes the answer (RELEASED or STALE) into the port's response queue.
  A release counts against its port's response queue from A until that answer is written.
- A **fill** comes from a walk slot.
  With status OK it writes the way word in R, hands a new reverse-map word (the requester as the only holder) to the reverse-map controller, sets the valid and held bits, and answers the requester from E with the hit bit clear.
  With status FAULT or FABRIC it writes nothing and only answers.
- A **probe** is a 4 KB page invalidation.
  It reads the ways and all eight reverse-map macros of its set.
- A **marker** carries a sweep kind (context, partition, all, or a page larger than 4 KB) through A to E, so that its shootdowns queue behind the port responses that are older (rule 4).
- A **sweep step** reads the ways of one set, clears the valid bit of every entry that the pending entry covers at its recorded page size, and hands a zero word for each to the reverse-map controller.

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
The Liberty views are typical only, so we derate them by 10% (240 ps for the read) and every figure that rests on them is an estimate.
There is no write mask, so every write is a whole word, and the read data of a write cycle is undefined.
The pins are on the west edge on M4 in R0, with ``rd_out`` on the lowest 37 um of the edge and the clock, address and controls at its top.
The testbench and gate-level runs use our own behavioural model of each shape, because ``fakeram7_128x64`` ships only an empty stub and the stock models OR the written data into the array.

The SRAM contents are unknown at power-up.
After each core reset an initialization sweep writes zero to all 256 words of every way and reverse-map macro and, in the same cycles, to the 128 words of each partition-cache macro.
An all-zero word is a valid code word (tag parity and SEC-DED), and the valid bits in flops are cleared by the reset.

The valid bit (2,048), held bit (2,048) and the 7 tree PLRU bits per set (1,792) are kept in 5,888 flops beside the pipeline, clock-gated in groups of sets.
The held bit of an entry is set by a holder record and cleared when the reverse-map controller writes an empty holder mask.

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
Rules 13 to 18 settle cases that the second review of the plan raised.

#. **Holder updates in order.**
   The reverse-map controller applies the updates of one entry in the order in which they left H, and merges updates of one entry that are waiting together.
   An update is visible to every later read of that entry from the cycle in which its checkout or release leaves H until its write lands, so two checkouts of one entry in consecutive cycles both record.
#. **Probe holder mask.**
   A probe's holder mask is the reverse-map word merged with every older update of that entry, whether queued or in flight.
#. **Age at H.**
   A checkout, replay or fill that reaches H after a pending entry covering it was allocated parks until that entry retires (a fill restarts its walk instead).
   An operation that passed H earlier completes, and its unit is shot down by that entry.
#. **Shootdowns behind responses.**
   A shootdown to a port leaves only after every response that the port's queue held when its probe or marker reached E has left.
   Context, partition, all and large-page kinds send a marker through A to E for this, and their shootdowns queue behind it.
#. **Inclusion.**
   The cache includes every unit's copy.
   An entry with holders leaves the cache only through a pending entry with shootdowns and drains, whether it is invalidated, evicted or cleared after an uncorrectable error.
   An unreadable reverse-map word means that every unit holds the entry.
   A probe that finds a tag parity error in its set treats that way as a match.
#. **Walk restart.**
   A walk that an accepted invalidation covers restarts, in any state until its fill is written.
   Its old result is never installed or returned.
   A slot whose fill the arbiter has taken is left to that fill's own check at H (rule 3).
#. **Second miss.**
   A miss to a page with a walk in flight parks and replays after that fill.
   A miss with every walk slot busy parks too and replays when a slot frees.
#. **No request is dropped.**
   The arbiter takes a port request only while the replay queue (16 entries) has more free entries than there are requests in A to E.
#. **Reverse-map cycles.**
   The reverse-map controller owns every access to the reverse-map macros.
   Holder records, releases, the new words of fills and the zero words of clears all reach it as updates of one entry.
   It reads and writes each macro in cycles that no probe or victim read claims on that macro.
   Every holder record and release carries the tag check of its page and is applied only if the stored word's tag check matches, so an update that lands after its entry was replaced changes nothing.
   Checkouts never wait for the controller.
   A full update queue stops the arbiter for one slot.
#. **Victim choice.**
   A fill picks its victim in stage A of its first slot, the cycle before its write, from the flops, skipping ways reserved by other fills.
   It takes the lowest-numbered invalid way, else the PLRU way if it has no holders, else the lowest-numbered way without holders, else the PLRU way (or, if that is reserved, the lowest-numbered unreserved way).
   A victim with holders is evicted through an eviction entry (old page and its holders, with shootdowns and no ``inv_ack``) as rule 16 describes.
   An invalidation that covers a page with an older pending entry is acknowledged only after that entry retires.
#. **Ports in reset.**
   While a domain is in reset, no port of that domain accepts a transfer.
   During a core reset the AHB slave answers every transfer with an ERROR response.
#. **Core reset alone.**
   A core reset flips the generation bit carried in ``fab_req_id``, so beats of reads sent before the reset are taken and dropped.
   After the initialization sweep the block sends the reset shootdown (rule 18) and waits for its drains before any port is ready, because the cleared reverse map no longer knows the holders.
   The invalidation source must be reset with ``rst_core_n``.
#. **Fill after older operations on its set.**
   A fill (or its victim read) enters stage A only when no older operation on its set is in R, H or E with a valid or held bit still to update or a clear still to write.
   A checkout just ahead of a fill therefore has its holder recorded before the victim is chosen, and the entry it hit is evicted with a shootdown.
#. **Partition cache first.**
   Partition and all kinds clear the matching partition-cache valid bits and restart the partition-table fetches in flight of those partitions in the cycle in which the entry is allocated.
   Covered walks restart in that cycle too, and a restarted walk reads the partition cache at the earliest in the next cycle, so it never uses the old partition entry.
   The pending entry retires only after that clear.
#. **Unknown page widens to all.**
   When a cleared or evicted way has a tag parity error, or its reverse-map word is unreadable, its pending entry and its shootdowns become kind all with the error bit set (shootdown bit 79).
   They cover whatever page the way held.
   With an unreadable reverse-map word the shootdowns go to all eight units.
#. **Held victim read.**
   A fill that evicts a held entry needs the old page and holders, and the design does not rely on the read data of a write cycle.
   The fill first takes a victim-read slot, which reads the victim's way word and reverse-map word with the way reserved.
   At that slot's H the eviction entry is allocated, with the holder mask merged as in rule 2, so later checkouts of the old page park (rule 3).
   The fill's write takes a later slot, and the way stays reserved until it.
   A fill into a way without holders needs one slot only.
#. **Release.**
   One release ends every checkout of that page by that unit.
   A unit may send it only when none of its uses or checkouts of that page is outstanding.
   The block does not count checkouts.
#. **Reset shootdown.**
   The reset shootdown has number 15, which no table entry uses, and names both units of every port.
   Each unit returns all its earlier drain acknowledgments before the one for number 15.
   Until all eight acknowledgments with number 15 are in, acknowledgments with other numbers are dropped.

Walker
------

A miss allocates a walk slot (``atu_walk_slot``), one of ``NUM_WALKS``.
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
- The fill enters stage A, picks its victim by rule 10 and answers the requester from its own stage E, so the answer is ordered against probes like any checkout.
  The slot is freed by ``fill_done_valid``.

A walk is restarted by rule 6 or by its fill's stage H (rule 3).
A slot with a read outstanding takes and drops the remaining beats of that read before it starts again.
The generation bit sits in a flop without reset and flips in the first cycle of each core reset, and beats with the other generation are taken and dropped.

Invalidation
------------

An accepted invalidation takes an entry of the pending-invalidation table.
The entry number, 0 to 7, is carried by every shootdown of the entry and returned by the drain acknowledgments.
Numbers up to 14 are free for a larger table, and 15 is the reset shootdown.

.. list-table:: Invalidation kinds
   :header-rows: 1

   * - kind
     - how the cache is searched
     - shootdowns
   * - page, 4 KB
     - one probe of the page's set, with priority
     - to each port with a unit in the probe's holder mask
   * - page, 64 KB and larger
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
  A hit is taken at the larger of the hit entry's size and the invalidation's size, a fill at the larger of its own size and the invalidation's size, and a miss at the invalidation's size.
- The walk check of rule 6 uses the same overlap, with the walk's page at its matched entry's size once its group has matched and at 1 GB before that, because a group read before the invalidation may hold a larger page that overlaps it.
- A 4 KB page invalidation probes one set only while no larger page is cached, since the other fragments of a larger page sit in other sets.
  A flop is set by every fill of a page above 4 KB, and cleared at the end of a sweep that found no such entry and saw no such fill.
  While it is set, a 4 KB invalidation sends a marker and sweeps like a larger page, and its shootdowns still leave 6 cycles after acceptance.
- A probe clears the valid bit of the hit way and hands a zero word to the reverse-map controller.
  A sweep step clears the valid bits of the covered ways of its set.
- An **eviction entry** is allocated by a held-victim read (rule 16) and by the clear of a held entry after an uncorrectable error.
  It sends shootdowns with the eviction bit set to the ports of its holders and raises no ``inv_ack``.
- An entry retires once every targeted unit has returned a drain acknowledgment with its number and its clears are written.
  An invalidation entry then raises ``inv_ack_valid`` with its id, after any older entry that covers an overlapping page has retired (rule 10).
- A full table holds ``inv_req_ready`` low.
  A held-victim read that finds the table full waits in the walker.

Table size
~~~~~~~~~~

The table is sized from the units' drain latency and the eviction rate.

- A page entry lives about 25 cycles.
  The shootdown transfers at cycle 6, the unit acknowledges 16 cycles after it takes it (cycle 22), the acknowledgment is registered at the north pins and counted by cycle 24, and the entry retires in cycle 25.
  A second unit of the same port acknowledges a cycle later.
- An eviction entry lives about as long, counted from its victim read.
- A sweep kind lives as long as its sweep: 256 steps at one slot in two take about 512 cycles, well past its drains.
- Even if every fill evicted a held entry (0.045 fills per cycle), evictions would hold 0.045 x 25 = 1.1 entries on average.
- The sustained workload holds 25/500 + 515/10,000 = 0.10 entries on average.

We take 8 entries.
They carry page invalidations back to back at 8/25 = 0.32 per cycle before ``inv_req_ready`` drops, and seven remain while a sweep holds one.

Each port's shootdown queue in ``atu_drain_order`` holds one shootdown for each table entry, 8 in all.
An entry of the queue keeps the entry number, the units, and the set of response queue entries that must leave before it.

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
     - two-flop synchronizer, and the core side drops a request from a fabric domain in reset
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
  The generation bit flips.
  The AHB slave answers ERROR until the block is ready again.
  After the release the initialization sweep takes 256 cycles, the reset shootdown is sent (rule 18), and the ports open when its eight drain acknowledgments are in.
- **Fabric reset alone.**
  The AHB slave takes no transfer, ``ahb_hreadyout`` is high and ``ahb_err_irq`` low.
  The core domain runs on, and its registers keep their values.
  An access that was crossing completes in the core or not at all, and the first access after the reset completes normally.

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
     input  logic         fill_ready,          // the arbiter takes the fill this cycle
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
     // invalidation accepted into the pending table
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

A slot whose fill has been taken by the arbiter ignores ``inval_valid``, because the fill's own stage H check sees the pending entry.
Every other busy slot that the invalidation covers restarts; if it has a read outstanding, it drops the remaining beats of that read first.
Partition and all kinds also clear the matching partition-cache valid bits in the same cycle, and restart slots that are fetching a partition-table entry of that partition.
``fill_done_valid`` and ``fill_restart_valid`` are never high together.
The generation bit sits in a flop without reset and flips on the first cycle of each core reset.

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

- **Trunk.**
  We build a trunk of large buffers from the port to the point (144, 60) in core coordinates, at the south edge of the macro row under its centre.
  It runs east along the south band on M6 and north on M7, about 200 um, with a double-width, double-spacing rule and three buffers about 70 um apart.
  The point lies near the centroid of the sinks, because most of the flops are in the walker in the south band and the macro clock pins face south (see `Floorplan`_).
- **Tree.**
  Below the trunk the tree builder builds the whole tree, with clock wires estimated on M5, and every gated net is included in it.
  Gated branches are then balanced against free ones (``insert_buffer -load_pins`` after the tree and before repair), because a builder given only tap nets leaves them unbalanced.
- **Clock gates.**
  Synthesis inserts the gates from the register enables.
  We use fewer, larger gates where a gate saves little power: one per group buffer beat of each walk slot, and one per group of sets for the valid, held and PLRU flops.
  In shift mode ``scan_en`` enables every gate through its test enable pin.
- **Macro clock pins.**
  The SRAM clock pins are hung on the register tree, not on a tree of their own, and are balanced to each shape's internal clock latency.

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
If a later view states a latency, the target for that shape moves by it.

``clk_fab`` is a small local tree near the west edge for about 150 flops.
In shift mode both clocks run at 10 ns.

Scan
~~~~

Synthesis maps every flop to a flop without scan, and our own odb script swaps them to ``SDFH`` cells and stitches the chains by location within one clock domain.

- 8 chains: 7 on ``clk_core`` of about 3,500 flops each, and 1 on ``clk_fab``.
- ``scan_in[7:0]`` and ``scan_out[7:0]`` are on the west edge, with chain 7 on ``clk_fab``.
- ``test_mode`` makes each reset follow its pin, and ``scan_en`` selects shift.

Floorplan
---------

The outline follows from the cell and macro areas at 52% utilization, counting macros and standard cells over the core area.

- Standard cells at 50,000 cells: about 24,400 scan flops of 0.36 um2 (``SDFHx1``, 8,900 um2) and 25,600 other cells of about 0.12 um2 (3,100 um2), so about 12,000 um2 after repair.
- Macros: 8 x 1,404.5 + 8 x 351.1 + 2 x 361.2 = 14,767 um2.
- Core area: (12,000 + 14,767) / 0.52 = 51,475 um2, which at 1.6:1 is 287 x 179 um.
- We take a core of **288 x 180 um** (51,840 um2, 51.6%), with the long edges north and south, snapped to whole rows and sites by the floorplan script.
- The die adds 2 um on every side, **292 x 184 um**.

Coordinates below are in um from the core's lower left corner.

Macro row
~~~~~~~~~

The macros that the hit decision reads form one row, 84 um tall, from y = 64 to y = 148.
This leaves a south band of 64 um for the walker and a north band of 32 um for the ports.

.. list-table:: Macro row, west to east
   :header-rows: 1

   * - x (um)
     - macros
     - orientation
   * - 4.40 to 12.76
     - reverse map 0 (south), 1 (north)
     - R180
   * - 27.76 to 36.12
     - reverse map 2 (south), 3 (north)
     - MX
   * - 40.52 to 57.24
     - way 0
     - R180
   * - 72.24 to 88.96
     - way 1
     - MX
   * - 93.36 to 110.08
     - way 2
     - R180
   * - 125.08 to 141.80
     - way 3
     - MX
   * - 146.20 to 162.92
     - way 4
     - R180
   * - 177.92 to 194.64
     - way 5
     - MX
   * - 199.04 to 215.76
     - way 6
     - R180
   * - 230.76 to 247.48
     - way 7
     - MX
   * - 251.88 to 260.24
     - reverse map 4 (south), 5 (north)
     - R180
   * - 275.24 to 283.60
     - reverse map 6 (south), 7 (north)
     - MX

- Macros are placed in pairs.
  In each pair the west macro is R180 and the east one MX, so that both pin edges face a common channel 15 um wide and the read-data pins, on the lowest 37 um of the pin edge in R0, face north.
  The clock, address and control pins then sit at the south end of each channel.
- The row is 2 x 31.72 + 4 x 48.44 = 257.2 um of pairs and 7 gaps of 4.4 um between the pairs and at both ends.
  The gaps are blocked for placement, because rows narrower than 14 um get no taps.
- Each way channel holds the ``atu_way_match`` logic of its two ways and a copy of the registered set address next to the address pins.
  Each reverse-map channel holds the address and write-data registers of its four macros.
- The ways fill the middle of the row, so that their buses reach ``atu_hit_select`` just north of the row's centre (144, 150).
  The farthest read pins, of ways 0 and 7, are 87 um east or west of it and up to 37 um below it, about 125 um of wire.
  The reverse-map buses of the end columns run up to about 170 um, which only a probe's holder select uses.
- Partition cache 0 (R180) and 1 (MX) form a pair in the south band at x = 200.0 to 248.4 and y = 21.2 to 42.8, east of the clock trunk.

Bands and pins
~~~~~~~~~~~~~~

- The north band holds the ports, the valid, held and PLRU flops, ``atu_hit_select``, stage E, ``atu_inval``, the response queues and drain ordering, each port under its own pin group.
- The south band holds the walker, whose slots are most of the cells, beside the fabric pins, and the partition cache.
  This keeps the control-heavy walk slots away from the crowded north ports.
  The invalidation input is registered at the south pins and pipelined north to ``atu_inval``.
- The AHB slave, the handshake and the configuration registers sit at the west end of the south band, next to their pins and to the walker that reads ``PTBASE``.

.. list-table:: Pins
   :header-rows: 1

   * - edge
     - pins
     - layers
     - order
   * - north
     - 1,072
     - M5, M7
     - four groups of 268 by port, ``p`` = 0 at the west, each 72 um wide, with request, response, shootdown and drain acknowledgment from west to east in each group
   * - south
     - 432
     - M5, M7
     - ``clk_core`` at the westmost slot, then ``rst_core_n``, the fabric read group (319) from x = 8 to 200, and the invalidation group (111) from x = 208 to 280
   * - west
     - 107
     - M4, M6
     - the AHB group (87) from y = 62 down to 20, ``clk_fab`` and ``rst_fab_n`` at y = 17, and the test group (18) from y = 14 down to 2

Pins are placed by query, from the port name patterns, by the floorplan script.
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
     - vertical straps over cells and macros, 0.12 um wide, a VDD and VSS pair every 2.16 um, landing on the macros' M4 supply pins over the macros
   * - M6
     - horizontal straps over cells and macros, 0.288 um wide, a pair every 4.32 um
   * - M7
     - via landings only, since M7 carries signals
   * - M8
     - horizontal straps 1.0 um wide, a pair every 10 um in the bands and every 5 um over the macro row
   * - M9
     - vertical straps 1.0 um wide, a pair every 8 um, so that every pad covers two straps of its own rail

The chip feeds the block through its M9 straps at its bump sites.
We plan on each rail's bumps 50 um apart, each a 16 um pad, in a checkerboard of 25 um pitch.
In die coordinates the pad centres are at x = 21 + 25k (k = 0 to 10) in the rows y = 17, 67, 117 and 167.

.. list-table:: Bump plan
   :header-rows: 1

   * - rows
     - VDD at k
     - VSS at k
   * - y = 17 and y = 117
     - 0, 2, 4, 6, 8, 10
     - 1, 3, 5, 7, 9
   * - y = 67 and y = 167
     - 1, 3, 5, 7, 9
     - 0, 2, 4, 6, 8, 10

This gives 22 pads for each rail.
The sign-off power sources are points on the M9 straps of the pad's own rail under each pad, one every 4 um along each strap, because feeding every strap hides the drop.

Budgets
-------

Cells
~~~~~

.. list-table:: Cell budget (estimates before the first synthesis)
   :header-rows: 1

   * - part
     - flops
     - other cells
     - total
   * - walk slots, each
     - 1,224
     - 800
     - 2,024
   * - walk slots, 16
     - 19,584
     - 12,800
     - 32,384
   * - valid, held and PLRU bits
     - 5,888
     - 3,000
     - 8,888
   * - pipeline, queues, pending table, reverse-map controller
     - 3,000
     - 6,000
     - 9,000
   * - configuration and AHB
     - 800
     - 1,000
     - 1,800
   * - repair, hold and clock buffers
     -
     - 5,000
     - 5,000
   * - total with 16 slots
     - 29,272
     - 27,800
     - 57,072

A slot's flops are its 1024-bit group buffer and about 200 bits of state.
``NUM_WALKS`` is set after the first synthesis to come nearest 50,000 cells, which we expect near 12 slots (about 49,000).
The sustained workload needs about 0.043 walks per cycle of about 110 cycles each, so 4.7 slots are busy on average and 12 slots are all busy less than 1% of the time.

Hit path at SS
~~~~~~~~~~~~~~

.. list-table:: Stage H at SS, 0.63 V, 100 C
   :header-rows: 1

   * - item
     - ps
   * - clock period less setup uncertainty
     - 1,210
   * - SRAM clock to ``rd_out``, derated 10% (estimate)
     - 240
   * - tag compare with valid and parity
     - 160
   * - hit select and holder select
     - 100
   * - wire from the farthest way to the centre, about 125 um
     - 60
   * - flop setup
     - 25
   * - clock variation at the capturing flop
     - 35
   * - total
     - 620

The slack on paper is 590 ps.
A probe's reverse-map word travels up to 170 um, about 25 ps more, within the same slack.
The risk is routing the 1,280 read bits (8 x 128 from the ways and 8 x 32 from the reverse map), not logic depth.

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
     - 257 slots every 10,000 cycles
   * - replays
     - 0.001
     - estimate, since parks behind walks and pending entries are rare
   * - held-victim reads
     - 0
     - 8 held ways in one set: at most 136 of 2,048 entries are held, (136/2,048)^8 is negligible

Solving 1.045 x = 1 - 0.002 - 0.002 - 0.026 - 0.001 gives x = 0.927 against the required 0.9, a margin of 3% (estimate).
Holder records and releases use only reverse-map cycles (0.9 read-modify-writes per cycle spread over 8 macros), so they take no slot.
The context sweep is the largest consumer after the lookups, so the arbiter must never leave a slot empty while an operation is ready.

Clock
~~~~~

- Insertion: about 100 ps of trunk and 200 ps below it (four buffer levels of about 35 ps, a clock gate of about 40 ps and the leaves), so about 300 ps against the 350 ps limit from the corner port to every flop and macro clock pin.
- Skew: 60 ps planned against 80 ps, across flops and macro clock pins together.
- Our own clock report measures both per macro shape and per flop group.

Power and IR drop
~~~~~~~~~~~~~~~~~

- The macros draw 8 x 4 + 8 x 1.5 + 2 x 1.5 = 47 mW at full activity (estimates).
  The standard cells are estimated from the first placement and the workload's activity.
- The row's 44 mW over its 257.2 x 84 um is 2.0 W/mm2, so the M8 straps are twice as dense over it.
- The limit is 2.5% per rail, 15.8 mV at 0.63 V, measured from the bump sites.
  A VDD pad over the row feeds about 50 x 50 um at 2.0 W/mm2, which is 5.1 mW or 8.1 mA, so the grid from the pad to the farthest macro supply pin must stay below about 1.9 ohm (estimate).

Other limits
~~~~~~~~~~~~

- Hold buffers are at most 10% of cell area.
  Every SRAM input needs 50 ps of hold at every corner, so hold buffers near the pin edges are a known risk.
- SLVT cells are at most 28% of the cells.
  LVT is the first Vt, so flops and clock buffers are LVT.
- Timing is signed off at SS (0.63 V, 100 C) and FF with 5% OCV, with 40 ps of setup and 8 ps of hold uncertainty.
  The port budgets are given in the integration notes, section Port timing.

Sustained workload
------------------

The sustained workload is the testbench run ``+test=workload``.
It measures the throughput and hit rate and gives the activity for power.

- Four ports, both units of every port active.
  Every port offers a request in every cycle (valid held high, and a new request as soon as one is taken), so the block is the bottleneck.
  Response and shootdown ready are always high.
- Warm-up: 12,000 cycles, in which the cache is filled with the working set and nothing is measured.
  Measured window: 20,000 cycles of ``clk_core``.
- Each unit has its own working set of 192 pages in two contexts.
  Every working-set page is also in the working set of exactly one other unit.
  Units are paired on different ports (unit ``u`` of port ``p`` with unit ``u`` of port ``p`` xor 1), so two units hold each page.
  The eight working sets hold 8 x 192 = 1,536 pages counted per unit, which fits the 2,048-entry cache, and they are 768 distinct entries.
  The testbench chooses the pages with the set hash so that every set holds exactly three of them.
- 95% of checkouts are to the working set and 5% to a fresh page that has not been used before, which is a cold miss and a walk.
  This gives the 94% to 96% hit rate that the limits require.
- Releases: a unit releases a page once it holds more than 16 pages, oldest first, and only when no use or checkout of that page is outstanding.
  Releases are about 10% of requests.
- Invalidations: one page invalidation of a working-set page every 500 cycles, and one context invalidation of a context not in the working set every 10,000 cycles, which still broadcasts shootdowns and sweeps.
- Units' drain latency: a unit sends its drain acknowledgment 16 cycles after it takes a shootdown.
- Fabric: the first beat comes 100 core cycles after the read request is taken, then one beat per cycle, with at most 32 reads outstanding and beats of different reads interleaved.
- ``sustained_lookups_per_cycle`` is the number of requests (checkouts and releases) accepted over all four ports in the window divided by the window's cycles, and must be at least 0.9.
- ``workload_hit_rate_pct`` is the number of checkouts answered with the hit bit set divided by the checkouts answered in the window, times 100, and must be 94 to 96.

The latency run, ``+test=latency``, is uncontended.
The hit latency is counted from the acceptance edge of a checkout that hits to the edge at which its response transfers (response ready high).
The shootdown latency is counted from the acceptance edge of a 4 KB page invalidation of a held page, with empty queues, to the edge at which the shootdown is offered and taken (``sd_valid`` sampled high, ``sd_ready`` high).
Both must be at most 7, and the plan expects 5 and 6.

Expected figures
~~~~~~~~~~~~~~~~

- The figures assume that every page of the workload is 4 KB, so its page invalidations are single probes.
- Throughput: 0.927 (see `Throughput`_).
- Hit rate, once the working set is cached: 95% less the refills after page invalidations (40 in about 16,250 checkouts, 0.25%) less conflict misses.
  With three working-set entries in every set, tree PLRU loses about 0.06% of working-set checkouts to fresh fills, so we expect about 94.7%.
  With randomly chosen pages (three per set on average) the loss is about 0.9% and the rate falls below 94%, which is why the testbench spreads the pages.
- Warm-up: filling 768 entries takes 768 walks, and ``NUM_WALKS`` slots complete about ``NUM_WALKS``/110 walks per cycle.
  That is 10,600 cycles with 8 slots, 7,000 with 12 and 5,300 with 16, so the warm-up is 12,000 cycles, enough for the smallest accepted ``NUM_WALKS``.
  The testbench fills the working set in the warm-up with the workload's own request mix.

Verification
------------

This plan and the interface come before the RTL, and so does the reference model (``model/atu_model.py``).
The model is written at the level of the ports.
It follows the rules above, predicts every response and acknowledgment, and tracks which units may hold each translation.

The self-checking testbench (``tb/fussen_atu_tb.sv``) is written from the specification, independently of the RTL.
Every run checks every transfer against the model and the transfer rules, fails on a missed bound, and ends with ``BENCH PASS`` or ``BENCH FAIL``.

.. list-table:: Testbench runs
   :header-rows: 1

   * - run
     - contents
   * - ``+test=latency``
     - an uncontended hit and a 4 KB page shootdown of a held page; prints ``FIGURE hit_latency_cycles`` and ``FIGURE shootdown_latency_cycles``
   * - ``+test=workload``
     - the sustained workload; prints ``FIGURE sustained_lookups_per_cycle`` and ``FIGURE workload_hit_rate_pct``
   * - ``+test=holders``
     - checkouts of one page by two units in consecutive cycles, then an invalidation that must reach both; a checkout one cycle ahead of a fill into its set; a fill into a set whose eight ways are all held; a release that ends several checkouts, and a stale release
   * - ``+test=races``
     - two units using two fragments of a 2 MB page that is then invalidated; a context invalidation one cycle after a checkout of that context on a port with an empty response queue; an invalidation accepted while a finished walk waits for its fill slot; a partition invalidation with walks and a partition-table fetch in flight
   * - ``+test=walks``
     - several walks filling one set at once, then an invalidation of every page installed; a second miss to a page being walked; all walk slots busy; secondary group, FAULT, and FABRIC errors on each beat; interleaved beats
   * - ``+test=errors``
     - injected corrected and uncorrectable data errors, a tag parity error on a held entry followed by an invalidation of its page (shootdown kind all with the error bit), a reverse-map error, the error log, counters and interrupt
   * - ``+test=reset_core``
     - a core reset in mid-traffic with reads outstanding and an invalidation pending; old-generation beats dropped; the reset shootdown with earlier acknowledgments first and other numbers dropped; a request in the first cycle after the ports open
   * - ``+test=reset_fab``
     - a fabric reset during an AHB write that is crossing, then a write in the first fabric cycle after the reset, which must land
   * - ``+test=ahb``
     - every register's reset value and access type, ERROR responses, wait states, and ``PTBASE`` taking effect for later walks
   * - ``+test=random +seed=1``, ``+test=random +seed=2``
     - random traffic on all ports with invalidations, releases and fabric delays, checked against the model
   * - ``+test=protocol``
     - requests and invalidations with reserved codes or fields, which get PROTOCOL responses or error acknowledgments and change nothing

- **Gate-level runs.**
  Every run is repeated on the synthesized and the final netlist by the sign-off command, from random starts and from all ones, so both latency bounds and the throughput are measured on the final netlist.
  A short four-state simulation (Icarus) checks that no control output is unknown after reset, and a scan shift simulation passes a pattern through every chain.
- **Protocol models.**
  The invalidation, checkout and drain protocol is model-checked in Murphi before its RTL (``make model``, rumur, C compiled with ``-O2 -mcx16``).
  ``model/murphi/messages.m`` models the messages between the block, three units on two ports (two on one port), the invalidation source and the fabric, with two pages in one set, two pending entries, one core reset and one tag parity error.
  It treats any message that a state does not expect as an error.
  ``model/murphi/pipeline.m`` models stages A to E cycle by cycle with one set of two ways, two pages, one walk slot and two pending entries, with the valid and held flops, the reverse-map word and its update queue, and only the stalls and bypasses stated here.
  Both check ownership (no unit holds a translation that the reverse map does not know), data (no translation is returned or held after the acknowledgment of an invalidation that covers it), order (shootdowns behind older responses, acknowledgments in order) and freedom from deadlock.
  They leave out page sizes above 4 KB, the context and partition kinds, sweeps over more than one set, SEC-DED, the partition cache and AHB, and each runs in less than five minutes.
  Each counterexample becomes a directed test in one of the runs above.
- **Mutants and coverage.**
  The sign-off command's mutant check runs from the first landing whose testbench passes, and its coverage check (90% of lines and branches) from RTL freeze.
  A surviving mutant is answered with a better test.

