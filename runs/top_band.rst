=====================================
Top: the partial-sum band, revised
=====================================

In top-route-6, the best first-pass top, about 400 nets had pins on both
sides of the upper partial-sum row. Global routing ran them over the macros,
where the SRAMs' Metal2 obstructions and Metal4 supply pins leave tracks that
only the global router believes in, and detailed routing turned them into
1,874 Metal4 shorts and detours that cost setup. The band was redesigned as
the specification's Floorplan section now describes: both rows face one
channel that holds every drain column, the output engine and the column
signatures, and only the tiles' sums and the channel's control cross the
upper row.

Census before placement
=======================

``flow/checks/band_census.tcl`` counts, from the synthesized netlist and the
floorplan, every net with pins on both sides of the upper row, and the cells
that the channel must hold (runs/top_census.rst). On the first revised
floorplan, at the old width with 79 um gaps::

    gap 1 = sums 48 + drain/slot 29 + selects 8 + error 43 + signatures 54
            + clk 1 + reset 1 + scan 15 (14 estimated) = 199 nets
    load 116% / 42% / 56% of 171 / 172 / 171 usable tracks  -> FAIL

Sending the error-injection mask as bit positions would save about 20 nets,
far from the 97 needed, so the die was widened instead. At 143 um gaps the
west gap read 199 nets on 331 tracks, 60.1%, and still failed; at 146 um it
passes::

    FAIL gap 1 carries 199 nets on 331 usable vertical tracks (60 %, limit 60 %)   (143 um)
    channel width 3240.48 um: height needed at 55 % is 185.5 um, the floorplan has 237.2 um

The die grew from 3,088.32 x 2,449.44 um to 3,289.92 x 2,566.62 um: 202 um
for the gaps and 117 um for the channel (237 um against 101 um) less 20 um of
drain strip.

Probes at placement
===================

Both probes used top-route-6's synthesized netlist, since only the floorplan
was judged.

.. list-table::
   :header-rows: 1

   * - Probe
     - Change
     - Result
   * - fpA
     - revised band, 143 um gaps, SRAM capacity removed in global routing,
       tie cells shared
     - global route after detailed placement, before the tree, 10 iterations:
       2 overflow (Metal3 1, Metal5 1, both beside the activation stack),
       4.64 m of wire. The placed census put 2,980 channel cells (43,357 um2)
       north of the upper row: drain column 0 west of the array between the
       strip and the activation stack, and the MISRs of columns 0 to 3 and
       7 to 8 beside the tiles' south corners.
   * - fpB
     - fpA with the channel's cells fenced into the channel (an inclusive
       region) for global placement
     - global placement diverged (GPL-0305); the region's target density came
       out at -0.37 for 313,000 um2 of cells in its 738,000 um2. The fence was
       dropped.

A tie cell for every tied pin served no purpose: after global placement the
tie cells in one 20 um square share one cell, up to the fanout limit of 8.
In fpA that removed 3,066 of 6,126 tie-high and 2,672 of 3,449 tie-low cells.

top-route-7: the revised band from synthesis
============================================

Run top-route-7 (commit 6d42478) took the revised band, the new RTL (the
registered signature, the tiles' scan segments wired in the RTL, packed
feeder arrays and the column map's shared register) and the clock trunk
from synthesis. Tie sharing merged 3,095 of 6,150 tie-high and 2,663 of
3,413 tie-low cells, and the scan stitch built 16 chains of 145 to 1,059
flops. Setup after the post-placement repair read -1.009 ns with ideal
clocks, and the tree's repair stayed at -1.093 ns for 1,500 iterations
(531 endpoints), so the run was stopped there. Two causes showed in the
paths::

    u_selftest/g_column_misr[8].u_misr/_205_/Y (sg13g2_nand3_1)   164 fF   1.863 ns
    u_selftest/rebuffer24711 ... rebuffer24592                    40 x sg13g2_buf_1 in series, 4.2 ns

The global placer had again left channel cells north of the upper row
(1,729 of them, the MISR of column 8 in the east strip), so that their
internal nets crossed the row, and the repair after placement had strung
single-fanout rebuffer cells on the self-test's state decode. Removing the
69 chained buffers took setup TNS at placement from -216 ns to -2.9 ns.
From commit 0edeeb9 the channel's cells that the global placer leaves north
of the row move straight south into the channel before legalization, and
the tree stage removes rebuffer chains before its repair.

top-route-8: channel pull and rebuffer chains
=============================================

Run top-route-8 (commit 0edeeb9, from placement) moved 1,765 channel cells
south of the upper row after global placement. After the tree, setup still
read -1.08 ns (TNS -105 ns, placement parasitics), and every miss started at
the self-test's state register::

    213  u_selftest/state_q[*] -> u_selftest/g_act_lfsr[*].u_lfsr/state[*]/D
     16  u_selftest/state_q[*] -> u_selftest/u_wgt_lfsr/state[*]/D
     35  u_selftest/state_q[*] -> u_pass_seq/...
      3  u_selftest/state_q[*] -> u_selftest/g_column_misr[*].u_misr/signature[*]/D

A decode of the state register (seeding, MISR clear, launch) fanned out to
272 pattern-generator flops along the feeder, the column MISRs up to 3 mm
east in the channel and the pass sequencer, in one cycle. Commit 3a639c0
registers those three strobes from the controller's next state, with an
assertion that holds them to the old decode. top-route-8 was routed to the
GDS for its routing figures: global routing kept 1,597 overflow, all beside
the top activation pair, and detailed routing 1,889 markers there (1,638
Metal4 shorts); the band itself was clean. The flow's final report read
setup -0.74 ns.

top-route-9: the registered strobes and early SRAM clocks
=========================================================

Run top-route-9 (commit 201b9ca, from synthesis) took the registered
strobes and SRAM clock pins fed two tree stages above their capture
registers' leaves (commit 201b9ca), which moved the macros' clocks 0.2 to
0.3 ns early.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-8
     - top-route-9
   * - setup after the tree (flow, placement parasitics)
     - -1.052 ns
     - +0.058 ns
   * - hold buffers after placement and after the tree
     - 622 and 780
     - 601 and 471
   * - global-route overflow after the repair
     - 1,597
     - 880
   * - detailed-route markers
     - 1,889
     - 1,236
   * - setup in the flow's final report
     - -0.74 ns
     - -0.63 ns

Of top-route-9's 1,236 markers, 881 lie beside the top activation pair and
355 at the east end of the upper partial-sum row. The first are the stream
input's datapath: its beat registers, ECC encoders and write data sit near
their ports above the activation stack and reach the pair channels over the
top macro, whose Metal4 supply pins leave no track
(``u_host/u_stream_in/beat_data_q``, ``codeword``, ``write_data``). The
second are the 216 column-signature bits: the MISRs and the registered
signature sat in the channel, but the gates of the nine-way multiplexer,
which belong to no channel module, stayed north of the row. Commit 486a69d
pulls such self-test gates into the channel as well (run top-route-10).

A partial sign-off of top-route-9's routed database (timing, routing,
antenna) read::

    setup/func/slow   -1.2436 ns, u_host/u_regs/inject_bit_a_en_q to u_host/u_stream_in/write_data[117]; 56 of 15007 endpoints miss
    hold              passes in both modes at every corner (worst +0.040 ns, fast)
    removal/shift/fast -0.041 ns, cfg_rst_n to u_cfg_rst_sync/sync_meta_q; 4 endpoints
    clocks            register clock-pin slew at typical 109 ps (at most 150); every port-skew item passes
    electrical        slow: 223 slew, 45 capacitance, 7 fanout (clock leaf buffers at 9) misses
    antenna           210 nets
    routing           1,185 Metal4 shorts and 94 shorts to VDD or VSS, beside the top activation pair

top-route-9: the ECO stage and the whole sign-off run
=====================================================

The ECO stage (``make top-eco``) first ran with a second electrical repair
after the antenna diodes (commit c966a6f). That repair split the nets that
the diodes had taken over the fanout limit with ``sg13g2_buf_1`` cells
placed by placement estimates; after routing one of them drove 300 fF on the
reset tree with a 1.89 ns slew, and sign-off's recovery check fell from
+0.079 ns to -1.817 ns (73 endpoints), setup to -2.04 ns. Commit 867afe1
removed that second repair (sign-off leaves diodes out of the fanout
count), and the ECO ran again on the same base database.

.. list-table::
   :header-rows: 1

   * - Sign-off item
     - before the ECO
     - after the ECO (867afe1)
   * - setup, func, slow
     - -1.244 ns, 56 endpoints
     - -1.819 ns, 15 endpoints
   * - recovery, func, slow
     - +0.079 ns
     - passes
   * - hold, every mode and corner
     - passes
     - passes
   * - removal, shift, fast
     - -0.041 ns, 4 endpoints
     - -0.040 ns, 2 endpoints
   * - slew / capacitance / fanout misses, slow
     - 223 / 45 / 7
     - 199 / 33 / 7
   * - antenna nets
     - 210
     - 13
   * - router markers
     - 1,236
     - 1,085

The ECO's rerouted nets beside the activation stack lengthened the worst
setup path, while it cut the number of failing endpoints to a quarter.

The whole ``signoff run`` of the ECO's results, with ``--record``, took 35
minutes at six jobs (drc without the kit's extra rules) and printed::

    SIGNOFF FAIL sa_top (not signed off): 23 passed; failed: levels, record;
    open: routing, antenna, drc, lvs, slack, electrical; not applicable: frozen, rebuilt, faults

Passed among others: equiv (6 of 6, all 6,580 macro inputs), rtl, crossings,
bench (16 of 16), coverage, mutants (96.7% and 90%), gatesim (24 of 24),
clocks (register clock-pin slew 109 ps at typical), ir (VDD 0.149%, VSS
0.119%), power (323.9 mW at the workload), grid, macros, sdc. Failed:
``record``, because its pending row was still listed when the run wrote the
top's first row of runs/signoff.csv, and ``levels``, because the tile's
sign-off report of tile-route-2 predates RTL files that the tile's design
description also lists; a tile run at 867afe1 printed SIGNOFF PASS (29
checks), and the top's levels check then passed. drc found 38 markers (15 M4.b, 5 M4.e, 16 M5.b,
2 M5.e) and lvs one short, VDD with VSS through ``u_selftest/signature[37]``,
both where the routing violations are.

The project's own scripts on the same results: flat timing fails (slow func
setup -1.819 ns; fast shift hold -0.040 ns, the removal above), the routed
flat clock tree fails at the slow corner (skew 0.738 ns, arrivals 2.674 to
3.413 ns, the early SRAM clock pins setting the minimum; fast 0.309 ns), and
the floorplan figures and TM2.bR pass. The cell census of the final
database counts 44,260 standard cells (50,228 in top-route-6): 3,851 tie
cells (9,454), 1,207 hold buffers (1,626), 1,470 clock buffers, 4,958 repair
buffers, 1,319 antenna diodes and 353 port buffers.

top-route-10: the signature multiplexer in the channel
======================================================

Run top-route-10 (commit 486a69d, from placement) moved 112 loose
self-test gates, the signature multiplexer among them, into the channel
with the 1,741 channel cells. Global routing kept 637 overflow and detailed
routing 803 markers, every one beside the top activation pair; the east end
of the upper row is clean. The flow's final report read setup -0.75 ns. The
run has not been through the ECO or sign-off.

Next: the stream input's datapath beside the activation stack. Its beat
registers, ECC encoders and write data sit by the stream ports above the
stack and reach the four pair channels over the top macro; the census of
that region (runs/top_census.rst) and a floorplan change there come first.
