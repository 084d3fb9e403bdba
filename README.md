# Yasawa-SA

Yasawa-SA is a self-repairing INT8 systolic array for the convolution layers of
an Earth-observation satellite's inference engine, built in IHP SG13G2 at
139 MHz (7.2 ns at the slow corner, 1.08 V and 125 C). Sixteen rows and nine
physical columns of multiply-accumulate elements run eight logical columns, so
the array does 128 MACs per cycle. The ninth column is a spare, and self-test
retires a failed column onto it. Activations, weights and partial sums are held
in 20 SRAM macros with SEC-DED protection. Data arrives and leaves on 128-bit
AXI4-Stream ports, and a request/acknowledge register port on its own clock
controls passes, repair and ECC.

The design has two levels: the hardened tile `sa_tile` (8 x 3 elements, six
instances) and the top `sa_top`.

![The routed sa_top of release 1.1](runs/sa_top_routed.png)

The picture shows the routed top of release run 3 (commit a79999a:
top-route-20's placement after the ECO stage's two passes): the activation
macros on the west edge, the weight row on the north edge, the six tiles,
and the two partial-sum rows around their channel on the south edge. It is
made by `make top-routed-picture` from the flow's own image.

## Status

Release 1.1 is commit a79999a (doc/release_notes.rst, runs/release.rst,
release run 3): `make signoff SIGNOFF_FLAGS=--release` from a clean
checkout with an empty build folder printed SIGNOFF PASS for `sa_tile`
(29 checks) and for `sa_top` (31 checks), both with the release bars, and
every own check of `tests/signoff.sh` passed (14 of 14 steps). It is the
latest signed-off release. Release 1.0 (b0568d2) signed off the tile only.
The repository holds no tags, so releases are named by their commits.

Release run 4 tried release 1.2 at commit b5978ff, whose tile views take
every data input at a 0.4 ns edge and hold each tile pin to it (runs/release.rst).
`sa_tile` printed SIGNOFF PASS (29 checks). `sa_top` passed 30 checks and
failed only `record`, so release 1.2 is not signed off: two of its figures
moved from runs/signoff.csv, which was taken on top-route-20 with an
earlier ECO. Setup slack is +0.023 ns against the recorded +0.173 ns (2% of
the period allows 0.144 ns), and the excepted endpoints are 260 against
262, because one antenna diode fewer sits on the reset ports' nets (the
count takes no tolerance). Every other check passed, among them slack in
both modes at every corner, electrical (every tile input pin within its
0.4 ns limit), routing, antenna, drc (main rules) and lvs, and the other
13 steps of `tests/signoff.sh` passed (flat timing +0.023 ns, flat skew
0.616 ns). The run took 4 hours 52 minutes beside probe runs. The record was
then written again from that build in a run of its own, so it now
describes release run 4's layout.

Flow changes after b5978ff, all in the full run top-route-25 (commit
37aa335, runs/README.rst) but not yet in a release run:

- The tile views' setup and hold arcs carry the tile's own 5% on-chip
  variation (97610a2), and the view session extracts the routed tile as
  sign-off does, with the capacitance at 1.12 times nominal at the slow
  corner and 0.88 at the fast one (37aa335). With release run 4's views,
  `make checks-view-vs-flat` finds 7 tile input buses whose view-based
  setup slack is above the flat one by more than 10 ps (up to 0.233 ns on
  `rst_n`) and 10 at the fast corner's hold (up to 0.089 ns); with the
  views of 37aa335, timed on the same layout, none (runs/view_vs_flat.rst).
- The clock balance reads clock wires at a routed figure and caps its
  padding window (fe1c2f8): on release run 4's placement the routed skew
  before the clock ECO fell from 1.363 to 0.503 ns (probe top-route-22,
  runs/top_clock_balance.rst).
- The top's wire estimates are fitted to the extraction, and the
  self-test candidate sits between TopMetal1 pairs (d74f075): on the same
  floorplan, probe top-route-23 had no slew miss before the ECO (45 in
  release run 4), setup -0.110 ns there (-1.850) and 46 global-route
  overflow (61) (runs/wire_rc.rst, runs/top_overflow.rst).
- The hand-off SDC is written as plain SDC from the final database, and
  the hand-off netlists keep the antenna diodes that the SPEF holds
  (4db46d6, doc/integration.rst).
- `make drc-extra-top` runs the kit's extra DRC rules on the top's GDS
  (runs/drc_extra.rst).

Top-route-25 ran `tests/signoff.sh` without the release bars at the pinned
thread counts, on the routed tile of an earlier run of the same tile flow
(only the tile's views were made again), and the top from synthesis. Both
levels printed SIGNOFF PASS (`sa_tile` 29 checks, `sa_top` 31 checks,
`record` compared with release run 4's row and within it) and all 15 own
checks passed. Top: setup +0.140 ns, hold +0.083 ns, recovery +0.931 ns, 320.2 mW,
every tile input pin within 0.4 ns (worst 0.390 ns), flat clock skew
0.451 ns at the slow corner and 0.262 ns at the fast one (insertion
3.387 ns), 44 global-route overflow and no router marker. Its ECO's
routed-slew backstop found no pin in either pass, and its clock ECO added
no chain. The view-vs-flat check on its own layout found no bus more than
10 ps optimistic in either mode at either corner, and the hand-off SDC of
every mode and corner timed within 0.05 ps of sign-off. runs/signoff.csv
was written from its build (b83f2c0). Release 1.2 is the release run of
that commit; it is not signed off until that run passes. Release run 5,
`make signoff SIGNOFF_FLAGS=--release` from a clean checkout of b83f2c0,
was started at 04:35 UTC and was in the top's placement when this README
was written (runs/release.rst).

Open and known limits:

- Margins of release 1.1: setup +0.061 ns and hold +0.034 ns at the top,
  setup +0.064 ns and hold +0.053 ns in the tile (release run 3). Release
  run 4's top had setup +0.023 ns and hold +0.089 ns, top-route-25's
  +0.140 ns and +0.083 ns.
- Release 1.1's tile views assume sharp input edges, while its top drives
  some tile inputs with edges up to 1.35 ns (`col_bypass`) at the slow
  corner. Flat timing passes those paths on its layout, but the views
  alone are optimistic for them. Release run 4's views take a 0.4 ns edge
  and every tile pin met it, yet they still leave out the tile's own
  on-chip variation and read the flow's nominal parasitics (above, both
  fixed after b5978ff; with them no bus is optimistic on release run 4's
  layout, runs/view_vs_flat.rst). Top-route-25 built and signed off a top
  with the fixed views, and its own view-vs-flat check found no optimistic
  bus; no release run has carried them yet.
- Global route of the top ends with overflow: 67 in release run 3, 61 in
  release run 4 (3 in the partial-sum channel, the rest over the tiles of
  column c0), 46 in probe top-route-23, 44 in top-route-25. The cause of the part over the
  tiles is in runs/top_overflow.rst and stays open. Detailed routing and
  the ECO end with no marker, and sign-off's routing, drc and lvs pass.
- Flat clock skew at the slow corner: 0.481 ns in release run 3, 0.616 ns
  in release run 4 (limit 0.7, target about 0.55), 0.451 ns in top-route-25
  with the clock balance fix of fe1c2f8; not yet shown in a release run.
- The ECO's own reports time the flow's SDC, in which `scan_en` is free.
  After top-route-25's second pass they showed eight scan-enable pins of
  self-test registers at up to -0.13 ns (the `scan_en` tree, which
  sign-off holds constant in each mode, so sign-off did not time it); the
  ECO's fanout report also counts antenna diodes. Neither report decides
  sign-off, but both read worse than the layout is.
- The kit's extra DRC rules: the tile's GDS of release run 4 is clean
  with them (862 rules, runs/drc_extra.rst). The top's GDS has not
  finished a run with them (see runs/drc_extra.rst).
- Mutants the benches do not kill: at the top the self-test start inverted
  for the prior check (equivalent: the DECIDE step always writes it before
  it is read) and `candidate_valid_q` never reset (equivalent: a pulse after
  reset can only set vote registers that the next RUN state clears before
  they are read). The uncorrectable count's bit 2, the column-8 west
  difference and the DECIDE case of the unrepairable flag are killed only
  by the fault bench `sa_fault_tb`, an extra bench that counts for coverage
  and mutants but not at a release, where `sa_top_tb` alone still clears the
  bars. The top's release draw also leaves the SRAM model's write term in
  one read path (proved equivalent in an earlier draw, time-out in this
  one).
- The tile's survivors are reachable at the tile's own ports but, by the
  arguments below, not from the top's ports, which are the only ones that
  its bench (`sa_top_tb`) drives. No test was added for them. A directed
  bench run (column maps 1, 4 and 7 with passes between them, self-test
  after those maps, and resets at 40 points of a pass) and 15 runs from
  random start states did not kill them either. That bench was not
  committed.
  - A clock gate's test enable inverted at another gate's SCE (columns 1, 4
    and 7 clocked while retired). A column is switched off only when it is
    retired (`sa_col_map.sv`), and then the bypass selects of the next two
    columns keep every element from reading its activations, its drain
    shift is low and the weight feeder sends it zero flags. Maps change only
    with the array idle, and the first column clock after re-enabling
    overwrites the stale operands while valid is still 0.
  - An element's `ctl_q[0]` (valid) stuck at 1, and `ctl_out[0]` stuck at 1
    as the accumulate condition. The pass sequencer keeps valid high for
    exactly K (at least 32) cycles in a row, so every accumulating step
    follows a valid step, and the extra updates of idle cycles are discarded
    by the next first step. The one case of last without valid, after a
    reset, captures a shadow value that is rewritten at the last step of the
    next pass before its column drains.
  - `ctl_q` never reset (tile and top draws). The earlier reason, that the
    column clocks run in reset, does not hold for the spare column 8, whose
    gate is closed in reset; the shadow rewrite above covers it.
- Coverage excludes two self-test outcomes that no counted bench forces:
  no majority, and the retried check run (stuck-column case 28 forces it).
- At K = 32 with accumulating passes the output engine finds only 9 free
  port-A cycles in 32, so passes can be 54 cycles apart with descriptors
  queued (seen with a 5.3 ns `cfg_clk`).
- Sizes: the tile has 23,315 placed cells against 18,000 planned and the
  top 30,552 cells (buffers and ties aside) against 14,000
  (runs/top_census.rst). The locked size limits (36,000 and 28,000 cells)
  are twice the requirements' estimates.

## Targets and measured results

Figures name the run in `runs/README.rst` and the commit they come from.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| `make signoff` from a clean checkout | both levels SIGNOFF PASS | release 1.1: tile SIGNOFF PASS (29 checks), top SIGNOFF PASS (31 checks), both with the release bars; every own check passes (14 of 14). Release 1.2's attempt: tile SIGNOFF PASS, top SIGNOFF FAIL on `record` alone (setup +0.023 against the recorded +0.173 ns; excepted endpoints 260 against 262). Top-route-25 (37aa335, no release bars): tile and top SIGNOFF PASS (29 and 31 checks), 15 of 15 own checks | release run 3, a79999a; release run 4, b5978ff; top-route-25, 37aa335 | met at 1.1; 1.2 open until its release run |
| Release run's time | about six hours | 4 hours 9 minutes (14,917 s), two probe runs of the top beside it for part of the time (runs/release.rst) | release run 3, a79999a | met |
| Compute clock, tile, slow corner | 7.2 ns | setup slack +0.064 ns, extracted, 5% OCV | release run 3, a79999a (tile-route-2 repeated) | met |
| Hold, tile, fast corner | 50 ps uncertainty | hold slack +0.053 ns | release run 3, a79999a | met |
| Compute clock, top, slow corner | 7.2 ns | setup slack +0.061 ns, `u_host/u_regs/inject_lane[1]` to `g_drain[3].u_drain_column/port_b_data_q[21]` | release run 3, a79999a (top-route-20 with its ECO) | met |
| Hold, recovery and removal, top | no negative slack | all pass in both modes at every corner: worst hold +0.034 ns (fast), recovery +0.603 ns (slow), removal +0.218 ns (shift, fast) | release run 3, a79999a | met |
| Insertion delay, skew over both levels (flat, routed) | 5.1 ns, 0.7 ns; about 0.55 ns asked for release 1.2 | insertion 3.358 ns; skew 0.481 ns at the slow corner, 0.241 ns at the fast corner (release run 2: 1.280 ns). Release run 4: insertion 4.221 ns, skew 0.616 ns at the slow corner and 0.306 ns at the fast one. Top-route-25: insertion 3.387 ns, skew 0.451 ns (slow) and 0.262 ns (fast) | release run 3, a79999a; release run 4, b5978ff; top-route-25, 37aa335, `make checks-clock-tree` | met; 0.55 ns met in top-route-25, open until a release run |
| Register clock-pin slew, typical | 150 ps | top 72 ps, tile 32 ps (signoff clocks check) | release run 3, a79999a | met |
| Port skew | signoff's bars | worst 0.177 ns in function mode (at most 0.5), 0.196 ns in shift mode (at most 1.2) | release run 3, a79999a | met |
| Flat timing across the hierarchy | no negative slack | setup +0.061 ns (func, slow), +17.247 ns (shift, slow), +2.365 ns (func, fast); hold +0.202 ns (slow), +0.034 ns (fast) | release run 3, a79999a, `make checks-flat-timing` | met |
| Top global route | no overflow | 67: 25 in one column of cells beside the candidate cluster, the rest single nets over the tiles west of x = 1,500 um; detailed routing then ends with no marker. Release run 4: 61 (59 over the tiles); probe top-route-23: 46; top-route-25: 44 (Metal5 38), no router marker | top-route-20, aa2ac6b, repeated by release run 3, a79999a; release run 4, b5978ff; top-route-23, d74f075; top-route-25, 37aa335 | overflow open |
| Top detailed route and signoff routing | no violation | 0 router markers after the ECO; signoff routing finds no violation, open or short | release run 3, a79999a | met |
| DRC, main rules | no marker | none at either level (the kit's extra rules are left out at the top's size) | release run 3, a79999a; release run 4, b5978ff | met |
| DRC, the kit's extra rules | no marker | tile: none (862 rules, release run 4's tile GDS); top: no finished run | runs/drc_extra.rst | tile met; top open |
| Hand-off SDC read alone | no reader warning; slacks within a few ps of sign-off | every mode and corner of both levels passes on release run 4's databases with the writer and netlists of 4db46d6: largest difference 0.06 ps (`make views-check`); top-route-25's databases: every mode and corner passes, largest difference 0.05 ps | release run 4's build, 4db46d6; top-route-25, 37aa335 | met after the release commit; open until a release run |
| Tile views against flat timing | view slack at most 10 ps above flat on the worst path into each tile input bus | release run 4's views: 7 buses over at slow setup (up to +0.233 ns), 10 at fast hold (up to +0.089 ns); the views of 97610a2 on the same layout: `rst_n` +0.071 and `col_bypass` +0.016 ns (setup), `rst_n` +0.035 ns (hold); the views of 37aa335 on the same layout (functional mode): none over, worst -0.043 ns (setup) and -0.000 ns (hold); top-route-25, built with those views, on its own layout in both modes: none over, worst -0.042 ns (setup, slow) and -0.000 ns (hold, fast) | release run 4, b5978ff; 97610a2 and 37aa335, `flow/checks/view_vs_flat.sh`; top-route-25, 37aa335, `make checks-view-vs-flat` (runs/view_vs_flat.rst) | met in top-route-25; open until a release run |
| Routed-slew pins that the ECO's backstop buffers | none | release run 4: 43 in the first pass, none in the second; probe top-route-23 (estimates fitted to extraction): no slew miss before the ECO; top-route-25: none in either pass | release run 4, b5978ff; top-route-23, d74f075; top-route-25, 37aa335 | met in top-route-25; open until a release run |
| LVS | match | both levels match, no short | release run 3, a79999a | met |
| Antenna | no violation | none | release run 3, a79999a | met |
| Electrical | Liberty and SDC limits | no slew, capacitance or fanout miss at any corner (worst slew 0.568 ns at an activation macro's address pin, at most 0.595) | release run 3, a79999a | met |
| Partial-sum band, west gap | at most 60% of its tracks | 200 nets on 339 tracks, 59% (`flow/checks/band_census.tcl` on the floorplan) | top-route-9 | met |
| Scan chains | 4 per tile, 16 at the top | top 16 chains of 145 to 1,060 flops with the tiles' segments wired in the RTL; equiv and structure pass | release run 3, a79999a | met |
| Scan shift simulation | every chain flushes | tile and top: every chain flushes, and each failing demonstration fails | release run 3, a79999a, `make tile-scan-flush`, `make top-scan-flush` | met |
| Tile outline | 1.2 taller than wide, 58%; die 520,000 to 540,000 um2 | 654.24 x 786.24 um core (1.20), 59.4%; die 526,956 um2 | release run 3, a79999a | met |
| Channels between tiles | at most 30 um | 29.76 and 26.46 um (`make checks-floorplan` passes) | release run 3, a79999a | met |
| TopMetal2 spacing TM2.bR | 5 um beside wide lines over 50 um | no violation in the top's GDS | release run 3, a79999a, `make checks-tm2` | met |
| Static IR drop | 1.0% per level | tile VDD 0.074%, VSS 0.087%; top VDD 0.152%, VSS 0.138% | release run 3, a79999a | met |
| Power at the workload | reported | top 322.7 mW at the typical corner (each tile 29.3 mW of it) | release run 3, a79999a | reported |
| Sustained throughput | 128 MACs per cycle | 128 (signoff bench and goals) | `sa_top_tb +test=workload`, release run 3, a79999a | met |
| Stuck-column regression | all nine columns | 30 of 30 cases pass, the nine required ones marked | `tests/run_stuck.sh` at 3a639c0 (RTL of release 1.0) and again at efacbf2 | met |
| Coverage, lines and branches | 90% | top 99.5% / 99.3% by `sa_top_tb` alone, which binds at a release, tile 100% / 100% | release run 3, a79999a | met |
| signoff mutants | 85% / 70% | top 93.3% / 80% by `sa_top_tb` alone at the release bars; tile 93.3% / 75% (survivors listed under Status) | release run 3, a79999a | met |
| Four-state reset simulation | no X on control outputs | passes | `tests/xprop/run_xprop.sh`, release run 3, a79999a | met |
| Cells | tile 18,000, top 14,000 | tile 23,315 placed (18,844 buffers and ties aside); top 30,552, buffers and ties aside (sign-off's count) | release run 3, a79999a | over the estimate |

## RTL changes after the freeze

The RTL was frozen at commit 9c36913. It changed since for reasons from
reports, each named in its commit and in runs/README.rst: the selected
self-test signature is registered (c3ac26c, design review B4), the tiles'
scan segments are wired in the RTL and the feeders' skew lines are packed
arrays (c3ac26c, sign-off's equiv and rtl checks), the column map shares one
register (8b46313, the rtl check), and the self-test's broadcast strobes are
registered (3a639c0, the setup misses of top-route-8). After release 1.0 the
self-test's vote reads registered column compares (efacbf2, the setup misses
of the release run, all on the vote). The tile's RTL has not changed since
its placement runs.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | the top-level testbench `sa_top_tb` and the stuck-column bench `sa_stuck_tb` |
| `model/` | the Python reference model, the workload schedule check and the vector generator |
| `tests/` | vectors (`tests/cases/`, generated by `model/gen_cases.py`), unit benches and test scripts |
| `flow/` | the Tcl flow library, per-block setup, floorplan, grid and clock scripts, and the SDC of each mode |
| `designs/`, `signoff/` | design descriptions and signoff configurations of both levels |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the run table and the records of decisive runs |

## Tools

The flow uses the installed OpenROAD, OpenROAD-flow-scripts, Yosys (with
`read_slang`), OpenSTA, KLayout, Verilator and Icarus Verilog, the IHP SG13G2
kit, and the `signoff` command, which is the project's sign-off: a level is
signed off only when `signoff run` prints SIGNOFF PASS for it.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command of every landing (see below) |
| `make signoff` | both levels to GDS, `signoff run` on each, then the project's own checks (`tests/signoff.sh`); `SIGNOFF_FLAGS=--release` applies the release bars |
| `make tile-gds`, `make top-gds` | each level to its GDS |
| `make top-eco` | the scripted post-route timing and electrical ECO on the routed top (`flow/sa_top/eco.tcl`: it adds, resizes and moves cells, so it is not a metal-only ECO), whose results sign-off judges |
| `make views` | the hand-off views of both levels in `build/views` (doc/integration.rst) |
| `make tile-check`, `make top-check` | hold the placed design to its floorplan and scan targets |
| `make checks` | flat timing, flat clock insertion and skew, floorplan figures and TM2.bR on the results |
| `flow/checks/band_census.tcl`, `cell_census.tcl`, `stack_census.tcl` | the census of the nets across the upper partial-sum row, of the cells that the back end adds, and of the cells around the activation stack |
| `make tile-scan-flush`, `make top-scan-flush` | the scan shift simulation of each final netlist |
| `tests/xprop/run_xprop.sh` | the four-state reset simulation of the top in Icarus |
| `python3 model/schedule.py` | check the workload schedule |
| `tests/run_bench.sh` | build and run every run of the top-level testbench and of the fault bench, with assertions |
| `tests/run_stuck.sh` | the stuck-column regression, writing `runs/stuck_column.txt` |

Each own check has a demonstration that must fail: `make tile-check-demo`,
`tile-scan-demo`, `checks-demo`, `tile-scan-flush-demo`,
`top-scan-flush-demo` and `tests/xprop/run_xprop.sh --demo`; the census
scripts' failing inputs are in flow/checks/README.rst.

`make ci` runs the model's tests and schedule check, compares regenerated
vectors with the committed ones, `signoff run --only lock,design,bench` at both
levels, mutants and coverage at both levels, the four-state simulation and its
failing demonstration, the stuck-column regression, the tile through detailed
placement with its floorplan and chain check (and both checks failing on bad
inputs), the top's synthesis, and `signoff run --early` at both levels. It
prints `ci: N passed, M failed`. Its groups run side by side in lanes
within the 15 cores: from a clean clone of commit efacbf2 with an empty
HOME it passed 18 of 18 steps in 8.2 minutes while a 6-thread flow run
shared the machine (7.9 minutes alone at 91c48c5), against 23.0 minutes
run one step after the other.

`make signoff` builds the tile and its views, then runs the tile's
sign-off beside the top's flow, ECO and sign-off, then the views and the
own checks. From a clean checkout of release 1.1 it took 4 hours 9 minutes
(14,917 s, runs/release.rst): 27 minutes for the tile and its views, then
2 hours 57 minutes for the top's flow, both ECO passes and sign-off with the
tile's sign-off (9 minutes) beside them, and 45 minutes for the views and
own checks. The drc decks run without the kit's extra rules, which a
release of this size leaves out and which took 3.6 hours in top-route-3.
`runs/signoff.csv` is written by a run of its own with `--record`, since
the command refuses it at a release.
