r24: whole sign-off of the 1.2 GHz spare base
==============================================

The 1.2 GHz grade was built with spare cells by the flow of r23 and signed off in full, from a clean clone of
commit 8a93456 in an empty build folder. That commit adds the bench's BR-3 race fixes and the faults run's
new walks to r23's commit bdd52af, and changes no input of the flow: the layout was built in the clone from
bdd52af and equals the working build's byte for byte (final DEF and netlist).

Spare cells
-----------

The spare stage placed 75 groups: 63 on the 25 um grid, 8 at half pitch over two tiles of the CSR unit and 4
over one tile of the access check. Global placement spread the CSR unit and the access check wider than at
1.1 GHz, so fewer tiles reach 15% of either unit. The groups hold 1,575 cells and 193.5 um2, 0.90% of
sign-off's cell area and 0.41% of the L. ``make spare-check`` found every spare at its master, site and
orientation, fixed, at all 11 saved layouts, and its bad case failed.

.. image:: r24_spares.png
   :width: 360
   :alt: placement of the 1.2 GHz grade with the spare groups marked

Run
---

``make signoff GRADE=helmsley_p2p_g12 SIGNOFF_CORES=4`` (``--record``). Sign-off took 73 minutes::

    PASS  equiv        6 of 6 items passed, 905 s
    PASS  electrical   13 of 13 items passed, 982 s
    PASS  slack        36 of 36 items passed, 991 s
    PASS  bench        17 of 17 items passed, 1164 s
    PASS  coverage     3 of 3 items passed, 1501 s
    PASS  gatesim      24 of 24 items passed, 2854 s
    PASS  drc          3 of 3 items passed, 3968 s
    PASS  mutants      2 of 2 items passed, 4362 s
    SIGNOFF PASS helmsley_p2p_g12: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Slack lines of the report (excerpt)::

    setup/func/SS : 0.005222 ns (at least 0), xb_ready to u_egress.u_x_gate.u_icg/ENA
    hold/func/FF : 0.009564 ns (at least 0), u_sb.g_row[49].header_row[38]$_DFF_P_/QN to u_sb.g_row[54].header_row[85]$_DFF_P_/SI
    setup/shift/SS : 0.099149 ns (at least 0), scan_en to u_csr.g_slot[11].u_win_gate.u_icg/SE

The grade's 17 rows of runs/signoff.csv are this run's.

.. list-table::
   :header-rows: 1
   :widths: 46 20 20 14

   * - figure (sign-off report unless named)
     - r20 (ea5aedb)
     - r24 (8a93456)
     - change
   * - worst setup, func SS, TT, FF (ps)
     - +6.8, +90.2, +134.7
     - +5.2, +87.3, +128.6
     - -1.6 at SS
   * - worst setup, shift SS, TT, FF (ps)
     - +119.7, +326.9, +438.3
     - +99.1, +304.3, +420.7
     - -20.6 at SS
   * - worst hold, func and shift, SS, TT, FF (ps)
     - +30.9, +23.1, +14.4
     - +28.6, +18.2, +9.6
     - -4.8 at FF
   * - placed cells (spares)
     - 110,558
     - 109,415 (1,575)
     - -1,143
   * - cell area (um2)
     - 21,550.6
     - 21,561.2
     - +10.6
   * - hold buffers, own cell check
     - 3.39% (731.0 um2, 9,068)
     - 2.38% (513.8 um2, 6,039)
     - -3,029 buffers
   * - SLVT cells, own cell check
     - 7.4%
     - 5.9%
     -
   * - utilization of the L, own floorplan check
     - 65.5%
     - 65.9%
     - +0.4 points
   * - skew and insertion at SS, own clock check (ps)
     - core 34.6 / 332.1, cfg 24.6 / 322.7, pcie 23.9 / 251.1, scan 34.6 / 354.1
     - core 40.7 / 337.8, cfg 17.2 / 326.9, pcie 17.9 / 251.5, scan 40.7 / 369.8
     -
   * - static IR drop
     - 1.42%, 9.92 mV
     - 1.42%, 9.92 mV
     -
   * - power at TT (clock)
     - 258.7 mW (10.0)
     - 259.4 mW (11.2)
     - +0.7 mW
   * - coverage, lines and branches; mutants
     - 99.5%, 98.7%; 27/30, 16/20
     - 99.5%, 98.7%; 28/30, 16/20
     - mutant 24 caught
   * - routed hold guard, flow against sign-off at FF (``make hold-guard``)
     - max +4.62 ps (guard 11)
     - p99 +3.66, max +5.19 ps (guard 6)
     -

The routed repair, with the guard of 6 ps, added 3,029 fewer hold buffers, which gave back the 1,575 spare
cells and more. The faults run now ends with a faulting walk in every walk-table entry, which catches mutant
24 (the design review, Surviving mutants).

Thinnest path
-------------

r20's thinnest path, ``xb_ready`` to the skid entry's clock gate, went from +6.8 to +15.7 ps at SS (plain
OpenROAD on the final DEF and extraction, as the final slack is timed). The thinnest path is now
``xb_ready`` to the port register's clock gate ``u_egress.u_x_gate``, +5.2 ps at sign-off, which r20 had at
+14.4 ps. Its data arrive 6.6 ps earlier than in r20 (885.0 against 891.8 ps), because the routed repair
left no hold buffer behind the port, but the gate's clock arrives 15.6 ps earlier: the tree builder reached
it through three buffers below the root (131.8 ps of insertion) where r20 had four (147.7 ps). The gate and
its branch were not moved by spares. The nearest group (``spare_17``) lies 24 um from the gate and none
stands on the path's cells or on the gate's clock branch; group 5, 13 um above the ``xb_ready`` pin, sits
beside the path's port buffer, whose delay rose from 16.7 to 18.7 ps because it now takes the port net
directly, without the hold buffer that r20 had ahead of it. The grid was therefore not moved there. The path keeps the port budget's 500 ps and the gate's
ICGx5.

Own checks
----------

All passed: 16 chains shifted (150 spare flip-flops on no chain), the four-state reset at 833.30 ps, the
clock trees in both modes at SS, TT and FF (150 spare flip-flops left out by name), SLVT 5.9% of 109,415
cells (6.0% without the spares), hold buffers 2.38% of cell area (2.40% without), the floorplan and scan
targets, the router and slack gate, and the hold guard (+5.19 ps at most against the guard of 6 ps).

Not checked
-----------

Why the tree builder gave the port register's gate one buffer level fewer was not traced, and no run moved
spare groups to show that they had no part in it. ``scan_clk`` insertion at SS rose to 369.8 ps against the
limit of 380 ps. The peak memory of the sign-off run was not recorded.
