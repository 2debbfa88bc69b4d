Ordering models
===============

The journal's ordering and replay rules are checked with two Murphi models
before the bank and front-end RTL is written. ``model/murphi/messages.m``
passes messages between the front end, one bank, the merger and DRAM.
``model/murphi/bank_pipeline.m`` steps the bank pipeline one clock edge at a
time. rumur explores every reachable state of a model and stops at the first
state that breaks a check, with a trace that leads to it.

Both models are written at the smallest size at which requests collide:
bank 0 only, two buckets, ``RUNS`` = 2 rows of one entry each, and
``FULL_THRESHOLD`` = 1. The three LBAs below lie in map page 0.

.. list-table::
   :header-rows: 1

   * - Name
     - LBA
     - Bucket
     - Use
   * - A
     - 0x000
     - 0
     - every operation
   * - B
     - 0x100
     - 0
     - lookups and updates, so that bucket 0 fills and seals
   * - C
     - 0x004
     - 1
     - lookups and updates, so that two buckets meet on page 0

The DRAM map starts with PPA 0 for every LBA, and updates write PPA 1 or 2.
Relocations use A only, because B is its mirror image.

Running the models
------------------

Run ``make model`` from the top of the checkout (the rules are in
``model/model.mk``). For each run in the table below it copies the model into
``$(OUT)/murphi/`` (``build/murphi/`` by default) with the constants of that
size, generates the checker with rumur, compiles it with ``gcc -O2 -mcx16``
and runs it on one thread. ``make -j2 model`` runs two at a time. It prints
a line when a run starts and one with the states explored and the time when
it ends. The target fails when a check breaks, when the model deadlocks,
when a liveness property is violated, or when a run takes more than 300
seconds. The full output of each run, with any trace, is in
``<run>.log`` of that folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Model
     - Size
   * - ``messages``
     - messages.m
     - 3 requests, one flush, one uncorrectable entry, one DRAM error
       response
   * - ``messages_4``
     - messages.m
     - 4 requests, one uncorrectable entry, one DRAM error response, no
       flush
   * - ``messages_stream``
     - messages.m
     - 3 requests, one flush, and a steady stream of miss reads of page 0
       from another bank, with no uncorrectable entry or DRAM error
   * - ``messages_set_aside``
     - messages.m
     - 3 requests, no flush, one DRAM error response that sets a bucket
       aside (``RETRY_LIMIT`` = 0), one CSR retry write, and bucket 0
       starting with two deltas of B
   * - ``messages_set_aside_flush``
     - messages.m
     - As ``messages_set_aside``, with 2 requests and one flush
   * - ``bank_pipeline``
     - bank_pipeline.m
     - 5 requests from the crossbar, one of which may be a flush fence
   * - ``bank_pipeline_writes``
     - bank_pipeline.m
     - 6 updates, inserts and fences, no lookups or relocations

``make model-variants`` runs the models once for each rule of the
Counterexamples section, with that rule weakened. It fails when a variant
passes, so you can see that every check is able to fail.

Message model
-------------

The front end has its decode stage, the miss table with its kill marks, the
hold of a lookup or relocation behind a relocation of the same LBA, and the
response path. The crossbar is a queue to the bank. The
bank holds the rows, run control, the parked insert and the flush marks, and
it executes one request per step in queue order. The merger has two staging
buffers and retries a failed page read or write. DRAM keeps every read and
write in flight and serves them in any order, so reads can pass writes. A
DRAM error response and an uncorrectable entry (two flipped bits on an
update) can each happen once. A message that its receiver does not wait for,
such as read data for a miss-table entry that is not waiting, fails an
assertion.

At the end of a successful page read the merger notes which miss reads are
queued or outstanding, and the page write waits only for those. A miss read
counts as queued from the step in which the bank answers ``miss``. In
``messages_stream`` another bank sends lookups of an LBA of page 0 that has
no delta. Each of them is queued before the one ahead of it returns, so a
miss read of page 0 is outstanding in every state, as in a stream of one
miss every 50 cycles against a DRAM latency of 100.

A page read or write that fails costs its page one attempt. After
``RETRY_LIMIT`` retries the bucket is set aside. It keeps its rows, the
merger takes no more of it, and it counts as done for a flush. An update,
relocation or insert that needs a new row in a set-aside bucket (its active
row holds another LBA, or it has none) is answered ``error`` and writes
nothing. A CSR write clears the marks. The ``messages_set_aside`` runs
start with B at P1 in sealed row 0 and at P2 in active row 1 of bucket 0, so
that the first merge can set bucket 0 aside and an insert of A then needs a
new row.

An update marks the relocations of its LBA that it kills, and a mark holds
until the update is answered. A marked relocation still reads DRAM after a
miss. It answers ``killed`` once a marking update has inserted. If every
marking update is answered ``error``, the relocation completes against DRAM
as if it had not been marked. The model answers an update, relocation or
insert that parks only when the parked insert is written, or ``error`` when
its bucket is set aside, while the design answers it when it parks (see
Decisions). A relocation decided from DRAM is answered when its insert is
written in the bank.

The checks compare every response with a reference map that executes the
requests one at a time in acceptance order. A request answered ``error``
has no effect there. A relocation that is undecided or answered ``killed``
counts as applied when its old PPA is current, so that ``killed`` is right
only while a later update's PPA follows it.

.. list-table::
   :header-rows: 1

   * - Check
     - Failure it catches
   * - data
     - A lookup returns a PPA other than that of the last write ordered
       before it. A relocation is applied, rejected or killed against the
       wrong PPA. ``error`` is answered without an uncorrectable entry or a
       DRAM error in the way, or is missing when the newest write of the LBA
       is an uncorrectable entry still in the journal.
   * - flush
     - When the flush ends, an update or relocation accepted before the
       ``CTRL.flush`` write is still undecided, or DRAM misses its PPA.
   * - end of run
     - After every request is answered and every full bucket merged, the
       newest journal entry of an LBA, or DRAM if there is none, differs from
       the reference.
   * - kill
     - A relocation is answered ``killed``, but every update that marked
       it is answered ``error``.
   * - order
     - Responses decided in the journal leave out of acceptance order.
   * - ownership
     - A request is answered twice. An insert writes a sealed or used row, a
       retire clears an unsealed row, the parked insert is overwritten, two
       merges hold one bucket, or a row past the active row is not empty.
   * - deadlock
     - A state other than the end of a run has no step that changes it.
   * - page writes go out
     - From some reachable state, no sequence of steps reaches a state in
       which no page write waits to be issued.
   * - flush ends
     - From some reachable state, no sequence of steps reaches a state in
       which no flush is in progress.

The last two are rumur liveness properties. rumur checks that a state with
the property can be reached from every reachable state, which is weaker than
"eventually" under fairness. The steady stream makes this strong enough
for the page write, because no path of that run ever stops the stream.

Bank pipeline model
-------------------

Every step of this model is one clock edge, with one crossbar request and
one merger pulse as its inputs. The head of the input queue is the request
in the bank input register. The model numbers the edges as the plan did
before the bank gained its port register, so each edge number below is one
less than in the hit pipeline of the microarchitecture page. The register
only delays requests on their way into the queue and changes nothing that
the model checks. In the cycle before edge 4 it goes through the
ordering check and stall select, and at edge 4 it reads the SRAM. Edges 5 to
7 carry the match and the insert plan, the response register is loaded at
edge 7, and an insert writes its row at edge 8. The SRAM gives one access
per edge, in this order: the edge 8 write of an update, relocation or
insert that read four edges earlier, a retire row, the parked insert, a
merge read row, and last the request at the head of the queue.

The head waits in the cases that the specification states, and in the
park case of the Decisions section, and in no other. It waits while an
insert of its bucket is between edges 4 and 8, while the parked insert is
in its bucket, and while a retire of its bucket runs. An update,
relocation or insert waits while the park buffer is taken and its bucket
could need the last row. A flush fence waits until every earlier request
has passed edge 8. Nothing is bypassed.

A stand-in for the merger reads any bucket that the bank offers, waits any
number of edges, and then pulses the retire. At that pulse the rows it read
go into a DRAM map, oldest first. The stand-in for the front end holds a
lookup or relocation of A while a relocation of A is in the bank, as the
front end does.

The checks are those of the message model, applied in the bank. Every
lookup and relocation is compared with a reference taken when it entered the
queue, so it must see every earlier write of its bucket, and a miss must
find that PPA in DRAM. Responses leave in queue order. When the flush ends,
DRAM holds every write that came before the fence. At the end of a run the
journal and DRAM hold every write, once. The run-control invariants and the
park claim are checked in every state. A state that only the clock can
change, other than the end of a run, is a deadlock even though the merger
stand-in is free to act.

Results
-------

These figures are from one ``make -j2 model`` with rumur 2025.02.02 on the
build machine, which other jobs were using at the time. Times vary with the
load on the machine, and include the liveness pass of the message model.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
     - State size
     - Result
   * - ``messages``
     - 6,620,288
     - 13,761,380
     - 138 s
     - 328 bits
     - no error
   * - ``messages_4``
     - 6,432,409
     - 14,676,579
     - 108 s
     - 384 bits
     - no error
   * - ``messages_stream``
     - 5,439,449
     - 17,792,856
     - 128 s
     - 326 bits
     - no error
   * - ``messages_set_aside``
     - 2,233,740
     - 5,767,620
     - 33 s
     - 325 bits
     - no error
   * - ``messages_set_aside_flush``
     - 1,356,570
     - 3,145,558
     - 27 s
     - 275 bits
     - no error
   * - ``bank_pipeline``
     - 2,543,556
     - 6,643,506
     - 56 s
     - 279 bits
     - no error
   * - ``bank_pipeline_writes``
     - 2,390,162
     - 6,713,278
     - 54 s
     - 279 bits
     - no error

Every variant of the Counterexamples section fails, as it must. The
``messages`` run also reaches the three cases below, which was confirmed by
adding a check that fails when the case occurs.

* An update is accepted while a relocation of the same LBA, decided from
  DRAM, waits to send its insert. Both endings occur: the relocation is
  killed, and the insert reaches the bank ahead of the update.
* A lookup meets an uncorrectable entry of its LBA in a newer row than a
  good entry, and answers ``error``.
* A flush starts while an insert is parked, and ends only after the parked
  update is in DRAM.

The cases below were confirmed in the same way, in the runs named.

* A page write is issued while a miss read that came after its page read is
  outstanding (``messages`` and ``messages_stream``).
* A marked relocation waits at its insert until the update is answered, and
  then answers ``killed`` (``messages``).
* An update that marked a relocation waiting for DRAM is answered ``error``,
  and the relocation goes on (``messages_set_aside``).
* A relocation is applied after the update that marked it was answered
  ``error`` (``messages_set_aside``).
* A parked insert is answered ``error`` when its bucket is set aside
  (``messages_set_aside``).

Decisions
---------

The specification left these points open. The RTL uses the choice in the
second column, and so do the models, apart from the one difference given
under Message model.

.. list-table::
   :header-rows: 1

   * - Question
     - Decision
   * - When does the front end start to hold a lookup or relocation behind a
       relocation of the same LBA?
     - From the acceptance of the earlier relocation, while it is in the
       miss table, and not only once it waits for DRAM.
   * - When is the kill mark checked?
     - In the cycle that the insert would enter the crossbar stage. An
       insert that loses that stage to an update checks again. A relocation
       marked while its insert waits sends nothing until the marking update
       is answered.
   * - When does a marked relocation answer ``killed``?
     - Only once an update that marked it has inserted. A marked relocation
       that misses still reads DRAM and keeps the answer. If every marking
       update is answered ``error``, the mark is dropped and the relocation
       answers ``applied``, ``rejected`` or ``error`` from that answer.
   * - When does a relocation decided from DRAM answer ``applied``?
     - When its insert is written in the bank. The bank answers ``error``
       instead when the insert needs a new row of a set-aside bucket. An
       answer sent as the insert enters the crossbar could not be taken
       back.
   * - When is a parked insert answered?
     - When it parks, ``done`` for an update and ``applied`` for a
       relocation, and a stopped insert likewise. If its bucket is set
       aside before it is written, it stays held, lookups see its PPA, and
       it is written once the bucket has been merged again.
   * - Can an insert into a set-aside bucket use the empty active row?
     - Yes. Only an insert that needs a new row is answered ``error``.
   * - Does a flush cover relocations?
     - Yes. The front end sends the fence only when every relocation
       accepted before the ``CTRL.flush`` write has answered or sent its
       insert, so that an applied relocation's insert is ahead of the
       fence.
   * - Which buckets does the fence mark?
     - Every bucket with a sealed row after the fence, and the bucket of an
       insert parked ahead of it, which has no active row to seal. That
       parked insert's row is sealed when it is written, and the flush waits
       for it.
   * - When does the merger take the next bucket?
     - When the last pass of the current bucket is over, while its last
       pages may still drain and wait for their write responses. A page
       read of the next bucket waits while a staging buffer holds the same
       page for the bucket before or a write of that page waits for its
       response.
   * - Which miss reads does a page write wait for?
     - Those of its page that are queued or outstanding when its page read
       ends with OKAY data. A page that is tried again notes them again at
       the end of its new read.
   * - How long may a miss read take to reach the merger?
     - The miss read must be in the merger's queue before the page read
       of a later delta's page ends, since the write does not wait for a
       miss read queued after that. The model queues it with the bank's
       ``miss`` answer. In the RTL the path takes a few cycles, while a
       merge spends at least 256 cycles reading a page.
   * - Which insert stops the bank's requests while one is parked?
     - An update, relocation or insert whose bucket has ``sealed`` of
       ``RUNS`` - 1 or more waits at the ordering check while the park
       buffer is taken or claimed, because the bank cannot know before the
       read whether the active row is full. An insert that passes the check
       with such a bucket claims the park buffer until its edge 8 write, so
       two inserts never park at once.
   * - How do an insert's seal and a retire update run control?
     - As increments at the edge where each takes effect (``sealed`` + 1 at
       the insert's edge 8 write, ``oldest`` + count and ``sealed`` - count
       at the last retire row). A retire of the bucket can run between the
       insert's read and its write.
   * - What happens to a merge read of a bucket whose retire still runs?
     - It starts after the retire, so it reads only the rows left.
   * - Do merge reads and retires go ahead of an insert's edge 8 write?
     - No. That write was given its edge when the insert read, and the
       pipeline cannot hold it. Merge reads and retires take any other edge
       ahead of requests.
   * - What does a lookup return after a merge dropped an uncorrectable
       entry?
     - The PPA of the LBA's newest good delta that the merge wrote, or the
       DRAM value, without ``error``. If the uncorrectable update overwrote
       the LBA's entry in the active row, the update before it is lost too.
       ``ECC_DROP_LOG`` and ``STATUS.ecc_drop`` are the only signs.

What the models leave out
-------------------------

* Banks 1 to 3, the crossbar credits and return buffers, and the reorder
  buffer across banks. The order of responses decided in the journal is
  checked only within one bank. Another bank appears only as the source of
  the miss stream. Its LBA has no delta, so the value it reads is not
  checked.
* The sizes of the miss table (16) and response queue (32), and the
  back-pressure that they cause.
* Rows of four entries and their tag order, ``RUNS`` above 2, and
  ``FULL_THRESHOLD`` above 1.
* Single-bit errors, more than one uncorrectable entry, and more than one
  DRAM error response. A bucket is therefore set aside only in the runs
  with ``RETRY_LIMIT`` = 0, and a retry followed by a set-aside is not
  reached. The CSR retry is written at most once.
* The AXI bursts and beat timing, map pages other than page 0, core and CSR
  resets, ``CTRL.merge_pause`` and the register timing.
* In the pipeline model, uncorrectable entries and the front end, apart
  from its hold behind a relocation. The merger is a stand-in that writes
  DRAM at its retire pulse. Set-aside buckets and refused inserts are only
  in the message model.
* In ``messages_stream``, stalls other than a page write that is never
  issued and a flush that never ends. The stream always has a step to take,
  which hides any other stall from the deadlock check. The other runs check
  for those.
* Uncorrectable entries in ``messages_stream`` and the set-aside runs, and
  a flush with 3 requests in the set-aside runs, which took 462 seconds.
  The set-aside runs start from a filled bucket 0 instead of an empty
  journal.
* The flush together with 4 requests in the message model, and lookups
  together with 6 requests in the pipeline model, because neither size
  finished within seven minutes. The insert stop of a second bucket
  while one insert is parked is reached only in ``bank_pipeline_writes``.
* A counterexample for the park claim. Two inserts that both need a last
  row need a fourth LBA at this size.

Counterexamples
---------------

Each variant below weakens one rule to the reading that the specification
allows, or that a first RTL would likely build. ``make model-variants``
reproduces all of them. The steps are those of the trace, with P0, P1 and P2
for PPAs 0, 1 and 2, and each one also gives the testbench case that it
becomes. The block has ``RUNS`` rows of four entries (``RUNS`` is in the
``ID`` register), so "fill the bucket" means to write new LBAs of that
bucket, with ``CTRL.merge_pause`` set, until ``CNT_PARK`` counts.

Kill decided at the DRAM answer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Variant ``kill_at_dram_return``. The data check fails.

#. Relocation R of A (P0 to P1) is accepted and misses in the bank.
#. Its DRAM read returns P0, so R decides to insert P1.
#. Update U of A to P2 is accepted and marks R killed in decode.
#. U enters the crossbar and is written.
#. R's insert, already decided, enters the crossbar after U and overwrites
   A with P1.
#. Lookup L of A, accepted after U, returns P1 instead of P2.

Testbench case: delay the DRAM answer of a relocation's miss read and accept
an update of the same LBA in each cycle from two before to two after that
answer. The relocation must answer ``killed`` or ``applied``, and a lookup
after the update must return the update's PPA in every case.

Hold only after the miss
~~~~~~~~~~~~~~~~~~~~~~~~

Variant ``hold_after_miss_only``. The data check fails.

#. Relocation R of A (P0 to P1) is accepted, then lookup L of A.
#. L is not held, because R has not yet missed, and both reach the bank.
#. Both miss, and L's DRAM read returns P0.
#. L answers ``map`` P0, although R, accepted first, is applied with P1.

Testbench case: a relocation of an LBA with no delta, followed back to back
by a lookup of that LBA. The lookup must return the relocation's new PPA.

Page read while the other buffer holds the page
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Variant ``read_waits_for_write_only``, with a page read that waits only for
writes of the page that wait for their response. The flush check fails.

#. Updates of A and C to P1 are accepted, then a flush. The fence seals
   buckets 0 and 1.
#. The merger reads page 0 for bucket 0, patches A and writes the page.
   It then takes bucket 1.
#. DRAM stores the write and answers it with an error.
#. Bucket 0 reads page 0 again and bucket 1 reads it too, since no write
   waits for a response. Both see A at P1 and C at P0.
#. Bucket 1 writes the page with C at P1 and retires. Bucket 0 then writes
   it with C at P0 and retires.
#. The flush ends with C at P0 in DRAM, and C's delta is gone.

Testbench case: two buckets of one bank with entries in one page, a DRAM
model that answers the first page write with SLVERR and serves reads ahead
of writes, and a flush. Every LBA must hold its new PPA afterwards.

Fence that misses the parked bucket
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Variant ``fence_marks_sealed_only``, with a fence that marks only the rows
it seals and a flush that ends when those are merged and the park buffer is
empty. The flush check fails.

#. Updates of A and B to P1 fill bucket 0.
#. Relocation R of A (P1 to P2) hits, and its insert is parked.
#. ``CTRL.flush`` is written. The fence finds no active row in bucket 0 and
   marks nothing there.
#. The merger writes A and B at P1 to DRAM and retires both rows.
#. The parked P2 of A goes into the freed row and is not sealed.
#. The flush ends with A at P1 in DRAM.

Testbench case: fill a bucket until an insert parks, write ``CTRL.flush``,
then clear ``CTRL.merge_pause``. When ``STATUS.flush_busy`` falls, DRAM must
hold the parked insert's PPA.

Fence ahead of a relocation's insert
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Variant ``fence_ignores_relocations``. The flush check fails.

#. Relocation R of A (P0 to P1) is accepted, then ``CTRL.flush`` is
   written.
#. The fence follows R into the bank. R misses, and the fence finds nothing
   to seal.
#. The flush ends while R waits for DRAM. R is then applied, and P1 is only
   in the journal.

Testbench case: a relocation of an LBA with no delta, ``CTRL.flush`` in the
next register cycle, and a slow miss read. When ``STATUS.flush_busy`` falls,
DRAM must hold the relocation's new PPA.

Miss read queued late
~~~~~~~~~~~~~~~~~~~~~

Variant ``miss_read_late``, in which the bank's ``miss`` answer takes any
time to reach the merger's queue, and a miss read counts as queued only
from then. The data check fails.

#. Lookup L of A is accepted, then update U of A to P1 and a flush.
#. L misses in the bank. U is written, and the fence seals its row.
#. The merger reads page 0. No miss read is queued when the read ends, so
   the write goes out with A at P1 and gets OKAY before L's miss read
   reaches the queue.
#. L's miss read returns P1, a PPA written after L.

Testbench case: a lookup that misses, an update of the same LBA and a flush,
back to back, with DRAM at its shortest latency. The lookup must return the
old PPA. The RTL must also assert that a ``miss`` answer reaches the
merger's queue within a fixed number of cycles.

Page write behind every miss read
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Variant ``write_waits_for_any_miss``, with the earlier rule 3, under which a
page write waits while any miss read of its page is outstanding. It runs at
the size of ``messages_stream`` with 2 requests. Both liveness properties
fail.

#. ``CTRL.flush`` is written. Relocation R of A (P0 to P2) misses, reads
   P0 and sends its insert, which is written ahead of the fence.
#. The fence seals A's row, and the merger reads page 0 and patches A.
#. Another bank's lookups keep a miss read of page 0 outstanding in every
   state, each one queued before the one ahead of it returns.
#. The page write never finds page 0 without a miss read, so it is never
   issued and the flush never ends.

Testbench case: during a flush, lookups that miss on one page, one every 50
cycles, with a DRAM latency of 100 cycles. The page write must go out once
the miss reads outstanding at the end of its page read have returned, and
every lookup must return a PPA accepted before it.

Kill that stands after an error
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Variant ``kill_stands_after_error``, in which a marked relocation answers
``killed`` without waiting for the update. It runs at the size of
``messages_set_aside``. The kill check fails.

#. Bucket 0 holds B at P1 in sealed row 0 and B at P2 in active row 1.
#. Relocation R of A (P0 to P1) is accepted, then update U of A to P1, and
   U marks R.
#. R misses in the bank and answers ``killed``.
#. The merger takes bucket 0, and the read of page 0 gets an error
   response. With ``RETRY_LIMIT`` at 0 the bucket is set aside.
#. U needs a new row of bucket 0 and is answered ``error``. A still maps to
   P0, while the FTL has been told to drop P1.

Testbench case: set ``RETRY_LIMIT`` to 0 and make DRAM fail the reads of
one page. Fill a bucket with LBAs of that page until a row is sealed and the
active row is full, and let its merge set it aside. Then send a relocation
of an LBA of that bucket with no delta, with a slow miss read, and an update
of the same LBA. The update must answer ``error`` and the relocation must
not answer ``killed``. A lookup of the LBA must return the relocation's new
PPA if it answered ``applied`` and its old PPA otherwise.

Relocation answered as its insert is sent
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Variant ``applied_at_crossbar``, in which a relocation decided from DRAM
answers ``applied`` as its insert enters the crossbar. It runs at the size
of ``messages_set_aside``. The data check fails.

#. Bucket 0 starts as above. Relocation R of A (P0 to P1) is accepted, then
   lookup L of A, which is held behind R.
#. R misses in the bank. The read of page 0 for bucket 0 gets an error
   response, and the bucket is set aside.
#. R's miss read returns P0. R answers ``applied`` and sends its insert.
#. The bank refuses the insert, which needs a new row of the set-aside
   bucket.
#. L misses and returns P0 instead of P1.

Testbench case: the set-aside bucket of the previous case and a relocation
of an LBA of it with no delta. The relocation must answer ``error``, and a
lookup after it must return the old PPA.

Parked insert answered when parked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Variant ``parked_answered_early``, in which an update that parks answers
``done`` at once. It runs at the size of ``messages_set_aside``. The data
check fails.

#. Bucket 0 starts as above. Update U of A to P1 is accepted, then lookup L
   of A.
#. U finds the active row full with B, seals it, is parked and answers
   ``done``.
#. The merger takes both rows of bucket 0, and the read of page 0 gets an
   error response. The bucket is set aside.
#. The parked insert is refused and writes nothing.
#. L misses and returns P0 instead of P1.

The design answers at once as well, but it never refuses a held insert, so
step 4 does not occur. The insert stays held, L sees P1, and the insert is
written once the bucket has been merged again.

Testbench case: with ``RETRY_LIMIT`` at 0, ``CTRL.merge_pause`` set and
DRAM failing the reads of the bucket's page, fill a bucket until an insert
parks, then clear ``CTRL.merge_pause``. The parked update must answer
``done``, and a lookup of its LBA must return its PPA while the bucket is
set aside. After the page is repaired and ``CTRL.merge_retry`` is written,
DRAM must hold that PPA.

Match that passes an uncorrectable entry
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Variant ``match_passes_bad_entry``, in which a lookup takes the newest good
match. The data check fails.

#. Update of A to P1 is accepted, then a flush. The fence seals A's row.
#. An update of A is written uncorrectable into the next row.
#. Lookup L of A finds the good P1 in the older row and answers ``hit``
   instead of ``error``.

Testbench case: with ``CTRL.merge_pause`` set, update A, fill its row with
three more LBAs of the bucket and write a fifth, which seals the row. Then
arm ``ECC_INJECT`` with two bits, update A again with another PPA, and look
A up. The answer must be ``error``. After the merge, A must return the first
PPA and ``ECC_DROP_LOG`` must be valid.

Parked insert not covered by the ordering check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Variant ``parked_not_checked`` of the pipeline model. The data check fails.

#. Updates of A to P1 and B to P1 are written. Row 0 is sealed and row 1
   holds B.
#. Update of A to P2 finds row 1 full when it reads the SRAM. At its
   write it seals row 1 and is parked.
#. Lookup L of A arrives and reads the SRAM at once, although the parked
   insert is in its bucket.
#. L returns P1 instead of P2.

Testbench case: fill a bucket until an insert parks and look up the parked
LBA in the next cycle. After ``CTRL.merge_pause`` is cleared, the lookup
must return the parked PPA. The same case with an update of the parked
bucket in place of the lookup checks that the update is written after the
parked insert.

Retire that writes run control latched at its pulse
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Variant ``retire_from_pulse`` of the pipeline model, with ``sealed`` written
from the value latched at the retire pulse. An ownership check fails. Edges
are counted from the first request.

#. Updates of A and B to P1 are written. Row 0 (A) is sealed, and row 1
   (B) is active.
#. Update U of A to P1 reads at edge 12. Row 1 is full, so U plans to seal
   it and, with no row left, to park.
#. The merger pulses a read of bucket 0 at edge 12, gets row 0 at edge 14
   and pulses the retire at edge 15, when ``sealed`` is 1.
#. At edge 16 U seals row 1 (``sealed`` 2) and is parked.
#. At edge 17 the retire clears row 0 and writes ``sealed`` = 1 - 1 = 0.
   The seal of row 1 is lost.
#. At edge 18 run control shows row 1 as the active row, and the parked
   insert is written over B.

Testbench case: in a bank-level testbench, pulse ``mg_retire_valid`` for a
bucket in each of the four cycles between an insert's read and its write in
that bucket, with the insert sealing a row. Every delta must stay visible
to lookups and reach DRAM after the next merge.

Fence ahead of an insert's write
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Variant ``fence_early`` of the pipeline model. The flush check fails.

#. Update of A to P1 reads at edge 2, and a fence arrives behind it.
#. The fence seals at edge 3. The active row is still empty, so nothing is
   sealed.
#. The flush ends, and the update is written at edge 6 into an active row
   that nothing will merge.

Testbench case: an update followed by ``CTRL.flush`` with the shortest
spacing. DRAM must hold the update when ``STATUS.flush_busy`` falls.

Retire behind a waiting request
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Variant ``merge_behind_stop`` of the pipeline model, in which merge reads
and retires give way to a request that waits. The deadlock check fails.

#. Update of A is written, and a fence seals its row.
#. The merger reads the row and pulses the retire as lookup L of A
   arrives.
#. The ordering check holds L behind the retire of its bucket, and the
   retire waits for the SRAM behind L. Neither moves again.

Testbench case: lookups of a bucket in every cycle while that bucket is
merged and retired. The merge must finish and every lookup must answer.

Statements the specification needs
----------------------------------

The models need the specification to say the following. Each item names the
page and section where it belongs.

* :doc:`interface`, Requests that meet. The hold of a lookup or relocation
  behind a relocation of the same LBA lasts from that relocation's
  acceptance until it is decided, not only while it waits for DRAM. The
  held request itself has been accepted, and ``req_ready`` is low for the
  requests after it. The Request port section, which calls this hold rule
  2, should point to this row.
* :doc:`interface`, Requests that meet. A request on the parked bucket waits
  until the parked insert has been written, which is after a merge frees a
  row.
* :doc:`interface`, Journal and merges. A flush covers every update and
  every relocation accepted before the register write, including a
  relocation that is decided from DRAM after the write.
* :doc:`microarchitecture`, Bank ports. The fence also marks the bucket of
  an insert parked ahead of it.
* :doc:`microarchitecture`, Ordering inside the merger. A page read is not
  issued while a staging buffer holds the same page for the bucket before
  or a write of it waits for its response. The merger takes the next
  bucket once the last pass of the current one is over.
* :doc:`microarchitecture`, Front end. The kill mark is checked in the
  cycle that the insert would enter the crossbar stage. A marked relocation
  answers ``killed`` only once a marking update has inserted. Until every
  marking update is answered it keeps its DRAM answer, and it still reads
  DRAM after a miss. If every marking update is answered ``error``, it
  completes from that DRAM answer.
* :doc:`microarchitecture`, Front end. A relocation decided from DRAM
  answers ``applied`` when its bank writes the insert, and ``error`` when
  the bank refuses it for a set-aside bucket.
* :doc:`interface`, Requests that meet. A parked or stopped insert is
  answered when it is held. If its bucket is set aside, it stays held,
  lookups see its PPA, and it is written once the bucket has been merged
  again.
* :doc:`interface`, Journal and merges. After ``RETRY_LIMIT`` retries the
  bucket is set aside and the merger goes on, and an insert that needs a new
  row of a set-aside bucket is answered ``error``. An insert into the
  bucket's empty active row is still written.
* :doc:`microarchitecture`, Run control. An insert's seal and a retire
  change ``sealed`` and ``oldest`` as increments, and a merge read waits
  behind a retire of its bucket. While the park buffer is taken or claimed,
  an update, relocation or insert whose bucket has ``sealed`` of ``RUNS`` - 1
  or more waits at the ordering check.
* :doc:`microarchitecture`, Hit pipeline. Merge reads and retire writes go
  ahead of request reads, but not ahead of an insert's write at edge 8.
* :doc:`microarchitecture`, Front end. The miss read of a ``miss`` answer
  reaches the merger's queue within a stated number of cycles, which must
  stay below the time from a merge's row read to the end of its first page
  read.
* :doc:`microarchitecture`, Ordering inside the merger. A page write waits
  for the miss reads of its page that are queued or outstanding when its
  page read ends, and for no later ones.
