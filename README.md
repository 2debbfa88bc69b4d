# Zizania-L2P

Zizania-L2P is the logical-to-physical map update journal and delta merger of
an enterprise SSD controller. It answers map lookups from an on-chip journal
of recent map changes or from the map in DRAM, takes host updates and
garbage-collection relocations, and merges the journal back into the DRAM map
page by page. It is built in ASAP7 for a 900 MHz core clock as a top level
with four bank partitions and a merger partition.

![Assembled top after two bounded detailed-route rounds, run top-31](runs/pictures/l2p_top_route_bucket_overlap.png)

The design is not signed off. The RTL of commit b9dd298 mends the merger's
page rate at bucket changes and with DRAM read data returned out of order:
the merger reads the next bucket once the last pass of the current one is
over, the second page slot's read bursts wait behind the first, and each
bank offers the bucket of its stopped insert, then of its parked insert,
first and skips the bucket under merge until its retire. The bench's new
cases read 272 cycles a page with random pages and reordered read data,
and 271 a page with the journal full, against 282
(`runs/bucket_overlap.rst`). Every level was laid out again on that RTL.
The bank (run bank-20) had to be finished from its ECO stage, because its
fix stage's route did not come clean, so its whole sign-off run misses
hold by 3.9 ps and output setup by 7.6 ps and is no longer SIGNOFF PASS
(bank-19 was, on the RTL before). The merger (run merger-27) routes with 0
markers, and setup, hold and slew misses shrank to -24.9, -13.6 and 24
pins. The top (run top-31) leaves 5,380 markers after its two bounded
detailed-route rounds. Every level's gate-level `ordering` run fails from
seed 3, as the RTL before this change did on other seeds. Every miss
stands in `signoff/pending`, and the figures below name their runs and
commits.

## Targets and results

Figures come from the runs named, on the commit given in the last column
(short hashes of this repository). Runs are listed in `runs/runs.rst`, and
the latest runs are described in `runs/bucket_overlap.rst`. Paths
through the SRAMs, SRAM power and IR drop are estimates, because the SRAM
views are typical only.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock, setup at SS | 1.111 ns, slack >= 0 | bank met, output setup -7.6 ps on 3 ports (sign-off); merger -24.9 ps (sign-off, 39 endpoints, and output setup -15.4 ps on 7 ports); top -84.7 ps (sign-off, 342 endpoints, on a route with markers) | bank-20, merger-27, top-31 | b9dd298, d7aeeab, d7aeeab |
| Hold at FF | slack >= 0 | bank -3.9 ps (sign-off, 13 endpoints); merger -10.4 ps (sign-off, 284 endpoints; -13.6 ps at SS); top -44.5 ps (sign-off, DRAM read data into the merger, 281 endpoints) | bank-20, merger-27, top-31 | b9dd298, d7aeeab, d7aeeab |
| Hit latency, every bank | at most 12 cycles | 11 cycles in every bank | bank and merger sign-off, bench `+test=workload` | 5ae5869 |
| Hit throughput, banks spread | 1,000 per 1,000 cycles | 1,000, also while merging | bank and merger sign-off, bench `+test=workload` | 5ae5869 |
| Merger page rate, DRAM answering after 4 cycles | about 256 cycles a page, at most 282 | 271.9 (`page_rate`, consecutive pages), 272.1 and 272.2 (`spread_pages`, random pages, read bursts in random order or beats interleaved), 271.3 a page and 207.5 an update with the journal full (`journal_full`); within 282 up to 275 cycles of write latency | bench through the sign-off command, merger-27 sign-off | b9dd298, d7aeeab |
| Line and branch coverage | 90% | pass at every level (top in the CI rehearsal; bank and merger in their sign-off runs) | CI rehearsal, bank-20, merger-27 | see the CI line below, b9dd298, d7aeeab |
| Mutants caught | 26 of 30, 14 of 20 in control | top 49 of 50 on commit b9dd298, the survivor (bank 1's parked-bucket offer held off) caught by the case `offer_order` since commit d7aeeab; merger passes | top mutant check in a CI run of the work tree, merger-27 | b9dd298, d7aeeab |
| SLVT share per level | at most 28% | bank 21.6%, merger 5.8% (final databases, `make targets-LEVEL`); top 10.9% on the old RTL | bank-17, merger-26, top-16 | 5819cd4, 4000412, b307b66 |
| Utilization at floorplan | bank 53%, merger 54% | bank 53.1%, merger 54.6% | bank-9, merger-26 | 2c6154e, 4000412 |
| Channels between partitions | at most 10 um | 8.21 um (merger) in the CI floorplan check | CI rehearsal | 73a9e7e |
| Outline | at most 109,735 um2, 1.15 to 1.25:1 | 362.88 x 302.4 um, 109,734.9 um2, 1.20:1, centre column 40.61 um | top-23 | 73a9e7e |
| Detailed route | 0 markers | bank 0, merger 0 (router and sign-off); top 5,380 after the route stage's two bounded rounds (router), 666 shorts in the sign-off | bank-20, merger-27, top-31 | b9dd298, d7aeeab, d7aeeab |
| Power in the workload | no limit set | bank 24.1 mW on the RTL before, merger 21.8 mW (sign-off, estimates on the SRAMs' typical views) | bank-17, merger-27 | 5819cd4, d7aeeab |
| Static IR drop | top 2%, partitions 1% | bank and merger pass; top 5.22% VDD and 7.71% VSS (sign-off) | bank-20, merger-27, top-31 | b9dd298, d7aeeab, d7aeeab |
| Cells at synthesis | bank 44,000, merger 38,000, top 26,000 | bank 26,394, merger 22,846, top 26,068 (68 over the plan's ceiling; the sign-off's size check allows 1.5 times) | bank-20, merger-27, top-31 | b9dd298, d7aeeab, d7aeeab |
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
  middle of a page read, with the map away from 0), `page_rate`,
  `spread_pages` and `journal_full` failed on the RTL before their mends
  and pass on it. The cases `open_row_merge` and `offer_order` catch the
  control mutants that survived the top's draws on commits 84a0c4d and
  b9dd298.
- A CSR reset alone keeps `MAP_BASE_LO`, `MAP_BASE_HI` and
  `CTRL.merge_pause`, which only a joint reset clears, so every page read,
  page write and miss read stays on the map (commit edacf40).
- The merger's page rate at bucket changes and with reordered DRAM read
  data (commits 6496dea, 9dc3d56, b9dd298). The merger reads the next
  bucket once the last pass of the current one is over and retires the
  current one from a waiting place, the second slot's read bursts wait for
  the first slot's last beats, and each bank offers the bucket of its
  stopped insert, then of its parked insert, first and skips the bucket
  under merge until its retire. The bench's new cases `spread_pages`
  (random pages, whole read bursts in random order, and interleaved
  beats) and `journal_full` (a random stream that keeps the journal full)
  failed on the RTL before (284.2, 286.5, and 295.0 cycles a page and
  412.0 an update) and read 272.1, 272.2, 271.3 a page and 207.5 an update
  now, against 282; `page_rate` reads 271.9. The rates stay within 282
  while DRAM answers a page write within 275 cycles (283 at 300), and
  `doc/plan.rst` (Throughput) states them
  (`runs/bucket_overlap.rst`). The case `offer_order` holds each bank's
  offer order and catches the control mutant that survived the top's draw
  on the new bank.
- The reference model loosens a bucket index in all four banks when a
  race loosens it in one, which a trace of a failing `backpressure` run
  showed to be needed (commit 9dc3d56).
- The top's placement and global route stages stop on a wrapped gcell
  capacity (GRT-0114), and the centre column's region adjustment stops
  short of the partitions, which removed the 454 wraps of top-29
  (commit 0b1fa80).
- The pending rows name only the items that fail.
- CI from a clean clone with an empty HOME passes in 496 s at commit
  93bb087 (740 s at 56afd7d beside two sign-off runs, with the top's
  mutants 50 of 50): function checks of every
  level, coverage and mutants at the top, the bank through global
  placement with its checks, the early constraint check of every level,
  and the top's floorplan with its outline check.
- The bank on the RTL before commit 6496dea, signed off (run bank-17):
  SIGNOFF PASS with setup +3.1 ps at SS and hold +5.8 ps at FF, after the
  fix stage (`flow/lib/run_fix.tcl`) put its last delay cells on the
  early paths' own input pins. Its scan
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
- The merger (run merger-27, commit d7aeeab) to a clean detailed route.
  Its sign-off run passes 24 checks, among them routing, DRC, LVS,
  equivalence, IR drop, coverage, mutants, clocks and port register skew.
- The outline is fixed at 109,735 um2 (1.20:1) and held in CI.
- The flow library in `flow/lib`, the hand-off scripts (`make handoff`),
  the project's own checks and their bad-input cases, as before.

Open (each sign-off miss stands in `signoff/pending` with its figure):
- Bank mutant survivors: 29 of 30 and 19 of 20 pass the bars, and two
  survive that no test at the top's ports can catch. The row clearing
  order after reset (`clear_row[3]` inverted) changes nothing at the
  ports, and `xb_rsp_slot` loaded without a response is never used by
  the top (`runs/mutants.rst`).
- The bank's whole run on the current RTL (run bank-20) misses output
  setup by 7.6 ps on 3 row data ports and hold by 3.9 ps at FF on 13
  endpoints (`mg_retire_count[0]`). Its fix stage, which mended such
  misses in bank-17 to bank-19, added 14 delay cells, and its incremental
  route stopped on a neighbouring scan input left without an access point
  (DRT-1231); its route of every net then left 39 markers at the clock
  nets, and destroying the wires of the nets within 2 um did not avoid
  the stop. The bank is therefore finished from its ECO stage's database
  (`Makefile`, `l2p_bank_ROUTED`), and the fix stage's route is the next
  step.
- Merger timing (run merger-27): setup -24.9 ps at SS on 39 endpoints
  (`scan_en` into a ring row clock gate, and bank 0 row inputs in the
  shift mode), output setup -15.4 ps on 7 bucket ports from single-output
  scan flops, hold -10.4 ps at FF on 284 endpoints and -13.6 ps at SS on
  157 (`bank0_full_bucket` and the bank row inputs), and 24 slew pins at
  SS. The global route's setup floor is -30 ps
  (`flow/l2p_merger/route.tcl`). The cause of the
  bank input registers' hold is read in `runs/port_leaf_offsets.rst`:
  their budget counts from a register that shares no clock path with
  them, and their leaves spread. Plain buffers at the tree stage met hold
  there but cost 35 ps of setup (trial merger-25), so the inputs have no
  window at the registers; the next step is a minimum input budget for
  the bank row inputs, which in the top are launched by registers, met by
  the top and checked by flat timing.
- The `journal_full` case widens the bench's stuck-request check from
  30,000 to 300,000 cycles while it runs, since the interface sets no
  bound on an update that waits behind a parked insert; its longest wait
  was 28,042 cycles. Long runs of millions of cycles outside the bench
  were not repeated on the new RTL.
- The gate-level `ordering` run fails from seed 3, which draws both the
  stimulus and the initial values, on the merger's final netlist and the
  bank's synthesis and final netlists: `STATUS.flush_busy` reads low right
  after a flush of a journal that the model counts as holding deltas,
  while the map check after the flush finds nothing wrong. The RTL bench
  with random initial values fails the same way on seed 4, and the RTL
  before commit 6496dea on seeds 25 and 36 of 1 to 40, so the cause
  predates the change; it was not found (`signoff/pending`).
- Of the six hand-made mutant patches in
  `tests/cases/l2p_merger.mutant_*.diff`, two apply to the current RTL.
  `sweep_not_reset` applied before commit 6496dea and no longer does, and
  `bank1_finished_early`, `buffer_choice_unheld` and `drop_log_wrong_run`
  did not apply to the commit before it either (`runs/mutants.rst`
  records the runs they were written in).
- The top's own logic synthesizes to 26,068 cells, 68 over the plan's
  ceiling of 26,000 (commit 84a0c4d; 25,912 before the CSR change). The
  sign-off's size check allows 1.5 times the ceiling.
- The top's detailed route leaves 5,380 markers after two bounded rounds
  (run top-31, on bank-20's and merger-27's global-route views, from a
  global route at -17.5 ps; top-29: 5,526). Without the wrapped gcell
  capacity its global route met setup from top-29's tree database (-0.1
  ps against -32.5 ps), but two bounded rounds left 5,956 markers (trial
  top-30), so the wrap did not cause the markers. Top-29's markers per
  10 um bin put 1,410 in the east arm, whose cells fill 12 to 29% of its
  area while its horizontal wires take about half of M2's tracks and three
  quarters of M4's, 1,242 in the west arm and 1,963 in the column.
  Further rounds on top-23's route changed nothing (5,221 after two
  more), padding the crowded bins changed nothing (top-25), padding the
  AO221 family left 4,934 (top-26), and mapping the top's logic without
  the AO221, AO32 and OA222 families left 5,004 (top-27). The markers lie
  where the top's timing-critical logic is packed, in the column below the
  arm and at its north end, and in the west arm. Spreading the front end
  by a region of lower density, or splitting its response selection, is
  the next step. Top-31's whole sign-off run (on bank-20's and
  merger-27's final views) ends SIGNOFF FAIL with 19 checks passed,
  failing on the gate-level `ordering` run and on the partitions' levels,
  and open on the rest of its pending rows: 666 routing shorts, 702 DRC
  markers, 317 LVS shorts, setup -84.7 ps, output setup -58.0 ps on merger
  scan outputs, hold -44.5 ps at FF on the DRAM read data into the merger
  (the top was built on the merger's global-route views), port register
  skew of 93.2 ps on the pass-through registers, 18 slew pins at SS, the
  merger's LEF from its final database, and IR drop of 5.22% and 7.71%
  (`runs/excerpts/l2p_top31_signoff.txt`).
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
- The top's IR drop: 5.22% and 7.71% at top-31 (6.12% and 7.32% at top-16), 3.54% and 2.07% on the
  top's own cells in the project's spread analysis (`runs/ir_spread.rst`);
  the denser top grid is not adopted. The committed bump feed points
  (`signoff/l2p_top.power.toml`) were written again from the floorplan
  at the fixed outline (756 points), and
  `make check-power-sources-l2p_top` passes against it.
- Flat timing on top-23 with bank-17 and merger-20 (`runs/excerpts/flat_timing.txt`):
  setup -87.5 ps at SS and hold -32.8 ps at FF inside the front end, the
  merger boundary at -40.1 ps of setup. Flat timing, the scan shift
  simulations and the targets were not run on bank-20, merger-27 and
  top-31.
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
| `make ci` | everything CI runs, in about 6 to 16 minutes on 15 cores (496 s from a clean clone with an empty HOME, commit 93bb087; 740 s at 56afd7d beside two sign-off runs; 350 s at c37ba54) |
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
