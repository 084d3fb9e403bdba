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

![The routed sa_top of the release run](runs/sa_top_routed.png)

The picture shows the routed top of release 1.0's run after its ECO stage
(commit b0568d2): the activation macros on the west edge, the weight row on
the north edge, the six tiles, and the two partial-sum rows around their
channel on the south edge. It has no routing violation.

## Status

Release 1.0 is commit b0568d2, tagged `release-1.0` (doc/release_notes.rst,
runs/release.rst).
Its release run is `make signoff SIGNOFF_FLAGS=--release` from a clean
checkout of that commit, which rebuilt both levels from the committed files
and ran `signoff run --release` on each:

- `sa_tile` is signed off: SIGNOFF PASS with the release bars, 29 checks
  passed. The clean rebuild reproduced the tile of tile-route-2 exactly
  (setup +0.064 ns, hold +0.053 ns, 23,315 cells).
- `sa_top` is not signed off: SIGNOFF FAIL, 22 checks passed. Routing, drc
  and lvs are clean (they fail only because `signoff/pending` at the
  release commit still held their rows). What fails is listed below and in
  `signoff/pending`, each with its figure.

Open and known limits (the release run unless named):

- Setup -0.914 ns at the slow corner, 12 of 15,008 endpoints, all of them the
  self-test's vote (`u_selftest/candidate_q` to `majority_mark_q`): nine
  24-bit compares along the 3 mm partial-sum channel fed the vote north of
  the upper row in one cycle. Commit efacbf2 registers the compares in the
  RTL (one more scan cycle), and commit 277c6ac pulls them into the
  channel. In top-route-14 they stayed at the vote's x, west of each
  column's MISR, and routing detoured over a macro (350 markers, -2.34 ns):
  each compare must sit at its own column, which is the next step. Neither
  change is through sign-off (runs/top_stack.rst).
- Recovery -0.024 ns at the slow corner (8 endpoints, the synchronized
  reset to the drain columns).
- Electrical: 72 slew misses at the slow corner (pin diodes and the tiles'
  sum nets into the channel, activation-macro address pins), 3 capacitance
  misses, and 12 activation-macro pins over their slew limit at the typical
  corner.
- Antenna: 2 nets over the ratio (241 and 220, at most 200).
- Clocks: one scan-port register 1.238 ns from the mean arrival in shift
  mode (at most 1.2).
- Structure: the buffers at the scan ports of chains 12 to 15 are wired
  wrong in the written netlist (the port's net name stayed on the buffer's
  output); fixed in the flow at aaf6e68, after the release.
- Record: the top's row of runs/signoff.csv held top-route-9's figures; it
  was rewritten from the release build after the run.
- Mutants the benches do not kill: at the top the self-test start inverted
  for the prior check (equivalent: the DECIDE step always writes it before
  it is read), the SRAM model's write term in one read path (proved
  equivalent in an earlier draw, time-out in the last), and in the tiles an
  element's control register never reset (equivalent at the ports: the
  column clocks run in reset and the element above shifts in 0). The
  release run's draw also left the uncorrectable count's bit 2, the column-8
  west difference and the DECIDE case of the unrepairable flag, which the
  fault bench `sa_fault_tb` kills; it is an extra bench, counted for
  coverage and mutants but not at a release, where `sa_top_tb` alone still
  clears the bars. After efacbf2 the draw adds `candidate_valid_q` never
  reset, equivalent: a pulse after reset can only set vote registers that
  the next RUN state clears before they are read.
- Coverage excludes two self-test outcomes that no counted bench forces:
  no majority, and the retried check run (stuck-column case 28 forces it).
- At K = 32 with accumulating passes the output engine finds only 9 free
  port-A cycles in 32, so passes can be 54 cycles apart with descriptors
  queued (seen with a 5.3 ns `cfg_clk`).
- Sizes: the tile has 23,315 placed cells against 18,000 planned and the
  top's own logic 44,279 against 14,000 (runs/top_census.rst). The locked
  size limits (36,000 and 28,000 cells) are twice the requirements'
  estimates.

## Targets and measured results

Figures name the run in `runs/README.rst` and the commit they come from.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| `make signoff` from a clean checkout | both levels SIGNOFF PASS | tile SIGNOFF PASS (release bars, 29 checks); top SIGNOFF FAIL (22 passed) | release run, b0568d2 | open |
| Release run's time | one session | 2 hours 34 minutes (9,239 s, the tile's 33 minutes in a first invocation; runs/release.rst) | release run, b0568d2 | met |
| Compute clock, tile, slow corner | 7.2 ns | setup slack +0.064 ns, extracted, 5% OCV | release run, b0568d2 (tile-route-2 reproduced) | met |
| Hold, tile, fast corner | 50 ps uncertainty | hold slack +0.053 ns | release run, b0568d2 | met |
| Compute clock, top, slow corner | 7.2 ns | setup slack -0.914 ns, 12 endpoints, the self-test's vote (-1.819 ns in top-route-9) | release run, b0568d2 | missed |
| Hold, recovery and removal, top | no negative slack | hold and removal pass in both modes at every corner (worst hold +0.039 ns, fast); recovery -0.024 ns (8 endpoints) | release run, b0568d2 | recovery missed |
| Insertion delay, skew over both levels (flat, routed) | 5.1 ns, 0.7 ns | not measured: the script stopped on 8 reader warnings in the top's parasitics (the scan-port fault below); top-route-9 read 3.413 ns and 0.738 ns at the slow corner | release run, b0568d2, `make checks-clock-tree` | open |
| Register clock-pin slew, typical | 150 ps | passes (signoff clocks check) | release run, b0568d2 | met |
| Port skew | signoff's bars | one shift-mode register 1.238 ns from the mean (at most 1.2) | release run, b0568d2 | missed |
| Flat timing across the hierarchy | no negative slack | not measured, for the same reader warnings; sign-off's per-level timing stands above | release run, b0568d2, `make checks-flat-timing` | open |
| Top global route | no overflow | 2 (637 in top-route-10, 2,226 in top-route-6); detailed routing then ends with no marker | release run, b0568d2 (identical to top-route-11) | 2 overflow |
| Top detailed route and signoff routing | no violation | 0 router markers; signoff routing finds no violation and no short | release run, b0568d2 | met |
| DRC, main rules | no marker | none (the kit's extra rules are left out at a release of this size) | release run, b0568d2 | met |
| LVS | match | matches, no short | release run, b0568d2 | met |
| Antenna | no violation | 2 nets over the ratio (241, 220; at most 200) | release run, b0568d2 | missed |
| Electrical | Liberty and SDC limits | slow: 72 slew, 3 capacitance misses, no fanout miss; typical: 12 slew, 1 capacitance | release run, b0568d2 | missed |
| Partial-sum band, west gap | at most 60% of its tracks | 200 nets on 339 tracks, 59% (`flow/checks/band_census.tcl` on the floorplan) | top-route-9 | met |
| Scan chains | 4 per tile, 16 at the top | top 16 chains of 145 to 1,059 flops with the tiles' segments wired in the RTL; equiv passes | release run, b0568d2 | met |
| Scan shift simulation | every chain flushes | tile: every chain flushes, and the failing demonstration fails; top: the netlist does not build (the scan-port fault) | release run, b0568d2, `make tile-scan-flush`, `make top-scan-flush` | open at the top |
| Tile outline | 1.2 taller than wide, 58%; die 520,000 to 540,000 um2 | 654.24 x 786.24 um core (1.20), 59.4%; die 526,956 um2 | release run, b0568d2 | met |
| Channels between tiles | at most 30 um | 29.76 and 26.46 um (`make checks-floorplan` passes) | release run, b0568d2 | met |
| TopMetal2 spacing TM2.bR | 5 um beside wide lines over 50 um | no violation in the top's GDS | release run, b0568d2, `make checks-tm2` | met |
| Static IR drop | 1.0% per level | tile 0.087%; top VDD 0.153%, VSS 0.131% | release run, b0568d2 | met |
| Power at the workload | reported | top 322 mW at the typical corner (each tile 29.3 mW of it) | release run, b0568d2 | reported |
| Sustained throughput | 128 MACs per cycle | 128.00 | `sa_top_tb +test=workload`, release run, b0568d2 | met |
| Stuck-column regression | all nine columns | 30 of 30 cases pass, the nine required ones marked | `tests/run_stuck.sh` at 3a639c0 (RTL of the release) and again at efacbf2 | met |
| Coverage, lines and branches | 90% | top 100% / 100% with the fault bench (99.5% / 99.3% by `sa_top_tb` alone, which binds at a release), tile 100% / 100% | release run, b0568d2 | met |
| signoff mutants | 85% / 70% | top 90% / 85% by `sa_top_tb` alone at the release bars (96.7% / 90% with the fault bench in top-route-9); tile 93.3% / 75% | release run, b0568d2 | met |
| Four-state reset simulation | no X on control outputs | passes | `tests/xprop/run_xprop.sh`, release run, b0568d2 | met |
| Cells | tile 18,000, top 14,000 | tile 23,315 placed, top 44,279 standard cells routed | release run, b0568d2 | over the estimate |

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
