Row pins, the merger's route and the top's global route
=======================================================

This record covers run merger-14, which took the merger at its specified
54% utilization through a detailed route, and run top-12, which placed
and routed the top globally on the new merger pins. The figures come from
the stage logs and reports of the runs named, and from short read-only
OpenROAD sessions on their databases. Every run used 7 threads unless
stated.

The M6 track budget over the east banks
---------------------------------------

The west banks' rows are registered in the centre column and cross an
east bank on M6, the only horizontal layer there. The global router
counts 1,540,426 M6 resources on the top's 348.6 x 302.4 um die, about
4.75 a gcell of 0.57 um, roughly half the M6 tracks that the 0.064 um
pitch gives (M7, with the same pitch, gets 2,709,222). Each gcell over a
bank therefore carries four or five horizontal wires. At the banks'
two-track M4 pitch (0.096 um) a merger pin group puts about six wires into
each 0.57 um of height, so the top's global route overflowed on M6 over
the east banks in every run from top-9 on.

The merger's pin groups of the west banks now take a wider pitch; the
east banks' groups keep the banks' pitch, since their rows cross a
channel of 8.21 um. Top placement estimates (5 congestion rounds,
``4_place_congestion.rpt``), with both partitions' views written from
their placed databases::

    west groups' pitch    M6 overflow   total overflow
    0.096 um (top-10)         654            729
    0.192 um                  378            387
    0.288 um                  132            140

At 0.192 um the overflow lay in one gcell row beside an M6 strap, where
three row wires and the arm's wiring met a capacity of 4. At 0.288 um the
west groups span 82 um each (y 23.0 to 105.1 um and 177.7 to 259.7 um in
the merger), and all 1,323 west pins fit in 236.7 um of the 278.6 um
core height.

Merger, run merger-14
---------------------

Run merger-14 keeps the merger-13 B settings (54%, south SRAM 1.08 um up
onto the M4 tracks, density 0.55, 10% of M3 and 5% of M5 kept back) and
adds the wider west groups. Three trials at global route:

.. list-table::
   :header-rows: 1

   * -
     - west groups 0.192 um
     - 0.288 um, every port register at its pin
     - 0.288 um, west banks' port registers at their pins
   * - port registers moved
     - none
     - 1,398
     - 530
   * - global route
     - 0 overflow
     - 45 overflows (GRT-0116) beside the middle groups
     - 0 overflow, M3 58.9%
   * - wirelength (um)
     - not read
     - 428,013
     - 367,264
   * - setup / hold WNS (ps)
     - -110.9 / -24.1, stage stopped at its floor
     - none
     - -11.4 (TNS -162.7) / -25.4 at FF

In the first trial global placement had pulled the west banks' input
registers toward the ring that reads them, up to 100 um from their pins:
``bank0_row_data[63]`` reached its register through a BUFx4 driving
37.2 fF (slew 380 ps), setup -110.9 ps. Moving every register that an
input port drives alone next to its pin fixed that, but put two
horizontal wires a pin beside the dense middle groups (10.6 pins a um) and
overflowed there. Moving only the west banks' 530 registers routes
globally without overflow. The input registers' hold at FF (-25.4 ps,
1,092 pins that setup repair left) is the window that run merger-13 B
showed: those registers' clocks arrive 58 ps before the mean at SS and
39 ps after it at FF, so a delay cell that mends hold at FF costs more
setup at SS than the path has.

Detailed route, unbounded, markers after each round (the router counts
from 0)::

    rounds 0-4     19,687  7,163  7,103  2,715  1,774
    rounds 5-9      1,400  1,231  1,112    981    975
    rounds 10-15      854    566    352    334    324    308
    rounds 16-17      231  2,490

Round 0 left more markers than merger-12 B's 12,913 (at 47%), and the
rounds after it fell where merger-11's stalled at 18,827. The rounds took
5 to 25 minutes each, and round 17, where the router changes its costs,
rose to 2,490. After round 10, 753 of the 854 markers lay in
x 15 to 30 um, y 80 to 100 um, just above the north-west corner of the
mirrored south SRAM (x 26.9 to 43.6 um, y 3.24 to 87.24 um), where its
pins' wires turn north into the logic, and 98 in x 35 to 45 um,
y 120 to 140 um, beside the DRAM port's pins. The route was still running
when this record was written, so the merger has no final database,
GDS or sign-off run from it yet.

.. image:: pictures/l2p_merger_grt_row_pins.png

Bank, run bank-15
-----------------

The bank rebuilt from an empty folder with the committed flow (route 0
markers in 1,650 s, ECO, final and GDS) and its whole sign-off run
(``signoff run signoff/l2p_bank.toml -j 6``, both modes) end as bank-14's
did: ``SIGNOFF OPEN``, 26 checks pass, slack (setup -8.0 ps, hold
-2.6 ps) and electrical open on their pending rows, record 19 of 19.

Top, run top-12
---------------

Run top-12 placed the top on the bank's final views (bank-15, the bank
rebuilt from an empty folder with the committed flow, final stage setup
+3.1 ps and hold +3.7 ps as in bank-14) and the merger's global-route
views (merger-14), whose abstract carries the new pins. Its timing
figures rest on the merger's global-route parasitics and on the SRAMs'
typical views, so they are estimates. Placement read setup +0.3 ps and a congestion estimate of 95
overflows (M6 85).

The clock tree stage first read setup -278.0 ps: the tree builder had
cloned the CSR gate, and the clone's 99 registers, which csr_clk (defined
on the gate's own output) no longer reached, were timed as clk registers
against a csr_clk launch. The stage now hangs the clone's tree back on the
gate's output and removes the clone. With the clone's root buffer left
where it was, the ICGx1 drove 100 um of wire (slew 732 ps, setup
-136.1 ps at global route); the root buffer now moves beside the gate.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Cells
     - Note
   * - placement
     - +0.3
     - +3.8 (ideal clocks)
     - 31,131
     - estimate 95 overflows, M6 85
   * - clock tree
     - -1.2
     - +9.4 (SS)
     - 35,123
     -
   * - global route
     - 0.0
     - +11.6 (SS)
     - 39,318
     - 0 overflow, wirelength 911,914 um; the incremental routes after
       repair stay without overflow

.. image:: pictures/l2p_top_grt_row_pins.png

The east banks' clock pins arrive 60.5 and 61.2 ps after the top's mean
register arrival, counting their insertion delay, against 30 ps allowed
(``5_2_grt_partition_clocks.txt``); the west banks lie within 32.5 ps.

Detailed route, bounded to two rounds as the stage script has it: round 0
took 26 minutes and left 42,919 markers (top-8: 99 minutes at 8 threads,
51,280), and round 1 left 22,301, most of them on M2 and M3. 5,768 of
them lie in x 125 to 150 um, y 275 to 300 um, the north end of the centre
column beside the north pass-through pins, and most of the rest in the
column between y 50 and 150 um. The M6 wires of the west banks' rows now
cross the east banks over the whole height of the merger's row groups.

.. image:: pictures/l2p_top_route.png
