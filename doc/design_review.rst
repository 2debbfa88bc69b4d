Design review
=============

The plan was reviewed before any design work by readers who had no part in
it and had only the requirements and the plan. They worked concrete cases
through it step by step, recomputed its budgets, and reported only faults
that they could show with a failing case. The plan was then fixed. A second
review of the fixed plan found six more cases (S1 to S6), and a review of
the changes at RTL freeze found four (C1 to C4).

Each row names the run that covers it. Bench runs are selected with
``+test=NAME`` on the top-level testbench. The Murphi models run with
``make model``. A row is closed when its run passes, and the result is
recorded with the runs. Every bench run named below passes on commit
d5eb5ac, and both Murphi models pass. R9 stays open: the top's IR analysis
(run top-16) reads over the top's share. R11 is covered by the first-synthesis record.

The rows from S4 on are covered by bench cases that run inside the named
runs. Each case can also be run alone with ``+test=CASE``. On the frozen
design (commit 4f3596e) every one of these cases fails, and so does the
four-state reset simulation with the joint reset. With the RTL changes
for S4 to S6 and C2 to C4 every bench run passes (15 of 15 items of the
sign-off's bench), and the four-state reset simulation passes. The
partitions and the top have not been laid out again on that RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 32 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - An update in one bank takes that bank's SRAM at edge 8. A lookup
       behind it reads one cycle late and finishes in the same cycle as a
       lookup in another bank. With a single crossbar return register one
       response is lost, or hits leave out of order.
     - serious
     - Each bank has its own return buffer in the crossbar, and the response
       queue is a reorder buffer of acceptance order.
     - ``+test=ordering``, ``+test=workload``
   * - R2
     - A merge read needed a free SRAM cycle in all four banks at once. With
       hits at one per cycle in bank order one bank is always busy, so the
       sealed rows never drain and inserts stop for good.
     - serious
     - Each bank answers merge reads on its own, and merge reads and
       retires take the SRAM ahead of requests.
     - ``+test=workload`` (hits at full rate while merges run)
   * - R3
     - A run was sealed for the whole bank as soon as one row filled. With
       random LBAs a run then held only 54 to 83 of its 256 deltas. A seal
       also moved the target run under inserts already in flight, so an
       insert landed in a sealed run and was retired without reaching DRAM.
     - serious
     - Every bucket has its own active run in ring order. An insert that
       finds no empty row is parked in a one-entry buffer that the ordering
       check covers.
     - ``+test=park`` (prints the deltas held per bank at the first park),
       ``+test=threshold``, case ``lone_park`` (a parked insert whose
       bucket is merged with merges paused behind it lands on its own, and
       lookups on its bucket hit), ``+test=model_traces``,
       ``model/murphi/bank_pipeline.m``
   * - R4
     - Staging buffer A writes page P for one bucket while buffer B reads P
       for another. A DRAM that serves reads first returns P without the
       first patch, the second bucket writes that copy back, the first
       bucket retires, and its delta is lost.
     - serious
     - A page read waits until every earlier write of the same page has its
       write response.
     - ``+test=merge_flush`` (DRAM model that serves reads ahead of writes,
       two buckets in one page), ``model/murphi/messages.m``
   * - R5
     - A core reset in the middle of a 128-beat page write cleared the beat
       count. The slave still expected the rest of the burst, took the next
       burst as its data, and 544 PPAs of the page were overwritten. Read
       data still outstanding was taken by new miss reads.
     - serious
     - A core reset alone does not reset the DRAM tracker. It finishes an
       open write burst with every strobe low and takes every outstanding
       response before new DRAM requests go out.
     - ``+test=reset_core`` (AXI protocol check in the DRAM model, map
       compared with the reference model after the reset)
   * - R6
     - A core reset alone cleared the pass-through registers, which have no
       ready, and stopped the clock divider. Beats were lost, and the
       register master lost or repeated handshakes.
     - serious
     - The pass-through registers have no reset. The divider and
       ``csr_phase`` reset only while both resets are low.
     - ``+test=reset_core``, ``+test=reset_csr``
   * - R7
     - A double-bit error found by a merge stopped merging, so a bank ran
       out of rows and the request port stopped for good. A page read that
       returned an error was patched and written back, and a failed write
       still retired the bucket.
     - serious
     - A merge drops an uncorrectable entry and logs it. A page whose read
       failed is not written back and is retried up to ``RETRY_LIMIT``
       times. Rows retire only on an OKAY write response.
     - ``+test=ecc``, ``+test=dram_error``
   * - R8
     - An update rewrote a row that held an uncorrectable entry from the
       decoder's output with fresh check bits, so the entry became a valid
       mapping of a different LBA.
     - serious
     - An uncorrectable entry is written back exactly as read and is never
       matched.
     - ``+test=ecc`` (two bits flipped in one entry, an update of another
       entry of the row, a lookup of the aliased LBA)
   * - R9
     - With one feed point for each bump on a 50 um grid, the drop over the
       SRAM columns (about 1.5 W/mm2, estimate) comes to about 2.5%, over
       the top's share of 2%.
     - serious
     - Each bump feeds the grid over the 16 um of M9 strap under its pad.
     - signoff ``ir`` at the top with the project's feed points: open.
       Run top-16's whole sign-off run reads 6.12% on VDD and 7.32% on
       VSS (top-14 the same; top-11: 6.08% and 7.26%), worst at the one point near the merger's centre where
       the analysis puts the merger's whole current
   * - R10
     - Event counters clocked by ``csr_clk`` missed every core event between
       its edges, so the hit counter read half the hits.
     - serious
     - The counters count on ``clk`` in the core domain and are read over
       the synchronous path.
     - ``+test=counters``
   * - R11
     - At ``RUNS`` = 5 the banks and the merger need about 89,000 um2 of a
       96,900 um2 first core, and the design has 22 macros instead of 18.
     - serious
     - The sizing rule stays. The outline is fixed at RTL freeze from the
       synthesized areas, and the macro count follows ``RUNS``.
     - first synthesis record in ``runs/`` (cells of each level against the
       estimate, and the chosen ``RUNS``)
   * - R12
     - A core reset sampled low at a single ``clk`` edge releases the front
       end at the edge at which the banks enter their reset. The front end
       sees their ports still open, and ``req_ready`` is high for one cycle.
     - minor
     - The interface requires ``rst_n`` low on at least two ``clk`` edges,
       as it does for ``csr_rst_n``. The RTL is unchanged.
     - case ``short_reset`` (two and three edges, ``req_ready`` checked
       after every edge)
   * - M1
     - A full threshold larger than what a bank could seal never started a
       merge.
     - minor
     - The threshold counts sealed rows of one bucket, and a write outside 1
       to ``RUNS`` - 1 is clamped into that range.
     - ``+test=threshold`` (writes values out of range)
   * - M2
     - A flush never ended while inserts went on.
     - minor
     - A flush covers the deltas accepted before its register write.
     - ``+test=merge_flush``
   * - M3
     - The single-port 128-bit staging SRAM takes 256 cycles per page in
       each direction, and a long burst holds up miss reads.
     - minor
     - Stated in the plan. Pages move as bursts of 16 beats, so a miss read
       waits for one short burst at most.
     - ``+test=merge_flush`` (miss reads while pages move)
   * - M4
     - The rule for killing a relocation said two different things.
     - minor
     - Reworded. A relocation that its bank has decided keeps its result.
     - ``+test=ordering``, ``model/murphi/messages.m``
   * - M5
     - The rule that a page write waits for a miss read of the same page
       was said to protect nothing.
     - minor
     - None, the rule is kept. Without it a lookup that missed could return
       a delta accepted after it, if that delta is merged while the read is
       outstanding.
     - ``+test=merge_flush``, ``model/murphi/messages.m``
   * - M6
     - A lookup held behind a relocation that waits for DRAM stops later
       requests for a DRAM round trip.
     - minor
     - None, accepted. It happens only for a lookup or relocation of an LBA
       with an earlier relocation not yet answered. The hold starts when
       that relocation is accepted, not when it misses, because the message
       model showed that a lookup let through before the miss reads DRAM
       ahead of the relocation's insert.
     - ``+test=ordering``
   * - M7
     - The latency table ended where ``rsp_valid`` rises, not where the
       response is taken.
     - minor
     - Latency counts from handshake to handshake. A hit uses 11 of the 12
       cycles.
     - ``+test=workload`` (figure ``hit_latency_cycles``)
   * - M8
     - Hold buffers on every SRAM input raise the placed cell count.
     - minor
     - Stated in the plan (up to about 4,500 buffers, estimate).
     - placement record in ``runs/``
   * - M9
     - The west-edge pins, the pass-through pins and a bank's merge pins
       need room on their edges.
     - minor
     - The arm is at least 30 um tall at its west end, the centre column at
       least 30 um wide, and each bank keeps the span of its merge pins
       free of SRAMs.
     - floorplan check in CI (pin sides, keep-outs)
   * - S1
     - A relocation decided from DRAM sends its insert while a later
       update of the same LBA is already accepted. If the insert reaches
       the bank after the update, it overwrites the host's newer PPA.
     - serious
     - The update's kill mark takes effect until the relocation's insert
       enters the crossbar. The insert and the update compete for the same
       crossbar stage, so the one that enters first also reaches the bank
       first, and the update always ends up newest.
     - ``+test=ordering``, ``+test=model_traces``,
       ``model/murphi/messages.m``
   * - S2
     - An uncorrectable entry in the newest row hides the LBA's newest
       delta, and a lookup returns an older PPA from an older row as a good
       hit.
     - serious
     - The status is ``error`` when an uncorrectable entry lies in a newer
       row than the match, or anywhere in the bucket when nothing matches.
       A relocation answered with ``error`` inserts nothing.
     - ``+test=ecc``
   * - S3
     - A flush completes without merging an update that was parked before
       the flush write, because the insert lands after the fence has sealed
       its bucket.
     - serious
     - The flush fence marks the buckets that it seals and the bucket of a
       parked or stopped insert, which has no active row to seal. Such an
       insert that lands later in a marked bucket is sealed and merged again
       before the flush completes. The front end sends the fence only after
       every earlier relocation has been answered, so inserts decided from
       DRAM are covered too.
     - ``+test=merge_flush``, ``+test=park``,
       ``+test=model_traces``, ``model/murphi/bank_pipeline.m``
   * - S4
     - One map page always returns a read error. After the last retry the
       merger stopped for good, the buckets filled, a parked insert was
       never answered and its bank stopped the request port. Only a core
       reset, which clears the journal, got out of it.
     - serious
     - After the last attempt the bucket is set aside with its fault in
       ``FAULT_LOG`` and ``STATUS.merge_fault``, and the merger goes on. An
       insert that needs a new row in a set-aside bucket, one that would be
       parked included, is answered ``error`` and inserts nothing. Lookups
       still hit its deltas. A write of ``CTRL.merge_retry`` retries the
       bucket. A parked or stopped insert is answered when it is held, so
       one held before its bucket is set aside stays held, lookups see it,
       and it is written once the bucket has been merged again. The
       message model still answers a parked insert when it is written, or
       ``error`` when its bucket is set aside.
     - ``+test=dram_error``, case ``set_aside_read`` (a page that fails
       every read: one answer for every request, the other bucket merges,
       inserts refused, lookups hit, the retry after the page heals merges
       the bucket, map compared at the end)
   * - S5
     - Lookups that miss on one page, one every 50 cycles with a DRAM
       latency of 100, always keep a miss read of the page outstanding, so
       the merge write of that page never starts and a flush never ends.
     - serious
     - A page write waits only for the miss reads of its page that are
       queued or outstanding when it becomes ready. A miss counts as queued
       from the cycle in which its bank reports it.
     - ``+test=ordering``, case ``miss_stream`` (that miss stream during a
       flush: the page write within 2,000 cycles and the flush end within
       3,000 more while the stream goes on, every lookup checked against
       the deltas accepted before it)
   * - S6
     - With both resets low the divider is held in reset. With its gate
       enable at 0 the CSR registers never see a reset edge, and with it at
       1 ``csr_clk`` runs at the core rate. Old settings and a pending
       AXI4-Lite response survive a power-on or joint reset.
     - serious
     - The divider resets with its gate enable at 0. The CSR domain stays in
       reset until two ``csr_clk`` edges after both resets are high.
     - ``+test=reset_csr``, case ``joint_reset`` (joint reset under
       traffic, a read in the first cycle after it, every register at its
       reset value, the core working with the reset settings), case
       ``power_on`` (every register at its reset value after the
       power-on), ``make four-state-reset``
   * - C1
     - A page's LBAs fall into every bucket, so one unreadable page written
       in order sets aside every bucket that holds one of its deltas, and
       every insert that needs a new row is answered ``error``.
     - minor
     - None, accepted and stated. Every request is still answered and no
       delta is lost. Carrying forward only the failed page's entries would
       rewrite rows at retire, which the frozen design does not do.
     - ``+test=dram_error``, case ``set_aside_many`` (64 LBAs of the page
       written in order, sixteen buckets set aside by one flush, inserts
       with and without an empty row, retry and map comparison)
   * - C2
     - Update U of LBA L kills relocation R and is then answered ``error``
       in a set-aside bucket. R reports ``killed``, so the FTL drops the new
       PPA and may erase the block that L still maps to.
     - serious
     - A kill stands only if the killing update inserts. Otherwise the
       relocation completes against DRAM.
     - ``+test=dram_error``, case ``kill_refused`` (a matching and a
       mismatching relocation, each followed by a refused update), case
       ``probe_alias`` (the same pair in every bank, killed while DRAM is
       read, with each probe following a lookup of a delta that has the
       same tag in another bucket). The reference model has no directed
       cases, and its scoreboard allows a kill only by an update that
       inserts.
   * - C3
     - During a joint reset ``csr_clk`` stops, so the AXI4-Lite valid and
       ready registers keep stale or unknown values, and the core can sample
       settings that are not yet reset right after the release.
     - serious
     - A core-clock register forces the AXI4-Lite valid and ready outputs
       low while the CSR domain is in reset, and after a joint reset the
       core's reset ends with the CSR domain's.
     - ``+test=reset_csr``, case ``joint_reset`` (``rvalid`` high at the
       reset, the port checked on every ``clk`` edge up to the second
       ``csr_clk`` edge after it), case ``power_on`` (``req_ready`` four
       edges later than after a core reset alone, and in every run no
       valid or ready output high before edge 4 of the release, no response
       before a request), case ``abutting_resets`` (a CSR reset that ends
       where a core reset starts, so the ready registers are set while the
       channels are closed), ``make four-state-reset`` (the same outputs,
       during the power-on and a joint reset)
   * - C4
     - A page write answered with an error was retried without limit, so its
       bucket never retired, a parked insert was never answered and a flush
       never ended.
     - serious
     - A write error costs one attempt under the same count, then the
       bucket is set aside. A flush ends when every bucket with a delta
       accepted before it is retired or set aside.
     - ``+test=dram_error``, case ``write_fault`` (a page that fails every
       write: one read and one write for each attempt, the flush ends, the
       good buckets retire, retry after the page heals)
