=====================================
Hitless Merge Unit: Protocol Models
=====================================

The merge of the two planes' copies is a small ordering protocol between the
merge pipe, the park buffer, the release engine and the egress FIFO. We
checked it with two Murphi models before ``merge_pipe`` and
``release_engine`` were written. The message model follows single headers,
parks, lookups and releases as atomic steps that interleave in every order.
The pipeline model follows the merge pipe cycle by cycle with its tables.
Both are checked with rumur, and ``make model`` runs them outside CI.

Every counterexample that the models gave led to one of the decisions below,
and each has a directed bench case in ``tests/cases/model_*.txt``. The
merge core follows these decisions, and "Hitless Merge Unit: Merge Core"
records the choice that decision 4 of the specification leaves open.

Message model
=============

``model/merge_messages.m`` holds one flow (a second flow is given under
"Sizes and run times" below), both planes, the flow's table entry, a park
buffer, the park write queue, the release engine and the egress FIFO.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - item
     - model
     - design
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
     - 2 cells per plane in flight, a copy is taken before the sender is 3
       cells further on
     - 750 cycles plus 72 in the partition and collection
   * - park buffer
     - 2 slots, any slot
     - 1,024 cells, 16 candidate ways
   * - park write queue
     - 2 entries
     - a few entries
   * - egress FIFO
     - 2 cells, drained at any time
     - FIFO, one cell a cycle out

The sender gives every cell to both planes, or loses the copy on either
plane, or on both. Each plane delivers a flow's copies in order, and a
header is taken from either plane at any time. The merge pipe applies the
merge rule of the specification to one header in one step. Time is not
modelled. A deadline may pass, and the stale timeout may end, at any moment
at which the design allows it, which covers every setting of the hold time.

The model checks these properties in every reachable state:

* every cell is released at most once, never after a newer cell of its flow,
  and never unless it was sent (a ghost status per sequence, in send order)
* the flow's parked-copy count equals the copies in the buffer
* a parked copy always lies in the window ahead of the flow's E, or of the
  engine's working E while the engine owns the flow
* a flow that is neither drained, nor waiting for the engine, nor holding an
  open gap has nothing parked
* a flow in the learn state holds no copy and no drain
* a delay measured on a late copy of a released cell is measured against
  that same cell's first copy
* the engine only takes a lookup answer for the sequence it is draining, a
  park write lands only in the slot reserved for it, and a parked cell's
  data equals its tag
* no state is stuck (rumur's deadlock check)

Results
=======

.. list-table::
   :header-rows: 1

   * - run
     - states
     - seconds
     - verdict
   * - ``merge_messages`` (park while drained)
     - 11,748,242
     - 93
     - no error
   * - ``merge_messages_handoff`` (hand d = 0 to the engine)
     - 20,485,968
     - 184
     - no error

Runs use four threads. The fault runs stop at their first error within a
second.

Counterexamples
===============

We name the planes A and B and give sequence numbers as the model has them
(modulo 8). Every case below is a fault run of ``make model``, which must
still find it, so the check is seen to fail on the bad design.

Cut-through while waiting for the engine (``model_waiting_cut_through``)
   E = 1. Cell 1 is lost on B and cell 2 comes on both planes. B's 2 arrives
   first and parks. A's 1 cuts through (E = 2) and requests a drain, but
   before the engine takes the flow, A's 2 and A's 3 cut through as well,
   because the flow is not yet being drained. B's parked 2 is now two behind
   E, no lookup reaches it, and it stays parked for ever.

Stale lookup answer (``model_stale_lookup``)
   E = 2, A has lost 2 and A's 3 has parked. The deadline passes and the
   engine looks up (F, 2), which misses. Before the engine acts on the miss,
   B's 2 arrives, finds d = 0 against the working E and parks. The engine
   then skips 2 on the old answer, releases 3 and leaves B's 2 orphaned.

Read before the park write (``model_read_before_write``)
   E = 2, cell 2 is lost on both planes and A's 3 parks. Its tag and valid
   bit are set at the decision, but its data still waits in the write queue.
   The deadline passes, the engine skips 2, hits 3, sends it and frees the
   slot. The queued write then lands in a free slot, where it would
   overwrite the next cell parked there, and the cell sent was never read.

Hand-off with a copy still to free (``model_handoff_behind``)
   E = 1, cell 1 is lost on both planes and B's 2 parks. The deadline passes
   and the engine steps over 1. A's 2 arrives with d = 0 against the working
   E, is handed to the engine and sent, and the engine notes that B's copy of
   2 is still to be freed. B's 3 arrives before that lookup, is handed over
   too, and the engine's note moves on to 3. B's 2 is orphaned.

Marker kept after its sequence came round (``model_marker_kept``)
   Cell 2 is sent on B alone, is released and becomes the marker. Its
   duplicate never comes, so the marker stays pending. Eight cells later the
   next cell with sequence 2 is released, and when its late copy arrives the
   delay is taken from the first cell's first-copy time, eight cells too
   long. In the design this is the marker aliasing of 1,024 sequences.

Hold shorter than the plane delay (``model_short_hold``)
   Cell 0 comes on B alone and cell 1 on both planes. A's 1 is learnt and
   released. B's 0 arrives late as a duplicate, which is rejected and starts
   the stale clock. If the stale time ends before B's 1 arrives, the flow
   relearns at B's 1 and releases 1 a second time.

An early version of the model also let the sender run a full sequence space
ahead of a flow that still had parked copies, and the engine then released
an old parked cell after a newer one with the same sequence number. In the
design the hold deadline keeps E within 822 cycles of the newest cell, far
inside 32,768 sequences, so the model now keeps the sender within half the
sequence space of E while the flow has parked copies or a drain. This is
an assumption about the deadline, not a fault of the merge rule.

Decisions
=========

These hold for ``merge_pipe``, ``park_buffer`` and ``release_engine``.

1. A flow whose drain has been requested but not yet started counts as
   being drained. Its headers park, d = 0 included, until the engine takes
   the flow, so only the first d = 0 header after a gap cuts through.
   Requests wait in order while the engine drains another flow.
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
   marker. Its measured delay is then too long, never too short, and the
   hold time stays at most ``HOLD_MAX``.
9. ``HOLD_MAX`` must exceed the longest plane-to-plane delay including the
   elastic buffer and the collection (822 against 750 + 72 cycles). The
   stale relearn is safe only then, because a late copy that arrives after
   the stale time would otherwise be learnt and released again.
10. The egress stop at the pipeline's entrance and the engine's use of free
    FIFO slots never deadlock. A header is taken only while the FIFO has
    room for the cell that it may release.

What the models leave out
=========================

The message model has no time, so it says nothing about whether a deadline
fires too early or late. It keeps the park buffer fully associative, with
no sets, ways or single-port conflicts, and it takes a flow's copies in
order on each plane. It checks one flow. Flow enable and disable, the
counters and the delay arithmetic are left out.

Running
=======

``make model`` (or ``make -f model/model.mk model``) generates each
checker with rumur, compiles it with ``cc -O2 -mcx16``, runs it with four
threads and a limit of 300 seconds, and fails on any error, on a run without
a verdict and on a fault run that no longer finds its error. Logs and
counterexample traces are in ``build/model/``. rumur comes from the
Debian package ``rumur``.
