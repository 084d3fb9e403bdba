=======================
sa_top, the first pass
=======================

Run top-route-1 took the top with scan, the routed tile's views and the new
tile abstract from synthesis through global routing. It was stopped after 70
minutes in the antenna repair of the global-routing step (195 diodes
inserted, each repair round rerouting the congested design), once the tree
balancing below had made its tree obsolete. A full make of the top from
commit bf0fba9 (top-route-2) followed. The flow's settings of a
first pass keep global-routing overflow and stop detailed routing after 10
iterations, so that every class of violation reaches sign-off.

Clock tree
==========

The tree builder put the six tiles on a macro tree of their own (7 sinks) and
the 5,938 register sinks on an H-tree of 935 clusters. At the slow corner,
with placement parasitics, the tiles' clock pins arrive at 2.10 ns, so their
first registers see about 3.3 ns with the tile's own 1.22 ns, and the top's
registers arrive between 3.33 and 4.70 ns. The insertion delay is within the
5.1 ns limit, but the spread of 1.4 ns is twice the 0.7 ns allowed.

The latest sinks are the self-test's signature registers in the strip east of
the array. Their clock path has 25 buffers of the H-tree and then two long
wires that the tree's wire repair buffered::

     1    0.213    0.063    0.136    3.336 ^ clkbuf_8_106_0_clk_regs/X (sg13g2_buf_16)
     4    0.256    0.085    0.616    3.952 ^ wire25699/X (sg13g2_buf_16)
     8    0.036    0.070    0.732    4.684 ^ clkbuf_leaf_627_clk_regs/X (sg13g2_buf_16)

The H-tree's taps for that strip fall over the tiles, where no buffer can be
placed, so the leaves reach the strip over long wires. Four settings of the
tree builder were tried on a copy of the placed database (clustering diameter
60 and 100 um, with and without level balancing, and two clustering levels):
the top's registers spread between 1.2 and 1.5 ns in every case. The fix has
to come from the tree's structure, for example a trunk of its own for the
east strip or delay added to the early branches after the tree, and is open.

Global route
============

The flow's global route did not converge. With its default of 30 congestion
iterations it ran 30, dropped the tree's non-default rule from one clock net
(GRT-0273) and started 30 more, at about 40 s an iteration. The first pass
therefore removes the tree's rules from its 37 trunk nets before routing,
stops after ten iterations and keeps the overflow, and its incremental routes
after repair keep it too (otherwise they stop with GRT-0116)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          233558         86381           36.98%             0 /  2 / 589
    Metal3          426561        196852           46.15%             3 /  1 / 231
    Metal4         1087440        162807           14.97%             1 /  4 / 3798
    Metal5         1189959        235294           19.77%             5 /  0 / 1493
    Total          2937518        681334           23.19%             9 /  7 / 6111

The congestion report lists 5,787 routing cells, 5,540 of them of zero
capacity, that is, over macros. Counted by the nets they name, the drain
columns (4,702 mentions) and the output engine (823) cross the partial-sum
band upright, and the host's activation-buffer nets (4,095) cross the
activation macro column. Over the
tiles only a few dozen remain. The band's drain logic must stay in the
channel that its macros' pins face. Guides did that in top-place-4, but the
global placer diverged on them; placement blockages over the drain strip
and the macro rows' ends are the next step. This is open.

Flat clock check after the tree
===============================

``flow/checks/run_flat.sh tree`` read the top's tree database (netlist and
placement parasitics, written by ``flow/checks/prepare_inputs.tcl``) with the
signed-off tile's netlist and extracted parasitics for all six copies, in
the functional mode::

    == slow func: FAIL
    sinks            15886 (top 6210, tiles 9648, macro clock pins 28)
    arrival min      3.186 ns
    arrival max      4.480 ns (limit 5.1)
    arrival mean     3.599 ns
    skew             1.294 ns (limit 0.7)
    clock slew max   0.980 ns (no set_max_transition -clock_path in the SDC)
    FAIL skew 1.294 ns over 0.7 ns in func at slow

The insertion delay is within its limit and the skew is not. By group, the
top's registers spread from 3.19 to 4.48 ns, the macro clock pins from 3.33
to 3.94 ns, and the six tiles' registers from 3.47 to 3.84 ns (0.37 ns
between tiles, against the plan's 0.3). The worst clock-path slews are at
the clock input of u_tile_r0_c0 (0.98 ns) and at leaf buffers of the
register tree (0.87 ns); signoff judges clock slew at registers' clock pins
against 150 ps, which this tree will fail too.

Tree balancing
==============

flow/sa_top/clock_balance.tcl now runs in the tree step after the SRAM clock
pins have joined their leaf nets. It gives the seven leaf buffers of the
east strip a trunk of six sg13g2_buf_16 along the channel between the tile
rows, fed from an early buffer of the register tree. It puts an sg13g2_buf_8
among the registers of each of 17 slow clock pins on the H-tree's taps, an
sg13g2_buf_16 at each tile's clock pin, and short chains on the early
branches, so that every subtree ends within 0.45 ns of the latest sink: 77
buffers in all. On a copy of the placed database, at the slow corner with
placement parasitics and each tile's registers counted 1.22 ns after its
clock pin:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Tree as built
     - With the balancing
   * - Top registers (6,210)
     -
     - 3.345 to 4.704 ns
     - 3.709 to 4.207 ns
   * - SRAM clock pins (28)
     - up to 0.4 ns early
     - 3.497 to 4.140 ns
     - 3.817 to 4.178 ns
   * - Tile registers
     - 0.3 ns between tiles
     - 3.545 to 3.931 ns
     - 3.801 to 3.989 ns
   * - Insertion delay
     - 5.1 ns
     - 4.704 ns
     - 4.207 ns
   * - Skew over both levels
     - 0.7 ns
     - 1.359 ns
     - 0.498 ns
   * - Register clock-pin slew
     - 150 ps
     - 675 ps
     - 109 ps

The hook was run from inside a procedure, as the flow sources it, with the
same result. It is not yet in a full run: top-route-1's database was built
before it, and routed parasitics, the other corners and the flat check with
the tile's netlist have not been read with it.

Run top-route-2's tree
======================

Run top-route-2 built the top again from commit bf0fba9 with the balancing in
the tree step (878 hold buffers in the repair after it). The flat clock check
read its tree database with placement parasitics and the signed-off tile::

    == slow func: PASS
    arrival min      3.533 ns
    arrival max      4.007 ns (limit 5.1)
    skew             0.474 ns (limit 0.7)
    == fast func: PASS
    arrival min      1.813 ns
    arrival max      2.305 ns (limit 5.1)
    skew             0.492 ns (limit 0.7)

The six tiles' registers arrive between 3.69 and 3.89 ns at the slow corner
(0.20 ns apart) and the macro clock pins between 3.64 and 3.98 ns. The
highest clock-path slews, 0.86 to 0.88 ns, are now at the inputs of leaf
buffers of the register tree, not at register clock pins; those long nets
from the H-tree's taps are open. Routed parasitics and the shift mode have
not been read yet.

Run top-route-3: the first routed top
=====================================

Run top-route-3 is `make top-gds` from commit c5ac236 (the upper
partial-sum row facing the drain strip, no cells between activation pairs;
runs/top_congestion.rst), with antenna repair moved from global to detailed
routing. Its global route kept 2,485 overflow after ten iterations. Detailed
routing read::

    [INFO DRT-0199]   Number of violations = 20363.     (iteration 0)
    [INFO DRT-0199]   Number of violations = 6014.      (iteration 1)
    [INFO DRT-0199]   Number of violations = 2611.      (iteration 9)
    [INFO GRT-0012] Found 194 antenna violations.
    [INFO DRT-0199]   Number of violations = 4966.      (after the antenna round)

Of the 4,966 markers, 4,436 are Metal4 shorts and 288 Metal4 spacing
violations, 4,667 of them against VDD or VSS and 4,072 in the partial-sum
band: wires that the global route kept over the upper row, at zero capacity,
cross the SRAMs' upright Metal4 supply pins. The rest lie over the top pair
of the activation stack. The antenna round of detailed routing added 361
diodes and raised the markers from 2,611 to 4,966; they did not come down in
its iterations.

The flow's final report (flow SDC, with scan_en and test_mode free) read a
worst setup slack of -3.84 ns, hold -0.245 ns. Its picture, which marked
the routing violations over the upper partial-sum row and the top
activation pair, was committed as runs/sa_top_routed.png, which now holds
the latest release's routed top (the earlier picture is in the history).

Run top-route-5: repair after global routing
============================================

Run top-route-5 is `make top-gds` from commit 89d32fe: SRAM clock pins on
their own copy of a full leaf buffer, twenty global-routing iterations and
the flow's repair with global-route parasitics. Its global route kept 3,891
overflow (the iterations oscillate; top-route-4 read 1,942 after twenty on
the older tree). The repair found 148 slew, 37 capacitance and 4 fanout
violations (188 buffers, 30 resized cells) and 323 setup endpoints, and left
-1.42 ns of setup and -0.005 ns of hold by its own parasitics. Detailed
routing reached 3,115 markers after ten iterations; its antenna round (183
nets) rerouted to 10,040 and ended at 5,844, as in top-route-3, where the
round raised 2,611 to 4,966.

A partial signoff run of its GDS (slack, electrical, clocks, antenna,
routing and sdc, with the SDCs of e0d1672) read:

* setup -3.73 ns at the slow corner (185 endpoints), led by scan_in paths to
  the first flops' scan data pins, which the functional SDC of e0d1672 now
  gives a 3.2 ns budget that this run's flow, built before it, never saw.
  With those paths left out, flat timing reads -2.79 ns (161 endpoints) at
  g_drain[1]'s saturation register, behind a nand3_1 with 2.74 ns of output
  slew: the detailed router's detours around the upper partial-sum row are
  longer than the global route that the repair read, which ran over it;
* hold -0.181 ns at the slow corner on three endpoints (stream write data
  into an activation macro's data pins) and -0.109 ns at the fast corner on
  19 (drain data into a partial-sum macro);
* slew misses down from 296 to 72 and capacitance misses from 69 to 43 at
  the slow corner; no fanout miss (the leaf copies of 89d32fe);
* antenna: 7 nets over the ratio (16 in top-route-3).

The repair at global routing helps the electrical figures, but as long as
global routing runs over the upper row and detailed routing around it,
neither repair sees the wires that the layout will have. The band's
congestion is the cause to remove, and antenna repair in detailed routing
should not run on a congested route.

Run top-route-6: no antenna round
=================================

Run top-route-6 is `make top-gds` from commit 682c0c9, from synthesis, since
the functional SDC of e0d1672 gives the scan ports a budget: ten
global-routing iterations, the repair with global-route parasitics and no
antenna round. Its global route kept 2,226 overflow; the repair inserted 151
buffers for 155 electrical misses and left -0.785 ns of setup and +0.005 ns
of hold by its own parasitics. Detailed routing ended at 2,141 markers
(1,874 Metal4 shorts, 140 Metal4 and 60 Metal5 spacing, 48 Metal5 shorts,
19 Via4 cut spacing), 2,063 of them in the partial-sum band, against 4,966
in top-route-3. The flow's final report reads -1.24 ns of setup and -0.139
ns of hold. Its picture was committed as runs/sa_top_routed.png and has
since been replaced.

A partial signoff run of top-route-6's GDS read setup -1.75 ns at the slow
corner (241 endpoints, led by a self-test signature into the register
block's read data), hold -0.141 ns (two macro data pins), 110 slew and 65
capacitance misses at the slow corner, 240 nets over the antenna ratio (no
repair ran at all) and no sdc miss. Its routing check found 2,377 rule
violations (2,121 Metal4 shorts, 131 Metal4 and 63 Metal5 spacing, 48
Metal5 shorts, 14 Via4 cut spacing) and 138 shorts, against 2,633 and 166
in top-route-3.

Whole signoff run of top-route-3
================================

The whole run on top-route-3's GDS ended with::

    SIGNOFF FAIL sa_top (not signed off): 20 passed; failed: equiv, rtl,
    routing, antenna, drc, lvs, slack, clocks, electrical, sdc, record

It took 3.9 hours, 3.85 of them in the drc decks, which run flat on the
7.6 mm2 GDS; they found 75 markers (34 M4.b, 26 M5.b, 12 M4.e, 2 M5.e, 1
M2.b), all where routing over the upper partial-sum row and the top
activation pair left shorts and spacing violations. IR drop was 0.15% on VDD
and 0.18% on VSS, mutants 93% and 80%, gatesim 24 of 24. Each failure has
its row in signoff/pending; the sdc row is gone, because the SDC of e0d1672
passes on the same results.
