==================================
hmu_link: floorplan and placement
==================================

``make floorplan-link place-link picture-link`` takes the synthesized partition
through the floorplan, timing-driven global placement (8 threads), port
buffering, repair and detailed placement. The figures below are from the RTL of
492a5b9 and the flow of d57f1fe.

.. image:: hmu_link_placed.png
   :width: 600

The four register files stand in one row across the core with their pins to the
west, lane 0 at the east edge. The link side (receiver, CRC-32, holding buffers)
fills the band above the row and the cell reader, output bank and registers the
band below. The picture is the flow's ``placed.png`` reduced to 16 colours.

Floorplan
=========

The outline comes from the synthesized area with scan flops, 3,164 um2, and the
register files, 936 um2, at 64% and 1.5:1: a core of 98.064 x 65.34 um (1,816
sites by 242 rows) in a die of 100.224 x 67.5 um. After the scan swap the flow
reports::

    scan: 5167 flops swapped, 31 synchronizer first stages kept
    Design area 4101 um^2 64% utilization.

cl_data needs 1,024 pins on the core side, so it runs from the SW corner up the
west edge (words 0 to 8, header first) and along the south edge (words 9 to 15),
split so that both runs end about 55 um from the corner::

    pins: west run 56.5 um of 67.5, south run 55.3 um of 100.2

The first power grid gave each register file its own M5 straps. pdngen then cut
the core straps around the macros, and the macro straps were left as four
islands of VDD, each holding only a register file's pins (the grid check's
warning is kept in ``tools/logs/hmu_link_place.txt``).

The register files block only M1 to M4, so the core straps now run on over them
and the macro grid adds only the M4 to M5 vias. check_power_grid finds every
shape of VDD and VSS connected.

Placement
=========

The first placed run timed the scan inputs of all four chains against core_clk,
while chains 2 and 3 hold lnk_clk flops. The scan input pins stay timed with
scan_en at 0, so those two inputs became core_clk to lnk_clk crossings and met
the 400 ps crossing bound with 480 ps of port budget already spent::

    480.0  488.0 ^ input external delay
      0.0  488.0 ^ scan_in[2] (in)
      1.5  489.4 ^ u_ebuf.g_rd_sync[4].u_sync.second_stage$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                  -126.2   slack (VIOLATED)

The stitch now gives chains 0 and 1 to core_clk and chains 2 and 3 to lnk_clk in
every run, and the constraints time each chain's ports against its own clock.
In the same run the tie net that scan_out[0] left behind kept the port's name,
and the netlist that sign-off writes joined the two again (``drivers:
scan_out[0]``). The stitch renames that net now.

Timing at SS with 5% OCV and the specified uncertainty, ideal clocks, from
``build/link/place.timing.txt`` (ps):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - group
     - scan ports on core_clk (6831572)
     - own clock (6831572)
     - own clock (492a5b9)
   * - core_clk setup WNS
     - 47.2
     - 47.7
     - 65.8
   * - lnk_clk setup WNS
     - 95.0
     - 100.4
     - 103.3
   * - crossings and asynchronous inputs (max delay)
     - -126.2, 2 endpoints
     - 219.7
     - 241.9
   * - setup TNS
     - -252.4
     - 0
     - 0
   * - hold WNS
     - 6.4
     - -1.0, 2 endpoints
     - -3.9, 1 endpoint

The one hold miss is a scan input port path with a zero minimum input delay,
which hold repair after the clock tree takes. The worst setup paths are the
cl_data and scan_out outputs against their 480 ps budget on core_clk, and the
holding-buffer select into the register files' write data on lnk_clk.

Checks
======

``scripts/check_floorplan.py`` passes on the placed DEF: utilization 67.1%
without taps (allowed 61 to 72), pin edges, lanes, header order, R0 macros,
keep-outs, M5 as the top layer and supply pins, and four chains from scan_in to
scan_out, each on one clock. On ``tests/cases/check_floorplan_bad.def`` it fails
20 of its checks, as it must.

``signoff run signoff/hmu_link.toml --early build/link/placed.def`` ends in
SIGNOFF PARTIAL, with lock, placement (taps), constrained, exceptions and sdc
passing. Its first run failed on scan ports without delays in func, two false
paths that matched nothing, and shift-mode port delays without a
``[[timing.port]]`` entry, which the constraints and the configuration now carry.
The crossings and structure checks, run on the placed DEF, pass.

Not checked
===========

The clock tree, routing, parasitics, the fast corner and IR drop have not been
run. Hold is at ideal clocks, the register file views are typical only, and the
shift mode was checked only by the early run.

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
   * - synthesis
     - -2 (estimate, lnk_clk)
     - n/a
     - n/a
     - n/a
     - n/a
     - 2,788 cells + 917 macros
     - 18,310
   * - floorplan
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 4,101 (64%)
     - 18,310 + 1,357 taps
   * - placement
     - +65.8 core_clk, +103.3 lnk_clk
     - 0
     - -3.9 (ideal clocks)
     - 0.0999
     - n/a
     - 3,365 cells + 936 macros (67.1%)
     - 20,952 + 1,357 taps
