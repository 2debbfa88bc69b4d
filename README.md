# Zizania-L2P

Zizania-L2P is the logical-to-physical map update journal and delta merger of
an enterprise SSD controller. It answers map lookups from an on-chip journal
of recent map changes or from the map in DRAM, takes host updates and
garbage-collection relocations, and merges the journal back into the DRAM map
page by page. It is built in ASAP7 for a 900 MHz core clock as a top level
with four bank partitions and a merger partition.

![Routed bank partition, run bank-10](runs/pictures/l2p_bank_final_small.png)

The bank partition has been taken to GDS and through a whole sign-off run.
The merger and the top have clock trees and clean global routes, but no
detailed route yet. The design is not signed off. The RTL is frozen at
commit 49f5571. The figures below are from the runs and commits named in
the table.

## Targets and results

Figures come from the runs named, on the commit given in the last column
(short hashes of this repository). Runs are listed in `runs/runs.rst`.
Paths through the SRAMs are estimates, because the SRAM views are typical
only.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock, setup at SS | 1.111 ns, slack >= 0 | bank -14.4 ps (sign-off, 30 output ports); merger -17.8 ps, top 0.0 ps (global route) | bank-10, merger-8, top-6 | 8e0bff6, 7940a4d, 1670dec |
| Hold at FF | slack >= 0 | bank -3.6 ps (sign-off, 14 endpoints); merger -18.5 ps (global route); top +6.7 ps (clock tree) | bank-10, merger-8, top-6 | 8e0bff6, 7940a4d, 1670dec |
| Hit latency, every bank | at most 12 cycles | 11 cycles in every bank | sign-off goals, bench `+test=workload` | 33f4208 |
| Hit throughput, banks spread | 1,000 per 1,000 cycles | 1,000 | sign-off goals, bench `+test=workload` | 33f4208 |
| Line and branch coverage | 90% | top 100% and 100%; bank 94.5% and 92.0%, merger 95.8% and 95.3% (workload run alone) | coverage runs | 8fd5cd9 |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | top mutants | 8fd5cd9 |
| SLVT share per level | at most 28% | bank 20.6% (routed, `make targets-l2p_bank`), merger 4.9% (global route), top 12.6% (placed) | bank-10, merger-8, top-5 | 8e0bff6, 7940a4d, 83fdf30 |
| Utilization at floorplan | bank 53%, merger 54% | bank 53.1%, merger 54.3% | bank-9, merger-7 | 2c6154e |
| Channels between partitions | at most 10 um | 8.21 um (merger), east arm 9.72 um | top-6 | 1670dec |
| Outline | about 1.2:1 | 348.6 x 302.4 um, 1.15:1 | top-6 | 1670dec |
| Static IR drop | top 2%, partitions 1% | bank 0.30% (sign-off, estimate on the SRAM abstracts); merger and top not run | bank-10 | 8e0bff6 |
| Cells at synthesis | bank 44,000, merger 38,000, top 26,000 | bank 25,166, merger 18,972, top 25,529 | bank-9, merger-7, top-5 | 2c6154e, 83fdf30 |
| SRAM macros | 4 x `RUNS` + 2 | 14 (`RUNS` = 3) | first synthesis | fef2b13 |

## What is closed and what is open

Closed:
- The specification (doc/), the review table, and the Murphi models of the
  ordering rules (`make model`), whose counterexamples are directed runs of
  the bench.
- Full-size RTL of every level, with `RUNS` = 3 chosen at first synthesis.
  RTL freeze is declared at commit 49f5571, the last change to `rtl/`.
  Later RTL changes need a reason from a report, a review or a failing
  test.
- The self-checking top-level testbench with its reference model. All
  twelve runs pass. Coverage at the top is 100% of lines and branches, and
  coverage runs in CI with the mutants.
- Constraints by mode for every level, and the flow through placement at
  every level. The bank's global placement, its constraint checks and its
  floorplan check run in CI, and so does the early constraint check of
  every level.
- The bank partition through clock tree, routing (0 DRC markers, 0
  antenna violations), GDS and a whole sign-off run in both modes: 23
  checks pass, among them equivalence, LVS, DRC, IR drop, clocks,
  crossings, gate-level simulation and power (23.9 mW in the workload, an
  estimate on the SRAMs' typical views). The summary and the worst paths
  are in `runs/excerpts/`.
- The top's congestion: global route without overflow on every layer,
  and no slew misses at placement (run top-6).
- The scan shift simulation (`make scan-shift-sim`) passes on the placed
  databases of every level, all 56 chains, and the four-state reset
  simulation (`make four-state-reset`) passes. Each fails on its bad
  inputs (`make gate-checks-bad`).
- The SLVT and channel checks (`make targets`) and the flat timing script
  (`make flat-timing`) are written, and each fails on its bad inputs.

Open (each miss stands in `signoff/pending` with its figure):
- The bank misses setup on 30 output ports by up to 14.4 ps, hold on 14
  endpoints by up to 3.6 ps, and slew on 4 pins by up to 21 ps. An ECO
  stage on the routed database (`make eco-l2p_bank`) is written for them,
  but its detailed route stopped on a connectivity break.
- The bank's sign-off run also failed mutants (17 of 30), because the
  partitions' benches ran the workload alone. They now run all twelve runs
  of the top's bench, and pass in CI that way, but the bank's whole run has
  not been repeated. Its `record` check failed for want of a row in
  `runs/signoff.csv`, which the sign-off command then wrote from a run of
  the layout and timing checks with `--record` on the same database.
  `test_mode`, which has no load, is now allowed as an unread input.
- The merger's clock tree places its port registers up to 55 ps from the
  mean arrival, against 30 ps allowed, which sets both its setup and hold
  misses and its density (63.6% after the tree). Its detailed route has not
  been finished.
- The top has no detailed route, GDS or sign-off run. It waits for the
  merger's routed views, and its detailed route takes about two hours in
  its first round alone.
- Flat timing across the levels, the scan shift simulation on routed
  databases, the IR analysis of the merger and the top, and the hand-off
  views (`make handoff`) wait for the routed merger and top.
- The bank's and the merger's stage scripts repeat each other and should
  become one script with the level as a parameter.

## Using the repository

The test command is `make ci`, which `.ci/run` calls after installing the
system packages it needs. It runs the function checks of every level (the
testbench on the RTL, and coverage and mutants at the top), the bank through global
placement with its constraint and floorplan checks, synthesis of the merger
and the top, and the early constraint check of every level.

| Command | What it does |
|---|---|
| `make ci` | everything CI runs, in about 20 minutes on 15 cores (1,225 s from a clean clone with an empty HOME, commit 39f7f0d) |
| `make bench` | the testbench on the RTL, through the sign-off command |
| `make model` | the Murphi ordering models (outside CI, about 7 minutes) |
| `make place-LEVEL` | synthesis, floorplan, global and detailed placement of `l2p_bank`, `l2p_merger` or `l2p_top`, a database after each stage |
| `make cts-LEVEL`, `grt-LEVEL`, `route-LEVEL`, `eco-LEVEL`, `final-LEVEL`, `gds-LEVEL` | the stages after placement, each restarting from the stage whose inputs changed |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on each, and the project's own checks (hours) |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of every level, and the partitions' budgets and pin orders, in `build/handoff` |
| `make scan-shift-sim`, `four-state-reset`, `targets`, `flat-timing` | the project's own checks of what the sign-off command does not judge |
| `make check-floorplan-LEVEL`, `check-sdc-LEVEL` | floorplan and scan targets, constraints of both modes on the placed design |

Tools the project needs, all as installed on the build machine: the
sign-off command `signoff`, which is the project's sign-off (only its
SIGNOFF PASS is signed off), Yosys with its slang frontend, OpenROAD with the
ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator, Icarus
Verilog, KLayout for the GDS, and rumur (Debian package `rumur`) for
`make model`. Every result
under `build/` is rebuilt by `make` from committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | RTL by level (`top`, `bank`, `merger`) and shared wrappers (`common`) |
| `sim/models/` | simulation models of the two SRAM macros |
| `tb/`, `model/` | the testbench, the reference model and the Murphi models |
| `constraints/` | SDC of every level by mode (`func`, `scan_shift`) |
| `flow/` | the Tcl flow library and the setup, floorplan, clock and ECO files of each level |
| `designs/`, `signoff/` | design descriptions and sign-off configurations, with the specification's limits |
| `scripts/` | the project's own checks |
| `tests/cases/` | deliberately bad inputs that the checks must reject |
| `doc/` | the plan, the interface, the microarchitecture, the ordering models, the review table and the integration notes |
| `runs/` | the table of runs, a record of each run that decided something, and layout pictures |
