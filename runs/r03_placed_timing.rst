r03: placed timing closed in the RTL
====================================

The worst paths of r02 were restructured in the RTL (commit 7e31af2), with placement after each change:

- the egress decides its next state as if the macro stage had room, and ``xb_ready`` only selects between
  two prepared states at the registers; the slot register has two copies for the 256-way selects
- the walk-table compare key, the entry to free and the entry to request are chosen a cycle ahead, and
  the walk credit returns through a register
- each 52-bit window bound is compared as two 26-bit halves in S4, and the lowest-window pick moved to S5
- the next scoreboard index and the payload slots come from held registers refilled a cycle ahead
- the 64-bit counters carry in 16-bit parts
- the IOTLB compare key has one copy for each way

.. list-table::
   :header-rows: 1

   * - figure
     - r02
     - r03
   * - core_clk WNS (ps)
     - -94.5
     - -19.4
   * - core_clk TNS (ps)
     - -1,478.7
     - -27.9
   * - violating endpoints
     - 39
     - 3
   * - synthesized cells
     - 79,155
     - 80,297
   * - placed cells (no taps or macros)
     - 85,721
     - 87,180
   * - utilization of the L
     - not measured
     - 64.3%

The worst setup slack is now within the 5% of the period (-45 ps) that placement must reach before the
tree. The three endpoints left are::

    u_miss.walk_return_free$_DFF_P_/D            847.55  866.98  -19.42 (VIOLATED)
    u_iotlb.pa_page[0]$_DFF_P_/D                 831.96  840.43   -8.46 (VIOLATED)
    u_miss.g_walk[46].head_row[5]$_DFF_P_/D      840.95  840.96   -0.01 (VIOLATED)

Not checked in this run: clock trees, hold repair, routing and every figure after them. The bench runs
that failed before the change (tables_full, resets) failed the same way after it.
