=====================================
hmu_link: clock tree, routing and GDS
=====================================

``make route-link final-link gds-link abstract-link`` takes the placed
partition through the clock tree, repair, global and detailed routing, fill,
extraction and the GDS, and writes the views for the top. The figures below
are from the RTL of 492a5b9 and the flow of ff994c2, on 8 threads. Every stage
runs in seconds, so the whole flow from the floorplan takes about two minutes.

.. image:: hmu_link_routed.png
   :width: 600

Corners and repair
==================

The flow now loads SS and FF together (``CORNERS = slow fast``), with the one
typical view of the register file in both, and repairs setup at SS and hold at
FF in the same session, with 20 ps of setup and 10 ps of hold in hand. After
the tree, and again before global routing, the constraints are read again with
``clock_tree_built`` set, so that the port budgets count from the mean arrival,
and shift mode joins the repair as a mode of its own (see
``hmu_link_signoff.rst`` for why, and for the 25 ps by which the repair moves
the shift-mode hold budget of the inputs). Hold repair is the largest cost:
1,865 hold buffers at the tree and 376 more at global route, against 287 when
hold was repaired at SS only and in functional mode.

The top's trial trunk on its wider outline now leaves the core tree 195 ps
(latest arrival at SS with the 5% derate, from the core_clk pin), down from
210 ps. The first routed tree reached 196 ps. Leaf clusters of at most 15 um
(``CTS_CLUSTER_DIAMETER``) bring it to 191 ps after routing. Clusters of 10, 12
and 20 um gave 207, 192 and 189 ps, and any cell list given to the tree builder
(LVT buffers, or only the larger RVT ones) left 120 ps of skew in the core
tree, so none was kept. At SS with the derate, core_clk now reaches its
registers at 153 to 191 ps (mean 170 ps), and lnk_clk at 188 to 231 ps (mean
208 ps) against its 300 ps::

    [INFO CTS-0901]  Latency 179.2 - 182.9 ps, skew 3.7 ps, largest slew at a register 38.4 ps, wire 2474 um
    [INFO CTS-0901]  Latency 225.8 - 227.9 ps, skew 2.1 ps, largest slew at a register 37.9 ps, wire 3391 um

Register file pins off the tracks
=================================

The first global route stopped before it began::

    [ERROR DRT-0073] No access point for u_ebuf.g_slice\[0\].u_ram.u_macro/rdata_out[0] (fakeregfile_64x64).
    832 pins have none ... 832 pins of blocks lie on no track of their layer

The register files' pins are M4 stubs on their west edge, 96 nm apart, and the
macro corners had been set on the row and site grid only. The macro script now
moves each corner down and left to the first place where its first pin lies on
an M4 track and under an M5 track, found by query from the track grids, with x
still on the site grid. All 832 pins then have access points.

Congestion under the register files
===================================

The four register files block M1 to M4, and so every horizontal layer. The read
data of lanes 0 to 2 must reach the west pins (cell words 0 to 8) under the row,
past lane 3. With 40% of the height below the row, as the read side's share of
the logic suggested, the congestion map showed a column of full gcell edges
at x = 17.1 um, right under the west edge of lane 3, from the bottom of the core
to the row, all of it horizontal, at the via stacks of an M5 strap pair:

.. code-block:: text

    violation type: Horizontal congestion
            srcs: net:_05206_ ... net:cl_data[673] net:cl_time[15] net:cl_time[4]
            comment: capacity:13 usage:15 congestion:2
            bbox = (17.1000, 3.9900) - (17.6700, 4.5600) on Layer -

The read side now gets half of the height below the row. Moving the VSS straps
half a pitch away from the VDD straps, to spread the via stacks, only moved the
column to the next strap, and 60% of the height filled the band with more read
logic and made it worse, so neither was kept. The router ends when no gcell
edge is short of tracks, and it then reports what is left over the 25% reserve
of each layer, first after the route and then after the repairs::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    M2              116892         37114           31.75%             1 /  0 /  5
    M4              150125         82943           55.25%             2 /  0 / 26
    Total           617493        253510           41.05%             3 /  0 / 31

The router's note on it is in ``tools/logs/hmu_link_route.txt``. No edge is short of tracks, so there is no overflow, and detailed routing
clears every marker in six passes::

    [INFO DRT-0199]   Number of violations = 1706.
    [INFO DRT-0199]   Number of violations = 299.
    [INFO DRT-0199]   Number of violations = 19.
    [INFO DRT-0199]   Number of violations = 0.

Fill
====

The platform fills with fillers and decaps of the first threshold. The filler
placer matches each gap's implant and stopped on the first LVT gap::

    [ERROR DPL-0050] No fillers for LVTN.

The flow now fills with the plain fillers of all three thresholds and no decaps,
since decaps placed after routing can break spacing to wires. Every row is
filled (48,439 fillers) and the 1,362 taps stay.

Views for the top
=================

``make abstract-link`` writes ``build/link/hmu_link.lef`` (pins on M4 and M5,
supply pins on the M5 straps) and ``hmu_link_ss.lib``, ``hmu_link_ff.lib`` and
``hmu_link_tt.lib``, each in a session with only its own corner loaded and from
the functional constraints without ``set_driving_cell``. The clock-to-output of
``cl_data[0]`` at the smallest load reads 260 ps at SS, 181 ps at TT and 136 ps
at FF, so each view carries its own corner. Paths through the register files
rest on their typical view and are estimates.

GDS
===

``make gds-link`` streams the final DEF with the register files left empty
(``GDS_ALLOW_EMPTY``), then copies the 1,443 pin shapes from datatype 251,
which the DRC deck does not read, onto the drawn metal of M4 and M5, so that
the top's wires meet metal at the partition's edge.

Results
=======

Timing in ps at SS for setup and at FF for hold, from the flow's own reports
(placement estimates up to the tree, global route parasitics at global route,
extraction after detailed routing). Area is cells, taps and the register files
over the 6,407.5 um2 core.

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 10 14 14

   * - stage
     - setup WNS core / lnk
     - hold WNS core / lnk
     - TNS
     - area um2 (util.)
     - cells
   * - placement (ideal clocks, hold at SS)
     - 50.3 / 100.8
     - 7.9 / 1.1
     - 0
     - 4,339 (67.7%)
     - 21,032
   * - clock tree and repair
     - 38.8 / 30.2
     - 10.1 / 10.2
     - 0
     - 4,525 (70.6%)
     - 23,005
   * - global route and repair
     - 39.2 (both clocks)
     - 11.7 (both clocks)
     - 0
     - 4,563 (71.2%)
     - 23,381
   * - detailed route, fill, extraction
     - 38.9 / 88.0
     - 11.6 / 11.5
     - 0
     - 4,563 (71.2%)
     - 23,381

Against the first routed run (flow c2b7992, functional repair only, straps of
0.12 um, no setup margin, no bound on the leaf clusters):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - c2b7992
     - ff994c2
   * - setup WNS at SS, core_clk / lnk_clk
     - 43.1 / 99.4
     - 38.9 / 88.0
   * - hold WNS at FF, core_clk / lnk_clk
     - 8.4 / 10.3
     - 11.6 / 11.5
   * - hold WNS in shift at FF
     - not repaired
     - 11.5
   * - core tree, latest arrival at SS
     - 196 ps
     - 191 ps
   * - gcell edges over the 25% reserve
     - 42 (45 tracks)
     - 28 (28 tracks)
   * - router violations
     - 0
     - 0
   * - cells, area
     - 22,380, 4,503 um2
     - 23,381, 4,563 um2
   * - static drop (flow's own estimate at SS)
     - 1.27%
     - 0.76%

Check of the routed partition
=============================

``make check-route-link`` is the partition's step for CI. It runs the flow
through detailed routing and extraction and then holds the final database, in
each mode at SS and at FF in separate sessions, to its constraints (no constraint that
matches nothing, no unconstrained endpoint), legal placement and fixed macros
inside the core, every supply pin on a net and each supply net in one piece,
every net routed, no router violation, and no negative setup slack at SS or
hold slack at FF, unless the pending list names the item. It passes on this
layout with setup +38.9 ps, hold +11.5 ps in func and in shift. Given
``tests/cases/check_route_unmatched.sdc``, whose one exception names a pin that
does not exist, and the global-route database in place of the routed one, it
fails as it must::

    check func SS constraints_match FAIL 2 constraints match nothing {[WARNING STA-0363] pin 'u_out.no_such_register/D' not found.} ...
    check func SS nets_routed FAIL unrouted nets, listed above
    check func SS router_drc FAIL no router report /tmp/pd/none.rpt

The timer's own list of unconstrained endpoints also names the unread
``rg_wdata`` inputs and the synchronizer first stages that only a
``set_max_delay`` bounds, so the check drops inputs and keeps a pin only if no
timed path reaches it.

``make equiv-link`` proves the final netlist equal to the RTL in functional
mode (``scan_en`` at 0, scan outputs left out, the register files compared at
their pins) in 7 seconds.

Not checked
===========

The flow's timing is the router's, with its own extraction. Sign-off reads
setup 9 ps better and functional hold at FF the same, and it times shift hold
at FF at +5.5 ps, which the flow reports only at the tree (see
``hmu_link_signoff.rst``). The register
files are timed by a typical view at every corner. The shift mode is repaired
only at the tree, and later repairs see the functional mode alone. The views
have not yet been read by the top's flow.

Runs table
==========

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - cells
   * - clock tree (ff994c2)
     - +38.8 core_clk, +30.2 lnk_clk (SS)
     - 0
     - +10.1 (FF)
     - n/a
     - n/a
     - 4,525 (70.6%)
     - 23,005
   * - global route (ff994c2)
     - +39.2 (SS and FF loaded)
     - 0
     - +11.7
     - 0 short; 28 edges over the 25% reserve
     - n/a
     - 4,563 (71.2%)
     - 23,381
   * - detailed route and final (ff994c2)
     - +38.9 core_clk, +88.0 lnk_clk (SS, extracted)
     - 0
     - +11.6 func, +11.5 shift (FF, extracted)
     - n/a
     - 0
     - 4,563 (71.2%)
     - 23,381 + 49,801 fill and taps
