r05: first routed layout and the first whole sign-off run
=========================================================

The flow was extended through the clock tree, routing, fill and the GDS merge (commits 8adf1db to
ab63071), and ``make gds`` built the 64-entry design from RTL to GDS in 4 min 49 s. Global routing ended
with no overflow and detailed routing with no violation. On extracted wires the flow's final timing was:

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup (ps)
     - hold (ps)
   * - func SS
     - +28.4
     - +14.9
   * - func FF
     - +159.8
     - +3.1
   * - shift SS
     - +889.5
     - +14.9
   * - shift FF
     - +899.8
     - +3.1

The whole sign-off run (``signoff run signoff/helmsley_p2p.toml -j 6``, 73 minutes) passed 24 checks,
among them bench, coverage, mutants, gatesim, equiv, rtl, slack (36 of 36 items, setup +21.8 ps and hold
+0.6 ps as sign-off reads them), clocks, sdc, constrained, exceptions, routing, drc and lvs. It failed
five::

    FAIL  structure    latch: scan_lockup_14, scan_lockup_2; constant_output: ptw_req[52] ...; unread_input: axi_araddr[0] ...
    FAIL  crossings    unlisted/func: 65589 crossings with no [[crossing]] entry
    FAIL  electrical   slew/func/SS: 11 pins over; worst u_sb.g_row[29].u_verdict_gate.u_icg/SE 0.3584 ns (at most 0.32)
                       port_buffers: 11 ports meet logic with no buffer or pad between
    FAIL  ir           drop/VDD: 3.8663 % (at most 3); drop/VSS: 3.5877 % (at most 3)
    ERROR record       runs/signoff.csv has no row for helmsley_p2p

The design causes none of the first two. The lockup latches, the reserved walker-link bits and the
ignored AXI bits were listed under ``[[allow]]``, and the ingress FIFO's crossings under ``[[crossing]]``
(commit 48be1fb). A rerun of structure and crossings alone then passed both.

The drop sat at the payload register files. Each draws about 6 mW, and the core mesh reached each
8.36 um wide file through only two M5 straps a net, down to one V5 via carrying about 2 mA (13 mV). A
trial gave the register files a grid of their own (M5 and M6 at a 2.7 um pitch, one M7 pair over each
file) and took the M8 and M9 pitch from 21.6 to 10.8 um. On it the drop was 1.27% on VDD and 1.34% on
VSS (``--only power,ir,grid,routing``, with 0 overflow and 0 router violations). The trial was not kept:
with it, shift hold at FF read -2.2 ps on the path from ``xb_ready`` to a register file's ``ren_in``,
which the hold repair on the routed design had read as +3.2 ps with both corners loaded, and a hold
margin of 8 ps on the routed design then cost func setup at SS 7 ps (-7.0 ps). The committed grid is the
one of r05, so the IR drop stays in signoff/pending, and the register-file grid is the next change to
try, together with a hold repair that reads each corner alone.

The scan enable net is held constant by the constraints in both modes, so the flow's repair never
builds a tree for it, and the flow buffers only the ports that hold repair happened to reach. A trial
that rebuilt the scan enable tree and buffered every port fixed the port buffers but not the slew, since
the tree builder's repair rebuffered the new tree; it was not kept. Both items stand in signoff/pending.

The project's own clock check on the routed build of commit 8adf1db met skew and insertion delay in func
in every domain at SS and FF (core 27.1 ps and 345.0 ps at SS, 44 macro clock pins included), and missed
both for scan_clk in shift (140.2 ps and 510.0 ps at SS). Hold buffers were 9.73% of cell area, over
the 7% target.
