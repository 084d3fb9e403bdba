=====================================
Top: global-route overflow
=====================================

The top's global route in release run 3 (a79999a, the release 1.1 build)
ends its first pass with 67 overflow and 5,321,368 um of wire::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal3          564044        207527           36.79%             1 /  0 /  8
    Metal4         1279420        131932           10.31%             1 /  0 /  1
    Metal5         1428650        182033           12.74%             2 /  0 / 58
    Total          3584106        610682           17.04%             4 /  0 / 67

The repair and the incremental routes that follow print GRT-0115 each time
and write no overflow count. Read from the router's cell grid in
``5_1_grt.odb``, the database that detailed routing starts from holds 69
overflow (Metal3 9, Metal4 1, Metal5 59) and 5,329,447 um. A copy of the
tree database routed again with ``do-5_1_grt`` at 4 threads gave exactly the
same figures. Detailed routing ended with no marker in the release.

Where the overflow is
=====================

The overflow falls into two groups. Every cell holds one or two.

.. list-table::
   :header-rows: 1

   * - Group
     - Cells, overflow
     - Place
   * - A
     - 26, 27 (Metal5 18, Metal3 9)
     - partial-sum channel, x = 2,016.0 to 2,030.4 um (two columns of 7.2 um
       cells), y = 172.8 to 396.0 um, under ``g_drain[4]``'s macro
   * - B
     - 42, 42 (Metal5 41, Metal4 1)
     - over tiles ``u_tile_r0_c0`` and ``u_tile_r1_c0``, in columns
       x = 1,130.4 + k 50.4 um, y = 1,195 to 1,764 um, and one cell in the
       channel between the tile rows at (1,332.0, 1,418.4) um

A typical line of each group in the congestion report::

    violation type: Horizontal congestion
        srcs: net:net21125 net:read_sum\[116\] ... net:u_selftest/candidate_q\[15\] ...
        comment: capacity:20 usage:21 overflow:1
        bbox = (2016.0000, 316.8000) - (2023.2000, 324.0000) on Layer -
    violation type: Horizontal congestion
        srcs: net:net22001
        comment: capacity:0 usage:1 overflow:1
        bbox = (1231.2000, 1677.6000) - (1238.4000, 1684.8000) on Layer -

Pictures of both places were drawn with KLayout from ``5_1_grt.odb``, with
the overflow cells in red, the candidate's cells in orange, the signature
read's in yellow and other self-test cells in green. They were not
committed.

Cause of group A
================

Group A sits exactly on the TopMetal1 VSS stripe at x = 2,018.3 to 2,023.3 um
and the VDD stripe at 2,028.3 to 2,033.3 um. The core grid joins the Metal1
rails straight to TopMetal1, so each stripe has a via stack at every second
row, with 4.8 um pads on Metal2 to Metal5. The global router then has about
two fewer horizontal tracks in each cell of the stripe's column (8 on Metal3
and 14 on Metal5 elsewhere). Over the 32 cells of the channel, a stripe
column has 50 to 65 fewer free tracks than its neighbours. There is no
placement blockage, halo or Metal5 strap in the channel there.

The pair lies inside the candidate's cluster (371 cells on a 6 um grid,
x = 1,946 to 2,132 um), west of its centre, next to the signature read
(251 cells around x = 1,858 um). That is where the channel is busiest. A
vertical cut at x = 2,020 um through the channel is crossed by 730 routed
nets: 433 self-test nets (169 driven by self-test gates, 210 by repair and
wire buffers in the self-test, 44 inside the MISRs), 173 of the drain
columns, 29 clock nets and 25 of the output engine. Free horizontal tracks
over the channel's height in the first pass:

.. list-table::
   :header-rows: 1

   * - x (um)
     - 1,944
     - 1,987 to 2,009
     - 2,016 (VSS)
     - 2,023 (VDD)
     - 2,030 to 2,066
     - 2,088
     - 2,138 (next pair)
   * - free tracks
     - 140
     - 38 to 43
     - -18
     - -2
     - 35 to 71
     - 139
     - 245

The other pairs in the channel keep 37 or more free tracks, because they do
not meet the candidate's busiest cut.

Cause of group B
================

Group B is 14 long nets over the tiles of column c0. Ten are bits of the
activation signature ``st_act_sig_out``, from ``u_act_out_misr`` in the east
strip to the self-test's compare and the register block near x = 1,050 um
(net21981, net21953, net21979, net22001, net21957 and net21943 behind their
repair buffers in the gap east of column c0, net21962, net21950 and net21964
behind buffers in the east strip, and bit 8 itself). The others are the scan link from
``u_tile_r1_c2/scan_out[1]`` to the activation feeder (net9910), a
column-map output (net24642), the tie-low net of both tiles' ``col_bypass[0]``
(net15) and a
west clock net. Their way west is the channel between the tile rows, which
is full from x = 1,120 to 1,900 um: a cut at x = 1,450 um meets 69 nets on
its 3.7 cells of height, about 21 of them activation-signature bits and
about 20 column-map outputs with their buffers, the rest pass sequencer,
clock and scan nets. Over a tile, the global router
takes away Metal5 together with each Metal4 supply stripe of the tile's
abstract (every 50.4 um), as the record of the top's global-route supply
found for a closed Metal4, so every crossing of such a column counts one
overflow. The detailed router does route these nets over the tiles: in
``5_2_route.odb`` net9910 has 1,655 um of Metal5 over the tiles and no
marker. Group B appeared when the column map moved to the channel's west
mouth (top-route-20).

Fix of group A
==============

``channel_pull.tcl`` places the candidate 20 um east of the middle of the
span between TopMetal1 pairs that holds the middle of the columns, found by
query of the TopMetal1 wires, at x = 2,103.6 um instead of 2,039.3 um. The
busiest cut then lies halfway between two pairs. The signature read keeps
its place.

The whole flow was not run. The estimate comes from the tree database: the
candidate's and signature read's cells were moved as the changed script
would have placed them (each cell's index read back from its place on the
old grid and put on the new one, gates that only feed them following their
loads), ``detailed_placement`` legalized the result, and ``do-5_1_grt``
routed it at 4 threads. The same steps with the old positions give the
noise of the method.

.. list-table:: First global-route pass (groups from the congestion report)
   :header-rows: 1

   * - Run
     - Overflow (log)
     - Group A
     - Group B
     - Wire (um)
   * - release 1.1, and its copy
     - 67
     - 27
     - 42
     - 5,321,368
   * - old positions, re-legalized
     - 62
     - 20
     - 43
     - 5,342,018
   * - candidate at 2,103.6 um (the change)
     - 37
     - 1
     - 36
     - 5,353,502
   * - candidate at 2,097.3 um
     - 39
     - 1
     - 38
     - 5,352,969

.. list-table:: Before detailed routing (after repair), router's cell grid
   :header-rows: 1

   * - Run
     - Overflow
     - Group A
     - Group B
     - Wire (um)
     - Setup, hold (flow's report)
   * - release 1.1
     - 69
     - 27
     - 42
     - 5,329,447
     - +0.055, +0.080 ns
   * - candidate at 2,103.6 um
     - 38
     - 2
     - 36
     - 5,356,908
     - +0.052, +0.081 ns
   * - candidate at 2,097.3 um
     - 40
     - 2
     - 38
     - 5,358,844
     - +0.051, +0.080 ns

Group A falls from 27 to 1 or 2 in both positions tried, so we expect a run
of the flow to clear it or leave a few. Against the re-legalized old
positions the first pass has 11,484 um (0.2%) more wire; re-legalizing alone
added 20,650 um to the release's figure. The run with the old positions was
stopped after its first pass, so the second table has no such reference.
The candidate moves 64 um east, which lengthens its select path from the
scan counter by as much. That select was the path that the ECO mended in
top-route-20.

Tried and dropped:

.. list-table::
   :header-rows: 1

   * - Change
     - First pass
     - Why dropped
   * - both multiplexers as narrow blocks (13 columns) inside spans between
       pairs
     - 87 overflow, group A 35 inside the candidate
     - the multiplexers' own wires crowd a narrower block
   * - both multiplexers as 24 upright bit slices, candidate above the
       signature read
     - 168, group A 106
     - every signature bit and both decodes end in 144 um
   * - less Metal5 reserve in two windows (layer adjustment 0, reserve
       restored by region adjustments elsewhere)
     - not routed
     - a region adjustment on Metal5 with a layer adjustment of 0 gives
       5,212,965 derated tracks against 1,745,648 original, and a region
       of 0.15 over the whole die derates 1.3% more than the layer
       adjustment of 0.15

Group B
=======

Group B is not fixed. It needs about ten fewer nets, or ten more tracks, in
the channel between the tile rows, or a tile abstract whose supply stripes
leave Metal5 to the global router. Taking the 32 activation-signature bits
out of that channel would remove about 21 of its 69 nets at x = 1,450 um, for
example with ``u_act_out_misr``'s output buffers at the north end of the
east strip, so that the bits run west through the weight feeder's band.
Widening the channel to the 30 um that the requirements allow adds about
one cell of height, 11 tracks, which would only just hold the nets now over
the tiles. Neither was tried.

Not checked
===========

Detailed routing, the ECO and sign-off were not run on any variant, and the
placement was moved after the tree rather than before repair, so repair
buffers and the tree were not rebuilt around the moved cells. The reason why
the global router drops Metal5 over a Metal4 stripe was not established
here: deleting the tile master's Metal4 obstructions in memory changed
neither the Metal4 nor the Metal5 capacity, so that test never reached the
router.

``fastroute.tcl`` sets the layer adjustments in the floorplan stage, where
ORFS sources it, and the database carries them on. The Makefile counts it
among the route stage's inputs, so an edit to it reruns global routing
without taking effect until the floorplan is rebuilt.

Release run 4 and probe top-route-23
====================================

With the tile views of b5978ff the placement changed, and release run 4
(the same as top-route-21 up to routing) ends its global route with 61
overflow: 3 in the partial-sum channel, at x = 1,900.8 to 1,908 um, and 59
over the tiles, so group A had mostly moved away and group B had grown.
Probe top-route-23 took the candidate's new place together with the wire
figures of runs/wire_rc.rst and the clock balance's fix, from the same
floorplan, so the effect of each cannot be told apart there. It ended with
46 overflow: 9 in the channel, at x = 1,792.8 um and not at the candidate
(placed at x = 1,988 um), and 31 over the tiles (counts of the congestion
report's cells). Detailed routing ended with no marker in both. Group B
stays open with its cause above.

Metal5 over the tiles
=====================

The global router closes Metal5 in group B's cell columns because of a rule
that it applies to the obstructions of macros (CLASS BLOCK) alone. Before
it derates the layers, its top routing layer takes a copy of every macro
obstruction on the layer below. With ``set_routing_layers -signal
Metal2-Metal5``, every Metal4 rectangle of the tile abstract therefore also
blocks Metal5. On a horizontal layer, a rectangle that spans a cell's
height takes every track of the cell edge that crosses it, however narrow
it is. The abstract's Metal4 supply stripes (5.8 um wide, since
``write_abstract_lef`` merges each 1.8 um stripe with its vias and the
wires beside it) run the tile's whole height every 50.4 um, so one cell
column in seven has no Metal5 track. The router's grid in top-route-25's
``5_1_grt.odb`` at y = 1,497.6 um, cells from x = 1,116.0 um (capacity and
usage, where usage counts blocked tracks too)::

    Metal4  15/10 15/9 15/14 15/5 15/6 15/4  15/5  15/11 15/15 ...
    Metal5  17/5  17/7 17/18 17/7 17/6 17/14 17/17 17/14 17/17 ...

The third cell, x = 1,130.4 um, is that of this line of the congestion
report::

    srcs: net:clktile_u_tile_r1_c0_1_net
    comment: capacity:0 usage:1 overflow:1
    bbox = (1130.4000, 1497.6000) - (1137.6000, 1504.8000) on Layer -

The router's source is not on the machine, so the rule was found from its
behaviour: the six tiles were swapped in memory to masters read from edited
copies of the abstract, four of group B's nets were routed on
top-route-25's tree database, and the free tracks over ``u_tile_r0_c0``
were summed from the router's grid (of 153,450 on Metal4 and 175,398 on
Metal5). The earlier test found nothing because ``odb::dbBox_destroy`` on a
master's obstruction returns without error and removes nothing: all 1,404
Metal4 rectangles were still there after it.

.. list-table:: Free tracks over ``u_tile_r0_c0``, four nets routed
   :header-rows: 1

   * - Abstract or setting
     - Metal4
     - Metal5
     - Cell columns with no Metal5
   * - the abstract as released
     - 86,076
     - 76,520
     - 13
   * - layer adjustments 0
     - 107,790
     - 93,853
     - 13
   * - no Metal1 to Metal3 obstructions
     - 86,078
     - 76,892
     - 13
   * - VDD and VSS pins cut to one 0.2 um square
     - 86,075
     - 96,745
     - 13
   * - no Metal4 obstructions
     - 122,760
     - 112,476
     - 0
   * - no Metal4 obstructions in the abstract, the same rectangles as route
       obstructions of the top
     - 89,548
     - 112,476
     - 0
   * - the abstract as released, global routing up to TopMetal1 with no
       TopMetal1 capacity
     - 86,078
     - 92,547
     - 0

Single rectangles over ``u_tile_r0_c2`` agree with the rule: a Metal4 strip
1.8 um or 0.2 um wide leaves no Metal5 track on the edge that crosses it in
every cell that it spans, so a narrower abstract would not help. Route
obstructions of the top itself (``dbObstruction``) are not copied. The rule
also closes Metal5 over the SRAMs, whose Metal4 obstructions cover their
outlines: 40 of 21,074 Metal5 tracks were free over ``u_act_b0_m1``, though
the SRAMs have no Metal5 obstruction.

Fix
---

We give the global router TopMetal1 as its top layer, with an adjustment of
1.0 so that it carries nothing, and keep the detailed router at Metal5
(``flow/sa_top/route_layers.tcl``). Metal5 then lies between two layers and
keeps its tracks. ``set_routing_layers`` also writes the range into the
database, and the detailed router reads it from there (its own layer
options are deprecated, DRT-0509), so the hook before global routing sets
TopMetal1 and a hook before detailed routing sets Metal5 again.
``fastroute.tcl`` stays as it was, so placement and the tree are unchanged,
and the placed database still holds Metal5 as its top layer, which ``make
top-check`` requires.

The ECO keeps the single range of ``fastroute.tcl``. With the range
switched before each of its routers, the second detailed route of the
session (the first antenna round, 40 nets) stopped with
``Error: eco.tcl, 515 vector<bool>::_M_fill_insert``, while the first one
(1,319 nets) had routed. The ECO reroutes few nets, and its global routes
had kept their overflow before as well.

The alternative, the abstract's Metal4 rectangles moved into the top as
route obstructions, gave the same overflow in a full global route of the
netlist of top-route-25's ``5_1_grt.odb`` (13 against 45 unchanged, at 2
threads without ORFS's pin-access step), but changes the tile's views and
the top's floorplan.

Top-route-26
------------

Probe top-route-26 ran the change on top-route-25's clock-stage database,
which release run 6 repeated byte for byte, so its placement and tree are
those of release 1.2, at the pinned thread counts. Global route, first
pass:

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow (Metal3, Metal5)
     - Wire (um)
     - Metal5 resources
   * - top-route-25 and release run 6
     - 44 (6, 38)
     - 5,308,876
     - 1,428,650
   * - top-route-26
     - 8 (7, 1)
     - 5,269,795
     - 1,686,232

The repair at global route inserted 154 buffers on 401 nets and 26 hold
buffers (168, 414 and 30 in release run 6), and its setup slack by the
flow's report was +0.117 ns (+0.115 ns). Detailed routing ended with no
marker. The ECO's first pass started with no setup, hold, slew or
capacitance miss, its clock step read a skew of 0.471 ns and added no
chain, and its antenna rounds ended with one net, which the second pass
cleared. The second pass ended with no miss by its own figures.

``signoff run`` without the release bars printed SIGNOFF PASS for the top
(31 checks, its record check against release 1.2's row within bounds):
setup +0.021 ns at the slow corner (``u_out_engine/upper_q`` to
``u_out_engine/beat_q[84]``, against +0.140 ns in release run 6), hold
+0.082 ns, recovery +0.872 ns, removal +0.166 ns, 320.1 mW, 4.398 m of
wire, no electrical miss (worst tile pin slew 0.390 ns), and routing, drc
(main rules), lvs and antenna clean. The tile, unchanged, signed off as
before. Of the project's own checks on this build, five passed (flat
timing, the hand-off views, the failing-input demonstrations, the tile's
scan flush and its failing demonstration) before a stop of the machine
ended the others. No release run has carried the change.

The setup margin fell by 0.119 ns, within the 0.144 ns that the record
allows. The cause was not the new routes but the ECO's second pass, whose
fanout repair counted antenna diodes as loads and put a buf_1 in series
on that path (runs/eco_diodes.rst). With the ECO's fix, probe
top-route-28, from this run's first ECO pass, signed off at +0.250 ns.
The 8 overflow left lie in one cell
column of the partial-sum channel, x = 1,785.6 um, y = 172.8 to 396.0 um,
where group A's kind of crowding remains.

The last column
===============

Release run 7 repeated top-route-26's global route exactly (5,269,795 um,
8 overflow, Metal3 7 and Metal5 1, all in the cell column from x = 1,785.6
to 1,792.8 um, y = 172.8 to 396.0 um). That column holds the whole VSS
stripe of the TopMetal1 pair at 1,787.1 um, and it lies 18 um west of the
centre of the signature read (255 cells at x = 1,803.8 um). The VDD stripe
of the pair is split between two router cells and none of its cells
overflows, although the cell east of it carries the most wire of the
channel. We counted the Metal3 and Metal5 guides that cross each cell
column of the channel in release run 7's ``5_1_grt.odb``. The signature
read and the candidate make a plateau of 800 to 880 guides from x = 1,750 to
1,980 um, against 600 to 670 west of x = 1,720 um. Fewer cross near the
signature read's west edge and in the 13 um gap between the two blocks. The
cell columns with a whole VSS stripe carried 854 guides (1,785.6 um, 8
overflow), 744 (1,900.8 um) and 696 (2,016.0 um).

Two probes from release run 7's databases, at 4 threads, judged at global
route:

.. list-table::
   :header-rows: 1

   * - Probe
     - Change
     - Overflow (Metal3, Metal5)
     - Wire (um)
     - Setup (flow's report)
   * - release run 7
     - none
     - 8 (7, 1), column 1,785.6 um
     - 5,269,795
     - +0.12 ns
   * - top-route-30
     - from the floorplan: the signature read 76 um west (x = 1,728.0 um),
       so that the pairs at 1,671.5 and 1,787.1 um fall near its edges
     - 5 (3, 2): four at the candidate's west edge (1,900.8 and
       1,908.0 um), two at x = 741.6 um
     - 5,264,524
     - +0.10 ns
   * - top-route-31
     - from the clock-stage database: Metal3's global-route adjustment
       0.45 instead of 0.5
     - 10 (5, 5), all in column 1,785.6 um
     - 5,245,077
     - +0.11 ns

In top-route-30 the pairs inside the signature read carried 785 and 824
guides without overflow. The 93 um gap now carries the signature bits
between the two blocks, and the candidate's west edge, where the stripe at
1,902.7 um lies, overflowed instead. In top-route-31 Metal3 gained 9% of
its capacity, but the column kept its overflow and moved wire from Metal5
to Metal3. The via stacks take tracks on every layer of the column, so a
layer's reserve cannot make room there. Neither change was kept. The
overflow can only go with fewer nets across a whole-stripe column near the
two blocks, and the narrow blocks tried above gave more, not fewer. This is
left open. Detailed routing of release run 7 ended with no marker, as
before.
