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
SIGNOFF PASS on its routed layout (flow ff994c2, RTL 492a5b9) with the bench of
c57df09, which ran the partition inside the top's RTL of 216493f. The merge
core merged since then (17e7740) drops one cell in the `cfg_access` run, which
the partition's bench also runs, so on the current RTL the partition's bench
and mutant items are open again, listed in `tb/pending`. The top `hmu_top` is
routed with no router violation, extracted and written to GDS on the current
RTL, but it misses setup, hold and the clock budgets, and three of its twelve
bench runs fail on park drops. It is not signed off, and its whole sign-off
run has not finished (`runs/top_signoff.rst`). Every miss stands in
`tb/pending` with its figure.

| item | state |
|---|---|
| specification, interface, review table, integration notes | written (`doc/`) |
| Murphi models of the merge protocol | pass, every counterexample a bench case (`doc/models.rst`) |
| RTL of both levels | complete, not frozen; the top synthesizes to 102,434 cells (17e7740) |
| testbench | 12 runs, 9 pass on the current RTL; gap_full_load, cfg_access and drain_priority lose parked cells (CNT_NO_WAY 9 and 1, and one cell never leaves); the workload meets the throughput goal; the runs take about 21 s in `make bench` |
| `hmu_core` unit bench | passes, every cut-through probe takes 6 cycles |
| `hmu_link` | SIGNOFF PASS (768998d); mutants 26 of 30 and 17 of 20; open on the current RTL only through the top's park buffer |
| `hmu_top` | routed, extracted, GDS; 0 router violations; setup -194.4 ps at SS, hold -164.3 ps at FF |
| top scan shift | passes on the final layout of 17e7740: 40 chains, each flushed after exactly its length |
| top clock checks | run on the final layout; insertion and skew far over budget (below) |
| flat timing across the hierarchy | runs on the extracted top of 17e7740 and fails: core_clk setup -179.8 ps at SS, hold -164.3 ps at FF, link clocks down to -283.9 ps |
| equivalence | the partition's routed netlist and the top's synthesized netlist are proved equal to their RTL in CI; the proof of the top's routed netlist ends inconclusive after 1,800 s (listed) |
| RTL freeze | not declared |

Figures below come from the runs named in each row. The partition's layout
figures come from its flow at ff994c2 on the RTL of 492a5b9, its sign-off from
768998d. The top's layout figures come from 17e7740, which is also the RTL of
the current bench results. Every run's commit is in `runs/README.rst`.

## Targets and results

| target | limit | `hmu_link` | `hmu_top` | run |
|---|---|---|---|---|
| setup at SS, 5% OCV, 24 ps uncertainty | >= 0 | +44.2 ps | -194.4 ps, extracted | hmu_link_signoff, top_route |
| hold at FF, 8 ps uncertainty | >= 0 | +11.3 ps (worst mode) | -164.3 ps, extracted | hmu_link_signoff, top_route |
| throughput of the workload run | >= 937 cells in 1,000 cycles | 938 | 938 | hmu_link_signoff (bench), `make bench` |
| cut-through latency | <= 6 core cycles | n/a | 6 | `make core-bench` |
| core_clk insertion delay at SS | 650 ps | 153 to 191 ps inside the partition (budget 195) | 1,153.7 ps | hmu_link_route, top_route |
| core_clk skew, block-wide / in a region | 120 / 60 ps | 9.4 ps | 778.2 / 17.9 to 329.7 ps | own clock checks |
| link clock insertion delay / skew | 380 / 60 ps | 226.9 / 9.9 ps | not measured flat | own clock checks |
| trunk latency to each regional gate | within 15 ps of the plan (390 ps) | n/a | 375.6 to 403.8 ps, extracted | top_route, trunk plan |
| gate enable slack at SS | >= 0 | n/a | -58.8 ps (way gates 1 to 3) | own clock checks |
| SLVT share of cells | <= 28% | 0.5% | 1.9% (synthesized, 7f47dc1) | own SLVT check |
| static IR drop | 1% partition, 2% top, 3% summed | 0.70% | not reported: the top's whole sign-off run has not finished | hmu_link_signoff, top_signoff |
| partition utilization | 64% | 64.0% at the floorplan, 71.2% routed | n/a | hmu_link_place, hmu_link_route |
| top channels | 12 um | n/a | 12 um to the edges, checked; 12 um between partitions as placed, not checked | own floorplan check |
| synthesized cells | 1.5 x planned (84,000 / 105,000) | 18,310 | 102,434 | hmu_link_synth, top_route |
| cells as placed and routed | about 260,000 in all | 23,381 | 257,714 besides taps and fill | hmu_link_route, top_route |
| router and deck violations | 0 | 0 / 0 | 0 / not run | hmu_link_signoff, top_route, top_signoff |
| sign-off | SIGNOFF PASS | PASS (768998d) | no verdict: the whole run ran out of memory in its deck step, and a run without the decks was stopped after 83 minutes | hmu_link_signoff, top_signoff |

## Known weaknesses

These were found by runs outside CI and are open.

- Park drops under crowding. On seeds other than the bench's default, runs
  gap_full_load, egress_ready and drain_priority also drop cells whose four
  candidate sets are full, and a few cells with both copies dropped never
  leave. One release engine drains a heavy flow while other flows wait with
  both planes' copies parked, and that crowds the windows. A one-entry write
  queue for plane B, tried on the merge core of 216493f, removed the drops
  that came from port conflicts (11 of 12 runs passed), but with the current
  merge core it took the top to 105,448 cells, above the 105,000 allowed, and
  the drops of seed 1 did not fall, so it is not in this RTL.
- Hold time after a drain. In slow_flow with seeds 2 and 3, a gap that opens
  while the release engine drains its flow gets its deadline when the engine
  hands the flow back, not at the park that opened it. Sequence 997 then left
  579 cycles after its gap opened, against a hold time of 290.
- Top clock tree. The merge pipe's slice registers are spread over up to
  400 by 150 um by placement, so the latest registers are clocked about
  750 ps after the trunk's taps. Keeping each slice together is the next
  layout change.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It checks the locked limits, runs the testbench of both levels through the
sign-off command (design, bench and, for the partition, mutants), runs the
`hmu_core` unit bench, takes both levels through detailed routing and
extraction with their routed-layout checks, proves the partition's routed
netlist and the top's synthesized netlist equal to their RTL, runs the
early sign-off of both levels and the floorplan checks. A failing own check passes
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
