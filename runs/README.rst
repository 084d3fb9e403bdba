=====
Runs
=====

The RTL was frozen at commit 9c36913 (the self-test signature multiplexer)
for every run from top-grt-1 to top-route-6. It changed after that for
reasons from reports, each named in its commit: c3ac26c registers the
selected signature (the worst setup path of top-route-6, design review B4),
wires the tiles' scan segments between the scan ports (sign-off's equiv
check) and packs the feeders' skew arrays (sign-off's rtl check); 8b46313
shares one register for col_bypass[1] and take_prev[1] (the rtl check);
3a639c0 registers the self-test's seeding, clear and launch strobes (every
setup miss of top-route-8 after the tree); efacbf2 registers the self-test
vote's column compares (every setup miss of top-route-11 and the release
run). Each row is one run of the flow that
decided something. Slack is at the slow
corner (1.08 V, 125 C) with the functional SDC, ideal clocks and placement
parasitics unless the stage says otherwise. Commits are those of the inputs.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - tile-place-1
     - c13e895
     - sa_tile
     - global placement (3_3)
     - -4.13
     - -1900
     - not run
     - not run
     - not run
     - 20,909 cells, 48.6% before growth
   * - top-place-1
     - bbc698b
     - sa_top
     - detailed placement (3_5)
     - -0.58
     - -4.64
     - not run
     - 12,318 (capped global route)
     - not run
     - 43,277 cells, 74% of the core with macros
   * - tile-place-2
     - c3d336e
     - sa_tile
     - detailed placement (3_5)
     - 0.00 (worst slack +0.65)
     - 0.00
     - not run
     - not run
     - not run
     - 257,311 um2, 50% before scan and tree
   * - top-place-2
     - 30297de
     - sa_top
     - post-placement setup repair (3_6)
     - -0.14 (3_5: -1.37)
     - -0.16
     - not run
     - not run
     - not run
     - partial-sum counts fixed, m_axis_tready behind a skid buffer
   * - top-place-3
     - a85552e
     - sa_top
     - post-placement setup repair (3_6)
     - 0.00 (worst slack +0.07; 3_5: -0.36)
     - 0.00
     - not run
     - 16,614 (capped global route)
     - not run
     - 44,864 cells (693 hold buffers), 74% of the core with macros
   * - tile-route-trial
     - c13e895
     - sa_tile
     - detailed route (5_2), scratch copy
     - not measured
     - not measured
     - +0.03 after the tree (flow's own report)
     - 0
     - 0 router markers
     - 276,747 um2, 54%
   * - tile-route-1
     - 9c36913 with the stages of eb597d1, scan off
     - sa_tile
     - GDS (6_final), no scan yet; whole signoff run
     - 0.00 (worst slack +0.61 flow, +0.44 signoff)
     - 0.00
     - +0.05 (signoff, fast corner)
     - 0
     - 0 router markers; signoff drc, lvs, routing pass
     - 280,230 um2, 54%
   * - top-grt-1
     - 9c36913
     - sa_top
     - capped global route (3 iterations) of 3_6, no scan
     - -0.01 at 3_6
     - not measured
     - not run
     - 12,287 (7,620 with the new tile abstract)
     - not run
     - signature multiplexer in; tiles blocked Metal5
   * - top-place-4
     - working tree after eb597d1
     - sa_top
     - global placement (3_3), failed
     - not reached
     - not reached
     - not run
     - not reached
     - not run
     - GPL-0305: guide regions beside macros diverged; guides dropped
   * - top-grt-2
     - working tree after 671c52e
     - sa_top
     - capped global route of 3_6, with scan
     - -0.01 at 3_6
     - not measured
     - not run
     - GRT-0229 crash: scan_en held by case analysis was never buffered (6,358 loads)
     - not run
     - chains 179,406 um after 2-opt
   * - tile-route-2
     - 89b35fb
     - sa_tile
     - GDS with scan; whole signoff run: SIGNOFF PASS
     - 0.00 (worst slack +0.064 signoff)
     - 0.00
     - +0.053 (signoff, fast corner)
     - 0
     - 0 router markers; signoff drc, lvs, routing pass
     - 305,521 um2, 59.4%
   * - top-route-1
     - de1df0e (global route), 3341678 (tree)
     - sa_top
     - global route kept (5_1); stopped in its antenna repair after 70 minutes
     - not measured after the tree's repair
     - not measured
     - not measured (1,025 hold buffers at the tree)
     - 6,111 after 10 iterations (kept)
     - not reached
     - flat clock: 4.48 ns insertion, 1.29 ns skew (slow, 4_cts)
   * - top-route-2
     - bf0fba9
     - sa_top
     - global route kept (6,164 overflow); antenna repair and detailed routing running at the stop
     - not measured
     - not measured
     - 878 hold buffers at the tree
     - 6,164 after 10 iterations (kept)
     - not reached
     - flat clock: slow 4.01 ns insertion, 0.47 ns skew; fast 2.31 ns, 0.49 ns
   * - top-route-3
     - c5ac236
     - sa_top
     - GDS (6_final); whole signoff run (see top_route.rst)
     - -4.79 (signoff, func, slow); flat -4.792
     - -163.8 over 261 endpoints (signoff)
     - -0.227 (signoff, func, macro address pins)
     - 2,485 after 10 iterations (kept)
     - 4,966 router markers (4,436 Metal4 shorts); signoff routing, drc and lvs fail
     - 49,996 standard cells, 33.6% of the core outside the macros
   * - top-grt-3 (probe)
     - working tree after c5ac236
     - sa_top
     - global route (10 iterations) after moving drain cells to their macro's side
     - not measured
     - not measured
     - not measured
     - 4,462 (2,485 without the move); dropped
     - not run
     - nets across the upper row 400 before, 533 after
   * - top-grt-4 (probe)
     - working tree after c5ac236
     - sa_top
     - capped global route of top-route-3's 3_5 with 233 gap feedthrough buffers
     - not measured
     - not measured
     - not measured
     - 5,885 against 5,883 (3 iterations), 1,020 against 956 (15); dropped
     - not run
     -
   * - top-grt-5 (probe)
     - working tree after c5ac236
     - sa_top
     - capped global route of top-route-3's 3_3 with 850 drain cells moved to the nearest gap
     - not measured
     - not measured
     - not measured
     - 1,706 against 895 (15 iterations); dropped
     - not run
     -
   * - top-route-4
     - c5ac236, 40 global-routing iterations
     - sa_top
     - global route (5_1) of top-route-3's tree database
     - not measured
     - not measured
     - not measured
     - 2,301 after 40 iterations (2,760 at 10, 1,942 at 20, 2,278 at 30)
     - not run
     -
   * - top-route-5
     - 89d32fe
     - sa_top
     - GDS (6_final), with repair after global routing; partial signoff run
     - -1.42 after the repair at global routing (global-route parasitics)
     - -12.3
     - -0.005 after the repair at global routing
     - 3,891 after 20 iterations (kept)
     - 3,115 after 10 iterations; the antenna round (183 nets) rerouted to 10,040, then 6,284
     - 188 repair buffers and 30 resized cells at global routing
   * - top-route-6
     - 682c0c9
     - sa_top
     - GDS (6_final), from synthesis with the functional SDC of e0d1672; partial signoff run
     - -0.79 after the repair at global routing; -1.24 in the flow's final report
     - -3.9 after the repair at global routing
     - +0.005 after the repair at global routing; -0.139 in the flow's final report
     - 2,226 after 10 iterations (kept)
     - 2,141 router markers (1,874 Metal4 shorts), 2,063 of them in the partial-sum band; no antenna round
     - 50,228 standard cells, 33.9% of the core outside the macros
   * - fpA (probe)
     - 9140627
     - sa_top
     - global route of the detailed placement, before the tree, on
       top-route-6's netlist: revised band at 143 um gaps
     - not measured
     - not measured
     - not measured
     - 2 after 10 iterations (Metal3 1, Metal5 1, beside the activation stack)
     - not run
     - 2,980 channel cells north of the upper row
   * - fpB (probe)
     - 9140627
     - sa_top
     - global placement with the channel fenced: diverged (GPL-0305)
     - not measured
     - not measured
     - not measured
     - not run
     - not run
     -
   * - top-route-7
     - 6d42478
     - sa_top
     - tree (4_1), stopped in the tree's repair
     - -1.093 in the tree's repair (self-test MISR of column 8)
     - -12.5 (placement, ideal clocks: -216 with 40-cell rebuffer chains)
     - not measured
     - not run
     - not run
     - tie cells 9,563 to 3,805
   * - top-route-8
     - 0edeeb9
     - sa_top
     - GDS (6_final), from placement
     - -1.052 in the tree's repair; -0.74 in the flow's final report
     - -10.8 in the tree's repair
     - +0.080 after the tree's repair
     - 1,597 after 10 iterations, beside the top activation pair
     - 1,889 router markers, all beside the top activation pair
     - 622 and 780 hold buffers after placement and the tree
   * - top-route-9
     - 201b9ca
     - sa_top
     - GDS (6_final), from synthesis; partial signoff run
     - +0.058 after the tree's repair; -1.244 in signoff (56 endpoints)
     - -17.4 in signoff
     - passes in signoff at every corner
     - 880 after 10 iterations, beside the top activation pair
     - 1,236 router markers (881 beside the top activation pair, 355 at the east end of the upper row)
     - 601 and 471 hold buffers after placement and the tree
   * - top-route-9 ECO
     - 867afe1
     - sa_top
     - ECO stage and GDS; whole signoff run with --record (SIGNOFF FAIL, 23 passed)
     - -1.819 (15 endpoints)
     - -6.7
     - passes in both modes at every corner; shift removal -0.040
     - not run
     - 1,085 router markers; signoff routing 1,176 rule violations and 84 shorts; drc 38 markers; lvs 1 short
     - 44,260 standard cells; 13 antenna nets
   * - top-route-10
     - 486a69d
     - sa_top
     - GDS (6_final), from placement
     - -0.75 in the flow's final report
     - -5.9 in the flow's final report
     - not measured
     - 637 after 10 iterations, beside the top activation pair
     - 803 router markers, all beside the top activation pair
     - 112 self-test gates pulled into the channel
   * - top-route-11
     - 937f9d2 to a4df2ad
     - sa_top
     - GDS (6_final), from synthesis; the soft blockage above the activation stack
     - -1.40 in the flow's final report (the self-test's vote)
     - -15.6 in the flow's final report
     - not measured
     - 2 after 10 iterations
     - 0 router markers
     - 0 stream-input cells over the stack (2,516 in top-route-9)
   * - top-route-11 ECO
     - b0568d2
     - sa_top
     - ECO stage and GDS; whole signoff run, then drc and lvs on their own
     - -0.914 (12 endpoints, all the vote)
     - -8.8
     - passes in both modes at every corner; recovery -0.024
     - not run
     - signoff routing, drc and lvs pass
     - 2 antenna nets; 72 slew misses at the slow corner
   * - top-route-12
     - aaf6e68 with the vote's registers pulled into the channel
     - sa_top
     - global route (5_1), stopped
     - not measured
     - not measured
     - not measured
     - 594 over the upper row's west half
     - not run
     - change not kept
   * - release 1.0
     - b0568d2
     - both
     - make signoff SIGNOFF_FLAGS=--release from a clean checkout; the top repeated top-route-11 and its ECO
     - tile +0.064; top -0.914 (12 endpoints, the vote)
     - top -8.8
     - tile +0.053; top passes in both modes at every corner, recovery -0.024
     - 2
     - 0 router markers; signoff routing, drc and lvs clean
     - tile SIGNOFF PASS (29); top SIGNOFF FAIL (22 passed); 2 h 34 min
   * - top-route-13
     - efacbf2
     - sa_top
     - placement repair (3_6), stopped
     - -0.245 after placement repair (u_selftest/equal_q, the new compares north of the row)
     - -0.3
     - not run
     - not run
     - not run
     - compare registers all north of the upper row
   * - top-route-14
     - 277c6ac
     - sa_top
     - final report (6_report), from placement
     - -0.159 after placement repair; +0.068 after the tree's repair; -2.34 in the flow's final report (a column signature to u_selftest/equal_q[6])
     - -6.1 in the flow's final report
     - not measured
     - 258, over the upper row west of x = 1,400 um
     - 350 router markers, over the upper row between x = 1,000 and 1,400 um
     - 1,345 cells and 139 loose self-test gates pulled
   * - top-route-15
     - 277c6ac with each compare at its column's MISR
     - sa_top
     - placement repair (3_6), stopped
     - -1.390 after placement repair (u_selftest/equal_q[7])
     - -8.6
     - not run
     - not run
     - not run
     - change not kept
   * - top-route-16
     - 52e2c95 without the signature read's cluster
     - sa_top
     - detailed route (5_2), stopped in its first iteration
     - +0.007 after placement repair; +0.053 after the tree's; +0.038 after global route's
     - 0.0 after each repair
     - recovery +0.250 at global route
     - 220: 161 over a macro and the tiles (the signature read north of the row), 72 round the candidate
     - 16,364 markers after the first iteration
     - west gap 514 nets on 339 tracks (band census after the tree)
   * - top-route-17
     - 52e2c95 without the shared gates' step
     - sa_top
     - see runs/top_vote.rst
     - +0.045 after placement repair; +0.054 after the tree's
     - 0.0 after each repair
     - not measured
     - 21, round the clusters
     - see runs/top_vote.rst
     - west gap 348 nets (103%) after placement
   * - top-route-18
     - 52e2c95
     - sa_top
     - ECO stage and GDS from placement; sign-off (not at the release bars) and the own checks
     - +0.010 after placement repair; +0.071 after the tree's; -0.61 in the flow's final report; -0.423 at sign-off after the ECO (8 endpoints, u_selftest/st_busy to u_col_map)
     - -1.87 at sign-off
     - +0.047 at sign-off; recovery and removal pass
     - 23, one column of cells at x = 2,016 um
     - 0 router markers; signoff routing, drc and lvs pass
     - SIGNOFF FAIL, 24 passed; open: slack, electrical (1 slew, 2 capacitance), antenna (1 net)
   * - top-route-18 ECO at corner capacitance
     - a919cba on top-route-18's routed database
     - sa_top
     - ECO stage only
     - ECO's own figures at 1.12 times nominal capacitance: -1.160 before, -0.760 after (6 endpoints, all u_col_map)
     - not measured
     - met at both corners (ECO's figures)
     - not run
     - 0 antenna nets after three rounds; 0 slew and 0 capacitance pins
     - not through sign-off
   * - top-route-19
     - fb2b0e6
     - sa_top
     - detailed route (5_2), stopped
     - +0.030 after placement repair
     - 0.0
     - not measured
     - 583, horizontal, in the channel between x = 1,300 and 1,600 um
     - not run
     - change reverted at 3b3b083
   * - release run 2
     - a919cba
     - both
     - make signoff SIGNOFF_FLAGS=--release from a clean checkout; the top repeated top-route-18 and its ECO at corner capacitance
     - tile +0.064; top -0.756 (6 endpoints, u_col_map)
     - top -2.1
     - tile +0.053; top +0.034, recovery +0.213, removal pass
     - 23
     - 0 router markers; signoff routing, drc, lvs, antenna and electrical clean
     - tile SIGNOFF PASS (29); top SIGNOFF FAIL (27 passed)
   * - top-route-20
     - aa2ac6b
     - sa_top
     - GDS from synthesis; ECO stopped by a router crash at 8 threads and run again at 6
     - +0.014 after placement repair; +0.058 after the tree's; -0.89 in the flow's final report (the candidate's select); ECO's figures before repair at corner capacitance -1.460 (69 endpoints, none in u_col_map)
     - -4.79 in the flow's final report
     - not measured
     - 67: 25 beside the candidate cluster, the rest single nets over the tiles west of x = 1,500 um
     - 0 router markers
     - column map at (1,020, 1,448) um
   * - top-route-20 ECO, antenna rounds through the ECO's route
     - uncommitted state before eb1874f (its clock step and antenna rounds, three rounds, marked nets only, footprints fixed, margins 0.15 and 0.08) on top-route-20's routed database
     - sa_top
     - ECO stage only
     - ECO's own figures at corner capacitance: -1.460 before, -0.430 after (16 endpoints, the candidate's path)
     - not measured
     - fast -0.020 after (2 activation macro data pins)
     - not run
     - no crash; 29, 13, 5, 1 nets over the antenna ratio; 6 markers left (two nets shorted to a rail's via stack)
     - not through sign-off
   * - top-route-20 ECO at eb1874f
     - eb1874f on top-route-20's routed database
     - sa_top
     - ECO stage only (footprints free, setup margin 0.3, hold 0.12, marker neighbourhoods)
     - -0.37 after on the candidate's path (-0.84 on scan-enable paths to a MISR, which sign-off does not time at 7.2 ns)
     - not measured
     - met at both corners (ECO's figures)
     - not run
     - 3 nets over the antenna ratio and 6 markers after five rounds (the same via stack)
     - not through sign-off; leads to a65e870
   * - top-route-20 ECO, two passes
     - first pass a65e870, second pass c843963, on top-route-20's routed database
     - sa_top
     - ECO stage, then signoff run --record (not a release run)
     - +0.174 (scan_q[1] to candidate_q[19])
     - 0.0
     - +0.070 (fast); recovery +0.354, removal +0.193
     - 67 (the base route's)
     - 0 router markers; signoff routing, drc, lvs, antenna and electrical clean; flat clock skew 0.481 (slow)
     - SIGNOFF FAIL, 28 passed; failed: slack (only on its stale pending row, removed) and levels (tile report from an earlier commit); flat timing -0.322 (recovery into u_tile_r1_c1)
   * - release run 3
     - a79999a
     - both
     - make signoff SIGNOFF_FLAGS=--release from a clean checkout; the top repeated top-route-20 to its routed database, then the ECO's two passes of a79999a
     - tile +0.064; top +0.061 (sign-off and flat timing)
     - 0
     - tile +0.053; top +0.034 (fast), recovery +0.603, removal +0.218
     - 67 (the base route's)
     - 0 router markers; signoff routing, drc, lvs, antenna and electrical clean; flat clock skew 0.481 (slow)
     - tile SIGNOFF PASS (29); top SIGNOFF PASS (31); own checks 14 of 14 (release 1.1)
   * - top-route-21 (probe)
     - a79999a with tile views that take a 0.4 ns input edge and carry it as each data pin's max_transition (not committed)
     - sa_top
     - make signoff-top (flow, both ECO passes, sign-off), 8 threads, beside release run 3
     - routed -1.17 (before the ECO); sign-off and flat timing +0.101 after it
     - -62.5 before the ECO
     - flat +0.263 (slow), +0.084 (fast)
     - 61
     - every tile input within 0.4 ns; flat clock skew 0.625 (slow)
     - SIGNOFF FAIL, 27 passed: electrical (1 activation-macro address pin, 0.661 ns against 0.595); lvs and levels on the missing tile sign-off of that checkout; record on power (no tile power without it) and excepted endpoints (260 against 262)
   * - release run 4
     - b5978ff
     - both
     - make signoff SIGNOFF_FLAGS=--release from a clean checkout; tile views at a 0.4 ns input edge; the top gave top-route-21's clock stage and global route (61 overflow), then both ECO passes of b5978ff (43 routed-slew buffers in the first, none in the second)
     - tile +0.064; top +0.023 (sign-off and flat timing)
     - 0
     - tile +0.053; top +0.089 (shift, fast), recovery +0.747, removal +0.146
     - 61 (the base route's)
     - 0 router markers; signoff routing, drc, lvs, antenna and electrical clean; flat clock skew 0.616 (slow)
     - tile SIGNOFF PASS (29); top SIGNOFF FAIL, 30 passed, failed: record (setup 0.023 against 0.173, excepted endpoints 260 against 262)
   * - top-route-22 (probe)
     - b5978ff's placement (release run 4) with the clock balance of fe1c2f8
     - sa_top
     - clock stage, routing and the ECO's first figures at 4 threads; stopped in the ECO
     - -1.520 before the ECO (its pessimistic figure)
     - not measured
     - 179 hold buffers at the tree (303)
     - 63
     - 0 router markers; routed skew before the clock ECO 0.503 (ECO's figure), no chain needed
     - no sign-off
   * - top-route-23 (probe)
     - b5978ff's floorplan (release run 4) with the flow of d74f075 (wire estimates fitted to extraction, clock balance, candidate between TopMetal1 pairs)
     - sa_top
     - placement, clock stage, routing and the ECO's first figures at 4 threads; stopped in the ECO
     - -0.110 before the ECO, 3 endpoints (release run 4: -1.850, 235)
     - not measured
     - 43 hold endpoints repaired after global route (142)
     - 46
     - 0 router markers; no slew miss before the ECO (45); skew before the clock ECO 0.569 (ECO's figure), no chain needed
     - no sign-off
   * - top-route-24 (full run, stopped)
     - d74f075
     - both
     - make signoff without the release bars from a clean checkout, at the pinned thread counts, at low priority after release run 4; tile signed off; the session's stop ended the top's ECO, which was begun again from the routed base and then stopped for top-route-25, whose tile views differ
     - -0.390 before the ECO, 11 endpoints (its pessimistic figure)
     - not measured
     - no hold miss before the ECO
     - 17
     - 0 router markers; 1 slew miss before the ECO; skew before the clock ECO 0.751, after its 2 chains 0.526 (ECO's figures)
     - tile SIGNOFF PASS; top not signed off
   * - top-route-25 (full run)
     - 37aa335 (tile views extracted as sign-off extracts)
     - both
     - tests/signoff.sh without the release bars, at the pinned thread counts, on top-route-24's routed tile (the tile's flow is unchanged, so only its views were made again); the top from synthesis through both ECO passes (no routed-slew pin before either; the clock ECO added no chain, skew 0.445 ns by its figure; the first pass's repair added 200 buffers on 551 nets and 33 hold buffers, the second 90 buffers on 378 nets and resized 13 cells), sign-off and the own checks
     - tile +0.064; top +0.140 (sign-off and flat timing)
     - 0
     - tile +0.053; top +0.083 (func, fast), recovery +0.931, removal +0.146
     - 44 (the base route's; Metal5 38)
     - 0 router markers; signoff routing, drc (main rules), lvs, antenna and electrical clean (worst tile pin slew 0.390, at most 0.4); flat clock skew 0.451 (slow) and 0.262 (fast), insertion 3.387; view-vs-flat: no bus over 10 ps in either mode at either corner
     - tile SIGNOFF PASS (29, without the release bars); top SIGNOFF PASS (31, its record check against release run 4's row); 18 of 18 steps of tests/signoff.sh (15 own checks) in 16,622 s; its --record runs wrote runs/signoff.csv (b83f2c0)
   * - release run 5
     - b83f2c0
     - both
     - make signoff SIGNOFF_FLAGS=--release from a clean checkout with an empty build folder, started 04:35 UTC; tile views 2,950 s and tile sign-off 863 s; the top repeated top-route-25 through global route (44 overflow); a stop of the machine ended it in the top's detailed routing
     - tile +0.064
     - 0
     - tile +0.053
     - 44 (the base route's)
     - not reached
     - tile SIGNOFF PASS (29, release bars); top no verdict
   * - release run 6
     - 45a33d4
     - both
     - make signoff SIGNOFF_FLAGS=--release from a clean checkout with an empty build folder at the pinned thread counts; the top repeated top-route-25 exactly (the same clock-stage database byte for byte, the same global route, the same ECO logs, the same GDS with its dates set aside)
     - tile +0.064; top +0.140 (sign-off and flat timing)
     - 0
     - tile +0.053; top +0.083 (func, fast), recovery +0.931, removal +0.146
     - 44 (the base route's; Metal5 38)
     - 0 router markers; signoff routing, drc (main rules), lvs, antenna and electrical clean (worst tile pin slew 0.390, at most 0.4); flat clock skew 0.451 (slow) and 0.262 (fast), insertion 3.387; view-vs-flat: no bus over 10 ps
     - tile SIGNOFF PASS (29, release bars); top SIGNOFF PASS (31, release bars, record equal to its row); 18 of 18 steps of tests/signoff.sh in 21,091 s; release 1.2

   * - top-route-26 (probe)
     - after e8840e5 (global routing up to an empty TopMetal1, detailed routing at Metal5)
     - sa_top
     - from top-route-25's clock-stage database (release 1.2's), at the pinned thread counts: global route, detailed route, both ECO passes and sign-off without the release bars; five own checks passed before a stop of the machine ended the others
     - top +0.021 (sign-off, slow)
     - 0
     - top +0.082 (func, fast), recovery +0.872, removal +0.166
     - 8 (Metal3 7, Metal5 1), all at x = 1,785.6 um in the partial-sum channel
     - 0 router markers; signoff routing, drc (main rules), lvs, antenna and electrical clean
     - top SIGNOFF PASS (31, record within bounds); tile SIGNOFF PASS (29)
   * - top-route-27 (probe)
     - deabee3 (antenna diodes out of the ECO's repair)
     - sa_top
     - top-route-26's first ECO pass, then the second pass, final report and GDS, and sign-off's timing checks; the full sign-off was stopped for top-route-28
     - top +0.245 (sign-off, slow)
     - 0
     - top +0.082 (func, fast)
     - 8 (top-route-26's)
     - not checked
     - timing checks pass; 230 diodes out of 26 nets, 29 repair buffers (88 in top-route-26), 8 nets still split (runs/eco_diodes.rst)
   * - top-route-28 (probe)
     - fd2a028 (the ECO reads fanout lines with a blank slack)
     - sa_top
     - top-route-26's first ECO pass, then the second pass, final report and GDS, sign-off without the release bars and ``tests/signoff.sh --checks`` on its results
     - top +0.250 (sign-off and flat timing)
     - 0
     - top +0.081 (func, fast), recovery +0.848, removal +0.164
     - 8 (top-route-26's)
     - 0 router markers; signoff routing, drc (main rules), lvs, antenna and electrical clean; flat clock skew 0.428 (slow) and 0.245 (fast), insertion 3.403; view-vs-flat: no bus over 10 ps
     - top SIGNOFF PASS (31, record within bounds); 15 of 15 own checks pass; 252 diodes out of 34 nets, 18 repair buffers (runs/eco_diodes.rst)
   * - top-route-29 (probe)
     - 9011a43
     - sa_top
     - ``make signoff-top`` in a copy of top-route-26's build folder: both ECO passes from top-route-26's routed database, the final report and GDS, and sign-off without the release bars
     - top +0.250 (sign-off, slow)
     - 0
     - top +0.081 (func, fast)
     - 8 (top-route-26's)
     - first pass byte-identical to top-route-26's, second pass to top-route-28's (GDS the same, dates aside)
     - top SIGNOFF PASS (31, record within bounds), every figure equal to top-route-28's
   * - release run 7
     - 38cd2de
     - both
     - make signoff SIGNOFF_FLAGS=--release from a clean clone with an empty build folder at the pinned thread counts; the top repeated top-route-26 up to routing and top-route-28 after it
     - tile +0.064; top +0.250 (sign-off and flat timing)
     - 0
     - tile +0.053; top +0.081 (func, fast), recovery +0.848, removal +0.164
     - 8 (Metal3 7, Metal5 1), all at x = 1,785.6 um in the partial-sum channel
     - 0 router markers; signoff routing, drc (main rules), lvs, antenna and electrical clean (worst tile pin slew 0.390, at most 0.4); flat clock skew 0.428 (slow) and 0.245 (fast), insertion 3.403; view-vs-flat: no bus over 10 ps
     - tile SIGNOFF PASS (28, release bars, lock not applicable; a lock-only run passed); top SIGNOFF PASS (31, release bars, record within release 1.2's rows); 18 of 18 steps of tests/signoff.sh in 17,365 s; its record run rewrote the top's rows of runs/signoff.csv; release 1.3
   * - top-route-30 (probe)
     - after 38cd2de (the signature read 76 um west, between two TopMetal1 pairs)
     - sa_top
     - from release run 7's floorplan, at 4 threads: placement, clock tree and global route
     - +0.10 (flow's report after the repair at global route)
     - 0.00
     - not read
     - 5 (Metal3 3, Metal5 2): four at the candidate's west edge, two at x = 741.6 um
     - not routed
     - dropped (runs/top_overflow.rst)
   * - top-route-31 (probe)
     - after 38cd2de (Metal3 global-route adjustment 0.45)
     - sa_top
     - from release run 7's clock-stage database, at 4 threads: global route
     - +0.11 (flow's report after the repair at global route)
     - 0.00
     - not read
     - 10 (Metal3 5, Metal5 5), all at x = 1,785.6 um
     - not routed
     - dropped (runs/top_overflow.rst)
   * - top-route-32 (stopped)
     - after b5785b5 (a first version of 36d9b3d's SRAM diodes)
     - both
     - tile to its views at 6 threads; the top from synthesis to global route at 8 threads, stopped in detailed routing when the diode scripts were restructured
     - +0.06 (flow's report after the repair at global route)
     - 0.00
     - not read
     - 14 (Metal3 3, Metal4 4, Metal5 7): ten at x = 1,785.6 to 1,800 um, four inside g_drain[4]'s partial-sum macro pin strip, two at x = 741.6 and 756 um
     - not routed
     - 5,080 diodes beside SRAM inputs, 708 beside gates that SRAMs drive, 821 beside gates that tiles drive; 3 SRAM pins left without a diode on their net by the repair at global route; the tile's GDS passes ``make checks-antenna-tile`` (runs/antenna.rst)
   * - release run 8 (stopped)
     - 36d9b3d
     - both
     - make signoff SIGNOFF_FLAGS=--release from a clean clone with an empty build folder at the pinned thread counts, stopped in the first ECO pass
     - tile +0.064
     - 0
     - tile +0.053
     - 14, as top-route-32
     - base route 6 shorts to VDD on Metal4 inside g_drain[4]'s partial-sum macro pin strip (two self-test nets), kept through four ECO rounds
     - tile-views and tile SIGNOFF PASS (29, release bars, lock compared, every figure equal to release run 7's); not a release (runs/antenna.rst)
   * - top-route-33 (stopped)
     - aaab33e
     - sa_top
     - in release run 8's build folder: global route, detailed route and the first ECO pass, stopped in it
     - not read
     - not read
     - not read
     - 14, the global route unchanged
     - the same six shorts after the base route and through four ECO rounds
     - dropped (runs/antenna.rst)
   * - top-route-34
     - 7faad46
     - sa_top
     - both ECO passes from top-route-33's routed database, the final report and GDS, sign-off with the release bars and a record run, in release run 8's build folder
     - +0.223 (sign-off, slow)
     - 0
     - +0.078 (fast)
     - 14 (top-route-33's)
     - the first pass kept the six shorts through its five rounds; the second pass routed 66 changed nets and ended with no marker; signoff routing finds no short or open. ``make checks-antenna-top``: 3 nets over the limit (201.3, 201.3 and 203.1 on Metal3), none of them into an SRAM
     - top SIGNOFF FAIL with the release bars: 29 passed; clocks (four register clock pins at 241.8 ps at the typical corner, at most 150) and record (cell area 4.2% over release 1.3's) failed; a record run of its own failed clocks alike; 16 of 17 own-check steps of ``tests/signoff.sh --checks`` passed, antenna-top failed; main's layout
   * - top-route-35 (stopped)
     - 6fda73e (an ECO buffer at the far end of each clock leaf with register clock pins over 0.2 ns at the slow corner)
     - sa_top
     - both ECO passes from top-route-33's routed database in a copy of its build folder
     - not read
     - not read
     - not read
     - 14 (top-route-33's)
     - one leaf net given a buf_8; the first pass's first marker round stayed at 80% of its fourth detailed-route iteration for over 15 minutes
     - stopped; the step was taken out of main again (runs/antenna.rst)
   * - top-route-36
     - 0284308 (far clock leaf buffers moved among their registers; the ECO's antenna repair and rounds against cumulative limits 10% below the technology's)
     - sa_top
     - clock tree, routing, both ECO passes, GDS and sign-off, from top-route-34's placement (same content stamps), in a working build folder whose tile stages carried the same stamps as release run 8's
     - +0.233 (sign-off, slow)
     - 0
     - +0.085 (fast)
     - 9 (Metal3 4, Metal4 2, Metal5 3)
     - base route: 3 shorts to VSS on Metal4 (one self-test net in ``g_drain[4]``'s pin strip); first ECO pass: 639 diodes at its repair (332 nets within 10% of the limit or over it), rounds at 26, 7, 6, 6 and 2 nets, ended with 6 markers; second pass: 76 nets routed, no marker, no net over the lowered limits. ``make checks-antenna-top``: no marker (1,152 s)
     - top SIGNOFF PASS in its record run (30 checks, without the release bars; runs/signoff.csv rewritten), after the tile's SIGNOFF PASS (29 checks) in the same folder; a first top run before the tile's sign-off failed levels and lvs (no tile run had judged the tile GDS) and left the tiles out of power (145.2 mW), and its record rows were not kept; register clock-pin slew 83.0 ps; main's layout

Records:

* ``tile_place.rst``: the tile through placement, and the column-control budget.
* ``top_place.rst``: the top through placement with the tile's views.
* ``tile_route.rst``: the tile from placement to sign-off.
* ``top_route.rst``: the top's first full pass, its clock tree, global route and the
  first routed top (top-route-3) with its sign-off.
* ``top_congestion.rst``: the top's global-route supply, the tile abstract and
  the scan enable's buffering.
* ``top_census.rst``: the census of the nets across the upper partial-sum row
  and of the cells that the back end adds.
* ``top_band.rst``: the revised partial-sum band, its probes and the runs
  from top-route-7 to top-route-10.
* ``top_stack.rst``: the activation stack's census, the soft blockage above
  it (top-route-11), and the self-test vote's runs top-route-12 to -15.
* ``top_vote.rst``: the self-test's vote and signature clusters in the
  channel, top-route-16 onwards.
* ``release.rst``: the release runs (release 1.0's, release run 2, the
  stopped ones, release run 3 of release 1.1, release run 4 at b5978ff
  and release run 6 of release 1.2), their steps, times and verdicts.
* ``view_vs_flat.rst``: the tile views against flat timing at every tile
  input bus, and the views' on-chip variation.
* ``top_clock_balance.rst``: the late west branch of top-route-21 and the
  clock balance's fix (top-route-22).
* ``wire_rc.rst``: the wire estimates against extraction, and probe
  top-route-23.
* ``top_overflow.rst``: the top's global-route overflow, its groups and
  causes.
* ``drc_extra.rst``: the kit's extra DRC rules on each level's GDS.
* ``eco_diodes.rst``: antenna diodes in the ECO's fanout repair, the cause
  of top-route-26's setup margin, and probes top-route-27 to -29.
* ``antenna.rst``: antenna ratios on the GDS with the macros' own wires and
  gates, the diodes beside the SRAMs' inputs and the runs that judged them
  (top-route-32 to -34, release run 8).
* ``sa_top_routed.png``: the routed top of release run 6 (release 1.2),
  scaled from the flow's own image of the ECO's second pass; it is the same
  layout as top-route-25's.
* ``sa_top_route36.png``: the routed top of top-route-36 (main's
  layout), scaled from the flow's own image of the ECO's second pass by the
  command of ``make top-routed-picture``, written under its own name so that
  release 1.3's picture stays.
* ``stuck_column.txt``: the stuck-column regression's table, written by
  ``tests/run_stuck.sh``.
