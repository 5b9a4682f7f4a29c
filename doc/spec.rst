=====================================
Hitless Merge Unit: Specification
=====================================

The hitless merge unit (HMU) sits at the egress of the fabric interface chip
of an OTN line card. Every ODU flow is bridged by the ingress cards onto both
fabric planes, with the same per-flow sequence numbers on both copies. The
HMU receives both planes, keeps the first good copy of each cell, parks cells
that arrive behind a sequence gap until the gap closes or times out, and
releases each flow's cells in sequence order to the mapper on one 1,024-bit
valid/ready bus. A plane can lose cells, a link or a whole plane's worth of
delay without a loss at the egress, as long as the other plane delivers the
copy within the hold time.

The unit is built in ASAP7 at two levels. ``hmu_link`` is one link
partition, hardened once and placed eight times. ``hmu_top`` holds the eight
partitions, its own logic (``hmu_core``), the clock structure
(``hmu_clocks``) and 48 SRAM macros. Both levels close setup at SS (0.63 V,
100 C) and hold at SS and FF.

What is seen at the ports and registers is specified in "Hitless Merge Unit:
Interface". This document gives the design behind it.

Data flow
=========

A cell takes the following path:

1. A link partition receives the cell in 64-bit lanes on its link clock,
   checks the header CRC, the flow ID and the CRC-32, counts errors, and
   commits each good cell whole into its elastic buffer.
2. The partition's read side, in ``core_clk``, reads the cell, stamps it
   with the time base ``tm_now`` and presents it whole on ``cl_*``.
3. ``plane_collect`` merges the four partitions of one plane into one cell
   stream through a two-level registered tree.
4. ``merge_pipe`` reads the flow state of one header per plane each cycle
   from ``flow_table``, applies the merge rule and writes the state back.
5. A cell in sequence goes straight to ``egress`` (cut-through). A cell
   behind a gap is written into ``park_buffer``, and ``release_engine`` sends
   it to ``egress`` once the gap closes or expires.
6. ``egress`` queues the cells in decision order and sends one a cycle on
   ``eg_*``.

Rates
-----

A link word comes every 853.3 ps (1.171875 GHz) and a core cycle is 800 ps,
so ``core_clk`` runs at 16/15 of the link word rate. At LANES = 4 a cell is
four link words, 3,413 ps or 4.27 core cycles, so a plane's four links
deliver 4/4.27 = 15/16 cells a core cycle. That is full load. The egress bus
takes one cell a cycle, so it has one cycle in 16 to spare over a plane at
full load, and the throughput goal of the workload run (937 cells in 1,000
cycles) is full load itself. At the fast end of the link tolerance (+100
ppm, 853.2 ps) a cell still takes 4.266 cycles.

At LANES = 3 a cell is six link words and at LANES = 2 eight, and the card
then carries 750 or 500 Gb/s. LANES stays 4 unless the first synthesis makes
a lower value necessary, as given under "Size".

Cell format
===========

The cell format and the mapping of cell words onto link words are given in
"Hitless Merge Unit: Interface", sections "Cell format" and "Link words".
Only three header fields matter to the unit: the 10-bit flow ID, the 16-bit
sequence number and the header CRC. The unit never changes a cell.

Clocks, modes and resets
========================

.. list-table::
   :header-rows: 1
   :widths: 24 14 26 36

   * - clock
     - period
     - source
     - domain
   * - ``core_clk``
     - 800 ps
     - card PLL, south edge
     - merge logic, partitions' read side
   * - ``lka0_clk`` to ``lkb3_clk``
     - 853.2 ps
     - recovered by the SerDes
     - write side of one partition each
   * - ``cfg_clk``
     - 4 ns
     - south edge
     - register port
   * - ``scan_clk``
     - 5 ns
     - south edge
     - every register, shift mode only

The link clocks are constrained at 853.2 ps, the nominal 1.171875 GHz plus
100 ppm. All clocks are asynchronous to each other. Setup uncertainty is 24
ps on ``core_clk`` and the link clocks and 3% of the period on ``cfg_clk``
and ``scan_clk``, and hold uncertainty is 8 ps.

Modes
-----

The unit has two modes. In ``func`` the functional clocks run, and
``test_mode`` and ``scan_en`` are 0. In ``shift``, ``test_mode`` and
``scan_en`` are 1, and a ``clock_mux`` at each clock root in ``hmu_top``
switches, so that ``scan_clk`` drives every register. The core root's mux
selects ``scan_clk``, and the cfg and link roots' muxes select the core
root, so that ``scan_clk`` reaches them through the core clock trunk. A
partition sees only its two functional clock ports, and its shift-mode
constraints put one ``scan_clk`` on both of them.

Resets
------

Each domain has its own asynchronous reset input (``core_rst_n``,
``cfg_rst_n``, ``lkX_rst_n``). Each is synchronized in its domain by the
``reset_sync`` wrapper, a two-flop synchronizer and one more flop, and then
resets registers synchronously, since no ASAP7 scan flop has an
asynchronous reset. Both edges of a reset are therefore seen only after
three clock edges, and the reset takes effect at the fourth. Datapath
registers have no reset. In ``shift`` the wrapper passes its input straight
through.

The minimum lengths follow from the number of edges that each reset must
see. One edge is always added for the asynchronous sampling of the input.

``core_rst_n``, 16 ``core_clk`` cycles
   The top's synchronizer takes three edges, and ``part_clk_en_d`` is 1 at
   the fourth. The enable flop at the gate's tap takes it at the fifth, and
   the gate passes the sixth edge. The partition's own synchronizer then
   needs edges six to eight, its registers reset at the ninth, and its read
   pointer has followed the synchronized write pointer by the tenth. With
   the sampling edge that makes 11. The rest, five cycles, leaves room for
   registered reset distribution in the top and in the partition. The gates
   are forced on during reset (decision 6 under "Merge rule") precisely so
   that a partition whose link is down sees these edges.

Ready after ``core_rst_n``, at most 560 ``core_clk`` cycles
   After release the synchronizer takes four edges with the sampling edge.
   The flow-table init pass then writes all 1,024 entries to the learn
   state with both writers, 512 cycles. The remaining 44 cycles cover reset
   distribution, the flow table's write pipeline and the ``STATUS``
   register. The partitions are flushed and ``eg_valid`` is 0 until then.

``cfg_rst_n``, 8 ``cfg_clk`` cycles
   One sampling edge, three synchronizer edges and the reset edge make five.
   Two more clear the acknowledge synchronizer of an access that was open,
   and one is margin.

``lkX_rst_n``, 8 link clock cycles
   One sampling edge, three synchronizer edges and the reset edge make five,
   so words are taken from the fifth edge after release. Two more let the
   core side's reset and flush state cross into the link domain, which the
   elastic buffer's pointer clear needs, and one is margin.

What each reset alone does to the other domains is given in "Hitless Merge
Unit: Interface", section "Resets". In short, a core reset empties the merge
logic and flushes the partitions, a cfg reset abandons the open register
access, and a link reset drops only that link's open cell.

The register handshake between ``cfg_clk`` and ``core_clk`` is a pair of
level synchronizers, a request level from the cfg side and an acknowledge
level from the core side. The cfg side starts an access only when it sees
the acknowledge low, also after a cfg reset that cut the previous handshake
short. The core side is reset with the core. A request that is still high
when the core leaves reset is served then, which can repeat a write that was
carried out just before the reset. A request that falls before the core side
has answered comes from a cfg reset, and the core side finishes the access
without acknowledging it. Either reset alone therefore leaves the two halves
in step, and the port never hangs.

Link partition
==============

One partition serves one link. It checks both CRCs, counts errors,
timestamps cells and crosses them into ``core_clk``.

``link_rx`` (link clock)
   Registers the lanes, frames cells on ``lnk_sop``, checks the header CRC
   and the flow ID, and runs a pipelined CRC-32 over 64·LANES bits a cycle.
   At LANES below 4 it packs link words into 256-bit entries, so a cell is
   always four entries. Errors are classified as given in "Hitless Merge
   Unit: Interface", section "Link words". While the synchronized
   ``lnk_up`` is 0, words are dropped.

``link_ebuf``
   A Gray-pointer elastic buffer in four two-clock 64x64 macros
   (``ram_2c64x64`` around ``fakeregfile_64x64``), 64 entries of 256 bits,
   which is 16 cells. The write side holds each cell until its CRC verdict
   and then writes or drops it whole, so a bad cell never shifts or
   overwrites the next one, and only whole good cells are committed to the
   Gray pointer. A good cell that finds the buffer full is dropped and
   counted.

``link_out`` (``core_clk``)
   Reads a committed cell one entry a cycle, stamps it with ``tm_now`` as it
   reads the first entry, and presents the whole cell on ``cl_data`` with
   ``cl_time`` under ``cl_valid``/``cl_ready``. With ``cl_ready`` low a
   partition holds 18 cells (16 in the buffer, one read out and waiting, and
   one on ``cl_*``) before a good cell is dropped as full.

``link_regs`` (``core_clk``)
   Holds the counters and ``LINK_CONFIG`` behind the ``rg_*`` port. Events
   from the write side cross by toggle synchronizers. The counters are
   cleared only by ``core_rst_n``, never by a flush, so they still explain a
   link failure after it.

The read side needs four cycles a cell against 4.27 cycles of arrival, so
the buffer is empty in normal operation and fills only when the collection
tree holds the partition back.

Elastic buffer pointers
-----------------------

No pointer is ever reset from one side alone. While the core side is in
reset or flushed, its read pointer follows the synchronized write pointer,
which empties the buffer. A link reset alone discards only the open cell and
keeps the write pointer. The write pointer is cleared only while the link
side is in reset and the core side is in reset or flushed at the same time,
and the read side then follows it to zero. The error toggles are treated the
same way. After any sequence of resets the two pointers agree, no stale cell
crosses, and a cell committed before a link reset alone is still delivered.

Top level
=========

``hmu_top`` instantiates ``hmu_clocks`` (``u_clocks``), ``hmu_core``
(``u_core``) and the eight partitions ``u_lka0`` to ``u_lka3`` (plane A,
k = 0 to 3) and ``u_lkb0`` to ``u_lkb3`` (plane B, k = 4 to 7). Partition k
gets ``lk_clk_root[k]`` as its link clock and ``part_core_clk[k]`` as its
gated core clock. The internal pipeline of the merge core and the split of
the flow table are given in "Hitless Merge Unit: Merge Core".

``plane_collect``
   One per plane. A two-level registered tree merges four partitions into
   one cell stream. The pairs merge next to the partitions and the second
   level sits at the merge core. It arbitrates round-robin by whole cells.
   The trees stop only when the egress FIFO nears full, never for a drain.

``flow_table``
   Keeps 64 bits per flow in four copies of eight 1R1W 128x64 macros
   (``ram_1r1w128x64`` around ``fakeregfile_128x64``). Copy (w, r) is written
   by writer w and read by reader r, and a live-value table of 1,024 bits in
   flops says which writer last wrote each flow. This gives two reads and
   two writes a cycle. An entry holds the expected sequence E, the hold
   deadline, the plane-to-plane delay, the delay marker (the low 10 bits of
   one released sequence and its first-copy time), the parked-copy count and
   flags. The flow enable and learn flags are flops in the core, not in the
   table.

``merge_pipe``
   Reads one header per plane a cycle, applies the merge rule and writes the
   state back. When both planes carry the same flow in one cycle, or a flow
   whose write is still in flight, the newer state is forwarded, so
   back-to-back cells of one flow see each other's updates. It is the only
   writer of the flow table. After a core reset it writes all 1,024 entries
   to the learn state (the init pass) before it takes a cell.

``park_buffer``
   Holds 1,024 cells in sixteen single-port 256x256 macros
   (``ram_sp256x256`` around ``fakeram7_256x256``) as four ways of 256 sets.
   Way w is four macros, one per 256-bit slice of the cell. The tags (flow
   and the sequence bits that the set does not imply), valid bits and per-way
   counts are flops, so a lookup uses no macro port. A write goes to a free
   way that is not being read in that cycle, through a small write queue,
   and a read touches only the way that hit. When the only free ways of a
   cell's sets are the read's way or the queue's, the write takes it and
   the read or the queued write waits an edge. "Hitless Merge Unit: Merge
   Core" gives the three port cases in which a cell with a free slot is
   still dropped.

``release_engine``
   Drains a flow after its gap closes or expires. It looks up (F, E) once a
   cycle, sends the cell found to the egress in a slot that cut-through
   cells leave free, and frees every copy of (F, E) in the four candidate
   sets. While it drains a flow it holds that flow's working state in flops,
   and the merge pipe forwards it to headers of that flow, so the table
   keeps a single writer. It also follows the deadlines of open gaps.
   Flows that ask for the engine while it is busy are served in the order
   in which they asked, through a queue of two flows, and a flow given back
   never takes the engine ahead of a queued flow. How long a waiting flow
   waits is free within the 36,000 ticks in which a flow's parked cells
   leave.

``egress``
   Takes up to two cells a cycle in decision order into one FIFO and sends
   one a cycle. Cut-through cells have priority into the FIFO, and the
   release engine uses only the slots that they leave free. When the FIFO
   nears full, the collection trees stop at the pipeline's entrance and the
   time base stops. ``eg_ready`` is the only input that acts in its own
   cycle. It enables the output register bank through a balanced buffer
   tree, while a skid register gives the FIFO a registered ready.

``reg_block``
   Serves the register port in ``cfg_clk`` and crosses each access into the
   core domain with a request/acknowledge synchronizer pair. It holds the
   top registers and reaches the partitions over ``rg_*``.

``link_state``
   Synchronizes each ``lkX_up``, sequences the flush and the partition clock
   gate on link down and up, and opens a partition's gate for a register
   access.

``time_base``
   Counts core cycles into the 16-bit ``tm_now``. It stops in every cycle
   in which the egress holds the merge pipeline, so a long ``eg_ready``
   stall expires no gap.

``hmu_clocks``
   The clock muxes at the roots, the enable flops at the gate taps and the
   twelve regional clock gates, as given under "Clock trunk and gates".

Merge rule
==========

For a header of flow F with sequence s, let d = (s - E) mod 65,536, where E
is F's expected sequence. The rows are tried in order.

.. list-table::
   :header-rows: 1
   :widths: 30 55 15

   * - case
     - action
     - counter
   * - F not enabled
     - drop
     - ``CNT_DISABLED``
   * - F in the learn state
     - learn E = s, leave the learn state, then act as for d = 0
     -
   * - F stale (see below)
     - return F to the learn state and learn this header as above
     - ``CNT_RELEARN``
   * - d = 0, F not being drained
     - release now (cut-through), E = s + 1. If F has parked copies, the
       release engine then drains F from the new E, unless they are known
       to start later.
     -
   * - d = 0, F being drained
     - park, or hand to the release engine in order, as "Hitless Merge Unit:
       Merge Core" gives
     -
   * - 0 < d < 1,024
     - park in the first free way of sets h, h+1, h+2, h+3. Open a gap with
       deadline now + hold time if none is open. If all 16 candidate ways
       are taken, drop. A cell whose other copy is known to be parked is a
       duplicate and is dropped.
     - ``CNT_NO_WAY`` on a drop, ``CNT_DUPLICATE`` for a known copy
   * - 1,024 <= d < 32,768
     - out of window, drop
     - ``CNT_WINDOW``
   * - d >= 32,768
     - duplicate, drop. If s[9:0] is F's pending marker, the plane-to-plane
       delay becomes now minus the marker's first-copy time, and the marker
       is cleared.
     - ``CNT_DUPLICATE``, and ``CNT_DELAY`` on a measurement

Here h = (s[7:0] + flow hash) mod 256, and sets are taken modulo 256.

The rule rests on these decisions:

1. Flow enable and learn flags are flops in the core (``FLOW_ENABLE``, 32
   registers of 32 bits). Writing 1 over 0 puts that flow into the learn
   state. A core reset disables every flow and puts every flow into learn.
2. Stale relearn. A flow with no parked copies whose headers have all been
   rejected (out of window, or a duplicate more than 1,024 sequences behind
   E that is not its marker) for longer than ``HOLD_MAX`` since the first
   rejection returns to the learn state at its next header, which it then
   learns. A duplicate at most 1,024 sequences behind E is the other
   plane's copy of a cell already released. It is dropped, starts no stale
   time and is never learnt, so it cannot leave a second time. The stale
   state lasts until the next header, however long that takes. Without
   this rule, a flow whose outage lasted longer than the window would stay
   dead, since every later d lands out of window.
3. Egress priority. Cut-through cells go first into the egress FIFO, and the
   release engine fills only the slots that they leave free. The collection
   trees stop for the FIFO's level only: when a cell that lands next would
   find no place, and while the engine owns a flow, also when more than two
   of the FIFO's four places are taken, since the engine's cell enters only
   an empty FIFO. They never stop for the engine itself, so a long drain
   never backs the links up into their elastic buffers.
4. Release of d = 0. A d = 0 cell of a flow that is not being drained is
   released at once, even when the flow has parked copies, and the engine
   then drains from E + 1 unless the parked copies are known to start
   later. While the engine drains a flow, headers of that flow park, or
   with d = 0 against the forwarded working E go to the engine in order.
   Both planes' copies of a cell may be parked for a moment, and the engine
   sends one and frees the other, which counts as a duplicate.
5. Park placement. A cell parks in the first free way of sets h to h+3,
   lowest way first, so the upper ways stay empty and gated at light load.
   Lookups check all 16 ways of those sets. A cell is dropped only when all
   16 are taken.
6. Gates in reset. The partition clock gates are forced on while the core
   is in reset and during the init pass, so a partition whose link is down
   is reset too.
7. Marker time. A released cell becomes F's marker when none is pending
   and F has nothing parked. When F starts to park with a marker pending
   and has measured a delay already, the marker is given up, so that F's
   parked copies can be followed as a run ("Hitless Merge Unit: Merge
   Core", section "Run of parked copies"). A flow without a delay keeps it.
   When a released cell has the same low ten sequence bits as the pending
   marker, the marker's first-copy time is replaced with that cell's. A
   marker whose duplicate was lost would otherwise be matched 1,024
   sequences later against an old time, and the 12-bit difference could give
   a far too short hold time. A copy judged in the same cycle as the release
   that sets the marker, or renews its time, measures the delay from that
   release's time, so the planes in step (both copies of a cell judged in one
   cycle) measure the least delay rather than none.

Times are ticks of ``tm_now``. A cell's time is its ``cl_time`` stamp, taken
by its partition from the same ``tm_now``, so times of the two planes compare
directly and arbitration in the collection trees does not enter a measured
delay.

Hold time and deadlines
-----------------------

The hold time of a flow is ``HOLD_MAX`` until a delay has been measured,
and then the measured delay plus ``HOLD_MARGIN``, at most ``HOLD_MAX``. The
default ``HOLD_MAX`` of 822 ticks is 750 + 72. The 600 ns of differential
delay that the unit covers is 750 core cycles. The trailing copy can wait a
further 72 cycles, because a backed-up partition holds up to 17 cells ahead
of it, which leave at the link's rate. The copy then reaches ``cl_*`` up to
17 x 4.27 = 72.6 cycles after its commit, against 7 to 8 cycles in an idle
partition, and both copies pass the two collection stages alike. The
default ``HOLD_MARGIN`` of 32 ticks covers the spread of that wait between
measurements.

A gap opens when a cell parks with no gap open, with deadline now plus the
hold time. Deadlines are checked when the flow's next header passes and by a
sweep of open gaps in idle slots. When a deadline passes with the gap still
open, the gap expires (``CNT_EXPIRED``), E moves to the lowest parked
sequence of F, found by lookups upward from E, and release goes on. When
release stops again at a missing sequence with copies of F parked beyond
it, that gap counts its hold time from the latest park of F, and expires at
once if that time has passed. ``HOLD_MAX`` is at most 2,047. Deadlines are
compared modulo 32,768 ticks, so a deadline that the sweep reaches late is
still seen as passed.

Buffer depth
------------

By the depth rule of "FIFOs: Synchronous and Asynchronous" (section
"Calculating Minimum Buffer Depth"), the required depth is the burst size
less the drain during the burst. The worst burst is one flow at full load
whose leading plane loses cell E. Its following cells park for the whole
hold time of 822 cycles, and nothing of that flow drains meanwhile. At 15/16
cells a cycle that is 771 cells (822 x 15/16 = 770.6). The 1,024 cells of
the park buffer leave 253 for other flows' gaps, set conflicts and the
trailing copies that park while a flow drains. The gap_full_load run prints
the peak occupancy that it reaches.

Latency
-------

Cut-through takes at most six core cycles from ``cl_valid`` at a partition
port to ``eg_valid``.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - cycle
     - stage
   * - 1
     - first collection level, next to the partitions
   * - 2
     - second collection level, at the merge core
   * - 3
     - flow table read
   * - 4
     - compare and update
   * - 5
     - egress FIFO
   * - 6
     - output register, ``eg_valid`` high

Cells on the long hauls between the partitions and the merge core move on M6
and M7.

Link up and down
----------------

A link going down stops its partition's core clock only after a flush. The
top synchronizes ``lkX_up``, raises ``lnk_flush`` for 16 core cycles with the
clock running, and then disables the gate. On link up the gate is enabled
first and the flush ends 16 cycles later. Sixteen cycles cover the write
pointer's synchronizer (three cycles), one cell read (four) and the output
register, with margin. A register access to a partition whose link is down
opens its gate for the access, and a flush waits for an open access to
finish, so the register port never hangs. The counts at the ports are given
in "Hitless Merge Unit: Interface", section "Link up and down".

Clock trunk and gates
=====================

``core_clk`` enters on the south edge below the inner corner of the L. A
planned trunk of placed buffers, on M6 and M7 at minimum width and double
spacing (the router keeps no wider wire there), runs
to twelve regional clock gates (``clock_gate`` around an ICG cell), placed at
the trunk's taps and fixed there:

- one gate per partition, next to its ``core_clk`` pin, off while the link
  is down
- one gate per park buffer way, at the middle of the way's row, off while
  the way is empty

The trunk also feeds ungated taps for the top's own regions (collection A,
collection B, merge core, egress, register block). Every tap has the same
planned latency, set from the first trial trunk at SS, and each gate's
measured trunk latency must be within 15 ps of it. The trunk plan is a table
of taps with their planned latency and place, kept with the flow scripts and
filled from the trial trunk run.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - budget at SS
     - ``core_clk``
     - link clocks
   * - port to gate clock pin (trunk)
     - 390 ps
     - 140 ps (top wire and scan mux)
   * - gate and region tree
     - 220 ps
     - 232 ps (partition tree)
   * - margin
     - 40 ps
     - 8 ps
   * - insertion delay limit
     - 650 ps
     - 380 ps
   * - skew, block-wide / within a region
     - 120 ps / 60 ps
     - 60 ps

The first plan gave the trunk 330 ps and the trees 280 ps. The trial trunk
at SS reached its taps at 379.5 to 400.1 ps, so the trunk plan is 390 ps
("Core clock trunk plan") and the gate and region trees below a tap get the
220 ps that remain besides the margin. The partition was hardened to that
budget. Its routed core tree takes 190.6 ps and its link tree 231.5 ps at SS
(own clock checks on the routed partition, flow of 768998d). The link
clocks' top wire and scan mux then have 148 ps, and the routed top of RTL
376e733 measures 54 to 132 ps for them (285.1 to 363.8 ps of insertion in
all), so their budget is restated as 140 ps and the margin as 8 ps. Region
trees are matched to the partition's core tree within 30 ps, because that
latency is fixed once the partition is hardened.

Gate enables
------------

A partition gate's enable is a flop at the tap, clocked by the trunk, driven
from ``link_state`` through ``part_clk_en_d``. It is 1 while the core is in
reset or its init pass, and then follows the link state and register
accesses.

A way gate's enable is the OR of two terms. The occupancy term (way not
empty) is registered next to the gate on the tap's clock. The access term (a
park or read scheduled into the way) comes straight from the registered
decision at leaf latency, so that a park into an empty way is not delayed a
cycle. Its path to the gate has the period less the tap-to-leaf latency, the
uncertainty and the gate's setup, 800 - 280 - 24 ps less the setup, about
430 ps at SS. Hold at FF is met because the launch at leaf latency is later
than the gate's clock at the tap. The enable flops have no reset.

``eg_ready`` has 800 - 400 - 24 = 376 ps from its pin to the output bank's
enables, which is why the egress pins are packed into about 200 um.

Floorplan
=========

The die is an L: a rectangle of width W and height H = W/1.6, less its
northeast corner (0.4 W by 0.45 H), which belongs to the SerDes PCS and holds
no rows, cells or wires of ours. Plane-A links enter on the notch's vertical
edge and plane-B links on its horizontal edge.

Partition outline
-----------------

At 0.14 um2 a cell with scan, 28,000 cells take about 3,900 um2, and the
four 64x64 macros (8.36 x 28 um each) take 940 um2. At 64% utilization the
core is then (3,900 + 940) / 0.64 = 7,600 um2, for example 107 x 71 um. The
partition is placed eight times, may be mirrored and is never rotated.

The first synthesis (run record "hmu_link: first synthesis", RTL 492a5b9)
gave 18,310 cells and 2,788 um2, or 3,165 um2 once the flops are scan flops,
plus 936 um2 of register files. At 64% and an aspect ratio of 1.5 the core
is therefore 98.064 x 65.34 um in a die of 100.224 x 67.5 um, and this
outline replaces the estimate above. The routed partition holds 23,381 cells
at 71.2% utilization, the difference being the clock tree, hold buffers and
repair (run record "hmu_link: clock tree, routing and GDS").

Its link pins lie on the north and east edges near the NE corner (lanes 0
and 1 east, lanes 2 and 3 north), 261 pins at LANES = 4. Its core pins lie on
the south and west edges, with the header bits of ``cl_data`` nearest the SW
corner: 1,024 of ``cl_data``, 16 of ``cl_time``, 16 of ``tm_now``, 73 of
``rg_*``, the handshake, clock, reset, flush and ten scan pins, 1,144 in all.
The south and west edges give 178 um, one pin every 0.156 um, which is about
every third track of M4 and M5 (48 nm pitch).

Placement
---------

Each plane's four partitions stand two deep against their notch edge, plane
A as two columns of two west of the vertical edge, plane B as two rows of two
south of the horizontal edge, 12 um apart and 12 um from the edges. A
plane's block is then 2 x 107 + 3 x 12 = 250 um by 2 x 71 + 3 x 12 = 178 um,
which needs 0.45 H >= 178 um and 0.4 W >= 250 um. The inner partitions' link
buses and the outer partitions' cell buses cross the neighbouring partition
on M6 and M7.

The merge core (second collection level, flow table, merge pipeline,
release engine) sits just southwest of the inner corner, where the column
and the row meet. The 32 flow-table macros (8.36 x 33.6 um) flank the merge
pipeline, with the reader-A copies on the column's side and the reader-B
copies on the row's side.

The park buffer lies west of the merge core as a bit-sliced array of the
sixteen 256x256 macros (33.25 x 84 um): four slice columns, paired face to
face around two logic channels, and four way rows. Write data comes in from
the east and read data leaves to the west. The array's east pin channel is
30 um wide and the gap between its middle way rows 48 um, because the write
data of both planes and of plane B's write queue, and the read data of the
eastern slices, cross the array there (run record "The data-flow placement
routed on the current RTL"). The egress FIFO and output bank
sit against the west edge, facing the array's read side. The egress pins are
packed into about 200 um of the west edge (1,026 pins, one every 0.195 um),
from north to south as ``eg_data[0]`` to ``eg_data[511]``, ``eg_valid``,
``eg_ready``, ``eg_data[512]`` to ``eg_data[1023]``, which is the mapper's
order. The register port, ``core_clk``, ``cfg_clk``, ``scan_clk``, the
core and cfg resets and the scan ports are on the south edge. The scan
ports of plane A's partitions stand west of the register port, those of each
plane B partition right below its own scan pins, and the top's own east of
``core_clk``, so that each chain's ports are near its registers.

Outline
-------

A first fit gives W = 850 um and H = 531 um. The notch is then 340 x 239 um,
so 0.45 H = 239 um >= 178 um and 0.4 W = 340 um >= 250 um. The L covers
850 x 531 x (1 - 0.4 x 0.45) = 370,000 um2. Partitions (8 x 7,600 um2),
macros (16 x 2,793 plus 32 x 281 um2, 53,700 um2) and the top's own cells
(about 6,300 um2 at 45,000 cells) fill about a third of it. A single row of
four partitions on each notch edge would need an L about twice that size,
mostly empty.

Redone with the measured partition (100.224 x 67.5 um), the binding
constraint is plane A's inner column against the park buffer array, which
ends 251 um from the west edge, and gives W >= 812 um. We take W = 816 um
and H = 510 um, with the notch at x >= 489.6 um and y >= 280.5 um (run
record "hmu_top: first floorplan, placement and trial trunk"). The outline
is fixed from RTL freeze (376e733) on.

Partitions route M1 to M5 and the top routes M6 and M7 over them.

Power
=====

A partition's grid is M1 and M2 rails with straps up to M5, and its supply
pins are its M5 straps. The top adds M6 and M7 straps and joins the
partitions and the macro pins through macro grids. Empty rows of the top
are filled with decap.

The static IR-drop limit of 3% per rail is shared between the levels, since
their drops add: 1% (6.3 mV at 0.63 V) to the partition and 2% (12.6 mV) to
the top. The macros are taken at 10 mW for each 256x256, 3 mW for each
128x64 and 2 mW for each 64x64.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - macros
     - count
     - each
     - total
   * - ``fakeram7_256x256`` (top)
     - 16
     - 10 mW
     - 160 mW
   * - ``fakeregfile_128x64`` (top)
     - 32
     - 3 mW
     - 96 mW
   * - ``fakeregfile_64x64`` (one partition)
     - 4
     - 2 mW
     - 8 mW

The standard cells' power comes from the workload run's activity and is
recorded with the power grid runs. The flow table's write masks are tied
off in the wrappers, since a tied pin needs no hold buffer.

Size
====

The estimate is about 28,000 cells per partition and 35,000 of the top's own,
as placed. The top's flops alone (collection, pipeline, egress FIFO and
output bank, live-value table, tags and valid bits) come to about 30,000
bits, and every SRAM input needs hold buffers, so we expect the top nearer
45,000 cells synthesized and more as placed. Hold buffers are kept down by
clocking the SRAMs from the register tree, and repeaters by the compact
outline. All sizes in this document are estimates until the first
synthesis. That synthesis counts both levels, LANES is then set within 2 to 4
to come nearest the partition's estimate, and the sizes, the outline and the
pin pitches above are restated from the measured counts.

The first synthesis gave 18,310 cells for the partition at LANES = 4, about
two thirds of the estimate. LANES = 4 is the top of its range and the value
nearest the estimate, so it stays. The top's own logic came out far above
its estimate, at about 110,000 synthesized cells with 37,000 flops (the tags
of the park buffer alone are some 15,800 flops), against a planned size of
70,000 and a ceiling of 1.5 times that in the synthesized netlist. Storing
the cell stages in the polarity that their readers take, and loading each
egress queue entry straight from its plane's landing register, brought the
top to 102,434 cells with 41,848 flops, although the collection trees now
hold one cell register per partition. At RTL freeze (376e733) the top
synthesizes to 104,874 cells. As placed and routed on the data-flow
placement, with the tree and hold buffers, it holds 203,177 standard cells
besides taps and fill (flow of b51d664), and each partition 23,381, so the
unit holds about 390,000 cells in all against the 260,000 of the first
estimate. The figures of each run are in the run table.

Test
====

Scan flops replace every functional flop except the first stage of each
synchronizer. The chains are stitched by location within each clock domain,
four in each partition and eight in the top, on ``scan_in[39:0]`` and
``scan_out[39:0]``. Chains 4k to 4k+3 are partition k's, in the order
``u_lka0`` to ``u_lka3``, ``u_lkb0`` to ``u_lkb3``, and chains 32 to 39 are
the top's. Until stitching, the RTL passes the scan ports through and ties
the outputs to 0. Clock gates take ``scan_en`` on their test enable, and the
reset synchronizers pass the reset inputs through in ``test_mode``.

In ``shift`` both clock ports of a partition get ``scan_clk`` from the core
trunk, the core port through the partition's gate and the link port through
its root mux, which stands at a trunk tap of its own. A short chain of clock
buffers in front of the mux's scan input makes up for the gate's longer
delay, so the two ports get ``scan_clk`` at nearly the same time (within
12 ps in the tree step). Each chain stays
within one clock domain, so no chain crosses between them and no lock-up
latch is needed. Chains 4k and 4k+1 are on partition
k's core clock and 4k+2 and 4k+3 on its link clock, and the top's chains 32
to 38 are on ``core_clk`` and 39 on ``cfg_clk``. Shift-mode hold across the
whole hierarchy, including the functional crossings between the two trees,
is checked by the flat timing in shift mode. A scan shift simulation runs
through every chain.

Models
======

The merge protocol and the merge pipeline are model-checked at the smallest
size at which requests collide. What the models check, what they leave out
and what they found are given in "Hitless Merge Unit: Protocol Models", and
every counterexample is a bench run.
