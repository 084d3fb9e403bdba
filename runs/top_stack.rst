=======================================
Top: the activation stack and its ports
=======================================

After the revised partial-sum band (runs/top_band.rst), every detailed-route
marker of top-route-10 (803, commit 486a69d) lay beside the top activation
pair, between y = 2,050 and 2,180 um: 696 Metal4 and 20 Metal5 shorts to the
supply, on ``u_host/write_data`` (139), ``u_host/u_stream_in/codeword``
(103), ``u_host/u_stream_in/beat_data_q`` (99) and a few buffer nets. The
same region held the worst setup paths (beat registers to write data) and
the worst slews of top-route-9's sign-off.

Census
======

``flow/checks/stack_census.tcl`` counts the standard cells west of the tile
array and north of the drain strip by module and region: over the stack
(west of the macros' east edge at 616.6 um, above the top macro at
2,178.9 um), in the stack (the pair channels), and in the activation feeder
between the stack and the tiles. On top-route-9's global placement (commit
201b9ca; top-route-10 differs only in the partial-sum channel)::

    module                           over    stack   feeder
    (top)                             217       39      359
    u_host                             59       35       57
    u_host/u_act_buffer                39     2312     2091
    u_host/u_reg_bridge               341        0      376
    u_host/u_stream_in               2516      260      710
    u_host/u_wgt_buffer                58        0      269
    (other modules: none over the stack)

The stream input sat over the stack, by its ports. It writes all eight
macros, whose pins face the four pair channels, so its write data came down
over the top macro. The macro blocks Metal1 to Metal3 and its Metal4 supply
pins leave no vertical track; global routing is given no capacity there
(flow/sa_top/sram_regions.tcl), yet the detailed router had nowhere else to
go at that density.

Change
======

Commit a423dca makes the area above the stack, from 5 um above the top
macro to the north edge and from the west edge to 5 um east of the macros,
a soft placement blockage. The ports stay where they are (the plan puts
them above the stack, facing the host); only their buffers sit by the pins,
and the logic moves east of the macros, so that its wires come down beside
the stack and enter each pair channel from the east.

top-route-11: the soft blockage, from synthesis
===============================================

Run top-route-11 took the blockage (commit a423dca), the SRAM clock pins fed
one tree stage above their capture leaf instead of two and the leaf copies
kept under the fanout limit (a4df2ad), and a buffer at each scan port
(937f9d2), from synthesis with the tile's views of tile-route-2, at 8
threads. The census of its global placement::

    module                           over    stack   feeder
    (top)                             153       26      410
    u_host                              0       21      129
    u_host/u_act_buffer                 0     2651     1668
    u_host/u_reg_bridge                 0        1      697
    u_host/u_stream_in                  0       40     3361
    u_host/u_wgt_buffer                 0        0      341
    u_selftest                          0        0     3400

Only port buffers and tie cells stay over the stack (the row "(top)").

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-10 (486a69d)
     - top-route-11
   * - setup after the tree's repair (flow, placement parasitics)
     - not recorded
     - +0.053 ns
   * - global-route overflow after the repair
     - 637
     - 2
   * - detailed-route markers
     - 803, all beside the top activation pair
     - 0 (after 5 iterations)
   * - setup in the flow's final report
     - -0.75 ns
     - -1.40 ns (36 endpoints)

The flow's final setup miss moved to the self-test's majority vote: a column
signature register in the partial-sum channel drives an XOR gate there,
whose unbuffered output (340 fF, 4.4 ns of slew) crosses the upper row to
the vote's reduction logic and ``u_selftest/majority_mark_q`` north of it.

The ECO stage (commit b0568d2: a delay cell before each reset
synchronizer, 20% electrical margins, and an antenna round on the routed
wires with a second detailed route) gave, in its own figures at the slow
corner::

    before: setup -1.400 ns (36 endpoints), 79 slew, 19 capacitance pins, 340 antenna nets
    after:  setup -0.450 ns (10 endpoints), 26 slew, 1 capacitance pin, 2 antenna nets
            detailed route 0 markers after the first route and after the antenna round (32 diodes)

Its whole sign-off run (not the release bars; the tile's report was the one
of tile-route-2 at commit 867afe1) printed SIGNOFF FAIL with 22 checks
passed:

* routing passes (no violation, no short); the pending row must go.
* setup -0.914 ns at the slow corner, 12 endpoints, all of them the vote
  (``u_selftest/candidate_q`` to ``u_selftest/majority_mark_q``); recovery
  -0.024 ns, 8 endpoints, on the synchronized reset to the drain columns.
  Hold passes in both modes at every corner (worst +0.039 ns, fast).
  Shift-mode removal passes.
* electrical: 72 slew misses at the slow corner (worst 3.15 ns on a column
  MISR's gate), 3 capacitance misses, none of fanout; 12 SRAM address pins
  over 0.476 ns at the typical corner.
* antenna: 2 nets (ratios 241 and 220, at most 200).
* clocks: one port register in shift mode 1.238 ns from the mean (at most
  1.2), ``u_col_map/col_bypass[5]``, which the tree builder hung on a
  level-5 buffer in the tiles' channel.
* structure: the new scan-port buffers of chains 12 to 15 left the port's
  old net named after the port, and the written netlist joined the
  buffer's output to the port (4 undriven pins, 4 nets with two drivers).
  Fixed in flow/sa_top/post_detail_place.tcl after this run: the port keeps
  its net and the cells move behind the buffer.
* record: the figures moved (setup, wire length).
* drc and lvs found no GDS: the run started before the ECO's GDS was
  written. Run on their own (``--only drc,lvs``), both pass: no drc marker
  (main rules; the kit's extra rules left out as at a release of this size)
  and no lvs short or mismatch, so their pending rows must go too.
* equiv, gatesim, levels, ir (VDD 0.153%, VSS 0.131%), power (322 mW) and
  the rest pass.

top-route-12: the vote's registers into the channel (stopped)
=============================================================

To keep the vote's compare logic on one side of the upper row, run
top-route-12 added the vote's registers (``candidate``, ``majority``,
``majority_mark``, ``west_differs``, ``check_ok``) to the cells that
flow/sa_top/channel_pull.tcl moves into the partial-sum channel, with the
scan-port fix of commit aaf6e68, at 4 threads. The pull moved 1,376 cells
and 202 loose self-test gates (1,300 and 109 in top-route-11). Global
routing then kept 594 overflow (473 on Metal4), over the west half of the
upper row and its west gap (x 400 to 1,300 um, y 300 to 500 um): the
vote's results and their controls now crossed the row instead of the
compare inputs. The run was stopped at global route and the change was not
kept. The vote's path stays open; registering the nine column compares
(one more cycle in the SCAN state) is the cause-level fix, an RTL change
that this run's report calls for.

The release run
===============

Release 1.0's run (runs/release.rst) rebuilt the tile from a clean checkout
of commit b0568d2, got the same tile views, and repeated top-route-11 and
its ECO figure for figure. Its ``signoff run --release`` confirmed the
figures above, with drc and lvs clean, and added one fault of the scan-port
buffers (the structure check; runs/release.rst).

top-route-13: the vote's compares registered in the RTL
=======================================================

Commit efacbf2 registers each column's compare with the candidate
(``u_selftest/equal_q``), so that the vote reads nine flags one cycle
later. Run top-route-13 took it from synthesis (6 threads) with the
scan-port fix of aaf6e68. After placement's repair setup read -0.245 ns on
``equal_q[7]``: the placer put the candidate register (39 of its 48 flops
and copies) and all compare registers north of the upper row, so the
compare still straddled it. The run was stopped there.

top-route-14: candidate and compares pulled into the channel
============================================================

Run top-route-14 adds the candidate and compare registers
(``u_selftest/(candidate|equal)*_q``) to the cells that channel_pull.tcl
moves into the partial-sum channel (1,345 cells and 139 loose self-test
gates moved), from placement at 6 threads. Setup read -0.159 ns after
placement's repair and +0.068 ns after the tree's (top-route-11: +0.053 ns),
but global routing kept 258 overflow over the upper row between x = 800 and
1,400 um, on about ten self-test nets (the vote's inputs and a column
signature) that now cross the macro there rather than the west gap.

Detailed routing ended with 350 markers (Metal4 shorts to the macro's
supply pins over the upper row between x = 1,000 and 1,400 um, on the same
self-test nets), and the flow's final report read setup -2.34 ns (TNS
-6.1 ns) from a column MISR's signature to ``u_selftest/equal_q[6]``. The
pull moves cells straight south at their own x, and the placer had put the
compare registers near the vote, west of x = 1,400 um: column 6's compare
then sits some 1.2 mm from column 6's MISR, and its wires detour over the
macro. The next step is to place each column's compare register beside
its own column's MISR (at its signature registers' x), so that the
compares lie along the channel and only their nine flags travel west. The
change of commit 277c6ac is kept as the start of that step; neither it nor
efacbf2 is through sign-off.

top-route-15: each compare beside its column (stopped)
======================================================

Run top-route-15 (8 threads, from placement) put each column's compare
register at the centre of its column's signature registers (18 registers
with their copies), and every loose self-test gate that the pull moves at
the centre of its neighbours in the channel instead of at its own x.
After placement's repair setup read -1.390 ns (TNS -8.6 ns) on
``u_selftest/equal_q[7]``: the candidate register stayed at the west end
of the channel, and the compare logic of the east columns, now halfway
between the candidate and the column, has long wires on both sides. The
run was stopped after placement and the change was not kept. A compare at
its column needs the candidate there too: a copy of the candidate register
for each group of columns, or the candidate broadcast registered once on
its way east, is the next thing to try.
