r06: port buffers, scan enable trees, chains along the tree, register-file grid, second whole sign-off
=======================================================================================================

This run took the misses of r05 one by one, judged each change on the routed layout of ``make gds``
(about 6 minutes from RTL to GDS at 4 threads), and ended with a whole sign-off run. The RTL is that of
commit 2ce54b0 throughout, and the outline the frozen 252.72 um square.

Clock check
-----------

In shift the project's clock check lifts the case analysis of ``test_mode``, so the select input of each
root mux carried test_mode's data arrival into the tree, and the check took the latest arrival at a pin
for the clock's. The r05 figures for scan_clk (140.2 ps skew, 510.0 ps insertion at SS) were that data
arrival. The check now counts only the clock's own rising edge and stops on an arrival it can't name
(commit c3d678b). On the routed build left from the previous session it then read scan_clk at 26.7 ps
skew and 366.9 ps insertion at SS, 23.7 ps and 227.3 ps at FF; func was unchanged. The same build read
4.38% hold-buffer area with ``make cell-check`` (the 9.73% of r05 came from the routed build of commit
8adf1db), and sign-off's r05 report already timed hold at TT in both modes (+8.0 ps), so those two
pending rows were wrong and were taken out.

Trials
------

Each trial was a whole ``make gds`` in a build folder of its own, from the same synthesized netlist.
Timing is the flow's final report on extracted wires, each mode and corner in a session of its own.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 36

   * - trial
     - setup func SS (ps)
     - hold FF (ps)
     - hold buffers
     - what it showed
   * - 1: every port buffered, scan_en and test_mode trees built at placement with their case analysis
       lifted and then kept
     - +27.1
     - +3.1
     - 8,766 (3.44%)
     - sign-off electrical (``--only electrical``): port buffers pass; slew still over on 69 pins of the
       scan enable tree (367 ps against 320 ps), because placement estimates read its wires short
   * - 2: trial 1 and the chains reordered along the tree
     - +38.4
     - +3.4
     - 4,407 (1.83%)
     - links between leaves 29,083 to 3,945; all 16 chains shift (``make scan-shift``)
   * - 3: trial 2, the register-file grid, and routed hold repaired one mode after the other, then at FF
       alone in each mode
     - -5.6
     - +3.0
     -
     - shift's hold buffers on ``xb_ready`` to a payload register file's ``ren_in`` cost func setup
   * - 4: trial 3 with one routed repair over both modes and both corners
     - +8.6
     - +3.0
     - 4,132 (1.72%)
     - sign-off ir (``--only ir``): 1.2687% on VDD and 1.3379% on VSS, both at the parking SRAM
       ``u_miss.u_park_high``
   * - 5: trial 4, the scan enable tree repaired again on the global routes, 10 ps of routed setup margin
     - +27.3
     - +3.2
     - 3,994 (1.52%)
     - sign-off ``--only electrical,slack``: electrical passes (only the pending rows fail, as they should
       go); slack 36 of 36, setup +28.1 ps, hold +0.34 ps at FF on a path into a register file's
       ``wdata_in``
   * - 6: trial 5 with 6 ps of routed hold margin (the committed flow, commit b4f3cab)
     - +18.2
     - +6.1
     - see below
     - the layout of the whole run below

The routed repair over both modes sees hold and setup of func and shift at once, by a scene for each mode
and corner (``set_mode``, ``define_scene``). With the modes one after the other, shift's hold repair
could not see func's setup on the same path, and the next session could not mend it without undoing hold.

Whole sign-off
--------------

The whole run (``make signoff``, that is ``signoff run signoff/helmsley_p2p.toml -j 6 --record`` and then
the project's own checks) took the layout of commit 8cab9c7, built by ``make gds`` in 6 min 34 s. Sign-off
ran for 80 minutes and ended::

    SIGNOFF PASS helmsley_p2p: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Among its figures (report.json, and 17 of them in runs/signoff.csv):

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst (func SS, ``xb_ready`` to a payload register file's ``ren_in``)
     - +16.9 ps
   * - hold slack, worst (func and shift FF, an S2 beat register to a payload register file's ``wdata_in``)
     - +2.8 ps
   * - hold slack at TT, func and shift
     - +12.2 ps
   * - synthesized cells, registers
     - 87,859, 36,239
   * - placed cells, cell area, macro area
     - 102,681, 20,579 um2, 10,580 um2
   * - die (bounding box), core
     - 252.72 x 252.72 um, 63,867 um2; 250.56 x 250.56 um
   * - IR drop, VDD and VSS
     - 1.27% and 1.34% at the parking SRAM ``u_miss.u_park_high``
   * - power (typical, the limits' 3 mW added to each macro's Liberty power)
     - 244.6 mW
   * - clock skew, clock slew, port skew (sign-off's own reading)
     - 22.9 ps, 34.7 ps, 11.6 ps
   * - router violations, DRC violations
     - 0, 0 (120,324 markers of the 14 rules that stock blocks break too, not judged)
   * - coverage, lines and branches
     - 99.7%, 98.9%
   * - mutants, all and control
     - 26 of 30, 15 of 20 (bars 85% and 70%)

The flow's own final timing of the same layout read +18.2 ps setup and +6.1 ps hold. Sign-off read the
setup within 1.3 ps and the hold 3.3 ps lower, as in trial 5.

Nine mutants survive, the same counts as in r05: four of the full draw (a payload write enable held at 1,
an IOTLB sweep state bit, a compare constant in a counter's upper half, one bit of the payload free-slot
search) and five of the control draw (two counters' upper-half compares and reset value, the verdict gate
of scoreboard row 50, the miss unit's allocation search, the scoreboard's free-row select). They pass the
bars. After the run, the bench took new cases in ``tables_full`` and ``invalidate`` (commit a5fb417) that
catch four of them (the payload write enable and free-slot search, the allocation search, the free-row
select), each shown on a hand-mutated RTL copy in the simulator and on sign-off's mutated netlist in
Verilator. Sign-off's mutant check (``make function``, on a clean checkout of that commit) then caught 28
of 30 and 17 of 20. No sequence found makes the IOTLB sweep bit or row 50's verdict gate visible at the ports, and
the counters' upper halves need 2^32 to 2^48 events.

One case tried for the free-row select tripped the RTL's assertion that no done walk has an empty list
when an invalidation marks the walk table (p2p_miss.sv, line 817): after the replays before a dropped
write, the idle engine's merge compare keeps the last replayed page and its done walk is not freed. The
bench's case moves the compare on with one more write, and the case without it stays in the bench as
``+test=idle_replay``, a known miss of the frozen RTL that the sign-off bench list leaves out.

Own checks
----------

``make signoff`` then ran the project's own checks on the same layout, all of which passed, each with its
bad case seen to fail.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift (``make scan-shift``)
     - all 16 chains shift a pattern through 2,264 or 2,265 registers
   * - four-state reset (``make reset-check``)
     - no control output unknown after reset, 14 outputs and the start-up sweep
   * - clock skew and insertion, func SS
     - core_clk 26.7 and 344.3 ps, cfg_clk 14.2 and 341.2 ps, pcie_clk 17.7 and 237.5 ps
   * - clock skew and insertion, func FF
     - core_clk 22.1 and 211.5 ps, cfg_clk 10.9 and 205.1 ps, pcie_clk 16.9 and 142.2 ps
   * - scan_clk skew and insertion in shift, SS and FF
     - 26.7 and 368.2 ps, 22.1 and 225.3 ps, over 36,285 sinks (44 macro clock pins)
   * - cell mix (``make cell-check``)
     - SLVT 4.6% of 102,681 cells; hold buffers 1.55% of cell area (318.0 um2, 4,056 buffers)
   * - router and slack gate (``make check-route``)
     - 0 router violations; the flow's slack positive in both modes at both corners
   * - floorplan and scan (``make check-floorplan``)
     - utilization of the L 64.7% at placement (30,473 um2 of cells and macros in 47,085 um2 of rows);
       16 of 16 chains complete over 36,226 scan registers

The whole target took 104 minutes.
