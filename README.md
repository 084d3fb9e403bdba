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

![sa_top after placement: activation macros west, weight macros north, partial-sum macros south, six tiles](runs/sa_top_placed.png)

The picture shows the top after placement (run top-place-3, commit a85552e), with the six tiles
as blocks and the standard cells coloured by unit.

## Status

The design is not signed off. It is synthesized and placed at full size at
both levels, and placed timing at the slow corner meets 7.2 ns at both levels
with ideal clocks. The testbench, the stuck-column regression and mutants pass.
No level has a clock tree, scan chains, routing or GDS in the make flow yet,
so no whole `signoff run` has been made, and every layout, timing, power and
deck check is open. `signoff/pending` is not written yet, because no whole
run has produced the list of misses.

Open and known limits:

- Top congestion: a capped global route of the last placement left 16,614
  overflow, in the activation macro column, the partial-sum band
  (design-review R7) and over the tiles, where the 216-bit self-test
  signature bus has only Metal5 (runs/top_place.rst).
- Clock tree: in a trial of the tile the arrivals spread 0.9 ns under the
  three column gates; the tree is not balanced yet.
- Sizes: the tile has about 21,900 placed cells against 18,000 planned and
  the top's own logic about 44,900 against 14,000 (9,465 tie cells: every
  IHP flip-flop has a reset pin, and the macros' test pins are tied).
- At K = 32 with accumulating passes the output engine finds only 9 free
  port-A cycles in 32, so passes can be 54 cycles apart with descriptors
  queued (seen with a 5.3 ns `cfg_clk`; the bench's k32 run at 20 ns passes).
- Mutants that no port-level test reaches (survivors of the drawn set, top):
  four uncorrectable activation codewords in one cycle, the capture register
  loading after a write, the activation rule on column 8 alone, and three
  self-test and PE reset details; the stuck-column bench is where a forced
  fault can reach them.
- The locked size limits (36,000 cells for the tile, 28,000 for the top) are
  twice the requirements' estimates of 18,000 and 14,000.

## Targets and measured results

Figures name the run in `runs/README.rst` and the commit they come from.
"Open" means not measured yet.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Compute clock, slow corner, tile | 7.2 ns | worst slack +0.65 ns after placement, ideal clock | tile-place-2, c3d336e | met at placement |
| Compute clock, slow corner, top | 7.2 ns | worst slack +0.07 ns after post-placement repair, ideal clock | top-place-3, a85552e | met at placement |
| Multiply-accumulate and bypass hop, selects free | one cycle | MAC +0.67 ns, hop met in the tile; hop +5.19 ns at the top | tile-place-1, top-place-1 | met at placement |
| Hold, fast corner | 50 ps uncertainty | not measured | | open |
| Insertion delay, skew (compute clock) | 5.1 ns, 0.7 ns | no tree built | | open |
| Port budgets from the mean clock arrival | 3.2 / 3.6 / 9 ns | early signoff `sdc`, `constrained` and `exceptions` pass | top-place-3 | met as constrained |
| Sustained throughput | 128 MACs per cycle | 128.00 | `sa_top_tb +test=workload`, a85552e | met |
| Stuck-column regression | all nine columns | 30 of 30 cases pass: three stuck bits per column, each retired and exact after, and review cases S1, S4, S5 | `tests/run_stuck.sh`, 66ae314 | met |
| Tile outline | 1.2 taller than wide, 58% | core 654.24 x 786.24 um (1.20), 50% before scan and tree, sized for 58% | tile-place-2 | open until scan and tree |
| Channels between tiles | at most 30 um | 29.92 and 27.34 um | top-place-3 | met |
| Top floorplan (sides, macro faces, layers) | as specified | `make top-check` clean | top-place-3 | met |
| Top global route | no overflow | 16,614 overflow (capped) | top-place-3 | missed |
| Static IR drop | 1.0% per level | not analysed | | open |
| Cells | tile 18,000, top 14,000 | tile 21,932, top 44,864 placed | tile-place-2, top-place-3 | over the estimate |
| signoff lock, design, bench | pass | pass at both levels | a85552e | met |
| signoff mutants | 85% / 70% | top 90% / 80%, tile passes | a85552e | met |
| Whole signoff run | SIGNOFF PASS | not run | | open |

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
| `make tile-place`, `make top-place-repair` | each level through placement (the top through ORFS's post-placement repair) |
| `make tile-timing`, `make top-timing` | slow-corner setup timing of the placed stages |
| `make tile-check`, `make top-check` | hold the placed design to its floorplan targets |
| `python3 model/schedule.py` | check the workload schedule |
| `tests/run_bench.sh` | build and run every run of the top-level testbench |
| `tests/run_stuck.sh` | the stuck-column regression, writing `runs/stuck_column.txt` |

`make ci` runs the model's tests and schedule check, compares regenerated
vectors with the committed ones, `signoff run --only lock,design,bench` at both
levels, the stuck-column regression, the tile through global placement with its
floorplan check (and the check failing on a bad setting), and
`signoff run --early` at both levels, and mutants at both levels. It prints
`ci: N passed, M failed`. From a clean checkout it takes about 35 minutes on
this machine (mutants 7.5, the stuck-column regression 5.3, the tile and the
top's synthesis most of the rest), over the 20 minutes aimed at.
