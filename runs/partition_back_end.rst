Partition clock trees and routing
=================================

Runs bank-10 and merger-8 took the placed databases of bank-9 and
merger-7 through the new stages after placement: clock tree with repair at
SS and FF (``make cts-LEVEL``), global route with repair on its wires
(``grt-LEVEL``), detailed route (``route-LEVEL``), fill, extraction and
the final reports (``final-LEVEL``), and the GDS (``gds-LEVEL``). The
clock tree and global route ran at 4 threads. Setup is read at SS and
hold at FF, in ps.

.. list-table::
   :header-rows: 1

   * - Stage
     - Bank setup WNS / TNS
     - Bank hold WNS
     - Merger setup WNS / TNS
     - Merger hold WNS / TNS
   * - 4_place (ideal clocks)
     - -30.8 / -46.7
     - -10.5
     - -53.9 / -145.8
     - -9.5
   * - 5_1_cts
     - -1.1 / -1.4
     - -1.6
     - -24.4 / -337
     - -12.6 / -1,090
   * - 5_2_grt
     - -0.3 / -0.4
     - +4.0
     - -17.8 / -283
     - -18.5 / -2,041

.. list-table::
   :header-rows: 1

   * - Stage
     - Bank cells
     - Bank utilization
     - Merger cells
     - Merger utilization
   * - 4_place
     - 26,422
     - 53.1%
     - 20,121
     - 54.3%
   * - 5_2_grt
     - 28,050
     - 56.2%
     - 27,286
     - 63.6%

Both global routes end without overflow (bank 306,484 um of wire, merger
337,767 um).

Causes and fixes
----------------

Placement's setup repair had strung delay lines of up to 40 buffers
(``rebuffer*``) on the bank's ``mg_row_data`` registers, which gave the
bank its -31.7 ps. The clock tree stage removes these chains (99 cells),
and its setup repair runs with ``-skip_buffering``.

The electrical check wants a buffer at every port that switches, so the
clock tree stage buffers every port (475 cells in the bank, 1,960 in the
merger). This belongs in the floorplan, where it would not move placed
cells.

The SRAM clock pins are taken off the net before the tree is built, so
that the tree builder does not put them on a macro tree of their own.
Each SRAM is then fed by its own ``BUFx12f`` from the tree level above its
nearest register leaf. In the bank the SRAMs no longer set the worst skew.

``repair_timing -hold`` inserted nothing on the merger's input-port paths
and said only RSZ-0064. The stage puts an HB delay cell on each failing
data pin instead, sized against its setup slack (``mend_hold``).
``insert_buffer`` without ``-buffer_name`` crashed with signal 11, so every
such cell is named.

In the merger the tree builder split the clock gates and the registers
into two trees and put a four-buffer delay chain ahead of the registers,
which overshot by about 15 ps at FF and 30 ps at SS. Two of those buffers
are removed (``trim_delay_chain``), so the merger's clock port drives two
branches.

The merger's global route still overflowed after about 20 rounds with a
quarter of every layer kept back, and after a dozen with a tenth of the
vertical layers. The merger is 46 um wide and 283 um tall with a thousand
pins on its west edge, so most of its wiring runs north and south. It
routed clean with 0.15 on M2 and M4 and nothing kept back on M3 and M5.

What is wrong in the merger
---------------------------

The merger misses setup on register-to-output paths from the single-output
scan flops, and hold on input-port paths (``load_data``,
``miss_req_id``). Both come from the tree. Port budgets count from the
mean clock arrival, which the worst hold path takes from a gated row
register at 150.6 ps at FF, while its endpoint ``u_miss.arrived_id[3]``
is clocked at 206.1 ps through the delay chain and a 38.7 ps wire into
``clkbuf_4_1_0_clk_regs``. The port registers must lie within 30 ps of
the mean, so this is a fault of the tree and not of the budgets. Its
utilization grew from 54.3% to 63.6%, mostly port buffers and hold cells,
with no vertical reserve, which made its detailed route slow.

The first detailed routes were stopped with the shell that started
them, the bank's in its fourth round (773 markers) and the merger's in
its second (24,603). Both were started again from the same global routes, the
bank at 5 threads and the merger at 6.

Bank detailed route and sign-off
--------------------------------

The bank's detailed route (``make route-l2p_bank``, 5 threads) took 92
minutes and ended clean after nine rounds::

    markers by round: 12,859  3,230  2,741  253  66  11  10  10  0
    Detailed route: 0 markers left
    [INFO ANT-0002] Found 0 net violations.

The first final stage stopped with ``DPL-0050 No fillers found for
LVTN``, because the fill list held the RVT fillers alone. It now lists
the fillers of every threshold flavour. The final database at SS and FF
with the flow's own extraction reads setup -4.0 ps (TNS -7.9) and hold
+2.2 ps. The GDS passed the via check.

``signoff run signoff/l2p_bank.toml`` on that database (both modes) failed
three checks, listed in ``signoff/pending``::

    FAIL  structure    unread_input: test_mode
    FAIL  electrical   slew/func/SS: 4 pins over; worst place4775/A 0.3413 ns (at most 0.32)
    FAIL  slack        output_setup/func/SS: -0.014438 ns, mg_row_data[147]$_DFFE_PP_/QN to
                       mg_row_data[147]; 30 of 328 endpoints miss, by 0.1052 ns in all
                       hold/func/FF: -0.003606 ns, mg_read_bucket[0] to merge_bucket[0]$_DFFE_PP_/D;
                       14 of 12303 endpoints miss, by 0.03767 ns in all

``test_mode`` has no load by design, and the configuration now allows it
as an unread input with that reason. Sign-off reads the output paths 10 ps
worse than the flow's final report, so the ECO stage takes its parasitics
from an extraction of the routed database and repairs setup with a
margin of 15 ps. Its first try crashed in ``repair_timing`` while removing
buffers on the extracted parasitics, so setup is repaired by sizing alone.
The second try repaired the slews (59 buffers), sized 119 cells and
inserted 479 hold buffers, and then its detailed route stopped with
``checkConnectivity break, net xb_req_lba[2]``, on a port net whose
buffers ``repair_design`` had just changed. The bank's figures are
therefore those of the database before the ECO.
