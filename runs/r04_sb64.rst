r04: 64 scoreboard entries, so that every table fills
=====================================================

With 32 scoreboard entries (r02, r03) the bench run ``+test=tables_full`` failed::

    BENCH FAIL parking full: the engine stopped after 40 headers, the table holds 64

The credit rule lets a header in only with a free scoreboard entry, so 32 entries bound the headers
held by the engine, and the 64 parking slots and 64 walk-table entries could never fill. The review's
finding DR-01 asks for a run that fills each table in turn, which needs at least as many scoreboard
entries as parking slots. The miss unit was first made smaller without a change at the ports (the answer
read apart from the list read, the requester ID kept per slot, the drain counters replaced by a short
record of answered walks): 28,399 to 26,380 cells with the units synthesized apart. The 64-bit counters
also got registered all-ones flags for their two middle parts, since one synthesis built their carry as
a slow chain. ``SB_ENTRIES`` was then set to 64, the smallest value at which every table fills.

.. list-table::
   :header-rows: 1

   * - figure
     - r03 (32 entries)
     - r04 (64 entries)
   * - synthesized cells
     - 80,297
     - 88,038
   * - registers
     - 31,687
     - 36,239
   * - placed cells (no taps or macros)
     - 87,180
     - 95,567
   * - bounding box (um)
     - 244.08
     - 252.72
   * - utilization of the L
     - 64.3%
     - 64.5%
   * - core_clk WNS / TNS (ps)
     - -19.4 / -27.9
     - -21.6 / -34.4
   * - bench runs passing
     - 11 of 12
     - 12 of 12

The placed count is 12% above the planned 85,000, which the architects' range of 32 to 160 entries
allows. The three endpoints left at placement are::

    u_acl.s5_win_match[14]$_DFF_P_/D   843.44  865.05  -21.61 (VIOLATED)
    u_s1.park_credit[5]$_DFF_P_/D      848.77  859.61  -10.84 (VIOLATED)
    u_s1.park_credit[6]$_DFF_P_/D      848.91  850.81   -1.90 (VIOLATED)

With every bench run passing, coverage and mutants join the landing checks.
