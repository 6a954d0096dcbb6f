r14: the S4 walk match at the marking step
==========================================

The sign-off bench of the 1.2 GHz grade failed one run on the RTL of commit b4a9e19 (design review, finding
BR-2)::

    signoff run signoff/helmsley_p2p_g12.toml -j 4 --only lock,design,bench
    FAIL  bench        16 of 17 items passed, 58 s
    invalidation kind 2 target 0 delay 14 at 5705 ns
    [5882000] %Error: p2p_miss.sv:819: Assertion failed in p2p_tb.dut.u_miss: 'assert' failed.

The RTL of release 1.1 (commit d72c08a), which differs only in the egress, failed the same run in a build of
the same bench at 5,877,000 ps, and passed it at 909.1 ps.

The assertion says that no done walk with an empty list matches an invalidation at its marking step. A
copy of the RTL with prints in the build folder gave the cycles below, counted from the first drain cycle
D of the command. Walk 0 holds the 22 parked headers of the page being replayed, and the command covers
its slot.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - cycle
     - command
     - walk 0
   * - D - 2
     - idle
     - last pop (the 22nd header)
   * - D - 1
     - idle
     - done, list empty, drain count out; a replay of walk 0 in S4 sets its match, so no free is picked
   * - D to D + 2
     - drain 5 to 3
     - the last three replays pass S4, each setting the match again
   * - D + 3
     - drain 2, key loaded
     - S4 empty, the match of the last replay still skips walk 0 in the free pick
   * - D + 4
     - drain 1, compare
     - match clear, walk 0 picked
   * - D + 5
     - mark
     - walk 0 matches while done with an empty list, and the assertion fails; it is freed at this edge

The match register and the S4 free block took every valid header, replays and hits included, although
neither ever merges. The walk's own replays therefore held it for five cycles after its list emptied. The
pipeline model compares and holds only for a miss, and the argument of the protocol models' decided rule
relies on that. The bench seed (``+seed=``) moves the alignment, and with seeds 1 to 20 the old RTL failed
at both periods. ``+verilator+seed+N`` alone leaves the bench's stimulus as it is, so 20 such runs are
one run.

Commit 326a81b adds ``s4_miss`` to the ACL stage (a header that will park at S5) and qualifies the match
register and the S4 free block with it. The bad case of ``make bench-random-case`` takes the new qualifier
back. The RTL's branch that marks such a walk stale at the mark is kept, and stays the one uncovered branch
of the miss unit.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - run
     - b4a9e19
     - 326a81b
   * - sign-off bench, 1.2 GHz
     - 16 of 17
     - 17 of 17
   * - sign-off bench, 1.1 GHz
     - not run
     - 17 of 17
   * - idle_replay, ``+seed=`` 1 to 20, 833.3 ps
     - 15 pass, 5 fail
     - 20 pass
   * - idle_replay, ``+seed=`` 1 to 20, 909.1 ps
     - 14 pass, 6 fail
     - 20 pass
   * - idle_replay, ``+verilator+seed+`` 1 to 20, 833.3 ps
     - 0 pass, 20 fail
     - 20 pass
   * - idle_replay, ``+verilator+seed+`` 1 to 20, 909.1 ps
     - 20 pass
     - 20 pass
   * - coverage, lines and branches
     - 99.481 % and 98.698 %
     - 99.481 % and 98.698 %
   * - mutants, all and control
     - 27 of 30 and 16 of 20
     - 27 of 30 and 16 of 20

Every failure of the old RTL is the same assertion. The mutant survivors are the same seven on both
(8, 13, 24, 93, 95, 108 and 109), and the uncovered lines and branches are the same. On commit 326a81b
``make latency latency-case`` and ``make unit`` at both grades, ``make bench-random bench-random-case`` and
``make bench-unknown`` with ``GRADE=helmsley_p2p_g12``, and ``make model`` passed::

    PASS latency: at most 9 core cycles, core_clk 909 ps
    PASS latency: at most 9 core cycles, core_clk 833 ps
    bad case shown: FAIL latency: max 10 core cycles above the limit of 9
    unit: 13 passed, 0 failed
    bench: 45 passed, 0 failed
    bad case shown: FAIL idle_replay: exit 1
    bench: 15 passed, 0 failed
    bench cases: 3 shown, 0 failed
    pipeline:   3040980 states, 56921400 rules fired in 240s.

The models were not changed, since the RTL now follows the pipeline model. The flow was not run on the new
RTL, so its timing at 1.2 GHz is not measured. The qualifier is a few gates on registers beside the wide
compare of the match register.
