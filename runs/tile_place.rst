==========================
sa_tile through placement
==========================

The first placement of the tile (run tile-place-1) had a worst setup slack of
-4.13 ns at the slow corner. The worst paths were the column controls and the
reset, whose port buffers drive 128 to 192 loads before ORFS's electrical
repair. After repair_design the tile was at -0.51 ns, again on the shift path
from ``drain_shift`` into the shadow registers, with the multiply-accumulate at
+0.68 ns::

    Startpoint: drain_shift[1] (input port clocked by clk)
    Endpoint: g_row[7].g_col[1].u_pe/shadow_q[...]
    slack (VIOLATED)   -0.51

The cause was the budget, not the tree. The tile's SDC gave the outside
4.2 ns for the column controls, leaving 2.78 ns for a buffer tree to 192
loads. On the first placed top the same signals reached the tile pins with
1.94 ns (``drain_shift``) and 2.65 ns (``col_bypass``) of slack against those
4.2 ns, so the top needs at most about 2.3 ns. We set the outside budget to
3.0 ns (commit c3d336e). The activation hop, which failed by 0.031 ns through
``col_bypass``, closed with the same change.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Failing endpoints
   * - tile-place-1
     - 3_3, before repair
     - -4.13
     - -1900
     - many
   * - tile-place-1
     - 3_5, after repair_design
     - -0.41
     - -33.2
     - shadow and hop endpoints
   * - tile-place-2
     - 3_3, before repair
     - -2.93
     - -1091
     - 576
   * - tile-place-2
     - 3_5, after repair_design
     - 0.00 (worst slack +0.65)
     - 0.00
     - 0

A scratch copy of tile-place-1 was taken through the clock tree, global and
detailed routing with the flow's defaults (6 threads). Global routing had no
overflow (Metal2 41%, Metal3 38%, Metal4 0.3%), and the router ended with 0
markers after 27 minutes. The tree added 297 hold buffers, and its arrivals
spread from 0.63 to 1.53 ns north to south under the three column gates,
which is over the 0.3 ns that ports registers may spread. Balancing the tree,
scan and signoff of the routed tile are not done yet.
