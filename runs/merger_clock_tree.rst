Merger clock tree
=================

These runs took the merger from the placed database of merger-7
(``4_place.odb``) through ``make cts-l2p_merger grt-l2p_merger`` at 6
threads, with the flow of merger-8 as the starting point. Setup is read at
SS and hold at FF, in ps. Clock arrivals are the registers' own, midway
between early and late as the port budgets take them, over all 6,289
registers with clock gates and SRAMs left out. The port registers are the
1,875 registers that a port reaches through logic alone, scan ports aside.

Cause
-----

``report_clock_skew`` read 214 ps in merger-8, but it compares the clock
pin of a row clock gate (134 ps) with a register (319 ps), and a clock gate
is meant to be clocked early. The registers themselves arrived between
276 and 330 ps at SS and between 143 and 183 ps at FF. The port registers
lay within 30 ps of the mean, from -29 to +16 ps at SS and from -18 to +22
ps at FF, so signoff's ``clocks`` check was met, but only just.

The spread had two sources. The tree builder takes the 31 clock gates as
sinks of a tree of their own, and puts the 2,022 free registers on a second
tree behind a chain of delay buffers. In that second tree the levels
between the first and the fourth had no buffers, so
``clkbuf_1_0_0_clk_regs`` drove nine buffers over 57 fF, with 38.7 ps of
wire and a 120 ps edge. The free registers in the middle of the block were
clocked about 20 ps early at SS and 13 ps early at FF, and those at its
south end up to 20 ps late at FF. That is how ``u_miss.arrived_id[3]``
came to be clocked 55 ps after the reference register at FF, derates
included.

Ideas tried
-----------

Each idea was first judged on the tree alone, built from the placed
database without timing repair, and the useful ones then through both
stages.

``-balance_levels`` gave the same skew and the same arrivals to 0.1 ps.
The split into a gate tree and a register tree is not a matter of levels.

``-distance_between_buffers 25`` put buffers on the register tree's upper
levels. The free registers' spread at FF fell from 40 to 19 ps, but the
mean rose by 11 ps at SS, the gated branches stayed where they were, and
39 port registers came out more than 30 ps early at SS.

Leaf balancing measures each leaf buffer's registers at both corners and
puts a delay buffer ahead of every leaf that is early against the 85th
percentile of all registers, in up to three rounds. The cell is the one of
``BUFx4f``, ``BUFx2`` and ``BUFx4`` whose delays, measured ahead of a leaf
(20, 24 and 32 ps at SS, 10, 12 and 16 ps at FF), fit both corners best.
On the stock tree it left the port registers within -16 to +14 ps at SS
and -8 to +18 ps at FF. With the buffer distance of 25 um as well, they
came within -12 to +13 ps at SS and -6 to +7 ps at FF. The second round
delays 8 leaves and the third 9.

Run tree-1 took the buffer distance and the balancing through both
stages. The tree met its aim, and internal hold improved (in the trial
before repair, 9 internal D pins below zero hold slack against 235), but
setup at global route fell to -32.2 ps, below the floor of -20 that keeps
a database for detailed routing. The worst paths ran from the bank row inputs, whose
registers now sit at the mean and so need about 20 ps of hold delay at
FF. ``mend_hold`` gave many of them an HB2, which took 86 ps at SS on the
4 fF to the D pin and raised the setup time to 50 ps with its 100 ps
edge, where the cell list and its factor of 2.5 had reckoned 62 ps.

Output registers such as ``bank0_read_bucket[5]`` reach their pins through
``QN``, an inverter, a buffer and the port buffer, 224 ps against the 170
ps that the budget leaves. Setup repair had them met (+0.4 ps), but they
missed by 28 ps again at the end of the stage, after hold repair and
legalization. Moving them to an earlier leaf right after setup repair
(tree-2) therefore found none, and that run, equal to tree-1 at the tree
stage, was stopped there.
After hold repair it found 12 registers, which now hang on 8 new
``BUFx4f`` leaves beside their old ones, 10 to 18 ps earlier at SS and 5
to 9 ps at FF.

A slow factor of 4 for the mend cells (tree-3) kept every cell off 921
input registers and left them at -13 to -16 ps of hold, so that run was
stopped in the tree stage. A factor of 3 (tree-4) was kept. Listing a
``BUFx2`` ahead of the HB cells (tree-5) made setup at the tree stage
worse (-27.7 ps, TNS -353) and hold TNS too (-1,719), and that run was
stopped before global route.

The final settings are those of tree-4, run again as tree-6 after only
comments had changed, with the same figures. Tree-6 is run merger-9 in the
table of runs.

Fix
---

In flow/l2p_merger/run_cts.tcl the tree is built with
``-distance_between_buffers 25``, the early leaves are delayed
(``delay_early_leaves``) before the SDC is read again, so that the port
budgets count from the balanced mean, and the output registers that still
miss setup after hold repair get leaves of their own
(``advance_registers``). The procedures and their settings are in
flow/l2p_merger/clock.tcl, which also sets the mend cells' slow factor to
3. The procedures belong in flow/lib/cts.tcl once the bank's stages may be
run again.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - merger-8
     - tree-1
     - tree-4
   * - ``report_clock_skew`` setup / hold, CTS
     - 214.3 / -124.3
     - 251.4 / 140.2
     - 255.5 / 142.9
   * - Register arrivals at SS, CTS
     - 276.1 to 330.3
     - 315.9 to 345.0
     - 311.1 to 345.0
   * - Register arrivals at FF, CTS
     - 143.3 to 183.1
     - 167.1 to 182.9
     - 165.3 to 182.9
   * - Mean arrival at SS / FF, CTS
     - 305.4 / 161.4
     - 327.7 / 173.2
     - 327.6 / 173.2
   * - Port registers from the mean at SS, CTS
     - -29.3 to +16.2
     - -11.8 to +13.5
     - -16.4 to +13.6
   * - Port registers from the mean at FF, CTS
     - -18.1 to +21.6
     - -5.5 to +8.9
     - -7.9 to +9.0
   * - Register arrivals at SS / FF, GRT
     - 284.9 to 339.6 / 149.2 to 192.0
     - 324.0 to 356.1 / 171.1 to 189.9
     - 318.7 to 356.1 / 169.6 to 189.8
   * - Port registers from the mean at SS / FF, GRT
     - -29.8 to +19.1 / -18.0 to +24.9
     - -12.9 to +16.1 / -6.1 to +9.0
     - -17.8 to +12.6 / -9.0 to +9.3
   * - Setup WNS / TNS, CTS
     - -24.4 / -337
     - -27.9 / -506
     - -10.6 / -72
   * - Hold WNS / TNS, CTS
     - -12.6 / -1,090
     - -6.4 / -67
     - -11.1 / -1,216
   * - Setup WNS / TNS, GRT
     - -17.8 / -283
     - -32.2 / -576
     - -12.8 / -76
   * - Hold WNS / TNS, GRT
     - -18.5 / -2,041
     - -8.3 / -427
     - -12.8 / -2,741
   * - Hold cells, CTS / GRT
     - 3,640 / 3,793
     - 4,063 / 4,280
     - 3,959 / 4,193
   * - Clock cells added by the fix
     - none
     - 318 delay buffers, 13 more in the tree
     - 318 delay buffers, 13 more in the tree, 8 leaves
   * - Cells, GRT
     - 27,286
     - 28,103
     - 28,026
   * - Utilization, GRT
     - 63.6%
     - 64.3%
     - 64.2%
   * - Global route
     - no overflow, 337,767 um
     - no overflow, 345,147 um
     - no overflow, 345,476 um

The arrivals at GRT come from a session of their own on the stage's
database, with parasitics from its global route. The hold cells are the
HB cells in the database, those of ``repair_timing`` and of
``mend_hold``.

What is still wrong
-------------------

The registers now lie within 34 ps of each other at SS and 18 ps at FF at
the tree stage, and the port registers within 18 ps of the mean at SS and
10 ps at FF at global route. This did not bring the hold cells down. Of
the 4,281 D and SI pins below 10 ps of hold slack before repair in the
trial, 2,288 are internal, 1,825 of them short of the margin only, and
1,993 are on port registers. Those need some 20 ps of delay at FF when they
are clocked at the mean, and setting them apart by the tree trades setup
against hold at about the same rate, because the cells that delay the data
scale between the corners as the clock buffers do.

At global route ``mend_hold`` leaves 1,049 pins below the 10 ps margin
for want of setup slack, and the worst hold paths, down to -12.8 ps, all
start at bank row inputs. The budget leaves an
input register about 200 - 30 - 45 - 33 = 92 ps at SS for its path, the
last term being the 10% of derate on a 330 ps clock path, and it needs
about 40 ps at FF. No cell in the list delivers 20 ps at FF for less than
about 60 ps at SS on that load. The balanced tree is 22 ps later than
merger-8's at SS, which costs 2 ps of that window at SS and 1 ps at FF.

The output registers of the bank 0 read and retire ports still miss setup
by up to 12.8 ps, since their own leaves bring them forward only 10 to 18
ps at SS.

The SRAMs hang on the tree one level above a register leaf, ahead of any
delay buffer, so the balancing moved them earlier against the registers.
At the tree stage their clock pins are 32 and 40 ps before the mean at SS
and 7 and 13 ps before it at FF, where merger-8 had 35 and 21 ps before it
at SS and from 8 ps before to 5 ps after it at FF. Their paths are within
the slacks above, but the tree does not balance them.
