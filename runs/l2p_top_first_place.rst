First top placements
====================

Runs top-1 to top-4 took ``l2p_top`` from synthesis to placement with the
scripts in ``flow/l2p_top`` (top-3 and top-4 through ``make
place-l2p_top``). The flow places the top's own logic around the
partitions' abstracts and times it against their Liberty views. Top-1 used placeholder views at the plan's
partition sizes (133 x 125 um banks, a 33 x 285 um merger), with every port
registered, because no partition had a placed database yet. Top-2 used the
bank's first placed database and the placeholder merger. Top-3 and top-4
used the placed databases of both partitions (``RUNS`` = 3), and top-4 the
top RTL of a later landing. The placeholders are not part of the
repository, and no run went past placement.

Pass-through stages
-------------------

The floorplan first held each pass-through stage at its end of the centre
column with a placement region. Global placement diverged with the regions,
with and without timing-driven mode. Without timing the overflow of the
whole core stayed near 0.9 while the two regions converged, and then the
wire length grew tenfold::

    [INFO GPL-1016] Region 'pass_south' placement finished at iteration 307
         1280 |   0.8670 |  9.563166e+06 |   +0.86% |  1.30e+07 |

The regions were dropped. ``flow/l2p_top/pass_stages.tcl`` now moves the
registers behind the ``pt_in`` pins and ahead of the ``pt_out`` pins to the
north and south ends of the column after global placement, in the order of
their pins, and detailed placement legalizes them (43 rows of 12 for each
stage). Timing-driven placement without regions diverged late in a trial
on top-1's floorplan and went back to its snapshot at an overflow of 0.17.
With ``-keep_resize_below_overflow 0`` it ended at 0.099 in top-2, but
top-3 diverged again and went back to 0.182. Detailed placement legalized
both.

Scan enable
-----------

In top-1 the functional SDC held ``scan_en`` at 0, so neither
``buffer_ports`` nor ``repair_design`` touched it, and its net reached all
6,456 scan flops unbuffered::

    pt_out_data[495]$_DFF_P_/SE           320.00 83306.46 -82986.46 (VIOLATED)

Top-2 freed ``scan_en`` and ``test_mode`` for the whole flow. Repair then
buffered the net, but timed it against the core cycle, and the chain of
buffers to the banks' ``scan_en`` pins became the worst path::

    1951.2 v u_bank1/scan_en (l2p_bank)
    -964.7  116.3   library setup time
           -1835.0   slack (VIOLATED)

The flow now frees both inputs with a false path from them while it places
and repairs (``free_scan_inputs``), and holds them at 0 again before it
checks and reports the functional mode (``hold_scan_inputs``). Their own
timing belongs to the shift mode, which gives them 4.0 ns at 10 ns. The
committed SDC files are unchanged by this.

Placed timing
-------------

With the scan enable out of the way, top-2 missed by 222 ps on two groups
of front-end paths, both about 16 gates deep: the miss table's choice of
the next miss read into ``miss_req_lba``, and the reorder buffer's read at
``rob_head`` into the ``rsp_data`` register::

    u_front_end.miss_entry[14].state[5]$_DFF_P_  miss_req_lba[2]$_DFF_P_   -221.6
    u_front_end.rob_head[4]$_SDFFE_PN0P_        rsp_data[54]$_SDFFCE_PN0P_ -187.0

``repair_timing`` after legalization closed both at ideal clocks (30 cells
sized up, 80 moved to a faster Vt), so the placement stage now runs it,
followed by one more ``repair_design`` for the slews that legalization
changed. In top-3 only 8 endpoints failed before that repair, the worst
being the core reset into the banks. The bank's view asks for 475 ps of
setup at its ``rst_n`` pin, because the bank does not register its reset
at the pin::

    0* | ... | -129.577 | ... | 8 | u_bank3/rst_n

In top-4, 38 endpoints failed before the repair, and the reset again led
at -315.2 ps (``u_clock_unit.rst_sample_n`` into ``u_bank1/rst_n``). After
the repair it is still the worst path, at +3.8 ps, followed by the reorder
buffer read (+5.6 ps). No margin is left on any of these paths for the
clock tree.

Slew and congestion
-------------------

Top-3 ends with 72 driver pins over the 320 ps slew limit, by up to 48 ps
(top-4 with 95, by up to 42 ps),
which ``repair_design`` reports as repaired without changing them. They
are the crossbar's request register outputs, each of which drives the same
``xb_req_*`` pin of all four banks (for example ``_35235_``, an
``INVx4``, into ``xb_req_lba[26]`` of ``u_bank0`` to ``u_bank3``).

The congestion estimate (global route, not kept, clock net left out) found
10,090 overflows on the vertical layers in top-2 (7,037 on M5, 3,041 on
M7), with the crossbar gcells at the junction of the arm and the centre
column in the report. In top-3, with both partitions' own abstracts, the
estimate was 548 (216 on M4, 313 on M5, 19 on M7), and in top-4 609 (216
on M2, 368 on M5, 24 on M7).

.. list-table::
   :header-rows: 1

   * - Run
     - Partition views
     - Die (um)
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Cells
     - Cell area (um2)
     - Overflow
   * - top-1
     - placeholders
     - 345.6 x 289.4
     - +74.1
     - 0
     - not read
     - 34,706
     - 5,353
     - not measured
   * - top-2, before ``repair_timing``
     - bank placed, merger placeholder
     - 361.2 x 328.3
     - -221.6
     - -14,893
     - -4.3
     - 37,761
     - not kept
     - 10,811
   * - top-2
     - bank placed, merger placeholder
     - 361.2 x 328.3
     - +1.0
     - 0
     - -4.3
     - 37,766
     - 5,803
     - 10,090
   * - top-3
     - both placed
     - 343.4 x 302.4
     - +3.3
     - 0
     - +4.0
     - 36,911
     - 5,713
     - 548
   * - top-4
     - both placed
     - 343.4 x 302.4
     - +3.8
     - 0
     - +4.0
     - 31,016
     - 5,103
     - 609

Slack is read at the slow corner with ideal clocks, so hold means little
before the clock tree. Nothing was routed, the IR drop was not analysed,
and the full signoff run was not made on these databases. Sign-off's early
check passed on the placed databases of top-3 and top-4 (lock, placement
taps, sdc, constrained and exceptions in both modes), with a configuration
that names the partitions' abstracts and views as ``[[macro]]`` entries::

    PASS  constrained  19 of 19 items passed, 106 s
    PASS  sdc          20 of 20 items passed, 109 s
    figures: timed_endpoints=32476 exceptions=4 excepted_endpoints=0
    SIGNOFF PARTIAL l2p_top (not signed off): 5 passed; ...

Top-4 synthesized to 25,529 cells, 6,566 of them flops. Placement added
2,041 port buffers and about 3,450 repair buffers.
