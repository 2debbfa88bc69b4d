Bucket changes, read data order and the full journal
====================================================

This record covers the second set of runs of 25 December 2026. The merger
missed its page rate whenever the pages of a bucket were spread or the
DRAM returned the two page IDs' read data out of order, and updates lagged
the pages with the journal full. The merger and the bank were changed, the
bench gained three cases, and every level was laid out again. Figures come
from bench runs through the sign-off command, from stand-alone builds of
the same bench where a run needed a plusarg that the bench does not take,
and from the stage logs and sign-off runs named.

What was measured before the change
-----------------------------------

The new cases, on the RTL of commit 1185b9e:

.. list-table::
   :header-rows: 1

   * - Case (run)
     - Before
     - After (commit b9dd298)
   * - ``spread_pages``, 256 random pages, whole read bursts in random
       order (``ecc``)
     - 284.2 cycles a page, fail
     - 272.1
   * - ``spread_pages_interleaved``, read beats of the two IDs interleaved
       (``model_traces``)
     - 286.5 cycles a page, fail
     - 272.2
   * - ``journal_full``, pages written in a window of at least 320 pages
       (``reset_core``)
     - 295.0 cycles a page, fail
     - 271.3
   * - ``journal_full``, updates accepted in the same window
     - 412.0 cycles an update, fail
     - 207.5
   * - ``page_rate``, consecutive pages, read data in order (``workload``)
     - 279.0
     - 271.9
   * - longest wait of one update in ``journal_full`` (a figure, no limit)
     - 79,956 cycles
     - 28,042 cycles

Causes
------

At a bucket change the pipeline emptied: the next bucket was read only
after the last page of the current one had drained and been answered, the
bucket had been retired and the settle time had passed. Both slots then
took the new bucket's first pages together, and when DRAM returned their
bursts in any order both fills ended together, so the first drain waited
for both. With the journal full, the request port stopped while a bank's
stopped insert waited for its bucket, and the bank offered its full
buckets in turn, so that bucket could wait behind all the others.

What changed
------------

* Merger (commit 6496dea): the ring's bucket moves to a waiting place
  once its last pass is over and is retired there, while the ring reads
  the next bucket. Read and retire go out with bucket numbers of their
  own, and every page in a slot, tracker or retry register carries a
  one-bit bucket tag. The slot whose fill started second holds its read
  bursts until the leader's last eight beats. A page write of the waiting
  bucket that fails with attempts left exchanges the two buckets, and the
  ring's bucket is then dropped and merged again later.
* Bank (commits 6496dea and b9dd298): the bank offers the bucket of its
  stopped insert first and then that of its parked insert, and does not
  offer the bucket of its last merge read until that bucket's retire
  arrives.
* Bench: the DRAM model can return whole read bursts in a random order
  among the ready ones (``random_burst_order``), and the three cases
  above. ``journal_full`` widens the stuck-request check to 300,000 cycles
  while it runs and ends in a core reset.

Merger cells at synthesis rose from 22,262 to 22,848 (flops 6,821 to
6,928).

The bank's offer step and the model
-----------------------------------

With the offer stepped past the bucket of the last merge read, the
top-level coverage build's ``backpressure`` run failed: a lookup was
answered ``map`` after later requests' journal responses, where the model
expected a journal hit. Seed 7 of seeds 1 to 40 failed the same way in the
plain bench build, and the step was first taken out (commit 4505d29),
which left the bucket change waiting for the retire whenever every bank
filled the same buckets (``spread_pages`` 279.6 and 280.0, ``page_rate``
279.1).

A trace of the failing run showed a model defect. Two relocations decided
from DRAM were inserted in DRAM return order, which the model loosened in
that one bank's bucket, but its sealed count of the bucket then parted
from the bank's. The bank sealed its second row first, the merger read
the bucket index from all four banks as specified, and it retired a row
of another bank that the model still held strictly. The model now
loosens the index in every bank on such a race (commit 9dc3d56). With that,
the ``backpressure`` run passes seeds 1 to 40 with and without the step,
and the step was put back (commit b9dd298).

Write latency
-------------

A build of the same bench with a plusarg for the write response latency,
on the RTL of commit 6496dea (the same merger and bank as b9dd298):

.. list-table::
   :header-rows: 1

   * - Write latency (cycles)
     - ``spread_pages``
     - ``spread_pages_interleaved``
     - ``page_rate``
   * - 4
     - 271.9
     - 272.1
     - 271.5
   * - 100
     - 272.3
     - 272.5
     - 271.9
   * - 200
     - 272.7
     - 272.9
     - 272.3
   * - 275
     - not run
     - 273.5
     - not run
   * - 300
     - 283.0
     - 283.0
     - 283.0

Without the offer step the same cases read 280.8 at 50 cycles, 282.4 at
100, 285 at 200 and 298 at 300.

The top's global route capacity
-------------------------------

The top's global route log of run top-29 holds 454 warnings GRT-0114
(underflow in reduce, capacity 0 to 65,535). The column's region
adjustment takes a share of the tracks of the gcells at the region's
edges, and a gcell that a partition covers has none, so its capacity
wraps. The global router then saw unlimited room on those M3 edges along
the column. The column region now stops 1.5 um short of the partitions,
and the top's placement and global route stages stop on any GRT-0114 in
their logs. That check stopped on top-29's log (454), passed on the
trial's log and stopped on a missing log.

Two trials started from top-29's tree database, with the views it was
built on:

* top-30: the column inset alone. Global route without overflow and with
  no wrapped capacity, setup -0.1 ps and hold +10.2 ps after its repairs
  (top-29: -32.5 ps). Two bounded detailed-route rounds left 22,366 and
  then 5,956 markers (top-29: 23,615 and 5,526), so the wrap did not cause
  the column's markers.
* The arms given the column's adjustments as well (M4 at 0.4): the global
  route was still overflowing after 31 of its 50 extra rounds and was
  stopped. Not adopted.

Top-29's markers per 10 um bin showed 1,410 in the east arm, where cells
fill only 12 to 29% of the area but the horizontal wires take about half
of M2's tracks and three quarters of M4's, 1,242 in the west arm and
1,963 in the column.

Layout runs
-----------

Merger-27 (commit 6496dea's merger, 6 threads) routed with 0 markers. Its
whole sign-off run with ``--record`` on commit d7aeeab ended SIGNOFF FAIL
with 24 checks passed: setup -24.9 ps at SS on 39 endpoints (``scan_en``
into a ring row clock gate), output setup -15.4 ps on 7 bucket ports, hold
-10.4 ps at FF and -13.6 ps at SS, 24 slew pins at SS, and the final
netlist's ``ordering`` run from seed 3 (below). Merger-26 had read setup
-37.6 ps, hold -29.8 ps and 79 slew pins. Excerpts:
``runs/excerpts/l2p_merger27_signoff.txt`` and
``l2p_merger27_worst_paths.txt``.

Bank-20 (commit b9dd298, 8 threads) routed with 0 markers and its ECO
stage read setup +1.9 ps and hold -6.9 ps. The fix stage added 14 delay
cells and sized 5 cells, and its incremental route stopped on
``u_queue.entry[2][36]``'s scan input, which had no access point left
(DRT-1231). The route of every net that follows in that case left 39
markers at the clock nets after 50 rounds. A second try that destroyed
the wires of every net within 2 um of a changed cell (259 nets) stopped
on the same pin. The bank was then finished from its ECO database, and
its whole sign-off run with ``--record`` ended SIGNOFF FAIL with 25 checks
passed: output setup -7.6 ps on 3 row data ports, hold -3.9 ps at FF on 13
endpoints (``mg_retire_count[0]``), and the ``ordering`` run on both
netlists from seed 3. A run of the timing and gate-level groups alone
after the pending rows were written ended OPEN on them.

Top-31 (commit d7aeeab, 6 threads) was placed and routed on bank-20's and
merger-27's global-route views. Its global route met the -20 ps floor at
-17.5 ps, and two bounded detailed-route rounds left 22,732 and 5,380
markers. Its whole sign-off run with ``--record`` on the partitions' final
views is summarized in ``runs/excerpts/l2p_top31_signoff.txt``.

The ``ordering`` run with seed 3
--------------------------------

The gate-level checks failed the ``ordering`` run from seed 3 at cycle
26,170 on the merger's final netlist and on both netlists of the bank and
of the top (the merger's synthesis netlist passed): ``STATUS.flush_busy`` read low right
after a flush of a journal that the model counts as holding deltas, and
the map check after the flush found nothing wrong. The seed draws both the
stimulus and the initial values. The RTL bench with random initial values
(``+verilator+rand+reset+2``) fails the same way on seed 4 of 1 to 12, and
the bench of the RTL before commit 6496dea on seeds 25 and 36 of 1 to 40,
so the failure predates this work. Its cause was not found.
