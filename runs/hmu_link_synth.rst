=============================
hmu_link: first synthesis
=============================

``make synth-link`` synthesizes the partition at full size (LANES = 4) from the
RTL files of ``designs/hmu_link.json``, at SS with the RVT, LVT and SLVT
libraries and ``constraints/hmu_link.func.sdc``. ``DFFHQx4`` is barred, so every
flop maps to ``DFFHQNx*``, whose scan twin ``SDFHx*`` goes in after the
floorplan. Registers keep their RTL names and polarity. The four register files
stay black boxes from their Liberty view.

Results
=======

The first run was on the RTL of dd67acb, the second on 492a5b9, by which time
``lnk_flush``, the full flag and the cell-ready flag are registered and the
CRC-32 terms are split by half lanes.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - dd67acb
     - 492a5b9
   * - cells (without the four macros)
     - 17,746
     - 18,310
   * - flops
     - 5,067
     - 5,198
   * - cell area, um2
     - 2,700
     - 2,788
   * - cell area with scan flops, um2
     - 3,067
     - 3,165
   * - RVT / LVT / SLVT share of cells
     - 85.5 / 7.6 / 6.9%
     - 86.1 / 7.5 / 6.4%
   * - synthesis estimate of the worst clock
     - core_clk missed by 29 ps
     - core_clk missed by 12 ps

The SLVT share stays far under the 28% ceiling. The count is about two thirds of
the plan's 28,000 cells a partition, so the outline was derived again from the
measured area (see ``hmu_link_place.rst``). The second run's estimate missed
core_clk by 12 ps and lnk_clk by 3 ps, with the latest path through the
saturating counters of ``link_regs`` (log lines in ``tools/logs/hmu_link_synth.txt``).

The first run's latest path came from ``lnk_flush``, through the read-side hold
logic, to ``u_ebuf.rd_gray[0]``. With 480 ps of the period outside the partition
(the core side's budget) that input had to be registered first. The second
run's misses, on the saturating counters of ``link_regs``, lie within the
estimate's own spread, and placement meets both clocks with 65 ps or more to
spare.

Not checked
===========

No equivalence check of the netlist against the RTL has been run yet, and the
synthesis figures use ideal clocks and estimated wires.
