Fussen-ATU design review
========================

The plan was reviewed before any design work, independently of its writing, against the requirements and the plan alone.
Only faults that could be shown with a concrete case worked step by step were reported.
Findings R1 to R12 are serious and m1 to m4 minor.
A second review of the fixed plan settled six further cases, listed as C1 to C6.
Every fix is now part of the plan, and the rule numbers below are those of the plan, section Where operations meet.

No covering run has been made yet.
The testbench runs and the Murphi models are written from the fixed plan, and the layout runs wait for the first placement, the first clock tree, the first routed run and the first full sign-off pass.

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by (status)
   * - R1
     - Two units check out one page in consecutive slots. The second reads the reverse-map word before the first update is queued, its write drops the first unit, and a later invalidation never shoots that unit down.
     - serious
     - Updates of one entry are applied in order, merged, and visible from H until written; a probe merges every older update (rules 1, 2).
     - ``+test=holders``, ``pipeline.m`` (not yet run)
   * - R2
     - Two misses to one set both see every way invalid and both fill way 0. The second overwrites a held entry without a shootdown.
     - serious
     - Valid, held and PLRU bits in flops; the victim is chosen in the cycle before the fill from the flops, skipping reserved ways (rule 10).
     - ``+test=walks`` (not yet run)
   * - R3
     - A 2 MB page invalidation probes one set, misses the fragments installed in other sets and is acknowledged while units still use them.
     - serious
     - Larger pages sweep all sets and match at each entry's recorded size; the pending match and walk check use the same mask.
     - ``+test=races`` (not yet run)
   * - R4
     - A context invalidation sends its shootdowns at once, a checkout already past the pending compare answers later, and the acknowledgment is raised while the unit holds the page.
     - serious
     - Age is judged at H; sweep kinds send a marker through A to E and their shootdowns queue behind older responses (rules 3, 4).
     - ``+test=races``, ``messages.m``, ``pipeline.m`` (not yet run)
   * - R5
     - Every lookup read all eight reverse-map macros, so holder records needed lookup-free slots and throughput fell to about 0.74.
     - serious
     - Checkouts read only the ways; the reverse-map controller works in free macro cycles; a release request keeps holders accurate (rule 9).
     - ``+test=workload``, ``sustained_lookups_per_cycle`` (not yet run)
   * - R6
     - A walk whose data has returned waits for its fill slot while an invalidation of its page probes, misses and is acknowledged; the fill then installs the old translation.
     - serious
     - A covered walk restarts in any state until its fill is written (rule 6).
     - ``+test=races`` (not yet run)
   * - R7
     - After a core reset alone, old beats are taken as data of a new read with the same id, a pending invalidation is never acknowledged, and units keep translations that the cleared reverse map no longer knows.
     - serious
     - Generation bit in ``fab_req_id``; reset shootdown to every unit before the ports open; the invalidation source shares ``rst_core_n`` (rule 12).
     - ``+test=reset_core`` (not yet run)
   * - R8
     - A fabric reset alone clears address and data while a request crosses, so the core writes zero to address zero, and a stale acknowledge completes a later write that never arrived.
     - serious
     - Four-phase handshake, request only with the synchronized acknowledge low, held registers without reset, each domain sees the other's reset.
     - ``+test=reset_fab`` (not yet run)
   * - R9
     - A trunk with a builder that clusters only below tap nets leaves gated branches unbalanced beyond the 80 ps skew limit, and the insertion estimate missed buffer levels and gates.
     - serious
     - The builder builds everything below the trunk with gated nets included; gated branches balanced before repair; fewer, larger gates; 300 ps budgeted.
     - clock report after the first tree (not yet run)
   * - R10
     - The macro row draws about 2 W/mm2. With one source point per bump the static drop is about 3.4% against 2.5%.
     - serious
     - Sources as points across each 16 um pad; denser M8 straps over the row; a standard-cell power estimate.
     - sign-off ``ir`` check, first full pass (not yet run)
   * - R11
     - With the row centred, the 48 um south band is 75 to 85% full with the walker after growth, while the north band is 22% full.
     - serious
     - The row moves north: south band 64 um, north band 32 um.
     - density and congestion maps of the first placement (not yet run)
   * - R12
     - Once the cache is full and nothing releases, every fill evicts a held entry through the invalidation path, at 0.045 per cycle on 8 entries.
     - serious
     - Release request; victims without holders preferred; eviction entries; the table sized from the drain latency (rule 10, plan section Invalidation).
     - ``+test=holders`` (full held set), ``+test=workload`` (not yet run)
   * - m1
     - Read-data pins on the lowest 37 um of the pin edge make the buses of the outer pairs 120 to 157 um long.
     - minor
     - West macro of each pair R180 and east macro MX, so the read pins face north.
     - hit path in the placement timing report (not yet run)
   * - m2
     - A page shootdown takes 6 cycles, not 5, once the south pin register and the stage north are counted.
     - minor
     - The plan states 6, one cycle within the limit of 7.
     - ``+test=latency``, ``shootdown_latency_cycles`` (not yet run)
   * - m3
     - A held entry with a tag parity error is not found by an invalidation of its page.
     - minor
     - A probe treats a way with a tag parity error in its set as a match (rule 5).
     - ``+test=errors`` (not yet run)
   * - m4
     - Every SRAM input needs 50 ps of hold at every corner, so hold buffers may reach 9 to 10% of cell area.
     - minor
     - None in the plan; watched from the first routed run.
     - hold-buffer script, first routed run (not yet run)
   * - C1
     - A checkout just ahead of a fill on the same set has not yet set its held bit when the fill picks its victim, so the entry it hit is evicted without a shootdown.
     - serious
     - A fill enters A only when no older operation on its set still has to update a valid or held bit or write a clear (rule 13).
     - ``+test=holders``, ``pipeline.m`` (not yet run)
   * - C2
     - A partition invalidation restarts a covered walk, which reads the stale partition-cache entry or installs a partition-table fetch that was in flight.
     - serious
     - Partition and all kinds clear the partition cache and restart its fetches in the allocation cycle, before covered walks read it again; the entry retires after the clear (rule 14).
     - ``+test=races`` (not yet run)
   * - C3
     - A cleared or evicted way has a tag parity error or an unreadable reverse-map word, so the page it held is unknown and a page shootdown would name the wrong page.
     - serious
     - The pending entry and its shootdowns become kind all with the error bit set (shootdown bit 79) (rule 15).
     - ``+test=errors`` (not yet run)
   * - C4
     - A fill that evicts a held entry reads the old page and holders in its write cycle, whose read data the macros do not define.
     - serious
     - A held victim is read in an earlier slot with its way reserved, and the eviction entry is allocated there; the throughput budget counts that slot (rule 16).
     - ``+test=holders`` (full held set), ``+test=workload`` (not yet run)
   * - C5
     - The plan did not say whether one release ends one checkout or all of them, nor when a unit may send it.
     - minor
     - One release ends all of a unit's checkouts of the page, and is sent only when none of its uses or checkouts is outstanding (rule 17).
     - ``+test=holders`` (not yet run)
   * - C6
     - After a core reset, a late acknowledgment of a shootdown sent before the reset could be counted for the reset shootdown, or later for a new entry with the same number, so an entry would retire before the unit had drained.
     - serious
     - The reset shootdown uses number 15; units return earlier acknowledgments first; other numbers are dropped until all eight for 15 are in (rule 18).
     - ``+test=reset_core``, ``messages.m`` (not yet run)

The review also raised two points that it could not show.
A walk's response sent outside the pipeline could be overtaken by a younger probe's shootdown, so the plan answers it from the fill's stage E.
Sixteen walk slots might be too few once the fabric latency is known, and the plan now derives the slot count from the workload.
``pipeline.m`` and the workload run are to settle both.
