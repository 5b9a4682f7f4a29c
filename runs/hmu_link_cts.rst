================================
hmu_link: first clock tree trial
================================

``make cts-link`` builds both trees of the placed partition with the flow's
tree builder, then reads the constraints again with ``clock_tree_built`` set, so
that the port budgets count from the mean arrival at the registers, and repairs
setup and hold at SS against that. The run is on the RTL of 492a5b9 and the flow
of e0d990e. Its purpose is the partition's insertion delay, which the top's
trunk plan needs before the partition is hardened.

Changes since the placement run
===============================

The first tree run showed scan_out[0] as the worst core_clk path: the tail of
chain 0 sat about 40 um from its pin and drove the pin's wire and load through
an ``SDFHx1`` (278 ps slew at placement). Three changes followed. Each chain
now climbs the west half of its strip and comes down the east half, so that head
and tail lie near the south edge. Each scan output gets a buffer at its pin, as
the other ports got from placement before the chains existed. The layout may now
size the scan flops, which the bar on ``SDF*``, meant for synthesis, had also kept from the
resizer.

Results
=======

Timing at SS with 5% OCV and the specified uncertainty (ps), from
``build/link/place.timing.txt`` and ``build/link/cts.timing.txt``:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - placed (d57f1fe)
     - placed (e0d990e)
     - tree (e0d990e)
   * - core_clk setup WNS
     - 65.8
     - 48.3
     - 20.8
   * - lnk_clk setup WNS
     - 103.3
     - 79.4
     - 62.3
   * - crossings and asynchronous inputs
     - 241.9
     - 238.0
     - 244.2
   * - hold WNS
     - -3.9
     - 0.8
     - 7.1
   * - cells (without taps)
     - 20,952
     - 20,963
     - 21,482
   * - cell area, um2 (utilization with macros)
     - 3,365 (67.1%)
     - 3,366 (67.1%)
     - 3,440 (68.3%)

The tree builder reports::

    [INFO CTS-0901]  Latency 181.4 - 187.0 ps, skew 5.7 ps, largest slew at a register 37.4 ps, wire 2478 um
    [INFO CTS-0901]  Latency 208.1 - 214.2 ps, skew 6.1 ps, largest slew at a register 37.4 ps, wire 3471 um
    [INFO RSZ-0032] Inserted 287 hold buffers.

With derates, timing reads core_clk latencies of 155 to 196 ps and lnk_clk
latencies of 184 to 225 ps at SS. Both lie well inside the plan's partition
trees (280 ps for core_clk behind its gate, 300 ps for a link clock). The worst
core_clk paths are now the cl_data outputs, whose flops sit about 20 ps later
in the tree than the mean arrival that their budget counts from.

``scripts/check_floorplan.py`` passes on the placed DEF, and the early sign-off
run on it ends in SIGNOFF PARTIAL as before.

Not checked
===========

Hold was repaired and read at SS only, so the fast corner is open, as are the
register files' 50 ps hold margin and the routed parasitics. The timing
report takes its reference register for the port budgets among all clock
pins, a register file's among them (159 ps), where sign-off takes registers
only, so its output slack reads up to about 15 ps low.
