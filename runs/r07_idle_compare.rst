r07: the idle merge compare
===========================

Commit e989e47 changes the RTL after freeze (design review, finding BR-1). The miss unit compared the walk
table in S4 in every cycle, and an idle S4 shows the ingress FIFO head row, so a stale key could hold a
done walk from being freed for as long as the engine stayed idle. ``+test=idle_replay`` stopped on the
miss unit's assertion at an invalidation's marking step, and a new case of ``+test=faults`` showed the
effect at the ports. On the RTL of commit 2ce54b0 the bench gave::

    [9211000] %Error: p2p_miss.sv:817: Assertion failed in p2p_tb.dut.u_miss: 'assert' failed.
    [13555008 ps] BENCH FAIL xb_: got 0a102000beef20040100556000000000 port 6 for rid 0100 tag 55 ...
    page 00000000006cb seq 102, expected translated

The second line is a read of a page that software mapped after its walk fault, which merged into the held
walk and got the old fault. The match register now takes a match only with ``s4_valid``. Every run of the
sign-off list, with ``+test=idle_replay`` added to it, passes in Verilator with assertions on.

The flow of commit f95c934 took the new RTL to GDS in 5 min 44 s at four threads. Sign-off's slack and
electrical checks (``signoff run --only slack,electrical``, 13 min) then passed on that layout:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - r06 (RTL 2ce54b0)
     - r07 (RTL e989e47)
     - change
   * - worst setup, func SS (ps)
     - +16.9
     - +31.6
     - +14.7
   * - worst hold at SS / TT / FF (ps)
     - +19.3 / +12.2 / +2.8
     - +14.9 / +12.6 / +3.9
     -
   * - synthesized cells
     - 87,859
     - 88,022
     - +163
   * - router DRC violations
     - 0
     - 0
     -

The worst setup path is unchanged (``xb_ready`` to a payload register file's ``ren_in``), and the worst
hold at FF is again an S2 beat register into a payload register file's ``wd`` pin, whose hold check comes
from a typical-only view. The other sign-off checks were not run on this layout, so it is not signed off.
