Integration
===========

Zizania-L2P is delivered as a hardened block ``l2p_top`` with its two
partitions inside it: the bank ``l2p_bank`` (four copies, ``u_bank0`` to
``u_bank3``) and the merger ``l2p_merger`` (``u_merger``). You place one
block for each FTL core cluster. Each copy has its own request port, DRAM
port and register slave, and shares nothing with the other copy. A bank
has three runs (``RUNS`` = 3), so each block holds 4 x 3 + 2 = 14 SRAM
macros and a journal of 4 x 768 = 3,072 deltas.

State of the levels
-------------------

The block is not signed off. Every measured figure on this page names the
run it comes from. The current layouts are built on the RTL with the
review cases, and the older runs named below (top-16, bank-15 and
merger-15) predate that RTL.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - State
   * - ``l2p_bank``
     - bank-17
     - SIGNOFF PASS with 27 checks passed. Setup +3.1 ps at SS, hold
       +5.8 ps at FF.
   * - ``l2p_merger``
     - merger-20
     - Routed with 0 markers, SIGNOFF FAIL on clocks: clock slew of 87.5 ps
       at TT against 60 ps on three pins, and port register skew of
       63.2 ps against 55.6 ps. Setup (-34.5 ps at SS), output setup
       (-21.8 ps on 17 ports), hold (-21.6 ps at FF on 856 endpoints) and
       signal slew (151 pins at SS) are open.
   * - ``l2p_top``
     - top-23
     - Routed with 5,267 markers left after two bounded rounds. The final
       stage reads setup -87.5 ps at SS and hold -32.8 ps at FF on that
       route. No sign-off run was made.

The last sign-off run of the top is that of top-16, on the old RTL with
bank-15 and merger-15, which ended SIGNOFF OPEN (record "The top's first
whole sign-off run"). Top-23 was built on the views of bank-16 and
merger-20. Bank-17 changed the bank's database after that in its fix
stage, so the top has not yet been built on the bank that is signed off.
The records "Rebuild on the review-case RTL" and "Hold closure and the
top's route" describe these runs.

The hand-off views have not been written from any of these databases.
The last hand-off in the run records was made by ``make handoff`` on
top-11's databases (record "Routability of the top and the merger",
section Sign-off and project checks on top-11). The partition budget
tables and pin orders on this page were written by the hand-off scripts
before the rebuild, from the layout of top-16 with bank-15 and merger-15.
Views, below, lists what was run on each view.

Instancing the block
--------------------

Place ``l2p_top`` in orientation R0 with the FTL cores and the register
master on its west side and the DRAM interconnect on its east side. The
host DMA's write-data bus comes in on the north edge and leaves on the
south edge toward the flash channel encoder. Connect ``VDD`` and ``VSS``
to your bumps as described in Supply below. Every port is registered next
to its pin, and no path runs from an input to an output of the block
without a register.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - What to connect
   * - ``clk``, ``rst_n``
     - west
     - ``clk``
     - core clock and the core reset
   * - ``req_*``, ``rsp_*``
     - west
     - ``clk``
     - the FTL cores' request and response ports
   * - ``csr_*``, ``csr_rst_n``, ``csr_phase``
     - west
     - ``csr_clk``, ``clk`` for ``csr_phase``
     - the register master on AXI4-Lite
   * - ``scan_*``, ``test_mode``
     - west
     - ``clk``
     - the tester or your compression logic
   * - ``dram_*``
     - east
     - ``clk``
     - an AXI4 slave port of the DRAM interconnect
   * - ``pt_in_*``
     - north
     - ``clk``
     - the host DMA's write-data bus
   * - ``pt_out_*``
     - south
     - ``clk``
     - the flash channel encoder

The ports and their behaviour are specified in the Interface page. This
page covers what you need to place, connect and time the block.

Clocks
------

Drive ``clk`` on the west edge from your core clock tree at 900 MHz
(1.111 ns). The block makes ``csr_clk`` itself, so there is no second clock
to connect. An ICG in the clock unit passes every second rising edge of
``clk``, so ``csr_clk`` runs at 450 MHz and each of its rising edges is a
rising edge of ``clk`` (``-edges {1 2 5}`` of ``clk``). The ICG output is a
branch of the block's own ``clk`` tree.

``csr_phase`` is a ``clk`` register that is high in the core cycle that
ends with a ``csr_clk`` rising edge. The register master runs on ``clk``
and uses ``csr_phase`` as its enable. It samples the ``csr_*`` outputs and
changes the ``csr_*`` inputs, ``csr_rst_n`` included, only on the ``clk``
edge that ends a cycle in which ``csr_phase`` is high. These inputs are
timed against ``csr_clk``, so a change launched on any other edge leaves
the block too little time. A master with its own half-rate clock must
align it with ``csr_phase`` after each joint reset, because the divider
restarts then.

The port budgets count from the mean clock arrival at the block's port
registers. Balance your tree so that the registers next to the block see
``clk`` at that time. The block's Liberty gives its insertion delay in its
``max_clock_tree_path`` and ``min_clock_tree_path`` arcs. On top-16's
database the top's registers see ``clk`` 627 ps after the pin at SS on
average (clock table under Partition budgets). Top-23's final stage reads
702.6 ps on a route that still has markers, so expect this figure to move
with the final layout.

Resets
------

Both resets are synchronous and active low: ``rst_n`` for the core domain
and ``csr_rst_n`` for the CSR domain. The block has no reset synchronizer
of its own. Drive both from registers on ``clk`` after your own reset
synchronizer, and change ``csr_rst_n`` only on the edges on which the
register master may change its other inputs.

Each reset must be sampled low on at least two ``clk`` edges. For
``rst_n`` this rule is new (Interface, section Reset behaviour, and
Design review, case R12). After a pulse that is low at a single edge, the
front end leaves its reset at the edge at which the banks enter theirs,
and ``req_ready`` can be high for one cycle before the banks close their
ports. The RTL is unchanged, and the
bench case ``short_reset`` checks ``req_ready`` after every edge of two-
and three-edge pulses.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it does
   * - ``rst_n`` alone
     - Drops every request in flight without a response, clears the
       journal (each bank writes all of its SRAM rows to zero, which takes
       64 cycles) and holds ``req_ready`` low until that is done. The event
       counters and the core status bits are cleared. The DRAM port keeps
       running: it finishes every open write burst with every strobe low,
       takes every outstanding response, and starts nothing new until
       nothing is outstanding. ``csr_clk``, ``csr_phase``, the register
       slave and the pass-through bus go on, and the settings keep their
       values.
   * - ``csr_rst_n`` alone
     - Returns every register setting except ``MAP_BASE_LO``,
       ``MAP_BASE_HI`` and ``CTRL.merge_pause`` to its reset value and
       drops a register access in flight. The map base and the pause keep
       their values, so a merge in progress and miss reads keep using the
       map at ``MAP_BASE``, and a pause set by firmware stays set. The
       core's status bits, logs and an armed ECC injection are kept too.
       Every ``csr_*ready`` and ``csr_*valid`` output is low meanwhile.
       Requests, merges and the counters go on, with the other settings at
       their reset values from the next cycle.
   * - both low together
     - Both of the above, except that every register setting returns to
       its reset value, the map base and the pause included. In addition
       the clock divider, ``csr_phase`` and the DRAM transaction tracker
       are reset. The divider stops with its gate closed, so ``csr_clk``
       has no edges while both resets are low and never runs at the core
       rate.

``rst_n`` is registered at the block's pin and again at each partition's
pins. Counting the first ``clk`` edge that samples ``rst_n`` low as edge 0,
a core reset acts in the front end at edge 1 and in the banks and the
merger at edge 2. It ends at the same counts after the edge that samples
``rst_n`` high.

After a joint reset both domains stay in reset up to and including the
second ``csr_clk`` rising edge after the ``clk`` edge that samples
``rst_n`` high, so the CSR
registers are reset on real edges and the core never runs on a setting
that has not been reset. Until then a ``clk`` register holds every
AXI4-Lite valid and ready output low, since the registers behind them had
no clock during the joint reset. Interface, section Reset behaviour, gives
the edges.

Use this sequence:

#. At power-up hold ``rst_n`` and ``csr_rst_n`` low together on at least
   two ``clk`` edges. Only a joint reset resets the divider, ``csr_phase``
   and the DRAM tracker.
#. Release both. The order does not matter.
#. Wait for ``req_ready`` to rise, or for ``STATUS.init_busy`` to fall,
   before you count on the request port. The banks clear their rows first.
#. Start register accesses once the AXI4-Lite ready outputs are high,
   which is from the third ``csr_clk`` edge after ``rst_n`` is sampled high.

A core reset alone drops the requests in flight, so the FTL must forget
their tags. It leaves the DRAM port finishing its open transfers, so keep
the DRAM interconnect out of reset while the core is reset alone. If you
reset the interconnect, pull both resets low with it.

Timing at the ports
-------------------

The block's SDC assumes these delays outside the block. An input delay is
the time after the clock edge by which your logic delivers the input. An
output delay is the time that your logic needs from the pin to its own
register, setup included. Every minimum delay is 0 ps, so the block meets
hold for an input that changes right at the clock edge, and its outputs
change no earlier than the edge. Every input is taken as driven by a
``BUFx4_ASAP7_75t_R``, and every output drives 10 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``req_*``, ``rsp_*``, ``rst_n``, ``csr_phase``
     - ``clk``
     - 444 ps
     - 444 ps
   * - ``dram_*``
     - ``clk``
     - 555 ps
     - 555 ps
   * - ``csr_*`` of the AXI4-Lite slave, ``csr_rst_n``
     - ``csr_clk``
     - 1,000 ps
     - 1,000 ps
   * - ``pt_in_*``
     - ``clk``
     - 555 ps
     -
   * - ``pt_out_*``
     - ``clk``
     -
     - 500 ps
   * - ``scan_*``, ``test_mode`` in ``func``, tied low
     - ``clk``
     - 444 ps
     - 444 ps
   * - every port in ``scan_shift``
     - ``clk`` at 10 ns
     - 4.0 ns
     - 4.0 ns

At 1.111 ns with 30 ps of setup uncertainty, a request input with 444 ps
outside leaves 637 ps inside the block. The FTL cores are expected right
next to the west edge, which is why the request and response budgets are
the tightest. A ``csr_*`` delay counts from the ``clk`` edge at which
``csr_clk`` rises. The AXI4-Lite valid and ready outputs are also driven
by the clock unit's joint-reset hold, a ``clk`` register that changes
only at a ``clk`` edge after which ``csr_phase`` is low. Your master
samples that change two ``clk`` cycles later at the earliest, so the SDC
gives that path two cycles, with the reason written beside the
exception.

DRAM port
---------

The AXI4 master carries only the signals listed in Interface, section DRAM
port, with 555 ps outside in each direction. Tie ``AxLOCK``, ``AxCACHE``,
``AxPROT`` and ``AxQOS`` at the slave to the values that your memory system
needs for the map region. The block makes only normal, non-exclusive
accesses, and its ordering does not rest on these attributes. ``AxREGION``
and the user signals are not present.

.. list-table::
   :header-rows: 1

   * - Item
     - What your interconnect must support
   * - IDs
     - 5 bits, with 18 values in use (16 for miss reads, 2 for pages)
   * - outstanding transfers
     - 16 single-beat miss reads, two page reads and two page writes, each
       page as 8 bursts of 16 beats
   * - order
     - AXI order within one ID. The block orders reads and writes of the
       same map page itself, so no order across IDs is needed.
   * - ``dram_bready``
     - always high outside a joint reset
   * - ``dram_rready``
     - low in the cycle after each beat taken, miss data included
   * - address
     - 40 bits, the map at ``MAP_BASE`` with 4 bytes for each LBA that the
       FTL uses
   * - error responses
     - reported in ``STATUS.dram_error``. A miss read is answered
       ``error``. A page gets ``RETRY_LIMIT`` + 1 attempts, after which
       its bucket is set aside until ``CTRL.merge_retry`` is written.

Inside the block each DRAM pin faces its own pin on the merger, on the same
layer, through one buffer. The merger's SDC gives its DRAM ports 575 ps
outside in ``func`` (your 555 ps and 20 ps for the wire to the pins), which
leaves 506 ps inside, and 10,000 - 30 - 506 = 9,464 ps in ``scan_shift``
(Plan, section Partition port budgets).

Register slave
--------------

The AXI4-Lite slave decodes 12 address bits, so give it a 4 KiB window. It
has no ``AxPROT`` input, and every access is answered OKAY. Its ports are
timed on ``csr_clk`` with 1,000 ps outside, which means that your master
must follow ``csr_phase`` as described in Clocks.

Pass-through bus
----------------

``pt_in_data[511:0]`` and ``pt_in_valid`` enter on the north edge, and
``pt_out_data`` and ``pt_out_valid`` leave on the south edge exactly two
``clk`` edges later. The bus has one register stage at the north end and
one at the south end of the centre column. It runs on ``clk``, has no
ready and no reset, and carries its bits unchanged and in the same order on
both edges. Neither reset interrupts it, so the flash channel encoder must
take every beat in the cycle it appears. The inputs have 555 ps outside and
the outputs 500 ps.

The 513 pins of each edge lie on M7, centred on the centre column and
spread over the banks beside it (116.38 to 187.66 um from the west edge in
top-23's floorplan). Place the host DMA's source north of them and the
encoder south of them.

Scan
----

The 56 chains come out as ``scan_in[55:0]`` and ``scan_out[55:0]`` on the
west edge. Bits 11:0 are the top's chains, bits 12 + 8 k to 19 + 8 k those
of bank k, and bits 55:44 the merger's. Connect every pair to a tester
channel or to your compression logic.

In test, hold ``test_mode`` high and raise ``scan_en`` to shift at up to
100 MHz. ``scan_en`` opens every clock gate, and ``test_mode`` has no load
inside the block. In functional use tie ``scan_en``, ``test_mode`` and
``scan_in`` low. The shift mode's SDC times every port with 4.0 ns outside
at 10 ns.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Flops in a chain
     - Counted on
   * - ``l2p_top``
     - 12
     - 547 and 548
     - top-16's final database (old RTL)
   * - ``l2p_bank``, each copy
     - 8
     - 489
     - bank-16's final database
   * - ``l2p_merger``
     - 12
     - 524 and 525
     - the first placed database (record "Scan shift and four-state reset
       checks")

The scan shift simulation passed through all 56 chains on top-16's final
database, the longest with 548 flops, so a load takes 548 shift cycles, or
5.5 us at 100 MHz. On the new RTL it passed on the final databases of
bank-16 and merger-20 (8 and 12 chains), and it has not been run on
top-23.

Supply
------

The block has one supply, ``VDD`` and ``VSS``. Its grid comes out as M8
(horizontal) and M9 (vertical) straps, 1.6 um wide at a 12.5 um pitch,
which the abstract gives as the supply pins. Below them the top's M6 and
M7 straps (0.288 um at 10.8 um) land on every partition's M5 straps
(0.12 um at 5.4 um), and the partitions bring their supply out on M5 only.

The grid expects bumps on a 50 um pitch for each rail, with the VSS bumps
half a pitch north and east of the VDD bumps. Each bump lands on the 16 um
of M9 strap under its pad and feeds it at 9 points 2 um apart. The
floorplan script now takes every row and column of bumps that fits on the
die, which in top-23's floorplan gives 42 bumps and 378 feed points on
each rail. The feed points of the top's last IR analysis, in
``signoff/l2p_top.power.toml``, are still those of top-16's floorplan
(30 bumps, 270 points on each rail), and ``make
power-sources-l2p_top`` must copy the new ones before the top's next
sign-off run.

The static IR limit of 3% is shared between the levels, since their drops
add: 2% for the top's grid from the bumps to the partitions' M5 straps and
1% for each partition. The drop in your package and bump connection comes
on top of this. The analysis uses 2.5 mW for each ``fakeram7_64x256`` and
3.5 mW for each ``fakeram_256x128``, so every IR and power figure below is
an estimate.

.. list-table:: Static IR drop, estimates
   :header-rows: 1

   * - Level
     - Share
     - VDD
     - VSS
     - Run
   * - ``l2p_bank``
     - 1%
     - 0.30%
     - 0.34%
     - bank-17, sign-off
   * - ``l2p_merger``
     - 1%
     - 0.29%
     - 0.24%
     - merger-20, sign-off
   * - ``l2p_top``
     - 2%
     - 6.12%
     - 7.32%
     - top-16, sign-off, old RTL and feed points
   * - ``l2p_top``, own cells
     - 2%
     - 3.54%
     - 2.07%
     - top-16, the project's analysis (``make ir-spread``) with the
       partitions' power spread and a bump on every row and column that
       fits

The top's share is not met. The sign-off analysis puts each partition's
whole current on one point of the top's grid, and the worst drop of
top-16's run lies at ``u_merger``. With the partitions' power spread over
their vias and the new feed points, the partitions' points pass and the
top's own cells at the ends of the centre column still read 3.54% on VDD
and 2.07% on VSS (record "Top supply drop with the partitions spread"). A denser top grid
(M5 at 2.7 um and M6 at 5.4 um pitch) brings them to 1.47% and 1.15% in
that analysis, but is not adopted: run top-24 with it stopped at global
route on its setup floor. No IR analysis was made of top-23.

Power in the workload is 24.1 mW for a bank (bank-17) and 19.1 mW for the
merger (merger-20) at TT, and 132.6 mW for the whole block in top-16's
sign-off run on the old RTL. All three rest on the SRAMs' typical-only
views and are estimates.

Layers
------

.. list-table::
   :header-rows: 1

   * - Level
     - Signals
     - Supply
     - Pins
   * - ``l2p_bank``, ``l2p_merger``
     - M1 to M5
     - M1 and M2 rails, M5 straps
     - M4 and M5, supply on M5
   * - ``l2p_top``
     - M1 to M7, over the partitions on M6 and M7
     - M1 and M2 rails, M5 straps in its own rows, M6 and M7 over the
       core, M8 and M9 main grid
     - M4 on the west and east edges, M6 on the west edge, M7 on the
       north and south edges, supply on M8 and M9

The SRAMs block M1 to M4 over their whole area. The top's abstract
obstructs M1 to M9 over the block, so no route of yours can cross it. The
abstracts also mark the Vt implant layers as obstructions, since they are
written with every occupied layer bloated.

Outline and pins
----------------

The top's outline is fixed at 362.88 x 302.4 um (109,734.9 um2, 1.20:1,
wider east-west), as the Plan's section Floorplan derives it from the die
area limit. Run top-23 is the first top built at this outline on the new
partitions. Its centre column is 40.61 um wide, and the floorplan check in
CI holds the die area and the ratio.

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Placement in top-23 (origin in um)
   * - ``l2p_bank``
     - 130.032 x 131.76 (bank-17)
     - ``u_bank0`` R0 at (2.16, 168.48), ``u_bank1`` R0 at
       (172.8, 155.52), ``u_bank2`` MX at (2.16, 3.24), ``u_bank3`` MX at
       (172.8, 14.04)
   * - ``l2p_merger``
     - 46.224 x 282.96 (merger-20)
     - ``u_merger`` R0 at (311.04, 8.64), on the east edge
   * - ``l2p_top``
     - 362.88 x 302.4 (top-23)
     - yours

The table of pins below and the pin order files were written from the
abstracts of top-16, bank-15 and merger-15, when the top was
348.624 x 302.4 um, the bank 128.304 um wide and the merger 45.792 um
wide. The edges and the order of the port groups are unchanged, but every
position will move when they are written again from the current views.
The pass-through pins are now all on M7 (see Pass-through bus), not split
between M5 and M7 as this table shows.

.. include:: pins/summary.rst

The pin order of every edge is in ``doc/pins/LEVEL_EDGE.csv``, one row for
each signal pin with its layer, its position along the edge and its
direction. ``scripts/pin_orders.py`` writes them from the abstracts, and
each file names the LEF and its SHA-256 in its header. Positions are in
the level's own frame (R0). In the mirrored south banks a bank's south
edge faces north.

Partition budgets
-----------------

Every partition port is registered inside its partition, and each
partition is closed against the budgets of the Plan's section Partition
port budgets. A core cycle of 1,111 ps loses 30 ps to uncertainty and
200 ps to the partition's side of the port, which leaves 881 ps outside
for the top's register, its wire and the skew between the two levels'
port registers. The merger's DRAM ports take 575 ps in ``func`` and
9,464 ps in ``scan_shift``, the scan ports 555 ps in ``func`` and 4.5 ns in
``scan_shift``, and every other port 9,770 ps in ``scan_shift``. Every
minimum delay is 0 ps.

The tables below set these budgets beside what the top delivers.
``scripts/partition_budgets.tcl`` times the top with the partitions'
timing views, its SPEF and its own SDC of the mode, one session at each
corner, and times each partition alone on its final database to find the
frame of its budgets. Both count from the mean clock arrival at the
partition's registers, which in the top is the clock arrival at the
partition's ``clk`` pin plus the partition's own mean insertion delay
(T\ :sub:`ref`). For each partition pin, with its arrival *A*, its slack
*S* and the period *T*:

.. list-table::
   :header-rows: 1

   * - Delay
     - Derived from the top
   * - input, max and min
     - *A* - T\ :sub:`ref`
   * - output, max
     - *T* + T\ :sub:`ref` - 30 ps - (*A* + *S*)
   * - output, min
     - T\ :sub:`ref` + 8 ps - (*A* - *S*)

The uncertainty cancels, since the top subtracts it from the same
required time, so each figure is the time outside the partition as the
partition's own SDC counts it. A budget is met when the top's maximum
delay lies at or below the budget's maximum and its minimum at or above the
budget's minimum. Each row takes the worst pin of its group and, for the
bank, the worst of the four copies. ``scripts/partition_budgets.py``
writes these tables and, for each partition and mode, an SDC with the
delays that the top delivers (``PARTITION.MODE.budgets.sdc`` in the
hand-off), which you can read in place of the partition's own SDC to time
it against the top as built.

The tables were written on top-16 with bank-15 and merger-15, before the
rebuild, and have not been written again. No run record covers the
session that wrote them, and their header names each input file with its
SHA-256. They read the merger's
shift-mode SDC from before its DRAM budget became 9,464 ps, so they show
9,770 ps for those ports.

.. include:: partition_budgets.rst

On top-16 the top meets the functional maximums of every group except
three. The bank's ``rst_n`` arrives 908 ps after the bank's frame against
881 ps, and the merger's ``dram_*`` inputs 660 ps against 575 ps. The scan
ports exceed their 555 ps in ``func``, where the top holds ``scan_en`` low
and they carry no data. The minimums are where the budgets fall short. The
merger's ``dram_*`` inputs arrive 17 ps before its frame, and the top's
registers that capture the banks' ``mg_*`` and ``xb_rsp_*`` outputs and
the merger's ``bank*_read_*``, ``evt_*`` and ``miss_rsp_*`` outputs need
the data held up to 82 ps after the partition's frame, while the
partitions' SDC promises 0 ps. The top meets them only through the
partitions' own clock-to-output delay. Where that is short it does not,
and the worst hold path at SS of top-16's sign-off run
(``u_merger/miss_rsp_ppa[28]`` into ``u_front_end.dram_ppa[28]``,
-7.1 ps) lies in the group with the lowest minimum. Five inputs of the
merger (``dram_bid[3:1]``, ``dram_bresp[0]``, ``dram_rresp[0]``) have no
arc in its timing view, since the merger does not use them.

The clock table compares the partitions' port registers with the top's
registers at the other end of their paths, in the top's frame. The plan
allows 55 ps (5% of the period) of skew between the two levels' port
registers. On top-16 at SS ``u_bank2`` reaches 58 ps and ``u_merger``
84 ps, and the other copies stay within 52 ps. The sign-off runs measure
each level's port registers against that level's own mean only, and
merger-20's run misses that limit by itself (63.2 ps). In top-23 the east
banks' and the merger's clock pins, within 15 ps of the top's registers
at the clock tree stage, read 72, 72 and 37 ps late at SS at the final
stage, so the skew across the boundary is open until the top's clock is
settled.

Views
-----

``make handoff`` (``flow/signoff.mk``) finishes every level to GDS,
writes the partitions' views, builds the top on them and then makes the
hand-off in ``build/handoff`` (``HANDOFF_OUT``) with ``make
handoff-package``. Run ``make signoff`` first, because the netlists and
the parasitics are those that each level's sign-off run wrote from its
final database. ``make handoff-package`` writes the top's own abstract
and timing models, the pin orders and the partition budgets, and then
``scripts/handoff.py`` checks every view and copies it into a folder for
each level with a ``MANIFEST`` of SHA-256 sums. ``make handoff-doc``
copies the generated tables into the documents. The package uses
``HANDOFF_THREADS`` threads (2 by default).

.. list-table::
   :header-rows: 1

   * - View
     - Levels
     - How it is made
   * - GDS
     - each level
     - KLayout streams the final DEF with the kit's cell GDS and, at the
       top, the partitions' GDS. The platform has no layout for its SRAMs,
       so they are empty cells.
   * - LEF
     - each level
     - ``write_abstract_lef`` on the final database
       (``flow/l2p_top/views.tcl``, ``flow/l2p_top/top_views.tcl``)
   * - Liberty, SS, TT and FF
     - each level
     - ``write_timing_model`` on the final database and SPEF, one session
       a corner. A partition's model limits every input pin's slew to
       320 ps and marks tied outputs as constants.
   * - netlist
     - each level
     - the sign-off run's export of the final database, without
       physical-only cells (``LEVEL.v``) and with supply pins
       (``LEVEL.pg.v``)
   * - SPEF
     - each level
     - the sign-off run's extraction of the final database. The kit has
       one RC set, so the SS, TT and FF files are the same extraction.
   * - SDC
     - each level, ``func`` and ``scan_shift``
     - the committed ``constraints/LEVEL.MODE.sdc``
   * - partition budgets
     - bank and merger, each mode
     - ``scripts/partition_budgets.py`` from the top's timing
   * - pin orders
     - each level
     - ``scripts/pin_orders.py`` from the abstracts

The SDC files source the sign-off tool's SDC helpers, whose
``at_mean_arrival`` names the register nearest the mean clock arrival as
the reference pin of every port delay. If your timer lacks them, replace
the call with ``-clock clk`` and a source latency equal to the mean
arrival that this page gives.

The hand-off fails, and copies nothing, when a view is missing or stale.
Staleness is judged by content, never by file dates:

- Each level's sign-off run must have read the final database, the GDS
  and both SDC files as they are now, and at the top the partitions' GDS
  and views. Its ``report.json`` holds their SHA-256 sums.
- The partitions' views must come from the final databases and SPEF as
  they are now, by the record that the views' rule writes
  (``build/l2p_top/views/PARTITION.inputs``), and the top's final database
  must have been built on those views (``build/l2p_top/final.inputs``).
- The top's own views carry a record of the database, SPEF, scripts and
  partition models that they were written from, and of themselves,
  written only once every view is done (``views/l2p_top.record``).
- The budgets, their SDC and the pin orders name every file that they
  were made from, with its SHA-256, and each must still match.

``make handoff-cases`` shows two of these checks failing on bad inputs: a
record of the top's views that names another database
(``tests/cases/l2p_top.stale_view.sed``), and a hand-off without the
top's pin orders.

A hand-off cannot be made from the current databases. The top has no
sign-off run on top-23, and top-23 was built on bank-16's views, not on
those of bank-17's database. The last hand-off in the run records was made
on top-11's databases (31 files), and none has been made since from the
databases of bank-17, merger-20 or top-23.

What was run
~~~~~~~~~~~~

The table gives what was run on the databases that the next hand-off will
be written from, by view. Nothing in it was run on a hand-off package.

.. list-table::
   :header-rows: 1

   * - View
     - ``l2p_bank``, bank-17
     - ``l2p_merger``, merger-20
     - ``l2p_top``, top-23
   * - GDS
     - sign-off DRC and LVS pass
     - sign-off DRC and LVS pass
     - written by the final stage. No DRC or LVS. On top-16 both were
       open on the unfinished route (2,690 DRC markers, 645 shorts).
   * - LEF
     - not yet written from bank-17. Bank-16's abstract carried top-23's
       floorplan, placement and route.
     - merger-20's abstract carried top-23's floorplan, placement and
       route
     - not written. Top-16's abstract was read only by the pin order
       script.
   * - Liberty
     - not yet written from bank-17. Bank-16's models carried top-23's
       timing up to its final stage.
     - merger-20's models carried top-23's timing up to its final stage
     - not written. The top's own models have never been timed or
       compared with flat timing.
   * - netlist
     - sign-off equivalence, gate-level simulation and LVS pass
     - sign-off equivalence, gate-level simulation and LVS pass
     - not written, since it comes from a sign-off run. On top-16
       equivalence and gate-level simulation passed.
   * - SPEF
     - sign-off timing passes
     - sign-off timing open (see State of the levels)
     - not written. Flat timing (``make flat-timing``) last ran on
       top-16 with bank-15 and merger-15.
   * - SDC
     - sign-off ``sdc``, ``constrained`` and ``exceptions`` pass
     - sign-off ``sdc``, ``constrained`` and ``exceptions`` pass
     - not judged on top-23. Top-16's run passed them on the top's SDC
       before the AXI4-Lite handshake exception was added.
   * - partition budgets
     - not written since top-16
     - not written since top-16
     -
   * - pin orders
     - not written since top-16
     - not written since top-16
     - not written since top-16

Every figure that rests on the SRAM abstracts or their typical-only
Liberty is an estimate: paths through the SRAMs, SRAM power and IR drop.
