r01: first synthesis at 128 scoreboard entries
==============================================

The first integration of the whole RTL was synthesized and placed with ``SB_ENTRIES`` at its planned
value of 128, on an outline derived from the netlist at 62% utilization of the L (274.32 um square
bounding box). The RTL was the working copy just before commit a938adf, with 128 entries. Synthesis gave
109,095 cells, 47,630 of them registers, and 31,190 um2 with the macros. Placement gave 119,107 cells
without taps and macros, 64.5% utilization of the L, and a worst setup slack of -39.1 ps.

The count is the problem. It is 40% above the planned 85,000 placed cells and close to the 110,000
synthesized cells that the sign-off machine fits in one level. A synthesis that kept the units apart
showed where the cells go:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
   * - scoreboard (128 rows)
     - 43,905
   * - miss unit (walk table, parking, replay)
     - 31,791
   * - ingress
     - 9,848
   * - payload
     - 9,129
   * - configuration registers
     - 8,086
   * - the rest
     - about 16,900

The scoreboard costs about 300 cells a row (170 registers, the row's clock gates, the dependency compare
and its share of the row read at S7). Trial syntheses at 96 and 64 entries gave 108,071 and 96,248 cells,
a slope of about 375 cells a row. The fix that followed is r02: ``SB_ENTRIES`` is set to 32, the lowest
value that the architects accept, which gives the count nearest to 85,000 placed cells. The miss unit
is larger than the plan's estimate, and no area reduction of it has been tried yet.
