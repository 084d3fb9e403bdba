=========================
sa_top through placement
=========================

Run top-place-1 placed the top with the views of the placed tile (3_5). The die
is 3088.32 x 2449.44 um, because the real tile is 663.84 x 793.80 um and the
activation feeder needs 300 um between the activation macros and the array.
The macro placer found every macro fixed and moved nothing. The floorplan check
(``make top-check``) is clean.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Failing endpoints
   * - 3_3, global placement
     - -1.21
     - -13.58
     - 20
   * - 3_5, after repair_design
     - -0.58
     - -4.64
     - 13

Two of the three worst paths come from the RTL's structure::

    Startpoint: g_drain[6].u_drain_column/u_psum/read_data[3]
    Endpoint:   u_out_engine/psum_unc_count[2]
    slack (VIOLATED)   -0.58

    Startpoint: m_axis_tready (input port clocked by clk)
    Endpoint:   u_out_engine/beat_q[...]
    slack (VIOLATED)   -0.31

The first runs from a partial-sum macro's capture register through the
(30,24) syndrome tree, across the partial-sum band and into an 8-way count.
The fix is a register for each column's error flags before the count. The
second gives ``m_axis_tready`` six cells into the beat register's select after
its 3.2 ns outside budget. The fix is a registered ready with a skid buffer,
which also keeps the port registered at the pin. The third path
(``u_selftest/run_q`` to ``u_col_map``, -0.40 ns) is a long wire on weak cells
that timing repair after the tree handles. The tile-to-tile hop passed at the
top with +5.19 ns on ``act_in``.

A global route capped at three iterations left 12,318 overflow: about 4,000
places of vertical overflow in the activation macro column, 3,100 in the
partial-sum band (the risk of design-review finding R7), 1,950 horizontal over
``u_tile_r1_c0`` where only Metal5 is free, and 290 in the drain strip. An
uncapped global route did not finish in 15 minutes. The floorplan needs more
room for vertical routes in the activation column and the band's gaps. This is
open.

Runs top-place-2 and top-place-3 followed with the fixes. The error flags of
each partial-sum column are now registered before the output engine counts
them, and ``m_axis_tready`` reaches only the output register, the skid
register's valid flag and ``slot_done`` (commit 30297de). The flow now also
runs ORFS's post-placement setup repair (3_6). Run top-place-2 then failed on
two endpoints only::

    Startpoint: u_host/u_act_buffer/bank_d2_q
    Endpoint:   u_host/u_act_buffer/uncorrectable_count[0]
    slack (VIOLATED)   -0.139

This is the same structure in the activation and weight buffers: the bank
multiplexer, the (39,32) decoder and the count adder in one cycle. Their flags
are now registered before counting too (commit a85552e).

.. list-table::
   :header-rows: 1

   * - Run
     - 3_3 WNS (ns)
     - 3_5 WNS (ns)
     - 3_6 WNS (ns)
     - 3_6 TNS (ns)
     - Failing endpoints at 3_6
   * - top-place-1
     - -1.21
     - -0.58
     - not run
     - not run
     - 13 at 3_5
   * - top-place-2
     - -1.65
     - -1.37
     - -0.14
     - -0.16
     - 2
   * - top-place-3
     - -3.21
     - -0.36
     - 0.00 (worst slack +0.07)
     - 0.00
     - 0

Post-placement repair added 693 hold buffers with ideal clocks, which will be
redone once the tree is built. The 3_3 figures are before any electrical
repair and are dominated by unbuffered high-fanout nets. Global routing of
top-place-3 was not run, so the congestion found in top-place-1 is still open.

Global route of top-place-3
===========================

A global route of top-place-3, capped at three congestion iterations as
before, left 16,614 overflow (Metal2 1,189, Metal3 6,707, Metal4 7,770, Metal5
948) at an average usage of 28%, so the overflow is local. Counting the nets in
the congestion report by name, the largest groups are nets of ``u_host``
(8,027 entries, the activation column and the register block), the self-test
signatures ``st_signatures`` (4,971), the drain columns (4,023), the output
engine (2,171) and ``bottom_sums`` (1,223). The signature bus is 216 bits from
the self-test logic beside the drain strip to the register block in the
north-west, and over the tiles it has only Metal5. The next run should read
the signatures through a multiplexer inside the self-test logic, so that 24
wires cross instead of 216, and give the activation column and the
partial-sum gaps more room. This is open.
