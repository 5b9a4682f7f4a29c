====================================================
hmu_top: first floorplan, placement and trial trunk
====================================================

``make floorplan-top place-top trunk-top pictures-top`` takes the synthesized
top through the L outline, partition and SRAM placement, pins, power grid,
timing-driven global placement (8 threads), repair and detailed placement, and
then builds the trial ``core_clk`` trunk on the placed top at SS. The top was
synthesized from the RTL of the working tree while ``hmu_core``, ``merge_pipe``
and ``release_engine`` were still being written, so every figure below is a
first look, not a result of frozen RTL. The flow is that of 37a840c.

The partition is not hardened yet. In its place the run used an abstract that
we wrote from the partition's own placed database (``build/link``, 100.224 x
67.5 um, its real pins and M5 straps, no clock tree, no routing). That abstract
is a floorplan stand-in: it is not committed, and nothing here is signed off
with it. Its Liberty view comes from a design without a clock tree, so the
top's paths into the partitions are estimates too.

.. image:: top_placed.png
   :width: 700

Floorplan
=========

The outline was first fitted with the plan's 107 x 71 um partition at 850 x
531.25 um. Redone with the partition's 100.224 x 67.5 um, the binding
constraint is plane A's inner column against the park buffer array: the array
(four slice columns of 33.25 um, two 24 um pin channels and a 10 um spine,
from x = 60 um) ends at 251 um, and plane A's inner column must start at least
12 um east of it, at 0.6 W - 2 x 100.224 - 2 x 12. That gives W >= 812 um, and
we took W = 816 um, H = W / 1.6 = 510 um. The notch is 326.4 x 229.5 um::

    notch: x >= 489.624 um, y >= 280.5 um

Every row that reached into the notch was cut back to its edge, and a placement
blockage and routing obstructions on all metals cover it. After the grid was
built, a query of the floorplan DEF found no supply shape, row or instance of
ours in the notch. pdngen cut the straps at the obstructions by itself.

.. image:: top_floorplan.png
   :width: 700

The partitions stand two deep, 12 um apart and from the edges, unrotated:
plane A west of the notch's vertical edge, plane B south of its horizontal
edge. The reader-A flow-table copies form one row of eight face-to-face pairs
under plane A, the reader-B copies a block of four by four beside plane B, and
the park buffer array stands west of the merge core with ways as rows. The
egress pins take 200 um of the west edge, centred on the array, in the mapper's
order. ``rtl_macro_placer`` found every macro fixed and placed nothing::

    [INFO MPL-0017] No unfixed macros.

A global route of the placed top (no tree yet, M2 to M7, adjustment 0.25)
showed where the first macro spacing was too tight. The overflow lay in the
park buffer array and in the reader-B block, whose macros block M1 to M4, so
that data crossing them eastward or westward had only M6::

    M6             5329826       1677343           31.47%             2 /  0 / 5377
    Total         38527001       9353659           24.28%             7 /  6 / 7159

The tightest area, at (217.7, 232.6) um, asked 120% of what detailed routing
can fill (``tools/logs/top_floorplan.txt``).

With 8 um between way rows, the write data from the merge core and the read
data toward the egress crossed the array over the macros. We opened the gaps
between way rows from 8 to 16 um and between the reader-B levels from 4 to
12 um, so that M2 and M4 run through them as well:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - global route
     - first spacing
     - wider gaps
   * - overflow, all layers (tracks)
     - 7,159
     - 1,843
   * - overflow on M6 (tracks)
     - 5,377
     - 1,082
   * - congested gcells in the park array
     - 3,788
     - 1,213
   * - congested gcells at the reader-B block
     - 2,003
     - 172
   * - wire length (um)
     - 5,893,186
     - 5,782,767

Placement
=========

Synthesis gave 113,794 cells, 38,703 of them registers, and missed 800 ps by
1,528 ps on the path from ``u_merge.c_flow`` to ``u_engine.key_set`` (about 70
levels). After port buffering and repair the placed top holds 175,201 cells
besides 37,699 taps with the wider gaps, and global placement ended at an
overflow of 0.0994. The RTL engineers have the synthesis figures, since the
locked limits plan 70,000 cells and sign-off allows 1.5 times that in the
synthesized netlist.

The first placement with the partitions' scan ports timed in func showed the
chains of the far partitions failing at the south edge, where all 80 scan pins
then stood east of ``core_clk``::

    summary lka2_clk          -87.2    -122.6      2      149.0       0.0      0
        216.3 ^ u_lka2/scan_out[2] (hmu_link)
      -240.0  589.2   output external delay
     -87.2   slack (VIOLATED)

The wire from plane A's north-west corner to those pins crosses about 600 um.
Two changes followed. Plane A's chains now enter west of the register port,
under plane A, and plane B's and the top's east of ``core_clk``. And the scan
ports keep 100 ps outside the top in func instead of 240, since the wire takes
most of the cycle and the chains carry nothing while ``scan_en`` is 0.

Timing at SS with 5% OCV and the specified uncertainty, ideal clocks, from
``build/top/place.timing.txt`` (ps):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - all scan pins east, 240 ps
     - chains by plane, 100 ps
     - and wider macro gaps
   * - core_clk setup WNS
     - -1252.1
     - -1267.4
     - -1286.0
   * - worst link clock setup WNS
     - -87.2 (lka2)
     - 24.0 (lka3)
     - -43.1 (lka3)
   * - resets, link-up flags, register port crossings
     - 109.9
     - 116.8
     - 87.5
   * - hold WNS (ideal clocks)
     - 35.0
     - 35.6
     - 35.2
   * - failing core_clk endpoints
     - 7,471
     - 8,268
     - 7,518

The last column's link miss is again a scan output, ``scan_out[14]`` of
``u_lka3``, where placement repair left the final 350 ps of wire to the pin
behind one ``BUFx3`` (1,063 ps of slew at the port). That is a repair that the
later stages redo, not a route that cannot be met, and it is left for them.

The ``core_clk`` misses are the synthesis misses above. A few nets keep slews
over the 320 ps limit, up to 412 ps. Among them ``test_mode`` reaches the
partitions with 380 ps, because repair leaves an input under case analysis
unbuffered. It needs a buffer tree of its own, like ``scan_en``.

``signoff run --early`` on this placement, from a configuration outside the
repository that names the stand-in abstract, failed first on a clock group::

    fail paths: 1 of 16 exceptions match no path in any mode: set_clock_groups at constraints/hmu_top.func.sdc:34
    fail input_delay/func: 32 inputs have no set_input_delay: scan_in[0], scan_in[10], ...
    fail input_delay/shift: cfg_addr[0], ...: no [[timing.port]] gives input_ns

A link clock reaches only its own partition at this level, so the group cut
nothing and was removed. The partitions' scan ports got delays on their
chains' clocks, and the shift budgets got their [[timing.port]] entries. On the
placement with the chains by plane the same check then gave::

    PASS  exceptions   3 of 3 items passed, 390 s
    PASS  constrained  19 of 19 items passed, 391 s
    FAIL  sdc          28 of 30 items passed, 393 s
            fail derate/func: u_lka0, u_lka1, u_lka2 and 5 more: derated 5%, with a typical view only (at least 10% each way)

The last item comes from the stand-in configuration, which gives the partition
one Liberty file for every corner. The partition's own views by corner take
it away.

Trial trunk
===========

The trunk on the final placement reached the 17 taps with 58.6 ps between the
earliest and the latest. Rebuilding with half of each tap's lateness as an
offset gave 38.2, 33.7, 32.2, 23.6 and 41.2 ps, so the offsets alone do not
settle. One round of trims in front of the two earliest taps of the best build
then gave::

    trunk: kept the build with 23.6 ps from earliest to latest tap
    trunk: trim round 1, 2 taps, 20.6 ps from earliest to latest tap
    spread 20.5 ps, from 379.5 to 400.1 ps

.. image:: top_trunk.png
   :width: 700

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - trunk build (latest arrival at SS, ps)
     - earliest tap
     - latest tap
     - spread
   * - RVT BUFx16f, first outline, stand-in logic
     - 435.0
     - 479.7
     - 44.7
   * - SLVT BUFx16f, first outline, stand-in logic
     - 305.4
     - 340.1
     - 34.7
   * - SLVT BUFx24, real placement, every tap trimmed
     - 441.7
     - 454.1
     - 12.4
   * - SLVT BUFx16f, real placement, every tap trimmed
     - 393.6
     - 408.7
     - 15.0
   * - SLVT BUFx16f, real placement, early outliers trimmed
     - 364.4
     - 381.9
     - 17.5
   * - the same, wider macro gaps (kept)
     - 379.5
     - 400.1
     - 20.5

We kept SLVT ``BUFx16f`` with only the outliers trimmed and planned 390 ps at
every tap, the middle of the last trial. That is 60 ps over the plan's 330 ps
for the trunk, so the partition's core tree gets 195 ps (the trunk plan has the
sums). The partition's own tree trial reads 155 to 196 ps for ``core_clk``, at
the edge of it. The 17 ps between the last two builds come from the balancing
rounds, which settle on a different best build when the taps move, so the
plan is restated from each trial until the outline is frozen.

Runs
====

.. list-table::
   :header-rows: 1
   :widths: 26 12 14 10 10 8 14 12

   * - stage
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - cells
   * - top placed, all scan pins east
     - -1252.1
     - -2404.1
     - 35.0
     - 0.0986
     - not routed
     - 132,968
     - 173,925
   * - top placed, chains by plane
     - -1267.4
     - -2167.6
     - 35.6
     - 0.0997
     - not routed
     - 132,565
     - 172,160
   * - top placed, wider macro gaps
     - -1286.0
     - -2118.1
     - 35.2
     - 0.0994 (route 1,843 tracks)
     - not routed
     - 132,654
     - 175,201

Area is the placer's design area with the macros and partitions, at 32% of the
core. Hold is with ideal clocks.

Not run or not checked
======================

- No clock tree below the taps, no detailed routing, no extraction: the trunk
  figures are placement estimates with M6 and M7 values under the double-width
  rule, and the global routes above serve only as congestion figures. The
  gates' own delay into the partitions is an allowance of 25 ps, since the
  stand-in partition has no tree and so shows its whole clock net as the load
  of its ``core_clk`` pin.
- The configuration in the repository does not name the partition among the
  macros yet, so ``signoff run --early`` on the top fails there until the
  partition's abstract exists.
- The top's own scan chains are not stitched, the empty rows are not yet
  filled with decap, and ``scan_en`` and ``test_mode`` have no buffer trees.
- IR drop of the grid is not analysed. The M5 and M6 straps at 5.4 um and the
  M7 straps at 10.8 um are the first guess.
