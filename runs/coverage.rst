Coverage of the RTL by the testbench
====================================

Sign-off measures line and branch coverage over every run of the
testbench, with a module's instances counted as one. The top runs all
twelve runs of ``designs/l2p_top.json``. The partitions run the same
testbench with their instance path and only the workload run, so their
figures show what the workload alone reaches inside them::

    signoff run signoff/l2p_top.toml --only lock,design,coverage -j 4 --out build/signoff/cov_top
    signoff run signoff/l2p_bank.toml --only lock,design,coverage -j 4 --out build/signoff/cov_bank
    signoff run signoff/l2p_merger.toml --only lock,design,coverage -j 4 --out build/signoff/cov_merger

The first runs were made on the tree of commit 33f4208. Every level passed
its bar of 90%. At the top, four branch points and two lines were left::

    rtl/bank/l2p_bank_row.v:52     cond_then  assign after_less[3] = active_uncorrectable[2] ? ...
    rtl/bank/l2p_bank_row.v:55     cond_else  assign from3 = ~active_uncorrectable[2] ? 3'b100 : from2;
    rtl/merger/l2p_merger_page.v:292  cond_else  halt_page <= failed_a ? page_a : page_b;
    rtl/merger/l2p_merger_slot.v:128  case       default: begin

The first two need an uncorrectable entry in slot 2 of an active row when
the row is written again. The ECC run wrote its uncorrectable entries back
in slot 1 only, and none of them ever sat in slot 2. The third needs the merger to stop on a page held by the
second staging buffer, while both fault cases of the DRAM error run had a
single page per bucket. The last is the default arm of the staging
buffer's state machine, which no input can reach.

Tests added
-----------

The new cases extend four existing runs, and no run was added. They were
written from the interface and microarchitecture descriptions, and they
are checked by the scoreboard, the reference model and the register
counters. The same cases also answer the survivors listed in Mutants at
the top.

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - What it reaches
   * - ecc
     - A single-bit error at each of the 64 codeword bits of slot 3 in one
       bucket of every bank, each one looked up
     - every correction position of one decoder per bank (survivor 5)
   * - ecc
     - An uncorrectable entry at each slot of a row in every bank, with
       the row written again after it. Each entry goes in twice with the
       same data, with and without codeword bit 57 among its flips.
     - the write-back of an uncorrectable entry at every slot, including
       slot 2 (``l2p_bank_row.v`` lines 52 and 55, survivor 20)
   * - ecc
     - A row sealed right after its last insert carried a single-bit
       error, at every slot of every bank, with PPAs and their
       complements, then merged
     - correction of sealed rows in the merger for every PPA bit at both
       values (survivor 15)
   * - merge_flush
     - One bucket with one entry in each of 16 pages, merged by a flush,
       and the page writes counted
     - each page of a merge written once (survivor 96)
   * - merge_flush
     - A parked and a stopped insert in all four banks at once, with
       traffic behind the stops, then a flush
     - the stopped insert's hold and landing in every bank (survivors 1
       and 99)
   * - threshold
     - A threshold merge that retires two sealed rows under an active row
       in bucket 44 of every bank, then lookups and updates of the deltas
       left in the active row
     - the retire's move of ``oldest`` with an active row left (survivor
       90, which sits in bucket 44)
   * - dram_error
     - A write failure on the second page of a two-page bucket, with the
       first page's write response held back
     - the merger stopping on the second staging buffer, ``FAULT_LOG``
       naming that page (``l2p_merger_page.v`` line 292)

Two findings came out of writing these cases. A second insert that finds
its bucket without an empty row is answered ``done`` at once and then held
in the bank, as a parked insert is. A lookup sent in the cycle after such
an insert can still pass it, because the stop takes effect only when the
insert reaches its write stage. Neither breaks the stated order, since
both concern different buckets, but the interface does not state when
the second insert is answered. The existing single-bank case held its
stopped insert only because a lookup of the parked bucket was queued ahead
of it, so the new case checks a later lookup of the stopped LBA instead.

Exclusion
---------

``signoff/l2p_top.toml`` and ``signoff/l2p_merger.toml`` exclude the
default arm of the case in ``l2p_merger_slot``. The state register is
reset to ``IDLE``, and every transition goes to one of the seven named
states, so the unused code 7 cannot be entered.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Runs
     - Lines before
     - Branches before
     - Lines after
     - Branches after
   * - ``l2p_top``
     - 12
     - 99.86% (1398 of 1400)
     - 99.40% (664 of 668)
     - 100% (1398 of 1398)
     - 100% (667 of 667)
   * - ``l2p_bank``
     - workload
     - 94.52% (362 of 383)
     - 91.96% (183 of 199)
     - 94.52% (362 of 383)
     - 91.96% (183 of 199)
   * - ``l2p_merger``
     - workload
     - 95.33% (429 of 450)
     - 94.89% (223 of 235)
     - 95.76% (429 of 448)
     - 95.30% (223 of 234)

The figures after the change at the top and in the merger exclude one
point each. A coverage run takes about 7 to 8.5 minutes at ``-j 4``, most
of it in building the instrumented testbench.

The mutant check was run again on the new testbench::

    signoff run signoff/l2p_top.toml --only lock,design,bench,mutants -j 4 --out build/signoff/cov_mutants

    PASS  bench        15 of 15 items passed, 502 s
    PASS  mutants      2 of 2 items passed, 1356 s
            note: survivor 98 (control): rtl/bank/l2p_bank_table.v:123:
            u_bank1.u_table.fence inverted as the condition of
            'end else if (fence) begin', in the logic of u_bank1.u_table.oldest

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - After
   * - over all modules
     - 26 of 30, survivors 1, 5, 15, 20
     - 30 of 30
   * - control logic
     - 16 of 20, survivors 90, 96, 98, 99
     - 19 of 20, survivor 98

Each new case was seen to fail on the mutant it answers, for example::

    survivor 5:  request 1011 (... op 1, LBA 010723d2 ...) answered hit/c9002134, expected hit/c9000134
    survivor 20: request 1380 (... op 1, LBA 01074082 ...) answered hit/63fbaefb, expected error/00000000
    survivor 15: DRAM map: LBA 0107418b holds c098301f, expected 7681710e
    survivor 96: a merge of one bucket over 16 pages wrote 22 pages
    survivor 99: DRAM map: LBA 00c72d47 holds 00000000, expected ef0002af
    survivor 90: request 68 (... op 1, LBA 028f9020 ...) answered hit/e4000023, expected hit/fc000043 map/fc000043

The draw was the same, since the RTL did not change. The mutant step took
1356 s at ``-j 4`` on a machine shared with other builds, against 767 s at
``-j 8`` for the run of commit d5eb5ac.

Cost of the new cases
---------------------

The cycle counts come from the testbench built outside sign-off from the
same sources, with the default seed.

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles before
     - Cycles after
   * - merge_flush
     - 46,106
     - 57,878
   * - ecc
     - 18,178
     - 35,620
   * - threshold
     - 11,088
     - 12,982
   * - dram_error
     - 7,574
     - 8,178
   * - all twelve runs
     - 334,291
     - 366,003

In the sign-off bench check the twelve runs took 11.5 s of simulation in
all, measured as the sum of Verilator's wall times.

What stays open
---------------

Survivor 98 keeps ``oldest`` of bucket 57 in bank 1 from moving on a
retire. Only a retire that leaves deltas in that bucket's rows, followed
by a lookup of them, can show it. The active-row case
runs in bucket 44 only, because a merge per bucket costs about 650 cycles
and all 64 buckets would add about 42,000 cycles to every pass of the
mutant check. The bucket was chosen because survivor 90 sat there, so
per-bucket faults of the run table in other buckets stay untested by
this case.

The partitions' figures rest on the workload run alone. The bank's branch
figure passes its bar by two points. Its misses are the uncorrectable
entry (the error answer and the row write-back), the stopped insert, the
ECC injection and the fence's mark of a parked insert, and the merger's
are the page retries, the merger's stop and the drop of an uncorrectable
entry. The other runs reach all of them at the top.

The whole mutant command took 22.7 minutes at ``-j 4``, 8.4 of them in
building and running the bench, which is more than the 20 minutes that CI
aims at. The new cases add about 9.5% to the bench's cycles, and the
mutant step repeats them.

The single-bit case checks every codeword bit in one decoder per bank
only (slot 3 of run 0). The other fifteen decoders of each bank see two
random bits each.
