r10: clock roots in SLVT, hand-off constraints per corner, whole sign-off from a clean checkout
===============================================================================================

This run signs off the RTL of commit e989e47 (finding BR-1) with the SRAM hold margin of r09, on the
frozen 252.72 um outline. It is the whole sign-off of that RTL from a clean checkout, and its layout is
the one handed off.

Before the run
--------------

With the clock check extended to the typical corner, ``make clock-check`` on the layout of commit d56f15c
(r09) failed one target: scan_clk's insertion in shift at SS was 385.6 ps at ``u_payload.rd_bank``
against 380 ps, with 13,080 sinks above 370 ps. r06 had read 368.2 ps there on its own layout. In shift
scan_clk passes a BUFx16f trunk buffer (about 23 ps at SS) ahead of the root mux that ``core_clk`` enters
directly, and every register of the tree was late by about the same amount, so the fix had to be common
to every sink. The cells between each clock port and the first branch of its tree (the scan_clk trunk
buffer, the two AO22 root muxes and the root buffers behind them, 7 cells) took their SLVT twins by an ECO
on the routed design (flow/clock_roots.tcl, sourced by the finish stage; commit e7eee98). The twins have
the same footprint and pins, so no wire moved. On the same routed design:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - figure (source)
     - before
     - after
     - change
   * - scan_clk insertion, shift SS (clock check)
     - 385.6
     - 353.3
     - -32.3
   * - core_clk insertion, func SS (clock check)
     - 358.3
     - 329.1
     - -29.2
   * - pcie_clk insertion, func SS (clock check)
     - 273.7
     - 244.9
     - -28.8
   * - worst setup, func SS (sign-off ``--only slack``)
     - +1.3
     - +6.3
     - +5.0
   * - worst hold, FF (sign-off ``--only slack``)
     - +3.9
     - +3.9
     - 0

Skew did not change in any domain, since each tree gained the same time at every sink. The read-back of
the hand-off views on this layout then found setup at SS 1.14 ps and hold in shift at FF 1.07 ps above
the flow's own final slack, over its 1 ps tolerance. The hand-off SDC of each mode had chosen the
register nearest the mean clock arrival in one session with all three corners loaded, where sign-off and
the flow choose it for each corner alone. The hand-off now writes one SDC a mode and corner (commit
50ed9c0), and the read-back agreed within 0.90 ps everywhere.

The GDS merge no longer writes the notch's placement blockage, which the DEF reader had drawn on layer
31/0, outside the kit's layer table (commit 3253d1f). The GDS of r06 carried that shape too.

Whole sign-off
--------------

``make -j 4 signoff SIGNOFF_CORES=8`` ran in a clean clone of commit 50ed9c0 with an empty build folder.
Its final DEF and netlist are byte for byte those of the layout above, built in the working copy. The
flow took 6 min 45 s from RTL to GDS. The clone's first ``make signoff`` was started with
``--release`` and ``--record`` together, which the sign-off command refused before any check ran
(``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``). The
run recorded here is the second ``make signoff`` in the same clone, which rebuilt nothing. Sign-off ran for
71 minutes (``signoff run signoff/helmsley_p2p.toml -j 8 --record``) and ended::

    SIGNOFF PASS helmsley_p2p: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its check lines (excerpt of the run's output, in the order the checks ended)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 41 s
    PASS  placement    4 of 4 items passed, 56 s
    PASS  structure    7 of 7 items passed, 81 s
    PASS  design       14 of 14 items passed, 108 s
    PASS  bench        17 of 17 items passed, 130 s
    PASS  grid         7 of 7 items passed, 168 s
    PASS  crossings    7 of 7 items passed, 270 s
    PASS  coverage     3 of 3 items passed, 287 s
    PASS  equiv        6 of 6 items passed, 598 s
    PASS  lvs          7 of 7 items passed, 601 s
    PASS  macros       15 of 15 items passed, 624 s
    PASS  rtl          6 of 6 items passed, 726 s
    PASS  electrical   13 of 13 items passed, 958 s
    PASS  parasitics   3 of 3 items passed, 966 s
    PASS  corners      11 of 11 items passed, 968 s
    PASS  slack        36 of 36 items passed, 972 s
    PASS  power        4 of 4 items passed, 1206 s
    PASS  gatesim      24 of 24 items passed, 1254 s
    PASS  ir           2 of 2 items passed, 1572 s
    PASS  routing      6 of 6 items passed, 1580 s
    PASS  drc          3 of 3 items passed, 2131 s
    PASS  mutants      2 of 2 items passed, 2310 s
    PASS  exceptions   3 of 3 items passed, 4281 s
    PASS  constrained  19 of 19 items passed, 4282 s
    PASS  clocks       16 of 16 items passed, 4282 s
    PASS  sdc          24 of 24 items passed, 4284 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared

It wrote runs/signoff.csv (commit 6b29fa5). Before and after against r06, the last whole run:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - figure (sign-off report unless named)
     - r06 (8cab9c7)
     - r10 (50ed9c0)
     - change
   * - worst setup, func SS (ps, estimate: ``xb_ready`` to a payload ``ren_in``)
     - +16.9
     - +6.3
     - -10.6
   * - worst setup, func TT and FF (ps, estimate, same path)
     - +103.9, +150.2
     - +97.4, +145.2
     - -6.5, -5.0
   * - worst setup, shift SS (ps, ``cfg_rst_n`` to its first synchronizer stage)
     - +861.8
     - +859.6
     - -2.2
   * - worst hold, SS and TT, both modes (ps)
     - +19.3, +12.2
     - +20.5, +12.9
     - +1.2, +0.7
   * - worst hold, FF, both modes (ps)
     - +2.8 (SRAM ``wdata_in``, estimate)
     - +3.9 (scoreboard row to row, scan input)
     - +1.1
   * - synthesized cells, registers
     - 87,859, 36,239
     - 87,996, 36,239
     - +137, 0
   * - placed cells, cell area (um2)
     - 102,681, 20,579
     - 104,793, 20,829
     - +2,112, +250
   * - die, core (um2)
     - 63,867, 62,780
     - 63,867, 62,780
     - 0
   * - IR drop, VDD and VSS (estimate)
     - 1.27%, 1.34%
     - 1.27%, 1.34%
     - 0
   * - power, typical, sign-off workload (mW, estimate)
     - 244.6
     - 244.8
     - +0.2
   * - clock skew, clock slew, port skew (sign-off's own reading, ps)
     - 22.9, 34.7, 11.6
     - 35.5, 35.0, 17.4
     - +12.6, +0.3, +5.8
   * - wire length (um), router violations, DRC violations
     - 945,367, 0, 0
     - 953,503, 0, 0
     - +8,136
   * - coverage, lines and branches
     - 99.7%, 98.9%
     - 99.7%, 98.9%
     - 0
   * - mutants, all and control
     - 26 of 30, 15 of 20
     - 28 of 30, 17 of 20
     - +2, +2
   * - bench line rate, engine rate, hit latency (port to port)
     - 100.02%, 100.00%, 12 cycles
     - 100.02%, 100.00%, 12 cycles
     - 0
   * - hold buffers (cell check)
     - 1.55% (318.0 um2, 4,056)
     - 2.37% (494.7 um2, 5,731)
     - +0.82 points
   * - SLVT cells (cell check)
     - 4.6% of 102,681
     - 7.3% of 104,793
     - +2.7 points

Every timing figure that touches an SRAM is an estimate, since the kit gives the SRAM views at the typical
corner only; sign-off says so in its slack notes. The hold buffers grew with the 19 ps SRAM hold margin
(r09), and the setup that the margin's buffers took from ``xb_ready`` to ``ren_in`` is partly back from the
faster clock roots. The survivors of the mutant draw are the five that doc/design_review.rst (Surviving
mutants) discusses: IOTLB sweep bit 8, the counter upper-half flags 13, 93 and 108, and scoreboard row
50's verdict gate 95.

Power and IR drop rest on the SRAMs' typical-only Liberty views as well, and sign-off adds the limits'
3 mW to each SRAM's own Liberty power. The 26 SRAMs draw 212.0 mW of the 244.8 mW, 134.0 mW from their
Liberty views and 78.0 mW from the 3 mW added to each, about 8.15 mW an SRAM (``macro_power_mw`` and
power/instances.tsv of this run's report). The IR drop is computed at that power.

Hit latency
-----------

The bench's ``FIGURE hit_latency_cycles`` is counted at the ports, from the ``rp_`` transfer of a header to
its first cycle on ``xb_``, so it includes the ingress registers and the FIFO's pointer synchronizers.
Sign-off took 12 cycles from the workload run and 12 to 13 from ``+test=latency``. The specification's
measure, from the ingress FIFO read to the egress port register without contention, lies inside the block,
where the bench may not reach. The RTL's hit check covers it. On an idle engine it follows a header from
its FIFO read and fails unless the header is on ``xb_`` in the ninth cycle after the read, and it lets the
header go on a miss, a fault or ``xb_ready`` low. Sign-off's bench compiles the check, and no bench run
of r10 failed it.

The specification's measure was taken after the record by ``make latency`` on commit eb434a9, whose RTL,
bench and bench list are those of r10. The target builds the sign-off bench with a monitor bound into the
design and runs ``+test=latency`` and the workload run. The monitor follows each header by its scoreboard
entry from its FIFO read to its first cycle on ``xb_``. A hit counts as without contention when no other
header was inside at its read and ``xb_ready`` stayed high, and the target fails if such a hit takes more
than 9 core cycles, if there is none, or if the run fails.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - run
     - hits without contention
     - FIFO read to port register (core cycles)
   * - ``+test=latency``
     - 16
     - 9 on each
   * - ``+test=workload``
     - 7
     - 9 on each, and 9 on each of the 1,228 hits with contention

The other headers (8 in ``+test=latency``, 32 in the workload run) were misses and are not counted. The
bad case, ``make latency-case``, adds a register before the egress start in a copy of the RTL. The
monitor then counts 10 cycles on each of the 16 hits and the target fails on its limit, as the RTL's hit
check does. Both targets run in ``make ci``.

``make -C tests/unit/top_smoke run`` counts the same checks in its own traffic and gave 5, all held. The
limit of 9 cycles is met on every hit measured.

Own checks
----------

``make signoff`` then ran the project's own checks on the same layout, each with its bad case seen to
fail.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift (``make scan-shift``)
     - all 16 chains shift a pattern through 2,264 or 2,265 registers
   * - four-state reset (``make reset-check``)
     - no control output unknown after reset, 14 outputs and the start-up sweep
   * - clock skew and insertion, func (SS, TT, FF)
     - core_clk 41.3 and 329.1, 33.0 and 254.6, 33.3 and 215.2 ps; cfg_clk 13.3 and 319.9, 10.9 and
       242.6, 10.8 and 200.6 ps; pcie_clk 18.6 and 244.9, 17.4 and 185.8, 19.5 and 155.1 ps
   * - scan_clk skew and insertion in shift (SS, TT, FF)
     - 41.3 and 353.3, 33.0 and 272.4, 33.3 and 229.8 ps, over 36,285 sinks (44 macro clock pins)
   * - cell mix (``make cell-check``)
     - SLVT 7.3% of 104,793 cells; hold buffers 2.37% of cell area (494.7 um2, 5,731 buffers)
   * - router and slack gate (``make check-route``)
     - 0 router violations; the flow's slack positive in both modes at SS and FF (setup +10.7 ps at SS in
       func, hold +5.9 ps at FF)
   * - floorplan and scan (``make check-floorplan``)
     - utilization of the L 64.8% at placement (30,492 um2 of cells and macros in 47,085 um2 of rows);
       16 of 16 chains complete over 36,226 scan registers

The target took 79 min 52 s (rc 0), on top of the 6 min 45 s of the flow in the first invocation.

Hand-off views
--------------

``make -j 4 handoff final-slack check-handoff`` in the same clone built the views from this layout and read
them back (doc/integration.rst, Hand-off note). The read-back passed every check, each bad view failed
as it must, and the flow's final slack and the views agree within 0.90 ps in every mode and corner. Its
lines are identical to those of the read-back of the same layout in the working copy.
