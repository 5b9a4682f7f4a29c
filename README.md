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

Neither level is signed off. The partition `hmu_link` is routed to GDS
with its views and ends its last whole sign-off run in SIGNOFF OPEN, with
every layout, timing, equivalence and deck check passing. The top `hmu_top`
is placed, has its clock trunk and trees and is routed, but misses timing and
the clock budgets by far, leaves router violations and has no extracted
layout, so its whole sign-off run has not been made. Every miss stands in
`tb/pending` with its figure.

| item | state |
|---|---|
| specification, interface, review table, integration notes | written (`doc/`) |
| Murphi models of the merge protocol | pass, every counterexample a bench case (`doc/models.rst`) |
| RTL of both levels | complete, not frozen; the merge core is over its size and misses 800 ps once placed |
| testbench | 12 runs, 9 pass on the current RTL; the three misses are park drops with ways free (CNT_NO_WAY 1 to 20); the workload meets the throughput goal; runs take about 85 s together against 40 s |
| `hmu_link` | routed, 0 router and deck violations, setup and hold met at both corners in both modes; mutant score 80% against 85% |
| `hmu_top` | routed with 10,444 router violations; setup -368 ps, hold -334 ps after the tree; about 110,000 synthesized cells against 105,000 allowed |
| flat timing across the hierarchy | not run: the top has no extracted layout |
| top scan shift, top clock checks | fail on the last route (a clock inverter on a scan path that the check does not follow; insertion 1,882 ps on global-route estimates) |
| equivalence | the partition's routed netlist is proved equal to its RTL in CI; the top's proof has not run (its job could not read the partition's timing view) |
| RTL freeze | not declared |

Figures below come from the runs named in each row: the partition's from its
flow at ff994c2 on the RTL of 492a5b9, the top's layout figures from the RTL
of 7f47dc1, and the bench results from the RTL of 216493f. Every run's commit
is in `runs/README.rst`. The newest merge-core RTL has not been through the
layout runs.

## Targets and results

| target | limit | `hmu_link` | `hmu_top` | run |
|---|---|---|---|---|
| setup at SS, 5% OCV, 24 ps uncertainty | >= 0 | +44.2 ps | -368.3 ps after the tree (RTL 7f47dc1); -326.9 ps routed (RTL 216493f), wires estimated | hmu_link_signoff, top_route, CI routed check |
| hold at FF, 8 ps uncertainty | >= 0 | +11.3 ps (worst mode) | -333.8 ps (7f47dc1); -160.2 ps routed (216493f) | hmu_link_signoff, top_route, CI routed check |
| throughput of the workload run | >= 937 cells in 1,000 cycles | 938 | 938 | hmu_link_signoff (bench) |
| cut-through latency | <= 6 core cycles | n/a | 7 on the first cell of a newly enabled flow | `make core-bench` |
| core_clk insertion delay at SS | 650 ps | 153 to 191 ps inside the partition (budget 195) | 356 to 1,196 ps | hmu_link_route, top_route |
| core_clk skew, block-wide / in a region | 120 / 60 ps | 9.4 ps | 1,231 / up to 861 ps | own clock checks |
| link clock insertion delay / skew | 380 / 60 ps | 226.9 / 9.9 ps | not measured | own clock checks |
| trunk latency to each regional gate | within 15 ps of the plan (390 ps) | n/a | trial 379.5 to 400.1 ps; after the trees 652 to 733 ps | top_floorplan, top_route |
| gate enable slack at SS and FF | >= 0 | n/a | not measured on a routed top | own clock checks |
| SLVT share of cells | <= 28% | 0.5% | 1.9% (synthesized) | own SLVT check |
| static IR drop | 1% partition, 2% top | 0.70% | not run | hmu_link_signoff |
| partition utilization | 64% | 64.0% at the floorplan, 71.2% routed | n/a | hmu_link_place, hmu_link_route |
| top channels | 12 um | n/a | 12 um to the edges, checked; 12 um between partitions as placed, not checked | own floorplan check |
| synthesized cells | 1.5 x planned (84,000 / 105,000) | 18,310 | 109,896 (RTL 7f47dc1) | hmu_link_synth, top_route |
| router and deck violations | 0 | 0 / 0 | 10,444 (7f47dc1), 11,057 (216493f) / not run | hmu_link_signoff, top_route, CI routed check |
| sign-off | SIGNOFF PASS | OPEN | not run whole | hmu_link_signoff, top_signoff |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It checks the locked limits, runs the testbench of both levels through the
sign-off command (design, bench and, for the partition, mutants), runs the
`hmu_core` unit bench, takes the partition through detailed routing with its
routed-layout check and the equivalence proof, places the top, runs the early
sign-off of both levels and the floorplan checks. A failing own check passes
only where `tb/pending` names it.

| target | what it does |
|---|---|
| `make` | every result from the committed files: the partition to GDS and its views, the top placed |
| `make signoff` | the above, the project's own checks and the whole sign-off run of both levels |
| `make bench`, `make core-bench` | the testbench runs and the `hmu_core` unit bench in Verilator |
| `make model` | the Murphi models of the merge protocol (outside CI) |
| `make own-checks` | four-state simulation, SLVT share, scan shift, clock checks, flat timing |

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
