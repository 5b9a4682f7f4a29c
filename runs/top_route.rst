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

Clock checks of this layout
---------------------------

``make clock-checks`` on the final DEF with its SPEF gave the first extracted
clock figures of the top. At SS the insertion delay of ``core_clk`` is
1,062.1 ps against 650, the skew over all its registers 680.8 ps against 120,
and the region skew 152.2 to 414.4 ps against 60. The trunk taps are listed in
``doc/trunk_plan.rst``.

Slice gates and region trees
============================

The merge core was then merged with one clock gate per 256-bit slice in the
merge pipe, the egress and the collection trees (``g_slice[s].u_*_gate``, 80
gates where there were 20), each slice with its own copies of the flops behind
its gate enables. Synthesis of 17e7740 gives 102,378 cells with 41,848
registers. The whole flow ran again from synthesis to GDS, in 30 minutes.

The region trees in ``flow/hmu_top/cts.tcl`` changed in two ways. Each slice
gate first moves to the middle of its own registers, since placement had left
many of them far from their slice (the gate of ``g_cell[0].g_slice[1]`` stood
at (310, 215) um and its registers at y = 397 to 481 um). Then the trees below
a region's gates are built first, one call for all of them, and the region's
own tree after them. The builder counts the time behind each gate when it
balances the region tree, so the ungated registers are delayed to meet the
gated ones. In one call with both kinds of net, as before, the gated branches
were not balanced against the rest. A trial on the branch's slice-gated RTL,
timed on placement estimates after the tree, showed the effect of the second
change alone:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - region skew at SS (ps)
     - one call
     - gates first
   * - merge core
     - 840.9
     - 516.5
   * - collection A
     - 507.4
     - 269.4
   * - collection B
     - 422.7
     - 307.3
   * - egress
     - 362.7
     - 120.4
   * - register block
     - 201.7
     - 49.1

The route kept its form. Global routing ended with no gcell edge short of
tracks and 15,962 tracks over the reserve, the tightest gcell again at the
east slice column (121%). Detailed routing left no violation, extraction took
274,811 nets, and the GDS was written. ``make check-route-top`` passes on the
final database.

Figures
-------

Clock checks of the extracted layout at SS (``build/checks/clock_checks``, ps):

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 14

   * - figure
     - limit
     - 216493f
     - 17e7740, slice gates
   * - core_clk insertion delay
     - 650
     - 1,062.1
     - 1,153.7
   * - core_clk skew, all registers
     - 120
     - 680.8
     - 778.2
   * - region skew, merge core
     - 60
     - 414.4
     - 329.7
   * - region skew, collection A / B
     - 60
     - 301.5 / 281.8
     - 115.9 / 81.2
   * - region skew, egress
     - 60
     - 301.3
     - 65.6
   * - region skew, register block
     - 60
     - 152.2
     - 17.9
   * - trunk taps
     - 390 +/- 15
     - 381.5 to 412.7
     - 375.6 to 403.8
   * - worst way gate enable setup
     - 0
     - +82.7
     - -58.8

At FF the insertion delay is 741.0 ps and the skew 486.1 ps. The regions are
far closer together now, and every trunk tap is within its band, but the
latest registers still come about 750 ps after the trunk's taps. Of the 2,000
latest, 1,369 are the merge pipe's slice registers (``r_part`` and ``c_part``
of ``g_cell[1]``). Placement spreads such a slice over up to 400 by 150 um (in
the trial, ``g_cell[1].g_slice[0]``, with ten levels of tree below its gate),
so the fix lies in keeping each slice's registers together, not in the tree
script. The access term of the way gates 1 to 3 now misses its setup at SS by
up to 58.8 ps.

Extracted timing of the final database (ps; TNS in ns):

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14

   * - run
     - core setup WNS (SS)
     - TNS (SS)
     - core hold WNS (FF)
     - failing hold ends (FF)
   * - 216493f
     - -261.1
     - -423.2
     - -152.6
     - 7,884
   * - 17e7740, slice gates
     - -194.4
     - -57.6
     - -164.3
     - 8,496

Hold at SS on core_clk is -154.2 ps, and setup at FF is met (+14.9 ps). The
link inputs now miss hold at FF at every partition, by 54.4 to 83.8 ps
(1,633 ends, ``lkb3`` worst), where the partition's input hold time of about
54 ps meets a port path of 16 ps. The tree stage and the routing stage
inserted 89,874 hold buffers between them. The routed netlist holds 257,714
standard cells besides taps and fill, and the design area is 146,252 um2
(35% of the core).

Not run or not checked here
---------------------------

- The way gaps were compared at global route on the placed top only, not
  through the tree and detailed routing.
- The trial of the region trees ran on placement estimates, whose clock wire
  values put the trunk about 300 ps later than extraction does. Only the
  region skews, which the trunk does not enter, are compared there.
- The pictures above show the route on 216493f. The route on 17e7740 has the
  same pin channels.

Placement by the data flow
==========================

The placed top of 17e7740 missed core_clk by 603.7 ps at SS with 1,532
failing ends. Sorted by start and end, they fell into these classes
(``build/top/place.timing.txt`` and a report of every failing end):

.. list-table::
   :header-rows: 1
   :widths: 50 12 12

   * - class (start to end)
     - ends
     - worst (ps)
   * - output registers to ``eg_data``
     - 45
     - -603.7
   * - park buffer SRAM reads to the egress output and skid registers
     - 107
     - -491.6
   * - landing registers to the SRAM write data
     - 98
     - -319.0
   * - collection slot registers to the collection output
     - 6
     - -323.9
   * - ``eg_ready`` to the egress control copies, count and hold
     - 14
     - -323.3
   * - egress internal (landing, copies, queue to output and skid)
     - 753
     - -243.2
   * - collection output to the merge cell registers
     - 13
     - -238.2
   * - park, engine and merge control (16 to 24 gate levels)
     - 283
     - -202.7
   * - park control to the SRAM address and enables
     - 203
     - -128.8
   * - partition ports, ``tm_now`` and the register port
     - 18
     - -134.0

No register port or link input path failed. The picture of that placement
showed why the egress classes failed. The output registers of slices 2 and 3
stood between x = 38 and 272 um, up to 270 um from their pins on the west
edge, and the landing registers of each slice were spread over 250 by 300 um
of the array. Placement only buffers for slew, so those hauls were chains of
``BUFx3`` slew buffers, three to five times the delay of a well buffered wire
(a report by register gave 932 ps of buffers and wire on the worst
``eg_data`` path, where the best wire takes 84 ps).

Fix
---

Three hooks now run around global placement:

- ``anchors.tcl`` puts registers whose place follows from the floorplan in
  place before global placement and holds them there (FIRM): each egress
  output register in the row of its own pin, in the mapper's order, the
  ``eg_valid`` register by its pin, the egress count, hold and queue state
  beside ``eg_ready``, and each slice's copies of them at the middle of that
  slice's pins.
- ``post_place.tcl`` packs each of the collection's gated 256-bit groups
  that spread over more than 30 um into a box at its median, releases the
  anchored registers, and stitches the chains.
- ``place_repair.tcl`` repairs setup on the legal placement, over every
  failing end, in up to two passes.

The density goes from 0.45 to 0.60, which keeps the park buffer's lookup
and the merge core together. The setup repair's price of area stands in
``tools/layout_rules.tcl``.

We also anchored the landing registers in the middle way gap, the skid and
queue registers beside their output registers, the merge cell registers in
a column east of the array, and the collection's slot registers in front of
their partitions' pins. Each helped placed timing, down to -26.7 ps, but the
first three drew the write and read wires of whole slices into the pin
channels of the array, and the last pushed the link inputs' port buffers
away from the notch edges. They were dropped:

.. list-table::
   :header-rows: 1
   :widths: 46 14 14 26

   * - placement
     - core_clk WNS (ps)
     - failing ends
     - global route of the placed top
   * - 17e7740 flow
     - -603.7
     - 1,532
     - 10,304 tracks over, tightest 112%
   * - output registers by their pins, landing registers at the pin channels, density 0.45
     - -183.6
     - 467
     - 33,228 tracks over, tightest 141%
   * - density 0.60, repair of every end
     - -113.5
     - 190
     - 36,026, 141%
   * - and skid and queue registers by their pins
     - -81.2
     - 77
     - 165,881, 149%
   * - and slot registers at the partitions' pins
     - -110.5 (link inputs -248.2)
     - 259
     - not run
   * - and merge cell registers east of the array, without the slots
     - -34.0
     - 76
     - not run
   * - landing registers over their column
     - -26.7
     - 35
     - 330,557, 256%
   * - kept: only output registers and control anchored, collection packed
     - -13.9
     - 11
     - 18,783, 137%

The run with the merge cell registers anchored went on through the tree,
where global routing stopped on congestion: its tightest gcell, at the east
pin channel (217.7, 270.2 um), asked 307% of what detailed routing can fill,
and 9.2% of the die was over 100% (``tools/logs/top_route.txt``).

The kept placement misses by 13.9 ps (TNS -95.5 ps, 11 ends), all on one
path class: the egress count, by ``eg_ready``, to the park buffer's total
count and the release engine's key rows, 17 to 18 gate levels over 400 um.
That path needs a register copy in the RTL (see below).

.. image:: top_placed_anchored.png
   :width: 700

Clock tree
==========

The region trees are now priced as M5 wire (19 ohm/um, the platform
averages 51) with ``set_wire_rc -clock -layer M5``. The way gates drive only
their four SRAMs, and the twelve gate enable registers hang on their taps,
so both were clocked 80 to 230 ps ahead of the registers they talk to. A
chain of ``BUFx4f`` buffers in front of each (up to 16) brings them to the
mean arrival of the landing registers, which is what hanging them on the
register tree gives the flow table's register files. The gates stay at
their taps, so the trunk is unchanged.

The tree depends on how compact the gated groups are. On the trial
placement with the landing, skid, queue and merge cell registers anchored,
the tree met the region skew in four of five regions and every way gate
enable met setup. On the kept placement these groups are spread again, and
the merge region is clocked up to 300 ps after the register block. Figures
by the clock checks on the tree database, placement estimates, SS:

.. list-table::
   :header-rows: 1
   :widths: 40 14 16 16

   * - figure (ps)
     - 17e7740 (extracted)
     - trial, groups anchored
     - kept placement
   * - core_clk insertion delay
     - 1,153.7
     - 925.8
     - 1,173.6
   * - core_clk skew
     - 778.2
     - 325.0
     - 567.3
   * - region skew, collection A / B
     - 115.9 / 81.2
     - 50.2 / 45.3
     - 128.2 / 54.9
   * - region skew, egress
     - 65.6
     - 24.6
     - 87.9
   * - region skew, merge core
     - 329.7
     - 213.5
     - 310.4
   * - region skew, register block
     - 17.9
     - 30.0
     - 18.4
   * - worst way gate enable setup
     - -58.8
     - +40.1
     - -104.7
   * - failing hold ends at FF after repair
     - 8,496 (routed)
     - 2
     - 9,938

The estimates put the trunk's taps 20 to 60 ps later than extraction does,
so only the region skews and enables compare directly.

Routing and extraction
======================

The kept placement went through the tree, global and detailed routing,
extraction and GDS (``make gds-top``, 8 threads, about 40 minutes). Global
routing ended with no gcell edge short of tracks and 26,594 tracks over the
reserve, the tightest gcell at the east pin channel (137%). The first
detailed routing call stopped after four rounds with 964 violations left.
``route_more.tcl`` now calls the router a second time in the same step,
which goes on from that state and closed the route::

    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.

Extracted timing of the final database (``build/top/final.ss.txt`` and
``final.ff.txt``, ps; TNS in ns) and the clock checks of the extracted layout
at SS (``build/checks/clock_checks``):

.. list-table::
   :header-rows: 1
   :widths: 44 18 18

   * - figure
     - 17e7740, slice gates
     - 17e7740, data-flow placement
   * - placed core_clk setup WNS at SS (ideal clocks)
     - -603.7
     - -13.9
   * - placed failing ends
     - 1,532
     - 11
   * - core_clk setup WNS / TNS at SS
     - -194.4 / -57.6
     - -265.1 / -112.3
   * - core_clk hold WNS at FF, failing ends
     - -164.3, 8,496
     - -124.7, 8,680
   * - link input hold at FF
     - -54.4 to -83.8
     - -45.2 to -81.5
   * - core_clk insertion delay at SS (650)
     - 1,153.7
     - 1,241.0
   * - core_clk skew at SS (120)
     - 778.2
     - 624.5
   * - region skew at SS, collection A / B (60)
     - 115.9 / 81.2
     - 155.4 / 97.7
   * - region skew at SS, egress / merge / register (60)
     - 65.6 / 329.7 / 17.9
     - 69.6 / 381.8 / 45.9
   * - trunk taps at SS (390 +/- 15)
     - 375.6 to 403.8
     - 378.9 to 463.4
   * - way gate enable setup at SS / FF
     - -58.8 / met
     - -163.4 to -66.4 / +139.7 to +251.0
   * - global route over the reserve (tracks)
     - 15,962
     - 26,594
   * - router violations
     - 0
     - 0
   * - standard cells without taps and fill
     - 257,714
     - 237,733
   * - design area with macros (um2)
     - 146,252
     - 144,571

Hold at SS on core_clk is -155.3 ps and setup at FF -44.3 ps (3 ends). The
tree and routing stages inserted 37,262 and 27,196 hold buffers. Flat timing
with the partition's routed netlist (``make flat-timing``) meets the link
inputs' hold at FF by 11.5 ps, so their miss at the top comes from the
partition's timing view. Placement
now meets its budget within 14 ps, but the extracted layout is no better
than the last one. Its gated groups are spread as before, so the merge
region is clocked up to 380 ps after the register block and hold repair
runs out of room, and 13 of the 17 trunk taps came out between 409.9 and
463.4 ps, outside the plan's band.
The taps had balanced within 21 ps on the trunk's own estimate in the tree
step. Two trunk nets miss their M6 and M7 layers after detailed routing, and the enable registers' delay chains left the taps with
fewer loads than the plan was built for. Neither cause was checked further.

What remains
------------

The placement that met the region skew and the way gate enables on the
trial tree did not route. A working tree needs both at once: compact gated
groups along the paths between the partitions, the merge core and the
array, with the array's pin channels kept for the SRAM pins. The two RTL
changes below would also take the last placed misses away:

- The egress count feeds the release engine and the park buffer's total
  count through 17 to 18 gate levels over 400 um. A registered copy of
  ``count_next <= 1`` beside the engine, as the slices' ``low_copy``, holds
  the same value as ``drain_room`` at every edge.
- ``hold`` is computed from ``count_next``, which takes ``eg_ready`` of the
  same cycle, and stops the merge core and both collection trees 400 um
  away. Computing the merge core's stop from the count before the send
  costs one place of the queue when a cell leaves in that cycle.

Own checks on the final layout: ``make check-route-top`` passes in both
modes at SS and FF with the slack misses listed, and ``make scan-shift-top``
passes through all 40 chains. ``make clock-checks-top`` and ``make
flat-timing`` fail with the figures above, as the pending list says.

Not run or not checked here
---------------------------

- The routed netlist was not proved against the synthesized one
  (``make equiv-top``), and no sign-off run was made on this layout.
- The final run is on the RTL of 17e7740. The park buffer changes that
  main took after our merge were not placed or routed.
- The trunk's lateness after extraction and the trunk nets off their layers
  were not analysed.
- The trial tree's figures rest on placement estimates only; that
  placement was not routed.

Placement on the RTL of the engine queue
========================================

The same placement flow on the RTL of 367f1d3 (write queue and engine queue
in the merge core, 104,893 cells) missed by 61.3 ps at placement, with 225
failing ends (TNS -5.8 ns), in the clean-clone CI run of that commit. The
worst path ran from the egress count through the compare of ``drain_room``,
across the core to the release engine and on to the merge pipe's held
entries, 28 gate levels::

    Startpoint: u_core.u_egress.count[1]$_DFF_P_
    Endpoint: u_core.u_merge.w_held[99]$_DFFE_PP_
                             -61.3   slack (VIOLATED)

``drain_room`` is now a register of its own, loaded with ``count_next <= 1``
and reset to 1, so it equals the old compare at every edge and the bench
runs exactly as before (the same 11 runs pass, and ``drain_priority`` fails
at the same cycle with the same count). The register is free to sit beside
the engine. Synthesis gave 104,253 cells, and placement on 1458493:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - RTL
     - core_clk WNS (ps)
     - TNS (ns)
     - failing ends
   * - 367f1d3
     - -61.3
     - -5.8
     - 225
   * - 1458493
     - -17.2
     - -0.3
     - 41

The worst ends are now the park buffer's total count and the engine's key
rows, still from the egress count. Every link clock meets with 39.0 ps or
more. This placement was not carried through the tree and routing here;
CI's run of the landing commit does that.

The data-flow placement on the current RTL does not route
=========================================================

The data-flow placement routed clean only on the RTL of 17e7740. The merge
core since then holds a whole cell in plane B's write queue, whose 1,024
bits run into the same pin channels of the array. Three runs of it on the
later RTL did not reach a final database:

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - RTL
     - run
     - where it stopped
   * - 367f1d3
     - clean-clone CI run
     - detailed routing left 36 violations after two calls (more nets than
       tracks at the corner of the array, ``u_lka2`` and the north edge, among
       the packed collection registers of plane A), and extraction then
       refused the layout (``RCX-0577``, 36 faults)
   * - 1458493
     - clean-clone CI run
     - global routing stopped after the repair that follows it
       (``GRT-0232``), with 5% of the die over what detailed routing can
       fill, up to 153% south of ``u_lkb2``
   * - 1458493
     - the same, without repair after global routing
     - global routing passed, and detailed routing left 53 violations on
       M6 in the array's east pin channel (x = 193 to 221 um)

Ripping up the nets of the 36 violations of the first run and routing them
again left 34. Keeping packed groups a channel's width from the partitions
left 23 of 24 groups unpacked and placed setup at -137.8 ps, so it was
dropped. The array's pin channels need more room for the queue's wires
before this placement can come back.

The flow therefore goes back to the placement of 6772beb, with the tree,
routing and repair of that commit. On the RTL of 1458493 it routes to 0
router violations in one call and extracts (same commit's flow, own build,
8 threads; ``make check-route-top equiv-top``)::

    check func SS router_drc pass 0 router violations
    check func SS setup_slack pass worst setup slack -639.1 ps in func at SS, listed as pending
    check func FF hold_slack pass worst hold slack -199.9 ps in func at FF, listed as pending
    check shift FF hold_slack pass worst hold slack -199.9 ps in shift at FF, listed as pending

Placed setup with this placement is -552.9 ps on that RTL (2,187 ends). The
clock checks, flat timing and scan shift were not run on this layout.

The data-flow placement routed on the current RTL
=================================================

Where the wires cross the array
-------------------------------

A trial global route of the reverted data-flow placement on 1458493 (placed
setup -17.2 ps, the same layer reserve as the flow, no timing) put its
tightest gcells at the east column's pin edge, level with the middle way gap.
We counted the nets whose route crosses the middle of a column from east to
west. At the east column (slice 3) there were 4,752, 2,848 of them on M6,
the only layer that runs east and west over a macro. Of these, 1,110 end on
a write data pin of slices 2 and 3 and 414 start on a read data pin of those
slices. Placement puts each way's
pick of the write data (plane A, plane B or the write queue) among its
sources east of the column, and the egress logic of slices 2 and 3 stands
there too, so their write data cross the column once on the way in and their
read data once on the way out. Most of that traffic runs between the merge
core and the egress pins, between y = 200 and 300 um, where only the 24 um
middle way gap offers M2 and M4 besides M6.

Our first try stood each write data pick in front of its own pin. Each
landing and queue bit then ran the length of the channel to its four picks,
as many wires as before still crossed the east column, and the trial route
went from 43,640 to 270,417 tracks over the reserve, most of them on M3, M5
and M7 in and beside the east channel. It was dropped.

Fix
---

- The middle way gap is 48 um wide, and the array's top stays 51 um from the
  north edge, so the array now starts 27 um above the south edge. The
  crossing traffic takes the middle gap on every layer.
- The east pin channel is 30 um wide, the spine between the middle columns 4
  um and the egress band 56 um, which leaves 18 um between the east column
  and plane A for the wires of ``u_lka2`` and ``u_lka3``.
- The setup repair on the legal placement aims 20 ps past the period, in one
  pass. Aimed at the period itself, it stopped at -56.6 ps on this floorplan,
  on the merge core's paths to the egress. A second pass at 20 ps took the
  first pass's -20.2 ps back to -29.0 ps.
- Global routing takes half of M6 in the east pin channel, where the earlier
  CI run left its 53 violations, and no repair runs after it, since that
  repair ended the other CI run with congestion. The repair after the tree
  is the last one before routing.

The placed top with the wide middle gap, and its cell density:

.. image:: top_placed_middle_gap.png
   :width: 700

Runs
----

All runs are on RTL 1458493 (104,253 cells), at 8 threads. Trial
routes are the global routes of the placed top, without the tree.

.. list-table::
   :header-rows: 1
   :widths: 40 12 24 24

   * - flow
     - placed WNS (ps), ends
     - trial route: over the reserve, tightest, share of the die above 100%
     - after the tree
   * - data-flow placement as reverted
     - -17.2, 41
     - 43,640, 137%, 4.2%
     - 65,305, 141%, 4.9%, 2 gcell edges short of tracks; not routed
   * - write data picks in front of their pins, spine 4 um
     - -55.4, 30
     - 270,417, 158%, 7.6%
     - not run
   * - east channel 30 um, spine 4 um, egress band 56 um
     - -127.9, 391
     - 31,119, 137%, 3.7%
     - not run
   * - and the middle way gap 48 um
     - -56.6, 69
     - 6,883, 116%, 1.0%
     - not run
   * - the middle way gap alone, columns as before
     - -122.8, 314
     - 20,631, 117%, 1.8%
     - not run
   * - middle gap and channels, repair aimed 20 ps past, two passes
     - -29.0, 26
     - not run
     - 14,355, 116%, 1.5%; 0 router violations
   * - the same, one pass (committed)
     - -20.2, 21
     - not run
     - 16,433, 117%, 1.7%; 0 router violations

The placed misses move by over 100 ps between these floorplans, because the
worst paths run between the egress at the west edge and the merge core 400
um away (the egress count to the park buffer's total count and the
engine's key rows, the merge core's compare to its cut copies beside the
egress slices). With the committed flow every clock meets within 5% of its
period at placement.

The committed flow against the flow of main, both on 1458493 (``make
check-route-top equiv-top early check-floorplan`` in the worktree's own
build):

.. list-table::
   :header-rows: 1
   :widths: 46 18 18

   * - figure
     - placement of 6772beb (main)
     - data-flow placement, middle gap
   * - placed core_clk setup WNS at SS (ideal clocks)
     - -552.9
     - -20.2
   * - core_clk setup WNS at SS, extracted
     - -639.1
     - -160.5
   * - hold WNS at FF, extracted, func / shift
     - -199.9 / -199.9
     - -172.0 / -199.4
   * - global route after the tree, over the reserve
     - not recorded
     - 16,433, 117%, 1.7%
   * - router violations
     - 0
     - 0
   * - standard cells without taps and fill
     - not recorded
     - 198,435

The first detailed routing call left 378 violations and the second closed
the route. Extraction took the layout, and the checks of the routed top read
(``build/top/route.check``)::

    check func SS router_drc pass 0 router violations
    check func SS setup_slack pass worst setup slack -160.5 ps in func at SS, listed as pending
    check func FF hold_slack pass worst hold slack -172.0 ps in func at FF, listed as pending
    check shift FF hold_slack pass worst hold slack -199.4 ps in shift at FF, listed as pending

The routed netlist proves equivalent to the synthesized one, the early
sign-off run passes its four parts on the placed top, and the floorplan
checks find no fault (``check_top_floorplan: 188606 components, 3282 pins,
0 faults``). The worst setup
path after extraction runs from the merge core's cut copy of slice 3 to that
slice's output registers (-160.5 ps), and the worst hold path from plane B's
collection output to the merge cell registers (-172.0 ps), both clocked by a
tree built as before. The link clocks miss setup only on the partitions'
scan outputs (``u_lkb0`` -28.3 ps, ``u_lka2`` -16.8 ps), and at FF the link
inputs of six partitions miss hold by 61.5 to 84.8 ps. The router's lines
stand in ``tools/logs/top_route.txt``.

The routed top:

.. image:: top_route_middle_gap.png
   :width: 700

Not run or not checked
----------------------

- The clock checks, flat timing, scan shift, the GDS and sign-off were not
  run on this layout. Its clock tree is built as before, so its insertion
  and skew are not expected to meet the plan.
- Whether the new floorplan still needs the M6 reserve in the east channel
  and the skipped repair after global routing was not tried.
- The trial routes were run by hand on the placed database and are not a
  flow target.

The frozen RTL on the data-flow placement
=========================================

The run of parked copies changed the merge core (RTL 376e733, 104,874 cells
against 104,253), and the flow of b51d664 then ran from synthesis to the
extracted top in the main build, at 8 threads (``make check-route-top
equiv-top early check-floorplan``, then ``make clock-checks-top flat-timing
scan-shift-top``). Placement stayed within 5% of every period, but the
routed top lost 254 ps of setup against the same flow on 1458493.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18

   * - figure
     - RTL 1458493
     - RTL 376e733
   * - placed core_clk setup WNS at SS (ideal clocks), ends
     - -20.2, 21
     - -38.9, 156
   * - core_clk setup WNS at SS, extracted
     - -160.5
     - -414.4
   * - hold WNS at FF, extracted, func / shift
     - -172.0 / -199.4
     - -114.4 / -257.4
   * - link clocks, setup at SS (partitions' scan outputs)
     - -28.3
     - -43.5
   * - router violations
     - 0
     - 0
   * - standard cells without taps and fill
     - 198,435
     - 203,177

The worst setup paths now run inside plane B's collection, from a slot
register to the collection output of slices 2 and 3. The launching clock
arrives 110 ps after the capturing one (770.2 against 659.8 ps), and the
data goes through chains of ``INVx1`` repair buffers at 275 to 345 ps of
slew::

    u_core.g_plane[1].u_collect.g_slice[3].g_slot[1].held[20]  clock 770.2
    rebuffer75039/Y (INVx1)  209.1   rebuffer75040/Y (INVx1)  239.6
    u_core.g_plane[1].u_collect.g_slice[3].out_part[20]/D  1851.2, required 1436.8
    slack -414.4

The placed picture shows the same data-flow layout as on 1458493:

.. image:: top_placed_frozen.png
   :width: 700

The routed top:

.. image:: top_route_frozen.png
   :width: 700

The own checks of this layout fail as listed in ``tb/pending``:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - check
     - figure
     - limit
   * - core_clk insertion at SS / FF
     - 1,073.1 / 687.4 ps
     - 650 ps
   * - core_clk skew at SS / FF
     - 445.6 / 279.0 ps
     - 120 ps
   * - region skew at SS, four of the five ungated regions
     - 71.6 to 268.0 ps (merge core worst)
     - 60 ps
   * - trunk latency to the gates and taps at SS
     - 15 of 17 outside the band, 408.6 to 450.0 ps
     - 390 +/- 15 ps
   * - way-gate enable setup at SS
     - -54.1 and -54.7 ps (ways 2 and 3)
     - >= 0
   * - link clock insertion in shift at SS (through the scan muxes)
     - 719.3 to 1,142.4 ps
     - 380 ps
   * - flat timing, core_clk setup at SS / hold at FF
     - -414.4 / -115.2 ps
     - >= 0
   * - flat timing, link clock setup at SS / hold at FF
     - -56.2 to -260.7 / +11.5 ps
     - >= 0
   * - flat timing, cfg_clk hold at SS / FF, scan_clk hold at SS / FF
     - -100.5 / -32.6, -230.9 / -240.2 ps
     - >= 0

In func the link clocks meet their insertion and skew, and every partition
and way gate's enable meets hold at FF (196.9 ps or more). The scan shift
passes on the netlist written from this layout: each of the 40 chains
(1,102 to 6,116 flops, and 82 in the register port's chain) is flushed after
exactly its length. The SLVT share is 15.3% of the top's cells, 8.4% with
the eight partitions.

Not run or not checked here
---------------------------

- The GDS and the whole sign-off run were not made on this layout.
- The clock tree is built as before, so the clock misses above remain the
  work of the next pass, before any further placement change.
