Bank placement, nets of high fanout
===================================

The first three bank runs went through ``make place-l2p_bank`` at
``RUNS`` = 4 (27,996 cells in the first run, 27,733 in the others after an
RTL update), with the functional SDC of the time (800 ps outside on every
port). Clocks are ideal at this stage, and timing is read at the slow
corner with the SRAMs derated by 10%.

Run bank-1: scan enable strung into a chain
-------------------------------------------

The placed design missed setup by 744 ps. Every one of the worst paths ran
from ``scan_en`` to an SE pin through a chain of 18 ``BUFx16f``::

    800.0  800.0 v input external delay
      8.1  808.1 v scan_en (in)
     44.3  852.4 v load_slew977/Y (BUFx16f_ASAP7_75t_R)
     54.4  916.5 v load_slew949/Y (BUFx16f_ASAP7_75t_R)
     ...
     56.8 1738.8 v load_slew852/Y (BUFx16f_ASAP7_75t_R)
      9.6 1748.4 v g_ram[0].u_ram.wdata[205]$_SDFF_PP0_/SE (SDFHx1_ASAP7_75t_R)
           -744.0   slack (VIOLATED)

The scan swap puts ``scan_en`` on all 3,920 SE pins. The resizer, inside
timing-driven global placement and again in ``repair_design``, buffers such
a net along its Steiner tree, one buffer for each group of about 25 loads,
so the enable passes through every buffer in turn.

Fix: the global placement stage keeps the resizer off every net of more
than 200 loads (``set_dont_touch`` during placement) and then builds a
tree for it from the placed loads (``buffer_fanout_tree`` in
flow/lib/place.tcl): 24 sinks a leaf buffer, 8 branches above, each buffer
at the centre of what it drives.

Run bank-2: tree on scan enable
-------------------------------

The tree took ``scan_en`` from 3,920 loads to 256 leaf buffers and 16 above
them, and the worst path fell to -136 ps. Two causes remained. The port
drove 16 buffers spread over the block, which ``repair_design`` chained
again (three buffers, 130 ps), and the SE setup is 69 ps against 40 ps on D.
With 800 ps outside, 281 ps inside cannot hold a tree of three levels and
that setup. The reset was the next path: ``rst_n`` went through a tree of
``BUFx2`` that ABC had built (fanout 10 a stage, 60 to 100 ps each) to the
reset logic of every flop, 118 ps short.

Fix: the trees stop at 8 branches, so the port drives at most 8 buffers;
the floorplan stage removes the buffers that synthesis put on wide nets
(2,433 in the bank), so that placement buffers them from where their loads
lie; and ``scan_en`` with ``test_mode`` gets its own budget of 555 ps
outside, written in the SDC.

Run bank-3: trees on every wide net
-----------------------------------

The gplace log shows 18 nets given trees, among them::

    Fanout tree of rst_n: level 0, 32 buffers for 512 loads
    Fanout tree of rst_n: level 1, 4 buffers for 32 loads
    Fanout tree of scan_en: level 0, 256 buffers for 3920 loads
    Fanout tree of scan_en: level 1, 32 buffers for 256 loads
    Fanout tree of scan_en: level 2, 4 buffers for 32 loads

``scan_en`` now meets its budget. The worst path is the reset port, which
the bank uses without registering it first (-125 ps), followed by request
inputs that pass through logic before their first register. These are RTL
paths and are listed in the record of run bank-4.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Cells
     - Cell area (um2)
     - Global route overflow
   * - bank-1
     - -744.0
     - -1,114,693
     - -10.5
     - 27,506
     - 3,991
     - not kept
   * - bank-2
     - -136.3
     - -207,219
     - -10.3
     - 27,390
     - 3,997
     - 0
   * - bank-3
     - -125.1
     - -34,504
     - -10.4
     - 29,232
     - 4,235
     - 0

Hold is read with ideal clocks and means little before the tree. The
congestion figure comes from a global route that the stage does not keep;
run bank-1's log was overwritten before its overflow was read. Nothing was
routed in detail, so no DRC count exists yet.
