Plan
====

Helmsley-P2P is the translating peer-to-peer engine behind one x16 root port of the server I/O die. It
takes memory read and write TLPs from the root-port controller, maps each requester to one of 16 slots,
translates the I/O virtual address through a four-way IOTLB, checks the result against the slot's allowed
target ports and address windows, and sends the translated TLP to the I/O crossbar. Misses go to the
die's shared page-table walker while later hits pass them. A reorder scoreboard keeps the posted writes of
each requester in arrival order. The engine sustains one header and 512 data bits per core cycle on hits,
which covers x16 Gen5. It is built in ASAP7 at 1.1 GHz, with about 85,000 placed cells and 26 SRAM
macros. The die has eight of them, one per root port.

What is seen at the ports and registers is specified in the interface specification.

Level and names
---------------

The design is one flat level, ``helmsley_p2p``, with the top module of the same name. Modules carry the
prefix ``p2p_``, one module per file. The sign-off configuration is ``signoff/helmsley_p2p.toml``, which
includes the specification's limits in ``signoff/helmsley_p2p.limits.toml``. There is no hardened
partition, because the estimated size fits one level on the sign-off machine, and because the hit path and
the walk-response broadcast would otherwise cross a partition edge.

The sizing parameter ``SB_ENTRIES`` is the number of scoreboard entries. It may be set from 32 to 160 and
was planned at 128. The first synthesis set it to 32, the lowest value of the range, which gives the
placed cell count nearest to 85,000 (runs r01 and r02, see Size). At 32 the parking slots and the walk
table could not fill, which the review's table-filling run needs, so it is now 64, the smallest value at
which every table fills (run r04).

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 12 28 12 48

   * - clock
     - source
     - period
     - contents
   * - core_clk
     - port ``core_clk``, SoC clock generator
     - 909.09 ps
     - ingress FIFO read side, pipeline, IOTLB, scoreboard, payload buffer, egress, walker link, counters
   * - cfg_clk
     - core_clk divided by two in ``p2p_clkrst``
     - 1818.18 ps
     - AXI4-Lite slave, configuration registers
   * - pcie_clk
     - port ``pcie_clk``, root-port controller
     - 1000 ps
     - ingress port registers, ingress FIFO write side
   * - scan_clk
     - port ``scan_clk``
     - 5000 ps
     - every scan register in shift

cfg_clk is the output of an integrated clock gate on the core tree. A divider register in core_clk toggles
in every cycle and enables the gate in every second cycle, and cfg_clk is defined as a generated clock on
the gate's output. Its rising edges coincide with every second rising edge of core_clk. The cfg registers
are therefore a gated branch of the core tree, balanced with it, and the core to cfg paths are timed as
ordinary single-cycle paths without a multicycle exception. A second register with the same next state
drives ``cfg_phase``, so that the port does not load the gate enable. pcie_clk is asynchronous to both
others.

There are two modes. In ``func``, ``test_mode`` and ``scan_en`` are 0. In ``shift``, both are 1, a clock mux
at the core root and another at the pcie root select scan_clk, and the test enable of the cfg gate holds it
open, so every scan register shifts on scan_clk. Only scan_clk is defined in shift.

Resets
------

Each domain has its own active-low reset input (``core_rst_n``, ``cfg_rst_n``, ``pcie_rst_n``). Clocks run
during every reset. Each reset passes through a synchronizer in its own domain, of three stages for the cfg
and pcie resets and five for the core reset. The second stage resets the domain's handshake output
registers (every ready and valid, and every valid that crosses into another unit's handshake), and the
last stage resets the rest, one edge later for cfg and pcie and three edges later for the core. The
handshake registers leave reset one edge ahead of the rest. No transfer is then accepted by logic in
reset, and no output changes except on a clock edge.

The AXI4-Lite readies are cfg_clk registers, and they also fall from the core's second stage. A cfg_clk
edge can come one or two core edges after that stage, and a read returns the register file's values one
cfg_clk cycle after its handshake. The core logic therefore takes its reset two edges after those of
cfg and pcie, so that a read taken at the last edge before the readies fall still returns the core's
values from before the reset. In shift, ``test_mode`` holds
the synchronized resets inactive.

Only control state is reset, synchronously: valid bits, pointers, state machines, counters and credit
counts. Every register then maps to an ASAP7 scan register, which has no asynchronous reset. Data rows
(FIFO entries, scoreboard rows, walk-table data, configuration data rows) have no reset. The exceptions
are the slot valid bits, allowed-port masks and window enables, which the cfg reset clears so that no
unprogrammed window or port mask can grant access.

The divider register toggles through every reset, so a core reset alone leaves cfg_clk running and a cfg
reset still gets clock edges. It is cleared only in the cycle in which the core reset is released, which
can stretch one low phase of cfg_clk by one core cycle and gives it a known state in four-state
simulation.

Minimum lengths
~~~~~~~~~~~~~~~

Each reset must cover its own synchronizer, the synchronizer that carries it into another domain, and the
clearing edge there. An asserted reset can arrive just after an edge and can resolve one edge late in a
synchronizer, so each stage is counted with one cycle of margin.

.. list-table::
   :header-rows: 1
   :widths: 15 45 20 20

   * - reset
     - chain it must clear
     - worst case
     - minimum
   * - core
     - three core stages, two pcie stages and the FIFO write side's clearing edge (3 pcie cycles, 3.3 core
       cycles)
     - about 8 core cycles
     - 16 core_clk cycles
   * - cfg
     - three cfg stages, the AXI4-Lite handshake registers and the invalidation request seen by the core
     - about 5 cfg cycles
     - 16 cfg_clk cycles
   * - pcie
     - three pcie stages, two core stages and the FIFO read side's clearing edge (3 core cycles, 2.7 pcie
       cycles)
     - about 8 pcie cycles
     - 16 pcie_clk cycles

The minimum of 16 cycles is about twice the worst case in each domain. The start-up sweep after a core
reset (256 core cycles, which clears the IOTLB) is not part of the reset length. The free maps of the
scoreboard, the walk table, the parking slots and the payload buffer are cleared by the reset itself.
At power-up all three resets are asserted together, and ``cfg_rst_n`` is released at least 16 cfg_clk
cycles after ``core_rst_n``.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset clears the whole core domain and the ingress FIFO, which is reset as one unit. The pcie side
sees the core reset through a two-stage synchronizer, clears its write pointer and holds ``rp_ready`` low.
The cfg domain keeps its clock and its registers, and holds the AXI4-Lite ready outputs low while the core
is in reset or runs its start-up sweep. A pending invalidation command stays in the cfg domain and runs
after the sweep. After the reset, the egress sends one abort beat, the walker link sends a flush and drops
every response until the flush is answered, and the IOTLB is swept.

A cfg reset clears the AXI4-Lite slave, the control registers, the slot valid bits, the allowed-port masks,
the window enables, the interrupt registers and a pending invalidation request. The core keeps running.
With no valid slot every new header faults as "no slot" until software programs the slots again. A command
already running in the core completes, and its done status is lost with the reset.

A pcie reset clears the ingress port registers and the FIFO. The core side sees it through a two-stage
synchronizer and clears its read pointer. If S1 is inside a write at that moment, the slot that was
allocated for the write's next beat is marked cut, and the write's unused credits are returned. The egress
sends the beats that arrived and then an abort beat in place of the rest. The cfg domain is not affected.

After any reset of the FIFO, the ingress discards beats until the next ``rp_sop``.

Pipeline
--------

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - stage
     - work
   * - S1
     - Ingress FIFO read and beat registered. At a header, credits checked and a scoreboard entry taken,
       with the first payload slot of a write. For a write with more beats, the slot of the next beat
       taken when the current beat is written.
   * - S2
     - Payload beat written to the macros and its written bit set, with the next-beat link. Header
       decoded, slot lookup, IOTLB set index presented to the eight IOTLB macros.
   * - S3
     - IOTLB read, four tag compares and hit select in one cycle. Hit, way, translation and permissions
       registered. Scoreboard row descriptor written (slot, type, first beat, beat count, dependency,
       state INFLIGHT).
   * - S4
     - Translated page compared against the 16 windows, per-window results registered. Walk-table
       compare on slot and page for a possible merge, registered.
   * - S5
     - Verdict (fault kind, target port). Scoreboard row written (translated header, port, state READY,
       WAIT, REPLAY, DROP or UR). On a miss, merge into the matching walk or allocate one, and park the
       header.
   * - S6
     - Release selection among releasable entries, round robin, index registered.
   * - S7
     - Scoreboard row read (header, port, first beat, beat count) and payload read address presented.
   * - S8
     - Payload data read, translated header rebuilt, beat into the egress queue.
   * - S9
     - Egress port register.

The descriptor and the dependency are written at S3 rather than S2, because the tail lookup behind the
S2 slot match did not fit the cycle in the trial synthesis. The order of headers is the same.

Replays of parked misses re-enter at S2 with the walk table's translation and use no IOTLB lookup. A
replay has priority over the FIFO, and S1 reads nothing in a cycle in which a replay enters S2. S1 also
holds headers while an invalidation or the start-up sweep runs. A walk answer transferred in cycle t is
registered, processed in t + 1 and filled into the IOTLB in t + 2, and S1 issues no header or replay in
t + 1, so that the fill has the macros to itself. Data beats of a write already accepted keep flowing
into S2 in every cycle that no replay takes.

S1 takes the next scoreboard index and two payload slots from registers that are refilled from the free
maps a cycle ahead. A data beat that is not the last of its write waits until a held payload slot is
ready. The free maps are bit vectors (256 bits for the payload), and the lowest free entry is taken.

Hit latency
~~~~~~~~~~~

Each stage is one register stage. On a hit without contention no stage waits. S2 to S5 never wait for a
table (see Credits), S6 can select the entry in the cycle after its verdict is written at S5, and S7 to S9
are fixed. The header read in cycle n is therefore in S9 in cycle n + 8 and on the ``xb_`` outputs from
cycle n + 9, which is the nine-cycle bound. A write's beats follow one per cycle. Beat k is read from the
FIFO in cycle n + k and written at S2 in cycle n + k + 1, and the egress reads it at S7 in cycle n + k + 6,
five cycles after the write. When a beat arrives late, the egress waits at its written bit and sends it at
most nine cycles after its own FIFO read. An RTL assertion checks the bound.

The egress sequencer and the read enables of the payload macros see ``xb_ready`` through a register, one
cycle late, because the port's input delay leaves too little of the 1.2 GHz cycle for the path to the
macros. A read is issued when the skid entry is empty and the macro stage is empty, the port register is
empty, or ``xb_ready`` was high in the cycle before. If the port register then stays full, the beat in the
macro stage moves into the one-beat skid entry at that edge, and no read is issued until the skid entry
has gone to the port register. ``xb_valid``, the beat flags and the port register follow the live
``xb_ready``, as the interface requires. On an idle engine the read is issued in the same cycle as it would
be with the live ready, so the bound holds.

The IOTLB stage holds the macro read, four 48-bit compares (slot and iova_page[51:8], qualified by the
valid bit) and the four-way select within one core cycle. The macro's access time comes from its typical-only Liberty view,
so the S3 slack is an estimate until the slow corner can be checked against a slow model.

Credits
~~~~~~~

A header leaves the FIFO only when a scoreboard entry, a parking slot, a walk-table entry, and payload slots
for all its beats are free beyond those reserved by the headers in S2 to S5. Each of those headers counts
as a possible miss, so the reservation is one scoreboard entry, one parking slot and one walk-table entry a
header, and the payload slots of a write still streaming count as used. A read, a completion and a dropped
TLP need no payload slot. The parking slot and walk-table entry of a hit, a fault or a merged miss return
at S5.

No stage after S1 ever waits for a table, so a replay always finds S2 free, and only egress backpressure
stalls S6 and later. This removes the deadlock in which a full table holds S2 to S5 and blocks the replay
that would free it. Because the ingress is one in-order link, a full table holds the FIFO head and every
requester behind it.

A walk-table entry's credit returns one cycle after the entry is freed. A scoreboard entry is freed one
cycle after the ``xb_`` transfer of its last beat, or when the egress has walked the beats of a DROP entry.

Every header in the engine holds a scoreboard entry, so at most ``SB_ENTRIES`` headers are parked or
walked at once. With 64 entries every table can fill: the scoreboard, the 64 parking slots and the 64
walk-table entries. With fewer entries the scoreboard would always run short first.

Order and release
~~~~~~~~~~~~~~~~~

Each slot has a tail pointer to its latest posted write still in the scoreboard. At S3 a new header of a
valid slot takes a dependency on that entry, and a posted write then becomes the tail. When an entry is
released, every row that depends on it clears its dependency by a broadcast compare, and the tail is
cleared if it pointed at it. A header at S3 takes no dependency when the tail is the entry released at S6
in the same cycle, because the broadcast clears only dependencies already written (dependency bypass).
Without it, the header waits on an entry that has already left.

An entry is releasable when its state is READY, DROP or UR and it has no dependency. A DROP entry goes to
the egress too, which walks and frees its beats without driving ``xb_valid``. An entry is freed when the
egress has finished with it.

Miss handling
~~~~~~~~~~~~~

The walk table has 64 entries in the states FREE, NEED_WALK, OUTSTANDING and DONE, each with a stale bit,
the slot, the page, the first miss's requester ID, the answer, a replay list of parking slots and a drain
counter. The walk identifier is the entry index. S4 compares the slot and page of a header that missed
the IOTLB with every entry, using a key register loaded a cycle ahead. At S5 a miss merges into the
matching entry in NEED_WALK, OUTSTANDING or DONE, or else allocates a free one. The header is parked in a
free parking slot with its scoreboard index and appended to the entry's list. If the entry is DONE, or is
answered in that cycle, the scoreboard row is written as REPLAY at once.

An entry allocated at S5 is not yet in the table for the S4 compare of the next header. When the header
in S5 is a miss for the same slot and page as the header in S4, the S4 match is therefore forced to the
entry that S5 merges into or allocates (merge bypass). Without it, back-to-back misses on one page
allocate two walks.

One NEED_WALK entry at a time, the lowest index, is loaded into the request register and offered on the
walker link, and becomes OUTSTANDING when accepted. The register is loaded again only after it has
emptied, so a request leaves at most every second cycle. An answer to a stale walk is dropped, and the
entry returns to NEED_WALK with its list kept. Any other answer makes the entry DONE, is stored, is filled
into the IOTLB if its status is ok, and is broadcast by identifier to every scoreboard row in WAIT, which
moves to REPLAY. An answer with status fault wakes its rows as well, and their replays fault with kind 3
(walk). The drain counter is set to 5, so that misses already in S3 to S5, which looked up the IOTLB
before the fill, still find the walk. Among DONE entries with a non-empty list, the lowest index replays
its head header, one replay a cycle (parking read address in one cycle, data in the next).

A DONE entry with an empty list and a drain counter of 0 is freed, one entry a cycle, picked a cycle
ahead, so an identifier is reused only after its last header has replayed. The entry is not freed in a
cycle in which the miss in S4 matches it or the miss in S5 merges into it (hold a matched walk).
Without this, a miss that follows an IOTLB replacement merges into an entry freed at the same edge.
Replays, hits and an empty S4 take no match, because they never merge. A match of theirs would only hold
the walk, and a walk whose last replays were still in S4 during an invalidation's drain would then meet
the marking step with an empty list.

Invalidation
~~~~~~~~~~~~

An invalidation command runs in core_clk in ``p2p_inv``, which keeps its own copy of the kind, slot and
page, in five steps:

1. S1 stops issuing headers and replays, and the pipeline drains for 5 cycles (S2 to S5, and a replay
   picked in the cycle before the command).
2. The walk table is compared with the command's slot and page, and every matching entry is treated by
   its state. An OUTSTANDING entry, or a NEED_WALK entry already loaded into the request register, is
   marked stale, and its answer is dropped and the page walked again. A DONE entry with a non-empty list
   returns to NEED_WALK at once, without the stale bit, and its scoreboard rows in REPLAY return to WAIT,
   one walk identifier a cycle. A DONE entry with an empty list is already free at this step (see
   below). Any other NEED_WALK entry is left as it is, because its walk is issued after the command.
3. The IOTLB is swept. Kind 1 writes 256 zero tag words (256 cycles). Kind 2 reads and conditionally
   clears every set (2 cycles a set). Kind 3 treats one set (2 cycles). A fill that arrives during the
   sweep is dropped, because the sweep may already have passed its set, and the replays use the walk
   table's answer. A fill in the cycle in which the sweep starts is written and then swept.
4. Lookups resume.
5. Every scoreboard row in READY, DROP or UR at step 2 is marked, released or not, and the command
   completes when no marked row is left. A mark clears when its row is freed after its last beat has left.

``ptw_rsp_ready`` is low from the drain of step 1 until the IOTLB sweep ends (a register, so one cycle
behind the steps), and no walk answer is taken between the compare of step 2 and the end of the sweep.
No DONE entry with an empty list matches at step 2, and the miss unit asserts it. Replays stop in the
first drain cycle, so such an entry popped its last header before step 1, and it was answered at least
two cycles before that pop. Its drain counter has run out by the fourth drain cycle, when its free is
picked, and only a miss that merges into it can hold the free, so the entry is free at step 2. One free a
cycle keeps up, because every such entry can be freed within four cycles of its own last pop, and there is
one pop a cycle at most.

The cfg side and the core exchange the command by a four-phase handshake. Both clocks are synchronous, so
no synchronizer is needed. A command of kind 0 completes in the cfg domain and does not reach the core.
The core reports ``inv_busy`` from the cycle in which it takes the command until it drops ``inv_done``, so
a command written after a cfg reset is refused while the core still runs an earlier one.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - module
     - function
   * - ``helmsley_p2p``
     - top level, wiring
   * - ``p2p_clkrst``
     - clock muxes, divider, cfg clock gate, reset synchronizers
   * - ``p2p_ingress``
     - pcie_clk port registers, asynchronous FIFO of 8 beats (header, data, sop, eop) with Gray pointers
   * - ``p2p_s1``
     - FIFO read, credits, scoreboard index and payload slot allocation, replay priority
   * - ``p2p_hdr``
     - TLP decode, slot lookup, IOTLB set index
   * - ``p2p_iotlb``
     - four ways of 256 sets in eight macros, one-cycle lookup, fill from walk answers, fill counter,
       start-up and invalidation sweeps
   * - ``p2p_acl``
     - 16 address windows, per-slot window enables and allowed ports, permission check, verdict, UR
       completion header
   * - ``p2p_miss``
     - walk table of 64 entries with merge, miss parking in two macros, walker requests and answers,
       flush after reset, replay, stale marking
   * - ``p2p_sb``
     - reorder scoreboard of ``SB_ENTRIES`` rows, walk-answer broadcast, requester order, release
   * - ``p2p_payload``
     - payload buffer of 16 macros, slot free map, next-beat links, written and cut bits
   * - ``p2p_egress``
     - beat sequencing, abort beats, egress queue, ``xb_`` port registers
   * - ``p2p_inv``
     - invalidation sequencer, ``core_ready`` after the start-up sweep
   * - ``p2p_csr``
     - AXI4-Lite slave and configuration registers in cfg_clk
   * - ``p2p_counters``
     - 64-bit event counters and the first-fault log in core_clk
   * - ``p2p_sram_iotlb``, ``p2p_sram_park``, ``p2p_sram_payload``
     - wrappers around the kit macros
   * - ``p2p_clock_gate``, ``p2p_clock_mux``, ``p2p_sync``, ``p2p_reset_sync``
     - wrappers around clock gates, clock muxes and synchronizers

``p2p_clock_mux`` is built from kit cells (an inverter and an AO22 cell), because ASAP7 has no two-input
mux. ``p2p_clock_gate`` holds an ICG cell. The first stage of every synchronizer is named so that scan
insertion can leave it out.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 38 8 20 17 17

   * - use
     - count
     - kit macro
     - size (um)
     - area (um2)
   * - IOTLB tags, one per way
     - 4
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - 2,809
   * - IOTLB translations and permissions, one per way
     - 4
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - 2,809
   * - miss parking, header bits 127:64 and 63:0
     - 2
     - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - 468
   * - payload, two banks of eight 64-bit slices, 256 beats (16 KB)
     - 16
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 4,494
   * - total
     - 26
     -
     -
     - 10,580

The tag word holds a valid bit (63), the slot (62:59) and iova_page[51:8] (58:15). The data word holds
pa_page (51:0), perm_read (52) and perm_write (53). In the payload buffer, bit 7 of a slot number selects
the bank and bits 6:0 the row, and slice k holds data bits 64k+63 to 64k. Each macro is used through a
``p2p_sram_*`` wrapper. The kit ships no usable simulation model for them, so the project has its own in
rtl/macros/, with the LEF pin names, a registered read and old data on a read of the word being written.

The Liberty views of these macros are typical only. Every figure below that depends on their timing or
power is an estimate: the S3 and S8 slack, hold on macro paths at the slow and fast corners, and the
macro share of power and IR drop. Their pins are on the left edge on M4. Each clock pin loads the tree like
about 50 registers (25 fF).

Size
----

The estimate below counts registers at 128 entries. The scoreboard row is 170 bits (state 3, slot 4, slot
valid 1, type 1, walk identifier 6, dependency 8, first beat 8, beat count 7, port 3, header 128,
invalidation mark 1). ASAP7 has no register with an enable and no two-input mux cell, so a hold mux on
every register would add a gate to each and take synthesis past the sign-off machine's limit of about
110,000 cells in one level. Data rows are therefore written through a clock gate per row and have no
reset. The measured column is from a synthesis of run r01 that kept the units apart.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - unit
     - estimated registers at 128 entries
     - synthesized cells at 128 entries (r01)
   * - scoreboard
     - about 20,700
     - 43,905
   * - miss parking and walk table
     - about 8,800
     - 31,791
   * - ingress
     - about 6,500
     - 9,848
   * - configuration
     - about 2,600
     - 8,086
   * - IOTLB, egress, counters and the rest
     - about 2,900
     - 9,129 payload, about 16,900 the rest
   * - total
     - about 41,500
     -

.. list-table::
   :header-rows: 1
   :widths: 24 16 15 15 15 15

   * - figure
     - estimate, 128 entries
     - r01, 128 entries
     - r02, 32 entries
     - r03, 32 entries
     - r04, 64 entries
   * - registers
     - about 41,500
     - 47,630
     - 31,253
     -
     - 36,239
   * - synthesized cells
     - about 77,000
     - 109,095
     - 79,155
     - 80,297
     - 88,038
   * - placed cells, no taps or macros
     - about 89,000
     - 119,107
     - 85,721
     - 87,180
     - 95,567

An earlier trial synthesis of the whole RTL at 128 entries, outside the flow, gave 115,640 cells. At 128
entries the design is 40% over the planned 85,000 placed cells and at the one-level limit. The scoreboard
costs about 300 cells a row, and trial syntheses at 96 and 64 entries gave 108,071 and 96,248 cells.
``SB_ENTRIES`` was therefore set to 32 (r02), and r03 adds the cells of the timing fixes at placement. The
miss unit came out larger than estimated, at about 3.6 synthesized cells for each estimated register
against about 2.1 for the scoreboard. r04 made it 7% smaller without a change at the ports and set
``SB_ENTRIES`` to 64, so that every table fills, at 12% over the planned placed count.

Floorplan
---------

Outline
~~~~~~~

The die is an L. Its bounding box is W by H, and the notch, W/2 by H/2, is the top-right quarter, held by
the root-port controller's hard macro. The first estimate gave the area:

- cells 19,000 um2 plus macros 10,580 um2 is 29,580 um2
- at 62% utilization the L is 29,580 / 0.62 = 47,700 um2, about 48,000 um2
- the L is three quarters of the bounding box, so the box is 63,600 um2, near 253 x 253 um

Until RTL freeze the outline is derived from the netlist in each run instead. The floorplan stage sums
the cell area, with every register counted as its scan twin, and the macro area, sizes the L for 62%
utilization and makes the bounding box square, with the half side rounded up to a multiple of 1.08 um so
that the notch edges fall on the row and site grid. The core area is 1.08 um inside the die on every
side. r01 gave a 274.32 um box at 128 entries, r03 a 244.08 um box at 32 entries and r04 a 252.72 um
box at 64 entries, so each quarter and the notch are now 126.36 um square. The outline, notch included, is fixed at RTL freeze.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 27 43 15 15

   * - edge
     - ports
     - layers
     - pins
   * - notch, vertical inner edge
     - ``rp_hdr``, ``rp_valid``, ``rp_sop``, ``rp_eop``, ``rp_ready``, ``pcie_clk``, ``pcie_rst_n``
     - M4, M6
     - 134
   * - notch, horizontal inner edge
     - ``rp_data``
     - M5, M7
     - 512
   * - bottom, under the bottom-right quarter
     - every ``xb_`` port
     - M5, M7
     - 648
   * - left, upper part
     - every ``ptw_`` port
     - M4, M6
     - 196
   * - left, at H/4, 1.08 um apart
     - ``core_clk``, ``scan_clk``, ``core_rst_n``, ``cfg_rst_n``, ``test_mode``
     - M4
     - 5
   * - left, between H/4 + 8 um and H/2
     - every ``axi_`` port, ``cfg_phase``, ``cfg_irq``
     - M4, M6
     - 114
   * - left, below H/4 - 4 um
     - ``scan_en``, ``scan_in``, ``scan_out``
     - M4, M6
     - 33

The 1,642 pins fit their edges with room. The densest edge is the bottom, where the 648 ``xb_`` pins keep
2 um from each end of the quarter's edge, 118 um at r03's outline, about 0.36 um a pin on each of the two
layers. ``core_clk`` and ``scan_clk`` enter at H/4, the point of the outer boundary nearest to the
farthest sinks. From (0, H/4) the farthest points of the L (the bottom-right corner, the right end of the
notch's horizontal edge and the top end of its vertical edge) are all W + H/4 away (Manhattan), 305 um at
r03's outline, against W + H/2 = 366 um from the middle of the left edge.

Quarters and macros
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - quarter
     - contents
   * - top left
     - header unit, IOTLB macros with their compare and select, window check, walker-side logic near the
       left edge
   * - bottom right
     - ingress FIFO at the inner corner, the 16 payload macros in columns, egress registers along the bottom
       edge
   * - bottom left
     - scoreboard, miss parking macros near the left edge, configuration registers and counters

The quarters give the intended position of the logic. Only the macros and pins are fixed, and the placer is
free inside the L. Macro placement follows the data flow. The header arrives on the vertical inner edge,
the data on the horizontal inner edge, and the FIFO between them at the inner corner feeds the IOTLB above
it and the payload buffer beside it. Translated TLPs leave from the payload buffer straight down to the
bottom edge.

The kit's macros have every signal pin on their left edge, and a macro mirrored about the vertical axis
(MY) has them on its right. Every macro has its pin edge facing rows of logic. Two macros of a pair face
each other across a 10 um pin channel, pairs stand back to back 4 um apart, and the two macros of a stack
are 1.08 um apart. A macro stands flush with the core edge or at least 14 um from it. The flow places
every macro on the site and row grid, rounding towards the lower left, and stops when the IOTLB leaves
less than 14 um to the left core edge or the payload columns reach past the notch's vertical edge.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - setting (flow/settings.tcl)
     - value
     - use
   * - ``iotlb_channel``
     - 10 um
     - between the two ways of an IOTLB pair
   * - ``payload_channel``
     - 10 um
     - between the two columns of a payload pair
   * - ``macro_back_gap``
     - 4 um
     - between the backs of two pairs
   * - ``stack_gap``
     - 1.08 um
     - between the macros of a stack
   * - ``macro_edge_gap``
     - 14 um
     - least distance from a core edge, unless flush
   * - ``macro_halo``
     - 2 um
     - placement halo around every macro

- IOTLB: the four ways side by side in the top-left quarter, each way's tag macro over its data macro
  (85.08 um tall), with the tags flush with the top core edge. The order is way 0 (MY), a channel, way 1,
  a back gap, way 2 (MY), a channel and way 3, so that each pair's pins face the channel that holds its
  tag compares. The block is 4 x 16.72 + 2 x 10 + 4 = 90.88 um wide and is centred across the quarter.
  At r03's outline it keeps 15.0 um to the left core edge and 14.0 um to the notch's core edge. This is
  the tightest fit of the floorplan. r02 narrowed the channels to 10 um when the 32-entry outline left
  12.5 um with 12 um channels.
- Payload: eight columns, one per 64-bit slice, each bank 0 over bank 1 (68.28 um tall). Even slices are
  mirrored (MY) and face the next odd slice across a channel, so the columns form four pairs with back
  gaps between them. Slice 7 stands flush with the right core edge, its back to it. The block is
  8 x 8.36 + 4 x 10 + 3 x 4 = 118.88 um wide and set against the right core edge. It is centred in the
  height of the bottom half, about 26 um above the bottom core edge for the egress registers and queue
  and 26 um below the notch's core edge for the FIFO at r03's outline. Each column sits between its data
  pins above and its egress pins below.
- Miss parking: the two macros stacked (57.08 um) and both mirrored (MY), so that their pins face the
  scoreboard. They stand 14 um from the left core edge, centred on H/4 beside the clock entry.

Keep-outs
~~~~~~~~~

- The notch has no rows, no cells, no power grid and no signal routing.
- Every macro has a placement halo of 2 um, so the back gaps and stack gaps hold no cells.
- Signals are routed on M1 to M7. M8 and M9 carry power only.

Power grid
----------

Standard-cell rails run on M1 and M2. A mesh on M5 and M6 covers the L, and a coarse mesh on M8 and M9 carries
VDD and VSS to the block pins on M9. Each SRAM's M4 supply pins are joined to the M5 straps over it.
Static IR drop is at most 3% per rail. The limits add 3 mW to each SRAM's own Liberty power (78 mW for the
26 macros), so power and the drop are computed at more than 3 mW an SRAM. The block is one level, so the
whole 3% belongs to it, counted from its M9 pins.

Clock trees
-----------

.. list-table::
   :header-rows: 1
   :widths: 14 14 20 20 16 16

   * - clock
     - period (ps)
     - setup uncertainty (ps)
     - insertion target (ps)
     - planned (ps)
     - skew (ps)
   * - core_clk
     - 909.09
     - 27.3
     - 380
     - 360
     - 60
   * - cfg_clk
     - 1818.18
     - 54.5
     - 450
     - 360
     - 60
   * - pcie_clk
     - 1000
     - 30.0
     - 380
     - below 360
     - 60
   * - scan_clk
     - 5000
     - 150
     - 380
     - 360
     - 60

Hold uncertainty is 8 ps for every clock.

The core tree is the largest and spans the whole L from a root mux beside the ``core_clk`` pin, with its
trunk on M7. Its insertion budget is about 105 ps for the port buffer and root mux, 145 ps for a trunk of
316 um on the estimated outline (305 um at r03's) and 110 ps for the last two levels, 360 ps in all, 20 ps
under the 380 ps target.

The cfg registers hang below the cfg clock gate as a gated branch of the same tree and are balanced with
the core registers. Their insertion delay is the core tree's 360 ps, 90 ps under the 450 ps target.

The pcie tree covers only the ingress registers and the FIFO write side near the notch, from a root mux
beside the ``pcie_clk`` pin. scan_clk reaches that mux over a buffered route from the left edge. The pcie
tree is built so that, in shift, scan_clk arrives at the pcie registers within the 60 ps skew of the core
registers without large hold padding between the trees. In func its insertion delay is then below the
core tree's.

The cells above the first branch of each tree, the scan_clk trunk buffer, both root muxes and the root
buffers behind them, are the SLVT twins of the cells that the tree builder and synthesis chose. They are
swapped on the routed design (flow/clock_roots.tcl, sourced by the finish stage), since the twins have the
footprint and pins of the cells that they replace, and every sink of a tree gains the same time. Reason: on
the layout of commit d56f15c the project's clock check read scan_clk's insertion in shift at SS as
385.6 ps, over the 380 ps target, with 13,080 sinks above 370 ps, and the shift path from the port adds a
trunk buffer to the func path. The swap took 29 to 32 ps off every sink at SS (run r10).

Every macro clock pin is a sink of the core register tree from the start, driven by a leaf buffer of its
own beside the macro and balanced with the registers. The skew and slew measurements include the macro
clock pins. Clock gates are ICG cells behind ``p2p_clock_gate``, with the test enable driven by
``scan_en`` at the row gates and by ``test_mode`` at the cfg gate.

Margins
-------

The constraints hold the margins that sign-off times: each clock's setup uncertainty (table above) and 8 ps
of hold uncertainty. The layout flow keeps more in its own timing, which sign-off never reads.

The routed repair times on the router's own extraction. On the r10 layout it read hold kinder than
sign-off's by 0.6 ps at the median and 5.3 ps at most over the 3,000 worst hold ends of each mode at FF,
the difference lying in the clock wires of the capture side, so the repair adds a guard to the hold
uncertainty and takes every end below it for a miss. It also read the constraints before extracting, so
each port budget counted from the register that was nearest the mean clock arrival on unextracted wires.
On the released 1.1 GHz layout that register's extracted arrival lay 6.7 ps late in shift, and every input
port's hold read up to 8.6 ps kinder than sign-off (run r21). The repair now extracts before and after
reading the constraints, as sign-off reads its parasitics. ``make hold-guard`` then measures +2.8 and
+2.2 ps at the 99th percentile and +4.34 and +3.76 ps at most on the layouts of the two grades of commit
ab7ed7c (r27, r28), and +4.47 and +5.19 ps at most on those of release 1.3. The guard is 6 ps, the largest
difference on the release 1.2 layouts extracted this way (+4.62 ps) rounded up, with 1 ps in hand. The final timing and the hand-off SPEF read OpenROAD's
extraction of the final DEF, which equals sign-off's.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - margin
     - value (ps)
     - kept at
   * - setup, repair after the tree and on the global routes
     - 10
     - every end
   * - hold, repair after the tree and on the global routes
     - 5
     - every end that misses
   * - setup in shift, repair after the tree and on the global routes
     - 10
     - the clock gates' test enables, which the trees of ``scan_en`` and ``test_mode`` reach
   * - setup and hold, repair of the routed design
     - 10 and 6
     - every end, for the difference from sign-off's extraction (run r06)
   * - hold guard of the routed repair, on top of the 8 ps of uncertainty
     - 6
     - every end, which counts as a miss below it (``make hold-guard`` holds the layout to it)
   * - hold at the SRAM inputs
     - 19
     - data, address and enable inputs of the 26 macros

SRAM hold
~~~~~~~~~

The SRAM views are typical only. Each asks 50 ps of hold at every data, address and enable input and gives
218 ps from clock to read data, flat over clock and data slews of 9 to 227 ps. Sign-off takes these
figures as they stand at every corner, so the hold that a real macro asks at FF is not timed. The margin
is taken from the kit's own sequential cells, whose TT and FF views both exist: how far their hold
requirements move between the two at the slews that the SRAM pins see.

On the routed design of the r06 flow (commit 57ca38c, the flow's own extraction at FF), the 44 macro clock
pins have slews of 14.2 to 16.2 ps. Of the 3,180 data, address and enable inputs, 1,252 are tied, and the
others have slews of 10.4 ps (1st percentile) to 145.3 ps (99th) and at most 275.7 ps (an IOTLB tag
``we_in``). Every hold arc of the sequential cells that the design uses (SDFHx1 to SDFHx4, DFFHQNx1,
DLLx1 and the ICG cells, in each Vt flavour) was read from the TT and FF views and interpolated over those
slews, as the timer does. The largest rises, and the clock-to-output of the commonest register:

.. list-table::
   :header-rows: 1
   :widths: 36 20 20 12 12

   * - cell, pin and arc
     - data slew, clock slew (ps)
     - condition
     - TT (ps)
     - FF (ps)
   * - SDFHx1_ASAP7_75t_R, SE falling, hold
     - 275.7, 14.2
     - D, not SI
     - -71.0
     - -52.1
   * - ICGx5p33DC_ASAP7_75t_R, ENA rising, hold
     - 275.7, 16.2
     - not SE
     - -46.0
     - -30.0
   * - SDFHx4_ASAP7_75t_R, SI rising, hold
     - 275.7, 14.2
     - D and SE
     - -38.2
     - -24.8
   * - SDFHx3_ASAP7_75t_R, D rising, hold
     - 275.7, 14.2
     -
     - -37.5
     - -24.7
   * - SDFHx1_ASAP7_75t_R, SE falling, hold, at the 99th percentile of data slew
     - 145.3, 14.2
     - D, not SI
     - -56.1
     - -40.7
   * - SDFHx1_ASAP7_75t_R, CLK to QN rising, 5.76 fF
     - clock 15
     -
     - 77.8
     - 55.4

The clock-to-output falls to 0.71 of its TT value at FF, and the negative holds shrink by about the same
share, so the largest rise is 18.9 ps, on the scan enable of a register at the steepest data slew. A
positive hold would fall by that share instead, but the SRAM view does not say how its 50 ps splits between
the clock and data paths inside the macro, so no credit is taken for that. The margin is therefore the
largest rise of any hold arc over the whole range of slews seen, 18.9 ps, rounded up to 19 ps. The flow
times the SRAM inputs against 69 ps of hold at FF.

The margin is added to the hold uncertainty at each macro clock pin (27 ps in place of 8) by a file that
the flow's repairs after the tree, on the global routes and on the routed design source after the
constraints. It changes hold at the macro inputs alone, not setup and not the paths that the macros
launch. Sign-off reads the constraints without it. The repairs time both corners of a mode in one
session, so the margin counts at SS too, where SRAM hold had 68.7 ps of slack in the r06 flow and does not
bind. The final report times the inputs at FF once more with the margin and stops the flow where one
misses it.

Scan
----

Every functional register except the synchronizer first stages is replaced by a scan register after the
floorplan and stitched by location into 16 chains after global placement. At the 31,253 registers of r02
a chain is about 1,950 registers long, which takes about 10 us to load at 200 MHz. A chain that passes from
one functional clock (core, cfg or pcie) to another gets a lockup latch at the change, transparent while
the launching clock is low. No chain ends on a synchronizer's first stage. The scan ports are on the lower
part of the left edge.

Once the clock tree is built, each stretch of a chain between its ends and its lockup latches keeps its
registers and its first and last one, and the rest are taken leaf by leaf of the tree: the registers of one
leaf net in a row, each leaf after the nearest one. Neighbours in a chain then mostly share their clock
path, so the derates of the two clock paths no longer count against hold on the scan link. In run r06 this
took the links between leaves from 29,083 to 3,945 and the hold buffers from 8,766 to 4,407.

Spare cells
-----------

The layout carries spare cells, so that a logic fix found after the layout is frozen can be made in the
metal and via layers alone. They are placed in groups of 21 cells, each group three rows high and 3.24 um
wide:

.. list-table::
   :header-rows: 1
   :widths: 18 34 10 14

   * - kind
     - master
     - cells
     - area (um2)
   * - flip-flop
     - SDFHx1_ASAP7_75t_R, the design's scan register
     - 2
     - 0.729
   * - NAND2
     - NAND2x1_ASAP7_75t_R
     - 4
     - 0.350
   * - NOR2
     - NOR2x1_ASAP7_75t_R
     - 4
     - 0.350
   * - AND-OR, two terms of two
     - AO22x1_ASAP7_75t_R
     - 2
     - 0.262
   * - OR-AND, two terms of two
     - OA22x2_ASAP7_75t_R
     - 2
     - 0.292
   * - XOR2
     - XOR2x2_ASAP7_75t_R
     - 2
     - 0.321
   * - inverter
     - INVx1_ASAP7_75t_R
     - 2
     - 0.087
   * - buffer
     - BUFx2_ASAP7_75t_R
     - 2
     - 0.146
   * - tie low
     - TIELOx1_ASAP7_75t_R
     - 1
     - 0.044
   * - group
     -
     - 21
     - 2.581

The masters are the RVT cells that the logic uses most at its commonest drive. Every input of a group,
including the flip-flops' clock, scan enable, scan input and data, is tied low by the group's tie cell, and
every output is left open. A spare therefore draws no clock power, and no clock tree or scan chain reaches
it. Cells are named ``spare_G_KIND_N`` (``spare_12_nand2_3``), and the tie net of group G is
``spare_G_tie_lo``.

The grid is laid over the bounding box of the L in tiles of 25 um, 10 by 10 tiles centred on the core. Each
tile offers its centre as a grid point. A tile that holds at least 15% of the placed cells of the CSR unit
(``u_csr``) or of the access check (``u_acl``) after global placement, where register and policy fixes are
likeliest, offers four points at half the pitch (12.5 um) instead. A group takes the nearest origin, within
a quarter of its pitch (6.25 um, or 3.1 um at half pitch), where three rows without gaps hold its width on
the site grid clear of taps and of other groups. The notch has no rows and the macros' halos cut theirs, so
points there find no origin and get no group. The dense tiles follow the global placement, which can differ
between the grades. The layouts of r27 and r28 give:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18

   * - figure
     - 1.1 GHz
     - 1.2 GHz
   * - groups on the 25 um grid
     - 62
     - 62
   * - tiles at half pitch, CSR unit
     - 2 (8 groups)
     - 2 (8 groups)
   * - tiles at half pitch, access check
     - 2 (8 groups)
     - 2 (8 groups)
   * - groups
     - 78
     - 78
   * - spare cells
     - 1,638
     - 1,638
   * - spare area (um2)
     - 201.3
     - 201.3

The spare stage (``flow/spares.tcl``, after scan stitching) finds the rows, taps and dense tiles by query,
places each group fixed, and writes the inventory ``build/GRADE/spares.txt`` with every cell's master, site
and orientation. Gates, tie cells and tie nets are ``dont_touch``. The flip-flops are only fixed, because the
tree builder stops on a ``dont_touch`` flip-flop, so the cell check (``make spare-check``) compares every
saved layout from the spare stage to the final one with the inventory. Its bad case resizes one spare
flip-flop.

The own checks count spares as follows. The scan check finds every spare flip-flop on no chain, with its
scan input, scan enable and clock tied low. The clock edge checks of the flow, the clock check and the
read-back of the views leave spare flip-flops out by name, and only while their clock is tied low; each
prints how many it left out. Utilization of the L counts spares with the other cells, since they hold their
sites. The SLVT share and the hold-buffer area count spares among the cells and give the share without them
as well.

A metal-only change uses spare cells and their tie cells alone. It breaks a spare input from its tie net
and joins it to a logic net or to another spare, and never adds, removes, sizes or moves a cell. The patch
nets are routed in a scratch session from the routed DEF, in which every other net is held as special
wiring, and their wiring is joined back into the DEF, because an incremental route of the database also
moves neighbouring wires and clock trunks. M8 and M9 carry the supplies and are not touched. A register
added by a patch takes a spare flip-flop on an ungated leaf of its clock and joins a scan chain between two
registers of the same clock, so that it needs no lockup latch.

Verification
------------

The specification comes first, then the reference model (in tb/p2p_tb_pkg.sv), then two Murphi models
and the RTL. The self-checking testbench is written from the specification by someone other than the RTL's
author and checks every transfer on ``xb_``, ``ptw_`` and ``axi_`` against the reference model.

Models
~~~~~~

``make model`` runs both models outside CI.

- model/walk_messages.m holds the walker and invalidation messages: walks, answers, flushes after core
  resets, stale marking and replays, with a message that a state does not expect treated as an error.
- model/pipeline.m holds the lookup, miss, replay and release pipeline cycle by cycle, with all its
  tables and only the stalls and bypasses stated in this plan.

Both check ownership, data, order and deadlock at the smallest sizes at which requests collide. What each
model leaves out, and what it found, is recorded in the protocol models document. The three rules found
by the pipeline model are the merge bypass, the hold on a matched walk and the dependency bypass (see
Pipeline).

Testbench runs
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - run
     - what it does
     - covers
   * - ``+test=workload``
     - sustained hits with a beat offered in every pcie_clk cycle, prints ``FIGURE line_rate_pct`` and
       gives the activity for power
     - line rate
   * - ``+test=core_rate``
     - pcie_clk faster than core_clk and the FIFO never empty, prints ``FIGURE core_rate_pct``
     - engine rate
   * - ``+test=random +seed=1``
     - random reads and writes of every length over all slots, with misses, faults and backpressure
     - DR-02, DR-03
   * - ``+test=multibeat``
     - multi-beat writes of every length interleaved across requesters with misses and gaps in ``rp_valid``
     - DR-02, R2-1
   * - ``+test=tables_full``
     - each table filled in turn with walk answers held back and then released, with a watchdog
     - DR-01
   * - ``+test=walk_race``
     - one page streamed with walk answers placed in every cycle relative to the misses
     - DR-03
   * - ``+test=invalidate``
     - each kind of invalidation during walks, answers and replays, and during a core reset
     - DR-04, R2-4
   * - ``+test=faults``
     - every fault kind and their precedence, completions, drops, fault log and interrupt
     - R2-5
   * - ``+test=registers``
     - register map, reset values, access types and error responses
     - R2-5
   * - ``+test=resets``
     - each reset alone in mid-traffic with an access in the first cycle after it ends, two core resets
       close together, walker answers held across a core reset, pcie reset in a streaming write
     - DR-05, DR-06, DR-07, R2-2, R2-3, R2-4
   * - ``+test=reset_random +seed=3``
     - resets at their minimum length, alone and together, from a random state and in each cycle of a
       transfer between clocks
     - DR-06, DR-07, R2-3
   * - ``+test=latency``
     - single hits on an idle engine, prints ``FIGURE hit_latency_cycles``
     - hit latency

``line_rate_pct`` counts egress beats per 100 pcie_clk cycles with ``rp_valid`` and ``xb_ready`` always
high, all hits, after warm-up. ``core_rate_pct`` counts egress beats per 100 core_clk cycles. Both must
reach 99. ``hit_latency_cycles`` is measured port to port and includes the ingress registers and
synchronizers, and the nine-cycle bound from the FIFO read is held by an assertion in the RTL. On the
RTL of commit 8bb8b16 it is 12 core cycles in ``+test=workload`` and 12 to 13 in ``+test=latency``.

Other checks are a four-state simulation in which no control output is unknown after reset, a scan shift
simulation through every chain, and the RTL assertion of the hit latency. The status of each run is kept in
the design review and in runs/.
