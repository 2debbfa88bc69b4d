# Zizania-L2P

Zizania-L2P is the logical-to-physical map update journal and delta merger of
an enterprise SSD controller. It answers map lookups from an on-chip journal
of recent map changes or from the map in DRAM, takes host updates and
garbage-collection relocations, and merges the journal back into the DRAM map
page by page. It is built in ASAP7 for a 900 MHz core clock as a top level
with four bank partitions and a merger partition.

![Assembled top after two bounded detailed-route rounds, run top-29](runs/pictures/l2p_top_route_page_rate.png)

The design is not signed off. The bank is: its whole sign-off run ends
SIGNOFF PASS (runs bank-17 to bank-19, the last from an empty build folder
on a replaced build machine, commit bfb00ad). The RTL of commit 84a0c4d
keeps `MAP_BASE` and `CTRL.merge_pause` through a CSR reset alone, so a
merge and the miss reads stay on the map, and hands each drained page to
a write tracker so that a staging buffer takes its next page at once. The
bench's page rate case reads 279 cycles a page against the limit of 282
(`runs/map_base_page_rate.rst`). The merger was laid out again on that
RTL (run merger-26): it routes with 0 markers, and setup at SS, hold at
FF, slew and the clocks stay open, with setup now worst on a group of
bank 0 row inputs whose registers lie far from their pins. The top was
laid out on it as well (run top-29): its two bounded detailed-route
rounds leave 5,526 markers where the logic by the arm is too dense for
its wiring, and its whole sign-off run lists every miss in
`signoff/pending`. The figures below name their runs and commits.

## Targets and results

Figures come from the runs named, on the commit given in the last column
(short hashes of this repository). Runs are listed in `runs/runs.rst`, and
this session's runs are described in `runs/map_base_page_rate.rst`. Paths
through the SRAMs, SRAM power and IR drop are estimates, because the SRAM
views are typical only.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock, setup at SS | 1.111 ns, slack >= 0 | bank +3.1 ps (sign-off); merger -37.6 ps (sign-off, 20 endpoints, and output setup -16.6 ps on 54 ports); top -78.7 ps (sign-off, 259 endpoints, on a route with 706 shorts) | bank-17 to bank-19, merger-26, top-29 | 5819cd4 to bfb00ad, 4000412, 5aecad5 |
| Hold at FF | slack >= 0 | bank +5.8 ps (sign-off); merger -29.8 ps (sign-off, 816 endpoints); top -39.0 ps (sign-off, DRAM read data into the merger, 339 endpoints) | bank-17 to bank-19, merger-26, top-29 | 5819cd4 to bfb00ad, 4000412, 5aecad5 |
| Hit latency, every bank | at most 12 cycles | 11 cycles in every bank | bank and merger sign-off, bench `+test=workload` | 5ae5869 |
| Hit throughput, banks spread | 1,000 per 1,000 cycles | 1,000, also while merging | bank and merger sign-off, bench `+test=workload` | 5ae5869 |
| Merger page rate, DRAM answering after 4 cycles | about 256 cycles a page, at most 282 | 279.0 over 256 pages in the bench (`page_rate`), 278.9 to 280.9 on seeds 1 to 9; about 284 a page and an update with random updates and the journal full (a longer run outside the bench) | bench `+test=workload`, merger-26 sign-off | 84a0c4d, 4000412 |
| Line and branch coverage | 90% | pass at every level (top in the CI rehearsal; bank and merger in their sign-off runs) | CI rehearsal, bank-19, merger-26 | 21af312, 4000412, 4000412 |
| Mutants caught | 26 of 30, 14 of 20 in control | top 50 of 50 in the CI rehearsal (49 of 50 on commit 84a0c4d, before the case `open_row_merge`); bank 29 of 30 and 19 of 20 in its whole sign-off run; merger passes | CI rehearsal, top mutant check, bank-17, merger-26 | 21af312, 84a0c4d, 5819cd4, 4000412 |
| SLVT share per level | at most 28% | bank 21.6%, merger 5.8% (final databases, `make targets-LEVEL`); top 10.9% on the old RTL | bank-17, merger-26, top-16 | 5819cd4, 4000412, b307b66 |
| Utilization at floorplan | bank 53%, merger 54% | bank 53.1%, merger 54.6% | bank-9, merger-26 | 2c6154e, 4000412 |
| Channels between partitions | at most 10 um | 8.21 um (merger) in the CI floorplan check | CI rehearsal | 73a9e7e |
| Outline | at most 109,735 um2, 1.15 to 1.25:1 | 362.88 x 302.4 um, 109,734.9 um2, 1.20:1, centre column 40.61 um | top-23 | 73a9e7e |
| Detailed route | 0 markers | bank 0, merger 0 (router and sign-off); top 5,526 after the route stage's two bounded rounds (router), 706 shorts in the sign-off | bank-17, merger-26, top-29 | 5819cd4, 4000412, 5aecad5 |
| Power in the workload | no limit set | bank 24.1 mW, merger 21.1 mW (sign-off, estimates on the SRAMs' typical views) | bank-17, merger-26 | 5819cd4, 4000412 |
| Static IR drop | top 2%, partitions 1% | bank and merger pass; top 4.98% VDD and 7.45% VSS (sign-off) | bank-17, merger-26, top-29 | 5819cd4, 4000412, 5aecad5 |
| Cells at synthesis | bank 44,000, merger 38,000, top 26,000 | bank 26,356, merger 22,260, top 26,068 (68 over the plan's ceiling; the sign-off's size check allows 1.5 times) | bank-16, merger-26, top-29 | 5ae5869, 4000412, 84a0c4d |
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
  about a minute. The cases `reset_csr_merge` (a CSR reset alone in the
  middle of a page read, with the map away from 0) and `page_rate` (256
  pages at most 282 cycles apart) failed on the RTL before the mend and
  pass on it. The case `open_row_merge` catches the control mutant that
  survived the top's draw on commit 84a0c4d.
- A CSR reset alone keeps `MAP_BASE_LO`, `MAP_BASE_HI` and
  `CTRL.merge_pause`, which only a joint reset clears, so every page read,
  page write and miss read stays on the map (commit edacf40).
- The merger's page rate: each staging slot hands its drained page to a
  write tracker and takes the next page at once, a failed write goes to a
  retry register, and a pass skips other pages' entries by a page hint
  while two next pages wait. The bench reads 279.0 cycles a page with a
  DRAM that answers after 4 cycles (commit 84a0c4d).
- The pending rows name only the items that fail.
- CI from a clean clone with an empty HOME passes in 473 s (commit
  ce2d3bf; 461 s at 21af312 beside the top's final stage): function checks of every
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
  17 for the sign-off run; `runs/excerpts/l2p_bank18_signoff.txt`), and
  once more on another replaced machine (run bank-19, commit bfb00ad),
  whose whole run on the current bench (commit 4000412) also ends
  SIGNOFF PASS.
- The flow repeats at a fixed thread count: the merger rebuilt from an
  empty build folder (run merger-22, 6 threads) gave merger-20's sign-off
  timing figures to the tenth of a picosecond.
- A core reset must be sampled low on at least two edges, as a CSR reset
  must (review case R12, bench case `short_reset`).
- The merger (run merger-26, commit 4000412) to a clean detailed route
  at its specified 54% (54.6% at floorplan). Its sign-off run passes 24
  checks, among them routing, DRC, LVS, equivalence, gate-level
  simulation, IR drop, coverage and mutants, and its clock slew and port
  register skew items pass.
- The outline is fixed at 109,735 um2 (1.20:1) and held in CI.
- The flow library in `flow/lib`, the hand-off scripts (`make handoff`),
  the project's own checks and their bad-input cases, as before.

Open (each sign-off miss stands in `signoff/pending` with its figure):
- Bank mutant survivors: 29 of 30 and 19 of 20 pass the bars, and two
  survive that no test at the top's ports can catch. The row clearing
  order after reset (`clear_row[3]` inverted) changes nothing at the
  ports, and `xb_rsp_slot` loaded without a response is never used by
  the top (`runs/mutants.rst`).
- Merger timing (run merger-26, on the RTL with the page hints): setup
  -37.6 ps at SS on 20 endpoints, a group of bank 0 row inputs whose
  registers the placer put far from their pins (`load_data[74]`, 28 ps of
  wire after its input buffer), output setup -16.6 ps on 54 bucket and
  retire ports from single-output scan flops, hold -29.8 ps at FF on 816
  endpoints and -33.1 ps at SS on 554 (`bank1_full_valid` and the bank row
  inputs), and 79 slew pins at SS and 2 at TT. Clock slew and port
  register skew now pass. The global route's setup floor was set to
  -30 ps for this run (`flow/l2p_merger/route.tcl`). The cause of the
  bank input registers' hold is read in `runs/port_leaf_offsets.rst`:
  their budget counts from a register that shares no clock path with
  them, and their leaves spread. Plain buffers at the tree stage met hold
  there but cost 35 ps of setup (trial merger-25), so the inputs have no
  window at the registers; the next step is a minimum input budget for
  the bank row inputs, which in the top are launched by registers, met by
  the top and checked by flat timing.
- With random updates and the journal full, the merger writes a page, and
  accepts an update, about every 284 cycles with a 4-cycle DRAM, against
  the 282 of the bench's bar, and the bench's page rate case stays within
  282 only while DRAM answers a page write within about 100 cycles
  (`doc/plan.rst`, Throughput). These were read in runs of 2.8 to 3.7
  million cycles outside the bench, which a bench run cannot hold.
- In those runs about 1,000 of 12,000 updates waited more than 30,000
  cycles for their response (up to 269,313), and the bench's own response
  check reported each. Each bank offers its full buckets in turn over all
  64, and nothing brings forward the bucket that has stopped the bank, so
  the stopped insert waits while other buckets merge and the response
  queue fills behind it. This reading of the RTL was not proven by a run,
  and no test of the bench covers it.
- The top's own logic synthesizes to 26,068 cells, 68 over the plan's
  ceiling of 26,000 (commit 84a0c4d; 25,912 before the CSR change). The
  sign-off's size check allows 1.5 times the ceiling.
- The top's detailed route leaves 5,526 markers after two bounded rounds
  on the current RTL (run top-29, a route trial from a global route that
  missed its floor by -32.5 ps on a core reset path; top-23: 5,267).
  Further rounds on top-23's route changed nothing (5,221 after two
  more), padding the crowded bins changed nothing (top-25), padding the
  AO221 family left 4,934 (top-26), and mapping the top's logic without
  the AO221, AO32 and OA222 families left 5,004 (top-27). The markers lie
  where the top's timing-critical logic is packed, in the column below the
  arm and at its north end, and in the west arm. Spreading the front end
  by a region of lower density, or splitting its response selection, is
  the next step. Top-29's whole sign-off run (on merger-26's final
  views) ends SIGNOFF OPEN with 20 checks passed, and its misses stand in
  `signoff/pending`:
  706 routing shorts, 632 DRC markers, 313 LVS shorts, setup -78.7 ps,
  hold -39.0 ps at FF on the DRAM read data into the merger, port
  register skew of 108.2 ps on the pass-through registers, slew on the
  cloned `csr_clk` tree, and IR drop of 4.98% and 7.45%.
- The top's global route stage counts congestion from the incremental
  route's report file. In top-28 the last incremental route warned that it
  ended with congestion (GRT-0115) while the file listed none, so the
  count read 0; that warning is not caught (`runs/map_base_page_rate.rst`).
- The top's setup at global route hides a miss: `dram_rvalid` into the
  merger needs about 45 ps more than the budgets give once the merger
  clock is on time (-45.0 ps in top-25, -24.2 ps in top-26), because the
  top's derates on its clock latency come on top of the merger's own.
  Top-23 met it only with its merger clock 69.6 ps late.
- The top's partition clock pins are placed on placement estimates. In
  top-23 the branch to the east banks and the merger crossed the column
  on one 94 um net, which put those pins up to 90 ps late; in top-29 they
  came within 22 ps of the top's registers at SS.
- The top's IR drop: 4.98% and 7.45% at top-29 (6.12% and 7.32% at top-16), 3.54% and 2.07% on the
  top's own cells in the project's spread analysis (`runs/ir_spread.rst`);
  the denser top grid is not adopted. The committed bump feed points
  (`signoff/l2p_top.power.toml`) were written again from the floorplan
  at the fixed outline (756 points), and
  `make check-power-sources-l2p_top` passes against it.
- Flat timing on top-23 with bank-17 and merger-20 (`runs/excerpts/flat_timing.txt`):
  setup -87.5 ps at SS and hold -32.8 ps at FF inside the front end, the
  merger boundary at -40.1 ps of setup. Flat timing, the top's scan shift
  simulation and its targets were not run on top-29 and merger-26.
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
| `make ci` | everything CI runs, in about 6 to 16 minutes on 15 cores (473 s from a clean clone with an empty HOME, commit ce2d3bf; 461 s at 21af312; 350 s at c37ba54; 924 s at 278490f on a loaded machine) |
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
