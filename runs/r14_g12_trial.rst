r14: trial of the 1.2 GHz grade
===============================

The released RTL and floorplan were taken through placement, the clock tree, repair and global routing
with the 1.2 GHz constraints (``core_clk`` 833.3 ps, 25.0 ps of setup uncertainty, ``cfg_clk`` 1666.6 ps),
``make GRADE=helmsley_p2p_g12``. Each failing setup end at SS on the global routes was sorted into the
classes of the plan by ``make trial`` (flow/trial_report.tcl, scripts/trial_classes.py), which also times
the IOTLB, walk and payload classes from their own start points. Trials t1 to t4 differ in the flow only;
t5 takes the registered ``xb_ready`` of the egress.

.. list-table::
   :header-rows: 1
   :widths: 8 14 58

   * - trial
     - commit
     - change
   * - t1
     - 664d069
     - none: the 1.1 GHz flow with the 1.2 GHz constraints
   * - t3
     - a581f2a
     - shift sessions size no cell down and swap no threshold
   * - t4
     - c70d08b
     - the port register gate held at ICGx5 after the tree; clock inverters counted in the test input trees
   * - t5
     - a8c38b0 with 27484ae
     - the sequencer, the read issue and the read enables take a registered ``xb_ready`` (SG-1), and the
       routed hold guard is 9 ps

First trial
-----------

t1 read func at -557.3 ps with 11,716 failing ends on the global routes, while the func session after the
tree had left -9.8 ps and one failing end. The shift session in between had resized 22,949 cells, 5,501 of
them to a smaller size and 15,388 to a slower threshold, because shift times the func paths against
``scan_clk`` and found them slack. The func repair on the global routes then reached -100 ps and was taken
back for its cost in hold. The classes of t1 therefore show where the shift session undid the func repair,
not where the logic is too deep::

    class                                             failing   worst ps      tns ps
    xb_ready to the payload read enables                    6      -60.7      -228.7
    IOTLB read, compare and hit select (any u_iotlb end)  107     -441.4    -20412.1
    walk-response match broadcast to the scoreboard       386     -362.2    -70812.0
    payload macros to the egress registers                  0          -         0.0
    S1 credit loop and window check                        30     -471.0     -9837.3
    divider crossings and one-period bounds               409     -345.9   -103884.2
    other ends                                          10778     -557.3  -1895711.6

The largest of the other ends ran from ``u_acl`` to ``u_sb`` (7,887 ends, -318.2 ps) and within ``u_miss``
(1,319 ends, -488.7 ps). Shift had no failing end. The t1 classifier counted every path into or out of
``u_iotlb`` as IOTLB; later trials count only the paths that start at the IOTLB macros.

Shift sessions
--------------

The shift repair after the tree and on the global routes now runs with ``-skip_size_down -skip_vt_swap``.
In t3 it resized 1,624 cells, all to a larger size, and func on the global routes read -111.2 ps with 65
failing ends. A first attempt, which limited the shift repair to a few cells at a time, left the test
enables' bound of 833.3 ps missed by 409.9 ps and was dropped.

The t3 layout also showed a clock inverter (CKINVDCx20) that the shift repair had put into the ``scan_en``
tree. The shift constraints' walk stopped there and held its input, so the case value reached 165 clock
gates' test enables, and OpenSTA passed no rising edge to their registers (clock check, shift, all three
corners). The walk and the kept trees now pass CKINV cells.

Classes on the global routes
----------------------------

t3 and t4 at SS, func (shift had no failing end, worst +171.6 and +142.0 ps, both on the test enables'
bound):

.. list-table::
   :header-rows: 1
   :widths: 40 12 10 12 12 10 12

   * - class
     - t3 worst (ps)
     - t3 failing
     - t3 TNS (ps)
     - t4 worst (ps)
     - t4 failing
     - t4 TNS (ps)
   * - ``xb_ready`` to the payload read enables
     - -113.4
     - 64
     - -4,059.8
     - -105.4
     - 64
     - -2,875.2
   * - IOTLB read, four-way compare and hit select
     - +44.9
     - 0
     - 0
     - +66.8
     - 0
     - 0
   * - walk-response match broadcast to the scoreboard
     - +105.0
     - 0
     - 0
     - +103.3
     - 0
     - 0
   * - payload macros to the egress registers
     - +419.1
     - 0
     - 0
     - +425.4
     - 0
     - 0
   * - S1 credit loop and window check
     - +33.7
     - 0
     - 0
     - +34.1
     - 0
     - 0
   * - divider crossings and one-period bounds
     - +87.3
     - 0
     - 0
     - +51.7
     - 0
     - 0
   * - other ends
     - -7.1
     - 1
     - -7.1
     - +26.7
     - 0
     - 0

The one other end of t3 was ``ptw_rsp[90]`` to ``u_miss.read_onehot[27]``, behind two hold buffers on the
port's net. The IOTLB lookup stays in one cycle and meets 833.3 ps on its own: the worst path runs from a
tag macro's output through the compare and the hit select to ``u_iotlb.pa_page``.

Every failing end of t3 and t4 lies behind ``xb_ready``: the 16 read enables, the gates of the macro and port
stages, the sequencer registers and the output stage. The worst, on t3::

    500.0  904.7 v input external delay
    42.5   949.4 v hold29483/Y (BUFx4_ASAP7_75t_R)
    17.0   966.4 v hold28882/Y (BUFx6f_ASAP7_75t_SL)
    33.8  1000.2 v hold29488/Y (BUFx2_ASAP7_75t_R)
    19.9  1020.1 v input9397/Y (BUFx12f_ASAP7_75t_SL)
    ...
     3.0  1204.8 v u_payload.g_bank[0].g_slice[0].u_ram.u_macro/ren_in (fakeregfile_128x64)
          1091.4   data required time
          -113.4   slack (VIOLATED)

At FF the macros' 50 ps of hold on ``ren_in``, with their clock 35 ps behind the mean register arrival and
the 19 ps kept at every SRAM input, asks for about 110 ps at SS on the same path, which setup allows only
about 186 ps from port to pin, while the sequencer's logic and the buffering to 16 macros take about 150.
That window cannot be met by repair or placement. It is a combinational path from a port to a macro, so the
fix is the RTL's (SG-1).

Port register gate
------------------

The live ``xb_ready`` still reaches the enable of the port register's clock gate, whose clock runs about
165 ps ahead of the registers'. The tree builder had made the gate an ICGx8DC, with 85.6 ps of enable setup
at SS. Held at ICGx5 (t4) it takes 39.4 ps::

    500.0  908.9 v input external delay
    16.9   928.7 v hold20635/Y (BUFx6f_ASAP7_75t_SL)
    37.8   966.5 v hold21637/Y (BUFx4_ASAP7_75t_R)
    36.0  1002.5 v hold21638/Y (BUFx2_ASAP7_75t_R)
    20.9  1023.4 v input9397/Y (BUFx12f_ASAP7_75t_SL)
    17.3  1040.7 v rebuffer11619/Y (BUFx6f_ASAP7_75t_SL)
    17.8  1058.5 ^ remap21554/Y (OAI21x1_ASAP7_75t_SL)
    13.6  1072.1 v remap21555/Y (INVx4_ASAP7_75t_SL)
     3.0  1075.1 v u_egress.u_x_gate.u_icg/ENA (ICGx5_ASAP7_75t_L)
   235.3  1068.6   clock network delay (propagated)
   -39.4  1004.2   library setup time

The three hold buffers on the port's net serve the read enables' hold, which the registered ready removes.

Histogram
---------

Worst 2,000 setup ends of t3, func, SS, global routes, in 10 ps bins::

    -120 to -110     5     -60 to -50    17       0 to  10     1      60 to  70    63
    -110 to -100     8     -50 to -40    19      10 to  20     6      70 to  80    90
    -100 to  -90     2     -40 to -30     1      20 to  30     7      80 to  90   148
     -90 to  -80     2     -30 to -20     3      30 to  40    14      90 to 100   305
     -80 to  -70     1     -20 to -10     2      40 to  50    28     100 to 110   548
     -70 to  -60     4     -10 to   0     1      50 to  60    51     110 to 120   674

.. figure:: r14_trial_func.png
   :width: 600

   t3, func: the failing ends of the ``xb_ready`` class (green) on the placement, under the payload columns
   and in the egress rows below them.

Routed t3
---------

t3 was routed to GDS (``make gds``) with no router violation. Its final report read func at SS -106.1 ps
(``xb_ready`` to ``ren_in``), shift at SS +171.4 ps, and hold at FF +10.4 ps in both modes. The clock
check on its extraction gave ``core_clk`` insertion 343.1 ps and skew 34.5 ps at SS, and, after the
inverter fix, ``scan_clk`` 364.4 ps and 34.5 ps.

Registered ready
----------------

In t5 the sequencer, the read issue and the 16 read enables take ``xb_ready`` from a register, and the live
port signal loads only ``xb_valid``, the beat flags, the port register's gate, the new skid entry and its
gate, ``m_valid``, the two free and event flags and the register itself (11 ends). On the global routes of
t5 no end fails in either mode at SS:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16

   * - class (t5, func, SS, global routes)
     - worst (ps)
     - failing
   * - ``xb_ready`` ends
     - +16.5
     - 0
   * - IOTLB read, four-way compare and hit select
     - +81.5
     - 0
   * - walk-response match broadcast to the scoreboard
     - +85.6
     - 0
   * - payload macros to the egress registers
     - +371.8
     - 0
   * - S1 credit loop and window check
     - +50.7
     - 0
   * - divider crossings and one-period bounds
     - +91.3
     - 0
   * - other ends
     - +37.2
     - 0

Routed, t5 read func at SS +30.1 ps and hold at FF +13.1 ps in both modes in the flow's final report, and
sign-off's partial run on the t5 layout (placement, structure, crossings, routing, parasitics, corners,
slack and electrical) passed with setup +26.7 ps and hold +13.1 ps. ``make hold-guard`` on it measured a
largest difference of +5.02 ps (``u_ingress.in_hdr[113]``, shift), under the 9 ps guard.

On the layout of commit c8616e8, which adds the miss unit's fix for ``+test=idle_replay`` at 833.3 ps, the
path from the port to the port register gate's enable reads, in the flow's timing on the final extraction
at SS::

    500.0  831.1 ^ input external delay
    15.8   846.9 ^ xb_ready (in)
    26.9   873.8 ^ rebuffer24902/Y (BUFx2_ASAP7_75t_SL)
    37.6   911.4 ^ remap24863/Y (OA21x2_ASAP7_75t_SL)
     4.9   916.3 ^ u_egress.u_x_gate.u_icg/ENA (ICGx5_ASAP7_75t_SL)
   177.3  1010.6   clock network delay (propagated)
   -25.0   985.6   clock uncertainty
   -43.5   942.2   library setup time
          +25.9   slack (MET)

The skid entry's gate reads +22.2 ps and the other nine ends of ``xb_ready`` +32.0 ps or more. The worst
path to a read enable now starts at the sequencer's ``look_copy`` register and reads +86.5 ps.
