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

![The routed sa_tile: 8 x 3 elements, scan chains, clock tree and supply straps](runs/sa_tile_routed.png)

The picture shows the routed tile (run tile-route-2, commit 89b35fb).

## Status

`sa_tile` is signed off: its whole `signoff run` prints SIGNOFF PASS (run
tile-route-2, commit 89b35fb), with scan chains, clock tree, routing, GDS and
every deck. The top's first pass (run top-route-1) was placed with scan, got
its clock tree and a global route that kept 6,111 overflow, and was stopped
in the antenna repair of global routing once the tree balancing made its tree
obsolete. No detailed route, GDS or whole signoff run of the top exists yet,
so `signoff/pending` is not written. The next pass (top-route-2) is a full
`make top-gds` from commit bf0fba9.

The RTL is frozen at commit 9c36913 (see RTL freeze below).

Open and known limits:

- Top routing supply: the first pass's global route kept 6,111 overflow,
  almost all of it over macros, where the drain columns' nets cross the
  partial-sum band and the activation buffers' nets cross the activation
  column upright (runs/top_route.rst, runs/top_congestion.rst).
- Top clock tree: the flat design's registers and macro pins arrive between
  3.19 and 4.48 ns at the slow corner (after the tree, placement parasitics),
  so the skew of 1.29 ns is over the 0.7 ns limit; the late sinks sit east of
  the array behind long leaf wires, and the clock path's slew reaches 0.98 ns
  at the tiles' clock inputs. With a balancing step in the tree stage
  (flow/sa_top/clock_balance.tcl), top-route-2's tree reads 0.47 ns of skew
  at the slow corner and 0.49 ns at the fast one, before routing; leaf buffer
  inputs still see up to 0.88 ns of slew (runs/top_route.rst).
- The top's first-pass settings (flow/sa_top/route.mk) stop global routing
  after ten iterations and keep its overflow, skip the repair after it, strip
  the tree's non-default rules before it and cap detailed routing at ten
  iterations, so that a dirty pass can reach the GDS and sign-off.
- Global routing of the top spends most of its time in the antenna repair's
  incremental reroute of the congested design: over 40 minutes for one round
  in top-route-2, after 70 minutes for five in top-route-1. The congestion
  over the macro rows, not the repair, is the cause to fix.
- Own checks not yet run on a final top: flat timing, TM2.bR on the GDS and
  the top's scan flush. The scripts exist, and each fails on its bad input.
- The top's database was built with the functional SDC of before commit
  24813d9, which put every scan port on clk; the change touches only the scan
  ports' output and input delays, and the next build from a clean checkout
  uses the new one.
- The tile's setup margin with scan is +0.064 ns at the slow corner.
- Sizes: the tile has about 23,300 placed cells against 18,000 planned and
  the top's own logic about 45,000 against 14,000 (every IHP flip-flop has a
  reset pin, so each flop without one gets a tie cell, and the macros' test
  pins are tied).
- At K = 32 with accumulating passes the output engine finds only 9 free
  port-A cycles in 32, so passes can be 54 cycles apart with descriptors
  queued (seen with a 5.3 ns `cfg_clk`; the bench's k32 run at 20 ns passes).
- Mutants that no port-level test reaches (survivors of the drawn set): at
  the top, the capture register loading after a write, the activation rule on
  column 8 alone, and self-test and element reset details; in the tile, the
  clock gate's test enable inverted and the element's control register stuck
  or never reset. The stuck-column bench is where a forced fault reaches them.
- Coverage leaves the saturation of the ECC event counters uncovered (65,536
  events), and excludes the self-test's faulty-column outcomes, which only the
  stuck-column bench can force.
- The locked size limits (36,000 cells for the tile, 28,000 for the top) are
  twice the requirements' estimates of 18,000 and 14,000.

## Targets and measured results

Figures name the run in `runs/README.rst` and the commit they come from.
"Open" means not measured yet.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Whole signoff run, tile | SIGNOFF PASS | SIGNOFF PASS, 27 checks | tile-route-2, 89b35fb | met |
| Whole signoff run, top | SIGNOFF PASS | not run yet: detailed routing of the first pass unfinished | top-route-1 | open |
| Compute clock, tile, slow corner | 7.2 ns | setup slack +0.064 ns, extracted, 5% OCV | tile-route-2, 89b35fb | met |
| Hold, tile, fast corner | 50 ps uncertainty | hold slack +0.053 ns | tile-route-2, 89b35fb | met |
| Compute clock, top, slow corner | 7.2 ns | worst slack -0.01 ns after post-placement repair, ideal clock; not yet measured after the tree's repair | top-grt-2, top-route-1 | open |
| Tile clock latency, skew (own registers) | within the top's 5.1 / 0.7 ns | 1.37 ns, 0.050 ns | tile-route-2, 89b35fb | met at the tile |
| Insertion delay, skew over both levels (flat) | 5.1 ns, 0.7 ns | slow 4.01 ns, 0.47 ns; fast 2.31 ns, 0.49 ns, after the top's balanced tree with placement parasitics and the tile's extracted ones (top-route-1 had 1.29 ns of skew) | top-route-2 (4_cts), bf0fba9 | met before routing |
| Flat timing across the hierarchy | no negative slack | not run | | open |
| Scan chains | 4 per tile, 16 at the top | tile 4 x 402 flushed in the final netlist; top 16 stitched (15 x 1,056-1,057 and 1 x 145); a development netlist of the top flushed, the final one not yet | tile-route-2; top-route-1 | met at the tile |
| Tile outline | 1.2 taller than wide, 58% | 654.24 x 786.24 um core (1.20), 59.4% | tile-route-2 | met |
| Channels between tiles | at most 30 um | 29.76 and 26.46 um (`make checks-floorplan` on the tree database) | top-route-1 | met |
| Static IR drop | 1.0% per level | tile 0.087% | tile-route-2 | met at the tile |
| Top global route | no overflow | 6,111 overflow kept after 10 iterations | top-route-1, de1df0e | missed |
| Sustained throughput | 128 MACs per cycle | 128.00 | `sa_top_tb +test=workload`, 9c36913 | met |
| Stuck-column regression | all nine columns | 30 of 30 cases pass | `tests/run_stuck.sh`, 9c36913 | met |
| Coverage, lines and branches | 90% | top 100% / 99.8%, tile 100% / 100% | 118fad2 | met |
| signoff mutants | 85% / 70% | top 93% / 80%, tile 93% / 75% | 9c36913, 89b35fb | met |
| Four-state reset simulation | no X on control outputs | passes | `tests/xprop/run_xprop.sh`, 118fad2 | met |
| Cells | tile 18,000, top 14,000 | tile 23,315 placed, top about 45,000 | tile-route-2, top-grt-2 | over the estimate |

## RTL freeze

The RTL is frozen at commit 9c36913, the last RTL change, which read the
self-test signatures through a multiplexer inside the self-test logic after a
global route of the top found the 216-bit bus across the tiles
(runs/top_place.rst). The tile's RTL has not changed since its placement runs.
A later RTL change needs a reason from a report, a review or a failing test,
and is listed in runs/README.rst.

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
| `make signoff` | both levels to GDS, `signoff run` on each, then the project's own checks (`tests/signoff.sh`) |
| `make tile-gds`, `make top-gds` | each level to its GDS; `tile-views` writes the tile's hand-off views |
| `make tile-check`, `make top-check` | hold the placed design to its floorplan and scan targets |
| `make checks` | flat timing, flat clock insertion and skew, floorplan figures and TM2.bR on the results |
| `make tile-scan-flush`, `make top-scan-flush` | the scan shift simulation of each final netlist |
| `tests/xprop/run_xprop.sh` | the four-state reset simulation of the top in Icarus |
| `python3 model/schedule.py` | check the workload schedule |
| `tests/run_bench.sh` | build and run every run of the top-level testbench |
| `tests/run_stuck.sh` | the stuck-column regression, writing `runs/stuck_column.txt` |

Each own check has a demonstration that must fail: `make tile-check-demo`,
`tile-scan-demo`, `checks-demo`, `tile-scan-flush-demo` and
`tests/xprop/run_xprop.sh --demo`.

`make ci` runs the model's tests and schedule check, compares regenerated
vectors with the committed ones, `signoff run --only lock,design,bench` at both
levels, mutants and coverage at both levels, the four-state simulation and its
failing demonstration, the stuck-column regression, the tile through detailed
placement with its floorplan and chain check (and both checks failing on bad
inputs), the top's synthesis, and `signoff run --early` at both levels. It
prints `ci: N passed, M failed`. From a clean checkout it took about 30
minutes on this machine (mutants 8.8, the stuck-column regression 6.1, the
tile's flow 5, the top's synthesis and the rest), over the 20 minutes aimed
at.
