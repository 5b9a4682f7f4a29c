=======================================
Hitless Merge Unit: Design Review
=======================================

The plan of the hitless merge unit was reviewed before any design work, by
working concrete cases through it and recomputing its budgets. Each row
below is a fault that was shown with a failing case, together with the fix
that the plan and "Hitless Merge Unit: Specification" now carry and the
bench run or flow run that covers it. Rows R1 to R13 come from the review of
the plan, and rows S1 to S6 from the review of the plan as fixed. Bench runs
are the ``+test=`` names of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Plane A leads by 750 cycles and loses E. B's copy of E cuts through
       and a drain starts, but B's E+1 reads the flow state before the
       drain's write, cuts through as well and leaves twice. Later B copies
       park beside A's and are never freed.
     - serious
     - A flow with parked copies cuts through only a d = 0 cell while it is
       not drained. The merge pipe is the flow table's only writer and gets
       the drain's working state forwarded. A lookup frees every copy of
       (F, E).
     - gap_full_load
   * - R2
     - After a gap closes, releases read way 0 while new cells park into
       way 0 of the same sets. Parks win 15 cycles in 16, release falls to
       1/16 cell a cycle and the buffer overflows after about 370 cycles.
     - serious
     - Tags, valid bits and counts are flops, so a lookup takes no macro
       port. A write goes to a free way not being read, through a write
       queue, and a read touches only the way that hit.
     - gap_full_load (``peak_occupancy`` figure)
   * - R3
     - With one egress queue per source, cell s of a flow waits behind
       other flows in queue A while s+1, first on B, leaves at once from an
       empty queue B.
     - serious
     - One egress FIFO, written in decision order, up to two cells a cycle.
     - alternating_loss
   * - R4
     - The delay was measured only when the duplicate was E-1, which never
       happens for a flow slower than the delay, and a hold of 750 cycles
       left no room for the trailing copy's wait in the elastic buffer and
       the collection tree. A loss on the leading plane expired before the
       trailing copy came.
     - serious
     - A per-flow marker measures the delay at any rate. ``HOLD_MAX`` is 822
       = 750 + 72 cycles and applies until a delay is measured. The time base
       stops while the egress holds the pipeline. The depth is 771 of 1,024.
     - slow_flow
   * - R5
     - Rewinding the elastic buffer's write pointer on a CRC error
       corrupted the next cell, whose first word was already written when
       the verdict came.
     - serious
     - A cell is held until its verdict and written or dropped whole. Only
       whole good cells are committed.
     - crc_errors
   * - R6
     - A flush reset the read pointer to 0 while the write side kept 72, so
       18 stale cells crossed as good after link up. A link reset alone did
       the reverse.
     - serious
     - No pointer is reset from one side. In reset or flush the read pointer
       follows the synchronized write pointer, and a link reset alone drops
       only the open cell.
     - link_events, core_reset
   * - R7
     - A register access to a partition whose link was down hung the port,
       because its clock was gated, and the flush cleared the counters that
       explain the failure.
     - serious
     - An access opens the partition's gate, a flush waits for an open
       access, and the counters are cleared only by the core reset.
     - link_events
   * - R8
     - A core reset cleared the live-value table and the buffer's valid bits
       but not the flow table, so flows read stale E and parked counts.
     - serious
     - An init pass writes all 1,024 entries to the learn state as part of
       the reset, and the reset length includes it (560 core cycles to
       ready).
     - core_reset
   * - R9
     - With ``eg_ready`` only registered, the egress could not send a cell
       every cycle. Used directly, its fan-out to 1,025 enables across 764
       um of pins did not fit in 376 ps.
     - serious
     - The egress pins are packed into about 200 um of the west edge.
       ``eg_ready`` drives the output bank through a balanced tree, and a
       skid register gives the FIFO a registered ready.
     - egress_ready; top placement run (``eg_ready`` paths at SS)
   * - R10
     - Single rows of four partitions on each notch edge forced an L of
       about 765,000 um2 with 17% filled, about two million fill instances
       and 1,100 um hauls.
     - serious
     - Partitions stand two deep against each notch edge, in the smallest L
       that fits (first fit 850 x 531 um).
     - top floorplan run
   * - R11
     - A park into an empty way could not reach the enable flop at the tap
       in the same cycle, so the write slipped a cycle with nowhere to hold
       the cell.
     - minor
     - The access term of a way enable goes straight from the registered
       decision to the gate (about 430 ps at SS). The occupancy term stays
       at the tap.
     - own script: gate enable slack at SS and FF; plane_order
   * - R12
     - The top's estimate left out about 30,000 flop bits and the hold
       buffers on 8,864 SRAM inputs.
     - minor
     - Sizes are restated from the first synthesis. Write masks are tied
       off, and the SRAMs are clocked from the register tree.
     - first synthesis run; first placement run
   * - R13
     - On the long outline the 330 ps trunk budget did not reach the egress
       region, so partition flops would pass 650 ps of insertion.
     - minor
     - Compact outline. A trial trunk at SS sets the partition's core tree
       budget before the partition is hardened.
     - trial trunk run
   * - S1
     - A flow whose outage outlasts the window never recovers, because every
       later header lands out of window and is dropped.
     - serious
     - Stale relearn. A flow with no parked copies whose headers have all
       been rejected for longer than ``HOLD_MAX`` learns its next header.
     - plane_order
   * - S2
     - While one flow is drained, the collection trees were held for the
       release engine, so the link buffers overflowed on a long drain.
     - serious
     - Cut-through cells have priority into the egress FIFO and the release
       engine uses the slots left free. The trees stop for the FIFO's level
       only, with a lower level while the engine owns a flow.
     - drain_priority
   * - S3
     - When the leading plane returns over many flows, set conflicts in the
       park buffer dropped good cells, and B's d = 0 cells had to park
       although they were next in order.
     - serious
     - A d = 0 cell of a flow that is not being drained is released at
       once. A cell parks in the first free way of four sets, and lookups
       check all 16 ways. A flow that keeps a run of parked copies drops the
       other plane's copy of a parked cell, and a flow that has measured its
       delay gives a pending marker up for the run.
     - drain_priority
   * - S4
     - A core reset did not reach a partition whose link was down, because
       its clock was gated off.
     - serious
     - The partition gates are forced on during the reset and the init pass,
       and those cycles count in the reset length.
     - core_reset
   * - S5
     - In shift mode ``scan_clk`` reaches a partition's link and core clock
       ports at different times, so chains that cross between the two fail
       hold.
     - serious
     - Each chain stays within one clock domain, so no chain crosses
       between the two clocks. Both ports take ``scan_clk`` from the core
       trunk, the link port through its root mux at a tap of its own and a
       delay chain that levels it with the core port. The partition's shift
       constraints put one ``scan_clk`` on both ports.
     - own script: flat timing in shift mode at SS and FF
   * - S6
     - A marker whose duplicate was lost is matched 1,024 sequences later
       against its old time, and the 12-bit difference gives a far too
       short hold time.
     - serious
     - A released cell with the same low ten sequence bits replaces the
       marker's first-copy time.
     - slow_flow
