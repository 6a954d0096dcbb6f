r19 and r20: release 1.2 of both grades
========================================

Release 1.2 is commit ea5aedb for both speed grades. It holds the RTL of r15 to r18, the crossings entry of
62d854f and r18's rows of runs/signoff.csv for the 1.1 GHz grade. Each grade's release run started from a
clean clone of ea5aedb into an empty build folder, with two make invocations in the same clone: ``make -j
4 gds GRADE=...`` for the flow, then ``make -j 4 signoff GRADE=... SIGNOFF_FLAGS=--release
SIGNOFF_CORES=8`` for sign-off and the own checks. The two flows ran side by side, and the two sign-offs
one after the other.

r19, 1.1 GHz grade
------------------

The flow took 6 min 19 s and sign-off with the own checks 64 min 36 s, rc 0 (72 min 48 s from the clone
to the end). Sign-off ended::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS helmsley_p2p: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The report says release true and lists nothing as not run. The record check compared 19 figures with
r18's rows and found each within 2%. Of the report's 101 figures, 100 equal r18's, and only the RTL
simulation's wall time differs, since the release clone built r18's layout byte for byte (final DEF,
final netlist and database). Check lines (excerpt)::

    PASS  bench        17 of 17 items passed, 127 s
    PASS  crossings    7 of 7 items passed, 206 s
    PASS  equiv        6 of 6 items passed, 494 s
    PASS  slack        36 of 36 items passed, 741 s
    PASS  gatesim      24 of 24 items passed, 1176 s
    PASS  drc          3 of 3 items passed, 1662 s
    PASS  mutants      2 of 2 items passed, 1860 s
    PASS  sdc          24 of 24 items passed, 3335 s
    PASS  constrained  19 of 19 items passed, 3336 s

The own checks printed r18's lines::

    RESET CHECK PASS: 14 outputs and the sweep
    SCAN SHIFT PASS: 16 chains
    PASS cells slvt_share: 4.1% of 107991 cells (limit 28%)
    PASS cells hold_buffer_area: 3.04% of cell area (645.5 of 21262.5 um2, 7944 buffers, limit 7%)
    PASS router: 0 violations
    PASS clock func slow core_clk skew: 38.6 ps from 301.7 ps at scan_lockup_14/CLK (limit 60 ps)
    PASS clock shift slow scan_clk insertion: 362.1 ps at u_sb.g_row[30].header_row[85]$_DFF_P_/CLK (limit 380 ps, 36941 sinks, 44 of them macro pins)
    utilization of the L: 65.4% (30774 um2 of cells and macros in 47085 um2)
    measured guard 9 ps (largest difference +8.594 ps rounded up), set routed_hold_guard 11 ps

Its figures are r18's (runs/r18_g11_signoff.rst, with the comparison against r12).

r20, 1.2 GHz grade
------------------

The flow took 8 min 6 s, beside r19's, and sign-off with the own checks 68 min 16 s, rc 0. Sign-off
waited for r19's to end, so the clone's wall time (139 min) is not the run's. It ended::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS helmsley_p2p_g12: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The report says release true and lists nothing as not run. The final DEF and netlist are byte for byte
those of r17 (be90c03), and every slack, area, wire, power and IR figure of the report equals r17's.
Check lines (excerpt)::

    PASS  bench        17 of 17 items passed, 120 s
    PASS  crossings    7 of 7 items passed, 227 s
    PASS  equiv        6 of 6 items passed, 510 s
    PASS  electrical   13 of 13 items passed, 760 s
    PASS  slack        36 of 36 items passed, 768 s
    PASS  gatesim      24 of 24 items passed, 943 s
    PASS  drc          3 of 3 items passed, 1558 s
    PASS  mutants      2 of 2 items passed, 1810 s
    PASS  sdc          24 of 24 items passed, 3544 s
    PASS  constrained  19 of 19 items passed, 3545 s
    setup/func/SS : 0.00678 ns (at least 0), xb_ready to u_egress.u_skid_gate.u_icg/ENA
    hold/func/FF : 0.014383 ns (at least 0), u_miss.fill_page[23]$_DFF_P_/QN to u_iotlb.command_tag[36]$_DFF_P_/SI

The own checks::

    RESET CHECK PASS: 14 outputs and the sweep
    SCAN SHIFT PASS: 16 chains
    PASS cells slvt_share: 7.4% of 110558 cells (limit 28%)
    PASS cells hold_buffer_area: 3.39% of cell area (731.0 of 21550.6 um2, 9068 buffers, limit 7%)
    PASS router: 0 violations
    PASS clock func slow core_clk skew: 34.6 ps from 297.5 ps at scan_lockup_14/CLK (limit 60 ps)
    PASS clock shift slow scan_clk insertion: 354.1 ps at u_sb.g_row[25].header_row[109]$_DFF_P_/CLK (limit 380 ps, 36941 sinks, 44 of them macro pins)
    utilization of the L: 65.5% (30849 um2 of cells and macros in 47085 um2)
    measured guard 5 ps (largest difference +4.619 ps rounded up), set routed_hold_guard 11 ps

The comparison with r12 is in runs/r17_release.rst, and the layout picture is doc/layout.png.

Hand-off views
--------------

``make check-handoff`` (with ``GRADE=helmsley_p2p_g12`` for r20) built the views in each release clone and
read them back. In both every check passed and the three bad views failed, and the views read the flow's
final slack to 0.01 ps in every mode and corner. The netlist, LEF, Liberty and SDC files are byte for byte
those built from r18's and r17's layouts in the working build, and their read-back printed the same port
slacks. For r19, the SPEF differs from the working build's only in its date line and the GDS only in the
time stamps of its library and structure records.
