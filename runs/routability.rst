Routability of the top and the merger
=====================================

This record covers the runs that followed the diagnosis in
``first_full_pass.rst``: the top placed again for routability (runs top-9
and top-10), the merger's wider core judged at global route and in one
round of detailed routing (merger-12), and the bank's whole sign-off run
on its ECO database. The figures come from the stage reports and logs of
the runs named, and from short read-only OpenROAD sessions on their
databases.

Top placement, run top-9
------------------------

Run top-9 placed the top from its floorplan with a density of 0.40 in
place of 0.55, in the routability mode of global placement, and with more
of M2 to M5 kept back at global route ({M2 0.35 M3 0.3 M4 0.2 M5 0.15}
against {M2 0.15 M3 0.1 M4 0.05 M5 0.05}), so that the crossing buses
would rise to M6 and M7. The views were written again from the bank's ECO
database (bank-13) and the merger's final one (merger-11).

The cells now spread along the whole centre column, which top-8 had left
4 to 10% full at both ends. Placement ended at +0.1 ps of setup with
31,461 cells (5,427 um2), and the tree at -11.6 ps with 35,642 cells.

The global route did not converge. After 21 of its 50 extra rounds (about
35 minutes) it was stopped. A probe of three rounds on the same database
showed where the overflow lay::

    adjustments          M2   M3   M4   M5    M6   M7   total
    M2 0.35 ... M5 0.15  106    4  142   19  4561   24   4856
    M2 0.15 ... M5 0.05   92    1   71    0  2166    6   2336

Nearly all of it is on M6 over the east banks, from x = 160 to 240 um,
where M6 is the only horizontal layer. The nets were the west banks' rows
(``mg0_row_data`` and ``mg2_row_data``, 1,914 and 1,857 of the congested
gcells' nets). Global placement had pulled the relay registers of those
rows next to the merger (mean x 274 and 288 um, against 165 and 143 um in
top-8), so each bank's 256 row bits left its 26 um pin span straight onto
M6 over the east bank. The higher adjustments made it worse, since they
also narrow the east arm. A second global route with the old adjustments
on the same placement ended without overflow, but its hold repair started
from -239 ps at a relay register and the run was stopped for top-10.

Relay placement, run top-10
---------------------------

The floorplan intends the west banks' rows to be registered in the centre
column and to cross the east banks on M6 as straight wires.
``flow/l2p_top/relay_stages.tcl`` now moves each of the 538 relay
registers to the column's east side after global placement, level with the
merger pin that it drives or that drives it, and detailed placement
legalizes them. The rows then fan out on the column's vertical layers. The
global-route adjustments went back to the old values.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Cells
     - Note
   * - placement
     - +1.1
     - -13.7 (ideal clocks)
     - 31,234
     - congestion estimate 729 overflows (M6 654), against 2,336 on top-9
       with the same adjustments (different stage and rounds)
   * - clock tree
     - -8.1
     - +6.2 (FF)
     - 36,035
     -
   * - global route
     - -916.6, then -29.4 after sizing
     - -175.2, then -97.6 (shift paths)
     - about 40,300
     - no overflow after 23 extra rounds; the incremental route after the
       repairs ended congested (GRT-0116) and stopped the stage

The worst setup path on the routed wires ran into a front-end response
slot (1,311 endpoints), and sizing alone brought it to -29.4 ps on three
endpoints, the worst at ``u_bank2/rst_n``. Hold repair on the scan shift
paths stopped at -97.6 ps with 119 buffers. Congestion again lay on M6
over the south-east bank, now from ``relay2_row_data`` (1,333 of the
congested gcells' nets at placement) and the crossbar's requests to the
east banks.

.. image:: pictures/l2p_top_place_relays.png

Top detailed route on the older global route, run top-11
--------------------------------------------------------

To bring the top to a final database, GDS and the checks that need one,
run top-11 routed the global route of top-8 (built on the partitions'
clock-tree views, 0 overflow, setup 0.0 ps) for one round at 10 threads,
with the stage script bounded to that round. The round took 56 minutes
(99 at 8 threads in top-8) and ended exactly as top-8's first round,
51,280 markers by the router's count and 38,816 in its marker file, most
of them on M2 and M3 in the centre column. The final stage, the fast
corner's report and the GDS (vias on every layer from V1 to V4) took six
minutes.

On its own extracted parasitics the final stage read setup -128.3 ps at SS
(``u_front_end.rob_head[1]`` to ``rsp_data[52]``), TNS -8,594 ps, hold
-42.9 ps at FF (a front-end response slot into ``relay2_full_bucket[0]``)
and one pin over the slew limit (407 ps against 320). The partitions'
clock pins arrive 60 to 125 ps after the top's registers, because the top's
tree was balanced to the partitions' clock-tree views and these figures
read their final ones. The shorts and opens of an unfinished route are in
these parasitics too, so the figures show the order of the misses, not
their final size.

.. image:: pictures/l2p_top_final.png

Sign-off and project checks on top-11
-------------------------------------

A sign-off run of the top's layout, timing, power and bench checks
(``runs/excerpts/l2p_top_signoff.txt``; LVS, DRC, equivalence, gate-level
simulation, coverage and mutants left out, the last three of which run
in CI) passed 13 checks and failed 9:

- routing: 39 of 43 rule items, from the unfinished route.
- slack: setup -128.3 ps at SS on 181 endpoints (a front-end reorder
  pointer into ``rsp_data``), output setup -52.8 ps on 5 scan outputs of
  the merger, hold -42.9 ps at FF on 265 endpoints and -21.5 ps at TT
  (``dram_rid`` into the merger). The worst paths are in
  ``runs/excerpts/l2p_top_worst_paths.txt``.
- clocks: clock slew at TT of 114.6 ps against 60 ps on 121 of 6,566
  clock pins. electrical: 67 pins over the slew limit at SS (407 ps) and
  one over capacitance.
- ir: 6.08% on VDD and 7.26% on VSS against 2%. The worst node is the
  merger instance's own terminal near its centre (318.8, 150.1 um), where
  the analysis puts the merger's whole current from its own run. The
  bank instances follow at 3.9%, and the top's own cells beside the merger
  read 3.6%. How far that single point overstates the drop of a block fed
  over its 23 M5 straps was not worked out.
- structure: 25 constant outputs (``csr_bresp``, ``csr_rresp`` and bits
  7:3 and 31:16 of ``rsp_data``) and 25 unread inputs (the two low bits of
  ``csr_araddr`` and ``csr_awaddr``, bits 7:3 and 31:16 of ``req_data``).
  The interface fixes all of them: every register access is answered
  OKAY, those response bits are zero and those request bits reserved, and
  the registers are 32 bits wide with byte strobes. crossings: 40 paths
  from the merger's tied AXI fields to the top's DRAM ports, which the
  merger's timing model leaves without an arc. Both are now listed in
  ``signoff/l2p_top.toml`` with these reasons, and a run of the structure
  and crossings checks on the same database passes both.
- macros: the merger's abstract differs from the one top-8 was placed and
  routed with. levels: the bank's run is OPEN and the merger's FAIL.

A second run of the equivalence and gate-level simulation checks on the
same database passed both (equivalence in 72 s, gate-level simulation
24 of 24 items in 1,002 s, 4 jobs).

Power in the workload is 131.9 mW with every partition counted at its own
run's power (an estimate on the SRAMs' typical views). The scan shift
simulation passed on top-11's final database through all 56 chains in
Verilator and Icarus, ``make targets`` passed at the top (SLVT 11.7%,
channels 8.21 and 9.72 um, centre column 30.24 um, arm 33.48 um), and
``make handoff`` ran to the end (31 files). LVS and DRC of the top's GDS
were started in runs of their own. DRC had checked 12 of its 217 windows
after 35 minutes at 3 jobs and was stopped, since it would have needed
about six hours. LVS held 37 GB of memory after 40 minutes without a
result.

Flat timing (``make flat-timing`` on the sign-off views of bank-13,
merger-11 and top-11, 3 threads)::

    func SS        setup -229.7 ps (TNS -11,963.7), hold +8.1 ps
    func FF        setup +68.9 ps, hold -42.9 ps (TNS -1,341.9)
    scan_shift SS  setup +5,100.9 ps, hold -284.7 ps (TNS -93,662.9)
    scan_shift FF  setup +5,400.6 ps, hold -184.2 ps (TNS -62,533.1)

The worst setup path crosses into the merger (boundary slack -229.7 ps at
``u_merger``, -8.7 ps at ``u_bank3``). The shift mode's hold misses lie on
the chains between the top and the partitions, whose clock pins arrive
60 to 125 ps after the top's registers in this layout. The parasitics item fails on one
partly annotated driver, the merger's open net from its own unfinished
route.

Merger with a wider core, run merger-12
---------------------------------------

Run merger-12 kept the merger's full height and lowered its utilization
at floorplan from 0.54 to 0.47, which makes the core 14.6% wider (die
51.84 x 282.96 um). Global placement density went from 0.62 to 0.55, and
the mirrored south SRAM moved up by four rows (1.08 um), which put all 267
of its pins on the M4 tracks (0 of 267 before). Variant A kept the route
adjustments, and variant B, from A's tree, kept 10% of M3 and 5% of M5
back at global route. Both ran at 2 threads.

.. list-table::
   :header-rows: 1

   * -
     - merger-11
     - merger-12 A
     - merger-12 B
   * - setup WNS after global route (ps)
     - -12.8
     - -8.4
     - -0.8
   * - hold WNS after global route (ps, FF)
     - -12.8
     - -18.1
     - -16.5
   * - hold cells
     - 4,193
     - 4,228
     - 4,263
   * - overflow
     - 0
     - 0
     - 0
   * - worst full-width cut, M3 / M5
     - 85.6% / 71.0%
     - 79.4% / 47.6%
     - 72.7% / 63.5%
   * - full-width cuts with M3 at 75% or more
     - 82
     - 21
     - 0
   * - densest 10 um bands
     - 88, 86, 86%
     - 77, 76, 75%
     - 77, 76, 75%

One round of detailed routing of B (``-droute_end_iter 0``, 3 threads,
41 minutes) left 12,913 markers, where merger-11's first round left
31,024. M3 holds about 5,000 of them (13,287 in merger-11), and the router
no longer warns of SRAM pins off its grid (no DRT-0418, against 267)::

    Viol/Layer     M2     V2     M3     V3     M4     V4     M5
    CutSpcTbl       0      0      0    268      0    219      0
    EOL           413      0    374      0    126      0     11
    Metal Spacing 243      0   1344      0    159      0    151
    Recheck      1469      0   1058      0    359      0     76
    Short        1036     90   1047     13    198     35    189
    eolKeepOut   2205      0   1177      0    592      0     51

Without a reserve the router moved wiring from M5 to M3, so A's worst M3
cut stayed at 79.4%. B's reserve held M3 below 73% at every full-width
cut. Hold is worse in both variants, from the input ports into the bank
row registers. The wider merger makes the top's die 6.05 um wider
(1.173:1), which the top's floorplan script would absorb; that was worked
out, not run. The utilization of 47% departs from the 54% that the
specification starts the merger at.

Bank sign-off on the ECO database
---------------------------------

The whole sign-off run of the bank on its ECO database (bank-13), in both
modes, ended ``SIGNOFF OPEN``: 26 checks pass, and slack and electrical
are open on their pending rows (output setup -8.0 ps on one port, hold
-2.6 ps on 14 endpoints, 4 pins over the slew limit by up to 33 ps). A
first run with ``--record`` wrote the bank's bench and power figures into
``runs/signoff.csv``; the second compared them (record passes, 19 of 19).

Merger mutants
--------------

Sharper bench runs catch 29 of 30 of the merger's mutants over all modules
and 17 of 20 in control logic (``signoff run signoff/l2p_merger.toml
--only mutants``, 674 s at ``-j 3``). ``runs/mutants.rst`` gives each
survivor's answer.

Bank rebuilt from a clean build folder, run bank-14
---------------------------------------------------

On a new machine with an empty build folder, ``make gds-l2p_bank`` with
the ECO database as the routed input (7 threads) rebuilt the bank from
synthesis to GDS in 63 minutes (detailed route 27 minutes, ECO stage 28).
The final stage read setup +3.1 ps and hold +3.7 ps, as bank-13's did,
and the GDS passed its via check. A whole sign-off run in both modes
(``signoff run signoff/l2p_bank.toml -j 6``) ended as bank-13's did:
``SIGNOFF OPEN``, 26 checks pass, slack (setup -8.0 ps, hold -2.6 ps) and
electrical open on their pending rows, record 19 of 19. The flow repeats
its results from the committed files.

Merger at its specified utilization, run merger-13
--------------------------------------------------

Run merger-13 kept the merger at 54% (core 41.47 x 278.64 um), moved the
mirrored south SRAM up by four rows (1.08 um) onto the M4 tracks, lowered
global placement density from 0.62 to 0.55, and kept 10% of M3 and 5% of
M5 back at global route (M2 and M4 15% as before). Variant A also placed
in the routability mode with the same adjustments; variant B placed for
timing alone. A ran at 4 threads and B at 3. Neither change is in the
committed flow.

.. list-table::
   :header-rows: 1

   * -
     - merger-13 A
     - merger-13 B
   * - placement setup WNS (ps)
     - -1.3
     - -49.5
   * - placement route estimate, M3 / M5 use
     - 67.5% / 48.7%
     - 49.1% / 39.8%
   * - placement route wirelength (um)
     - 369,186
     - 299,969
   * - global route
     - overflow after 50 extra rounds (GRT-0116), stage stopped
     - 0 overflow, M3 58.8%, M5 42.8%
   * - setup / hold WNS after global route (ps)
     - none
     - -19.2 / -31.3 (hold TNS -7,859)
   * - cells, utilization after global route
     - none
     - 28,372, 64.5%

The routability mode inflated cells by 35% and still reported a weighted
congestion of 1.93 against its target, and its wires grew by 23%; it is
the worse choice here. Variant B routes globally without overflow at the
specified utilization, but its hold at FF (from the input ports into the
``load_data`` row registers) is worse than merger-11's -12.8 ps, so it
was not taken to detailed routing in this session.
