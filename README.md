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

![The routed sa_top of run top-route-9 after its ECO stage](runs/sa_top_routed.png)

The picture shows the routed top of run top-route-9 after its ECO stage
(commit 201b9ca, ECO stage of 867afe1): the activation macros on the west edge, the weight row
on the north edge, the six tiles, and the two partial-sum rows around their
channel on the south edge. The markers beside the top activation pair and at
the east end of the upper partial-sum row are routing violations.

## Status

`sa_tile` is signed off: its whole `signoff run` prints SIGNOFF PASS on the
database of run tile-route-2 (commit 89b35fb), and again at commit 867afe1
with 29 checks passed, after the RTL files that its design description
shares with the top had changed.

`sa_top` is not signed off. Its latest whole `signoff run` (both modes, every corner) judged
run top-route-9 after its ECO stage (commit 201b9ca for the flow, 867afe1 for
the ECO) and printed SIGNOFF FAIL, with 23 checks passed. Every miss
stands in `signoff/pending` with its figure. The revised partial-sum band
(runs/top_band.rst) removed the routing violations over the upper row, the
self-test's registered strobes closed setup after the tree, and hold, the
clocks check (register clock-pin slew and port skew), equiv and the rtl
check now pass. What is left is routing beside the top activation pair and
at the east end of the upper partial-sum row, and the setup, removal,
electrical and flat skew misses listed below.

`make signoff` (tests/signoff.sh) has not yet been run end to end from a
clean checkout, so release 1.0 is not made (doc/release_notes.rst). The
figures below come from runs of the flow's make targets on a build whose
tile stages were taken from the signed-off tile (runs/README.rst).

Open and known limits (top-route-9 after its ECO stage unless named):

- Routing: 1,077 Metal4 shorts, 84 shorts to VDD or VSS and 99 other
  violations in sign-off's routing check, most of them beside the top
  activation pair (38 drc markers in the same places). The stream input's datapath (beat registers, ECC encoders, write data) sits by
  its ports above the activation stack and reaches the pair channels over
  the top macro, whose Metal4 supply pins leave no track. Its detours also
  give the worst setup paths and slew misses below. Run top-route-10
  (commit 486a69d) is down to 803 router markers, all of them there.
- Routing at the east end of the upper partial-sum row: the self-test's
  signature multiplexer stayed north of the row in top-route-9, which left
  an LVS short (VDD with VSS through `u_selftest/signature[37]`) and
  spacing violations there. The pull of commit 486a69d cleared that region
  in top-route-10, which has not been through sign-off.
- Setup -1.819 ns at the slow corner (15 of 15,008 endpoints; the worst are
  the stream input's write data beside the activation stack), and shift-mode removal -0.040 ns at the fast
  corner (`cfg_rst_n` to `u_cfg_rst_sync`, 2 endpoints). Hold passes in both
  modes at every corner.
- Electrical at the slow corner: 199 slew, 33 capacitance and 7 fanout
  misses (clock leaf buffers at 9 loads after the leaf split).
- Antenna: 13 nets over the ratio after the ECO's diodes (210 before).
- Flat clock tree, routed: skew 0.738 ns at the slow corner against 0.7
  (the SRAM clock pins, scheduled early, set the minimum).
- `make signoff` has not run end to end from a clean checkout. In the
  runs above the tile's build was carried over from the signed-off tile,
  because the shared scan-stitch script changed for the top (with an
  identical tile chain report); `make` rebuilds the tile from it.
- Mutants the benches do not kill: at the top the self-test start inverted
  for the prior check (equivalent: the DECIDE step always writes it before
  it is read), the SRAM model's write term in one read path (proved
  equivalent in an earlier draw, time-out in the last), and in the tiles an
  element's control register never reset (equivalent at the ports: the
  column clocks run in reset and the element above shifts in 0). The fault
  bench `sa_fault_tb` is an extra bench: it counts for coverage and mutants
  and not at a release, where `sa_top_tb` alone gives 90% and 85%.
- Coverage excludes two self-test outcomes that no counted bench forces:
  no majority, and the retried check run (stuck-column case 28 forces it).
- At K = 32 with accumulating passes the output engine finds only 9 free
  port-A cycles in 32, so passes can be 54 cycles apart with descriptors
  queued (seen with a 5.3 ns `cfg_clk`).
- Sizes: the tile has about 23,300 placed cells against 18,000 planned and
  the top's own logic 44,260 against 14,000 (runs/top_census.rst). The
  locked size limits (36,000 and 28,000 cells) are twice the requirements'
  estimates.

## Targets and measured results

Figures name the run in `runs/README.rst` and the commit they come from.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Whole signoff run, tile | SIGNOFF PASS | SIGNOFF PASS, 29 checks | tile-route-2's database, 867afe1 | met |
| Whole signoff run, top | SIGNOFF PASS | SIGNOFF FAIL: 23 checks passed; routing, drc, lvs, antenna, slack and electrical open, levels and record failed (the record row is now written, and levels passes against the tile's run at 867afe1) | top-route-9 with its ECO, 201b9ca and 867afe1 | open |
| Compute clock, tile, slow corner | 7.2 ns | setup slack +0.064 ns, extracted, 5% OCV | tile-route-2, 89b35fb | met |
| Hold, tile, fast corner | 50 ps uncertainty | hold slack +0.053 ns | tile-route-2, 89b35fb | met |
| Compute clock, top, slow corner | 7.2 ns | setup slack -1.819 ns, 15 endpoints (-1.244 ns, 56 endpoints, before the ECO) | top-route-9 with its ECO | missed |
| Hold, recovery and removal, top | no negative slack | hold passes in both modes at every corner; shift removal -0.040 ns (2 endpoints) | top-route-9 with its ECO | removal missed |
| Insertion delay, skew over both levels (flat, routed) | 5.1 ns, 0.7 ns | slow 3.413 ns, 0.738 ns; fast 1.497 ns, 0.309 ns | top-route-9 with its ECO | skew missed at the slow corner |
| Register clock-pin slew, typical | 150 ps | 109 ps (signoff clocks check passes) | top-route-9 | met |
| Flat timing across the hierarchy | no negative slack | setup -1.819 ns (slow func), hold -0.040 ns (fast shift, the removal above) | top-route-9 with its ECO | missed |
| Top global route | no overflow | 880 overflow, all beside the top activation pair (2,226 in top-route-6, most of it over the partial-sum row); 637 in top-route-10 | top-route-9, 201b9ca; top-route-10, 486a69d | missed |
| Top detailed route | no violation | 1,236 router markers (1,085 after the ECO); 803 in top-route-10, all beside the top activation pair | top-route-9; top-route-10 | missed |
| Partial-sum band, west gap | at most 60% of its tracks | 200 nets on 339 tracks, 59% (`flow/checks/band_census.tcl` on the floorplan) | top-route-9 | met |
| Scan chains | 4 per tile, 16 at the top | top 16 chains of 145 to 1,059 flops with the tiles' segments wired in the RTL; equiv passes | top-route-9 | met |
| Tile outline | 1.2 taller than wide, 58%; die 520,000 to 540,000 um2 | 654.24 x 786.24 um core (1.20), 59.4%; die 526,956 um2 | tile-route-2 | met |
| Channels between tiles | at most 30 um | 29.76 and 26.46 um (`make checks-floorplan`) | top-route-9 | met |
| TopMetal2 spacing TM2.bR | 5 um beside wide lines over 50 um | no violation in the top's GDS | top-route-9 with its ECO | met |
| Static IR drop | 1.0% per level | tile 0.087%; top VDD 0.149%, VSS 0.119% | tile-route-2; top-route-9 | met |
| Sustained throughput | 128 MACs per cycle | 128.00 | `sa_top_tb +test=workload`, top-route-9's sign-off run | met |
| Stuck-column regression | all nine columns | 30 of 30 cases pass, the nine required ones marked | `tests/run_stuck.sh`, 3a639c0 | met |
| Coverage, lines and branches | 90% | top 100% / 100% with the fault bench (99.5% / 99.3% by `sa_top_tb` alone), tile 100% / 100% | top-route-9's sign-off run; 89b35fb | met |
| signoff mutants | 85% / 70% | top 96.7% / 90% with the fault bench (90% / 85% by `sa_top_tb` alone), tile 93% / 75% | top-route-9's sign-off run; 89b35fb | met |
| Four-state reset simulation | no X on control outputs | passes | `tests/xprop/run_xprop.sh`, 3a639c0 | met |
| Cells | tile 18,000, top 14,000 | tile 23,315 placed, top 44,260 standard cells routed (50,228 in top-route-6) | tile-route-2, top-route-9 | over the estimate |


## RTL changes after the freeze

The RTL was frozen at commit 9c36913. It changed since for reasons from
reports, each named in its commit and in runs/README.rst: the selected
self-test signature is registered (c3ac26c, design review B4), the tiles'
scan segments are wired in the RTL and the feeders' skew lines are packed
arrays (c3ac26c, sign-off's equiv and rtl checks), the column map shares one
register (8b46313, the rtl check), and the self-test's broadcast strobes are
registered (3a639c0, the setup misses of top-route-8). The tile's RTL has not
changed since its placement runs.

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
| `make tile-gds`, `make top-gds` | each level to its GDS |
| `make top-eco` | the scripted ECO stage on the routed top (`flow/sa_top/eco.tcl`), whose results sign-off judges |
| `make views` | the hand-off views of both levels in `build/views` (doc/integration.rst) |
| `make tile-check`, `make top-check` | hold the placed design to its floorplan and scan targets |
| `make checks` | flat timing, flat clock insertion and skew, floorplan figures and TM2.bR on the results |
| `flow/checks/band_census.tcl`, `cell_census.tcl` | the census of the nets across the upper partial-sum row and of the cells that the back end adds |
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
within the 15 cores: from a clean clone of commit 91c48c5 with an empty
HOME it passed 18 of 18 steps in 7.9 minutes (9.8 and 11.4 minutes in
earlier clones while other jobs shared the machine), against 23.0 minutes
run one step after the other.

`make signoff` builds the tile and its views, then runs the tile's
sign-off beside the top's flow, ECO and sign-off, then the views and the
own checks. Its time from a clean checkout is not measured yet: the top's
flow took about 1 hour 15 minutes to the GDS in top-route-9, its ECO 20
minutes and its whole sign-off run 35 minutes (without the kit's extra drc
rules, which a release of this size leaves out and which took 3.6 hours in
top-route-3).
