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
every deck.

`sa_top` is not signed off. Its first routed pass, run top-route-3 (commit
c5ac236), reached the GDS, and a whole `signoff run` (every check, both modes,
every corner) judged it; every miss stands in `signoff/pending` with its
figure. The run printed SIGNOFF FAIL with 20 checks passed and took 3.9
hours, most of it in the drc decks (75 markers, all over the upper
partial-sum row and the top activation pair). The flat
timing, flat clock-tree, floorplan, TM2.bR and scan-flush scripts ran on the
same results. Run top-route-5 (commit 89d32fe), with repair after global
routing, reached the GDS too, and so did run top-route-6 (commit 682c0c9,
with no antenna round), whose 2,141 router markers are the fewest so far;
partial signoff runs judged their timing, electrical, clock and routing
checks (runs/top_route.rst). The picture shows top-route-6.

![The routed sa_top of run top-route-6: the markers over the upper partial-sum row and the top activation pair are the routing violations](runs/sa_top_routed.png)

The RTL is frozen at commit 9c36913 (see RTL freeze below).

Open and known limits:

- Top routing: global routing keeps overflow over the upper partial-sum row
  (2,485 after ten iterations in top-route-3, 2,301 after forty in
  top-route-4), and detailed routing turns those wires into 4,966 markers,
  almost all Metal4 shorts to the SRAMs' supply pins. Nets with pins on both
  sides of the row (drain columns' address and new-sum registers, the output
  engine's read data) do not all find the row's three gaps. Three placement
  probes did not remove it (runs/top_congestion.rst). Sign-off's routing,
  drc and lvs checks fail on it.
- Top timing of top-route-3: setup -4.79 ns at the slow corner where weak
  cells drive detoured wires with no repair after global routing (296 slew
  and 69 capacitance misses), hold -0.227 ns at three macros' address pins.
  With that repair (commit 89d32fe, run top-route-5) the slew misses fall to
  72 and setup reads -2.79 ns without the scan_in paths, still through the
  detours: global routing runs over the upper row where detailed routing
  goes around it. Hold after routing (-0.18 to -0.23 ns at macro pins) has
  no repair after detailed routing yet.
- Top clock, routed (top-route-3, flat, both levels): skew 0.860 ns at the
  slow corner against 0.7 (tiles' registers between 3.21 and 3.70 ns), 0.420
  ns at the fast corner; the balancing was tuned on placement parasitics,
  which read 0.485 ns. Register clock-pin slew reaches 281 ps at three
  configuration-clock pins at the typical corner (limit 150).
- Sign-off's equiv check counts the 24 tile scan_in pins that the top's scan
  stitching rewires as changed macro inputs, and its [[inserted]] list takes
  only ports, so the row in `signoff/pending` starts with 'tool:'. The top's
  scan flush of the final netlist stands in: it shifts every chain, with the
  tiles' segments, through those pins.
- Antenna: 16 top nets over the ratio after one round of repair in detailed
  routing (worst 538 against 200).
- The top's first-pass settings (flow/sa_top/route.mk) keep global-routing
  overflow and cap detailed routing at ten iterations, so that a dirty pass
  reaches the GDS and sign-off.
- The tile's setup margin with scan is +0.064 ns at the slow corner.
- Sizes: the tile has about 23,300 placed cells against 18,000 planned and
  the top's own logic about 50,000 against 14,000 (every IHP flip-flop has a
  reset pin, so each flop without one gets a tie cell, and the macros' test
  pins are tied).
- At K = 32 with accumulating passes the output engine finds only 9 free
  port-A cycles in 32, so passes can be 54 cycles apart with descriptors
  queued (seen with a 5.3 ns `cfg_clk`; the bench's k32 run at 20 ns passes).
- Mutants that no port-level test reaches (survivors of the drawn set in
  top-route-3's run): at the top, bit 2 of the activation buffer's
  uncorrectable-error count stuck at 0 in the ECC flag, the west-difference
  flag of column 8 stuck at 0, the self-test start inverted for the prior
  check and the self-test's DECIDE case stuck on for the unrepairable flag;
  inside the tiles, an element's control register never reset (two draws).
  The stuck-column bench is where a forced fault reaches the self-test ones.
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
| Whole signoff run, top | SIGNOFF PASS | SIGNOFF FAIL: 20 checks passed; equiv, rtl, routing, antenna, drc, lvs, slack, clocks, electrical, sdc and record failed (3.9 hours, most of it drc) | top-route-3, c5ac236 | open |
| Compute clock, tile, slow corner | 7.2 ns | setup slack +0.064 ns, extracted, 5% OCV | tile-route-2, 89b35fb | met |
| Hold, tile, fast corner | 50 ps uncertainty | hold slack +0.053 ns | tile-route-2, 89b35fb | met |
| Compute clock, top, slow corner | 7.2 ns | setup slack -4.79 ns (261 endpoints), extracted; -1.42 ns after the repair at global routing of top-route-5, with global-route parasitics | top-route-3, c5ac236; top-route-5, 89d32fe | missed |
| Hold, top | no negative slack | -0.227 ns at three macros' address pins (func, slow); shift-mode misses across the clocks removed by the SDC of 89d32fe | top-route-3, c5ac236 | missed |
| Tile clock latency, skew (own registers) | within the top's 5.1 / 0.7 ns | 1.37 ns, 0.050 ns | tile-route-2, 89b35fb | met at the tile |
| Insertion delay, skew over both levels (flat) | 5.1 ns, 0.7 ns | routed: slow 3.92 ns, 0.860 ns; fast 1.82 ns, 0.420 ns (placement parasitics had read 4.12 ns, 0.485 ns) | top-route-3, c5ac236 | skew missed at the slow corner |
| Flat timing across the hierarchy | no negative slack | setup -4.792 ns (slow func), hold -0.227 ns (slow), -0.221 ns (fast), both modes | top-route-3, e0d1672 SDCs | missed |
| Scan chains | 4 per tile, 16 at the top | tile 4 x 402 and top 16 chains (15,999 flops with the tiles' segments) flushed in the final netlists | tile-route-2; top-route-3 | met |
| Tile outline | 1.2 taller than wide, 58% | 654.24 x 786.24 um core (1.20), 59.4% | tile-route-2 | met |
| Channels between tiles | at most 30 um | 29.76 and 26.46 um (`make checks-floorplan` on the final top) | top-route-3 | met |
| TopMetal2 spacing TM2.bR | 5 um beside wide lines over 50 um | no violation in the top's GDS | top-route-3 | met |
| Static IR drop | 1.0% per level | tile 0.087%; top VDD 0.15%, VSS 0.18% | tile-route-2; top-route-3 | met |
| Top global route | no overflow | 2,485 overflow kept after 10 iterations (6,164 before the floorplan fix) | top-route-3, c5ac236 | missed |
| Top detailed route | no violation | 4,966 router markers, almost all Metal4 shorts over the upper partial-sum row | top-route-3, c5ac236 | missed |
| Sustained throughput | 128 MACs per cycle | 128.00 | `sa_top_tb +test=workload`, 9c36913 | met |
| Stuck-column regression | all nine columns | 30 of 30 cases pass | `tests/run_stuck.sh`, 9c36913 | met |
| Coverage, lines and branches | 90% | top 100% / 99.8%, tile 100% / 100% | 118fad2 | met |
| signoff mutants | 85% / 70% | top 93% / 80% (28 of 30, 16 of 20), tile 93% / 75% | top-route-3 signoff run; 89b35fb | met |
| Four-state reset simulation | no X on control outputs | passes | `tests/xprop/run_xprop.sh`, 118fad2 | met |
| Cells | tile 18,000, top 14,000 | tile 23,315 placed, top 49,996 standard cells routed | tile-route-2, top-route-3 | over the estimate |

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
