r02: 32 scoreboard entries
==========================

With ``SB_ENTRIES`` at 32 (commit a938adf) synthesis gave 79,155 cells, 31,253 of them registers, and
placement 85,721 cells without taps and macros, against the planned 85,000. The derived outline shrank
to a 241.92 um bounding box. On it the IOTLB block no longer kept 14 um from the left core edge (12.5 um
with 12 um channels), so the IOTLB channels were narrowed to 10 um, which gives 14.5 um.

Placed timing at SS missed by much more than at 128 entries, because the design now packs tighter and
the outline is smaller::

    wns max -94.5
    tns max -1478.7
    u_egress.cur_slot[3]$_DFFE_PP_/D   852.22  946.71  -94.49 (VIOLATED)
    u_s1.walk_credit[3]$_DFF_P_/D      856.52  943.86  -87.34 (VIOLATED)

The first path starts at the ``xb_ready`` input (500 ps of input delay), which decided the egress
sequencer's next slot through the 256-way link and written-bit selects. The second is the invalidation
select fanned out over the 64-entry walk-table compare into the walk credit. r03 mends both in the RTL.
