r29 and r30: release runs of both grades with the payload-link bench
====================================================================

Commit 5bf005f is the RTL and layouts of r27 and r28 (commit ab7ed7c) with a bench that catches mutant 25
at both periods: a last phase of ``+test=tables_full`` and the extra run ``+test=payload_links`` (design
review, Surviving mutants). Each grade was built from a clean clone of that commit into an empty build
folder (``make gds``, with ``GRADE=helmsley_p2p_g12`` for r30; both flows side by side, 11 min 29 s and 11
min 24 s) and signed off with ``--release`` (``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=8``), one
sign-off at a time, each followed by the project's own checks in the same target.

Layouts
-------

Both release layouts equal those that r27 and r28 signed off, byte for byte (final DEF md5
2d4a779ba3e958d87b1683e503df0133 at 1.1 GHz and a739f92e195dce2bd661845050aab944 at 1.2 GHz).

Verdicts
--------

r29, 1.1 GHz, sign-off 101 minutes, bounded by the constraint audit of both modes at SS (the checks
clocks, sdc, constrained and exceptions ended after 6,020 to 6,032 s)::

    PASS  gatesim      24 of 24 items passed, 2152 s
    PASS  mutants      2 of 2 items passed, 3508 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS helmsley_p2p: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check did not run: the clone stood in a folder with no copy of the specification's lock beside
it, and the sign-off command reports that case as not applicable, with nothing compared. ``signoff run --only lock`` in the same clone, with the lock then beside it, passed 2 of 2
(build/signoff/helmsley_p2p_lock); r30's clone had the lock beside it from the start. The 1.1 GHz release
verdict therefore stands without the lock check in the same run.

98 of the 101 figures equal r27's. The three that differ come from the bench: the longest run's cycles
(20,168 to 20,916, the new phase of ``tables_full``), the RTL simulation time, and the mutants (90.0 to
93.3%, 27 to 28 of 30 over all modules, control logic 16 of 20 in both; r27's whole run counted before the
reset monitor's ``cfg_phase`` check, commit 9cbabc5). The 17 recorded rows of runs/signoff.csv equal r29's
figures.

The own checks that followed passed: the four-state reset at 909.09 ps, 16 chains shifted, the clock trees
(SS core 29.9 / 326.5 ps, cfg 13.4 / 323.0, pcie 17.2 / 231.3, scan 29.9 / 349.7), SLVT 3.5% and hold
buffers 2.77% (598.3 um2), 1,638 of 1,638 spares at master, site and orientation, utilization of the L
66.0%, the router and slack gate, and the hold guard (+4.34 ps at most, guard 6 ps); each with its bad case
failing. The target took 119 min 40 s.

r30, 1.2 GHz, sign-off 102 minutes, started when r29's sign-off had ended, beside r29's own checks; the
constraint audit again bounded it (exceptions ended after 6,089 s). A first start was stopped within a
minute, to place the lock beside the clone, and the run started again in an emptied sign-off folder::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 3192 s
    PASS  exceptions   3 of 3 items passed, 6089 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS helmsley_p2p_g12: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

98 of the 101 figures equal r28's. The three that differ come from the bench: the longest run's cycles
(20,226 to 21,644), the RTL simulation time, and the mutants (90.0 to 93.3%, 27 to 28 of 30, mutant 25 now
caught in ``tables_full``; control logic 16 of 20 in both). The 17 recorded rows of runs/signoff.csv equal
r30's figures.

The own checks that followed passed: the four-state reset at 833.30 ps, 16 chains shifted, the clock trees
(SS core 24.8 / 301.0 ps, cfg 12.7 / 298.0, pcie 14.0 / 215.5, scan 24.8 / 322.3), SLVT 7.2% and hold
buffers 2.62% (563.6 um2), 1,638 of 1,638 spares at master, site and orientation at all 11 saved layouts,
utilization of the L 65.9%, the router and slack gate, and the hold guard (+3.76 ps at most, guard 6 ps);
each with its bad case failing. The target took 117 min 22 s.

Figures
-------

Sign-off's figures of the release runs (ps unless named):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - 1.1 GHz (r29)
     - 1.2 GHz (r30)
   * - setup, func SS, TT, FF
     - +38.4, +135.6, +188.9
     - +28.9, +103.3, +142.8
   * - setup, shift SS, TT, FF
     - +215.7, +429.9, +546.3
     - +166.6, +371.6, +488.3
   * - hold, func and shift, SS, TT, FF
     - +22.7, +17.9, +8.8
     - +29.2, +17.9, +10.0
   * - IR drop, power at TT
     - 1.34%, 246.3 mW
     - 1.42%, 259.5 mW
   * - placed cells, of them spares
     - 109,438, 1,638
     - 109,347, 1,638
   * - coverage, lines and branches; mutants
     - 99.5%, 98.7%; 28/30, 16/20
     - 99.5%, 98.7%; 28/30, 16/20
   * - longest bench run, core cycles
     - 20,916
     - 21,644

Bench hit-latency figure
------------------------

r28 gave ``hit_latency_cycles`` 13 at 833.3 ps where r24 had given 12, and it was not traced then. The
figure is the worst of 16 port-to-port samples of ``+test=latency``, whose ``pcie_clk`` phase follows the
stimulus stream. The RTL of e977544 and that of 5bf005f, each under the bench of 5bf005f, ran the run with
bench seeds 1 to 40 at both periods (Verilator, scratch builds not kept):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - RTL
     - 833.3 ps, seeds giving 12 / 13
     - 909.09 ps, seeds giving 12 / 13
   * - e977544 (release 1.3)
     - 4 / 36
     - 8 / 32
   * - 5bf005f
     - 1 / 39
     - 8 / 32

Both RTLs give 12 or 13 by seed at both periods, as the interface specification (Throughput and latency)
says ("12 to 13 in ``+test=latency``, depending on the phase of ``pcie_clk``"), so the change from 12 to 13 is
the bench's sampling and not a longer path. ``make latency`` measures the specification's nine cycles from
the FIFO read on both grades.

Not run
-------

The hand-off views were not built again in the release clones; they come from the working builds of
commit ab7ed7c, whose layouts are the same (r27, r28). ``make eco-trial`` was not run.
