CI target on deliberately bad inputs
====================================

``make ci-place-l2p_bank`` runs the bank's synthesis, floorplan and global
placement, then reads both modes' constraints on the placed netlist and
holds it to the floorplan and scan targets. It must stop on an
unconstrained endpoint, a constraint that matches nothing, an illegal
macro and an unconnected supply pin. Each of these was planted once, in
an input under tests/cases that replaces the project's own through a make
variable, with the build in a scratch folder::

    make ci-place-l2p_bank OUT=build/flow_dev/cases/NAME l2p_bank_FUNC_SDC=tests/cases/...
    make ci-place-l2p_bank OUT=build/flow_dev/cases/NAME l2p_bank_FLOORPLAN=tests/cases/...
    make ci-place-l2p_bank OUT=build/flow_dev/cases/NAME l2p_bank_PDN=tests/cases/...

Every case stopped in the floorplan stage with make's exit status 2. On
the project's own inputs the whole target passed from a clean folder in
475 s at 8 threads, synthesis included, while other work kept the
machine's load between 10 and 25 (an earlier clean run took 600 s)::

    == check-sdc l2p_bank func clean
    == check-sdc l2p_bank scan_shift clean
    == check-floorplan l2p_bank on build/flow_dev/ci_clean/l2p_bank/3_gplace.odb
    check_floorplan l2p_bank: 0 failures
    exit 0 after 475 s

The bank's RTL was copied into the scratch folder for these runs, so that
it stayed fixed while it was being edited.

.. list-table::
   :header-rows: 1

   * - Fault
     - Input
     - What stopped the build
   * - a budget names a missing port
     - l2p_bank.unmatched.sdc
     - ``read_constraints``, on STA's "not found" warning
   * - the response outputs have no output delay
     - l2p_bank.unconstrained.sdc
     - ``check_constraints`` (``check_setup``), 41 unconstrained endpoints
   * - one SRAM moved onto its neighbour
     - l2p_bank.macro_overlap.tcl
     - ``check_macros``
   * - the grid has no M4 to M5 connection at the SRAMs
     - l2p_bank.no_sram_grid.tcl
     - ``check_supply`` (``check_power_grid``), all three SRAMs

The tool's lines, from the logs of the four runs::

    [WARNING STA-0366] port 'xb_req_tag' not found.
    Error: run_floorplan.tcl, 7 tests/cases/l2p_bank.unmatched.sdc names objects that do not exist:

    Warning: There are 41 unconstrained endpoints.
      xb_rsp_ppa[0]
      ...
    Error: run_floorplan.tcl, 24 check_setup is not clean

    Error: run_floorplan.tcl, 23 illegal macros:
    g_ram\[0\].u_ram.u_ram overlaps g_ram\[1\].u_ram.u_ram

    [WARNING PSM-0039] Unconnected instance g_ram\[0\].u_ram.u_ram/VDD at location (18.785um, 105.552um).
    [ERROR PSM-0069] Check connectivity failed on VDD.
    Error: run_floorplan.tcl, 23 VDD grid: PSM-0069

The first tries of two cases did not test what they meant to. An SDC that
sourced the real one and then called ``unset_output_delay`` without
``-clock`` removed nothing, so the flow passed it; the case now writes the
budgets itself and leaves the response outputs out. A moved SRAM that
stuck out of the core, and then one that was still LOCKED by the grid, were
refused by ``place_macro`` (MPL-0034, ODB-0359) before the flow's own
check could see them; the case now unlocks the SRAM and keeps it inside.

The floorplan check
-------------------

``scripts/check_floorplan.tcl`` (``make check-floorplan-LEVEL``) was shown
failing on a floorplan whose west SRAM column is not mirrored
(tests/cases/l2p_bank.flipped_sram.tcl), run on the floorplan database::

    make check-floorplan-l2p_bank OUT=build/flow_dev/cases/flipped_sram \
      l2p_bank_FLOORPLAN=tests/cases/l2p_bank.flipped_sram.tcl \
      l2p_bank_CHECK_DB=build/flow_dev/cases/flipped_sram/l2p_bank/2_floorplan.odb

It passed the other 24 items and failed the two SRAMs, with make's exit
status 2::

    FAIL macros/g_ram\[0\].u_ram.u_ram: orientation R0, pins face west
    FAIL macros/g_ram\[1\].u_ram.u_ram: orientation R0, pins face west
    pass macros/g_ram\[2\].u_ram.u_ram: orientation R0, pins face west
    ...
    check_floorplan l2p_bank: 2 failures

Its first run stopped with a Tcl error instead of a verdict, because a
floorplan database then carried no routing layer setting; the floorplan
stage now sets the layers, and the check reports a missing setting as a
failure.

A fault found on the way
------------------------

A pin pattern in the bank's floorplan once matched no port, so the
request's ``op`` bits were never placed. The floorplan stage passed, and
global placement stopped on it::

    [ERROR GPL-0326] xb_req_op[0] toplevel port is not placed.

The floorplan stage now stops on any signal port without a placed pin
(``check_pins``), and a pin pattern without wildcards names the bits of
its bus.
