Design review
=============

The plan was reviewed against the requirements before design work, in three independent readings: ordinary
operation, limits, errors and mode changes, and the budgets. The findings DR-01 to DR-13 come from that
review, and a second review of the plan gave the cases R2-1 to R2-5. The pipeline model found PM-1 to
PM-3, and bench runs after RTL freeze found BR-1 to BR-3. The plan of the spare cells and the first ECO
gave ECO-1 to ECO-5, and a reading of release 1.3 at its ports gave IF-1 to IF-5. The fixes are in the plan
and the interface specification, those of BR-1, BR-2 and IF-1 to IF-4 in the RTL, that of IF-5 in the
flow and those of BR-3 in the bench.

The status is taken from what has been run. Bench runs, coverage and mutants are those of the whole
sign-offs r27 (1.1 GHz) and r28 (1.2 GHz) of commit ab7ed7c, in which every bench run passes at its
grade's period, with mutants counted by ``make function`` on commit 9cbabc5, whose reset monitor checks
``cfg_phase`` through a core reset (28 of 30 and 16 of 20 at 909.09 ps; r28 counts 27 of 30 at 833.3 ps,
where mutant 25 survives), and on commit 5bf005f, whose bench catches 25 (28 of 30 and 16 of 20 at both
periods); earlier rows name the runs of the RTL before
(r23 to r26 for release 1.3, r19 and r20, r12 and r10). The Murphi models and their variants pass as the protocol
models document records. Size figures are from runs r01 to r04. Clock figures are from sign-off in r12 and
from ``make clock-check`` on the same layout, and the four-state reset simulation is ``make
reset-check``.

.. list-table::
   :header-rows: 1
   :widths: 7 26 7 26 18 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - DR-01
     - A posted write misses, 127 later hits of its requester wait behind it and fill the scoreboard, the
       next header waits at S5, and the walk answer's replay can never re-enter S2.
     - high
     - A header leaves the FIFO only with a scoreboard entry, a parking slot, a walk-table entry and
       payload slots for the whole TLP free beyond those reserved by headers in S2 to S5. No stage after
       S1 waits for a table.
     - ``+test=tables_full``, model/pipeline.m (deadlock)
     - pass (model, and the bench at 64 scoreboard entries, r04, r05, r06 and r10); at 32 entries the parking
       slots and walk table could not fill and the run failed (r02)
   * - DR-02
     - A two-beat write gets slots 1 and 3 while its entry keeps only slot 1, so the egress sends another
       requester's data, or reads late beats of a 4 KB write before they are written.
     - high
     - A 256-entry next-beat table, a written bit per beat slot checked by the egress before each beat,
       and the beat count and target port in the scoreboard entry.
     - ``+test=multibeat``, ``+test=random +seed=1``
     - pass
   * - DR-03
     - A walk answer broadcasts while later misses on the same page are in S3 to S5. One merges after the
       broadcast and is never woken, and two start a second walk.
     - high
     - The walk stays DONE until S3 to S5 have drained. A miss that merges into a DONE walk or meets its
       broadcast at S5 is written as REPLAY. An identifier is freed after its last replay.
     - ``+test=walk_race``, model/pipeline.m
     - pass
   * - DR-04
     - An invalidation arrives while 30 of a walk's 40 parked headers are still to replay. They replay with
       the old translation after the command, and completion is reported before they leave.
     - high
     - The command marks stale every matching walk that is outstanding or still has headers to replay,
       their headers are walked again, and completion waits until every request translated before the
       command has left.
     - ``+test=invalidate``, model/walk_messages.m
     - pass
   * - DR-05
     - Walks 0 to 5 are outstanding at a core reset, identifier 0 is reused afterwards, and the late answer
       to the old walk 0 installs another slot's page.
     - high
     - After a core reset the engine sends a flush, drops every response until the flush answer, and
       sends no walk before it.
     - ``+test=resets``, model/walk_messages.m
     - pass
   * - DR-06
     - A pcie reset alone sets the write pointer to 0 and the read side reads three slots again. A core
       reset alone lets the write side accept 11 beats into 8 slots.
     - high
     - The FIFO is reset as one unit, each side's reset is synchronized into the other, ``rp_ready`` is
       low while either side is in reset, and a TLP cut short is discarded or ended with an abort beat.
     - ``+test=resets``, ``+test=reset_random +seed=3``
     - pass
   * - DR-07
     - ``xb_valid`` gated by the asynchronous reset drops inside the crossbar's sampling window, a core
       reset leaves half a TLP on the crossbar, and a cfg reset that stops the divider leaves the cfg
       registers without a clock edge.
     - high
     - Resets take effect on clock edges, on handshake registers first (one edge ahead for the cfg and
       pcie resets, three for the core reset), and clocks run in every reset. A TLP cut on ``xb_`` is closed by an abort beat.
     - ``+test=resets``, ``+test=reset_random +seed=3``, four-state reset simulation
     - pass: bench runs, and the four-state reset simulation after xb_sop, xb_eop and xb_abort took
       the handshake reset
   * - DR-08
     - A 25 fF macro clock pin hung on a leaf buffer after the tree is built raises the clock slew from
       24 to 81 ps against 60 ps and delays the registers on that leaf by 38 ps.
     - high
     - Every macro clock pin is a tree sink from the start, with its own leaf buffer beside the macro,
       balanced with the registers.
     - sign-off clock slew, ``make clock-check``
     - pass: sign-off clocks 16 of 16 and electrical (r12); the 44 macro clock pins lie in the core tree's
       spread, 30.5 ps of skew at SS in func
   * - DR-09
     - A divider register balanced with 33,000 core sinks puts cfg_clk at 700 to 780 ps of insertion
       against 450 ps.
     - high
     - cfg_clk is the output of a clock gate on the core tree, enabled in every second cycle, so the cfg
       registers are a balanced branch of the core tree.
     - ``make clock-check``, sign-off timing of the core to cfg paths
     - pass: cfg_clk insertion 307.7 ps at SS against 450 ps; sign-off slack passes (r12)
   * - DR-10
     - From a root at the middle of the left edge the farthest sinks are 384 um away, which costs 380 to
       510 ps of insertion.
     - medium
     - ``core_clk`` and ``scan_clk`` enter on the left edge at about a quarter of the height, at most about
       320 um from any sink, with an M7 trunk and a 360 ps budget.
     - ``make clock-check``, pin sides of the floorplan check
     - pass: core_clk insertion 317.9 ps at SS in func against 380 ps (r12), after the clock roots took SLVT
       cells (r10); scan_clk in shift read 385.6 ps at SS before them
   * - DR-11
     - A hold mux and a reset gate on each of about 41,500 registers make about 116,000 synthesized cells,
       above the 110,000 that fit one level.
     - medium
     - Data rows are written through a clock gate per row and have no reset. Only control state is
       reset.
     - first synthesis cell count (runs r01 and r02)
     - pass: 109,095 synthesized cells at 128 entries (r01), 79,155 at 32 (r02), 88,038 at 64 (r04)
   * - DR-12
     - In shift scan_clk reaches the cfg, pcie and core registers 135 ps apart, which breaks the 60 ps skew
       and needs hold padding that costs setup in func.
     - medium
     - The cfg registers are a branch of the core tree, and the pcie tree's latency in shift is matched to
       the core tree's.
     - ``make clock-check`` in shift, sign-off hold in shift
     - pass: scan_clk skew 30.5 ps and insertion 354.0 ps at SS in shift, over every register and macro
       clock pin; sign-off hold in shift passes at SS, TT and FF (r12), with a rising edge at all 36,267
       register clock pins in the flow, the hand-off read-back and sign-off. The r05 figures of 140.2 ps and
       510.0 ps were a fault of the check, which took test_mode's data arrival through the root muxes for
       the clock
   * - DR-13
     - At 380 ps of insertion the ``xb_`` outputs would miss the 500 ps budget by about 157 ps.
     - not a fault
     - No change, because port budgets count from the mean clock arrival at the registers, so the
       insertion delay cancels.
     - sign-off port budgets on ``xb_``
     - pass: sign-off clocks, sdc and constrained (r12)
   * - R2-1
     - A two-beat write's second beat is late, and the egress follows the first slot's link left from an
       earlier use into a parked write's slot, sends that data and frees the slot.
     - high
     - The next beat's slot is allocated when the current beat is written, and the link is written with
       the current beat, so a link is never left from an earlier use.
     - ``+test=multibeat``
     - pass
   * - R2-2
     - Two core resets come close together, the answer to the first flush ends the drop after the second,
       and a walk answer from between the resets is taken for a new walk with the same identifier.
     - high
     - On accepting a flush the walker discards every earlier answer, earlier flush answers included, and
       then answers the flush. The engine drops responses until a flush answer that follows its own flush.
     - ``+test=resets``, model/walk_messages.m
     - pass
   * - R2-3
     - A pcie reset cuts a streaming write after three of its eight beats have left, and the crossbar
       holds the open TLP and its target port with nothing to close it.
     - high
     - ``xb_abort`` is added: a cut write ends with an abort beat in place of its missing beats, one abort
       beat follows every core reset, and the crossbar discards a TLP that ends with one.
     - ``+test=resets``, ``+test=reset_random +seed=3``
     - pass
   * - R2-4
     - An invalidation written during a core reset, or running when one arrives, is lost in the core, and
       software waits for its completion without end.
     - high
     - AXI4-Lite holds its ready outputs low while the core is in reset or runs its start-up sweep, and the
       command is kept in the cfg domain and runs after the sweep.
     - ``+test=invalidate``, ``+test=resets``
     - pass
   * - R2-5
     - Window enables and allowed-port masks have no reset, so after power-up an unprogrammed window can
       grant a slot access that software never allowed.
     - high
     - Slot valid bits, allowed-port masks and window enables are reset to 0 by the cfg reset. Only
       requester IDs and the window address and port fields have no reset.
     - ``+test=registers``, ``+test=faults``
     - pass
   * - PM-1
     - Two back-to-back misses of one requester on one page. The second makes its S4 compare in the cycle
       in which the first allocates a walk at S5, does not see it, and allocates a second walk.
     - high
     - Merge bypass: when the header in S5 is a miss for the same slot and page as the header in S4, the
       S4 match is forced to the entry that S5 merges into or allocates.
     - model/pipeline.m, variant "no merge bypass" (one walk per page)
     - pass; the variant fails as it must
   * - PM-2
     - After an IOTLB replacement a miss matches a DONE walk at S4 in the cycle in which its list is empty
       and its drain counter reaches 0. The walk is freed at that edge and the miss merges into a free
       entry.
     - high
     - Hold a matched walk: a DONE entry is not freed in a cycle in which the header in S4 matches it or
       the header in S5 merges into it.
     - model/pipeline.m, variant "no hold on a matched walk" (miss merged into a freed walk entry)
     - pass; the variant fails as it must
   * - PM-3
     - A posted write is released at S6 in the cycle in which a later posted write of its requester reads
       the tail. The later write takes a dependency on an entry that has left and waits until the index is
       reused and released.
     - high
     - Dependency bypass: no dependency is taken when the tail is the entry released at S6 in the same
       cycle.
     - model/pipeline.m, variant "no dependency bypass" (dependency on an earlier posted write)
     - pass; the variant fails as it must
   * - BR-1
     - The engine goes idle while the ingress FIFO head row holds the slot and page of a done walk. S4
       compares that stale key in every cycle, the free pick skips the last match, and the walk stays
       allocated for as long as the engine is idle. If the walk answered with a fault and software then
       maps the page, the next read of it merges into the held walk and gets the old fault, although a
       fault answer is not kept and a later miss must walk again. An invalidation that covers the held
       walk meets a done walk with an empty list at its marking step.
     - high
     - S4's match register takes a match only for a valid header (commit e989e47). What the held walk did
       was worked out from the RTL. It leaked nothing lasting: the compare holds one key, so at most one
       walk is held at a time, and a header or replay through S3 changes the key and lets the free pick
       take it. Held walks therefore cannot fill the walk table. A held walk answered with status ok could
       take a later miss on its page only after its IOTLB entry had been replaced, and then gave the
       walker's own translation, as a hit would. An invalidation marks the held walk stale, so no miss
       merged into it after the command and no covered translation left.
     - ``+test=faults`` (a page mapped after its walk fault), ``+test=idle_replay`` (the miss unit's
       assertion at the marking step)
     - pass on the new RTL; both failed on the RTL of commit 2ce54b0
   * - BR-2
     - An invalidation starts while the last replays of a walk are still in S2 to S4. S4 took a match for
       every valid header, replays and hits included, so the walk's own replays held its free through the
       drain step. The walk, done with an empty list, met the marking step and was freed only at that edge.
     - low
     - S4's match register and its free block take only a header that will park at S5 (``s4_miss``, commit
       326a81b), as the pipeline model's compare and hold do. No port showed the fault, because a walk left
       at the marking step is marked stale and takes no more merges (worked out from the RTL). Hits on the
       page of a done walk in consecutive cycles also held it allocated for as long as they lasted.
     - ``+test=idle_replay`` (the miss unit's assertion at the marking step), also with bench seeds
       (``+seed=``) 1 to 20 at both periods
     - pass on the new RTL (run r14); on the RTL of commit b4a9e19 the run failed at 833.3 ps with seed 1,
       and with 5 of seeds 1 to 20 at 833.3 ps and 6 of them at 909.1 ps
   * - BR-3
     - With stimulus seeds other than its own, the locked bench's ``+test=resets`` and
       ``+test=reset_random`` fail in about 4% of runs, on the RTL of release 1.1 as well. Three races of the
       bench, each traced to a TLP: the last phase of ``resets`` reprograms slots while TLPs queued across
       the resets still arrive, and judges each at ``rp_`` rather than at the slot lookup (Interface,
       Requests that meet, lets a write apply from its B response); a write header taken at the first
       ``pcie_clk`` edge after ``pcie_rst_n`` falls is not marked optional, although the reset cuts it
       (Interface, Resets, lets a transfer count until the fourth edge); and ``reset_random`` purges a read
       that the reset did not cut while its walk is still out.
     - low
     - None in the RTL, which behaves as the interface specification says in every traced case. Each race
       is closed in the bench, and no check of the bench was removed. The last phase of ``resets`` drains
       the TLPs queued across the resets before it programs the slots again, as software changes a slot
       only while it has no traffic (tb/p2p_tb.sv, commit ddd81c3). The root port marks a header optional
       when ``pcie_rst_n`` fell before the edge that took it (tb/p2p_tb_root_port.sv, commit 0a51ba6).
       ``reset_random`` purges the optional requests only once the walker is idle and ``xb_`` has been
       quiet for 64 core cycles (tb/p2p_tb.sv, commit 707c9a5).
     - ``make bench-seeds`` (every run with seeds 1 to 200 at the grade's period, in ``make ci`` for both
       grades), whose failures must be exactly the misses of tests/cases/bench_seed_misses.txt, which lists
       none, and its bad case ``make bench-seeds-case``
     - pass: ``make bench-seeds`` at commit 3b0e60a on the RTL of ea5aedb passed 3,000 of 3,000 runs at
       909.09 ps and 3,000 of 3,000 at 833.3 ps. Before the fixes, seeds 1 to 200 failed ``resets`` with
       seeds 11, 24, 102, 133, 136, 140, 145, 169, 174 and 177 and ``reset_random`` with seed 70 at 909.09
       ps, and ``resets`` with seeds 2, 57, 69, 104 and 117 at 833.3 ps. Seeds 24 and 174 were the cut
       header, seed 70 the purged read and the others the reprogramming. The release 1.1 RTL also stopped
       once on the miss unit's assertion (``resets`` seed 146), which BR-2 mends.

Speed grade review
------------------

The plan of the 1.2 GHz grade was read against the requirements for what breaks when the core period moves
from 909.09 to 833.3 ps. Its findings SG-1 to SG-5 are covered as follows; run r14 is the trial of the
grade (runs/r14_g12_trial.rst) and r15 its whole sign-off (runs/r15_g12_signoff.rst).

.. list-table::
   :header-rows: 1
   :widths: 7 26 7 26 18 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - SG-1
     - A registered ``xb_ready`` alone repeats a beat that the crossbar took, and the live ready still
       reaches the port register's clock gate, whose clock runs two tree levels ahead.
     - high
     - The sequencer, the read issue and the 16 read enables take ``xb_ready`` from a register. The live
       ready loads only the output stage: ``xb_valid``, the beat flags, the port register's gate and a
       one-beat skid entry that takes the macro stage's word when a read was issued on a stale ready.
       Reads wait for an empty skid (commit 27484ae). The port register's gate is held at ICGx5.
     - the locked bench's crossbar, which drops ``xb_ready`` at random, at 833.3 ps in every sign-off;
       ``make latency``; the port to gate enable path in r14
     - pass: bench 17 of 17 at 833.3 ps in r15, r17 and r20 and at 909.09 ps in r16, r18 and r19; ``make latency`` 9 cycles
       at both periods; port to gate enable +25.9 ps at SS in the flow (r14), and the skid gate's enable,
       the worst setup of r15, r17 and r20, +21.0, +6.8 and +6.8 ps at sign-off
   * - SG-2
     - 3% of 833.3 ps is 24.999 ps, under the locked 25 ps, and 3% of 1666.6 ps under 50 ps.
     - high
     - The constraints write the period rounded down and each setup uncertainty rounded up to 0.1 ps:
       25.0 and 50.0 ps at 1.2 GHz, 27.3 and 54.6 ps at 1.1 GHz.
     - sign-off's sdc check in both modes at every corner of the 1.2 GHz configuration
     - pass: sdc 24 of 24 items in r15, r17 and r20, and in r18 and r19 for the 1.1 GHz configuration
   * - SG-3
     - The shift constraints, the flow's shift sessions and the own checks keep 909.09 ps.
     - high
     - One variable, ``CORE_PERIOD_PS``, set by each grade's configuration as a mode variable and by
       ``make GRADE=...`` for the flow, the benches and the own checks. The reset check, the unit benches,
       the clock check and the bench verdicts print the period they ran at and fail on another.
     - sign-off's sdc and constrained checks in shift for the 1.2 GHz configuration; ``make reset-check``
       with the other grade's period, which must fail
     - pass: sdc and constrained in r15, r17 and r20 (24 and 19 items), and in r18 and r19 at 909.09 ps; the reset check at 909.09 ps fails the 1.2 GHz
       grade as it must
   * - SG-4
     - The released layout, repaired to about +10 ps at 909 ps, misstates the classes at 833.3 ps.
     - medium
     - The unchanged RTL and floorplan went through placement, the tree, repair and global routing at
       833.3 ps, and each failing end was sorted by class (``make trial``).
     - r14, with the histogram of the worst 2,000 ends and the marked placement
     - done: of 11,716 failing ends in the first trial all but those behind ``xb_ready`` came from the
       shift session's sizing, a flow fault; the ``xb_ready`` class needed the RTL (SG-1)
   * - SG-5
     - The hit path has no cycle to spare and the IOTLB's budget was not measured.
     - high
     - No register is added on the hit path or in the S1 credit loop. The trial showed the lookup meeting
       833.3 ps in one cycle without a change to its logic.
     - ``make latency`` on the final RTL; the IOTLB class's slack at SS in every record of the grade
     - pass: ``make latency`` 9 of 9 cycles on the final RTL at both periods; IOTLB class at SS +44.9,
       +66.8 and +81.5 ps on the global routes of r14 t3, t4 and t5

Spare cell and ECO review
-------------------------

The plan of the spare cells (release 1.3) and of the access-control lock as a metal-only ECO (release 1.4)
was read against the requirements and the released design for what breaks in ordinary operation, at resets
and mode changes, and against the budgets. ECO-1 and ECO-2 concern the lock itself and are covered in
release 1.4; release 1.3 builds the base that they start from.

.. list-table::
   :header-rows: 1
   :widths: 7 26 7 26 18 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - ECO-1
     - ``+test=registers`` writes 0xFFFF_FFFF to ``CTRL`` and expects 0xFFFF_0007. With the lock at bit 3 it
       reads 0xFFFF_000F, and the 112 ``SLOT_`` and ``WIN_`` writes that follow, and the bench's setup,
       get SLVERR.
     - high
     - The ECO's bench patch changes that one expectation with the specification, follows the write by a
       register reset, and adds the lock's cases at the end of ``+test=registers``.
     - the patched bench passes on the ECO'd netlist and fails on the base; this table names the changed
       check
     - planned for release 1.4; the base's ``+test=registers`` is that of release 1.2
   * - ECO-2
     - With the lock written into rtl/, the base's sign-off fails its RTL equivalence and the lock case,
       and only an older commit rebuilds the base.
     - high
     - rtl/, tb/ and the flow stay as the base. The RTL and bench changes are patches in eco/ applied to a
       copy, and each grade has its own ECO configuration with the same limits and a ``[frozen]`` table
       against the base's routed DEF.
     - ``make`` from a clean checkout rebuilds the base byte for byte and the ECO'd layout from it; whole
       sign-off of both, each with its own configuration
     - planned for release 1.4; for the base, the clean clones of r23 and r24 rebuilt the working builds'
       final DEF and netlist byte for byte
   * - ECO-3
     - The clock tree stage stops on a ``dont_touch`` flip-flop, even with its clock tied.
     - high
     - Only spare gates, tie cells and tie nets are ``dont_touch``. Spare flip-flops are fixed and left
       free, and the cell check compares every spare with the spare stage's inventory.
     - ``make spare-check`` at every saved layout from the spare stage on, with the bad case that resizes
       one spare flip-flop, in ``make ci`` for both grades
     - pass: 1,638 of 1,638 spares in each grade keep master, site and orientation at all 11 saved
       layouts of commit ab7ed7c (r27, r28); the resized spare fails
   * - ECO-4
     - Incremental detailed routing of the patch nets also reroutes neighbours and clock trunks, which a
       metal-only ECO may not size or move a cell to mend.
     - medium
     - The patch nets are routed in a scratch session from the base DEF with every other net held as
       special wiring, and their wiring is joined back.
     - the routing trial's count of nets whose wiring changed, which must equal the patch's nets, and
       the timing of every other end
     - open (run r22): on both spare bases of release 1.3 (commit e977544, where
       ``make eco-trial`` runs) the trial's wiring changed on its 11 patch nets only, and the
       worst setup and hold of every mode and corner stayed, but 6 to 56 other ends a mode and corner
       moved by more than 0.1 ps, at most 1.56 ps (1.1 GHz) and 0.85 ps (1.2 GHz), none with less than
       141 ps of setup or 22 ps of hold. The new wires couple onto neighbouring nets, a clock gate's
       enable among them. Release 1.4 must keep patch wires off such nets or sign the moved ends off
   * - ECO-5
     - A 25 um grid over about 37,000 um2 of rows with the pitch halved over three quarters of the logic
       gives 150 to 200 groups and takes the 1.2 GHz layout past the cells that sign-off fits.
     - medium
     - The pitch is halved only over the tiles that hold at least 15% of the cells of the CSR unit or of
       the access check.
     - groups, cells, area and utilization for each grade in the run records; the whole sign-off of each
       grade runs in the machine's memory
     - pass: 78 groups, 1,638 cells, 201.3 um2 in each grade, 0.93% of the cell area and 109,438 placed
       cells at 1.1 GHz (r27), 0.94% and 109,347 at 1.2 GHz (r28); both whole sign-offs ran with four jobs
       in the machine's memory

Interface defects after release 1.3
-----------------------------------

Release 1.3 was read against the interface specification and the PCIe Base Specification at its ports,
and against the hand-off rules of the integration notes. Each finding is mended in the RTL or the flow,
and its test fails on the RTL or the views of commit e977544.

.. list-table::
   :header-rows: 1
   :widths: 7 26 7 26 18 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - IF-1
     - A fault that reaches ``FAULT_LOG`` in the first core cycle of a clear is logged, so the log never
       reads empty at a cfg_clk edge. ``IRQ_STATUS[0]`` is not set, and every later fault meets a full log.
     - high
     - A fault in the first core cycle of a clear is counted and not logged. That cycle never ends on a
       cfg_clk edge, so the cfg side always sees the empty log and the next fault as a rise.
     - ``+test=fault_clear_irq`` (48 steps of a sixth of a core cycle), its bad case, counters_tb
     - pass in r27 and r28 (coverage and mutant checks run the extra bench), seeds 1 to 200 at both periods; fails on the RTL of e977544 at step 21
   * - IF-2
     - The AXI4-Lite readies fall one core edge and up to one cfg_clk cycle after the core logic is in
       reset, so a read of ``STATUS`` taken in that window returns 0.
     - medium
     - The readies also fall from the core's second synchronizer stage, and the core logic takes its
       reset from a fifth stage, so that an access taken before the readies fall meets the core as it was.
     - ``+test=axi_core_reset`` (STATUS reads, ``INV_CMD`` and ``FAULT_LOG`` writes at 48 offsets of the
       reset), its bad case, clkrst_tb, csr_tb, ``make reset-check``
     - pass in r27 and r28, seeds 1 to 200 at both periods, ``make reset-check`` after each; fails on the RTL of e977544 (a read taken at core edge 6)
   * - IF-3
     - The UR completion of a memory read carries byte count 4, a lower address with bits 1:0 at 0 and
       tag bits 9 and 8 at 0.
     - high
     - Byte count and lower address as PCIe gives them for a successful completion, and tag bits 9 and 8
       copied, decoded one stage ahead of S5.
     - ``+test=ur_fields`` (reads of every length and legal byte enables, kinds 1 and 5), its bad case
     - pass in r27 and r28, seeds 1 to 200 at both periods; fails on the RTL of e977544 (byte count 4 where 696 is due)
   * - IF-4
     - Faulted AtomicOps, IO writes and configuration writes get no completion, while faulted messages and
       completions get one.
     - high
     - A faulted non-posted request is answered, every other faulted TLP is dropped. An AtomicOp's
       completion carries its operand size.
     - ``+test=ur_kinds`` (every request kind, prefixes and reserved encodings), its bad case
     - pass in r27 and r28, seeds 1 to 200 at both periods; fails on the RTL of e977544 (a FetchAdd without completion)
   * - IF-5
     - The hand-off SDC files read the core period from the environment and stop when read on their own.
     - medium
     - The files carry the grade's period as a number, and the read-back reads them with the variable
       unset.
     - ``make check-handoff`` and its bad case ``tests/cases/handoff_sdc_period_env.awk``
     - pass: read-back of both grades' views of r27 and r28 with the bad case failing as it must

Surviving mutants
-----------------

Sign-off's mutant check draws its mutants from a netlist of the RTL, in which one RTL line can stand for
several nets, so a mutant can reach a single branch of a line or a single copy of a loop body. The draw
follows the RTL text. On the RTL of release ea5aedb the r15 and r18 sign-offs and ``make function`` on commit
d4d5e4b give the same draw, and with the bench of that release it leaves seven survivors: 8, 13, 24, 93, 95,
108 and 109, so 27 of 30 mutants are caught over all modules and 16 of 20 in control logic. Five of the seven
are the survivors of the r06 and r10 draws under the numbers of this draw. The counter 2 compare that was 108
is now 109, with the same text, and 8, 13 and 93 keep their numbers and text. Survivor 95 names the verdict
gate of scoreboard row 51 where r06 and r10 named row 50. The other two come from RTL changed in that release,
24 from the miss unit's S4 match and 108 from the egress's registered ``xb_ready``.

Survivor 24 reaches walk entry 39 alone. In the mutated netlist the stuck term replaces the FREE test of
``u_miss.state[39]`` and no other entry's. The locked bench reused only low walk entries, so the faults run
(``+test=faults``) now ends with a faulting walk in each of the 64 walk-table entries, answered once all 64
are outstanding, and then misses once more on each page after it is mapped. The interface specification
(IOTLB) requires that a walk answered with status fault is not filled and that a later miss on the page walks
again, so each page must be walked twice and each read must leave. ``make function`` on commit e1e606d, which
adds this, catches 24 in the faults run and leaves the other six, so 28 of 30 are caught over all modules and
16 of 20 in control logic. Coverage stays at 99.5% of lines and 98.7% of branches.

The RTL of the interface repairs (commit ab7ed7c) gives a new draw, in which r27 leaves seven survivors:
8, 13, 93, 95, 108 and 109 with the texts above, and 11, ``core_rst_hs`` inverted in the divider's release
term, which holds the divider for the whole core reset and stops cfg_clk in it. The interface specification
says that ``cfg_phase`` keeps toggling in every reset, and no check of the bench looked at it. The reset
monitor now fails when ``cfg_phase`` is low in two core cycles running during a core reset, and ``make
function`` on commit 9cbabc5 catches 11, so 28 of 30 are caught over all modules and 16 of 20 in control
logic (r27).

At 833.3 ps the same draw also left 25 (r28): the enable of payload link 195's next-pointer clock gate
inverted, so the link takes the next-pointer input in every cycle except the one that writes slot 195. A beat
in slot 195 that is not its write's last then links to the slot named by the last beat written after it, and
the egress follows that wrong link if another beat is written before it reads slot 195. A copy of the RTL
with a probe on the egress (not kept) showed that the runs of the bench put only last beats in slot 195 at
833.3 ps (twice, both in ``tables_full``), while at 909.09 ps ``tables_full`` and ``resets`` put middle
beats there. The interface specification gives every data beat on ``xb_`` as the write's beat, unchanged,
whatever the payload buffer holds, so a new phase parks writes on a held walk to fill the lowest 0, 62, 124,
186 and 192 slots, holds ``xb_ready`` low until a 64-beat write is wholly in the payload, and then lets it
leave. It ends ``+test=tables_full``, which is in the bench of design.json and so counts at a release, and runs
alone as ``+test=payload_links`` in the extra bench, where its bad case runs. With the probe, every slot from 0 to 253 held a middle beat whose link the
egress followed after a later beat was written, at both periods. The RTL passes both runs with seeds 1 to 200
at both periods (400 of 400 each) and from the unknown start; the copy with 25 fails both at both periods,
and ``payload_links`` with seeds 1 to 10 (the 64-beat write above 186 parked beats never leaves, or the next
round's drain stalls). tests/cases/bench_payload_link_inverted.sed keeps that copy as the bad case of
``payload_links``. ``make function GRADE=helmsley_p2p_g12`` on commit 5bf005f catches 25 in ``tables_full``,
so 28 of 30 are caught over all modules and 16 of 20 in control logic at 833.3 ps, by the design's own bench
alone as well, which is what counts at a release. At 909.09 ps ``make function`` with ``payload_links`` in the
extra bench, before the phase joined ``tables_full``, also counted 28 of 30 and 16 of 20.

For the other six, no port sequence within a bench run gives a difference that the interface specification
rules out, as their rows give, so they stay listed. Survivors 24, 95 and 108 were read off the mutated netlist
of this draw and applied by hand to copies of the RTL that are not kept. The copy of 24 (entry 39 alone) fails
the faults run with a wrong translation. A second miss joins the free entry 39, which is later allocated to
another page with that header still in its list, and the header replays with the other page's translation. The
copy of 95 on row 51 passes the 12 runs of design.json and the three runs of the extra bench. The texts of 8,
13, 93 and 109 are those of the r06 and r10 draws, and their copies were made then. The counter survivors (13,
93 and 109) fail the counters unit bench, and 24 and 108 fail the miss unit and egress unit benches. Unit
benches run in ``make unit``, which ``make ci`` runs, and each of the three that catch a survivor also runs on
a broken copy kept in tests/cases and must fail there with a given line. They do not count in sign-off's
mutant check, which runs only the bench of design.json and its extra bench. Eight runs form that extra bench
(signoff/common.toml), because sign-off allows at most 12 runs in design.json; at a release the mutant check
counts the bench of design.json alone.

.. list-table::
   :header-rows: 1
   :widths: 9 25 36 30

   * - survivor
     - mutation in the netlist
     - effect at the ports
     - cases run
   * - 24 (caught)
     - The S4 match of walk entry 39 ignores the FREE state. A key register is written only at
       allocation, so a freed entry keeps its slot and page until it is allocated again, and a miss on
       that key matches it.
     - The miss merges at S5 into the FREE entry, so no walk is allocated or requested for it, and the
       TLP leaves late with another page's translation or never. It takes a miss on the slot and page of
       entry 39 after that entry was freed and before it is allocated again, for example after a walk
       answered with status fault, an IOTLB replacement or an invalidation of a page whose walk was ok.
     - The faults run: 64 faulting walks on 64 pages of slot 0 are held until all are outstanding, so
       page k takes entry k, and then answered. After the 64 frees each page is mapped and read once
       more. The RTL passes, and the copy fails with a wrong translation on the read of the 40th page.
       The miss unit bench does the same with every third answer a fault, and fails on the copy at the
       40th miss of its second round (scoreboard row 103 merged into walk 39).
   * - 95 (control)
     - Row 51's S5 select is inverted only in the enable of the last branch of the row state, the return
       from REPLAY to WAIT on a revert broadcast. That enable is the row's last assignment in the
       netlist, so the row stays in REPLAY when a command reverts its walk, and it would take WAIT in
       place of its verdict if a revert met its own S5 write.
     - WAIT and REPLAY differ in nothing that leaves the scoreboard. Neither asks for a release or is
       marked by a command, and a row leaves both only by its S5 write, a free or a new allocation.
       Reverts come only from a command. Replays stop in the first drain cycle and a pop reaches S5 five
       cycles later, while the first revert reaches the scoreboard nine cycles after the command starts,
       and the last revert comes before the sweep, after which replays start again. A revert therefore
       never meets the S5 write of a replayed row.
     - A second copy of the RTL counts reverts in the scoreboard. Over the 15 runs a revert came 4
       cycles after the last replay's S5 write at the least (in ``invalidate``, ``idle_replay`` and
       ``high_row``) and never in the same cycle as the row's own S5 write, and row 51 went from REPLAY
       back to WAIT 11 times in ``high_row``. The copy of the mutant passes all 15 runs. In r06 a copy
       that wrote row 50's verdict whenever the row was not selected, as the survivor's text can be read,
       failed every run during power-up.
   * - 8
     - ``state[0]`` reads as 0 in the idle test of the sweep report bit, so a sweep start in SWEEP_CLEAR
       would also set ``sweep_reports``.
     - Only the start-up sweep runs in SWEEP_CLEAR with ``sweep_reports`` at 0, and no sweep starts in
       it. The invalidation sequencer starts a command only with ``core_ready``, which is set a cycle
       after the IOTLB has left the start-up sweep, and its sweep start follows eight cycles later at the
       earliest (9 cycles after the IOTLB went idle in the ``invalidate`` and ``startup_command`` runs).
       A kind 1 command's own sweep also runs in SWEEP_CLEAR, and the sequencer waits for its end before
       it takes another command. The RTL's assertion that no sweep starts while the IOTLB is busy holds in
       every run.
     - ``startup_command`` writes kind 1 commands 0 to 299 cycles after a core reset and 0 to 199 cycles
       before one. Each must complete once and at least two sweeps (512 cycles) after the release. The run
       passes on the mutated copy. With the ``core_ready`` condition also taken out of the command start and
       the assertions off, the mutated copy fails it, because a command kept over the reset completes with
       the start-up sweep 266 cycles after the release. The same copy without the mutant never completes
       that command.
   * - 13, 109
     - The compare of bits 47:32 with FFFE, which sets the high flag on a carry out of bits 31:0, uses
       FBFE in counter 5 (13) or is inverted in counter 2 (109, 108 in r06 and r10).
     - The flag is wrong only until the counter's next event, which sets it from bits 47:32 again. The top
       part counts only on an event that finds the low flag set, that is 65,535 events after a carry out
       of bits 31:0 at the earliest, so the wrong flag is never used and the counts are equal in every
       cycle, however long the sequence. No port presets a counter: they are read only, cleared by a core
       reset, and the RTL has no scan chain.
     - The counters unit bench checks every flag against its part at each event near bits 32 and 48.
       It fails on both copies with a wrong high flag at 0000FFFF00000000, and their counts are right.
   * - 93 (control)
     - The high flag of counter 3 (walks issued) is held at 0, so bits 63:48 never count.
     - The counters are read only and cleared only by a core reset, so the first wrong value follows the
       2^48th walk. That takes at least 2^48 core cycles, 71 hours at 1.1 GHz, and Verilator runs this
       bench at 10 us of simulated time per second at best, which makes about 800 years.
     - The counters unit bench sets the counter just below bit 48 and counts past it. It fails on the
       copy, which reads 3 in place of 2^48 + 3.
   * - 108 (control)
     - The egress's room test reads ``xb_valid || ready_last``. A read then waits for the registered
       ready while the port register is empty, and is issued on a stale ready while the port register is
       held, where the skid entry catches the beat.
     - No beat is lost, repeated or changed, and the outputs hold while ``xb_ready`` is low. Only the
       cycles in which beats leave change, and only in a cycle after one with ``xb_ready`` low, because
       in any other cycle the registered ready is 1 and the inverted term does not count. The interface
       specification fixes these cycles only with ``xb_ready`` high (Throughput and latency): the
       nine-cycle bound is for a hit without contention, and one beat a cycle holds with ``xb_ready``
       always high. It bounds nothing after a cycle of low ``xb_ready``, and there the RTL leaves gaps of
       its own. With ``xb_ready`` high exactly while ``xb_valid`` is high, an 8-beat write held whole in
       the ingress FIFO by a slot command leaves at 0, 1, 3, 4, 6, 7, 9 and 10 cycles after its first
       beat, and on the copy at 0, 2, 3, 4, 5, 6, 7 and 8. The copy is later on the second beat, on time
       on the third and earlier on every later one, so no rate or latency bound that the RTL meets
       catches it.
     - The egress unit bench drives releases and payload writes into the egress and the payload buffer,
       with stalls of 1 to 6 cycles, single-cycle drops, long runs of ``xb_ready`` and random ready, late
       beats, drops and header-only entries. It checks every beat, the holds and the slot and entry frees,
       and compares ``rd_valid`` and ``xb_valid`` in every cycle with the read rule of the plan (Hit
       latency). The RTL passes, and the copy fails at the first cycle in which a read waits with the port
       register empty. The held writes of 2 to 8 beats above were run in a variant of the latency run that
       the bench does not keep, on the RTL and on the copy.
