==========================================
Hitless Merge Unit: Integration Notes
==========================================

The hitless merge unit is delivered as one hard macro, ``hmu_top``, an L
whose northeast corner is left to the fabric SerDes PCS. It contains eight
placements of the hardened link partition ``hmu_link``, the top's own logic
and 48 SRAM macros. Its ports, registers and resets are given in "Hitless
Merge Unit: Interface", and its design in "Hitless Merge Unit:
Specification". These notes give what the chip needs to place, connect,
power and test it.

Figures marked "from runs" are filled in from the flow runs recorded in
runs/ once the outline is frozen, and are not known before.

Outline
=======

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - planned
     - final
   * - die, W x H (1.6:1)
     - 850 x 531 um (first fit)
     - from runs
   * - PCS notch, 0.4 W x 0.45 H, northeast corner
     - 340 x 239 um
     - from runs
   * - ``hmu_link`` outline
     - 107 x 71 um
     - from runs
   * - instances of the top
     - not known before placement
     - from runs

The notch belongs to the PCS black box. The unit has no rows, cells, pins,
wires or supply straps in it, and every routing layer is obstructed there in
the unit's LEF view. The PCS may route over or into the notch as the chip
plans, and nothing of ours crosses its edges except the link pins.

Link partitions
===============

``hmu_link`` is hardened once and placed eight times, as ``u_lka0`` to
``u_lka3`` (plane A) and ``u_lkb0`` to ``u_lkb3`` (plane B). An instance may
be mirrored, but never rotated. Plane A stands as two columns of two west of
the notch's vertical edge, and plane B as two rows of two south of its
horizontal edge, 12 um apart and 12 um from the edges. The orientation and
place of each instance are from runs.

The partition's link pins lie on its north and east edges near its NE
corner (lanes 0 and 1 east, lanes 2 and 3 north), and its core pins on its
south and west edges, with the cell header bits nearest its SW corner. It
routes M1 to M5, and its supply pins are its M5 straps.

Pins of hmu_top
===============

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - pins
     - edge
     - order and layers
   * - ``lkaK_*`` (plane A), with each link's clock, reset and ``up``
     - notch's vertical edge
     - in front of the partitions that they feed, on M4 and M6
   * - ``lkbK_*`` (plane B), with each link's clock, reset and ``up``
     - notch's horizontal edge
     - in front of the partitions that they feed, on M5 and M7
   * - ``eg_data``, ``eg_valid``, ``eg_ready``
     - west
     - from north to south ``eg_data[0]`` to ``eg_data[511]``,
       ``eg_valid``, ``eg_ready``, ``eg_data[512]`` to ``eg_data[1023]``,
       packed into about 200 um in front of the park buffer's read side, on
       M4 and M6
   * - ``cfg_*`` register port, ``cfg_clk``, ``cfg_rst_n``
     - south
     - on M5 and M7
   * - ``core_clk``, ``core_rst_n``
     - south
     - ``core_clk`` right below the inner corner of the L, where the clock
       trunk starts
   * - ``scan_clk``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - south
     - next to ``core_clk``, on M5 and M7

The egress pins are in the mapper's order and must not be reordered, because
the ``eg_ready`` tree fits its 376 ps only over that short span. The pin
coordinates are from runs and stand in the LEF view.

Clocks and resets
=================

The chip provides ``core_clk`` (800 ps), one ``lkX_clk`` per link from the
SerDes (853.2 ps at +100 ppm), ``cfg_clk`` (4 ns) and, for test only,
``scan_clk`` (5 ns). All are asynchronous to each other. Every clock must run
while its reset is asserted, since the resets act synchronously inside the
unit. The reset lengths, the order at power-up and what each reset alone
does are given in "Hitless Merge Unit: Interface", section "Resets".

The unit's constraints hold the budgets at its ports: 340 ps input delay on
link data against its link clock, 400 ps on the egress outputs and on
``eg_ready``, and 1.8 ns each way on the register port. The chip's side of
these paths must fit in the remainder of the period. The ``core_clk``
insertion delay inside the unit is at most 650 ps, and the link clocks' at
most 380 ps. The measured figures are from runs.

Supplies and routing
====================

The unit has one supply and one ground. Its grid is M1 and M2 rails with
straps up to M5 in the partitions and M6 and M7 straps in the top, and the
chip connects to the M7 straps. The unit routes M1 to M7 (the partitions M1
to M5, the top M6 and M7 over them), and the layers above M7 are left to the
chip. The static IR drop is held within 3% of the supply for the whole
unit, shared as 1% in the partition and 2% in the top, so the chip's grid
must deliver the supply at the M7 straps with its own drop on top of that.
The macros are budgeted at 256 mW in the top (sixteen 256x256 at 10 mW and
thirty-two 128x64 at 3 mW) and 8 mW in each partition. The total power at
full load is from runs.

Scan
====

The unit has 40 scan chains on ``scan_in[39:0]`` and ``scan_out[39:0]``.
Chains 4k to 4k+3 are in partition k (order ``u_lka0`` to ``u_lka3``,
``u_lkb0`` to ``u_lkb3``) and chains 32 to 39 are in the top. In shift mode
``test_mode`` and ``scan_en`` are held at 1, and ``scan_clk`` at 200 MHz
clocks every register through the clock muxes at the roots. Each chain
stays within one clock domain, so no chain crosses between registers of two
clocks.
The chain lengths are from runs.

Hand-off views
==============

The Makefile builds every view from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - view
     - contents
   * - GDS
     - ``hmu_top`` with the eight partitions and all macros merged in
   * - LEF
     - abstract of ``hmu_top`` with its pins and obstructions, the notch
       obstructed on every layer
   * - Liberty
     - timing model of ``hmu_top`` for each corner (SS for setup, FF for
       hold)
   * - netlist
     - the routed, scan-stitched Verilog netlist of both levels
   * - SPEF
     - parasitics of both levels for each corner
   * - SDC
     - constraints of ``hmu_top`` for ``func`` and for ``shift``

With these go the clock trunk plan (taps with their planned and measured
latency), the pin orders, and the PCS black-box view of the notch.
