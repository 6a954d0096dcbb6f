r23: whole sign-off of the 1.1 GHz spare base
==============================================

The 1.1 GHz grade was built with spare cells from commit bdd52af (RTL, bench and constraints of release
1.2; the flow with the spare stage and the routed repair's extraction fix of r21, hold guard 6 ps) and
signed off in full. The run started from a clean clone of that commit in an empty build folder, and its
layout equals the working build's byte for byte (final DEF and netlist).

Spare cells
-----------

The spare stage placed 84 groups after scan stitching: 60 on the 25 um grid, 16 at half pitch over four
tiles of the CSR unit and 8 over two tiles of the access check. They hold 1,764 cells and 216.8 um2, 1.00%
of sign-off's cell area and 0.46% of the L. 34 grid points found no rows (25 in the notch, 9 under macros).
``make spare-check`` found every spare at its master, site and orientation, fixed, at all 11 layouts saved
from the spare stage on, and the bad case failed as it must::

    final.def: PASS cells spares: 1764 of 1764 spare cells in 84 groups keep master, site and orientation, fixed (216.8 um2)
    bad case shown: FAIL cells spares: spare_0_dff_0 is SDFHx2_ASAP7_75t_R, not SDFHx1_ASAP7_75t_R

.. image:: r23_spares.png
   :width: 360
   :alt: placement of the 1.1 GHz grade with the spare groups marked, green on the grid, yellow over the CSR unit, cyan over the access check

Run
---

``make signoff SIGNOFF_CORES=4`` (``--record``), after ``make gds`` in the same clone. Sign-off took
74 minutes and the own checks 10 more::

    PASS  structure    7 of 7 items passed, 63 s
    PASS  placement    4 of 4 items passed, 156 s
    PASS  crossings    7 of 7 items passed, 202 s
    PASS  lvs          7 of 7 items passed, 407 s
    PASS  rtl          6 of 6 items passed, 1059 s
    PASS  slack        36 of 36 items passed, 1495 s
    PASS  power        4 of 4 items passed, 1586 s
    PASS  gatesim      24 of 24 items passed, 2593 s
    PASS  drc          3 of 3 items passed, 4003 s
    PASS  constrained  19 of 19 items passed, 4132 s
    PASS  mutants      2 of 2 items passed, 4468 s
    SIGNOFF PASS helmsley_p2p: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Structure, equivalence and the RTL check needed no entry for the spares. Slack lines of the report
(excerpt)::

    setup/func/SS : 0.055582 ns (at least 0), ptw_rsp_valid to u_miss.read_onehot[31]$_DFF_P_/D
    setup/func/TT : 0.15687 ns (at least 0), xb_ready to u_egress.u_skid_gate.u_icg/ENA
    hold/func/FF : 0.008949 ns (at least 0), u_sb.g_row[0].header_row[61]$_DFF_P_/QN to u_sb.g_row[11].header_row[6]$_DFF_P_/SI
    setup/shift/SS : 0.17976 ns (at least 0), scan_en to u_payload.g_link[194].u_next_gate.u_icg/SE

The grade's 17 rows of runs/signoff.csv are this run's, with the bench figures renewed by ``signoff run
... --only lock,design,bench --record`` on the bench of commit 8a93456 (the BR-3 race fixes and the
faults run's new walks), which left them unchanged.

.. list-table::
   :header-rows: 1
   :widths: 46 20 20 14

   * - figure (sign-off report unless named)
     - r19 (ea5aedb)
     - r23 (bdd52af)
     - change
   * - worst setup, func SS, TT, FF (ps)
     - +54.5, +150.0, +196.1
     - +55.6, +156.9, +203.1
     - +1.1 at SS
   * - worst setup, shift SS, TT, FF (ps)
     - +195.0, +418.9, +540.9
     - +179.8, +410.4, +536.5
     - -15.2 at SS
   * - worst hold, func SS, TT, FF (ps)
     - +32.7, +25.1, +14.8
     - +29.5, +18.1, +8.9
     - -5.9 at FF
   * - worst hold, shift FF (ps)
     - +13.8
     - +8.9
     - -4.9
   * - placed cells (spares)
     - 107,991
     - 110,036 (1,764)
     - +2,045
   * - cell area (um2)
     - 21,262.5
     - 21,588.0
     - +325.5
   * - hold buffers, own cell check
     - 3.04% (645.5 um2, 7,944)
     - 2.88% (621.4 um2, 7,540)
     - -404 buffers
   * - SLVT cells, own cell check
     - 4.1%
     - 3.5%
     -
   * - utilization of the L, own floorplan check
     - 65.4%
     - 65.8%
     - +0.4 points
   * - skew and insertion at SS, own clock check (ps)
     - core 38.6 / 340.3, cfg 18.8 / 330.7, pcie 19.8 / 228.8, scan 38.6 / 362.1
     - core 35.2 / 329.3, cfg 16.5 / 318.2, pcie 15.1 / 222.5, scan 35.2 / 349.2
     -
   * - static IR drop
     - 1.34%, 9.36 mV
     - 1.34%, 9.36 mV
     -
   * - power at TT (clock)
     - 244.4 mW (9.3)
     - 247.0 mW (11.7)
     - +2.6 mW
   * - wire length
     - 985,297 um
     - 993,317 um
     - +0.8%
   * - coverage, lines and branches; mutants
     - 99.5%, 98.7%; 27/30, 16/20
     - 99.5%, 98.7%; 27/30, 16/20
     -
   * - routed hold guard, flow against sign-off at FF (``make hold-guard``)
     - p99 +7.16, max +8.59 ps (guard 11)
     - p99 +3.14, max +4.47 ps (guard 6)
     -

The hold figures fell because the guard fell from 11 to 6 ps: the routed repair now stops nearer the
constraints, and the worst hold at FF is a scan link inside the scoreboard, as in r12. The port-fed ends
that carried r18's wide difference no longer stand apart (r21). Mutants and coverage are those of the bench
of bdd52af, the release 1.2 bench; the bench with the added faults walks catches mutant 24 as well
(r24).

Own checks
----------

All passed: 16 chains shifted (168 spare flip-flops on no chain), the four-state reset at 909.09 ps, the
clock trees in both modes at SS, TT and FF (168 spare flip-flops left out by name, each with its clock tied),
SLVT 3.5% of 110,036 cells (3.5% without the spares), hold buffers 2.88% of cell area (2.91% without the
spares), the floorplan and scan targets, the router and slack gate, and the hold guard.

Not checked
-----------

The clock power rose by 2.4 mW although no spare is clocked; the tree was not compared buffer by buffer
with r19's. The peak memory of the sign-off run was not recorded; it ran with four jobs beside the own checks
of the 1.2 GHz grade and ended without a memory fault.
