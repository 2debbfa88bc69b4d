Hold closure and the top's route
================================

This record covers the runs that followed the rebuild on the review-case
RTL (``runs/review_rebuild.rst``): the bank's last hold misses, a second
fix stage of the merger, the cause of the port registers' hold misses in
both partitions, the top's partition clock pins, and further rounds of the
top's detailed route. Partition runs used 8 threads unless named
otherwise. Figures come from the stage reports and the sign-off runs.

Bank-17: signed off
-------------------

Bank-16 missed hold by 1.3 ps at FF on ``retire_count[1]`` and ``[2]``.
The fix stage left those endpoints with 19 to 24 ps of setup slack at SS,
too little for an HB cell at the bank's slow factor of 2.5. A first try
put a BUFx2 in front of each endpoint, estimated at 7 ps at FF. It took
12 ps at FF and 31 ps at SS, so hold reached +1.9 ps while setup fell to
-9.2 ps on ``mg_retire_valid`` into ``retire_count[1]``:

.. code-block:: text

   _40112_/Y (AO21x1_ASAP7_75t_R)          42.0  1235.3 v
   fix_hold_57851/Y (BUFx2_ASAP7_75t_R)    30.8  1266.3 v
   retire_count[1]$_DFFE_PP_/D                    1266.3 v
   slack (VIOLATED)                                 -9.2

The late path comes from ``mg_retire_valid`` through a NOR2, and the
early path from ``mg_retire_count[1]`` through its input buffer, and the
two meet only at the AO21 in front of the register. The fix stage now
tries, where the endpoint's setup slack takes no cell, each input pin of
the early path from the endpoint back, and puts the cell on the first one
whose own setup slack takes it (``mend_early_endpoints`` in
``flow/lib/fix.tcl``). The bank's list starts with a BUFx2 at 12 ps. All
17 endpoints under the 4 ps margin took a cell, and none was left to
sizing:

.. list-table::
   :header-rows: 1

   * - Fix stage, extracted, ps
     - Before
     - After
   * - Setup WNS at SS
     - -0.5
     - +4.6
   * - Hold WNS at FF
     - -1.3
     - +6.2
   * - Hold endpoints under 4 ps
     - 17
     - 0

The whole sign-off run of bank-17 first failed only on the pending hold
row, under which nothing failed any more. With the row removed, a second
run on the same database ended SIGNOFF PASS with 27 checks passed:
setup +3.1 ps at SS, hold +5.8 ps at FF, and the mutant check at 29 of 30
and 19 of 20 in control with the bench cases ``short_reset`` and
``lone_park`` (``runs/mutants.rst``). The summary and the worst paths are
in ``runs/excerpts/l2p_bank_signoff.txt`` and
``runs/excerpts/l2p_bank_worst_paths.txt``, and the layout in
``runs/pictures/l2p_bank_final.png``.
