Microarchitecture
=================

The top ``l2p_top`` holds the front end, the crossbar, the register block,
the clock unit and the pass-through bus. Four copies of the bank partition
``l2p_bank`` (``u_bank0`` to ``u_bank3``) hold the journal, and the merger
partition ``l2p_merger`` (``u_merger``) owns the DRAM port. Every partition
port is registered inside its partition, so the top's wires get most of a
cycle.

.. list-table::
   :header-rows: 1

   * - Module
     - Instance
     - Contents
   * - ``l2p_top``
     - top
     - front end (request decode, miss table of 16, reorder buffer of 32),
       crossbar with a return buffer for each bank, register block and event
       counters, clock unit, pass-through bus
   * - ``l2p_bank``
     - ``u_bank0`` to ``u_bank3``
     - request pipeline, ordering check, ECC decode, match select, insert,
       run control for each bucket, parked insert, merge read and retire
   * - ``l2p_merger``
     - ``u_merger``
     - row intake and ECC decode, entry buffer, page control, two staging
       buffers, AXI4 master shared with the miss reads, transaction tracker
   * - ``ram_64x256``
     - ``RUNS`` in each bank
     - wrapper of ``fakeram7_64x256``
   * - ``ram_256x128``
     - 2 in the merger
     - wrapper of ``fakeram_256x128``
   * - ``clock_gate``
     - clock unit and elsewhere
     - wrapper of ``ICGx1_ASAP7_75t_R``
   * - ``ecc_encode``, ``ecc_decode``
     - banks and merger
     - (64,57) SEC-DED code

Entry format
------------

An entry is a 64-bit codeword. Its 57 data bits are ``{valid, tag[23:0],
ppa[31:0]}`` with ``ppa`` in bits 31:0, ``tag`` in bits 55:32 and ``valid``
in bit 56. ``ecc_encode`` places the data bits and seven check bits so that
the all-zero codeword decodes as the all-zero data word with no error (an
empty entry). Entry ``s`` of a row occupies row bits ``64 s + 63`` to
``64 s``. A row keeps its valid entries first, sorted by ascending tag, and
its empty entries last. An uncorrectable entry keeps its slot when the row is
rewritten, and the other entries are sorted around it.

For a request LBA ``l``, the bank is ``l[1:0]``, the bucket
``l[7:2] ^ l[15:10]`` and the tag ``l[31:8]``. The merger rebuilds the LBA
from the bank, the bucket and the tag as
``{tag, bucket ^ tag[7:2], bank}``.

Run control
-----------

For each bucket a bank keeps ``oldest`` (the oldest row in use, a run
index) and ``sealed`` (the number of sealed rows, 0 to ``RUNS``). The active
row is in run ``(oldest + sealed) mod RUNS`` while ``sealed < RUNS``. Rows
outside ``oldest`` to the active row are all zero. An insert into a full
active row seals it (``sealed + 1``) and goes into the next run's row, which
is empty. When ``sealed`` reaches ``RUNS`` there is no active row, and the
insert is parked. A bucket is full when ``sealed >= FULL_THRESHOLD``.

Each bank also keeps one set-aside mark for every bucket. The merger sets
it in all four banks when a page of the bucket has failed its last attempt,
and ``CTRL.merge_retry`` or a core reset clears every mark. A set-aside
bucket is not offered to the merger and does not hold up a flush. An insert
into it that would seal its active row or park is refused.

Hit pipeline
------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Unit
     - Stage
   * - 0
     - top, west
     - request accepted into the input register
   * - 1
     - top, west
     - decode, miss-table check and slot, bank select
   * - 2
     - top, centre
     - crossbar register
   * - 3
     - bank
     - bank port register (``xb_req_*`` sampled)
   * - 4
     - bank
     - bank input register (head of the input queue)
   * - 5
     - bank
     - ordering check and SRAM read of all runs
   * - 6
     - bank
     - SRAM data corrected and registered
   * - 7
     - bank
     - tag compare and newest-match select
   * - 8
     - bank
     - response register (``xb_rsp_*`` driven)
   * - 9
     - top, centre
     - crossbar return register
   * - 10
     - top, west
     - response queue, ``rsp_valid`` at the port
   * - 11
     - top, west
     - response taken

The bank registers its request inputs at the pins before the input queue,
because the queue's bypass and the bucket hash leave no room for the top's
wire in the same cycle. That stage uses one of the two cycles that the
architecture kept for wire stages. An insert (update, applied relocation,
relocation insert from DRAM) reads at edge 5 and writes its target run at
edge 9. A bank executes one SRAM access per cycle: a read of all runs, or a
write of one row. Merge reads and retire writes take the SRAM slot ahead of
requests.

Bank ports
----------

Every input is registered at the bank's edge and every output comes from a
register.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``xb_req_valid``
     - in
     - A request for this bank. Sent only when the crossbar holds a credit.
   * - ``xb_req_op[2:0]``
     - in
     - 0 lookup, 1 update, 2 relocation, 3 insert (a relocation that DRAM
       decided to apply), 4 flush fence (no response), 5 probe (a lookup
       for a killed relocation).
   * - ``xb_req_slot[4:0]``
     - in
     - Response slot, returned with the response.
   * - ``xb_req_lba[31:2]``
     - in
     - LBA without the bank bits.
   * - ``xb_req_ppa[31:0]``, ``xb_req_old_ppa[31:0]``
     - in
     - New PPA and expected PPA.
   * - ``xb_req_credit``
     - out
     - One pulse for each entry freed in the bank's input queue of eight.
       The crossbar starts with eight credits after a core reset.
   * - ``xb_req_open``
     - out
     - Low from reset until the bank has cleared its SRAM rows.
   * - ``xb_rsp_valid``
     - out
     - A response. The crossbar always takes it.
   * - ``xb_rsp_slot[4:0]``
     - out
     - The request's slot.
   * - ``xb_rsp_status[2:0]``
     - out
     - 0 hit, 1 miss (no delta, no uncorrectable entry in the way: the front
       end reads DRAM), 2 done, 3 applied, 4 rejected, 5 error (also an
       update or applied relocation refused in a set-aside bucket). An
       insert or probe is answered with 6 (insert written, or no delta
       found) or 7 (insert refused, or a delta found), and its slot field
       then carries only bit 4, set when 7 stands for an error.
   * - ``xb_rsp_ppa[31:0]``
     - out
     - PPA for hit, applied and rejected.
   * - ``mg_full_valid``, ``mg_full_bucket[5:0]``
     - out
     - A bucket that needs a merge: full, or sealed by a flush, and not set
       aside. The bank offers the bucket of its stopped insert first, then
       that of its parked insert, then the others in turn. It does not
       offer the bucket of its last merge read until a retire or set-aside
       mark of that bucket arrives.
   * - ``mg_read_valid``, ``mg_read_bucket[5:0]``
     - in
     - One pulse asks for the sealed rows of a bucket that this bank holds
       at that moment.
   * - ``mg_row_valid``, ``mg_row_last``, ``mg_row_empty``, ``mg_row_run[2:0]``, ``mg_row_data[255:0]``
     - out
     - The answer: the sealed rows, oldest first, one per cycle, as stored
       (not corrected), with their run index. The last has ``mg_row_last``.
       With no sealed row the answer is one beat with ``mg_row_last`` and
       ``mg_row_empty`` high. The merger always takes a beat.
   * - ``mg_retire_valid``, ``mg_retire_bucket[5:0]``, ``mg_retire_count[2:0]``
     - in
     - Clears the ``count`` oldest rows of the bucket (writes them to zero)
       and moves ``oldest`` past them. ``count`` is the number of rows the
       merger read; rows sealed since then stay. A count of 0 does nothing.
   * - ``mg_retire_aside``
     - in
     - With ``mg_retire_valid``, sets the bucket aside instead of retiring
       it, and ``count`` is ignored.
   * - ``cfg_full_threshold[2:0]``
     - in
     - Already clamped to 1 to ``RUNS`` - 1.
   * - ``cfg_aside_clear``
     - in
     - One pulse clears every set-aside mark.
   * - ``cfg_inject_valid``, ``cfg_inject_flip[1:0]``, ``cfg_inject_bit0[5:0]``, ``cfg_inject_bit1[5:0]``
     - in
     - One pulse arms an injection for the next entry that an insert
       writes. ``flip[0]`` inverts codeword bit ``bit0``, ``flip[1]`` bit
       ``bit1``.
   * - ``evt_inject_done``
     - out
     - One pulse when the armed injection was written.
   * - ``evt_ecc_corrected[4:0]``
     - out
     - Number of entries corrected by this cycle's read.
   * - ``evt_park``
     - out
     - One pulse when an insert is parked.
   * - ``evt_flush_done``
     - out
     - One pulse when a flush fence has passed and every bucket that it
       sealed, and every insert that was parked or stopped ahead of it, has
       been merged and retired or lies in a set-aside bucket.
   * - ``evt_aside``
     - out
     - Level: at least one bucket is set aside.
   * - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, in, in, out
     - Scan. The chains are stitched after synthesis. In the RTL
       ``scan_out`` is tied low.

A flush fence seals every non-empty active row of the bank once every
earlier request has passed its write stage. It marks every bucket that it
seals and the bucket of a parked or stopped insert. A parked insert that is
written later into a marked bucket is sealed after it is written, and the
bucket is merged again. A seal and a retire change a bucket's ``sealed``
count by increments, so a seal in flight is never lost to a retire. A merge
read of a bucket waits behind a retire of the same bucket. Merge reads and
retires go ahead of request reads, but not ahead of an insert's write at
edge 9.

Set-aside buckets in the bank
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ordering check reads the set-aside mark of the head's bucket, and that
value travels with the request to edge 8. An insert whose plan at edge 7
seals the active row or parks, in a bucket that was marked at the check, is
refused there: it writes no row, leaves run control alone and answers
``error`` (or 7 for an insert from the front end). An insert that fits the
active row is written as usual.

A parked or stopped insert has already been answered ``done``, so it stays
held when its bucket is set aside. It can land only after the bucket has
been merged again, so the bank stops waiting for it:

* A request on that bucket passes the ordering check instead of waiting
  for the parked insert. At edge 6 its tag is compared with both held
  inserts, and a match is taken as the newest delta, with no error.
* A stopped insert of a set-aside bucket no longer stops the bank or the
  flush fence. A fence that passes it marks it as it marks a parked
  insert, so its row is sealed when it is written.
* While both held registers are taken, an insert whose bucket has
  ``RUNS`` - 1 or more sealed rows and is not set aside waits at the check,
  because no register is left for it. It goes on once its bucket is merged
  or set aside.
* A flush counts a set-aside bucket and a held insert of one as done.

A probe (op 5) reads like a lookup and answers 7 when it finds a delta of
the LBA or an uncorrectable entry in the way, and 6 otherwise.

Merger ports
------------

``bankN_*`` connect to ``mg_*`` of bank N with the same meaning.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``tracker_rst_n``
     - in
     - Reset of the DRAM transaction tracker and skid buffers, low only
       while both resets are low. ``rst_n`` resets everything else.
   * - ``miss_req_valid``, ``miss_req_id[3:0]``, ``miss_req_lba[31:0]``
     - in
     - A miss read for miss-table entry ``id``. No back-pressure: the
       merger queues up to 16, one for each entry.
   * - ``miss_rsp_valid``, ``miss_rsp_id[3:0]``, ``miss_rsp_ppa[31:0]``, ``miss_rsp_error``
     - out
     - Its answer. The front end always takes it.
   * - ``dram_*``
     - 
     - The AXI4 master of :doc:`interface`.
   * - ``cfg_map_base[39:12]``, ``cfg_retry_limit[3:0]``, ``cfg_merge_pause``
     - in
     - Settings.
   * - ``evt_busy``
     - out
     - A bucket merge is in progress.
   * - ``evt_bucket_merged``, ``evt_page_written``, ``evt_dram_error``
     - out
     - Pulses: a bucket was retired in all banks, a page write got OKAY, a
       DRAM response carried an error.
   * - ``evt_entry_dropped``, ``evt_drop_location[13:0]``
     - out
     - Pulse for each uncorrectable entry dropped, with
       ``{slot[1:0], 1'b0, run[2:0], bucket[5:0], bank[1:0]}`` in the
       layout of ``ECC_DROP_LOG``.
   * - ``evt_fault``, ``evt_fault_page[21:0]``, ``evt_fault_bucket[5:0]``
     - out
     - Pulse for each bucket set aside, with the page that failed
       ``RETRY_LIMIT`` + 1 times.
   * - ``scan_en``, ``test_mode``, ``scan_in[11:0]``, ``scan_out[11:0]``
     - in, in, in, out
     - Scan.

Ordering inside the merger
~~~~~~~~~~~~~~~~~~~~~~~~~~

The merger's entry ring holds one bucket at a time. The merger reads the
bucket's rows from all four banks into the ring, drops empty and
uncorrectable entries, and keeps the others in arrival order for each bank,
which is oldest first. It then takes the page of the first unfinished entry
into one of its two page slots. The slot reads the page into its staging
buffer, patches every entry of that page in order in a pass over the
entries, and writes the page back. While one buffer drains, the other
fills. When every page of a bucket has an OKAY write response, the merger
retires the rows it read in every bank.

The ring is needed only until the last pass of its bucket is over. The
bucket then moves to the waiting place, where it stays until the writes of
its last pages have their responses, and the ring reads the next bucket in
the meantime. At most one bucket waits. Each bank port carries its read and
its retire with bucket numbers of their own, so the retire of the waiting
bucket goes out while the ring's bucket is being read or merged. Every page
in a slot, tracker or retry register carries a one-bit tag of its bucket,
and the tag decides which bucket a finished write, a failure or a retry
belongs to. The ring's bucket moves to the waiting place once the scan is
idle, no next page is held, and no page of the bucket is filling, waiting
for its pass, in its pass or in a retry register. A failed or dropped
bucket (see below) moves with its next pages untaken. The waiting bucket
leaves once no buffer, tracker or retry register holds a page of it.

The scan holds the next two pages to take, which are the pages of the first
unfinished entries that no buffer holds for the ring's bucket, so a slot
that becomes free does not wait for the next pass. A pass visits only the
kept entries that are not yet patched, because no other entry can belong to
a page read for the first time. The pass of a page that is read again
visits every kept entry.

The sweep also keeps a 6-bit hint of each entry's page, which is page bits
5:0 XOR page bits 11:6. While both next pages are held, a pass skips the
entries whose hint differs from that of its own page, because none of them
can be patched and no further next page is wanted. A pass that starts while
both are held cannot be the last one of the bucket, since each held page is
passed later. The last pass therefore visits every unfinished entry, and the
bucket's last pass is over only after it has found none that no buffer
holds.

At the start of a pass the scan marks the entries that it will visit and
that carry the hint of its page. Once every marked entry has been issued and
none of them waits for its patch, the pass is reported done and the slot
goes to ``PATCHED``. The ring goes on turning back to its first row, and the
next pass, the next sweep and the move of the bucket to the waiting place
wait for it. Entries staged after the report never patch, because the slot
may already drain.

A page write is owned by the slot's write tracker from the start of its
drain. Once the drain ends, the buffer is free and the slot takes its next
page at once, because a failed write reads the page again. The tracker
counts the eight write responses of the page, which reach it by their AXI
ID and in order. The slot starts the drain of its next page only when the
tracker is free, so each slot has at most one page write outstanding. A
page whose write failed with attempts left moves to the slot's retry
register, which frees the tracker. The slot takes no other page while its
retry register is full, and it takes the page from there as soon as it is
idle and the ring holds the page's bucket.

AXI does not order a read after a write with another ID, so a page is not
taken while either tracker waits for a write of the same page, nor while
either buffer holds it for the waiting bucket. Two buckets can hold entries
of one page, so the ring's bucket can find a page that the waiting bucket
still writes, and the page is taken once that write has its responses. The
tracker and buffer pages are compared with the next page, and the compare
is registered, so a take waits at least one cycle after a new next page
appears. A page from a retry register waits in the same way while the other
slot's buffer or tracker holds it.

.. list-table::
   :header-rows: 1

   * - Slot state
     - Function
   * - ``IDLE``
     - No page in the buffer. The tracker or the retry register can still
       hold one.
   * - ``FILL``
     - Eight read bursts of the page fill the buffer, two 128-bit words a
       beat. A failed read with attempts left starts the fill again.
   * - ``FILLED``, ``PASS``
     - The page waits for the scan, then the pass patches it.
   * - ``PATCHED``
     - The page waits for its tracker to be free and for the write port,
       then for the miss reads that its check captured.
   * - ``DRAIN``
     - The buffer is read out as eight write bursts. The slot returns to
       ``IDLE`` when the last beat has been handed to the AXI port.

Within a bucket a slot spends about 264 cycles filling, 7 to 25 cycles on
the pass and 257 cycles draining, and the two slots overlap the fill of one
with the drain of the other. A page is then written about every 270 cycles,
as long as DRAM answers a write within about 300 cycles.

Both slots fill at once mainly at the start of a bucket. The slot whose fill
started first then leads, and the other holds its read bursts until the
last eight beats of the leader are due. The leader's fill therefore ends
first in whatever order DRAM returns the two pages' data, and the read data
channel stays busy while DRAM answers a read within about 10 cycles.

The next bucket is read once the last pass of the ring's bucket is over and
a bank offers another bucket. A bank does not offer the bucket of its last
merge read until that bucket's retire arrives, so the change costs a few
tens of cycles whenever another bucket is full. With DRAM answering after
four cycles a page is written about every 272 cycles, whether the pages of a
bucket are consecutive or spread and in any order of the read data, and
about every 271 cycles with random updates and the journal full.

The request port stops while a bank's stopped insert waits for its bucket
(Interface, Requests that meet). Each bank therefore offers the
bucket of its stopped insert ahead of its other full buckets, and then the
bucket of its parked insert, so the merger takes the bucket that holds up
the port within a few buckets.

A bank's offer register sees a retire or set-aside mark up to seven cycles
after the merger sends it. The merger therefore passes over an offer of the
waiting bucket, and for those seven cycles an offer of the bucket that
left, since a bucket read again too early would only find its rows empty.
The ring's bucket moves to the waiting place only after the seven cycles,
because the compare uses the waiting place's bucket number.

The write port serves one slot at a time, chosen in turns. The choice stays
on a slot whose page is in its pass or patched, so its drain starts in the
cycle after the pass is reported. It moves to the other slot when that
slot's page is patched, and alternates every three cycles while neither
slot wants it.

A patched page is checked against the miss reads once the write port is
free and the slot is chosen, which is the moment its write becomes ready.
That check takes a mask of the miss reads of the page that are queued or
outstanding, and the write waits until every read in the mask has
returned. Miss reads that arrive later are not waited for. They are either
of an LBA without a delta, whose value the write does not change, or of an
LBA whose delta is not yet retired and therefore hits. Each staging buffer
keeps its own mask, so a page that waits does not hold up the other one.

A failed page read or write costs the page one attempt, and the page is
read, patched and written again. After ``RETRY_LIMIT`` + 1 attempts the
bucket is marked failed. A page that has already made more attempts than a
lowered ``RETRY_LIMIT`` allows fails at its next failed attempt. Once the
bucket is marked failed, no further page of it is taken, its pages are
cleared from the retry registers, no failed attempt of it is repeated, and
its pages already started finish. When it leaves the waiting place, the merger
sends ``mg_retire_aside`` with ``mg_retire_valid`` to every bank instead of
the retire, and ``evt_fault`` names that bucket and its failed page. Each
bucket tag keeps its own mark, so a failure of one bucket does not stop the
other.

A page of the waiting bucket whose write fails with attempts left needs the
bucket's entries again. Once the ring's bucket has no page left in its
pass, the two buckets change places. The waiting bucket is read again into
the ring, with only as many rows from each bank as its first read took, and
the ring's bucket waits. The sweep of a bucket read again finds no next
page and drops no entry a second time, so only the pages from the retry
registers are read, patched and written. Because a slot with a full retry
register takes no other page, the ring's bucket could otherwise wait for
slots that never free. It is therefore dropped as soon as the waiting
bucket has a page to write again. A dropped bucket takes no further page
and repeats no failed attempt, its pages already started finish, and it
leaves the waiting place without a retire, so the banks offer it again and
it is merged anew. A page of it that fails its last attempt still sets it
aside.

Front end
---------

The miss table has 16 entries. Every lookup and relocation takes one at
acceptance and frees it when its bank answers anything but ``miss``. After a
``miss`` the entry issues a miss read. A lookup then answers ``map`` (or
``error``). A relocation compares the DRAM PPA with ``old_ppa``: on a match
it sends an insert (op 3) to its bank through the crossbar, and answers
``applied`` when the bank writes it or ``error`` when the bank refuses it.
Otherwise it answers ``rejected`` (or ``error``). The entry is freed when
the answer leaves the miss table.

An update marks every relocation entry of the same LBA killed, up to the
cycle in which that relocation's insert enters the crossbar. The insert and
a later update of the same LBA compete for the same crossbar stage, so
whichever enters first also reaches the bank first. A killed relocation does
not decide yet. When its bank reports ``miss``, when its DRAM read returns,
or when its insert waits for the crossbar, it sends a probe (op 5) instead.
The front end also watches the bank answer of the killing update, by its
response slot, and the probe is staged only after that answer has come.
Otherwise the probe, which has priority at the crossbar, could overtake an
update that still waits in the decode register for its bank. The kill
stands, and the relocation answers ``killed``, when the killing update was
answered ``done`` or when the probe finds a delta of the LBA. The answer is
needed because a delta that was merged and retired before the probe is
found only in DRAM, where the probe cannot see it. Otherwise every killing
update was refused, so the relocation reads DRAM again and goes on as if it
had not been killed. Only one killing update is watched at a time, and a
further update that would kill a relocation is held in the input register
until the watched one is answered. An update that kills the relocation in
the cycle in which the probe enters the crossbar leaves the mark set, and a
further probe follows. The relocation holds later lookups and relocations
of its LBA until it is decided or its insert is sent.

Only one insert or probe is in flight at a time, from its entry into the
crossbar until the bank answers with status 6 or 7, so the answer needs no
entry number.

The front end sends a flush fence only after every relocation accepted
before the flush has been answered and its insert sent, so the fence
follows those inserts into the banks. A miss read reaches the merger's queue
within 20 cycles of the bank's ``miss`` answer (16 of them when every entry
waits to issue its read), while a merge spends at least 256 cycles reading
a page before it can write it. A later delta of the LBA is inserted only
after the ``miss``, and merged only after it is inserted. That margin is
what lets a page write count a miss as queued from the cycle of its bank's
answer while checking only the miss reads in the merger.

A lookup or relocation whose LBA matches a relocation in the miss table is
held in the decode stage until that entry is freed.

Clock unit and resets
---------------------

The clock unit divides ``clk`` by two with one register, ``phase``, which
enables the clock gate ``u_csr_gate`` in every second cycle and drives
``csr_phase``. Each reset pin is registered before use, ``rst_n`` on
``clk`` and ``csr_rst_n`` on ``csr_clk``. A joint reset is seen when both
registered copies are low. It holds ``phase`` at 0, so the gate stays
closed and ``csr_clk`` has no edges until the registered ``rst_n`` is high
again. The divider cannot see ``csr_rst_n`` rise while it is stopped.

.. list-table::
   :header-rows: 1

   * - Signal
     - Kind
     - Function
   * - ``rst_sample_n``
     - register on ``clk``
     - ``rst_n`` from the pin
   * - ``csr_rst_sample_n``
     - register on ``csr_clk``
     - ``csr_rst_n`` from the pin
   * - ``phase``
     - register on ``clk``
     - divider, gate enable and ``csr_phase``, held at 0 in a joint reset
   * - ``joint_hold_first``
     - register on ``clk``
     - set in a joint reset, cleared at the first ``csr_clk`` edge after it
   * - ``joint_hold``
     - register on ``clk``
     - set in a joint reset, cleared at the second ``csr_clk`` edge after it
   * - ``core_rst_n``
     - output
     - reset of the core domain, low while ``rst_sample_n`` is low or
       ``joint_hold`` is set
   * - ``csr_domain_rst_n``
     - output
     - reset of the register fields other than ``MAP_BASE`` and
       ``merge_pause``, low while ``csr_rst_sample_n`` is low or
       ``joint_hold`` is set
   * - ``joint_rst_n``
     - output
     - reset of ``MAP_BASE`` and ``merge_pause``, low while ``joint_hold``
       is set, so a CSR reset alone keeps them
   * - ``csr_channel_rst_n``
     - output
     - reset of the AXI4-Lite handshake registers, low while the
       ``csr_rst_n`` pin is low or ``joint_hold_first`` is set
   * - ``csr_channels_closed``
     - output
     - ``joint_hold``, which forces every AXI4-Lite valid and ready output
       low
   * - ``tracker_rst_n``
     - output
     - reset of the merger's DRAM tracker, low while a joint reset is seen

The register slave gets no clock during a joint reset, so its registers
keep stale values, or unknown ones after power-on. The two hold registers
keep both domains in reset up to the second ``csr_clk`` edge after the
joint reset ends, so every register field is reset on two real edges and
the core never runs on a setting that has not been reset. The handshake
registers take their reset one edge ahead of the fields, as in a CSR reset
alone, so ``joint_hold_first`` gates theirs, and they open at the same
second edge. Until then the register slave ANDs its valid and ready outputs
with the inverse of ``csr_channels_closed``, after their registers. A reset
of one domain alone never sets the hold registers.

``joint_hold`` is a ``clk`` register with a path to ports that are timed
against ``csr_clk``. It is set at the edge that forces ``phase`` to 0 and
cleared at a ``csr_clk`` edge, after which ``phase`` is 0 as well, so it
changes only at an edge after which ``csr_phase`` is low. The register
master therefore sees a change no sooner than the ``csr_clk`` edge two
``clk`` cycles later, and the functional constraints give these paths two
``clk`` cycles. Without that multicycle path the synthesized netlist misses
setup on them by about 140 ps at the slow corner, with ideal clocks. Note
that synthesis names the register after its output net,
``csr_channels_closed``, so timing reports show it under that name.

The hold registers are ordinary ``clk`` flops with synchronous logic, so
they shift on ``clk`` like every other flop of the top, and ``test_mode``
still has no load.
