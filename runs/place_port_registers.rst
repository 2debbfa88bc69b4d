Placement with registered partition ports
=========================================

Runs bank-8 and merger-6 took both partitions through ``make
place-LEVEL`` on the RTL of commit 49f5571, in which the bank registers
every ``xb_req_*`` input at its pin and the merger drives each bank's read
and retire pins from registers of its own. Runs bank-9 and merger-7 added
setup repair after legalization to the placement stage (commit 2c6154e).
Timing is read at the slow corner with ideal clocks.

Bank-8 left the request inputs behind: its worst paths ran from registers
to output pins. Merger-6 got worse than merger-5, on three paths out of
one flop::

    172.8  172.8 ^ bank2_read_bucket[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
     61.2  234.6 ^ place3504/Y (BUFx2_ASAP7_75t_L)
     18.7  255.8 v _14825_/Y (INVx2_ASAP7_75t_R)
     37.2  293.1 v place1891/Y (BUFx10_ASAP7_75t_L)
           295.8   data arrival time
          -881.0   output external delay
           -95.8   slack (VIOLATED)

The bank's bucket register now drives both its read and its retire pins,
and the single-output scan flop (``SDFHx1``, QN only) reached them through
a slow 236 ps edge. That is a sizing fault, not a logic depth, so the
placement stage now runs ``repair_timing -setup`` after legalization, as
the top's stage already did, then ``repair_design`` and legalization again.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Cells
     - SLVT
     - Global route overflow
   * - bank-7 (before)
     - -155.8
     - -3,994
     - 26,551
     - 17.9%
     - 0
   * - bank-8
     - -50.5
     - -3,455
     - 26,170
     - 19.0%
     - 0
   * - bank-9
     - -30.8
     - -46.7
     - 26,422
     - 19.7%
     - 0
   * - merger-5 (before)
     - -38.1
     - -582
     - 19,917
     - 5.7%
     - 0
   * - merger-6
     - -95.8
     - -272
     - 20,120
     - 5.6%
     - 0
   * - merger-7
     - -53.9
     - -145.8
     - 20,121
     - 5.6%
     - 0

Both partitions are now within the 55 ps (5% of the period) allowed at
placement. What remains lies between the last register and an output pin
(``mg_row_data`` in the bank, the bank-2 bucket pins in the merger), where
the 881 ps budget leaves 200 ps inside the partition. The clock tree will
move these figures, and nothing has been routed.
