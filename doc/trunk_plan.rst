=====================
Core clock trunk plan
=====================

``core_clk`` enters on the south edge at x = 489.6 um, right below the inner
corner of the L. The root mux ``u_clocks.u_mux_core`` stands at the pin and
drives only the first trunk buffer beside it. From there a tree of placed
buffers runs on M6 and M7, at twice the spacing of those layers, to
twenty-six taps: the twelve regional clock gates, the five ungated regions of
the top's own logic and the scan inputs of the cfg and link root muxes. Each
tap gets the same planned latency, and the region trees below the taps are
built by the tree builder, one tap net at a time.

The trunk buffers are SLVT ``BUFx16f``. On the first outline (850 x 531 um, with
a stand-in for the top's logic) RVT buffers of the same size reached the taps at
435 to 480 ps, against 305 to 340 ps with SLVT, so the trunk is the one part of
the clock where we spend SLVT. The root mux (``AO22x2``) and the four way gates
are SLVT cells too.

Taps
====

A partition gate stands 3 um below its partition's ``core_clk`` pin, in the
channel, so that the gated clock has almost no wire to the partition. A way gate
stands in the middle of its way's row, between the two pairs of slice columns.
The enable register of each gate and the cells between it and the gate's enable
pin stand beside the gate and hang on the gate's own tap. An ungated region's
tap is a buffer at the centre of that region's registers, counting those behind
its clock gates, so its place follows the placement.

In shift mode the core root carries ``scan_clk``, and the cfg and link root
muxes pass it on from their scan inputs, so each scan input is a tap of its
own where its mux stands. A partition's gate and its short wire take longer
than a link mux, so the mux's scan input gets a chain of clock buffers that
brings the partition's ``lnk_clk`` pin level with its ``core_clk`` pin in
shift mode, and the tap is the chain's first buffer. The scan taps came with
the routed top of this flow and have no trial figure. Their places below are
those of one build, since the muxes follow their partitions' pins.

The planned latency is 390 ps at every tap: the latest rising arrival at SS
(0.63 V, 100 C) with the 5% late derate, from the ``core_clk`` port with its
``BUFx4`` driver. The early arrival is about 48 ps less. Every tap must stay
within 15 ps of the plan. In the trial the taps lay between 379.5 and 400.1 ps,
so the plan is the middle of that range.

.. list-table::
   :header-rows: 1
   :widths: 16 40 12 12 10 10

   * - tap
     - clock pin
     - x (um)
     - y (um)
     - plan (ps)
     - trial (ps)
   * - part0 (u_lka0)
     - u_clocks.u_gate_part0.u_icg/CLK
     - 423.0
     - 427.5
     - 390
     - 380.4
   * - part1 (u_lka1)
     - u_clocks.u_gate_part1.u_icg/CLK
     - 423.0
     - 348.0
     - 390
     - 391.2
   * - part2 (u_lka2)
     - u_clocks.u_gate_part2.u_icg/CLK
     - 310.8
     - 427.5
     - 390
     - 382.8
   * - part3 (u_lka3)
     - u_clocks.u_gate_part3.u_icg/CLK
     - 310.8
     - 348.0
     - 390
     - 393.5
   * - part4 (u_lkb0)
     - u_clocks.u_gate_part4.u_icg/CLK
     - 749.3
     - 198.0
     - 390
     - 379.5
   * - part5 (u_lkb1)
     - u_clocks.u_gate_part5.u_icg/CLK
     - 637.1
     - 198.0
     - 390
     - 391.8
   * - part6 (u_lkb2)
     - u_clocks.u_gate_part6.u_icg/CLK
     - 749.3
     - 118.5
     - 390
     - 390.2
   * - part7 (u_lkb3)
     - u_clocks.u_gate_part7.u_icg/CLK
     - 637.1
     - 118.5
     - 390
     - 400.1
   * - way0
     - u_clocks.u_gate_way0.u_icg/CLK
     - 155.5
     - 105.0
     - 390
     - 386.0
   * - way1
     - u_clocks.u_gate_way1.u_icg/CLK
     - 155.5
     - 205.0
     - 390
     - 387.5
   * - way2
     - u_clocks.u_gate_way2.u_icg/CLK
     - 155.5
     - 305.0
     - 390
     - 386.7
   * - way3
     - u_clocks.u_gate_way3.u_icg/CLK
     - 155.5
     - 405.0
     - 390
     - 388.0
   * - merge core
     - trunk_tap_merge/A
     - 366.7
     - 179.3
     - 390
     - 380.5
   * - register block
     - trunk_tap_register/A
     - 454.2
     - 163.9
     - 390
     - 380.4
   * - egress
     - trunk_tap_egress/A
     - 104.2
     - 243.2
     - 390
     - 387.0
   * - collection B
     - trunk_tap_collection_b/A
     - 574.2
     - 146.7
     - 390
     - 390.8
   * - collection A
     - trunk_tap_collection_a/A
     - 254.0
     - 374.3
     - 390
     - 393.0
   * - scan, cfg root
     - u_clocks.u_mux_cfg.u_mux/B1
     - 388.9
     - 2.3
     - 390
     - none
   * - scan, lka0 root
     - lka0_scan_clock_delay1/A
     - 483.4
     - 499.1
     - 390
     - none
   * - scan, lka1 root
     - lka1_scan_clock_delay1/A
     - 486.8
     - 414.9
     - 390
     - none
   * - scan, lka2 root
     - lka2_scan_clock_delay1/A
     - 358.8
     - 508.3
     - 390
     - none
   * - scan, lka3 root
     - lka3_scan_clock_delay1/A
     - 368.0
     - 421.6
     - 390
     - none
   * - scan, lkb0 root
     - lkb0_scan_clock_delay1/A
     - 809.9
     - 268.8
     - 390
     - none
   * - scan, lkb1 root
     - lkb1_scan_clock_delay1/A
     - 687.2
     - 279.0
     - 390
     - none
   * - scan, lkb2 root
     - lkb2_scan_clock_delay1/A
     - 813.9
     - 181.6
     - 390
     - none
   * - scan, lkb3 root
     - lkb3_scan_clock_delay1/A
     - 696.4
     - 170.0
     - 390
     - none

The trial figures come from placement estimates on the placed top (M6 and M7
values with the double-width rule, no leaf trees yet), with the partition as an
abstract of its placed but unrouted database. They are estimates, and they are
measured again once the partition's own abstract and the routed top exist.

How the tree is built
=====================

``flow/hmu_top/trunk.tcl`` splits the taps in halves along the longer side of
their spread, again and again, and joins each pair of halves at the point of
the L-shaped paths between them where both sides have the same delay, taking
of the two paths the point nearer the root. The delay model is 0.36 ps per um
of repeated line and 28 ps a buffer. Lines longer than
150 um get evenly spaced repeaters, and no buffer stands on a macro or in the
notch. The model's error is taken out by measurement: the tree is rebuilt with
half of each tap's lateness against the mean as an offset, six times at most,
and the best build is kept (23.6 to 58.6 ps from earliest to latest tap in the
trial). Then a tap more than 22 ps ahead of the latest, or more than 12 ps
ahead of the plan, gets a trim buffer in front of its pins. In the trial two
taps got one, which brought the spread to 20.5 ps with 29 buffers in all.

Trimming every tap to within 10 ps of the latest, as a first version of the
script did, gave 15 ps of spread but 20 ps more latency, since each trim
buffer overshoots. We keep the looser aim, which fits the 15 ps allowed on each
side of the plan.

Wire width
==========

The first trunks had a rule of twice the width and spacing on M6 and M7. The
router keeps no wide wire on these layers, since the cuts below would have to
be as wide, and writes the whole trunk at the least width without the extra
spacing, while the estimates price the wide rule at its width. In the tree
step of flow b51d664 on RTL 376e733 the taps were timed at 351.6 to 371.6 ps
with that rule, the same trunk reads 412.6 to 445.1 ps without it, and
extraction read 395.6 to 450.0 ps. The trunk now has twice the spacing at the
layers' own width, and it is balanced on what the router builds. Extraction
still reads its taps 20 to 45 ps earlier than the tree step does, below the
band, as "hmu_top: scan, clock tree and routing attempts" records under "The
trunk at its routed width and the register file clocks".

In the flow
===========

The flow builds the same trunk in its clock tree stage (``flow/hmu_top/cts.tcl``
sources ``trunk.tcl``), on the placed top with the scan flops and the
partition's routed views, and times the taps at the slow corner with both
corners loaded. There it kept a build with 20.5 ps from the earliest to the
latest tap and 23 buffers, without trims. The region trees below the taps are
then built one tap net at a time.

The first top that routed clean (216493f, ``runs/top_route.rst``) gave the
taps their first measurement on an extracted layout. ``make clock-checks``
read them at SS between 381.5 and 412.7 ps. Twelve of the seventeen lay within
15 ps of the plan, and five were late by 0.8 to 7.7 ps beyond it: the gates of
``u_lka0`` (405.8 ps) and ``u_lka3`` (410.9 ps) and the taps of the merge core
(409.3 ps), the register block (410.1 ps) and collection A (412.7 ps). Timed on
placement estimates, with the platform's clock wire values in place of the
trunk's M6 and M7, the same taps read about 700 ps, so only extracted figures
are held against the plan. On the slice-gated merge core (17e7740) the
rebuilt trunk kept 16.8 ps between its earliest and latest tap after one trim
round, and the extracted taps lay between 375.6 and 403.8 ps, every one within
its band.

Budget
======

The requirements give ``core_clk`` 650 ps of insertion delay at SS. The plan
had 330 ps for the trunk, and the trial needs 390 ps on the 816 x 510 um outline
(review finding R13). The partition's core tree therefore gets what is left
after the trunk, the gate and the margin:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - item (latest arrival at SS, 5% derate)
     - ps
   * - insertion delay limit
     - 650
   * - trunk, port to gate clock pin (plan)
     - 390
   * - partition gate and its wire to the partition's ``core_clk`` pin
     - 25
   * - margin
     - 40
   * - partition core tree, ``core_clk`` pin to register clock pins
     - 195

We give the partition 195 ps for its core tree, and the top's region trees
below the ungated taps are matched to the partition's tree within 30 ps. The
gate's 25 ps is an allowance until the gate is timed with the partition's real
``core_clk`` pin load.
