Early sign-off of the partition constraints
===========================================

Both partitions' SDCs were put through sign-off's early check, on the
databases that global placement saved (scan chains stitched, ideal
clocks, no parasitics)::

    signoff run signoff/l2p_bank.toml --early build/l2p_bank/3_gplace.odb --out build/flow_dev/signoff_early_bank -j 2
    signoff run signoff/l2p_merger.toml --early build/l2p_merger/3_gplace.odb --out build/flow_dev/signoff_early_merger -j 2

The bank ran at ``RUNS`` = 3 (run bank-5), the merger on the database of
run merger-4. Both gave the same picture::

    PASS  lock         2 of 2 items passed
    PASS  placement    2 of 2 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    FAIL  sdc          12 of 20 items passed

Both modes were read at all three corners from the project root. Periods,
uncertainty, derates (5% on cells and nets, 10% on the SRAMs) and the
check that nothing helps pass. Every endpoint is constrained in both
modes, no reset or scan enable keeps one value in every mode, and the two
case analyses of the shift mode have their reasons and match paths.

The eight failing items are the port checks of both modes, for example::

    fail input_delay/func: cfg_full_threshold[0], cfg_full_threshold[1],
      cfg_full_threshold[2] and 136 more: no [[timing.port]] gives input_ns
      (the SDC has [0, 0.881] ns as written at SS)
    fail driver/func: ... driven by BUFx4_ASAP7_75t_R, and no [[timing.port]]
      gives its driver

The partitions' limits files hold no ``[[timing.port]]`` entries, so sign-off
has no budget to hold the SDC's port delays, drivers and loads to. The
budgets that the SDCs carry, which the configuration of each partition
can state as its limits:

.. list-table::
   :header-rows: 1

   * - Partition
     - Ports
     - Mode
     - Input and output delay (ns)
   * - both
     - ``scan_en``, ``test_mode``, ``scan_in*``, ``scan_out*``
     - ``func``
     - 0, 0.555
   * - merger
     - ``dram_*``
     - ``func``
     - 0, 0.575
   * - both
     - every other port
     - ``func``
     - 0, 0.881
   * - both
     - ``scan_in*``, ``scan_out*``
     - ``scan_shift``
     - 0, 4.5
   * - both
     - every other port
     - ``scan_shift``
     - 0, 9.77

Every port has a ``BUFx4_ASAP7_75t_R`` driver and a 10 fF load. Taps were
judged by rows only, since the cells are not yet legal at this stage.
