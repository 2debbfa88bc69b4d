Rebuild on the review-case RTL
==============================

The RTL changes for the review cases S4 to S6 and C1 to C4 make every
level's layout stale, so both partitions were laid out again from an empty
build folder (runs bank-16 and merger-20), and the top was tried on their
views (runs top-21 and top-22) before its own rebuild (run top-23). All
runs used 8 threads unless named otherwise, on the flow library of
``flow/lib``. Figures come from the stage logs and reports.

Bench and RTL before the layout
-------------------------------

The bench's C++ build had grown to about 15 minutes on one core. The run
selection called every test and directed case from one ``initial`` block,
and Verilator inlines each task at each call, so the whole bench became one
coroutine of 265,738 lines with 1,276 wait points, which GCC compiles in
888 s. Each test and case now starts in a ``fork`` of its own, which
Verilator makes a function of its own. The largest is 23,343 lines, and the
bench item takes 66 s at 4 jobs against 850 s, with every run log
unchanged for the same seed.

The mutant check's run with no mutant failed ``+test=backpressure``. The
Yosys-read RTL and the plain RTL gave identical outputs in every cycle
when replayed with the same inputs. The failure came from a different
random draw in that build, and the plain RTL failed the same way with other
seeds (6 of 162 seeded runs). The cause was a hole in the new kill rule
(C2): a probe cannot see a killing update whose delta was merged and
retired before it, and a probe could overtake a killing update still
waiting for its bank. The front end now watches the killing update's own
answer and stages the probe only after it (34 flops, top synthesis 25,912
cells against 26,000). All 186 seeded runs then pass.

The mutant check on the top then caught 49 of 50. The survivor
(``u_bank2.u_queue.next_fence``, a probe taken as a fence at an empty
queue head) is caught by the new directed case ``probe_alias`` in the
``dram_error`` run, 50 of 50.

Merger clock balance
--------------------

The bank row and full inputs have a minimum budget of 0 ps from the
register nearest the mean clock arrival, but the clock balance delayed
their leaves to the 85th percentile of the arrivals, and one leaf took two
delay buffers (57 ps at SS). Trials of the clock tree stage on merger-20's
placement, each at 3 threads (the first early-clock row at 8):

====================================================  ==========  ==========  ==========
Change                                                Setup (ps)  TNS (ps)    Hold (ps)
====================================================  ==========  ==========  ==========
none (85th percentile for every leaf)                 -13.3       -18.0       -17.0
input register leaves fed 3 tree levels up            -39.5       -125.0      -19.4
input register leaves fed 4 tree levels up            -54.7       -184.4      -17.5
3 levels up, registers with 45 ps of setup only       -39.5       -138.4      -18.3
4 levels up, registers with 60 ps of setup only       -56.0       -197.8      -13.5
input register leaves balanced to the 50th            -16.1       -27.6       -10.6
input register leaves balanced to the 30th            -24.4       -80.6       -12.5
====================================================  ==========  ==========  ==========

Hanging the leaves higher moved every register on them, and some
``load_data`` registers far from their pins lost 26 ps or more of setup.
The first of those runs also stopped at global route on its setup floor
(-34.9 ps against its floor of -20 ps). Balancing the input register leaves
(99 of 650) to the mean is adopted.

Bank-16
-------

======================  ==========  ==========  ===========  =================
Stage                   Setup (ps)  Hold (ps)   Markers      Time (s)
======================  ==========  ==========  ===========  =================
clock tree              +0.2        +4.6
global route            -5.2        -0.3        no overflow
detailed route                                  0            1,777
ECO, before repair      -16.0       -2.4                     (extracted)
ECO                     -6.5        -6.7        0            1,911
fix, before             -0.5        -1.3                     (extracted)
fix                     +4.5        -0.8        0            1,050
final                   +4.5        -0.8
======================  ==========  ==========  ===========  =================

Synthesis gives 26,359 cells. The new fix stage (``flow/lib/run_fix.tcl``)
starts from the ECO database, extracts it in a session of its own, sizes
the cells on the paths below its margins, puts a delay cell at an early
data pin only where the setup slack takes it, and routes again only the
nets of the changed cells (60 nets). It sized 18 cells, among them the
flops of two output ports (SDFHx2 to SDFHx4), and no delay cell fitted
the 14 to 28 ps of setup slack on the hold endpoints, so their paths were
sized instead. A hold margin of 4 ps chose the same cells as 2 ps. The
stage stops without a database if the detailed route leaves a marker, and
did so once on a report with one marker added.

Its whole sign-off run (``signoff run signoff/l2p_bank.toml --record``)
passes 25 checks and ends SIGNOFF FAIL. Setup is met (+3.0 ps on the
output ports), and electrical passes, so the pending rows for output
setup and slew are removed. Hold misses by 1.3 ps at FF on
``mg_retire_count[1]`` and ``[2]``: the capture register is clocked at
133.0 ps and the budget's reference register at 105.0 ps, and the 16 to
22 ps of setup slack on these pins at SS takes no delay cell. The mutant
check catches 25 of 30 against 26 (two more proved equivalent), with
survivors in the run control side reads (``l2p_bank_table.v`` lines 95
and 96), the row clearing after reset, and the park and stop limits
(``no_place`` and ``near_full5``). The summary and the worst paths are
in ``runs/excerpts/``.

Three directed cases were then added to the bench: ``crowded_park`` (three
full buckets in every bank with merges paused, a parked, a stopped and a
waiting insert), ``held_aside`` (held inserts of set-aside buckets, and an
insert into a bucket with ``RUNS`` - 1 sealed rows that must wait) and
``run_rotation`` (one delta in every bucket and a flush, once per run, so
that every bucket's oldest row steps through every run). A rerun of the
bank's function checks catches 29 of 30 and 17 of 20 in control. The
survivor ``clear_row[3]`` inverted only changes the order in which rows
are cleared after reset, which no port shows, though the prover did not
settle it in its minute. The control survivors ``stage7_valid`` stuck at
1 in the response slot logic, ``reset_n`` stuck at 1 in the reset of
``open``, and the parked insert's side request stuck at 0 had no test in
that rerun. The cases ``short_reset`` and ``lone_park`` later caught the
last two, and ``runs/mutants.rst`` gives that check.

Merger-20
---------

Synthesis gives 19,578 cells. The clock tree stage reads setup -16.1 ps
and hold -10.6 ps, global route -18.1 ps and -23.2 ps without overflow,
and the detailed route ends with 0 markers in 2,957 s. The final stage
from the route database reads setup -32.0 ps and hold -26.3 ps at FF on
extracted parasitics. The worst hold paths are bank row inputs whose
capture leaf hangs on a 23-load tree buffer with 15.7 ps of wire to it.

The ECO stage read the same -32.0 ps and -26.3 ps before its repairs. Hold
mending put 2,103 delay cells in and left 1,143 pins without one for lack
of setup slack. Its detailed route held 70 to 71 markers from round 5 on,
and the ninth round ran for more than 8 minutes on stubborn tiles, so the
run was stopped without a database. The merger is finished from its route
database.

Its whole sign-off run passes 24 checks, among them routing, DRC, LVS,
equivalence, gate-level simulation, coverage, mutants and IR drop, and
ends SIGNOFF FAIL on clocks: clock slew of 87.5 ps at TT against 60 ps on
three ring registers behind the row gates, and a port register skew of
63.2 ps against 55.6 ps on two of 6,346 port registers. Setup misses by
34.5 ps (bank row valid inputs into ``u_bucket``), output setup by
21.8 ps on 17 retire ports, hold by 21.6 ps at FF on 856 endpoints, and
151 pins exceed the slew limit at SS. Each has its pending row.

The fix stage was then tried on the merger's route database (settings in
``flow/l2p_merger/fix.tcl``). On its extraction 50 setup and 1,190 hold
endpoints lay below the margins of 3 and 2 ps. It sized 49 cells on late
paths (a retire port's flop from SDFHx1 to SDFHx4 took ``bank2_retire_count[0]``
from -24.3 to +22.2 ps, while ``load_data[72]`` stayed at -28.3 ps with no
swap left), put 245 delay cells at early data pins and sized the paths
into 948 more. Its detailed route went from 6,899 markers after round 0
to 1,148 after round 1 and 854 during round 2, and then stopped on
``DRT-1231``: the scan enable pin of ``u_miss.g_entry[7].lba[5]`` had no
access point after legalization. The stage wrote no database, so the
merger stays finished from its route database. Sizing the hold paths of
about a thousand endpoints moves too many cells for a stage meant for the
last few misses.

Project checks on the partitions
--------------------------------

On the final databases of bank-16 and merger-20 the scan shift simulation
passes (``make scan-shift-sim-LEVEL``: 8 chains of 489 flops in the bank,
12 chains in the merger), and ``make targets-LEVEL`` passes with 21.6% and
5.1% SLVT cells. The four-state reset simulation (``make
four-state-reset``) passes on the new RTL, with the register port closed
through a joint reset.

Top trials on the new views
---------------------------

Top-21 ran from the top's netlist before the kill-rule fix (25,720 cells)
on bank-16's ECO-based final views and merger-20's global-route views.
The outline is 362.88 x 302.4 um with a centre column of 40.61 um.
Placement met setup (+1.1 ps), the clock tree stage read +0.1 ps and hold
+10.1 ps, and global route ended without overflow at setup -0.2 ps and
hold +13.0 ps (37,774 cells). A detailed route with up to 40 rounds was
started from it. Round 0 took 44 minutes on a loaded machine and left
21,221 markers (top-19's first round: 23,063; top-16's: 43,583), and
the run was stopped during round 1 to free the cores for top-23. The
router's report of round 0 was not written, so the markers were not
placed on the map.

Top-22 repeated top-21 with one site of padding on each side of every top
cell, in global and detailed placement, to spread the column's cluster by
the arm. Its global route missed setup by 38.1 ps (TNS -273.4 ps) and
stopped on its setup floor of -20 ps, so padding is not
adopted.

Top-23
------

Top-23 is the top on bank-16's and merger-20's final views, with the
netlist that has the kill-rule fix (25,912 cells), at the fixed outline
and with the committed flow. Global route ends without overflow at setup
+0.1 ps and hold -14.2 ps. The committed route stage's two bounded rounds
leave 23,072 markers after round 0 and 5,267 after round 1 (top-16:
22,652 after its two rounds), in 79 minutes. Of those, 3,107 lie in the
centre column, 2,153 of them between y 60 and 120 um next to the arm,
and 2,137 in the west arm; 2,728 are on M2. The final stage reads setup
-87.5 ps at SS (``return_slot[8]`` into a response slot's clock gate, and
``rob_head`` into ``rsp_data`` at -77.0 ps) and hold -32.8 ps at FF
(inside the front end), on a route with markers. Its layout is in
``runs/pictures/l2p_top_final_review.png``.

The partitions' clock pins were within 15 ps of the top registers' mean
at the clock tree stage, but at global route the east banks read 89 and
90 ps late and the merger 69.6 ps late at SS (72, 72 and 37 ps at the
final stage). The clock tree stage places the pins on placement
estimates, and the long clock wires across the column to the east read
much slower on the global route. Top-20 showed the same kind of move
(the merger 47 ps early after global route). This is the next cause to
trace.

Top-24 repeated top-23's flow on the same views with the denser top grid
that the project's IR analysis proposes (M5 at 2.7 um and M6 at 5.4 um
pitch, ``runs/ir_spread.rst``), at 4 threads. Its global route ended
without overflow at setup -20.4 ps (TNS -27.9 ps, ``u_merger`` into
``scan_out[52]``) and hold +10.1 ps, just past the stage's floor of
-20 ps, so it stopped there. Its partition clock pins read the east
banks 130.3 and 161.0 ps late and the merger 120.8 ps late at SS, more
than top-23's 89, 90 and 69.6 ps, so the denser grid makes the clock
move after global route worse.

Not run
-------

The merger is not finished through the fix stage, which stopped (above).
No sign-off run, flat timing, scan shift simulation, targets or IR
analysis was made of top-23.
