r17: release 1.2
================

Release 1.2 of the 1.2 GHz grade is commit be90c03. It holds the RTL of r15 and r16, and the flow changes
made after them: the port register gate is set before the tree (2f5c380), every port buffer is kept
through the repairs, with ``xb_ready``'s a BUFx12f in SLVT, and the routed hold guard is 11 ps (e1abab3).

1.2 GHz grade
-------------

``make -j 4 signoff GRADE=helmsley_p2p_g12 SIGNOFF_FLAGS=--release SIGNOFF_CORES=8`` ran from a clean
clone of be90c03 into an empty build folder, and took 90 min 38 s with the flow and the own checks.
Sign-off ran for 72 minutes and ended::

    SIGNOFF PASS helmsley_p2p_g12: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared 19 figures with r15's rows of runs/signoff.csv and found each within 2%.
Check lines of the run (excerpt)::

    PASS  bench        17 of 17 items passed, 130 s
    PASS  electrical   13 of 13 items passed, 909 s
    PASS  slack        36 of 36 items passed, 920 s
    PASS  gatesim      24 of 24 items passed, 1182 s
    PASS  drc          3 of 3 items passed, 1869 s
    PASS  mutants      2 of 2 items passed, 2122 s
    PASS  sdc          24 of 24 items passed, 4293 s
    PASS  constrained  19 of 19 items passed, 4294 s
    PASS  record       19 of 19 items passed, 0 s

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - figure (sign-off report unless named)
     - r12, 1.1 GHz (7e0dc88)
     - r15, 1.2 GHz (c8616e8)
     - r17, 1.2 GHz (be90c03)
   * - worst setup, func SS, TT, FF (ps)
     - +32.9, +109.6, +149.4
     - +21.0, +100.8, +140.7
     - +6.8, +90.2, +134.7
   * - worst setup, shift SS, TT, FF (ps)
     - +411.3, +543.3, +593.9
     - +96.6, +307.6, +417.9
     - +119.7, +326.9, +438.3
   * - worst hold, func SS, TT, FF (ps)
     - +25.2, +16.3, +9.8
     - +24.8, +18.6, +12.3
     - +30.9, +23.1, +14.4
   * - worst hold, shift SS, TT, FF (ps)
     - +24.4, +13.5, +7.6
     - +24.8, +18.6, +12.3
     - +30.9, +23.1, +14.4
   * - placed cells, cell area (um2)
     - 105,726, 20,948
     - 110,528, 21,605
     - 110,558, 21,551
   * - wire length (um)
     - 951,973
     - 996,767
     - 982,731
   * - power at TT, SRAMs (mW, estimate)
     - 245.7, 212.0
     - 258.9, 223.8
     - 258.7, 223.8
   * - static IR drop (estimate)
     - 1.34%
     - 1.42%
     - 1.42%, 9.92 mV
   * - coverage; mutants caught
     - 99.7%, 98.9%; 28 of 30, 17 of 20
     - 99.5%, 98.7%; 27 of 30, 16 of 20
     - 99.5%, 98.7%; 27 of 30, 16 of 20

The worst func setup at every corner ends at the skid entry's clock gate enable, reached from ``xb_ready``
through the kept port buffer: +6.8 ps at SS, the thinnest margin of the grade. The own checks that followed passed: 16 scan chains shift, the reset check passes at 833.30 ps and fails at
909.09 ps as it must, SLVT is 7.4% of 110,558 cells, hold buffers 3.39% of the cell area (731.0 um2, 9,068
buffers), the L is 65.5% full at placement, the router left no violation, and the hold guard measured
+4.62 ps at most, under 11 ps. The clock check at SS gave core_clk insertion 332.1 ps and skew 34.6 ps,
cfg_clk 322.7 and 24.6 ps, pcie_clk 251.1 and 23.9 ps, and ``scan_clk`` in shift 354.1 and 34.6 ps. The
hand-off views, built from the same layout, were read back and passed, with their three bad views failing
(doc/integration.rst, Hand-off note).

The layout that the current commit builds for the 1.2 GHz grade (c7866a2) was checked byte for byte
against this run's final DEF and netlist, and is the same.

A first release run, of commit 7b49a10, was stopped after its electrical check had failed: a func repair
had taken out the buffer of ``xb_ready``, which sign-off requires between every port and its logic. That
run's other checks had passed up to then (bench, coverage, crossings, grid, placement, slack, corners).

1.1 GHz grade
-------------

The 1.1 GHz grade has no release run at 1.2. At be90c03 its flow stopped on the final report's SRAM hold
check: ``u_s1.s2_beat_data[248]`` to ``u_payload.g_bank[0].g_slice[3]`` ``wdata_in[56]`` read 3.0 ps under
the 19 ps margin at FF, and the routed repair's buffers there did not route, with the guard at 9, 10 or
11 ps alike. Commit 9d15d14 keeps the port buffers for the 1.2 GHz grade only and lets the routed repair run
again while an end misses; the 1.2 GHz layout it builds is the released one, byte for byte.

On the 1.1 GHz layout of c7866a2 the flow passed, with SRAM hold 3.1 ps over the margin, and so did the
own checks: 16 scan chains, the reset check at 909.09 ps, SLVT 4.1% of 107,991 cells, hold buffers 3.04%
(7,944), 65.4% of the L, core_clk insertion 340.3 ps and skew 38.6 ps at SS, ``scan_clk`` 362.1 and 38.6
ps, and a hold guard measure of +8.59 ps at most. A partial sign-off of that layout, every check but the
timing audit, coverage, mutants, gate-level simulation, macros, grid, DRC and LVS, ended::

    SIGNOFF FAIL helmsley_p2p (not signed off): 14 passed; failed: crossings

Its slack check passed with setup +54.5, +150.0 and +196.1 ps and hold +32.7, +25.1 and +14.8 ps in func
at SS, TT and FF. The crossings check failed one entry::

    fail other/u_ingress.g_row[*].data_q: u_ingress.g_row[*].hdr_q: matches no crossing that an earlier
    entry has not taken

The ``[[crossing]]`` entry for ``scan_out`` names the ingress data and header rows that end scan chains.
Stitching by location put no chain's end on a header row in this layout, so half of the entry matches
nothing. The entry is not changed here, because the 1.2 GHz grade's configuration shares it and was
released with it; the 1.1 GHz grade's whole sign-off at this RTL stays open.
