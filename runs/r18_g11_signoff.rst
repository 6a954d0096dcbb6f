r18: whole sign-off of the 1.1 GHz grade on the current RTL
============================================================

The 1.1 GHz grade, built from commit 62d854f (the RTL, constraints and flow of c7866a2, with one sign-off
configuration entry changed), was signed off in full. The RTL differs from r12's by the registered
``xb_ready`` of the egress (SG-1) and the miss unit's S4 match for a miss only (BR-2); the flow by the
changes of r14 to r17 (shift sessions without down-sizing, the port register gate set before the tree,
port buffers kept for the 1.2 GHz grade only, the routed hold repair repeated while an end misses).

Configuration change
--------------------

The partial sign-off of this layout (r17, 1.1 GHz section) failed the crossings check, because the
``[[crossing]]`` entry for ``scan_out`` named the ingress data rows and the ingress header rows, and no
chain ended on a header row on this layout. Commit 62d854f names them by one pattern,
``u_ingress.g_row[*].*_q``. ``signoff run ... --only crossings`` then passed 7 of 7 on this layout and on
the 1.2 GHz grade's, whose chains end on a header row and on data rows.

Run
---

``make -j 4 signoff SIGNOFF_CORES=8`` (``--record``) in the working build, whose layout the flow left
unchanged (every stage's stamp matched). Sign-off took 56 minutes and ended::

    PASS  crossings    7 of 7 items passed, 220 s
    PASS  equiv        6 of 6 items passed, 495 s
    PASS  lvs          7 of 7 items passed, 511 s
    PASS  electrical   13 of 13 items passed, 824 s
    PASS  slack        36 of 36 items passed, 828 s
    PASS  gatesim      24 of 24 items passed, 1162 s
    PASS  ir           2 of 2 items passed, 1327 s
    PASS  drc          3 of 3 items passed, 1710 s
    PASS  mutants      2 of 2 items passed, 1922 s
    PASS  exceptions   3 of 3 items passed, 3363 s
    PASS  clocks       16 of 16 items passed, 3364 s
    PASS  sdc          24 of 24 items passed, 3366 s
    PASS  constrained  19 of 19 items passed, 3368 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS helmsley_p2p: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The 17 rows of the grade in runs/signoff.csv are this run's (commit ea5aedb). Slack lines of the report
(excerpt)::

    setup/func/SS : 0.054529 ns (at least 0), u_iotlb.pa_page[28]$_DFF_P_/QN to u_acl.s5_win_match[4]$_DFF_P_/D
    setup/func/TT : 0.15002 ns (at least 0), xb_ready to u_egress.u_x_gate.u_icg/ENA
    hold/func/FF : 0.01475 ns (at least 0), u_sb.g_row[63].header_row[67]$_DFF_P_/QN to u_sb.g_row[8].header_row[32]$_DFF_P_/SI
    setup/shift/SS : 0.19496 ns (at least 0), scan_en to u_payload.g_link[220].u_next_gate.u_icg/SE
    hold/shift/FF : 0.01382 ns (at least 0), rp_hdr[39] to u_ingress.in_hdr[39]$_DFF_P_/D

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - figure (sign-off report unless named)
     - r12 (7e0dc88)
     - r18 (62d854f)
     - change
   * - worst setup, func SS, TT, FF (ps)
     - +32.9, +109.6, +149.4
     - +54.5, +150.0, +196.1
     - +21.6, +40.4, +46.7
   * - worst setup, shift SS, TT, FF (ps)
     - +411.3, +543.3, +593.9
     - +195.0, +418.9, +540.9
     - -216.3, -124.4, -53.0
   * - worst hold, func SS, TT, FF (ps)
     - +25.2, +16.3, +9.8
     - +32.7, +25.1, +14.8
     - +7.5, +8.8, +5.0
   * - worst hold, shift SS, TT, FF (ps)
     - +24.4, +13.5, +7.6
     - +32.7, +25.1, +13.8
     - +8.3, +11.6, +6.2
   * - synthesized cells, registers
     - 87,996, 36,239
     - 89,292, 36,895
     - +1,296, +656
   * - placed cells, cell area (um2)
     - 105,726, 20,948
     - 107,991, 21,263
     - +2,265, +315
   * - timed endpoints, exceptions, excepted endpoints
     - 153,219, 13, 4,070
     - 155,846, 13, 4,072
     - +2,627, 0, +2
   * - clock skew, clock slew, port skew (sign-off's reading, ps)
     - 28.9, 28.5, 13.7
     - 37.6, 31.6, 13.3
     - +8.7, +3.1, -0.4
   * - power, typical (mW, estimate); IR drop (estimate)
     - 245.7; 1.34%
     - 244.4 (212.0 in the SRAMs); 1.34%, 9.36 mV
     - -1.3; 0
   * - wire length (um), router and DRC violations
     - 951,973, 0, 0
     - 985,297, 0, 0
     - +33,324
   * - coverage; mutants, all and control
     - 99.7%, 98.9%; 28 of 30, 17 of 20
     - 99.5%, 98.7%; 27 of 30, 16 of 20
     - -0.2, -0.2; -1, -1
   * - bench cycles, line and engine rate
     - 8,298, 100.02, 100.00
     - 8,288, 100.00, 100.02
     - -10
   * - hold buffers (cell check)
     - 2.59% (543.4 um2, 6,603)
     - 3.04% (645.5 um2, 7,944)
     - +0.45 points
   * - SLVT cells (cell check)
     - 5.6% of 105,726
     - 4.1% of 107,991
     - -1.5 points
   * - skew, SS: core, cfg, pcie, scan (clock check, ps)
     - 30.5, 16.2, 16.0, 30.5
     - 38.6, 18.8, 19.8, 38.6
     - +8.1, +2.6, +3.8, +8.1
   * - insertion, SS: core, cfg, pcie, scan (clock check, ps)
     - 317.9, 307.7, 242.3, 354.0
     - 340.3, 330.7, 228.8, 362.1
     - +22.4, +23.0, -13.5, +8.1
   * - utilization of the L at placement (floorplan check)
     - 64.8%
     - 65.4%
     - +0.6 points

The worst func setup at SS now ends at the window match of the access check, from the IOTLB's physical
page, and no longer at a payload read enable: those take a registered ``xb_ready`` (SG-1). At TT and FF it
ends at the enable of the port register's clock gate (``u_egress.u_x_gate``), reached from ``xb_ready``. The worst shift setup still ends at
a clock gate's test enable under the one-period bound; it fell by 216 ps at SS when the flow's shift
sessions stopped sizing cells down (r14), as in r16. Coverage and mutants are those of the current RTL and
bench, the same figures as r15 and r17; the mutant draw follows the RTL, and doc/design_review.rst
(Surviving mutants) gives this draw's seven survivors.

Own checks
----------

``make signoff`` then ran the project's own checks on the same layout, which passed, each bad case
failing (excerpt)::

    PASS reset_check: core period 909.09 ps, the grade's
    PASS scan_chain 7: 96 bits after 2306 registers                (16 of 16 chains pass)
    PASS cells slvt_share: 4.1% of 107991 cells (limit 28%)
    PASS cells hold_buffer_area: 3.04% of cell area (645.5 of 21262.5 um2, 7944 buffers, limit 7%)
    PASS router: 0 violations
    PASS clock func slow core_clk insertion: 340.3 ps at u_sb.g_row[30].header_row[85]$_DFF_P_/CLK (limit 380 ps, 28325 sinks, 44 of them macro pins)
    PASS clock func slow core_clk skew: 38.6 ps from 301.7 ps at scan_lockup_14/CLK (limit 60 ps)
    PASS clock shift slow scan_clk insertion: 362.1 ps at u_sb.g_row[30].header_row[85]$_DFF_P_/CLK (limit 380 ps, 36941 sinks, 44 of them macro pins)
    utilization of the L: 65.4% (30774 um2 of cells and macros in 47085 um2)

The hold guard measure on this layout::

    mode     ends  median     p99     max  end at the max
    func     3000   +0.58   +6.91   +7.97  u_miss.read_onehot[27]$_DFF_P_/D
    shift    3000   +0.73   +8.19   +8.59  u_ingress.in_hdr[121]$_DFF_P_/D
    measured guard 9 ps (largest difference +8.594 ps rounded up), set routed_hold_guard 11 ps

Its maximum stays under the 11 ps guard, but its 99th percentile, +7.16 ps over both modes, is more than
twice the 3.3 ps of the layouts measured before: on this layout the flow reads hold kinder than sign-off by
several ps at many ends, not at one. Those ends are the registers that input ports feed directly: the
89 func and 480 shift ends of ``u_ingress`` (``in_data``, ``in_hdr``, ``in_valid``, ``rp_ready``) and
``u_miss`` (``rsp_q``, ``read_onehot``, ``ptw_req_valid``) among the 6,000 read up to +8.59 ps (99th
percentile +8.4 ps), while the other ends keep a 99th percentile of +2.8 ps and at most +5.54 ps. At 1.1
GHz the flow keeps no port buffer on these inputs. Sign-off's hold at FF still passed (+14.8 and +13.8 ps);
why the two timers differ on the port paths was not traced.

Hand-off views
--------------

``make check-handoff`` built the views from this layout and read them back, and passed, with its three bad
views failing (a net cut from the slow SPEF, the case analysis put back in the shift SDC, a pin cut from
the LEF). The views' slack equals the flow's final slack at every corner in both modes to 0.01 ps, shift
hold at FF 13.82 ps; sign-off's reading of that figure is 13.82 ps as well.

Layout
------

.. image:: r18_layout.png
   :width: 360
   :alt: routed 1.1 GHz layout of r18

The picture is made by ``make run-picture RUN=r18`` from the routed build.
