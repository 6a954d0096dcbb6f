Interface
=========

Helmsley-P2P takes memory read and write TLPs from the root-port controller on the ``rp_`` link, translates
the I/O virtual address of each one, checks the requester's rights and sends the translated TLP to the I/O
crossbar on the ``xb_`` link. Misses are resolved by the die's page-table walker over the ``ptw_`` link.
Software configures the engine, issues invalidation commands and reads counters through the AXI4-Lite
slave on the ``axi_`` ports. The implementation is described in the plan.

Ports
-----

Every output is driven straight from a register of its clock, except ``scan_out``.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 16 38

   * - port
     - dir
     - width
     - clock
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.1 GHz
   * - ``pcie_clk``
     - in
     - 1
     -
     - root-port controller clock, 1.0 GHz, asynchronous to ``core_clk``
   * - ``scan_clk``
     - in
     - 1
     -
     - scan shift clock, 200 MHz
   * - ``core_rst_n``, ``cfg_rst_n``, ``pcie_rst_n``
     - in
     - 1
     - asynchronous
     - active-low resets of the core, cfg and pcie domains
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan shift, 0 in functional operation
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - scan enable
   * - ``scan_in``
     - in
     - 16
     - ``scan_clk``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``scan_clk``
     - scan chain outputs, tied low until the chains are stitched
   * - ``rp_valid``, ``rp_sop``, ``rp_eop``
     - in
     - 1
     - ``pcie_clk``
     - ingress beat valid, first beat, last beat
   * - ``rp_hdr``
     - in
     - 128
     - ``pcie_clk``
     - TLP header, valid on the first beat
   * - ``rp_data``
     - in
     - 512
     - ``pcie_clk``
     - payload data
   * - ``rp_ready``
     - out
     - 1
     - ``pcie_clk``
     - ingress ready
   * - ``xb_valid``, ``xb_sop``, ``xb_eop``
     - out
     - 1
     - ``core_clk``
     - egress beat valid, first beat, last beat
   * - ``xb_abort``
     - out
     - 1
     - ``core_clk``
     - marks an abort beat
   * - ``xb_hdr``
     - out
     - 128
     - ``core_clk``
     - translated header, valid on the first beat
   * - ``xb_data``
     - out
     - 512
     - ``core_clk``
     - payload data
   * - ``xb_port``
     - out
     - 3
     - ``core_clk``
     - target root port
   * - ``xb_ready``
     - in
     - 1
     - ``core_clk``
     - egress ready
   * - ``ptw_req_valid``
     - out
     - 1
     - ``core_clk``
     - walker request valid
   * - ``ptw_req``
     - out
     - 96
     - ``core_clk``
     - walker request
   * - ``ptw_req_ready``
     - in
     - 1
     - ``core_clk``
     - walker request ready
   * - ``ptw_rsp_valid``
     - in
     - 1
     - ``core_clk``
     - walker response valid
   * - ``ptw_rsp``
     - in
     - 96
     - ``core_clk``
     - walker response
   * - ``ptw_rsp_ready``
     - out
     - 1
     - ``core_clk``
     - walker response ready
   * - ``axi_awvalid``, ``axi_awaddr[11:0]``, ``axi_awprot[2:0]``
     - in
     -
     - cfg_clk
     - write address channel
   * - ``axi_awready``
     - out
     - 1
     - cfg_clk
     - write address ready
   * - ``axi_wvalid``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``
     - in
     -
     - cfg_clk
     - write data channel
   * - ``axi_wready``
     - out
     - 1
     - cfg_clk
     - write data ready
   * - ``axi_bvalid``, ``axi_bresp[1:0]``
     - out
     -
     - cfg_clk
     - write response channel
   * - ``axi_bready``
     - in
     - 1
     - cfg_clk
     - write response ready
   * - ``axi_arvalid``, ``axi_araddr[11:0]``, ``axi_arprot[2:0]``
     - in
     -
     - cfg_clk
     - read address channel
   * - ``axi_arready``
     - out
     - 1
     - cfg_clk
     - read address ready
   * - ``axi_rvalid``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``
     - out
     -
     - cfg_clk
     - read data channel
   * - ``axi_rready``
     - in
     - 1
     - cfg_clk
     - read data ready
   * - ``cfg_phase``
     - out
     - 1
     - ``core_clk``
     - high in the core cycle that ends on a cfg_clk rising edge
   * - ``cfg_irq``
     - out
     - 1
     - cfg_clk
     - interrupt, active high

``axi_awprot`` and ``axi_arprot`` are accepted and ignored.

Clocks and phases
-----------------

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - ports
     - clock
     - phase
   * - ``rp_``
     - ``pcie_clk``
     - sampled and launched on the rising edge
   * - ``xb_``, ``ptw_``, ``cfg_phase``
     - ``core_clk``
     - sampled and launched on the rising edge
   * - ``axi_``, ``cfg_irq``
     - cfg_clk
     - sampled and launched on the cfg_clk rising edge, which is the ``core_clk`` rising edge that ends a
       core cycle with ``cfg_phase`` high
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - ``scan_clk``
     - rising edge, in scan shift only

cfg_clk is ``core_clk`` divided by two inside the block and has no port. Its rising edges coincide with
every second rising edge of ``core_clk``. ``cfg_phase`` follows the divider in every cycle, also through
resets, and is the only reliable way to find the cfg_clk edges from outside. When the core reset is
released the divider is cleared, which can stretch one low phase of cfg_clk by one core cycle, and
``cfg_phase`` shows this.

In scan shift (``test_mode`` = 1, ``scan_en`` = 1) every register is clocked by ``scan_clk`` and no
functional port is used.

Ingress link
------------

A beat is transferred on the rising edge of ``pcie_clk`` at which ``rp_valid`` and ``rp_ready`` are both
high. Once ``rp_valid`` is high it must stay high, with the beat unchanged, until the transfer.
``rp_ready`` does not depend on ``rp_valid``. A TLP is a run of beats from one with ``rp_sop`` to one with
``rp_eop``, and TLPs do not interleave. ``rp_valid`` can be low between beats of one TLP. The header is
taken from ``rp_hdr`` on the first beat, and ``rp_hdr`` is ignored on later beats.

The first beat of a write carries the header and the first 16 DW of data. A read is one beat with
``rp_sop`` and ``rp_eop`` both high, and its ``rp_data`` is ignored.

Header fields
~~~~~~~~~~~~~

The header sideband holds the PCIe TLP header with DW0 in bits 127:96.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - field
     - bits
     - notes
   * - fmt
     - 127:125
     - fmt[0] = 1 selects the 4DW form, fmt[1] = 1 means the TLP carries data
   * - type
     - 124:120
     -
   * - tc
     - 118:116
     -
   * - attr
     - {114, 109:108}
     -
   * - td, ep
     - 111, 110
     -
   * - at
     - 107:106
     -
   * - length
     - 105:96
     - in DW, 0 means 1024
   * - requester_id
     - 95:80
     -
   * - tag
     - 79:72
     -
   * - last_be, first_be
     - 71:68, 67:64
     -
   * - address[31:2], 3DW form
     - 63:34
     - address[63:32] is 0
   * - ph, 3DW form
     - 33:32
     - bits 31:0 are unused
   * - address[63:32], 4DW form
     - 63:32
     -
   * - address[31:2], 4DW form
     - 31:2
     -
   * - ph, 4DW form
     - 1:0
     -

Pages are 4 KB. The I/O virtual page is ``iova_page = address[63:12]`` (52 bits) and the physical page
``pa_page`` is also 52 bits wide.

The engine forwards two kinds of TLP:

- memory read (MRd): fmt 000 or 001, type 00000
- memory write (MWr): fmt 010 or 011, type 00000

Every other TLP is unsupported and is handled as a fault (see Faults).

Beat count
~~~~~~~~~~

A write of length L DW has ceil(L/16) beats, so a length of 0 (1024 DW) gives 64 beats. The engine counts
the beats of a write from its length. ``rp_eop`` must be set on the last of them. A TLP whose ``rp_eop``
does not agree with its length is a protocol error of the controller, and the engine's behaviour after it
is not specified. The beats of an unsupported TLP are taken and discarded up to the beat with ``rp_eop``,
because their length field need not describe data.

Egress link
-----------

A beat is transferred on the rising edge of ``core_clk`` at which ``xb_valid`` and ``xb_ready`` are both
high. While ``xb_valid`` is high and ``xb_ready`` is low, every ``xb_`` output holds. ``xb_valid`` falls
without a transfer only when a core reset takes effect (see Resets). A TLP starts with a beat that has
``xb_sop`` set and ends with a beat that has ``xb_eop`` set. TLPs do not interleave, and ``xb_valid`` can
be low between beats of one TLP when a write's later beats have not yet arrived, or after a cycle with
``xb_ready`` low, because the egress reads the payload with ``xb_ready`` registered.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - output
     - value
   * - ``xb_hdr``
     - translated header or completion header on the first beat, not specified on later beats
   * - ``xb_data``
     - the write's data beat, unchanged, or 0 for reads, completions and abort beats
   * - ``xb_port``
     - target root port, the same on every beat of a TLP
   * - ``xb_abort``
     - 1 on an abort beat only

A forwarded write leaves with the same number of beats, in the same order, as it arrived. A forwarded
read leaves as one beat with ``xb_sop`` and ``xb_eop`` set.

Translated header
~~~~~~~~~~~~~~~~~

The translated header is the input header with the address replaced by ``pa_page << 12 | address[11:0]``.
It is always sent in the 4DW form. fmt[0] is set to 1, address[63:32] goes to bits 63:32, address[31:2]
to bits 31:2 and ph to bits 1:0, even when the input was a 3DW header. Every other field is unchanged.

Abort beat
~~~~~~~~~~

An abort beat has ``xb_valid`` = 1, ``xb_sop`` = 0, ``xb_eop`` = 1 and ``xb_abort`` = 1, with
``xb_hdr`` and ``xb_data`` at 0. It is sent in two cases:

- in place of the missing beats of a write cut short by a pcie reset, with the TLP's ``xb_port``
- as the first beat after every core reset, with ``xb_port`` = 0

The crossbar discards a TLP that ends with an abort beat and ignores an abort beat that arrives outside a
TLP.

Unsupported-request completion
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A faulted non-posted request is answered with one completion beat, and its data beats, if any, are
discarded. It has ``xb_sop`` and ``xb_eop`` set, ``xb_data`` = 0 and ``xb_port`` = ``CTRL.home_port``. The
header is a 3DW Cpl. The answered requests are:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - request
     - fmt
     - type
     - byte count
   * - MRd
     - 000, 001
     - 00000
     - as for a successful completion, see below
   * - MRdLk
     - 000, 001
     - 00001
     - 4
   * - IORd, IOWr
     - 000, 010
     - 00010
     - 4
   * - CfgRd0, CfgWr0
     - 000, 010
     - 00100
     - 4
   * - CfgRd1, CfgWr1
     - 000, 010
     - 00101
     - 4
   * - FetchAdd, Swap
     - 010, 011
     - 01100, 01101
     - the operand size, length x 4
   * - CAS
     - 010, 011
     - 01110
     - the operand size, length x 2

Every other faulted TLP is dropped without a completion: posted requests (MWr, Msg, MsgD), completions,
TLP prefixes, IO and configuration requests in the 4DW form, AtomicOps without data and every reserved
encoding.

The byte count of an MRd is the number of bytes that the read asks for, as the PCIe Base Specification
counts them for a successful completion. A one-DW read counts from the lowest to the highest enabled byte
of first_be, and a first_be of 0000 counts 1. A longer read counts length x 4, less the disabled bytes
below the lowest enabled byte of first_be and above the highest enabled byte of last_be. A count of 4096
is sent as 0. The lower address of an MRd is ``{address[6:2], a}``, where a is 00 for a first_be of 0000
or xxx1, 01 for xx10, 10 for x100 and 11 for 1000.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - field
     - bits
     - value
   * - fmt, type
     - 127:125, 124:120
     - 000, 01010
   * - tc, attr, tag bits 9 and 8
     - 118:116, {114, 109:108}, 119 and 115
     - copied from the request
   * - other DW0 bits
     -
     - 0 (td, ep, at and length included)
   * - completer_id
     - 95:80
     - ``CTRL.completer_id``
   * - status
     - 79:77
     - 001 (unsupported request)
   * - bcm
     - 76
     - 0
   * - byte count
     - 75:64
     - from the table above
   * - requester_id
     - 63:48
     - copied from the request
   * - tag
     - 47:40
     - copied from the request
   * - bit 39
     - 39
     - 0
   * - lower address
     - 38:32
     - for an MRd as above, else 0
   * - DW3
     - 31:0
     - 0

Walker link
-----------

Requests and responses use valid/ready handshakes on the rising edge of ``core_clk``. The engine holds
``ptw_req_valid`` and ``ptw_req`` until ``ptw_req_ready`` is high. After a transfer ``ptw_req_valid`` is
low for at least one cycle, so a request leaves at most every second cycle. A walk request is sent for
the first miss on a page of a slot. The walker answers it with a walk answer that carries the same walk
identifier.

.. list-table:: Request (``ptw_req``)
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - 95:94
     - kind: 00 walk, 01 flush
   * - 93:88
     - walk identifier
   * - 87:84
     - slot
   * - 83:68
     - requester_id of the first miss on the page
   * - 67:52
     - 0
   * - 51:0
     - iova_page

.. list-table:: Response (``ptw_rsp``)
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - 95:94
     - kind: 00 walk answer, 01 flush answer
   * - 93:88
     - walk identifier
   * - 87:86
     - status: 00 ok, 01 fault
   * - 85
     - perm_write
   * - 84
     - perm_read
   * - 83:52
     - 0
   * - 51:0
     - pa_page

A flush request has kind 01 and every other bit at 0. The engine looks only at the kind of a flush answer,
and the walker sends 0 in its other bits. In a walk answer with status fault, the permissions and pa_page
are ignored. Kinds 10 and 11 are not used.

``ptw_rsp_ready`` is 1 except in a core reset, during the start-up sweep, and while an invalidation
command runs in the core, from the cycle after the core takes it until its IOTLB sweep ends. A command of
kind 0 does not reach the core and does not lower ``ptw_rsp_ready``.

Walker obligations
~~~~~~~~~~~~~~~~~~

- Every walk request is answered once. Answers may come in any order and after any delay.
- A walk identifier is not sent again before the walker has answered its previous request, except after a
  flush.
- On accepting a flush, the walker discards every answer to requests it accepted earlier, whether queued
  or still to come, earlier flush answers included, and then answers the flush. After a flush has been
  transferred, the next response is that flush's answer.
- In the cycle after it accepts a flush, the walker may withdraw the response it presents
  (``ptw_rsp_valid`` falls without a transfer). This is the only case in which ``ptw_rsp_valid`` falls
  without a transfer.
- A request withdrawn by a core reset (``ptw_req_valid`` falls without a transfer) was never accepted.

Flush after core reset
~~~~~~~~~~~~~~~~~~~~~~

After a core reset the first request is a flush. Every response transferred up to and including the cycle
in which that flush is transferred is dropped, and so is every response after it until a flush answer
arrives. No walk request is sent before that answer. ``STATUS.walker_flushed`` is then set.

Translation
-----------

Slots
~~~~~

Each of the 16 slots holds a valid bit, a requester ID, a mask of allowed target ports and a mask of
enabled address windows (the ``SLOT_`` registers). A header's slot is the lowest slot that is valid and
holds its requester_id. A header with no such slot faults with kind 1.

IOTLB
~~~~~

The IOTLB has four ways of 256 sets and holds translations of (slot, iova_page) pairs. The set is
``iova_page[7:0] ^ {slot, 4'b0000}``. A lookup hits when a way of the set holds a valid entry with the same
slot and iova_page[51:8]. A page is never held in two ways. A walk answer with status ok fills the entry,
with its pa_page and permissions, into the way given by a 2-bit fill counter, which starts at 0 after a
core reset and advances by one at every fill. A walk answer with status fault is not filled, so a later
miss on that page walks again. The IOTLB is empty after a core reset.

A lookup that misses parks the header and sends a walk request, unless a walk for the same slot and page
is waiting to be sent, outstanding, or answered and still replaying. In that case the header joins that
walk. When the answer
arrives, the parked headers of the walk replay in arrival order with the answer's translation.

Access check
~~~~~~~~~~~~

Window w matches a translated page when the slot's enable bit w is set and
``base_page <= pa_page <= limit_page``. The target port is the port of the lowest matching window. The
request is allowed when the slot's allowed-port bit for that port is set.

Faults
~~~~~~

The first check that applies gives the fault kind.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - code
     - kind
     - condition
   * - 1
     - no slot
     - no valid slot holds the requester_id
   * - 2
     - unsupported
     - the TLP is neither MRd nor MWr
   * - 3
     - walk
     - the page's walk answered with status fault
   * - 4
     - permission
     - a write without perm_write, or a read without perm_read
   * - 5
     - no window
     - the translated page is in no enabled window of the slot
   * - 6
     - port
     - the target port is not allowed for the slot

Code 0 means no fault. Kinds 4 to 6 apply only to a translated request. A faulted non-posted request
is answered with an unsupported-request completion, released in order like a read. Every other faulted
TLP is dropped in its place in the order, and its beats are discarded. Every fault is counted. The first
fault is held in ``FAULT_LOG`` until software clears it.

Order
-----

- Posted writes of one slot leave in arrival order.
- A read, a completion and a dropped TLP of a slot wait for every earlier posted write of that slot.
- Any request may pass a read, and requests of different slots are independent.
- A header with no slot has no order constraint.
- A dropped write keeps its place in its slot's posted order, so a later write of that slot does not pass
  it.
- A hit may pass an earlier miss wherever these rules allow it.

Throughput and latency
----------------------

On hits the engine takes one beat (header or data) from the ingress FIFO in every core cycle and sends one
beat on ``xb_`` in every core cycle. With ``rp_valid`` high in every ``pcie_clk`` cycle and ``xb_ready``
always high, the engine keeps ``rp_ready`` high, because the core is faster than ``pcie_clk``.

A header is read from the ingress FIFO only when a scoreboard entry, a parking slot, a walk-table entry
and payload slots for all its beats are free beyond those held for the headers already inside the
pipeline. The ingress FIFO holds 8 beats. ``rp_ready`` falls when it is full, which happens when the core
stops reading for one of these reasons:

- a table is short (``SB_ENTRIES`` scoreboard entries, 64 parking slots, 64 walk-table entries, 256
  payload slots)
- a parked header replays, which takes the pipeline's entry stage for that cycle
- a walk answer is accepted, which stops headers and replays for that cycle
- an invalidation command runs (headers wait, data beats of a write already started continue)
- the core is in reset or runs its 256-cycle start-up sweep
- the egress is held by ``xb_ready`` and the scoreboard fills

Because the ingress is one in-order link, a full table holds the FIFO head and every requester behind it.
Every header inside the engine holds a scoreboard entry until its TLP has left, so the engine holds at
most ``SB_ENTRIES`` headers (64 in this build) between the FIFO and ``xb_``, misses and parked headers
included. With 64 entries the scoreboard, the 64 parking slots and the 64 walk-table entries can each fill.

A hit without contention takes nine core cycles from the ingress FIFO read to the egress port register.
If the header is read in core cycle n, its first beat is on the ``xb_`` outputs from cycle n + 9. Each
later beat of a write leaves within nine cycles of its own FIFO read and never before it is written. An
assertion in the RTL checks this bound. The testbench measures the latency at the ports on an idle engine
(``FIGURE hit_latency_cycles``) as the core_clk cycles from the ``rp_`` transfer of a single-beat read
that hits to the first cycle of its ``xb_valid``. That figure adds the ingress registers and the FIFO's
pointer synchronizers to the nine cycles. On the RTL of commit 8bb8b16 it is 12 cycles in
``+test=workload`` and 12 to 13 in ``+test=latency``, depending on the phase of ``pcie_clk``.

Registers
---------

AXI4-Lite rules
~~~~~~~~~~~~~~~

The slave has a 12-bit byte address and 32-bit data. Accesses are to whole words, and address bits 1:0
are ignored. One write and one read can be outstanding. The write address and write data may come in
either order. Responses are registered, and their latency is not specified.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - access
     - response
     - effect
   * - read or write of a mapped register
     - OKAY (00)
     - as the register map gives
   * - write with ``axi_wstrb`` other than 4'hF
     - SLVERR (10)
     - none
   * - read or write of an unmapped address
     - SLVERR (10)
     - none, ``axi_rdata`` = 0
   * - write to ``INV_CMD`` while a command is busy
     - SLVERR (10)
     - none
   * - write of ``axi_wstrb`` 4'hF to a read-only register
     - OKAY (00)
     - none

While the core is in reset or runs its start-up sweep, ``axi_awready``, ``axi_wready`` and
``axi_arready`` stay low, so every access waits. Unused register bits read as 0 and ignore writes.

Register map
~~~~~~~~~~~~

Access types are RO (read only), RW (read and write) and W1C (write 1 to clear). The reset column names
the reset that clears the field. Fields marked "none" have no reset and must be written before use.

.. list-table::
   :header-rows: 1
   :widths: 13 17 10 35 25

   * - offset
     - name
     - access
     - fields
     - reset
   * - 0x000
     - ``ID``
     - RO
     - 32'h48503250
     - constant
   * - 0x004
     - ``CTRL``
     - RW
     - [2:0] home_port, [31:16] completer_id
     - 0, cfg
   * - 0x008
     - ``STATUS``
     - RO
     - [0] core_ready, [1] walker_flushed
     - 0, core
   * - 0x010
     - ``INV_CMD``
     - RW
     - [1:0] kind, [7:4] slot (a write starts a command, a read returns the last accepted one)
     - 0, cfg
   * - 0x014
     - ``INV_PAGE_LO``
     - RW
     - [31:0] iova_page[31:0]
     - none
   * - 0x018
     - ``INV_PAGE_HI``
     - RW
     - [19:0] iova_page[51:32]
     - none
   * - 0x01C
     - ``INV_STATUS``
     - RO
     - [0] busy, [1] done
     - 0, cfg
   * - 0x020
     - ``FAULT_LOG``
     - RO, W1C
     - [0] valid (W1C), [3:1] kind, [19:16] slot
     - 0, core
   * - 0x024
     - ``FAULT_RID``
     - RO
     - [15:0] requester_id
     - 0, core
   * - 0x028
     - ``FAULT_PAGE_LO``
     - RO
     - [31:0] iova_page[31:0]
     - 0, core
   * - 0x02C
     - ``FAULT_PAGE_HI``
     - RO
     - [19:0] iova_page[51:32]
     - 0, core
   * - 0x030
     - ``IRQ_ENABLE``
     - RW
     - [0] fault, [1] invalidation done
     - 0, cfg
   * - 0x034
     - ``IRQ_STATUS``
     - RO, W1C
     - [0] fault logged, [1] invalidation done
     - 0, cfg
   * - 0x100 + 16s
     - ``SLOT_RID(s)``
     - RW
     - [15:0] requester_id, [31] valid
     - requester_id none, valid 0, cfg
   * - 0x104 + 16s
     - ``SLOT_PORTS(s)``
     - RW
     - [7:0] allowed target ports
     - 0, cfg
   * - 0x108 + 16s
     - ``SLOT_WIN(s)``
     - RW
     - [15:0] window enables
     - 0, cfg
   * - 0x200 + 16w
     - ``WIN_BASE_LO(w)``
     - RW
     - [31:0] base_page[31:0]
     - none
   * - 0x204 + 16w
     - ``WIN_BASE_HI(w)``
     - RW
     - [19:0] base_page[51:32], [30:28] port
     - none
   * - 0x208 + 16w
     - ``WIN_LIMIT_LO(w)``
     - RW
     - [31:0] limit_page[31:0]
     - none
   * - 0x20C + 16w
     - ``WIN_LIMIT_HI(w)``
     - RW
     - [19:0] limit_page[51:32]
     - none
   * - 0x300 + 8k
     - ``CNT_LO(k)``
     - RO
     - counter k bits 31:0
     - 0, core
   * - 0x304 + 8k
     - ``CNT_HI(k)``
     - RO
     - counter k bits 63:32, taken at the last read of ``CNT_LO(k)``
     - none

s and w run from 0 to 15, and k from 0 to 7. Every other address in 0x000 to 0xFFF is unmapped.

``STATUS.core_ready`` is 1 when the core is out of reset and its start-up sweep is done. Because reads wait
while it is 0, a completed read of ``STATUS`` always returns it as 1. ``STATUS.walker_flushed`` is 0 from
a core reset until the flush answer that follows it.

``FAULT_LOG``, ``FAULT_RID`` and ``FAULT_PAGE_*`` read 0 while ``FAULT_LOG.valid`` is 0.
``FAULT_LOG.slot`` is 0 for a fault of kind 1. The fault page is the header's address[63:12] as decoded
for a memory request, and is not meaningful for a fault of kind 2.

When a slot is given to another requester, software must invalidate the slot (command kind 2) so that no
translation of the previous requester is used.

Counters
~~~~~~~~

The eight counters are 64 bits wide, count in ``core_clk`` and are cleared by a core reset. A read of
``CNT_LO(k)`` returns the low half and takes a snapshot of the high half of the same counter for
``CNT_HI(k)``. The snapshot is taken in the cycle in which the read is accepted, so a read during traffic
may or may not include events of the same few cycles.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - k
     - counter
     - counts
   * - 0
     - ingress TLPs
     - headers read from the ingress FIFO, unsupported ones included
   * - 1
     - IOTLB hits
     - lookups that hit, for supported requests of a valid slot
   * - 2
     - misses
     - lookups that miss, for supported requests of a valid slot, merged ones included
   * - 3
     - walks issued
     - walk requests transferred on ``ptw_``, walks repeated after an invalidation included, flushes not
       included
   * - 4
     - replays
     - parked headers replayed
   * - 5
     - faults
     - faulted TLPs
   * - 6
     - egress TLPs
     - TLPs ended on ``xb_`` (transfers of a beat with ``xb_eop`` and ``xb_abort`` = 0), completions
       included, TLPs ended by an abort beat not included
   * - 7
     - invalidations
     - invalidation commands of kind 1 to 3 completed

When the engine is idle, counter 4 equals counter 2, and counter 0 equals counters 1 and 2 plus the faults
of kinds 1 and 2, less the replays that fault with kind 1 after a cfg reset. Such a replay reads
``SLOT_RID`` again at the slot lookup, so it is counted as a miss and again as a fault.

Interrupts
~~~~~~~~~~

``IRQ_STATUS[0]`` is set when a fault is logged in an empty ``FAULT_LOG``, and ``IRQ_STATUS[1]`` when an
invalidation command completes. ``cfg_irq`` is a cfg_clk register that takes the OR of
``IRQ_STATUS & IRQ_ENABLE``, so it follows a change of either register one cfg_clk cycle later.

A fault logged while the cfg domain is in reset sets no ``IRQ_STATUS[0]``, because the reset holds
``IRQ_STATUS`` while ``FAULT_LOG`` keeps the fault.

Invalidation
------------

A write to ``INV_CMD`` starts a command. The slot comes from ``INV_CMD.slot`` and the page from
``INV_PAGE_LO`` and ``INV_PAGE_HI``, which must be written first.

.. list-table::
   :header-rows: 1
   :widths: 10 25 30 35

   * - kind
     - covers
     - IOTLB sweep
     - headers held at ingress for about
   * - 0
     - nothing
     - none, completes at once
     - no cycles
   * - 1
     - every slot and page
     - 256 sets, one cycle each
     - 265 core cycles
   * - 2
     - one slot
     - 256 sets, two cycles each
     - 520 core cycles
   * - 3
     - one slot and page
     - one set, two cycles
     - 10 core cycles

``INV_STATUS.busy`` is 1 from the write until completion. Then ``INV_STATUS.done`` is set and stays set
until the next command, ``IRQ_STATUS[1]`` is set and counter 7 advances (kinds 1 to 3). A kind 0 command
sets done and ``IRQ_STATUS[1]`` without reaching the core.

The command clears every IOTLB entry that it covers. Walks that it covers and that are outstanding, or
answered with headers still to replay, are made stale. A stale answer is dropped and the page is walked
again, and headers that had not replayed wait for the new answer.

The command completes once every request translated before it has left the egress. A replay already in
the pipeline when the command starts counts as translated before it. After completion, no request leaves
with a translation that the command covered and that the walker gave before the command. Between the
write and completion, a request may leave with the old or the new translation.

Resets
------

Each domain has its own active-low reset input, asserted and released asynchronously. Clocks run through
every reset. Each reset takes effect on edges of its own clock after a synchronizer, first on the
domain's handshake outputs and then on the rest of the domain, one edge later for the cfg and pcie
resets and three edges later for the core reset.

.. list-table::
   :header-rows: 1
   :widths: 12 30 29 29

   * - reset
     - own domain
     - other domains
     - ports after the reset
   * - core
     - pipeline, scoreboard, miss unit, walk table, payload free list, egress, IOTLB (swept), counters,
       fault log, ingress FIFO (both sides)
     - ``rp_ready`` is low. cfg_clk and the cfg registers are kept. AXI accesses wait until the sweep is
       done. A pending invalidation is kept and runs after the sweep.
     - An abort beat comes first on ``xb_`` and a flush first on ``ptw_``. AXI is ready after the
       256-cycle start-up sweep.
   * - cfg
     - AXI slave, ``CTRL``, ``INV_CMD``, ``INV_STATUS``, ``IRQ_ENABLE``, ``IRQ_STATUS``, slot valid bits,
       allowed-port masks, window enables, a pending invalidation request
     - The core keeps running. New headers fault as "no slot" until software programs the slots. A command
       already running in the core completes without setting ``INV_STATUS.done`` or ``IRQ_STATUS[1]``
     - AXI ready from the fourth cfg_clk edge after release at the earliest
   * - pcie
     - ingress port registers, ingress FIFO (both sides)
     - The core sees the FIFO reset, and a write cut short is ended with an abort beat.
     - ``rp_ready`` high once both FIFO sides are out of reset

Requester IDs and the window base, limit and port fields keep their values through a cfg reset.

Minimum lengths
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - reset
     - minimum low time
     - what it must clear
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
     - its five-stage synchronizer, the two-stage crossing into ``pcie_clk`` and the write side of the
       ingress FIFO
   * - ``cfg_rst_n``
     - 16 cfg_clk cycles (32 ``core_clk`` cycles)
     - its three-stage synchronizer, the AXI4-Lite handshakes and the invalidation request to the core
   * - ``pcie_rst_n``
     - 16 ``pcie_clk`` cycles
     - its three-stage synchronizer, the two-stage crossing into ``core_clk`` and the read side of the
       ingress FIFO

At power-up all three resets are asserted together, and ``cfg_rst_n`` is released no earlier than
``core_rst_n``. The divider has no known state until the core reset is released, so in a four-state
simulation cfg_clk has no defined edge before then. A power-up sequence therefore holds ``cfg_rst_n`` for
its minimum length after ``core_rst_n`` is released.

Port behaviour in reset
~~~~~~~~~~~~~~~~~~~~~~~

- A domain's ready and valid outputs (``rp_ready``, ``xb_valid``, ``ptw_req_valid``, ``ptw_rsp_ready``,
  ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid``, ``axi_rvalid``) are low from the fourth
  rising edge of its clock after the reset input falls at the latest, and stay low until the domain is
  out of reset. The first transfer after a reset can happen at the fourth rising edge after the reset
  input rises, at the earliest. No port accepts a transfer while the logic behind it is in reset.
- ``axi_awready``, ``axi_wready`` and ``axi_arready`` also fall with a core reset. They are low from the
  fifth ``core_clk`` rising edge after ``core_rst_n`` falls at the latest, and from the third or the
  fourth, by the phase of cfg_clk, when the synchronizer takes the fall at the first edge. The core logic
  takes the reset at the sixth edge, or the seventh at the latest. An access taken up to the edge at
  which the readies fall meets the core as it was before the reset: a read returns the values from before
  it, and a write acts as one written just before the reset. Every later access waits until the start-up
  sweep is done.
- A valid output can fall without a transfer when its domain's reset takes effect. A transfer completed
  in the edges before that counts.
- Data outputs (``xb_hdr``, ``xb_data``, ``xb_port``, ``ptw_req``, ``axi_rdata``) have no defined value
  while their valid is low.
- ``rp_ready`` is low while either the core or the pcie domain is in reset. It rises about five
  ``pcie_clk`` cycles after the pcie domain leaves reset and about four after the core domain does,
  because the FIFO's write side clears only once it sees the read side held. Beats accepted up to the sixth
  ``pcie_clk`` edge after ``core_rst_n`` falls, before ``rp_ready`` falls, are discarded with the FIFO.
  After any reset of the ingress FIFO, beats are accepted and discarded until the next beat with
  ``rp_sop``.
- After a core reset, ``rp_ready`` can be high during the start-up sweep until the FIFO holds 8 beats.
- After a core reset, the first beat on ``xb_`` is one abort beat, and the first request on ``ptw_`` is a
  flush (see Flush after core reset). ``ptw_rsp_ready`` is low during the start-up sweep.
- ``cfg_irq`` is low in a cfg reset. ``cfg_phase`` keeps toggling in every reset.

Requests that meet
------------------

Where two requests can meet on one address or resource, the outcome is given below, or the order is said
to be free.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - two misses on one page of one slot
     - merged into one walk, and the headers replay in arrival order with its answer
   * - one page from two slots
     - two walks and two IOTLB entries
   * - requests of one slot
     - Posted writes leave in arrival order. Reads, completions and drops wait for earlier posted writes.
       Any request may pass a read.
   * - requests of different slots
     - order free
   * - one payload slot
     - never shared, because a slot is reused only after its beat has left or been discarded
   * - walk answer against misses already past the IOTLB lookup
     - They join the answered walk and replay with its answer, and no second walk is sent. Whether a request
       near the fill counts as a hit or as a miss and a replay is free
   * - walk answer against an invalidation
     - A walk outstanding at the command is stale, its answer is dropped and the page walked again. An
       answered walk with headers still to replay is stale and its remaining headers are walked again
   * - replay against new traffic
     - The replay has priority at the entry to the pipeline. Order between a replay and new hits of other
       requesters is free. Within a requester the posted order holds.
   * - AXI write against the core using that register
     - old or new value, see the table below
   * - AXI read and write of one register in the same cycle
     - the read returns the old or the new value (order free)
   * - invalidation against replays already in the pipeline
     - they count as translated before the command, and it completes after they leave
   * - invalidation written while another is busy
     - refused with SLVERR
   * - invalidation written after a cfg reset while the core still runs an earlier command
     - ``INV_STATUS.busy`` reads 1 and the write is refused with SLVERR until that command ends
   * - two core resets close together
     - the walker discards the first flush's answer on accepting the second flush, so only the second
       flush's answer ends the drop
   * - pcie reset in a streaming write
     - The write keeps its place in the order. The beats that arrived leave, then an abort beat ends the
       TLP
   * - invalidation written during a core reset
     - the write waits at ``axi_awready`` and ``axi_wready`` until the start-up sweep is done, then runs
   * - core reset during an invalidation
     - the command is kept in the cfg domain, runs after the start-up sweep and completes normally
   * - cfg reset against traffic
     - Slot valid bits, allowed-port masks and window enables are 0. Requests in flight may fault with
       kind 1, 5 or 6 (order free), and later ones fault as "no slot"
   * - fault log clear against a new fault in the same cycle
     - The new fault is counted. Whether it is logged is free. If it is logged, ``IRQ_STATUS[0]`` is set.
   * - ``IRQ_STATUS`` clear against a new event in the same cycle
     - the bit stays set
   * - core reset while the core runs a command that a cfg reset cleared
     - the command ends with the reset and does not run again
   * - walk answer with status fault against a miss on that page
     - the miss joins the walk and faults with kind 3, or walks again (free)
   * - counter read against traffic
     - events of the cycles around the read may or may not be included

An AXI write applies to every header that reaches the stage reading the register after the write's B
response. A header in flight may see the old value of one register and the new value of another. Software
changes a slot's registers only while the slot has no traffic.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - registers
     - read by each header at
   * - ``SLOT_RID``
     - slot lookup, second pipeline stage
   * - ``SLOT_WIN``, ``WIN_*``
     - window compare, fourth pipeline stage
   * - ``SLOT_PORTS``, ``CTRL``
     - verdict, fifth pipeline stage
   * - ``INV_CMD``, ``INV_PAGE_*``
     - start of an invalidation command only
