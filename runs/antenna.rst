===========================
Antenna ratios on the GDS
===========================

Sign-off's antenna check runs check_antennas on the routed wires. It passed
release 1.3's top, whose GDS, read with the SRAMs' own wires and gates and
with a driver or diode counted only from the metal that joins it, holds one
net over the limit: ``g_drain[3].u_drain_column/u_psum/u_macro/A_BIST_ADDR[0]``
at a ratio of 226 on Metal3, against 200. That figure comes from a check
of release 1.3's GDS with the stricter deck described below; this project
did not rebuild release 1.3's layout to repeat it. This record gives the
change that puts a diode beside every SRAM input (commit 36d9b3d), the
ECO's margin on the cumulative ratio (0284308), the
check that stands in for sign-off on this rule, and the runs that judged
them.

Why the router's check passes
=============================

Each SRAM pin's LEF gives its gate area and the macro's own wire as
ANTENNAPARTIALMETALAREA on Metal2 and ANTENNAMAXAREACAR, up to 70.2 on
the single-port macro's pins and 82.4 on the dual-port macro's (35% and
41% of the limit of 200). The kit's rule, measured as the layers are built,
protects a gate only from the metal that joins it to a diffusion: a net that
reaches its driver only over Metal4 carries all its Metal2 and Metal3 area,
and the SRAM's own, on the SRAM's gates. The kit's antenna deck marks a gate
as protected when any diffusion joins its net, over any metal, and then
allows a ratio of 20,000, so it passes such a net too.

The change
==========

* ``flow/sa_top/sram_diodes.tcl`` puts an ``sg13g2_antennanp`` beside each
  connected input pin of each of the 20 SRAMs before global routing, outside
  the 5 um halo and facing the pin: 5,080 of them. The legalization moves
  some up to 63 um where the pins crowd.
* ``flow/lib/pin_diodes.tcl`` puts one beside each gate that a block output
  drives, the SRAMs' as well as the tiles' (1,529, of which 708 beside gates
  that SRAMs drive; before: the tiles' 821 only).
* Each tile keeps its own diode beside each input port, inside the tile
  (``PIN_DIODES = ports``), so the top adds none beside the tiles' inputs.
* The flow's repair at global route and the ECO put buffers ahead of some
  SRAM pins, which leaves the pin's diode on the driver's net: 3 such pins
  after global route (top-route-32), and the first ECO pass of release run 8
  added 9. The ECO gives every SRAM input whose net has no diode within
  100 um a new one, in each pass.
* Tie sharing counts an SRAM pin as two loads, for its diode, so that a
  shared tie cell stays within the fanout limit of 8 with the diodes.

The check
=========

``flow/checks/antenna_strict.py`` (``make checks-antenna``, a lane of
``tests/signoff.sh``) writes a copy of the kit's antenna deck into the build
folder at run time with three substitutions, those of the signoff command's
notes on closing ('signoff help closing', section ihp-sg13g2): the diode
flag is always 0, and each layer's area counts only where no diffusion joins
the gate through that layer and the ones below it. It runs the copy in
KLayout on each level's whole GDS, with the tiles' and SRAMs' layouts merged
in, and fails on any marker; its demonstration fails on an inverter with a
500 um Metal2 wire (413.7 on Metal2) and passes the same wire with a diode.
Sign-off's own check cannot see these nets. ``signoff/pending`` held the
row ``sa_top:antenna``, with a reason that starts with 'tool:', while
main's top failed this check (top-route-34); under it nothing failed in
sign-off, and sign-off asks that such a row be removed once its fault is
mended, so it went when top-route-36's GDS passed.

Routing with the diodes
=======================

The diodes fill the rows along the SRAMs' pin edges, and the global route
of the top ended with 14 overflow instead of release run 7's 8: ten in the
router cell column at x = 1,785.6 to 1,800 um beside the signature read
(where all of release run 7's lay), two at x = 741.6 and 756 um, and four in
two columns at x = 1,951.2 and 1,980 um inside the pin strip of
``g_drain[4]``'s partial-sum macro, each with capacity 0 and usage 1: two
self-test nets, driven from buffers west of the macro (one in the gap
between the upper macros), crossed the channel's east-west traffic over
the macro on Metal5 and came down to their loads through its pin strip.
The detailed route left six shorts to VDD on Metal4 there, where the
macro's VDD! and VSS! pins stand on Metal4 from its pin edge.

* Release run 8's ECO, whose global routes did not read the SRAM capacity
  regions, kept the six through four rounds and was stopped in its fifth.
  aaab33e gives the ECO those regions, and takes Metal4 capacity away from
  the pin strips, which left the global route unchanged (the router found
  none there already).
* top-route-33's ECO, with the regions, kept the six through four rounds
  too, and was stopped. Each round routes again every net on a cell within
  4 um of a marker, and the macro's outline holds the markers, so each
  round rerouted 188 nets with the macro's. A probe on the base database
  that routed only the two nets, with every other wire in place, took them
  down the gap west of the macro and east through the channel on Metal3
  and ended the detailed route with no marker. 7faad46 takes macros out of
  the markers' neighbours.
* top-route-34's first ECO pass still kept the six through its five
  rounds (27 to 4 nets routed again in each). Its second pass routed its
  66 changed nets and its router reported no marker, and sign-off's routing
  check, drc and lvs of the final database found no short. Why the second
  pass cleared them and the rounds did not was not found; the fix of
  aaab33e and 7faad46 is not shown to be what cleared them.

The ECO's antenna margin
========================

The three nets that top-route-34's GDS holds over the limit (below) read
198.8 to 199.3 on Metal3 in check_antennas on the routed database, so the
ECO's rounds, which stop once check_antennas finds no net, passed them;
the GDS reads them 1.2% to 1.9% higher. ``repair_antennas -ratio_margin``
does not reach a cumulative ratio on routed wires: on top-route-34's final
database it found no net at a margin of 10 nor of 50, while check_antennas
with every layer's cumulative limit lowered to 180 found 52 nets. Since
0284308 the ECO sets each layer's cumulative area ratio limit to 0.9 of the
technology's for its diode repair and its rounds after routing, and puts
the technology's limits back before it writes the database, where it
counts the nets over them again (``eco_routed_antenna_limits.rpt``).

top-route-36 (0284308, in the build folder of this session's main
checkout, from the placement of top-route-34, whose stages' content
stamps it shares, and a new clock tree, next section):

* First pass: the repair found 332 nets, 291 over the technology's limit
  and 41 within 10% of it, and added 639 diodes; 12 diodes were added
  beside SRAM inputs behind new buffers; 1,457 nets were routed. The
  rounds then found 26, 7, 6, 6 and 2 nets over the lowered limits
  (56, 18, 14, 11 and 2 diodes) and ended with 4 over the lowered limits,
  2 over the technology's, and 6 routing markers: one self-test net,
  ``u_selftest/net23373``, from a buffer at (1,655.6, 375.8) to a gate at
  (1,987.6, 281.8) in the partial-sum channel, took Metal4 up into
  ``g_drain[4]``'s pin strip at x = 1,870 um and touched the macro's VDD
  pin and outline there, as in top-route-34.
* Second pass: the repair found 5 nets over the lowered limits and added
  14 diodes; its route of 76 changed nets ended with no net over the
  lowered limits and no marker, and no net over the technology's limits.
  Why the second pass clears the pin-strip markers that the first pass's
  rounds keep was not found.
* ``make checks-antenna-top`` on its GDS: no marker (1,152 s at 4
  threads). Sign-off's antenna check (check_antennas) passed as well.

Clock leaves far from their registers
=====================================

top-route-34's clocks check failed on four register clock pins of
``u_selftest/g_column_misr[8]`` (241.8 ps at the typical corner, at most
150). Their leaf net, ``clknet_3_3_0_clkroot_east_net``, was driven by a
level-3 tree buffer at (3,108.5, 597.2) um, 486 um from the centre of its
four registers at the die's south-east corner; five more self-test
signature leaves of the east branch lay 373 to 578 um from their buffers.
The placement estimate that picks slow clock pins for a local buffer
(0.12 ns) did not show them. Since 0284308 the top's clock balancing moves
the buffer of a leaf whose register sinks form one group (at most 150 um
across) to their centre when it stands more than 150 um from it, leaving
leaves with a macro clock pin alone. top-route-36 moved seven such
buffers; the long wire then drives the moved buffer's input from the level
above. Its sign-off's clocks check passed with a worst register clock-pin
slew of 83.0 ps at the typical corner.

Runs
====

All top runs below start from the same placement: top-route-32
(after b5785b5, a first version of these scripts, in a build folder of its
own), then release run 8 (36d9b3d, a clean clone with an empty build
folder and the release bars), in whose build folder top-route-33 (aaab33e)
and top-route-34 (7faad46) followed; top-route-35 (6fda73e) ran the ECO
again from top-route-33's routed database in a copy of that folder. Those
share one clock tree; top-route-36 (0284308) builds a new one from the same
placement and is main's layout.

.. list-table::
   :header-rows: 1

   * - Run
     - What it gave
   * - top-route-32
     - 5,080 diodes beside SRAM inputs, 708 beside gates that SRAMs
       drive and 821 beside gates that tiles drive; global route 14
       overflow (Metal3 3, Metal4 4, Metal5 7), setup +0.06 ns in the
       flow's report after its repair; 3 SRAM pins without a diode on
       their net after that repair. The tile's GDS of this build folder
       passed ``checks-antenna-tile`` (168 s at 4 threads). Stopped in
       detailed routing.
   * - release run 8
     - tile views and tile SIGNOFF PASS (29 checks with the release bars,
       lock compared; setup +0.064 ns, hold +0.053 ns, every figure equal
       to release run 7's). Top: the same diodes and global route; the
       base detailed route left six shorts to VDD (Metal4) in
       ``g_drain[4]``'s pin strip; the first ECO pass kept them through
       four rounds. Stopped: not a release.
   * - top-route-33
     - global route unchanged by aaab33e; the same six shorts after the
       base route and through four ECO rounds. Stopped.
   * - top-route-34
     - first ECO pass: 9 diodes added beside SRAM inputs, the six shorts
       kept through five rounds (27, 14, 5, 5 and 4 nets routed again);
       second pass: 66 changed nets routed, no marker; signoff routing
       finds no short or open. Sign-off with the release bars: SIGNOFF
       FAIL, 29 passed, clocks failed (four register clock pins of
       ``u_selftest/g_column_misr[8]`` at 241.8 ps at the typical corner,
       at most 150; 0.294 ns at the slow corner, where every other
       register clock pin was under 0.112 ns) and record failed (cell
       area 860,940 um2 against release 1.3's 826,470, allowed 16,529).
       Setup +0.223 ns, hold +0.078 ns, recovery +1.011 ns, removal
       +0.147 ns, IR 0.216% / 0.125%, 320.9 mW, mutants 93.3% / 80%,
       routing, drc (main rules), lvs, electrical and check_antennas
       clean. A record run of its own printed the same clocks failure.
       ``checks-antenna-top``: 3 nets over the limit (1,095 s at 4
       threads), listed below.
   * - top-route-35
     - 6fda73e's ECO step for long clock leaves: at the slow corner on
       top-route-33's routed parasitics the four clock pins read 0.294 ns
       and every other register clock pin under 0.112 ns, so each leaf net
       with register clock pins over 0.2 ns got a buf_8 at their centre (one
       net). The first ECO pass's first marker round then stayed at 80% of
       its fourth detailed-route iteration (29 markers) for over 15 minutes,
       and the run was stopped for the end of the session. The step was
       taken out again.
   * - top-route-36
     - 0284308: new clock tree (seven far leaf buffers moved) and the
       ECO's antenna margin, from the same placement. Global route 9
       overflow (Metal3 4, Metal4 2, Metal5 3); the base detailed route
       left 3 shorts to VSS of ``u_selftest/net23373`` on Metal4 in
       ``g_drain[4]``'s pin strip; ECO passes as above, ending with no
       marker. ``checks-antenna-top``: no marker. Sign-off and its record
       run: see runs/README.rst.

The three nets of top-route-34 (7faad46) over the limit, from ``checks-antenna-top``
(each marker group is the two gates of one input; the cells were found by
their positions in the routed database):

.. code-block:: text

   rule             ratio  gates  gate box (um)
   Ant.b_Metal3      201.3     2  (179.580 2249.860) (179.710 2252.280)   input9591 (buf_1), port reg_wdata[12]
   Ant.b_Metal3      201.3     2  (248.500 1191.290) (249.515 1193.760)   u_host/u_act_buffer/u_act_b1_m2/read_data[17] (sdfrbpq_1)
   Ant.b_Metal3      203.1     2  (622.700 1811.210) (622.830 1813.595)   u_host/u_act_buffer/hold26522 (dlygate4sd3_1), net u_host/write_data[69]

The report of ``tests/signoff.sh --checks`` on top-route-34 (7faad46's
script) printed other layers' figures in its ratio column (1.5 and 7.5);
the figures above are 6fda73e's reading (``--lyrdb``) of the same report
database, by the rule's own layer. Each is flagged from Metal3 to
TopMetal2 with the same ratio: Metal3 area
that no diffusion joins below Metal5. None is a net into an SRAM. check_antennas, which the ECO's antenna
repair followed, passed them; the antenna margin above was made for them,
and top-route-36's GDS holds no net over the limit.
