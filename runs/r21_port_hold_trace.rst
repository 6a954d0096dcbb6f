r21: port hold at FF, the routed repair's view against sign-off
================================================================

This run traces why the routed hold repair reads the hold of input port registers kinder than sign-off on the
released 1.1 GHz layout. The hold guard of that layout (r18, r19) put 517 of its 6,000 ends, those whose worst
path starts at an input port (``rp_data``, ``rp_hdr``, ``rp_valid`` and ``ptw_rsp`` mostly), up to +8.59 ps
kinder than sign-off, while the ends that start at a register kept +2.78 ps at the 99th percentile and +4.00 ps
at most. The layout is r19's release build of grade helmsley_p2p (core period 909.09 ps, commit ea5aedb).

Both sides of the hold guard were run on copies of that build's ``13_final.odb``, ``final.def`` and
``final.spef``, without rebuilding anything: the flow side of flow/hold_compare.tcl in the layout tool and its
sign-off side in plain OpenROAD, with the environment that ``make hold-guard`` gives them. Both reproduced
r19's four hold guard files exactly. The sign-off side reads 20.533 ps at the largest end, which is the figure
in sign-off's own slack table of that run, and it picks the same reference register for each of the four
clocks. Sign-off's timing script of shift and func at FF was read for its order of reading and for its
reference registers. Each path below was reported with ``report_checks -path_delay min -format
full_clock_expanded -fields {slew cap input_pins net}`` in each session.

Largest ends
------------

.. list-table::
   :header-rows: 1
   :widths: 10 36 14 13 13 14

   * - mode
     - end (start)
     - budget of the port
     - flow (ps)
     - sign-off (ps)
     - flow less sign-off
   * - shift
     - ``u_ingress.in_hdr[121]`` (``rp_hdr[121]``)
     - scan_clk, 0 to 1,000 ps
     - 29.127
     - 20.533
     - +8.594
   * - func
     - ``u_miss.read_onehot[27]`` (``ptw_rsp[88]``)
     - core_clk, 0 to 400 ps
     - 29.222
     - 21.255
     - +7.967

The shift path, with the flow side as r19 ran it (before), the same with the fix below (after), and sign-off:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - item of the path (ps)
     - flow before
     - flow after
     - sign-off
   * - reference register of the input delay
     - ``u_sb.g_row[10].header_row[106]``
     - ``u_ingress.g_row[7].data_q[492]``
     - ``u_miss.g_walk[22].answer_word[47]``
   * - its early clock arrival, where the input delay starts (min 0)
     - 195.906
     - 190.644
     - 192.773
   * - early arrival of sign-off's register in the same session
     - 190.641
     - 190.641
     - 192.773
   * - driver of the port, input transition
     - BUFx4_ASAP7_75t_R, 0
     - BUFx4_ASAP7_75t_R, 0
     - BUFx4_ASAP7_75t_R, 0
   * - port net load (fF), slew at the port
     - 0.602, 6.533
     - 0.602, 6.533
     - 0.590, 6.524
   * - port and its wire to the input buffer
     - 0.545
     - 0.545
     - 0.532
   * - input buffer ``input9844`` (BUFx4) and four hold buffers (BUFx2) to D
     - 64.887
     - 64.888
     - 64.305
   * - data arrival
     - 261.338
     - 256.077
     - 257.610
   * - capture clock at CLK
     - 218.366
     - 218.366
     - 223.402
   * - uncertainty, common path pessimism
     - 8.000, 0
     - 8.000, 0
     - 8.000, 0
   * - library hold time
     - 5.845
     - 5.845
     - 5.675
   * - slack
     - 29.127
     - 23.866
     - 20.533

The derates (0.95 early, 1.05 late), the driving cell, the output loads and the hold uncertainty are the same
lines in all three constraint sets as each session wrote them back. The port net is extracted on both sides,
with 0.164 fF of wire in the layout tool's extraction and 0.151 fF in the final one, and neither side treats it
as ideal. The func path splits the same way. Its reference register's early arrival is 184.749 ps before the
fix, 177.911 ps after it and 179.822 ps at sign-off (sign-off's register reads 178.534 ps in the flow). Port to
D takes 71.286 ps in the flow against 69.052 ps, the capture clock arrives at 211.780 ps against 213.249 ps,
and the hold time is 7.033 ps against 6.371 ps. The slack is 29.222 ps before, 22.384 ps after and 21.255 ps at
sign-off.

Cause
-----

The difference is the register that the port budget counts from. The constraints pick the register nearest the
mean clock arrival while they are read, and both the routed repair and the flow side of the hold guard read
them before the layout tool extracts the wires. The pick is then made on wires without parasitics, and once
extracted the register's early arrival in shift lay 5.26 ps after that of the register picked on the extracted
wires (6.84 ps for core_clk in func). Every input of that clock starts its hold path that much later, so the
whole class of port ends read kinder by the same amount. Sign-off reads its parasitics, then the constraints,
then the parasitics once more. On the 1.2 GHz layout the pick happened to fall early, so its 15 port ends among
the guard's 6,000 read 0.01 to 0.81 ps harsher than sign-off, not kinder.

The routed repair itself loads both corners, and the helper takes the register whose worst gap to the mean over
both is smallest, so its picks differ from the hold guard's fast-only flow side. Opened as the repair opens it
on the same final database, its session read ``in_hdr[121]`` at 28.926 ps and ``in_hdr[39]`` at 19.313 ps,
where sign-off reads 20.533 ps and 13.820 ps (sign-off's worst hold of shift). Its func picks read the port
ends at most +3.33 ps kinder than sign-off.

What is left after the fix is the difference between the two extractions on the clock branches that the
reference and the capture register do not share, and it is of the same size on register-to-register ends. On
the shift path the capture clock arrives 5.04 ps earlier in the flow and sign-off's reference register 2.13 ps
earlier. The cut resistance is not the cause. With the platform's cut resistances set on the technology before
the layout tool's extraction, the flow side still reads 23.866 ps, and OpenROAD's extraction of the final DEF
without them reads 20.398 ps on the sign-off side instead of 20.533 ps.

Fix
---

flow/load.tcl extracts a routed design after the scenes and before the constraints when the stage sets
``routed_extraction``, and flow/route_hold.tcl and the flow side of flow/hold_compare.tcl set it. Both extract
once more after the constraints, as before. No other stage sets it, so their order is unchanged.

On the same layout the hold guard reads (excerpts of ``scripts/hold_guard.py`` on both sides' files)::

    before
    func     3000   +0.58   +6.91   +7.97  u_miss.read_onehot[27]$_DFF_P_/D
    shift    3000   +0.73   +8.19   +8.59  u_ingress.in_hdr[121]$_DFF_P_/D
    all      6000   +0.64   +7.16   +8.59  shift:u_ingress.in_hdr[121]$_DFF_P_/D
    measured guard 9 ps (largest difference +8.594 ps rounded up), set routed_hold_guard 11 ps
    after
    func     3000   +0.55   +2.75   +4.00  u_sb.g_row[55].header_row[113]$_DFF_P_/SI
    shift    3000   +0.50   +3.02   +4.00  u_sb.g_row[55].header_row[113]$_DFF_P_/SI
    all      6000   +0.53   +2.96   +4.00  func:u_sb.g_row[55].header_row[113]$_DFF_P_/SI
    measured guard 5 ps (largest difference +4.002 ps rounded up), set routed_hold_guard 11 ps

.. list-table::
   :header-rows: 1
   :widths: 40 12 15 15 15

   * - hold at FF, flow less sign-off (ps)
     - ends
     - median
     - 99th percentile
     - max
   * - guard, port ends, before
     - 517
     - +5.42
     - +8.39
     - +8.59
   * - guard, port ends, after
     - 517
     - +0.10
     - +3.13
     - +3.33
   * - guard, register ends, before and after
     - 5,483
     - +0.57
     - +2.78
     - +4.00
   * - repair's session, port ends, before
     - 517
     - +5.11
     - +8.19
     - +8.39
   * - repair's session, port ends, after
     - 517
     - -1.45
     - +1.70
     - +2.43
   * - 1.2 GHz guard (r20 layout), all ends, before
     - 6,000
     - +0.52
     - +2.61
     - +4.62
   * - 1.2 GHz guard (r20 layout), all ends, after
     - 6,000
     - +0.53
     - +2.75
     - +4.62

Port ends are those whose worst path at sign-off starts at an input port, taken from sign-off's slack table.
The repair's session rows time the guard's ends at the fast scene of each mode in a session opened as
flow/route_hold.tcl opens it, without running the repair.

Not run or open
---------------

- No layout was built with the fix and no sign-off ran. Every figure above is a view of r19's final
  database. In a new build the repair will see 69 shift port ends at FF under the 17 ps that it holds
  (``in_hdr[39]`` at 12.64 ps, 1.18 ps harsher than sign-off), and will add hold buffers there.
- The load.tcl change re-stamps every layout stage. The stages before the routed repair do not set
  ``routed_extraction`` and time as before, but this was not checked by rebuilding them.
- The hold guard's flow side loads the fast corner only, and the repair loads both, so the two still pick
  different registers (2.43 ps and 3.33 ps at most on port ends after the fix). Changing that was not tried.
- The final report (flow/final_report.tcl), the hand-off timing model and the stages before routing still read
  the constraints before their parasitics, so their port figures count from a register picked without wires.
  Their figures were not measured.
- The remaining +2.8 ps at the 99th percentile on every kind of end comes from the two extractions on the clock
  branches. Only the cut resistance was ruled out as its cause.
