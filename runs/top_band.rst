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
