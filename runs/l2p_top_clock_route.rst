Top congestion, clock tree and global route
===========================================

Run top-6 took ``l2p_top`` from synthesis through global route
(``make grt-l2p_top``, 4 threads) with views written from the partitions'
clock-tree databases of bank-10 and merger-8 (``TOP_VIEW_SOURCE=5_1_cts``).
Views from the placed databases carry an untreed clock pin of 1.8 pF, with
which the top's tree read latencies of 6.9 ns. The detailed route was
started and then stopped in its first round (25,121 markers at 50% after
50 minutes), so the top has no routed database, GDS or SPEF yet.

Congestion
----------

The overflow of top-5 (1,341: M5 739, M7 377) sat in the 8.2 um channel in
front of the merger, between x 288 and 297 um and y 110 and 180 um. The
merger packs its bank-1 and bank-3 row pin groups 44.6 um apart, while the
east banks' own merge pins are 68.1 um apart, so 572 row bits jogged 10 to
13 um vertically inside the channel (3,512 um of vertical guide for
``mg1_row_data`` and 2,671 um for ``mg3_row_data``).

Each east bank is now placed from the merger's pins, moved toward the arm
in steps of 2.16 um (rows and M4 tracks kept) until its merge pins face the
merger's. Bank 1 stands at y 155.52 um (was 168.48) and bank 3 at y 14.04
um (was 3.24), and the east arm is 9.72 um tall. The die (348.624 x 302.4
um) and the 8.21 um merger channel are unchanged. The cleaner fix is to
spread the merger's two groups 68 um apart in its own pin order, which
needs a new merger floorplan.

The routing adjustments are 0.15 on M2, 0.1 on M3, 0.05 on M4 and M5 and
nothing on M6 and M7. The platform's 0.25 had not converged after 19
rounds (30 minutes).

``repair_design`` had skipped 51 drivers of long nets into the
partitions (up to 35 ps over the 320 ps limit) and counted them as
repaired. With a slew margin of 20 none is left, so the crossbar's request
fan-out to four banks needs no RTL change.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-5
     - top-6
   * - Overflow, placement estimate (5 rounds, no adjustment)
     - 1,341 (M2 222, M5 739, M6 2, M7 377)
     - 22 (M6)
   * - Overflow at global route, route adjustments
     - not run
     - 0 on every layer
   * - Slew misses at placement
     - 95
     - 0

Clock tree
----------

The tree builder takes each partition's insertion delay from its view
(``max_clock_tree_path``). After the tree, the partitions' clock pins plus
their insertion lie within 32.5 ps of the top registers' mean at SS and
12.1 ps at FF. After global route the east banks drift to 57.7 ps after
the mean, just over the 55 ps allowed. A stage check stops on a view
without the insertion delay (``tests/cases/l2p_top.view_without_tree_path.lib``).

With ``csr_clk`` defined during the build, the tree builder found no
paths to the register block (CTS-0179), put 18 delay buffers ahead of its
clock gate and clocked the block 400 ps late. The generated clock is now
removed for the build and read again after it, which leaves the block 42
ps ahead of the mean.

With the slow and fast corners in one session, the timer mixes the
corners in ``csr_clk``'s latency and reports hold misses of -184 ps at SS
and -627 ps at FF that are not real. The stages after the tree time setup
and SS hold in a session with the slow corner alone, and FF hold in one
with the fast corner alone (``run_hold.tcl``).

With dummy loads, the tree builder stopped with CTS-0118 on a dummy cell
without a master, so the top's tree has none. The first global route
stopped at the setup floor at -205.5 ps on scan and DRAM inputs into the
merger, because the port budgets counted from a reference register chosen
on placement estimates, which arrived 200 ps after the mean once its clock
was routed. Every stage now reads the SDC after its parasitics.
``detailed_route -bottom_routing_layer`` is rejected in this OpenROAD
version (DRT-0509), and the route stage sets the layers with
``set_routing_layers``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS (ps)
     - Hold WNS (ps)
     - Cells
   * - 4_place (ideal clocks)
     - +3.6 / 0
     - +3.9
     - 32,369
   * - 5_1_cts
     - +2.8 / 0
     - +10.0 at SS after 2,172 hold buffers, +6.7 at FF after 2,569
     - 35,573 before the FF buffers
   * - 5_2_grt
     - 0.0 / 0
     - +14.0 at SS
     - 38,290

Open
----

- The detailed route takes about two hours in its first round alone at 4
  threads, and the top's run waits for the merger's routed views.
- Global route leaves 2 slew misses of up to 43.7 ps. The stage now has one
  more ``repair_design`` pass, which has not been run.
- The east banks' clock pins are 57.7 ps after the mean at global route.
- Relay registers that the placer put in the merger channel are clocked
  late (about 700 ps against a mean of 505 ps). A placement blockage over
  the channel may be needed.
- 4,741 hold buffers, mostly on the pass-through inputs.
- The top's configuration gives no bump feed points for the IR check yet,
  though the floorplan writes them (``power_sources.toml``).
