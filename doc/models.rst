Protocol models
===============

The walker link, the invalidation sequence and the miss and replay pipeline are checked with two Murphi models before their RTL is written. Both are explicit-state models run by Rumur, and ``make model`` builds and runs them outside CI. Each model is built at the smallest size at which requests collide. A message or table state that the model does not expect is an error, and every model also has variants with one rule removed, which must fail with a named error so that the rule is shown to be needed.

Running
-------

``make model`` (the top Makefile includes ``model/model.mk``) generates the verifiers in ``build/model/``, compiles them with ``-O2 -mcx16`` for 4 threads, and runs each with a limit of five minutes. A model passes only when its verifier prints ``No error found``. A variant passes only when its log holds the error named for it. A verifier that does not finish in time, does not compile or crashes fails the target.

Idle fields (an empty row's page, a free walk entry's list, an empty stage) are undefined in both models, so that states which differ only in stale data are one state.

Walker messages (model/walk_messages.m)
---------------------------------------

The model holds the engine's side of the walker link, the walker, the IOTLB, the scoreboard rows as far as translation is concerned, software's page table and the invalidation sequence. Every step is one atomic rule, so any interleaving of engine, walker and software is explored.

.. list-table:: Size
   :header-rows: 1

   * - item
     - size
   * - walk identifiers (walk-table entries)
     - 2
   * - pages, slots
     - 2, 1
   * - scoreboard rows
     - 2
   * - requests held by the walker
     - 2
   * - answers queued on the link
     - 2
   * - core resets in a run
     - at most 2
   * - invalidation commands in a run
     - at most 2 (all, or one slot and page)
   * - page-table changes
     - one per page

Messages are the walk request, the flush request, the walk answer and the flush answer. The walker accepts a request when it holds fewer than two, answers held walks in any order, and reads the page table when it answers. On accepting a flush it discards every request and answer it holds, then answers the flush. The engine follows the rule of the walker link: after a core reset it loads a flush request first, drops every response until a flush answer arrives after its own flush was accepted, and loads no walk request before that answer. ``ptw_rsp_ready`` is low during the start-up sweep and the invalidation sweep. A core reset clears the walk table, the rows and the IOTLB, and restarts a running invalidation from its drain step.

An invalidation drains replays already in S2 to S5 (they count as translated before the command), marks stale every matching walk that is waiting, outstanding, or done with headers still to replay, sends done walks with headers back to waiting, sweeps the IOTLB, marks every row that is ready, and completes when no marked row is left. A stale answer is dropped and the walk is sent again.

Properties:

* A walk answer is installed only for the walk that it answers. Each request carries the page and a reset count that the engine never sees, and the engine checks both on every answer it installs.
* An answer that the engine's state does not expect is an error (a walk answer for an entry that is not outstanding, a flush answer while running, a walk answer after the engine's flush was accepted).
* No request translated by an invalidated entry leaves after the command completes. The page table carries a generation per page, each row carries the generation its translation came from, and the egress checks it against the generation recorded at the last completed command for that page.
* At most one walk entry per page, a parked request always has its walk, and stale is set only on a walk in flight.
* No deadlock (Rumur's deadlock check: no state in which every rule leaves the state unchanged).

Pipeline (model/pipeline.m)
---------------------------

The model is cycle by cycle. One rule is one core_clk cycle, and its parameters are the inputs of that cycle: the next FIFO header (requester, page, posted write or read), whether the walker accepts the request, which outstanding walk it answers, ``xb_ready``, which IOTLB entry is replaced, and which releasable row S6 picks. Every register reads its value from before the clock edge, and a table written at an edge is seen only in the next cycle unless the model states a bypass.

.. list-table:: Size
   :header-rows: 1

   * - item
     - size
   * - requesters (slots)
     - 1
   * - pages
     - 2
   * - scoreboard entries
     - 3
   * - parking slots
     - 2
   * - walk-table entries
     - 2
   * - egress queue after S6
     - 2
   * - drain count
     - 5
   * - stages
     - S1 to S5, S6 release, the egress as a queue

S1 reads a header only when a scoreboard entry is free and a parking slot and a walk entry are free beyond those reserved by headers in S2 to S5, and never in a cycle in which a replay enters S2. S2 writes the order dependency from ``tail[slot]``. S3 looks up the IOTLB. S4 compares the walk table and registers the match. S5 writes the verdict, merges a miss into the matched walk or allocates one, parks the header, and writes the row REPLAY when the walk is done or answered in that cycle. A walk answer fills the IOTLB, sets the drain count and moves the walk's waiting rows to REPLAY. The replay unit pops the head of the lowest done walk's list, frees the parking slot, and injects the header into S2 in the next cycle with the walk's translation. A done walk with an empty list and a zero drain count is freed. S6 releases one READY row without a dependency when the queue has room, clears the dependencies on it and the tail, and the row is freed when it leaves the queue.

Properties:

* No deadlock with full tables (DR-01). Walk answers and ``xb_ready`` may be held back for any number of cycles and then given.
* Every miss is replayed exactly once with its own page's translation (DR-03). A replay reaching S5 must find its row in REPLAY and carry the row's own slot and page. A waiting row always has a walk that is waiting or outstanding for its page, so a broadcast can never pass it by. A row in WAIT or REPLAY is on exactly one list or is a replay in flight, and each parking slot belongs to exactly one list.
* Posted writes of one requester leave in arrival order, and a read never passes an earlier posted write of its requester. S6 checks every release against an arrival-order matrix that the hardware does not hold, and a dependency always points at an earlier posted write of the same requester that has not been released.
* Ownership: S5 never writes a row that is not in flight, never merges into a freed walk entry or another page's walk, and always finds a free walk entry and parking slot. At most one walk entry is live per slot and page.

Left out
--------

Both models leave out payload beats, the next-beat table and the written bits (DR-02 is covered by the bench), faults and unsupported requests (they take the same replay and release path with another final state), requester IDs without a slot, and the cfg_clk side of the command register. The message model abstracts the pipeline to one step per lookup and a two-step replay. The pipeline model leaves out resets and invalidation, which the message model covers, and treats the egress as a queue of two.

The pipeline model with two requesters did not finish within ten minutes (more than 5.2 million states seen and the queue still growing), so it runs with one. A second requester adds no table sharing that one requester does not already exercise, because the walk table, the parking slots and the scoreboard are shared by all requesters and order is kept per requester. A progress check (from every state the tables can drain) was written as a Rumur liveness property, but at one requester it ran past five minutes after the safety search had ended, so it was removed. The deadlock check therefore finds states in which no input changes anything, and does not find a livelock.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - states
     - rules fired
     - time
     - result
   * - walk_messages
     - 1,432,385
     - 6,018,286
     - 5 s
     - no error
   * - walk_messages, walker answers in any order
     - 5,254
     - 11,950
     - < 1 s
     - walk answer for an entry that is not outstanding
   * - walk_messages, flush answered after earlier walks
     - 7,787
     - 18,224
     - < 1 s
     - flush answer while running
   * - walk_messages, idle done walk kept at marking
     - 311,766
     - 1,082,178
     - 1 s
     - request translated by an invalidated entry left after completion
   * - pipeline
     - 3,040,980
     - 56,921,400
     - 217 s
     - no error
   * - pipeline, no merge bypass
     - 80
     - 151
     - < 1 s
     - one walk per page
   * - pipeline, no hold on a matched walk
     - 58,930
     - 483,560
     - 2 s
     - miss merged into a freed walk entry
   * - pipeline, no dependency bypass
     - 1,205
     - 5,201
     - < 1 s
     - dependency on an earlier posted write

The whole ``make model`` target took 4 minutes 17 seconds. A failing variant stops at its first error, so its state count is the count seen up to that error. The three failing pipeline variants were first found with two requesters and fail in the same way with one.

Found
-----

Three faults were found in the pipeline rules as first written. Each is fixed by a rule that the RTL must follow, and each counterexample is a bench test.

**Second walk for one page.** Two back-to-back posted writes of one requester to one page both miss. The first allocates walk 0 at S5 in the same cycle in which the second makes its S4 compare, which does not see the new entry, so the second allocates walk 1 for the same page. Rule: when the header in S5 is a miss for the same slot and page as the header in S4, the S4 match is forced to the walk that S5 merges into or allocates in that cycle.

**Merge into a freed walk.** A posted write misses, its walk is answered and its one header replays, and the IOTLB entry is then replaced. A second write to the same page misses, and its S4 compare matches the done walk in the cycle in which the walk's list is empty and its drain count reaches zero. The walk is freed at that edge, and the miss reaches S5 with a match on a free entry. Rule: a done walk is not freed in a cycle in which the header in S4 matches it or the header in S5 merges into it.

**Dependency on a released write.** A posted write is released at S6 in the cycle in which a later posted write of the same requester is in S2. S2 reads ``tail[slot]``, which still names the released entry, while the release clears only the dependencies already written. The later write waits on an entry that has left and is released only when that index is reused and released. Rule: S2 takes no dependency when ``tail[slot]`` is the entry released in that cycle.

The message model found no fault in the decided link rules. Its two variants show why the walker rule is needed. If the walker answers in any order, an answer to a walk from before a single core reset arrives after the flush answer and meets a walk-table entry that is not outstanding (the shortest trace of several that fail this way). If the walker only answers a flush after every earlier walk (the review's first fix), two close core resets fail: the first flush is accepted, the core is reset again, the second flush is accepted, and the first flush's answer is then taken as the answer to the second, so the engine runs while the second flush's answer is still to come.

Decided
-------

* A flush answer taken in the same cycle in which the engine's flush is accepted counts as arriving before the acceptance and is dropped.
* A done walk that an invalidation sends back to waiting has its stale bit cleared at once, so its next answer is installed.
* At the marking step the message model frees every matching done walk with no header left to replay. The RTL gets this from the drain count and from the pipeline model's hold rule, in which only a miss in S4 or S5 holds a done walk. Replays stop when the drain step starts, such a walk popped its last header before that and was answered at least two cycles before the pop, so its drain count has run out and it is freed before the marking step (Plan, Invalidation). The variant that keeps such a walk fails, so an RTL assertion must check that no done walk with an empty list matches at the marking step.
* The replay carries the walk's translation read at selection, one cycle before the header enters S2.
* S6 picks any releasable row in the model, which covers round robin.

After RTL freeze
---------------

A bench run found a fault that the pipeline model could not show (design review, finding BR-1). The RTL
compared the walk table in S4 in every cycle, also with S4 empty, where the key is whatever the ingress
FIFO head row holds, and its free pick skipped the last match. The model's hold rule is written for a
valid header in S4 and its empty stages have no key, so the model holds the rule that the RTL missed. Its
visible consequence also needs a walk fault, and the model leaves out faults, unsupported requests and
the writes that the engine drops, so it was not extended. The counterexample is the faults run's case of a
page mapped after its walk fault, together with ``+test=idle_replay``.

A second bench run found that the RTL compared and held for more than the model does (finding BR-2).
The model's S4 compare and its hold take only a miss, but the RTL took every valid header, replays and
hits included. ``+test=idle_replay`` at 1.2 GHz, and at 1.1 GHz with other bench seeds, then met a walk
whose own last replays were still in S4 during the drain step. The walk was freed only at the marking edge
and failed the assertion above.
The RTL now takes a match only for a miss, as the model does, and the models were not changed.

Bench tests
-----------

.. list-table::
   :header-rows: 1

   * - test
     - case
   * - walker_late_answer
     - walks outstanding at a core reset, the walker model answering them after the flush in every order
   * - walker_double_reset
     - a second core reset after the first flush is accepted and before its answer
   * - invalidate_idle_walk
     - a page-and-slot invalidation just after the last replay of a walk on that page, then a miss on the page
   * - walk_merge_back_to_back
     - back-to-back misses of one requester to one page with no gap, checking that one walk is sent
   * - walk_free_race
     - a miss on a page whose walk has just finished replaying, after the IOTLB entry is replaced, in every cycle around the drain count reaching zero
   * - posted_release_race
     - two posted writes of one requester with the first released in each cycle around the second's S2
