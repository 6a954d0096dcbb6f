Runs
====

Each run below was made with the flow of the commit given, through the stage given. Up to r04, timing is
setup at the slow corner (SS, 0.63 V, 100 C) with 5% derate, 10% on the typical-only macro views, ideal
clocks and placement parasitics, as the placement stage reports it, and hold is the worst hold slack at
that stage before any hold repair. r05 and r06 give the sign-off command's worst slack over every mode and
corner on extracted parasitics. Overflow and router DRC count are empty until routing runs. Area is the cell and
macro area that the placement stage reports; for r05 it is sign-off's cell area (fill and taps left
out) plus the macros. runs/signoff.csv holds the figures that ``make signoff`` recorded (``signoff run --record``), as the
sign-off command wrote them: the 1.1 GHz grade's rows from r27 and the 1.2 GHz grade's from r28.

.. list-table::
   :header-rows: 1
   :widths: 14 10 16 9 9 9 9 9 15

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - r01 trial at 128 entries
     - before a938adf
     - detailed placement
     - -39.1
     - -219.8
     - -6.6
     -
     -
     - 35,858
   * - r02 32 entries
     - a938adf
     - detailed placement
     - -94.5
     - -1,478.7
     - -6.8
     -
     -
     - 27,935
   * - r03 placed timing
     - 7e31af2
     - detailed placement
     - -19.4
     - -27.9
     - -6.8
     -
     -
     - 28,223
   * - r04 64 entries
     - 55c40d0
     - detailed placement
     - -21.6
     - -34.4
     - -6.7
     -
     -
     - 30,378
   * - r05 first sign-off
     - ab63071
     - GDS, whole sign-off
     - +21.8 (sign-off)
     - 0
     - +0.6 (sign-off)
     - 0
     - 0
     - 31,513
   * - r06 second sign-off, passed
     - 8cab9c7
     - GDS, whole sign-off
     - +16.9 (sign-off)
     - 0
     - +2.8 (sign-off)
     - 0
     - 0
     - 31,159
   * - r07 idle merge compare
     - f95c934
     - GDS, sign-off slack and electrical only
     - +31.6 (sign-off)
     - 0
     - +3.9 (sign-off)
     - 0
     - 0
     - 31,448 (the flow's final design area, fill and taps left out)
   * - r08 bench from unknown and random starts
     - 2fd0600
     - RTL bench only
     -
     -
     -
     -
     -
     -
   * - r09 SRAM hold margin
     - d56f15c
     - GDS, sign-off slack and electrical only
     - +1.3 (sign-off)
     - 0
     - +3.9 (sign-off)
     - 0
     - 0
     - not read
   * - r10 clock roots in SLVT, whole sign-off from a clean checkout, passed
     - 50ed9c0
     - GDS, whole sign-off, hand-off views
     - +6.3 (sign-off)
     - 0
     - +3.9 (sign-off)
     - 0
     - 0
     - 31,410 (sign-off's cell area plus the macros)
   * - r11 release 1.0, passed with ``--release``
     - 6b29fa5
     - GDS, whole sign-off, hand-off views
     - +6.3 (sign-off)
     - 0
     - +3.9 (sign-off)
     - 0
     - 0
     - 31,410 (sign-off's cell area plus the macros)
   * - r12 every register clock pin timed in shift, whole sign-off, passed
     - 7e0dc88
     - GDS, whole sign-off, hand-off views
     - +32.9 (sign-off)
     - 0
     - +7.6 (sign-off)
     - 0
     - 0
     - 31,529 (sign-off's cell area plus the macros)
   * - r13 release 1.1, passed with ``--release``
     - d72c08a
     - GDS, whole sign-off
     - +32.9 (sign-off)
     - 0
     - +7.6 (sign-off)
     - 0
     - 0
     - 31,529 (sign-off's cell area plus the macros)
   * - r14 trial of the 1.2 GHz grade, layout t5
     - a8c38b0 with 27484ae's egress
     - GDS, sign-off's partial run, hand-off SDC at FF and SS
     - +26.7 (sign-off)
     - 0
     - +13.1 (sign-off)
     -
     - not read
     - 31,989 (sign-off's cell area plus the macros)
   * - r15 1.2 GHz grade, whole sign-off, passed; own clock check missed scan_clk insertion by 2.2 ps
     - c8616e8
     - GDS, whole sign-off
     - +21.0 (sign-off)
     - 0
     - +12.3 (sign-off)
     - 0
     - 0
     - 32,185 (sign-off's cell area plus the macros)
   * - r16 1.1 GHz grade, recorded checks on the new RTL
     - c8616e8
     - GDS, six checks of sign-off
     - +38.8 (sign-off)
     - 0
     - +12.2 (sign-off)
     - 0
     - 0
     - 31,890 (sign-off's cell area plus the macros)
   * - r17 release 1.2 of the 1.2 GHz grade, passed with ``--release``
     - be90c03
     - GDS, whole sign-off
     - +6.8 (sign-off)
     - 0
     - +14.4 (sign-off)
     - 0
     - 0
     - 32,131 (sign-off's cell area plus the macros)
   * - r18 whole sign-off of the 1.1 GHz grade on the current RTL, recorded
     - 62d854f
     - GDS, whole sign-off
     - +54.5 (sign-off)
     - 0
     - +13.8 (sign-off)
     - 0
     - 0
     - 31,843 (sign-off's cell area plus the macros)
   * - r19 release 1.2 of the 1.1 GHz grade, passed with ``--release``
     - ea5aedb
     - GDS, whole sign-off
     - +54.5 (sign-off)
     - 0
     - +13.8 (sign-off)
     - 0
     - 0
     - 31,843 (sign-off's cell area plus the macros)
   * - r20 release 1.2 of the 1.2 GHz grade, passed with ``--release``
     - ea5aedb
     - GDS, whole sign-off
     - +6.8 (sign-off)
     - 0
     - +14.4 (sign-off)
     - 0
     - 0
     - 32,131 (sign-off's cell area plus the macros)
   * - r23 whole sign-off of the 1.1 GHz spare base, recorded
     - bdd52af
     - GDS, whole sign-off
     - +55.6 (sign-off)
     - 0
     - +8.9 (sign-off)
     - 0
     - 0
     - 32,168 (sign-off's cell area plus the macros)
   * - r24 whole sign-off of the 1.2 GHz spare base, recorded
     - 8a93456
     - GDS, whole sign-off
     - +5.2 (sign-off)
     - 0
     - +9.6 (sign-off)
     - 0
     - 0
     - 32,142 (sign-off's cell area plus the macros)
   * - r25 release 1.3 of the 1.1 GHz grade, passed with ``--release``
     - e977544
     - GDS, whole sign-off
     - +55.6 (sign-off)
     - 0
     - +8.9 (sign-off)
     - 0
     - 0
     - 32,168 (sign-off's cell area plus the macros)
   * - r26 release 1.3 of the 1.2 GHz grade, passed with ``--release``
     - e977544
     - GDS, whole sign-off
     - +5.2 (sign-off)
     - 0
     - +9.6 (sign-off)
     - 0
     - 0
     - 32,142 (sign-off's cell area plus the macros)
   * - r27 whole sign-off of the 1.1 GHz grade after the interface repairs, recorded
     - ab7ed7c
     - GDS, whole sign-off
     - +38.4 (sign-off)
     - 0
     - +8.8 (sign-off)
     - 0
     - 0
     - 32,142 (sign-off's cell area plus the macros)
   * - r28 whole sign-off of the 1.2 GHz grade after the interface repairs, recorded (second run)
     - ab7ed7c
     - GDS, whole sign-off
     - +28.9 (sign-off)
     - 0
     - +10.0 (sign-off)
     - 0
     - 0
     - 32,053 (sign-off's cell area plus the macros)
   * - r29 release run of the 1.1 GHz grade with the payload-link bench, passed with ``--release`` (lock not run)
     - 5bf005f
     - GDS, whole sign-off
     - +38.4 (sign-off)
     - 0
     - +8.8 (sign-off)
     - 0
     - 0
     - 32,142 (sign-off's cell area plus the macros)
   * - r30 release run of the 1.2 GHz grade with the payload-link bench, passed with ``--release``
     - 5bf005f
     - GDS, whole sign-off
     - +28.9 (sign-off)
     - 0
     - +10.0 (sign-off)
     - 0
     - 0
     - 32,053 (sign-off's cell area plus the macros)

Records
-------

.. toctree::
   :maxdepth: 1

   r01_trial_sb128
   r02_sb32
   r03_placed_timing
   r04_sb64
   r05_first_signoff
   r06_second_signoff
   r07_idle_compare
   r08_unknown_start
   r09_sram_hold_margin
   r10_whole_signoff
   r11_release
   r12_shift_edges
   r13_release
   r14_g12_trial
   r14_port_hold_trace
   r14_s4_miss_match
   r15_g12_signoff
   r16_g11_record
   r17_release
   r18_g11_signoff
   r19_release
   r21_port_hold_trace
   r22_eco_trial
   r23_g11_spares
   r24_g12_spares
   r25_release
   r27_g11_repair
   r28_g12_repair
   r29_release
