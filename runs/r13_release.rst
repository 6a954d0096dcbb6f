r13: release 1.1
================

Release 1.1 is commit d72c08a, the code of r12 (commit 7e0dc88) with r12's figures in runs/signoff.csv.
``make -j 4 signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=8`` ran in a clean clone of d72c08a into an
empty build folder, in one invocation, and took 72 min 27 s with the flow and the own checks, rc 0. It
ended::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS helmsley_p2p: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The report says release true. The record check compared 19 figures with r12's runs/signoff.csv, and of the
101 figures in the report 100 equal r12's; only the RTL simulation's wall time differs. The extra bench
runs are not part of a release run. The final DEF, the netlist and the synthesized netlist are byte for
byte r12's, and the final extraction equals r12's in every line but the date. The own checks printed the
same lines as on r12::

    RESET CHECK PASS: 14 outputs and the sweep
    SCAN SHIFT PASS: 16 chains
    PASS cells slvt_share: 5.6% of 105726 cells (limit 28%)
    PASS cells hold_buffer_area: 2.59% of cell area (543.4 of 20948.2 um2, 6603 buffers, limit 7%)
    PASS router: 0 violations
    PASS clock shift slow scan_clk insertion: 354.0 ps at u_sb.g_row[13].header_row[41]$_DFF_P_/CLK (limit 380 ps, 36285 sinks, 44 of them macro pins)
    utilization of the L: 64.8% (30492 um2 of cells and macros in 47085 um2)

A first attempt of this run stopped at global placement when the disk was full (ODB-0172), before any
check ran; the run above started again from an empty clone. The hand-off views were not rebuilt in the
release clone. Those of r12, built from the same DEF, netlist and extraction, stand.
