========================
hmu_link: sign-off runs
========================

``signoff run signoff/hmu_link.toml --out build/signoff/hmu_link`` judges the
routed partition from ``build/link/final.def``, ``final.gds`` and the
synthesized netlist, in the func and shift modes at SS, TT and FF. Each whole
run took 6 to 11 minutes. Seven runs were made. The last, on the RTL of 492a5b9
and the flow of ff994c2, ends in SIGNOFF OPEN: 23 checks pass, and the four
that fail all stop on one run of the top's testbench, which tests the
partition and which fails on the RTL::

    OPEN  bench        8 of 9 items passed, 258 s
            fail run/test=crc_errors: BENCH FAIL: 1 errors in run crc_errors, after: run crc_errors seed 1
    OPEN  mutants      0 of 1 items passed, 308 s
    OPEN  coverage     1 of 2 items passed, 332 s
    OPEN  gatesim      8 of 10 items passed, 344 s
    SIGNOFF OPEN hmu_link (not signed off): 23 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The run's log gives the cause::

    ERROR cycle 5742: partitions sent 1623 cells, but egress 1134, disabled 0, window 0, duplicate 488 and no-way 0 add to 1622

Each of these items stands in the pending list with that reason.

First run
=========

The first run (flow 86d718b) failed in three ways besides the record, which
had no row yet.

The function group could not build the testbench, because the partition is
tested inside the top's testbench and the configuration gave no model for the
top's own macros::

    error run: the bench does not build: %Error-MODMISSING: rtl/common/ram_sp256x256.sv:11:3:
      Cannot find file containing module: 'fakeram7_256x256'

The configuration now names ``fakeram7_256x256`` and ``fakeregfile_128x64``
with their models, and the design description lists them among its macros.

Twelve pins broke the slew limit in both modes::

    fail slew/func/SS: 12 pins over; worst rebuffer1464/A 0.3478 ns (at most 0.32)

All twelve hang on one net of the ``scan_en`` tree, where an ``INVx1`` drove
eleven inverters. Both modes hold ``scan_en`` by case analysis, and the
router's repair passes over a net held constant, while sign-off still holds it
to the limit. After the tree, the flow now repairs with ``scan_en`` left free
before it reads the constraints again, and repairs slew and capacitance to 80%
of their limits.

Shift mode missed hold by 28 ps on eight synchronizers::

    fail hold/shift/FF: -0.027538 ns (at least 0), u_regs.core_reset_flag$_DFF_P_/QN to
      u_ebuf.u_core_reset_sync.first_stage$_DFF_P_/D; 8 of 10671 endpoints miss

In shift mode ``scan_clk`` reaches both clock pins at once, so the crossings
from the core tree into the link-side synchronizers (the reset and hold flags
and the read pointer's Gray bits) become hold paths from registers clocked
about 40 ps earlier. The functional constraints leave these crossings without
a hold check, so the flow never padded them. The repair after the tree now
loads the shift constraints as a second mode with its own SS and FF corners.

Static drop
===========

The second run (flow 20ebb19) passed the bench, coverage, gate simulation,
slack and slew, and failed the static drop by a little::

    fail drop/VDD: 1.022 % (at most 1), 7.15 mV at u_ebuf.g_slice[2].u_ram.u_macro (45.652, 33.6)
    fail drop/VSS: 1.0593 % (at most 1), 7.42 mV at u_ebuf.g_slice[2].u_ram.u_macro (45.652, 33.6)

Standard cells dropped 2.4 mV at most. The register files, at 2 mW each
(``macro_mw``), are fed over their M4 supply bars from the one or two M5 straps
of each net that cross them. Straps of 0.216 um in place of 0.12 um took the
drop to 4.87 mV (0.70%) in the third run (flow a55efb3), which failed only on
the testbench's mutant scores (76.7% and 45%) and recorded its figures. With
those scores in the pending list the fourth run ended in SIGNOFF OPEN.

Core tree budget and shift-mode inputs
======================================

The top's trunk on its wider outline then left the core tree 195 ps instead of
210, and the tree reached 196 ps. Leaf clusters of at most 15 um brought it to
191 ps (see ``hmu_link_route.rst``). The fifth run (flow 169b8d6) read hold in
shift mode 4 ps short at two link inputs::

    fail hold/shift/FF: -0.004236 ns (at least 0), lnk_data[175] to u_rx.in_data[175]$_DFF_P_/D; 2 of 10671 endpoints miss

The repair at global route saw the functional mode alone, so the flow now
loads both modes there too. The sixth run (flow 8d02dc9) was worse, 8 ps short
at twelve link inputs, while the flow read +8.6 ps on the same path. The shift
port budgets count from the register nearest the mean arrival over both trees,
and the two sessions took different registers::

    sign-off   0.0900 ^ u_out.cl_data[371]$_DFFE_PP_/CLK      (core tree)
    flow     104.5528 ^ u_rx.u_crc32.part[19]$_DFF_P_/CLK     (link tree)

The repair therefore counts the shift-mode hold budget of the inputs from 25 ps
before the reference, which cost about 700 hold buffers, and the seventh run
reads +11.3 ps as the worst hold of every mode and corner. In the same runs the
description's bench list grew by the error, link, reset and register runs, and
the crc_errors run fails on the RTL, which leaves the mutant and coverage
scores unmeasured.

Figures
=======

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - first run
     - third run
     - seventh run
   * - setup slack, func at SS (ps)
     - +54.7
     - +62.2
     - +44.2
   * - hold slack, worst mode and corner (ps)
     - -27.5 (shift, FF)
     - +5.5 (shift, FF)
     - +11.3 (func and shift, FF)
   * - slew over the limit (pins)
     - 12
     - 0
     - 0
   * - static drop (%)
     - not run
     - 0.70
     - 0.70
   * - router violations, DRC deck markers beyond stock
     - 0, 0
     - 0, 0
     - 0, 0
   * - cell area (um2), utilization
     - 3,527, 70.3%
     - 3,546, 70.6%
     - 3,587, 71.2%
   * - placed cells
     - 22,380
     - 22,632
     - 23,381
   * - power (mW)
     - not run
     - 49.8
     - 49.9

The clock checks pass, with 47 ps of skew, the port registers within 25.8 ps
of the mean arrival and 28 ps of clock slew at TT. The mean arrivals are
169 ps for core_clk and 207 ps for lnk_clk at SS, 120 and 148 ps at TT, and 93
and 115 ps at FF. The workload run gives 938 egress cells per 1,000 cycles with
the partition in place.

Open and unchecked
==================

The crc_errors run of the top's testbench fails on the RTL, and with it the
bench, gate simulation, coverage and mutant items of the partition, all in the
pending list. The mutant scores were last measured at 76.7% (at least 85) and
45% for control logic (at least 70), before the description's bench list
grew, so they are open too.

Paths through the register files, and their power and drop, rest on their
typical view and are estimates. The equivalence to the RTL is a full proof but
for 45 of 17,244 compare points in the CRC-32 terms, which rest on random
cycles. The DRC deck ran on 36 of the die's 77 windows. The shift mode is
timed with both clock pins at the same arrival, which the top does not give
them, and the views for the top have not been read by the top's flow yet.

Whole run after the bench's new checks
======================================

The layout is the same (flow ff994c2, RTL 492a5b9), and the bench is the one
of c57df09. Its cfg_access run now overfills the elastic buffers under an
``eg_ready`` stall and counts CNT_FULL exactly, which catches the mutants of
the full event and of the counter's clear. ``signoff run
signoff/hmu_link.toml --record --out build/signoff/hmu_link`` took 7 minutes
on 15 cores and ended::

    PASS  bench        9 of 9 items passed, 321 s
    PASS  gatesim      10 of 10 items passed, 388 s
    PASS  ir           2 of 2 items passed, 394 s
    PASS  mutants      2 of 2 items passed, 416 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hmu_link: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The mutants score 26 of 30 over all modules (at least 26) and 17 of 20 in
control logic (at least 14). The survivors are listed with their reasons in
``tb/README.rst``. The run before it, without ``--record``, failed only the
record check, because the bench's new cycle figure (``bench_cycles``, 3,972)
was not yet in ``runs/signoff.csv``. The notes above on the register files'
typical view, the 45 compare points on random cycles and the 36 of 77 DRC
windows hold for this run too.

The bench of e2b14d2 drives and samples the register port 100 ps after each
``cfg_clk`` edge, which moved the workload run from 3,972 to 3,883 cycles.
On 5d7135c (RTL and layout of the partition unchanged) a whole run failed
only the record check for that figure, and ``signoff run
signoff/hmu_link.toml --record --out build/signoff/hmu_link -j 4`` then took
20 minutes beside other runs and ended::

    PASS  mutants      2 of 2 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hmu_link: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The top's ``levels`` check takes the partition's sign-off only on the RTL
that the top reads, egress included, and the last run above predates the
egress change of b7f3ca0. So the whole run was made again on 0aaee97 (RTL
b7f3ca0, partition layout unchanged since ff994c2) beside the top's whole
run::

    signoff run signoff/hmu_link.toml -j 3 --out build/signoff/hmu_link.whole7

It took 26 minutes 49 seconds with a peak of 3.6 GB and ended::

    PASS  slack        36 of 36 items passed, 687 s
    PASS  ir           2 of 2 items passed, 1014 s
    PASS  drc          3 of 3 items passed, 1429 s
    PASS  mutants      2 of 2 items passed, 1606 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS hmu_link: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Its figures equal the recorded ones: setup +44.2 ps, hold +11.3 ps, 50.07 mW,
drops of 0.696% on VDD and 0.630% on VSS, and 26 of 30 and 17 of 20 mutants
caught. The DRC deck again ran on 36 of the 77 windows and took the register
files as their LEF pins. Those windows hold 104 of the 517 M4 to M5 supply
vias that lie on the files, and none of them has an M4.W.3 marker.

Layout of the repaired RTL (8f01f5e)
====================================

The link-reset repair of ``link_ebuf`` changed the partition's RTL, so it
was laid out again in the clean-clone CI run and signed off on that layout.
The first layout, of f07352c, failed one check::

    FAIL  electrical   11 of 13 items passed, 557 s
            fail slew/func/SS: 13 pins over; worst rebuffer1568/A 0.357 ns (at most 0.32), rebuffer1567/A 0.357 ns (at most 0.32)

The 13 pins are the loads of ``net1566``, part of the ``scan_en`` tree,
which timing repair had rebuffered through an INVx1 at (53.3, 30.2) um
driving 13 loads about 25 um away. Both modes hold ``scan_en`` by case
analysis, so nothing held that new branch to the slew limit. The tree step
now repairs the ``scan_en`` tree once more after timing repair, with the
port free in func (``flow/hmu_link/post_cts.tcl``). On 8f01f5e::

    signoff run signoff/hmu_link.toml -j 3 --record --out build/signoff/hmu_link.whole8

took 28 minutes 55 seconds and ended::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed, 1304 s
    PASS  gatesim      10 of 10 items passed, 1516 s
    PASS  drc          3 of 3 items passed, 1531 s
    PASS  mutants      2 of 2 items passed, 1731 s
    SIGNOFF PASS hmu_link: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - 0aaee97 (layout of ff994c2)
     - 8f01f5e
   * - setup at SS / hold at FF
     - +44.2 / +11.3 ps
     - +55.1 / +10.4 ps
   * - worst slew at SS
     - under 320 ps
     - 250.4 ps (rebuffer1367/A)
   * - synthesized / placed cells
     - 18,310 / 23,381
     - 18,316 / 23,159
   * - power, static drop VDD / VSS
     - 50.07 mW, 0.696% / 0.630%
     - 49.97 mW, 0.696% / 0.631%
   * - mutants caught
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20

``--record`` wrote the new figures to ``runs/signoff.csv``. The layout is in
``runs/hmu_link_routed_8f01f5e.png``.

Again at 59e7c2c
================

The partition was built again from the tree of 59e7c2c, whose partition RTL,
constraints and flow are those of 8f01f5e, and judged by a whole run::

    signoff run signoff/hmu_link.toml -j 3 --record --out build/signoff/hmu_link.whole9

It passed 27 checks in 28 min (SIGNOFF PASS), with setup +55.1 ps at SS,
hold +10.4 ps at FF, drop 0.696% on VDD and 0.631% on VSS, and 26 of 30 and
17 of 20 mutants caught. ``--record`` wrote the same 15 figures as on
8f01f5e, so ``runs/signoff.csv`` did not change, and the layout picture of
8f01f5e stands for this build too.

Again at cc92397
================

The partition's bench runs inside the top's testbench, so the top RTL of
83d5cb8 and the bench of cc92397 gave it new inputs, while its own RTL,
constraints and layout stayed those of 8f01f5e. A whole run judged it again::

    signoff run signoff/hmu_link.toml -j 3 --record --out build/signoff/hmu_link.whole10

It passed 27 checks in 27 min (SIGNOFF PASS), with setup +55.1 ps at SS,
hold +10.4 ps at FF, drop 0.696% on VDD and 0.631% on VSS, and 26 of 30 and
17 of 20 mutants caught. ``--record`` wrote the same 15 figures again. The
commits after cc92397 change the bench's comments, the top's flow and the
documents only.

Through make signoff-link at b649a4f
====================================

A new build from an empty ``build/`` (``make all``, eight threads, 27 min for
both levels) gave the partition a layout with the figures of 8f01f5e. The whole run was
made twice on it, first by hand on the tree of 8261422, then at b649a4f as
``make signoff`` makes it::

    make signoff-link      # signoff run signoff/hmu_link.toml --out build/signoff/hmu_link

Each passed 28 checks in 12 min (SIGNOFF PASS), the record check among them,
which holds the run's 17 figures to ``runs/signoff.csv``::

    PASS  ir           2 of 2 items passed, 743 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS hmu_link: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Setup is +55.1 ps at SS, hold +10.4 ps at FF, drop 0.696% on VDD and 0.631%
on VSS, and 26 of 30 and 17 of 20 mutants are caught, as before.
