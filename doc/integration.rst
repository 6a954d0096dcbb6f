Integration
===========

Helmsley-P2P sits between one root-port controller and the I/O crossbar, with a link to the die's shared
page-table walker and an AXI4-Lite slave port for software. The die has eight instances, one per root
port. Port behaviour is specified in the interface specification.

Clocks
------

``core_clk`` (1.1 GHz) comes from the SoC clock generator, ``pcie_clk`` (1.0 GHz) from the root-port
controller, and ``scan_clk`` (200 MHz) from the test controller. cfg_clk is made inside the block and has no
port. The AXI4-Lite master runs on ``core_clk`` and uses ``cfg_phase`` as a clock enable. It samples the
``axi_`` outputs and changes its own ``axi_`` outputs only on the ``core_clk`` rising edge that ends a
cycle in which ``cfg_phase`` is high. The master must follow ``cfg_phase`` in every cycle rather than count
cycles itself, because one low phase of cfg_clk is stretched by a core cycle when the core reset is
released. Paths between the master and the ``axi_`` ports are then two-cycle paths of ``core_clk`` in the
master's constraints.

Resets
------

All three resets are asynchronous and active low. At power-up they are asserted together, with every
clock running, and ``cfg_rst_n`` is released at least 16 cfg_clk cycles (32 ``core_clk`` cycles) after
``core_rst_n``. Each reset is held low for at least 16 cycles of its own clock (cfg_clk for
``cfg_rst_n``). The AXI4-Lite master is reset with ``cfg_rst_n``, the walker's link state for this port
with ``core_rst_n``, and the root-port controller's link side with ``pcie_rst_n``, or else each neighbour
must tolerate the block's reset behaviour alone. A reset of one domain drops the valid outputs of that
domain on a clock edge, also without a transfer.

Software waits for ``STATUS.core_ready`` (or simply for its first access to complete) after a core reset,
and programs the slots and windows after a cfg reset, because slot valid bits, allowed-port masks and
window enables are then 0.

Walker
------

The walker must meet the walker obligations of the interface specification. Because the walker serves
eight ports, a flush from this port discards only the answers to earlier requests of this port, and its
flush answer comes after them. The walker must accept that ``ptw_req_valid`` falls without a transfer when
a core reset takes effect, and it may withdraw the response that it presents in the cycle after it
accepts a flush. The engine keeps ``ptw_rsp_ready`` high except in reset, during the start-up sweep and
while an invalidation command runs until its IOTLB sweep ends (at most about 520 core cycles for a slot),
so answers are not held for long.

Crossbar
--------

- A TLP that ends with an abort beat (``xb_abort`` = 1) is discarded, and the path to its target port is
  freed.
- An abort beat that arrives outside a TLP is ignored.
- An abort beat ends whatever TLP is open from this engine, whatever its ``xb_port`` says.
- ``xb_valid`` can be low between beats of one TLP, and can fall without a transfer at a core reset.
  After that reset the first beat is an abort beat, which closes the TLP that was cut.

Root-port controller
--------------------

The controller holds ``rp_valid`` and the beat until ``rp_ready`` is high, sets ``rp_eop`` on the last
beat that the length gives, and does not interleave TLPs. After a reset of either ingress side, the engine
discards beats until the next ``rp_sop``, so a TLP that was cut must be sent again from its first beat.
Beats that the engine accepts in the first cycles of a core reset are discarded too, and ``rp_ready``
rises a few ``pcie_clk`` cycles after both sides are out of reset.

Scan
----

In scan shift ``test_mode`` and ``scan_en`` are 1 and ``scan_clk`` runs. The 16 chains run from
``scan_in[i]`` to ``scan_out[i]``. ``scan_out`` is tied low until the chains are stitched after global
placement. In functional operation ``test_mode`` and ``scan_en`` are held at 0. There is no capture mode,
and the SRAM macros are not tested by scan.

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

The notch is left to the root-port controller's hard macro. The block routes no signal and places no
cell or grid there.

Supplies
--------

The block's supplies are VDD and VSS, brought to block pins on M9 by a coarse mesh on M8 and M9. The die
grid connects to every M9 pin. The block uses M1 to M7 for signals. Static IR drop is at most 3% per rail
inside the block, counted from its M9 pins, with each SRAM taken at 3 mW. The drop of the die grid above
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
     - block share (ps)
   * - ``rp_`` inputs, ``rp_ready``
     - pcie_clk
     - 450
     - 450
     - 520
   * - ``xb_`` outputs, ``xb_ready``
     - core_clk
     - 500
     - 500
     - 382
   * - ``ptw_``
     - core_clk
     - 400
     - 400
     - 482
   * - ``axi_``
     - cfg_clk
     - 730
     - 730
     - 1034
   * - ``cfg_phase``
     - core_clk
     -
     - 400
     - 482
   * - ``cfg_irq``
     - cfg_clk
     -
     - 730
     - 1034

The reset inputs are asynchronous. Their delay from the pin to the first synchronizer stage is bounded by
one ``core_clk`` period (909 ps). The specification sets no budget for ``cfg_phase`` and ``cfg_irq``, so
``cfg_phase`` takes 400 ps of ``core_clk`` like the walker link and ``cfg_irq`` 730 ps of cfg_clk like
AXI4-Lite. In func the scan ports (``scan_en``, ``scan_in``, ``scan_out``) keep a nominal 100 ps of
``core_clk`` so that every port has a budget. In shift only ``scan_clk`` is defined, and every port is
timed against it with 1000 ps outside.

Hand-off
--------

Chip integration takes the views that ``make handoff`` writes into ``$(FLOW_BUILD)/handoff/``. They are
made from the final database (13_final.odb) and the final files of the routed run. Each view has a content
stamp of its own and is rebuilt when the content of its inputs changes. The layout sessions run one after
another with 4 threads each, and the whole target took about 70 s on the routed block.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - file
     - contents
     - made by
   * - ``helmsley_p2p.gds``
     - layout of the block, in which the SRAM cells are empty because the kit has no layout for them
     - copy of final/final.gds
   * - ``helmsley_p2p.v``
     - final netlist, without fill cells and with the tap cells
     - copy of final/final.v
   * - ``helmsley_p2p.lef``
     - abstract with pins, VDD and VSS on M9, and obstructions
     - ``write_abstract_lef``
   * - ``helmsley_p2p_slow.spef``, ``helmsley_p2p_fast.spef``
     - extracted parasitics at each corner
     - ``extract_parasitics`` with the kit's rcx_patterns.rules, then ``write_spef``, in a session per corner
   * - ``helmsley_p2p_slow.lib``, ``helmsley_p2p_fast.lib``
     - timing model of the ports in func, library helmsley_p2p_slow or helmsley_p2p_fast
     - ``read_spef`` of the same corner, then ``write_timing_model``, in a session per corner
   * - ``helmsley_p2p_func.sdc``, ``helmsley_p2p_shift.sdc``
     - constraints of each mode
     - copies of constraints/func.sdc and constraints/shift.sdc

The timing models are written from a copy of func.sdc without its ``set_driving_cell`` line, which the
target writes into ``$(FLOW_BUILD)/timing_model/``. With the driver in place, the model would count it
into every arc. Each corner has a session of its own, because with both corners loaded the fast model
takes the slow clock-to-output. The models leave out path exceptions that have ``-to`` or ``-through``
points, such as the crossings between ``pcie_clk`` and ``core_clk``, so they can be tighter than the
block's own timing. No model is written for shift.

The kit's extraction rules have a single process model, so both SPEF files hold the same values. The
LEF's size is the bounding box of the L (252.72 um square), and the notch is obstructed on every metal
layer, as in the block's floorplan. The root-port controller's macro therefore overlaps the block's
outline, and the top level must allow that overlap. The SDC files read the sign-off helper that defines
``at_mean_arrival`` (``source /opt/signoff/sdc.tcl``) and set propagated clocks only when
``::clock_tree_built`` is 1.

The views of run r05 were built with this target and read back as follows. Those of the signed-off
run r06 were rebuilt by the same target; of them, only the copies (GDS, netlist, both SDC files) were
compared with their sources, byte for byte and equal, and the LEF's size (252.72 um square, class BLOCK,
1,644 PIN entries) was read. The other checks below have not been repeated on r06.

- OpenROAD read the LEF with the kit's technology LEF: one macro of class BLOCK, 252.72 by 252.72 um,
  with 1,642 signal pins (as many as the DEF) and VDD and VSS.
- OpenSTA read both Liberty files, each with the one cell ``helmsley_p2p``. The clock-to-output from
  ``core_clk`` to ``xb_valid`` (zero clock slew, smallest load) is 251 ps in the fast model and 450 ps in
  the slow one.
- OpenSTA linked the netlist with the kit's Liberty and read each SPEF and the func SDC. Its worst slack
  agrees with the flow's final report to within 0.5 ps (table below). It found 101 drivers without
  parasitics: 100 IOTLB read-output bits (``rd_out``) that the RTL never reads, whose nets hold the macro
  pin alone with no load and no wire, and one unconnected adder output.
- The GDS, netlist and SDC files are equal to their sources, byte for byte.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - corner
     - setup, flow (ps)
     - setup, views (ps)
     - hold, flow (ps)
     - hold, views (ps)
   * - slow
     - 28.4
     - 27.9
     - 14.9
     - 15.0
   * - fast
     - 159.8
     - 159.6
     - 3.1
     - 3.0

The Liberty models have not been compared with flat timing at a top level, and the LEF has not been
placed or routed in a top.

Sign-off note
-------------

The block is signed off by run r06 (commit 8cab9c7): the sign-off command passed in both modes at every
corner. The project's own checks on the same layout give these figures, at SS unless a corner is named.

.. list-table::
   :header-rows: 1

   * - domain
     - skew (ps)
     - insertion delay (ps)
     - at FF (ps)
   * - core_clk, func, 44 macro clock pins included
     - 26.7
     - 344.3
     - 22.1 and 211.5
   * - cfg_clk, func
     - 14.2
     - 341.2
     - 10.9 and 205.1
   * - pcie_clk, func
     - 17.7
     - 237.5
     - 16.9 and 142.2
   * - scan_clk, shift, every register
     - 26.7
     - 368.2
     - 22.1 and 225.3

Hold buffers are 1.55% of the cell area (318.0 of 20,579 um2, 4,056 buffers). Worst hold slack is +2.8 ps
at FF, on paths into the payload register files, whose timing views are typical only.
