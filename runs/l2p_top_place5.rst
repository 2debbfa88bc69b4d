Top placement on the registered partitions
==========================================

Run top-5 took ``l2p_top`` through ``make place-l2p_top`` (6 threads) on
commit 83fdf30, with views written from the placed databases of bank-9 and
merger-7, so the bank's abstract now carries its registered request pins
and the merger its per-bank read and retire registers.

::

    [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 348.624 302.400 ) um
    4_place at the slow corner: setup WNS 25.2 ps, TNS 0.0 ps, hold WNS 4.0 ps

The die grew from 343.4 to 348.6 um wide, since the bank abstract is
127.0 um wide where top-4 used one of 125.7 um. The worst path now runs
from ``req_valid`` into a miss-table state register, at +25.2 ps. The reset
into the banks' ``rst_n`` pins, top-4's worst path before repair, no longer
appears, because the banks register their reset at the pin.

The congestion estimate (global route, not kept, clock net left out) rose
from 609 to 1,341 overflows, on the vertical layers M5 (739) and M7 (377)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M5              935183        182265           19.49%             0 / 11 / 739
    M6             1542280        234700           15.22%             1 /  0 /  2
    M7             2709222         40995            1.51%             0 /  8 / 377
    Total          8454823       1211847           14.33%             3 / 19 / 1341

Detailed routing must not start until this is cleared. The next run reads
the congestion map at the junction of the arm and the centre column, where
the pass-through bus, the crossbar and the west banks' merge rows meet.

.. list-table::
   :header-rows: 1

   * - Run
     - Die (um)
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Cells
     - Cell area (um2)
     - SLVT
     - Overflow
   * - top-4
     - 343.4 x 302.4
     - +3.8
     - 0
     - 31,016
     - 5,103
     - 12.6%
     - 609
   * - top-5
     - 348.6 x 302.4
     - +25.2
     - 0
     - 31,038
     - 5,102
     - 12.6%
     - 1,341
