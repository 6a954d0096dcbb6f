r25 and r26: release 1.3 of both grades
========================================

Release 1.3 is commit e977544, the spare bases of r23 (1.1 GHz) and r24 (1.2 GHz) with the bench of r24,
their rows of runs/signoff.csv and the review table's ECO findings. Each grade was built from a clean clone
of that commit into an empty build folder and signed off with ``--release`` (``make signoff
SIGNOFF_FLAGS=--release SIGNOFF_CORES=4``, with ``GRADE=helmsley_p2p_g12`` for r26), one sign-off at a time.
The flows ran ahead of the sign-offs in the same clones.

Layouts
-------

Both release layouts equal those that r23 and r24 signed off, byte for byte (final DEF md5
9af03af07b73f88ef8f1d6f03c21526b at 1.1 GHz and 820cddacafc7b6ee0ff9f0638088a486 at 1.2 GHz), and so do
the working builds from which the hand-off views were made and read back (doc/integration.rst, Hand-off
note).

Verdicts
--------

r25, 1.1 GHz, 82 minutes in all (flow about 6, sign-off 66, own checks 10)::

    PASS  slack        36 of 36 items passed, 1228 s
    PASS  gatesim      24 of 24 items passed, 2398 s
    PASS  mutants      2 of 2 items passed, 3966 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS helmsley_p2p: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

98 of the 101 figures equal r23's. The three that differ come from the bench of r24: the longest run's
cycles (19,324 to 20,212, the faults run's added walks), the mutants (27 to 28 of 30 over all modules,
control logic 16 of 20 in both) and the RTL simulation time. The own checks that followed passed: 16 chains
shifted with 168 spare flip-flops on no chain, the four-state reset at 909.09 ps, the clock trees, SLVT
3.5% and hold buffers 2.88%, 1,764 of 1,764 spares at master, site and orientation at all 11 saved layouts
(the resized spare failing), utilization of the L 65.8%, the router and slack gate, and the hold guard
(+4.47 ps at most, guard 6 ps).

r26, 1.2 GHz, sign-off 74 minutes, after the flow in the same clone (it started when r25's sign-off
had ended, beside r25's own checks)::

    PASS  slack        36 of 36 items passed, 1073 s
    PASS  gatesim      24 of 24 items passed, 2655 s
    PASS  mutants      2 of 2 items passed, 4439 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS helmsley_p2p_g12: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

100 of the 101 figures equal r24's; only the RTL simulation time differs. The own checks that followed
passed: 16 chains shifted with 150 spare flip-flops on no chain, the four-state reset at 833.30 ps, the
clock trees, SLVT 5.9% and hold buffers 2.38%, 1,575 of 1,575 spares at master, site and orientation at
all 11 saved layouts (the resized spare failing), utilization of the L 65.9%, the router and slack gate, and
the hold guard (+5.19 ps at most, rounded up to the guard of 6 ps). r26's sign-off and own checks took 86 minutes.

Figures
-------

Sign-off's figures of the release runs (ps unless named):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - 1.1 GHz (r25)
     - 1.2 GHz (r26)
   * - setup, func SS, TT, FF
     - +55.6, +156.9, +203.1
     - +5.2, +87.3, +128.6
   * - setup, shift SS, TT, FF
     - +179.8, +410.4, +536.5
     - +99.1, +304.3, +420.7
   * - hold, func and shift, SS, TT, FF
     - +29.5, +18.1, +8.9
     - +28.6, +18.2, +9.6
   * - IR drop, power at TT
     - 1.34%, 247.0 mW
     - 1.42%, 259.4 mW
   * - placed cells, of them spares
     - 110,036, 1,764
     - 109,415, 1,575
   * - coverage, lines and branches; mutants
     - 99.5%, 98.7%; 28/30, 16/20
     - 99.5%, 98.7%; 28/30, 16/20

Not run
-------

The hand-off views were not built again in the release clones; they come from the working builds of
commit e977544, whose layouts are the same. ``make eco-trial`` was not run in the release clones.
