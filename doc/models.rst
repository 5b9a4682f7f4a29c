=====================================
Hitless Merge Unit: Protocol Models
=====================================

The merge of the two planes' copies is a small ordering protocol between the
merge pipe, the park buffer, the release engine and the egress FIFO. We
check it with two Murphi models, whose decisions ``merge_pipe``,
``park_buffer``, ``release_engine`` and ``egress`` follow. The message model follows single headers,
parks, lookups and releases as atomic steps that interleave in every order.
The pipeline model follows the merge pipe cycle by cycle with its tables.
Both are checked with rumur, and ``make model`` runs them outside CI.

Every counterexample that the models gave led to one of the decisions below,
and each has a directed bench case in ``tests/cases/model_*.txt``. The
merge core follows these decisions, and "Hitless Merge Unit: Merge Core"
records the choice that decision 4 of the specification leaves open.

Message model
=============

``model/merge_messages.m`` holds both planes, the flows' table entries, a
park buffer with its write queue, the release engine and the egress FIFO.

.. list-table::
   :header-rows: 1
   :widths: 25 30 45

   * - item
     - model
     - design
   * - flows
     - 1, and 2 to a bounded depth
     - 1,024
   * - sequence
     - 3 bits, modulo 8
     - 16 bits, modulo 65,536
   * - window (0 < d < window parks)
     - 3
     - 1,024
   * - out of window
     - d = 3
     - 1,024 <= d < 32,768
   * - duplicate
     - d >= 4
     - d >= 32,768
   * - plane-to-plane lead
     - at most 2 copies per plane in flight, and a copy is taken before the
       sender is 3 cells further on
     - 750 cycles, plus 72 in the partition and collection
   * - park buffer
     - 2 slots, any slot
     - 1,024 cells, 16 candidate ways
   * - park write queue
     - 2 entries
     - a few entries
   * - egress FIFO
     - 2 cells, one leaves at any time
     - one cell a cycle leaves

The sender gives every cell to both planes, or loses the copy on either
plane, or on both. Each plane delivers a flow's copies in order, and a
header is taken from either plane at any time. The merge pipe applies the
merge rule of the specification to one header in one step. The park
decision reserves a slot and sets its tag at once, and the data follows
through the write queue. The release engine looks up (F, E), acts on the
answer in a later step, sends the cell found and frees every copy of
(F, E). Time is not modelled. A deadline may pass, and the stale time may
end, at any moment at which the design allows it, which covers every
setting of the hold time. The delay is not modelled either. A flow that
starts to park with a marker pending may keep the marker or give it up for
a run of its parked copies, which the design does once the flow has
measured a delay.

The model checks these properties in every reachable state:

* every cell is released at most once, never after a newer cell of its flow,
  and never unless it was sent (a ghost status per sequence, in send order)
* the flow's parked-copy count equals the copies in the buffer
* a parked copy always lies in the window ahead of the flow's E, or of the
  engine's working E while the engine owns the flow
* a flow that is neither drained, nor waiting for the engine, nor holding an
  open gap has nothing parked
* a flow in the learn state holds no copy and no drain
* a flow's run holds exactly one copy of each of its sequences and nothing
  else, is never kept while the engine owns the flow, and never stands
  beside a pending marker
* a delay measured on a late copy of a released cell is measured against
  that same cell's first copy
* the engine only takes a lookup answer for the sequence it is draining, a
  park write lands only in the slot reserved for it, and a parked cell's
  data equals its tag
* no state is stuck (rumur's deadlock check)

Pipeline model
==============

``model/merge_pipeline.m`` takes one clock cycle per step. In a cycle each
plane may present a header at the entrance, ``eg_ready`` may be high or
low, and the release engine may wait, find a cell or miss.

.. list-table::
   :header-rows: 1
   :widths: 25 30 45

   * - item
     - model
     - design
   * - flows
     - 2
     - 1,024
   * - flow table
     - four copies (w, r) of 2 entries, live-value table of 2 bits
     - four copies of 1,024 entries, live-value table of 1,024 bits
   * - entry
     - E (1 bit), parked count (0 or 1), drain pending
     - 64 bits
   * - egress FIFO
     - 6 entries, 8 with a landing stage
     - as the egress gives

A header enters in cycle t and its table read is made at the edge that ends
t, together with the live-value bit. The macros return the old entry when
the same edge writes it. The header is in stage 1 in t + 1 and in stage 2 in
t + 2, where it is judged and its result written through its plane's writer
at the edge that ends t + 2. Stage 2 takes plane A's header before plane
B's, then the release engine acts. The engine takes a flow when a header
leaves it waiting for a drain while the engine is idle, holds its working
copy, and hands it back through a register that waits for a free writer.
Cut-through cells and the engine's cells go into the egress FIFO, at most
two a cycle, and the entrance stops when the FIFO is too full. These are
the only stall and bypasses of the plan, with the one extra bypass that the
model showed to be needed.

The model checks:

* every header in stage 2 is judged on the entry that the merge rule gives
  when it is applied to all headers and engine steps one at a time, in
  decision order
* after every cycle the table, read through the live-value table, equals
  that reference for each flow that the engine does not own and whose
  handback is not waiting, and the working copy and the handback equal it
  too
* a write makes the other writer's copies of that entry dead, so that any
  read of them stops the check
* no entry is written by both writers in one cycle
* the egress FIFO is written in decision order, at most two a cycle, and
  never overflows

Results
=======

.. list-table::
   :header-rows: 1

   * - run
     - states
     - seconds
     - verdict
   * - ``merge_messages`` (one flow, park while drained)
     - 11,466,354
     - 87
     - no error
   * - ``merge_messages_handoff`` (hand d = 0 to the engine)
     - 21,603,324
     - 159
     - no error
   * - ``merge_messages_two_flows`` (two flows, 16 steps deep)
     - 8,605,001
     - 75
     - no error
   * - ``merge_pipeline``
     - 2,689,710
     - 189
     - no error
   * - 14 fault runs
     - 80 to 1,577,496
     - 0 to 58
     - each finds its error

The figures come from ``make model`` on the models of f7b70cb, where a
header may give a pending marker up for a run. Runs use four threads on a
shared machine, so the times vary by about a third with its load, and a
fault run may find a different trace of the same fault each time. In the
first run on f7b70cb, ``fault_planes_apart`` stopped on "both writers wrote
one entry in a cycle" before it reached its own error, and three reruns and
a second ``make model-faults`` found the expected one. Two cut-downs were
needed to stay within five minutes. Two flows in the message model ran past
the limit (more than 46 million states after 450 s), so that run is bounded
to 16 steps. The pipeline with a landing stage (``LANDING=1 DEPTH=8
STOP_ROOM=8``) passed once in 571 s with 7,248,758 states, and ``make
model`` keeps only its fault run.

Counterexamples
===============

We name the planes A and B and give sequence numbers as the models have
them. The first two traces, and the landing stage's, came up while the
models were written. The others show what each remaining decision guards
against: the fault run of ``make model`` turns that decision off, and the
checker finds a trace like the one below. Every fault run must still find
its error, so each check is seen to fail on a bad design.

Message model
-------------

Cut-through while waiting for the engine (``model_waiting_cut_through``)
   E = 1. Cell 1 is lost on B and cell 2 comes on both planes. B's 2 arrives
   first and parks. A's 1 cuts through (E = 2) and requests a drain, but
   before the engine takes the flow, A's 2 and A's 3 cut through as well,
   because the flow is not yet being drained. B's parked 2 is now two behind
   E, no lookup reaches it, and it stays parked for ever.

Sequence space overtaken
   An early version let the sender run a full sequence space ahead of a flow
   that still had parked copies, and the engine then released an old parked
   cell after a newer one with the same number. In the design the hold
   deadline keeps E within 822 cycles of the newest cell, far inside 32,768
   sequences, so the model now keeps the sender within half the sequence
   space of E while the flow has parked copies or a drain. This is an
   assumption about the deadline, not a fault of the merge rule, and needs
   no bench case.

Stale lookup answer (``model_stale_lookup``)
   E = 2, A has lost 2 and A's 3 has parked. The deadline passes and the
   engine looks up (F, 2), which misses. Before the engine acts on the miss,
   B's 2 arrives, finds d = 0 against the working E and parks. The engine
   then steps over 2 on the old answer, releases 3 and leaves B's 2
   orphaned.

Read before the park write (``model_read_before_write``)
   E = 2, cell 2 is lost on both planes and A's 3 parks. Its tag and valid
   bit are set at the decision, but its data still waits in the write queue.
   The deadline passes, the engine steps over 2, hits 3, sends it and frees
   the slot. The queued write then lands in a free slot, where it would
   overwrite the next cell parked there, and the cell sent was never read.

Hand-off with a copy still to free (``model_handoff_behind``)
   E = 1, cell 1 is lost on both planes and B's 2 parks. The deadline passes
   and the engine steps over 1. A's 2 arrives with d = 0 against the working
   E, is handed to the engine and sent, and the engine notes that B's copy of
   2 is still to be freed. B's 3 arrives before that lookup, is handed over
   too, and the engine's note moves on to 3. B's 2 is orphaned.

Marker kept after its sequence came round (``model_marker_kept``)
   Cell 2 comes on B alone, is released and becomes the marker. Its
   duplicate never comes, so the marker stays pending. Eight cells later the
   next cell with sequence 2 is released, and when its late copy arrives the
   delay is taken from the first cell's first-copy time, eight cells too
   long. In the design this is the marker aliasing of 1,024 sequences.

Hold shorter than the plane delay (``model_short_hold``)
   Cell 0 comes on B alone and cell 1 on both planes. A's 1 is learnt and
   released. B's 0 arrives late as a duplicate, which is rejected and starts
   the stale time. If the stale time ends before B's 1 arrives, the flow
   relearns at B's 1 and releases 1 a second time.

Run kept after a park outside it (``model_run_kept``)
   E = 0 and cells 0 and 1 are lost on A. A's 2 parks and starts the run
   R = 2. B loses 0 and brings 1, which parks below the run. If that park
   leaves the run standing, the run claims copies of 2 and 3 while 1 and 2
   are parked. A later copy of 3 would be dropped as a duplicate although
   no copy of 3 is parked, and a cut-through of 0 would ask for no drain
   with 1 parked at the new E. The model's planes deliver in order, so it
   finds this through the run property; in the design a plane's cells of
   one flow come over four links and can arrive swapped.

Pipeline model
--------------

Here t is the cycle in which a header enters, so it is judged in t + 2.

Read at the write edge (``model_read_at_write_edge``)
   B's header of F with E = 0 enters in t and cuts through in t + 2 (E = 1).
   A's copy enters in t + 2, and its read is made at the edge that writes
   E = 1, so the macros return E = 0. In t + 3 nothing of F is in stage 2,
   so the same-cycle bypass has nothing to give, and in t + 4 A's copy is
   judged on E = 0 and released again. The write made at a header's own
   read edge must be forwarded to it.

Back-to-back headers of one flow (``model_back_to_back``)
   A's 1 of F enters in t and A's 0 in t + 1. In t + 2 the 1 parks while the
   0 is in stage 1. Without the stage-2 bypass the 0 is judged on a parked
   count of 0 and cuts through without requesting the drain.

Both planes on one flow (``model_same_cycle_planes``)
   B's 0 enters in t, then A's 0 and B's 0 again in t + 1, so that they
   reach stage 2 together. A's header parks. If B's header is judged on its
   own stage-1 entry, it misses A's park, and both results would be written
   to the same entry by both writers in one cycle.

Handback not forwarded (``model_handback_forward``)
   The engine takes F, finds nothing and hands F back in the cycle in which
   F's next header moves into stage 2. The table still holds F's entry from
   before the drain, since the started entry went to the engine. Judged on
   it, the header would see the old E and parked count.

Engine first in the FIFO (``model_egress_order``)
   In one cycle plane A's header of G cuts through and the engine sends F's
   next cell. If the engine takes the first FIFO port, the FIFO order
   differs from the decision order.

Engine beside a landing stage (``model_landing_order``)
   With a landing register between stage 2 and the FIFO, B's 0 of F cuts
   through in cycle c and the engine takes F. In c + 1 A's header of G cuts
   through and the engine sends F's 1. Written straight into the FIFO, F's 1
   overtakes G's cell, which is still in the landing register.

Egress stop too late (``model_egress_stop``)
   With the entrance stopping only while fewer than four FIFO entries are
   free, and ``eg_ready`` low, the headers already in the read and compare
   stages and the two entering overflow the FIFO.

Decisions
=========

These hold for ``merge_pipe``, ``park_buffer``, ``release_engine`` and
``egress``.

Merge and release
-----------------

1. A flow whose drain has been requested but not yet started counts as
   being drained. Its headers park, d = 0 included, until the engine takes
   the flow, so only the first d = 0 header after a gap cuts through.
   Requests wait while the engine drains another flow.
2. While the engine owns a flow, a header with d = 0 against the forwarded
   working E parks like any other header of that flow, and the engine finds
   it at its next lookup. We recommend this over the hand-off, which needs
   the extra rule below. If the merge core hands the header to the engine
   instead, it may do so only when the engine has no copy of E - 1 left to
   free, and otherwise the header parks. Both versions pass.
3. The drain that follows a cut-through starts at the new E (s + 1). No
   copy of s can be parked at that moment under decisions 1 and 4, so no
   lookup of s is needed to free one.
4. A park of the drained flow at the sequence that the engine has just
   looked up voids that answer, and the engine looks up the same sequence
   again. In the design the tag compare of cycle t misses a park decided in
   cycle t, so the answer of cycle t is dropped when the merge pipe parks
   (F, s) of the engine's flow at the engine's lookup sequence in cycle t.
5. Tags and valid bits are set when the park is decided, so lookups see a
   copy whose data is still in the write queue. A hit is sent and freed only
   after every copy of (F, E) has left the write queue. The engine waits, or
   takes the data from the queue.
6. When the engine misses at E during a drain, the drain ends and E goes
   back to the table through the merge pipe. If copies are still parked, a
   new gap is open, and its deadline is set again to now plus the hold
   time. A cut-through that leaves nothing parked closes the gap.
7. An expiry search steps over at most window - 1 sequences before it hits,
   since every parked copy lies in the window ahead of E. The model checks
   this bound.
8. The marker is replaced when a released cell has the marker's sequence
   (the specification's decision 7), and a stale relearn clears the marker.
   A late copy of a cell that the deadline skipped may still match an older
   marker, and so may a new cell that looks like a duplicate after an
   outage of more than 32,768 sequences. The measured delay is then too
   long, never too short, and the hold time stays at most ``HOLD_MAX``.
9. ``HOLD_MAX`` must not be shorter than the longest plane-to-plane delay
   including the elastic buffer and the collection (the default 822 is
   750 + 72 cycles). The stale relearn is safe only then, because a late
   copy that arrives after the stale time would otherwise be learnt and
   released again.

Pipeline
--------

10. A header moving from stage 1 to stage 2 takes, newest first: a table
    write made at that edge (a stage-2 result or a handback), a write made
    at its own read edge, then the macro data. With a write register
    between stage 2 and the macros, this cycle's stage-2 results come
    first, then the write register, then the write made at the read edge.
11. In stage 2 a header takes, newest first: the entry with which plane A's
    header of the same flow starts the engine in this cycle, the engine's
    working copy, plane A's result for plane B's header of the same flow,
    the handback register, then the entry it brought from stage 1.
12. Two headers of one flow in stage 2 give one write, plane B's result
    with both updates, through one writer. Both writers never write one
    entry in a cycle.
13. The engine takes a flow in stage 2, when a header leaves the flow
    waiting for a drain and the engine was idle at the start of the cycle.
    The started entry goes to the engine and not to the table, and the
    engine makes no lookup in that cycle. While it owns the flow, that
    flow's parks update the working copy in the same cycle.
14. The handback waits in its register for a writer that no stage-2 result
    uses. A stage-2 result of the same flow replaces it, because that
    result was computed from it. While the register is full the engine
    hands back no other flow.
15. Within a cycle the decision order is plane A, plane B, then the engine.
    The engine takes a FIFO port only after the merge pipe's cells of its
    cycle. With a landing stage after stage 2, the engine's cell goes
    through the landing stage as well, and at most two cells a cycle enter
    it.
16. The entrance stops while fewer than six FIFO entries are free (two
    headers entering, two in stage 1 and two in stage 2), or fewer than
    eight with a landing stage. The engine uses only the room left after
    them.
17. The live-value bit is taken at the read edge together with the macro
    data, so that both are of the same edge. The model never reads the
    other writer's copy.

Run of parked copies
--------------------

18. A flow that starts to park with no marker pending keeps a run: its
    first parked sequence R, while its copies are exactly one of each
    sequence from R to R + parked - 1. A park of R + parked extends the run,
    and any other park, or the engine taking the flow, ends it. A header
    inside the run is the other plane's copy of a parked cell and is
    dropped as a duplicate. A cut-through over a run asks for a drain only
    when the run starts at s + 1. A new marker is set only while nothing is
    parked, because the design keeps the run in the marker's fields.

What the models leave out
=========================

The message model has no time, so it says nothing about whether a deadline
fires too early or late. Its park buffer is fully associative, with no
sets, ways or single-port conflicts, and each plane delivers a flow's
copies in order. With one flow it leaves out the engine and the park
buffer shared between flows. Two flows are checked only for traces of up
to 16 steps. Flow enable and disable, the counters and the delay
arithmetic are left out.

The pipeline model keeps only the parked count, not the buffer, and knows
only d = 0 and d = 1, so it has no window, duplicate or learn branch. It
has no deadlines, sweep tokens or init pass, so a waiting flow is taken
only when one of its headers passes stage 2. The collection trees, the
egress output bank and ``eg_ready``'s skid register are left out. Two flows
are enough for the copies and the live-value table, because every entry
behaves alike and only the sharing of writers and ports couples them. The
version with a landing stage is not rerun by ``make model``, so only its
order fault is checked there.

Running
=======

``make model`` (or ``make -f model/model.mk model``) generates each
checker with rumur, compiles it with ``cc -O2 -mcx16``, runs it with four
threads and a limit of 300 seconds, and fails on any error, on a run without
a verdict and on a fault run that no longer finds its error. Logs and
counterexample traces are in ``build/model/``. rumur comes from the
Debian package ``rumur``.
