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

![The routed sa_top of release 1.3](runs/sa_top_routed.png)

The picture shows the routed top of release run 7 (commit 38cd2de, the
second pass of the post-route timing and electrical ECO): the activation
macros on the west edge, the weight row on the north edge, the six tiles,
and the two partial-sum rows around their channel on the south edge. It is
made by `make top-routed-picture` from the flow's own image.

## Status

Release 1.3 is commit 38cd2de (doc/release_notes.rst, runs/release.rst,
release run 7): `make signoff SIGNOFF_FLAGS=--release` from a clean clone
with an empty build folder printed SIGNOFF PASS for `sa_tile` and for
`sa_top` (31 checks), both with the release bars, and every step of
`tests/signoff.sh` passed (18 of 18, 15 own checks), in 4 hours 49 minutes
(17,365 s), with two probes of the top and a record run beside it for part
of the time. The clone lay outside the folder of the locked limits, so the
tile's sign-off, which ran first, printed its lock check as not applicable
(28 passed); a lock-only run of the same commit from a checkout beside the
lock passed, and the top's sign-off compared the lock (passed). It is the
latest signed-off release. Release 1.2 is 45a33d4 (release run 6), release
1.1 a79999a (release run 3), and release 1.0 (b0568d2) signed off the tile
only. The repository holds no tags, so releases are named by their commits.
Main has changed since release 1.3 (doc/release_notes.rst). Release 1.3's
top GDS breaks the antenna rule on one net into an SRAM, which sign-off's
antenna check does not see (runs/antenna.rst). Main's top puts an antenna
diode beside every SRAM input and beside every gate that an SRAM drives,
its ECO repairs antennas against limits 10% below the technology's, and
`make checks-antenna` measures the rule on both levels' GDS. Main's layout
is top-route-36 (commit 0284308), built in a working build folder from
the placement that top-route-34 had: `make checks-antenna` finds no marker
on either level's GDS, and `signoff run` printed SIGNOFF PASS for the tile
(29 checks, lock compared) and, in the top's record run, for the top (30
checks; its record check wrote runs/signoff.csv and compared nothing).
Neither ran with the release bars, and no release run has built main from
a clean clone yet, so main is not a release. Release 1.3 stays the latest
signed-off release.

Release 1.3 carries, against release 1.2:

- Global routing of the top up to an empty TopMetal1, with detailed
  routing kept at Metal5: 8 overflow instead of 44 (runs/top_overflow.rst).
- The ECO's fanout repair without antenna diodes as loads: top setup
  +0.250 ns and hold +0.081 ns (+0.140 and +0.083 ns in release 1.2;
  runs/eco_diodes.rst).
- Check lanes of `make signoff` that build no layout.

Open and known limits:

- Main's top (top-route-36, 0284308): SIGNOFF PASS in its record run (30
  checks, without the release bars), after the tile's sign-off of the same
  build folder (SIGNOFF PASS, 29 checks). Setup +0.233 ns, hold
  +0.085 ns, recovery +0.906 ns, removal +0.150 ns (shift, fast), register
  clock-pin slew 83.0 ps at the typical corner, IR drop 0.233% (VSS) and
  0.122% (VDD), 320.8 mW; routing, drc (main rules), lvs, electrical and
  antenna clean; mutants 96.7% / 85%.
  Top-route-34 (7faad46) had failed clocks on four register clock pins of
  `u_selftest/g_column_misr[8]` (241.8 ps), whose leaf buffer stood 486 um
  from them; the clock balancing now moves such a buffer among its
  registers (runs/antenna.rst).
- Antenna ratios on the GDS with the macros' own wires and gates
  (`make checks-antenna`, runs/antenna.rst): no marker on main's tile or
  top (top-route-36). Top-route-34's GDS held three nets at 201.3 to 203.1
  that check_antennas passed at 198.8 to 199.3; the ECO now repairs and
  judges against cumulative limits 10% below the technology's. Sign-off's
  antenna check runs check_antennas on the routed wires and cannot see such
  nets; `make checks-antenna` stands in for it (see Tools).
- Margins: setup +0.250 ns and hold +0.081 ns at the top, setup
  +0.064 ns and hold +0.053 ns in the tile (release run 7).
- Global route of the top ends with 9 overflow on main (top-route-36:
  Metal3 4, Metal4 2, Metal5 3): in the router cell column at
  x = 1,785.6 um beside the signature read, at x = 741.6 um, and at
  x = 1,958.4 um in the pin strip of `g_drain[4]`'s partial-sum macro,
  where the base route left three shorts of one self-test net on Metal4
  that the first ECO pass kept and its second pass removed (runs/antenna.rst;
  top-route-32 to -34 had 14). Release 1.3 had 8 (Metal3 7, Metal5 1), all
  in the one router cell column of the partial-sum channel that holds a
  whole VSS stripe of the TopMetal1 pair at x = 1,787.1 um, beside the
  self-test's signature read (release run 7; 44 in release 1.2). Detailed
  routing and the ECO end with no marker, and sign-off's routing, drc and
  lvs pass. Moving the signature read between two pairs left 5 elsewhere
  (probe top-route-30), and a smaller Metal3 reserve left 10 in the same
  column (top-route-31), because the via stacks take tracks on every
  layer there (runs/top_overflow.rst).
- The ECO's own reports time the flow's SDC, in which `scan_en` is free.
  After release 1.2's second pass they showed eight scan-enable pins of
  self-test registers at up to -0.13 ns (the `scan_en` tree, which
  sign-off holds constant in each mode, so sign-off did not time it). In
  release run 7 they showed no miss in either pass. This report does not
  decide sign-off. The ECO's fanout figures give the count with antenna
  diodes and without them (34 pins with, none without, in release run 7).
- The kit's extra DRC rules are left out of the release run at both levels,
  as the command does at this size. Release run 7's tile signed off with
  every recorded figure equal to release run 6's, whose tile GDS was that
  of release run 4, which is clean with them (862 rules). The top is
  clean with them on release 1.2's GDS (the part with LU.c and LU.c1, flat
  on one thread, took 6.5 hours; runs/drc_extra.rst), but they were not
  run on release 1.3's nor on main's (top-route-36), whose routes differ.
- Mutants the benches do not kill: at the top the self-test start inverted
  for the prior check (equivalent: the DECIDE step always writes it before
  it is read) and `candidate_valid_q` never reset (equivalent: a pulse after
  reset can only set vote registers that the next RUN state clears before
  they are read). The uncorrectable count's bit 2, the column-8 west
  difference and the DECIDE case of the unrepairable flag are killed only
  by the fault bench `sa_fault_tb`, an extra bench that counts for coverage
  and mutants but not at a release, where `sa_top_tb` alone still clears the
  bars. Release run 7's draw at the top (93.3% / 80%) left six
  survivors: these five less the column-8 west difference, the SRAM
  model's write term in one read path (proved equivalent in an earlier
  draw), and an element's `ctl_q` never reset in tile r0_c1 (see the
  tile's survivors below). `u_selftest.seeding_q` never reset, which
  release run 4 set aside and which release run 6 and top-route-25 found
  surviving with either bench, was not drawn in release run 7. It is taken
  as equivalent, by reasoning and without a
  proof: with the mutant, `seeding_q` can hold or take a 1 during a reset,
  but it feeds only the pattern generators, whose clock gate stays closed
  while `busy_q` is 0 (in reset and at the first edge after it), and the
  seed register, which is held in reset and takes its idle value at that
  first edge ahead of the seeding branch. From then on the register's next
  value does not depend on its own. No test was added for it.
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
| `make signoff` from a clean checkout | both levels SIGNOFF PASS | main: no release run from a clean clone yet; in a working build folder top-route-36 (0284308) printed SIGNOFF PASS for the tile (29 checks, lock compared) and, in its record run, for the top (30 checks), without the release bars. Release 1.3: tile SIGNOFF PASS (28 checks, the lock compared in a run of its own), top SIGNOFF PASS (31 checks), both with the release bars; 18 of 18 steps of `tests/signoff.sh` pass (15 own checks). Release 1.2: the same, tile 29 checks | release run 7, 38cd2de; release run 6, 45a33d4; top-route-36, 0284308 | met by release 1.3, open on main (no release run) |
| Release run's time | about six hours | 4 hours 49 minutes (17,365 s), with two probes of the top and a record run beside it for part of the time (runs/release.rst) | release run 7, 38cd2de | met |
| Compute clock, tile, slow corner | 7.2 ns | setup slack +0.064 ns, extracted, 5% OCV | release run 7, 38cd2de (tile-route-2 repeated) | met |
| Hold, tile, fast corner | 50 ps uncertainty | hold slack +0.053 ns | release run 7, 38cd2de | met |
| Compute clock, top, slow corner | 7.2 ns | setup slack +0.250 ns, `u_selftest/scan_q[1]` to `u_selftest/candidate_q[16]` (release 1.2: +0.140 ns; release 1.1: +0.061 ns) | release run 7, 38cd2de | met |
| Hold, recovery and removal, top | no negative slack | all pass in both modes at every corner: worst hold +0.081 ns (fast), recovery +0.848 ns (slow), removal +0.164 ns (shift, fast) | release run 7, 38cd2de | met |
| Insertion delay, skew over both levels (flat, routed) | 5.1 ns, 0.7 ns; about 0.55 ns asked for release 1.2 | insertion 3.403 ns; skew 0.428 ns at the slow corner, 0.245 ns at the fast corner over 15,924 sinks (release run 6: 0.451 ns and 0.262 ns) | release run 7, 38cd2de, `make checks-clock-tree` | met |
| Register clock-pin slew, typical | 150 ps | main: top 83.0 ps (top-route-34: 241.8 ps at four registers of `u_selftest/g_column_misr[8]`); release 1.3: top 88 ps, tile 32 ps (signoff clocks check) | top-route-36, 0284308; top-route-34, 7faad46; release run 7, 38cd2de | met |
| Port skew | signoff's bars | worst 0.149 ns in function mode (at most 0.5), 0.189 ns on `clk` and 0.183 ns on `cfg_clk` in shift mode (at most 1.2) | release run 7, 38cd2de | met |
| Flat timing across the hierarchy | no negative slack | setup +0.250 ns (func, slow), +17.556 ns (shift, slow), +2.435 ns (func, fast); hold +0.207 ns (slow), +0.081 ns (fast) | release run 7, 38cd2de, `make checks-flat-timing` | met |
| Top global route | no overflow | main: 9 (Metal3 4, Metal4 2, Metal5 3), beside the signature read, at x = 741.6 um and in a partial-sum macro's pin strip (runs/antenna.rst; top-route-34: 14). Release 1.3: 8 (Metal3 7, Metal5 1), all in one router cell column of the partial-sum channel beside the signature read; detailed routing then ends with no marker. Release run 6: 44; release run 4: 61; release run 3: 67. Probes top-route-30 and -31 left 5 and 10 | top-route-36, 0284308; release run 7, 38cd2de; runs/top_overflow.rst | open |
| Top detailed route and signoff routing | no violation | 0 router markers after the ECO; signoff routing finds no violation, open or short | release run 7, 38cd2de | met |
| DRC, main rules | no marker | none at either level (the kit's extra rules are left out at the top's size) | release run 7, 38cd2de | met |
| DRC, the kit's extra rules | no marker | tile: none with 862 rules on release run 4's tile GDS, whose figures release run 7's tile repeats; top: none on release 1.2's GDS (the LU.c/LU.c1 part in 23,562 s), not run on release 1.3's | runs/drc_extra.rst | open for release 1.3's top |
| Hand-off SDC read alone | no reader warning; slacks within a few ps of sign-off | every mode and corner of both levels passes; largest difference 0.06 ps (`make views-check`) | release run 7, 38cd2de | met |
| Tile views against flat timing | view slack at most 10 ps above flat on the worst path into each tile input bus | none over in either mode at either corner: worst -0.042 ns (setup, slow) and +0.000 ns (hold, fast), the same as release run 6. Release run 4's views: 7 buses over at slow setup (up to +0.233 ns), 10 at fast hold (up to +0.089 ns) | release run 7, 38cd2de, `make checks-view-vs-flat` (runs/view_vs_flat.rst); release run 4, b5978ff | met |
| Routed-slew pins that the ECO's backstop buffers | none | none in either pass (release run 4: 43 in the first pass) | release run 7, 38cd2de; release run 4, b5978ff | met |
| LVS | match | both levels match, no short | release run 7, 38cd2de | met |
| Antenna, routed wires (signoff antenna, check_antennas) | no violation | none on main and in release 1.3 | top-route-36, 0284308; release run 7, 38cd2de | met |
| Antenna, GDS with the macros' own wires and gates, a driver or diode from the metal that joins it (`make checks-antenna`) | no marker (the kit's Ant.b limit, 200) | main: no marker on the tile (156 s, top-route-36's build folder) or the top (1,152 s at 4 threads); top-route-34 had 3 nets at 201.3 to 203.1. Release 1.3's top: 1 net into an SRAM, 226 on Metal3 (not measured here, see runs/antenna.rst) | top-route-36, 0284308; top-route-34, 7faad46; runs/antenna.rst | met on main; missed by release 1.3; signoff's own check does not see it |
| Electrical | Liberty and SDC limits | no slew, capacitance or fanout miss at any corner; worst tile input slew 0.390 ns at the slow corner (at most 0.4), worst fast-corner slew 0.223 ns at an activation macro's data input (at most 0.38) | release run 7, 38cd2de | met |
| Partial-sum band, west gap | at most 60% of its tracks | 200 nets on 339 tracks, 59% (`flow/checks/band_census.tcl` on the floorplan) | top-route-9 | met |
| Scan chains | 4 per tile, 16 at the top | top 16 chains of 145 to 1,060 flops (16,037 in all) with the tiles' segments wired in the RTL; equiv and structure pass | release run 7, 38cd2de | met |
| Scan shift simulation | every chain flushes | tile and top: every chain flushes (top 16 chains, 16,037 flops), and each failing demonstration fails | release run 7, 38cd2de, `make tile-scan-flush`, `make top-scan-flush` | met |
| Tile outline | 1.2 taller than wide, 58%; die 520,000 to 540,000 um2 | 654.24 x 786.24 um core (1.20), 59.4%; die 526,956 um2 | release run 7, 38cd2de | met |
| Channels between tiles | at most 30 um | 29.76 and 26.46 um (`make checks-floorplan` passes) | release run 7, 38cd2de | met |
| TopMetal2 spacing TM2.bR | 5 um beside wide lines over 50 um | no violation in the top's GDS | release run 7, 38cd2de, `make checks-tm2` | met |
| Static IR drop | 1.0% per level | tile VDD 0.074%, VSS 0.087%; top VDD 0.236%, VSS 0.139% | release run 7, 38cd2de | met |
| Power at the workload | reported | top 320.1 mW at the typical corner (each tile 29.3 mW of it) | release run 7, 38cd2de | reported |
| Sustained throughput | 128 MACs per cycle | 128 (signoff bench and goals) | `sa_top_tb +test=workload`, release run 7, 38cd2de | met |
| Stuck-column regression | all nine columns | 30 of 30 cases pass, the nine required ones marked | `tests/run_stuck.sh` at 3a639c0 (RTL of release 1.0) and again at efacbf2 | met |
| Coverage, lines and branches | 90% | top 99.5% / 99.3% by `sa_top_tb` alone, which binds at a release, tile 100% / 100% | release run 7, 38cd2de | met |
| signoff mutants | 85% / 70% | top 93.3% / 80% by `sa_top_tb` alone at the release bars; tile 93.3% / 75% (survivors listed under Status) | release run 7, 38cd2de | met |
| Four-state reset simulation | no X on control outputs | passes | `tests/xprop/run_xprop.sh`, release run 7, 38cd2de | met |
| Cells | tile 18,000, top 14,000 | tile 23,315 placed (18,844 buffers and ties aside); top 30,552, buffers and ties aside (sign-off's count) | release run 7, 38cd2de | over the estimate |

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
signed off only when `signoff run` prints SIGNOFF PASS for it. One item is
known against the command itself: its antenna check runs check_antennas
on the routed wires, which does not read the SRAMs' and tiles' own wires
and gates, and passed release 1.3's top, whose GDS breaks the antenna rule
(runs/antenna.rst). The project's own `make checks-antenna` stands in for
it, and is a lane of `make signoff`. `signoff/pending` held a row with a
'tool:' reason for it while main's top failed the own check; the command
requires a row under which nothing fails to be removed, and nothing does on
main's layout, so the file is gone. The command's limit stays as written
here.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command of every landing (see below) |
| `make signoff` | both levels to GDS, `signoff run` on each, then the project's own checks (`tests/signoff.sh`); `SIGNOFF_FLAGS=--release` applies the release bars |
| `make tile-gds`, `make top-gds` | each level to its GDS |
| `make top-eco` | the scripted post-route timing and electrical ECO on the routed top (`flow/sa_top/eco.tcl`: it adds, resizes and moves cells, so it is not a metal-only ECO), whose results sign-off judges |
| `make views` | the hand-off views of both levels in `build/views` (doc/integration.rst) |
| `make tile-check`, `make top-check` | hold the placed design to its floorplan and scan targets |
| `make checks` | flat timing, flat clock insertion and skew, floorplan figures, TM2.bR and the antenna ratios of both levels' GDS on the results |
| `make checks-antenna` | the antenna ratios of each level's GDS with the SRAMs' and tiles' own wires and gates, a driver or diode counted only from the metal that joins it (`flow/checks/antenna_strict.py`, a stricter copy of the kit's deck written at run time; the top's run takes over half an hour at 4 threads) |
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
own checks. From a clean clone of release 1.3 it took 4 hours
49 minutes (17,365 s, runs/release.rst) with two probes of the top and a record run beside it
for part of the time: 37 minutes for the tile and its views, then 3 hours
34 minutes for the top's flow, both ECO passes and sign-off with the tile's
sign-off (12 minutes) beside them, and 38 minutes for the views and
own checks in their lanes. Release 1.2's run took 5 hours 52 minutes with
an extra-rules DRC and a probe beside it. The lanes build no layout (`LAYOUT_BUILT=1`): where a flow stage
failed, a check that needs its result fails instead of starting the stage
again in each lane at once. The drc decks run without the kit's extra rules, which a
release of this size leaves out (runs/drc_extra.rst).
`runs/signoff.csv` is written by a run of its own with `--record`, since
the command refuses it at a release.
