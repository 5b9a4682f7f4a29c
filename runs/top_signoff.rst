=====================
hmu_top: sign-off runs
=====================

The top has not reached a layout that sign-off can judge whole. The last
route left 10,444 router violations, and extraction refused the layout
(``runs/top_route.rst``), so there is no SPEF and no GDS. Two runs of the
sign-off command were made on what exists. Both use the partition's routed
views as its macro (LEF, GDS, and Liberty at SS, TT and FF) and the SRAM models
from ``rtl/models``.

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

Not run
=======

The whole run (``signoff run signoff/hmu_top.toml --out build/signoff/hmu_top``)
was not made. Its timing, power and IR checks need parasitics, which the
extractor refuses on this layout, and its decks need the GDS, which the flow
does not write before a clean final stage. The function checks (bench,
gate-level simulation, coverage, mutants) belong to the testbench and were not
run here. Every failing item that the flow measured stands in ``tb/pending``
with its figure.
