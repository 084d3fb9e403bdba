==========================
sa_top global-route supply
==========================

The capped global route of top-place-3 left 16,614 overflow, and the record of
that run put the 216-bit signature bus first among the named nets. With the
signatures read through a multiplexer in the self-test logic (commit 9c36913),
run top-grt-1 placed the top again without scan and routed it globally with
three congestion iterations, as before::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          233534         74382           31.85%             1 /  2 / 1039
    Metal3          426561        167206           39.20%             3 /  1 / 3005
    Metal4          571881        101695           17.78%             1 /  4 / 6865
    Metal5          730965        156579           21.42%             4 /  1 / 1378
    Total          1962941        499862           25.46%             9 /  8 / 12287

Of the 12,287, 11,579 lay in global-routing cells of zero capacity. A third of
them ran straight across tile row r0: the 32 bits of ``st_act_sig_out``, from
the self-test's signature register in the east strip to the register block in
the west, had no horizontal capacity anywhere over the tiles.

Cause
=====

The tile's abstract closed Metal1 to Metal4 over its whole outline and left
Metal5 to the supply straps, so Metal5 should have been free between them.
Three global routes of the same placement with edited copies of the abstract
showed where the capacity went (Metal5 resource as the router counts it):

.. list-table::
   :header-rows: 1

   * - Tile abstract
     - Metal4 resource
     - Metal5 resource
   * - Metal1 to Metal4 closed (as built)
     - 571,881
     - 730,965
   * - Metal5 supply pins cut to 10 um stubs
     - 571,881
     - 730,965
   * - Metal4 obstruction removed
     - 1,307,547
     - 1,405,667
   * - Metal4 as its real shapes
     - 1,113,646
     - 1,212,581

The global router blocks the layer above a closed obstruction as well, so the
closed Metal4 took Metal5 away over all six tiles, while the supply pins cost
nothing.

Fix
===

The tile's abstract now closes Metal1 to Metal3 and gives Metal4 as its real
shapes: 1,152 rectangles, which are the tile's supply stripes and its few
Metal4 wires (16,914 um of its 604,990 um of signal wire in tile-route-1). The
detailed router keeps its spacing to them. The same capped route with the new
abstract left 7,620 overflow (Metal2 838, Metal3 45, Metal4 5,047, Metal5
1,690), and the runs across the tiles fell from 3,738 entries to a few dozen.

The rest sat in two places, again in cells of zero capacity. In the
partial-sum band, the read and write nets of the drain columns crossed the
upper macro row, because the placer had put part of each column's logic in
the drain strip above it, and upright routes cannot cross a macro. In the
activation column, the buffer wrappers' nets crossed the macros in the same
way.

Guides and the scan enable
==========================

Run top-place-4 guided each drain column pair into the channel that its
macros' pins face, and each activation pair's wrappers into the pair's
channel. The global placer stopped::

    [WARNING GPL-0302] Target density 0.5500 is too low for the available free area.
    [INFO GPL-0023] Placement target density:      -0.1600
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

Each guide lay between two macros and their halos, and the placer counted
355,835 um2 of fixed area in a region of 64,077 um2. The guides were dropped
again, and the band and the activation column are left to the router's
iterations.

Run top-grt-2, the first with scan at the top, placed and stitched cleanly
(16 chains, 179,406 um of chain wire after 2-opt against 207,046 before),
but its global route crashed::

    [WARNING GRT-0281] Net scan_en has a large fanout of 6359 terminals.
    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (76, 200) usage=65535 limit=2800

The functional SDC holds scan_en and test_mode at 0 by case analysis, and the
flow's port buffering skips such inputs, so 6,358 scan-enable pins hung on the
port's net. The flow now reads its own SDC (sa_top.flow.sdc), the functional
one with both ports left free and given the column controls' 4.2 ns budget.
The flow then buffers them and repairs hold on the shift paths as the tile's
flow already did. Sign-off keeps reading the functional and shift SDCs.

Partial-sum band and activation gaps
====================================

Run top-route-2's global route kept 6,164 overflow after ten iterations,
5,576 of it in cells of zero capacity. A census of its tree database by
module and region (cell area in um2) showed where the crossing nets came
from:

.. list-table::
   :header-rows: 1

   * - Cells
     - Drain strip
     - Upper-row gaps
     - Channel
   * - drain columns
     - 51,716
     - 7,074
     - 125,230
   * - self-test
     - 35,593
     - 71
     - 0
   * - output engine
     - 15,562
     - 3,787
     - 5,155

Both rows of partial-sum macros faced the channel, yet the placer had put a
quarter of the drain columns' cells in the strip above the upper row, and
their nets to the macro pins ran straight over the upper row, where Metal2
and Metal4 have no capacity. In the activation stack, the gaps between one
pair and the next have no macro pins, yet held 52,000 um2 of cells (buffer
wrappers 15,885, stream input 14,651), whose nets crossed a macro to reach a
pair channel.

Fix (commit c5ac236): the upper row is mirrored so that its pins face the
drain strip, where even logical columns' logic now sits beside its macro;
odd columns face the channel as before. The three gaps between activation
pairs are placement blockages and carry only wires. The floorplan check now
holds each partial-sum macro to 100 um clear in front of its pins.

The same ten-iteration global route (run top-route-3) kept 2,485 overflow,
by region of its congestion report:

.. list-table::
   :header-rows: 1

   * - Region
     - top-route-2
     - top-route-3
   * - partial-sum band (below the array)
     - 3,321
     - 1,693
   * - over the tiles
     - 1,267
     - 393
   * - west of the array (activation stack and feeders)
     - 1,576
     - 399

What remains in the band is again crossing of the upper row at zero capacity:
drain cells of odd columns left in the strip, even ones left in the channel,
and the output engine, which reads both rows and drives the stream ports on
the west edge. A probe that moved every drain cell to its own macro's side
after global placement (run top-grt-3, not committed) raised the nets with
pins on both sides of the upper row from 400 to 533, because the odd
columns' column-select multiplexers then took both candidate sums across
the row instead of the selected one; its ten-iteration global route kept
4,462 overflow, against 2,485 without the move, and the move was dropped.

A second probe (run top-grt-4, not committed) put a feedthrough buffer in
the nearest gap of the upper row on each of 233 nets that had pins on both
sides of the row and no gap within their span, so that the far side's pins
hung on a net that starts in the gap. On the same detailed placement of
top-route-3, a capped global route left the same overflow with and without
the buffers: 5,883 and 5,885 after three iterations, 956 and 1,020 after
fifteen. What removes overflow here is the router's iterations, not the
nets' start points, and the buffers were dropped.

A third probe (run top-grt-5, not committed) moved the 850 drain cells that
lay on the far side of the upper row from their macro's pins, in x only, to
the nearest gap, and legalized them. On top-route-3's global placement with
fifteen iterations, the capped route kept 1,706 overflow against 895 without
the move, and it was dropped too.

More iterations alone do not remove the rest. Run top-route-4 routed
top-route-3's tree database globally with forty iterations: the overflow
read 2,760 after ten, 1,942 after twenty, 2,278 after thirty and 2,301 after
forty, still almost all of it over the upper partial-sum row. In the band,
the nets that cross a macro at zero capacity are of two kinds: an even
column's address register, hold buffer or repair buffer in the channel that
drives its macro's pins in the strip, and an odd column's new-sum register
in the strip, drawn there by the tiles' sum pins, whose loads are in the
channel; some lie within 30 um of a gap and still cross the macro, because
the west gap also carries the output engine's read data. The band stays
open (see top_route.rst for what it costs in detailed routing).

A fourth probe (run top-grt-6, not committed) moved only the 193 cells of
the 53 nets that a fifteen-iteration route of top-route-3's detailed
placement had kept over the upper row, each to 15 um beside the nearest gap,
and routed again: 1,198 overflow against 956. The figure of one capped route
moves by a third or more between neighbouring placements and iteration
counts (2,485 after ten iterations, 1,942 after twenty and 2,301 after forty
on top-route-3's tree; 3,891 after twenty on top-route-5's), so a probe
judged by a single route can hide a gain of that size. The next probes should
be judged by the nets kept at zero capacity over several routes, or by
detailed routing.
