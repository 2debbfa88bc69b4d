Scan shift and four-state reset checks
======================================

Two checks cover what signoff does not: a shift through every scan chain
of every level, and a four-state simulation of the RTL in which no control
output may be unknown after reset. They run from ``sim/checks.mk``::

    make scan-shift-sim SCAN_STAGE=4_place     # every level, placed databases
    make scan-shift-sim-l2p_bank               # one level, routed database
    make four-state-reset
    make gate-checks-bad SCAN_STAGE=4_place    # the bad inputs below

``SCAN_STAGE`` defaults to ``6_final``. Output lands in
``build/gatesim/STAGE/LEVEL``, and Verilator builds with two threads
(``GATE_JOBS``).

Scan shift
----------

``sim/gate/write_netlist.tcl`` reads a level's database, writes its netlist
and traces every chain from its ``scan_in`` pin to its ``scan_out`` pin
through buffers and inverters. The trace fails if a chain forks, ends on
another chain's pin, or leaves a scan flop off every chain, or if any flop
has no scan twin. At the top it follows each partition's chains through
the partition's pins and takes their length from the partition's own
database. ``sim/gate/chain_table.tcl`` turns the trace into the expected
length and polarity of every chain. It checks that the chains hold every
scan flop of the level and of each partition copy, and that each of the
top's 56 ``scan_in`` bits reaches the chain that the interface assigns it.

``sim/gate/scan_shift_tb.v`` then holds ``scan_en`` and ``test_mode`` high,
clocks at 100 MHz and drives a hashed pattern that differs between chains,
so that a swapped pair shows too. Each chain's output must equal its input
from exactly its length in cycles before, inverted where the count of
inversions is odd, for at least 128 cycles past the longest chain. The
same bench runs in Verilator and, for unknown values, in Icarus. Cell
models come from the slow Liberty of all three flavours through
``read_liberty``, and ``sim/gate/cell_models.tcl`` writes the clock gate
model that it leaves out.

Results on the placed databases
-------------------------------

The databases were ``build/LEVEL/4_place.odb`` of 21 December (bank and
merger placed at 11:25, the top at 11:51), from the work tree at commit
33f4208. Every chain passed in both simulators. No inverter or buffer
stood between scan flops yet.

.. list-table::
   :header-rows: 1

   * - Level
     - Scan flops
     - Chains
     - Flops in a chain
     - Inverting chains
     - Result
   * - ``l2p_bank``, alone
     - 3,838
     - 8
     - 479 (chains 0, 4) and 480
     - 0, 4
     - 8 pass
   * - ``l2p_merger``, alone
     - 6,289
     - 12
     - 524, and 525 (chain 11)
     - 11
     - 12 pass
   * - ``l2p_top``, with its partitions' netlists
     - 6,566 own, 28,207 in all
     - 56
     - 547, and 548 (chains 5, 11)
     - the top's own except 5 and 11, and the partitions' as above
     - 56 pass

Note that the bank has 3,838 flops at 479 to 480 a chain, and the merger
524 to 525, more than the figures of the plan's scan table (3,732 and 466
to 467, 520 to 521), which come from earlier runs.

The whole ``make scan-shift-sim`` took 25 minutes at two threads, while
other jobs loaded the machine. Verilator built the bank in 63 s, the merger
in 60 s and the linked top in 456 s (388 s of it in one thread). Icarus
took about 9 minutes to compile the linked top and 5 minutes to shift it.
The shift itself takes under a second in Verilator.

Faults met on the way
---------------------

The first netlists written from the databases drove ``scan_out`` from two
nets. Repair leaves nets that carry a port's name (``scan_out[1]``) without
being on that port, and ``write_verilog`` prints them under the port's name,
so that a buffer output and the chain's last flop both drive the port.
Icarus showed this as unknown values on six of the bank's eight chains::

    scan_shift: FAIL chain 1, 480 flops, 0 of 129 bits wrong, 64 unknown, first at cycle 481

The script now renames such nets in its own session before it writes the
netlist (6 in the bank, 5 in the merger, 12 in the top). Any other netlist
written by ``write_verilog`` from these databases has the same short. Of
these nets, 4 in the bank, 3 in the merger and all 12 in the top drive no
load, so their buffers serve nothing (two of the bank's are BUFx16f, and
each of the top's is fed by a tie cell).

Verilator also refuses a cell that has the name of a net. The flow's
fanout trees (``buffer_fanout_tree``) name each buffer after its output net
(580 cells in the bank, 738 in the merger), so the script renames those
cells with a ``_cell`` suffix in the same way.

Four-state reset
----------------

``sim/gate/four_state_reset_tb.v`` runs the RTL of ``l2p_top`` with both
partitions and the SRAM models in Icarus, every register unknown at the
start and every input at a known idle value, with the scan ports tied low.
``rst_n`` and ``csr_rst_n`` are held low together for 20 cycles, which also
resets the clock divider, and then released. Every control output of the
top and of the five partition copies is checked at every cycle from the
eighth cycle of reset to 400 cycles after it: valids, readies, ``wlast``,
response codes, event strobes, ``csr_phase`` and ``scan_out``. A status bit
that travels with a response (``miss_rsp_error``, ``xb_rsp_status``) is
checked only while its valid is high.

The run passed::

    four_state: req_ready high 70 cycles after the resets rose
    four_state: PASS no control output unknown in 12 cycles of reset and 400 after

The first run checked ``miss_rsp_error`` on every cycle and failed. The
merger's miss table loads it only with a response and never resets it, so
it stays unknown until the first miss is answered. It travels with
``miss_rsp_valid`` like the response's PPA, so the check now judges it only
while that valid is high. The top's own outputs stayed known throughout. Data outputs
are reported but not judged: ``csr_rdata``, ``dram_awaddr``,
``dram_araddr`` and ``dram_wdata`` stay wholly unknown, and 8 of the 64
``rsp_data`` bits, while their valids are low.

Bad inputs
----------

Each case is kept under ``tests/cases`` and has a make target that
succeeds only if the check failed.

.. list-table::
   :header-rows: 1

   * - Target
     - Input
     - How the check failed
   * - ``scan-shift-sim-bad-swapped``
     - ``l2p_bank.swapped_chains.sed``, ``scan_in[2]`` and ``scan_in[3]``
       exchanged in the netlist
     - Verilator, chains 2 and 3: 70 of 129 bits wrong
   * - ``scan-shift-sim-bad-open``
     - ``l2p_bank.open_scan_input.sed``, the pin that ``scan_in[6]`` drives
       left open
     - Icarus, chain 6: 129 of 129 bits unknown
   * - ``scan-shift-sim-bad-broken``
     - ``l2p_bank.broken_chain.tcl``, the eleventh flop of chain 5 hung on
       the tenth one's SI net
     - the trace: 2 successors after the ninth flop, 3,367 of 3,838 flops on
       a chain
   * - ``four-state-reset-bad``
     - ``l2p_top.unreset_rsp_valid.sed``, the reset taken off the front
       end's response valid
     - ``rsp_valid`` unknown in 15 cycles, 12 of them in reset

A missing database also fails, as ``make scan-shift-sim-l2p_bank`` did
before the routed databases existed::

    write_netlist: FAIL l2p_bank: no database build/l2p_bank/6_final.odb

What is not covered
-------------------

The routed databases have not been checked yet. Only shift is simulated:
no capture cycle, and no pattern beyond the hashed stream. The functional
inputs are held low while shifting. Zero-delay simulation shows no hold
problem between scan flops, which is left to signoff's timing of the shift
mode. ``test_mode`` has no load in any level, since every clock gate takes
``scan_en`` alone as its test enable, so the shift passes with or without
it. The four-state run covers one reset of both domains with idle ports;
a reset of one domain alone starts from known state and is left to the
testbench.

Routed bank
-----------

``make scan-shift-sim-l2p_bank`` on the bank's routed database of run
bank-10 (``6_final.odb``) passed in Verilator and Icarus::

    scan_shift: 8 chains, longest 480 flops, shifting 608 cycles
    scan_shift: PASS 8 chains
    == scan-shift-sim l2p_bank passed on 6_final

The merger and the top have no routed database yet, so the check has not
run on them at that stage.
