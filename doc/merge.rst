=====================================
Hitless Merge Unit: Merge Core
=====================================

The merge core takes one header per plane each cycle from the two collection
trees, judges it against its flow's entry and then releases the cell at once
(cut-through), parks it or drops it. Parked cells wait in the park buffer
until the release engine sends them, in sequence order, into the slots of the
egress queue that cut-through cells leave free. This document gives the
pipeline, the flow entry, the park buffer, the release engine and the egress
queue as built, and the choices we made where the specification leaves room.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - module
     - job
   * - ``plane_collect``
     - One per plane. A cell register for each partition, the pair offers and
       the output register at the merge core.
   * - ``merge_pipe``
     - Entrance, read and compare stages, the write registers, the handback
       register and the sweep. The only writer of the flow table.
   * - ``flow_table``
     - 1,024 entries of 64 bits in four copies of eight ``ram_1r1w128x64``,
       the live-value table, and the learn flags in flops.
   * - ``park_buffer``
     - 1,024 cells in sixteen ``ram_sp256x256`` as four ways of 256 sets,
       tags and valid bits in flops, placement, lookups and takes.
   * - ``release_engine``
     - Drains and expiry searches of one flow at a time.
   * - ``egress``
     - The landing registers, output register, skid register, two queue
       entries and the hold.
   * - ``hmu_core``
     - Instances, reset synchronizer and the counters of the register map.

Collection trees
================

Each plane's four partitions reach the merge core through ``plane_collect``.
Level 1 sits next to the partitions and has one cell register per partition.
Its ``cl_ready`` is a flop that is high exactly while the register is empty,
so a partition whose register is free hands over its cell in the cycle it
first shows ``cl_valid``. With one register per pair, the grant would have
to be offered ahead of time to one side of an idle pair, and a cell on the
other side would wait a cycle for it, one more than the 6-cycle budget has.

Each pair offers one of its two registers to level 2 through a multiplexer
next to the partitions, so only two cell buses per plane make the long haul
to the merge core. The pair's pointer is a flop. It stays on a register until
that cell is taken, and then moves to the other register if it holds a cell,
so the pair alternates by whole cells. Level 2 takes the two offers in turn
into the output register whenever both are valid. Its choice is worked out a
cycle ahead from the next state, so the select of every cell-wide
multiplexer in the tree comes straight from a flop.

A register that is taken at an edge shows ``cl_ready`` again in the next
cycle, and a partition sends at most one cell in four cycles, so level 1
never limits a plane's full load of 15 cells in 16 cycles.

Pipeline
========

The merge core moves as a whole. The egress raises ``hold`` one cycle ahead
when the queue could overflow, and in such a cycle no register of the
pipeline, the park buffer or the engine changes, the collection trees are not
served and the time base stops. The table follows a cell that cuts through,
counted from the cycle in which ``cl_valid`` rises at its partition.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - cycle
     - stage
     - work
   * - 0
     - partition
     - ``cl_valid`` and the cell at the partition port.
   * - 1
     - collection 1
     - The partition's register in ``plane_collect`` takes the cell.
   * - 2
     - entrance
     - Output register of ``plane_collect``. The merge pipe reads the header,
       or in an idle slot offers a token, and addresses the flow table
       for flow F. The flag words of F (live writer, enable, learn) are
       selected by F[9:5] and the set h of the header is formed.
   * - 3
     - read (R)
     - Entry from the register files, with the writes still in flight
       forwarded. The flag bits are taken by F[4:0]. From registered flows the
       stage decides where the compare stage will take the entry from. The
       park buffer probes the valid bits of the four sets h to h+3.
   * - 4
     - compare (C)
     - Both headers are classified and judged, placed and merged into new
       entries, which go to the write registers or to the engine. Starts,
       takes and parks are decided.
   * - 5
     - landing (L)
     - The cells land in two registers in the egress. A cut cell enters the
       egress queue, and a parked cell is written into its way at the end of
       the cycle.
   * - 6
     - output (O)
     - The cut cell is in the output register, with ``eg_valid`` high.

The cut-through latency is therefore 6 core cycles when the queue is empty
and the merge core is not held. The cell data follows the header in clock-gated
registers (``r_part``, ``c_part``, ``landed``), which load only for a header.
The landing registers belong to the egress, so a cell crosses from the merge
core to the egress in the compare cycle as a plain wire, and the egress
multiplexers work on local registers. The park buffer writes from the same
registers, one multiplexer away.

Flow entry
==========

An entry is 64 bits. Sequence fields are complete and times are coarse, because
deadline, delay and marker time at the resolution of one tick would need 36
bits where 25 are left.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - bits
     - field
     - meaning
   * - 63
     - pending
     - With copies parked, a drain is wanted. Set by a cut-through that may
       leave a parked copy at the new E, cleared when the engine takes the
       flow. With nothing parked, the flow stays stale until its next header.
   * - 62
     - rejecting
     - With nothing parked, every header since the first rejection was
       rejected. With copies parked, the run flag (see below), or with a
       marker pending, bit 4 of the latest park.
   * - 61
     - marked
     - A delay marker waits for its duplicate.
   * - 60:54
     - delay
     - Plane-to-plane delay in units of 16 ticks, 1 to 126. 127 means none
       measured yet. A flow with copies parked and a marker pending has
       none, and keeps here the deadline's bits 12:10 (60:58) and bits 3:0
       of the latest park in units of 128 ticks (``tm_now[11:7]``).
   * - 53:46
     - mark_time
     - ``cl_time[11:4]`` of the marker's first copy. With copies parked and
       no marker, bits 12:10 of the deadline in its low bits. While
       rejecting, ``tm_now[15:10]`` of the first rejection in its low bits.
   * - 45:36
     - mark_seq
     - Low 10 sequence bits of the marker, or of the first copy of the run.
       With copies parked outside a run and no marker, ``tm_now[11:2]`` of
       the latest park.
   * - 35:26
     - stamp
     - While copies are parked, bits 9:0 of the deadline of the open gap,
       which counts units of 4 ticks in 13 bits (``tm_now[14:2]``).
       While rejecting, ``tm_now[9:0]`` of the first rejection.
   * - 25:16
     - parked
     - Number of parked copies of the flow.
   * - 15:0
     - expected
     - E, the next sequence to release.

The two uses of ``stamp`` never overlap: a gap exists only with copies
parked, and the stale clock runs only with none. The same holds for
``rejecting`` and ``pending``, and a flow gives a pending marker up at its
first rejection, so the marker's fields are free for the stamp's high bits.
After reset every entry is
written to the learn state (delay 127, all else zero) by the init pass, which
writes flows 0 to 511 with writer 0 and 512 to 1,023 with writer 1 in 512
cycles.

Run of parked copies
--------------------

A flow that starts to park keeps its first parked sequence R in
``mark_seq`` and sets the run flag. The flag says that the flow's parked
copies are exactly one copy of each sequence from R to R + ``parked`` - 1.
A park of R + ``parked`` extends the run. Any other park, or the engine
taking the flow, clears the flag for as long as copies stay parked. The run
needs the marker's fields, so a marker that is pending when the flow starts
to park is given up if the flow has measured a delay. A flow with no delay
yet keeps its marker and starts no run. With the flag set, the compare
stage knows two things without a lookup:

* A header inside the run is the other plane's copy of a parked cell. It is
  dropped and counted as a duplicate instead of taking a second slot.
* A cut-through of s leaves nothing behind it to drain unless s + 1 = R, so
  the engine is asked for only by the cut that reaches the run. Without the
  flag, every cut-through over parked copies asks for a drain.

For example, when the leading plane loses sequences 100 and 101 of a flow
and parks 102 to 105, the run is 102 with four copies. The trailing plane's
100 cuts through with no drain, its 101 cuts through and sets ``pending``,
and its copies of 102 to 105, which arrive while the flow waits for the
engine, are duplicates. The park buffer then holds four cells instead of
eight, and the flow takes one engine pass instead of two.

The marker gives way because a flow whose plane-to-plane delay is longer
than the time between its cells nearly always has one pending, and would
seldom keep a run. A flow without a delay keeps its marker, since it would
otherwise measure none while it parks often and hold every gap for
``HOLD_MAX``. Its delay field then holds the deadline's high bits and its
latest park, in units of 128 ticks, and reads as no delay. A flow whose
cells reach the core out of order, one flow spread over all four links of a
plane, parks so often that it measures its delay only this way.

A second copy is told apart late in the compare cycle, so the park buffer
still gives it a slot and writes it there, but never sets its valid bit
(a void park). Its slot counts as taken in that cycle only. This keeps the
run check off the park buffer's paths from the park decisions. The engine's
state and the handback register never carry a run, so a header of a flow
that the engine owns always parks.

Times
-----

A new deadline is now plus the hold time, rounded up to whole units of 4
ticks, plus two units. One unit covers the rounding of now and one covers
the sums with now, which are registered a cycle early, in the merge pipe and
in the engine alike. A deadline therefore lies at most 514 units ahead
(``HOLD_MAX`` of 2,047). Deadlines are kept in 13 bits, and one has passed
while ``(now - deadline) mod 8192`` in units is below 7,672. It is seen from
at most two units after the exact time and for 30,688 ticks, longer than
any pass of the sweep, and a deadline 1 to 520 units ahead reads as open.

The hold time is ``HOLD_MAX`` without a delay, and otherwise
``16 * delay + HOLD_MARGIN``, at most ``HOLD_MAX``. A measurement stores
``(cl_time[11:4] - mark_time) + 1``, so the delay is never below the true one
and at most 31 ticks above it. A second copy stamped up to 32 units before
the marker's first copy, as the planes' port-to-core spread allows, stores 1.

The first rejection is stamped to the tick in 16 bits. The stale limit, now
less ``HOLD_MAX`` less one as of the next edge, is registered a cycle early,
so a flow reads stale from exactly ``HOLD_MAX`` + 1 ticks after its first
rejection, and for 32,768 ticks from then. The first sweep token that finds
the flow stale sets ``pending``, which keeps it stale until its next header,
however long that takes, and its word is then no longer marked for it. An
entrance slot carries a token only when its plane has no header, at most one
a cycle, so at full load a pass over all 32 words takes about 8,500 cycles,
and at most 16,416 when the idle slots of both planes fall together.

Flow flags
----------

The live-value table, the flow enables (``FLOW_ENABLE``, flops of
``reg_block``) and the learn flags are read the same way. At the read edge a
32-bit word of each is registered by F[9:5], and in the read stage the bit
is taken by F[4:0], which splits each 1,024-way selection over two cycles. A
learn flag is set by reset and by an enable written from 0 to 1, and cleared
at the edge at which the result that learned is written, by the same write
decode as the live-value table. A flag change in the two cycles before a
header's compare stage is forwarded as the entry is.

Forwarding
==========

Two results of the same flow can follow each other every cycle, so an entry
is taken from the newest of these sources.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - source
     - when
   * - write register W2
     - Results of the compare cycle two cycles back, written at the read edge
       itself, which reads the old data. Forwarded in the read stage.
   * - write register W
     - Results of the previous compare cycle, written at the next edge.
       Forwarded in the read stage, and in the compare stage for the results
       of the cycle in which the header was in the read stage.
   * - handback register
     - The engine's working state of a flow it gave back, until written in a
       free writer slot or made stale by a newer result of its flow.
   * - engine
     - The working state of the flow that the engine owns.
   * - same cycle
     - When both planes carry one flow, both are judged against the same
       entry, and B's result carries both updates while A's is not written.

The read stage picks one source from registered flows and registers it one-hot,
and the compare stage classifies each header against all five sources at once
and then selects, so that no multiplexed entry stands in front of the
arithmetic. A flow that the engine takes at an edge counts as owned from then
on, but for one cycle its entry still comes from W or the table, while the
engine loads it from a register of the compare stage.

The compare stage is the loop that limits the clock, because its result is
forwarded to the next header of the flow in the next cycle. Each plane's
compare therefore reads its own copies of W (``w_check``) and of the header's
sequence (``c_key``), so these flops drive a few gates each rather than both
planes, the table write and the forwarding. The classes are formed without a
16-bit subtraction. With d = s - E, a header is near (d < 1,024) when the
high six bits of s and E are equal and s[9:0] >= E[9:0], or when s[15:10] - 1
(registered in the read stage) equals E[15:10] and s[9:0] < E[9:0]. It is
behind (d[15] set) when s[15] XOR E[15] differs from the compare
s[14:0] < E[14:0], and close behind (d >= 64,512) when s[15:10] equals
E[15:10] and s[9:0] < E[9:0], or when s[15:10] + 1 (registered too) equals
E[15:10] and s[9:0] >= E[9:0]. The stale test takes bit 9 of a 10-bit difference the
same way, and the deadline test forms the difference.

Merge rule
==========

The rule is that of the specification, with d = (s - E) mod 65,536. These
details are ours.

* A flow owned by the engine, or waiting for it (pending), parks every cell
  from E on, E included. A copy of E that the engine takes at the same edge
  is a duplicate.
* A learning flow learns at a header only when it has nothing parked and no
  drain pending, since copies left from before could never be found from a
  new E. Until then its headers are judged against the old E.
* A stale flow relearns at its next header, whatever its d, as the
  specification's table tries "F stale" before the other rows, unless that
  header is a duplicate close behind E (d >= 64,512), which is dropped. The
  stale clock starts at the first rejection and is reset only by a header
  that is released or parked. A duplicate close behind E, and one that
  measures the delay, is no rejection and leaves it as it is. It does not
  run while the engine owns the flow.
* When both planes carry one flow in a cycle, A is judged first. B's copy of
  A's cell is a duplicate if A was accepted and is rejected with A
  otherwise. When A learns, B is judged against A's sequence plus one. When
  A's cut sets the marker or renews its time, B's copy of that cell measures
  the delay from A's cell time, since no later copy of the sequence comes.
* Markers are set and replaced by cut-through releases only, and a new
  marker only while the flow has nothing parked, since the run uses the
  marker's fields. A marker that is pending when the flow starts to park
  stays only while the flow has no delay, so a flow that parks often still
  measures a first delay. A release by
  the engine, or a sequence that an expiry search steps over, clears a
  pending marker with the same low 10 bits, which can only be an older
  sequence of the same bits.
* A cut-through over parked copies sets ``pending``, unless the flow has a
  run that starts more than one sequence after the cut, and starts the
  engine when it is idle and no other flow waits in the engine queue. A
  waiting flow is started by its next header or by a token. A header whose
  gap deadline has passed starts an expiry search.
* A header that would park inside its flow's run of parked copies is a
  duplicate.

Park buffer
===========

Placement
---------

A cell of flow F with sequence s may take any way of sets h to h+3, with
h = (s[7:0] + hash(F)) mod 256, where hash(F) is F[7:0] bit-reversed with
F[9:8] exclusive-ORed into its two top bits. The four sets lie in four different
banks (set[1:0]), so one row per bank is read. The slot's tag holds F, the
offset 0 to 3 from h and s[9:8], which with the set gives s[9:0].

In the read stage the park buffer probes the valid bits of the four sets of
each header and takes out the slots of parks about to set theirs. It also
marks the slots that the parks of the current compare cycle take. The compare
stage then starts from flops. A slot freed in the cycle of the probe still
counts as taken, for that cycle only.

Each way's four macros have one port, so a way takes one write or one read
at an edge. The way is chosen lowest first, and a park stays off these ways
as far as it can, in this order:

1. The way of the write queue's cell, which writes at the next edge unless
   a park takes its way.
2. The way that the engine reads.
3. For A, the only free way of B.

B takes its first choice unless A has it, and then its next. When A holds
B's only free way, B's cell shares that way through the write queue. A
park that has to take the read way or the queue's way goes first, and the
read or the queued write waits for a later edge. Tags and valid bit of a
park land one cycle after the decision, together with its macro write, or
ahead of it for a queued cell, so lookups and the probe see a queued cell
like any other.

A cell is dropped (``CNT_NO_WAY``) when all 16 slots are taken, or when
its flow's count is full. Three port cases are left, all met only with a
window nearly full: B shares A's way while the queue still waits for its own
write, B's only free slots in A's way lie in the bank of A's slot, or a
cell's only free slots lie in the way of a read that a write has held (see
"Lookups and takes").

Write queue
-----------

The queue holds one cell of B. A cell reaches the park buffer in its
plane's landing register one cycle after the decision, so a queued cell is
caught at the end of that cycle and written at the first edge whose port
no park takes, from the second edge after the decision on.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - register
     - meaning
   * - ``queue_valid``
     - A slot (``queue_set`` of ``queue_way``) waits for the queued cell.
   * - ``queue_fresh``
     - The cell is still in B's landing register and is caught at this
       edge.
   * - ``queue_cell``
     - The cell, in four clock-gated 256-bit slices, held inverted.

Since A and B can settle in one way at the same edge, the tags load
from one bus per way and bank, and B's shared slot is taken from a set of
another bank than A's slot. A take that frees the queued slot before the
write cancels the write. A queued cell can be taken through a copy in
another way at once, and through its own slot only after the write, since
every edge until then writes its way and a read of a written way is held.

For example, with 600 cells of one flow parked, ways 0 and 1 are full in
most windows and both planes often have free slots only in way 3. A then
writes way 3 at once, B's cell is queued for a slot of way 3 in another
bank, and it is written at the next edge while A's next cell goes to way 2.

Lookups and takes
-----------------

A lookup of (F, s) reads the four rows and compares 16 tags, and answers in
the next cycle with a 16-bit mask. Besides tag hits, it finds by slot the
parks of F and s decided in the cycle before the lookup and in the lookup
cycle, whose tags are not yet set. A park of F and s decided in the cycle of
the answer is absorbed by the take that follows: its valid bit is never set
and it counts among the copies freed. So no copy of a taken sequence is left
behind, which is what the specification's model reaches by voiding the
answer. A take reads one copy and frees every copy found. With copies in two
ways it reads the one whose way is not a plane's only free way, so that parks
of the same cycle keep their way.

The macro output is the only copy of a cell that the engine has read. While
the egress still holds such a cell, the next read is held back at its access
edge and repeated at the next one, and parks of its key that settle meanwhile
join the copies it frees. A read whose way is written at its access edge,
by a park or by the queue, is held the same way. Holding the read rather
than giving up the take saves the engine two cycles of lookups, without which
a drain in windows with only two free ways falls behind the trailing plane.

At the edge that repeats a read held by a write, no park takes the read's
way, and a park whose only free slots lie there is dropped. Only the queue
may still write that way, since its slot must be written before any read can
reach it. A read held by the egress alone gets no such edge, because it would
wait anyway, and parks then only prefer the other ways. Without this rule a
read could wait as long as parks kept finding that way as their only one.

Each way's
macros are clocked by ``way_clk[w]``. ``way_access[w]`` is the registered
access of the coming edge, and ``way_busy_d[w]`` says that the way holds
copies.

Release engine
==============

The engine owns one flow at a time. A drain starts after a cut-through that
may leave a parked copy at the new E, an expiry search when a deadline has
passed. In its first cycle the engine loads the flow's entry and makes no
lookup. A drain first looks up E - 1 once and frees any copy, then streams
lookups at E, E + 1 and so on, one a cycle: the copy found at E is read into
the egress and all copies are freed, and E moves on when the take commits. At
a miss at E the engine gives the flow back through the handback register, with
a deadline if copies remain, and with ``pending`` set if a copy of E parked in
that very cycle. A search looks up from E upward and turns into a drain at the
first sequence found, which becomes E (``CNT_EXPIRED`` counts the search).
During a search the compare stage sees the sequence being looked up as E, so a
late copy of a sequence already passed is a duplicate.

The deadline given back is that of the gap, which opened when a copy first
parked beyond the missing sequence, usually while the engine still drained.
So the engine keeps the deadline of the first copy that parks beyond E
during its ownership (``open_stamp``, computed as in the compare stage) and
drops it once a read reaches that copy's sequence, which then was no gap.
At a miss with copies left, the kept deadline goes back if there is one.
For example, a slow flow whose copy of E + 1 parks at tick 1,000 while the
engine still sends E - 1 gets the deadline 1,000 plus the hold time, not the
time of the handback plus the hold time. Without one, every copy left
parked before the handback, so the deadline counts from the latest park.
The engine keeps its own parks to the unit, and otherwise the entry holds
the latest park, to the unit in ``mark_seq`` or, with a marker pending, to
128 ticks in the delay field. A flow taken with a run of parked copies reads
all of them before it misses, so the start of its ownership stands in for
its latest park. If that hold has passed already, the miss turns into a
search at once, so a chain of gaps behind copies that parked long ago
expires a few cycles a gap. A park in the handback cycle itself gives a
deadline counted from the handback.

The unit keeps no time for each parked copy, so a gap found behind copies
that parked while an earlier gap was open counts from the flow's latest
park, not from the park of the copy right after it. Such a gap can wait up
to the spread of those parks longer than its own hold time.

A held read costs the engine one cycle: while it waits, the lookup stream
restarts at the sequence after it, whose answer arrives as the read commits.
Each next key is one of a few registers plus 0, 1 or 2, and those sums and
their sets are prepared, so only selects follow the answer. The engine also
registers the row of each bank for the next key.

A drain competes with the cut-through traffic of other flows for the
egress, while its own flow's new cells park. It ends only when the engine
overtakes the flow's arrivals, so a flow that carries most of the load can
stay drained for a long time after a gap.

Such a flow would also take the engine back at its next header after every
handback, since its headers come most often, and slow flows would wait until
their trailing copies park beside the leading ones. So the engine serves
flows in the order in which they asked for it, through a queue of two flows
in the merge pipe.

A header or token that asks for the engine while it is busy, or while
another flow heads the queue, puts its flow at the tail, unless the flow is
queued already. While the queue holds a flow, only its head can start the
engine, and every other flow that asks is refused and queued in turn. The
head leaves the queue when it reaches the compare stage with the engine
idle, whether it then starts or no longer needs the engine. A refused flow
is written into a join register first and enters the queue at the next
edge, so the join register is searched along with the queue. The join
register takes one flow a cycle, A's before B's, and a join that finds both
places taken is lost. A header whose join is lost asks again at its flow's
next header, and a token whose join is lost sends the sweep back to its
flow (see "Sweep").
When the queue is empty, the first flow that asks takes the engine. A flow that is given back and asks again therefore waits behind the
flows that asked while it was drained.

The queue is kept at two places because a deeper one drains the flow that
carries most of the load only after every queued slow flow, while its own
copies fill the sets along its sequence range.

Sweep
-----

A flow with copies parked but no header may never check its deadline, and
a rejecting flow with no header would lose its stale state, so a sweep
visits both. Every result written with parked copies, or with the rejecting
flag of a flow not yet stale for good, marks the flow's word of 32 flows.
The sweep steps over the 32 word marks one a cycle. At a marked word it
clears the mark and offers a token for each of the word's 32 flows in idle
entrance slots. A token is read and judged like a header. It starts a drain
for a waiting flow or a search for an expired one, sets ``pending`` for a
stale flow (see "Times"), and marks the word again if the flow still has
copies or is rejecting and not yet stale for good. It changes nothing else.

A token whose request for the engine is lost moves the sweep back to the
token's flow, which is offered again in the next idle slots, and the word
that the sweep was passing stays marked. The sweep therefore waits at a
flow that needs the engine until the queue has room, and an expired flow is
started within the pass that finds it, however many flows ask ahead of it.

While the engine is idle and a flow heads the engine queue, the idle slots
carry tokens for that flow instead, and the sweep holds its place. A slow
flow at the head would otherwise keep the engine idle until its next
header.

Egress
======

The queue has four places: the output register O, the skid register and two
queue entries. ``eg_ready`` enables only O's clock gates and enters only the
count, and the skid gives the queue a registered ready. Up to two cells enter at
an edge in decision order, A before B. With the queue empty and the skid free
the first goes straight up, to O or the skid, and a second (always B's) is
queued. Otherwise both are queued.

Queue entry 0 takes only A's cells and entry 1 only B's, so each entry loads
straight from its plane's landing register without a multiplexer. A bit
records which entry is older while both hold a cell, and it is A's when both
are written at one edge. An entry is never written while it holds a cell that
stays past that edge, which the hold makes sure of.

The hold is a register, so it is decided a cycle ahead. The compare stage
tells the egress which of its headers are cut through (``cut_coming``, or
the landed cut bits again while the merge core is held), and the egress
works out from its next state where they will go: the first straight up if
the queue is empty and the skid free, any other into its plane's entry. The
hold rises when such a cell would find its entry holding a cell that stays
past that edge, so with the planes in step, when two cut-through cells come
in many cycles, the trees stop only as often as the four places are truly
full. While the engine owns a flow, the hold also rises with the count after
the next edge above two, as two more cells could then fill the places. This
keeps the count low during a drain, so that the engine's cell finds room.

The engine's cell enters only in a cycle without a cut-through and with the
count at one or less, so it always goes straight up. It is taken from the way
outputs, one-hot for each 256-bit slice. The collection trees therefore stop
only for the queue's level.

Cell registers and clock gates
==============================

Every cell-wide register bank loads through clock gates rather than hold
multiplexers, and each bank has one ``clock_gate`` per 256-bit slice (bytes
32s to 32s + 31 of the cell, as in the park buffer's macros). A slice keeps
its own copies of the flops behind its gate enables and its multiplexer
selects, so a gated group is about 256 flops and can be placed next to the
slice of logic that it feeds. With one gate per bank, the 1,024 flops of a
bank spread over the die, and the deep tree below the gate clocks the distant
flops hundreds of picoseconds after the other registers.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - gate instances (s = 0 to 3)
     - bank and enable
   * - ``g_plane[p].u_collect.g_slice[s].g_slot[k].u_slot_gate``
     - Register of partition k (k = 0 to 3), on ``cl_valid`` and the slice's
       copy of ``cl_ready``.
   * - ``g_plane[p].u_collect.g_slice[s].u_out_gate``
     - Output register of the plane, when it is empty or taken.
   * - ``u_merge.g_cell[p].g_slice[s].u_r_gate``
     - Read stage, on the slice's copy of ``out_valid`` while the entrance
       is open.
   * - ``u_merge.g_cell[p].g_slice[s].u_c_gate``
     - Compare stage, for a header in the read stage.
   * - ``u_egress.g_slice[s].g_land[p].u_land_gate``
     - Landing register, for a header in the compare stage.
   * - ``u_egress.g_slice[s].g_queue[i].u_queue_gate``
     - Queue entry of plane i (0 for A), when a cut cell is stored in it.
   * - ``u_egress.g_slice[s].u_skid_gate``
     - Skid register, while it is empty.
   * - ``u_egress.g_slice[s].u_out_gate``
     - Output register, on ``eg_ready`` or while ``eg_valid`` is low.

The names are relative to ``u_core``, and p is the plane (0 for A).

Counters
========

``hmu_core`` registers each cycle's events and adds them to saturating
32-bit counters, in register order from ``CNT_DISABLED``. A counter
saturates on the carry out of its adder. ``CNT_DUPLICATE``
counts duplicates dropped at the compare stage and every copy freed beside
the one released, absorbed parks included. ``CNT_EGRESS`` counts cells
accepted at the port.

Decisions
=========

These are the choices the specification and the testbench depend on.

1. A d = 0 header of a flow that the engine owns, or that waits for it,
   parks (the models' recommended variant). There is no hand-off.
2. A drain that follows a cut-through also looks up E - 1 once.
3. Parks in flight are found by slot, and parks in the answer cycle are
   absorbed by the take, in place of voiding the answer.
4. A learning flow learns only with nothing parked and no drain pending.
5. The stale clock does not run while the engine owns a flow. A stale flow
   is tested to the tick against a limit registered a cycle early, and the
   first sweep token that finds it stale keeps it stale until its next
   header.
6. Same-flow headers of one cycle are judged against one entry, A first.
7. Markers are set only by cut-through releases of a flow with nothing
   parked. Engine releases and searches clear a marker of the same low
   bits. B's copy judged beside A's release of the same cell measures the
   delay.
8. Deadlines are in units of 4 ticks in 13 bits, rejection stamps in ticks,
   delay and marker time in units of 16 ticks. A deadline is at most two
   units late, a stale flow never late, and a measured delay at most 31
   ticks long.
9. A slot freed in the cycle of the probe counts as taken for that cycle.
   B's cell shares A's way through a write queue of one entry, and a read
   whose way is written at its edge is held a cycle.
10. The egress has two queue entries, one per plane, and the engine's cell
    enters only in a cycle without a cut-through, with at most one cell in
    the queue's places.
11. The parked count is 10 bits. A flow with 1,022 copies parked parks no
    more, and such a cell counts in ``CNT_NO_WAY``.
12. A gap that opens while the engine owns its flow keeps the deadline of
    the first copy that parked beyond E during the ownership and that no
    read has passed. Any other gap given back counts from the flow's latest
    park, and one whose hold has passed turns into a search at once.
13. Flows that ask for the busy engine are served in the order in which
    they asked, through a queue of two, so a flow given back waits behind
    the flows that asked while it was drained. A sweep token whose request
    is lost sends the sweep back to its flow.
14. A flow that parks with no marker pending keeps a run of its parked
    copies. A copy inside the run is dropped as a duplicate, and a
    cut-through asks for a drain only when the run starts right after it.
15. A flow that has measured its delay gives a pending marker up when it
    starts to park, so that it keeps a run. A flow without a delay keeps
    the marker and parks both planes' copies.
