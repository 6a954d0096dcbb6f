r08: the bench from an unknown and from a random start
======================================================

Sign-off runs the bench in two states from zero. This run took every run of the sign-off bench list
(13 runs) from an unknown start in four states, and from random starts in two states, on the RTL of commit
e989e47 and the bench of commit 2fd0600. The old RTL is that of commit 2ce54b0, in a copy of the work tree.

Unknown start
-------------

On the old RTL, ``+test=walk_race`` ended with ``BENCH FAIL walk race: no progress, 7 requests waiting``
at 4,523,184 ps. The trace below lists the first time each signal went from known to unknown (ps). The
ingress FIFO rows have no reset, and S1 takes the FIFO head row into S2 whether or not it is valid. Once
the last header had left, the head pointed at a row that had never been written.

.. code-block:: text

   802193 fifo_hdr[127:0]         x
   803102 s2_hdr[127:0]           x
   804920 u_miss.cam_hit[63:0]    0xxx
   805829 u_miss.cam_q[63:0]      0xxxx
   822191 u_miss.free_pick[63:0]  0x0
   823100 walk_return_free        x
   824009 u_s1.walk_credit[6:0]   x
   879458 fifo_pop                x
   880367 fifo_valid              x
   884003 u_miss.park_free[63:0]  111...10111x

The unknown key of the idle S4 reached the merge compare, and its match register ``cam_q``, a control
register, took the unknown match. The free pick skips a matched walk, so the free of a done walk, the
walk credit of S1 and through it the FIFO read pointer and the parking free map became unknown. This is a
real fault, not pessimism of the four-state simulation: with random power-up contents the same path holds
a done walk allocated while the engine is idle (finding BR-1 of the design review). Commit e989e47 mended
it at the cause, since ``cam_q`` now takes a match only with ``s4_valid``. On that RTL ``cam_hit`` still
goes unknown at 804,920 ps, but ``cam_q`` and every control register after it stay known and the run
passes. With the qualifier taken back (tests/cases/bench_merge_ungated.sed) walk_race fails again at
the same time, and faults and idle_replay fail too.

Random start
------------

The two-state bench build randomizes every register, but it gives a memory one random value in every
word (a probe of the three macro models showed equal words). The simulator's two-state mode draws each
word and register of the design on its own, so both were run. The first runs of the second kind failed
every run of the list with seed 3 on the miss unit's check ``(inv_match & done_vec & ~nonempty) == '0``,
and seeds 5, 8 and 12 on the IOTLB's checks, each at 455 ps, the first core edge, while every run ended
with BENCH PASS. The reset synchronizers power up at any value and the checks are held off by the core
reset alone, so on the first edges they judged random state. This is no fault of the design, so the
bench now switches the design checks off for the first six core edges of the power-up reset (commit
2fd0600). After it the miss unit's check still failed idle_replay on the old RTL at 9,229,532 ps.

Results
-------

Each cell gives the runs that passed. Four-state is one run from X (``make bench-unknown``). Random
registers is the two-state build with random registers and memories, seeds 1 to 3 (``make bench-random``).
Random words is the two-state mode with each word drawn, seeds 1 to 3 (``make bench-random-words``), and
seeds 4 to 12 were run once by hand as well. Zero start is the two-state build without random reset, as
sign-off runs it.

.. list-table::
   :header-rows: 1
   :widths: 24 16 12 14 14 12

   * - run
     - four-state, old RTL
     - four-state
     - random registers
     - random words
     - zero start
   * - workload
     - pass
     - pass
     - 3 of 3
     - 3 of 3 (12 of 12)
     - pass
   * - core_rate
     - pass
     - pass
     - 3 of 3
     - 3 of 3 (12 of 12)
     - pass
   * - random, seed 1
     - pass
     - pass
     - 3 of 3
     - 3 of 3 (12 of 12)
     - pass
   * - multibeat
     - pass
     - pass
     - 3 of 3
     - 3 of 3 (12 of 12)
     - pass
   * - tables_full
     - pass
     - pass
     - 3 of 3
     - 3 of 3 (12 of 12)
     - pass
   * - walk_race
     - fail, no progress
     - pass
     - 3 of 3
     - 3 of 3 (12 of 12)
     - pass
   * - invalidate
     - pass
     - pass
     - 3 of 3
     - 3 of 3 (12 of 12)
     - pass
   * - faults
     - fail, stale walk fault
     - pass
     - 3 of 3
     - 3 of 3 (12 of 12)
     - pass
   * - registers
     - pass
     - pass
     - 3 of 3
     - 3 of 3 (12 of 12)
     - pass
   * - resets
     - pass
     - pass
     - 3 of 3
     - 3 of 3 (12 of 12)
     - pass
   * - reset_random, seed 3
     - pass
     - pass
     - 3 of 3
     - 3 of 3 (12 of 12)
     - pass
   * - latency
     - pass
     - pass
     - 3 of 3
     - 3 of 3 (12 of 12)
     - pass
   * - idle_replay
     - fail, miss unit's check
     - pass
     - 3 of 3
     - 3 of 3 (12 of 12)
     - pass

A run passes only with exit 0, a BENCH PASS line, and neither a BENCH FAIL line nor an error report,
because the old walk_race failed with exit 0. Each target fails when any run fails. ``make
bench-unknown`` also runs walk_race on the case copy and needs it to fail, and ``make bench-random-case``
runs the list on a two-state build of the case copy and needs idle_replay to fail. Both were seen to do
so (idle_replay and faults failed in the two-state build), and ``make bench-unknown`` with the case copy
as its RTL failed with 10 passed and 3 failed.

Not run
-------

The random words column is from the bench of commit 2fd0600, every seed over the whole list. Sign-off's bench with coverage and mutants was not run on the bench of
commit 2fd0600. No netlist was simulated in this run, and no seed beyond 3 was run in the two-state build.
The targets are not part of ``make ci``.

Correction: sign-off's gate-level simulation runs every run of the bench list on the synthesized and on the
final netlist from three random starts and from all ones. In r10, on the RTL of commit e989e47, each of the
12 runs passed on both netlists from all four starts. Only the four-state unknown start has not been run on
a netlist.
