Rebuild on a new machine, and the merger's port leaves clocked early
=====================================================================

This record covers the runs of 24 December 2026. The build machine had
been replaced, so every database was rebuilt from the committed files
(``make``), the bank and the merger side by side. It then covers the
cause of the merger's port register hold misses, read off the rebuilt
merger with the sign-off's own parasitics, the change to the merger's
clock tree that follows from it (runs merger-23 and merger-24), and a
route trial of the top without the AO221 family (run top-27). Thread
counts are named with each run. Figures come from the stage logs and
reports, the sign-off runs, and short read-only OpenROAD sessions on the
databases (``scripts/clock_leaf_offsets.tcl``).

The rebuild repeats
-------------------

.. list-table::
   :header-rows: 1

   * - Run
     - What ran
     - Result
   * - bank-18
     - ``make THREADS=8 signoff-l2p_bank`` from an empty build folder:
       synthesis to GDS in 95 minutes (detailed route 33), the sign-off
       run in 17 more
     - SIGNOFF PASS, 28 checks passed: setup +3.1 ps at SS, hold +5.8 ps
       at FF, 26,356 cells at synthesis, cell area 4,373.7 um2, 24.097 mW
       in the workload, the same figures as bank-17
   * - merger-22
     - ``make THREADS=6 final-l2p_merger`` from an empty build folder, then
       ``signoff run signoff/l2p_merger.toml --only timing``
     - the same figures as merger-20 to the tenth of a picosecond: setup
       -34.5 ps at SS, output setup -21.8 ps, hold -21.6 ps at FF on 856
       endpoints and -19.7 ps at SS on 355, 151 slew pins at SS; the
       detailed route ended with 0 markers after 64 minutes

The flow is repeatable at a fixed thread count on a new machine.
Merger-20 ran at 8 threads and merger-22 at 6, and the results agree.

Why the merger's port registers miss hold
-----------------------------------------

The earlier reading (``runs/hold_closure.rst``) took the port registers'
tree to grow by 1.5 from FF to SS against 2.16 for the mean. Read with
the sign-off's own parasitics on merger-22 (the SPEF files of its
parasitics check, one a corner), the groups of registers scale alike:

.. list-table::
   :header-rows: 1

   * - Registers (merger-22, sign-off SPEF, late derate)
     - Count
     - Mean arrival at SS (ps)
     - Mean arrival at FF (ps)
   * - free tree, no bank row input
     - 1,015
     - 349.8
     - 190.7
   * - behind a clock gate
     - 4,267
     - 351.8
     - 188.5
   * - bank row and full inputs (``load_data``, ``u_bucket.in_*``)
     - 1,064
     - 333.7
     - 182.8

Three things make the misses instead:

- The input budget counts from the register nearest the mean, and that
  register and the port register part at the clock pin, so no common path
  takes back the 5% derates: at FF the capture is timed late and the
  reference early, 0.1 x 188 ps = 19 ps apart before any skew.
- A ``load_data`` register's path is its input buffer alone, about 21 ps
  at FF. With the hold time and the 8 ps of uncertainty, its hold slack
  came to about -22 ps less its leaf's offset from the mean at FF, and
  its setup slack at SS to about 73 ps plus its leaf's offset at SS (read
  off the paths of ``load_data[0]`` and ``load_data[387]``, offsets as in
  the table below, late derate).
- The 100 port leaves lay between -17 and +13 ps of the mean at FF
  (-39 to +22 ps at SS), and a leaf's offset at SS was about 1.9 times
  that at FF less 8 ps. A leaf near the mean needed about 20 ps of hold
  delay at FF, which costs 40 to 60 ps at SS, more than its setup slack.

The leaves move between the tree stage's estimate and the routed
parasitics: against the sign-off SPEF, each leaf's offset moved by
+3.0 ps on average at FF with a spread (one standard deviation) of
7.2 ps from the placement estimate, and of 4.4 ps from the global route's
estimate. The tree stage therefore cannot place a leaf to better than
about 7 ps.

The change: port leaves clocked early
-------------------------------------

A ``load_data`` leaf clocked early at both corners needs little hold
delay and keeps its setup: at about -17 ps from the mean at FF and -36 ps
at SS, by the figures above, its hold slack is about -5 ps without a
delay cell, its setup slack about 37 ps, and its offset at SS inside the
55.6 ps of port register skew.
``flow/l2p_merger/clock.tcl`` now does, after the tree is built and
before the leaves are balanced:

- registers whose input path is slow stay off the early leaves: the
  bucket's row and full registers (``u_bucket.in_*``), whose inputs pass
  logic and a long wire (``u_bucket.in_row_valid[2]`` missed setup by
  35 ps with 51 ps of hold slack in merger-22), and every bank row
  register whose path from its pin takes more than 60 ps at SS; each is
  moved to the nearest leaf of the free tree that clocks no bank row data;
- each port leaf is fed from one tree level above the buffer that the
  tree builder gave it, about 19 ps earlier at FF;
- the port leaves are then delayed towards an offset from the mean, which
  is computed again in each round since the core leaves' delays raise the
  mean: -38 ps at SS and -19 ps at FF in merger-23, -32 ps and -15 ps in
  merger-24, 2 ps earlier than the aim for the move seen after routing.

The first form of the change set the port target once, before the core
leaves were delayed, and put the port leaves 49 ps before the final mean
at SS (past the skew limit), and moving every port register with less
than 45 ps of setup slack moved 509 of them. Neither was run further.

Results
-------

Merger-23 ran at 6 threads and merger-24 at 5, each from merger-22's
placement. Merger-24's global route missed the stage's setup floor
(-34.1 ps on ``load_data[279]``, whose input buffer drives a 13.9 fF wire
that the tree stage's estimate had not flagged as slow); it was taken on
through the detailed route as a trial all the same. Each was read by the
sign-off's timing group (``signoff run signoff/l2p_merger.toml --only
timing``) on its final database from the route database, in both modes;
the figures below are the functional mode's.

.. list-table::
   :header-rows: 1

   * - Sign-off timing group
     - merger-22 (flow as committed)
     - merger-23 (-38 / -19 ps)
     - merger-24 (-32 / -15 ps)
   * - Global route setup WNS at SS (stage)
     - -18.1
     - -12.0
     - -34.1 (floor missed)
   * - Detailed route
     - 0 markers, 8 rounds, 64 min
     - 1 marker after 52 rounds, 99 min
     - 0 markers, 9 rounds, 73 min
   * - Setup at SS
     - -34.5 ps, 8 endpoints
     - -55.3 ps, 70 (``scan_en`` into a ring row gate's test enable)
     - -28.7 ps, 16 (``u_scan.row[1]`` into a ring row gate's enable)
   * - Output setup at SS
     - -21.8 ps, 17 ports
     - -8.9 ps, 24 ports
     - -40.6 ps, 33 ports
   * - Hold at FF
     - -21.6 ps, 856 endpoints
     - -21.0 ps, 710
     - -27.6 ps, 876
   * - Hold at SS
     - -19.7 ps, 355 endpoints
     - -18.9 ps, 224
     - -35.3 ps, 319
   * - Port register skew at SS (55.6 ps)
     - 63.2 ps on 2 (a ring register late)
     - 59.8 ps on 58 (``load_data`` early)
     - 58.6 ps on 10 (a ring register late)
   * - Clock slew at TT (60 ps)
     - 87.5 ps on 3 pins
     - 73.7 ps on 1
     - 64.8 ps on 1
   * - Signal slew at SS (320 ps)
     - 151 pins
     - 152 pins
     - 144 pins

Port register offsets from the mean at FF on the sign-off SPEF
(registers of the port leaves, late derate):

.. list-table::
   :header-rows: 1

   * - Offset at FF
     - merger-22
     - merger-23
     - merger-24
   * - before -20 ps
     - 0
     - 271
     - 199
   * - -20 to -10 ps
     - 320
     - 559
     - 496
   * - -10 ps or later
     - 756
     - 226
     - 365
   * - before -55 ps at SS
     - 0
     - 78
     - 0

The port leaves came earlier as intended, and neither trial is better
than the committed flow. What the trials show:

- A port leaf fed one level up hangs on a level-3 net of the register
  tree that now drives 17 to 25 loads over 35 to 50 fF. The tree stage's
  placement estimate understates that wire, and the leaf balance, which
  works on that estimate, put its delay buffers on top: ``load_data[911]``
  in merger-24 sits behind a BUFx4f that takes 49.3 ps at FF with the
  wire of its 50.6 fF net, 16.6 ps after the mean.
- Hold needs more than the early clock. In merger-23, ``load_data[520]``
  on a leaf 2.7 ps before the mean still missed by 21.0 ps: sign-off took
  ``u_scan.row[0]``, a register of the free tree, as the register nearest
  the mean, and the 5% derates on 171 ps and 197 ps of latency, the 8 ps
  of uncertainty and the hold time leave its 17.8 ps input path about
  20 ps short. A ``load_data`` register without a delay cell meets hold
  only about 22 ps before the mean at FF, and at the 1.9:1 slope that puts
  it at about -50 ps at SS, too close to the skew limit for the leaves'
  spread.
- The tree stage's hold mend takes HB cells only, at a slow factor of 3,
  and so left the port registers with 30 to 40 ps of setup slack untouched
  (1,103 pins left in merger-23's global route stage). A plain buffer,
  about 12 ps at FF and twice that at SS, fits them.
- Moving the bucket's inputs off the port leaves onto the core leaves
  (balanced late, to the 85th percentile) made them the worst hold paths
  at merger-23's global route (``bank2_full_bucket[2]`` into
  ``u_bucket.in_full_bucket[14]``, -23.0 ps).

The flow stays as committed. The changes of both trials are kept as
``runs/excerpts/merger23_trial.diff``. The next form of the change follows
from these readings: keep each lifted leaf's new net short (a trunk buffer
of its own beside the leaves, not the level-3 net), balance on the global
route's estimate rather than the placement's, and let the routed
database's fix stage put plain buffers on the port registers that still
miss, on extracted parasitics.

Fix stage on merger-23
~~~~~~~~~~~~~~~~~~~~~~

To read how much of merger-23's hold the routed database's fix stage can
take with plain buffers, the fix stage ran on merger-23's route database
at 8 threads, with the merger's hold cells replaced for the trial by
BUFx4f, BUFx2 and BUFx4 (10, 12 and 16 ps at FF, slow factor 2.1; the
last lines of the trial's ``fix.tcl`` in the diff). On its extracted
parasitics it found 95 setup and 887 hold endpoints under its margins
(setup -20.7 ps at SS, hold -23.3 ps at FF), sized 161 cells, put in 634
delay cells, sized 287 hold pins that took no cell, and routed 5,143
nets again. Reading its extraction also printed 1,001 warnings that a
pin of the scan enable tree's nets named in the SPEF file was not found
(STA-1652); that was not traced.

Its incremental global route then ran on one thread, as merger-21's
trials had, and had not ended after about 45 minutes, when the run was
stopped to land this record. No figure after the fix stage exists. A fix
stage that reroutes thousands of nets does not finish in the time a
session allows, so the next form needs fewer late port registers before
it, not more cells after.



Top-27: the top without the AO221 family
----------------------------------------

Top-23's M2 markers sat mostly on AO221 cells (45% of them on 2.6% of
the cells), and padding the family did not free their pins (top-26).
Top-27 mapped the top's own logic without the AO221, AO32 and OA222
families (``lappend dont_use_cells`` in the top's synthesis and stage
settings, a tree copy only). It ran at 4 threads on the bank's and the
merger's global-route databases as views, since their final databases did
not yet exist, so its timing is not comparable with top-23's.

- Synthesis gave 27,309 cells against 25,912, none of them AO221.
- The global route had no overflow, but missed the setup floor by
  -77.0 ps, with the clock pins of ``u_bank3`` and ``u_merger`` 119.2 ps
  and 115.9 ps late against the top's registers at SS (the known long
  branch across the column). The route stage was run from that database
  for the trial.
- The route stage's two bounded rounds left 23,712 and 5,004 markers
  (top-23: 23,072 and 5,267; top-26: 23,018 and 4,934). M2 took 2,156
  of them against top-23's 2,728, and the other layers 2,848 against
  2,539.

Barring the family moved the markers to the cells that replaced it, so
the cells' pin access is not the cause: the logic around the arm is too
dense for its wiring. The change is not adopted. The trial's layout after
the second round is ``runs/pictures/l2p_top_route_no_ao221_trial.png``.

The top's bump feed points
--------------------------

The committed feed points (``signoff/l2p_top.power.toml``) were still
those of top-16's floorplan, with 540 points. They were written again
from the floorplan at the fixed outline (``make floorplan-l2p_top`` on
bank-18's and merger-22's final views): 756 points, 378 on each rail, the
same as top-27's floorplan, and ``make check-power-sources-l2p_top``
passes against it.

Merger-25: plain buffers for the hold misses at the tree stage
--------------------------------------------------------------

The tree stage's delay-cell mend left 515 bank input registers short of
hold (run merger-22's log, for example ``load_data[1004]`` at -9.2 ps of
hold with 55.6 ps of setup slack), because an HB1 takes about three times
its fast delay at the slow corner. Merger-25 added a second mend with
plain buffers (BUFx4f, BUFx2, BUFx4, their delays at both corners from
the leaf balance table) after every call of the delay-cell mend, in the
merger's clock settings only. It ran at 6 threads from merger-22's
placement on the same RTL (``runs/excerpts/merger25_plain_buffer_trial.diff``,
applies with ``patch -p1`` at commit bfb00ad).

.. list-table::
   :header-rows: 1

   * - Tree stage (placement estimate)
     - merger-22
     - merger-25
   * - Plain buffers put in
     - 0
     - 1,137 (4 pins left)
   * - Setup at SS
     - -16.1 ps, TNS -27.6 ps
     - -34.7 ps, TNS -2,690.7 ps
   * - Hold at FF
     - -10.6 ps, TNS -3,417.6 ps
     - +3.3 ps, TNS 0

Hold was met, but the buffers cost more setup than their table said. On
the worst path (``bank1_row_data[46]`` into ``load_data[302]``) a BUFx4
behind an HB1 took 47.9 ps at SS against the 31.8 ps assumed, because the
HB1's 48 ps edge slows it, and the register's setup time rose to 34.5 ps.
At global route the setup repair removed 464 of the buffers again, the
delay-cell mend found 1,114 pins short, and the buffer mend put 487 back
with 627 left. The incremental global route after it had not ended after
about 15 minutes and the run was stopped. The change is not adopted.

The trial shows that the bank input registers have no window at the
placement estimate: with hold met at the flow's 10 ps margin, setup
misses by about 35 ps. Cells at the registers cannot close both, so the
next step is in the budgets. The merger's bank row inputs take a minimum
input delay of 0 from the register nearest the mean clock arrival, while
in the top each is launched by a register, a relay row register for
banks 0 and 2 and the bank's own port register for banks 1 and 3, so its
real earliest arrival is that register's clock to output and its wire,
not 0 (not measured here). A minimum budget for those inputs, met by the top
and checked by flat timing, would give the merger's registers the hold
that they now lack.

Not run
-------

No merger trial ran the whole sign-off, and no top sign-off was run. The
top was not laid out on bank-18's and merger-22's final views beyond its
floorplan.
