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
   * - register settings and the AXI4-Lite slave
     - ``csr_rst_n``
   * - DRAM transaction tracker and its skid buffers (``tracker_rst_n``)
     - both resets low together
   * - clock divider and ``csr_phase``
     - both resets low together
   * - two pass-through registers
     - never reset

The exceptions keep the surroundings intact across a reset of one domain.
The tracker must finish a write burst that the DRAM slave has already begun
and collect every outstanding response, or the slave would take the next
burst as the rest of the old one. The divider keeps ``csr_clk`` running, so
the register master loses no handshake during a core reset. The pass-through
bus has no back-pressure, so a reset would lose beats.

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
     - the specification's budgets, listed in Integration, section Timing
       at the ports
   * - ``scan_shift``
     - 1, 1
     - every register on ``clk`` at 10 ns (100 MHz)
     - pass every edge
     - 4.0 ns in and out on the scan ports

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
     - ``RUNS`` in each bank, 16 at ``RUNS`` = 4
   * - ``fakeram_256x128``
     - ``ram_256x128``
     - 16.72 x 84.0 um
     - 1,404.5 um2
     - 2 in the merger

The cell estimates and ceilings of the levels are the specification's. For
the area, one cell in five is taken as a scan flop of about 0.36 um2
(``SDFHx1`` is 1.35 x 0.27 um) and the others as about 0.06 um2 (``NAND2xp5``
is 0.216 x 0.27 um). The mean is 0.2 x 0.36 + 0.8 x 0.06 = 0.12 um2 a cell.
The first synthesis replaces this figure.

.. list-table:: Area estimate at ``RUNS`` = 4
   :header-rows: 1

   * - Level
     - Cells (ceiling)
     - Cell area
     - Macro area
     - Utilization
     - Core area
     - Outline
   * - ``l2p_bank``, 4 copies
     - 22,000 (44,000)
     - 2,640 um2
     - 4 x 1,556.1 = 6,224 um2
     - 53%
     - 8,864 / 0.53 = 16,725 um2
     - 133 x 126 um (16,758 um2)
   * - ``l2p_merger``
     - 19,000 (38,000)
     - 2,280 um2
     - 2 x 1,404.5 = 2,809 um2
     - 54%
     - 5,089 / 0.54 = 9,424 um2
     - 33.2 x 285 um (9,462 um2)
   * - ``l2p_top``
     - 13,000 (26,000)
     - 1,560 um2
     - none
     -
     - arm, centre column and channel, about 20,400 um2
     -

The design totals about 120,000 cells and 18 macros. Placement adds a hold
buffer on most SRAM inputs, because the macros need 50 ps of hold at every
corner. A ``fakeram7_64x256`` has 264 inputs and a ``fakeram_256x128`` 138,
so up to 16 x 264 + 2 x 138 = 4,500 buffers are added, and the placed count
lies about 4% above the synthesized one.

``RUNS`` is set at the first synthesis to the value whose bank comes nearest
22,000 cells. Each further run adds 1,556 um2 of SRAM to every bank, which
is 2,936 um2 of bank core at 53% and about 11,700 um2 over four banks.
At 5 or 6 runs a column holds three SRAMs (140.4 um), more than a 126 um
bank can take. The macro count
is 4 x ``RUNS`` + 2, and the outline is fixed at RTL freeze from the
synthesized areas.

Floorplan
---------

The die is first estimated at 345 x 290 um (1.19:1, wider east-west), with
a core inset of 2.5 um on every side (340 x 285 um, 96,900 um2). The four
banks and the merger take 4 x 16,758 + 9,462 = 76,494 um2 of it, and the
top's own regions take the remaining 20,406 um2 (21%).

.. list-table::
   :header-rows: 1

   * - Region
     - Place (x, y in um from the south-west corner of the die)
     - Contents
   * - ``u_bank0``, R0
     - 2.5 to 135.5, 161.5 to 287.5
     - bank, north-west
   * - ``u_bank1``, R0
     - 165.5 to 298.5, 161.5 to 287.5
     - bank, north-east
   * - ``u_bank2``, MX
     - 2.5 to 135.5, 2.5 to 128.5
     - bank, south-west
   * - ``u_bank3``, MX
     - 165.5 to 298.5, 2.5 to 128.5
     - bank, south-east
   * - arm
     - 2.5 to 306.5, 128.5 to 161.5
     - front end and register block at the west end, crossbar at the
       centre
   * - centre column
     - 135.5 to 165.5, 2.5 to 287.5
     - crossbar, pass-through registers, row registers of the west banks
   * - channel
     - 298.5 to 306.5, 2.5 to 287.5
     - east banks' rows into the merger
   * - ``u_merger``, R0
     - 306.5 to 339.7, 2.5 to 287.5
     - merger, beside the DRAM pins

The widths add up as 2.5 + 133 + 30 + 133 + 8 + 33.2 + 5.3 = 345 um, with
5.3 um left between the merger and the east pins. The heights add up as
2.5 + 126 + 33 + 126 + 2.5 = 290 um. The arm is 33 um tall over its whole
length, which is above the 30 um that its west end needs for the pins. The
only plain channel between partitions is the 8 um channel in front of the
merger, inside the limit of 10 um.

Inside a bank the SRAMs stand in two columns of two in the north part
(93.6 um tall), against the west and east edges, with their pins toward a
central logic column. The west column is mirrored (MY) so that its pins face
east. The request logic fills the south part. A bank's crossbar pins lie on
its south edge, so in every copy (R0 in the north, MX in the south) they
face the arm. The merge pins lie on the south part of the east edge, which
the SRAMs leave free for 126 - 93.6 = 32.4 um.

In the merger the two staging SRAMs stand in the north-east and south-east
corners (84 um each) with their pins toward the logic in the west part. The
west edge stays free for the rows and the front end's ports, and the east
edge between the SRAMs (285 - 2 x 84 = 117 um) takes the DRAM port.

The east banks' rows cross the channel straight into the merger. The west
banks' rows are registered once in the centre column and run east over the
east banks on M6, and the merger gives the east banks' rows one extra input
stage, so that all four rows arrive in the same cycle.

Pins
~~~~

A pin is placed at two routing tracks. On the horizontal layers this is
0.096 um on M4 (10.4 pins per um) and 0.128 um on M6 (7.8 pins per um), so
an edge that uses both takes 18.2 pins per um. M5 and M7 give the same on
the vertical layers. A partition uses M4 or M5 alone.

.. list-table:: Top pins
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layers
     - Span needed
   * - west
     - ``clk``, ``rst_n``, ``csr_rst_n``, ``csr_phase``, ``req_*``,
       ``rsp_*``, ``csr_*``, ``scan_*``, ``test_mode``
     - 420
     - M4, M6
     - 420 / 18.2 = 23 um of the arm's 33 um
   * - east
     - ``dram_*``
     - 686
     - M4, M6
     - 38 um, facing the merger's DRAM pins
   * - north
     - ``pt_in_*``
     - 513
     - M5, M7
     - 28 um of the centre column's 30 um
   * - south
     - ``pt_out_*``
     - 513
     - M5, M7
     - 28 um of the centre column's 30 um

The pass-through pins use 94% of the centre column's width. The pins on M7
may spread wider over the banks, because the top routes over the partitions
on M6 and M7.

.. list-table:: Partition pins
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer
     - Span needed
   * - bank, edge facing the arm
     - ``xb_*``, ``cfg_*``, ``evt_*``, scan, clock and reset
     - 192
     - M5
     - 18.4 um, next to the centre column
   * - bank, east edge (south part in R0)
     - ``mg_*``
     - 286
     - M4
     - 27.5 um of the 32.4 um below the SRAMs
   * - merger, west edge
     - ``bank0_*`` to ``bank3_*``, ``miss_*``, ``cfg_*``, ``evt_*``, scan,
       clock and resets
     - 1,323
     - M4
     - 127 um, centred on the arm
   * - merger, east edge
     - ``dram_*``
     - 686
     - M4
     - 65.9 um of the 117 um between the staging SRAMs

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
about 8 ps, so this figure keeps room for detours and derates. It is an
estimate until the first placed run.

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
     - bank input register
     - up to 50 um, 50 ps
   * - 4
     - bank
     - ordering check and SRAM read of all runs
     -
   * - 5
     - bank
     - SRAM data corrected and registered
     -
   * - 6
     - bank
     - tag compare and newest-match select
     -
   * - 7
     - bank
     - response register
     -
   * - 8
     - top, centre
     - crossbar return register
     - up to 50 um, 50 ps
   * - 9
     - top, west
     - response queue, ``rsp_valid`` at the port
     - 125 um along the arm, 125 ps
   * - 10
     - top, west
     - response taken
     -

A hit therefore takes 10 cycles, and 2 of the 12 are kept as wire margin.
The longest hop, 125 um between the west end and the centre, costs about
125 ps of the 956 ps in a cycle. If flat timing shows that a hop needs a
register of its own, one stage is added on that hop, and because every bank
shares the front end and the crossbar, each bank gets it. Two such stages
fit within the limit. Every bank has the same stage count, so hits return
in order without contention.

The SRAM stage is the tightest inside a bank. The macro's typical view
gives 218 ps from clock to data, or 240 ps with the 10% derate (estimate),
which leaves 1,111 - 30 - 240 - 25 = 816 ps to correct 4 x ``RUNS``
entries and register them.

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
* At 10 cycles of latency, one request per cycle keeps about 10 of the 32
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
to drain. With the two staging SRAMs alternating, the merger finishes about
one page every 256 cycles and moves 16 bytes per cycle in each direction
(14.4 GB/s at 900 MHz). Random updates land one to a page, so after the
journal fills they are accepted at about one per 256 cycles. Updates to
neighbouring LBAs share pages. A page holds four LBAs of each bucket in
every bank, so one page write can carry up to 16 entries of a bucket.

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
     - ``scan_in``, ``scan_out`` in ``scan_shift``
     - top pins on the west edge (4.0 ns outside)
     - 310 um
     - 4.5 ns, leaving 5.47 ns inside

The longest wire in the table, 300 um from the west end to the merger,
costs about 300 ps, which is under half of the 626 ps. ``scan_en`` and
``test_mode`` are constant in each mode and are set by case analysis.

Power grid and IR drop
----------------------

Each partition has M1 and M2 rails under its cell rows and M5 straps, and
brings its supply out on the M5 straps. The top has the same rails and
straps in its own regions, lands on every partition's M5 straps from M6,
and carries the main grid on M8 (horizontal) and M9 (vertical). The top is
fed as from bumps on a 50 um pitch for each rail, and every bump feeds the
16 um of M9 strap under its pad.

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
chain out to its own ``scan_in`` and ``scan_out`` bit. While ``scan_en`` and
``test_mode`` are high every clock gate passes every edge.

.. list-table::
   :header-rows: 1

   * - Level
     - Flops (estimate)
     - Chains
     - ``scan_in``, ``scan_out`` bits
   * - ``l2p_top``
     - about 6,700
     - 12
     - 11:0
   * - ``l2p_bank`` k
     - about 3,400
     - 8
     - 12 + 8 k to 19 + 8 k
   * - ``l2p_merger``
     - about 7,000
     - 12
     - 55:44

There are 12 + 4 x 8 + 12 = 56 chains. The flop estimates come from the
largest stores of each level. The top holds the two pass-through stages
(1,026 flops), the reorder buffer (about 1,440) and the miss table (about
1,760). A bank holds its input queue (about 820) and the corrected read data
(1,024 at ``RUNS`` = 4). The merger holds its entry buffer (about 3,800) and
the row intake (about 1,600). At 600 flops a chain takes 6 us to load at
100 MHz. If the first synthesis finds more flops than the chains take at
600, the chains grow, because the scan ports are fixed.

Measured targets
----------------

Every target below is judged by a run, and none has been measured yet. The
results are recorded with the runs.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Where it is judged
   * - setup, every mode and level
     - 1.111 ns (900 MHz) at SS, 0.63 V, 100 C, 10 ns in ``scan_shift``
     - signoff timing of each level
   * - hold, every mode and level
     - 8 ps uncertainty, at SS and FF
     - signoff timing of each level
   * - flat timing across the levels
     - the same limits, with extracted parasitics of both levels
     - the project's flat timing script
   * - partition port budgets and skew at port registers
     - the budgets above
     - signoff timing of each partition
   * - hit latency, equal for every bank
     - at most 12 cycles
     - bench figure ``hit_latency_cycles``
   * - throughput with hits spread over the banks
     - one request per cycle (1,000 per kcycle)
     - bench figure ``hit_requests_per_kcycle``
   * - cells
     - 26,000 top, 44,000 bank, 38,000 merger
     - signoff ``size``
   * - macros
     - 4 x ``RUNS`` + 2 (18 at ``RUNS`` = 4)
     - signoff ``macros``
   * - SLVT cells
     - at most 28% of the cells of each level
     - project script
   * - utilization
     - 53% bank, 54% merger
     - project script on the floorplan
   * - channels between partitions
     - at most 10 um
     - project script on the floorplan
   * - static IR drop
     - 2% top, 1% each partition
     - signoff ``ir``
   * - scan chains
     - 56 chains of at most about 600 flops, each shifted end to end
     - project scan shift simulation
   * - control outputs after reset
     - no unknown value
     - project four-state simulation (Icarus)
   * - DRC and LVS
     - no class of error beyond a stock ASAP7 block's
     - signoff
