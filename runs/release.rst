====================
Release 1.0's run
====================

Release 1.0 is commit b0568d2. Its release run is ``make signoff`` from a
clean checkout of that commit with an empty build folder, with
``SIGNOFF_FLAGS=--release`` so that both levels' ``signoff run`` apply the
release bars, at the pinned thread counts (tile flow 6, top flow and ECO 8,
sign-off 4 jobs a level).

How it ran
==========

The first invocation asked for ``--release --record``. It built the tile and
its views (``tile-views``, 1,958 s) and then stopped at both sign-off steps:
the command refuses ``--record`` with ``--release`` ("CI and releases
compare figures with the record; write it in a run of your own"). The top's
synthesis had started beside it and was stopped with the run. The second
invocation, ``make signoff SIGNOFF_FLAGS=--release`` in the same checkout,
found the tile's stages up to date by their content stamps and ran
everything else (7,281 s). Together: 9,239 s, 2 hours 34 minutes, of which
the top's flow, ECO and sign-off took 6,772 s while the tile's sign-off
(589 s) ran beside them.

An earlier start at commit 62ba3f0 was stopped after its tile views,
because its ECO stage had a fault that a test on top-route-9's database
then showed (the antenna round's second detailed route, DRT-0352, fixed in
b0568d2), and one at 356481e lost its tile sign-off to two makes writing
one stamp at once (fixed in d55d364).

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - tile-views (first invocation)
     - pass
     - 1,958
   * - signoff-tile
     - SIGNOFF PASS, 29 checks, release bars
     - 589
   * - signoff-top (flow, ECO, sign-off)
     - SIGNOFF FAIL, 22 checks passed
     - 6,772
   * - views
     - pass
     - 191
   * - flat-timing, clock-tree
     - fail: the top's parasitics could not be read cleanly (below)
     - 50, 45
   * - floorplan, tm2-spacing
     - pass
     - 7, 6
   * - checks-fail-on-bad-input
     - fail: the three flat demonstrations stopped on the same warnings; floorplan and TM2 ones behave
     - 51
   * - tile-scan-flush and its failing demonstration
     - pass
     - 60, 64
   * - top-scan-flush and its failing demonstration
     - fail: the top's netlist does not build (below)
     - 16, 17
   * - xprop
     - pass
     - 2

The tile
========

The clean rebuild reproduced tile-route-2's tile exactly: setup +0.064 ns,
hold +0.053 ns, 23,315 placed cells, die 526,956 um2, and the tile's
figures lie within 2% of its recorded row, so its record check passes. Its
``signoff run --release`` printed::

    SIGNOFF PASS sa_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

The top
=======

With the same tile views and thread counts, the top's flow repeated
top-route-11 step for step (runs/top_stack.rst): the same repair figures,
global-route overflow 2, no detailed-route marker, and the same ECO
figures. Its ``signoff run --release`` printed::

    SIGNOFF FAIL sa_top (not signed off): 22 passed; failed: structure, routing,
    antenna, drc, lvs, slack, clocks, electrical, record; not applicable:
    frozen, rebuilt, faults

* routing, drc and lvs: no violation, no marker, no short. Each failed only
  on its stale row in signoff/pending ("nothing fails under the pending
  row"); the rows are removed after the run.
* slack: setup -0.914 ns at the slow corner, 12 of 15,008 endpoints, all of
  them the self-test's vote; recovery -0.024 ns, 8 endpoints. Hold and
  removal pass in both modes at every corner.
* electrical: 72 slew and 3 capacitance misses at the slow corner, 12 slew
  misses on activation-macro pins at the typical corner, 2 at the fast one.
* antenna: 2 nets (ratios 240.7 and 219.9, at most 200).
* clocks: one shift-mode port register 1.238 ns from the mean (at most 1.2).
* structure: the scan-port buffers of chains 12 to 15 (below).
* record: setup slack and wire length moved from top-route-9's row. A run
  of its own on the release build (``--only slack,routing --record``)
  rewrote the row after the release run.
* passed: lock, design, bench, coverage (99.5% / 99.3% by ``sa_top_tb``
  alone), mutants (90% / 85% by ``sa_top_tb`` alone), gatesim, size, equiv,
  rtl, crossings, placement, macros, grid, power (322 mW), ir (VDD 0.153%,
  VSS 0.131%), corners, parasitics, sdc, constrained, exceptions, levels,
  goals.

The scan ports
==============

The flow puts a buffer at each scan port of chains 12 to 15, which pass no
tile (commit 937f9d2). It moved each port onto a new net and left the old
net, which carries the port's name, on the buffer's output. The database
is connected right (drc, lvs and routing pass), but the written netlist
joins a net of the port's name to the buffer's output: the structure check
finds 4 undriven buffer inputs and 4 ports with two drivers, the top's
parasitics name ``scan_in[12]`` to ``[15]`` on nets that the netlist does
not join to the ports (8 reader warnings, on which the flat timing and
clock-tree scripts stop), and Verilator refuses the netlist for the scan
flush (assignment to an input). Commit aaf6e68 keeps each port on its own
net and moves the cells behind the buffer; it has not been through a
release run.

Release run 2 (a919cba)
=======================

``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of a919cba with
an empty build folder, started at 00:41 UTC beside two other flow runs of
the top (top-route-20 and its ECO, 8 threads each), so its times are longer
than the machine alone would give:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - tile-views (tile flow at 6 threads, views)
     - 1,964 s
   * - signoff-tile (4 jobs), beside the top's flow
     - 519 s
   * - signoff-top: top flow, ECO (8 threads) and sign-off (4 jobs)
     - 6,720 s
   * - views
     - 199 s
   * - own checks (flat timing 488 s, clock tree 504 s, floorplan 8 s,
       TM2 7 s, failing demonstrations 361 s, scan flushes and their
       demonstrations 61, 64, 391 and 412 s, four-state reset 2 s)
     - 2,298 s
   * - total (``time make signoff``)
     - 11,181 s, 3 hours 6 minutes

The tile rebuilt tile-route-2 exactly and the top rebuilt top-route-18 and
its ECO at corner capacitance exactly (the ECO's figures matched the run on
top-route-18's database figure for figure).

Verdicts:

* ``sa_tile``: SIGNOFF PASS with the release bars, 29 checks.
* ``sa_top``: SIGNOFF FAIL, 27 passed; failed: slack (setup -0.756 ns at
  the slow corner, 6 endpoints, ``u_selftest/st_busy`` to ``u_col_map``;
  the ECO's own figure at corner capacitance was -0.760 ns), antenna and
  electrical (no violation: they fail only on their pending rows, which the
  commit still held) and record (setup slack, wire length and excepted
  endpoints moved from release 1.0's row). Routing, drc, lvs, structure,
  clocks (port skew 0.184 ns in function mode, 0.508 ns in shift mode),
  recovery (+0.213 ns), removal, hold (+0.034 ns), ir (VDD 0.114%, VSS
  0.127%), power (321.8 mW), coverage (99.5% / 99.3% by ``sa_top_tb``
  alone) and mutants (93.3% / 80% by ``sa_top_tb`` alone) pass.
* Own checks: flat timing fails on the same setup miss (-0.756 ns, hold
  +0.034 ns); the flat clock tree fails on skew (1.280 ns at the slow
  corner, at most 0.7; insertion 4.121 ns); floorplan, TM2 spacing, the
  failing demonstrations of the checks (all three flat demonstrations run
  again), both scan flushes with their failing demonstrations, and the
  four-state reset simulation pass: 11 of 14 steps.

Release runs stopped (eb1874f to c843963)
=========================================

Four release runs (``make signoff SIGNOFF_FLAGS=--release`` from a clean
clone with an empty build folder) were started beside the ECO runs on
top-route-20 and stopped before the top's sign-off:

.. list-table::
   :header-rows: 1

   * - Commit
     - Stopped in
     - Reason
   * - eb1874f
     - the tile's detailed route
     - superseded by the second ECO pass (a65e870)
   * - a65e870
     - the top's flow
     - its ECO rounds left a short on a net whose cells had moved (fixed in cc7b474)
   * - cc7b474
     - the tile's flow
     - its second ECO pass added the removal delay cells twice (fixed in c843963)
   * - c843963
     - the top's flow, after tile-views (1,722 s) and signoff-tile (578 s)
     - with the second ECO pass a release run takes about 3 h 40 min, more than the time left for it

The c843963 run's tile sign-off gave ``sa_tile`` SIGNOFF PASS with the
release bars (29 checks; mutants 93.3% and 75%, worst setup +0.064 ns).
None of these runs counts as a release run of its commit.

Release run 3 (a79999a): both levels signed off
================================================

``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of a79999a with
an empty build folder, at the pinned thread counts (tile flow 6, top flow
and ECO 8, sign-off 4 jobs a level), started at 10:04 UTC. Two probe runs of
the top (4 and 8 threads) ran beside it for part of the time. Its lines:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - tile-views
     - pass
     - 1,638
   * - signoff-tile (beside the top's flow)
     - SIGNOFF PASS, 29 checks, release bars
     - 514
   * - signoff-top (flow, both ECO passes, sign-off)
     - SIGNOFF PASS, 31 checks, release bars
     - 10,618
   * - views
     - pass
     - 209
   * - flat-timing
     - pass
     - 494
   * - clock-tree
     - pass
     - 522
   * - floorplan, tm2-spacing
     - pass
     - 9, 7
   * - checks-fail-on-bad-input
     - pass
     - 370
   * - tile-scan-flush and its failing demonstration
     - pass
     - 52, 63
   * - top-scan-flush and its failing demonstration
     - pass
     - 430, 503
   * - xprop
     - pass
     - 2

``tests/signoff.sh`` printed ``signoff: 14 passed, 0 failed`` and "signoff
took 14917 s"; the make ended with exit 0 at 14:12 UTC (4 h 8 min 37 s of
wall time).

The tile
--------

The tile's figures repeat tile-route-2's, and its Liberty views and
abstract are byte for byte those that top-route-20 was built with (the GDS
differs in its header). Its ``signoff run --release`` printed::

    SIGNOFF PASS sa_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

with setup +0.064 ns, hold +0.053 ns, 23,315 placed cells and 29.3 mW.

The top
-------

With the same tile views, the top's flow repeated top-route-20 up to the
routed database (the same repair and global-route figures: 43,249 and
43,337 cells after repair, 67 overflow). The ECO's first pass differs from
the one that runs/signoff.csv was recorded on (a65e870's), since a79999a's
first pass also routes its marked nets and buffers each tile's reset pin:
its second pass started from 2 setup misses (-0.020 ns) and 2 antenna nets
and ended with none. ``signoff run --release`` printed::

    SIGNOFF PASS sa_top: 31 passed; not applicable: frozen, rebuilt, faults

* slack: setup +0.061 ns at the slow corner (``u_host/u_regs/inject_lane[1]``
  to ``g_drain[3].u_drain_column/port_b_data_q[21]``), hold +0.034 ns at
  the fast corner (a write-data register into an activation macro's data
  pin), recovery +0.603 ns, removal +0.218 ns (shift, fast); both modes,
  every corner.
* electrical: no slew, capacitance or fanout miss; the worst slew is
  0.568 ns at an activation macro's address pin (at most 0.595).
* clocks: port skew 0.177 ns in function mode (at most 0.5), 0.196 ns in
  shift mode (at most 1.2); register clock-pin slew 72 ps at the typical
  corner (at most 150).
* routing, antenna, drc (main rules; the kit's extra rules are left out at
  this size), lvs: no violation, marker, open or short.
* ir: VDD 0.152%, VSS 0.138%; power 322.7 mW at the typical corner.
* mutants 93.3% / 80% and coverage 99.5% / 99.3%, by ``sa_top_tb`` alone.
* record: every figure within 2% of runs/signoff.csv (setup 0.061 against
  the recorded 0.173 ns, inside 2% of the period).
* levels: the tile's report of the same run says PASS.

The own checks on the same layout: flat timing passes (slow corner,
function mode, setup +0.061 ns, hold +0.202 ns; fast corner hold +0.034 ns;
shift mode +17.247 ns), and the flat clock tree passes (skew 0.481 ns at
the slow corner and 0.241 ns at the fast one, insertion 3.358 ns).

Release run 4 (b5978ff): the tile signed off, the top failed on its record
==========================================================================

``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of b5978ff with
an empty build folder, at the pinned thread counts, started at 19:12 UTC.
b5978ff writes the tile's views with every data input's late arcs at a
0.4 ns edge and that edge as each data pin's ``max_transition``. Probe runs
of the top, an extra-rules DRC and a record run of the tile ran beside it
for most of the time, so its times are longer than the machine alone would
give.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - tile-views
     - pass
     - 1,680
   * - signoff-tile (beside the top's flow)
     - SIGNOFF PASS, 29 checks, release bars
     - 785
   * - signoff-top (flow, both ECO passes, sign-off)
     - SIGNOFF FAIL, 30 checks passed, failed: record
     - 12,313
   * - views
     - pass
     - 234
   * - flat-timing
     - pass
     - 643
   * - clock-tree
     - pass (skew 0.616 ns slow, 0.306 ns fast, insertion 4.221 ns)
     - 637
   * - floorplan, tm2-spacing
     - pass
     - 10, 9
   * - checks-fail-on-bad-input
     - pass
     - 465
   * - tile-scan-flush and its failing demonstration
     - pass
     - 89, 102
   * - top-scan-flush and its failing demonstration
     - pass
     - 640, 666
   * - xprop
     - pass
     - 3

``tests/signoff.sh`` printed ``signoff: 13 passed, 1 failed`` (``failed:
signoff-top``) and "signoff took 17491 s" (4 h 52 min); the make ended with
exit 2 at 00:04 UTC. The flat timing on the same layout passes: setup
+0.023 ns (slow, function mode), +17.480 ns (shift), hold +0.292 ns (slow)
and +0.089 ns (fast).

The tile
--------

The tile repeated release run 3's exactly (setup +0.064 ns, hold +0.053 ns,
23,315 placed cells); only its views changed. ``signoff run --release``
printed::

    SIGNOFF PASS sa_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

The top
-------

With the new views the top's clock stage and global route gave
top-route-21's figures (61 overflow). Every tile input pin met its 0.4 ns
limit through placement, so the ECO's routed report showed none of them.
The ECO's first pass started from 45 slew misses on the routed wires, all
on top nets (among them pins of the self-test's signatures and drain
columns and one activation macro's address pin), and buffered 43 pins with
its routed-slew step. Its clock step ran three passes (9 chains, 25
buffers) and its antenna and marker rounds all five, ending with one net
and one marker, which the second pass cleared. The second pass ended with
no setup, hold, slew, capacitance or antenna miss by its own figures
(its fanout report, which counts antenna diodes, showed 3 pins; sign-off
counts diodes as load, not fanout, and passed them). ``signoff run
--release`` printed::

    SIGNOFF FAIL sa_top (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

* record: ``setup_slack_ns 0.023447, recorded as 0.1735 (within 0.144)``
  and ``excepted_endpoints 260, recorded as 262 (within 0.02)``. The row
  in runs/signoff.csv came from top-route-20 with an earlier ECO, and was
  not written again before the run. The endpoints differ by one antenna
  diode on each reset port's net: release run 3 had two diodes there
  (``ANTENNA_394`` and ``ANTENNA_456``), this run one (``ANTENNA_330``),
  and each diode pin is an endpoint of both reset exceptions.
* slack: setup +0.023 ns at the slow corner
  (``g_drain[7].u_drain_column/accumulate_q`` to
  ``u_out_engine/read_row_q[3]``), hold +0.089 ns (shift mode, fast
  corner), recovery +0.747 ns, removal +0.146 ns (shift, fast).
* electrical: no miss; the worst slew at the slow corner is 0.355 ns at
  ``u_tile_r0_c1/act_skip_in[45]`` (at most 0.4).
* clocks: port skew 0.147 ns in function mode, 0.325 ns in shift mode;
  register clock-pin slew 66 ps at the typical corner.
* routing, antenna, drc (main rules), lvs: no violation, marker, open or
  short. ir: VDD 0.122%, VSS 0.130%. Power 321.8 mW at the typical corner.
* mutants 93.3% / 80% and coverage 99.5% / 99.3%, by ``sa_top_tb`` alone.

A run of its own on the same build (``signoff run signoff/sa_top.toml
--record``) then wrote runs/signoff.csv again, so that the record
describes this layout. The tile's row was written the same way from its
build and moved only in power (29.272 to 29.275 mW).

Release run 5
=============

Commit b83f2c0 carries the flow of 37aa335 and the record that top-route-25
wrote. ``make signoff SIGNOFF_FLAGS=--release`` was started from a clean
checkout of it with an empty build folder at 04:35 UTC, beside the end of
top-route-25's own checks. Its tile and views step passed in 2,950 s and the
tile's sign-off in 863 s. The top repeated top-route-25 through global
route (44 overflow) and was in detailed routing at 06:33 UTC, when a stop of
the machine ended the run. It has no verdict for the top.

Release run 6: release 1.2
==========================

Release 1.2 is commit 45a33d4, which carries the flow of 37aa335 and the
record of b83f2c0 (only the README changed after b83f2c0).
``make signoff SIGNOFF_FLAGS=--release`` was started from a clean clone of
it with an empty build folder at 06:45 UTC, at the pinned thread counts.
The kit's extra DRC rules on top-route-25's top GDS, and from 07:35 UTC a
probe of the top (top-route-26), ran beside it, so its times are longer
than the machine alone would give.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - tile-views
     - pass
     - 2,705
   * - signoff-tile (beside the top's flow)
     - SIGNOFF PASS, 29 checks, release bars
     - 896
   * - signoff-top (flow, both ECO passes, sign-off)
     - SIGNOFF PASS, 31 checks, release bars
     - 15,244
   * - checks-fail-on-bad-input
     - pass
     - 568
   * - tile-scan-flush
     - pass
     - 95
   * - tile-scan-flush-fails
     - pass
     - 96
   * - views
     - pass
     - 792
   * - flat-timing
     - pass (setup +0.140 ns, hold +0.083 ns)
     - 825
   * - hand-off-sdc
     - pass (within 0.05 ps of sign-off)
     - 182
   * - hand-off-sdc-fails
     - pass
     - 36
   * - floorplan
     - pass
     - 11
   * - tm2-spacing
     - pass
     - 9
   * - xprop
     - pass
     - 5
   * - top-scan-flush
     - pass
     - 633
   * - clock-tree
     - pass (skew 0.451 ns slow, 0.262 ns fast, insertion 3.387 ns)
     - 751
   * - top-scan-flush-fails
     - pass
     - 651
   * - view-vs-flat
     - pass (no bus more than 10 ps optimistic)
     - 1,060
   * - view-vs-flat-fails
     - pass
     - 506

``tests/signoff.sh`` printed ``signoff: 18 passed, 0 failed`` and
"signoff took 21091 s" (5 h 52 min); the make ended with exit 0 at 12:37 UTC.

Both levels repeated top-route-25. The top's clock-stage database
``4_cts.odb`` has the same bytes as top-route-25's, global route gave the
same 44 overflow and 5,308,876 um, the second ECO pass wrote the same log
(run times aside), and the final GDS has the same contents once the dates
in its library and cell headers are set aside. The tile's GDS is that of
release run 4 in the same sense.

The tile
--------

``signoff run --release`` printed::

    SIGNOFF PASS sa_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

Setup +0.064 ns, hold +0.053 ns, 23,315 placed cells, mutants 93.3% / 75%,
coverage 100% / 100%.

The top
-------

The ECO's first pass started with no setup, hold or slew miss on the
routed database and one capacitance miss at the slow corner. Its clock step
found a skew of 0.445 ns over 6,282 sinks and added no chain, and its
antenna rounds cleared 48 nets in four rounds. The second pass ended with no
setup, hold, slew, capacitance or antenna miss by its own figures (its
fanout report, which counts antenna diodes, showed one pin). ``signoff run
--release`` printed::

    SIGNOFF PASS sa_top: 31 passed; not applicable: frozen, rebuilt, faults

* slack: setup +0.140 ns at the slow corner
  (``u_host/u_regs/inject_bit_a_q[2]`` to
  ``g_drain[2].u_drain_column/port_b_data_q[29]``), hold +0.083 ns
  (function mode, fast corner, ``reg_wdata[5]``), recovery +0.931 ns,
  removal +0.146 ns (shift, fast).
* electrical: no miss; the worst slew at the slow corner is 0.390 ns at
  ``u_tile_r0_c1/act_skip_in[30]`` (at most 0.4).
* clocks: port skew 0.199 ns in function mode, 0.199 ns (``clk``) and
  0.174 ns (``cfg_clk``) in shift mode; register clock-pin slew 86 ps at
  the typical corner.
* routing, antenna, drc (main rules, 590), lvs: no violation, marker, open
  or short. ir: VDD 0.225%, VSS 0.138%. Power 320.2 mW at the typical
  corner.
* record: every figure equal to its row in runs/signoff.csv (setup
  0.13979 ns, hold 0.083471 ns, 260 excepted endpoints, 4.429 m of wire).
* mutants 90.0% / 80% and coverage 99.5% / 99.3%, by ``sa_top_tb`` alone.
  The draw's survivors are listed in the README; ``u_selftest.seeding_q``
  never reset, set aside in release run 4, survived here.

Release run 7: release 1.3
==========================

Release 1.3 is commit 38cd2de, which carries the flow changes of cb62813
(global routing up to an empty TopMetal1), deabee3 and fd2a028 (antenna
diodes out of the ECO's fanout repair) and 54bd393 (check lanes that build
no layout). ``make signoff SIGNOFF_FLAGS=--release`` was started from a
clean clone of it with an empty build folder at 02:41 UTC, at the pinned
thread counts. Probes top-route-30 and -31 (4 threads, until 04:45 UTC)
and from 06:10 UTC the top's record run (``signoff run --record``, 4 jobs)
ran beside it.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - tile-views
     - pass
     - 2,210
   * - signoff-tile (beside the top's flow)
     - SIGNOFF PASS, 28 checks, release bars (lock not applicable)
     - 744
   * - signoff-top (flow, both ECO passes, sign-off)
     - SIGNOFF PASS, 31 checks, release bars
     - 12,854
   * - checks-fail-on-bad-input
     - pass
     - 442
   * - tile-scan-flush
     - pass
     - 60
   * - tile-scan-flush-fails
     - pass
     - 62
   * - views
     - pass
     - 546
   * - flat-timing
     - pass (setup +0.250 ns, hold +0.081 ns)
     - 585
   * - hand-off-sdc
     - pass (within 0.06 ps of sign-off)
     - 117
   * - hand-off-sdc-fails
     - pass
     - 35
   * - floorplan
     - pass
     - 12
   * - tm2-spacing
     - pass
     - 13
   * - xprop
     - pass
     - 3
   * - top-scan-flush
     - pass
     - 377
   * - clock-tree
     - pass (skew 0.428 ns slow, 0.245 ns fast, insertion 3.403 ns)
     - 580
   * - top-scan-flush-fails
     - pass
     - 413
   * - view-vs-flat
     - pass (no bus more than 10 ps optimistic)
     - 778
   * - view-vs-flat-fails
     - pass
     - 358

``tests/signoff.sh`` printed ``signoff: 18 passed, 0 failed`` and
"signoff took 17365 s" (4 h 49 min); the make ended with exit 0 at 07:31 UTC.

The clone lay outside the folder that holds the locked limits, and the
tile's sign-off ran before that folder was made reachable from it, so its
lock check found no lock, compared nothing and counted as not applicable. ``signoff run
signoff/sa_tile.toml --only lock`` of the same commit, from a checkout
beside the lock, passed (2 of 2 items). The top's sign-off compared the
lock and passed it.

The tile repeated release run 6: every recorded figure of its sign-off is
equal to its row in runs/signoff.csv (setup 0.064217 ns, hold 0.053049 ns,
693,283 um of wire). The top repeated top-route-26 up to routing (global
route 5,269,795 um with 8 overflow, the same cells as there; detailed
routing ended with 0 violations) and top-route-28 after it. The ECO's first
pass started with no miss of any kind, found a skew of 0.471 ns over 6,282
sinks and added no chain, and its antenna rounds cleared 43 nets in five
rounds. The second pass took 252 antenna diodes out of 34 nets for its
repair and put them back beside their gates, and ended with no setup, hold,
slew, capacitance or antenna miss (its fanout report, which counts the
diodes, lists 34 pins, none without them). Neither pass's routed-slew
backstop found a pin.

The tile
--------

``signoff run --release`` printed::

    SIGNOFF PASS sa_tile: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults

Setup +0.064 ns, hold +0.053 ns, 23,315 placed cells, mutants 93.3% / 75%,
coverage 100% / 100%.

The top
-------

``signoff run --release`` printed::

    SIGNOFF PASS sa_top: 31 passed; not applicable: frozen, rebuilt, faults

* slack: setup +0.250 ns at the slow corner (``u_selftest/scan_q[1]`` to
  ``u_selftest/candidate_q[16]``), hold +0.081 ns (function mode, fast
  corner, ``reg_wdata[3]``), recovery +0.848 ns, removal +0.164 ns (shift,
  fast).
* electrical: no miss; the worst slew at the slow corner is 0.390 ns at
  ``u_tile_r0_c1/act_skip_in[30]`` (at most 0.4).
* clocks: port skew 0.149 ns in function mode, 0.189 ns (``clk``) and
  0.183 ns (``cfg_clk``) in shift mode; register clock-pin slew 88 ps at
  the typical corner.
* routing, antenna, drc (main rules, 590), lvs: no violation, marker, open
  or short. ir: VDD 0.236%, VSS 0.139%. Power 320.1 mW at the typical
  corner, 223.0 mW of it in the macros.
* record: within release 1.2's rows of runs/signoff.csv (setup 0.2496 ns
  against 0.13979 ns, within 0.144 ns; hold 0.081387 ns; 4.376 m of wire
  against 4.429 m). The record run of this layout rewrote the rows
  afterwards (runs/signoff.csv).
* mutants 93.3% / 80% and coverage 99.5% / 99.3%, by ``sa_top_tb`` alone.
  The draw's survivors are listed in the README.

The extra-rules DRC was not run on this top GDS.
