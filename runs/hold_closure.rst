Hold closure and the top's route
================================

This record covers the runs that followed the rebuild on the review-case
RTL (``runs/review_rebuild.rst``): the bank's last hold misses, a second
fix stage of the merger, the cause of the port registers' hold misses in
both partitions, the top's partition clock pins, and further rounds of the
top's detailed route. Partition runs used 8 threads unless named
otherwise. Figures come from the stage reports and the sign-off runs.

Bank-17: signed off
-------------------

Bank-16 missed hold by 1.3 ps at FF on ``retire_count[1]`` and ``[2]``.
The fix stage left those endpoints with 19 to 24 ps of setup slack at SS,
too little for an HB cell at the bank's slow factor of 2.5. A first try
put a BUFx2 in front of each endpoint, estimated at 7 ps at FF. It took
12 ps at FF and 31 ps at SS, so hold reached +1.9 ps while setup fell to
-9.2 ps on ``mg_retire_valid`` into ``retire_count[1]``:

.. code-block:: text

   _40112_/Y (AO21x1_ASAP7_75t_R)          42.0  1235.3 v
   fix_hold_57851/Y (BUFx2_ASAP7_75t_R)    30.8  1266.3 v
   retire_count[1]$_DFFE_PP_/D                    1266.3 v
   slack (VIOLATED)                                 -9.2

The late path comes from ``mg_retire_valid`` through a NOR2, and the
early path from ``mg_retire_count[1]`` through its input buffer, and the
two meet only at the AO21 in front of the register. The fix stage now
tries, where the endpoint's setup slack takes no cell, each input pin of
the early path from the endpoint back, and puts the cell on the first one
whose own setup slack takes it (``mend_early_endpoints`` in
``flow/lib/fix.tcl``). The bank's list starts with a BUFx2 at 12 ps. All
17 endpoints under the 4 ps margin took a cell, and none was left to
sizing:

.. list-table::
   :header-rows: 1

   * - Fix stage, extracted, ps
     - Before
     - After
   * - Setup WNS at SS
     - -0.5
     - +4.6
   * - Hold WNS at FF
     - -1.3
     - +6.2
   * - Hold endpoints under 4 ps
     - 17
     - 0

The whole sign-off run of bank-17 first failed only on the pending hold
row, under which nothing failed any more. With the row removed, a second
run on the same database ended SIGNOFF PASS with 27 checks passed:
setup +3.1 ps at SS, hold +5.8 ps at FF, and the mutant check at 29 of 30
and 19 of 20 in control with the bench cases ``short_reset`` and
``lone_park`` (``runs/mutants.rst``). The summary and the worst paths are
in ``runs/excerpts/l2p_bank_signoff.txt`` and
``runs/excerpts/l2p_bank_worst_paths.txt``, and the layout in
``runs/pictures/l2p_bank_final.png``.

Why the port registers miss hold
--------------------------------

Both partitions' input budgets count from the register nearest the mean
clock arrival, which sign-off picks at each corner. The mean grows by a
factor of 2.16 from FF to SS in both partitions, because most registers
sit behind ICGx1 clock gates and, in the merger, behind the BUFx2 cells of
the leaf balance, which slow down more at SS than the strong buffers of
the free register tree. The port registers hang on that free tree, whose
delay grows by about 1.5. They are clocked late against the mean at FF
and early against it at SS, so their inputs need hold delay at FF that
their setup slack at SS cannot pay for:

.. list-table::
   :header-rows: 1

   * - Clock arrival, ps
     - Reference at FF
     - Capture at FF
     - Reference at SS
     - Capture at SS
   * - Bank-16, ``mg_retire_count[1]`` into ``retire_count[1]``
     - 105.0
     - 133.0
     - 227.2
     - 198.1
   * - Merger-20, ``bank1_row_data[131]`` into ``load_data[387]``
     - 173.5
     - 204.7
     - 375.2
     - 311.6

The merger's ``load_data`` input is a single input buffer in front of the
register. Its capture is 31 ps after the reference at FF, so it misses
hold by 21.6 ps, and 64 ps before it at SS, so it keeps only 57 ps of
setup slack, less than an HB1 takes there. In the merger, 959 of the
1,141 endpoints under the fix stage's 2 ps hold margin are ``load_data``
registers, and 847 of those have less than 56 ps of setup slack at SS.
Balancing the port leaves to the mean at the tree stage (run merger-20)
cannot help, since a delay added to a leaf delays it at both corners. The
cure lies in the tree's make-up: either the port registers are clocked
through the same kind of cells as the gated rows, or the gated branches
are built from strong cells, so that both scale alike between corners.
Neither was tried in this run.

The top's partition clock pins
------------------------------

Run top-23's clock tree stage put every partition's clock within 15 ps of
the top registers' mean, but from global route on the east banks read 89
and 90 ps late and the merger 69.6 ps late at SS. Tracing the clock from
the port to ``u_bank1/clk`` at each stage, with placement estimates after
the tree and with global-route parasitics after the global route, shows
where the time goes:

.. list-table::
   :header-rows: 1

   * - Stage of the path, arrival at SS in ps
     - Tree stage
     - Global route
   * - ``clkbuf_1_0_0_clk/Y`` at (130.7, 142.8) um
     - 161.3
     - 171.0
   * - ``clkbuf_leaf_8_clk/A`` at (224.9, 152.0) um
     - 178.2
     - 244.1
   * - ``clkbuf_leaf_8_clk/Y``
     - 229.2
     - 330.3
   * - ``u_bank1/clk``, after eight delay buffers and three partition clock buffers
     - 500.5
     - 621.2

The branch that feeds both east banks and the merger crosses the column
along the arm, 94 um from ``clkbuf_1_0_0_clk`` to ``clkbuf_leaf_8_clk``.
The tree stage estimated its wire at 17 ps on M5. The global router took
it over 350 um of guides (146 um on M7 and 96 um on M6) round the crowded
crossing, so the wire took 73 ps and the slower edge added 35 ps to the
leaf buffer behind it: 91 of the 121 ps come from that one net. The
partition clock pins are placed on placement estimates, so the fix is to
place them again on the global route's parasitics, or to give that net a
repeater halfway and a route on M6 and M7 fixed before the signals. Neither
was run.

Further rounds on top-23's route
--------------------------------

Top-23's route stage stops after two rounds with 5,267 markers. A further
``detailed_route`` on its database, unbounded, at 6 threads, started again
from round 0 on the existing wires: round 0 took 45 minutes and round 1
30 minutes, and both ended at 5,221 markers with the wire length
unchanged to the micron (814,918 um). The run was stopped. More rounds on
that layout do not clear it in any time that a session allows.

Top-25: padding crowded bins
----------------------------

Top-25 rebuilt the top from its floorplan on bank-17's and merger-20's
final views, with one site of padding on each side of every cell in a
10 um bin filled to more than 60% of its free area, applied before every
legalization (3,598 cells at placement). The padded cells stayed where
they were: the fullest bins read 80% at global route against 86%, and
round 0 of the detailed route left 23,573 markers against top-23's
23,072, with the same 5,970 end-of-line keep-out markers on M2. It was
stopped in round 1, and the padding was dropped.

Its global route also stopped on the stage's setup floor at -45.0 ps,
on ``dram_rvalid`` into the merger. Reading the constraints again before
the judgement changed nothing (-48.6 ps): the reference register is
right, and its late arrival lies 50 to 55 ps above the corner's mid
mean through the 5% derates. The path takes 22.6 ps from the pin, the
merger's model asks 73.7 ps of setup behind a clock pin 14.4 ps early,
and the top's derates on 300 to 750 ps of clock latency come on top of
the merger's own. Top-23 met setup at global route only because its
merger clock read 69.6 ps late there. With the merger clocked on time
the DRAM inputs need about 45 ps more than the budgets give, either from
the merger's 506 ps inside or from a merger clock set late on purpose
within the 55.6 ps of port register skew.

Markers by cell
---------------

Reading top-23's 2,728 M2 markers against the cell under each shows
where the router fails:

.. list-table::
   :header-rows: 1

   * - Cell family
     - M2 markers
     - Cells
     - Share of markers
     - Share of cells
   * - AO221
     - 1,183
     - 1,189
     - 45.3%
     - 2.6%
   * - AO32
     - 284
     - 757
     - 10.9%
     - 1.6%
   * - SDFH
     - 236
     - 6,633
     - 9.0%
     - 14.4%
   * - OA222
     - 147
     - 327
     - 5.6%
     - 0.7%
   * - BUF
     - 119
     - 10,412
     - 4.6%
     - 22.6%

The AO221 cells take almost one marker each. Their M1 pins are reached on M2 only with room beside them,
which the crowded column does not leave.

The AO221 cells do not fail by themselves: the bank holds 361 of them and
routes clean. In the top, 1,124 of the 1,189 are SLVT cells, that is cells on
timing-critical paths, and the markers lie where the column is fullest.

Top-26: padding the AO221 cells
-------------------------------

Top-26 repeated top-25 with the padding on the masters AO221, AO32,
OA222, AO222, AO33 and OA33 instead of on crowded bins, and with the
global route's setup floor lowered to -60 ps for the trial alone, since
``dram_rvalid`` into the merger again read -24.2 ps with the merger clock
11.5 ps late. Its two bounded rounds left 23,018 and 4,934 markers, 6%
fewer than top-23's 5,267, and the AO221 cells still sat under 1,119 of
the 2,588 M2 markers (layout in ``runs/pictures/l2p_top_route_padding_trial.png``). Padding the cells does not free their pins. The
next step is to spread the crowded logic itself, by a
region of lower density for the front end, or by splitting the response
selection in the RTL over two stages if the path report allows it.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Global route setup (ps)
     - Markers after round 0
     - Markers after round 1
   * - top-23
     - none
     - +0.1
     - 23,072
     - 5,267
   * - top-25
     - crowded bins padded
     - -48.6
     - 23,573
     - stopped
   * - top-26
     - AO221 and similar padded
     - -24.2
     - 23,018
     - 4,934

Merger-21: second fix stage
---------------------------

Merger-21 ran the fix stage on merger-20's route database at 6 threads,
with the new slew sizing (300 ps for signals and 68 ps for clocks at SS),
the nets of cells within 1 um of a changed cell routed again, and the
delay cells of the early paths. It sized 102 cells on the late paths,
among them 14 retire outputs from SDFHx1 to SDFHx4 (``bank2_retire_count[0]``
from -24.3 to +22.2 ps), sized 54 drivers for slew, put in 237 delay
cells, and sized 924 pins on hold paths whose setup slack takes no cell.
Its detailed route, on 3,007 nets, went from 18,020 markers in round 0
to 23 by round 21 and stayed there through round 28. The stage writes no
database with markers left, so it was stopped, and the merger is still
finished from its route database. Two trials without the hold cells, so
that only sized cells change the route (96 cells and 1,136 or 260 nets),
stopped in the incremental global route, which ran on one thread for
50 and 23 minutes without ending. Neither went further.

Flat timing
-----------

``make flat-timing`` ran on top-23's final database, whose parasitics a
sign-off run of the parasitics check alone extracted, with bank-17's and
merger-20's sign-off netlists and parasitics. Top-23 is a route with
markers that was built on bank-16's views, so these figures describe the
levels as they stand, not a closed top:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - func SS
     - -87.5
     - +10.4
   * - func FF
     - +234.9
     - -32.8
   * - scan_shift SS
     - +5,292.9
     - +10.4
   * - scan_shift FF
     - +5,567.9
     - -32.8

The setup miss is top-23's own, ``return_slot[8]`` into a response slot's
clock gate, and the hold miss lies inside the front end
(``entry_old_ppa``), as at its final stage. Across the partition
boundaries the banks keep +64.3 ps of setup and +1.6 ps of hold at
worst, and the merger misses setup by 40.1 ps on a scan input into
``load_data[568]``, in line with its own run. Every endpoint is
constrained in both modes. The summary is in
``runs/excerpts/flat_timing.txt``.

Not run
-------

No sign-off run was made of a top layout, since none routes clean. The
hand-off views were not rebuilt, and ``make signoff`` from a clean
checkout and release 1.0 were not run. Bank-17's scan shift simulation
(8 chains) and ``make targets-l2p_bank`` (21.6% SLVT) pass on its final
database. The merger's final files are still merger-20's.
