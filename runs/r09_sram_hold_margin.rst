r09: hold margin at the SRAM inputs
===================================

The flow of commit d56f15c adds a hold margin of 19 ps at every SRAM input at the fast corner
(doc/plan.rst, Margins), kept by a flow-only hold uncertainty on the macro clock pins
(flow/sram_hold.tcl) and checked in the final report. Every extraction in the flow is now followed by the
timer's annotation report, and a loaded net without parasitics stops the stage. The 100 IOTLB
``rd_out`` nets that an earlier read-back counted as unannotated are read-output bits that the RTL never
reads, with no load and no wire, so the extraction had dropped nothing.

The flow took the RTL of commit e989e47 to GDS in 6 min 49 s, and ``make check-route
check-final-cases`` passed, each with its bad case failing. The final report reads::

    sram hold slack min 1.1 at u_payload.g_bank[1].g_slice[1].u_ram.u_macro/wdata_in[37], 3180 inputs, margin 19 ps

Sign-off's slack and electrical checks (``signoff run --only slack,electrical``, 14 min) passed on that
layout. ``make cell-check`` measured the hold buffers and the SLVT share.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - r07 (no SRAM margin)
     - r09 (19 ps)
     - change
   * - sign-off worst setup, func SS (ps)
     - +31.6
     - +1.3
     - -30.3
   * - sign-off worst hold at SS / TT / FF (ps)
     - +14.9 / +12.6 / +3.9
     - +20.5 / +12.9 / +3.9
     -
   * - worst hold at FF, path
     - S2 beat register to a payload register file's ``wd``
     - scoreboard row register to the scan input of another row
     -
   * - flow's SRAM input hold at FF, 19 ps counted (ps)
     - not measured
     - +1.1
     -
   * - hold buffers
     - not measured
     - 2.37% of cell area (494.7 um2, 5,731)
     -
   * - SLVT share, placed cells
     - not measured
     - 7.3% of 104,793
     -

The margin moved the worst hold at FF off the SRAM pins. Its buffers sit on the payload register files'
``ren_in`` too, and the worst setup path, ``xb_ready`` to a payload ``ren_in``, kept only 1.3 ps at SS
against 31.6 ps before. The routed repair reached the 19 ps margin but not its own extra 6 ps on every
SRAM pin. The other sign-off checks were not run on this layout, so it is not signed off.
