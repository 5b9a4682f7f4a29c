# Hitless merge unit (HMU)

The hitless merge unit is the egress block of the fabric interface chip on a
1 Tb/s OTN line card. Ingress cards bridge every ODU flow onto both fabric
planes with shared per-flow sequence numbers. The HMU receives both planes on
eight links (four per plane), checks each cell's CRCs, keeps the first good
copy of every cell, parks cells behind a sequence gap in a 1,024-cell buffer
until the gap closes or times out, and releases each flow in order on one
1,024-bit valid/ready bus. It is built in ASAP7 for 1.25 GHz at SS (0.63 V,
100 C) in two levels: the link partition `hmu_link`, hardened once and placed
eight times, and the top level `hmu_top` with its own logic and 48 SRAM
macros.

![hmu_top placed on its L outline](runs/top_placed_fa76049.png)

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, and the review of the plan is `doc/design_review.rst`.

## Status

The partition `hmu_link` is signed off. `make signoff-link` gave SIGNOFF
PASS again on the build of fa76049, with the partition RTL, flow and layout
of 8f01f5e and the top RTL of fa76049 that its bench reads (28 checks pass; setup +55.1 ps
at SS, hold +10.4 ps at FF, static drop 0.70% on VDD and 0.63% on VSS, 26 of
30 and 17 of 20 mutants caught; `runs/hmu_link_signoff.rst`). Its figures
equal those in `runs/signoff.csv`.

The top `hmu_top` is not signed off. Its RTL changed again at 13e8e05 to
83d5cb8 for faults seen at its ports (`runs/merge_repairs.rst`). A flow that
keeps its delay marker lost the high bit of its latest park at the trailing
plane's cut-through, so a gap behind its drained copies expired at once. A
copy judged in the same cycle as the release that set the marker measured no
delay, so flows with the planes in step held every gap for `HOLD_MAX` and
parked both copies. A flow that the sweep found expired while the engine's
queue was full waited for the sweep's next pass. The runs `marker_chain`,
`step_no_delay` and `queue_full_sweep`, which fail on 995d9ee, pass, as do the
design's twelve runs and the other ten runs of the sign-off configuration at
seeds 1 to 3, except `gap_full_load` at seed 2. The park windows still fill at
full load with 600 ns of delay, so `park_depth`, `gap_chain` and
`park_lag` fail and stand in `tb/pending` (known weaknesses). At fa76049 the
cfg and link root muxes take the core root on their test input, which
changes only shift mode. The top synthesizes to 103,969 cells, 103,590 of
them logic cells against the limit of 105,000 (83d5cb8).

The top was laid out again on the RTL of 83d5cb8 with the clock and pin
changes of fa76049 and 3a4175e (`runs/top_route.rst`). In shift mode
`scan_clk` now passes the core root's mux and then the core trunk, whose
taps include the scan inputs of the cfg and link root muxes, so both clock
ports of a partition get it from equal taps, and a short chain of clock
buffers in front of each link mux levels the link port with the core port.
The cfg_clk mux's output has a tree of its own, and plane B's scan ports
stand below their own partitions. At placement core_clk misses by 50.4 ps,
on the egress's late inputs. The top routes with no router violation. The
sign-off command's slack and electrical checks on that route
(`--only slack,electrical`) find setup -441.2 ps at SS (2,809 ends) on the
plane B collection path of earlier routes, hold -105.9 ps at FF and
-101.3 ps at SS, 505 pins over the slew limit at SS, output setup -32.4 ps
at `scan_out[11]`, and two `cfg_addr` ports whose first inverter pair the
tree step's timing repair remapped into logic, so they meet logic with no
port buffer (-459.1 ps, -127.1 ps, -124.6 ps, 699 pins, -54.2 ps and every
port buffered on the route of 01732f3). These stand in `tb/pending`.
The tree step's hold repair still stops at its buffer limit, and the
register region's tree reaches its registers about 160 ps before the merge
region's (region means 638.7 and 799.1 ps, `make clock-groups-top`). The
flat timing across the hierarchy, which derates the partitions' register
files by 10%, fails on that route: in func at SS core_clk setup -442.5 ps
and hold -87.6 ps, and link clocks setup down to -282.4 ps (lkb3) on the
link data ports' repair inverters; at FF core_clk hold -102.5 ps; in shift
scan_clk hold -101.4 ps at SS and -107.2 ps at FF. cfg_clk and the link
data inputs meet hold flat.

`make signoff` signs off the partition first, then builds both levels, runs
the project's own checks against `tb/pending`, the top's whole sign-off run
and the IR-drop sum, and names in its last line every step that failed. A
check that misses where `tb/pending` lists it prints OPEN and lets the run go
on, as the sign-off command's SIGNOFF OPEN does. Its steps were last run one
by one on the build of fa76049 (uncommitted then, with the same flow and
RTL): `make all`, the own checks (four-state, SLVT share, scan shift of
both levels, the partition's clock checks, macro vias and the checks on
their bad inputs pass; the top's clock checks and flat timing fail with the
figures in `tb/pending`; the top's scan shift passed by hand with an hour,
after timing out twice at 20 minutes while other runs shared the machine,
which led to 214e450) and `make signoff-link` (SIGNOFF PASS). The top's
whole run was not started on this route, so `make signoff` has not been run
to its end.

The top's whole sign-off run does not fit in a working session here. The
command runs one OpenROAD session at a time for a routed database of this
size (500 MB), and each mode's timing audit traces the 3,282 ports twice.
On the route of 01732f3 (b649a4f, `runs/top_signoff.rst`) the run judged
lock, size, design, structure, equiv, bench, rtl, coverage, gatesim,
mutants, placement, lvs, grid, parasitics, corners, power and crossings as
passing, and drc, electrical and slack as open on the listed items with the
listed figures, before it was stopped in its first audit. Routing, macros,
ir, levels and goals passed or were open as listed on the route of b7f3ca0,
and were not reached on 01732f3. The static drop on b7f3ca0 was 2.40% on
VDD and 2.46% on VSS, over the top's 2%, and 3.10% and 3.09% with the
partition's (`make ir-sum`), over the chip's 3%. DRC finds one rule,
M4.W.3, on the partitions' M4 to M5 vias onto their register files' supply
bars (202 markers on 01732f3, 226 on fa76049 in a run of drc alone). The top's decks take the register files
nested in a partition as empty cells, so that row starts with 'tool:', and
the own check `make macro-vias` shows all 499 vias of the partition lying
on the files' bars. Clocks, sdc, constrained and exceptions read the audits
and have had no verdict on any routed top. The early run passes sdc,
constrained and exceptions on the placed top, and the own clock checks
stand in for clocks.

| item | state |
|---|---|
| specification, interface, review table, integration notes | written (`doc/`) |
| Murphi models of the merge protocol | pass, every counterexample a bench case (`doc/models.rst`, `make model` on f7b70cb, one fault run passing on its rerun) |
| RTL of both levels | complete, frozen at 376e733 and changed at 6ce484d for a failing bench run, at b7f3ca0, 4054d74, be6303f and 59e7c2c for the placed timing, at 2bb2fc8 to 1facd61, 6c035da to 89a3888 and 13e8e05 to 83d5cb8 for faults seen at the ports, and at fa76049 for the shift-mode link clocks; the top synthesizes to 103,590 logic cells (83d5cb8) |
| testbench | 12 runs in the design and 13 more in the sign-off configuration, all pass through the sign-off command (clean-clone CI run of 348f66f); `gap_chain`, `park_depth` and `park_lag` fail and are listed; the workload meets the throughput goal; the partition bench `make link-bench` passes at LANES 2, 3 and 4 |
| `hmu_core` unit bench | passes, every cut-through probe takes 6 cycles |
| `hmu_link` | SIGNOFF PASS on the build of fa76049 through `make signoff-link` (partition RTL, flow and layout of 8f01f5e) |
| `hmu_top` placed | core_clk -50.4 ps at SS at 197 ends (fa76049), on the egress's late inputs; every other clock met |
| `hmu_top` routed | 0 router violations; sign-off setup -441.2 ps at SS, hold -105.9 ps at FF and -101.3 ps at SS, 505 slew pins at SS, output setup -32.4 ps, two `cfg_addr` ports without a port buffer (route of fa76049); -459.1 / -127.1 / -124.6 ps and every port buffered on 01732f3 |
| top crossings | pass through the sign-off command on the route of b7f3ca0 (whole run) |
| top clock arrivals by tap and gate | region means 638.7 (register) to 799.1 ps (merge), latest register 868.5 ps, on the extracted top of fa76049 (`make clock-groups-top`) |
| top scan shift | passes on the extracted top of fa76049: 40 chains, each flushed after exactly its length (run by hand with an hour's limit) |
| top clock checks | run on the extracted top of fa76049; insertion, skew, region skew, 20 of 26 trunk taps, three way-gate enables and, in shift, the link clocks' insertion through the core trunk miss (`tb/pending`) |
| flat timing across the hierarchy | fails on the route of fa76049, with the partitions' register files derated by 10%: in func at SS core_clk setup -442.5 ps and hold -87.6 ps, link clocks setup down to -282.4 ps; at FF core_clk hold -102.5 ps; cfg_clk and link-input hold met; in shift scan_clk hold -101.4 ps at SS and -107.2 ps at FF |
| equivalence | CI proves the partition's routed netlist against its RTL, and the top's routed netlist against its synthesized netlist after proving that against the RTL; the partition's sign-off run passed equiv on the layout built at 59e7c2c, and the top's proofs run in the clean-clone CI run of the landed commit |
| top coverage and mutants | coverage 99.5% of lines and 98.3% of branches, 28 of 30 and 19 of 20 mutants caught, through the sign-off command (clean-clone CI run of 348f66f) |
| RTL freeze | declared at 376e733 (below) |

Figures below come from the runs named in each row. The layout figures of
the top come from a build of fa76049 (`make all`, eight threads; the flow
and RTL were uncommitted then and are those of fa76049), on which the
sign-off command ran `--only slack,electrical`, and the own scan shift,
SLVT share, clock checks, clock groups and flat timing ran, and the
sign-off command ran `--only drc` (226 markers of M4.W.3, 79 min). Ir,
routing and the other layout checks of a whole run were not run on it:
their figures are those of the route of 01732f3 and of b7f3ca0
(`runs/top_signoff.rst`). The partition's whole run is that of the
same build. The sign-off command's function checks (`--only
lock,design,bench,coverage,mutants`) ran in the clean-clone CI run of
348f66f, whose RTL is that of fa76049.

Two later routes with flow changes (runs B and C on 46c3e7d) and an RTL
trial for the park windows were measured and not landed; their figures are
only in `runs/top_route.rst` and `runs/merge_repairs.rst`, and their changes
are the patches there.

Every run's commit is in `runs/README.rst`.

## RTL freeze

The RTL is frozen at 376e733, where every bench run passes and the runs
cover 99.5% of the lines and 98.2% of the branches (sign-off's coverage check
on 2615ac4, same RTL). From there on a change to `rtl/` names its reason in
its commit message: a report, a review finding or a failing test. The merge
core's marker rule changed at 6ce484d, because `drain_priority` failed at
seed 1 once the bench's register-port race was fixed (e2b14d2). At b7f3ca0
the egress gives the count's part of `drain_block` a flop of its own,
because the placed timing report put all 207 failing core_clk ends on that
path; the bench's cycle counts are unchanged. At 2bb2fc8 to 1facd61 the
merge rule, the egress hold, the engine's deadline of a gap given back and
the partition's link-reset count changed for faults seen at the ports, each
with a bench run that fails before its repair, and the park buffer's
free-slot probe was narrowed to give that room under the size limit
(`runs/merge_repairs.rst`). At 4054d74 the egress's hold is chosen by
`eg_ready` at its end, the cut part of `drain_block` gets a flop of its own
and the way outputs enter the output register in its last gate, because the
placed timing report of 8f01f5e missed core_clk by 108.1 ps on those paths;
each change equals the old logic at every edge (`runs/top_route.rst`). At
6c035da to 89a3888 the flow entry's deadline, stale stamp and latest park,
the sweep's marks and the engine's handback changed for faults seen at the
ports, each with a bench run that fails before its repair, and the park
buffer keeps parks off the way of a held read, for `park_depth`'s one-flow
phase (`runs/merge_repairs.rst`). At be6303f and 59e7c2c the engine judges a
chained gap's hold a cycle early, because placement put the hold time's
arithmetic and the park decisions on its key path. At 13e8e05 to 83d5cb8 a
flow with a pending marker keeps its latest park through an accepted
header, B's copy judged beside A's release of the same cell measures the
delay, and the sweep goes back to a flow whose request for the engine was
lost, for faults seen at the ports, each with a bench run that fails before
its repair (`marker_chain`, `step_no_delay`, `queue_full_sweep`;
`runs/merge_repairs.rst`). At fa76049 the cfg and link root muxes take the
core root on their test input in place of `scan_clk`, because the top's
clock checks put the link clocks at up to 1,302.7 ps in shift, with
`scan_clk` carried to the muxes by repair cells; in func nothing changes.

## Targets and results

| target | limit | `hmu_link` | `hmu_top` | run |
|---|---|---|---|---|
| setup at SS, 5% OCV, 24 ps uncertainty | >= 0 | +55.1 ps | -441.2 ps, sign-off (route of fa76049); -50.4 ps placed; -459.1 ps on 01732f3 | hmu_link_signoff, top_route |
| hold at FF, 8 ps uncertainty | >= 0 | +10.4 ps (worst mode) | -105.9 ps in func and in shift, sign-off (route of fa76049); -101.3 ps at SS | hmu_link_signoff, top_route |
| throughput of the workload run | >= 937 cells in 1,000 cycles | 938 | 938 | hmu_link_signoff (bench), `make bench` |
| cut-through latency | <= 6 core cycles | n/a | 6 | `make core-bench` |
| core_clk insertion delay at SS | 650 ps | 189.7 ps inside the partition (budget 195) | 868.5 ps in func and 884.4 ps in shift, route of fa76049 | own clock checks |
| core_clk skew, block-wide / in a region | 120 / 60 ps | 13.2 ps | 326.0 / up to 125.8 ps at SS (register), 278.6 / up to 98.5 ps at FF (merge), route of fa76049 | own clock checks |
| link clock insertion delay / skew | 380 / 60 ps | 216.7 / 6.3 ps | 252.5 to 317.8 / 6.3 ps in func and 659.2 to 697.2 ps in shift through the core trunk, at SS, route of fa76049 | own clock checks |
| trunk latency to each regional gate | within 15 ps of the plan (390 ps) | n/a | 343.3 to 384.2 ps, extracted (fa76049); 20 of the 26 taps early | own clock checks, trunk plan |
| gate enable slack at SS / FF | >= 0 | n/a | -21.1, -7.7 and -35.2 ps on ways 0, 2 and 3 / met (fa76049) | own clock checks |
| SLVT share of cells | <= 28% | 0.9% routed | 17.1% routed (fa76049); 9.2% with the eight partitions | own SLVT check |
| static IR drop | 1% partition, 2% top, 3% summed | 0.70% (VDD), 0.63% (VSS) | 2.40% on VDD and 2.46% on VSS at `u_lkb3` (route of b7f3ca0), over the top's 2%; summed with the partition's, 3.10% and 3.09% against 3% | hmu_link_signoff, top_signoff, `make ir-sum` |
| partition utilization | 64% | 64.0% at the floorplan, 71.2% routed | n/a | hmu_link_place, hmu_link_route |
| top channels | 12 um | n/a | 12 um to the edges, checked; 12 um between partitions as placed, not checked | own floorplan check |
| synthesized cells | 1.5 x planned (84,000 / 105,000) | 18,316 (8f01f5e) | 103,590 besides buffers and ties, 103,969 in all (83d5cb8) | hmu_link_signoff, sign-off size check |
| cells as placed and routed | about 260,000 in all | 23,159 (8f01f5e) | 201,021 besides taps, fill and decap (fa76049); 386,293 with the eight partitions | hmu_link_signoff, own SLVT check |
| router and deck violations | 0 | 0 / 0 | 0 / 226 markers of M4.W.3 in 837 sampled windows, on the partitions' register-file supply vias, a 'tool:' row (route of fa76049, `signoff run --only drc`); `make macro-vias` puts all 499 such vias of the partition on the files' bars | hmu_link_signoff, top_route, top_signoff |
| sign-off | SIGNOFF PASS | PASS (build of fa76049, partition as on 8f01f5e) | no verdict: a whole top run takes about 8 hours here; on the route of fa76049 only slack, electrical and drc were run (open on listed rows, with electrical's new port-buffer row); the run on the route of 01732f3 (b649a4f) passed 17 checks and missed drc (tool row), electrical and slack only where listed before it was stopped in its first audit; the runs on the route of b7f3ca0 passed 21 checks, missed drc, electrical, slack and ir only where listed, and left clocks, sdc, constrained and exceptions unjudged | hmu_link_signoff, top_route, top_signoff |

## Known weaknesses

These were found by runs outside CI and are open.

- Park windows fill. At full load with 600 ns of plane delay, cells of one
  flow that arrive out of order over four links, or whose planes resume at
  different sequences after losses, break its run of parked copies, so both
  planes' copies park, and flows that wait for the one release engine park
  every new cell. The drops then follow the merge rule (all 16 candidate
  ways taken), but the buffer no longer covers the delay that the depth rule
  sized it for. In `park_depth` (seed 1, RTL 83d5cb8) one flow over four
  links loses no cell but drops 342 copies whose twins left, one B link down
  loses 405 cells and plane A down 143. The stall phase of `gap_chain` leaves
  207, 572 and 17 cells behind at seeds 1 to 3, and `gap_full_load` at seed
  2 drops 10 copies. `park_lag` keeps one flow over four links 750 cycles
  behind for 6,000 cycles after a loss on A and loses 3,499 cells (seed 1).
  Telling a second copy from the tags costs about 5,000 cells a plane,
  beyond the room left under the size limit. A trial that keeps the run
  through cells out of order and through the engine's drain, and lets void
  parks write nothing, turned the trailing copies into void parks, but with
  one flow at full load the engine then reads only as fast as the leading
  plane parks (233 cells in 250 cycles against 234), the 768 parked cells of
  that flow overflow a window now and then, and the first such drop breaks
  the run again (`runs/merge_repairs.rst`, "Park window trial"; not landed,
  since other runs lost more cells). The windows need an engine that reads
  clearly faster than the arrivals, placement that holds 771 cells of one
  flow, and engine passes without their 6 cycles of overhead, which are
  changes of the plan. The three runs stand in `tb/pending`
  (`bench-park_depth`, `bench-gap_chain`, `bench-park_lag`).
- Chained gaps. The unit keeps no time for each parked copy, so a gap that
  release finds behind copies that parked while an earlier gap was open
  counts from the flow's latest park. Such a gap can wait up to the spread of
  those parks longer than its own hold time (142 cycles in the 28-gap phase
  of `gap_chain`, which `check_gaps` reports).
- The sweep needs idle entrance slots. While `eg_ready` is low in more than
  one cycle in 16 at full load, the elastic buffers fill and the planes take
  every entrance slot, so the sweep gets no token. A silent flow's gap or
  stale state then waits for the stall to end, and one that waits more than
  30,688 ticks for a token may read as open, or fresh, again. The sweep also
  waits at a flow whose request for the engine finds the queue full, so
  while the engine is busy the other words wait for their visit.
- Two of the new runs show their fault narrowly. `queue_full_sweep` fails on
  995d9ee at one seed of twelve, by 6 cycles, since a sweep pass in that run
  takes about 10,000 cycles against the worst case of 16,416, and
  `step_no_delay` fails there only at seed 3 of seeds 1 to 3.
- Mutants that survive the top's bench (sign-off command's mutant check on
  branch mut at b4c4a1c): the scan clock input of `lkb3`'s clock mux
  inverted, which only shift mode selects and which the RTL, with its chains
  unstitched, cannot show; `queue_valid` stuck at 1 in the park buffer's
  `queue_open`, which is equivalent because `queue_mask` is zero whenever
  `queue_valid` is low; and, among the control mutants, the
  saturating sum of a partition counter, which acts only from 0xFFFFFFFC
  on. `last_way` now catches `pend[1]` stuck at 1 in the park buffer's tag
  bus, and `lone_expiry` the inverted empty test in the merge pipe's engine
  turn (`tb/README.rst`).
- Mutants that survive the partition's check (sign-off command on 91bd911,
  run `hmu_link.mut2`, 26 of 30 and 17 of 20 caught). The clear of the
  link-side event counts is equivalent, since the core side absorbs the
  counts for 12 cycles after its reset. The link reset stuck low in test
  mode and `test_mode` inverted at the core reset synchronizer show only in
  shift mode, where the documents give the ports no behaviour, and the
  second only moves the partition's core reset three cycles in `func`.
  Bit 22 of `rg_rdata` needs a counter at 2^22 (about 4.5 million core
  cycles), two mutants of the saturating sum act only from 0xFFFFFFFC, and
  the read side released in the partition's first reset cycle offers a
  cell that the top, reset at the same edge, never takes. No run at the
  top's ports can catch these (`tb/README.rst`).
- A flow measures no delay while it has copies parked, because the run of
  parked copies uses the marker's fields. Only a flow with no delay yet keeps
  a marker that is pending when it starts to park, so a flow that parks often
  keeps its first delay for as long as it parks. A flow that starts to reject
  gives its marker up too.
- Top clock tree. It gives most of the routed misses: 868.5 ps of
  insertion, 326.0 ps of skew, region skew up to 125.8 ps and 20 of the 26
  taps early (343.3 to 384.2 ps against 390 +/- 15) on the route of
  fa76049. The register region's
  registers arrive at 542 to 668 ps against 779 to 869 ps in the merge
  region (`make clock-groups-top`), so hold from the register block into
  the engine misses by 105.9 ps at FF, and hold repair in the tree step ends
  at its buffer limit, which a larger limit does not mend
  (`runs/top_route.rst`). The scan chains run from the late regions to the
  early ones and the flow-word gates are held back, so no shift hop or word
  write crosses from an early tree into a late one, but data paths between
  the regions still do. In shift the link clocks reach the partitions at
  659.2 to 697.2 ps at SS against 380 ps, since the trunk, the link mux and
  its delay chain come ahead of the partition's own tree, and the core
  root's latest register at 884.4 ps, 15.9 ps behind func because of
  `scan_clk`'s port buffer, the only buffer on a clock port (without it,
  shift equalled func in the routes of `runs/top_route.rst` that were not
  landed).
- Routed setup. The placement's repairs price some long wires far shorter
  than the router builds them, and no repair runs after global routing, so
  `SDFHx1` and `INVx1` drivers reach 300 to 430 ps of slew on plane B's
  collection paths (-441.2 ps at SS on the route of fa76049, where the
  router takes their wires round the channel south of `u_lkb2` and
  `u_lkb3`). The link data ports reach their partitions through chains of
  `INVx1` repair inverters, so flat link-clock setup misses by up to 282.4 ps
  (`lkb3`) against 255.6 ps on 01732f3. The chains come from the tree step's
  hold repair, which the partition's timing view asks for about 60 ps of
  hold at every link data pin. One buffer at each pin met link setup and
  hold in flat timing in two later routes, which were not landed because
  other clock and hold figures got worse (`runs/top_route.rst`, "Port cells,
  scan_clk and link lines").
- Link-input hold at the top (down to -101.3 ps at SS on the route of
  fa76049) is met in flat timing, so the partition's timing view is
  pessimistic there.
- Port buffers. The timing repair after the tree step remapped the first
  inverter pair of `cfg_addr[0]` and `cfg_addr[8]` into `AO22` gates, so
  those ports meet logic with no buffer (route of fa76049). The flow keeps
  no port buffer out of that repair. Keeping them out mended it in the two
  routes above, which were not landed.
- The top's static IR drop is 2.40% on VDD and 2.46% on VSS (route of
  b7f3ca0), over the top's 2% share, worst at `u_lkb3`, with each net fed
  over its 76 M7 pin shapes. The grid over the partitions needs more straps
  or feed points.
- A whole top sign-off run takes about 8 hours here, because the command
  runs one OpenROAD session at a time for a database of this size and each
  mode's timing audit traces every port twice (`runs/top_signoff.rst`).
  `make signoff` therefore takes about 9 hours, and has not been run to its
  end in one piece.
- Sign-off's build runs the top bench's twelve runs in 48 to 52 s (c1f570d and later), over the 40 s aimed at, and its bench check took 779 s (425741c); `sweep_load` and `stale_exact` alone simulate about 70,000 and 80,000 cycles.
- Placement's repair swings with small RTL changes: three nearly equal RTLs placed at -45.0, -92.0 and -212.4 ps (`runs/top_route.rst`).

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It checks the locked limits, runs the testbench of both levels through the
sign-off command (design, bench, coverage and mutants), runs the
`hmu_core` unit bench, the partition bench at LANES 2, 3 and 4 and the three
open top runs against their rows, takes both levels through detailed routing and
extraction with their routed-layout checks, proves both levels' routed
netlists equal to their RTL (the top's through its synthesized netlist), runs
the early sign-off of both levels and the floorplan checks. A failing own check passes
only where `tb/pending` names it.

| target | what it does |
|---|---|
| `make` | every result from the committed files: the partition to GDS and its views, the top placed |
| `make signoff` | the partition's whole sign-off run, then the above, the project's own checks, the top's whole sign-off run and the IR-drop sum of both levels; each step runs whatever an earlier one found, and the last line names every step that failed |
| `make bench`, `make core-bench`, `make link-bench` | the testbench runs, the `hmu_core` unit bench and the partition bench in Verilator; `make bench-open-NAME` runs an open run |
| `make model` | the Murphi models of the merge protocol (outside CI) |
| `make own-checks` | four-state simulation, SLVT share, scan shift, clock checks, flat timing, the register files' supply vias and each check on its bad input; a check that misses is OPEN where `tb/pending` names it and fails elsewhere, and one that cannot run fails |

The project needs the installed sign-off command `signoff`, which judges every
level; only its SIGNOFF PASS counts as signed off. The synthesis, layout,
simulation and equivalence tools, their versions and the step each one runs
are listed in `tools/README.rst`. `build/` holds every generated file and is
never committed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers, `models/` SRAM models, `link/` the partition, `top/` the top level |
| `tb/` | testbench of `hmu_top` with its reference model, `hmu_core` unit bench, pending list |
| `model/` | Murphi models of the merge protocol |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, placement, clock, routing and ECO scripts by level |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, merge core, models, trunk plan, review, integration notes |
| `runs/` | run table, run records and layout pictures |
| `tests/cases/` | test inputs written for this project |
| `tools/` | everything that names the team's tools |
