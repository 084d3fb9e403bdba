=======================================================
sa_top clock tree, the late west branch of top-route-21
=======================================================

Top-route-21, the top built on tile views that take a 0.4 ns input edge, met
the flat clock-tree check with a skew of 0.625 ns at the slow corner (limit
0.7), against 0.481 ns on release run 3. Its latest sinks are the stream input
registers of the west branch (``u_host/u_stream_in/write_data[*]``, 3.912 ns),
about 0.5 ns after the balance target that the clock stage printed for that
branch (3.431 ns), and the branch root carries two ``sg13g2_dlygate4sd3_1``
cells where release run 3 has one.

Cause
=====

The west branch is not mis-estimated. Sink by sink, its routed arrival before
the ECO is within -0.125 to +0.045 ns of the clock stage's placement estimate
(mean -0.009 ns), and both delay cells at its root come out within 7 ps of
their estimate (0.569 and 0.581 ns estimated, 0.576 and 0.585 ns on the
sign-off parasitics). The second delay cell follows from the branch's
shallower tree before balancing (middle 1.992 ns against 2.309 ns in release
run 3), not from a wrong figure.

The lateness was added by the clock stage itself. We reran the stage with the
balance script reporting each branch's range after every step:

.. code-block:: text

   probe before_balance: clkroot_north root out 1.366 low 2.703 high 4.071 middle 3.387
   probe after_branches: clkroot_west root out 1.976 low 3.263 high 3.649 middle 3.456
   probe after_branches: latest 4.059 at u_host/u_wgt_buffer/u_wgt_b1_m1/read_data[26]$_DFFE_PP_/CLK, target 3.431
   probe after_early: clkroot_west root out 1.976 low 3.655 high 4.000 middle 3.828
   probe after_early: clktile_root root out 1.564 low 3.714 high 3.967 middle 3.840

One north leaf, the capture registers of ``u_wgt_b1_m1``, was estimated at
4.06 ns, 0.63 ns over the target. The branch balance only sets each branch's
middle, so it stayed. The early-subtree step then took that sink as the top of
its 0.3 ns window and padded every other subtree up to it: 29 buffers inside
the west branch, 44 in the north, 7 in the east and the tile tree's root from
1.156 to 1.564 ns (release run 3: 4, 1, 0 and none). The whole tree moved
about 0.4 ns later.

The leaf is reached through two long nets that the tree builder left in the
north region, ``clknet_5_23_0_clkroot_north_net`` (2,046 um half perimeter,
fanout 3) and ``net26038`` (1,097 um, driven by the repair buffer
``wire26071``). The placement estimate
reads every clock wire at the platform's 2.49 ohm/um, a Metal2 figure. The
router took these nets up to Metal3 and Metal4, and the leaf came in 0.85 ns
earlier than estimated:

.. list-table:: The north outlier, slow corner
   :header-rows: 1

   * - Stage
     - Placement estimate
     - Routed, before the ECO
   * - ``clkbuf_5_23_0`` output to ``wire26071`` input
     - 0.503 ns, slew 1.016 ns
     - 0.150 ns, slew 0.330 ns
   * - ``wire26071`` output to the leaf buffer input
     - 0.244 ns, slew 0.497 ns
     - 0.074 ns, slew 0.182 ns
   * - ``u_wgt_b1_m1/read_data[26]`` clock pin
     - 4.015 ns
     - 3.165 ns

Once routed, the padded west branch was the latest and the unpadded early
sinks of the north region the earliest (``u_wgt_feeder/flag_skew_q[11]``,
2.672 ns, on the 1,171 um leaf net ``clknet_5_24_0_clkroot_north_net``). The clock ECO can only delay sinks. It
ran one pass (4 chains, 15 buffers), took the skew by its own figures from
1.363 to 0.632 ns and left the latest sink where it was. Only pass 0 is in its
log although that pass added chains, so the ECO of this run still had the loop
that ended after pass 0.

The tile views are not involved in the clock. Their ``clk`` pin is the same
in both builds (0.0768 pF, ``min_clock_tree_path`` 1.172 ns and
``max_clock_tree_path`` 1.219 ns on the rise). The tile pins were estimated
0.3 ns later than in release run 3 only because the tile tree was padded. The
views changed the top's synthesis and placement, and with them the tree that
the builder made in the north region.

.. list-table:: Compute-clock arrivals by branch, slow corner, nominal derates (ns)
   :header-rows: 1

   * - Build and state
     - West
     - North
     - South
     - East
     - Self-test gate
     - Tile registers
     - Skew
   * - top-route-21, clock stage estimate
     - 3.72 to 4.06
     - 3.13 to 4.01
     - 3.60 to 3.94
     - 3.67 to 4.00
     - 3.80 to 3.97
     - 3.75 to 3.76
     - 0.929
   * - top-route-21, routed before the ECO
     - 3.66 to 4.03
     - 2.67 to 3.71
     - 3.41 to 3.71
     - 3.51 to 3.77
     - 3.76 to 3.93
     - 3.58 to 3.66
     - 1.363
   * - top-route-21, routed after the ECO
     - 3.54 to 3.91
     - 3.29 to 3.89
     - 3.42 to 3.73
     - 3.47 to 3.73
     - 3.67 to 3.84
     - 3.55 to 3.61
     - 0.625
   * - release run 3, clock stage estimate
     - 3.24 to 3.62
     - 3.15 to 3.58
     - 3.19 to 3.50
     - 3.35 to 3.63
     - 3.41 to 3.48
     - 3.43 to 3.44
     - 0.485
   * - release run 3, routed before the ECO
     - 3.03 to 3.37
     - 2.84 to 3.21
     - 2.87 to 3.24
     - 3.04 to 3.23
     - 3.24 to 3.29
     - 3.10 to 3.23
     - 0.529
   * - release run 3, routed after the ECO
     - 3.02 to 3.36
     - 2.88 to 3.23
     - 2.88 to 3.26
     - 3.12 to 3.32
     - 3.24 to 3.29
     - 3.18 to 3.28
     - 0.481

SRAM clock pins are counted in their region. Tile registers are the tile's
clock pin plus 1.24 ns, as in the balance. Routed figures before the ECO use
the ECO's own slow extraction, after it the sign-off SPEF (top-route-21) and
the hand-off SPEF of the same database (release run 3), which reproduce the
flat check's 3.287 to 3.912 and 2.877 to 3.358 ns.

Fix
===

Two changes in ``flow/sa_top/clock_balance.tcl``, written up in the
specification's clock tree section:

* The balance reads clock wires at 1.2 ohm/um and 0.165 fF/um. Of the figures
  we tried, this one leaves the least spread of routed less estimated arrival
  over all sinks of the existing trees (standard deviation 46 ps on
  top-route-21 and 34 ps on release run 3, against 122 and 64 ps with the
  platform figure).
* The early-subtree window ends at the latest sink, but at most 0.15 ns above
  the target. Sinks above it are named in the log and left to the clock ECO.

The new figure alone does not remove the north outlier. In the rerun below it
is still 0.48 ns over the target, and on the original tree its routed arrival
is 0.30 ns earlier than the new figure gives, so the window needs its cap as
well.

Rerun
=====

We reran only the clock stage (``do-3_place.sdc do-4_1_cts do-4_cts``, four
threads) on copies of both builds' ``3_6_place_repair_timing.odb``. The
unchanged scripts reproduced top-route-21's log (tile pins at 2.499 to 2.506
ns), and the copy that reports the branch ranges reproduced release run 3's
(2.193 to 2.201 ns). On top-route-21 that copy placed one slow-pin buffer
fewer and ended with the tile pins at 2.589 to 2.599 ns, so its lines quoted
above differ from the plain rerun by up to 0.09 ns. With the fix:

.. code-block:: text

   early subtrees pass 0: window 3.114 to 3.414 ns, 44 sinks above it up to 3.740 ns (u_host/u_wgt_buffer/u_wgt_b1_m1/read_data[26]$_DFFE_PP_/CLK)
   u_tile_r0_c0/clk at 2.018 ns

.. list-table:: Clock stage results, slow corner (ns)
   :header-rows: 1

   * - Build and tree
     - West
     - North
     - Tile registers
     - Skew
     - Latest sink
   * - top-route-21, as built, new figure
     - 3.66 to 3.99
     - 2.83 to 3.75
     - 3.60
     - 1.160
     - 3.994
   * - top-route-21, fixed, new figure
     - 3.11 to 3.41
     - 3.03 to 3.73
     - 3.26
     - 0.698
     - 3.728
   * - top-route-21, fixed, projected routed
     - 3.13 to 3.45
     - 2.95 to 3.43
     - 3.25 to 3.32
     - 0.493
     - 3.447
   * - release run 3, as built, new figure
     - 3.15 to 3.48
     - 3.01 to 3.41
     - 3.27
     - 0.491
     - 3.475
   * - release run 3, fixed, new figure
     - 3.12 to 3.45
     - 3.12 to 3.44
     - 3.27
     - 0.334
     - 3.455
   * - release run 3, fixed, projected routed
     - 3.00 to 3.31
     - 2.94 to 3.28
     - 3.10 to 3.23
     - 0.433
     - 3.376

The projected routed rows are estimates, not routed results. Each is the new
tree's estimate plus, sink by sink, the difference between routed and
estimated arrival measured on the same build's original tree. The tree
builder runs before either change, so both trees have the same leaves. With
the platform figure the fixed top-route-21 tree reads 3.14 to 3.53 ns on the
west branch and 3.42 ns at the tile registers, against 3.72 to 4.06 and 3.75
ns before. The timing repair after the tree ended with setup +0.052 ns and
hold +0.081 ns on top-route-21 (179 hold buffers, 303 before) and +0.082 and
+0.080 ns on release run 3 (196 hold buffers, 303 before).

Routed probe
============

Probe top-route-22 took release run 4's placement (the same as
top-route-21's up to routing) and ran the clock stage with the fix, global
and detailed routing and the ECO's first pass at four threads. The ECO's
clock step, which times every register and macro clock pin of the top on
its own routed extraction at the slow corner, found the tree within its
bounds and added nothing::

    clock ECO pass 0: 6282 sinks, arrivals 3.012 to 3.515 ns, skew 0.503 ns
    clock ECO: 0 chains, 0 buffers

.. list-table:: Release run 4's placement, with and without the fix
   :header-rows: 1

   * - Figure
     - Release run 4
     - top-route-22 (fix)
   * - hold buffers at the clock stage
     - 303
     - 179
   * - global-route overflow
     - 61
     - 63
   * - routed skew before the clock ECO (ECO's figure)
     - 1.363 ns
     - 0.503 ns
   * - clock ECO
     - 3 passes, 9 chains, 25 buffers
     - none needed
   * - worst setup before the ECO's repair (ECO's figure)
     - -1.850 ns, 235 endpoints
     - -1.520 ns, 213 endpoints
   * - slew misses before the ECO, slow
     - 45 pins
     - 36 pins

The probe was stopped in the ECO's first pass to give its threads to the
release run, so it has no sign-off and no flat clock-tree figure.

Not checked
===========

* The fixed tree of top-route-22 was routed, but the probe stopped before
  sign-off, so the flat tree check (which adds the tiles' registers through
  their netlists) was not run on it.
* Only the slow corner was compared. The fast corner, routed hold, and the
  port budgets that follow the built tree were not checked. The smaller hold
  repair at the clock stage may leave more hold buffers to the ECO.
* The wire figure is fitted to two builds of one floorplan. By their layers,
  the routed clock nets longer than 300 um average 0.94 to 1.5 ohm/um, so a
  single figure remains an estimate.
* The north region's long nets come from the tree builder and stay. Splitting
  the north region or limiting its wire length was not tried.
* Release run 3's routed figures were taken on its hand-off SPEF, which
  comes from the same database with the same capacitance scale as sign-off's
  but the platform's via resistances.
* Why the clk input net to ``clktrunk_0`` became 0.08 ns faster across
  top-route-21's ECO was not established. It shifts every sink equally.
