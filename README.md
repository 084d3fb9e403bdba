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

![The routed sa_top of top-route-20 after its two ECO passes](runs/sa_top_routed.png)

The picture shows the routed top of top-route-20 after its two ECO passes
(commit aa2ac6b's layout; ECO first pass at a65e870, second pass at
c843963): the activation macros on the west edge, the weight row on the
north edge, the six tiles, and the two partial-sum rows around their
channel on the south edge. The picture is made by `make top-routed-picture`
from the flow's own image.

## Status

Release 1.0 is commit b0568d2, tagged `release-1.0` (doc/release_notes.rst,
runs/release.rst): `sa_tile` SIGNOFF PASS with the release bars, `sa_top`
SIGNOFF FAIL. No release run of the current flow has finished yet.

The top's current layout is top-route-20 (aa2ac6b, the column map placed
beside its sources) with the ECO stage of c843963 (runs/top_vote.rst): a
skew step on routed parasitics, repair with pessimistic estimates for the
nets that it touches, antenna and marker rounds through its own route, and
a second pass on the first pass's extraction. Its sign-off, `signoff run
signoff/sa_top.toml --record` on that layout (not a release run; the
pass-1 database came from a65e870, whose first pass differs from
c843963's only in rounds that route marked nets, see the run record):

- slack, electrical, antenna, routing, drc, lvs, clocks, structure, equiv,
  rtl, crossings, power, ir, bench, gatesim, coverage and mutants pass:
  setup (+0.174 ns), hold, recovery and removal at every corner in both
  modes, with no violation of slew, capacitance or fanout; drc without the
  kit's extra rules, which are left out at this size.
- The slack check failed only because signoff/pending still named it; the
  row is removed.
- levels fails in that checkout because its tile report comes from an
  earlier commit's run of the same tile; a release run rebuilds it (the
  stopped release run of c843963 signed the tile off with the release
  bars).
- The run wrote the top's figures to runs/signoff.csv (`--record`).

The own checks on that layout: the flat clock tree passes (skew 0.481 ns
at the slow corner, 0.238 ns at the fast one, insertion 3.362 ns), and flat
timing fails on recovery into one tile (below).

Release run 2 (a919cba, runs/release.rst) is the last complete
`make signoff SIGNOFF_FLAGS=--release` from a clean checkout: `sa_tile`
SIGNOFF PASS with the release bars, `sa_top` SIGNOFF FAIL on setup
(-0.756 ns on the column map, now closed) and bookkeeping rows. Release
runs of eb1874f, a65e870, cc7b474 and c843963 were started and stopped
(runs/release.rst): the first three when a run of the ECO beside them
found a fault in that commit's ECO, the last because with the second ECO
pass a release run takes about 3 h 40 min, more than the time left for it.

Open and known limits:

- No release run of c843963 yet: `make signoff SIGNOFF_FLAGS=--release`
  from a clean checkout has to repeat the figures below before the top
  counts as signed off.
- Flat timing on the signed-off layout (`make checks-flat-timing`,
  top-route-20 with the ECO of c843963): 16 endpoints below zero at the slow
  corner in function mode, worst -0.322 ns. The ten that the check lists
  are recovery at element `valid` flops of `u_tile_r1_c1`, from `u_rst_sync`
  (-0.322 to -0.131 ns); the other six are not listed. The top's sign-off,
  which times the tile through its Liberty view, passes these paths
  (+0.194 ns at `u_tile_r1_c1/rst_n`): the view's setup arc on `rst_n` is
  one figure (1.372 ns at the slow corner), taken with the port budget's
  buf_4 driver, while the top drives that pin with a 0.41 ns edge.
  The current commit's ECO puts a buf_8 at each tile's `rst_n` pin. Its
  second pass, rerun on the same first pass, gave flat timing +0.054 ns in
  function mode and +16.890 ns in shift mode at the slow corner, and
  +2.433 ns at the fast corner, hold +0.254 ns (slow) and +0.071 ns (fast).
  Its sign-off passed 28 checks, drc and lvs among them, and failed only
  slack on a stale pending row of that checkout and levels on an old tile
  report (runs/top_vote.rst); its figures are in runs/signoff.csv. A
  release run still has to repeat it.
- Tile input edges (a probe on the same layout, slow corner): the top
  drives many tile input pins with slow edges, up to 1.20 ns on `act_in`
  and `act_skip_in` (384 `act_skip_in` pins over 0.15 ns), 1.35 ns on
  `col_bypass`, 1.26 ns on `drain_shift` and `test_mode`, 0.69 ns on
  `rst_n`, while every arc of the tile's Liberty views is one figure taken
  with the port budget's buf_4 driver. Flat timing passes all of these
  paths (the reset recovery since the buffers above); the views themselves
  cannot be relied on for them. Not fixed: a slew limit on the tiles' inputs, or views
  indexed by slew, is the change to judge next.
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
| `make signoff` from a clean checkout | both levels SIGNOFF PASS | last complete run: tile SIGNOFF PASS (release bars, 29 checks), top SIGNOFF FAIL (release run 2, a919cba). At c843963 the top's sign-off on top-route-20's layout passes every check but levels (the tile report came from an earlier commit's run) and slack, which failed only on a pending row that is now removed | release run 2, a919cba; top-route-20 with its ECO, c843963 | open: no release run of c843963 |
| Release run's time | about six hours | 3 hours 6 minutes (11,181 s) beside two other flow runs (runs/release.rst); with the second ECO pass about 3 h 40 min is expected, not yet measured | release run 2, a919cba | met at a919cba |
| Compute clock, tile, slow corner | 7.2 ns | setup slack +0.064 ns, extracted, 5% OCV | release run 2, a919cba (tile-route-2 reproduced) | met |
| Hold, tile, fast corner | 50 ps uncertainty | hold slack +0.053 ns | release run 2, a919cba | met |
| Compute clock, top, slow corner | 7.2 ns | setup slack +0.174 ns, `u_selftest/scan_q[1]` to `candidate_q[19]` (release run 2: -0.756 ns on the column map, which now passes) | top-route-20 with its ECO (sign-off on that layout, c843963) | met, not yet in a release run |
| Hold, recovery and removal, top | no negative slack | all pass in both modes at every corner: worst hold +0.070 ns (fast), recovery +0.354 ns (slow), removal +0.193 ns (shift, fast) | top-route-20 with its ECO (sign-off on that layout, c843963) | met |
| Insertion delay, skew over both levels (flat, routed) | 5.1 ns, 0.7 ns | insertion 3.362 ns; skew 0.481 ns at the slow corner, 0.238 ns at the fast corner (release run 2: 1.280 ns) | top-route-20 with its ECO (sign-off on that layout, c843963), `make checks-clock-tree` | met |
| Register clock-pin slew, typical | 150 ps | passes (signoff clocks check) | release run 2, a919cba | met |
| Port skew | signoff's bars | worst 0.172 ns in function mode (at most 0.5), 0.199 ns in shift mode (at most 1.2) | top-route-20 with its ECO (sign-off on that layout, c843963) | met |
| Flat timing across the hierarchy | no negative slack | 16 endpoints, worst -0.322 ns (func, slow): recovery into `u_tile_r1_c1` (see Status); hold, shift mode and the fast corner pass | top-route-20 with its ECO (sign-off on that layout, c843963), `make checks-flat-timing` | missed |
| Top global route | no overflow | 67: 25 in one column of cells beside the candidate cluster, the rest single nets over the tiles west of x = 1,500 um; detailed routing then ends with no marker | top-route-20, aa2ac6b | 67 overflow |
| Top detailed route and signoff routing | no violation | 0 router markers after the ECO; signoff routing finds no violation, open or short | top-route-20 with its ECO (sign-off on that layout, c843963) | met |
| DRC, main rules | no marker | none (the kit's extra rules are left out at this size) | top-route-20 with its ECO (sign-off on that layout, c843963) | met |
| LVS | match | matches, no short | top-route-20 with its ECO (sign-off on that layout, c843963) | met |
| Antenna | no violation | none | top-route-20 with its ECO (sign-off on that layout, c843963) | met |
| Electrical | Liberty and SDC limits | no slew, capacitance or fanout miss at any corner (worst slew 0.568 ns at an activation macro's address pin, at most 0.595) | top-route-20 with its ECO (sign-off on that layout, c843963) | met |
| Partial-sum band, west gap | at most 60% of its tracks | 200 nets on 339 tracks, 59% (`flow/checks/band_census.tcl` on the floorplan) | top-route-9 | met |
| Scan chains | 4 per tile, 16 at the top | top 16 chains of 145 to 1,059 flops with the tiles' segments wired in the RTL; equiv and structure pass | release run 2, a919cba | met |
| Scan shift simulation | every chain flushes | tile and top: every chain flushes, and each failing demonstration fails | release run 2, a919cba, `make tile-scan-flush`, `make top-scan-flush` | met |
| Tile outline | 1.2 taller than wide, 58%; die 520,000 to 540,000 um2 | 654.24 x 786.24 um core (1.20), 59.4%; die 526,956 um2 | release run, b0568d2 | met |
| Channels between tiles | at most 30 um | 29.76 and 26.46 um (`make checks-floorplan` passes) | release run, b0568d2 | met |
| TopMetal2 spacing TM2.bR | 5 um beside wide lines over 50 um | no violation in the top's GDS | release run, b0568d2, `make checks-tm2` | met |
| Static IR drop | 1.0% per level | tile 0.087% (release 1.0); top VDD 0.153%, VSS 0.138% | top-route-20 with its ECO (sign-off on that layout, c843963) | met |
| Power at the workload | reported | top 322.7 mW at the typical corner (each tile 29.3 mW of it) | top-route-20 with its ECO (sign-off on that layout, c843963) | reported |
| Sustained throughput | 128 MACs per cycle | 128.00 | `sa_top_tb +test=workload`, release run, b0568d2 | met |
| Stuck-column regression | all nine columns | 30 of 30 cases pass, the nine required ones marked | `tests/run_stuck.sh` at 3a639c0 (RTL of the release) and again at efacbf2 | met |
| Coverage, lines and branches | 90% | top 99.5% / 99.3% by `sa_top_tb` alone, which binds at a release (100% / 100% with the fault bench in release 1.0's preview runs), tile 100% / 100% | release run 2, a919cba | met |
| signoff mutants | 85% / 70% | top 93.3% / 80% by `sa_top_tb` alone at the release bars; tile 93.3% / 75% (survivors listed under Status) | release run 2, a919cba | met |
| Four-state reset simulation | no X on control outputs | passes | `tests/xprop/run_xprop.sh`, release run 2, a919cba | met |
| Cells | tile 18,000, top 14,000 | tile 23,315 placed; top 30,552, buffers and ties aside (sign-off's count) | release run 2, a919cba | over the estimate |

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
| `make top-eco` | the scripted ECO stage on the routed top (`flow/sa_top/eco.tcl`), whose results sign-off judges |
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
own checks. From a clean checkout of release 1.0 it took 2 hours 34
minutes (runs/release.rst): 33 minutes for the tile and its views, then
1 hour 53 minutes for the top's flow, ECO and sign-off with the tile's
sign-off (10 minutes) beside them, and 9 minutes for the views and own
checks. The drc decks run without the kit's extra rules, which a release of
this size leaves out and which took 3.6 hours in top-route-3.
`runs/signoff.csv` is written by a run of its own with `--record`, since
the command refuses it at a release.
