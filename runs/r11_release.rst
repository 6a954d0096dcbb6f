r11: release 1.0
================

The release run of commit 6b29fa5, which is release 1.0: ``make -j 4 signoff SIGNOFF_FLAGS=--release
SIGNOFF_CORES=8`` in a clean clone with an empty build folder, one invocation. With ``--release`` the
sign-off command runs every check, allows nothing open and compares the run's main figures with
runs/signoff.csv, which r10 recorded; the Makefile then leaves ``--record`` out.

The flow built the layout from the RTL in 6 min 53 s. Its final DEF and netlist are byte for byte those of
r10, and its GDS differs from r10's only in the dates that the GDS writer puts into each cell's header
(1,836 bytes of 182,752,350). Sign-off ran for 71 minutes and ended::

    SIGNOFF PASS helmsley_p2p: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its check lines (excerpt of the run's output, in the order the checks ended)::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 45 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 72 s
    PASS  design       14 of 14 items passed, 88 s
    PASS  structure    7 of 7 items passed, 93 s
    PASS  grid         7 of 7 items passed, 151 s
    PASS  bench        17 of 17 items passed, 157 s
    PASS  crossings    7 of 7 items passed, 263 s
    PASS  coverage     3 of 3 items passed, 348 s
    PASS  equiv        6 of 6 items passed, 623 s
    PASS  lvs          7 of 7 items passed, 624 s
    PASS  rtl          6 of 6 items passed, 810 s
    PASS  macros       15 of 15 items passed, 900 s
    PASS  electrical   13 of 13 items passed, 903 s
    PASS  parasitics   3 of 3 items passed, 908 s
    PASS  corners      11 of 11 items passed, 915 s
    PASS  slack        36 of 36 items passed, 916 s
    PASS  power        4 of 4 items passed, 1208 s
    PASS  ir           2 of 2 items passed, 1621 s
    PASS  gatesim      24 of 24 items passed, 1775 s
    PASS  routing      6 of 6 items passed, 1782 s
    PASS  drc          3 of 3 items passed, 2266 s
    PASS  mutants      2 of 2 items passed, 2464 s
    PASS  exceptions   3 of 3 items passed, 4254 s
    PASS  clocks       16 of 16 items passed, 4256 s
    PASS  constrained  19 of 19 items passed, 4256 s
    PASS  sdc          24 of 24 items passed, 4258 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s

The main figures are r10's (doc/integration.rst, Hand-off note, and runs/r10_whole_signoff.rst): of the 101 figures in its report.json, 100 equal
r10's, and the one that differs is the wall time of the RTL simulation (21.2 s against 25.4 s). The record
check compared 19 of them with runs/signoff.csv and passed. The report marks the run as a release
(``"release": true``) with no check left out.

``make signoff`` then ran the project's own checks on the same layout. Their result lines are those of r10, line for line: scan shift of all 16
chains, the four-state reset, skew and insertion in every domain at SS, TT and FF, the cell mix, the router
and slack gate and the floorplan and scan check passed, and each bad case failed. The whole target took
87 min 46 s from the empty build folder, the flow included (rc 0).

``make -j 4 handoff final-slack check-handoff`` in the same clone took 8 min 16 s, while sign-off ran
beside it. It rebuilt every view byte for byte equal to r10's, the GDS aside as above, and its read-back
printed the same lines as r10's: every check passed and both bad views failed.
