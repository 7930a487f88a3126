Protocol models
===============

The invalidation, checkout, release and drain protocol is checked with two Murphi models before its RTL is written.
``model/murphi/messages.m`` models the messages between the block, the units on the accelerator ports, the fabric and the invalidation source.
``model/murphi/pipeline.m`` models the lookup pipeline cycle by cycle for one set, with its flops, reverse-map words and queues.
Both are checked with rumur, and ``make model`` runs ``model/murphi/run.sh``, which builds into ``build/murphi/``.

Each fix that the models justify is a boolean constant (``FIX_...``).
The script checks the models with every fix in place, which must pass, and then once with each fix cleared, which must fail with the named violation.
It also checks a variant that drops drain acknowledgments, to show that the deadlock and liveness checks fire.
The script fails when a model is missing, does not compile, times out after 300 s, passes where it must fail or fails with another violation.

Properties
----------

Both models check the same four properties.

- Ownership: when a pending invalidation retires and is acknowledged, no unit holds a translation of a covered page older than the page table at its acceptance, and no such translation is on its way in a response queue or in stage E.
- Data: a checkout hit or a fill never returns a translation older than the page table at the latest accepted invalidation of its page. Since an operation that reaches H after the acceptance parks, this allows the old translation only for an operation that passed H before it.
- Order: a shootdown never leaves its port while that port's response queue holds a response that was looked up before the shootdown's entry was allocated.
- Deadlock: in the message model, a state with no enabled rule must be quiescent (no request outstanding, no pending entry, no walk, empty queues). In the pipeline model, a quiescent state must be reachable from every state (a rumur ``liveness`` property).

A message that its receiver does not expect is an error: a response without an outstanding request, a drain acknowledgment that names an idle entry or a unit that the entry does not wait for, a second reset acknowledgment, a fabric beat for a walk slot that has no read outstanding, and a beat of a read issued before a core reset that the block takes instead of dropping.

Message model
-------------

The block is abstracted to one set with one way, two pages that both hash to that set and belong to two contexts, two pending entries, a two-entry input buffer for invalidations, one walk slot and a per-port response queue and shootdown queue.
A lookup and a fill each take one step, so stage timing is left to the pipeline model.
The way holds the page, its page-table version, a tag parity flag and the holder bits of the reverse map.

An accepted invalidation takes an entry in the same step when the buffer is empty and an entry is free, and waits in the buffer otherwise.
Its probe is a later step of its own, and probes are served in order of acceptance.
An invalidation of kind all that is next in that order sweeps in the step that allocates its entry, because every checkout and fill of the set parks or restarts until then and only releases and deliveries can happen in between.
An invalidation of kind context sweeps in a later step of its own, like a probe, because checkouts and fills of the other context go on until then.
A sweep sends its marker's shootdowns to every unit in the step of the sweep.
Shootdowns are sent by the probe or sweep and wait behind the responses that their port held at that step.

A tag parity error makes the way's tag read as the other page's context.
A probe treats such a way as a match and widens its entry to kind all.
A sweep of kind all clears the way like any other.
A context sweep clears the way only when it has no holders, and never widens its own entry.
A held way with a parity error is instead cleared through an error-clear entry by an operation that reads the set while a context sweep runs:

- the sweep step itself, a checkout, a release (after its own holder bit is cleared) or a fill,
- but not a probe, which widens its own entry as before.

The error-clear entry is allocated with kind all, is not an invalidation (it has no acknowledgment), and sends shootdowns of kind all to every unit.
It retires on their drains.
Every invalidation entry that is valid when the error clear is allocated waits for it, and later invalidations wait because it is of kind all.
While the table is full the way stays as it is, the sweep goes on, and the next reader during a sweep tries again.
A sweep counts as running from the step in which it is next to be served until it retires, which stands for its steps over the other sets.

The environment contains:

- units that offer checkouts and releases (two checkouts each, one in the configuration with context invalidations), take responses and shootdowns in any order, and return drain acknowledgments in order,
- an invalidation source that updates the page table and then sends an invalidation of kind page, context or all (two in total, one update per page, kind context in one configuration only),
- a fabric that serves walk reads in order and returns the page-table version current when it serves, with the generation bit of the read,
- one core reset at any time, which also resets the invalidation source, and one tag parity error in a held way.

Units keep their translations and their unsent drain acknowledgments across the core reset.
The walk slot keeps its flag for a read owed from before a reset, and the fabric keeps every read.
The model runs in four configurations:

- two ports with one unit each,
- one port with two units, so that the per-port unit mask is covered,
- two ports with two core resets and no parity error. The second reset comes only after the ports have opened again after the first, so the reset acknowledgments of the two resets never overlap.
- two ports with context invalidations and one checkout per unit. With two checkouts per unit this configuration had explored 48 million states when it was stopped at 310 s.

Pipeline model
--------------

The pipeline model has stages A, R, H and E and a one-deep response queue O per port.
It contains the valid, held and LRU flops, the way words, the reverse-map words with their tag check, a two-deep holder-update queue, two pending entries with an input buffer, one walk slot, a two-deep shootdown queue per port, two units on two ports and two pages.
Each ``clock`` rule is one cycle, and the environment acts between cycles.
Within a cycle, A decides from the state at the start of the cycle, R reads, H decides from the flops at the start of the cycle, the reverse-map controller runs, E writes, and the updates queued at H are appended last.
An invalidation is accepted at the end of a cycle into the input buffer, so an operation that is in H in that cycle counts as older.
It takes a free entry at the same edge, and while none is free it waits in the buffer, where the pending match at H and the walk slot already see it.

The pipeline follows these rules:

- The arbiter's priority is fill, probe, marker or sweep, replay, then the ports. The choice between the two ports and whether the walk's fill is granted are left open, the latter to stand for the fills of other walk slots.
- A checkout or release queues its holder update at H. A checkout sets the held flop at H.
- A probe reads the set's reverse-map words at R and at H merges the hit way's word with every queued update of that entry.
- A fill reads the set at R like a probe, checks the pending table at H and picks its victim there from the flops (invalid, then without holders, then LRU). It clears the victim's valid and held flops at H and writes the way and its reverse-map word at E. The arbiter issues nothing in the cycle that would put an operation in R during the fill's E.
- An all-kind invalidation sends a marker through A to E, whose shootdowns queue behind the port's responses, and then a sweep that clears the set at E.
- An entry retires once its clear is written, every targeted unit has drained and no entry that it waits for is pending.

With two ways and two pages the set is never full of other pages, so cases that need a held victim are checked again with one way, and without the liveness property to stay within the time limit.
With two entries and one invalidation the table is never full when the invalidation arrives, so the input buffer is checked in a third configuration with one way and one entry, in which an eviction can fill the table.

Results
-------

The figures below are from ``run.sh`` with three verifier threads (``MODEL_THREADS=3``, the script's default is four) on a shared machine.

.. list-table:: Fixed models
   :header-rows: 1

   * - run
     - configuration
     - states
     - rules fired
     - time
   * - ``messages``
     - two ports, one unit each
     - 29,264,478
     - 136,228,855
     - 192 s
   * - ``messages_one_port``
     - one port, two units
     - 18,222,990
     - 76,088,337
     - 106 s
   * - ``messages_two_resets``
     - two ports, two core resets, no parity error
     - 10,677,863
     - 50,304,138
     - 73 s
   * - ``messages_context``
     - two ports, context invalidations, one checkout per unit
     - 4,093,900
     - 17,700,317
     - 23 s
   * - ``pipeline``
     - two ways, with liveness
     - 2,966,335
     - 7,802,750
     - 64 s
   * - ``pipeline_one_way``
     - one way, without liveness
     - 7,054,981
     - 21,986,894
     - 34 s
   * - ``pipeline_one_entry``
     - one way, one entry, without liveness
     - 2,607,873
     - 7,395,128
     - 11 s

Each variant with a fix cleared fails in at most 25 s (``FIX_OLDEST_FIRST``, 8 s or less for the others), and the two variants without drain acknowledgments fail in 11 s at most.
A variant that must fail is checked on one thread, so it finds a shortest counterexample, and the same one on every run.
With several threads the counterexample found first differs between runs, and the variant without ``FIX_FILL_DUPLICATE`` then failed with a data violation in two runs of seven, where a later checkout hit the second copy.
The whole script took 15 minutes, of which the 34 verifier runs took 9 minutes and compiling them the rest.

What the models leave out
-------------------------

- One set, at most two ways, two pages, two pending entries and one walk slot. With one slot no two fills are in flight, so the reservation of a victim by another pending fill is not checked.
- Page sizes and partitions. Each page has a context of its own, so kind context covers exactly one page. It stands for the context, partition and large-page kinds, and for a 4 KB page while a larger page is cached, which all use the marker and a sweep.
- A parity error that leaves the context bits alone. The tag then reads as the way's own context, and a context sweep of that context matches the way and shoots its holders down with or without the widening.
- The error bit of an all-kind shootdown. A sweep of kind all clears a held way with a parity error itself, and its shootdowns already cover every page.
- The sweep of 256 sets is one operation on the one set. The steps over the other sets are abstracted into the window in which the sweep counts as running, so a reader can meet the way before or after the sweep's own step.
- Error clears with another invalidation in the table. With two entries, the running sweep holds one and the error clear the other, so the rule that every pending invalidation waits for the error clear is exercised only for the sweep itself, whose own pages the way does not hold. A variant of the context configuration without that wait also passes. The rule is needed for an invalidation of the way's page that took an entry before the clear, which the RTL reaches with its eight entries.
- Data errors, reverse-map errors, the partition cache, fabric errors and the AHB side.
- The fabric's four beats are one message, and the walk's primary and secondary groups are one read.
- The reverse-map controller's read and write are one step in a free cycle, so a fill writing a word between the controller's read and write of that word is not modelled. The RTL must cancel such a read (see the rules below).
- Budgets bound the runs: two checkouts per unit, two invalidations and one page-table update per page in the message model, one invalidation in the pipeline model, one core reset and one parity error. The two-reset configuration has no parity error, which keeps its run near a minute.
- A core reset during the reset wait of an earlier one is not checked.
- The flags of owed fabric reads are cleared at power-up, which is the model's start state, so their clear with both domains in reset is not modelled. With the flags in place the generation bit never decides, since a slot that is owed a read takes no walk. The generation bit alone is checked only in the variant with ``FIX_OWED_READ`` cleared.
- Widening and owed reads are in the message model only, since the pipeline model has no parity error, fabric or reset. So the rule that an allocation in the cycle of a widening counts it is checked only as an order of steps.
- Starvation of sweeps is not checked. It needs more than two entries and an endless stream of invalidations, and a liveness property over it would not fit the time limit. The message model checks only that probes and sweeps are served in order of acceptance, which ownership needs (``FIX_OLDEST_FIRST`` below). In the pipeline model at most one invalidation entry is pending, so its arbiter's lowest-numbered choice is also the oldest.
- Starvation of a held-victim read, or of a checkout parked for an error clear, by invalidations that keep the input buffer busy while the table is full is not checked either. The message model has no stage timing, so a fill takes its eviction entry in the step in which it is granted. The pipeline model allocates the eviction at the fill's H, but its source sends one invalidation and it has no data errors. A bound on how often a fill is offered again needs a stream of invalidations, which multiplies the state space well beyond the time limit, and an invariant that a granted fill always finds its entry would only restate the reservation. Directed tests cover it instead. The holders run (``+test=holders``) fills a set of eight held ways under a stream of context invalidations, and the errors run (``+test=errors``) sweeps over a held way with a tag parity error and answers an error clear under the same stream.
- The pipeline model's one-way configurations are checked without the liveness property. The message model detects deadlock only where nothing can move.

Rules the specification must state
----------------------------------

Writing the models needed these decisions.
Each is now a rule of the plan (section Where operations meet) or of the interface, and where the RTL reaches the same outcome by another mechanism, the plan describes the RTL's.

#. A shootdown to a port leaves only after every response that was queued for that port when its probe, marker or eviction sent it, which includes every response that had passed H when its pending entry was allocated. A response queued between the allocation and the probe must go first too, because a widening can make it covered (plan rule 4).
#. A unit treats every request outstanding at a core reset as lost, since the block never answers it (interface, section Resets).
#. A release ends every checkout of the page by that unit, however many were answered (plan rule 17).
#. A checkout that finds a tag parity error in its set treats that way as a miss. The fill that replaces the way evicts it through a pending entry, whose shootdown is widened to kind all with the error bit set (plan rules 5, 15).
#. A pending entry whose shootdown was widened to kind all is matched as kind all until it retires, both by the pending match at H and by later invalidations that wait for older entries (plan rule 15).
#. An invalidation waits for every eviction of an overlapping page that is allocated before its own clear is written, not only for older entries (plan rule 10).
#. The hit decision at H uses the valid flops of its own cycle, not the copy read at R (plan rule 19).
#. A fill picks its victim at its own H from the flops and clears the victim's valid and held flops in that cycle. Its write follows at E, and the arbiter leaves the slot that would be in R during that write empty. The RTL instead picks the victim in the cycle before the write, and admits a fill only when no older operation on its set is in flight (plan rules 10, 13).
#. A fill whose page is already valid in the set at H (installed after this walk's miss) does not install a second copy. It answers its requester like a hit on that way and queues the requester's holder update. The RTL never reaches this case: a checkout just behind a fill sees the fill's way, and a miss parks on a walk of its page that is still in flight (plan rules 7, 19).
#. A fill reads the set's reverse-map words at R, so that an eviction's holder mask is the victim's word merged with every queued update of that entry. In the RTL only the held-victim read does this (plan rules 2, 16).
#. The arbiter takes a checkout, release or fill only while the holder-update queue has a free entry for it and for every such operation in R and H. In the RTL a fill writes its reverse-map word itself and needs no queue entry (plan rule 9).
#. A fill that needs an eviction entry while the pending table is full goes back to its walk slot and is offered again. In the RTL it stays in the fill buffer (plan rule 16).
#. The reverse-map controller merges every queued update of one entry into one write, applies an update only to a word whose tag check names the update's page, and sets the held flop from the merged mask. A checkout's set of the held flop wins over the controller's clear in the same cycle. A fill or clear of a way cancels a controller read of that way in flight. In the RTL a fill's write cancels the queued updates of the entry, so a tag check that differs marks a corrupted word, which is taken as held by every unit (plan rule 9).
#. A parked request replays once no pending entry covers it and the walk slot it waits for is free (plan rule 8).
#. After a core reset, drain acknowledgments count toward the reset only when they carry number 15 (plan rule 18).
#. When a probe widens its entry to kind all, every younger invalidation entry starts to wait for it, and an invalidation allocated in the same cycle counts the widening. Waits taken only at allocation miss an invalidation allocated before the widening (plan rules 10, 15).
#. Probes, markers and sweeps are served in order of acceptance. Served lowest-numbered first, a younger entry in a lower-numbered slot clears the set before an older probe, which then finds nothing, and the older invalidation is acknowledged while the holders still wait for the younger entry's drains (plan, section Invalidation).
#. An invalidation takes effect one ``clk_core`` edge after its acceptance, whether or not an entry is free. The pending match at H also matches the invalidations in the input buffer, so covered checkouts and replays park and covered fills restart until the invalidation has its entry, and the walk slots are told at acceptance. Its holders are shot down once its entry is allocated (plan rules 3, 6, section Invalidation).
#. A walk slot that has a read outstanding at a core reset sets a flag that is kept across later resets. While it is set, the slot drops every beat it gets and takes no walk, and the read's last beat clears it. The flags are cleared only when both domains are in reset together. One generation bit cannot tell a read from two resets ago (plan, section Walker, rule 12).
#. A sweep of a kind other than all never clears a held way with a tag parity error under its own kind, whatever its flipped tag reads as. An operation that reads the set while such a sweep runs (a sweep step, checkout, release or fill) allocates an error-clear entry of kind all with the error bit for that way and clears the way at its own E. The entry sends shootdowns with the eviction bit to every unit, raises no ``inv_ack`` and retires on their drains. Every invalidation not yet cleared when it is allocated waits for it, as for an eviction, and later ones wait because it is of kind all (plan rule 10). While the table is full the way stays, and a later reader during the sweep tries again. A sweep that clears the way because its flipped tag matches leaves the holder with the page, and a later invalidation of that page finds nothing. This is the mend of finding U3 of the design review (*Fussen-ATU design review*).

Counterexamples and tests
-------------------------

Each counterexample below was found by the model with the named fix cleared.
Those named in brackets are directed tests of the testbench run ``+test=protocol``, except that of ``FIX_SWEEP_PARITY``, which is in the errors run.
Where the RTL cannot reach a counterexample's order of steps, the test follows the nearest order that the ports allow, and the entry says so.
Pages X and Y hash to one set, and units are numbered as in the interface note.

Message model
~~~~~~~~~~~~~

``FIX_SHOOTDOWN_ORDER`` (order) [``order_r4``]
   Unit 1 checks out X, which misses, and its response is queued while ``acc1_rsp_ready`` is low.
   An invalidation of X is accepted and the probe finds unit 1 as holder.
   The test holds ``acc1_rsp_ready`` low for 20 cycles and checks that ``acc1_sd_valid`` stays low until the response has been taken, then that the shootdown follows.

``FIX_RESET_SHOOTDOWN`` (unexpected drain acknowledgment) [``reset_shootdown_r7``]
   An invalidation of kind all is accepted and its shootdown (number 0) reaches unit 0, which holds its drain acknowledgment.
   The core is reset, and after reset an invalidation of Y is accepted as number 0 again.
   Unit 0 then returns the old acknowledgment 0, which the block would take for the new entry.
   The test checks that after the reset a shootdown with number 15 reaches every unit, that the old acknowledgment is dropped, that no port is ready before all eight acknowledgments 15 have arrived, and that a unit holding a translation from before the reset is shot down before any invalidation after the reset is acknowledged.

``FIX_RESET_ACK_NUMBER`` (unexpected drain acknowledgment 15) [``stale_drain_case6``]
   As above, unit 0 holds the acknowledgment of shootdown 0 across the core reset.
   It returns acknowledgment 0 while the block waits for reset acknowledgments, then acknowledgment 15.
   The test checks that ``acc0_req_ready``, ``inv_req_ready`` and STATUS[0] stay low after acknowledgment 0 and rise only after every unit's acknowledgment 15.

``FIX_GENERATION`` (unexpected fabric beat) [``generation_r7``]
   Unit 1 checks out Y, which misses, and the walk's read is issued.
   The core is reset before the read's beats return, and the fabric returns them after the reset.
   The test checks that the beats are taken and dropped (``fab_req_id[5]`` differs), and that a new walk in the same slot after the reset answers from its own read only.

``FIX_EVICTION`` (ownership) [``eviction_r12``]
   Unit 0 checks out X, which is filled, and its response is still queued.
   Unit 1 checks out Y, whose fill takes X's way because every way is held.
   An invalidation of X is accepted.
   At full size, the test fills all eight ways of one set with pages held by units and checks out a ninth page of that set.
   It checks that the eviction sends a shootdown with the eviction bit to the holders of the victim, and that the invalidation of the victim's page is acknowledged only after those holders drain.

``FIX_OLDER_PENDING`` (ownership) [``older_entry``]
   Unit 0 checks out X, and its response is queued.
   An invalidation of kind all is accepted, clears the set, and its shootdown to unit 0 waits behind that response.
   An invalidation of X is then accepted, and its probe finds nothing.
   The test checks that the acknowledgment of X rises only after unit 0 has returned the drain acknowledgment of the all-kind entry, and repeats the case with an eviction of X as the older entry.

``FIX_RELEASE_ALL`` (ownership) [``release_all_case5``]
   Unit 1 checks out Y twice and gets two OK responses, then releases Y once (RELEASED).
   An invalidation of Y is accepted.
   The test checks that no shootdown goes to unit 1 and that the invalidation is acknowledged without its drain. A unit model that counted checkouts would still be using Y.

``FIX_PARITY_WIDEN`` (ownership) [``parity_widening_case3``]
   Unit 1 checks out Y, and ERR_INJECT flips one tag bit of that fill.
   An invalidation of X is accepted, and its probe treats Y's way as a match because of the parity error.
   The test checks that the shootdown to port 0 has kind all and the error bit set, and that a later invalidation of Y is acknowledged only after unit 1 drains it.

``FIX_WIDENED_ENTRY`` (ownership) [``parity_widening_case3``]
   As above, but the invalidation of Y is accepted while the widened entry from the invalidation of X still waits for unit 1's drain.
   The test delays unit 1's drain acknowledgment and checks that the acknowledgment of Y waits for it.

``FIX_WALK_RESTART`` (data) [``walk_restart_r6``]
   Unit 1 checks out Y, which misses, and the fabric returns Y's group.
   The page table entry of Y is changed and an invalidation of Y is accepted while the walk waits for its fill.
   The invalidation's probe misses and it is acknowledged.
   The test checks that the walk restarts and that the response carries the new real page.

``FIX_WIDEN_YOUNGER`` (ownership) [``widen_younger``]
   Unit 0 checks out X, which is filled, and its response is still queued.
   An invalidation of Y takes entry 0 and an invalidation of X takes entry 1, and X's way gets a tag parity error before either probe.
   The probe of entry 0 treats the way as a match, clears it and widens its entry to kind all, and the shootdown to unit 0 waits behind the response.
   The probe of entry 1 then finds nothing, and the invalidation of X is acknowledged while X is still in unit 0's response queue.
   The test flips the tag with ERR_INJECT as X is filled, holds ``acc0_rsp_ready`` low, and invalidates X 1 to 6 edges after Y.
   It checks that no shootdown leaves port 0 and X is not acknowledged while the response waits, and that X is acknowledged only after unit 0 drains the widened shootdown.

``FIX_OLDEST_FIRST`` (ownership) [``oldest_first``]
   Unit 1 checks out Y, which is filled. Unit 0 checks out X, whose fill evicts Y through eviction entry 0, and X's response is still queued.
   An invalidation of X takes entry 1. Once the eviction has retired, an invalidation of kind all takes entry 0.
   Served lowest-numbered first, the sweep of entry 0 clears X's way before the probe of entry 1, which finds nothing.
   The invalidation of X is acknowledged while X is still in unit 0's response queue, behind which the all-kind shootdown waits.
   The RTL probes in the cycle after allocation, before any younger entry exists, so a sweep cannot overtake the probe of X at the ports.
   The test follows the nearest order. X is invalidated at edge B and all pages at B + 1, while Y's holder drains the eviction from 6 edges before to 2 edges after B, so that the all-kind entry takes a lower number than X's in at least one round.
   It checks that X is acknowledged only after unit 0 has taken its response and drained a covering shootdown.

``FIX_BUFFERED_MATCH`` (data) [``buffered_match``]
   Unit 1 checks out Y, which is filled. Unit 0 checks out X, whose fill evicts Y through an eviction entry.
   An invalidation of Y takes the second entry, so an invalidation of X waits in the input buffer.
   Unit 1 then checks out X, which hits and returns the translation from before the page-table update.
   At full size, six more entries wait for drains of pages in other sets, and unit 1 checks out X 0 to 3 edges after the invalidation of X.
   The test checks that the checkout is answered after the acknowledgment of X with the new translation.

``FIX_EVICTION_HANDOFF`` (ownership) [``eviction_handoff``]
   Unit 0 checks out X, which is filled, and its response is still queued.
   An invalidation of X takes an entry and waits for its probe, and unit 1's checkout of Y misses and its fill evicts X.
   The probe then finds nothing, and the invalidation of X is acknowledged while X is still on its way to unit 0.
   This is the pipeline model's case of the same name, seen at the message level now that a probe is a step of its own.

``FIX_OWED_READ`` (unexpected fabric beat, two resets) [``owed_read``]
   Unit 0 checks out X, which misses, and the fabric serves the walk's read.
   The core is reset, the reset shootdowns are drained, and the core is reset again before the read's beats return, so the generation bit is back at the read's value.
   The slot takes the beats. Had a new walk started in the slot, they would have been taken as its data.
   The test holds the read in the fabric through two core resets, changes X's page-table entry and invalidates X.
   It returns the old beats once with no walk out and once while a new walk of X has its read out, and checks that this walk and nine walks started together afterwards answer from the new entry.

``FIX_SWEEP_PARITY`` (ownership, context invalidations) [``+test=errors``]
   Unit 0 checks out X, which is filled, and its response is still queued.
   An invalidation of Y's context takes entry 0 and an invalidation of X takes entry 1, and X's way then gets a tag parity error that makes it read as Y's context.
   The sweep of entry 0 matches the way on its flipped tag, clears it and sends context shootdowns, which do not cover X, to both ports.
   The probe of entry 1 then finds nothing, and the invalidation of X is acknowledged while X is still in unit 0's response queue.
   With the response delivered first, the case ends the same way with unit 0 holding X.
   With the fix and both entries taken, the sweep leaves the way, and the probe of entry 1 treats it as a match and widens. With an entry free, the sweep step clears the way through an error clear instead, and the invalidation of X waits for its all-kind shootdowns to drain.
   The errors run flips a context, partition or page bit of a held page's tag with ERR_INJECT so that the tag reads as the swept context, partition or large page, sends that invalidation and then one of the page itself.
   It checks that the holder gets a shootdown of kind all with the error bit during the sweep, and that the page is acknowledged only after that drain.

Pipeline model
~~~~~~~~~~~~~~

``FIX_FORWARD`` (ownership) [``forwarding_r1``]
   Unit 1 holds X.
   Unit 0's checkout of X enters A in cycle 0 and unit 1's release of X in cycle 1.
   An invalidation of X is accepted a cycle later.
   Without forwarding, the release writes back the word it read at R and drops unit 0.
   The test also runs two checkouts of X by units 0 and 2 in consecutive cycles followed by an invalidation of X, and checks that both are shot down.

``FIX_VICTIM_LATE`` (ownership, one way) [``late_victim_r2``]
   Unit 1 misses on Y, and unit 0's checkout of X enters A in the cycle after Y's fill, so it reads the set at R before that fill writes and misses.
   Its walk records the way it saw invalid as the victim, and its fill later writes X there, over Y held by unit 1, without an eviction.
   At full size, the test starts several walks to one set at once and then invalidates every page installed, checking that every holder is shot down.

``FIX_MARKER`` (ownership) [``marker_r4``]
   Units 0 and 1 check out X, and unit 1's checkout of X has passed H when an invalidation of kind all is accepted.
   Without the marker, the shootdowns leave at once, both units drain, and the invalidation is acknowledged while unit 1's response is still in E.
   The test offers a context invalidation one cycle after a checkout of that context has been accepted on a port with an empty response queue, and checks that the shootdown leaves after that response.

``FIX_WALK_RESTART`` (data) [``walk_restart_r6``]
   Unit 0 misses on X and the walk returns its group.
   An invalidation of X is accepted while the fill waits three cycles for the write slot.
   The probe misses and the entry retires, then the fill installs and returns the old translation.
   The test keeps other walks' fills ahead of this one so that the fill waits, as in the message-model case.

``FIX_HELD_AT_H`` (ownership, one way) [``held_bit_case1``]
   Unit 0 holds Y, releases it (the held flop clears), then checks out Y again.
   The fill of X for unit 1 enters A one cycle after that checkout.
   Unless the checkout sets the held flop at H, the fill picks Y's way as a victim without holders and overwrites it without a shootdown.
   At full size, the test fills all eight ways of a set with unheld pages, checks out one of them, and lets a fill of that set enter A in the next cycle.
   It checks that the fill evicts with a shootdown to the checkout's unit, or picks another way.

``FIX_LIVE_VALID`` (data) [``valid_live_at_h``]
   An invalidation of kind all is accepted, every unit drains before the sweep's clear, and the entry retires in the cycle of the clear.
   Unit 0's checkout of Y reads the set at R in that cycle and hits at H in the next, on the valid bit read at R.
   The test sends a page invalidation of Y with no holders, so that it retires at its clear, and a checkout of Y that enters A two cycles after the probe. The checkout must miss and walk.

``FIX_FILL_DUPLICATE`` (ownership) [``duplicate_fill``]
   Unit 0 misses on X, and unit 1's checkout of X enters A in the cycle after X's fill, so that it reaches H in the fill's write cycle and misses too.
   Its walk installs X a second time in another way, and the invalidation of X clears only the first.
   The test times the second checkout to enter A one cycle after the fill, then invalidates X and checks that both units are shot down and that a later checkout of X hits a single way.

``FIX_EVICTION_HANDOFF`` (ownership, one way) [``eviction_handoff``]
   Unit 0's checkout of X is filled and its response is still queued.
   An invalidation of X is accepted while the fill of Y for unit 1 is at H and picks X's way, so the eviction entry is allocated after the invalidation.
   The invalidation's probe then finds nothing and has no holders.
   The test accepts an invalidation of a page in the cycle that a fill evicts it, and checks that ``inv_ack_valid`` waits for the eviction's drain.

``FIX_BUFFERED_MATCH`` (data, one way, one entry) [``buffered_match``]
   Unit 1 checks out Y, and unit 0 checks out Y too and holds it.
   Unit 1's checkout of X misses, and its fill takes the only entry to evict Y.
   An invalidation of X is accepted in the cycle in which that fill is at H, so the fill counts as older and installs the old translation, and the invalidation waits in the input buffer.
   Unit 0's checkout of X then hits that way and returns the old translation.
   At full size, seven entries wait for drains, and X is invalidated from 4 to 20 edges after the last beat of the walk's read, which was served before X's entry changed.
   Unit 0 checks out X on the next edge and must be answered after the acknowledgment of X with the new translation.
   The test fails unless at least one fill answers with the old translation, which shows that its invalidation found the table full.
