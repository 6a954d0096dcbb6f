r27: whole sign-off of the 1.1 GHz grade after the interface repairs
====================================================================

The 1.1 GHz grade was laid out again from commit ab7ed7c and signed off in full. The commit carries the
four RTL mends of the design review's IF-1 to IF-4 (commits a58b74e, 1652a09, 80c694f and b6037dd), the
hand-off constraints with the period as a number (IF-5) and the sign-off configuration's wider entry for
the scan outputs. Nothing of the flow changed, so the layout differs from r23's only through the RTL.

RTL and synthesis
-----------------

Synthesis gives 89,605 cells against 89,292 for release 1.3. The UR completion's decode and byte count
take 20 registers one stage ahead of S5, and the core reset synchronizer two more stages. Equivalence of
the final netlist to the RTL passed in sign-off (equiv, 6 of 6).

Each mend has a new run of the extra bench and a bad case that puts the old behaviour back. With the
bench of this commit, the RTL of e977544 fails each new run at both periods::

    BENCH FAIL fault_clear_irq step 21: FAULT_LOG took the fault of 0e01 over the clear, IRQ_STATUS reads 00000000
    BENCH FAIL axi_core_reset step 0 STATUS read: read taken at core edge 6 after core_rst_n fell
    BENCH FAIL xb_: got 0a402000c0de20040777005400000000 port 5 for rid 0777 tag 00 fmt 001 type 00000 len 175 ...
        expected completion 0a402000c0de22b80777005500000000 port 5 (byte count 4, expected 696; lower address 54, expected 55)
    BENCH FAIL ur_kinds: FetchAdd of 4 bytes (fmt 011 type 01100 length 1): no completion

Crossings
---------

A first sign-off of this layout failed crossings (6 of 7) on one unlisted path: scan chain 2 now ends on the
ingress port register ``u_ingress.in_data[38]`` (``pcie_clk``), which drives ``scan_out[2]``. The
1.2 GHz layout of the same commit ends chains on ``u_ingress.wptr[0]`` and on the second stage of a pointer
synchronizer. The entry for ``scan_out`` named only the ingress rows. It now names every register of the
ingress unit, with the same reason (scan_out moves data in shift only), and no chain holds a first
synchronizer stage. ``signoff run --only crossings`` then passed 7 of 7 on both layouts, and the whole
sign-off was started again.

Run
---

``make signoff SIGNOFF_CORES=4`` (``--record``) after ``make gds`` in the working build. Sign-off took
105 minutes beside the read-back of the hand-off views and a CI run, and the own checks 14 more::

    PASS  crossings    7 of 7 items passed, 435 s
    PASS  equiv        6 of 6 items passed, 941 s
    PASS  bench        17 of 17 items passed, 1821 s
    PASS  slack        36 of 36 items passed, 1948 s
    PASS  coverage     3 of 3 items passed, 2595 s
    PASS  gatesim      24 of 24 items passed, 4802 s
    PASS  constrained  19 of 19 items passed, 5530 s
    PASS  drc          3 of 3 items passed, 5866 s
    PASS  mutants      2 of 2 items passed, 6323 s
    SIGNOFF PASS helmsley_p2p: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Slack lines of the report (excerpt)::

    setup/func/SS : 0.038414 ns (at least 0), xb_ready to u_egress.u_skid_gate.u_icg/ENA
    setup/func/FF : 0.18886 ns (at least 0), xb_ready to u_egress.u_x_gate.u_icg/ENA
    hold/func/FF : 0.008773 ns (at least 0), u_acl.s5_pa_page[11]$_DFF_P_/QN to u_sb.g_row[36].header_row[47]$_DFF_P_/SI
    setup/shift/SS : 0.21568 ns (at least 0), scan_en to u_miss.g_walk[13].u_key_gate.u_icg/SE

The grade's 17 rows of runs/signoff.csv are this run's.

.. list-table::
   :header-rows: 1
   :widths: 46 20 20 14

   * - figure (sign-off report unless named)
     - r23 (bdd52af)
     - r27 (ab7ed7c)
     - change
   * - worst setup, func SS, TT, FF (ps)
     - +55.6, +156.9, +203.1
     - +38.4, +135.6, +188.9
     - -17.2 at SS
   * - worst setup, shift SS, TT, FF (ps)
     - +179.8, +410.4, +536.5
     - +215.7, +429.9, +546.3
     - +35.9 at SS
   * - worst hold, func SS, TT, FF (ps)
     - +29.5, +18.1, +8.9
     - +22.7, +17.9, +8.8
     - -0.1 at FF
   * - placed cells (spares)
     - 110,036 (1,764)
     - 109,438 (1,638)
     - -598
   * - cell area (um2)
     - 21,588.0
     - 21,561.8
     - -26.2
   * - hold buffers, own cell check
     - 2.88% (621.4 um2, 7,540)
     - 2.77% (598.3 um2, 6,957)
     - -583 buffers
   * - SLVT cells, own cell check
     - 3.5%
     - 3.5%
     -
   * - spare groups (grid, CSR, access check)
     - 84 (60, 16, 8)
     - 78 (62, 8, 8)
     - -6
   * - utilization of the L, own floorplan check
     - 65.8%
     - 66.0%
     - +0.2 points
   * - skew and insertion at SS, own clock check (ps)
     - core 35.2 / 329.3, cfg 16.5 / 318.2, pcie 15.1 / 222.5, scan 35.2 / 349.2
     - core 29.9 / 326.5, cfg 13.4 / 323.0, pcie 17.2 / 231.3, scan 29.9 / 349.7
     -
   * - static IR drop
     - 1.34%, 9.36 mV
     - 1.34%, 9.37 mV
     -
   * - power at TT (clock)
     - 247.0 mW (11.7)
     - 246.3 mW (11.0)
     - -0.7 mW
   * - wire length
     - 993,317 um
     - 978,405 um
     - -1.5%
   * - coverage, lines and branches; mutants
     - 99.5%, 98.7%; 27/30, 16/20
     - 99.5%, 98.7%; 27/30, 16/20 (28/30 with the monitor's new check)
     -
   * - routed hold guard, flow against sign-off at FF (``make hold-guard``)
     - +4.47 ps
     - +4.34 ps
     -
   * - bench: hit latency, line and engine rate, cycles
     - 12, 100, 100.02, 8,288
     - 12, 99.98, 100.02, 8,264
     -

The worst setup at SS is the port path from ``xb_ready`` to the skid entry's clock gate, 17.2 ps below r23's
(where a walker response path was worst); the 1.1 GHz flow keeps no port buffer on it. Hold buffers fell by
583 and the wire by 1.5%, with the same flow and settings.

The own checks passed: 16 chains shift 96 bits each after 2,306 or 2,307 registers; the four-state reset
check passed at 909.09 ps (``axi_arready`` rises at 260.9 ns), its bad cases failed; the clock, cell,
floorplan, spare and route checks passed, and the hold guard measured 5 ps against the set 6 ps.

Mutants
-------

The draw follows the RTL text, so the new RTL gives a new draw. It leaves seven survivors: 8, 13, 93, 95,
108 and 109, whose text is that of r23's survivors, and 11, new in this draw: ``core_rst_hs`` inverted in
the divider's release term ``core_rst & ~core_rst_hs``, which holds the divider for the whole core reset
and stops cfg_clk in it. The interface specification says that ``cfg_phase`` keeps toggling in every
reset, and no check of the bench looked at it. The reset monitor now fails when ``cfg_phase`` is low in two
core cycles running during a core reset (commit 9cbabc5), and ``+test=resets`` fails on the mutant at
10.9 ns. With that bench, ``resets``, ``reset_random``, ``startup_command``, ``axi_core_reset``,
``registers`` and ``invalidate`` pass with seeds 1 to 200 at both periods (2,400 runs), and ``make
function`` (lock, design, bench, coverage and mutants, 23 minutes) catches mutant 11, first with
``+test=latency``::

    PASS  mutants      2 of 2 items passed, 1383 s
    all: 93.333 % (at least 85), 28 of 30 caught
    control: 80 % (at least 70), 16 of 20 caught

The whole sign-off above ran with the bench before that commit; its figures other than the mutant count
do not depend on the monitor.

.. image:: r27_layout.png
   :width: 360
   :alt: routed 1.1 GHz layout of r27

.. image:: r27_spares.png
   :width: 360
   :alt: placement of r27 with the spare groups marked, green on the grid, yellow over the CSR unit, cyan over the access check

Not checked here: a release run from a clean clone of the commit (``--release``).
