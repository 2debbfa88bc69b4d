The top's first whole sign-off run
==================================

This record covers run merger-18, the merger's final stage on its ECO
database, which was not adopted, and run top-16, which rebuilt
``l2p_top`` from its views with the input slew limits and took it
through a whole sign-off run. The figures come from the stage logs and
reports of the runs named, from their sign-off reports, and from short
read-only OpenROAD sessions on their databases. Every flow run used 7
threads.

Merger-18: the ECO database is not adopted
------------------------------------------

Run merger-18 finished the merger from merger-17's ECO database
(``make gds-l2p_merger l2p_merger_ROUTED=build/l2p_merger/5_4_eco.odb``).
Its final stage, on its own extraction, read::

                         merger-15 (route)    merger-18 (ECO)
    setup WNS at SS          -41.0 ps            -138.6 ps
    setup TNS at SS         -746.1 ps         -91,802.5 ps
    hold WNS at FF           -29.2 ps             -30.1 ps
    router markers               1                   3

The 50 worst setup paths all start at ``scan_en`` and end at scan
enable pins (``6_final_setup_slow.txt``). The worst runs through
``hold11567``, an ``HB4xp67`` that the ECO's hold repair put on the
scan-enable tree after ``scan_en_tree2_1_cell``: 205.8 ps at SS on a
194 ps slew. A read-only session counted 226 of the ECO's hold cells on
scan-enable nets, and none on the route database: 183 ``HB1xp67`` from
``mend_hold``, and 39 ``HB4xp67`` and 4 ``BUFx2`` from the resizer. The cell's name is the resizer's: the ECO stage
(``flow/l2p_merger/run_eco.tcl``) frees the HB delay cells and runs
``repair_timing -hold`` at a 20 ps margin before ``mend_hold``, and the
resizer chose them there. The scan-enable input has a minimum budget of
0 ps against clock latencies of 195 to 361 ps, so its hold need is large,
and an ``HB4xp67`` takes about three times as long at SS as at FF. The
top's hold stage runs ``mend_hold`` first, which sizes each cell against
the slow corner within the pin's setup slack, and the resizer after it
for what is left (run top-14).

The ECO database is therefore not adopted. The merger stays finished
from its route database, which the Makefile's default keeps; the final
stage run again from it wrote the same database as merger-15 (same
SHA-256), and a whole sign-off run on the new GDS (``signoff run
signoff/l2p_merger.toml -j 6``) gave merger-15's verdict again.

Merger-19: the ECO stage with hold mended first
-----------------------------------------------

The ECO stage now runs ``mend_hold`` before the resizer's hold repair
(commit ac397eb). Run merger-19 (``make eco-l2p_merger``, 66 minutes) put 2,384 delay cells in three rounds of ``mend_hold`` (2,337,
43 and 4), and the resizer then put 5 hold buffers and resized 3 cells;
the same 1,147 input pins were left for their setup slack, the worst
``load_data[230]`` at -19.7 ps. Its detailed route ended after round 23
with 1 marker. On its global-route estimates the stage reads setup
+1.5 ps (TNS 0) at SS and hold -39.9 ps at FF, against -97.5 ps and
-28.0 ps for merger-17. The hold figure is worse and was not traced.

After the top's whole run (below), the merger was finished from this
database (``make gds-l2p_merger
l2p_merger_ROUTED=build/l2p_merger/5_4_eco.odb``) and run through a
whole sign-off run of its own (``--out build/signoff/merger19``, not
recorded). Against merger-15 on the route database::

                                merger-15 (route)   merger-19 (ECO)
    final stage setup at SS        -41.0 ps            -32.1 ps
    sign-off func setup at SS      -43.2 ps (86)       -38.9 ps (9 endpoints)
    sign-off func output setup     -18.1 ps (4)        met
    sign-off func hold at FF       -21.2 ps (939)      -25.8 ps (1,023)
    sign-off shift setup at SS    -253.1 ps           -249.0 ps
    slew over 320 ps at SS          102 pins            31 pins
    routing markers                  1                   1 (M2, SRAM pin edge)
    clock slew at TT                met                 65.7 ps on 1 pin

DRC, LVS, IR drop, equivalence, gate-level simulation, the bench,
coverage and mutants pass on it as on merger-15. Its verdict is SIGNOFF
FAIL, on the clock slew pin, which has no pending row, and on the
record, whose cell area (4,726.7 um2) and wire length moved past their
recorded figures. The hold misses are the bank row inputs into
``load_data`` that no delay cell fits within their setup slack, as
before. The ECO database is not adopted in this session, since the top
would then need its views and its run again; the merger's final files
were put back to merger-15's, on which the top's whole run was made.

Top-16: rebuilt from the views with input slew limits
-----------------------------------------------------

The partitions' timing views limit the slew at every input pin to 320 ps
since commit 65e0437, so ``make grt-l2p_top`` (commit 9991c53's flow)
wrote the views again from the bank-15 and merger-15 final databases,
one session a corner, and rebuilt the top from its floorplan in 19
minutes. Global route repeated trial top-15x: no overflow, setup
-16.8 ps (TNS -61.9 ps) at SS, hold +10.9 ps, and the partitions' clock
pins within 28.8 ps of the top registers' mean (limit 30 ps).
``make route-l2p_top`` took 63 minutes for its two bounded rounds of
detailed routing, which left 43,583 and then 22,652 markers (top-14:
41,487 and 22,840). The route report's markers by 25 um bin repeat
top-14's: the north end of the centre column (125, 275) holds 4,930,
and the column between y 75 and 150 um 11,144 of 22,547 (top-14:
10,747 of 22,703). The final stage read setup -116.5 ps (TNS
-19,836.6 ps) and hold -7.1 ps, with the partitions' clock pins from
-23.9 to +1.4 ps against the top registers' mean at SS.

Constraints changed for the sign-off run: in the shift mode the AXI4-Lite
ports and their reset now count from csr_clk's mean register arrival, as
they do in the functional mode (commit b307b66). In top-14's run they
counted from clk's, about 300 ps earlier than the CSR registers'
clock, which came through the CSR gate, and missed hold by 155.0 ps.

The whole sign-off run (``signoff run signoff/l2p_top.toml -j 13
--record``) took 29 minutes, the DRC's 217 windows included, and ended
SIGNOFF OPEN: 21 checks pass and 8 are open on their pending rows
(``runs/excerpts/l2p_top16_signoff.txt``)::

    pass   lock, size, placement, grid, crossings, structure, design,
           parasitics, equiv, corners, rtl, bench, macros, coverage,
           gatesim, power (132.6 mW), exceptions, constrained, sdc,
           mutants (30 of 30, 19 of 20 in control), goals
    open   routing    21,724 markers by the checker, 5,160 shorts
           drc        2,690 markers in 15 of 18 items, 217 of 1,085 windows
           lvs        645 shorts; the other 6 items pass
           slack      func setup -116.5 ps at SS on 504 endpoints; hold
                      -7.1 ps at SS, -6.2 ps at FF, in both modes
           clocks     clock slew at TT 79.3 ps on 71 of 6,566 pins
           electrical 44 pins over 320 ps at SS, worst 370.8 ps
           ir         6.12% on VDD, 7.32% on VSS
           levels     the bank's and the merger's runs are OPEN
    n/a    frozen, rebuilt, antenna (no rules in the kit), faults,
           record (17 figures written to runs/signoff.csv)

The shift-mode hold on the CSR inputs is met; the worst shift-mode hold
is now the functional one. The DRC markers lie where the router's do:
2,001 of the 2,690 in the centre column, 979 of them between y 75 and
150 um and 834 above y 270 um. The worst setup path runs from the front
end's reorder head to a response data register
(``runs/excerpts/l2p_top16_worst_paths.txt``).

Flat timing (``make flat-timing CHECKS_THREADS=2``) on the sign-off
run's netlists and parasitics with bank-15 and merger-15::

    mode        corner   setup (ps)   hold (ps)   unconstrained endpoints
    func        SS        -116.5       -12.3        0
    func        FF           met       -10.1        0
    scan_shift  SS           met      -471.1      9,587
    scan_shift  FF           met      -294.3      9,587

Functional setup is the top's own figure now; in top-14 it was -344.1 ps
from scan inputs over unbuffered top wires, which the views' slew limit
removed. The shift-mode sessions leave 9,587 endpoints without a clock,
since OpenSTA passes no edge through a clock gate whose test enable is
held at 1; the flat script now fails on that count (commit ed42f60), so
its shift-mode figures cover the other endpoints only. The shift-mode
hold still comes from the CSR registers into the front end, where the
flat session starts csr_clk at the gate's output with no latency; this
was not investigated further.

On top-16's final database ``make scan-shift-sim-l2p_top`` passes in
Verilator and in Icarus with four states through all 56 chains (longest
548 flops, 676 shift cycles), and ``make targets-l2p_top`` passes (SLVT
10.9%, 4,331 of 39,745 cells; channels 8.21 and 9.72 um).

What the run leaves open is the route: two bounded rounds leave the
centre column's markers, and the shorts make the LVS, DRC and part of
the timing figures those of an unfinished layout. The column is 30 um
wide, the plan's minimum; in top-14's final database its standard cells
fill 40 to 60% of most 10 um bins and up to 93% at y 90 um.
Widening the column or spreading its cells has not been tried.
