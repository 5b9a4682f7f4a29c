======================
hmu_top: sign-off runs
======================

The first two runs below were made while the top did not route clean, on
what existed then. The last two ran on the first routed, extracted tops with
their GDS (``runs/top_route.rst``). Every run uses the partition's routed views
as its macro (LEF, GDS, and Liberty at SS, TT and FF) and the SRAM models from
``rtl/models``.

Constraints and taps
====================

``signoff run signoff/hmu_top.toml --early build/top/cts.def`` ran on the top
after the clock tree, with the scan chains stitched::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 51 s
            note: only taps were judged, by the rows and by the 215788 of 215788 cells that lie on one
    PASS  exceptions   3 of 3 items passed, 514 s
    PASS  constrained  19 of 19 items passed, 515 s
    PASS  sdc          30 of 30 items passed, 517 s
    figures: timed_endpoints=1.7134e+05 exceptions=15 excepted_endpoints=264 max_delays_ns=9.8
    SIGNOFF PARTIAL hmu_top (not signed off): 5 passed; not run: design, bench, ...

The derate item that failed on the floorplan's stand-in abstract (one Liberty
file for every corner) passes with the partition's own views by corner. The
new scan ports of chains 32 to 39 are constrained in both modes, and no
constraint matches nothing.

Layout of the last route
========================

``signoff run signoff/hmu_top.toml --only placement,macros,grid,routing``
then ran on the flow's last DEF (``6_final.def``, 912 MB, copied to
``build/top/final.def``). Reading it took one session about 15 GB and three
minutes. By the end of the working time the placement check had passed and
the grid check had found every shape of ``VDD`` joined::

    PASS  placement    4 of 4 items passed, 1402 s
    [INFO PSM-0040] All shapes on net VDD are connected.

and the router's checker was still working through the die in tiles, so the
run was stopped without a verdict. The flow's own checker had counted 10,444
router violations on the same layout, and those stand in ``tb/pending``.

Not run then
============

The whole run (``signoff run signoff/hmu_top.toml --out build/signoff/hmu_top``)
was not made. Its timing, power and IR checks need parasitics, which the
extractor refuses on this layout, and its decks need the GDS, which the flow
does not write before a clean final stage. The function checks (bench,
gate-level simulation, coverage, mutants) belong to the testbench and were not
run here. Every failing item that the flow measured stands in ``tb/pending``
with its figure.

Whole run on the route of 216493f
=================================

``signoff run signoff/hmu_top.toml --out build/signoff/hmu_top -j 4`` ran on
the first clean route (``build/top/final.def`` and ``final.gds``). After 35
minutes, while the DRC step cut the 898 MB GDS into windows, the kernel
stopped the command's own process at 44 GB of memory, and the run ended
without a verdict. What it had judged by then:

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - check
     - result
     - figure or cause
   * - lock, design
     - pass
     -
   * - size
     - fail
     - 108,481 cells against at most 105,000 (1.5 times the planned 70,000)
   * - rtl, structure, crossings, equiv
     - error
     - the final netlist gave a net and a cell one name (``trunk_join1``),
       which Yosys refuses; the trunk and the register file clock nets are
       named apart since a16e09a
   * - bench
     - open
     - gap_full_load, egress_ready and drain_priority lose parked cells
       (``CNT_NO_WAY`` 2, 1 and 20), as listed
   * - coverage, mutants
     - error
     - they need the bench to pass on every run
   * - gatesim
     - fail
     - the final netlist could not be read (as above), and the synthesized
       one fails the same runs as the RTL
   * - placement
     - pass
     - 1,389 s

Run on the slice-gated top, without the decks
=============================================

Since the whole run had run out of memory in its DRC step, the run on the
route of 17e7740 left the decks (drc, lvs) to the end:
``signoff run signoff/hmu_top.toml --out build/signoff/hmu_top -j 4 --only``
with every other check of the block. It started at 19:29 UTC.

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - check
     - result
     - figure or cause
   * - lock, design, size
     - pass
     - synthesis gives 102,378 cells, within the bar of 105,000
   * - structure, equiv, rtl
     - pass
     - the final netlist reads and proves equal; ``rtl`` rests one of
       138,174 compare points (``u_core.event_held[7]``) on 20,000 random cycles
   * - placement, grid
     - pass
     - 1,632 s and 3,366 s
   * - bench
     - open
     - gap_full_load (``CNT_NO_WAY`` 9), cfg_access (1) and drain_priority
       (a cell never leaves) fail
   * - coverage, mutants
     - error
     - they need the bench to pass on every run
   * - gatesim
     - fail
     - 18 of 24: the same three runs fail on the synthesized and the final
       netlist from every start
   * - crossings
     - fail
     - 4 of 7: ``lk*_up`` and the resets reach the partitions' pins, which the
       check takes for no flip-flop, since it does not look inside
       ``hmu_link``; the configuration's entry for the resets in shift mode
       then matches nothing

By 20:52 UTC, after 83 minutes, parasitics had been extracted at SS, TT and
FF, the timing sessions had started (the one at SS after eight minutes was
still reading its paths), and the router's checker was still working through
the die in tiles. The run was stopped there, without a verdict, so the checks
routing, power, ir, corners, parasitics, slack, clocks, electrical, sdc,
constrained, exceptions, levels, goals, faults and record were not judged on
this layout, and drc and lvs were not run. The flow's own figures for these
(no router violation, extracted setup -194.4 ps at SS and hold -164.3 ps at
FF, the clock checks) stand in ``runs/top_route.rst``.

Crossings at the partitions' pins
=================================

The crossing check reads the top's final netlist, where each ``hmu_link`` is a
hardened block with its Liberty view, so it stops at the partition's pins.
``lk*_up`` and the resets reach those pins as well as the top's own
synchronizers, and the synchroniser and reset schemes want a flip-flop there.
Inside, the partition takes ``lnk_up`` into a ``sync_bit`` in each of its
clocks and both resets into its own ``reset_sync``, and its own run's crossing
check proves those chains.

The entries now say exactly that. The top's own synchronizers keep their
checked schemes, limited by ``to`` to the first stages in ``u_core``. The
partition pins (``u_lk*.lnk_up``, ``u_lk*.core_rst_n``, ``u_lk*.lnk_rst_n``)
get scheme ``other`` with the partition's synchronizers as the reason, which
the check prints as listed and not verified. The entry for the resets in shift
mode is gone, since shift holds every reset constant by case analysis and the
check searches only the functional mode there.

``signoff run signoff/hmu_top.toml --only crossings --out
build/signoff/top_crossings -j 2`` on the route of 17e7740, 22:55 to 23:09 UTC
(798 s, at most 8.7 GB)::

    FAIL  crossings    8 of 9 items passed, 798 s
            fail pending/*: nothing fails under the pending row hmu_top:crossings:*: remove the row
            note: listed with a reason, and not verified: other/lk*_up, other/core_rst_n

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - before
     - after
   * - ``synchroniser/lk*_up``
     - fail (partition pins)
     - pass, 8 crossings
   * - ``other/lk*_up`` (partition pins)
     -
     - listed, 8 crossings
   * - ``reset/core_rst_n``
     - fail (partition pins)
     - pass, 2 crossings
   * - ``other/core_rst_n`` (partition pins)
     - fail in shift (matched nothing)
     - listed, 16 crossings
   * - register port levels and held words
     - pass
     - pass, 2 and 77 crossings
   * - unlisted, clocked
     - pass
     - pass

The only failing item is the pending row, which must go.

Equivalence of the routed top
=============================

Proved straight against the RTL, the routed netlist (257,714 cells with its
tree, scan flops and hold buffers) gives the checker no register relation.
Trials on one thread, 300 s each, all ended without an answer: as before; with
``core_rst_n`` and ``cfg_rst_n`` named as the reset (the checker's hint), which
sets no register while ``test_mode`` is free; and with ``test_mode`` held at 0,
where 16,602 registers stayed unknown. The synthesized netlist proves against
the RTL in about 30 s, and the routed netlist keeps every register name of
synthesis (41,848 flip-flops in both).

``make equiv-top`` now proves the routed netlist against the synthesized
netlist, after ``equiv-top-synth`` has proved that netlist against the RTL.
Both proofs are of mode ``replace`` with ``scan_en`` held at 0, so they chain.
Run with ``make -o build/top/final.def -o build/synth/hmu_top.v
EQUIV_THREADS=1 equiv-top`` (the ``-o`` keeps make from rebuilding the layout
or the synthesis while the sign-off run reads them), 23:47 to 23:50 UTC:

.. list-table::
   :header-rows: 1
   :widths: 34 18 16 16 16

   * - proof
     - verdict
     - time
     - memory
     - compare points
   * - synthesized netlist against RTL
     - equivalent
     - 33 s
     - 1.0 GB
     - 16,062
   * - routed netlist against synthesized
     - equivalent
     - 96 s
     - 1.0 GB
     - 99,758

With one AND gate of the routed netlist turned into an OR, the second proof
ends with exit 2 and names the clock gate that the gate feeds
(``u_core.u_egress.g_slice[3].g_land[0].u_land_gate.u_icg``), so it does not
pass.

Whole run in parts, 23:16 to 02:10 UTC
======================================

The run was split as the memory allowed. The top's place-and-route ran on the
same machine at the same time, and its clock-tree step took the whole 47 GB
more than once, so the kernel stopped our runs (started under ``choom -n 800``)
four times. Every run below used the layout of 17e7740 in ``build/top`` and
two threads.

.. list-table::
   :header-rows: 1
   :widths: 34 20 16 30

   * - command (``--only``, ``--out``)
     - time (UTC)
     - peak memory
     - end
   * - function, logic, timing, layout, project; ``build/signoff/hmu_top``
     - 23:17 to 23:41
     - 24.5 GB
     - stopped by the kernel in the timing step
   * - timing, layout, project; ``build/signoff/hmu_top``
     - 23:43 to 23:57
     - 22.9 GB
     - stopped by the kernel in extraction
   * - timing, layout, project; ``build/signoff/hmu_top``
     - 00:24 to 00:43
     - 19.6 GB
     - stopped by hand, since it could not end in the time left
   * - power, ir; ``build/signoff/hmu_top``
     - 00:43 to 00:59
     - 17.5 GB
     - stopped by the kernel in the power step
   * - power, ir; ``build/signoff/hmu_top``
     - 01:10 to 02:10
     - 29.8 GB
     - stopped by the kernel after the drop on ``VDD``, while ``VSS`` was
       read

What these runs judged:

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - check
     - result
     - figure or note
   * - lock, design
     - pass
     - 2 and 14 items
   * - size, structure, equiv
     - pass
     - 161 s, 210 s and 346 s; equiv compared with ``scan_en`` at 0
   * - placement
     - pass
     - 4 of 4 items, 1,149 s
   * - rebuilt, frozen, antenna
     - N/A
     - nothing listed; the kit has no antenna rules
   * - power
     - pass
     - 12 of 12 items, 2,275 s; each partition counts with the 49.95 mW of its
       own run, and the SRAM figures are estimates
   * - ir
     - not judged
     - no report was written; the solver's log for ``VDD`` reads 2.39%

The solver's log for ``VDD`` gives a worst drop of 16.8 mV (2.39% of 0.7 V),
over the 2% that the top's share allows::

    Worstcase IR drop: 1.68e-02 V
    Percentage drop  : 2.39 %

With the partition's 0.70% that would be 3.09% against the chip's 3%, so the
grid over the top needs work before the IR check can pass. ``make ir-sum``
could not add the levels, since the run that holds the top's figures did not
end::

    FAIL ir sum: [Errno 2] No such file or directory: 'build/signoff/hmu_top/report.json'


The RTL of main moved on from 17e7740 at 00:45 UTC while these runs went on.
The layout checks read only the layout, but the power run's workload came from
the testbench of main as it stood at 01:10 UTC, played on the final netlist of
17e7740.

Not judged on this layout: bench, coverage, mutants and gatesim (the testbench
runs, with the known failures in ``tb/pending``), rtl, corners, parasitics,
slack, clocks, electrical, sdc, constrained, exceptions, macros, grid,
routing, levels, goals, faults and record, because no run that held them could
finish beside the place-and-route within the working time. drc and lvs were
not started: the drc step alone had needed more than 44 GB at four threads,
which the machine did not have free at any point. The crossings and the
equivalence were judged on their own (above). The flow's own figures for
timing, routing and clocks stand in ``runs/top_route.rst``.


Whole runs on the frozen RTL
============================

Three runs were made on the route of RTL 376e733 on the data-flow placement,
with its GDS, by ``signoff run signoff/hmu_top.toml -j 4`` on a machine of 47
GB.

The first (flow b51d664) was stopped by the kernel after 41 minutes, when
the command's own process held 30.1 GB. Its final DEF was 947 MB, with
6,408,223 components, of which 6,169,239 were fillers one or two sites wide
that the fill step after routing had put into the top's empty rows. The top
now places decaps of up to eleven sites in the rows ahead of detailed
routing and closes the rest with plain fillers (``flow/hmu_top/decap.tcl``,
fa9471a). On the same RTL that gives 737,910 fill instances, a final DEF of
976,894 components (480 MB), no router violation, and setup and hold of
-414.6 ps at SS and -114.4 ps at FF, within 0.2 ps of before.

The second run, on that route, reached the DRC step after 11 minutes. The
deck cut the 571 MB GDS into 837 windows of about a minute each at four
threads, so the step alone would take over three hours, and the kernel
stopped the command's own process at 37.6 GB while it read the first
windows' results. The flow's router found no violation on this route, and
that is the only check of the drawn layout that stands, as ``tb/pending``
says. The deck's first window held 1,631 markers of the kinds a stock ASAP7
block has (``V5.M6.AUX.2``, ``M4.S.5``, ``V4.M5.AUX.2`` and others).

What the two runs judged before they stopped:

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - check
     - result
     - figure or cause
   * - lock, size, design
     - pass
     - 104,874 synthesized cells, within 105,000
   * - structure, equiv, rtl
     - pass
     -
   * - bench
     - open
     - 24 of 25 items; ``drain_priority`` drops one cell at seed 1 (fixed in 6ce484d)
   * - coverage, mutants
     - open
     - they need every run to pass
   * - placement, crossings
     - pass
     -

The third run left out the decks and the function checks that the second
had judged::

    signoff run signoff/hmu_top.toml --out build/signoff/hmu_top.nodecks -j 4 \
      --only lock,rebuilt,frozen,crossings,placement,gatesim,macros,grid,routing,antenna,\
    power,ir,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,levels,goals,faults,record

It started at 12:15 UTC, beside the other work of the machine, and its results are:

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - check
     - result
     - figure or cause
   * - lock, placement, grid, crossings, parasitics, corners
     - pass
     - placement took 42 minutes and grid 63
   * - gatesim
     - open
     - 22 of 24: ``drain_priority`` drops a cell on the synthesized and the
       final netlist from every start, as on the RTL of 376e733
   * - electrical
     - fail
     - 1,050 pins over the slew limit at SS, the worst the ``cfg_clk`` pins
       of the register block's read data flops (677.2 ps against 320);
       ``cfg_addr[11]`` meets logic without a buffer
   * - slack
     - fail
     - 24 of 36 items; setup -409.6 ps at SS, hold -119.8 ps at FF in func and
       -281.8 ps in shift, and misses at TT, in shift at SS and on the
       output hold of ``cfg_rdata`` in shift (each in ``tb/pending``)

At 15:12 UTC, three hours in and still in its timing audit, the kernel
stopped the run for memory, while a CI run's tree step (30 GB) ran beside
it. So macros, routing, power, ir, clocks, sdc, constrained, exceptions,
levels, goals, faults and record were not judged on this route.
The timing sessions run one at a time on one thread each, about 12 minutes
a corner and mode.

The landed route of RTL 6ce484d (flow 7770ca7, a clean-clone CI run) has not
been through the sign-off command's layout and timing checks. Its flow
figures and own checks are in ``runs/top_route.rst`` and the README.

The decks alone on the route of b7f3ca0
=======================================

With nothing else heavy on the machine, DRC and LVS ran alone on the route
of b7f3ca0 (main build)::

    signoff run signoff/hmu_top.toml --only drc,lvs -j 8 --out build/signoff/hmu_top.decks

They took 76 minutes, with a peak of 32.7 GB, so the earlier stops were the
kernel's answer to other runs beside them, not a limit of the command. The
deck ran on 837 of the die's 4,182 windows::

    FAIL  lvs          7 of 8 items passed, 1217 s
            fail pending/*: nothing fails under the pending row hmu_top:lvs: remove the row
    OPEN  drc          3 of 4 items passed, 4560 s
            fail rule/M4.W.3: 252 of 'M4 vertical width may not be an even integer multiple
                 of its minimum width' at (721.46, 155.14) in hmu_top ... and 249 more
            note: 546765 markers lie in 15 rules that stock blocks break too, and are not judged

LVS passes every item: no open in 221,090 nets, no short, every port
labelled, every n-well tied. Its pending row is gone.

Every M4.W.3 marker lies over a partition, on the M4 to M5 vias that the
partition's grid puts onto its register files' supply bars. The generated
via takes the bar's height of 96 nm for its M4 shape, four times the 24 nm
width, and the macro's own bar is not in the GDS to widen it. (This record
first said that the partition's own runs reached none of these vias. They
do, and find no marker there, as the section on the M4.W.3 markers below
shows.) Using the technology's single-cut via (24 nm of M4) changes 241 vias
of the partition at its floorplan. That change has not been through the
partition's flow or sign-off yet, so the layout and the pending row stay as
they are.

Whole run on the route of b7f3ca0
=================================

Right after the decks, the whole run started at 18:59 UTC on the same main
build of b7f3ca0, with nothing else heavy beside it::

    signoff run signoff/hmu_top.toml -j 8

It read the pending list as it stood before this record (the rows of the
route of 376e733, the gatesim row, and the DRC row of the decks run). Its
process held 36.5 GB at the peak of its DRC step. What it judged:

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - check
     - result
     - figure or cause
   * - lock, size, structure, design, bench, placement, coverage, equiv,
       rtl, mutants, crossings, lvs, parasitics, corners
     - pass
     - 27 of 30 and 18 of 20 mutants caught; both equivalence proofs with
       ``scan_en`` at 0; the bench takes 45 s in the sign-off build
   * - gatesim
     - fail
     - every one of the 24 runs passes on the synthesized and the final
       netlist; the item that fails is the stale pending row, since removed
   * - drc
     - open
     - M4.W.3 only, 252 markers as in the decks run
   * - electrical
     - open
     - 1,468 pins over the slew limit at SS (135 at TT, 107 at FF), worst
       ``rebuffer77418/A`` at 743.9 ps and the ``cfg_clk`` pins of the
       register block at 654.4 ps (320); ``scan_in[38]`` meets a scan flop
       with no buffer
   * - slack
     - open
     - 25 of 36 items pass; setup -508.0 ps at SS (2,345 ends) and -75.0 ps
       at TT; hold -158.0, -155.0 and -161.7 ps at SS, TT and FF in both
       modes; ``scan_out[11]`` output setup -45.6 ps; ``cfg_rdata`` output
       hold in shift -49.1 and -93.8 ps at TT and FF
   * - rebuilt, frozen, antenna
     - n/a
     - no rebuilt view, nothing frozen, no antenna rules in the kit

The run was stopped at 21:50 UTC, 2 hours 51 minutes in, still in its
timing audit (one thread, over 50 minutes for func at SS), so macros, grid,
routing, power, ir, clocks, sdc, constrained, exceptions, levels, goals,
faults and record have no verdict. The early run on the placed
top of b7f3ca0 passed sdc, constrained and exceptions (30, 19 and 3 items).
The figures of the open items are in ``tb/pending``.

.. code-block:: text

   OPEN  slack        25 of 36 items passed, 6617 s
           fail setup/func/SS: -0.50802 ns (at least 0), u_core.g_plane[1].u_collect.g_slice[2]
                .g_slot[3].held[161]$_DFF_P_/QN to ...out_part[161]$_DFF_P_/D; 2345 of 96087 endpoints miss
           fail hold/func/FF: -0.16167 ns (at least 0), u_core.u_egress.g_slice[3].g_land[1]
                .landed[234]$_DFF_P_/QN to u_core.u_merge.g_cell[1].g_slice[3].r_part[235]$_DFF_P_/SI;
                11606 of 96049 endpoints miss
   OPEN  electrical   6 of 13 items passed, 6600 s
           fail slew/func/SS: 1468 pins over; worst rebuffer77418/A 0.7439 ns (at most 0.32),
                u_core.u_regs.cfg_rdata[29]$_DFFE_PP_/CLK 0.6544 ns (at most 0.32)

Whole run again on the route of b7f3ca0, and its length
=======================================================

The whole run was started again at 22:47 UTC on the same main build of
b7f3ca0, first thing in the session and with the current pending list, to
reach the checks that the last one never did::

    signoff run signoff/hmu_top.toml -j 8 --record --out build/signoff/hmu_top.whole7

It judged the same items with the same figures as the last run, and power
for the first time:

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - check
     - result
     - figure or cause
   * - lock, size, design, structure, bench, coverage, equiv, placement,
       rtl, gatesim, mutants, crossings, parasitics, corners
     - pass
     - bench 25 of 25, gatesim 24 of 24, mutants 27 of 30 and 18 of 20 with
       the bench of that commit
   * - power
     - pass
     - 12 of 12 items, after 44 minutes
   * - electrical, slack
     - open
     - every failing item listed, with the figures of the last run to the
       tenth of a picosecond

It was stopped at 01:44 UTC, 2 hours 57 minutes in, in its first timing
audit (mode shift), because it could not end in the session. What sets its
length is the command's memory rule. It expects its own process to need 60
bytes, and each OpenROAD session 22 bytes, for every byte of the routed
database. The top's database is 500 MB, with 984,000 instances (745,000 of
them fill and decap cells) and the routing of 221,000 nets, so the rule
counts 30 GB for the process and 11 GB for a session, against 37.6 GB of
room (80% of the machine). Only one OpenROAD session runs at a time, and in
this run the serial queue went as follows (UTC):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - session
     - start
     - end
   * - extraction at SS
     - 22:47
     - 22:51
   * - clock power, then power
     - 22:51, 23:18
     - 23:05, 23:30
   * - timing, shift at FF and SS
     - 23:05, 23:30
     - 23:17, 23:43
   * - crossings, shift and func
     - 23:17, 23:43
     - 23:18, 23:52
   * - timing, func at SS, TT and FF, shift at TT
     - 23:52
     - 01:06
   * - audit, shift
     - 01:07
     - stopped at 01:44

The audit reads the constraints in ten minutes, then traces every port
from or to it, once before and once after the path exceptions. By 01:44
its first pass had traced 1,679 of the 3,282 ports. The 1,024 egress
outputs went quickly, and the link inputs took 1.9 s each (316 ports
between 01:33 and 01:43). That puts one audit at about 2.8 hours and the
two of them, which run one after the other, at over 5 hours. The grid, IR,
routing and macro sessions and the LVS trace still wait behind them, and
the decks take 76 minutes more. A whole top run therefore needs about
8 hours on this machine, longer than a session can hold, and clocks, sdc,
constrained and exceptions, which all read the audits, get no verdict from
any run that fits in one.

Layout checks on their own (route of b7f3ca0)
=============================================

With the whole run stopped, the layout and project checks that no run had
reached ran on their own, on the same main build::

    signoff run signoff/hmu_top.toml --only bench,macros,grid,routing,power,ir,levels,goals -j 8 --out build/signoff/hmu_top.layout7
    signoff run signoff/hmu_top.toml --only bench,levels,goals -j 4 --out build/signoff/hmu_top.project7

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - check
     - result
     - figure or cause
   * - grid
     - pass
     - 7 of 7 items, every supply net in one piece
   * - power
     - pass
     - 12 of 12 items, 1,003.3 mW on the workload, each partition counted
       with the 50.07 mW of its own run
   * - macros
     - pass
     - 15 of 15 items; the register files inside the partitions are not
       placed at this level, and the partition's own run compares their
       views
   * - ir
     - open
     - VDD 2.4009% (16.8 mV) and VSS 2.4649% (17.3 mV) against 2%, both
       worst at ``u_lkb3`` near (641.8, 155.3) um, with each net fed over
       its 76 M7 pin shapes
   * - levels
     - pass
     - the partition's whole run of 0aaee97 (SIGNOFF PASS) covers its GDS
       and the RTL that the top reads
   * - goals
     - pass
     - 938 egress cells per 1,000 cycles (at least 937)
   * - routing
     - pass
     - 6 of 6 items, 0 violations (7,084 s)

The routing check re-reads every routed net and runs the router's rule
checker over 24 strips of the die, with tiles of 17, 21.3 and 13.1 um, and
keeps only a marker that recurs at every tile size, since a tile's edge can
part a via from its wire. The first pass reported 898 markers (spacing,
end-of-line, minimum width and corner spacing, many of them 2 nm slivers
at a wire's end). None came back at 21.3 um, so the third pass was not
needed. The run took 1 hour 58 minutes, with a peak of 23.3 GB, and ended::

    PASS  routing      6 of 6 items passed, 7084 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    figures: bench_egress_cells_per_1000_cycles=938 bench_cycles=3883 bench_peak_occupancy=621 wire_length_um=6.3493e+06 power_mw=1003.3
    SIGNOFF PARTIAL hmu_top (not signed off): 7 passed; open: ir; ...

The own IR sum then read the two levels' reports::

    make ir-sum IR_LINK_REPORT=build/signoff/hmu_link.whole7/report.json IR_TOP_REPORT=build/signoff/hmu_top.layout7/report.json

    VDD: hmu_link 0.696 + hmu_top 2.401 = 3.097 % (at most 3.0) FAIL
    VSS: hmu_link 0.630 + hmu_top 2.465 = 3.095 % (at most 3.0) FAIL

Its first try failed to read the top's report, because the script took the
IR check's "open" status (failing items that the pending list names) for a
check that had not run. It now reads an open check's drops too, and still
fails on its bad case.

Whole run on the route of 01732f3, as make signoff makes it
===========================================================

The build of b649a4f started from an empty ``build/``. Its flow and RTL are
those of 01732f3, and the placement, route, flow timing (-447.4 ps at SS),
clock checks and flat timing came out with the figures of 01732f3. The
partition's whole run passed first (``runs/hmu_link_signoff.rst``), then the
top's whole run was started with the command that ``make signoff-top``
gives, at eight cores::

    signoff run signoff/hmu_top.toml -j 8 --out build/signoff/hmu_top

It ran from 15:16 to 18:24 UTC and was stopped in its first timing audit
(func at SS), so that the session could end with its landing checks. By
then it had judged 23 checks:

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - check
     - result
     - figure or cause
   * - lock, size, design, structure, equiv, bench, rtl, coverage, gatesim,
       mutants, placement, lvs, grid, parasitics, corners, power, crossings
     - pass
     - bench 25 of 25 (961 s), gatesim 24 of 24, lines 98.8% and branches
       97.6% by the design's own runs, mutants 90.0% in both draws by the
       design's own runs
   * - drc
     - open
     - M4.W.3 only, 202 markers in 837 of 4,182 windows, the 'tool:' row
   * - electrical
     - open
     - 699 pins over the slew limit at SS, 87 at TT, 84 at FF, in both modes,
       worst the register block's ``cfg_rdata`` clock pins at 686.7 ps
   * - slack
     - open
     - setup -459.1 ps at SS, output setup -54.2 ps, hold -124.6 ps at SS,
       each to the tenth of a picosecond as the run of slack and electrical
       on 01732f3 gave it

The DRC lines::

    OPEN  drc          3 of 4 items passed, 8700 s
            fail rule/M4.W.3: 202 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (336.89, 465.65) in hmu_top, ...
            note: the deck ran on 837 of the die's 4182 windows; --seed draws others

Not reached in this run: the four audit-based checks (clocks, sdc,
constrained, exceptions), routing, macros, ir, levels and goals. The first
audit had run 6 minutes when the run was stopped, 2 hours 20 minutes after
the start in the run on b7f3ca0 and 3 hours 8 minutes here, where the decks
ran beside the timing sessions. The IR-drop sum was therefore not run on
this route.

The own checks ran on the same build through ``make own-checks``. Four-state,
SLVT share, scan shift of both levels (40 chains at the top), the
partition's clock checks, macro vias and the nine bad-input cases pass. The
top's clock checks and flat timing fail as ``tb/pending`` lists them, with
the figures of 01732f3; the clock checks' row now names every miss in both
modes, including the link clocks' insertion in shift (980.5 to 1,302.7 ps at
SS against 380 ps), which comes from ``scan_clk`` reaching the eight link
muxes through chains of 9 to 11 repair cells.
