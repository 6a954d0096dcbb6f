r14: port hold in shift at FF, hand-off views against sign-off
==============================================================

This run traces why the hand-off views read the hold of input port paths in shift at FF below sign-off.
On r12 the views read 5.91 ps on ``rp_hdr[108]`` to ``u_ingress.in_hdr[108]``, where the flow's final
slack gave 6.14 ps and sign-off 7.62 ps, and that layout no longer exists. The trace is made on the t5
layout of the 1.2 GHz trial (r14): grade helmsley_p2p_g12 with a core period of 833.3 ps, built from
commit a8c38b0 with the egress change of commit 27484ae. Sign-off's partial run on the t5 layout ended
``SIGNOFF PARTIAL helmsley_p2p_g12 (not signed off): 8 passed`` with setup +26.7 ps and hold +13.1 ps.

The hand-off SDC and SPEF of shift at FF and the flow's final slack were built from copies of the t5
layout's files with ``make GRADE=helmsley_p2p_g12 -o build/helmsley_p2p_g12/13_final.odb``, without running
the layout flow again, and the read-back ran its timing part alone (``CHECK_CORNERS=fast CHECK_MODES=shift
CHECK_PARTS=timing``). Sign-off's side was timed again in OpenROAD from its own run folder (its Liberty
copies, its database of the layout, ``parasitics/FF.spef`` and ``effective.sdc``). That session gives
sign-off's worst hold of 13.113 ps and its slack on every port end exactly.

Worst hold in shift at FF
-------------------------

Sign-off's worst hold is 13.11 ps on ``u_egress.m_hdr[75]`` to ``u_egress.skid_hdr[75]``, and the
read-back names the same path with the same figure. The flow's final slack gives 13.10 ps on
``u_egress.m_hdr[127]`` to ``u_egress.xb_hdr[127]``, which sign-off reads at 13.27 ps. On the ``rp_``
inputs all three name ``rp_hdr[1]`` to ``u_ingress.in_hdr[1]``: 13.64 ps in the flow, 13.35 ps in the
views and 14.08 ps at sign-off. Sign-off's hold report lists only its five worst paths, all between
registers, so its port figure comes from its slack table and the session above. ``rp_hdr[108]`` reads
23.11, 22.80 and 23.52 ps.

The path of ``rp_hdr[1]``, from ``report_checks -path_delay min -fields {slew cap input_pins} -digits 3``
in each setting:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - item of the path (ps)
     - flow
     - views
     - sign-off
     - sign-off less views
   * - reference register of the input delay
     - ``u_sb.g_tail[13].tail_row[0]``
     - ``u_sb.g_tail[13].tail_row[0]``
     - ``u_miss.pick_q[33]``
     -
   * - its early clock arrival, the input delay's start (external delay 0)
     - 189.893
     - 189.886
     - 190.611
     - +0.725
   * - port and wire to the input buffer (slew 6.64, driver BUFx4_ASAP7_75t_R)
     - 0.616
     - 0.616
     - 0.616
     - 0
   * - input buffer ``input10228`` (BUFx4)
     - 19.593
     - 19.599
     - 19.599
     - 0
   * - wire and hold buffers ``hold19924`` (BUFx4), ``hold20154`` (BUFx2) to D
     - 33.598
     - 33.604
     - 33.604
     - 0
   * - data arrival
     - 243.699
     - 243.705
     - 244.430
     - +0.725
   * - capture clock at CLK
     - 216.764
     - 217.037
     - 217.037
     - 0
   * - uncertainty, common path pessimism
     - 8.000, 0
     - 8.000, 0
     - 8.000, 0
     - 0
   * - library hold time
     - 5.294
     - 5.317
     - 5.317
     - 0
   * - slack
     - 13.641
     - 13.352
     - 14.076
     - +0.724

Cause
-----

The whole difference is the register that the port budget counts from. Every other item agrees to
0.001 ps between the views and sign-off. The derates, the driving cell, the loads and the case analysis are
the same (36,887 pins at 1, 5 at 0 and the same 953 clock gate enables), the SPEF equals sign-off's in
every line but the date, and sign-off's netlist lacks only the 8,236 tap cells. Sign-off's Liberty copies
differ from the kit's only in the clock gate's ``when`` condition, and the capture clock is the same with
either. The flow differs from the views by up to 0.27 ps per item, which is the difference between the two
timers.

The hand-off SDC writer chose the register in the layout tool, where the sign-off helper runs a branch of
its own. That branch takes the rising-edge registers, which keeps the 26 SRAM clock pins and leaves out the
two lockup latches, and its timer puts each register's mean arrival 0.07 ps below OpenROAD's on average
(from 0.01 above to 0.17 below). Its mean was 205.370 ps over 36,921 sinks, OpenROAD's 205.442 ps over
36,897. About a hundred registers lie within 0.01 ps of either mean, so the pick rests on these small
differences.
``u_sb.g_tail[13].tail_row[0]`` lies 0.0001 ps from the layout tool's mean and 0.015 ps from OpenROAD's.
Its mean arrival is within 0.015 ps of that of ``u_miss.pick_q[33]``, but its early arrival is 0.725 ps
earlier (189.886 against 190.611 ps), because its early and late arrivals lie farther apart. The hold check
of an input starts at the early arrival, so every input hold path of shift read 0.72 ps below sign-off. The flow's final slack runs
in the layout tool with the same branch and agreed with the views, so the read-back could not show the
difference. The old writer also picked a register other than sign-off's for each of the three port clocks
of func at FF and for both modes at SS, and it read func setup at FF 0.95 ps below sign-off (142.28 against
143.23 ps). The 1.7 ps of r12 is likely of the same kind, but its layout is gone, so this could not be
shown.

Fix
---

flow/handoff_sdc.tcl now runs in plain OpenROAD and reads the final DEF, the final extraction and then the
mode's constraints, as sign-off does, with the corner alone loaded. Its make rule stamps the DEF as well.
On the t5 layout the file of shift at FF differs from the old one only in the reference pin, and all eight
references of func and shift at FF and SS equal those in sign-off's ``effective.sdc``. The views now give
14.076 ps on ``rp_hdr[1]`` and the ten worst ``rp_`` ends match sign-off's to 0.001 ps. Each file now takes
about 3 minutes instead of 10 seconds. The read-back passed (excerpt)::

    PASS slack hold shift fast: views 13.11 ps, flow 13.10 ps, difference +0.01 ps (tolerance 1.0 ps)
    note interface rp_ min shift fast: in 14.1 ps, out 71.9 ps
    PASS slack setup func fast: views 143.23 ps, flow 142.44 ps, difference +0.79 ps (tolerance 1.0 ps)

Not run or open
---------------

- The flow's final slack and the final report still choose the register in the layout tool. On the t5
  layout they read ``rp_hdr[1]`` 0.44 ps and func setup at FF 0.79 ps below sign-off, which leaves the
  read-back 0.21 ps of its 1 ps tolerance in func at FF.
- Only the hand-off SDC of both modes at FF and SS, the FF SPEF and the read-back of the timing at FF were
  run. The typical corner, the timing models, which are written from the func SDC, the read-back's other
  parts and its bad views were not run. No whole sign-off ran on the t5 layout.
