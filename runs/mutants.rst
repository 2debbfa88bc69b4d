Mutants
=======

The top
-------

The first mutant runs of the top (``signoff run signoff/l2p_top.toml
--only mutants``) could not start. With no mutant on, the workload run of
the RTL as Yosys reads it failed at once::

    error run: with no mutant on, run test=workload of l2p_top_tb does not
    pass on the RTL as Yosys reads it: BENCH FAIL after 20 errors, after:
    ERROR at cycle 1726: DRAM: miss read ID 00 reused while outstanding

The source RTL passed every run with the same Verilator options
(``--x-initial unique --x-assign unique``) and several seeds. Swapping the
Yosys version of one module at a time into the bench pointed at the queue
write of the merger's miss unit, ``queue[4*queue_write +: 4] <=
arrived_id``. Yosys writes it as a part-select that starts below bit 0,
which Verilator reads with the offset dropped, so every queued miss read
left as ID 0. The Yosys reading itself was proved equal to its own
Verilog reader, and a gate netlist after synthesis simulated correctly, so
the synthesized design was not affected. The queue is now written slot by
slot with constant selects.

After that fix the check ran to the end (run of the tree after commit
3f50ab1, 968 s at ``-j 5``)::

    FAIL  mutants      1 of 2 items passed, 968 s
            fail all: 80 % (at least 85), 24 of 30 caught

The control-logic draw passed with 16 of 20. The six survivors of the
draw over all modules:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Where
     - What no run reaches
   * - 1
     - ``l2p_bank.v``, ``u_bank3``
     - the stopped insert's side select in one bank
   * - 5
     - ``ecc_decode.v``, ``u_bank2``, run 0, slot 3
     - a single-bit error at that position of that bank
   * - 15
     - ``l2p_merger_ring.v``, row 0, bit 85
     - a full row merged with bit 21 set in the PPA of its second entry
   * - 20
     - ``l2p_bank_row.v``, ``u_bank2``
     - the write-back of an uncorrectable entry in that bank
   * - 21
     - ``l2p_merger.v``, ``merge_pause``
     - any check that ``CTRL.merge_pause`` holds merges back
   * - 27
     - ``l2p_bank_table.v``, ``u_bank1``
     - the sealed-count increment of a fence in that bucket

Each was answered by a better test, not by a change to the design or the
draw. The threshold run now checks that ``CTRL.merge_pause`` holds a full
bucket back, the ECC run injects single-bit errors into every slot of every
run in every bank and double-bit errors with a write-back in every bank,
and the merge and flush run merges full rows of random 32-bit PPAs in every
bank. The earlier PPA helper kept a counter in bits 23:0, so bit 21 of an
entry was never set, which is why mutant 15 lived.

The next run (commit d5eb5ac, 767 s at ``-j 8``) passed both draws::

    survivors over all modules: 1, 5, 15, 20 (26 of 30 caught, 87%)
    survivors in control logic: 90, 96, 98, 99 (16 of 20 caught, 80%)

The four survivors over all modules still stand: the stopped insert's side
select in ``u_bank3``, the syndrome bit of one decoder in ``u_bank2`` (the
random injected bits did not hit that syndrome pattern at run 0, slot 3 of
that bank), bit 85 of ring row 0, and the uncorrectable write-back check
bit in ``u_bank2``. They are listed here as weaknesses of the bench.

The merger
----------

The merger's sign-off run merger-11 (``signoff run
signoff/l2p_merger.toml``) caught too few mutants in the draw over all
modules::

    fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
    pass control: 80 % (at least 70), 16 of 20 caught (1 others proved equivalent)

The survivors were 1, 3, 13, 14, 21 and 23 over all modules and 93, 96, 102
and 104 in control logic. Each mutation was applied by hand to a scratch
copy of the RTL, and each new test was seen to fail on that copy and to pass
on the real RTL before the check was run again.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Where
     - What changes at the ports
     - Answered by
   * - 1
     - ``l2p_merger_bucket.v:106``, bank 1's finished flag
     - Bank 1 counts as finished as soon as the other banks are. Its rows
       that arrive after their last answer are neither patched nor
       retired, so the bucket is merged twice.
     - counters: ``CNT_MERGED reads 2 after a flush of one bucket held
       mostly by bank 1, expected 1``
   * - 3
     - ``l2p_merger_miss.v:97``, miss-table entry 12
     - A page write starts while miss read 12 of the same page is
       outstanding.
     - ordering: ``DRAM: page write at 2a4c0d7000 started while miss read
       0c of 2a4c0d7140, issued 326 cycles before, is outstanding``
   * - 13
     - ``l2p_merger_scan.v:220``, run of the fetched entry
     - ``ECC_DROP_LOG`` gives the run of an earlier row.
     - counters: ``ECC_DROP_LOG reads 800030c0, expected bank 0 bucket 48
       run 1 slot 3``, and model_traces
   * - 14
     - ``l2p_merger_page.v:221``, age of the buffer choice
     - When one page has been written, the other buffer's page write
       starts before the miss check of its page has settled, while a miss
       read of that page is outstanding.
     - ordering: ``DRAM: page write at 2a4c0dc000 started while miss read
       01 of 2a4c0dc4a0, issued 992 cycles before, is outstanding``
   * - 21
     - ``l2p_merger_scan.v:261``, finished flag of slot 3 in bank 2's
       oldest row
     - That entry is marked finished during the sweep. When no other
       entry shares its page, the page is never written and the delta is
       retired without reaching DRAM.
     - counters: ``DRAM map: LBA 02478f46 holds 1a75890c, expected
       2b0005ee``
   * - 93
     - ``l2p_merger_bucket.v:112``, reset of the sweep request
     - A core reset whose first merger edge falls on the last row of a
       merge leaves the sweep request set. The scan then sweeps the rows of
       the dropped merge and reads and writes their page.
     - reset_core: ``8 page reads after a one-cycle core reset 33 cycles
       into a merge``

Each hand-made mutant is kept as a patch against ``rtl/`` in
``tests/cases/l2p_merger.mutant_*.diff``. Applied with ``patch -p0`` to a
copy of the tree, each makes the named bench run fail.

The tests that answer them:

- The ordering run holds a page write behind each miss-table entry in
  turn. Sixteen lookups that miss on the page take every entry, and the
  DRAM model delays only the read with the ID under test. It also holds the
  two pages of one merge behind slow miss reads, the second page longer.
- The counters run merges, one bank at a time, a bucket with three rows in
  that bank and one row in the next, every entry on a page of its own and an
  uncorrectable entry in the middle row. A stream of updates to other
  buckets of the same bank delays its rows. After the flush ``CNT_MERGED``
  must read 1, every page must be in DRAM, and ``ECC_DROP_LOG`` must name
  the entry's run. The stream is needed because the answers of banks 0 and
  2 reach the merger two cycles after those of banks 1 and 3, so three rows
  of bank 1 end with the other banks' answers unless bank 1 is held up.
- The reset_core run pulses a core reset that is low at a single edge at
  every cycle from the clearing of ``CTRL.merge_pause`` to the first page
  read of the merge, and checks that no page is read after the reset. The
  mutant shows only with a reset of one edge, because a second reset edge
  clears the scan again. The interface sets no minimum length for
  ``rst_n``.

The reference model never compared the run of a dropped entry. A flush
marks every bucket that holds deltas as no longer followed exactly, which
cleared the run before the drop was logged. Each entry now keeps the run it
was written to while its bucket's rows are followed exactly, and an
expected drop is then compared in all four fields. The response monitor now
also follows a core reset that is low at a single edge.

The check after these changes (run of the tree after commit 0735d9b,
674 s at ``-j 3``)::

    pass all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
    pass control: 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)

The row ``l2p_merger:mutants`` in ``signoff/pending`` no longer has a miss
behind it.

Four survivors remain:

- Mutant 23 (``l2p_merger_bucket.v:99``) changes which bank's offer the
  merger takes when neither the bank after the last one served nor the next
  one offers a bucket. It takes the third bank after the last one instead of
  the second, or the other way round. When that bank offers no bucket, its
  bucket number steps through the buckets, and the merger merges whatever
  the number shows. Usually that bucket holds no sealed row, the merge is
  empty, and the full bucket follows. In a scratch run, lone full buckets
  in banks 0, 3, 2, 1 and 0 were merged 669 to 731 cycles after they
  filled, against 661 to 691 cycles on the real RTL. The interface leaves
  the order and the start of merges free, so no test fails on this. Only
  a bucket with sealed rows below the threshold, shown by the stepping
  bank at that cycle, would be merged early.
- Mutant 96 (``l2p_merger_scan.v:232``) inverts ``staged_done`` in every
  cycle in which it is not loaded. It is read only when the staged entry
  settles. By then it was either loaded on the edge before, or held through
  a patch stall, and a stalled entry lies in the page that the busy slot of
  the pass holds, so it cannot name the next page whatever its flag. The
  mutant is equivalent.
- Mutant 102 (``l2p_merger_scan.v:293``) loads ``drop_location`` in every
  cycle. In a cycle in which ``evt_entry_dropped`` is high, the location was
  loaded on the same edge as in the RTL, and the top samples the location
  only in those cycles. No port of the top can see it.
- Mutant 104 (``l2p_merger_scan.v:259``) writes an entry's keep flag in
  passes too. In a pass the value written is the flag itself as read when
  the entry was fetched, and nothing else writes that flag between fetch
  and settle. The mutant is equivalent.

The bench grew by 62,912 cycles. The RTL simulation of its twelve runs
took 15.9 s in ``make bench``, against 12.7 s in run merger-11:

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles before
     - Cycles after
     - Seconds before
     - Seconds after
   * - ordering
     - 41,360
     - 59,110
     - 1.75
     - 2.29
   * - counters
     - 46,988
     - 80,882
     - 1.28
     - 2.91
   * - reset_core
     - 14,276
     - 25,544
     - 0.66
     - 0.90

The bank
--------

The bank's mutant check (``signoff run signoff/l2p_bank.toml --only
lock,design,bench,mutants``) runs the top's bench with all four copies of
the bank mutated. After the cases ``crowded_park``, ``held_aside`` and
``run_rotation`` it caught 29 of 30 over all modules and 17 of 20 in
control logic (the rerun of bank-16's function checks), with survivors 13,
101, 102 and 107. Two directed cases now answer 102 and 107. Each mutation
was applied by hand to a scratch copy of ``l2p_bank.v``, and each case was
seen to fail on that copy and to pass on the real RTL before the check was
run again.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Where
     - What changes at the ports
     - Answered by
   * - 102
     - ``l2p_bank.v:788``, reset of ``open``
     - ``xb_req_open`` stays high in the first cycle of the bank's reset.
       After a core reset that is low at two edges the front end is
       already out of reset in that cycle, so ``req_ready`` is high for
       one cycle while the banks clear their rows.
     - reset_core, case ``short_reset``: ``req_ready high after edge 3 of
       a core reset of 2 edges, while the banks clear their rows``
   * - 107
     - ``l2p_bank.v:926``, side request of the parked insert
     - A parked insert whose bucket has been retired lands only when
       another merge read or retire reaches its bank. Right after a retire
       the merger reads the same bucket again, because the banks still
       offer it for a few cycles, and in every earlier run that read let
       the insert through. With merges paused behind the merge, the insert
       stays held, and requests on its bucket wait for good.
     - threshold, case ``lone_park``: ``request 318 not answered after
       5000 cycles``, then the run's watchdog

The case ``short_reset`` holds ``rst_n`` low for two and then three edges
and checks ``req_ready`` after every edge, from the edge at which the front
end is in reset until 64 cycles after the release. Only the two-edge reset
shows the mutant. The case ``lone_park`` fills one bucket in every bank,
parks one insert per bank, lets the merger start that bucket and pauses
merges again while it runs. Once the bucket is retired, a lookup of every
parked LBA must hit within 5,000 cycles, and a flush must then write the
parked inserts to DRAM.

The check on the tree with these cases (run ``mut_bank``, commit 406325b,
234 s for the mutant step at ``-j 4``)::

    pass all: 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
    pass control: 95 % (at least 70), 19 of 20 caught (2 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Draw
     - Before (bank-16 function rerun)
     - After (run ``mut_bank``)
   * - over all modules
     - 29 of 30, survivor 13
     - 29 of 30, survivor 13
   * - control logic
     - 17 of 20, survivors 101, 102 and 107
     - 19 of 20, survivor 101

Two survivors remain, and no test at the top's ports can catch either:

- Mutant 13 (``l2p_bank.v:787``) inverts bit 3 of ``clear_row`` where it
  is read. The clearing walk then visits the rows in the order 8, 1, 10,
  3, ..., 6, 15, 24, 17, and so on, and reaches row 63 at its 64th step,
  having written every row once. ``clearing`` and ``xb_req_open`` change
  in the same cycles as in the RTL, and a reset during the walk starts it
  again. Only the order of the zero writes changes, so the mutant is
  equivalent at the ports. A scratch copy with the inversion gave the same
  log as the RTL in all twelve runs.
- Mutant 101 (``l2p_bank.v:670``) loads ``xb_rsp_slot`` in every cycle
  instead of only with a response. The crossbar registers the slot fields
  of all four banks in every cycle, and the front end uses each one only
  together with that bank's valid, so no port of the top changes. A
  scratch copy gave the same log as the RTL in all twelve runs. The bank's
  own port shows the change, but the microarchitecture describes
  ``xb_rsp_slot`` only as the slot of a response and sets no value
  between responses, and the bank is tested only through the top's
  bench.

The two cases add 2,590 cycles to the bench: 2,540 in threshold, and 50
in reset_core, where ``short_reset`` takes 143 and the random traffic after
it 93 fewer. The twelve runs took 10.6 s in the bench step of run
``mut_bank`` and 11.7 s in a bench run of the tree before the cases, so
the difference lies within the spread of the machine's load. The mutant run of 107 ends on the
threshold run's watchdog at 150,000 cycles (4.5 s).

A core reset that is low at a single edge is not checked. The front end
then leaves its reset at the edge at which the banks enter theirs, so it
samples ``xb_req_open`` before the banks close it, and ``req_ready`` is
high for one cycle on the real RTL. A scratch run of ``short_reset`` with a
length of one edge failed with ``req_ready high after edge 2 of a core
reset of 1 edges, while the banks clear their rows``. The interface now
requires ``rst_n`` low on at least two edges, as for ``csr_rst_n``, and the
review table lists the case as R12.
