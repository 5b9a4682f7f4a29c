=================================
Hitless Merge Unit: Interface
=================================

The hitless merge unit (HMU) receives the cells of both fabric planes on
eight links, four per plane, keeps the first good copy of every cell of each
enabled flow, and sends the kept cells in per-flow sequence order on one
1,024-bit egress bus. A request/acknowledge register port configures it and
reads its counters. This document gives what is seen at the ports of
``hmu_top`` and of the link partition ``hmu_link``, and every register. The
merge behaviour behind it is given in "Hitless Merge Unit: Specification",
section "Merge rule".

Conventions
===========

Every port is sampled or launched at the rising edge of the clock named for
it. All clocks are asynchronous to each other. A signal written ``lkX`` stands
for each of ``lka0`` to ``lka3`` (plane A) and ``lkb0`` to ``lkb3`` (plane B).
The index k = 0 to 7 numbers the links in the order ``lka0``, ``lka1``,
``lka2``, ``lka3``, ``lkb0``, ``lkb1``, ``lkb2``, ``lkb3`` wherever a register
field or bus has one entry per link. LANES is the number of 64-bit lanes of a
link. It is 4 in this design and may be set to 2 or 3 only as a whole-design
sizing change.

.. list-table:: Clocks
   :header-rows: 1
   :widths: 22 18 60

   * - clock
     - period
     - use
   * - ``core_clk``
     - 800 ps
     - merge logic, egress bus, partitions' read side
   * - ``lkX_clk``
     - 853.3 ps nominal, 853.2 ps at +100 ppm
     - the link's words, one clock per link, from the SerDes
   * - ``cfg_clk``
     - 4 ns
     - register port
   * - ``scan_clk``
     - 5 ns
     - every register in shift mode

Ports of hmu_top
================

.. list-table::
   :header-rows: 1
   :widths: 26 10 8 14 42

   * - name
     - width
     - dir
     - clock
     - meaning
   * - ``lkX_clk``
     - 1
     - in
     -
     - link clock
   * - ``lkX_rst_n``
     - 1
     - in
     - async
     - link reset, active low
   * - ``lkX_up``
     - 1
     - in
     - async
     - link up from the PCS; words are dropped while it is low
   * - ``lkX_valid``
     - 1
     - in
     - ``lkX_clk``
     - the link carries a word in this cycle
   * - ``lkX_sop``
     - 1
     - in
     - ``lkX_clk``
     - the word is the first word of a cell
   * - ``lkX_data``
     - 64·LANES (256)
     - in
     - ``lkX_clk``
     - link word, lane l on bits [64l+63:64l]
   * - ``eg_valid``
     - 1
     - out
     - ``core_clk``
     - ``eg_data`` holds a cell
   * - ``eg_ready``
     - 1
     - in
     - ``core_clk``
     - the mapper takes the cell in this cycle
   * - ``eg_data``
     - 1024
     - out
     - ``core_clk``
     - one whole cell, byte b on bits [8b+7:8b]
   * - ``cfg_clk``
     - 1
     - in
     -
     - register port clock
   * - ``cfg_rst_n``
     - 1
     - in
     - async
     - register port reset, active low
   * - ``cfg_req``
     - 1
     - in
     - ``cfg_clk``
     - access request, four-phase
   * - ``cfg_we``
     - 1
     - in
     - ``cfg_clk``
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - 12
     - in
     - ``cfg_clk``
     - 32-bit word address
   * - ``cfg_wdata``
     - 32
     - in
     - ``cfg_clk``
     - write data
   * - ``cfg_ack``
     - 1
     - out
     - ``cfg_clk``
     - access done, four-phase
   * - ``cfg_rdata``
     - 32
     - out
     - ``cfg_clk``
     - read data while ``cfg_ack`` is high
   * - ``core_clk``
     - 1
     - in
     -
     - core clock
   * - ``core_rst_n``
     - 1
     - in
     - async
     - core reset, active low
   * - ``scan_clk``
     - 1
     - in
     -
     - shift clock
   * - ``scan_en``
     - 1
     - in
     - static
     - 1 in shift mode
   * - ``test_mode``
     - 1
     - in
     - static
     - 1 in shift mode, puts ``scan_clk`` on every clock root
   * - ``scan_in``
     - 40
     - in
     - ``scan_clk``
     - scan chain inputs
   * - ``scan_out``
     - 40
     - out
     - ``scan_clk``
     - scan chain outputs

The timing at the ports is budgeted as follows (SS corner, against the clock
at the port).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - ports
     - budget
   * - ``lkX_valid``, ``lkX_sop``, ``lkX_data``
     - input delay 340 ps after the rising edge of ``lkX_clk``
   * - ``eg_valid``, ``eg_data``
     - output delay 400 ps (valid 400 ps before the next rising edge)
   * - ``eg_ready``
     - input delay 400 ps
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
     - input delay 1.8 ns
   * - ``cfg_ack``, ``cfg_rdata``
     - output delay 1.8 ns

Cell format
===========

A cell is 128 bytes. Byte b of a cell is on bits [8b+7:8b] of every
cell-wide bus (``eg_data``, ``cl_data``). The unit passes every byte of a
kept cell to the egress bus unchanged, both CRC fields included.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - bytes
     - field
   * - 0-1
     - flow ID, big-endian: flow = {byte 0, byte 1}. Only the low 10 bits
       are used. A cell whose upper six bits are not all zero has a flow ID
       error.
   * - 2-3
     - sequence number, big-endian, modulo 65,536
   * - 4-13
     - carried unchanged
   * - 14-15
     - header CRC, CRC-16/CCITT-FALSE (polynomial 0x1021, initial value
       0xFFFF, no reflection, no final XOR) over bytes 0-13. Byte 14 holds
       CRC[15:8] and byte 15 holds CRC[7:0].
   * - 16-123
     - payload
   * - 124-127
     - CRC-32 of IEEE 802.3 (reflected, initial value 0xFFFFFFFF, final XOR
       0xFFFFFFFF, the common zlib ``crc32``) over bytes 0-123. Byte 124
       holds CRC[7:0] and byte 127 holds CRC[31:24].

A cell is good when it is framed correctly and both CRCs and the flow ID are
right. Only good cells reach the merge logic.

Link words
==========

A cell is cut into sixteen cell words of 8 bytes. Cell word n holds bytes 8n
to 8n+7 and travels on lane n mod LANES of link word n div LANES, so byte
8n+i of the cell is on bit range [64·(n mod LANES)+8i+7 : 64·(n mod LANES)+8i]
of ``lkX_data`` in that word.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - LANES
     - link words a cell
     - mapping
   * - 4
     - 4
     - link word m carries cell words 4m to 4m+3, bytes 32m to 32m+31 on
       ``lkX_data[255:0]`` in byte order
   * - 3
     - 6
     - link word m carries cell words 3m to 3m+2. The sixth word carries
       cell word 15 on lane 0 only, and its lanes 1 and 2 are ignored.
   * - 2
     - 8
     - link word m carries cell words 2m and 2m+1

The first word of a cell has ``lkX_valid`` and ``lkX_sop`` high, and every
further word has ``lkX_valid`` high and ``lkX_sop`` low. Words of one cell may
be separated by idle cycles (``lkX_valid`` low), and ``lkX_sop`` is ignored
while ``lkX_valid`` is low. The link has no back-pressure. At LANES = 4 one
link at its full word rate delivers a cell every 4.27 core cycles, and a
plane's four links together deliver 15 cells in 16 core cycles. That is full
load.

Each cell received is counted once in its partition's registers, in the first
of these that applies:

1. framing error (``CNT_FRAMING``). A ``lkX_sop`` while a cell is open drops
   the open cell, counts one error and starts the new cell. A run of words
   with ``lkX_valid`` high and no ``lkX_sop`` outside a cell counts one error
   for the whole run. The run lasts until the next ``lkX_sop``, idle cycles
   included, and a link reset or ``lkX_up`` falling also ends it. A cell cut
   short by a link reset or by ``lkX_up`` falling is dropped without a count,
   but its remaining words, if any arrive afterwards, are such a run.
2. header CRC error (``CNT_HDR_CRC``)
3. flow ID error (``CNT_FLOW_ID``)
4. CRC-32 error (``CNT_CRC32``)
5. refused while ``LINK_CONFIG`` bit 0 is 0 (``CNT_REFUSED``)
6. elastic buffer full (``CNT_FULL``)
7. committed to the elastic buffer (``CNT_GOOD``)

A cell with any error or a refused or dropped cell never leaves the
partition, and it never disturbs the cell after it.

Egress bus
==========

A cell is transferred at every rising edge of ``core_clk`` at which
``eg_valid`` and ``eg_ready`` are both 1. ``eg_ready`` acts in the cycle in
which it is given, so the mapper can take a cell every cycle with
``eg_ready`` held high. ``eg_valid`` never depends on ``eg_ready`` in the
same cycle. Once ``eg_valid`` is 1, it stays 1 and ``eg_data`` stays
unchanged until the cell is taken, and the only exception is a core reset.
``eg_data`` has no meaning while ``eg_valid`` is 0. The mapper may hold
``eg_ready`` low for any time. The unit then stops taking cells from the
partitions once its egress FIFO is nearly full, the partitions' elastic
buffers fill, and further cells are dropped there and counted in
``CNT_FULL``. The unit's time base stops while the egress holds the merge
logic, so a hold time never runs out during an ``eg_ready`` stall.

What leaves on the egress bus is decided by the merge rule. For each enabled
flow the bus carries every sequence number at most once, and in order of
sequence number from the first cell learned. A core reset, or a write of 0
to the flow's ``FLOW_ENABLE`` bit, starts this anew, so a sequence that left
before may leave again once the flow is enabled again. A sequence number is
missing only when no good copy of it reached the merge logic within the
flow's hold time, when its copies were dropped for a reason that a counter
records, or when a reset or a flush discarded them as given under "Link up
and down" and "Resets".
Cells of different flows may leave in any order relative to each other.

Register port
=============

The register port is a four-phase request/acknowledge port in ``cfg_clk``:

1. The requester drives ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` and raises
   ``cfg_req`` in the same cycle, and holds all four until ``cfg_ack`` is
   high.
2. The unit carries out the access and raises ``cfg_ack``. For a read,
   ``cfg_rdata`` is valid in every cycle in which ``cfg_ack`` is high. For a
   write it reads 0.
3. The requester lowers ``cfg_req``.
4. The unit lowers ``cfg_ack``. The next access may raise ``cfg_req`` in
   any cycle after ``cfg_ack`` has been seen low.

An access is open from the cycle in which ``cfg_req`` rises until
``cfg_ack`` has fallen. ``cfg_ack`` rises at most 16 ``cfg_clk`` cycles after the cycle in which
``cfg_req`` is first high, and falls at most 8 ``cfg_clk`` cycles after the
cycle in which ``cfg_req`` is first low again. There are two exceptions. An
access made while the core is in reset waits until the core leaves reset,
and an access to a partition register waits until the unit is ready
(``STATUS`` bit 0 is 1). The 16 cycles then count from that moment. Top
registers can be read during the flow-table init pass, so ``STATUS`` can be
polled while the unit comes out of reset.

Unused addresses read 0 and ignore writes, and so do unused bits of a
register. A write to a read-only register is ignored. Every access is
acknowledged.

A write to a configuration register (``FLOW_ENABLE``, ``HOLD_MAX``,
``HOLD_MARGIN``, ``LINK_CONFIG``) takes effect at one core clock edge before
``cfg_ack`` rises. It applies to every cell whose first word reaches a link
port after ``cfg_ack`` rises. A cell already in the unit at the time of the
write sees either the old or the new value as a whole, and the cells of one
flow or one link that see the new value come after those that see the old.

Top registers
=============

``cfg_addr`` is a 32-bit word address. The top registers are in the core
domain. Counters are 32 bits, saturating, and cleared only by a core reset.

.. list-table::
   :header-rows: 1
   :widths: 13 18 8 13 48

   * - address
     - name
     - access
     - reset
     - meaning
   * - 0x000
     - ``ID``
     - RO
     - 0x484D5501
     - identification
   * - 0x001
     - ``STATUS``
     - RO
     - see text
     - bit 0 init done (the unit is ready), bits 15:8 link up (bit 8+k is
       ``lkX_up`` of link k, synchronized), bits 23:16 partition core clock
       enabled (bit 16+k for link k)
   * - 0x002
     - ``HOLD_MAX``
     - RW
     - 822
     - bits 11:0, hold time ceiling in time base ticks
   * - 0x003
     - ``HOLD_MARGIN``
     - RW
     - 32
     - bits 9:0, added to a measured plane-to-plane delay to give the hold
       time
   * - 0x010
     - ``CNT_DISABLED``
     - RO
     - 0
     - headers of disabled flows dropped
   * - 0x011
     - ``CNT_WINDOW``
     - RO
     - 0
     - out-of-window headers dropped
   * - 0x012
     - ``CNT_DUPLICATE``
     - RO
     - 0
     - duplicate copies dropped, on arrival or freed from the park buffer
       beside the copy released
   * - 0x013
     - ``CNT_NO_WAY``
     - RO
     - 0
     - cells dropped because all 16 candidate ways were taken
   * - 0x014
     - ``CNT_EXPIRED``
     - RO
     - 0
     - gaps that expired
   * - 0x015
     - ``CNT_RELEARN``
     - RO
     - 0
     - stale flows returned to the learn state
   * - 0x016
     - ``CNT_EGRESS``
     - RO
     - 0
     - cells sent on the egress bus
   * - 0x017
     - ``CNT_DELAY``
     - RO
     - 0
     - plane-to-plane delay measurements
   * - 0x018
     - ``OCCUPANCY``
     - RO
     - 0
     - bits 10:0 cells parked now, bits 26:16 peak since core reset
   * - 0x020-0x03F
     - ``FLOW_ENABLE0`` to ``FLOW_ENABLE31``
     - RW
     - 0
     - bit j of register i enables flow 32i+j
   * - 0x800-0x9FF
     - partition registers
     -
     -
     - address 0x800 + 0x40k + r reaches register r of partition k

After a core reset ``STATUS`` reads bit 0 as 0 until the init pass ends.
Bits 15:8 follow the ``lkX_up`` inputs a few core cycles late, and bits 23:16
are all 1 until the unit is ready and then follow the link state and any
open partition access.

Writing 1 to a ``FLOW_ENABLE`` bit that is 0 enables the flow and puts it in
the learn state, so its next header is taken as its expected sequence,
whatever its number. Writing 1 over 1 changes nothing. Writing 0 disables the
flow, and its later headers are dropped and counted in ``CNT_DISABLED``.
Cells of the flow that are parked at that time stay and are released in
order when their gap expires. A flow must stay disabled for at least 36,000
time base ticks before it is enabled again, so that all its parked cells have
left. That covers the longest hold time (2,047 ticks), one pass of the sweep
that finds the expired gap (at most 16,416 cycles at full load), the search
upward for the lowest parked cell (at most 1,024 cycles) and 1,022 cells
released in the egress slots that cut-through cells leave free (one in 16
cycles at full load), 35,839 in all. With ``eg_ready`` held high, 36,000 core
cycles are enough. When several disabled flows need the engine, the sweep
waits at each one until the engine's queue has room, so their releases share
the 1,022 cells and each is started within the pass that finds it. A flow
with few cells parked empties far sooner, about its hold time and one sweep
pass after its last park. If the flow is enabled
earlier, the order of its old and new cells is not defined.

``HOLD_MAX`` must be between 1 and 2,047. A new ``HOLD_MAX`` or
``HOLD_MARGIN`` applies to hold times worked out after the write, and gaps
already open keep their deadlines.

Partition registers
===================

Each partition has its own registers in its core domain, reached at
``cfg_addr`` = 0x800 + 0x40k + r. Counters are 32 bits, saturating, and
cleared only by a core reset. A flush or a link reset never clears them, so
they still explain a link failure after it. Registers 0x0A to 0x3F are
unused.

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 10 56

   * - r
     - name
     - access
     - reset
     - meaning
   * - 0x00
     - ``LINK_STATUS``
     - RO
     - see text
     - bit 0 link up (``lnk_up`` synchronized into ``core_clk``), bit 1
       flush active
   * - 0x01
     - ``LINK_CONFIG``
     - RW
     - 1
     - bit 0 accept. While it is 0 the write side drops every cell without
       an error and counts it in ``CNT_REFUSED``.
   * - 0x02
     - ``CNT_GOOD``
     - RO
     - 0
     - good cells committed to the elastic buffer
   * - 0x03
     - ``CNT_HDR_CRC``
     - RO
     - 0
     - header CRC errors
   * - 0x04
     - ``CNT_FLOW_ID``
     - RO
     - 0
     - flow ID errors
   * - 0x05
     - ``CNT_CRC32``
     - RO
     - 0
     - CRC-32 errors
   * - 0x06
     - ``CNT_FRAMING``
     - RO
     - 0
     - framing errors
   * - 0x07
     - ``CNT_FULL``
     - RO
     - 0
     - good cells dropped because the elastic buffer was full
   * - 0x08
     - ``CNT_REFUSED``
     - RO
     - 0
     - cells without error dropped while accept was 0
   * - 0x09
     - ``CNT_SENT``
     - RO
     - 0
     - cells delivered on ``cl_*`` to the top

A cell committed and then discarded by a flush counts in ``CNT_GOOD`` and
not in ``CNT_SENT``. ``LINK_STATUS`` bit 1 reads 1 while the core is in
reset, during the init pass, and while the link is down.

A counter includes an event at most 16 core cycles after it occurs. Once no
link word has arrived for 2,000 core cycles, with ``eg_ready`` high
throughout and ``OCCUPANCY`` bits 10:0 reading 0, every counter is final.

Link up and down
================

The top synchronizes each ``lkX_up`` into ``core_clk``. When it falls, the
partition drops the link's words, the open cell is dropped without a count,
and the top flushes the partition for 16 core cycles with its clock running
and then stops the partition's core clock. The flush discards every cell of
that link that the top has not yet taken. ``lnk_flush`` stays high while the
link is down. When ``lkX_up`` rises, the top starts the partition's core
clock first and ends the flush 16 core cycles later. A cell whose first word
reaches the link port 32 or more core cycles after ``lkX_up`` rises is
carried. An earlier one may be discarded, and if the rise cut it, its words
taken after the rise count one framing error, as a run without ``lkX_sop``.
The partition's counters and ``LINK_CONFIG`` keep their values through all
of this.

A register access to a partition whose link is down starts its core clock
for the access and completes normally. A flush that becomes due while an
access to that partition is open, more than 20 core cycles after
``cfg_req`` rises and after the unit is ready, waits until the access has
been carried out. One due earlier may come first.

Resets
======

Each clock domain has its own asynchronous reset input, which may be
asserted and released at any time. Inside the unit each is synchronized by
three flops in its own clock and then resets registers synchronously, so
every clock must run while its reset is asserted. The minimum lengths below
cover the synchronizer, the registers' reset edge, the two-flop crossings that
the reset must clear, and one cycle for the asynchronous release, and they
are derived in "Hitless Merge Unit: Specification", section "Resets". The
testbench uses exactly these figures.

.. list-table::
   :header-rows: 1
   :widths: 14 18 34 34

   * - reset
     - minimum assertion
     - while asserted and until ready
     - ready after release
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
     - ``eg_valid`` is 0 from the 8th rising edge of ``core_clk`` after
       ``core_rst_n`` falls. The partitions are flushed and take no cell.
       Register accesses wait.
     - ``STATUS`` bit 0 is 1 at most 560 ``core_clk`` cycles after
       ``core_rst_n`` rises. Top registers can be read from 8 cycles after
       the release.
   * - ``cfg_rst_n``
     - 8 ``cfg_clk`` cycles
     - from the 5th rising edge of ``cfg_clk`` after ``cfg_rst_n`` falls,
       ``cfg_ack`` is 0 and ``cfg_req`` is ignored
     - a ``cfg_req`` that is high in the first ``cfg_clk`` cycle after the
       release, or later, is served
   * - ``lkX_rst_n``
     - 8 ``lkX_clk`` cycles
     - from the 5th rising edge of ``lkX_clk`` after ``lkX_rst_n`` falls,
       the link's words are dropped
     - a word sampled at the 5th rising edge of ``lkX_clk`` after the
       release, or later, is taken

A core reset alone clears the merge logic. Every flow is disabled and in the
learn state, the park buffer and the egress FIFO are emptied, and the cells
in them are lost. A cell held on the egress bus is lost unless it is taken
before ``eg_valid`` falls. All counters of the top and of the partitions
read 0 and every register returns to its reset value. The partitions'
core clocks run while the core is in reset and during its init pass, so a
partition whose link is down is reset too. The link side of each partition
goes on receiving, and its cells are committed and then discarded by the
flush. Every cell whose first word reaches its link port 560 or more core
cycles after ``core_rst_n`` rises is carried, if its flow has been enabled
again by then. Earlier cells may be discarded without any error count. A
register access that is open is held and served after the reset. Its write
may be carried out before the reset, which then clears it, after the reset,
or both, and ``cfg_ack`` rises once in every case.

A cfg reset alone touches only the register port. The core and the links go
on. An access that it cuts short is abandoned. A write cut short this way may
or may not have been carried out, and read data are lost. The requester must
hold ``cfg_req`` low while ``cfg_rst_n`` is asserted.

A link reset alone touches only the write side of its own partition. The
open cell, and a cell whose last word was sampled at one of the four
``lkX_clk`` edges before ``lkX_rst_n`` fell or later, may be dropped without
a count, since such a cell is not committed when the reset takes effect.
Cells already committed to the elastic buffer are kept and delivered. The
other links, the core and the partition's counters go on unchanged. The
elastic buffer's pointers are cleared only while the link side is in reset
and the core side is in reset or flushed at the same time, so no pointer is
ever reset from one side alone.

At power-up every reset is asserted together, and each ``lkX_rst_n`` must
stay asserted until ``core_rst_n`` is released or later. This clears the
elastic buffers' pointers, which are otherwise unknown.

No port takes a transfer while the logic behind it is in reset. The links
drop their words, ``eg_valid`` is 0, and ``cfg_ack`` stays 0.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - ``FLOW_ENABLE`` write while headers of that flow are in the unit
     - Each header is judged wholly with the old or the new value, in the
       flow's order, as given under "Register port". After a write of 1 over
       0 the first header judged with the new value is learned.
   * - both planes carry the same flow in one cycle
     - The order between the two headers is free. The egress carries at most
       one copy of each sequence number, in order, and the other copy counts
       in ``CNT_DUPLICATE``, or in ``CNT_WINDOW`` with the first when that is
       out of window. Both copies of a good cell are identical, so the
       egress shows the same bytes either way.
   * - register access to a partition whose link goes down
     - A flush due more than 20 core cycles after ``cfg_req`` rises waits
       for the access, and the clock stop follows it. One due earlier may
       come first. The access completes with the right data either way, and
       ``LINK_STATUS`` shows a flush that came first.
   * - register access to a partition whose link is down
     - The partition's core clock runs for the access, which completes
       normally.
   * - cfg reset during an access
     - The access is abandoned. A write may or may not be carried out. The
       next access after the reset is served normally.
   * - core reset during an open access
     - The access is held and served after the reset. A write may land
       before the reset (and is cleared), after it, or both. ``cfg_ack``
       rises once.
   * - counter at 0xFFFFFFFF
     - It stays at 0xFFFFFFFF until a core reset. It never wraps.
   * - read of a counter while it counts
     - The read returns the value of one core clock edge between
       ``cfg_req`` rising and ``cfg_ack`` rising, never a mix of two values.
       An event at that edge may or may not be included.
   * - ``LINK_CONFIG`` write while cells arrive
     - Each cell is judged wholly with the old or the new accept bit, as
       given under "Register port".
   * - ``HOLD_MAX`` or ``HOLD_MARGIN`` write while gaps are open
     - Open gaps keep their deadlines, and new hold times use the new value.
   * - stale relearn and a ``FLOW_ENABLE`` write to one flow
     - Both put the flow in the learn state, so the result is the same in
       either order.
   * - ``eg_ready`` low while a core reset starts
     - The held cell is lost unless ``eg_ready`` takes it before the 8th edge.

Ports of hmu_link
=================

The link partition ``hmu_link`` has the parameter LANES (default 4, never
overridden at instantiation). ``hmu_top`` connects the partition for link k
as follows: ``lnk_clk`` is that link's clock after its scan mux,
``core_clk`` is the partition's gated core clock, ``lnk_rst_n`` is the
``lkX_rst_n`` port and ``core_rst_n`` is the ``core_rst_n`` port. The
partition synchronizes both resets itself.

.. list-table::
   :header-rows: 1
   :widths: 18 10 8 12 52

   * - name
     - width
     - dir
     - clock
     - meaning
   * - ``lnk_clk``
     - 1
     - in
     -
     - link clock
   * - ``lnk_rst_n``
     - 1
     - in
     - async
     - link reset, active low
   * - ``lnk_up``
     - 1
     - in
     - async
     - link up. Words are dropped while its synchronized value is 0.
   * - ``lnk_valid``
     - 1
     - in
     - ``lnk_clk``
     - as ``lkX_valid``
   * - ``lnk_sop``
     - 1
     - in
     - ``lnk_clk``
     - as ``lkX_sop``
   * - ``lnk_data``
     - 64·LANES
     - in
     - ``lnk_clk``
     - as ``lkX_data``
   * - ``core_clk``
     - 1
     - in
     -
     - gated core clock
   * - ``core_rst_n``
     - 1
     - in
     - async
     - core reset, active low
   * - ``lnk_flush``
     - 1
     - in
     - ``core_clk``
     - empties the read side and holds ``cl_valid`` at 0
   * - ``cl_valid``
     - 1
     - out
     - ``core_clk``
     - ``cl_data`` and ``cl_time`` hold a cell
   * - ``cl_ready``
     - 1
     - in
     - ``core_clk``
     - the top takes the cell in this cycle
   * - ``cl_data``
     - 1024
     - out
     - ``core_clk``
     - one whole good cell, byte b on bits [8b+7:8b]
   * - ``cl_time``
     - 16
     - out
     - ``core_clk``
     - ``tm_now`` when the cell's first entry was read from the elastic
       buffer
   * - ``tm_now``
     - 16
     - in
     - ``core_clk``
     - time base of the top
   * - ``rg_req``
     - 1
     - in
     - ``core_clk``
     - register request, one-cycle pulse
   * - ``rg_we``
     - 1
     - in
     - ``core_clk``
     - 1 for a write
   * - ``rg_addr``
     - 6
     - in
     - ``core_clk``
     - register number r
   * - ``rg_wdata``
     - 32
     - in
     - ``core_clk``
     - write data
   * - ``rg_ack``
     - 1
     - out
     - ``core_clk``
     - one-cycle pulse two cycles after ``rg_req``
   * - ``rg_rdata``
     - 32
     - out
     - ``core_clk``
     - read data in the ``rg_ack`` cycle, 0 otherwise
   * - ``scan_en``
     - 1
     - in
     - static
     - shift enable
   * - ``test_mode``
     - 1
     - in
     - static
     - 1 in shift mode
   * - ``scan_in``
     - 4
     - in
     - ``scan_clk``
     - the partition's four chains
   * - ``scan_out``
     - 4
     - out
     - ``scan_clk``
     - 0 until the chains are stitched in the netlist

A cell is transferred on ``cl_*`` at every rising edge at which ``cl_valid``
and ``cl_ready`` are both 1. Both come from registers, and neither depends
on the other in the same cycle. Once ``cl_valid`` is 1 it stays 1 with the
same cell until the cell is taken, except that ``lnk_flush`` drops it. The
read side needs four core cycles to read a cell, so a new cell can follow
at most every four cycles.

The ``rg_*`` port is a single request and answer in ``core_clk``.
``rg_req`` is a one-cycle pulse in cycle t, with ``rg_we``, ``rg_addr`` and
``rg_wdata`` valid in that cycle. The partition answers with a one-cycle
``rg_ack`` pulse in cycle t+2 exactly, and ``rg_rdata`` holds the register's
value of cycle t+1 in that cycle and is 0 in every other cycle. A write
changes the register from cycle t+2 on. ``rg_we``, ``rg_addr`` and
``rg_wdata`` are shared by all partitions, and ``rg_req`` is one bit per
partition. The top sends a new ``rg_req`` only after the previous
``rg_ack``, only while the partition's core clock runs and its core side is
out of reset, and keeps the clock running until the cycle after ``rg_ack``.
The core side is out of reset from the 16th ``core_clk`` edge after
``core_rst_n`` rises, or the 17th if the first edge misses the release, and
an ``rg_req`` sampled before that is not answered.

Modes and scan
==============

The unit has two modes. In ``func``, ``test_mode`` and ``scan_en`` are 0. In
``shift``, both are 1, the clock muxes at the clock roots put ``scan_clk``
on every register, and the reset synchronizers pass their reset inputs
straight through. Chains 4k to 4k+3 belong to partition k, in the order
``u_lka0`` to ``u_lka3``, ``u_lkb0`` to ``u_lkb3``, and chains 32 to 39 are
the top's own. Each chain shifts in at ``scan_in[i]`` and out at
``scan_out[i]``, one bit per ``scan_clk`` cycle. The chain lengths are
given in "Hitless Merge Unit: Integration Notes", section "Scan", once the
chains are stitched.
