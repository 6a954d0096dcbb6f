r16: the 1.1 GHz grade on the new RTL, recorded figures
=======================================================

The 1.1 GHz grade was built from the RTL and flow of commit c8616e8, the commit of r15, with ``make gds``
in its own build folder. Its RTL differs from r12's by the registered ``xb_ready`` of the egress (SG-1) and
the miss unit's S4 match for a miss only (BR-2), its constraints by the setup uncertainties rounded up to
0.1 ps (27.3 and 54.6 ps), and its flow by every change of the trial r14.

Recorded checks
---------------

``signoff run signoff/helmsley_p2p.toml -j 6 --record --only bench,size,placement,routing,power,slack``
passed its six checks and renewed 13 of the grade's 17 rows of runs/signoff.csv. The four rows that stay
from r12 come from the sdc, constrained and exceptions checks, which were not run here: timed endpoints
(153,219), exceptions (13), excepted endpoints (4,070) and the period and one-period bound (0.90909 ns).
The same RTL gave 155,846, 13 and 4,072 in r15, within the record check's 2% of r12's rows. The grade's
whole sign-off at this RTL is its release run.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - figure (sign-off report unless named)
     - r12 (7e0dc88)
     - r16 (c8616e8)
     - change
   * - worst setup, func SS, TT, FF (ps)
     - +32.9, +109.6, +149.4 (``xb_ready`` to a payload ``ren_in``, estimate)
     - +38.8, +131.8, +185.0 (``xb_ready`` to the skid entry's clock gate)
     - +5.9, +22.2, +35.6
   * - worst setup, shift SS, TT, FF (ps)
     - +411.3, +543.3, +593.9
     - +175.9, +411.0, +537.1
     - -235.4, -132.3, -56.8
   * - worst hold, func SS, TT, FF (ps)
     - +25.2, +16.3, +9.8
     - +25.0, +19.8, +12.2
     - -0.2, +3.5, +2.4
   * - worst hold, shift SS, TT, FF (ps)
     - +24.4, +13.5, +7.6
     - +25.0, +19.8, +12.2
     - +0.6, +6.3, +4.6
   * - synthesized cells, registers
     - 87,996, 36,239
     - 89,292, 36,895
     - +1,296, +656
   * - placed cells, cell area (um2)
     - 105,726, 20,948
     - 108,695, 21,309
     - +2,969, +361
   * - wire length (um)
     - 951,973
     - 989,094
     - +37,121
   * - power at TT, SRAMs (mW, estimate)
     - 245.7, 212.0
     - 244.3, 212.0
     - -1.4, 0
   * - bench cycles, line and engine rate
     - 8,298, 100.02, 100.00
     - 8,288, 100.00, 100.02
     - -10

The worst shift setup still ends at a clock gate's test enable under the 909.09 ps bound, and fell from
+411.3 to +175.9 ps at SS. The flow's shift sessions now size no cell down, which changes how their
repair builds the test input trees; the path was not traced further.

Own checks on the same layout
-----------------------------

``make own-checks check-route check-floorplan hold-guard`` passed on the layout of c8616e8: 16 scan chains
shift, the reset check passes at 909.09 ps, SLVT is 3.6% of 108,695 cells and hold buffers 3.15% of the
cell area (671.6 um2, 8,248 buffers). The clock check at SS gave core_clk insertion 330.7 ps and skew
36.7 ps, cfg_clk 325.7 and 21.4 ps, pcie_clk 230.6 and 20.0 ps, and ``scan_clk`` in shift 352.5 and 40.8
ps. The hold guard measured +4.80 ps at most, under the 9 ps guard. The port register gate change of
commit 2f5c380, made after this run, also changes this grade's tree; the release run signs off that layout.
