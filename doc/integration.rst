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

Chip integration takes these views:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - view
     - contents
   * - GDS
     - merged layout of the block with the SRAM macros
   * - LEF
     - abstract with the L outline, pins and obstructions
   * - Liberty
     - timing model of the block's ports
   * - netlist
     - final Verilog netlist
   * - SPEF
     - extracted parasitics
   * - SDC
     - constraints for ``func`` and for ``shift``

The flow reaches detailed placement, and the clock tree, routing and finishing stages that give a routed
layout are being added. Only the SDC views exist (constraints/), and no other view has been built from a
routed layout, nor is there a make target for the views yet. The block is not signed off. The sign-off note
with hold-buffer area, skew and insertion delay per domain comes with the first signed-off run.
