======================
hmu_top: sign-off runs
======================

The first two runs below were made while the top did not route clean, on
what existed then. The last two ran on the first routed, extracted tops with
their GDS (``runs/top_route.rst``). Every run uses the partition's routed views
as its macro (LEF, GDS, and Liberty at SS, TT and FF) and the SRAM models from
``rtl/models``.

Constraints and taps
====================

``signoff run signoff/hmu_top.toml --early build/top/cts.def`` ran on the top
after the clock tree, with the scan chains stitched::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 51 s
            note: only taps were judged, by the rows and by the 215788 of 215788 cells that lie on one
    PASS  exceptions   3 of 3 items passed, 514 s
    PASS  constrained  19 of 19 items passed, 515 s
    PASS  sdc          30 of 30 items passed, 517 s
    figures: timed_endpoints=1.7134e+05 exceptions=15 excepted_endpoints=264 max_delays_ns=9.8
    SIGNOFF PARTIAL hmu_top (not signed off): 5 passed; not run: design, bench, ...

The derate item that failed on the floorplan's stand-in abstract (one Liberty
file for every corner) passes with the partition's own views by corner. The
new scan ports of chains 32 to 39 are constrained in both modes, and no
constraint matches nothing.

Layout of the last route
========================

``signoff run signoff/hmu_top.toml --only placement,macros,grid,routing``
then ran on the flow's last DEF (``6_final.def``, 912 MB, copied to
``build/top/final.def``). Reading it took one session about 15 GB and three
minutes. By the end of the working time the placement check had passed and
the grid check had found every shape of ``VDD`` joined::

    PASS  placement    4 of 4 items passed, 1402 s
    [INFO PSM-0040] All shapes on net VDD are connected.

and the router's checker was still working through the die in tiles, so the
run was stopped without a verdict. The flow's own checker had counted 10,444
router violations on the same layout, and those stand in ``tb/pending``.

Not run then
============

The whole run (``signoff run signoff/hmu_top.toml --out build/signoff/hmu_top``)
was not made. Its timing, power and IR checks need parasitics, which the
extractor refuses on this layout, and its decks need the GDS, which the flow
does not write before a clean final stage. The function checks (bench,
gate-level simulation, coverage, mutants) belong to the testbench and were not
run here. Every failing item that the flow measured stands in ``tb/pending``
with its figure.

Whole run on the route of 216493f
=================================

``signoff run signoff/hmu_top.toml --out build/signoff/hmu_top -j 4`` ran on
the first clean route (``build/top/final.def`` and ``final.gds``). After 35
minutes, while the DRC step cut the 898 MB GDS into windows, the kernel
stopped the command's own process at 44 GB of memory, and the run ended
without a verdict. What it had judged by then:

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - check
     - result
     - figure or cause
   * - lock, design
     - pass
     -
   * - size
     - fail
     - 108,481 cells against at most 105,000 (1.5 times the planned 70,000)
   * - rtl, structure, crossings, equiv
     - error
     - the final netlist gave a net and a cell one name (``trunk_join1``),
       which Yosys refuses; the trunk and the register file clock nets are
       named apart since a16e09a
   * - bench
     - open
     - gap_full_load, egress_ready and drain_priority lose parked cells
       (``CNT_NO_WAY`` 2, 1 and 20), as listed
   * - coverage, mutants
     - error
     - they need the bench to pass on every run
   * - gatesim
     - fail
     - the final netlist could not be read (as above), and the synthesized
       one fails the same runs as the RTL
   * - placement
     - pass
     - 1,389 s

Run on the slice-gated top, without the decks
=============================================

Since the whole run had run out of memory in its DRC step, the run on the
route of 17e7740 left the decks (drc, lvs) to the end:
``signoff run signoff/hmu_top.toml --out build/signoff/hmu_top -j 4 --only``
with every other check of the block. It started at 19:29 UTC.

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - check
     - result
     - figure or cause
   * - lock, design, size
     - pass
     - synthesis gives 102,378 cells, within the bar of 105,000
   * - structure, equiv, rtl
     - pass
     - the final netlist reads and proves equal; ``rtl`` rests one of
       138,174 compare points (``u_core.event_held[7]``) on 20,000 random cycles
   * - placement, grid
     - pass
     - 1,632 s and 3,366 s
   * - bench
     - open
     - gap_full_load (``CNT_NO_WAY`` 9), cfg_access (1) and drain_priority
       (a cell never leaves) fail
   * - coverage, mutants
     - error
     - they need the bench to pass on every run
   * - gatesim
     - fail
     - 18 of 24: the same three runs fail on the synthesized and the final
       netlist from every start
   * - crossings
     - fail
     - 4 of 7: ``lk*_up`` and the resets reach the partitions' pins, which the
       check takes for no flip-flop, since it does not look inside
       ``hmu_link``; the configuration's entry for the resets in shift mode
       then matches nothing

By 20:52 UTC, after 83 minutes, parasitics had been extracted at SS, TT and
FF, the timing sessions had started (the one at SS after eight minutes was
still reading its paths), and the router's checker was still working through
the die in tiles. The run was stopped there, without a verdict, so the checks
routing, power, ir, corners, parasitics, slack, clocks, electrical, sdc,
constrained, exceptions, levels, goals, faults and record were not judged on
this layout, and drc and lvs were not run. The flow's own figures for these
(no router violation, extracted setup -194.4 ps at SS and hold -164.3 ps at
FF, the clock checks) stand in ``runs/top_route.rst``.
