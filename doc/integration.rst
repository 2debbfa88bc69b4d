Integration
===========

Zizania-L2P is delivered as a hardened block ``l2p_top`` with its two
partitions, the bank ``l2p_bank`` (four copies) and the merger
``l2p_merger``, inside it. You place one block for each FTL core cluster.
Each copy has its own request port, DRAM port and register slave, and
shares nothing with the other copy. A bank has three runs (``RUNS`` = 3),
so each block holds 4 x 3 + 2 = 14 SRAM macros and a journal of
4 x 768 = 3,072 deltas.

The block has been taken through placement and no further. Nothing has
been routed, no clock tree has been built and no IR analysis has been run,
so every figure below that comes from a run is marked with that run and
may still change.

Views
-----

The hand-off views will be built by a Makefile target (``make handoff``)
from a clean checkout with the installed tools. The block is signed off
only when the README says so. Until then the views come from the best
routed database, and the README lists what is still open. No level has
been routed yet, so that target is not written. The only views built so
far are the partitions' abstract LEF and their SS, TT and FF Liberty,
written from the placed databases for the top's own placement
(``make views-l2p_top``).

.. list-table::
   :header-rows: 1

   * - View
     - Levels
     - Notes
   * - RTL
     - all
     - Verilog, with the SRAM and clock gate wrappers. The simulation
       models of the two SRAMs are in ``sim/models``.
   * - netlists
     - each partition and the top
     - after synthesis, and final with scan and placement buffers
   * - GDS
     - each partition and the assembled top
     - The platform has no layout for its SRAMs, so they appear as
       abstracts only.
   * - LEF
     - each partition and the top
     - pins, obstructions and supply straps
   * - Liberty
     - each partition and the top
     - SS, FF and TT, written from the routed design. The SRAMs have only a
       typical view, so figures that rest on them are estimates.
   * - SPEF
     - each level
     - from the kit's single RC set
   * - SDC
     - each level
     - one file for ``func`` and one for ``scan_shift``
   * - partition budgets
     - bank and merger
     - the port delays derived in the plan, section Partition port budgets
   * - pin orders
     - each level
     - edge, layer and order of every pin

Clocks and resets
-----------------

Drive ``clk`` on the west edge from your core clock tree. The block makes
``csr_clk`` itself, so there is no second clock to connect. The port
budgets count from the mean clock arrival at the block's port registers.
Balance your tree so that the registers next to the block see ``clk`` at
that time, using the insertion delay in the block's Liberty. That delay is
known only once the block's clock tree is built.

Both resets are synchronous to ``clk``, and the block has no reset
synchronizer of its own. Drive ``rst_n`` and ``csr_rst_n`` from registers
on ``clk`` after your own reset synchronizer. Use this sequence:

#. At power-up hold ``rst_n`` and ``csr_rst_n`` low together for at least
   two core cycles. Only this resets the clock divider, ``csr_phase`` and
   the DRAM tracker.
#. Release both. The order does not matter.
#. Wait for ``req_ready`` to rise, or for ``STATUS.init_busy`` to fall,
   before you count on the request port. The banks clear their rows first.
#. The register slave takes an access on the first ``csr_clk`` edge after
   ``csr_rst_n`` rises.

Later you can reset either domain alone, with the outcomes given in
Interface, section Reset behaviour. A core reset alone drops the requests
in flight without a response, so the FTL must forget their tags. It leaves
the DRAM port finishing its open transfers, so keep the DRAM interconnect
out of reset while the core is reset alone. If you reset the interconnect,
pull both resets low with it.

``csr_phase`` is the phase of ``csr_clk`` at the boundary. The register
master runs on ``clk`` and uses ``csr_phase`` as its enable. It samples the
``csr_*`` outputs and changes the ``csr_*`` inputs, ``csr_rst_n``
included, only on the ``clk`` edge that ends a cycle in which ``csr_phase``
is high. These inputs are timed against ``csr_clk``, so a change launched
on any other edge would leave the block too little time. A master with its
own half-rate clock must align it with ``csr_phase`` after each reset of
both domains.

DRAM port
---------

The AXI4 master carries only the signals listed in Interface, section DRAM
port. Tie ``AxLOCK``, ``AxCACHE``, ``AxPROT`` and ``AxQOS`` at the slave to
the values that your memory system needs for the map region. The block
makes only normal, non-exclusive accesses, and its ordering does not rest
on these attributes. ``AxREGION`` and the user signals are not present.

.. list-table::
   :header-rows: 1

   * - Item
     - What your interconnect must support
   * - IDs
     - 5 bits, with 18 values in use (16 for miss reads, 2 for pages)
   * - outstanding transfers
     - 16 single-beat miss reads and two pages, each page as 8 bursts of
       16 beats
   * - order
     - AXI order within one ID. The block orders reads and writes of the
       same map page itself, so no order across IDs is needed.
   * - ``dram_bready``
     - always high
   * - ``dram_rready``
     - high for miss read data, and low in up to every second cycle while
       page data arrives
   * - address
     - 40 bits, the map at ``MAP_BASE`` with 4 bytes for each LBA that the
       FTL uses
   * - error responses
     - reported in ``STATUS.dram_error``. A miss read answers ``error``,
       and a page is retried up to ``RETRY_LIMIT`` times.

Register slave
--------------

The AXI4-Lite slave decodes 12 address bits, so give it a 4 KiB window. It
has no ``AxPROT`` input, and every access is answered OKAY. Its ports are
timed on ``csr_clk``, which means that your master must follow
``csr_phase`` as described above.

Pass-through bus
----------------

``pt_in_data[511:0]`` and ``pt_in_valid`` enter on the north edge, and
``pt_out_data`` and ``pt_out_valid`` leave on the south edge two ``clk``
edges later. The bus runs on ``clk``, has no ready and no reset, and
carries its bits unchanged. The flash channel encoder on the south side
must take every beat in the cycle it appears. Place the host DMA's source
on the north side and the encoder on the south side, next to the centre
column, where the pins lie.

Scan
----

The 56 chains come out as ``scan_in[55:0]`` and ``scan_out[55:0]`` on the
west edge. Bits 11:0 are the top's chains, bits 12 + 8 k to 19 + 8 k those
of bank k, and bits 55:44 the merger's. Connect every pair to a tester
channel or to your compression logic. A chain holds at most about 600
flops. In the latest runs the top's chains hold 547 to 548 flops (top-4),
a bank's 466 to 467 (bank-7) and the merger's 520 to 521 (merger-5), so a
load takes 548 shift cycles, or 5.5 us at 100 MHz. In test, hold
``test_mode`` high and raise ``scan_en`` to shift at up to 100 MHz. In
functional use tie ``scan_en``, ``test_mode`` and ``scan_in`` low.

Power
-----

The block has one supply, ``VDD`` and ``VSS``. Its grid comes out as M8
(horizontal) and M9 (vertical) straps, 1.6 um wide at a 12.5 um pitch. It
expects bumps on a 50 um pitch for each rail, with the VSS bumps half a
pitch north and east of the VDD bumps, each landing on the 16 um of M9
strap under its pad. The grid is fed at 9 points 2 um apart along that
strap, which on the die of run top-4 gives 30 bumps and 270 feed points on
each rail.

The static IR limit of 3% is used inside the block, 2% in the top grid and
1% in the partitions, with the feed spread over the strap in this way. A
single via stack for each bump would use more than the top's share
(estimate). The drop in your package and bump connection comes on top of
this. The IR analysis will assume 2.5 mW for each ``fakeram7_64x256`` and
3.5 mW for each ``fakeram_256x128`` (estimates). It has not been run yet.

Outline and port edges
----------------------

In run top-4 the block's die is 343.44 x 302.4 um (1.14:1, wider
east-west). The outline is fixed at RTL freeze, and the current bank
(run bank-7) is 1.3 um wider than the one placed in top-4, which will make
the die about 346.0 um wide (estimate). Plan your slot for the final
outline, not for these figures.

.. list-table:: Pins as placed in run top-4
   :header-rows: 1

   * - Edge
     - Ports
     - Pins and layers
   * - west, centred on the arm (y 135.0 to 168.5 um)
     - ``clk``, ``rst_n``, ``req_*``, ``rsp_*``
     - 198 on M4
   * - west, centred on the arm
     - ``csr_*``, ``csr_rst_n``, ``csr_phase``, ``scan_*``, ``test_mode``
     - 222 on M6
   * - east, level with the merger's DRAM pins
     - ``dram_*``
     - 686 on M4, over about 66 um
   * - north, at the centre column (x 127.9 to 158.1 um)
     - ``pt_in_*``
     - 235 on M5 inside the column, 278 on M7 centred on it
   * - south, at the centre column
     - ``pt_out_*``
     - 235 on M5 inside the column, 278 on M7 centred on it

The pass-through bits keep the same order on the north and south edges.
The pin orders in the hand-off will give every pin's place. Place the FTL
cores and the register master on the west side and the DRAM interconnect
on the east side.

Timing at the ports
-------------------

The block's SDC assumes these delays outside the block. An input delay is
the time after the clock edge by which your logic must deliver the input.
An output delay is the time your logic needs from the pin to its own
register, setup included, so the block's output is valid that long before
the next edge. Every minimum delay is 0 ps. The block meets hold for an input
that changes right at the clock edge, and its outputs change no earlier
than the edge, so the hold of your registers behind an output is met on
your side. Every input is taken as driven by a ``BUFx4_ASAP7_75t_R``, and
every output drives 10 fF.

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

At 1.111 ns with 30 ps of uncertainty, an input with 444 ps outside leaves
637 ps inside the block. The FTL cores are expected right next to the west
edge, which is why the request and response budgets are the tightest. A
``csr_*`` delay counts from the ``clk`` edge at which ``csr_clk`` rises.
