Top clock routing and hold cells
================================

This record covers run top-14, which rebuilt ``l2p_top`` from its
floorplan on the bank's final views (bank-15, ECO database) and the
merger's final views (merger-15, route database), and run merger-16, the
merger's ECO stage on merger-15's route. The figures come from the stage
logs and reports of the runs named and from short read-only OpenROAD
sessions on their databases. Every run used 7 threads.

Why the east clock pins came late
---------------------------------

In runs top-12 and top-13 the net from the centre column to the clock
branch of the east banks and the merger (``clknet_1_1_0_clk``) took a
282 um detour on the global route, and the east banks' and the merger's
clock pins arrived 52 to 74 ps after the top registers' mean, against
30 ps allowed.

The global route stage read the constraints only after the route, since
the port budgets are meant to count from the clock arrivals on the routed
wires. Without clocks the router knows no clock net: top-13's log reads
``GRT-0019 Found 0 clock nets``, where the merger's and the bank's read
1,239 and 567. The top's clock was therefore routed as a signal, on M2 to
M7, with no preference. The stage now reads the constraints before the
route as well as after it (``flow/l2p_top/run_grt.tcl``), and the router
finds 1,200 clock nets.

Partition clock offsets against the top registers' mean at SS, in ps,
counting each partition's own insertion delay
(``5_2_grt_partition_clocks.txt``)::

                 top-13 (global route)   top-14 (global route)
    u_bank0            -36.2                  -23.3
    u_bank1            +73.2                  +2.9
    u_bank2             -5.8                  -26.0
    u_bank3            +74.2                  +3.7
    u_merger           +52.4                  -5.4

The limit is 30 ps. The merger's own insertion delay now reads 371.0 ps
at SS, against 270.4 ps on merger-15's global-route views, since its view
now comes from its final database with extracted parasitics; the top's
register tree is delayed to match, and the top registers' mean arrival
at SS rose from 535 to 652 ps.

A full global route of every net can still make the detour. In the third
try of top-14 the incremental route after hold repair ended with one
overflow in one gcell at the east arm's south edge, which stops the
stage (GRT-0116). A fallback that routed every net again ended without
overflow, but with the east banks' and the merger's clock pins 119 to
131 ps late and setup at -96.7 ps. The incremental routes after repair
now may end with up to 10 congested gcells, for the detailed router to
clear, and keep the clock routes of the first global route.

Hold cells
----------

Top-13 repaired hold with plain buffers: 3,602 at the slow corner and
3,487 at the fast one, 7,089 in all, 2,342 of them on the 513
pass-through inputs at the north end of the centre column, where the
detailed route then left 8,431 of its 23,807 markers. Each input there
misses hold by about 60 ps at FF, which is mostly the 5% early and late
derates on the clock latency that the port budget's reference pin and
the capturing register do not share (clock reconvergence pessimism does
not apply to an input delay): at FF the reference pin's early arrival
was 279 ps and the register's late arrival 329 ps.

The top now repairs hold as the merger does: the HB delay cells are
allowed during hold repair, and ``mend_hold`` first puts at each failing
register data pin the cell that covers its miss, within its setup slack,
at the slow corner and then at the fast one; plain repair follows for
the rest, the partitions' pins among them.

Tries of top-14, each rerun from the clock tree stage:

.. list-table::
   :header-rows: 1

   * - Try
     - Hold repair
     - Hold cells after the tree
     - Global route stage
   * - first
     - slow corner first, then fast
     - 5,861 by the end of global route (HB1 4,594, HB3 602, HB2 410,
       HB4 252); 1,598 in the two north-end 25 um bins (top-13: 2,342 on
       the pass-through inputs)
     - setup -5.5 ps, hold +2.0 ps at SS, partition clocks within 26 ps
   * - second
     - fast corner first, each cell within the slow corner's setup slack
       as the tree stage recorded it
     - 4,289 (HB1 1,943, HB4 1,335, HB2 641, HB3 370); 1,469 in the two
       north-end bins
     - stopped: the incremental route after repair left one overflow
       (GRT-0116)
   * - third
     - as the second, the stage routing every net again after a
       congested incremental route
     - as the second
     - setup -96.7 ps: the clock detour came back
   * - fourth
     - as the second, incremental routes allowed to end with up to 10
       congested gcells
     - as the second
     - 0 congested gcells; setup -74.6 ps on four scan inputs to the
       merger (a 300 um wire with an 828 ps edge at the merger's pin,
       which the slow corner's hold buffers had broken up in the first
       try) and hold -75.0 ps on one pass-through input, whose HB4 cell
       the last slew repair had resized to a buffer
   * - fifth
     - as the fourth, with a 320 ps slew limit on the whole design
     - as the second
     - setup -95.1 ps: the limit added 1,139 buffers on 552 nets, and
       setup repair then started from -451 ps on the pass-through inputs
   * - sixth (committed)
     - as the first, with the hold repair also after the last slew
       repair and the incremental routes of the fourth try
     - 5,862 by the end of global route (HB1 4,594, HB3 602, HB2 410, HB4 253, 3 buffers); 1,599 in the two north-end bins
     - 0 overflow and 0 congested gcells after repair; setup -5.5 ps (TNS -5.5 ps), hold +10.5 ps at SS; partition clocks within 26.0 ps; 886,783 um of guides

The fast-first order took fewer cells but more HB4 cells, whose slow
edges the slew repair later resized away, and it left the long scan wire
unbuffered, so the slow corner goes first again. That the partitions'
timing views give their input pins no slew limit is open; the sign-off
electrical check judges the Liberty and SDC limits only, and the wire
showed only through its setup.

Detailed route
--------------

The route stage of the sixth try ran its committed two rounds
(``-droute_end_iter 1``): 41,487 markers after round 0 and 22,840 after
round 1 (top-13: 45,503 and 24,646), 22,703 in the stage's report, in
about 62 minutes. In 25 um bins::

                            top-14    top-13
    x 125-150, y 275-300     4,732     8,431
    x 125-150, y 100-125     3,183     4,205
    x 125-150, y  75-100     3,040     1,663
    x 150-175, y  75-100     1,513
    x 125-150, y 125-150     1,388     1,411
    x 150-175, y 100-125     1,092     1,315
    x 150-175, y 275-300     1,066
    x 150-175, y 125-150       880

By type: Lef58EolKeepOut 10,000, Short 5,281, Metal Spacing 3,126,
Lef58SpacingEndOfLine 2,371, Lef58CutSpacingTable 1,366; by layer: M2
7,128, M3 7,105, M4 4,290, M5 1,939.

The north end of the column fell by 3,700 markers. The centre column
between y 75 and 150 um, where the arms cross it, now holds about half
of them, and its south part gained 1,400. That part was not traced in
this run.

.. image:: pictures/l2p_top_final_clock_nets.png
   :alt: Top-14 final layout, the M6 wires over the east banks and the M7
         wires in the centre column

Top-13's record reads the 52 ps between the port budget's reference pin
(291.2 ps) and the stage register (342.9 ps) as two populations of
registers. Read again at FF on top-14's first tree, those figures are the
early arrival of the one and the late arrival of the other: 279.1 and
329.1 ps there, of which about 30 ps are the 5% derates on the 300 ps of
latency that the two do not share, and about 20 ps the tree's own skew.

Final stage and sign-off run
----------------------------

The final stage and GDS took 8 minutes (``make gds-l2p_top``). On its
extracted parasitics the final stage reads setup -125.8 ps at SS (TNS
-18,696.6 ps) and hold -7.6 ps at FF, and the partitions' clock pins sit
within 20.9 ps of the top registers' mean at SS and 22.6 ps at FF
(``6_final_partition_clocks.txt``).

The sign-off command ran the same checks as on top-11 (``signoff run
signoff/l2p_top.toml --only lock,size,design,structure,placement,grid,
macros,routing,antenna,parasitics,electrical,slack,corners,clocks,sdc,
constrained,exceptions,crossings,power,ir,levels,rtl,bench -j 8``, 16
minutes). DRC was not run on this GDS, and LVS ran on its own (below); coverage and mutants run
in CI, and equivalence and gate-level simulation were not run again. The
summary is in ``runs/excerpts/l2p_top14_signoff.txt`` and the worst paths
in ``runs/excerpts/l2p_top14_worst_paths.txt``.

- 15 checks pass, among them structure and crossings (which failed on
  top-11 before their items were listed), macros, placement, grid,
  parasitics, corners, sdc, constrained, exceptions, power (132.6 mW in
  the workload, an estimate on the SRAMs' typical views), rtl and the
  bench.
- The macros check fails only because its pending row no longer fails:
  the top was now placed and routed with the abstracts of the partitions'
  final databases. The row is removed.
- Open on their pending rows: routing (21,993 markers by the sign-off's
  checker, 4,812 shorts), slack, clocks (clock slew at TT 125.4 ps on 62
  of 6,566 pins), electrical (48 pins over the slew limit at SS), IR drop
  (6.12% and 7.32% at the merger's lumped current point) and levels.
- LVS, in a run of its own (``signoff run signoff/l2p_top.toml --only
  lvs -j 2``, 14 minutes, 4.7 GB of memory when sampled once):
  6 of 7 items pass (no net open among 41,262, every port labelled, every
  n-well tapped, no device shape over the cells, GDS and database agree);
  718 shorts from the unfinished route fail, VDD to VSS among them. The
  partitions are traced to their pins, not inside. On top-11's GDS the
  same check held 37 GB after 40 minutes without a result.
- The project's scan shift simulation (``make scan-shift-sim-l2p_top``)
  passes on top-14's final database with the bank-15 and merger-15
  netlists, in Verilator and in Icarus (four-state), through all 56
  chains; ``make targets-l2p_top`` passes (SLVT 11.3%, 4,316 of 38,333
  cells; east arm 9.72 um, merger channel 8.21 um).
- Slack: func setup -125.8 ps at SS on 539 endpoints, from front-end
  registers into the response slots' clock-gate enables and the miss
  request registers, on wires that the two rounds left with shorts.
  Func hold -7.6 ps at FF on 21 request inputs. New at this run:
  scan_shift hold -155.0 ps at SS on 62 endpoints, the CSR inputs into
  the CSR registers. In the shift mode those inputs count from the shift
  clock's reference register (early arrival 586 ps at SS), and the CSR
  registers' clock comes through the CSR gate and the tree of its clone
  (late arrival 887 ps), which the functional mode times as a clock of
  its own. On that branch the clone tree's root buffer drives 46.3 fF,
  and the buffer after it takes 161 ps.

Flat timing
-----------

``make flat-timing CHECKS_THREADS=4`` ran on the sign-off folders of
top-14, bank-15 and merger-15 (each level's final netlist and SPEF), at
SS and FF in both modes. Every input was read, every loaded driver
annotated, and every check below fails:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Worst path
   * - func SS
     - -344.1 (TNS -21,041.1)
     - +1.0
     - ``scan_in[45]`` into the merger's ``u_ring.g_row[8].follow[22]``
   * - func FF
     - met
     - -8.1 (TNS -72.1)
     - ``req_data[82]`` into ``u_front_end.request_ppa[18]``
   * - scan_shift SS
     - +4,996.9
     - -481.0 (TNS -60,694.7)
     - ``u_csr.write_data[14]`` into ``u_front_end.request_ppa[1]``
   * - scan_shift FF
     - +5,327.6
     - -297.9 (TNS -28,350.7)
     - the same

The functional setup misses come from scan inputs, which the functional
mode times with the port budget of 444 ps: the top's wire from the
buffer at ``scan_in[45]`` to the merger's pin has 300 ps of delay and an
897 ps edge at the pin, and the merger's HB4 hold cell behind the pin
then takes 378 ps; ``scan_in[24]`` into bank 1 is alike (586 ps edge,
-87.9 ps). The top's repair leaves these wires alone because the
partitions' timing views set no slew limit on their input pins (see the
fourth and fifth tries above). In the shift mode the worst paths run
from the CSR registers into the front end's scan inputs; the flat
session starts ``csr_clk`` at the CSR gate's output with no latency
before it, where the sign-off run counts the tree up to the gate. Why
the two differ was not investigated.

Slew limit on the partitions' input pins, trial top-15x
-------------------------------------------------------

The partitions' timing views (``flow/l2p_top/views.tcl``) now give each
input pin the cells' slew limit, 320 ps, so that the top's repair buffers
the wires into them. Run top-15x took the top from synthesis through
global route in a folder of its own (``make OUT=build/top15x
TOP_PARTITION_OUT=build grt-l2p_top``, same partitions as top-14):

- views: 165 input pins of the bank and 1,463 of the merger limited;
- placement repair: 4,958 buffers in 1,795 nets, against 3,552 in 1,115
  nets in top-14; setup +2.5 ps at placement;
- global route: 0 overflow and 0 congested gcells after repair, setup
  -16.8 ps (TNS -61.9 ps) and hold +10.9 ps at SS, 39,745 cells (top-14:
  38,333), 910,358 um of guides (top-14: 886,783), M2 29.4% and M3 31.3%
  (top-14: 24.2% and 29.1%); partition clocks within 28.8 ps.

The worst setup path at global route runs from ``return_slot[15]`` into a
response slot's clock-gate enable, as in top-14's sign-off. The trial was
not routed in detail, and flat timing has not been run on it.

Merger ECO, run merger-16
-------------------------

``make eco-l2p_merger`` ran the committed ECO stage on merger-15's route
database, from 02:39. Timed on its own extraction before repair it read
setup -42.4 ps at SS (TNS -654.9 ps) and hold -29.2 ps at FF. Repair
resized 248 cells for setup, which it could not fully mend, and
``mend_hold`` put 787 delay cells at the input registers' data pins in
three rounds; 1,147 pins were left because no delay cell fits in their
setup slack, the bank row inputs into ``load_data`` among them (hold
-14.4 ps against setup +47.8 ps on ``load_data[0]``). With every wire
removed, the fresh global route ended without overflow (393,506 um), and
the detailed route left, by round::

    18,126  5,757  5,213  865  459  289  228  228  154  89  42  31  9  7  7  7  3 ...

and 3 in each of rounds 16 to 46. Round 47 then ran on one worker with no
log line from 05:11 on.

Round 47 had written nothing for over 70 minutes when the run was stopped at
06:23, so merger-16 has no database. The markers after round 40 were an
M2 spacing between ``u_page.buffer_a[31]`` and the north SRAM at its pin
edge (26.88, 205.54 um), and an M5 spacing and a V4 cut spacing on the
AXI write gate's clock net ``clknet_0_u_axi.u_w_gate.gated_clk`` at
(39.77, 165.65 um). The ECO stage's detailed route is now bounded to 24
rounds (``flow/l2p_merger/run_eco.tcl``): both of its reroutes came down
to 3 markers by round 16 and kept them as long as they ran, and the route
stage of merger-15 reached its last marker by round 21.

Run merger-17 ran the bounded stage (``make eco-l2p_merger``, commit
d462357) from 06:43 to 08:01, 77 minutes. Its repairs and its detailed
route repeated merger-16's round by round (18,126 markers after round 0,
3 from round 16), and the stage ended after round 23 with 3 markers and
its database. On its global-route estimates the stage reads setup
-97.5 ps (TNS -52,027.5 ps) at SS and hold -28.0 ps at FF, against
-42.4 ps and -29.2 ps on the extraction before repair. Those estimates
were not compared with an extraction: the final stage and a sign-off run
on this database have not been run, and the merger's final views, which
top-14 used, still come from its route database.
