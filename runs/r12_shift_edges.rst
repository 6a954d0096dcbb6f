r12: every register clock pin timed in shift, final timing on sign-off's extraction, release 1.1 sign-off
=========================================================================================================

This run signs off the layout of commit 7e0dc88, whose RTL is r10's. The shift constraints, the flow's
hold guard, its final extraction and the landing checks changed; the outline and the locked limits did not.

Shift clock edges
-----------------

With the case analysis of ``test_mode`` and ``scan_en`` on the ports, OpenSTA saw a rising clock edge at
5,114 of the 36,267 register clock pins of the r10 layout in shift. The kit's clock gate has a conditional
falling arc from CLK to GCLK whose condition, ``(ENA) + (!ENA * SE)``, the case analysis makes true at SE,
beside an unconditional arc for both edges, and OpenSTA drops the unconditional arc whenever a conditional
one is true. Sign-off's run folder shows its own copy of the kit's sequential Liberty with that condition
taken out. The layout tool's timer kept both edges, and counted 36,267 of 36,267 on the same layout with
the old constraints, so the flow's repairs had seen those registers all along.

The shift constraints now put the case analysis on the first cells past the buffer and inverter trees
(36,226 scan register SE pins and 11 pins of the root muxes and reset gates on the r12 layout) and leave
the 952 clock gates' test enables free. Sign-off's constrained check then found those enables
unconstrained, and its limits refuse a bound above one core_clk period, which the kept trees missed by up
to 360 ps at SS. The enables therefore keep the resets' bound of 909.09 ps with no hold check, the shift
sessions of the flow repair the two trees for it with their port buffers held, and the hand-off SDC writes
the case analysis and the enables out pin by pin. Every repair stage, the routed repair and the final
report now count the register clock pins with a rising edge in each loaded mode and stop on any without
one, and the read-back of the views does the same.

Flow and sign-off hold
----------------------

On the r10 layout the flow's worst hold at FF was 5.98 ps on ``u_sb.g_row[31].header_row[70]`` (scan
input), where sign-off read 3.93 ps on ``u_sb.g_row[41].header_row[110]`` to
``u_sb.g_row[35].header_row[115]``. Both timers' reports of sign-off's path, side by side:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - item of the path (ps)
     - flow
     - sign-off
     - sign-off less flow
   * - launch clock at CLK
     - 195.7
     - 196.3
     - +0.6
   * - clock to QN and wire to SI
     - 40.8
     - 40.2
     - -0.6
   * - data arrival
     - 236.4
     - 236.5
     - +0.1
   * - capture clock at CLK
     - 225.3
     - 228.3
     - +3.0
   * - common path pessimism
     - -9.9
     - -10.2
     - -0.3
   * - library hold time
     - 6.4
     - 6.5
     - +0.1
   * - slack
     - 6.63
     - 3.93
     - -2.70

Derates, uncertainty and the scan input arc are the same in both. The difference lies in the capture
clock's wires: OpenSTA on sign-off's SPEF gives 3.93 ps, and on the flow's SPEF 6.60 ps, for the same
netlist and constraints. Over the 3,000 worst hold ends of each mode at FF the flow read 0.6 ps kinder at
the median and up to 5.3 ps. Two changes follow. The final timing, the final slack and the hand-off SPEF
read OpenROAD's extraction of the final DEF with the platform's cut resistances (flow/extract.tcl), whose
file of the r10 layout equals sign-off's in every line but the date. The routed repair, which still times
on the router's extraction, adds a guard of 6 ps to the hold uncertainty and takes every end below it
for a miss; on the r12 layout it found 1,061 such ends and inserted 1,042 buffers.

Whole sign-off
--------------

``make -j 4 signoff SIGNOFF_CORES=8`` ran in the working copy at commit 7e0dc88, whose build folder held
the layout of the same commit, rebuilt from the floorplan by ``make gds``. Sign-off ran for 69 minutes and
ended::

    SIGNOFF PASS helmsley_p2p: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It wrote runs/signoff.csv (commit d72c08a). The project's own checks that followed it failed on a full
disk in the clock check's extraction, and were run again on the same layout with ``make own-checks
check-route check-floorplan CELL_HOLD_REPAIRED=1``. Two earlier whole runs of this work were stopped: one
(commit 7d9ad30) once the early check refused its 5 ns bound on the test inputs, over the locked 0.9091 ns,
and one (commit 080285c) once the electrical check found ``test_mode`` without its port buffer. The release run's first
attempt stopped on the same full disk at global placement.

Check lines of the run (excerpt)::

    PASS  bench        17 of 17 items passed, 258 s
    PASS  coverage     3 of 3 items passed, 281 s
    PASS  electrical   13 of 13 items passed, 1265 s
    PASS  slack        36 of 36 items passed, 1272 s
    PASS  gatesim      24 of 24 items passed, 1539 s
    PASS  drc          3 of 3 items passed, 2299 s
    PASS  mutants      2 of 2 items passed, 2575 s
    PASS  exceptions   3 of 3 items passed, 4111 s
    PASS  clocks       16 of 16 items passed, 4113 s
    PASS  sdc          24 of 24 items passed, 4116 s
    PASS  constrained  19 of 19 items passed, 4117 s

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - figure (sign-off report unless named)
     - r10 (50ed9c0)
     - r12 (7e0dc88)
     - change
   * - worst setup, func SS, TT, FF (ps, estimate: ``xb_ready`` to a payload ``ren_in``)
     - +6.3, +97.4, +145.2
     - +32.9, +109.6, +149.4
     - +26.6, +12.2, +4.2
   * - worst setup, shift SS, TT, FF (ps)
     - +859.6, +876.8, +886.9 (``cfg_rst_n``)
     - +411.3, +543.3, +593.9 (``scan_en`` to a clock gate's SE)
     - new bound
   * - worst hold, func SS, TT, FF (ps)
     - +20.5, +12.9, +3.9
     - +25.2, +16.3, +9.8
     - +4.7, +3.4, +5.9
   * - worst hold, shift SS, TT, FF (ps)
     - +20.5, +12.9, +3.9
     - +24.4, +13.5, +7.6
     - +3.9, +0.6, +3.7
   * - placed cells, cell area (um2)
     - 104,793, 20,829
     - 105,726, 20,948
     - +933, +119
   * - timed endpoints, exceptions, excepted endpoints
     - 152,267, 12, 2,166
     - 153,219, 13, 4,070
     - +952, +1, +1,904
   * - clock skew, clock slew, port skew (sign-off's reading, ps)
     - 35.5, 35.0, 17.4
     - 28.9, 28.5, 13.7
     - -6.6, -6.5, -3.7
   * - power, typical (mW, estimate); IR drop (estimate)
     - 244.8; 1.34%
     - 245.7; 1.34%
     - +0.9; 0
   * - wire length (um), router and DRC violations
     - 953,503, 0, 0
     - 951,973, 0, 0
     - -1,530
   * - coverage; mutants, all and control
     - 99.7%, 98.9%; 28 of 30, 17 of 20
     - the same
     - 0
   * - hold buffers (cell check)
     - 2.37% (494.7 um2, 5,731)
     - 2.59% (543.4 um2, 6,603)
     - +0.22 points
   * - SLVT cells (cell check)
     - 7.3% of 104,793
     - 5.6% of 105,726
     - -1.7 points
   * - skew, SS: core, cfg, pcie, scan (clock check, ps)
     - 41.3, 13.3, 18.6, 41.3
     - 30.5, 16.2, 16.0, 30.5
     - -10.8, +2.9, -2.6, -10.8
   * - insertion, SS: core, cfg, pcie, scan (clock check, ps)
     - 329.1, 319.9, 244.9, 353.3
     - 317.9, 307.7, 242.3, 354.0
     - -11.2, -12.2, -2.6, +0.7

The worst hold at FF is now on the same path in the flow's final slack, the read-back and sign-off in each
mode: ``u_sb.g_row[30].walk_id_row[0]`` to ``u_sb.g_row[37].walk_id_row[0]`` in func (9.87, 9.82 and
9.8 ps) and ``rp_hdr[108]`` to ``u_ingress.in_hdr[108]`` in shift (6.14, 5.91 and 7.6 ps). The shift
figures of sign-off exceed the read-back's by 1.7 ps on that port path, which was not traced further.
The shift setup figures now end at the clock gates' test enables, which r10 did not bound.

Own checks
----------

The rerun of the project's own checks on the r12 layout passed, each bad case failing (excerpt)::

    SCAN SHIFT PASS: 16 chains
    RESET CHECK PASS: 14 outputs and the sweep
    PASS clock shift slow scan_clk insertion: 354.0 ps at u_sb.g_row[13].header_row[41]$_DFF_P_/CLK (limit 380 ps, 36285 sinks, 44 of them macro pins)
    PASS clock func slow core_clk skew: 30.5 ps from 287.4 ps at scan_lockup_14/CLK (limit 60 ps)
    PASS cells slvt_share: 5.6% of 105726 cells (limit 28%)
    PASS cells hold_buffer_area: 2.59% of cell area (543.4 of 20948.2 um2, 6603 buffers, limit 7%)
    PASS router: 0 violations
    utilization of the L: 64.8% (30492 um2 of cells and macros in 47085 um2)

The clock check now times shift with the constraints as written: the case analysis that it took off the
ports for shift is gone, since the shift constraints no longer stop the rising edge.

Hand-off views
--------------

``make handoff check-handoff`` on the r12 layout passed, with its three bad views failing as they must::

    FAIL spef func slow: 1 loaded nets without parasitics (axi_araddr[10]), 0 partly annotated
    FAIL clock edges shift fast: 31153 of 36267 register clock pins see no rising edge, first scan_lockup_14/CLK
    FAIL lef signal pins: 1641 in the LEF, 1642 in the DEF, 1 missing ({axi_araddr[0]}), 0 extra, 0 of another direction
    PASS clock edges shift fast: 36267 of 36267 register clock pins see a rising edge
    PASS slack hold shift fast: views 5.91 ps, flow 6.14 ps, difference -0.23 ps (tolerance 1.0 ps)

Every mode and corner read 36,267 of 36,267 register clock pins with a rising edge, and the views agreed
with the flow's final slack within 0.69 ps (shift setup at SS). The flow's stages read the same count
after every repair (logs of cts, global route, routed repair, final report and final slack).

Not run or open
---------------

- The layout tool's own extraction still drives the routed repair. Its guard rests on the r10 layout's
  distribution and was not measured again on r12.
- The release run of this layout is run r13 (runs/r13_release.rst).
