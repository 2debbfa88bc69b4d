Placement with the plan's port budgets
======================================

Runs bank-4 and merger-2 took both partitions through ``make place-LEVEL``
at ``RUNS`` = 4 with the budgets of the plan (section Partition port
budgets): 881 ps outside on the core ports, 575 ps on the merger's DRAM
port, and 555 ps on ``scan_en`` and ``test_mode``. The merger also moved to
the plan's outline, 285 um tall with its staging SRAMs in the north-east
and south-east corners. Register to register, both partitions have
slack to spare (bank +149 ps, merger +280 ps). What misses lies between
ports and their first or last register, and all of it needs RTL changes.

Reset inputs that are not registered first
------------------------------------------

The plan (section Resets) has every partition register its reset inputs
at its pins before fanning them out. Neither partition does, so the reset
port drives the reset logic of every flop inside the 200 ps that the
budget leaves::

    881  881 ^ input external delay
     43  924 ^ rst_n (in)
     59  983 ^ rst_n_tree1_1/Y (BUFx12f_ASAP7_75t_R)
     41 1024 ^ rst_n_tree0_14/Y (BUFx12f_ASAP7_75t_R)
    ...
      3 1234 ^ evt_ecc_corrected[4]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_R)
         -195   slack (VIOLATED)

The merger misses by 218 ps on ``rst_n`` and by 33 ps on ``tracker_rst_n``
(into ``u_axi.ar_long``).

Bank requests that pass through logic before a register
-------------------------------------------------------

``l2p_bank_queue`` forms the bucket from ``in_lba`` (an XOR) and bypasses
its storage when empty, so ``xb_req_lba`` reaches the SRAM address
registers through the XOR, two multiplexers and the address select in
``l2p_bank`` (8 gates after the pin, -151 ps). ``xb_req_valid`` decodes
into the write enables of all seven queue entries (102 bits each) in the
same cycle, through a fanout of 30 (-131 ps). ``xb_req_op`` misses by
92 ps on the same paths. ``mg_retire_valid`` passes two gates into
``retire_pending`` (-16 ps). Each of these inputs needs a plain register
at the pin. For the request port that adds a cycle to the hit pipeline
(10 of the 12 cycles are used), unless the queue's bypass moves behind
the new register.

One merger register for four banks' ports
-----------------------------------------

``l2p_merger`` assigns ``read_valid``, ``read_bucket``, ``retire_valid``,
``retire_bucket`` and ``retire_count`` to all four ``bankN_`` outputs. The
four groups of pins lie up to 110 um apart on the west edge, so one
register cannot reach them all in 200 ps::

      0    0 ^ bank0_read_valid$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_R)
    104  104 v bank0_read_valid$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_R)
     41  145 ^ _29556_/Y (INVx3_ASAP7_75t_R)
     41  186 ^ place1704/Y (BUFx24_ASAP7_75t_L)
     53  239 ^ bank2_read_valid (out)
          -39   slack (VIOLATED)

Each bank's port needs its own output register. Yosys merges equal
registers, so the copies need a ``keep`` attribute to survive synthesis.

Scan outputs
------------

The merger's chains first ended wherever the stitching left them, up to
140 um from the scan pins, and ``scan_out[8]`` missed by 53 ps. The chains
are now stitched from the edge that holds the scan pins, and ``scan_in``
and ``scan_out`` share the 555 ps budget of ``scan_en`` in the functional
mode, because they carry data only while shifting.

At ``RUNS`` = 3
---------------

Runs bank-5 and merger-3 repeated the two partitions once ``RUNS`` was set
to 3 (24,718 and 18,909 cells at synthesis). The same paths lead. The
bank's reset now misses by 350 ps, because its inverted copy also reaches
about 50 loads through a chain that ``repair_design`` built, and the
request inputs miss by up to 185 ps. In the merger the reset misses by
112 ps, ``tracker_rst_n`` by 20 ps, and the bank outputs that one register
drives by up to
35 ps. Nothing else misses in either partition. Run merger-4 mirrored the
south staging SRAM about x, so that its pins face the middle of the
merger like the north one's, and found the reset 172 ps short on a later
RTL (18,861 cells).

With the resets registered
--------------------------

The RTL then registered the reset inputs at the pins of both partitions
(``reset_n`` in the bank, ``core_rst_n`` and ``tracker_sample_rst_n`` in
the merger), and the reset paths left the list. Run merger-5 (18,954
cells) misses by 38 ps, within the 55 ps allowed at this stage, on the
bank outputs that one register drives. Run bank-6 (25,266 cells, RTL copied into a
scratch folder so that it stayed fixed for the run) misses by 157 ps on
the request inputs into the SRAM address registers::

     881   881 v input external delay
      18   899 v xb_req_lba[10] (in)
      75   974 ^ _40666_/Y (XOR2x2_ASAP7_75t_R)
      59  1034 ^ _40680_/Y (AO21x1_ASAP7_75t_R)
     ...
       9  1194 ^ _40729_/Y (OAI21x1_ASAP7_75t_SL)
       0  1194 ^ g_ram[0].u_ram.addr[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
          -157   slack (VIOLATED)

and by up to 66 ps on ``mg_row_data`` outputs, whose registers give only
QN and so drive the pin through an ``INVx1`` (63 ps) and two buffers. That
one is for timing repair to size, which this stage does not run. Run
bank-7 repeated bank-6 after a fix to the pin order (``xb_req_open`` had
been placed twice) and came to -155.8 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Cells
     - Cell area (um2)
     - Overflow
     - Core (um)
   * - bank-3 (800 ps budgets)
     - -125.1
     - -34,504
     - -10.4
     - 29,232
     - 4,235
     - 0
     - 136.5 x 140.4
   * - bank-4
     - -195.1
     - -129,971
     - -10.7
     - 29,551
     - 4,290
     - 0
     - 149.9 x 127.4
   * - merger-2
     - -218.4
     - -7,552
     - -6.5
     - 22,300
     - 4,206
     - 0
     - 44.5 x 278.6
   * - bank-5 (``RUNS`` = 3)
     - -349.8
     - -162,238
     - -10.3
     - 26,445
     - 3,892
     - 0
     - 121.4 x 127.4
   * - merger-3 (``RUNS`` = 3)
     - -112.4
     - -3,581
     - -9.5
     - 19,974
     - 3,717
     - 0
     - 41.5 x 278.6
   * - merger-4 (``RUNS`` = 3)
     - -171.9
     - -3,812
     - -9.7
     - 19,894
     - 3,731
     - 0
     - 41.5 x 278.6
   * - merger-5 (resets registered)
     - -38.1
     - -582
     - -9.6
     - 19,917
     - 3,732
     - 0
     - 41.5 x 278.6
   * - bank-6 (resets registered)
     - -157.0
     - -4,009
     - -10.4
     - 26,534
     - 3,930
     - 0
     - 122.7 x 127.4
   * - bank-7
     - -155.8
     - -3,994
     - -10.7
     - 26,551
     - 3,931
     - 0
     - 122.7 x 127.4

The runs were not taken further than placement, and nothing was routed.
