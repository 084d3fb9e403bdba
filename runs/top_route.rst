=======================
sa_top, the first pass
=======================

Run top-route-1 took the top with scan, the routed tile's views and the new
tile abstract from synthesis to the GDS in one pass. The flow's settings of a
first pass keep global-routing overflow and stop detailed routing after 20
iterations, so that every class of violation reaches sign-off.

Clock tree
==========

The tree builder put the six tiles on a macro tree of their own (7 sinks) and
the 5,938 register sinks on an H-tree of 935 clusters. At the slow corner,
with placement parasitics, the tiles' clock pins arrive at 2.10 ns, so their
first registers see about 3.3 ns with the tile's own 1.22 ns, and the top's
registers arrive between 3.33 and 4.70 ns. The insertion delay is within the
5.1 ns limit, but the spread of 1.4 ns is twice the 0.7 ns allowed.

The latest sinks are the self-test's signature registers in the strip east of
the array. Their clock path has 25 buffers of the H-tree and then two long
wires that the tree's wire repair buffered::

     1    0.213    0.063    0.136    3.336 ^ clkbuf_8_106_0_clk_regs/X (sg13g2_buf_16)
     4    0.256    0.085    0.616    3.952 ^ wire25699/X (sg13g2_buf_16)
     8    0.036    0.070    0.732    4.684 ^ clkbuf_leaf_627_clk_regs/X (sg13g2_buf_16)

The H-tree's taps for that strip fall over the tiles, where no buffer can be
placed, so the leaves reach the strip over long wires. Four settings of the
tree builder were tried on a copy of the placed database (clustering diameter
60 and 100 um, with and without level balancing, and two clustering levels):
the top's registers spread between 1.2 and 1.5 ns in every case. The fix has
to come from the tree's structure, for example a trunk of its own for the
east strip or delay added to the early branches after the tree, and is open.
