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
