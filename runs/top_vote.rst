=================================================
Top: the self-test's vote and signature clusters
=================================================

Release 1.0's sign-off (b0568d2, top-route-11 with its ECO) missed setup by
0.914 ns on 12 endpoints, all ``u_selftest/candidate_q`` to
``u_selftest/majority_mark_q``. Commit efacbf2 registers each column's
compare (``equal_q``), so that the vote reads nine flags; top-route-13 to -15
(runs/top_stack.rst) then showed that placement decides the compare's
timing. This record covers top-route-16 onwards.

The paths of top-route-15
=========================

top-route-15 put each compare register at its column's MISR and left the
candidate at the west end of the channel. Its worst path after placement
repair (slow corner, placement parasitics, read from its 3_6 database)::

    g_column_misr[7].u_misr/signature[9]  (x 3,212 um)   0.377
    3 buf_16 towards the west                            1.004
    _3425_ xnor2_1  (0.104 pF load, 1.35 ns slew)        2.341
    _3428_ nand3_1  (0.146 pF load, 2.04 ns slew)        4.502
    _3429_ nor4_2                                        5.674
    wire24411 buf_8, _3448_ and4_1, place20354 buf_16    6.757
    u_selftest/equal_q[7] D  (1.82 ns slew)              7.712   slack -1.400

The compare's own gates were spread between the candidate (x 1,017 um) and
the column (x 3,212 um): the loose-gate pass put each at the centre of its
neighbours, so single-strength XNOR and NAND cells drove 0.1 to 0.15 pF of
wire. The slews stayed under the Liberty limit (2.51 ns), so the electrical
repair left them alone.

Change (commit 52e2c95)
=======================

``flow/sa_top/channel_pull.tcl`` now places, after global placement:

- each column's compare register with its fanout-free fan-in cone (the
  XNORs and the AND tree, about 41 cells) at the centre of that column's
  signature registers;
- the candidate register with its multiplexer (371 cells) at the middle of
  the columns' span, x = 2,039 um, so that neither cycle runs more than half
  the span (about 1.2 mm);
- the signature read (``st_signature``, the register block's 9:1
  multiplexer, 251 cells) beside the candidate, on the same signature nets;
- gates shared by these clusters (inverted signature bits that both
  multiplexers read) at the centre of their loads.

The same commit sets SLEW_MARGIN 30 and CAP_MARGIN 20 for every repair of
the top (the release's sign-off found 72 slew misses on nets the flow's
estimates passed), gives the ECO a 0.15 ns setup margin and up to three
antenna rounds, and moves registers that the tree builder hung on inner
clock nets, more than 0.3 ns before their clock's median leaf register, to
a leaf (the release's shift-mode port-skew miss, ``u_col_map/col_bypass[5]``
at 2.952 ns against a mean of 4.19 ns). Tried on the release's tree
database, that step moved only ``col_bypass[5]``, from 3.23 to 4.60 ns
(median leaf register 4.48 ns).

top-route-16: clusters without the signature read (stopped)
===========================================================

From synthesis at 8 threads, with the compare and candidate clusters only
(the inner-register step then ran before the branch balancing, so it moved
224 registers onto leaf copies; commit 52e2c95 runs it after).

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-15
     - top-route-16
   * - setup after placement repair
     - -1.390 ns (``equal_q[7]``)
     - +0.007 ns (the vote no longer among the misses)
   * - setup after the tree's repair
     - not run
     - +0.053 ns
   * - setup after global-route repair
     - not run
     - +0.038 ns; recovery +0.250 ns (global-route parasitics)
   * - global-route overflow
     - not run
     - 220

Of the 220 overflow, 161 sat in global-route cells without capacity: about
eight self-test nets crossing the upper row over macro ``g_drain[2]``
(x 1,000 to 1,200 um), and 72 around the candidate cluster (horizontal,
x 2,000 to 2,100 um). The band census (``flow/checks/band_census.tcl``) on
the tree's database found the west gap carrying 514 nets on 339 usable
tracks (152%), 341 of them self-test signature and handshake nets: the
register block's signature read (``st_signature`` and 291 multiplexer
gates) sat north of the row, beside the register block, and read all 216
signature bits across the gap. The run was stopped in detailed routing
(16,364 markers after the first iteration).

top-route-17: with the signature read
=====================================

From synthesis at 6 threads (commit 52e2c95 without the shared-gate step).
The band census after placement: west gap 348 nets (103%), of which 176
self-test; 84 self-test gates north of the row still read the channel,
most of them inverters of signature bits that both multiplexers share.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-17
   * - setup after placement repair
     - +0.045 ns
   * - registers moved off inner clock nets
     - 31 (2 to leaves with room, 29 onto leaf copies)
   * - setup after the tree's repair
     - +0.054 ns
   * - global-route overflow
     - 21, one each, around the clusters at x 1,840 to 2,030 um and three
       single nets over the tiles

top-route-18: with the shared gates (commit 52e2c95)
=====================================================

From placement at 8 threads, in the main build. The band census after
placement: west gap 239 nets on 339 usable tracks (71%; 514 in top-route-16,
348 in top-route-17), 67 of them self-test nets. Setup after placement
repair +0.010 ns, after the tree's repair +0.071 ns (26 registers moved off
inner clock nets, 22 of them onto leaf copies); global route kept 23
overflow, one each in a single column of global-route cells at
x = 2,016 um across the channel, beside the candidate cluster. Detailed
routing ended with no marker after its third iteration. The flow's final
report read setup -0.61 ns (TNS -2.61 ns), the candidate multiplexer's
select: ``u_selftest/scan_q[1]`` north of the row, its decode and a chain
of buf_1 over about 1.5 mm to ``candidate_q[1]``.

The ECO stage (its own figures at the slow corner, nominal extraction)::

    before: setup -0.610 ns (14 endpoints), hold -0.130 ns (2), 8 slew pins, 338 antenna nets
    antenna rounds on the routed wires: 12, 2, 1 nets over the ratio
    after:  setup met, hold met, 0 slew, 2 capacitance, 28 fanout pins (the diodes), 1 antenna net

Sign-off of the ECO's result (``make signoff-top SIGNOFF_JOBS=10``, not at
the release bars), SIGNOFF FAIL with 24 checks passed:

- routing, drc (2,160 s) and lvs (1,704 s) pass; structure and clocks pass
  too, and fail only on their stale pending rows (removed at a919cba).
  Port skew, worst case: 0.195 ns (func, slow; at most 0.5) and 0.510 ns
  (shift, slow; at most 1.2), where the release had 1.238 ns.
- slack: recovery, hold, removal and shift mode pass at every corner, the
  vote too. Setup -0.423 ns (func, slow), 8 endpoints, from
  ``u_selftest/st_busy`` to ``u_col_map/col_enable`` and ``col_bypass``
  between the tile rows: the column map's gates (nand2_1, nor2_1) drive
  0.09 to 0.2 pF wires with slews up to 1.2 ns. The ECO had read the same
  path at +0.077 ns: read at nominal capacitance, the data arrive 0.57 ns
  earlier than at sign-off's 1.12 times.
- electrical: 1 slew miss (2.519 ns, at most 2.507) and 2 capacitance
  misses (MISR 0's signature outputs, 335.8 and 311 fF, at most 300).
- antenna: 1 net (``u_selftest/scan_q[0]``, Metal2, ratio 377.9).
- levels fails in this preview only: the tile's report in the build came
  from an earlier commit. record fails until the figures are recorded.

Figures: setup -0.423 ns, hold +0.047 ns, 30,552 cells (buffers and ties
aside), wire 4.38 m, power 321.6 mW, IR drop VDD 0.115% and VSS 0.128%.

Own checks on top-route-18 (its sign-off's netlists and parasitics):

- ``make checks-flat-timing`` runs again (the scan-port fault of the release
  is gone) and fails on the same setup miss: -0.423 ns, 7 endpoints (func,
  slow); hold +0.151 ns (slow) and +0.047 ns (fast); shift mode and the fast
  corner pass.
- ``make checks-clock-tree``: skew over both levels 1.307 ns at the slow
  corner (at most 0.7), 0.618 ns at the fast corner; insertion 4.156 ns
  (at most 5.1). The 28 SRAM clock pins, fed one stage early on purpose,
  span 2.849 to 3.949 ns; the top's registers 3.081 to 4.156 ns (the weight
  buffer's read registers earliest, drain column 6's port registers
  latest); the tiles' registers 3.473 to 3.757 ns. The tree is balanced on
  placement estimates, and the routed arrivals spread wider.

top-route-19: the candidate towards the scan counter (reverted)
===============================================================

Commit fb2b0e6 moved the candidate and the signature read halfway towards
the scan counter (x 1,534 and 1,353 um). Setup after placement repair
+0.030 ns, but global route kept 583 overflow, horizontal, in the channel
between x = 1,300 and 1,600 um, where drain columns 2 and 3, MISR 4 and
both clusters meet. The run was stopped in detailed routing and 3b3b083
restored the middle position: top-route-18's ECO had mended the select
path that motivated the move.

top-route-18's ECO at corner capacitance
=========================================

Commit a919cba makes the ECO read its routed parasitics scaled as sign-off
scales them (flow/lib/spef_scale.py: 1.12 times the nominal capacitance at
the slow corner, 0.88 at the fast), before the repair and after the new
extraction, and raises its electrical margins to 40%. Run on top-route-18's
routed database (the same base as above), its own figures::

    before: setup -1.160 ns (41 endpoints), hold -0.110 ns (2), 39 slew, 42 capacitance pins (slow)
    antenna rounds on the routed wires: 22, 1, 0 nets over the ratio
    after:  setup -0.760 ns (6 endpoints, all u_col_map), hold met, 0 slew, 0 capacitance pins, 0 antenna nets

The candidate's select path and the drain columns' scan-enable paths were
mended; the column map's were not. Its worst path after the ECO
(``st_busy`` to ``u_col_map/col_bypass[7]``): an a21oi_2 drives 0.294 pF
with 1.9 ns of slew, a nand2_1 0.078 pF, a nor2_2 0.229 pF. The placer had
spread the column map's 25 registers along the 2.6 mm between the tile rows,
beside the tile pins that they drive, and its 74 gates in between.

top-route-20: the column map beside its sources (commit aa2ac6b)
================================================================

From synthesis at 8 threads (in a clone, beside release run 2).
``column_map_place.tcl`` put the 99 cells of ``u_col_map`` at
(1,020, 1,448) um, the centre of the 13 cells that drive its inputs, west of
the tiles at the height of the channel between the tile rows. Setup after
placement repair +0.014 ns; into the column map +0.756 ns and out of it to
the tiles +1.94 ns (ideal clocks, placement parasitics). After the tree's
repair +0.058 ns. Global route kept 67 overflow: 25 in the column of cells
at x = 2,016 um beside the candidate cluster, as in top-route-18, and the
rest single nets over the tiles west of x = 1,500 um, where the column
map's outputs run east between the tile rows. Detailed routing ended with
no marker. The flow's final report read -0.89 ns (TNS -4.79 ns) on the
candidate's select, a path that the ECO mends.

The ECO's figures before repair, at corner capacitance: setup -1.460 ns
(69 endpoints: candidate_q, the output engine's beat registers, scan-enable
paths of the drain columns; none in the column map), 34 slew and 57
capacitance pins. At 8 threads the detailed router of its first antenna
round stopped with ``vector<bool>::_M_fill_insert`` at the start of its
third iteration (86 markers left, 15 GB of memory just before). Run again
at 6 threads it stopped at the same point with the same marker counts, so
the fault does not depend on the thread count.

The crash came in the route that follows ``repair_antennas -allow_congestion``,
whose own global reroute of the 29 repaired nets began with "Minimum degree
2147483647, Maximum degree 1" and moved 11 placed cells. Commit eb1874f
takes diodes only in each round and routes the changed nets through the
ECO's own global route, as the main ECO route does. With that (and no other
change), the ECO ran to the end at 8 threads::

    main route:   13,395 -> 5 markers in 6 iterations (544 s)
    round 1:      29 nets over the antenna ratio, 2 nets with markers, 31 nets routed (428 s)
    round 2:      13 nets, 2 nets with markers
    round 3:       5 nets, 2 nets with markers
    after:         1 net over the ratio, 6 markers (shorts to VSS and VDD)
    after (slow): setup -0.430 ns (16 endpoints), hold met, 0 slew, 0 capacitance
    after (fast): hold -0.020 ns (2 endpoints, act_b0_m3 and act_b1_m3 A_DIN[31])

The six markers sat on two nets that cross a rail directly under a
TopMetal1 stripe, where the rail's via stack blocks Metal2 to Metal5 over
its 5 um width (``g_drain[4].u_drain_column/_373_`` at (2,021.7, 283.4) um
and ``u_out_engine/_0435_`` at (875.4, 181.3) um). Routing the marked nets
again did not move them in three rounds. On the ECO's database, routing
again the 87 nets with a pin within 4 um of the markers ended with no
marker (909, 43, 26, 1, 1, 0 violations over six iterations), so each round
now routes a marker's neighbourhood with it.

The setup miss was the candidate's path from the self-test's scan counter
(``scan_q[1]`` to ``candidate_q[19]``): three buf_1 repeaters drive eight
loads each at 0.54 to 0.60 ns a stage. The repair resized only 8 gates,
since the platform restricts repair to cells of the same footprint, and
stopped at -0.218 ns against its margin of 0.15 ns, that is +0.07 ns
without it, on placement estimates for the nets that it touched. Routed,
the path read -0.43 ns. Commit eb1874f lets the ECO's repair change
footprints and keeps 0.3 ns of setup and 0.12 ns of hold margin.

The ECO's new clock step (``clock_eco.tcl``) read top-route-20's sinks from
2.837 to 3.366 ns at the slow corner (skew 0.529 ns, limit 0.7) and added no
chain. Its arrivals were compared with the flat tree check of release run
2 on that run's routed top: at the macro clock pins and the top's registers
they agree with the check's figures (2.841 to 4.121 ns) to the picosecond.
The tiles' latency behind their clock pins (1.205 to 1.255 ns) is taken
from the same comparison. On that top the step adds 4 chains of 11 buffers
and predicts 0.616 ns.

ECO first pass at a65e870
-------------------------

The ECO at eb1874f (footprints free, 0.3 ns of setup margin, marker
neighbourhoods) still left the candidate's path at -0.37 ns after routing,
and four rounds of routing the neighbourhood did not clear a short at the
via stack under the TopMetal1 stripe at x = 2,018 to 2,023 um. A probe on
that ECO's database explained the first: with every net estimated at the
platform's signal wire RC the path read +0.93 ns against -0.37 ns on the
routed wires, so every net that the repair touched looked better than it
would route, and the repair stopped early. Commit a65e870 estimates the
repaired nets at 1.4 times that RC at the slow corner (1.5 times read
-0.76 ns on that path), keeps 0.2 ns of setup margin, moves the cells of a
net shorted to a via stack clear of the stripe, and adds a second ECO pass
on the first pass's extraction.

Its first pass on top-route-20's routed database, at 8 threads::

    repair:      setup -1.444 -> +0.102 ns on its own estimates (53 gates resized, 8 buffers)
    main route:  1,748 nets, 561 s
    rounds:      26, 10, 3, 3, 0 nets over the antenna ratio; 2 cells moved clear of the via stack in round 1
    after:       setup and hold met at both corners, 0 slew, 0 capacitance, 0 antenna nets (ECO's figures at corner capacitance)
    left:        one short, g_drain[4].u_drain_column/_373_ to VSS on Metal2 at (2,021.3, 283.5) um

The short's cells had moved to x = 2,003 and 2,008 um, clear of the stripe,
but the round's route still crossed the via stack, and the later rounds
never routed that net again: they routed the marked cells' neighbourhood,
and the net's cells no longer lay in it. Commit cc7b474 routes the marked
nets themselves in every round. Its second pass was run on this first
pass's database (at cc7b474 the first pass is the same up to its second
round, which then routes that net again).

ECO second pass at c843963
--------------------------

The second pass read the first pass's database and extraction (at corner
capacitance every check of the ECO's own was met before it began) and
repaired within its margins: 121 buffers on 152 nets and 14 resized gates for slew and
capacitance within 40% of their limits, 1 hold buffer, 23 gates resized and
5 buffers for setup within 0.2 ns. It found the removal delay cells of the
first pass in place (a run at cc7b474 had added a second pair, since its
check missed their hierarchical names; it was stopped and c843963 fixed the
check). Its figures::

    main route:  294 nets; 196 -> 0 markers, the first pass's short included
    round 1:     5 nets over the antenna ratio, 5 nets routed
    round 2:     0 nets over the ratio, no marker
    after:       setup and hold met at both corners; 0 slew, capacitance and fanout pins; 0 antenna nets

Sign-off of top-route-20 after both passes
------------------------------------------

``signoff run signoff/sa_top.toml --record`` on the second pass's results
(``make signoff-top SIGNOFF_FLAGS=--record``, 8 jobs, 31 minutes) gave
SIGNOFF FAIL with 28 checks passed. The two that failed::

    FAIL  slack   42 of 43 items passed: nothing fails under the pending row sa_top:slack: remove the row
    FAIL  levels  build/signoff/sa_tile/report.json says PASS, but changed since: rtl/sa_regs.sv, ...

The tile's report in that build came from a run of an earlier commit (the
tile's bench reads the top's RTL, which has changed since); a release run
makes it afresh. Every timing item passed:

.. list-table::
   :header-rows: 1

   * - Figure
     - release run 2 (a919cba, top-route-18)
     - top-route-20 with its two ECO passes
   * - setup, slow, function mode
     - -0.756 ns (6 endpoints, u_col_map)
     - +0.174 ns (scan_q[1] to candidate_q[19])
   * - hold, fast
     - +0.034 ns
     - +0.070 ns
   * - recovery, slow / removal, fast
     - +0.213 / +0.299 ns
     - +0.354 / +0.193 ns (shift mode)
   * - port skew, function / shift mode
     - 0.184 / 0.508 ns
     - 0.172 / 0.199 ns
   * - flat clock skew, slow / fast (``make checks-clock-tree``)
     - 1.280 / 0.601 ns
     - 0.481 / 0.238 ns
   * - insertion delay, slow
     - 4.121 ns
     - 3.362 ns
   * - IR drop VDD / VSS
     - 0.114 / 0.127%
     - 0.153 / 0.138%
   * - power, typical
     - 321.8 mW
     - 322.7 mW
   * - wire length
     - not recorded
     - 4.431 m
   * - routing, drc, lvs, antenna, electrical
     - clean
     - clean

The run wrote the top's figures to runs/signoff.csv. Flat timing
(``make checks-flat-timing``) fails at the slow corner in function mode:
16 endpoints, worst -0.322 ns, the ten listed all recovery from
``u_rst_sync`` to element ``valid`` flops of ``u_tile_r1_c1``. The second
pass's electrical repair put a fanout tree on that tile's reset net
(``fanout26595`` to ``fanout26598``, two of them buf_1), and the tile's own
reset tree (buf_1 driving 0.225 pF) follows it. Through the tile's Liberty
view the top's sign-off passes these paths (+0.194 ns at
``u_tile_r1_c1/rst_n``), so the view is optimistic for them by about
0.5 ns. Its setup arc on ``rst_n`` is a single figure (1.372 ns at the slow
corner), taken with a sharp edge (the views are written with no driving
cell; an earlier version of this record named the port budget's buf_4
driver, which the views do not use), and the top drives that
pin with a 0.41 ns edge (``place21225``, a buf_2 on 0.128 pF). Not fixed
yet.

Reset edges at the tiles
------------------------

The ECO now puts a buf_8 at each tile's ``rst_n`` pin, so that the pin sees
the sharp edge that the tile's view assumes. Its second pass was rerun with
that change on the same first pass (a65e870's), at 8 threads: 6 buffers
inserted, 308 nets routed, one antenna round (6 nets), and the ECO's own
figures at corner capacitance all met. ``signoff run --only parasitics`` on
its results and ``flow/checks/run_flat.sh timing`` on those parasitics::

    slow   func   setup WNS  +0.054 ns   hold WNS +0.254 ns   (was -0.322 ns, 16 endpoints)
    slow   shift  setup WNS +16.890 ns   hold WNS +0.254 ns
    fast   func   setup WNS  +2.433 ns   hold WNS +0.071 ns

In a run from the base flow the first pass adds these buffers and the
second finds them in place. The full sign-off of this layout
(``signoff run --record``, 10 jobs, in the checkout that still held the
pending row sa_top:slack) gave SIGNOFF FAIL with 28 checks passed, drc and
lvs among them, and the same two failures as the layout before: slack only
on that stale pending row (setup +0.174 ns, hold +0.071 ns, recovery
+0.570 ns at the slow corner) and levels on the tile report of an earlier
commit. Its figures are the ones in runs/signoff.csv.

Release run 3
-------------

The release run of a79999a (runs/release.rst) repeated top-route-20 up to
its routed database and ran both ECO passes of that commit. Its first pass
differs from the one above (it routes its marked nets and buffers the reset
pins itself), so the second pass started from 2 setup misses (-0.020 ns)
and 2 antenna nets and ended with none. Sign-off: SIGNOFF PASS at both
levels with the release bars, setup +0.061 ns, hold +0.034 ns, flat timing
+0.061 ns, flat clock skew 0.481 ns.

Tile views with input edges (probe top-route-21)
------------------------------------------------

The tile's views take every input with a sharp edge. A probe on the tile's
database wrote the slow view with ``set_input_transition -max`` at each data
input (and ``-min 0``, the early case for hold). The setup arcs grow with
the edge, the hold arcs do not move::

    edge (ns)             0.2     0.3     0.4     0.5     1.2
    act_in, sum_in, ...  +0.111  +0.160  +0.202  +0.240  +0.453 ns
    rst_n                +0.090  +0.122  +0.146  +0.167  +0.280 ns
    drain_shift          +0.100  +0.135  +0.164  +0.190  +0.332 ns

The change that we judged: the views take a 0.4 ns edge at every data
input for their setup arcs, and each data input pin of the view carries
``max_transition : 0.4``, so that the top's repair and sign-off hold the
edges to what the arcs assume. With such views, ``signoff run --only
electrical`` on top-route-20's layout with the ECO of c843963 fails on 242
tile pins at the slow
corner (worst ``u_tile_r0_c2/col_bypass[1]`` 1.34 ns), so sign-off does
enforce the pin limit. Most slow edges come from the activation feeder's
last flops (sdfrbpq_1) driving the first tile column's ``act_in`` and
``act_skip_in`` pins straight, and from column controls behind buf_2
repeaters far from their pins.

top-route-21 ran the top's whole flow, both ECO passes and sign-off with
these views (a79999a plus the views change, 8 threads, in a checkout of its
own beside the release run; not committed):

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-20 (release run 3)
     - top-route-21
   * - repair_design after global placement
     - 248 slew misses, 273 buffers on 265 nets
     - 420 slew misses, 273 buffers on 446 nets
   * - Global-route overflow
     - 67
     - 61
   * - Routed, before the ECO (ORFS report)
     - -0.89 ns, TNS -4.79 ns
     - -1.17 ns, TNS -62.54 ns
   * - ECO first pass, before (slow corner)
     - -1.460 ns, 69 endpoints; skew 0.529 ns
     - -1.850 ns, 235 endpoints; skew 1.363 ns (4 chains, 15 buffers)
   * - ECO second pass, before
     - -0.020 ns, 2 endpoints
     - -0.390 ns, 14 endpoints
   * - Sign-off slack
     - pass (setup +0.061 ns)
     - pass (42 of 42 items)
   * - Sign-off electrical
     - pass
     - fail: 1 pin, an activation macro's ``A_ADDR[6]`` at 0.661 ns (at most 0.595), slow corner
   * - Flat timing, slow, function mode
     - setup +0.061 ns, hold +0.202 ns
     - setup +0.101 ns, hold +0.263 ns
   * - Flat timing, fast corner
     - hold +0.034 ns
     - hold +0.084 ns
   * - Flat clock skew, slow and fast
     - 0.481 ns, 0.241 ns
     - 0.625 ns, 0.265 ns
   * - Other sign-off checks
     - pass
     - setup +0.101 ns, hold +0.084 ns (fast); drc, routing, antenna, clocks and the rest pass. lvs and levels fail only because that checkout had no sign-off of its own tile (lvs: "nothing shows that this macro is clean"); record fails on power, which counts no tile power without that sign-off (146.1 mW), and on excepted endpoints (260 against the recorded 262)

Every tile input pin then meets 0.4 ns. The one slew miss is an activation
macro's address pin that the ECO's repair left (its own report after the
second pass: 1 slew pin at the slow corner). A probe on the first pass's
database and extraction explains it: a buf_4 (``place21536``) drives the
pin and one more buffer over 435 um, and the pin reads 0.661 ns on the
routed wire (0.27 pF at slow-corner capacitance) but 0.251 ns on placement
estimates, which is what the ECO's repair_design judges by. With the 40%
margin its limit there is 0.357 ns, so the repair never sees the net. A
miss that only the routed wire shows needs its own step in the ECO, for
example a buffer at each load pin that the extracted report lists. The tree came out 0.5 ns later
on its west branch than its balancing estimated at the clock stage (two
delay cells at the branch root where top-route-20 has one), which the
clock ECO could only partly even out, because its loop ended after the
first pass (mended in e367fcb). The change is not taken into the flow yet:
it needs the slew miss and the skew margin settled in a run of the current
flow, and then a release run.

Slew on routed wires
--------------------

The ECO now reads the input pins over their slew limit from its routed
report, before the repair switches to placement estimates, and puts a
buf_4 beside each (``slew_edge``), skipping clock nets and pins that
already have one. Tried as a second pass on top-route-21's first pass (6
threads, variant eco2x, with e367fcb's clock loop): one buffer at
``u_act_b1_m2/u_macro/A_ADDR[6]``, three antenna rounds, and the ECO's own
figures after it on the routed, corner-scaled wires::

    ECO after setup slow: worst 0.000 ns, 0 endpoints
    ECO after slew slow: 0 pins          (before: 1, A_ADDR[6] 0.66 ns)
    ECO after hold fast: worst 0.000 ns, 0 endpoints
    ECO after antenna: 0 nets

Sign-off was not run on this database. The ECO's routed report had read
the pin exactly as sign-off did (0.661 ns), so we take its figures as the
check here; a release run still has to show it.
