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

![hmu_top placed on its L outline](runs/top_placed.png)

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, and the review of the plan is `doc/design_review.rst`.

## Status

The partition `hmu_link` signed off at 768998d: its whole sign-off run gave
SIGNOFF PASS on its routed layout (flow ff994c2, RTL 492a5b9). On the current
RTL (1458493) its design, bench and mutant checks pass again (26 of 30 and 17
of 20 mutants caught). The top `hmu_top` is not signed off. Eleven of its
twelve bench runs pass; `drain_priority` still drops cells whose candidate
ways are all taken. The current RTL is routed with no router violation and
extracted with the placement of 6772beb, and it misses setup, hold and the
clock budgets. A placement that follows the data flow met placed setup within
17.2 ps, but it did not route on the current RTL and is not in the flow
(`runs/top_route.rst`). Its sign-off has
never run whole, because the runs in parts were stopped by the kernel for
memory (`runs/top_signoff.rst`). Every miss stands in `tb/pending` with its
figure.

| item | state |
|---|---|
| specification, interface, review table, integration notes | written (`doc/`) |
| Murphi models of the merge protocol | pass, every counterexample a bench case (`doc/models.rst`) |
| RTL of both levels | complete, not frozen; the top synthesizes to 104,253 cells (1458493) |
| testbench | 12 runs, 11 pass on the current RTL; `drain_priority` drops 18 cells with all 16 candidate ways taken; the workload meets the throughput goal; the runs take about 22 s in `make bench` |
| `hmu_core` unit bench | passes, every cut-through probe takes 6 cycles |
| `hmu_link` | SIGNOFF PASS (768998d); design, bench and mutants pass on the current RTL |
| `hmu_top` placed | setup at SS -552.9 ps on the current RTL with the flow's placement; the data-flow placement reached -17.2 ps (41 ends) on the same RTL but did not route |
| `hmu_top` routed | extracted, 0 router violations; setup -639.1 ps at SS, hold -199.9 ps at FF (RTL 1458493); with the data-flow placement on 17e7740, -265.1 and -124.7 ps |
| top crossings | pass on the route of 17e7740 |
| top scan shift | passes on the final layout: 40 chains, each flushed after exactly its length |
| top clock checks | run on the final layout; insertion, skew, trunk taps and gate enables miss (below) |
| flat timing across the hierarchy | runs on the extracted top and fails: core_clk setup -265.1 ps at SS, hold -124.7 ps at FF, link clocks down to -408.0 ps |
| equivalence | CI proves the partition's routed netlist against its RTL, and the top's routed netlist against its synthesized netlist after proving that against the RTL |
| top coverage and mutants | do not run through the sign-off command while `drain_priority` fails; a local coverage measurement of the simulator reads 99.0% of lines and 97.5% of branches (tb/README.rst) |
| RTL freeze | not declared |

Figures below come from the runs named in each row. The partition's layout
figures come from its flow at ff994c2 on the RTL of 492a5b9, its sign-off from
768998d. The top's routed figures come from the flow of 33ea166 on the RTL of
1458493, where a row says so, and otherwise from the data-flow placement of
dd5ad44 on the RTL of 17e7740. The bench results come from 1458493. Every run's commit is in `runs/README.rst`.

## Targets and results

| target | limit | `hmu_link` | `hmu_top` | run |
|---|---|---|---|---|
| setup at SS, 5% OCV, 24 ps uncertainty | >= 0 | +44.2 ps | -639.1 ps, extracted (RTL 1458493) | hmu_link_signoff, top_route |
| hold at FF, 8 ps uncertainty | >= 0 | +11.3 ps (worst mode) | -199.9 ps, extracted (RTL 1458493) | hmu_link_signoff, top_route |
| throughput of the workload run | >= 937 cells in 1,000 cycles | 938 | 938 | hmu_link_signoff (bench), `make bench` |
| cut-through latency | <= 6 core cycles | n/a | 6 | `make core-bench` |
| core_clk insertion delay at SS | 650 ps | 153 to 191 ps inside the partition (budget 195) | 1,241.0 ps | hmu_link_route, top_route |
| core_clk skew, block-wide / in a region | 120 / 60 ps | 9.4 ps | 624.5 / 45.9 to 381.8 ps | own clock checks |
| link clock insertion delay / skew | 380 / 60 ps | 226.9 / 9.9 ps | not measured flat | own clock checks |
| trunk latency to each regional gate | within 15 ps of the plan (390 ps) | n/a | 378.9 to 463.4 ps, extracted; 13 of 17 taps outside the band | top_route, trunk plan |
| gate enable slack at SS / FF | >= 0 | n/a | -163.4 to -66.4 ps (way gates) / +139.7 ps or more | own clock checks |
| SLVT share of cells | <= 28% | 0.5% | 1.9% (synthesized, 7f47dc1) | own SLVT check |
| static IR drop | 1% partition, 2% top, 3% summed | 0.70% | not reported; the solver's log of a stopped run reads 2.39% on VDD (route of 17e7740) | hmu_link_signoff, top_signoff |
| partition utilization | 64% | 64.0% at the floorplan, 71.2% routed | n/a | hmu_link_place, hmu_link_route |
| top channels | 12 um | n/a | 12 um to the edges, checked; 12 um between partitions as placed, not checked | own floorplan check |
| synthesized cells | 1.5 x planned (84,000 / 105,000) | 18,310 | 104,253 (1458493) | hmu_link_synth, `make synth-top` |
| cells as placed and routed | about 260,000 in all | 23,381 | 237,733 besides taps and fill | hmu_link_route, top_route |
| router and deck violations | 0 | 0 / 0 | 0 / not run | hmu_link_signoff, top_route, top_signoff |
| sign-off | SIGNOFF PASS | PASS (768998d) | no verdict: every run of it, whole or in parts, was stopped by the kernel for memory; lock, design, size, structure, equivalence, crossings, placement and power passed in parts | hmu_link_signoff, top_signoff |

## Known weaknesses

These were found by runs outside CI and are open.

- Park windows fill. While many flows wait for the one release engine, their
  parked copies crowd the four candidate sets of some windows. The drops then
  follow the merge rule (all 16 candidate ways taken), but the buffer no
  longer covers the delay that the depth rule sized it for. `drain_priority`
  failed on this at every seed, with both planes' copies of the same cells of
  a few slow flows filling the windows. A flow that parks now keeps a run of
  its parked copies, drops the trailing plane's copy of a cell it holds, and
  lets the trailing plane's cells before the run cut through without an
  engine pass. `drain_priority` passes at seeds 1 and 2 and drops one cell at
  seed 3, and `gap_full_load` still drops 5 cells at seed 2. A flow whose
  run is broken, by cells out of order or by a marker pending when it starts
  to park, still parks both copies; stopping those in general costs a tag
  check of about 6,000 cells a plane, beyond the size bar.
- Out-of-order cells of one plane. In `alternating_loss` with seeds 2 and 3,
  two of plane A's cells from different links reach the core swapped, and the
  stale-relearn rule learns at the later one, so the earlier cell counts as a
  duplicate. The merge rule relearns at whichever header comes next, so this
  needs a decision in the specification.
- Deadline behind an engine pass. In `slow_flow` with seed 3, a cell that
  parked before the engine took its flow keeps no deadline of its own, and
  sequence 102 leaves late (cycle 4086 against 3865).
- Top clock tree. Keeping each gated group compact meets the tree but drew
  whole slices' wiring into the array's pin channels, and the routed top
  misses insertion, skew and setup. The trunk taps also came out 20 to 73 ps
  late after extraction on the last route, which was not explained.
- The data-flow placement (anchored egress registers, packed collection
  groups, repair after legalization) met placed setup within 17.2 ps on the
  current RTL, but the wires of plane B's write queue crowd the array's pin
  channels, and its routes stopped at 36 and 53 router violations or on
  global congestion. The flow keeps the placement of 6772beb, which routes
  and misses placed setup by 552.9 ps, until the channels get more room.
- Link-input hold at the top (-45 to -82 ps at FF) is met in flat timing
  (+11.5 ps), so the partition's timing view is pessimistic there.
- The top's IR drop reads 2.39% on VDD in the solver's log, over the top's 2%
  share, so its grid needs more straps.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It checks the locked limits, runs the testbench of both levels through the
sign-off command (design, bench and, for the partition, mutants), runs the
`hmu_core` unit bench, takes both levels through detailed routing and
extraction with their routed-layout checks, proves both levels' routed
netlists equal to their RTL (the top's through its synthesized netlist), runs
the early sign-off of both levels and the floorplan checks. A failing own check passes
only where `tb/pending` names it.

| target | what it does |
|---|---|
| `make` | every result from the committed files: the partition to GDS and its views, the top placed |
| `make signoff` | the above, the project's own checks and the whole sign-off run of both levels |
| `make bench`, `make core-bench` | the testbench runs and the `hmu_core` unit bench in Verilator |
| `make model` | the Murphi models of the merge protocol (outside CI) |
| `make own-checks` | four-state simulation, SLVT share, scan shift, clock checks, flat timing; `make signoff` adds the IR-drop sum of both levels |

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
