r22: patch points and routing trial for the access-control lock ECO
===================================================================

Release 1.4 adds the access-control lock (CTRL bit 3) as a metal-only ECO on the spare-cell base of release
1.3. This run prepares it on the released layouts of release 1.2 (commit ea5aedb, release runs r19 and
r20): it names the nets that the lock's patch joins in each grade's routed netlist, counts the gates of the
patch from a synthesis of the changed RTL, and tries the routing method of the ECO on a scratch base of
each grade, into which spare groups were put by hand. The spare bases of release 1.3 came near the end
of the run, and the trial was then repeated on them.

Patch points
------------

The RTL's accept condition is ``write_ok`` in ``p2p_csr``: it selects SLVERR for ``axi_bresp`` and, as
``write_go = do_write & write_ok``, gates every register write. Synthesis keeps its complement as one net
(called *refused* below), which has two loads in both grades: the NOR2 that makes ``write_go`` and the
AO32 in front of ``axi_bresp[1]``. The lock's accept term is therefore one OR into *refused*, and every
register write, the SLVERR response and the invalidation command's own busy refusal keep their logic.
*Refused* already carries the invalidation busy flag: its cone holds ``command_busy``, whose core_clk
sources are ``u_inv.state`` (state not idle) and ``u_inv.inv_done``. cfg_clk is core_clk divided by two
at ``u_clkrst.u_cfg_gate``, so these paths are timed synchronously with one core period.

Bit 3 of the CTRL read is constant 0 in the base, and the read data register's D input is driven by an
inverter whose input merges the other sources of bit 3. No new address decode is needed: the base has the
offset select of CTRL (``ar_addr[7:2] == 1``, the select of ``home_port`` and ``completer_id`` in the read
mux) and the region select of the misc registers (``ar_addr[11:8] == 0``) as nets of their own.

Nets of the released netlists (``final/final.v`` of r19 and r20). Every net is named by its driver.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - patch point
     - 1.1 GHz (r19)
     - 1.2 GHz (r20)
   * - *refused* (complement of ``write_ok``)
     - ``_079556_`` (``_130974_`` AO32x1_SL), loads ``_130975_`` B and ``_131080_`` B2
     - ``_075097_`` (``_126991_`` AO21x1_SL), loads ``_126992_`` B and ``_133186_`` B2
   * - ``write_go``
     - ``_079557_`` (``_130975_`` NOR2x1_SL)
     - ``_075098_`` (``_126992_`` NOR2x1_SL)
   * - ``command_busy`` within *refused*
     - ``_074419_`` (``_125838_`` OR4x1_SL)
     - ``net4933`` (``rebuffer4933`` INVx1_SL)
   * - invalidation busy from core_clk
     - state not idle ``_060076_`` (``_111501_`` NAND2x2_L), ``u_inv.inv_done`` QN ``_036322_``
     - state idle ``_059780_`` (``_111680_`` AND2x2_SL), ``u_inv.inv_done`` QN ``_036322_``
   * - ``axi_rdata[3]`` D (bit 3, constant for CTRL)
     - ``_088116_`` (``_139526_`` INVx1)
     - ``_086259_`` (``_138146_`` INVx1)
   * - CTRL offset select of the read
     - ``_078655_`` (``_130073_`` AND2x2), buffered as ``net5168`` and ``net5169``
     - ``_075808_`` (``_127702_`` AND2x2), buffered as ``net5200``
   * - misc region select of the read
     - ``_056080_`` (``_107505_`` AND3x1)
     - ``_058825_`` (``_110725_`` AND3x1)
   * - CTRL write or reset, inverted (``~(write_go & CTRL | rst)``)
     - ``net5323`` (``rebuffer5323`` INVx1)
     - ``_081355_`` (``_133243_`` INVx1_SL)
   * - register reset ``cfg_rst`` at u_csr
     - ``_047513_`` (``_098435_`` AND2x2)
     - ``_047717_`` (``_098951_`` AND2x2), buffered as ``net4629``
   * - ``w_data[3]``, inverted (register QN)
     - ``_003070_``
     - ``_003070_``
   * - ``aw_addr[8]``, ``aw_addr[9]`` (QN), ``aw_addr[11:10] == 0``
     - ``_035546_``, ``_035547_``, ``_044733_`` (``_095351_`` AND2x2)
     - ``_035546_``, ``_035547_``, ``_047724_`` (``_098958_`` AND2x2)
   * - ungated cfg_clk leaf at the CTRL registers
     - ``clknet_leaf_26__038560_`` (BUFx4_L at 54.05, 104.49 um, 12 pins)
     - ``clknet_leaf_33__038560_`` (BUFx4_L at 33.91, 98.01 um, 10 pins)
   * - neighbours on one scan chain, both on that leaf
     - chain 15: ``u_csr.home_port[0]`` (QN ``_002911_``) to ``u_csr.irq_enable[0]`` SI
     - chain 15: ``u_csr.home_port[0]`` (QN ``_002911_``) to ``u_csr.home_port[1]`` SI

The leaves were traced to ``u_clkrst.u_cfg_gate.u_icg`` (net ``_038560_``) through clock buffers only. Chain
15 holds 54 (1.1 GHz) and 52 (1.2 GHz) neighbouring pairs of u_csr registers on one ungated cfg_clk leaf,
so other places are at hand. Stitching the
lock register between the two neighbours adds one inversion to chain 15, because SDFHx1 has QN only.

Setup at SS in func on the released layouts, in a session set up as flow/final_slack.tcl sets it up, leaves
room for the patch's gates and wires (worst path of each point):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - path
     - 1.1 GHz (r19)
     - 1.2 GHz (r20)
   * - through *refused* (from ``u_inv.state``, core_clk)
     - +200.70 ps, to ``u_csr.g_slot[0].u_ports_gate`` ENA
     - +190.92 ps, to ``u_csr.g_win[15].g_word[1].u_gate`` ENA
   * - to ``axi_rdata[3]`` D
     - +383.00 ps, from ``u_counters.fault_valid``
     - +301.34 ps, from ``u_counters.fault_valid``
   * - to ``home_port[0]`` D (CTRL write, as the lock's next state)
     - +355.48 ps, from ``u_inv.state[0]``
     - +252.52 ps, from ``u_inv.state[0]``
   * - through ``w_data[3]`` QN
     - +1103.92 ps
     - +955.00 ps

The points lie far apart. In the 1.1 GHz layout *refused* and the CTRL registers sit near (52, 103) um,
the read data bit near (26, 92), the read selects near (46, 88) and ``w_data[3]`` near (1, 78), whose
positive net reaches x = 10.9 um; ``aw_addr[8]`` and ``aw_addr[9]`` reach x = 30 and ``aw_addr[11:10] ==
0`` reaches (51.6, 101.5). In the 1.2 GHz layout *refused* and the CTRL registers sit near (36, 97), the
read data bit near (2, 100) and the read selects near (21 to 31, 97); positive ``w_data[3]`` reaches
(52.5, 90.7). The patch will take cells from two or three groups in each grade.

Spare bases
-----------

The spare bases of release 1.3 (the builds of commit bdd52af, whose layouts r23 and r24 signed off, copied from the main
build folders near the end of the run) keep every synthesis-named net of the table above, with the same
drivers, some of them sized otherwise (*refused* at 1.2 GHz is driven by an AO21x2_SL). The named repair
buffers (``net5168``, ``net5169``, ``net5323``, ``net5200``, ``net4629``, ``net4933``) are there too. The
leaves and chains are the layout's own: the CTRL registers sit on ``clknet_leaf_35__038560_`` (1.1 GHz)
and ``clknet_leaf_66__038560_`` (1.2 GHz), and the chain 15 neighbours are the same pairs. The bases hold
84 and 75 groups of 21 spare cells. The nearest groups to the patch points (``eco_def.py nearest``, from
each driver's place in the base's DEF to each group's point in ``spares.txt``):

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - patch point (driver)
     - 1.1 GHz
     - 1.2 GHz
   * - *refused*
     - group 36 at 9.3 um, group 48 at 9.9 um
     - group 33 at 4.9 um, group 32 at 7.6 um
   * - CTRL leaf buffer
     - group 36 at 10.2 um, group 48 at 10.9 um
     - group 32 at 4.7 um, group 33 at 10.4 um
   * - ``axi_rdata[3]`` D
     - group 32 at 5.3 um, group 30 at 11.4 um
     - group 29 at 11.7 um, group 43 at 14.1 um
   * - CTRL offset select of the read
     - group 31 at 6.2 um, group 33 at 8.0 um
     - group 32 at 2.2 um, group 33 at 13.0 um
   * - misc region select of the read
     - group 31 at 6.2 um, group 33 at 7.2 um
     - group 32 at 10.8 um, group 29 at 14.2 um
   * - ``rst``
     - group 36 at 6.7 um, group 33 at 7.4 um
     - group 32 at 5.7 um, group 30 at 13.4 um
   * - ``w_data[3]`` register
     - group 29 at 13.1 um, group 18 at 17.1 um
     - group 29 at 11.2 um, group 21 at 19.5 um
   * - ``aw_addr[11:10] == 0``
     - group 43 at 5.1 um, group 44 at 15.0 um
     - group 29 at 6.5 um, group 21 at 25.7 um

Gate count
----------

The RTL change was written in a scratch copy of rtl/ (kept with the build, not committed, as
``/var/cache/helmsley/wt_eco-trial/lock/acl_lock.patch``): a register ``acl_lock``, set by a CTRL write
with ``w_data[3]`` and cleared by ``rst`` only, the term ``!(acl_lock && (write_region == REGION_SLOT ||
write_region == REGION_WIN))`` in ``write_ok``, and ``acl_lock`` in bit 3 of the CTRL read. Both grades
were synthesized as the flow does (``make synth FLOW_BUILD=build/lock/g11 RTL_FILES=...``, and the same with
``GRADE=helmsley_p2p_g12``; 10.6 s for both).

Synthesis does not keep the change local. It folds the lock into ``write_go``, so 234 cells (1.1 GHz) and
239 cells (1.2 GHz) depend on ``acl_lock``, reaching 165 registers, and the fan-in cones of the u_csr
registers shrank from 4,936 to 4,909 cells (1.1 GHz) and from 4,928 to 4,925 (1.2 GHz). Only two cells
(AND3x1, OA21x2) serve the lock's next state alone. The count is therefore taken from the cones of the
three changed functions in the base netlist, mapped by hand onto the spare masters:

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - function
     - spare cells (inputs)
     - base nets used
   * - lock register
     - SDFHx1: D = next state, CLK = cfg leaf, SI/QN into the chain; QN is ``lock_n``
     - leaf, chain neighbours, scan enable of the neighbours
   * - next state ``~rst & (lock | CTRL write & w_data[3])``
     - OA22 (``w_data[3]`` QN, CTRL write inverted, ``lock_n``, ``lock_n``), NOR2 (OA22, ``rst``)
     - ``w_data[3]`` QN, CTRL write or reset inverted, ``rst``
   * - accept: *refused* OR ``lock & (region 1 or 2)``
     - XOR2 (``aw_addr[8]`` QN, ``aw_addr[9]`` QN), NAND2 (XOR2, ``aw_addr[11:10] == 0``), NOR2 (``lock_n``,
       NAND2), AO22 (NOR2, NOR2, *refused*, *refused*), whose output takes *refused*'s two loads
     - ``aw_addr[8]``, ``aw_addr[9]``, ``aw_addr[11:10] == 0``, *refused*
   * - read: bit 3 OR ``lock & CTRL offset & misc region``
     - NAND2 (offset, region), NOR2 (``lock_n``, NAND2), AO22 (NOR2, NOR2, old D, old D), whose output
       drives ``axi_rdata[3]`` D
     - offset select, region select, read data bit 3

The patch is 9 gates and one flip-flop: 3 NOR2, 2 NAND2, 2 AO22, 1 OA22, 1 XOR2 and 1 SDFHx1. This fits
one group (4 NOR2, 4 NAND2, 2 AO22, 2 OA22, 2 XOR2, 2 SDFHx1), and it leaves both INVx1 and both BUFx2 for a
timing fix. An exhaustive check of the three mapped functions against the RTL terms over their 12 inputs
found no mismatch (``lock/check_map.py`` in the build). The mapping takes the base nets' functions as
traced in the netlist. Equivalence of a patched netlist to the changed RTL was not run.

Routing trial
-------------

The method (``make eco-trial``, scripts/eco.mk, with flow/eco_route_trial.tcl, flow/eco_slack.tcl and
scripts/eco_def.py) works on DEF text and on scratch sessions read from DEF:

1. ``eco_def.py patch`` makes the patched DEF from the base's final DEF and ``spares.txt``. It gives ten
   new nets between the cells of one spare group, in the topology of the lock patch above. Each input that
   the real patch takes from the design stays on its tie net. Two spare buffers stand for the loads of
   *refused* and of the read data bit. The inputs leave the group's tie net, whose wiring is removed.
2. flow/eco_route_trial.tcl reads the patched DEF in a fresh OpenROAD session. It turns every other net
   into special wiring, path by path and via by via, with the wiring patches (RECT) taken from the DEF,
   because the database gives no path for them. It drops the fillers and every cell more than 10 um
   (``ECO_WINDOW``) from the patch's cells, then runs global and detailed routing, which can only route
   the patch nets. It stops if any wire comes within half the window of the edge.
3. ``eco_def.py splice`` copies the routed patch nets' wiring from the scratch DEF into the patched DEF,
   with any via definition that the router added.
4. ``eco_def.py compare`` compares every net's pins and wiring of the base and the patched DEF, and the
   special nets, components, pins and blockages. It fails on any change outside the patch's nets.
5. Both DEFs are extracted with flow/extract.tcl. flow/eco_slack.tcl then writes the setup and hold slack
   of every timing end (``sta::endpoints``) per mode and corner, in sessions set up as flow/final_slack.tcl
   sets them up. ``eco_def.py slacks`` fails on any end that moves by more than 0.1 ps.

On the whole block the router's pin access had not finished after 15 minutes (481,389 cells, 110,364 held
nets). With the window the routing session took about one minute in all.

Each scratch base came from the grade's released final DEF by ``make eco-scratch-base``, with four groups
at the centres given below. Each spare cell takes the nearest run of filler sites that no M1 wire or cut
crosses and that at most one M2 wire crosses. In a first try, cells on sites under more M2 wiring left 47
shorts with held wires after three passes. The four tie nets of each base routed with no violation (59, 9,
7, 0 violations by pass at 1.1 GHz, 54, 5, 1, 0 at 1.2 GHz) and were spliced in as the patch is. Group 0,
which the trials used, lies within 9.7 um (1.1 GHz) and 15.4 um (1.2 GHz) of its centre. The others spread
over up to 31 um, and at 1.2 GHz one cell of group 3 over 71 um, where the layout had no free sites, so
the scratch bases stand in for the spare bases in their routing only.

Trial on the scratch bases
--------------------------

The trial ran with ``make eco-trial`` on each grade's scratch base, with group 0 and the defaults (a 10 um
window and the layers' own spacing). Each used 12 spare cells (the patch's 10 and the two buffers), made 10
new nets and broke one tie net. Figures are from ``wiring.rpt`` and ``slack.rpt`` in the trial folders.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - 1.1 GHz (from r19's DEF)
     - 1.2 GHz (from r20's DEF)
   * - scratch base: groups, cells of group 0 within
     - 4 at (52.5, 100), (40, 100), (27.5, 95), (52.5, 87.5) um; 9.7 um
     - 4 at (37.5, 97.5), (25, 97.5), (12.5, 97.5), (37.5, 85) um; 15.4 um
   * - held nets, shapes (with RECT patches)
     - 110,367, 2,570,145 (160,526)
     - 112,932, 2,617,358 (172,740)
   * - router's violations by pass
     - 4, 0
     - 39, 2, 1, 0
   * - patch wiring
     - 107 um (M2 34, M3 65, M4 7), 189 vias
     - 270 um (M2 79, M3 102, M4 57, M5 4, M6 26), 351 vias
   * - nets whose pins or wiring changed
     - 11 of 110,521: the 10 new nets and ``spare_0_tie_lo``
     - 11 of 113,086: the 10 new nets and ``spare_0_tie_lo``
   * - special nets, components, pins, blockages, vias
     - unchanged
     - unchanged
   * - worst setup and hold, every mode and corner
     - unchanged to 0.001 ps
     - unchanged but hold at SS, +30.957 to +30.958 ps
   * - ends moved by more than 0.1 ps (of about 77,500)
     - 142 to 405 a mode and corner; largest 2.28 ps
     - 473 to 2,225 a mode and corner; largest 9.70 ps

The bad cases failed as they must: the wiring compare with the first patch net left out of the list
(tests/cases/eco_nets_short.awk) ended ``FAIL wiring compare: 1 changes outside the patch, first
eco_trial_lock_n``, and the slack compare with one end moved by 0.2 ps (tests/cases/eco_slack_shift.awk)
ended with ``FAIL slack compare``.

The wiring part of the method holds: only the patch's nets changed, the clock trunks and every other net
kept their wiring path for path, and the router left no violation. The timing part does not: timing
elsewhere is not unchanged to 0.1 ps. The new wires couple to the neighbours that they pass, and the
extraction (as in sign-off) adds that coupling to the neighbours' load. In the 1.1 GHz trial the largest
move is on ``u_inv.state[1]`` SI, whose path runs from ``u_iotlb.pa_page[31]`` (SDFHx1_SL). Its QN net
(``_016897_``) gained 0.239 fF from a patch wire. Setup at SS in func, from ``report_checks`` in a session
set up as flow/final_slack.tcl sets it up (load, slew, delay, arrival)::

    base      2.443 fF  37.574  62.175  394.127 ^ u_iotlb.pa_page[31]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
              0.569 fF  11.401  34.800  428.927 ^ hold23163/Y (BUFx2_ASAP7_75t_R)
    patched   2.682 fF  39.874  63.521  395.482 ^ u_iotlb.pa_page[31]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
              0.572 fF  11.511  35.706  431.188 ^ hold23163/Y (BUFx2_ASAP7_75t_R)

The 1.1 GHz moves by mode and corner, with the least base slack among the ends that moved by more than
0.1 ps:

.. list-table::
   :header-rows: 1
   :widths: 16 17 17 17 17 16

   * - mode, corner
     - worst setup, hold (ps)
     - setup ends over 0.1 ps, largest
     - hold ends over 0.1 ps, largest
     - least setup slack moved
     - least hold slack moved
   * - func SS
     - +54.587, +32.705
     - 310, 2.278
     - 226, 1.928
     - +183.7
     - +60.0
   * - func FF
     - +196.062, +14.750
     - 142, 0.945
     - 141, 0.989
     - +520.0
     - +25.4
   * - shift SS
     - +194.965, +32.705
     - 405, 2.279
     - 261, 1.928
     - +263.8
     - +60.0
   * - shift FF
     - +540.857, +13.006
     - 208, 0.945
     - 173, 0.989
     - +582.9
     - +25.4

The 1.2 GHz trial moved more ends and further, because its patch wires passed the gated clock nets of the
slot table's window rows. ``_038583_``, ``_038574_`` and ``_038580_`` (the GCLK nets of
``u_csr.g_slot[7]``, ``[4]`` and ``[6]`` ``u_win_gate``, 16 registers each) gained 0.62, 0.37 and 0.21 fF,
which moved the clock of their registers and every path into and out of them:

.. list-table::
   :header-rows: 1
   :widths: 16 17 17 17 17 16

   * - mode, corner
     - worst setup, hold (ps)
     - setup ends over 0.1 ps, largest
     - hold ends over 0.1 ps, largest
     - least setup slack moved
     - least hold slack moved
   * - func SS
     - +6.780, +30.957 (+30.958)
     - 1,200, 8.689
     - 782, 9.703
     - +170.5
     - +37.8
   * - func FF
     - +134.030, +14.384
     - 629, 3.991
     - 473, 3.726
     - +499.6
     - +17.6
   * - shift SS
     - +119.647, +30.957 (+30.958)
     - 933, 8.689
     - 620, 9.703
     - +376.9
     - +37.8
   * - shift FF
     - +438.279, +14.384
     - 2,225, 3.990
     - 2,058, 3.726
     - +3654.4 (scan_out)
     - +17.6

In both grades the worst setup and hold of every mode and corner stayed within 0.001 ps, and no end within
42 ps of its mode and corner's worst setup moved by more than 0.1 ps. Hold came closer: in the 1.2 GHz
trial an end with +17.6 ps of hold at FF moved, 3.2 ps above the worst (+14.384 ps).

Trial on the spare bases
------------------------

The same ``make eco-trial`` ran on each spare base with the group nearest *refused* (group 36 at 1.1 GHz,
group 33 at 1.2 GHz). The groups are compact, so the patch wiring is short:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - 1.1 GHz, group 36
     - 1.2 GHz, group 33
   * - held nets, shapes (with RECT patches)
     - 110,728, 2,609,274 (165,864)
     - 110,285, 2,614,234 (175,257)
   * - router's violations by pass
     - 1, 0
     - 6, 0
   * - patch wiring
     - 27 um (M2 15, M3 6, M4 5), 122 vias
     - 28 um (M2 20, M3 8), 115 vias
   * - nets whose pins or wiring changed
     - 11 of 110,882: the 10 new nets and ``spare_36_tie_lo``
     - 11 of 110,439: the 10 new nets and ``spare_33_tie_lo``
   * - special nets, components, pins, blockages, vias
     - unchanged
     - unchanged
   * - func SS: worst setup, hold
     - +55.582, +29.483 ps, unchanged
     - +5.222, +28.633 ps, unchanged
   * - func SS: ends moved by more than 0.1 ps, largest
     - setup 55, 1.470 ps; hold 17, 1.558 ps
     - setup 35, 0.639 ps; hold 29, 0.611 ps
   * - func SS: least base slack among them
     - setup +208.3 ps, hold +63.0 ps
     - setup +141.4 ps, hold +60.3 ps
   * - shift SS: worst setup, hold
     - +179.756, +29.483 ps, unchanged
     - +99.149, +28.633 ps, unchanged
   * - shift SS: ends moved by more than 0.1 ps, largest
     - setup 56, 1.470 ps; hold 8, 1.513 ps
     - setup 36, 0.854 ps; hold 29, 0.611 ps
   * - shift SS: least base slack among them
     - setup +249.4 ps, hold +63.0 ps
     - setup +3662.4 ps, hold +60.3 ps
   * - func FF: worst setup, hold
     - +203.147, +8.949 ps, unchanged
     - +128.612, +9.564 ps, unchanged
   * - func FF: ends moved by more than 0.1 ps, largest
     - setup 7, 0.595 ps; hold 7, 0.579 ps
     - setup 20, 0.262 ps; hold 13, 0.341 ps
   * - func FF: least base slack among them
     - setup +540.6 ps, hold +22.0 ps
     - setup +453.9 ps, hold +28.8 ps
   * - shift FF: worst setup, hold
     - +536.493, +8.949 ps, unchanged
     - +420.732, +9.564 ps, unchanged
   * - shift FF: ends moved by more than 0.1 ps, largest
     - setup 6, 0.594 ps; hold 7, 0.406 ps
     - setup 21, 0.425 ps; hold 13, 0.341 ps
   * - shift FF: least base slack among them
     - setup +4386.4 ps, hold +22.0 ps
     - setup +4292.7 ps, hold +28.8 ps

Both bad cases failed here as on the scratch bases, and the target ended rc 2 on the slack comparison. The
trial was repeated with ``make eco-trial ECO_GROUP=36`` and ``make eco-trial GRADE=helmsley_p2p_g12
ECO_GROUP=33`` at commit d5df321 on the same layouts, and gave the same wiring compare and the same slack
figures. With
compact groups the moves are smaller than on the scratch bases, but the comparison still fails its 0.1 ps
limit in every mode and corner of both grades. The largest 1.1 GHz move is at the enable of
``u_csr.g_slot[6].u_win_gate``, the largest 1.2 GHz setup move at ``u_counters.event_q[1]``. Note that
hold at FF in the spare bases, timed this way, is +8.949 ps (1.1 GHz) and +9.564 ps (1.2 GHz), against
+14.750 and +14.384 ps in the released layouts (r19, r20).

A wider spacing of the patch wiring would lower its coupling, but the router did not finish it. With three
times the layers' spacing (``ECO_SPACING=3``) the 1.1 GHz trial's passes counted 54, 14, 35, 6 and 6
violations, and the run was stopped 17 minutes in, during its sixth pass. With twice the spacing they
counted 61, 14, 11, 9, 9 and then 2 in each of six passes, and the run was stopped 14 minutes in, during its
seventeenth. Neither reached the slack comparison.

Open points for release 1.4
---------------------------

- The method keeps every other net's wiring but not its timing. The patch's wires must keep away from
  clock nets, gated clock nets above all, and from nets driven by weak cells (SDFHx1 QN), or the ECO must
  be signed off on the moved ends with the margins above. A keep-out around the held clock wiring in the
  scratch session was not tried.
- The lock register adds one inversion to scan chain 15 in both grades, so the chain's expected data in the
  own scan shift check changes with the ECO.
- In the 1.1 GHz layout ``w_data[3]`` lies about 50 um from the CTRL registers, and ``aw_addr[8]`` and
  ``aw_addr[9]`` about 22 um from *refused*. The next state and the accept term will take cells of two or
  three groups, and their nets will be longer than the trial's.
- The patched DEF lost no cell and gained none, but the patched netlist was not written, and no
  equivalence of it to the changed RTL was run.

Not run
-------

The patch points were named on the released netlists and only checked by name on the spare bases. Neither
a scratch base, a spare base nor a patched DEF went through sign-off, the GDS merge, the antenna check or
the router's check of the whole block: the router checked only the cells kept in its window. Timing was
compared at SS and FF, not at TT, and in plain OpenROAD only. The ECO itself was not made.
