=================================
Merge rule and egress repairs
=================================

Faults were found by driving ``hmu_top`` and ``hmu_link`` at their ports
with legal input. Each got a bench run that fails on the RTL before its
repair and, where the repair is made, passes after it. Each table names the
commits of its figures. The runs are ``+test=`` names of the top bench, and
the figures are from the bench's own checks at seeds 1 to 3 unless marked.
The default seed is 1.

Engine queue
============

In ``drain_priority`` a long drain runs beside cut-through traffic, and plane
A later comes back over every flow at once. The flow that carries most of the
load took the engine back at its next header after every handback, so slow
flows waited until their trailing copies parked beside the leading ones. A
first repair made a flow given back while another flow asked wait 6 cycles
before it could take the engine again (6c7586f). The merge pipe now serves
refused flows in the order in which they asked, through a queue of two
(6a11ed2). Queues of four and eight places did worse and were not kept,
because the flow that carries most of the load was drained only after every
queued slow flow, and its own copies filled the sets along its sequence range
meanwhile.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - engine service, ``drain_priority`` at seed 1
     - RTL
     - ``CNT_NO_WAY``
   * - first flow to ask, 6-cycle pause for a flow given back
     - 6c7586f
     - 22
   * - queue of two
     - 6a11ed2
     - 18
   * - queue of four
     - not kept
     - 34
   * - queue of eight
     - not kept
     - 37

The queue was not the limit. With the queue of two the engine made 87 passes
in that run, 62 of which read five cells or more and 10 read none or one, and
it was busy 2,244 of the 3,887 cycles between its first start and its last
handback. The full windows held both planes' copies of the same cells of a
few slow flows, whose sets overlapped while those flows waited their turn.
The run of parked copies (2447771) drops the second copies and saves the
engine pass of the first trailing-plane cut of each flow. With it
``drain_priority`` dropped no cell at seed 1 and 1 cell at seed 3 (RTL
376e733), where it had counted ``CNT_NO_WAY`` 34 and lost a cell before.

Marker given up for the run
===========================

Once the bench drove its register port 100 ps after each ``cfg_clk`` edge
(e2b14d2), ``drain_priority`` failed at seed 1 with ``CNT_NO_WAY`` 1 at cycle
5,153. When plane A came back over every flow, 24 of the 68 flows that started
to park had a marker pending. They kept no run, parked both planes' copies
and asked for the engine at every trailing cut-through. A flow that has
measured its delay now gives a pending marker up when it starts to park
(6ce484d). A flow without a delay keeps it, so that it still measures one.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``drain_priority``
     - e2b14d2
     - 6ce484d
   * - flows that start to park without a run, seed 1
     - 24 of 68
     - 6
   * - second copies parked, seed 1
     - 40
     - 29
   * - flows without a run, seed 3
     - 25
     - 3
   * - second copies parked, seed 3
     - 54
     - 38
   * - result, seeds 1 and 3
     - ``CNT_NO_WAY`` 1 at seed 1, and at seed 3 ``CNT_NO_WAY`` 6 and flow
       2's sequence 8740 lost
     - pass at seeds 1 to 3

The margin is small. The drop at seed 1 was in a window of single copies,
the runs of seven slow flows and five cells of flow 9 in sets 64 to 71. With
the change the engine takes those flows in another order, and that window
keeps 2 free slots. At seed 3 the windows from set 97 to 104 still fill for
up to 260 cycles with both copies of flow 63, whose run was broken by cells
out of order, but no cell aims at them meanwhile. ``gap_full_load`` still
failed at seed 2 on 6ce484d (``CNT_NO_WAY`` 5, as before).

Trailing duplicates and the stale clock
=======================================

The trailing plane's copy of a cell already released is a duplicate close
behind E. The merge pipe counted it as a rejection, so after HOLD_MAX of
such copies the flow turned stale and learnt the next one. With HOLD_MAX
at 125 and B 646 cycles behind, the cells that B sent after A's last one
left a second time. After a pause, a flow relearnt at A's next new cell and
then dropped B's copy of a cell that A had lost, in time but now behind E.

The compare stage now tells a duplicate close behind E (d >= 64,512) from
the others. It is no rejection, and a stale flow does not learn it. The
stale stamp also read as stale for only 2,048 ticks, so a flow whose next
header came later never recovered. The stamp now counts units of 32 ticks,
and the sweep keeps a rejecting flow's word marked and moves a stale flow's
stamp up whenever it passes, so the flow stays stale until its next header.
Deadlines for HOLD_MAX 2,041 to 2,047 lay up to 514 units ahead, which the
old test read as passed, and the test now reads a deadline as passed for
510 units.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - run
     - 18f97e4
     - 14ee22f
   * - ``trailing_duplicates``
     - 23, 32 and 22 cells lost; with HOLD_MAX 125, every sequence from
       37243 on sent twice (seed 1)
     - pass
   * - ``alternating_loss`` (short hold kept through the lead changes)
     - flow 7's sequence 21566 sent twice, CNT_RELEARN 80 against 0
     - pass
   * - ``stale_pause``
     - the header 4,255 cycles after the first rejection dropped out of
       window, 3 cells lost
     - pass
   * - ``longest_hold``
     - at HOLD_MAX 2,041, 2,045 and 2,047, 1 to 4 of 4 gaps expired at once
     - pass
   * - ``lone_expiry_hold_100``
     - flow 12's sequence 19080 lost (seed 2)
     - pass

Egress hold
===========

With the planes in step at full load, two cut-through cells entered the
egress in many cycles. The hold rose whenever the count after an edge
exceeded two of the four places, more often than the one cycle in sixteen
that the collection trees can lose, and every partition dropped cells in
``CNT_FULL``. The compare stage now tells the egress which landing registers
enter at the next edge, and the hold rises only when one of them would find
its entry holding a cell that stays. While the release engine owns a flow
the old level holds, since the engine's cell enters only an empty queue.

Two variants failed. A hold from the places alone let ``drain_priority``
lose cells or count ``CNT_NO_WAY`` at seeds 1 and 5 (of 6), which it does not
with the level held during drains. Letting the engine's cell go ahead of the
cut cells did the same with either hold. A ring of four queue entries also
mended ``planes_in_step``, but synthesized about 10,800 cells larger.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - run
     - 18f97e4
     - 14ee22f
   * - ``planes_in_step``
     - CNT_FULL 378 in 5,400 cycles, 48 good cells dropped by each partition
     - CNT_FULL 0, ``eg_valid`` low in 63 of 1,000 cycles
   * - ``drain_priority``, seeds 1 to 6
     - loses cells or counts CNT_NO_WAY at seeds 1 and 5 with the hold from
       the places alone (a variant of c39d244)
     - passes (c39d244, and 14ee22f at seeds 1 to 3 with the bench's new
       stale model)

Deadline behind an engine pass
==============================

A gap that the engine found behind copies parked before it took the flow
got its deadline from the handback, so each further gap of a flow waited a
whole hold time. While a flow has copies parked and no marker pending,
``mark_time`` now holds the time of its latest park, and such a gap counts
from that time. A flow with a pending marker still counts from the
handback, so ``gap_chain`` (one flow on one plane, whose marker never meets
a duplicate) fails as before.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - run
     - 1a899f4
     - 14ee22f
   * - ``park_depth``, one flow over four links (seed 1)
     - 625 cells lost, 840 left parked for good
     - 66 lost, the buffer empties
   * - ``park_depth``, one B link down / plane A down (seeds 1, 2, 3)
     - 326, 251, 174 / 132, 186, 154 lost
     - 485, 233, 280 / 164, 213, 129 lost
   * - ``gap_chain``, 28 gaps on one plane
     - each gap leaves 896 cycles after the one before, and 25 cells are
       still parked 2,295 cycles after the flow is disabled
     - unchanged

Still open
==========

``gap_chain``, ``park_depth`` and ``park_lag`` stand in ``tb/pending``. In ``park_depth`` the
park windows fill at full load with 600 ns of delay, because cells out of
order break a flow's run of parked copies, so both planes' copies park, and
flows that wait for the one release engine park every new cell. Telling a
second copy from the tags, for each plane, costs about 5,000 cells a plane
(a 64-way row selection of 16 tags of 14 bits, and the compares), against
about 1,400 cells left under the synthesized size limit (103,590 logic
cells at 83d5cb8).

Park window trial
-----------------

A trial on 46c3e7d went after the first of these causes. It was measured
at seeds 1 to 3 and not landed. Its RTL change and the monitor that counts
parks and reads in windows of 250 cycles are the patch
``runs/park_windows_trial.patch`` (``git apply`` on 46c3e7d, with
``tb/park_monitor.sv`` compiled after the bench files).

- The run of parked copies keeps a tail of five places past its first
  missing sequence. At the compare stage no cell of ``park_lag``,
  ``park_depth`` or ``gap_chain`` came more than three places behind the
  highest sequence of its flow and plane (seed 1).
- The engine keeps the run while it drains. A read moves the run's start on,
  and a read that empties its first part starts it again at the tail's
  first copy.
- A void park writes no macro, so a second copy never holds a read back.
- A flow without a delay gives its marker up when it starts to park.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - run, cells lost at seeds 1, 2 and 3
     - 46c3e7d
     - trial
   * - ``park_lag``, one flow, lag 750
     - 3,499, 3,499, 3,499
     - 2,848, 2,848, 2,848
   * - ``park_lag``, 13 flows, one B link down
     - 11, 2, 99
     - 62, 0, 2
   * - ``park_depth``, 17 flows, one B link down
     - 405, 197, 168
     - 405, 182, 131
   * - ``park_depth``, plane A down
     - 143, 152, 136
     - 120, 141, 122
   * - ``gap_chain``, ``eg_ready`` stall
     - 207, 572, 17
     - 146, 572, 265
   * - ``drain_priority`` (a design run)
     - pass, pass, pass
     - fails at seed 1 (``CNT_NO_WAY`` 1)

Without the marker change the one-flow and 13-flow rows stay as on
46c3e7d and the others are as in the trial column.

The one-flow case at seed 1 shows what stands behind the run. Once B's copy
of the lost cell came, B's copies were void parks (186 to 217 a window) and
A's 234 parks a window extended the run. The engine made a lookup in 249
cycles of each window, read 233 cells and was held 8 times by a park
writing its way, each hold costing two lookups. It therefore kept pace with
A's arrivals and never worked off the backlog, and 768 cells of the one
flow stayed parked. At that occupancy a window of four sets had no free
slot now and then, and the first copy dropped for want of a way (cycle
3,098) left a hole that broke the run, after which both planes parked
again. On 46c3e7d the same windows show 449 to 468 parks, none void, and
152 to 213 reads with 18 to 37 holds.

So the windows at full load also need an engine that reads clearly faster
than 15 cells in 16 cycles while one flow parks a cell every cycle, and a
placement that holds the depth rule's 771 cells of one flow. With a hole in
every fourth cell of each flow (one B link down) each engine pass costs
about 6 cycles besides its reads (on 46c3e7d, ``park_lag`` at seed 1, 14
to 16 passes a window of 250 cycles for about 7.5 reads each), which the
trial does not change. All three are changes of the park and release plan.

Sweep, stale stamp and chained gaps
===================================

Three faults remained or came with the repairs above, each seen at the top's
ports. The runs fail on 62c7d4a and the figures after are from the RTL of
this section's last commit, at seeds 1 to 3.

- Words of 32 flows stayed marked for the sweep while any of their flows was
  rejecting, so 32 silent flows kept every word marked and a pass took about
  8,200 cycles at full load. With a 10-bit deadline a silent flow's expired
  gap read as open at nearly the same phase of every pass. Deadlines now have
  13 bits and read as passed for 30,688 ticks, and a stale flow leaves the
  sweep once a token has found it stale.
- The first rejection was stamped in units of 32 ticks, so a flow turned
  stale 12 to 64 ticks after ``HOLD_MAX``. It is stamped to the tick now, in
  the fields that a rejecting flow does not use (its marker is given up).
- A flow with a pending marker counted each gap given back from the
  handback. Every gap given back now counts from the latest park, which a
  flow that keeps its marker holds in its delay field, and a miss whose hold
  has passed turns into a search at once.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - run
     - 62c7d4a
     - after
   * - ``sweep_load``, four flows disabled at full load
     - two of four still hold their three cells 20,015 cycles after the
       disable (seed 1)
     - pass, each empty 2,092 to 4,868 cycles after its gap opened
   * - ``sweep_load``, 32 silent gaps, one in each word
     - 16 of the 32 still parked 10,426 cycles after the gap opened
     - pass, the last of the 32 empty 8,985 to 9,097 cycles after its gap
       opened
   * - ``stale_exact``, relearn after the first rejection at ``HOLD_MAX``
       822, 555, 186
     - 875, 612, 228 cycles
     - pass: each relearns at the first header that comes more than
       ``HOLD_MAX`` + 2 cycles after it, and stays stale through 70,000
       silent cycles
   * - ``gap_chain``, 28 gaps on one plane, flow disabled
     - 25 cells still parked 2,295 cycles after the disable
     - all leave; the gaps after the first leave 4 cycles apart, from the
       latest park plus the hold time
   * - ``gap_chain``, 500-cycle ``eg_ready`` stall at full load
     - ``CNT_NO_WAY`` 1,551 / 2,470 / 578, cells never left 183 / 474 / 17
     - ``CNT_NO_WAY`` 1,817 / 2,719 / 580, cells never left 207 / 560 / 17

The stall phase of ``gap_chain`` is no better. The cells that never leave are
dropped for want of a way while both planes' copies park, as in
``park_depth`` (see "Still open"), and gaps that count from the latest park
expire sooner than from the handback. Copies dropped for want of a way now
count as parks for that time, which took the phase from 248 / 1,045 / 17
cells to the figures above. ``check_gaps`` still finds the 28-gap phase late:
each gap after the first counts from the flow's latest park, up to 142 cycles
after its own hold time ends, since the unit keeps no time for each parked
copy.

Two tokens a cycle, one for each idle plane, would halve the sweep's worst
pass, but ``drain_priority`` then dropped a cell at seed 3, so the sweep
keeps one token a cycle and the deadline got 13 bits instead of 12. A flow
without a delay first gave its marker up when it started to park, like every
other flow, but then the one flow spread over four links in ``park_depth``
never measured its delay (``CNT_DELAY`` 0), so it keeps the marker as before.

Reads held by a write
=====================

In the first phase of ``park_depth`` one flow runs at full load over four
links with plane A 750 cycles ahead. The flow's parked copies span three laps
of the 256 sets, and the engine frees the slots of the lowest lap in the way
that it reads next. Plane A's new cells took those slots, each such write
held the engine's read once more, and from cycle 2,391 of seed 1 the engine
released one cell in 7 to 13 cycles. Plane B's copies then overtook the
engine and parked beside A's, the windows filled and 66 cells lost both
copies. At the edge that repeats a read held by a write, parks now keep off
the read's way, and a park whose only free slots lie there is dropped
(09ef4c9).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``park_depth``, one flow over four links (seed 1)
     - 62c7d4a
     - 09ef4c9
   * - engine passes
     - 58
     - 2
   * - reads held
     - 274
     - 144
   * - cells lost
     - 66
     - 0
   * - ``CNT_NO_WAY``
     - 761
     - 342
   * - peak occupancy
     - 1,022
     - 867

The drain still falls behind plane B, at 0.885 cells a cycle, so B's copies
still park beside A's and 342 cells are dropped, each of them a cell whose
other copy leaves. ``park_depth`` stays open (see "Still open").

Marker park time, same-cycle delay and lost queue joins
=======================================================

Three more faults were seen at the top's ports on 995d9ee. The runs fail on
that RTL and pass after 83d5cb8, whose three commits are one repair each.

- A flow with copies parked and a marker pending keeps its latest park in
  the rejecting bit and delay bits 3:0, in units of 128 ticks. The compare
  stage cleared rejecting at every accepted header, so the trailing plane's
  cut-through of a lost cell dropped bit 4 of that time. The engine then
  read the latest park 2,048 ticks early, and the next miss turned into an
  expiry search at once. The field now stays as it was when such a flow
  neither parks nor drops a copy (13e8e05).
- With the planes in step both copies of a cell often reach the compare
  stage in one cycle. A's cut-through set the marker, and B's copy, judged
  against the same entry, was a plain duplicate, so no copy was left to
  measure the delay. Such a flow kept ``HOLD_MAX`` and its marker, and
  parked both planes' copies behind a cell lost on both planes. B's copy
  now measures the delay from A's cell time, and a second copy stamped
  before the first measures one unit (b2a5452).
- A flow found expired by a sweep token joins the engine queue of two. A
  join that found both places taken was dropped, and so was a token of B
  refused beside a refused header of A, so the flow waited for the next
  pass, 8,000 to 16,000 cycles at full load. The sweep now goes back to the
  flow of a lost token (83d5cb8).

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - run
     - 995d9ee
     - 83d5cb8
   * - ``marker_chain``, twelve trials of one flow that keeps its marker,
       lag 300, ``HOLD_MAX`` 1,000
     - 6 of 12 trials lose E + 4, ``CNT_EXPIRED`` 6 (seeds 1 to 3)
     - pass, 84 of 84 cells leave in order (seeds 1 to 3)
   * - ``step_no_delay``, 32 flows in step, cells lost on both planes
     - seed 3: ``CNT_NO_WAY`` 42, peak occupancy 236, 20 cells lost; seeds
       1 and 2 pass
     - pass at seeds 1, 2, 3 and 11; seed 3: ``CNT_NO_WAY`` 0, peak
       occupancy 6, ``CNT_EXPIRED`` 31
   * - ``queue_full_sweep``, 384 disabled flows beside full load in step
     - seed 11: 108 flows hold cells 20,000 cycles after the disable, one
       36,006 cycles after it; seeds 1 to 10 and 12 pass
     - pass at seeds 1 to 12; 27 to 43 flows hold cells at 20,000 cycles,
       the slowest empties 25,548 to 27,378 cycles after the disable (seeds
       1, 2, 3, 11)

``queue_full_sweep`` fails on 995d9ee at one seed of twelve, by 6 cycles,
because a pass here takes about 10,000 cycles against the 16,416 of the
worst case. After the repair the slowest flow waits for the engine's 768
releases in the egress slots that the cut-through leaves, one in 16 cycles.
``step_no_delay`` does not hold each gap to ``HOLD_MAX`` plus a margin,
because expired gaps also wait behind other flows' drains, which the
interface leaves free.

On 83d5cb8 the twelve design runs and the thirteen others of the sign-off
configuration pass at seeds 1 to 3, except ``gap_full_load`` at seed 2
(``CNT_NO_WAY`` 10, as on 89a3888). ``gap_chain`` loses 207, 572 and 17
cells at seeds 1 to 3 (207, 560 and 17 before), and ``park_depth`` at seed 1
drops 342 copies in its first phase and loses 405 cells with one B link down
and 143 with plane A down (315 and 161 before). Both stay open (see "Still
open").

Link reset and CNT_GOOD
=======================

The partition bench (``make link-bench``) sends one good cell and pulses
``lnk_rst_n`` at offsets 1 to 8 link edges after the cell's last word, at
LANES 2, 3 and 4. At offset 4 the reset's first edge is the commit's, and
``link_ebuf`` cleared ``good_event`` there while the write pointer, which
is not reset, advanced. The cell was delivered and ``CNT_GOOD`` stayed 0, at
every LANES value. ``good_event`` now loads outside the reset, and every
offset passes.

Size
====

The top's free-slot probe in the park buffer took each set's valid bits
through a 256-way selection. Selecting each bank's row first and then
rotating the four banks gives the same bits from 64-way selections. The
synthesized top fell from a mean of 106,136 to 101,998 cells over three
synthesis seeds, and the repaired RTL of 14ee22f synthesizes to 101,181
(seed 0), against the limit of 105,000. The RTL of 18f97e4 had given 104,937
at seed 0 and 105,362 to 105,903 at seeds 1 to 3.
