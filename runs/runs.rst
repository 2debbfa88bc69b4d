Runs
====

Each row is one run of a level's flow (``make place-LEVEL`` and the
stages after it), read from the figures file of the last stage it reached
in its build folder, and for a routed level from its sign-off run. Before
the clock tree, slack is read at the slow corner with ideal clocks, so the
hold figure means little there. From the tree on, setup is read at SS and
hold at FF. Cell area counts the standard cells without taps and fill. The
record of each run that decided something is named in the last column.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - bank-1
     - ``l2p_bank``
     - placement
     - -744.0
     - -1,114,693
     - -10.5
     - not kept
     - not routed
     - 3,991
     - bank_place_fanout
   * - bank-2
     - ``l2p_bank``
     - placement
     - -136.3
     - -207,219
     - -10.3
     - 0
     - not routed
     - 3,997
     - bank_place_fanout
   * - bank-3
     - ``l2p_bank``
     - placement
     - -125.1
     - -34,504
     - -10.4
     - 0
     - not routed
     - 4,235
     - bank_place_fanout
   * - bank-4
     - ``l2p_bank``
     - placement
     - -195.1
     - -129,971
     - -10.7
     - 0
     - not routed
     - 4,290
     - place_port_paths
   * - merger-2
     - ``l2p_merger``
     - placement
     - -218.4
     - -7,552
     - -6.5
     - 0
     - not routed
     - 4,206
     - place_port_paths
   * - bank-5
     - ``l2p_bank``
     - placement
     - -349.8
     - -162,238
     - -10.3
     - 0
     - not routed
     - 3,892
     - place_port_paths
   * - merger-3
     - ``l2p_merger``
     - placement
     - -112.4
     - -3,581
     - -9.5
     - 0
     - not routed
     - 3,717
     - place_port_paths
   * - merger-4
     - ``l2p_merger``
     - placement
     - -171.9
     - -3,812
     - -9.7
     - 0
     - not routed
     - 3,731
     - place_port_paths
   * - merger-5
     - ``l2p_merger``
     - placement
     - -38.1
     - -582
     - -9.6
     - 0
     - not routed
     - 3,732
     - place_port_paths
   * - bank-6
     - ``l2p_bank``
     - placement
     - -157.0
     - -4,009
     - -10.4
     - 0
     - not routed
     - 3,930
     - place_port_paths
   * - bank-7
     - ``l2p_bank``
     - placement
     - -155.8
     - -3,994
     - -10.7
     - 0
     - not routed
     - 3,931
     - place_port_paths
   * - top-3
     - ``l2p_top``
     - placement
     - +3.3
     - 0
     - +4.0
     - 548
     - not routed
     - 5,713
     - l2p_top_first_place
   * - top-4
     - ``l2p_top``
     - placement
     - +3.8
     - 0
     - +4.0
     - 609
     - not routed
     - 5,103
     - l2p_top_first_place
   * - bank-8
     - ``l2p_bank``
     - placement
     - -50.5
     - -3,455
     - -10.5
     - 0
     - not routed
     - 3,966
     - place_port_registers
   * - bank-9
     - ``l2p_bank``
     - placement
     - -30.8
     - -46.7
     - -10.5
     - 0
     - not routed
     - 3,986
     - place_port_registers
   * - merger-6
     - ``l2p_merger``
     - placement
     - -95.8
     - -272
     - -9.5
     - 0
     - not routed
     - 3,761
     - place_port_registers
   * - merger-7
     - ``l2p_merger``
     - placement
     - -53.9
     - -146
     - -9.5
     - 0
     - not routed
     - 3,761
     - place_port_registers
   * - top-5
     - ``l2p_top``
     - placement
     - +25.2
     - 0
     - +4.0
     - 1,341
     - not routed
     - 5,102
     - l2p_top_place5
   * - bank-10
     - ``l2p_bank``
     - GDS and sign-off
     - -14.4 (sign-off, output ports)
     - -105 (sign-off)
     - -3.6 (sign-off)
     - 0
     - 0
     - 4,210
     - partition_back_end
   * - merger-8
     - ``l2p_merger``
     - global route
     - -17.8
     - -283
     - -18.5
     - 0
     - not routed
     - 4,537
     - partition_back_end
   * - merger-9
     - ``l2p_merger``
     - global route
     - -12.8
     - -76
     - -12.8
     - 0
     - not routed
     - not read
     - merger_clock_tree
   * - top-6
     - ``l2p_top``
     - global route
     - 0.0
     - 0
     - +14.0 (SS)
     - 0
     - not routed
     - not read
     - l2p_top_clock_route
   * - merger-10
     - ``l2p_merger``
     - detailed route, stopped in round 3
     - -12.8 (global route)
     - -76 (global route)
     - -12.8 (global route)
     - 0
     - 19,134 after round 2
     - not read
     - first_full_pass
   * - top-7
     - ``l2p_top``
     - detailed route, stopped in round 1
     - 0.0 (global route)
     - 0
     - +14.0 (SS, global route)
     - 0
     - 37,717 at 80% of round 1
     - not read
     - first_full_pass
   * - bank-11
     - ``l2p_bank``
     - ECO, stopped in detailed route
     - not read
     - not read
     - not read
     - 0
     - connectivity break
     - not read
     - partition_back_end
   * - bank-12
     - ``l2p_bank``
     - ECO, stopped in detailed route
     - not read
     - not read
     - not read
     - 0
     - 536,395 at 30% of round 1
     - not read
     - first_full_pass
   * - merger-11
     - ``l2p_merger``
     - GDS and sign-off, route stopped after round 3
     - -68.6 (sign-off, func SS)
     - -3,226 (sign-off)
     - -12.6 (sign-off, func FF)
     - 0
     - 18,827 (router)
     - 4,610
     - first_full_pass
   * - top-8
     - ``l2p_top``
     - detailed route, stopped in round 2
     - 0.0 (global route)
     - 0
     - +14.0 (SS, global route)
     - 0
     - 51,280 after round 1
     - 5,879 (global route)
     - first_full_pass
   * - bank-13
     - ``l2p_bank``
     - ECO, final and GDS, whole sign-off (open on its pending rows)
     - -8.0 (sign-off, 1 output port)
     - -8.0 (sign-off)
     - -2.6 (sign-off)
     - 0
     - 0
     - 4,223
     - first_full_pass, routability
   * - top-9
     - ``l2p_top``
     - global route stopped in its extra rounds (M6 over the east banks)
     - -11.6 (tree)
     - -11.6 (tree)
     - +10.0 (tree, SS)
     - 4,856 (probe), 2,336 (probe, old adjustments)
     - not routed
     - 5,896 (tree)
     - routability
   * - top-10
     - ``l2p_top``
     - global route, stopped by congestion in the incremental route after repair
     - -29.4 (global route, after sizing)
     - -30,775 (global route)
     - -97.6 (global route, shift paths)
     - 0, then congested after repair
     - not routed
     - 5,896 (tree)
     - routability
   * - top-11
     - ``l2p_top``
     - one round of detailed route on top-8's global route, final and GDS
     - see routability
     - see routability
     - see routability
     - 0
     - 38,816 (router's file), 51,280 (router's count)
     - 5,879 (global route)
     - routability
   * - merger-12 A
     - ``l2p_merger``
     - global route, core 14.6% wider
     - -8.4
     - -23.9
     - -18.1
     - 0
     - not routed
     - 4,658
     - routability
   * - merger-12 B
     - ``l2p_merger``
     - one round of detailed route, wider core and M3 reserve
     - -0.8 (global route)
     - -3.1 (global route)
     - -16.5 (global route)
     - 0
     - 12,913 after one round
     - 4,662
     - routability
   * - bank-14
     - ``l2p_bank``
     - rebuilt from an empty folder to GDS, whole sign-off (open on its pending rows)
     - -8.0 (sign-off, 1 output port)
     - -8.0 (sign-off)
     - -2.6 (sign-off)
     - 0
     - 0
     - 4,223
     - routability
   * - merger-13 A
     - ``l2p_merger``
     - global route stopped by overflow (routability-driven placement)
     - -1.3 (placement)
     - -1.3 (placement)
     - -8.9 (placement)
     - overflow after 50 extra rounds
     - not routed
     - 3,792 (placement)
     - routability
   * - merger-13 B
     - ``l2p_merger``
     - global route at 54% with M3 reserve
     - -19.2
     - -35.7
     - -31.3
     - 0
     - not routed
     - 4,649
     - routability
   * - bank-15
     - ``l2p_bank``
     - rebuilt from an empty folder to GDS, whole sign-off (open on its pending rows)
     - -8.0 (sign-off, 1 output port)
     - -8.0 (sign-off)
     - -2.6 (sign-off)
     - 0
     - 0
     - 4,270 (ECO stage)
     - row_pins
   * - merger-14
     - ``l2p_merger``
     - detailed route, still running at the record (round 17)
     - -11.4 (global route)
     - -162.7 (global route)
     - -25.4 (global route)
     - 0
     - 231 after round 16, 2,490 after round 17 (router)
     - 4,657 (global route)
     - row_pins
   * - top-12
     - ``l2p_top``
     - detailed route, two rounds (bounded)
     - 0.0 (global route)
     - 0 (global route)
     - +11.6 (global route, SS)
     - 0
     - 22,301 after round 1 (router)
     - 6,163 (global route)
     - row_pins
   * - merger-15
     - ``l2p_merger``
     - GDS from the route database (the ECO stage stopped on congestion), whole sign-off (open on its pending rows)
     - -43.2 (sign-off, func); -253.1 (sign-off, scan_shift)
     - -746.1 (final stage)
     - -21.6 (sign-off, TT); -21.2 at FF
     - 0
     - 1 (router); 0 in the 36 sign-off windows
     - 4,580 (sign-off)
     - route_relief
   * - top-13
     - ``l2p_top``
     - detailed route, two rounds (bounded), pass-through stages spread (trial, dropped)
     - -10.7 (global route)
     - -14.5 (global route)
     - +7.1 (global route, SS)
     - 0
     - 23,807 after round 1 (router)
     - 6,187 (global route)
     - route_relief
   * - top-14
     - ``l2p_top``
     - GDS after two bounded rounds of detailed routing, on the bank-15 and merger-15 final views; sign-off run of its layout, timing, power and bench checks, and of LVS alone (open on their pending rows)
     - -125.8 (sign-off, func SS)
     - -18,696.6 (final stage)
     - -7.6 at FF (sign-off, func); -155.0 at SS (sign-off, scan_shift)
     - 0
     - 22,703 after round 1 (router); 21,993 (sign-off checker)
     - 5,824 (sign-off)
     - clock_nets
   * - merger-17
     - ``l2p_merger``
     - ECO stage on merger-15's route database, detailed route bounded to 24 rounds (final stage not run)
     - -97.5 (ECO stage, global-route estimates)
     - -52,027.5 (ECO stage, global-route estimates)
     - -28.0 at FF (ECO stage, global-route estimates)
     - 0
     - 3 after round 23 (router)
     - 4,885 (ECO stage)
     - clock_nets
   * - merger-18
     - ``l2p_merger``
     - final stage on merger-17's ECO database (not adopted; sign-off not run)
     - -138.6 (final stage, SS)
     - -91,802.5 (final stage)
     - -30.1 at FF (final stage)
     - 0
     - 3 after round 23 (router)
     - 4,885 (ECO stage)
     - whole_top
   * - merger-19
     - ``l2p_merger``
     - ECO stage with hold mended before the resizer's repair, on merger-15's route database; final stage, GDS and a whole sign-off run (SIGNOFF FAIL on one clock slew pin and the record; not adopted)
     - -38.9 (sign-off, func SS)
     - -86.3 (final stage)
     - -25.8 at FF (sign-off, func)
     - 0
     - 1 after round 23 (router); 1 (sign-off checker); DRC pass
     - 4,727 (sign-off)
     - whole_top
   * - top-16
     - ``l2p_top``
     - GDS after two bounded rounds of detailed routing, on the bank-15 and merger-15 final views with input slew limits; whole sign-off run in both modes (SIGNOFF OPEN on its pending rows)
     - -116.5 (sign-off, func SS)
     - -19,836.6 (final stage)
     - -7.1 at SS, -6.2 at FF (sign-off, both modes)
     - 0
     - 22,652 after round 1 (router); 21,724 (sign-off checker); 2,690 DRC markers in 217 windows
     - 6,072 (sign-off)
     - whole_top
   * - top-17
     - ``l2p_top``
     - global route at the fixed outline (44.50 um column, pass-through pins on M7, column layer reserve), stopped on its setup floor; one bounded round of detailed routing from that database
     - -107.0 (global route)
     - -142.2 (global route)
     - +10.1 (global route)
     - 0
     - 24,418 after round 0 (router)
     - 6,199.9 (global route)
     - column_trials
   * - top-18
     - ``l2p_top``
     - clock tree and global route on top-17's placement with the early-clock trunk, stopped on its setup floor
     - -34.9 (global route)
     - -34.9 (global route)
     - +10.1 (global route)
     - 0
     - not routed
     - not kept
     - column_trials
   * - top-19
     - ``l2p_top``
     - floorplan to global route with the partition clock move (a first try with a 50% density limit stopped in legalization); one bounded round of detailed routing
     - -8.7 (global route)
     - -8.7 (global route)
     - +10.0 (global route)
     - 0
     - 23,063 after round 0 (router)
     - 6,141.1 (global route)
     - column_trials
   * - top-20
     - ``l2p_top``
     - top-19 with M5 at 2.7 um and M6 at 5.4 um pitch in the top grid, global route stopped on its setup floor
     - -50.4 (global route)
     - -103.0 (global route)
     - +10.1 (global route)
     - 0
     - not routed
     - not kept
     - column_trials
   * - bank-16
     - ``l2p_bank``
     - rebuilt on the review-case RTL from an empty folder to GDS through the new fix stage, whole sign-off (SIGNOFF FAIL on mutants, slack open)
     - +3.0 (sign-off)
     - 0 (sign-off)
     - -1.3 (sign-off, 2 endpoints)
     - 0
     - 0
     - 4,372.7 (sign-off)
     - review_rebuild
   * - bank-17
     - ``l2p_bank``
     - bank-16's ECO database through the fix stage again, with delay cells on the early path's own input pins, whole sign-off (SIGNOFF PASS)
     - +3.1 (sign-off)
     - 0 (sign-off)
     - +5.8 (sign-off)
     - 0
     - 0
     - 4,373.7 (sign-off)
     - hold_closure
   * - merger-20
     - ``l2p_merger``
     - rebuilt on the review-case RTL with the input register leaves balanced to the mean, GDS from the route database (the ECO stage stalled at 70 markers and was stopped), whole sign-off (SIGNOFF FAIL on clocks, slack and slew open)
     - -34.5 (sign-off, func SS)
     - -123.6 (sign-off)
     - -21.6 at FF (sign-off, 856 endpoints)
     - 0
     - 0 (router and sign-off)
     - 4,646.5 (sign-off)
     - review_rebuild
   * - merger-21
     - ``l2p_merger``
     - fix stage on merger-20's route database with slew sizing, neighbour nets and delay cells; detailed route stalled at 23 markers and stopped, no database
     - -32.0 (before the fix, extracted)
     - -269.0 (before the fix, extracted)
     - -26.3 at FF (before the fix, extracted)
     - 0
     - 23 after round 28 (router)
     - not kept
     - hold_closure
   * - top-21
     - ``l2p_top``
     - trial on bank-16's ECO views and merger-20's global-route views, netlist before the kill-rule fix; global route, then round 0 of an unbounded detailed route (stopped in round 1)
     - -0.2 (global route)
     - -0.2 (global route)
     - +13.0 (global route)
     - 0
     - 21,221 after round 0 (router)
     - 6,183.8 (global route)
     - review_rebuild
   * - top-22
     - ``l2p_top``
     - top-21 with one site of placement padding on every top cell, stopped on its setup floor at global route
     - -38.1 (global route)
     - -273.4 (global route)
     - +7.7 (global route)
     - 0
     - not routed
     - 6,277.8 (global route)
     - review_rebuild
   * - top-23
     - ``l2p_top``
     - the top on bank-16's and merger-20's final views with the fixed netlist: two bounded rounds of detailed routing, final stage and GDS (no sign-off run)
     - -87.5 (final stage, on a route with markers)
     - -5,331.8 (final stage)
     - -32.8 at FF (final stage)
     - 0
     - 23,072 after round 0, 5,267 after round 1 (router)
     - 6,231.4 (global route)
     - review_rebuild
   * - top-24
     - ``l2p_top``
     - top-23's flow and views with M5 at 2.7 um and M6 at 5.4 um pitch in the top grid, stopped on its setup floor at global route
     - -20.4 (global route)
     - -27.9 (global route)
     - +10.1 (global route)
     - 0
     - not routed
     - 6,261.3 (global route)
     - review_rebuild
   * - top-25
     - ``l2p_top``
     - top on bank-17's and merger-20's final views with crowded bins padded, global route stopped on its floor; route trial stopped in round 1
     - -48.6 (global route)
     - -57.2 (global route)
     - +10.3 (global route)
     - 0
     - 23,573 after round 0 (router)
     - 6,234.6 (global route)
     - hold_closure
   * - top-26
     - ``l2p_top``
     - top-25's views with the AO221 family padded, trial floor of -60 ps: two bounded rounds of detailed routing
     - -24.2 (global route)
     - -24.2 (global route)
     - +10.0 (global route)
     - 0
     - 23,018 after round 0, 4,934 after round 1 (router)
     - 6,225.5 (global route)
     - hold_closure
   * - bank-18
     - ``l2p_bank``
     - bank-17's flow from an empty build folder on the replaced build machine, 8 threads, whole sign-off (SIGNOFF PASS)
     - +3.1 (sign-off)
     - 0 (sign-off)
     - +5.8 (sign-off)
     - 0
     - 0
     - 4,373.7 (sign-off)
     - port_leaf_offsets
   * - merger-22
     - ``l2p_merger``
     - merger-20's flow from an empty build folder on the replaced build machine, 6 threads, final stage from the route database, sign-off timing group only
     - -34.5 (sign-off, func SS)
     - -123.6 (sign-off)
     - -21.6 at FF (sign-off, 856 endpoints)
     - 0
     - 0 (router)
     - not read
     - port_leaf_offsets
   * - merger-23
     - ``l2p_merger``
     - trial from merger-22's placement, 6 threads: bank row leaves fed one tree level up and balanced to 38 ps (SS) and 19 ps (FF) before the mean, slow inputs moved off them; final stage from the route database, sign-off timing group only; a fix stage with plain-buffer hold cells on its route database was stopped in its incremental global route after about 45 minutes
     - -55.3 (sign-off, func SS)
     - -927 (sign-off)
     - -21.0 at FF (sign-off, 710 endpoints)
     - 0
     - 1 after 52 rounds (router)
     - not read
     - port_leaf_offsets
   * - merger-24
     - ``l2p_merger``
     - merger-23 with the port offsets at 32 ps and 15 ps, 5 threads; global route missed the setup floor (-34.1 ps) and was routed as a trial; sign-off timing group only
     - -28.7 (sign-off, func SS)
     - -213.3 (sign-off)
     - -27.6 at FF (sign-off, 876 endpoints)
     - 0
     - 0 (router)
     - not read
     - port_leaf_offsets
   * - top-27
     - ``l2p_top``
     - trial without the AO221, AO32 and OA222 families in the top's own logic, 4 threads, on bank-18's and merger-22's global-route databases as views; global route missed the floor (-77.0 ps), two bounded rounds of detailed routing from it
     - -77.0 (global route)
     - -201.0 (global route)
     - -42.9 (global route)
     - 0
     - 23,712 after round 0, 5,004 after round 1 (router)
     - not read
     - port_leaf_offsets
   * - bank-19
     - ``l2p_bank``
     - bank-18's flow from an empty build folder on a replaced build machine, 8 threads, whole sign-off on the bench of commit bfb00ad (SIGNOFF PASS)
     - +3.1 (sign-off)
     - 0 (sign-off)
     - +5.8 (sign-off)
     - 0
     - 0
     - 4,373.7 (sign-off)
     - map_base_page_rate
   * - merger-25
     - ``l2p_merger``
     - trial from merger-22's placement, 6 threads: plain buffers after the delay cells for the hold misses at the tree stage and at global route; the incremental global route after the buffers was stopped
     - -34.7 (tree stage)
     - -2,690.7 (tree stage)
     - +3.3 (tree stage)
     - not reached
     - not routed
     - 4,773.3 (tree stage)
     - port_leaf_offsets
   * - merger-26a
     - ``l2p_merger``
     - first pass of merger-26, on the RTL with write trackers (commit edacf40), 6 threads: global route missed the floor on the bucket outputs (``bank2_read_bucket[0]``), and a route trial from it was stopped for the next RTL
     - -38.2 (global route)
     - -98.5 (global route)
     - -25.7 (global route)
     - 0
     - not routed
     - not read
     - map_base_page_rate
   * - top-28
     - ``l2p_top``
     - the top with ``joint_rst_n`` on bank-19's final views and the merger's global-route views of commit edacf40, 5 threads: the global route stage stopped on EST-0005 after its last incremental route ended with congestion
     - 0.0 (tree stage)
     - 0.0 (tree stage)
     - +9.2 (tree stage)
     - congestion after the last repair
     - not routed
     - 6,084.0 (tree stage)
     - map_base_page_rate
   * - merger-26
     - ``l2p_merger``
     - the RTL with page hints (commit 84a0c4d) from synthesis, 6 threads, route floor at -30 ps, final stage from the route database, whole sign-off on commit 4000412
     - -37.6 (sign-off, func SS)
     - -293.2 (sign-off)
     - -29.8 at FF (sign-off, 816 endpoints)
     - 0
     - 0 (router and sign-off)
     - 5,089.3 (sign-off)
     - map_base_page_rate
   * - top-29
     - ``l2p_top``
     - the top of commit 84a0c4d on bank-19's final views and merger-26's global-route views, 6 threads: global route missed the floor (-32.5 ps, the core reset sample register into ``rob_head``) and was routed as a trial, two bounded rounds of detailed routing, final stage, whole sign-off on merger-26's final views
     - -78.7 (final stage, on a route with markers)
     - -7,212.3 (final stage)
     - -2.5 at FF (final stage)
     - 0
     - 23,615 after round 0, 5,526 after round 1 (router)
     - 6,277.5 (global route)
     - map_base_page_rate
   * - top-30
     - ``l2p_top``
     - trial from top-29's tree database and views, 6 threads: the column's region adjustment 1.5 um short of the partitions (no wrapped gcell capacity), global route and its repairs, two bounded rounds of detailed routing
     - -0.1 (global route)
     - -0.1 (global route)
     - +10.2 (global route)
     - 0
     - 22,366 after round 0, 5,956 after round 1 (router)
     - 6,284.1 (global route)
     - bucket_overlap
   * - merger-27
     - ``l2p_merger``
     - the RTL of commit 6496dea (waiting place, bucket tags, read hold) from synthesis, 6 threads, final stage from the route database, whole sign-off with ``--record`` on commit d7aeeab
     - -24.9 (sign-off, func SS)
     - -379.7 (sign-off)
     - -10.4 at FF, -13.6 at SS (sign-off, 284 endpoints at FF)
     - 0
     - 0 (router and sign-off)
     - 5,255.7 (sign-off)
     - bucket_overlap
   * - bank-20
     - ``l2p_bank``
     - the RTL of commit b9dd298 (offer order) from synthesis, 8 threads; the fix stage's incremental route stopped on DRT-1231 and its route of every net left 39 markers (twice, the second time with the nets within 2 um destroyed as well), so the final stage ran from the ECO database; whole sign-off with ``--record``
     - output setup -7.6 (sign-off, 3 ports), setup met inside
     - -11.7 (sign-off, output setup)
     - -3.9 at FF (sign-off, 13 endpoints)
     - 0
     - 0 (router and sign-off)
     - 4,377.7 (sign-off)
     - bucket_overlap
   * - top-31
     - ``l2p_top``
     - the top of commit d7aeeab on bank-20's and merger-27's global-route views, 6 threads: global route at -17.5 ps, two bounded rounds of detailed routing, final stage, whole sign-off with ``--record`` on the partitions' final views
     - -84.7 (sign-off, on a route with markers)
     - -10,238.7 (final stage)
     - -44.5 at FF (sign-off, 281 endpoints)
     - 0
     - 22,732 after round 0, 5,380 after round 1 (router)
     - 6,296.3 (global route)
     - bucket_overlap
