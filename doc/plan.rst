Plan
====

Zizania-L2P is one slice of the logical-to-physical map of an enterprise SSD
controller. The full map lives in DRAM, one 32-bit physical page address
(PPA) for every 4 KiB logical block (LBA). The block keeps recent changes to
the map as deltas in an on-chip journal, answers lookups from the journal or
from DRAM, and merges the deltas back into the DRAM map page by page. The
controller carries two slices, one for each FTL core cluster.

The design is implemented in ASAP7 for a core clock of 900 MHz at the slow
corner (SS, 0.63 V, 100 C). It is built as one top level ``l2p_top`` with
two hardened partitions, the bank ``l2p_bank`` (placed four times) and the
merger ``l2p_merger``. What you see at the ports, the request and response
words and the registers are specified in the Interface page. The partition
ports and the internal rules are in the Microarchitecture page.

Data flow
---------

A request enters the front end at the west end of the top. The front end
decodes it, reserves a slot in the reorder buffer and, for a lookup or a
relocation, an entry of the miss table, and sends it through the crossbar to
the bank selected by ``lba[1:0]``. The bank reads the LBA's bucket in every
run with one SRAM access, corrects the entries, and selects the newest
match. An update or an applied relocation writes the bucket's active row
four cycles after the read. The response returns through the crossbar to
the reorder buffer, which hands responses to the port in acceptance order.

A lookup or relocation that finds no delta reads its PPA from the DRAM map.
The front end passes the miss read to the merger, which owns the AXI4 port,
and the answer returns to the miss table. A relocation decided from DRAM
sends its insert back through the crossbar.

When a bucket has as many sealed rows as ``FULL_THRESHOLD``, its bank
reports it full. The merger then reads that bucket's sealed rows from all
four banks, oldest run first, one 256-bit row per cycle from each bank. It
groups the entries by 4 KiB map page, reads each page into one of two
staging SRAMs, patches it, and writes it back. The rows are retired only
after every page write of the bucket has an OKAY response.

The 512-bit pass-through bus of the host DMA enters on the north edge,
crosses the centre column through two registers, and leaves on the south
edge toward the flash channel encoder. It shares only the clock and the
routing tracks with the journal.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Waveform
     - Registers
   * - ``clk``
     - port ``clk``, west edge
     - 1.111 ns in ``func``, 10 ns in ``scan_shift``
     - 50% duty cycle
     - everything except the register slave
   * - ``csr_clk``
     - ICG ``clock_gate`` in the clock unit, enabled in every second core
       cycle
     - 2.222 ns
     - ``-edges {1 2 5}`` of ``clk``, high for 0.556 ns
     - AXI4-Lite slave and register settings

There is no asynchronous domain. Every ``csr_clk`` rising edge coincides
with a ``clk`` rising edge, so a path between the two domains is timed as a
single core cycle and needs no exception. The ICG output is a branch of the
``clk`` tree, and clock tree synthesis balances its sinks with the core
registers. ``csr_phase`` is a core register that is high in the core cycle
ending with a ``csr_clk`` rising edge. The register master outside uses it
as its enable, because ``csr_clk`` itself is not a port.

The logic depth of a cycle follows from the slow-corner Liberty of the kit.
A ``DFFHQNx1`` takes about 100 ps from clock to output at a light load and
about 25 ps of setup, so a register-to-register path has
1,111 - 30 - 100 - 25 = 956 ps for logic and wire. At about 45 ps for a
loaded gate this is about 21 gate levels, and the RTL is written for 18 to
22 levels per cycle.

Resets
------

Both resets are synchronous and active low. ``rst_n`` belongs to the core
domain and ``csr_rst_n`` to the CSR domain. Every register that needs a
reset has a synchronous one, because no ASAP7 scan flop has an asynchronous
reset.

.. list-table::
   :header-rows: 1

   * - Part
     - Reset by
   * - front end, crossbar, banks, merger except its DRAM tracker, event
       counters, core status bits
     - ``rst_n``
   * - register settings other than ``MAP_BASE_LO``, ``MAP_BASE_HI`` and
       ``CTRL.merge_pause``, and the AXI4-Lite slave
     - ``csr_rst_n``
   * - ``MAP_BASE_LO``, ``MAP_BASE_HI`` and ``CTRL.merge_pause``
     - both resets low together
   * - DRAM transaction tracker and its skid buffers (``tracker_rst_n``)
     - both resets low together
   * - clock divider and ``csr_phase``
     - both resets low together
   * - two pass-through registers
     - never reset

The exceptions keep the surroundings intact across a reset of one domain.
The tracker must finish a write burst that the DRAM slave has already begun
and collect every outstanding response, or the slave would take the next
burst as the rest of the old one. The map base and the merge pause are kept
through a CSR reset so that a merge in progress and miss reads go on with
the same map and a pause set by firmware stays set. The divider keeps
``csr_clk`` running, so the register master loses no handshake during a
core reset. The pass-through bus has no back-pressure, so a reset would lose
beats.

The top samples ``rst_n`` in a register next to its pin, and the clock unit
forms ``tracker_rst_n`` from the registered copies of both resets. Every
partition registers its reset inputs at its own pins before fanning them
out, so the reset net gets a full cycle. After ``rst_n`` rises each bank
writes all 64 rows of every run to zero and then raises ``xb_req_open``.
The outcome at the ports is given in Interface, section Reset behaviour.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``, ``test_mode``
     - Clocks
     - Clock gates
     - Port delays
   * - ``func``
     - 0, 0
     - ``clk`` at 1.111 ns, ``csr_clk`` at 2.222 ns
     - follow their enables
     - at the top, the specification's budgets, listed in Integration,
       section Timing at the ports, and at the partitions those of section
       Partition port budgets
   * - ``scan_shift``
     - 1, 1
     - every register on ``clk`` at 10 ns (100 MHz)
     - pass every edge
     - 4.0 ns in and out on every top port, and at the partitions those of
       section Partition port budgets

Both modes use 30 ps of setup uncertainty and 8 ps of hold uncertainty,
with 5% OCV on cells and nets and 10% on the SRAMs, which have only a
typical view. Setup is closed at SS (0.63 V, 100 C) and hold at SS and FF.

Sizes and area
--------------

Every SRAM sits behind a wrapper. The sizes below are those of the
platform's LEF abstracts, so every area derived from them is an estimate.

.. list-table::
   :header-rows: 1

   * - Macro
     - Wrapper
     - Size
     - Area
     - Count
   * - ``fakeram7_64x256``
     - ``ram_64x256``
     - 33.25 x 46.8 um
     - 1,556.1 um2
     - ``RUNS`` in each bank, 12 at ``RUNS`` = 3
   * - ``fakeram_256x128``
     - ``ram_256x128``
     - 16.72 x 84.0 um
     - 1,404.5 um2
     - 2 in the merger

``RUNS`` is set at the first synthesis to the value whose bank comes
nearest 22,000 cells. The first-synthesis record gives 24,718 cells at
``RUNS`` = 3, 27,733 at 4 and 30,552 at 5, so ``RUNS`` is 3, one run fewer
than the architecture planned. Each run adds about 2,900 cells and
1,556 um2 of SRAM to every bank, which is 2,936 um2 of bank core at 53%.
At ``RUNS`` = 3 the design has 4 x 3 + 2 = 14 SRAM macros, a bank holds
3 x 256 = 768 deltas, and ``FULL_THRESHOLD`` ranges from 1 to 2 with a
reset value of 2. At 5 or 6 runs a column would hold three SRAMs
(140.4 um), which with the south part makes a bank about 175 um tall.

The cell estimates and ceilings of the levels are the specification's. For
the planning estimate, one cell in five is taken as a scan flop of about
0.36 um2 (``SDFHx1`` is 1.35 x 0.27 um) and the others as about 0.06 um2
(``NAND2xp5`` is 0.216 x 0.27 um). The mean is 0.2 x 0.36 + 0.8 x 0.06 =
0.12 um2 a cell. The first synthesis measured 0.13 um2 a cell in the bank
(3,260 um2 for 24,718 cells) and 0.16 um2 in the merger (3,305 um2 for
21,207 cells). At the planning figure a bank needs
(2,640 + 3 x 1,556.1) / 0.53 = 13,790 um2 of core (16,725 um2 at the 4 runs
first planned). The placed bank core below is larger, mainly because its
cells are.

.. list-table:: Area at ``RUNS`` = 3
   :header-rows: 1

   * - Level
     - Cells, estimate (ceiling)
     - Cells at synthesis (run)
     - Macro area (estimate)
     - Utilization, planned and placed
     - Core as placed
     - Die as placed (run)
   * - ``l2p_bank``, 4 copies
     - 22,000 (44,000)
     - 25,266 (bank-6 and bank-7)
     - 3 x 1,556.1 = 4,668 um2
     - 53%, 0.532
     - 122.7 x 127.4 um (15,635 um2)
     - 127.0 x 131.8 um (bank-7)
   * - ``l2p_merger``
     - 19,000 (38,000)
     - 18,954 (merger-5)
     - 2 x 1,404.5 = 2,809 um2
     - 54%, 0.542
     - 41.5 x 278.6 um (11,556 um2)
     - 45.8 x 283.0 um (merger-5)
   * - ``l2p_top``
     - 13,000 (26,000)
     - 25,529 (top-4)
     - none
     -
     - 339.1 x 298.1 um (101,085 um2)
     - 343.44 x 302.4 um (top-4)

The design has 4 x 25,266 + 18,954 + 25,529 = 145,547 cells at synthesis
and 14 macros, against the planned 120,000 cells and 18 macros. The top
comes within 2% of its ceiling of 26,000. Placement adds about 5% in the
partitions (26,551 cells in run bank-7, 19,917 in merger-5) and 21% in the
top (31,016 in top-4, of which 2,041 are port buffers and about 3,450
repair buffers).

Hold is repaired only after the clock tree, which no run has built, so
these counts contain no hold buffers yet. The macros need 50 ps of hold at
every corner, so repair will put a buffer on most SRAM inputs. A
``fakeram7_64x256`` has 264 inputs and a ``fakeram_256x128`` 138, so up to
12 x 264 + 2 x 138 = 3,444 buffers are expected (estimate). Every
partition floorplan keeps a strip beside each SRAM's pin edge at half
density for them, sized for five ``BUFx2`` cells an input.

The macro count is 4 x ``RUNS`` + 2, and the outline is fixed at RTL
freeze from the synthesized areas.

Floorplan
---------

The outline is fixed at RTL freeze. The banks at 53% and the merger at 54%
utilization set the partitions' sizes (bank 128.30 x 131.76 um, merger
45.79 x 282.96 um, runs bank-15 and merger-15), and the partitions set the
height. From south to north the die holds the core inset, the south banks
moved up by whole rows until their mirrored M4 pins fall on the top's
tracks, the arm and the north banks:

  2.16 + 1.08 + 131.76 + 33.48 + 131.76 + 2.16 = 302.4 um

At 1.2:1 this height gives 362.9 um of width, and the die area limit is
taken as 109,735 um2. The floorplan script derives the width from that
limit, so the die is 109,735 / 302.4 = 362.88 um wide (1.20:1), rounded down
to the 0.432 um grid of the partition origins. Everything but the centre
column has a fixed width:

  2.16 + 128.30 + 136.51 + 49.25 + 2.16 = 318.38 um

where 136.51 um is the east bank with its channel to the merger (8.21 um)
and 49.25 um is the merger with the 3.46 um gap for the DRAM port
buffers, each rounded up to whole sites. The centre column takes the
remaining 44.50 um, against the 30.24 um of the first full pass (run
top-16, 348.6 x 302.4 um, 1.15:1), whose detailed route failed in the
column. The script stops when the outline would leave the column under
30 um or the aspect ratio outside 1.15 to 1.25, and the floorplan check
in CI holds the die area and the ratio.

If a partition grows at the next synthesis, its new size moves the height
or the fixed widths, and the column gives up the difference.

The die was first estimated at 345 x 290 um (1.19:1, wider east-west)
with a core inset of 2.5 um. Run top-4 placed 343.44 x 302.4 um (1.14:1)
with a core inset of 2.16 um, which keeps the core on whole rows and M4
tracks. Its core was 339.12 x 298.08 um (101,085 um2). The four banks and
the merger took 4 x 16,564 + 12,957 = 79,212 um2 of it, and the top's own
regions the remaining 21,872 um2 (22%), which held its 5,103 um2 of cells.

.. list-table:: Regions as placed in run top-4
   :header-rows: 1

   * - Region
     - Place (x, y in um from the south-west corner of the die)
     - Contents
   * - ``u_bank0``, R0
     - 2.16 to 127.87, 168.48 to 300.24
     - bank, north-west
   * - ``u_bank1``, R0
     - 158.11 to 283.82, 168.48 to 300.24
     - bank, north-east
   * - ``u_bank2``, MX
     - 2.16 to 127.87, 3.24 to 135.0
     - bank, south-west
   * - ``u_bank3``, MX
     - 158.11 to 283.82, 3.24 to 135.0
     - bank, south-east
   * - arm
     - 2.16 to 292.03, 135.0 to 168.48
     - front end and register block at the west end, crossbar at the
       centre
   * - centre column
     - 127.87 to 158.11, 2.16 to 300.24
     - crossbar, pass-through registers, row registers of the west banks
   * - channel
     - 283.82 to 292.03, 2.16 to 300.24
     - east banks' rows into the merger
   * - ``u_merger``, R0
     - 292.03 to 337.82, 8.64 to 291.6
     - merger, centred on the arm, beside the DRAM pins

The widths add up as 2.16 + 125.71 + 30.24 + 125.71 + 8.21 + 45.79 + 3.46 +
2.16 = 343.44 um, with 3.46 um of core left between the merger and the
east pins for the DRAM port buffers. The heights add up as
2.16 + 1.08 + 131.76 + 33.48 + 131.76 + 2.16 = 302.4 um. The south banks
are mirrored, which turns their M4 pins upside down, so they are moved up
by whole rows (1.08 um) until those pins fall on the top's M4 tracks. West
of the centre column the arm is 33.48 um tall, which is above the 30 um
that its west end needs for the pins, and the centre column is 30.24 um
wide. The plain channels between partitions are the 8.21 um channel in
front of the merger and the east part of the arm, described below, both
inside the limit of 10 um.

Inside a bank the three SRAMs stand in the north part, two in the west
column and one at the north end of the east column, against the west and
east edges with their pins toward a central logic column. The west column
is mirrored (MY) so that its pins face east. Each SRAM takes 47.52 um of
height on the 2.16 um grid, so the two-high column takes 95.04 um, and the
request logic fills the 32.4 um south part. The core height
(95.04 + 32.4 = 127.44 um) follows from the column and the south part,
and the width from the area at 53%. A bank's crossbar pins lie on its
south edge, so in every copy (R0 in the north, MX in the south) they face
the arm. The merge pins lie on the south part of the east edge, below the
SRAMs.

In the merger the two staging SRAMs stand in the north-east and south-east
corners (84 um each) with their pins toward the logic in the west part.
The LEF puts the pins in the lower part of the macro, so the south SRAM is
mirrored about x (MX) to bring its pins toward the middle as well. The
merger's core height is the planned 285 um die less its inset, rounded
down to whole 2.16 um steps (278.64 um), and its width follows from the
area at 54%. The west edge stays free for the rows and the front end's
ports, and the east edge between the SRAMs (278.6 - 2 x 84 = 110.6 um)
takes the DRAM port.

The east banks are placed from the merger's pins, not from the arm. Each
is moved toward the arm in whole 2.16 um steps, rows and M4 tracks kept,
until its merge pins face the merger's, because the merger's two row
groups lie 44.6 um apart and the east banks' own merge pins 68.1 um
apart. With the views of run top-6 bank 1 stands at y 155.52 um and bank 3
at y 14.04 um, so the arm is 9.72 um tall between the east banks, a plain
channel within the limit, and keeps its 33.48 um west of the centre
column. Without this shift 572 row bits jogged inside the 8.21 um channel
and the top's global route overflowed on M5 and M7.

The east banks' rows cross the channel straight into the merger. The west
banks' rows are registered once in the centre column and run east over the
east banks on M6, and the merger gives the east banks' rows one extra input
stage, so that all four rows arrive in the same cycle.

Pins
~~~~

A pin is placed at two routing tracks. On the horizontal layers this is
0.096 um on M4 (10.4 pins per um) and 0.128 um on M6 (7.8 pins per um), so
an edge that uses both takes 18.2 pins per um. M5 and M7 give the same on
the vertical layers. A partition uses M4 or M5 alone. Where a row of pins
crosses supply straps on its layer it skips their tracks, so it is a little
longer than its pin count gives.

.. list-table:: Top pins as placed in run top-4
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer
     - Span of tracks
   * - west
     - ``req_*``, ``rsp_*``, ``clk``, ``rst_n``
     - 198
     - M4
     - 19.0 um, centred on the arm
   * - west
     - ``csr_*``, ``csr_rst_n``, ``csr_phase``, ``scan_*``, ``test_mode``
     - 222
     - M6
     - 28.4 um, centred on the arm
   * - east
     - ``dram_*``
     - 686
     - M4
     - 65.9 um, every pin level with its pin on the merger
   * - north
     - ``pt_in_*``
     - 513
     - M7
     - 71.3 um centred on the centre column, over the banks' east and west edges
   * - south
     - ``pt_out_*``
     - 513
     - M7
     - 71.3 um centred on the centre column, over the banks' east and west edges

Both rows of the west edge, 420 pins, fit in the arm's 33.48 um. Each
DRAM pin faces its own pin on the merger on the same layer, so its wire
runs straight through one buffer. The pass-through pins are all on M7 and
spread over the banks, because the top routes over the partitions on M6
and M7, and M5 in the centre column is kept for the crossbar.

.. list-table:: Partition pins as placed in runs bank-7 and merger-5
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer
     - Span of tracks
   * - bank, edge facing the arm
     - ``xb_*``, ``cfg_*``, ``evt_*``, scan, clock and reset
     - 192
     - M5
     - 18.4 um, centred on the edge
   * - bank, east edge (south part in R0)
     - ``mg_*``
     - 286
     - M4
     - y 3.7 to 31.0 um, inside the 32.4 um below the SRAMs
   * - merger, west edge
     - ``bank0_*`` to ``bank3_*``, ``miss_*``, ``cfg_*``, ``evt_*``, scan,
       clock and resets
     - 1,323
     - M4
     - 236.7 um (y 23.0 to 259.7 um), with the front end's ports at the
       middle
   * - merger, east edge
     - ``dram_*``
     - 686
     - M4
     - 65.9 um of the 110.6 um between the staging SRAMs

On the merger's west edge the rows of banks 2 and 3 come first from the
south, then the front end's ports, settings, events, scan and clock, then
the rows of banks 1 and 0. The south banks are mirrored at the top, so
their groups run in reverse, and each east bank's group lines up with its
own merge pins. The east banks' groups and the ports between them keep the
banks' two-track pitch (0.096 um), since their rows cross a channel of at
most 10 um. The west banks' groups take a six-track pitch (0.288 um, 82 um
each), because their rows cross an east bank on M6, where the global
router counts about 4.5 tracks in 0.57 um of height: at the banks' pitch
six wires would share that height, at this pitch two. The merger places
those groups' port registers level with their pins.

Layers
~~~~~~

The partitions route on M1 to M5 and bring their supply out as M5 straps.
The SRAMs block M1 to M4 over their whole area. The top routes signals on
M1 to M7, crosses the partitions on M6 and M7, and carries power on M8 and
M9.

Hit latency
-----------

Latency counts the clock edges from the edge that accepts a lookup to the
edge that takes its response with ``rsp_ready`` high. The specification's
limit is 12 cycles at the farthest bank without contention. The wire column
gives the longest hop that ends at the edge, and the plan counts 100 ps per
100 um of buffered wire on M6. A ``BUFx4`` that drives 100 um of M6
(17.6 fF in the platform's RC) takes about 65 ps at SS, and the wire adds
about 8 ps, so this figure keeps room for detours and derates. It remains
an estimate, because nothing has been routed.

.. list-table::
   :header-rows: 1

   * - Edge
     - Place
     - Stage
     - Wire into the stage
   * - 0
     - top, west
     - request accepted into the input register
     - a few um from the pins
   * - 1
     - top, west
     - decode, miss-table check, bank select
     -
   * - 2
     - top, centre
     - crossbar register
     - 125 um along the arm, 125 ps
   * - 3
     - bank
     - bank port register
     - up to 50 um, 50 ps
   * - 4
     - bank
     - bank input register (queue head)
     -
   * - 5
     - bank
     - ordering check and SRAM read of all runs
     -
   * - 6
     - bank
     - SRAM data corrected and registered
     -
   * - 7
     - bank
     - tag compare and newest-match select
     -
   * - 8
     - bank
     - response register
     -
   * - 9
     - top, centre
     - crossbar return register
     - up to 50 um, 50 ps
   * - 10
     - top, west
     - response queue, ``rsp_valid`` at the port
     - 125 um along the arm, 125 ps
   * - 11
     - top, west
     - response taken
     -

A hit therefore takes 11 cycles, and 1 of the 12 is kept as wire margin.
The architecture planned 10 cycles. The bank port register was added after
the first bank placement (run bank-7 in the runs table), where the request
inputs passed the bucket hash and the queue bypass before their first
register and missed setup by 157 ps.
The longest hop, 125 um between the west end and the centre, costs about
125 ps of the 956 ps in a cycle. If flat timing shows that a hop needs a
register of its own, one stage is added on that hop, and because every bank
shares the front end and the crossbar, each bank gets it. One such stage
still fits within the limit. Every bank has the same stage count, so hits return
in order without contention.

Run top-4 placed the top with these stages and met setup at ideal clocks,
with a worst slack of +3.8 ps on the core reset into a bank, followed by
the reorder buffer's read (+5.6 ps). No hop needed a stage of its own, but
those paths keep no margin for the clock tree (record of the first top
placements).

The SRAM stage is the tightest inside a bank. The macro's typical view
gives 218 ps from clock to data, or 240 ps with the 10% derate (estimate),
which leaves 1,111 - 30 - 240 - 25 = 816 ps to correct 4 x ``RUNS``
entries (12 at ``RUNS`` = 3) and register them.

Throughput
----------

The request port accepts one request per cycle when lookups hit and their
LBAs spread over the banks. The argument runs through each resource on
the way.

* Each bank makes one SRAM access per cycle. Spread lookups load a bank with
  a quarter of a request per cycle, and even a stream to one bank keeps up
  with one lookup per cycle.
* A bank's input queue holds eight requests and returns a credit for each.
  The credit loop from the crossbar register to the bank and back takes
  about four cycles, so eight credits cover it at one request per cycle.
* At 11 cycles of latency, one request per cycle keeps about 11 of the 32
  response slots and about 8 of the 16 miss-table entries in use.
* Each bank has its own return buffer in the crossbar, so responses of
  banks that finish in the same cycle wait there, and the reorder buffer
  hands one response per cycle to the port.

An update or relocation holds its bank for two SRAM slots (read at edge 4,
write at edge 8). Spread over the banks, updates load each bank with half a
slot per cycle and the port still takes one per cycle. Merge reads and
retires take the SRAM ahead of requests, at most one read and one clear of
each sealed row of a bucket.

The merge rate bounds a long stream of updates. A page moves as 4,096 bytes
through a 128-bit staging port, which is 256 cycles to fill and 256 cycles
to drain. With the two staging SRAMs alternating, one filling while the
other drains, no merger can finish pages faster than one every 256 cycles,
and it then moves 16 bytes per cycle in each direction (14.4 GB/s at
900 MHz). The patch pass between fill and drain and the change from one
bucket to the next add to that, and the merger writes a page about every
272 cycles. Random updates land one to a page, so after the journal fills
they are accepted at that rate.

The bench holds the rate to 282 cycles a page (256 with a 10% margin) with
a DRAM that answers after 4 cycles: over 256 pages in eight buckets, with
consecutive pages (272) and with random pages and the read data of the two
page IDs returned in random order (272 whole bursts, 272 interleaved
beats), and under a stream of random updates that keeps the journal full,
both for pages written (271) and for updates accepted. The page rates of the
first three cases stay within 282 while DRAM answers a page write within
275 cycles, and read 283 at 300.

Updates to neighbouring LBAs share pages. A page holds four LBAs of each
bucket in every bank, so one page write can carry up to 16 entries of a
bucket.

The bench measures the lookup figures as ``hit_latency_cycles`` and
``hit_requests_per_kcycle`` (1,000 is one per cycle).

Partition port budgets
----------------------

Every partition port is registered inside its partition, and the budgets
give the top's wire most of the cycle. They are derived from the period,
the uncertainty and the longest wire of each port group.

.. list-table:: Budget of a core cycle between two levels
   :header-rows: 1

   * - Item
     - ps
   * - clock period
     - 1,111
   * - setup uncertainty
     - 30
   * - clock skew between the port registers of two levels (5% of the period)
     - 55
   * - partition side of an input, pin to register with setup
     - 200
   * - partition side of an output, clock to pin with clock to output
     - 200
   * - left for the top's wire between two partitions
     - 626
   * - longest such wire, merger to a west bank's merge pins (175 um,
       estimate)
     - 175

A partition's SDC therefore sets 1,111 - 30 - 200 = 881 ps of input and
output delay on its core ports, counted from the mean clock arrival at its
port registers. A top register that drives a partition input has
881 - 55 - 100 = 726 ps for its own clock to output, buffers and wire. The
minimum delays are 0 ps, so each level meets hold on its own with no help
from the wire.

.. list-table::
   :header-rows: 1

   * - Partition
     - Ports
     - Other end
     - Longest wire (estimate)
     - Delay in the SDC
   * - bank
     - ``xb_req_*`` in, ``xb_req_credit``, ``xb_req_open``, ``xb_rsp_*`` out
     - crossbar registers at the centre
     - 50 um
     - 881 ps
   * - bank
     - ``mg_full_*``, ``mg_row_*`` out
     - centre column registers (west banks), merger (east banks)
     - 20 um
     - 881 ps
   * - bank
     - ``mg_read_*``, ``mg_retire_*`` in
     - merger
     - 175 um
     - 881 ps
   * - bank
     - ``cfg_*``, ``rst_n`` in, ``evt_*`` out
     - register block, clock unit and counters at the west end
     - 185 um
     - 881 ps
   * - merger
     - ``bank0_*`` to ``bank3_*``
     - banks and centre column registers
     - 175 um
     - 881 ps
   * - merger
     - ``miss_*``, ``cfg_*``, ``evt_*``, ``rst_n``, ``tracker_rst_n``
     - front end, register block, clock unit at the west end
     - 300 um
     - 881 ps
   * - merger
     - ``dram_*``
     - top pins on the east edge (555 ps outside, 20 ps for the pin wire)
     - 6 um
     - 575 ps, leaving 506 ps inside
   * - both
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out`` in ``func``
     - top pins on the west edge
     - 310 um
     - 555 ps
   * - both
     - ``scan_in``, ``scan_out`` in ``scan_shift``
     - top pins on the west edge (4.0 ns outside)
     - 310 um
     - 4.5 ns, leaving 5.47 ns inside
   * - merger
     - ``dram_*`` in ``scan_shift``
     - as in ``func``, 506 ps inside
     - 6 um
     - 10,000 - 30 - 506 = 9.464 ns
   * - both
     - every other port in ``scan_shift``
     - as in ``func``
     - 300 um
     - 10,000 - 30 - 200 = 9.77 ns

The longest wire in the table, 300 um from the west end to the merger,
costs about 300 ps, which is under half of the 626 ps. Every port is taken
as driven by a ``BUFx4_ASAP7_75t_R`` and as driving 10 fF.

In ``scan_shift``, ``scan_en`` and ``test_mode`` are held high by case
analysis. In ``func`` the partitions leave them free, so that the flow
times and buffers the enable's net. It reaches every flop's SE pin (3,838
in a bank at run bank-9) through a buffer tree of three levels (about
200 ps) and about 70 ps of SE setup, so it gets half the period inside and
555 ps outside. ``test_mode`` and the scan data ports share that budget,
because they carry data only while shifting.

The placed runs with these budgets are in the record of placement with the
plan's port budgets. At ideal clocks run merger-5 misses by 38.1 ps on
the bank outputs that one register drives, and run bank-7 by 155.8 ps on
request inputs that pass through logic before the SRAM address registers.
Both paths lie between a port and its register and need RTL changes.

Power grid and IR drop
----------------------

Each partition has M1 and M2 rails under its cell rows and M5 straps
(0.12 um wide at a 5.4 um pitch) over the whole block, SRAMs included, and
brings its supply out on the M5 straps. The SRAMs' supply pins are M4
bars, which the M5 straps above them take down. The top has the same
rails and M5 straps in its own regions. Its M6 and M7 straps (0.288 um at
a 10.8 um pitch) cross the whole core and land on every partition's M5
straps from M6, and the main grid runs on M8 (horizontal) and M9
(vertical) in straps of 1.6 um at a 12.5 um pitch.

The top is fed as from bumps on a 50 um pitch for each rail, with the VSS
bumps half a pitch north and east of the VDD bumps. Every bump feeds the
M9 strap of its own net nearest to it at 9 points 2 um apart, along the
16 um of strap under its pad. In run top-4's floorplan this gives 30 bumps
and 270 feed points on each rail. The grid is built in every floorplan,
but no IR analysis has been run yet.

The specification allows 3% of static IR drop on each rail. A cell inside a
partition sees the top's drop from the bump to the partition's M5 straps
plus the partition's own drop, since the two add, so the top gets 2% and
each partition 1%. At the typical corner (0.7 V), at which the drop is
analysed, this is 14 mV for the top and 7 mV for a partition.

The SRAMs set the density. The IR analysis uses 2.5 mW for each
``fakeram7_64x256`` and 3.5 mW for each ``fakeram_256x128`` (estimates). 2.5
mW over 1,556 um2 is 1.6 W/mm2 on a macro, and about 1.5 W/mm2 over a bank's
SRAM columns with the logic between them. The staging SRAMs reach 2.5 W/mm2
on their own footprint, but together they cover only 2,809 um2. A bump cell
of 50 x 50 um at 1.5 W/mm2 draws 3.75 mW, or 5.4 mA per rail at 0.7 V, so
the path from a bump to a partition's M5 straps may have about 14 mV / 5.4
mA = 2.6 ohm. With a single feed point for each bump the current crowds into
one via stack, and the drop over the SRAM columns comes to about 2.5%
(estimate), over the top's share. Spreading the feed over 16 um of M9 strap
removes that crowding.

Scan
----

The design has full scan with clock gating. The flow swaps every flop for
its scan twin after synthesis and stitches chains by placement. Each level
has its own chains of at most about 600 flops, and the top brings every
chain out to its own ``scan_in`` and ``scan_out`` bit. While ``scan_en`` is
high every clock gate passes every edge. ``test_mode`` has no load.

.. list-table::
   :header-rows: 1

   * - Level
     - Flops, estimate
     - Flops after the scan swap (run)
     - Chains
     - Flops in a chain
     - ``scan_in``, ``scan_out`` bits
   * - ``l2p_top``
     - about 6,700
     - 6,566 (top-4)
     - 12
     - 547 to 548
     - 11:0
   * - ``l2p_bank`` k
     - about 3,400
     - 3,838 (bank-9)
     - 8
     - 479 to 480
     - 12 + 8 k to 19 + 8 k
   * - ``l2p_merger``
     - about 7,000
     - 6,289 (merger-7)
     - 12
     - 524 to 525
     - 55:44

There are 12 + 4 x 8 + 12 = 56 chains. The flop estimates came from the
largest stores of each level. The top holds the two pass-through stages
(1,026 flops), the reorder buffer (about 1,440) and the miss table (about
1,760). A bank holds its input queue (about 820) and the corrected read
data (3 x 4 x 57 = 684 bits at ``RUNS`` = 3). The merger holds its entry
buffer (about 3,800) and the row intake (about 1,600). The longest chain,
548 flops, takes 5.5 us to load at 100 MHz. If a level has more flops than
its chains take at 600, the chains grow, because the scan ports are fixed.
The first synthesis found 7,312 flops in the merger, which would have
needed 610 a chain, but the merger as placed in run merger-7 fits within
600. The chain lengths of the bank and the merger were counted by the scan
shift simulation on the placed databases of runs bank-9 and merger-7.

Measured targets
----------------

Every target below is judged by a run. No level has been routed, no clock
tree has been built and no IR analysis has been run, so none has been
judged yet. The last column gives the latest figure in the runs, read at
placement with ideal clocks at the slow corner where it is a timing figure.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Where it is judged
     - Latest figure (run)
   * - setup, every mode and level
     - 1.111 ns (900 MHz) at SS, 0.63 V, 100 C, 10 ns in ``scan_shift``
     - signoff timing of each level
     - ``func`` WNS -155.8 ps (bank-7), -38.1 ps (merger-5), +3.8 ps
       (top-4)
   * - hold, every mode and level
     - 8 ps uncertainty, at SS and FF
     - signoff timing of each level
     - not judged before the clock tree
   * - flat timing across the levels
     - the same limits, with extracted parasitics of both levels
     - the project's flat timing script
     - not run
   * - partition port budgets and skew at port registers
     - the budgets above
     - signoff timing of each partition
     - the setup misses above lie at ports, skew not judged
   * - hit latency, equal for every bank
     - at most 12 cycles
     - bench figure ``hit_latency_cycles``
     - not in the runs
   * - throughput with hits spread over the banks
     - one request per cycle (1,000 per kcycle)
     - bench figure ``hit_requests_per_kcycle``
     - not in the runs
   * - cells
     - 26,000 top, 44,000 bank, 38,000 merger
     - signoff ``size``
     - 25,529 (top-4), 25,266 (bank-6), 18,954 (merger-5) at synthesis
   * - macros
     - 4 x ``RUNS`` + 2 (14 at ``RUNS`` = 3)
     - signoff ``macros``
     - 14
   * - SLVT cells
     - at most 28% of the cells of each level
     - project script
     - 17.8% bank, 8.0% merger at the first synthesis
   * - utilization
     - 53% bank, 54% merger
     - project script on the floorplan
     - 0.532 (bank-7), 0.542 (merger-5)
   * - channels between partitions
     - at most 10 um
     - project script on the floorplan
     - 8.21 um (top-4)
   * - static IR drop
     - 2% top, 1% each partition
     - signoff ``ir``
     - not run
   * - scan chains
     - 56 chains of at most about 600 flops, each shifted end to end
     - project scan shift simulation
     - longest chain 548 flops (top-4), shift simulation not in the runs
   * - control outputs after reset
     - no unknown value
     - project four-state simulation (Icarus)
     - not in the runs
   * - DRC and LVS
     - no class of error beyond a stock ASAP7 block's
     - signoff
     - not routed
