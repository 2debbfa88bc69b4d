First synthesis
===============

Both partitions were synthesized with ``make synth-l2p_bank`` and
``make synth-l2p_merger`` (Yosys, ``read_slang``, flattened, flops mapped to
``DFFHQNx*`` with ``DFFHQx4`` in dont-use, ABC against the SS Liberty of
RVT, LVT and SLVT at 1,111 ps). The scan swap at floorplan replaces every
``DFFHQN`` by its ``SDFH`` twin one for one, so these counts are also the
counts with scan flops, before placement. The bank was synthesized at
``RUNS`` = 3 and 5 as well, in a scratch run that passes ``-G RUNS=N`` to
``read_slang``. Yosys's ``chparam`` does not work after ``read_slang``,
which has already elaborated the design::

    ERROR: Module `l2p_bank' is used with parameters but is not parametric!

All bank runs used the same RTL (rtl/bank and rtl/common as of the second
bank placement run).

.. list-table::
   :header-rows: 1

   * - Level
     - ``RUNS``
     - Cells
     - Flops
     - Clock gates
     - Cell area (um2)
     - Macros
     - SLVT share
     - Estimate
   * - ``l2p_bank``
     - 3
     - 24,718
     - 3,673
     - 0
     - 3,260
     - 3
     - 17.8%
     - 22,000
   * - ``l2p_bank``
     - 4
     - 27,733
     - 3,920
     - 0
     - 3,601
     - 4
     - 18.3%
     - 22,000
   * - ``l2p_bank``
     - 5
     - 30,552
     - 4,169
     - 0
     - 3,973
     - 5
     - 19.0%
     - 22,000
   * - ``l2p_merger``
     - 4
     - 21,207
     - 7,312
     - 35
     - 3,305
     - 2
     - 8.0%
     - 19,000

Cell area is the standard-cell area of the synthesized netlist, macros
aside, before the scan swap adds 0.073 um2 to each flop. ``RUNS`` = 3 gives the bank
nearest 22,000 cells (24,718, 12% over). Each run adds about 2,900 cells,
most of them the ECC decoders and the registered read data of one more
SRAM. All counts lie well under the ceilings of 44,000 and 38,000.

The merger's 7,312 flops do not fit 12 chains of 600. As the plan's
section Scan foresees, the chains grow evenly instead, to 610 flops.

An earlier synthesis of the bank, on the RTL of the first bank placement
run, gave 27,996 cells at ``RUNS`` = 4.
