Fussen-ATU design review
========================

The plan was reviewed before any design work, independently of its writing, against the requirements and the plan alone.
Only faults that could be shown with a concrete case worked step by step were reported.
Findings R1 to R12 are serious and m1 to m4 minor.
A second review of the fixed plan settled six further cases, listed as C1 to C6, and the protocol models found three more, listed as P1 to P3.
The fourth clock tree was reviewed the same way against the requirements and the plan, and its findings are T1 to T6.
The changes to the pending-invalidation table (age order, widening seen by younger entries, the input buffer matched at H), the owed fabric reads across core resets, the SRAM derates per corner and the skew with OCV were reviewed the same way, and their findings are U1 to U13.
The fixes of U3 and U5 were reviewed the same way in three rounds, since the first two fixes were themselves broken, and the findings are V1 to V12.
Every fix is now part of the plan, and the rule numbers below are those of the plan, section Where operations meet.

The status column says what has run.
The testbench runs are those of the sign-off command's ``bench`` check on the RTL, and the protocol tests are the named tests of ``+test=protocol``.
Both Murphi models pass ``model/murphi/run.sh`` (34 checks, about 16 minutes on three threads), and each counterexample that a cleared fix gives is one of the protocol tests.
Four clock trees have been built and three passes routed.
The first pass's routed database went through a whole sign-off run (``signoff_e79ba04``), the second pass's through the ECO stage and our own checks (``final_2155dca``, record *ECO stage on the second pass*), and the release build's through both (``final_64698e4`` and ``signoff_64698e4``).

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
     - Updates of one entry are applied in order, merged, and visible from E until written; a probe merges every queued update (rules 1, 2).
     - ``+test=holders`` passes; protocol ``forwarding_r1`` passes; both Murphi models pass
   * - R2
     - Two misses to one set both see every way invalid and both fill way 0. The second overwrites a held entry without a shootdown.
     - serious
     - Valid, held and PLRU bits in flops; the victim is chosen from the flops in the cycle before the fill's write, and fills pass one at a time (rules 10, 13).
     - ``+test=walks`` passes; protocol ``late_victim_r2`` passes
   * - R3
     - A 2 MB page invalidation probes one set, misses the fragments installed in other sets and is acknowledged while units still use them.
     - serious
     - Larger pages sweep all sets and match at each entry's recorded size; the pending match and walk check use the same mask.
     - ``+test=races`` passes
   * - R4
     - A context invalidation sends its shootdowns at once, a checkout already past the pending compare answers later, and the acknowledgment is raised while the unit holds the page.
     - serious
     - Age is judged at H; sweep kinds send a marker through A to E and their shootdowns queue behind older responses (rules 3, 4).
     - ``+test=races`` passes; protocol ``order_r4`` and ``marker_r4`` pass; both Murphi models pass
   * - R5
     - Every lookup read all eight reverse-map macros, so holder records needed lookup-free slots and throughput fell to about 0.74.
     - serious
     - Checkouts read only the ways; the reverse-map controller works in free macro cycles; a release request keeps holders accurate (rule 9).
     - ``+test=workload`` passes at 0.9048 lookups per cycle
   * - R6
     - A walk whose data has returned waits for its fill slot while an invalidation of its page probes, misses and is acknowledged; the fill then installs the old translation.
     - serious
     - A covered walk restarts in any state until its fill is written (rule 6).
     - ``+test=races`` and protocol ``walk_restart_r6`` pass, after an RTL fix for a fill that the fill buffer took before the arbiter did
   * - R7
     - After a core reset alone, old beats are taken as data of a new read with the same id, a pending invalidation is never acknowledged, and units keep translations that the cleared reverse map no longer knows.
     - serious
     - Generation bit in ``fab_req_id``, and walk slots that stay owed a read from before a reset until its last beat; reset shootdown to every unit before the ports open; the invalidation source shares ``rst_core_n`` (rule 12).
     - ``+test=reset_core`` passes, with a read held across two core resets; protocol ``reset_shootdown_r7`` and ``generation_r7`` pass
   * - R8
     - A fabric reset alone clears address and data while a request crosses, so the core writes zero to address zero, and a stale acknowledge completes a later write that never arrived.
     - serious
     - Four-phase handshake, request only with the synchronized acknowledge low, held registers without reset, each domain sees the other's reset.
     - ``+test=reset_fab`` passes
   * - R9
     - A trunk with a builder that clusters only below tap nets leaves gated branches unbalanced beyond the 80 ps skew limit, and the insertion estimate missed buffer levels and gates.
     - serious
     - The builder builds everything below the trunk with gated nets included; gated branches balanced before repair; fewer, larger gates; 300 ps budgeted.
     - the clock report on each tree: the finding stands for insertion. The tree built by script, routed and extracted on the final database of the build of commit 51bb8a2, gives 367.1 ps of insertion at SS and 271.7 ps at FF, and a skew with OCV, pair by pair with the common-path credit, of 76.6 ps at SS and 58.3 ps at FF (``final_51bb8a2``): skew meets the limit, insertion misses it at SS
   * - R10
     - The macro row draws about 2 W/mm2. With one source point per bump the static drop is about 3.4% against 2.5%.
     - serious
     - Sources as points across each 16 um pad; denser M8 straps over the row; a standard-cell power estimate.
     - the sign-off command's ``ir`` check with the bump sources on the release build's routed database: 1.02% on VDD and 1.91% on VSS at the workload's power, against 2.5% (``signoff_64698e4``; the SRAM power is an estimate), 1.02% and 1.95% at 116.3 mW on the build of commit e78ba1b (``signoff_whole_e78ba1b``), and 1.27% and 1.95% at 116.7 mW on the build of commit 51bb8a2 (``signoff_51bb8a2``)
   * - R11
     - With the row centred, the 48 um south band is 75 to 85% full with the walker after growth, while the north band is 22% full.
     - serious
     - The row moves north, and the south band takes two thirds of the height beside it (76.14 um against 38.04 um for the north band in the outline derived at eight walk slots).
     - first placement maps at eight walk slots: placed utilization 53.8%, overflow 0.194 at global placement; both passes routed globally without overflow (``route_third_pass``, ``route_fourth_pass``)
   * - R12
     - Once the cache is full and nothing releases, every fill evicts a held entry through the invalidation path, at 0.045 per cycle on 8 entries.
     - serious
     - Release request; victims without holders preferred; eviction entries; the table sized from the drain latency (rule 10, plan section Invalidation).
     - ``+test=holders`` passes; protocol ``eviction_r12`` passes
   * - m1
     - Read-data pins on the lowest 37 um of the pin edge make the buses of the outer pairs 120 to 157 um long.
     - minor
     - West macro of each pair R180 and east macro MX, so the read pins face north.
     - placement timing report: the worst paths are in stage R (the row reads of the per-set flops), not on the read buses
   * - m2
     - A page shootdown takes 6 cycles, not 5, once the south pin register and the stage north are counted.
     - minor
     - The plan states 6, one cycle within the limit of 7.
     - ``+test=latency`` gives ``shootdown_latency_cycles`` 6
   * - m3
     - A held entry with a tag parity error is not found by an invalidation of its page.
     - minor
     - A probe treats a way with a tag parity error in its set as a match (rule 5).
     - ``+test=errors`` passes
   * - m4
     - Every SRAM input needs 50 ps of hold at every corner, so hold buffers may reach 9 to 10% of cell area.
     - minor
     - None in the plan; watched from the first routed run.
     - ``checks/cell_shares.tcl`` on the first clock tree's database: hold buffers are 8.27% of cell area (23,731 cells), within the limit but near it, and repair left hold misses at the SRAM data inputs (run ``cts_first_pass``); on the second tree, with the SRAM clocks hung after balancing and the chains ordered by leaf arrival, 3.82% (10,483 cells) and no hold miss at placement parasitics (run ``cts_second_pass``); on the routed and repaired final database of the third tree, 2.95% (7,950 cells) with hold met (``final_2155dca``)
   * - C1
     - A checkout just ahead of a fill on the same set has not yet set its held bit when the fill picks its victim, so the entry it hit is evicted without a shootdown.
     - serious
     - A fill enters A only when no older operation on its set still has to update a valid or held bit or write a clear (rule 13).
     - ``+test=holders`` passes; protocol ``held_bit_case1`` passes
   * - C2
     - A partition invalidation restarts a covered walk, which reads the stale partition-cache entry or installs a partition-table fetch that was in flight.
     - serious
     - Partition and all kinds clear the partition cache and restart its fetches in the allocation cycle, before covered walks read it again; the entry retires after the clear (rule 14).
     - ``+test=races`` passes
   * - C3
     - A cleared or evicted way has a tag parity error or an unreadable reverse-map word, so the page it held is unknown and a page shootdown would name the wrong page.
     - serious
     - The pending entry and its shootdowns become kind all with the error bit set (shootdown bit 79), and the entry is matched as kind all until it retires, also by later invalidations (rule 15).
     - ``+test=errors`` and protocol ``parity_widening_case3`` pass (the second failed until commit b1a31e5 matched a widened entry as kind all)
   * - C4
     - A fill that evicts a held entry reads the old page and holders in its write cycle, whose read data the macros do not define.
     - serious
     - A held victim is read in an earlier slot with its way kept for the fill, and the eviction entry is allocated there; the throughput budget counts that slot (rule 16). An invalidation of that page that is not yet cleared waits for the eviction (rule 10).
     - ``+test=holders`` and protocol ``eviction_handoff`` pass (the second failed until commit b1a31e5 made an invalidation wait for a later eviction of its page)
   * - C5
     - The plan did not say whether one release ends one checkout or all of them, nor when a unit may send it.
     - minor
     - One release ends all of a unit's checkouts of the page, and is sent only when none of its uses or checkouts is outstanding (rule 17).
     - ``+test=holders`` passes; protocol ``release_all_case5`` passes
   * - C6
     - After a core reset, a late acknowledgment of a shootdown sent before the reset could be counted for the reset shootdown, or later for a new entry with the same number, so an entry would retire before the unit had drained.
     - serious
     - The reset shootdown uses number 15; units return earlier acknowledgments first; other numbers are dropped until all eight for 15 are in (rule 18).
     - ``+test=reset_core`` passes; protocol ``stale_drain_case6`` passes
   * - P1
     - Unit 0's response to X is queued when an all-kind invalidation clears the set, and an invalidation of X follows. Its probe finds nothing, and it is acknowledged before unit 0 has drained the older entry.
     - serious
     - An invalidation is acknowledged only after every older pending entry that overlaps it has retired (rule 10).
     - protocol ``older_entry`` passes
   * - P2
     - An invalidation's entry retires in the cycle of its clear. A checkout that read the set's valid bits before the clear hits the cleared entry at H and returns the old translation.
     - serious
     - H and E decide from the valid, held and PLRU bits of their own cycle, with the row writes that land in it taken in (rule 19).
     - protocol ``valid_live_at_h`` passes
   * - P3
     - A second checkout of X reaches H in the cycle in which X's fill writes, misses, and walks again. X is installed twice, and an invalidation of X clears one copy and leaves the second unit's holder in the other.
     - serious
     - A checkout just behind a fill sees the fill's way, and a miss with a walk of its page in flight parks on that walk, so a page is installed once (rules 7, 19).
     - protocol ``duplicate_fill`` passes
   * - T1
     - A tap buffer drives 16 leaf drivers that are all ICGx8DC (a gate of 1,024 flops gives 43 leaves of 24). Their clock pins load it with about 107 fF at SS, so the tap and leaf take about 101 ps against the budget's 82, and the path reaches about 384 ps derated against 365.0.
     - serious
     - Limit a tap by its load (about 60 fF, or eight ICGx8DC) instead of a count of 16, and budget the tap and leaf rows at the worst load that the rules allow.
     - fixed in ``flow/cts_trunk.tcl`` (commit e7b72fe); after global route the latest sink reads 366.8 ps at SS (``grt_tree4_e7b72fe``), down from 373.2
   * - T2
     - The skew of 70.2 ps is the spread of late-derated arrivals. With the earliest sink early-derated (303.0 x 0.95 / 1.05 = 274.1 ps) and 13.2 ps of common-path credit, the skew at SS is about 86 ps against 80.
     - serious
     - State the skew's definition in the plan and the clock report, balance tap groups by load, and lower the balancing threshold from 60 ps to about 20 ps.
     - closed: the plan and ``checks/clock_report.sh`` judge skew pair by pair with OCV and the common-path credit, and the balancing threshold is 20 ps; on the final database of the build of commit 51bb8a2 the skew is 76.6 ps at SS and 58.3 ps at FF (``final_51bb8a2``)
   * - T3
     - Wires of five times the minimum width on the trunk and the root's level give 332.2 ps at an assumed 0.30 fF/um, but with T1's tap load the path is 351.2 ps, and the change breaks even only up to about 0.29 fF/um.
     - serious
     - Plan the wide wires together with T1's tap load limit (331.8 ps), and extract a 0.160 um M6/M7 net before relying on its capacitance.
     - closed without a build: the platform's extraction rules give a 0.160 um M6 wire the resistance and capacitance of a 0.032 um one, so sign-off would read no gain (``runs/route_tree4_2e2994b.rst``)
   * - T4
     - The budget takes every stage as SLVT, while the plan named SLVT for some stages only and said that clock buffers are LVT. LVT nodes and leaves would add about 41 ps derated.
     - serious
     - The plan names SLVT for every cell of the distribution (about 2,200 cells, 1.8%), as the script builds it.
     - plan corrected; the SLVT share is measured by ``checks/cell_shares.tcl``
   * - T5
     - The block nodes at (39.62, 123.86) and (277.36, 123.86) fall inside reverse-map columns 2/3 and 4/5, so each must move at least 6.3 um, which lengthens one branch by about 1 ps.
     - minor
     - None: detailed placement moves them to the channel, and 1 ps is within the skew budget.
     - the clock report per flop group
   * - T6
     - The macros' latency, clock-to-output and 50 ps input hold come from typical-only views used unchanged at SS and FF.
     - minor
     - The plan marks them as estimates.
     - plan corrected; the views are now scaled to each corner by derates from the kit's own cells (plan, section SRAM derates, commit d569157)
   * - U1
     - The plan said that acknowledgments are served oldest first, so that no entry waits for a younger one, against rule 10. An invalidation I of page U is allocated at edge 1, and a held-victim read of U's way, in A in cycle 0, allocates eviction W at edge 2. I's probe finds the way cleared and retires in cycle 5, and I would be acknowledged while U's holder drains W only around cycle 22.
     - serious
     - Plan corrected: probes, markers and sweeps never wait for a younger entry, but an acknowledgment waits for every eviction or error clear allocated before its own clear was written. The RTL already did so.
     - no directed test of this timing yet
   * - U2
     - As U1, but U's way has a tag parity error, so W records a page with the wrong tag, and comparing I with that page finds no overlap.
     - serious
     - Plan corrected: a widened entry overlaps every invalidation in both clauses of rule 10. The RTL widens an eviction with a parity error when it is allocated, and compares it as kind all.
     - no directed test of this timing yet
   * - U3
     - A context sweep of context C meets a held way of page U of context D whose flipped tag bit reads as C. The sweep clears the way, the holder only received a context-C shootdown and keeps U, and a later invalidation of U finds nothing and is acknowledged. The plan also says that a sweep treats every parity-error way as a match, which the RTL does not.
     - serious
     - A sweep other than kind all never clears a held way with a tag parity error under its own kind. An operation that reads the set for the sweep, other than a probe or a held-victim read, allocates an error-clear entry widened at allocation, clears the way and shoots every unit down through a marker (rules 5, 15).
     - ``+test=errors`` passes its sweeps over a held page whose flipped tag bit lies in the context, partition or page field, with the page's own invalidation at four timings; 9 of its 12 rounds fail on the RTL of commit 422eb86
   * - U4
     - The plan did not say whether the register at the south pins is one of the two buffer entries. If it were not, a third invalidation would sit where nothing matches it, against the two extra compares at H and the acknowledgment bound.
     - minor
     - Plan states that the buffer's two entries are the pin registers and count at H from the edge after acceptance.
     - ``+test=races`` passes (checkouts 0 to 5 edges after a buffered invalidation of each kind)
   * - U5
     - With the table full and the source keeping the buffer busy, every freed entry goes to the buffered invalidation before a granted held-victim read allocates its eviction two cycles later, so that fill, and every fill behind it, is offered again for as long as the stream lasts. A checkout parked for an error clear starves the same way.
     - minor
     - The last free entry is kept for a held-victim read or an error-clear replay while it waits with response room and until its allocation, and a replay parked for an error clear is offered only while an entry is free (rules 5, 16).
     - ``+test=holders`` passes its fill into eight held ways under a stream of context invalidations (answered after 175 cycles against 1,500; 3,871 on the RTL of commit 422eb86, once the stream stopped), and ``+test=errors`` its error clear under the same stream (171 cycles)
   * - U6
     - "Served oldest first" could be read as one order over probes, sweeps and acknowledgments, and a verifier could not tell when a page invalidation behind a context sweep is shot down and acknowledged.
     - minor
     - Plan states the arbiter's order (probe, marker, urgent sweep step), oldest first within each, one sweep at a time, and that acknowledgments follow rule 10, oldest first among those ready.
     - ``+test=latency`` passes its stream of sweeping invalidations (worst acknowledgment 2,630 cycles against 5,370)
   * - U7
     - The plan did not say in which stage an unreadable reverse-map word widens an entry, nor whether a widened entry sweeps or clears the partition cache.
     - minor
     - Plan states: a probe widens at E, an eviction at its allocation for a parity error and at E for an unreadable word, and a widened entry keeps its own search.
     - ``+test=errors`` passes (invalidations 1 to 8 edges after a widening probe)
   * - U8
     - Clearing the owed flags with both domains in reset assumes that the fabric then holds no read, and that the overlap passes both synchronizers.
     - minor
     - Interface states that whenever both resets are low together the fabric holds no read of the block, and that the overlap lasts at least 8 ``clk_core`` cycles with both clocks running, power-up included.
     - every run starts with both resets together; ``+test=reset_core`` passes with a read held across two core resets
   * - U9
     - A request taken by the fabric at the edge that ends the first reset cycle, or a last beat in the response register then, could leave a flag wrong.
     - minor
     - None needed: the slot is marked owed when its request is not still waiting, a last beat in that cycle clears the flag, and ``fab_rsp_ready`` is low in reset.
     - reasoned; not hit by a test
   * - U10
     - The generation bit has no reset, so a four-state simulation might leave it unknown.
     - minor
     - None needed: the bit is written through case statements so that the first reset leaves it known, and the owed flags clear with both resets.
     - the four-state reset check passes on the RTL; not yet run on a final netlist of this RTL
   * - U11
     - After a core reset with every slot owed, no slot is busy, so a miss parked for a slot might never be woken.
     - minor
     - Plan states that a slot is free once neither busy nor owed. The RTL wakes such misses on the level of the full flag, which counts owed slots.
     - reasoned; not hit by a test
   * - U12
     - The SRAM checks took 1.65 at SS, below the kit's 95th percentile of 1.72 for setup and 1.69 for hold before the 10% margin, and 1.10 at FF, below 1.12 for hold.
     - minor
     - Checks follow the delays' rule: 1.93 and 1.87 at SS, 1.16 and 1.27 at FF (plan, section SRAM derates).
     - SDC and plan corrected; first timed at placement of the mended RTL
   * - U13
     - The skew limit can be read as one spread over every flop and macro clock pin or as the skew of pairs joined by a data path with common-path credit; the two differ by about 15 ps on the last routed database.
     - minor
     - The plan judges pairs as the timer reports them and the clock report gives the bound without credit beside it, so both stand in ``signoff/pending`` if the pair figure misses.
     - not yet measured on a routed database
   * - V1
     - First fix of U3, a sweep that widens on a held parity way and sends its marker again. A younger sweep's scan clears the way just before an older probe of it reaches H, the probe finds nothing and is acknowledged while the holder keeps the page, since older entries never wait for younger ones.
     - serious
     - Fix replaced. Held parity ways leave only through widened entries, and an invalidation not yet cleared waits for a sweep reader's error clear as for an eviction (rule 10).
     - reasoned; no directed test of this timing
   * - V2
     - First fix of U3. A scan in flight at the sweep's end widens an entry that retires in the same cycle.
     - serious
     - Withdrawn with the widening sweep.
     - reasoned
   * - V3
     - First fix of U5, which kept the entry only while the read was eligible. An operation of the fill's set in R to W at the retire lets the buffered invalidation take the entry, and traffic to one set keeps any fill out.
     - serious
     - The entry is kept while the read waits with response room, and while a fill waits only for older operations of its set the arbiter takes no request or replay of that set (rule 16).
     - ``+test=holders`` passes its fill into eight held ways under a stream of context invalidations (answered after 175 cycles against 1,500; 3,871 on the RTL of commit 422eb86, once the stream stopped), and ``+test=errors`` its error clear under the same stream (171 cycles)
   * - V4
     - Second fix of U3, which left held parity ways in place. With the large-page flag set every 4 KB invalidation sweeps, sweeps leave the way and count it as large, and no probe ever reaches it until a core reset.
     - serious
     - Sweep readers clear such ways through a widened error clear, and a kind-all sweep clears them itself (rule 5).
     - reasoned; no directed test of the flag
   * - V5
     - An error clear at E and a held-victim read at H in one cycle with two or more free entries: the plan did not say whether the eviction is allocated.
     - minor
     - Plan states that the read is offered again, whatever the number of free entries.
     - reasoned
   * - V6
     - The error-clear replay allocates at E, not H, and the held-victim bound was stated as a sweep's average life.
     - minor
     - Plan states the keep until the replay's E, and the bound as 1,024 + 512 cycles plus drains, about 25 cycles more per error clear first, while the port has response room.
     - plan corrected
   * - V7
     - Keeping every free entry delays invalidations while other entries are free, which can push a shootdown past 7 cycles.
     - minor
     - Only the last free entry is kept.
     - all twelve bench runs pass, shootdown latency 6
   * - V8
     - A fill marked stale still takes its held-victim read and the kept entry, and evicts a live entry for nothing.
     - minor
     - None: it costs one eviction and one entry's life, and needs an invalidation of the fill's page while its victim is held.
     - reasoned
   * - V9
     - A fill whose own eviction entry is widened (its victim has a tag parity error), or any fill while a widened error clear is pending, meets that entry as kind all and restarts its walk.
     - minor
     - None: it needs a tag parity error and costs a walk.
     - reasoned
   * - V10
     - With the table full of sweep kinds, a reader of a held parity way's set rarely finds an entry free, so the way can outlive many sweeps and keep the large-page flag set.
     - minor
     - Open. Invalidations stay correct and slower until a reader finds a free entry; keeping an entry for an owed parity clear would end it.
     - open; no test
   * - V11
     - An error clear and an eviction allocated in the two cycles after an invalidation's acceptance push its shootdown to edge 8.
     - minor
     - None: that is contention, and the bound of 7 holds without it.
     - reasoned
   * - V12
     - The protocol models leave out the sweep kinds over more than one set and the error clear, so the second and third fixes are not model-checked.
     - minor
     - The message model has a context kind over its one set, and its run without the fix of U3 ends in an ownership violation. The keep of U5 and sweeps over more than one set are left out (see the protocol models' notes).
     - ``make model`` passes all 34 checks (927 s on three threads); U5 is covered by the directed tests only

The review also raised two points that it could not show.
A walk's response sent outside the pipeline could be overtaken by a younger probe's shootdown, so the plan answers it from the fill's stage E, and ``pipeline.m`` passes its order check with that.
Sixteen walk slots might be too few once the fabric latency is known.
The cell count set ``NUM_WALKS`` to 8 instead, and the workload run passes with them at 0.9265 lookups per cycle, about 1.5% below what 12 to 24 slots give, because misses that find all eight slots busy park and replay (plan, section Throughput).
