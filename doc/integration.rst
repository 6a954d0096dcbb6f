Integration
===========

Helmsley-P2P sits between one root-port controller and the I/O crossbar, with a link to the die's shared
page-table walker and an AXI4-Lite slave port for software. The die has eight instances, one per root
port. Port behaviour is specified in the interface specification.

Clocks
------

``core_clk`` (1.1 GHz, or 1.2 GHz in the grade ``helmsley_p2p_g12``) comes from the SoC clock generator, ``pcie_clk`` (1.0 GHz) from the root-port
controller, and ``scan_clk`` (200 MHz) from the test controller. cfg_clk is made inside the block from
``core_clk`` at half its rate and has no port.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - edge
     - ports
     - layers
   * - notch, vertical inner edge
     - ``rp_hdr``, ``rp_valid``, ``rp_sop``, ``rp_eop``, ``rp_ready``, ``pcie_clk``, ``pcie_rst_n``
     - M4, M6
   * - notch, horizontal inner edge
     - ``rp_data``
     - M5, M7
   * - bottom, under the bottom-right quarter
     - ``xb_``
     - M5, M7
   * - left, upper part
     - ``ptw_``
     - M4, M6
   * - left, a quarter of the height from the bottom
     - ``core_clk``, ``scan_clk``, ``core_rst_n``, ``cfg_rst_n``, ``test_mode``
     - M4
   * - left, between a quarter and half of the height
     - ``axi_``, ``cfg_phase``, ``cfg_irq``
     - M4, M6
   * - left, below a quarter of the height
     - ``scan_en``, ``scan_in``, ``scan_out``
     - M4, M6
   * - top of the block, M9 mesh
     - ``VDD``, ``VSS``
     - M9

Supplies
--------

The block's supplies are VDD and VSS, brought to block pins on M9 by a coarse mesh on M8 and M9. The die
grid connects to every M9 pin. The block uses M1 to M7 for signals. Static IR drop is at most 3% per rail
inside the block, counted from its M9 pins. Sign-off computes it at the workload's power with 3 mW added to
each SRAM's own Liberty power, which puts each SRAM at 6.1 to 9.1 mW in r10. The drop of the die grid above
the pins is not included.

Timing budgets
--------------

The budgets are the specification's, and constraints/func.sdc and constraints/shift.sdc are the reference
for every value below. Each is counted from the mean clock arrival at the block's port registers, so the
block's insertion delay cancels. The block's share is the clock period less the external delay and the
setup uncertainty (3% of the period).

.. list-table::
   :header-rows: 1
   :widths: 28 14 20 20 18

   * - ports
     - clock
     - input delay (ps)
     - output delay (ps)
     - block share, 1.1 / 1.2 GHz (ps)
   * - ``rp_`` inputs, ``rp_ready``
     - pcie_clk
     - 450
     - 450
     - 520 / 520
   * - ``xb_`` outputs, ``xb_ready``
     - core_clk
     - 500
     - 500
     - 382 / 308
   * - ``ptw_``
     - core_clk
     - 400
     - 400
     - 482 / 408
   * - ``axi_``
     - cfg_clk
     - 730
     - 730
     - 1034 / 886
   * - ``cfg_phase``
     - core_clk
     -
     - 400
     - 482 / 408
   * - ``cfg_irq``
     - cfg_clk
     -
     - 730
     - 1034 / 886

The reset inputs are asynchronous. Their delay from the pin to the first synchronizer stage is bounded by
one ``core_clk`` period (909.09 ps at 1.1 GHz, 833.3 ps at 1.2 GHz). The specification sets no budget for ``cfg_phase`` and ``cfg_irq``, so
``cfg_phase`` takes 400 ps of ``core_clk`` like the walker link and ``cfg_irq`` 730 ps of cfg_clk like
AXI4-Lite. In func the scan ports (``scan_en``, ``scan_in``, ``scan_out``) keep a nominal 100 ps of
``core_clk`` so that every port has a budget. In shift only ``scan_clk`` is defined, and every port is
timed against it with 1000 ps outside.

Top level
---------

The top level must keep each rule of this section. No other part of this document repeats them.

Notch
~~~~~

The block is an L. Its bounding box is 252.72 um square, and the square of 126.36 um at its top right
corner (the notch) is left to the root-port controller's hard macro. The block routes no signal and places
no cell or grid in the notch. Its abstract is the whole bounding box with the notch obstructed on every
metal layer, so the controller's macro overlaps the block's outline, and the top level must allow that
overlap in its floorplan and in its checks. The ``rp_`` ports, ``pcie_clk`` and ``pcie_rst_n`` sit on the
two inner edges of the notch.

Root-port controller
~~~~~~~~~~~~~~~~~~~~

The controller holds ``rp_valid`` and the beat until ``rp_ready`` is high, sets ``rp_eop`` on the last
beat that the length gives, and does not interleave TLPs. After a reset of either ingress side, the engine
discards beats until the next ``rp_sop``, so a TLP that was cut must be sent again from its first beat.
Beats that the engine accepts in the first cycles of a core reset are discarded too, and ``rp_ready``
rises a few ``pcie_clk`` cycles after both sides are out of reset. The controller removes the TLP digest,
which ``rp_data`` does not carry.

Resets
~~~~~~

All three resets are asynchronous and active low. At power-up they are asserted together, with every
clock running, and ``cfg_rst_n`` is released at least 16 cfg_clk cycles (32 ``core_clk`` cycles) after
``core_rst_n``. Each reset is held low for at least 16 cycles of its own clock (cfg_clk for
``cfg_rst_n``). The AXI4-Lite master is reset with ``cfg_rst_n``, the walker's link state for this port
with ``core_rst_n``, and the root-port controller's link side with ``pcie_rst_n``, or else each neighbour
must tolerate the block's reset behaviour alone. A reset of one domain drops the valid outputs of that
domain on a clock edge, also without a transfer.

Software waits for ``STATUS.core_ready`` (or simply for its first access to complete) after a core reset,
and programs the slots and windows and clears ``FAULT_LOG`` after a cfg reset, because slot valid bits,
allowed-port masks and window enables are then 0, and a fault logged during the reset raised no interrupt.
Until ``FAULT_LOG`` is cleared, every later fault meets a full log and raises none either.

Walker
~~~~~~

The walker must meet the walker obligations of the interface specification. Because the walker serves
eight ports, a flush from this port discards only the answers to earlier requests of this port, and its
flush answer comes after them. The walker must accept that ``ptw_req_valid`` falls without a transfer when
a core reset takes effect, and it may withdraw the response that it presents in the cycle after it
accepts a flush. The engine keeps ``ptw_rsp_ready`` high except in reset, during the start-up sweep and
while an invalidation command runs until its IOTLB sweep ends (at most about 520 core cycles for a slot),
so answers are not held for long.

Crossbar
~~~~~~~~

- A TLP that ends with an abort beat (``xb_abort`` = 1) is discarded, and the path to its target port is
  freed.
- An abort beat that arrives outside a TLP is ignored.
- An abort beat ends whatever TLP is open from this engine, whatever its ``xb_port`` says.
- ``xb_valid`` can be low between beats of one TLP, and can fall without a transfer at a core reset.
  After that reset the first beat is an abort beat, which closes the TLP that was cut.
- A TLP with td = 1 leaves without its digest, and the target port computes a new one, because the
  address has changed.
- The translated header is always in the 4DW form. The target port sends a request whose address is below
  4 GB in the 3DW form.

AXI4-Lite master
~~~~~~~~~~~~~~~~

The AXI4-Lite master runs on ``core_clk`` and uses ``cfg_phase`` as a clock enable. It samples the
``axi_`` outputs and changes its own ``axi_`` outputs only on the ``core_clk`` rising edge that ends a
cycle in which ``cfg_phase`` is high. The master must follow ``cfg_phase`` in every cycle rather than count
cycles itself, because one low phase of cfg_clk is stretched by a core cycle when the core reset is
released. Paths between the master and the ``axi_`` ports are then two-cycle paths of ``core_clk`` in the
master's constraints.

Scan
~~~~

In scan shift ``test_mode`` and ``scan_en`` are 1 and ``scan_clk`` runs. The 16 chains run from
``scan_in[i]`` to ``scan_out[i]``. ``scan_out`` is tied low until the chains are stitched after global
placement. In functional operation ``test_mode`` and ``scan_en`` are held at 0. There is no capture mode,
and the SRAM macros are not tested by scan.

The chains are listed in the hand-off file ``helmsley_p2p_scan_chains.txt``, one line a chain, in shift
order from ``scan_in[i]`` to ``scan_out[i]`` and with each lockup latch named where it stands. Each
register passes its inverted output to the next, and timing repair has put buffers and inverters into some
links, so the polarity of a chain must be taken from the netlist.

Shift must be timed with the clock gates passing ``scan_clk``. The shift constraints hold ``test_mode``
and ``scan_en`` at 1 on the first cells past their buffer and inverter trees (the root mux selects, the
reset gates and the SE pins of the scan registers) and give the clock gates' test enables no case
analysis. Held at 1 there, SE makes the kit's clock gate keep only its conditional falling arc from CLK to
GCLK, and OpenSTA then passes no rising edge to the registers behind the gate. Left free, it keeps the
unconditional arc, which passes both edges as a gate held open does. The test enables are bounded instead
by one ``core_clk`` period of the grade from the ports, as the resets are, with no hold check, and the flow
repairs the trees of ``scan_en`` and ``test_mode`` for that bound in its shift sessions. A top-level timer must not put the case
analysis back on the ports: OpenSTA then sees a rising edge at 5,114 of the 36,267 register clock pins of
the r10 layout.

Hand-off
--------

Chip integration takes the views that ``make handoff`` writes into ``$(FLOW_BUILD)/handoff/`` from the
final database (13_final.odb) and the final files of whatever routed run the build folder holds. Each view
has a content stamp of its own and is rebuilt when the content of its inputs changes. The layout sessions
run with 4 threads each. On the r27 layout, ``make check-handoff`` from an empty hand-off folder took
56 minutes with one session at a time, beside a whole sign-off.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - file
     - contents
     - made by
   * - ``helmsley_p2p.gds``
     - layout of the block, in which the SRAM cells are empty because the kit has no layout for them
     - copy of final/final.gds
   * - ``helmsley_p2p.v``
     - final netlist, without fill cells and with the tap cells
     - copy of final/final.v
   * - ``helmsley_p2p_scan_chains.txt``
     - the 16 scan chains in shift order, with their lockup latches
     - copy of the chain list as the clock tree stage leaves it
   * - ``helmsley_p2p.lef``
     - abstract with pins, VDD and VSS on M9, and obstructions, the notch among them
     - ``write_abstract_lef``
   * - ``helmsley_p2p_MODE_CORNER.sdc`` for func and shift at slow, typical and fast
     - constraints of each mode for one corner, which read without any other file
     - constraints/func.sdc and constraints/shift.sdc with each port reference resolved to the register
       nearest the mean clock arrival, chosen by plain OpenROAD on the final DEF and its extraction with
       that corner alone loaded, as sign-off chooses it. A single file for all corners, chosen with the
       three loaded, read setup at SS and hold at FF 1.1 ps above the flow, over the read-back's 1 ps
       tolerance, and the layout tool's own session chose other registers than sign-off (run r14). In
       shift, the case analysis of ``test_mode`` and ``scan_en`` is written out pin by pin
   * - ``helmsley_p2p_slow.spef``, ``helmsley_p2p_typical.spef``, ``helmsley_p2p_fast.spef``
     - extracted parasitics of every net with a load
     - a copy of the final extraction: OpenROAD's ``extract_parasitics`` of the final DEF with the kit's
       rcx_patterns.rules and the platform's cut resistances, which gives sign-off's file of the same
       layout in every line but the date
   * - ``helmsley_p2p_slow.lib``, ``helmsley_p2p_typical.lib``, ``helmsley_p2p_fast.lib``
     - timing model of the ports in func, library helmsley_p2p_slow, helmsley_p2p_typical or
       helmsley_p2p_fast
     - ``read_spef`` and the func SDC of the same corner without ``set_driving_cell``, and
       ``write_timing_model``, in a session per corner

The constraints in constraints/ stay the source. They read the sign-off helper that defines
``at_mean_arrival``, take the core_clk period from ``CORE_PERIOD_PS`` and set propagated clocks only when
``::clock_tree_built`` is 1. In the hand-off copies the helper is not read, the period is the number that
the build used (909.09 ps or 833.3 ps), the clocks are propagated, and each port budget names the register
clock pin that ``at_mean_arrival`` chose: the register nearest the mean clock arrival at every corner at
once. Those pins exist in the netlist only, so the files serve timing of the netlist with its SPEF. A top
that uses the timing models constrains the block's ports itself.

An extraction that leaves out a net with a load fails its corner, and the incomplete file is kept beside
the view as a ``.part`` file. A net without a load and without wires may be left out. The kit's
extraction rules have a single process model, so the three SPEF files are one file.

The timing models are written from the func hand-off constraints without their ``set_driving_cell`` line,
because the model would otherwise count the port's driver into every arc, and each corner has a session of
its own, because with several corners loaded the fast model takes the slow clock-to-output. No model is
written for shift. The clock-to-output arcs are written without the constraints' derates and the setup
arcs with them, so a top that applies the func derates (0.95 early, 1.05 late) to the block's cell gets
the block's own figures. The hold arcs have not been compared. A model has no clocks of its own to name
in a clock-to-clock exception, so it keeps a hold check where the block has none: from ``scan_in[0]`` and
``scan_in[1]`` to their first registers, which ``pcie_clk`` clocks while the ports' budget is of
``core_clk``.

Read-back
~~~~~~~~~

``make check-handoff`` reads every view back in fresh sessions, other than those that wrote them, and
fails on a missing view, a session that stops, a verdict that is missing, a view read with warnings or
errors, or a mismatch. The SDC files are read with ``CORE_PERIOD_PS`` unset. It first runs four bad views,
which the scripts in tests/cases make from the good ones (a SPEF with the parasitics of one loaded net left
out, shift constraints with the case analysis on the ports, func constraints that read the grade's period
from the environment, and an abstract with one signal pin left out), and each must fail.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - view
     - session
     - passes when
   * - LEF
     - OpenROAD with the final DEF
     - it is one macro of class BLOCK with the DEF's die size, has every signal and supply pin of the DEF
       with the same direction and no other, covers each routing blockage of the DEF (the notch) with
       obstructions on the same layer, and has no pin in the notch
   * - GDS
     - KLayout
     - it has one top cell, which places every component of the DEF, master by master, and nothing else
       but vias, and it draws only layers of the platform's layer table for the kit (asap7.lyp)
   * - netlist, scan chains
     - OpenSTA
     - it links with only the tap cells as black boxes, and each chain runs from ``scan_in`` through the
       listed registers and latches to ``scan_out``, with only buffers and inverters between them
   * - SDC, SPEF
     - OpenSTA with the netlist, one session a mode and corner
     - the SDC reads without a warning, every net with a load has parasitics, every register clock pin
       sees a rising clock edge, and the worst setup and hold slack are within 1 ps of the flow's final
       slack for the same mode and corner
   * - Liberty
     - OpenSTA, the model alone in a wrapper, against the netlist with its SPEF
     - it has every port of the netlist with its direction, a setup, hold and clock-to-output arc per
       clock wherever the block's own timing has such a path, and setup and clock-to-output figures
       within 1 ps of the block's own

The flow's final slack comes from a session of the layout tool per mode and corner, on the final database
with the final extraction, which reads the mode's constraints once the parasitics are in, as sign-off does.
The final report reads them before, which can choose another reference register.

The models are compared at the conditions that they are written for: the func constraints without the
driver, zero slew at every port and the constraints' 4 fF on every output. A setup figure is then the
first entry of its table, and a clock-to-output lies between the first two load points, where the delay
is close to linear in load. The writing session reads the same SPEF, so what is left is that
interpolation, the rounding of the file (0.01 ps) and the difference between the two timers, each well
under 1 ps. A model written from other constraints, at another corner or with the port's driver counted in
errs by far more. The block's own setup figure is the model's definition: the data delay from the port
less the capture clock's latency, plus the register's setup time, at the worst endpoint.

Hand-off note
-------------

The hand-off takes the layouts that the whole sign-offs r27 (1.1 GHz) and r28 (1.2 GHz) of commit ab7ed7c
signed off. The views of each grade were built by ``make handoff GRADE=...`` from the same working build
and read back there by ``make check-handoff``. The final DEF has the MD5 sum
2d4a779ba3e958d87b1683e503df0133 for 1.1 GHz and a739f92e195dce2bd661845050aab944 for 1.2 GHz. Each
figure names its source: the sign-off report of r27 or r28, the project's own checks that followed it on
the same layout, or the read-back of the views. A figure marked as an estimate rests on the SRAM macros'
timing or power views, which exist at the typical corner only and take a 10% derate at every corner.

Spare cells
~~~~~~~~~~~

Both layouts carry the spare groups of the plan (Spare cells), the base for a metal-only ECO. Every group
holds the same 21 cells, with all inputs tied low by its own tie cell and all outputs open, and the file
``build/GRADE/spares.txt`` that the flow writes gives each cell's master, site, orientation and group, and
each group's origin and region. The two layouts hold the same counts:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - region
     - 1.1 GHz (r27) and 1.2 GHz (r28)
   * - 25 um grid over the L
     - 62 groups
   * - half pitch over the CSR unit
     - 8 groups (2 tiles)
   * - half pitch over the access check
     - 8 groups (2 tiles)
   * - groups, cells, area
     - 78, 1,638, 201.3 um2

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - cells by type (master)
     - count in each grade
   * - scan flip-flop (SDFHx1_ASAP7_75t_R)
     - 156
   * - NAND2 (NAND2x1_ASAP7_75t_R)
     - 312
   * - NOR2 (NOR2x1_ASAP7_75t_R)
     - 312
   * - AND-OR 2-2 (AO22x1_ASAP7_75t_R)
     - 156
   * - OR-AND 2-2 (OA22x2_ASAP7_75t_R)
     - 156
   * - XOR2 (XOR2x2_ASAP7_75t_R)
     - 156
   * - inverter (INVx1_ASAP7_75t_R)
     - 156
   * - buffer (BUFx2_ASAP7_75t_R)
     - 156
   * - tie low (TIELOx1_ASAP7_75t_R)
     - 78

The spares are part of the netlist and of every view. Their flip-flops are registers without a clock, so a
timer at the top sees 156 register clock pins tied low; the read-back leaves
them out by their names, ``spare_*``, and a top-level check of clock edges should do the same.

1.2 GHz grade, run r28
~~~~~~~~~~~~~~~~~~~~~~

The read-back passed every check, and its four bad views failed as they must. The clock edge check leaves
out the 156 spare flip-flops by name, and each of the other 36,945 register clock pins sees a rising edge
in every mode and corner. The views read the flow's final slack to 0.01 ps in every mode and corner, and
sign-off's as well. Flow and views are from the read-back, sign-off from r28:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - mode, corner
     - setup: flow, views, sign-off (ps)
     - hold: flow, views, sign-off (ps)
   * - func, SS
     - 28.93, 28.93, +28.93
     - 29.16, 29.15, +29.16
   * - func, TT
     - 103.28, 103.28, +103.28
     - 17.92, 17.92, +17.92
   * - func, FF
     - 142.78, 142.78, +142.78
     - 10.03, 10.03, +10.03
   * - shift, SS
     - 166.57, 166.57, +166.57
     - 29.16, 29.15, +29.16
   * - shift, TT
     - 371.64, 371.64, +371.64
     - 17.92, 17.92, +17.92
   * - shift, FF
     - 488.32, 488.32, +488.32
     - 10.03, 10.03, +10.03

Worst paths at sign-off of r28:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - check
     - worst path, SS, TT and FF (ps)
   * - setup, func
     - +28.9, +103.3, +142.8: ``xb_ready to u_egress.u_skid_gate.u_icg/ENA``
   * - hold, func
     - +29.2, +17.9: ``u_miss.state[13][0]$_DFFE_PP_/QN to u_miss.state[15][1]$_DFFE_PP_/SI``; +10.0: ``u_sb.g_row[4].header_row[5]$_DFF_P_/QN to u_sb.g_row[5].header_row[5]$_DFF_P_/SI``
   * - setup, shift
     - +166.6, +371.6, +488.3: ``scan_en to u_payload.g_link[130].u_next_gate.u_icg/SE``
   * - hold, shift
     - as in func

Port slack in func from the read-back of the views, in / out (ps):

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - ports
     - setup, SS
     - setup, TT
     - setup, FF
     - hold, SS, TT, FF
   * - ``rp_``
     - 306.6 / 316.0
     - 376.9 / 385.8
     - 410.6 / 426.0
     - 62.4 / 168.2, 35.4 / 108.9, 22.3 / 75.0
   * - ``xb_``
     - 28.9 / 95.7
     - 103.3 / 161.8
     - 142.8 / 202.5
     - 47.1 / 95.9, 28.9 / 63.9, 20.7 / 46.8
   * - ``ptw_``
     - 58.2 / 149.7
     - 165.7 / 222.5
     - 217.4 / 263.5
     - 45.2 / 148.4, 26.9 / 95.7, 14.4 / 66.5
   * - ``axi_``
     - 625.8 / 654.2
     - 716.0 / 735.6
     - 762.1 / 782.5
     - 70.6 / 128.8, 44.6 / 82.1, 31.0 / 55.4
   * - ``cfg_``
     - - / 722.5
     - - / 778.1
     - - / 809.4
     - - / 131.4, - / 84.7, - / 57.9
   * - ``scan_``
     - 207.1 / 351.0
     - 338.7 / 482.2
     - 410.8 / 555.9
     - 92.1 / 163.9, 55.4 / 106.7, 33.2 / 74.7

The Liberty models of every corner read within 0.52 ps of flat timing on the same SPEF, in setup margin and
clock-to-output, the ``pcie_clk`` outputs included.

Skew and insertion from the own clock check of r28 (ps):

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - domain
     - SS, skew and insertion
     - TT, skew and insertion
     - FF, skew and insertion
   * - core_clk
     - 24.8 and 301.0
     - 20.0 and 230.6
     - 20.8 and 193.3
   * - cfg_clk
     - 12.7 and 298.0
     - 9.5 and 226.3
     - 9.4 and 186.4
   * - pcie_clk
     - 14.0 and 215.5
     - 12.6 and 162.8
     - 12.7 and 134.6
   * - scan_clk
     - 24.8 and 322.3
     - 20.0 and 246.1
     - 20.8 and 206.0

Hold buffers are 2.62% of the cell area with the spares and 2.65% without them (563.6 of 21,473.0 um2,
6,855 buffers), and SLVT cells 7.2% of 109,347 cells with the spares and 7.3% without them (own cell check
of r28). At sign-off of r28 the worst static IR drop is ['1.3444 % (at most 3), 9.41 mV at u_miss.u_park_high.u_macro (19.3, 77.664)', '1.4176 % (at most 3), 9.92 mV at u_miss.u_park_high.u_macro (19.3, 77.664)'], and the
power is 259.5 mW at TT in the sign-off workload, 223.8 mW of it in the SRAMs, 11.3 mW in the clock and
3.5 mW leakage, all estimates.


1.1 GHz grade, run r27
~~~~~~~~~~~~~~~~~~~~~~

The read-back passed every check, and its four bad views failed as they must. The clock edge check leaves
out the 156 spare flip-flops by name, and each of the other 36,945 register clock pins sees a rising edge
in every mode and corner. The views read the flow's final slack to 0.01 ps in every mode and corner, and
sign-off's as well. Flow and views are from the read-back, sign-off from r27:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - mode, corner
     - setup: flow, views, sign-off (ps)
     - hold: flow, views, sign-off (ps)
   * - func, SS
     - 38.41, 38.41, +38.41
     - 22.66, 22.66, +22.66
   * - func, TT
     - 135.59, 135.59, +135.59
     - 17.93, 17.93, +17.93
   * - func, FF
     - 188.86, 188.86, +188.86
     - 8.77, 8.77, +8.77
   * - shift, SS
     - 215.68, 215.68, +215.68
     - 22.66, 22.66, +22.66
   * - shift, TT
     - 429.90, 429.90, +429.90
     - 17.93, 17.93, +17.93
   * - shift, FF
     - 546.28, 546.28, +546.28
     - 8.77, 8.77, +8.77

Worst paths at sign-off of r27:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - check
     - worst path, SS, TT and FF (ps)
   * - setup, func
     - +38.4, +135.6: ``xb_ready to u_egress.u_skid_gate.u_icg/ENA``; +188.9: ``xb_ready to u_egress.u_x_gate.u_icg/ENA``
   * - hold, func
     - +22.7: ``u_miss.pick_q[48]$_DFF_P_/QN to u_miss.cam_q[43]$_DFF_P_/SI``; +17.9: ``u_miss.cam_page[4]$_DFF_P_/QN to u_hdr.s3_iova_page[19]$_DFF_P_/SI``; +8.8: ``u_acl.s5_pa_page[11]$_DFF_P_/QN to u_sb.g_row[36].header_row[47]$_DFF_P_/SI``
   * - setup, shift
     - +215.7: ``scan_en to u_miss.g_walk[13].u_key_gate.u_icg/SE``; +429.9: ``scan_en to u_miss.g_walk[15].u_head_gate.u_icg/SE``; +546.3: ``scan_en to u_payload.g_link[28].u_next_gate.u_icg/SE``
   * - hold, shift
     - +22.7, +17.9, +8.8: as in func

Port slack in func from the read-back of the views, in / out (ps):

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - ports
     - setup, SS
     - setup, TT
     - setup, FF
     - hold, SS, TT, FF
   * - ``rp_``
     - 258.3 / 338.3
     - 346.2 / 401.8
     - 389.1 / 437.7
     - 72.1 / 142.5, 40.6 / 92.1, 23.1 / 63.3
   * - ``xb_``
     - 38.4 / 119.1
     - 135.6 / 212.2
     - 188.9 / 264.8
     - 44.3 / 122.6, 28.6 / 77.6, 17.6 / 52.2
   * - ``ptw_``
     - 87.4 / 202.5
     - 199.9 / 296.4
     - 260.0 / 350.9
     - 38.5 / 127.1, 24.4 / 78.4, 16.4 / 51.5
   * - ``axi_``
     - 758.7 / 812.9
     - 854.5 / 888.2
     - 903.5 / 931.8
     - 82.7 / 126.4, 51.6 / 81.1, 36.3 / 56.0
   * - ``cfg_``
     - - / 859.1
     - - / 918.0
     - - / 951.8
     - - / 145.1, - / 94.1, - / 65.3
   * - ``scan_``
     - 214.4 / 424.3
     - 376.3 / 549.8
     - 467.1 / 621.8
     - 67.7 / 196.5, 37.5 / 126.6, 18.0 / 86.7

Skew and insertion from the own clock check of r27 (ps):

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - domain
     - SS, skew and insertion
     - TT, skew and insertion
     - FF, skew and insertion
   * - core_clk
     - 29.9 and 326.5
     - 25.6 and 251.1
     - 25.4 and 212.0
   * - cfg_clk
     - 13.4 and 323.0
     - 11.8 and 246.4
     - 11.2 and 204.2
   * - pcie_clk
     - 17.2 and 231.3
     - 15.5 and 174.7
     - 16.2 and 145.0
   * - scan_clk
     - 29.9 and 349.7
     - 25.6 and 268.0
     - 25.4 and 225.9

Hold buffers are 2.77% of the cell area with the spares and 2.80% without them (598.3 of 21,561.8 um2,
6,957 buffers), and SLVT cells 3.5% of 109,438 cells with the spares and 3.6% without them (own cell check
of r27). At sign-off of r27 the worst static IR drop is 1.34% (9.37 mV) at ``u_miss.u_park_high``, and the
power is 246.3 mW at TT in the sign-off workload, 211.9 mW of it in the SRAMs, 11.0 mW in the clock and
3.5 mW leakage, all estimates.

The Liberty models have not been compared with flat timing at a top level, and the LEF has not been placed
or routed in a top.
