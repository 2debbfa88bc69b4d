# Zizania-L2P

Zizania-L2P is the logical-to-physical map update journal and delta merger of
an enterprise SSD controller. It answers map lookups from an on-chip journal
of recent map changes or from the map in DRAM, takes host updates and
garbage-collection relocations, and merges the journal back into the DRAM map
page by page. It is built in ASAP7 for a 900 MHz core clock as a top level
with four bank partitions and a merger partition.

![Placed top level, run top-4](runs/pictures/l2p_top_small.png)

The design has been taken through placement at every level. It is not signed
off: no clock tree has been built and nothing has been routed. The figures
below are from the commits named in the table.

## Targets and results

Figures come from the runs named, on the commit given in the last column
(short hashes of this repository). Timing at placement is read at the slow
corner with ideal clocks.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock, setup at SS | 1.111 ns, slack >= 0 | bank -30.8 ps, merger -53.9 ps, top +25.2 ps (placed, ideal clocks) | bank-9, merger-7, top-5 | 2c6154e, 83fdf30 |
| Hold at FF | slack >= 0 | not measured (no clock tree) | | |
| Hit latency, every bank | at most 12 cycles | 11 cycles in every bank | bench `+test=workload` | d5eb5ac |
| Hit throughput, banks spread | 1,000 per 1,000 cycles | 1,000 | bench `+test=workload` | d5eb5ac |
| SLVT share per level | at most 28% | bank 19.7%, merger 5.6%, top 12.6% | bank-9, merger-7, top-5 | 2c6154e, 83fdf30 |
| Utilization at floorplan | bank 53%, merger 54% | bank 53.1%, merger 54.3% | bank-9, merger-7 | 2c6154e |
| Channels between partitions | at most 10 um | 8.21 um | top-4 | 00e9f88 |
| Outline | about 1.2:1 | 348.6 x 302.4 um, 1.15:1 | top-5 | 83fdf30 |
| Static IR drop | top 2%, partitions 1% | not run | | |
| Cells at synthesis | bank 44,000, merger 38,000, top 26,000 | bank 25,166, merger 18,972, top 25,529 | bank-9, merger-7, top-5 | 2c6154e, 83fdf30 |
| SRAM macros | 4 x `RUNS` + 2 | 14 (`RUNS` = 3) | first synthesis | fef2b13 |

## What is closed and what is open

Closed:
- The specification (doc/), the review table, and the Murphi models of the
  ordering rules (`make model`), whose counterexamples are directed runs of
  the bench.
- Full-size RTL of every level, with `RUNS` = 3 chosen at first synthesis.
- The self-checking top-level testbench with its reference model. All twelve
  runs pass, in CI too.
- Constraints by mode for every level, and the flow through placement at
  every level, each level within 55 ps (5% of the period) of setup at the
  slow corner with ideal clocks. The bank's global placement, its constraint
  checks and its floorplan check run in CI, and so does the early constraint
  check of every level.
- Mutants at the top pass (26 of 30 over all modules, 16 of 20 in control
  logic, commit d5eb5ac). The eight survivors are listed in the mutants
  record as weaknesses of the bench.

Open (the project's own checks that are not written or run yet stand in
`signoff/pending`):
- The top's congestion estimate shows 1,341 overflows on M5 and M7 (run
  top-5), which must be cleared before detailed routing.
- Clock trees, routing, GDS, the full sign-off of every level, flat timing,
  coverage, the scan shift simulation, the four-state reset simulation,
  IR drop and the hand-off views. The RTL is not frozen.

## Using the repository

The test command is `make ci`, which `.ci/run` calls after installing the
system packages it needs. It runs the function checks of every level (the
testbench on the RTL, and mutants at the top), the bank through global
placement with its constraint and floorplan checks, synthesis of the merger
and the top, and the early constraint check of every level.

| Command | What it does |
|---|---|
| `make ci` | everything CI runs, in about 30 minutes on 15 cores |
| `make bench` | the testbench on the RTL, through the sign-off command |
| `make model` | the Murphi ordering models (outside CI, about 7 minutes) |
| `make place-l2p_bank`, `place-l2p_merger`, `place-l2p_top` | synthesis, floorplan, global and detailed placement of a level, a database after each stage |
| `make check-floorplan-LEVEL`, `check-sdc-LEVEL` | floorplan and scan targets, constraints of both modes on the placed design |

Tools the project needs, all as installed on the build machine: the
sign-off command `signoff`, Yosys with its slang frontend, OpenROAD with the
ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator, Icarus
Verilog, and rumur (Debian package `rumur`) for `make model`. Every result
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
