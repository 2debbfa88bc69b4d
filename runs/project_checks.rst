Project checks: targets and flat timing
=======================================

Two scripts cover what signoff does not judge. ``scripts/check_targets.tcl``
holds each level to the SLVT limit and the top to the channel limit, and
``scripts/flat_timing.tcl`` times the top flat, with the partitions'
netlists and parasitics under their instances. Both print one line for
each item, ``pass`` or ``FAIL`` with its figure and limit, and exit with
an error on any miss, on a missing input and on a report they cannot read.

Which check judges which target
-------------------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Judged by
   * - hit latency at most 12 cycles, throughput 1,000 per kcycle
     - signoff ``goals`` on the bench figures, at the top
   * - utilization 53% bank, 54% merger, read at floorplan
     - ``scripts/check_floorplan.tcl`` (``make check-floorplan-LEVEL``)
   * - SLVT at most 28% of the cells, every level
     - ``make targets-LEVEL``, on the final database by default
   * - plain channels between partitions at most 10 um
     - ``make targets-l2p_top``
   * - setup and hold across the levels, both modes, SS and FF
     - ``make flat-timing``

``check_floorplan.tcl`` also counts SLVT, but only in the partitions and
only on the database it is given, with taps left out and every other cell
counted. The target script counts the cells that have a signal pin, so
fillers and decaps added by routing do not dilute the share, and it covers
the top, whose cells are its own (the partitions are counted at their own
level).

A gap between two partitions that face each other is judged by what lies
between them. The gap between the bank columns is the centre column and
the gap between the bank rows is the arm, both regions of the top's own
logic, which must be at least 30 um. Every other gap is a plain channel.

Commands
--------

::

    make targets                                   # every level, final databases
    make targets-l2p_top l2p_top_TARGETS_DB=build/l2p_top/4_place.odb
    make targets-cases                             # bad inputs, each must fail
    make flat-timing                               # signoff's final views
    make flat-views-placed                         # netlists and estimates from 4_place
    make flat-timing FLAT_SIGNOFF=build/checks/placed FLAT_CLOCK_TREE_BUILT=0
    make flat-timing-cases                         # bad inputs, each must fail

Flat timing reads ``layout/final.v`` and ``parasitics/CORNER.spef`` of
each level from ``build/signoff/NAME`` (``FLAT_SIGNOFF``, or
``FLAT_BANK_VIEWS``, ``FLAT_MERGER_VIEWS`` and ``FLAT_TOP_VIEWS`` for one
level each). Each mode and corner is one ``sta`` session at two threads,
with the corner's standard cells and the SRAMs' typical Liberty, and the
committed SDC of the mode, which sets the 5% derates, the 10% SRAM derates
and the uncertainty. The top's SPEF is read first and each partition's
with ``-path`` under its instance, so that OpenSTA joins the two sides of
every net that crosses a boundary.

Bench figures
-------------

``signoff run signoff/l2p_top.toml --only bench,goals -j 2`` passed on
commit 33f4208 (332 s)::

    PASS  bench        15 of 15 items passed, 332 s
    PASS  goals        2 of 2 items passed, 0 s
    figures: bench_hit_latency_cycles=11 bench_hit_requests_per_kcycle=1000 ...

Targets on the placed databases
-------------------------------

No level had a final database when the checks were written, so they were
run on the placed ones (bank-9, merger-7, top-5).

.. list-table::
   :header-rows: 1

   * - Level
     - Item
     - Figure
     - Limit
   * - ``l2p_bank``
     - SLVT
     - 19.7% (5,203 of 26,422)
     - 28%
   * - ``l2p_merger``
     - SLVT
     - 5.6% (1,136 of 20,121)
     - 28%
   * - ``l2p_top``
     - SLVT
     - 12.6% (3,907 of 31,038)
     - 28%
   * - ``l2p_top``
     - channels ``u_bank1`` and ``u_bank3`` to ``u_merger``
     - 8.21 um
     - 10 um
   * - ``l2p_top``
     - centre column, arm
     - 30.24 um, 33.48 um
     - at least 30 um

Flat timing on the placed databases
-----------------------------------

``make flat-views-placed`` wrote each level's netlist and OpenROAD's
placement estimate as SPEF. Clocks were ideal, since no level had a tree.
Each session took about 2.5 minutes.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
   * - ``func``
     - SS
     - -30.8
     - -123.1
     - +15.7
   * - ``func``
     - FF
     - +176.7
     - 0
     - +0.1
   * - ``scan_shift``
     - SS
     - +5,358.2
     - 0
     - +15.7
   * - ``scan_shift``
     - FF
     - +5,509.7
     - 0
     - +0.1

The worst setup path lies inside ``u_bank0``
(``mg_row_data[213]`` to itself), the same -30.8 ps that the bank's own
placement reports, so the wires between the levels add no worse path.
The worst path through each boundary had at least 43.0 ps of setup slack
(``u_bank1``) and 5.4 ps of hold slack (``u_merger`` at FF) in ``func``.

Every session failed, on its parasitics as well as on the setup miss
above::

    FAIL spef_names: 248527 names matched nothing Warning 1652: .../l2p_bank/parasitics/SS.spef line 102885, pin _00786__tree0_0:0 not found.
    FAIL parasitics: 0 loaded drivers unannotated , 3119 partially annotated _40943_/Y _40944_/Y ...

The partitions' own fanout trees give each buffer and its output net the
same name (``scan_en_tree0_0``). OpenSTA's SPEF reader takes an internal
node ``NET:N`` as a pin of an instance whenever an instance of that name
exists, so every node of those nets is dropped. This holds for any SPEF of
these databases, extracted or estimated. With those nets renamed in a
scratch copy, every name was read and 61 drivers stayed partly annotated,
for two causes in the databases:

- Scan stitching moves each ``scan_out`` port to the end of its chain and
  leaves the old net with the port's name (6 nets in the bank, 5 in the
  merger, 12 at the top). ``write_verilog`` then ties that net to the
  port, so the netlist has a second driver on it.
- The merger drives ``bankN_read_bucket`` and ``bankN_retire_bucket`` from
  one net, and its tie cells drive several DRAM ports each. OpenSTA joins
  a partition's net to one net of the top only, so the wires and loads
  behind the second port are left out.

Bad inputs
----------

Each check was seen to fail on an input made bad on purpose. The make
targets build the bad input from the same databases or views that the
checks read, run the check, and stop unless it fails on the expected item.

.. list-table::
   :header-rows: 1

   * - Case
     - Input
     - What failed
   * - SLVT above the limit
     - tests/cases/l2p_bank.slvt_heavy.tcl
     - ``FAIL cells/slvt: 59.8% SLVT (15813 of 26422 cells)``
   * - merger moved 4 um east
     - tests/cases/l2p_top.wide_channel.tcl
     - ``FAIL channel/u_bank1_u_merger: ... plain channel 12.21 um wide``, and the same for ``u_bank3``
   * - database missing
     - none
     - ``FAIL inputs: build/checks/cases/absent.odb is missing``
   * - merger SPEF missing
     - none
     - ``FAIL inputs: 1 missing .../l2p_merger/parasitics/SS.spef``
   * - every tenth merger net dropped from its SPEF
     - tests/cases/l2p_merger.cut_spef.tcl
     - ``FAIL parasitics: 1990 loaded drivers unannotated``
   * - merger netlist in place of the bank's
     - none
     - ``FAIL link: ... module l2p_bank not found. Creating black box for u_bank0.``
   * - 300 ps of hold uncertainty
     - tests/cases/l2p_top.func.hold_margin.sdc
     - ``FAIL hold/func/SS: WNS -276.3 ps``

The flat cases ran on the renamed scratch views, where the parasitics item
otherwise fails on 61 partly annotated drivers only. The first try of the
wrong netlist went on to time a design with an empty bank after the link
had failed; the script now stops there.
