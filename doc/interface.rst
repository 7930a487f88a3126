Fussen-ATU interface
====================

This note specifies what is seen at the ports and registers of ``fussen_atu``.
It is written so that a testbench can be built from it alone.
Bit positions are given as ``[msb:lsb]`` and every field is unsigned.

Transfers
---------

Every channel except the drain acknowledgment is valid/ready.
A transfer happens on the rising edge of the channel's clock at which valid and ready are both high.
A sender keeps valid high and its data stable until the transfer.
The block never waits for valid before raising ready, and the testbench must not either.
A drain acknowledgment has no ready: the block takes every ``acc{p}_drain_valid`` pulse outside reset.

Ports
-----

All ports are scalars or packed vectors.
In the tables ``p`` is 0 to 3, and each port name exists once for each ``p``.

.. list-table:: Accelerator ports (north edge, ``clk_core``)
   :header-rows: 1

   * - port
     - direction
     - width
     - meaning
   * - ``acc{p}_req_valid``
     - in
     - 1
     - request offered
   * - ``acc{p}_req_ready``
     - out
     - 1
     - request can be taken (registered)
   * - ``acc{p}_req_data``
     - in
     - 96
     - request, see `Request`_
   * - ``acc{p}_rsp_valid``
     - out
     - 1
     - response offered
   * - ``acc{p}_rsp_ready``
     - in
     - 1
     - response can be taken
   * - ``acc{p}_rsp_data``
     - out
     - 80
     - response, see `Response`_
   * - ``acc{p}_sd_valid``
     - out
     - 1
     - shootdown offered
   * - ``acc{p}_sd_ready``
     - in
     - 1
     - shootdown can be taken
   * - ``acc{p}_sd_data``
     - out
     - 80
     - shootdown, see `Shootdown`_
   * - ``acc{p}_drain_valid``
     - in
     - 1
     - drain acknowledgment, one cycle per acknowledgment
   * - ``acc{p}_drain_data``
     - in
     - 5
     - drain acknowledgment, see `Drain acknowledgment`_

.. list-table:: Fabric read and invalidation ports (south edge, ``clk_core``)
   :header-rows: 1

   * - port
     - direction
     - width
     - meaning
   * - ``fab_req_valid``
     - out
     - 1
     - read request offered
   * - ``fab_req_ready``
     - in
     - 1
     - read request taken
   * - ``fab_req_addr``
     - out
     - 45
     - real address bits [51:7] of a 128-byte block
   * - ``fab_req_id``
     - out
     - 6
     - read tag: generation in [5], walk slot in [4:0]
   * - ``fab_rsp_valid``
     - in
     - 1
     - read data beat offered
   * - ``fab_rsp_ready``
     - out
     - 1
     - read data beat can be taken
   * - ``fab_rsp_data``
     - in
     - 256
     - read data beat
   * - ``fab_rsp_id``
     - in
     - 6
     - tag of the read that the beat belongs to
   * - ``fab_rsp_last``
     - in
     - 1
     - last (fourth) beat of the read
   * - ``fab_rsp_err``
     - in
     - 1
     - the read failed; may be set on any beat
   * - ``inv_req_valid``
     - in
     - 1
     - invalidation offered
   * - ``inv_req_ready``
     - out
     - 1
     - invalidation can be taken
   * - ``inv_req_data``
     - in
     - 96
     - invalidation, see `Invalidation`_
   * - ``inv_ack_valid``
     - out
     - 1
     - invalidation acknowledgment offered
   * - ``inv_ack_ready``
     - in
     - 1
     - acknowledgment can be taken
   * - ``inv_ack_data``
     - out
     - 11
     - acknowledgment, see `Invalidation`_

.. list-table:: Configuration, clock, reset and test ports (west edge)
   :header-rows: 1

   * - port
     - direction
     - width
     - meaning
   * - ``ahb_hsel``
     - in
     - 1
     - AHB-Lite slave select (``clk_fab``)
   * - ``ahb_haddr``
     - in
     - 12
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - transfer type; only single transfers (NONSEQ) are accepted
   * - ``ahb_hwrite``
     - in
     - 1
     - write
   * - ``ahb_hsize``
     - in
     - 3
     - transfer size; only 32-bit (2) is accepted
   * - ``ahb_hwdata``
     - in
     - 32
     - write data
   * - ``ahb_hready``
     - in
     - 1
     - previous transfer complete on the bus
   * - ``ahb_hreadyout``
     - out
     - 1
     - this slave's transfer complete
   * - ``ahb_hrdata``
     - out
     - 32
     - read data
   * - ``ahb_hresp``
     - out
     - 1
     - ERROR response
   * - ``ahb_err_irq``
     - out
     - 1
     - error interrupt, level, ``clk_fab``
   * - ``clk_core``
     - in
     - 1
     - core clock, 1.25 ns (southwest corner)
   * - ``rst_core_n``
     - in
     - 1
     - core reset, asynchronous assertion, active low
   * - ``clk_fab``
     - in
     - 1
     - fabric clock, 2.0 ns, asynchronous to ``clk_core``
   * - ``rst_fab_n``
     - in
     - 1
     - fabric reset, asynchronous assertion, active low
   * - ``test_mode``
     - in
     - 1
     - scan test mode; 0 in functional operation
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; 0 in functional operation
   * - ``scan_in``
     - in
     - 8
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan chain outputs

Units and pages
---------------

Each accelerator port serves two units, so the block serves eight units.
Unit ``u`` of port ``p`` has the global number ``2p + u``.

Virtual pages are 4 KB page numbers (virtual address bits [63:12], 52 bits).
Real pages are 4 KB page numbers (real address bits [51:12], 40 bits).
A context handle has 16 bits; its upper seven bits [15:9] are the partition.

.. list-table:: Page sizes
   :header-rows: 1

   * - code
     - size
     - low virtual page bits that the page covers
   * - 0
     - 4 KB
     - none
   * - 1
     - 64 KB
     - [3:0]
   * - 2
     - 2 MB
     - [8:0]
   * - 3
     - 1 GB
     - [17:0]

A page of size code ``s`` covers a virtual page ``v`` when the two agree above the covered bits.
Two pages overlap when they agree above the covered bits of the larger one.

Request
-------

.. list-table:: ``acc{p}_req_data``
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [51:0]
     - vpage
     - virtual page
   * - [67:52]
     - context
     - context handle
   * - [69:68]
     - op
     - 0 checkout, 1 release, 2 and 3 reserved
   * - [70]
     - unit
     - unit within the port
   * - [72:71]
     - access
     - 0 read, 1 write, 2 execute, 3 reserved
   * - [82:73]
     - tag
     - returned unchanged in the response
   * - [93:83]
     - handle
     - release only: way in [93:91], set in [90:83]
   * - [95:94]
     - reserved
     - must be zero

Every request gets exactly one response, with the same ``tag`` and ``unit``.
Responses of one port can return in any order; the tag tells them apart.
A request with a reserved ``op`` or ``access`` code, or a nonzero reserved field, gets a protocol-error response and changes nothing.

A **checkout** asks for the translation of ``(context, vpage)`` for an access.
It is answered with the translation and the entry's handle, and the unit becomes a holder of the entry.
A checkout whose access is not permitted is answered with status DENIED and records no holder.

A **release** ends every checkout of that page by that unit.
A unit may release a page only when none of its uses or checkouts of that page is outstanding.
It names the page and the handle that its checkout returned.
If the entry at the handle still holds that page, the unit's holder bit is cleared and the response says RELEASED.
Otherwise nothing changes and the response says STALE.
An entry with a tag parity error does not hold the page, so its release is answered STALE.
A release never causes a walk.

Response
--------

.. list-table:: ``acc{p}_rsp_data``
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [39:0]
     - rpage
     - real page of the 4 KB fragment asked for
   * - [41:40]
     - size
     - page size code of the translation
   * - [44:42]
     - perm
     - permissions: execute [44], write [43], read [42]
   * - [51:45]
     - attr
     - memory attributes, as in the page table
   * - [62:52]
     - handle
     - way [62:60], set [59:52]
   * - [72:63]
     - tag
     - the request's tag
   * - [73]
     - unit
     - the request's unit
   * - [76:74]
     - status
     - see below
   * - [77]
     - hit
     - answered by a lookup in the cache, including DATA and a checkout that waited for another walk's fill; a fill's own answer has it clear
   * - [78]
     - corrected
     - a single-bit data error was corrected on the way to this response
   * - [79]
     - replayed
     - the request was parked and replayed at least once

.. list-table:: Response status
   :header-rows: 1

   * - code
     - name
     - meaning
     - rpage, size, perm, attr, handle
   * - 0
     - OK
     - checkout translated
     - valid
   * - 1
     - RELEASED
     - release applied
     - handle valid, others zero
   * - 2
     - FAULT
     - no valid page-table entry matches, in either group
     - zero
   * - 3
     - DENIED
     - the entry does not permit the access
     - zero
   * - 4
     - FABRIC
     - a fabric read of the walk returned an error
     - zero
   * - 5
     - DATA
     - the cached entry has an uncorrectable data error; the entry is cleared
     - zero
   * - 6
     - PROTOCOL
     - malformed request
     - zero
   * - 7
     - STALE
     - release of a handle that no longer holds that page
     - handle valid, others zero

For a page larger than 4 KB, ``rpage`` is the page's real base plus the covered bits of ``vpage``.

Shootdown
---------

.. list-table:: ``acc{p}_sd_data``
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [51:0]
     - vpage
     - page kind: the page invalidated
   * - [67:52]
     - context
     - page and context kinds: the context; partition kind: the partition in [67:61]
   * - [69:68]
     - kind
     - 0 page, 1 context, 2 partition, 3 all
   * - [71:70]
     - size
     - page kind: page size code
   * - [73:72]
     - units
     - bit ``u`` set: unit ``u`` of this port must drain
   * - [77:74]
     - number
     - pending-invalidation number, 0 to 14; 15 is the reset shootdown
   * - [78]
     - eviction
     - sent for an eviction or an error clear, not for an invalidation request
   * - [79]
     - error
     - the cleared entry had a tag parity or reverse-map error, so the kind was widened to all

The reset shootdown has kind all, both unit bits and number 15, and carries zero in every other field.
A unit that receives a shootdown stops using every translation that the shootdown covers, waits until its accesses with those translations have drained, and then sends one drain acknowledgment for each unit named in ``units``.
A shootdown of kind page covers every translation that overlaps the page.
Context, partition and all kinds cover every translation of that context, of that partition, or every translation.

Drain acknowledgment
--------------------

.. list-table:: ``acc{p}_drain_data``
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [3:0]
     - number
     - the shootdown's number
   * - [4]
     - unit
     - the unit that has drained

Each unit returns its drain acknowledgments in the order in which it received the shootdowns.
A drain acknowledgment whose number has no pending entry, or that names a unit the entry does not wait for, is ignored.
After a drain acknowledgment, the unit holds no translation that the shootdown covered, until it checks out again.

Invalidation
------------

.. list-table:: ``inv_req_data``
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [51:0]
     - vpage
     - page kind: page to invalidate (covered bits ignored)
   * - [67:52]
     - context
     - page and context kinds: context; partition kind: partition in [67:61]
   * - [69:68]
     - kind
     - 0 page, 1 context, 2 partition, 3 all
   * - [71:70]
     - size
     - page kind: page size code
   * - [81:72]
     - id
     - returned in the acknowledgment
   * - [95:82]
     - reserved
     - must be zero

.. list-table:: ``inv_ack_data``
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [9:0]
     - id
     - the invalidation's id
   * - [10]
     - error
     - a reserved field was nonzero; nothing was invalidated, the invalidation is logged as a protocol error (ERR_STATUS[5], ERR_COUNT2[31:16]) and it is not counted in PERF_INVALS

An invalidation is acknowledged once no cached entry, walk or unit holds a translation that it covers.
An invalidation of kind page removes every cached translation that overlaps its page, including the other 4 KB fragments of a larger page that contains it.
For partition and all kinds this includes the partition-table entries that the block caches.
Acknowledgments can return in any order; the id tells them apart.
Software must update the page table in memory before it sends the invalidation.

Fabric reads
------------

Every fabric read fetches one 128-byte block as four 256-bit beats, lowest address first.
Beats of one read arrive in order, and beats of different reads may interleave.
The block has at most one read outstanding per walk slot, so ``fab_req_id[4:0]`` names the slot.
``fab_req_id[5]`` is a generation bit that flips at each core reset.
Beats whose generation differs from the current one are taken and dropped.
The fabric must return all four beats of every read, ``fab_rsp_last`` on the fourth, even after an error and across core resets.

A read that the fabric has taken before a core reset is still owed to its slot after the reset, however many resets follow.
Every beat with that slot number is taken and dropped, whatever its generation, until the read's last beat, and the slot issues no read before then.
A ``fab_req_id[4:0]`` is therefore never reused while the fabric still owes beats of an earlier read with it.
A request that is still offered when the reset acts is withdrawn and is not owed.

Page table
----------

The page table is a hashed table in memory, one table per partition.
Its groups are 128 bytes holding eight 16-byte entries.
Entry ``i`` of a group is bits ``[128i+127:128i]`` of the group, where beat ``b`` carries bits ``[256b+255:256b]``.

.. list-table:: Page-table entry (128 bits)
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [0]
     - valid
     - entry in use
   * - [1]
     - secondary
     - the entry was placed by the secondary hash
   * - [3:2]
     - size
     - page size code
   * - [19:4]
     - context
     - context handle
   * - [71:20]
     - vpage
     - virtual page (covered bits ignored)
   * - [111:72]
     - rpage
     - real page of the page's base (covered bits ignored)
   * - [114:112]
     - perm
     - execute, write, read
   * - [121:115]
     - attr
     - memory attributes
   * - [127:122]
     - reserved
     - ignored

An entry matches a lookup of ``(context, vpage)`` in a group searched with hash ``h`` (0 primary, 1 secondary) when it is valid, its ``secondary`` bit equals ``h``, its context is equal, and its page covers ``vpage``.
If two entries of one group match, the lowest-numbered one is used.

.. list-table:: Partition-table entry (128 bits)
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [0]
     - valid
     - partition configured
   * - [2:1]
     - base size
     - page size code that the hash is computed at
   * - [7:3]
     - table size
     - the table has ``2^n`` groups
   * - [52:8]
     - table base
     - real address bits [51:7] of group 0
   * - [84:53]
     - seed
     - 32-bit hash seed
   * - [127:85]
     - reserved
     - ignored

The partition table starts at the block number in ``PTBASE`` (real address bits [51:7]).
Partition ``q`` has its entry in bits ``[128(q mod 8)+127:128(q mod 8)]`` of block ``PTBASE + q/8``, modulo ``2^45``.
A walk for a partition whose entry is not valid ends with status FAULT.
A partition-table entry fetched while not valid is kept like a valid one, so software invalidates the partition after making it valid.

The hash of a walk for ``(context, vpage)`` with partition entry ``(base size b, table size n, base, seed)``:

- ``key`` is ``vpage`` shifted right by the covered bits of size ``b`` (0, 4, 9 or 18).
- ``x`` is the 68-bit value ``{context, key}``.
- ``primary = (x[31:0] ^ x[63:32] ^ x[67:64] ^ seed) mod 2^n``.
- ``secondary = ~primary mod 2^n``.
- The group's block number is ``base + group``, modulo ``2^45``.

The walk reads the primary group, and the secondary group only if the primary group has no match.

Cache set hash
--------------

A lookup of ``(context, vpage)`` uses set ``fold8({context, vpage})``: the 68-bit value is cut into eight-bit pieces from bit 0 up, the last one four bits wide, and the pieces are XORed.
The set hash is part of the interface because a release names its entry by handle, and a test that fills one set needs it.

Registers
---------

The registers are reached over AHB-Lite at ``ahb_haddr``.
Only single 32-bit accesses at word-aligned addresses are accepted.
A SEQ transfer, which belongs to a burst, any other access, an access to an address not listed, and any access while the core domain is in reset gets an ERROR response and changes nothing.
An access takes the handshake into the core domain and back, so it has wait states.
A write to an RO register is answered OKAY and changes nothing.
Bits outside the listed fields read as zero and ignore writes.

.. list-table:: Register map
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x41545531
     - block identifier
   * - 0x004
     - STATUS
     - RO
     - 0
     - [0] ports open (initialization and reset shootdown done), [11:8] pending-invalidation table entries in use, eviction and error-clear entries included, [20:16] walks in flight
   * - 0x008
     - PTBASE_LO
     - RW
     - 0
     - partition table block number bits [31:0]
   * - 0x00C
     - PTBASE_HI
     - RW
     - 0
     - [12:0] partition table block number bits [44:32]
   * - 0x010
     - ERR_STATUS
     - RW1C
     - 0
     - [0] corrected data, [1] uncorrectable data, [2] tag parity, [3] reverse map, [4] fabric, [5] protocol
   * - 0x014
     - ERR_IRQ_EN
     - RW
     - 0
     - [5:0] enables of the ERR_STATUS bits into ``ahb_err_irq``
   * - 0x018
     - ERR_FIRST
     - RO
     - 0
     - first error since ERR_STATUS was last all clear: [7:0] set, [10:8] way, [13:11] class (bit number in ERR_STATUS), [22:16] syndrome, [31] valid
   * - 0x020
     - ERR_COUNT0
     - RO
     - 0
     - [15:0] corrected, [31:16] uncorrectable (saturating)
   * - 0x024
     - ERR_COUNT1
     - RO
     - 0
     - [15:0] tag parity, [31:16] reverse map (saturating)
   * - 0x028
     - ERR_COUNT2
     - RO
     - 0
     - [15:0] fabric, [31:16] protocol (saturating)
   * - 0x030
     - ERR_INJECT
     - RW
     - 0
     - [6:0] bit A, [7] flip A, [14:8] bit B, [15] flip B, [16] target (0 way word, 1 reverse-map word); cleared when the next fill or holder write takes it
   * - 0x040
     - PERF_LOOKUPS
     - RO
     - 0
     - every pass of a checkout through stage H, replays included; malformed requests are not counted (wrapping)
   * - 0x044
     - PERF_HITS
     - RO
     - 0
     - checkouts answered with the hit bit set, whatever their status (wrapping)
   * - 0x048
     - PERF_WALKS
     - RO
     - 0
     - walks started (wrapping)
   * - 0x04C
     - PERF_INVALS
     - RO
     - 0
     - invalidations acknowledged (wrapping)

``ahb_err_irq`` is high while any enabled ERR_STATUS bit is set.
Each count goes up by one for each error event of its class, at most once a cycle.
ERR_FIRST keeps its record until the first error after ERR_STATUS was all clear replaces it.
Its syndrome field is nonzero for a data error and is free for the other classes.
ERR_INJECT is taken by the next fill (target 0) or the next reverse-map write (target 1).
Flipping one data bit gives a corrected error, two data bits an uncorrectable one, and one tag bit a tag parity error.
The injection corrupts only the word written, so the fill's own answer is not marked corrected.
If A and B name the same bit, it is flipped once.
The way word's bit positions are given in the plan.

Where operations meet
---------------------

.. list-table:: Outcomes
   :header-rows: 1

   * - case
     - outcome
   * - two checkouts of one page by different units, in consecutive cycles
     - both units become holders; a later invalidation shoots down both
   * - a checkout that reaches stage H after the first ``clk_core`` edge that follows the acceptance of an invalidation covering it, also while the pending table is full
     - the checkout waits until that invalidation is acknowledged, then is answered from the new page table
   * - a checkout of another page of its context, in the 1 GB region of a pending page invalidation
     - A checkout is matched at 1 GB, so it also waits for pending page invalidations of other pages of its context in its 1 GB region, including those accepted while it waits.
   * - a checkout that passed stage H before that edge
     - it can be answered with the old translation, and its unit is then shot down
   * - a miss to a page with a walk in flight
     - it waits for that walk's fill, then is answered from the cache
   * - an invalidation accepted while a walk of a covered page is in any state before its fill is written, also while the pending table is full
     - the walk restarts and never returns or installs the old translation
   * - a fill into a set whose ways all have holders
     - the victim's holders are shot down (eviction) before the invalidation table entry retires; the fill proceeds, and while the pending table is full it takes the next entry that retires, whatever invalidations are accepted after it
   * - a context, partition, all or large-page invalidation whose sweep meets a held entry with a tag parity error, whatever page its flipped tag names
     - the entry is cleared through an error clear, which sends every unit a shootdown of kind all with the error and eviction bits and raises no ``inv_ack``; an invalidation accepted before that clear is acknowledged only after its drains
   * - an invalidation of a page that an older pending invalidation or eviction also covers
     - it is acknowledged only after the older one retires
   * - an invalidation accepted while a fill evicts an entry of an overlapping page, before the invalidation's clear is written
     - it is acknowledged only after the eviction's holders have drained
   * - an invalidation accepted while an invalidation, eviction or error clear is pending whose shootdowns are widened to kind all, whether the widening comes before or after that acceptance
     - it is acknowledged only after that pending one retires
   * - a response and a shootdown for one port
     - a shootdown leaves after every response that was queued for the port when the invalidation took effect
   * - a release and an invalidation covering its page
     - either RELEASED or STALE may come, depending on whether the entry still holds the page when the release reaches stage H
   * - a release and a checkout of one page by one unit
     - the unit must not send both at once; the order is the unit's
   * - two invalidations of unrelated pages
     - acknowledgments may return in either order
   * - fabric beats of different walk slots
     - may interleave freely
   * - an AHB access and traffic at the accelerator ports
     - independent; a PTBASE write takes effect for walks that start after the write's response, and the cached partition-table entries are dropped
   * - a checkout and a fill that evicts the entry it hits
     - the checkout's holder is recorded before the victim is chosen, so the entry is evicted with a shootdown

Resets
------

A reset of one clock domain alone has these effects.
Both reset pins are asserted asynchronously and are released while their clock runs.
Each reset pin is held low for at least three rising edges of its own clock.
While a reset is held, a testbench keeps valid low on the ports of that domain.

.. list-table:: Resets
   :header-rows: 1

   * - event
     - effect
   * - ``rst_core_n`` low
     - the reset reaches the core logic through a two-flop synchronizer and its registered copies, at most four ``clk_core`` edges later; from then on every core port stops accepting (ready low, valid low), pending invalidations, walks and queues are lost, the generation bit flips, and AHB accesses get ERROR
   * - ``rst_core_n`` released
     - the block clears every way, reverse-map and partition-cache word (256 cycles), then sends a shootdown of kind all with number 15 to every unit, waits for all eight drain acknowledgments with number 15, and then raises ``acc{p}_req_ready``, ``inv_req_ready`` and STATUS[0]
   * - ``rst_fab_n`` low
     - after its synchronizer (at most four ``clk_fab`` edges) the AHB slave accepts no transfer, ``ahb_hreadyout`` is high and ``ahb_err_irq`` low; the core domain keeps running and its registers keep their values
   * - ``rst_fab_n`` released
     - the slave takes address phases from the fourth rising ``clk_fab`` edge after ``rst_fab_n`` rises, and the next AHB access completes normally, even if one was crossing when the reset came

Until a reset has acted, the outputs of that domain carry the values of flops that may not yet be reset, which at power-up are undefined, so a neighbour must ignore them during the first four edges of a reset.
Requests and invalidations outstanding at a core reset are never answered, so units and the invalidation source treat them as lost.
Fabric reads outstanding at a core reset are never used, and their beats are dropped as section `Fabric reads`_ describes.
The block forgets the reads it is owed only while both resets are held together.
Whenever ``rst_core_n`` and ``rst_fab_n`` are low together, the fabric must therefore hold no read of the block, and the two must then stay low together, with both clocks running, for at least 8 ``clk_core`` cycles (10 ns), so that the overlap passes both synchronizers.
At power-up both resets are asserted together for that long.
A core reset returns every register to its reset value, so software writes PTBASE again after it.
AHB accesses may get ERROR for up to 16 ``clk_fab`` cycles after ``rst_core_n`` rises, until the crossing has recovered from the core reset, and are served normally from then on, while the initialization still runs.
After a core reset, drain acknowledgments that do not carry number 15 are dropped until all reset acknowledgments have arrived.
The invalidation source must be reset with ``rst_core_n``, since invalidations pending at the reset are never acknowledged.
Each unit must return the drain acknowledgments of shootdowns received before the reset ahead of the one for number 15.
