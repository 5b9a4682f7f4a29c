==============================================
hmu_top: scan, clock tree and routing attempts
==============================================

``make gds-top`` takes the synthesized top through the floorplan with the scan
swap, placement with the chain stitch, the trunk and region trees, repair in
both modes at SS and FF, global and detailed routing, fill and the GDS. The top
was synthesized from the committed RTL of 7f47dc1 (a ``git archive HEAD``
copy, since the working tree held uncommitted edits of the merge core), 109,896
cells with 37,183 registers and a worst slack of -770 ps at synthesis. The
partition comes as its routed abstract and its SS and FF views from
``build/link``. Every stage ran on 8 threads. These first routes did not reach
a clean detailed route. The route on 216493f at the end of this record did, and
it is the first top that was extracted and written to GDS.

Scan
====

The partition's swap script serves the top unchanged, right after the
outline. The stitch after global placement follows each flop's clock back
through the clock gates to its root mux, and cuts each domain into strips by x
with a serpentine in 10 um bands, using helpers now shared in
``flow/common/scan_chains.tcl``::

    scan: 37171 flops swapped, 12 synchronizer first stages kept
    scan: chain 32 on core_clk, 5298 flops
    ...
    scan: chain 38 on core_clk, 5299 flops
    scan: chain 39 on cfg_clk, 82 flops

No chain crosses between the core and cfg trees, so none needs a lock-up
latch, and the first stages stay out of every chain. ``scan_en`` and
``test_mode`` get their trees from ``repair_design`` with their case analysis
lifted, before the constraints are read again after the tree.

Clock tree
==========

The trunk of ``trunk.tcl`` is built in the tree stage on the placed top. It
kept the build with 20.5 ps between the earliest and the latest tap, 23 SLVT
``BUFx16f``, with no trim buffer. Each of the nine tap nets below it (five
ungated regions and four ways) then gets its own call of the tree builder,
with the nets behind that region's clock gates. The 32 register files of the
flow table are taken off ``merge_tap_clk`` before its tree and clocked from a
copy of the nearest merge leaf buffer, fed from that leaf's input. Hung straight
on a leaf net, they had read 1,688 ps of clock latency.

The trees do not meet the plan. The merge, collection and egress cell banks
are 1,024-bit registers behind a single clock gate each, and placement spreads
each bank over most of the die (the ``landed`` bank of ``g_cell[1]`` spans x =
38 to 648 um and y = 50 to 464 um). The tree below each such gate is nine
levels deep, so these flops are clocked about 450 ps after the ungated ones::

    1195.96 network latency u_core.u_merge.r_cell[1089]$_DFF_P_/CLK
     356.17 network latency u_clocks.way_busy[3]$_DFF_P_/CLK

Letting the builder copy clock gates took the worst setup after the tree from
-554 to -380 ps and the failing hold ends from 11,696 to 5,838, but the skew
stays far over 120 ps, and the hold repair stops at its buffer limit
(42,236 buffers). The fix belongs to the RTL (a gate per 256-bit slice) and
has been passed on.

Routing
=======

The first global route stopped at pin access::

    [ERROR DRT-0073] No access point for PIN/lkb0_data[127]. 62 pins have none. 62 ports lie on no track of their layer.

The plane-B link pins on M7 had been placed on an even pitch, not on tracks.
``pins.tcl`` now snaps every pin to its layer's tracks, and a query of the
floorplan found no signal pin off track.

The second route passed global routing with 7,315 tracks over the adjusted
capacity (all of them with free tracks; the tightest gcell at 122% of what
detailed routing can fill, 0.8% of the die above 100%), mostly on M6 over the
park buffer array. The detailed route then left 3,714 violations and
unrouted nets, nearly all on M4 between the register files' pins and the
supplies::

    violation type: Metal Spacing
            srcs: net:_048918_ net:VSS
            bbox = (276.2270, 306.2880) - (276.2400, 306.3360) on Layer M4

The macros now stand with their first pin on an M4 and an M5 track, as in the
partition. That did not help. The third route finished with every net
routed, but with 10,444 violations, 10,226 of them on M4 against ``VDD``,
``VSS`` and the flow table's register files, and extraction refused the
layout::

    [WARNING DRT-9910] 10444 violations are left after 4 rounds; this layout does not close.
    [ERROR RCX-0577] 875 faults of the layout; no parasitics are kept.

The register files' M4 supply bars run to the pin edge, and the top's SRAM grid
(``-halo 2.0``, M4 to M5 vias) differs from the partition's, whose register
files route clean. The placement also packs cells right against the flow
table's pin edges (the red density below the reader-A row and beside the
reader-B block in the picture, where the violations lie), with no keep-out in
front of the pins. A placement blockage in front of each pin edge and the
partition's form of the SRAM grid are the next things to try.

.. image:: top_cts.png
   :width: 700

Figures
=======

Timing at SS (setup) and FF (hold), func mode, estimated parasitics, from
``build/top/place.timing.txt`` and ``build/top/cts.ss.txt`` / ``cts.ff.txt``
(ps; TNS in ns):

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - stage
     - core setup WNS
     - TNS
     - core hold WNS (FF)
     - failing hold ends (FF)
     - worst link setup
     - worst link hold (SS)
   * - placed, ideal clocks
     - -670.2
     - -561.3
     - 23.5 (SS)
     - 0
     - -57.5
     - 160.8
   * - tree, gates not copied
     - -554.3
     - -1,753.0
     - -369.0
     - 16,763
     - -114.3
     - -107.9
   * - tree, gates copied (kept)
     - -368.3
     - -887.2
     - -333.8
     - 13,940
     - -112.8
     - -108.1

Hold at SS in the last row is -449.4 ps on core_clk. The link setup misses
are the partitions' scan outputs, 430 um of wire from plane A's north row to
the south edge against 100 ps outside. The link hold misses are the link
inputs of ``u_lka1`` and ``u_lkb1``, left when hold repair hit its limit.

.. list-table::
   :header-rows: 1
   :widths: 26 12 14 10 14 8 14 12

   * - stage
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - cells
   * - top placed, scan flops
     - -670.2
     - -561.3
     - 23.5
     - not routed
     - not routed
     - 135,471
     - -
   * - top tree, first build
     - -554.3
     - -1,753.0
     - -369.0 (FF)
     - not routed
     - not routed
     - 140,684
     - -
   * - top routed, pins off track
     - -
     - -
     - -
     - stopped, 62 pins
     - not routed
     - -
     - -
   * - top routed, SRAMs free
     - -
     - -
     - -
     - 8,109 tracks
     - 3,714, unrouted
     - -
     - -
   * - top routed, SRAMs on tracks
     - -368.3 (tree)
     - -887.2 (tree)
     - -333.8 (FF, tree)
     - 6,281 tracks
     - 10,444
     - 145,262
     - 263,831

Area is the design area with macros and partitions, at 35% of the core. Cells
are standard cells without taps and fill in the routed netlist (215,788 cells
with taps after the tree, as sign-off's early run counted them). The routed rows carry the figures
after the tree, since extraction refused the layout.

Not run or not checked
======================

- No extracted timing, no GDS, no ``make check-route-top`` or
  ``eqcheck-top`` pass, since the layout did not route clean.
- The trunk against its plan was measured only with the platform's clock wire
  values on the globally routed database of the second route (650 to 733 ps at
  the taps against 390 ps), which are not the trunk's M6 and M7 values. It
  waits for an extracted layout.
- ``make scan-shift-top`` on the netlist of the last route traced chains 0 to
  4 and then stopped::

      FAIL scan shift hmu_top: chain 5 is broken after u_lka1/u_regs.count[254]$_DFFE_PP_: nothing takes its scan data

  In the partition's netlist that flop drives ``scan_out[1]`` through
  ``scan_out_buffer_1``, and at the top the partition's port runs through 13
  hold buffers, a slew buffer and two inverters toward ``scan_out[5]``. The
  second inverter is a ``CKINVDCx20`` that repair chose (``rebuffer52013``),
  and the script takes only ``INV`` cells for inverters, so its trace stops
  there. Either the script learns the clock inverters, or the top's layout
  bars them from data paths.
- Flat timing needs the extracted top, and was not run.

Register file pins and the first clean route
============================================

The top was synthesized again from 216493f (108,481 cells, 37,294 registers)
and taken through ``make gds-top`` with two floorplan changes. Every stage ran
on 8 threads, and the run from synthesis to GDS took 30 minutes.

Cause
-----

Nearly all of the 10,444 violations of the last route lay on M4, 48 to 96 nm
inside the pin edge of the flow table's ``fakeregfile_128x64`` macros, with
between 274 and 454 at each of 30 of the 32 macros. A typical pair from the
router's report is::

    violation type: Short
            srcs: net:_048912_ net:VSS
            bbox = (276.2400, 305.4720) - (276.2650, 305.4960) on Layer M4
    violation type: Metal Spacing
            srcs: net:_048912_ inst:u_core.u_table.g_writer\[0\].g_reader\[0\].g_bank\[1\].u_ram.u_macro
            bbox = (276.2650, 305.4720) - (276.2920, 305.4960) on Layer M4

The wire of that net in the routed DEF shows how it got there. It comes down
on M5 right over the pin and drops a via onto it, and the router then adds an
M4 patch for the layer's minimum area (0.002 um2, 83 nm of a 24 nm wire),
which it lays inward::

    NEW M4 ( 276204 305484 ) RECT ( 11 -12 61 12 )
    NEW M5 ( 276204 305424 ) ( * 305484 )

The macro's pins are 24 nm squares at its edge, and its M4 supply bars start
only 24 nm behind them, every 384 nm up the edge, so the patch runs into a
bar and up to the macro's obstruction. The partition's ``fakeregfile_64x64``
keeps 72 nm between pin and bar, which is why the same kind of pin access
routes clean there. Placing the macros with their pins on M5 tracks had made
the via the router's first choice, which took the count from 3,714 to 10,444.

Fix
---

``flow/hmu_top/pin_access.tcl`` runs after the grid and puts an M5 and a V4
obstruction over a 0.2 um strip along each register file's pin edge. Each pin
is then entered on its own M4 track from the channel, and the via to M5 lands
outside the macro. Tried first on the database of the last route, the strip on
M5 alone left 88 violations, all on the 30 register files' clock nets, whose
vias still came down onto ``rclk`` and ``wclk``. With V4 blocked too, none was
left. The grid's straps keep their places: three of them cross a strip, which
the router lists apart and does not count (``tools/logs/top_route.txt``).
No placement blockage was needed in front of the pins.

The gaps between the park buffer's way rows were opened from 16 to 24 um at
the same time, for the cell data that crosses the slice columns. Global
routing ends with no gcell edge short of tracks, but 16,495 tracks lie over
the 25% reserve of the layers (7,315 in the last route, on the netlist of
7f47dc1), nearly all of them horizontal, on M6 over the east slice column and
in the channel west of it, between y = 150 and 280 um. That is where the cell
registers of the merge pipe and the egress queue spread across the array, and
the setup repair strings rebuffers along them. Most of the rise comes with the
tree stage and the routing stage, whose repairs add 27,676 buffers and 91,897
hold buffers. A global route of the placed top alone, on this netlist and
before the tree, shows what the wider gaps gave:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - placed top, global route
     - 16 um gaps
     - 24 um gaps
   * - tracks over the reserve, all layers
     - 5,880
     - 4,859
   * - on M6
     - 3,660
     - 2,808
   * - within the park buffer array
     - 4,518
     - 3,843
   * - tightest gcell
     - 114%, array's east edge
     - 109%, reader-B block

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    M2             6190457       1108749           17.91%             3 /  0 / 2327
    M4             6076380       1741204           28.66%             3 /  0 / 2761
    M6             5329826       1946479           36.52%             3 /  0 / 10763
    Total         38310234      10130121           26.44%             9 /  5 / 16495

Detailed routing then closed in two and a half minutes::

    [INFO DRT-0199]   Number of violations = 41261.
    [INFO DRT-0199]   Number of violations = 3472.
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 0.

The close view below shows the pin channel of the first reader-A pair with
M4 and M5 only: each pin leaves on its own M4 track, and the hatched strips at
both pin edges hold no M5.

.. image:: top_route_pins.png
   :width: 700

Extraction and GDS
------------------

With no short left, extraction took the layout (277,265 nets) and the final
stage wrote ``6_final.spef``, ``6_final.def`` and the GDS with the partition's
GDS merged in. ASAP7 has one set of extraction rules, so the one SPEF serves
both corners. ``make check-route-top`` reads the final database and its SPEF
again, and passes in both modes at SS and FF: every net routed, no router
violation, both supplies joined, no unconstrained endpoint, with the setup and
hold misses below as listed items.

.. image:: top_route.png
   :width: 700

Figures
-------

Extracted timing of the final database, from ``build/top/final.ss.txt`` and
``final.ff.txt`` (ps; TNS in ns):

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14

   * - clock
     - setup WNS (SS)
     - setup TNS (SS)
     - hold WNS (FF)
     - failing hold ends (FF)
   * - core_clk
     - -261.1
     - -423.2
     - -152.6
     - 7,884
   * - link clocks, worst
     - -118.2 (lka0)
     - -1.5 (lka0)
     - -63.5 (lkb1)
     - 578 in all
   * - cfg_clk
     - 1,064.8
     - 0
     - -31.1
     - 55

Hold at SS is -236.0 ps on core_clk. The core misses come from the clock tree,
whose gated 1,024-bit banks are clocked far later than the ungated flops, as
in the runs above.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 18 14 14

   * - run
     - router violations
     - over reserve (tracks)
     - extraction
     - setup WNS (SS)
     - hold WNS (FF)
   * - last route, 7f47dc1
     - 10,444
     - 7,315
     - refused, 875 faults
     - -368.3 (tree)
     - -333.8 (tree)
   * - CI's route, 216493f
     - 11,057
     - n/a
     - not run
     - -326.9 (estimated)
     - -160.2 (estimated)
   * - pin strips, 216493f
     - 0
     - 16,495
     - 277,265 nets
     - -261.1
     - -152.6

The routed netlist holds 260,172 standard cells besides taps and fill, and the
design area is 144,716 um2 with the macros (35% of the core).

Not run or not checked here
---------------------------

- The way gaps were compared at global route on the placed top only, not
  through the tree and detailed routing.
- The register file clock nets still come from copies of merge leaf buffers,
  and the region trees are those of the runs above, so the clock figures are
  unchanged in kind.
