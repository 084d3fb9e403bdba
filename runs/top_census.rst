=============================
sa_top band and cell censuses
=============================

Two scripts in ``flow/checks`` count what the top's floorplan must carry.
``band_census.tcl`` counts the nets that cross the upper partial-sum row, by
kind and gap, and the cells that belong in the channel under it.
``cell_census.tcl`` sorts the cells of a database by the step of the flow
that added them. Both were run in OpenROAD with two threads.

Nets across the upper row
=========================

The census ran on three databases with the same synthesized netlist (that
of top-route-6, before the self-test's selected signature got its own
register):

- the old floorplan (top-route-6's ``2_floorplan``), upper row facing
  north, cells by instance path;
- the same run's ``3_5_place_dp``, cells by position;
- the revised floorplan (``2_floorplan`` of the base build), upper row
  facing south into a 237.25 um channel, stream output ports at the
  channel's height, cells by instance path.

The scan chains are not stitched at ``2_floorplan``, so 14 chain nets are
estimated there (2,582 of 6,351 scan flops in the channel, 16 chains).

.. list-table:: Crossing nets, gap 1 (west) / gap 2 / gap 3
   :header-rows: 1

   * - Kind
     - Old, by path
     - Old, placed
     - Revised, by path
   * - sums
     - 48 / 72 / 96
     - 0 / 3 / 0
     - 48 / 72 / 96
   * - drain and slot control
     - 29 / 0 / 0
     - 9 / 0 / 0
     - 29 / 0 / 0
   * - column selects
     - 8 / 0 / 0
     - 0 / 0 / 0
     - 8 / 0 / 0
   * - error injection and counts
     - 43 / 0 / 0
     - 1 / 0 / 0
     - 43 / 0 / 0
   * - signatures and handshakes
     - 54 / 0 / 0
     - 25 / 0 / 0
     - 54 / 0 / 0
   * - clock, reset
     - 2 / 0 / 0
     - 4 / 0 / 0
     - 2 / 0 / 0
   * - scan enable and chains
     - 15 / 0 / 0
     - 11 / 0 / 0
     - 15 / 0 / 0
   * - other
     - 218 / 78 / 115
     - 221 / 73 / 195
     - 0 / 0 / 0
   * - total
     - 417 / 150 / 211
     - 271 / 76 / 195
     - 199 / 72 / 96
   * - share of kept tracks
     - 244 / 87 / 123 %
     - 158 / 44 / 114 %
     - 116 / 42 / 56 %

Each gap is about 78.6 um wide with 5 um halos. Between the halos it has
143 Metal2 and 143 Metal4 tracks, of which the global router keeps 50 and
121 after the layer adjustment (0.65 and 0.15), so 171 in all::

    1      722.99-801.60        78.61   5.0/5.0    Metal2 50 of 143, Metal4 121 of 143, 171 usable, load 199 nets = 116 %
    FAIL gap 1 carries 199 nets on 171 usable vertical tracks (116 %, limit 60 %)

On the old floorplan, the "other" nets are the upper row's own pins, which
faced north while their drain logic belongs in the channel (read data 120,
write data 120, addresses 64, enables 8), and 99 stream output ports placed
above the row. The revised floorplan removes all of them. What is left is
the 216 sums and the channel's control, and the control all goes west.

Gap 1 still fails. It carries 48 sums (logical columns 0 and 1 can only be
reached through it) and 151 control nets, against 102 at 60%. The largest
items are the 30-bit error-injection mask, the 24-bit signature, 22 nets
between the self-test's vote logic and its compare gates (the select of
``candidate_q`` and the compare results), the drain controls (29) and the
estimated chain nets (14). Sending the mask as bit positions would save
about 20, and the 22 compare nets would go if the vote sat in the channel
with the compare, but that is not 97 in all. Each micrometre of gap gives about 2.5
kept tracks, so gap 1 alone would need about 64 um more width. The plan
allows either, and the choice is open.

The placed old database shows why the old band failed: the placer put
193,350 um2 of the channel's cells north of the upper row, and 281 of the
crossings are nets inside the drain pipelines and 99 inside the output
engine.

Channel cells
=============

.. list-table:: Cells that belong in the channel (revised floorplan, by path)
   :header-rows: 1

   * - Group
     - Area (um2)
   * - drain columns
     - 157,403
   * - output engine
     - 84,468
   * - self-test MISRs
     - 22,682
   * - self-test signature logic
     - 11,418
   * - tie cells
     - 30,518
   * - top-level gates
     - 94
   * - hold cells, 384 register-driven macro inputs at 16.33 um2
     - 6,271
   * - total
     - 312,853

The netlist's flops are already scan flops at ``2_floorplan``, so no scan
area is added there. At 55% over the core's 3,048 um width, plus the two
5 um halos, the channel needs 196.6 um::

    channel width 3048.00 um, halos 5.0 and 5.0 um: height needed at 55 % is 196.6 um, and the floorplan has 237.2 um (45.2 % local density)

The revised channel of 237.25 um passes, with 40 um to spare. The west
segment (x 20.2 to 762.3 um) holds drain columns 0 and 1 and, in this
count, the whole output engine and the signature logic: 154,473 um2, which
needs 388.4 um at 55%. The other three segments need 131 to 144 um. So the
output engine cannot sit at the west end. Spread over the two western
segments, the cells need 256 um, more than the channel has. Over the three
western segments they need 214 um, which fits, so the engine must be
allowed to spread east at least to the third gap (x 2,326 um).

Two figures in the count are low. Top-route-6's final database has 766 hold
cells ending on the partial-sum macros' inputs, two for every
register-driven pin, which would add 6,271 um2 (3.7 um of height). And the
tie cells are one for each tied pin (see below).

Congestion over the activation stack and the tiles
==================================================

Top-route-3's last global route left 399 overflow west of the array and 392
over the tiles (its congestion report, 2,421 entries). Its guides
(``route.guide``) show which nets pass there.

West of the array, 326 of the 399 are vertical, at capacity 0, over the
top activation macro ``u_act_b0_m0`` (y 1,942.9 to 2,061.7 um), about 20
nets in every gcell row. Thirty-three nets run upright across that macro:
13 of the activation buffer (write data, addresses, write enable and their
buffers), 11 of the host's other logic, 4 of the stream input, 4 of the
``cfg_clk`` tree and ``inj_psum_mask[20]``. Their drivers sit north of the
stack, near the stream input and the register block (y 2,090 to 2,210 um),
and their loads are pair 0's macro pins and capture registers in the pair's
channel below the macro. The only way round is the channel's east mouth,
and the other 73 overflow (horizontal, 12 of them at capacity 0) sit
there, at x 500 to 600 um. The cause is placement: pair 0's write-side logic is pulled
north by the stream input, while every one of its loads is under the
macro. The same happens, much less, for the pairs below (5 to 13 nets
cross each of them).

Over the tiles, 387 of the 392 are horizontal at capacity 0, and every one
lies in a gcell column that holds a tile's 5.8 um Metal4 supply stripe (at
13.9 um from the tile's west edge and every 50.4 um after). Tile column c0
takes about 270 of them. Its stripes fall inside single 7.2 um gcells,
whereas in c1 and c2 they straddle two, which is probably why c0 loses its
horizontal capacity there, as the record of the top's global-route supply
found for the layer above a closed Metal4. The nets are not the tiles'
own: of the 143 nets that overflow there, 129 have no pin on a tile (47
join the drain strip to the west region, 24 lie in the west region, 23 in
the strip and 10 join the east strip to the west region). Their routes leave the full band and west
region over tile row r1. By the guides, 392 nets cross at least one stripe
column over the tiles (sums 83, drain columns 60, self-test 60, output
engine 49, repair buffers 47, host 37, clocks 29). With the revised band,
most of these nets stay in the channel, so this overflow should fall with
the band's.

Back-end cells
==============

``cell_census.tcl`` on top-route-6's ``6_final.odb`` with its ``1_synth.odb``
for comparison:

.. list-table::
   :header-rows: 1

   * - Kind
     - 1_synth
     - 6_final
     - Area in 6_final (um2)
   * - synthesized cells
     - 32,488
     - 30,554
     - 635,717
   * - tie cells
     - 81
     - 9,535
     - 69,201
   * - timing and design repair buffers
     - 0
     - 5,094
     - 48,171
   * - clock tree buffers
     - 0
     - 1,658
     - 75,207
   * - clock tree dummy loads
     - 0
     - 519
     - 9,578
   * - hold buffers
     - 0
     - 1,626
     - 26,581
   * - antenna diodes (the flow's pin diodes)
     - 0
     - 889
     - 4,839
   * - port buffers
     - 0
     - 353
     - 2,587
   * - standard cells
     - 32,569
     - 50,228
     - 871,881
   * - fill and decap, apart
     - 0
     - 368,241
     - 1,307,141

The synthesized top is 32,569 cells today, not the 21,800 of the first
synthesis. The flow removed 2,065 of them (1,956 of these are synthesis
buffers, 1,218 of them sg13g2_buf_1), replaced 6,351 flops by scan flops and upsized
151 cells. It added 19,674: 9,454 tie cells, 5,094 repair buffers (4,809
``place``, 192 ``wire``, 77 ``rebuffer``), 2,177 clock-tree cells, 1,626
hold cells, 889 pin diodes and 353 port buffers.

Of the repair buffers, 1,033 are in the tree of ``scan_en`` and 173 in that
of ``rst_n_sync``, both held to the fanout limit of 8. The hold cells end
on 766 partial-sum macro inputs, 188 activation and weight macro inputs,
261 scan inputs (shift-mode hold), 360 gate inputs and 51 flop inputs.

The tie cells are the kind whose number serves no purpose. There is one
for every tied pin: 5,248 on the reset pins of flops that have no reset,
4,068 on macro BIST, mask and delay pins, and 217 on tile inputs (the north
row's ``sum_in``). One tie cell can hold many pins nearby, so almost all of
the 9,535 copies, 69,201 um2 in all and 30,518 um2 of them in the
partial-sum channel (18 um of its height), only repeat a neighbour. The
dummy loads of the clock tree (519) serve its balance and were left as they
are.

Not checked
===========

The revised floorplan was only censused by instance path. Nothing was
placed or routed on it, so the chain count is an estimate and the west
end's share of the output engine is not measured. The hold figure is one
cell per register-driven macro input, and the measured ratio on top-route-6
is two. The reasons given for the overflow over the tiles rest on the
congestion report and the guides, not on a route with a changed gcell grid.
