Interface
=========

Zizania-L2P answers logical-to-physical map requests for one FTL core
cluster. You send it a request on the 128-bit request port, and it returns
exactly one 64-bit response with the same tag. It keeps recent map changes
(deltas) in an on-chip journal and merges them into the map in DRAM over its
AXI4 master. A 32-bit register slave on AXI4-Lite at half the core clock
holds the settings, status and event counters.

Everything on this page can be observed at the ports of ``l2p_top``. The
internal partitions are described in :doc:`microarchitecture`.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 900 MHz (1.111 ns). Every port except ``csr_*`` is
       sampled and driven on its rising edge.
   * - ``rst_n``
     - in
     - Core reset, synchronous, active low.
   * - ``csr_rst_n``
     - in
     - CSR reset, synchronous to ``csr_clk``, active low.
   * - ``csr_phase``
     - out
     - High in the core cycle that ends with a rising edge of ``csr_clk``.

``csr_clk`` is not a port. It is ``clk`` divided by two inside the block, and
its rising edges fall on every second rising edge of ``clk``. The register
master must sample and drive the ``csr_*`` ports on the ``clk`` edges at the
end of the cycles in which ``csr_phase`` is high. In every other ``clk`` edge
the ``csr_*`` inputs are ignored and the outputs hold their value.
``csr_rst_n`` must be held for at least two core cycles.

Reset behaviour
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Event
     - Effect
   * - ``rst_n`` low, ``csr_rst_n`` high
     - Every request in flight is dropped without a response. The journal is
       cleared: after ``rst_n`` rises every bank writes zero to all of its
       rows, which takes 64 cycles, and ``req_ready`` stays low until all
       banks are done (``STATUS.init_busy``). The event counters and the
       core status bits are cleared. The DRAM port keeps running: every open
       write burst (up to three) is finished with every ``dram_wstrb`` bit
       low, every outstanding read and write response is taken, and new
       DRAM requests wait until nothing is outstanding. ``csr_clk``,
       ``csr_phase``, the pass-through bus and the register slave keep
       running. Register settings keep their values.
   * - ``csr_rst_n`` low, ``rst_n`` high
     - Every register setting except ``MAP_BASE_LO``, ``MAP_BASE_HI`` and
       ``CTRL.merge_pause`` returns to its reset value. These three keep
       their values, so a merge in progress and miss reads keep using the
       map at ``MAP_BASE``, and a pause set by firmware stays set.
       ``STATUS``, ``ECC_DROP_LOG`` and ``FAULT_LOG`` keep their values,
       since they belong to the core, and an armed injection stays armed,
       with the bits written before the reset, until its write
       (``STATUS.inject_armed``). The AXI4-Lite channels accept nothing
       (every ``csr_*ready`` and ``csr_*valid`` output low), and a register
       access in flight is dropped. Requests, merges and the counters go
       on, with the other settings at their reset values from the next
       cycle.
   * - both low
     - Both of the above, except that every register setting returns to
       its reset value, ``MAP_BASE_LO``, ``MAP_BASE_HI`` and
       ``CTRL.merge_pause`` included. The clock divider, ``csr_phase`` and
       the DRAM transaction tracker are reset only in this case. Once both
       resets are sampled low, the divider stops with its clock gate
       closed, so ``csr_clk`` has no further edges and ``csr_phase`` stays
       low. Every ``csr_*ready`` and ``csr_*valid`` output is held low.

``rst_n`` must be sampled low on at least two ``clk`` edges. After a
shorter pulse the front end leaves its reset at the edge at which the banks
enter theirs, and ``req_ready`` can be high for one cycle before the banks
close their ports.

``rst_n`` is registered at its pin and again at the pins of each partition.
Counting the first ``clk`` edge that samples ``rst_n`` low as edge 0, the
front end is reset at edge 1 (``req_ready`` and ``rsp_valid`` are low after
it) and the banks and the merger at edge 2. The reset ends at the same
counts after the edge that samples ``rst_n`` high. A DRAM transfer issued
up to the edge at which the merger enters reset belongs to the time before
the reset: a write burst whose address has been issued by then is open at
the reset, and every beat that it sends after that edge carries no strobes.

A joint reset ends with ``rst_n``. Because ``csr_rst_n`` is sampled on
``csr_clk``, it is seen again only after the divider restarts, so a rise of
``csr_rst_n`` while ``rst_n`` is still low takes effect when ``rst_n`` rises.
Counting from the ``clk`` edge that samples ``rst_n`` high, ``csr_phase`` is
high in the cycle after the next edge, and ``csr_clk`` rises at edges 2 and
4. Both domains stay in reset up to and including edge 4, so the registers
are reset on two ``csr_clk`` edges and the core never runs on a setting that
has not been reset. The core reset then ends as above, four edges later
than after a core reset alone, and the AXI4-Lite ready outputs rise at edge
4 if ``csr_rst_n`` is high at that edge. Otherwise the register slave stays
in reset as for a CSR reset alone.

A request can be accepted in the first cycle in which ``req_ready`` is high
after a core reset. After a CSR reset alone, the ready outputs rise on the
first ``csr_clk`` edge that samples ``csr_rst_n`` high, and a register access
can be accepted on the next one. After a joint reset, an access can be
accepted from the third ``csr_clk`` edge after ``rst_n`` is sampled high.

Request port
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``req_valid``
     - in
     - A request is offered.
   * - ``req_ready``
     - out
     - The block can accept a request. It does not depend on ``req_valid``
       or ``req_data``.
   * - ``req_data[127:0]``
     - in
     - The request word.

A request is accepted on a rising edge of ``clk`` at which both
``req_valid`` and ``req_ready`` are high. ``req_ready`` is high only when a
response slot and a miss-table entry are free, no accepted request is held
behind an earlier relocation of its LBA (see Requests that meet), the
journal is not being cleared, and no accepted request waits for a bank
whose queue is full. Both waits are found after acceptance, so one more
request can be accepted at the edge after a held request, and up to two
behind a request that waits for a full queue.

.. list-table:: Request word
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 2:0
     - ``op``
     - 1 lookup, 2 update, 3 relocation. Any other value is answered with
       ``error``.
   * - 7:3
     - reserved
     - Ignored.
   * - 15:8
     - ``tag``
     - Returned in the response.
   * - 31:16
     - reserved
     - Ignored.
   * - 63:32
     - ``lba``
     - Logical block address of a 4 KiB block.
   * - 95:64
     - ``ppa``
     - New physical page address (update and relocation).
   * - 127:96
     - ``old_ppa``
     - Expected current physical page address (relocation).

Response port
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``rsp_valid``
     - out
     - A response is offered. It stays high, with ``rsp_data`` unchanged,
       until it is taken.
   * - ``rsp_ready``
     - in
     - The host takes the response.
   * - ``rsp_data[63:0]``
     - out
     - The response word.

.. list-table:: Response word
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 2:0
     - ``status``
     - 1 ``hit``, 2 ``map``, 3 ``done``, 4 ``applied``, 5 ``rejected``,
       6 ``killed``, 7 ``error``. The value 0 is never sent.
   * - 7:3
     - zero
     -
   * - 15:8
     - ``tag``
     - The request's tag.
   * - 31:16
     - zero
     -
   * - 63:32
     - ``ppa``
     - ``hit`` and ``map``: the current PPA. ``applied``: the new PPA.
       ``rejected``: the current PPA that failed the compare. Otherwise 0.

Operations
----------

.. list-table::
   :header-rows: 1

   * - Operation
     - Result
     - Status
   * - lookup
     - The newest delta of the LBA, else the PPA read from the DRAM map.
     - ``hit`` or ``map``
   * - update
     - The LBA is mapped to ``ppa``.
     - ``done``
   * - relocation
     - If the current PPA (newest delta, else DRAM) equals ``old_ppa``, the
       LBA is mapped to ``ppa``. Otherwise nothing changes.
     - ``applied``, ``rejected`` or ``killed``

The status is ``error`` for an unknown operation, for a DRAM read that
returns an error response, and, for a lookup or relocation, when an
uncorrectable journal entry could be the newest delta of the LBA. That is
the case when the entry lies in a newer row of the LBA's bucket than the
newest match, or anywhere in the bucket when nothing matches. An update or
relocation is also answered ``error`` when its insert would need a new row
in a bucket that is set aside (see Journal and merges). A request answered
with ``error`` changes nothing.

A lookup that hits returns eleven clock edges after it was accepted, counting
the edge that takes the response with ``rsp_ready`` high, in every bank
(``hit_latency_cycles``). With lookups that hit and LBAs spread over the four
banks the port accepts one request per cycle. An update or relocation
occupies its bank for two SRAM slots.

Response order
~~~~~~~~~~~~~~

Responses that were decided in the journal (``hit``, ``done``, ``applied``,
``rejected``, and ``error`` for an unknown operation or an uncorrectable
entry) leave in acceptance order. A response that waited for DRAM (``map``,
``applied``, ``rejected``, ``killed`` or ``error`` after a DRAM read) can
leave before responses of requests accepted earlier or later. The tag
identifies it. The block holds up to 32 requests between acceptance and
response, and up to 16 lookups and relocations.

Requests that meet
------------------

The journal is split into four banks by ``lba[1:0]``. A bank is split into
64 buckets by ``lba[7:2] ^ lba[15:10]``. The table gives the outcome
wherever two requests or a request and a merge meet on one resource.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two requests on one LBA, both decided in the journal
     - Executed in acceptance order. A lookup returns the PPA of the last
       update or applied relocation accepted before it.
   * - Requests on one bucket, different LBAs
     - Executed in acceptance order. A request waits in its bank while an
       earlier insert or retire of its bucket is in flight.
   * - Requests on different buckets or banks
     - The order of execution is free. Responses still leave in acceptance
       order unless they waited for DRAM.
   * - Lookup or relocation of an LBA with an earlier relocation not yet
       answered
     - The later request is accepted and then held in the front end, with
       ``req_ready`` low for the requests behind it, until the earlier
       relocation has been decided and its insert, if any, has been sent
       to its bank. It then sees the relocation's result.
   * - Update of an LBA with an earlier relocation that misses the journal
     - The relocation is answered ``killed`` and inserts nothing if the
       update inserts. Its answer waits until the update has passed its
       bank. If its insert entered the crossbar before the update did, it
       is ``applied`` instead, and the update, which follows it into the
       bank, wins. Either way the update's PPA is the final mapping. While
       the bank answer of an earlier update that killed a relocation (of
       any LBA) is awaited, the update is held in the front end, with
       ``req_ready`` low for the requests behind it.
   * - Update answered ``error`` of an LBA with an earlier relocation that
       misses the journal
     - The kill does not stand. The relocation reads DRAM again and is
       answered as if the update had not come (``applied``, ``rejected`` or
       ``error``). If the same relocation was also killed by an earlier
       update that inserted, it is ``killed``.
   * - Update of an LBA with an earlier relocation that the journal decides
     - The relocation keeps its result, and the update follows it.
   * - Lookup that misses while a merge writes the same map page
     - The lookup's DRAM read is ordered with the page write, so it returns
       either the value before the merge or a value written by a delta
       accepted before the lookup, never a later one. The write waits only
       for the miss reads of its page that were in flight when it was
       first ready, so steady misses to the page cannot hold it.
   * - Deltas of one LBA in several rows
     - A merge applies them oldest first, so DRAM receives the newest.
   * - Two buckets with entries in one map page
     - Their merges read and write the page one after the other.
   * - Full response queue or miss table
     - ``req_ready`` is low. No response is dropped.
   * - ``rsp_ready`` low
     - Responses wait. When the queue is full, ``req_ready`` falls.
   * - Bucket with no empty row
     - One insert per bank is parked and answered ``done`` (``applied`` for
       a relocation), and requests on other buckets go on. A request on the
       parked bucket, an insert included, waits unanswered until the parked
       insert has been written. An insert into another bucket without an
       empty row is stopped. It is answered at once, as a parked insert
       is, and held until a merge frees a row of its bucket. Either stops the
       bank's requests. The request port stops too once a request for that
       bank finds its queue full (see Request port).
   * - Insert that needs a new row in a set-aside bucket
     - Answered ``error``, nothing is inserted, and the bank does not stop.
       An insert that fits the bucket's active row (an overwrite or a free
       slot) is written as usual. Lookups still hit the bucket's deltas.
   * - Insert held (parked or stopped) when its bucket is set aside
     - It stays held and keeps the answer that it was given when it was
       held. Requests on the bucket no longer wait for it and see its PPA
       as the newest delta of its LBA, and a stopped insert no longer stops
       the bank. While both held
       inserts of a bank belong to set-aside buckets, an insert whose
       bucket has ``RUNS`` - 1 or more sealed rows waits until that bucket
       is merged or set aside. A held insert is written once its bucket
       has been merged again.

Journal and merges
------------------

Each bank holds ``RUNS`` rows for every bucket, each with four entries,
so a bank holds up to ``RUNS`` x 256 deltas. ``RUNS`` is set at the first
synthesis from the bank's cell count and can be read from the ``ID``
register. Every bucket has its own active row, and a full active
row is sealed. When a bucket has ``FULL_THRESHOLD`` sealed rows in any bank,
the merger reads that bucket's sealed rows from all four banks, patches every
affected 4 KiB map page in DRAM (the page of LBA ``l`` holds the PPAs of
LBAs ``l & ~0x3FF`` to ``l | 0x3FF``), and then clears the rows. A DRAM
page holds the PPA of LBA ``l`` at byte address ``MAP_BASE + 4 * l``, little
endian.

A flush (``CTRL.flush``) seals every non-empty active row and merges every
bucket. It also covers every update and every relocation accepted before the
register write that started it, including a parked or stopped insert and a
relocation that is decided from DRAM after the write. ``STATUS.flush_busy`` stays
high until each of them is in DRAM with an OKAY write response or lies in a
bucket that is set aside. Updates accepted after the write may or may not be
included. A flush waits while ``CTRL.merge_pause`` is set.

A single-bit error in an entry is corrected and counted, and the entry is
rewritten with fresh check bits when its row is next written. An
uncorrectable entry is never matched. It is written back exactly as read when
its row is rewritten, and a merge drops it and logs its location in
``ECC_DROP_LOG`` and ``STATUS.ecc_drop``.

Merge faults
~~~~~~~~~~~~

A page read that returns an error response is not written back, and a page
write with an error response does not count. Either failure costs the page
one attempt (read, patch, write), and the page gets ``RETRY_LIMIT`` + 1
attempts. After the last one the bucket is set aside. The pages of the
bucket that were already started still finish, the bucket is not retired,
and the merger goes on with other buckets. ``STATUS.merge_fault`` is set,
``FAULT_LOG`` takes the page and the bucket, and ``STATUS.set_aside`` is
high while any bucket is set aside.

A set-aside bucket keeps its deltas, and lookups still hit them. An insert
that needs a new row in it (an update, an applied relocation, or an insert
that would be parked) is answered ``error`` and inserts nothing. Note that a
map page holds LBAs of every bucket, so one unreadable page can set aside
every bucket that holds one of its deltas. Every request is still answered
and no delta is lost.

Once the DRAM page is repaired, write ``CTRL.merge_retry``. It clears every
set-aside mark, and the buckets are merged again as soon as the merger
reaches them. To find out whether they all reached DRAM, clear
``STATUS.merge_fault``, write ``CTRL.merge_retry`` and then ``CTRL.flush``,
wait for ``STATUS.flush_busy`` to fall, and read ``STATUS.merge_fault`` and
``STATUS.set_aside``. A core reset also clears the marks, together with the
journal.

DRAM port
---------

The DRAM port is an AXI4 master with a 256-bit data bus and a 40-bit
address, on ``clk``. Only the signals in the table are present. Tie
``AxLOCK``, ``AxCACHE``, ``AxPROT`` and ``AxQOS`` at the slave to their
values that suit the memory system.

.. list-table::
   :header-rows: 1

   * - Transfer
     - ID
     - Length
     - Address
   * - miss read (one PPA)
     - ``{0, entry}``, entry 0 to 15
     - 1 beat
     - ``MAP_BASE + 4 * lba``, rounded down to 32 bytes
   * - page read
     - ``{1, 000, buffer}``
     - 16 beats, 8 bursts a page
     - page address plus 512 bytes per burst
   * - page write
     - ``{1, 000, buffer}``
     - 16 beats, 8 bursts a page, every strobe high
     - as page read

Every burst has ``AxSIZE`` 5 (32 bytes) and ``AxBURST`` INCR. Up to 16 miss
reads can be outstanding, and for each of the two page IDs one page read and
one page write. Read data of different IDs may
return in any order. A page write is not started while a miss read of the
same page is outstanding that was queued or outstanding when the write was
first ready, and a page read is not started while a write of the same page
waits for its response. Outside a joint reset the block always accepts
write responses. It takes read data of any ID at one beat every two cycles
at most, because a staging buffer takes 128 bits a cycle, so
``dram_rready`` is low in the cycle after each beat that it takes. Page
write data is likewise offered at one beat every two cycles.

Register slave
--------------

The AXI4-Lite slave has 12 address bits and 32 data bits, on ``csr_clk``.
Byte strobes are honoured. Every access is answered OKAY. Reads of
unmapped addresses return 0, and writes to them or to read-only fields
are ignored. A register is read-write (RW), read-only (RO), or
write-one-to-clear (W1C); a field marked W1P reads 0 and acts when a 1
is written.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Bits
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - 31:16, 3:0
     - RO
     - 0x4C32, ``RUNS``
     - Identification and the number of runs per bank.
   * - 0x004
     - ``CTRL``
     - 0 ``flush``, 1 ``counter_clear``, 2 ``merge_pause``, 3 ``merge_retry``
     - W1P, W1P, RW, W1P
     - 0
     - ``flush`` starts a flush (ignored while one runs).
       ``counter_clear`` clears every event counter. ``merge_pause`` stops
       the merger from starting another bucket and is kept through a CSR
       reset alone. ``merge_retry`` clears every set-aside mark, so those
       buckets are merged again.
   * - 0x008
     - ``STATUS``
     - 0 ``flush_busy``, 1 ``merge_busy``, 2 ``init_busy``, 3 ``set_aside``,
       8 ``merge_fault``, 9 ``ecc_drop``, 10 ``dram_error``,
       16 ``inject_armed``
     - RO, RO, RO, RO, W1C, W1C, W1C, RO
     - 0
     - ``set_aside`` is high while any bucket is set aside.
       ``merge_fault`` is set each time a bucket is set aside.
       ``dram_error`` is set by any DRAM error response. The W1C bits are
       also cleared by a core reset.
   * - 0x00C
     - ``FULL_THRESHOLD``
     - 2:0
     - RW
     - 2
     - Sealed rows that make a bucket full. A write outside 1 to
       ``RUNS`` - 1 is clamped into that range.
   * - 0x010
     - ``RETRY_LIMIT``
     - 3:0
     - RW
     - 3
     - Retries of a failed page read or write before its bucket is set
       aside.
   * - 0x014
     - ``MAP_BASE_LO``
     - 31:12
     - RW
     - 0
     - Bits 31:12 of the DRAM map's base address (4 KiB aligned).
   * - 0x018
     - ``MAP_BASE_HI``
     - 7:0
     - RW
     - 0
     - Bits 39:32 of the base address. Change ``MAP_BASE`` only while
       no merge runs and no lookup waits for DRAM. Both halves are kept
       through a CSR reset alone.
   * - 0x01C
     - ``ECC_INJECT``
     - 5:0 ``bit0``, 13:8 ``bit1``, 16 ``flip0``, 17 ``flip1``, 21:20 ``bank``
     - RW
     - 0
     - A write with ``flip0`` or ``flip1`` set arms an injection. The next
       entry that bank ``bank`` writes by an insert is stored with bit
       ``bit0`` and/or ``bit1`` of its 64-bit codeword inverted.
       ``STATUS.inject_armed`` is high until that write.
   * - 0x020
     - ``ECC_DROP_LOG``
     - 1:0 bank, 7:2 bucket, 10:8 run, 13:12 slot, 31 valid
     - RO
     - 0
     - Location of the last entry dropped by a merge.
   * - 0x024
     - ``FAULT_LOG``
     - 21:0 page, 29:24 bucket
     - RO
     - 0
     - Page number (``lba[31:10]``) and bucket of the last bucket set
       aside.
   * - 0x040
     - ``CNT_LOOKUP``
     - 31:0
     - RO
     - 0
     - Lookups accepted.
   * - 0x044
     - ``CNT_HIT``
     - 31:0
     - RO
     - 0
     - ``hit`` responses.
   * - 0x048
     - ``CNT_MAP``
     - 31:0
     - RO
     - 0
     - ``map`` responses.
   * - 0x04C
     - ``CNT_UPDATE``
     - 31:0
     - RO
     - 0
     - Updates accepted.
   * - 0x050
     - ``CNT_RELOCATION``
     - 31:0
     - RO
     - 0
     - Relocations accepted.
   * - 0x054
     - ``CNT_APPLIED``
     - 31:0
     - RO
     - 0
     - ``applied`` responses.
   * - 0x058
     - ``CNT_REJECTED``
     - 31:0
     - RO
     - 0
     - ``rejected`` responses.
   * - 0x05C
     - ``CNT_KILLED``
     - 31:0
     - RO
     - 0
     - ``killed`` responses.
   * - 0x060
     - ``CNT_ERROR``
     - 31:0
     - RO
     - 0
     - ``error`` responses.
   * - 0x064
     - ``CNT_ECC_CORRECTED``
     - 31:0
     - RO
     - 0
     - Entries corrected, counted once for every bank read of a lookup,
       update or relocation that corrects one. Merge reads are not counted.
   * - 0x068
     - ``CNT_ECC_DROPPED``
     - 31:0
     - RO
     - 0
     - Uncorrectable entries dropped by merges.
   * - 0x06C
     - ``CNT_MERGED``
     - 31:0
     - RO
     - 0
     - Buckets retired by merges.
   * - 0x070
     - ``CNT_PAGE_WRITE``
     - 31:0
     - RO
     - 0
     - Map pages written with an OKAY response.
   * - 0x074
     - ``CNT_PARK``
     - 31:0
     - RO
     - 0
     - Inserts parked because their bucket had no empty row.

The counters run on ``clk`` and count every event, wrap at 2^32, and are
cleared by a core reset or by ``CTRL.counter_clear``. A counter read returns
every event that reached the counters by the ``csr_clk`` edge that takes
the read address.

Pass-through bus
----------------

``pt_in_data[511:0]`` and ``pt_in_valid`` appear on ``pt_out_data`` and
``pt_out_valid`` exactly two ``clk`` edges later. The two register stages
have no reset and no back-pressure, and neither reset interrupts them.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``scan_en``
     - in
     - Shift enable. Every register shifts on ``clk``.
   * - ``test_mode``
     - in
     - High in test. It has no load in this design, because every clock
       gate takes ``scan_en`` as its test enable and every reset is
       synchronous. It is kept so that the test controller's connection
       does not change if a later version needs it.
   * - ``scan_in[55:0]``, ``scan_out[55:0]``
     - in, out
     - One bit for each chain. Bits 11:0 are the top's own chains, bits
       12 + 8 k to 19 + 8 k those of bank k, and bits 55:44 the merger's.

In functional use, tie ``scan_en``, ``test_mode`` and ``scan_in`` low.
Shift runs at up to 100 MHz.
