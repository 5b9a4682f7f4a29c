====
Runs
====

One row per run that decided something, failed ones included. Setup slack is
the worst at SS (0.63 V, 100 C) with 5% OCV and the specified uncertainty,
hold the worst at FF unless marked, in ps. Slack before the clock tree is
with ideal clocks. Overflow is global routing's unless marked as the
placement density overflow. Area is the cell area with the macros and, in
brackets, the utilization of the core. The commit names the RTL and flow
that the run used. A record with the details is named for each row.

hmu_link
========

.. list-table::
   :header-rows: 1
   :widths: 18 12 14 9 9 10 8 16 10 12

   * - run
     - commit
     - stage
     - setup WNS
     - TNS
     - hold
     - DRC
     - area (um2)
     - cells
     - record
   * - first synthesis
     - dd67acb
     - synthesis
     - -29 (estimate)
     - n/a
     - n/a
     - n/a
     - 2,700 + 917
     - 17,746
     - hmu_link_synth
   * - second synthesis
     - 492a5b9
     - synthesis
     - -12 (estimate)
     - n/a
     - n/a
     - n/a
     - 2,788 + 917
     - 18,310
     - hmu_link_synth
   * - first placement
     - d57f1fe
     - placement
     - +65.8 core, +103.3 link
     - 0
     - -3.9 (SS)
     - n/a
     - 3,365 + 936 (67.1%)
     - 20,952
     - hmu_link_place
   * - chains per clock
     - e0d990e
     - placement
     - +48.3, +79.4
     - 0
     - +0.8 (SS)
     - n/a
     - 3,366 + 936 (67.1%)
     - 20,963
     - hmu_link_place
   * - first tree
     - e0d990e
     - clock tree
     - +20.8, +62.3
     - 0
     - +7.1 (SS)
     - n/a
     - 3,440 + 936 (68.3%)
     - 21,482
     - hmu_link_cts
   * - routed
     - ff994c2
     - GDS
     - +38.9, +88.0
     - 0
     - +11.6 func, +11.5 shift
     - 0
     - 3,627 + 936 (71.2%)
     - 23,381
     - hmu_link_route
   * - sign-off 1
     - 86d718b
     - sign-off, FAIL
     - +54.7
     - 0
     - -27.5 (shift, FF)
     - 0
     - 3,527 (70.3%)
     - n/a
     - hmu_link_signoff
   * - sign-off 2
     - 20ebb19
     - sign-off, FAIL (drop 1.06%)
     - +70.6
     - 0
     - +7.7
     - 0
     - 3,550 (70.6%)
     - n/a
     - hmu_link_signoff
   * - sign-off 4
     - a55efb3
     - sign-off, OPEN (mutants)
     - +62.2
     - 0
     - +5.5 (shift, FF)
     - 0
     - 3,546 (70.6%)
     - n/a
     - hmu_link_signoff
   * - sign-off 7
     - ff994c2
     - sign-off, OPEN (bench run crc_errors)
     - +44.2
     - 0
     - +11.3
     - 0
     - 3,587 (71.2%)
     - n/a
     - hmu_link_signoff

   * - whole sign-off, SIGNOFF PASS
     - 768998d
     - sign-off
     - +44.2
     - 0
     - +11.3
     - 0
     - 3,587 (71.2%)
     - 23,381
     - hmu_link_signoff
   * - whole sign-off on RTL b7f3ca0, SIGNOFF PASS
     - 0aaee97
     - sign-off
     - +44.2
     - 0
     - +11.3
     - 0
     - 3,587 (71.2%)
     - 23,381
     - hmu_link_signoff
   * - layout of the link-reset repair, whole sign-off
     - f07352c
     - sign-off (electrical failed: 13 slew pins, 357 ps)
     - +32.4 flow
     - 0
     - +9.5 flow
     - 0
     - n/a
     - n/a
     - hmu_link_signoff
   * - scan_en tree repaired after timing repair, whole sign-off
     - 8f01f5e
     - SIGNOFF PASS
     - +55.1
     - 0
     - +10.4
     - 0
     - 3,582 + 936 (71.1%)
     - 23,159
     - hmu_link_signoff
   * - whole sign-off again with the top RTL of 83d5cb8 that its bench reads
     - cc92397
     - SIGNOFF PASS
     - +55.1
     - 0
     - +10.4
     - 0
     - 3,582 + 936 (71.1%)
     - 23,159
     - hmu_link_signoff
   * - whole sign-off through make signoff-link, new build from an empty tree
     - b649a4f
     - SIGNOFF PASS
     - +55.1
     - 0
     - +10.4
     - 0
     - 3,582 + 936 (71.1%)
     - 23,159
     - hmu_link_signoff

hmu_top
=======

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage
     - setup WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
     - cells
     - record
   * - first synthesis
     - working tree after a2b3f86
     - synthesis
     - -1,528 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 72,292 + macros
     - 113,794
     - top_floorplan
   * - all scan pins east
     - 37a840c
     - placement
     - -1,252.1
     - -2,404.1 ns
     - +35.0 (SS)
     - 7,159 tracks
     - n/a
     - 132,968
     - 173,925
     - top_floorplan
   * - chains by plane
     - 37a840c
     - placement
     - -1,267.4
     - -2,167.6 ns
     - +35.6 (SS)
     - not routed
     - n/a
     - 132,565
     - 172,160
     - top_floorplan
   * - wider macro gaps
     - 37a840c
     - placement
     - -1,286.0
     - -2,118.1 ns
     - +35.2 (SS)
     - 1,843 tracks
     - n/a
     - 132,654
     - 175,201
     - top_floorplan
   * - placed, scan flops
     - 7f47dc1
     - placement
     - -670.2
     - -561.3 ns
     - +23.5 (SS)
     - not routed
     - n/a
     - 135,471
     - n/a
     - top_route
   * - tree, gates not copied
     - 7f47dc1
     - clock tree
     - -554.3
     - -1,753.0 ns
     - -369.0
     - not routed
     - n/a
     - 140,684
     - n/a
     - top_route
   * - routed, pins off track
     - 7f47dc1
     - global route stopped
     - n/a
     - n/a
     - n/a
     - 62 pins without access
     - n/a
     - n/a
     - n/a
     - top_route
   * - routed, SRAMs free
     - 7f47dc1
     - detailed route
     - n/a
     - n/a
     - n/a
     - 8,109 tracks
     - 3,714, nets unrouted
     - n/a
     - n/a
     - top_route
   * - routed, SRAMs on tracks
     - 7f47dc1
     - detailed route, not extracted
     - -368.3 (tree)
     - -887.2 ns (tree)
     - -333.8 (tree)
     - 6,281 tracks
     - 10,444
     - 145,262
     - 263,831
     - top_route
   * - routed in CI's flow
     - 216493f
     - detailed route, not extracted
     - -326.9 (wires estimated)
     - n/a
     - -160.2 (wires estimated)
     - n/a
     - 11,057
     - n/a
     - n/a
     - none (``make check-route-top`` log)
   * - pin strips, wider way gaps
     - 6625396
     - final, extracted, GDS
     - -261.1
     - -423.2 ns
     - -152.6
     - none (16,495 tracks over the reserve)
     - 0
     - 144,716
     - 260,172
     - top_route
   * - slice gates, gated trees first
     - 17e7740
     - final, extracted, GDS
     - -194.4
     - -57.6 ns
     - -164.3
     - none (15,962 tracks over the reserve)
     - 0
     - 146,252
     - 257,714
     - top_route
   * - registers anchored along the data flow, trial
     - ebdc90f, RTL 17e7740
     - clock tree; global route stopped
     - -86.8 (tree, estimated)
     - -38.0 ns
     - -70.6 (FF, tree)
     - stopped, 219,559 tracks
     - not routed
     - n/a
     - n/a
     - top_route
   * - output registers by their pins, placed
     - 5fb2a5b, RTL 17e7740
     - placement
     - -13.9
     - -0.1 ns
     - +22.5 (SS)
     - 18,783 tracks (placed top)
     - not routed
     - n/a
     - n/a
     - top_route
   * - output registers by their pins, routed
     - 5fb2a5b, RTL 17e7740
     - final, extracted, GDS
     - -265.1
     - -112.3 ns
     - -124.7
     - none (26,594 tracks over the reserve)
     - 0
     - 144,571
     - 237,733
     - top_route
   * - same flow on the RTL of the engine queue, placed
     - 367f1d3
     - placement
     - -61.3
     - -5.8 ns
     - +25.1 (SS)
     - not routed here
     - n/a
     - n/a
     - n/a
     - top_route
   * - engine room flag registered, placed
     - 1458493
     - placement
     - -17.2
     - -0.3 ns
     - +21.0 (SS)
     - not routed here
     - n/a
     - n/a
     - n/a
     - top_route
   * - data-flow placement, CI run
     - 367f1d3
     - detailed route, not extracted
     - n/a
     - n/a
     - n/a
     - routed
     - 36
     - n/a
     - n/a
     - top_route
   * - data-flow placement, CI run
     - 1458493
     - global route stopped (GRT-0232)
     - n/a
     - n/a
     - n/a
     - 5% of the die over, up to 153%
     - not routed
     - n/a
     - n/a
     - top_route
   * - placement of 6772beb
     - 33ea166, RTL 1458493
     - final, extracted
     - -639.1
     - n/a
     - -199.9
     - routed
     - 0
     - n/a
     - n/a
     - top_route
   * - data-flow placement, 48 um middle way gap
     - b04c39d, RTL 1458493
     - placement
     - -20.2
     - -0.1 ns
     - +22.8 (SS)
     - n/a
     - n/a
     - 135,736
     - n/a
     - top_route
   * - data-flow placement, 48 um middle way gap
     - b04c39d, RTL 1458493
     - final, extracted
     - -160.5
     - -82.2 ns
     - -172.0
     - 16,433 tracks
     - 0
     - 140,632
     - 198,435
     - top_route
   * - data-flow placement, 48 um middle way gap
     - b51d664, RTL 376e733
     - placement
     - -38.9
     - -2.4 ns
     - +21.2 (SS)
     - n/a
     - n/a
     - n/a
     - n/a
     - top_route
   * - data-flow placement, 48 um middle way gap
     - b51d664, RTL 376e733
     - final, extracted
     - -414.4
     - -177.3 ns
     - -114.4
     - routed
     - 0
     - 140,974
     - 203,177
     - top_route
   * - decaps in the rows before detailed routing
     - fa9471a, RTL 376e733
     - final, extracted
     - -414.6
     - -179.6 ns
     - -114.4
     - routed
     - 0
     - 140,974
     - 203,177
     - top_signoff
   * - trunk at its routed width, region trees at 60 ps (CI run)
     - 7770ca7, RTL 6ce484d
     - placement
     - -52.0
     - -2.9 ns
     - +21.9 (SS)
     - n/a
     - n/a
     - n/a
     - n/a
     - top_route
   * - trunk at its routed width, region trees at 60 ps (CI run)
     - 7770ca7, RTL 6ce484d
     - final, extracted
     - -432.2
     - -177.3 ns
     - -208.3
     - routed
     - 0
     - 141,261
     - 205,134
     - top_route
   * - egress count's flop (main build)
     - b7f3ca0
     - placement
     - +0.2
     - 0.0
     - +22.2 (SS)
     - n/a
     - n/a
     - 136,017
     - n/a
     - top_route
   * - egress count's flop (main build)
     - b7f3ca0
     - final, extracted
     - -504.0
     - -151.3 ns
     - -152.4
     - routed
     - 0
     - 141,058
     - 203,967
     - top_route
   * - repair after global routing, overflow allowed
     - b7f3ca0 and a changed flow, not committed
     - global route
     - -181.6
     - n/a
     - -145.9
     - allowed
     - 4,460 after 8 passes, stopped
     - n/a
     - n/a
     - top_route
   * - slew and setup repair after global routing
     - b7f3ca0 and a changed flow, not committed
     - global route
     - -386.8
     - -67.4 ns
     - -147.4
     - allowed
     - 147,319 after the first pass, stopped
     - n/a
     - n/a
     - top_route
   * - decks alone (sign-off, eight threads)
     - b7f3ca0
     - sign-off drc, lvs
     - n/a
     - n/a
     - n/a
     - n/a
     - 252 (M4.W.3), LVS clean
     - n/a
     - n/a
     - top_signoff
   * - whole sign-off run (eight threads), judged up to its timing audit
     - b7f3ca0
     - sign-off
     - -508.0
     - -119.9 ns
     - -161.7
     - n/a
     - 252 (M4.W.3)
     - n/a
     - n/a
     - top_signoff
   * - whole sign-off run again, stopped in its first audit after 2 h 57 min
     - f14a7a1 (route of b7f3ca0)
     - sign-off
     - -508.0
     - -119.9 ns
     - -161.7
     - n/a
     - n/a
     - n/a
     - n/a
     - top_signoff
   * - layout checks on their own (grid, power, macros, ir, levels, goals)
     - 0aaee97 (route of b7f3ca0)
     - sign-off, partial
     - n/a
     - n/a
     - n/a
     - n/a
     - routing unfinished
     - n/a
     - n/a
     - top_signoff
   * - clock arrivals by tap and gate (``make clock-groups-top``)
     - 641b090 (route of b7f3ca0)
     - report
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - top_route
   * - route of the merge repairs (clean-clone CI)
     - 8f01f5e
     - final, extracted by the flow
     - -515.1
     - -198.7 ns
     - -234.0
     - routed
     - 0
     - n/a
     - n/a
     - top_route
   * - placement of the merge repairs, again
     - 62c7d4a (RTL of 8f01f5e)
     - placement
     - -108.1
     - -1.9 ns
     - +25.4 (SS)
     - n/a
     - n/a
     - 135,441
     - n/a
     - top_route
   * - egress's late inputs in last gates
     - 4054d74
     - placement
     - -4.3
     - -25.2 ps
     - +22.7 (SS)
     - n/a
     - n/a
     - 135,498
     - n/a
     - top_route
   * - route of the egress repair
     - 4054d74
     - final, extracted by the flow
     - -385.3
     - -120.3 ns
     - -158.8
     - routed
     - 0
     - n/a
     - n/a
     - top_route
   * - placement of the sweep and deadline repairs
     - 59e7c2c
     - placement
     - -212.4
     - -58.3 ns
     - +26.8 (SS)
     - n/a
     - n/a
     - n/a
     - n/a
     - top_route
   * - placement of the sweep and deadline repairs
     - 89a3888
     - placement
     - -21.9
     - -87.2 ps
     - +23.5 (SS)
     - n/a
     - n/a
     - n/a
     - n/a
     - top_route
   * - hold repair at 35% buffers
     - 89a3888
     - tree
     - n/a
     - n/a
     - -219.4 (stopped, RSZ-0060)
     - n/a
     - n/a
     - n/a
     - n/a
     - top_route
   * - route of the sweep and deadline repairs
     - 89a3888
     - final, sign-off slack and electrical
     - -265.8
     - -69.4 ns
     - -188.0
     - routed
     - 0
     - n/a
     - 196,346
     - top_route
   * - scan chains from the latest clock region to the earliest, scan input buffers
     - flow 1803078 on RTL 89a3888
     - tree
     - -170.1
     - n/a
     - -124.9
     - n/a
     - n/a
     - n/a
     - n/a
     - top_route
   * - and the flow-word gates held back 90 ps, routed
     - flow eb91aa4 on RTL 89a3888
     - final, flow's extraction
     - -330.7
     - n/a
     - -108.9
     - routed
     - 0
     - n/a
     - n/a
     - top_route
   * - placement of the marker, delay and queue repairs
     - 01732f3
     - placement
     - -38.0
     - -791.7 ps
     - +21.8 (SS)
     - n/a
     - n/a
     - n/a
     - n/a
     - top_route
   * - route of the marker, delay and queue repairs
     - 01732f3
     - final, sign-off slack and electrical
     - -459.1
     - -125.0 ns
     - -127.1
     - routed
     - 0
     - n/a
     - 199,082
     - top_route
   * - new build from an empty tree, whole sign-off stopped in its first audit
     - b649a4f
     - final, 23 sign-off checks
     - -459.1
     - -125.0 ns
     - -127.1
     - routed
     - 202 (M4.W.3, tool row)
     - n/a
     - 199,082
     - top_signoff
   * - scan clock from the core trunk, first route (link pins ahead of core pins in shift)
     - 3a4175e and the RTL and trunk of fa76049, without the link muxes' delay chains
     - final, own clock checks and flat timing
     - -381.9 (flat)
     - n/a
     - -161.3 (flat)
     - routed
     - 0
     - n/a
     - n/a
     - top_route
   * - scan clock from the core trunk, link muxes levelled
     - fa76049
     - final, sign-off slack and electrical
     - -441.2
     - -107.8 ns
     - -105.9
     - routed
     - 0
     - n/a
     - 201,021
     - top_route
   * - port cells kept out of the repair, scan_clk without a port buffer, link lines buffered at the pin (run B, not landed)
     - 46c3e7d with the first three commits of ``top_flow_trial.patch``
     - final, own clock checks and flat timing
     - -426.7 (flat)
     - -202.5 ns (flat)
     - -119.3 (flat, SS)
     - routed
     - 0
     - n/a
     - n/a
     - top_route
   * - as run B, way enables buffered (run C, not landed)
     - 46c3e7d with ``top_flow_trial.patch``
     - final, own clock checks and flat timing
     - -456.5 (flat)
     - -169.0 ns (flat)
     - -118.0 (flat, SS)
     - routed
     - 0
     - n/a
     - n/a
     - top_route

The first top runs used a stand-in abstract of the partition written from its
placed database (never committed). From the run "placed, scan flops" on, the
top reads the partition's routed views.
