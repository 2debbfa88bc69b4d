# Zizania-L2P

Zizania-L2P is the logical-to-physical map update journal and delta merger of
an enterprise SSD controller. It answers map lookups from an on-chip journal
of recent map changes or from the map in DRAM, takes host updates and
garbage-collection relocations, and merges the journal back into the DRAM map
page by page. It is built in ASAP7 for a 900 MHz core clock as a top level
with four bank partitions and a merger partition.

![Assembled top after two bounded detailed-route rounds, run top-23](runs/pictures/l2p_top_small.png)

The design is not signed off. The bank is: its whole sign-off run ends
SIGNOFF PASS (run bank-17), after the fix stage put its last hold cells
on the early paths' own input pins, and a rebuild from an empty build
folder on a new build machine gave the same verdict and figures (run
bank-18, commit ba80d91). The merger (run merger-20, rebuilt with the
same figures as merger-22) routes with 0 markers and passes 24 checks,
and its clock slew, port register skew, setup, hold and signal slew stay
open. Read with the sign-off's own parasitics, its bank row registers
miss hold because their input budget counts from a register that shares
no clock path with them, so the 5% derates on about 190 ps of latency
count in full, and because their leaves spread from 17 ps before to
13 ps after the mean at FF. Two trials that clock those leaves early
(runs merger-23 and merger-24) moved the leaves as intended but missed
hold as badly, for reasons read off their paths
(`runs/port_leaf_offsets.rst`). The top was laid out at the fixed
outline (362.88 x 302.4 um) on the partitions' views (run top-23), and
its two bounded detailed-route rounds leave 5,267 markers. Neither
padding its AO221 cells (top-26) nor mapping its logic without them
(top-27, 5,004 markers) changed that much, so the logic by the arm is too
dense for its wiring, and no top sign-off run was made. The figures below
name their runs and commits.

## Targets and results

Figures come from the runs named, on the commit given in the last column
(short hashes of this repository). Runs are listed in `runs/runs.rst`, and
this session's runs are described in `runs/review_rebuild.rst`. Paths
through the SRAMs, SRAM power and IR drop are estimates, because the SRAM
views are typical only.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock, setup at SS | 1.111 ns, slack >= 0 | bank +3.1 ps (sign-off); merger -34.5 ps (sign-off, 8 endpoints, and output setup -21.8 ps on 17 ports); top +0.1 ps at global route, -87.5 ps at the final stage on a route with markers | bank-17 and bank-18, merger-20 and merger-22, top-23 | 5819cd4 and ba80d91, 9f516f9 and ba80d91, 73a9e7e |
| Hold at FF | slack >= 0 | bank +5.8 ps (sign-off); merger -21.6 ps (sign-off, 856 endpoints); top -32.8 ps at the final stage | bank-17 and bank-18, merger-20 and merger-22, top-23 | 5819cd4 and ba80d91, 9f516f9 and ba80d91, 73a9e7e |
| Hit latency, every bank | at most 12 cycles | 11 cycles in every bank | bank and merger sign-off, bench `+test=workload` | 5ae5869 |
| Hit throughput, banks spread | 1,000 per 1,000 cycles | 1,000, also while merging | bank and merger sign-off, bench `+test=workload` | 5ae5869 |
| Line and branch coverage | 90% | pass at every level (top in the CI rehearsal; bank and merger in their sign-off runs) | CI rehearsal, bank-17, merger-20 | 73a9e7e, 5819cd4, 9f516f9 |
| Mutants caught | 26 of 30, 14 of 20 in control | top 50 of 50 with `probe_alias` (49 of 50 in the CI rehearsal before it); bank 29 of 30 and 19 of 20 in its whole sign-off run; merger passes | top mutant check, CI rehearsal, bank-17, merger-20 | c7fe364, 73a9e7e, 5819cd4, 9f516f9 |
| SLVT share per level | at most 28% | bank 21.6%, merger 5.1% (final databases, `make targets-LEVEL`); top 10.9% on the old RTL | bank-17, merger-20, top-16 | 5819cd4, 0332ef2, b307b66 |
| Utilization at floorplan | bank 53%, merger 54% | bank 53.1%, merger 54.3% | bank-9, merger-7 | 2c6154e |
| Channels between partitions | at most 10 um | 8.21 um (merger) in the CI floorplan check | CI rehearsal | 73a9e7e |
| Outline | at most 109,735 um2, 1.15 to 1.25:1 | 362.88 x 302.4 um, 109,734.9 um2, 1.20:1, centre column 40.61 um | top-23 | 73a9e7e |
| Detailed route | 0 markers | bank 0, merger 0 (router and sign-off); top 5,267 after the route stage's two bounded rounds (top-16: 22,652) | bank-17, merger-20, top-23 | 5819cd4, 9f516f9, 73a9e7e |
| Power in the workload | no limit set | bank 24.1 mW, merger 19.1 mW (sign-off, estimates on the SRAMs' typical views) | bank-17, merger-20 | 5819cd4, 9f516f9 |
| Static IR drop | top 2%, partitions 1% | bank and merger pass; top 6.12% VDD and 7.32% VSS on the old RTL (sign-off of top-16) | bank-17, merger-20, top-16 | 5819cd4, 9f516f9, b307b66 |
| Cells at synthesis | bank 44,000, merger 38,000, top 26,000 | bank 26,356, merger 19,576, top 25,912 | bank-16, merger-20, top-23 | 5ae5869, 9f516f9, 73a9e7e |
| SRAM macros | 4 x `RUNS` + 2 | 14 (`RUNS` = 3) | first synthesis | fef2b13 |

## What is closed and what is open

Closed:
- The specification (doc/), the review table with the cases S4 to S6 and
  C1 to C4, and the Murphi models of the ordering rules (`make model`),
  whose counterexamples are directed runs of the bench.
- Full-size RTL of every level with the rules of the review cases: a
  bucket whose page fails every attempt is set aside and retried by
  `CTRL.merge_retry`, a page write waits only for the miss reads queued
  when it is ready, a kill stands only if the killing update inserts, and
  a joint reset keeps the CSR domain and the core in reset until two
  `csr_clk` edges after it. The front end watches a killing update's own
  answer, since a probe cannot see a delta that was merged before it
  (`runs/review_rebuild.rst`).
- The self-checking top-level testbench. All twelve runs pass, each test
  and directed case starts in a fork of its own, and the bench builds in
  about a minute. The top's mutant check catches 50 of 50.
- CI from a clean clone with an empty HOME passes in 484 s (commit
  26be946, beside a merger stage at 8 threads): function checks of every
  level, coverage and mutants at the top, the bank through global
  placement with its checks, the early constraint check of every level,
  and the top's floorplan with its outline check.
- The bank, signed off (run bank-17): SIGNOFF PASS with setup +3.1 ps
  at SS and hold +5.8 ps at FF, after the fix stage (`flow/lib/run_fix.tcl`)
  put its last delay cells on the early paths' own input pins. Its scan
  shift simulation (8 chains) and `make targets-l2p_bank` (21.6% SLVT)
  pass on the same database. `make THREADS=8 signoff-l2p_bank` from an
  empty build folder on a new build machine gave SIGNOFF PASS again with
  the same figures (run bank-18, commit ba80d91, 95 minutes to GDS and
  17 for the sign-off run; `runs/excerpts/l2p_bank18_signoff.txt`).
- The flow repeats at a fixed thread count: the merger rebuilt from an
  empty build folder (run merger-22, 6 threads) gave merger-20's sign-off
  timing figures to the tenth of a picosecond.
- A core reset must be sampled low on at least two edges, as a CSR reset
  must (review case R12, bench case `short_reset`).
- The merger (run merger-20) to a clean detailed route at its specified
  54%, with the leaves of its bank input registers balanced to the mean
  arrival (hold at the clock tree stage -10.6 ps against -17.0 ps). Its
  sign-off run passes 24 checks, among them routing, DRC, LVS,
  equivalence, gate-level simulation, IR drop, coverage and mutants.
- The outline is fixed at 109,735 um2 (1.20:1) and held in CI.
- The flow library in `flow/lib`, the hand-off scripts (`make handoff`),
  the project's own checks and their bad-input cases, as before.

Open (each sign-off miss stands in `signoff/pending` with its figure):
- Bank mutant survivors: 29 of 30 and 19 of 20 pass the bars, and two
  survive that no test at the top's ports can catch. The row clearing
  order after reset (`clear_row[3]` inverted) changes nothing at the
  ports, and `xb_rsp_slot` loaded without a response is never used by
  the top (`runs/mutants.rst`).
- Merger timing (run merger-20): setup -34.5 ps (bank row valid inputs),
  output setup -21.8 ps (17 retire ports from single-output scan flops),
  hold -21.6 ps at FF on 856 endpoints, 151 slew pins, clock slew of
  87.5 ps at TT on three ring registers and port register skew of
  63.2 ps on two. A second fix stage (run merger-21) sized the retire
  flops (`bank2_retire_count[0]` from -24.3 to +22.2 ps) and the slew
  drivers, but its detailed route stalled at 23 markers, and two trials
  without hold cells stopped in the incremental global route. The
  earlier reading, that the port registers' tree scales less between
  corners than the gated rows, did not hold on the sign-off's own
  parasitics: every group scales about 1.85 times. The misses come from
  the derates on a reference that shares no clock path and from the
  leaves' spread (-17 to +13 ps at FF). Trials merger-23 and merger-24
  fed the bank row leaves from one tree level up and balanced them
  early: the leaves came 15 to 25 ps early at FF, but the level-3 nets
  that they now load were understated at the tree stage, a register
  needs about 22 ps before the mean to meet hold without a delay cell,
  and hold at FF stayed at -21.0 and -27.6 ps (`runs/port_leaf_offsets.rst`).
  The next form keeps each lifted leaf's net short, balances on the
  global route's estimate and puts plain buffers on the remaining misses
  on the routed database.
- The top's detailed route leaves 5,267 markers after two bounded rounds
  (run top-23). Further rounds on that route changed nothing (5,221 after
  two more), padding the crowded bins changed nothing (top-25), and
  padding the AO221 family left 4,934 (top-26), and mapping the top's
  logic without the AO221, AO32 and OA222 families left 5,004 (top-27,
  a trial on global-route views). The markers lie where the
  top's timing-critical logic is packed, in the column below the
  arm and at its north end, and in the west arm. Spreading the front end
  by a region of lower density, or splitting its response selection, is
  the next step. Top-16's sign-off on the old RTL (`runs/whole_top.rst`)
  is the last top sign-off.
- The top's setup at global route hides a miss: `dram_rvalid` into the
  merger needs about 45 ps more than the budgets give once the merger
  clock is on time (-45.0 ps in top-25, -24.2 ps in top-26), because the
  top's derates on its clock latency come on top of the merger's own.
  Top-23 met it only with its merger clock 69.6 ps late.
- The top's partition clock pins are placed on placement estimates. The
  branch to the east banks and the merger crosses the column on one
  94 um net that the global route took over 350 um of guides, which put
  those pins up to 90 ps late in top-23.
- The top's IR drop: 6.12% and 7.32% at top-16, 3.54% and 2.07% on the
  top's own cells in the project's spread analysis (`runs/ir_spread.rst`);
  the denser top grid is not adopted. The committed bump feed points
  (`signoff/l2p_top.power.toml`) were written again from the floorplan
  at the fixed outline (756 points), and
  `make check-power-sources-l2p_top` passes against it.
- Flat timing on top-23 with bank-17 and merger-20 (`runs/excerpts/flat_timing.txt`):
  setup -87.5 ps at SS and hold -32.8 ps at FF inside the front end, the
  merger boundary at -40.1 ps of setup. The top's scan shift simulation
  and targets were not run on the new top.
- The hand-off views were not rebuilt from the current databases, so the
  integration notes mark their tables as stale.
- The message model (`model/murphi/messages.m`) still answers a parked
  insert when it is written, or `error` when its bucket is set aside. The
  design answers a parked or stopped insert when it is held, keeps it held
  if its bucket is set aside, and writes it once the bucket has been merged
  again (`doc/ordering_models.rst`, Decisions).
- Release 1.0 and `make signoff` from a clean checkout have not been run.

## Using the repository

The test command is `make ci`, which `.ci/run` calls after installing the
system packages it needs. It runs the function checks of every level (the
testbench on the RTL, and coverage and mutants at the top), the bank through global
placement with its constraint and floorplan checks, synthesis of the merger
and the top, the top's floorplan on early partition views with its
outline check, and the early constraint check of every level.

| Command | What it does |
|---|---|
| `make ci` | everything CI runs, in about 6 to 16 minutes on 15 cores (484 s from a clean clone with an empty HOME, commit 26be946; 537 s at fcaacf3; 350 s at c37ba54; 924 s at 278490f on a loaded machine) |
| `make bench` | the testbench on the RTL, through the sign-off command |
| `make model` | the Murphi ordering models (outside CI, about 7 minutes) |
| `make place-LEVEL` | synthesis, floorplan, global and detailed placement of `l2p_bank`, `l2p_merger` or `l2p_top`, a database after each stage |
| `make cts-LEVEL`, `grt-LEVEL`, `route-LEVEL`, `eco-LEVEL`, `fix-LEVEL`, `final-LEVEL`, `gds-LEVEL` | the stages after placement, each restarting from the stage whose inputs changed |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on each, and the project's own checks (hours) |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of every level, and the partitions' budgets and pin orders, in `build/handoff` |
| `make top-views-l2p_top`, `check-power-sources-l2p_top` | the top's own abstract and timing models; the check that the committed bump feed points match the floorplan's |
| `make scan-shift-sim`, `four-state-reset`, `targets`, `flat-timing`, `ir-spread` | the project's own checks of what the sign-off command does not judge (`ir-spread` is the IR analysis with each partition's power spread over its vias) |
| `make check-floorplan-LEVEL`, `check-sdc-LEVEL` | floorplan and scan targets, constraints of both modes on the placed design |
| `scripts/clock_leaf_offsets.tcl` | read-only: the merger's register groups and bank row leaves against the mean clock arrival at SS and FF, on a database with the sign-off's SPEF files or an estimate (usage in its header) |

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
