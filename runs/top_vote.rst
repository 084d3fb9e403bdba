=================================================
Top: the self-test's vote and signature clusters
=================================================

Release 1.0's sign-off (b0568d2, top-route-11 with its ECO) missed setup by
0.914 ns on 12 endpoints, all ``u_selftest/candidate_q`` to
``u_selftest/majority_mark_q``. Commit efacbf2 registers each column's
compare (``equal_q``), so that the vote reads nine flags; top-route-13 to -15
(runs/top_stack.rst) then showed that placement decides the compare's
timing. This record covers top-route-16 onwards.

The paths of top-route-15
=========================

top-route-15 put each compare register at its column's MISR and left the
candidate at the west end of the channel. Its worst path after placement
repair (slow corner, placement parasitics, read from its 3_6 database)::

    g_column_misr[7].u_misr/signature[9]  (x 3,212 um)   0.377
    3 buf_16 towards the west                            1.004
    _3425_ xnor2_1  (0.104 pF load, 1.35 ns slew)        2.341
    _3428_ nand3_1  (0.146 pF load, 2.04 ns slew)        4.502
    _3429_ nor4_2                                        5.674
    wire24411 buf_8, _3448_ and4_1, place20354 buf_16    6.757
    u_selftest/equal_q[7] D  (1.82 ns slew)              7.712   slack -1.400

The compare's own gates were spread between the candidate (x 1,017 um) and
the column (x 3,212 um): the loose-gate pass put each at the centre of its
neighbours, so single-strength XNOR and NAND cells drove 0.1 to 0.15 pF of
wire. The slews stayed under the Liberty limit (2.51 ns), so the electrical
repair left them alone.

Change (commit 52e2c95)
=======================

``flow/sa_top/channel_pull.tcl`` now places, after global placement:

- each column's compare register with its fanout-free fan-in cone (the
  XNORs and the AND tree, about 41 cells) at the centre of that column's
  signature registers;
- the candidate register with its multiplexer (371 cells) at the middle of
  the columns' span, x = 2,039 um, so that neither cycle runs more than half
  the span (about 1.2 mm);
- the signature read (``st_signature``, the register block's 9:1
  multiplexer, 251 cells) beside the candidate, on the same signature nets;
- gates shared by these clusters (inverted signature bits that both
  multiplexers read) at the centre of their loads.

The same commit sets SLEW_MARGIN 30 and CAP_MARGIN 20 for every repair of
the top (the release's sign-off found 72 slew misses on nets the flow's
estimates passed), gives the ECO a 0.15 ns setup margin and up to three
antenna rounds, and moves registers that the tree builder hung on inner
clock nets, more than 0.3 ns before their clock's median leaf register, to
a leaf (the release's shift-mode port-skew miss, ``u_col_map/col_bypass[5]``
at 2.952 ns against a mean of 4.19 ns). Tried on the release's tree
database, that step moved only ``col_bypass[5]``, from 3.23 to 4.60 ns
(median leaf register 4.48 ns).

top-route-16: clusters without the signature read (stopped)
===========================================================

From synthesis at 8 threads, with the compare and candidate clusters only
(the inner-register step then ran before the branch balancing, so it moved
224 registers onto leaf copies; commit 52e2c95 runs it after).

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-15
     - top-route-16
   * - setup after placement repair
     - -1.390 ns (``equal_q[7]``)
     - +0.007 ns (the vote no longer among the misses)
   * - setup after the tree's repair
     - not run
     - +0.053 ns
   * - setup after global-route repair
     - not run
     - +0.038 ns; recovery +0.250 ns (global-route parasitics)
   * - global-route overflow
     - not run
     - 220

Of the 220 overflow, 161 sat in global-route cells without capacity: about
eight self-test nets crossing the upper row over macro ``g_drain[2]``
(x 1,000 to 1,200 um), and 72 around the candidate cluster (horizontal,
x 2,000 to 2,100 um). The band census (``flow/checks/band_census.tcl``) on
the tree's database found the west gap carrying 514 nets on 339 usable
tracks (152%), 341 of them self-test signature and handshake nets: the
register block's signature read (``st_signature`` and 291 multiplexer
gates) sat north of the row, beside the register block, and read all 216
signature bits across the gap. The run was stopped in detailed routing
(16,364 markers after the first iteration).

top-route-17: with the signature read
=====================================

From synthesis at 6 threads (commit 52e2c95 without the shared-gate step).
The band census after placement: west gap 348 nets (103%), of which 176
self-test; 84 self-test gates north of the row still read the channel,
most of them inverters of signature bits that both multiplexers share.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-17
   * - setup after placement repair
     - +0.045 ns
   * - registers moved off inner clock nets
     - 31 (2 to leaves with room, 29 onto leaf copies)
   * - setup after the tree's repair
     - +0.054 ns
   * - global-route overflow
     - 21, one each, around the clusters at x 1,840 to 2,030 um and three
       single nets over the tiles
