r28: whole sign-off of the 1.2 GHz grade after the interface repairs
====================================================================

The 1.2 GHz grade was laid out again from commit ab7ed7c, the commit of r27, at 833.3 ps, and signed off
in full. RTL, constraints and flow are those of r27 (runs/r27_g11_repair.rst); only the period differs.
Synthesis gives 89,964 cells against 89,769 for release 1.3.

First run
---------

``make signoff GRADE=helmsley_p2p_g12 SIGNOFF_CORES=4`` ran beside a CI run, the partial sign-off of the
1.1 GHz bench and two seed sweeps. It ended ``SIGNOFF FAIL helmsley_p2p_g12: 24 passed; failed: clocks,
sdc, constrained, exceptions``. Each of the four failed with the same item::

    run | openroad had not finished after 60 minutes (patience = 3 triples every time-out);
          see .../timing/func/SS/audit.log

All four read the constraint audit of func at SS, a timer session on one thread. In r27 the same session
took 59 min 40 s, also beside other runs. The sign-off configuration of both grades now sets ``patience =
2`` (commit 6d17f86), which doubles every tool's time-out and changes no check. The other 24 checks
passed, and the own checks that followed on the same layout passed.

Second run
----------

``signoff run signoff/helmsley_p2p_g12.toml -j 4 --record --out build/signoff/helmsley_p2p_g12`` on the same
layout, with commit 6d17f86's configuration and nothing else running for most of it::

    PASS  crossings    7 of 7 items passed, 636 s
    PASS  equiv        6 of 6 items passed, 1089 s
    PASS  bench        17 of 17 items passed, 1962 s
    PASS  slack        36 of 36 items passed, 2254 s
    PASS  coverage     3 of 3 items passed, 2274 s
    PASS  gatesim      24 of 24 items passed, 3600 s
    PASS  drc          3 of 3 items passed, 5289 s
    PASS  mutants      2 of 2 items passed, 5984 s
    PASS  exceptions   3 of 3 items passed, 6078 s
    PASS  constrained  19 of 19 items passed, 6090 s
    SIGNOFF PASS helmsley_p2p_g12: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Slack lines of the report (excerpt)::

    setup/func/SS : 0.028931 ns (at least 0), xb_ready to u_egress.u_skid_gate.u_icg/ENA
    setup/func/FF : 0.14278 ns (at least 0), xb_ready to u_egress.u_skid_gate.u_icg/ENA
    hold/func/FF : 0.010032 ns (at least 0), u_sb.g_row[4].header_row[5]$_DFF_P_/QN to u_sb.g_row[5].header_row[5]$_DFF_P_/SI
    setup/shift/SS : 0.16657 ns (at least 0), scan_en to u_payload.g_link[130].u_next_gate.u_icg/SE

The grade's 17 rows of runs/signoff.csv are this run's.

.. list-table::
   :header-rows: 1
   :widths: 46 20 20 14

   * - figure (sign-off report unless named)
     - r24 (8a93456)
     - r28 (ab7ed7c)
     - change
   * - worst setup, func SS, TT, FF (ps)
     - +5.2, +87.3, +128.6
     - +28.9, +103.3, +142.8
     - +23.7 at SS
   * - worst setup, shift SS, TT, FF (ps)
     - +99.1, +304.3, +420.7
     - +166.6, +371.6, +488.3
     - +67.5 at SS
   * - worst hold, func SS, TT, FF (ps)
     - +28.6, +18.2, +9.6
     - +29.2, +17.9, +10.0
     - +0.4 at FF
   * - placed cells (spares)
     - 109,415 (1,575)
     - 109,347 (1,638)
     - -68
   * - cell area (um2)
     - 21,561.2
     - 21,473.0
     - -88.2
   * - hold buffers, own cell check
     - 2.38% (513.8 um2, 6,039)
     - 2.62% (563.6 um2, 6,855)
     - +816 buffers
   * - SLVT cells, own cell check
     - 5.9%
     - 7.2%
     - +1.3 points
   * - spare groups (grid, CSR, access check)
     - 75 (63, 8, 4)
     - 78 (62, 8, 8)
     - +3
   * - utilization of the L, own floorplan check
     - 65.9%
     - 65.9%
     -
   * - skew and insertion at SS, own clock check (ps)
     - core 40.7 / 337.8, cfg 17.2 / 326.9, pcie 17.9 / 251.5, scan 40.7 / 369.8
     - core 24.8 / 301.0, cfg 12.7 / 298.0, pcie 14.0 / 215.5, scan 24.8 / 322.3
     -
   * - static IR drop
     - 1.42%, 9.92 mV
     - 1.42%, 9.92 mV
     -
   * - power at TT (clock)
     - 259.4 mW (11.2)
     - 259.5 mW (11.3)
     -
   * - wire length
     - 994,594 um
     - 974,680 um
     - -2.0%
   * - coverage, lines and branches; mutants
     - 99.5%, 98.7%; 28/30, 16/20
     - 99.5%, 98.7%; 27/30, 16/20
     -
   * - routed hold guard, flow against sign-off at FF (``make hold-guard``)
     - +5.19 ps
     - +3.76 ps
     -
   * - bench: hit latency, line and engine rate, cycles
     - 12, 100, 100, 8,902
     - 13, 100, 100, 8,868
     -

The thinnest path of r24, ``xb_ready`` to the port register's clock gate (+5.2 ps at SS), is gone: the
worst setup at every corner is now ``xb_ready`` to the skid entry's clock gate, +28.9 ps at SS, and
``scan_clk`` insertion at SS fell from 369.8 to 322.3 ps. Why the trees came out shorter was not traced.
The bench's hit-latency figure is 13 cycles where r24 recorded 12 (12 at 1.1 GHz in r27); it was not
traced beyond the core logic's release two cycles later. ``make latency GRADE=helmsley_p2p_g12`` measures
the bound of the specification: 9 cycles on each of the 16 hits of ``+test=latency`` and the 7 of
``+test=workload`` that it follows at 833.3 ps.

The mutant check counts 27 of 30 and 16 of 20. Mutant 11 of the new draw is caught by the reset monitor's
``cfg_phase`` check (commit 9cbabc5), but mutant 25, the enable of payload link 195's next-pointer clock gate
inverted, survives: ``+test=resets`` catches it at 909.09 ps (r27 and ``make function``) and not at
833.3 ps. It has no better test yet, and the cause was not traced.

The own checks passed: 16 chains shift 96 bits each; the four-state reset check passed at 833.3 ps
(``axi_arready`` rises at 239.2 ns) and its bad cases failed; the clock, cell, floorplan, spare and route
checks passed, and the hold guard measured 4 ps (+3.757) against the set 6 ps.

The hand-off views were built from this layout and read back by ``make check-handoff``: every check passed,
and the four bad views failed as they must. The SS model's clock-to-output is within 0.52 ps of flat timing
at every output, so the ``pcie_clk`` outputs that r24's views missed by up to 1.47 ps now pass.

.. image:: r28_layout.png
   :width: 360
   :alt: routed 1.2 GHz layout of r28

.. image:: r28_spares.png
   :width: 360
   :alt: placement of r28 with the spare groups marked, green on the grid, yellow over the CSR unit, cyan over the access check

Not checked here: a release run from a clean clone of the commit (``--release``).
