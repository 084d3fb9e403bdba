=======================
Yasawa-SA integration
=======================

Yasawa-SA is delivered as one hard block, ``sa_top``. It contains six
hardened tiles (``sa_tile``, placed as macros) and 20 SRAM macros, and the
chip sees it through its LEF abstract, one Liberty timing model per corner,
its netlist, parasitics and GDS. The ports and registers are described in the
interface specification (Yasawa-SA interface), and the reasons behind the
numbers below are in the specification (Yasawa-SA specification).

Release 1.3 is commit 38cd2de (Yasawa-SA release notes). The figures
below come from its release run (release run 7), a ``make signoff`` with the
release bars from a clean checkout with an empty build folder, in which
``sa_tile`` and ``sa_top`` each print SIGNOFF PASS and every own check of
the project passes. The views come from the final databases of that run:
the tile's routed database, and the top's after the second pass of its
post-route timing and electrical ECO. The run repeats top-route-26 up to
routing and top-route-28 after it at the same thread counts. Its placement
and clock tree are those of release 1.2, and only the top's routes and the
ECO's repair differ. Every figure below names its run, and the runs are
listed in the run table (Runs). The interface specification and this
document on main correct the minimum ``cfg_rst_n`` length of release 1.3's
documents (see Resets). Releases 1.2 (commit 45a33d4) and 1.1 (a79999a)
are described in the history of this document.

Outline and pins
================

Every figure that depends on the outline and the pin positions is kept in
this one table, taken from the database that the views come from.

.. list-table:: Outline of ``sa_top`` (release run 7)
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Die
     - 3289.92 x 2566.62 um (8.44 mm2)
   * - Core
     - 3249.6 x 2528.82 um, 20.16 um inside the west and east edges and
       18.9 um inside the south and north edges
   * - Signal pins
     - 387, all on the west edge, Metal3, 0.3 x 1.0 um, 1.68 um pitch
   * - Stream input (``s_axis_*``)
     - y = 2307.5 to 2544.4 um
   * - Register port (``reg_*``) and ``irq``
     - y = 2179.8 to 2305.8 um
   * - Clocks, resets, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``
     - y = 1388.1 to 1450.3 um
   * - Stream output (``m_axis_*``)
     - y = 220.1 to 329.3 um, at 0.84 um pitch, at the mouth of the
       partial-sum channel
   * - Supply pins
     - TopMetal2 straps, 8 um wide, from x = 20.16 to 3269.76 um, one VSS
       strap every 60 um from the core's south edge and a VDD strap 30 um
       above each; the abstract gives each one
   * - Tiles
     - six, 663.84 x 793.8 um each
   * - SRAM macros
     - eight activation and four weight ``RM_IHPSG13_1P_256x48_c2_bm_bist``,
       eight partial-sum ``RM_IHPSG13_2P_256x32_c2_bm_bist``

Every signal port is on the west edge, grouped by interface so that each
group faces the logic behind it. The stream input and the register port face
the host logic above the activation macros, the clocks, resets and scan
ports sit level with the channel between the tile rows, and the stream
output faces the partial-sum channel, where the output engine sits. The
chip must bring 387 Metal3 wires to the west edge, about 540 um of it in all. The order of the bits within a
group is in the abstract.

Layers and keep-outs
====================

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Layer
     - Use inside ``sa_top``
   * - Metal1
     - standard-cell rails, closed in the abstract
   * - Metal2 to Metal4
     - signals, closed in the abstract. The SRAMs' supply pins run upright
       on Metal4.
   * - Metal5
     - signals, the tiles' supply straps, and straps over the SRAMs every
       30 um. Closed in the abstract.
   * - TopMetal1
     - grid stripes, 5 um wide, six VDD and VSS pairs per tile pitch.
       Closed in the abstract.
   * - TopMetal2
     - grid straps, which are the supply pins. Open between the straps.

The abstract closes Metal1 to TopMetal1 over the whole outline, because
signals use every layer up to Metal5 across the block and the TopMetal1
stripes cover it. Chip routing can cross the block only on TopMetal2, between
the straps. Inside the block, every SRAM has a keep-out of 5 um for cells and
every tile one of 2 um.

Supply grid
===========

The supply pins are the TopMetal2 straps. They run east to west across the
core, 8 um wide with 22 um between neighbours, alternating VSS and VDD, and
their positions are in the outline table above. The chip's grid lands on
them. A chip strap on TopMetal2 that runs beside one of them for more than
50 um must keep 5 um from it, because both are wider than 5 um (the TM2.bR
rule of the kit).

Static IR drop is limited to 2% per rail, shared as 1.0% inside the tile and
1.0% at the top, since the drops of the two levels add. Both are measured
from the block's own straps, so the drop of the chip's grid up to the
straps comes on top of them.

.. list-table:: Static IR drop and power at the workload
   :header-rows: 1
   :widths: 22 26 26 26

   * - Level
     - VDD drop
     - VSS drop
     - Power
   * - ``sa_tile`` (release run 7)
     - 0.074%
     - 0.087%
     - 29.3 mW
   * - ``sa_top`` (release run 7)
     - 0.236% (2.83 mV)
     - 0.139% (1.67 mV)
     - 320.1 mW, of which 223.0 mW in the macros

Power is sign-off's power check on the final netlist with extracted
parasitics, at the typical corner (1.2 V, 25 C), with the activity of the
testbench's sustained workload (``+test=workload``) at 7.2 ns. The top's
figure counts each tile with the power of its own run.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 44

   * - Clock
     - Functional
     - Scan shift
     - Ports on it
   * - ``clk``
     - 7.2 ns (139 MHz)
     - 40 ns
     - stream ports, ``irq``, and 15 of the 16 scan chains
   * - ``cfg_clk``
     - 20 ns (50 MHz), asynchronous to ``clk``
     - 40 ns
     - register port and one scan chain

``cfg_clk`` may stop while no register access and no reset is under way.
Both clocks are balanced inside the block. The chip sees the clock arrival at
the port registers, which sign-off measures as their mean and as the largest
distance of one register from that mean.

.. list-table:: Clock arrival at the port registers (release run 7, functional mode)
   :header-rows: 1
   :widths: 16 14 20 20 30

   * - Clock
     - Corner
     - Mean arrival
     - Farthest from the mean
     - Port registers
   * - ``clk``
     - slow
     - 3.204 ns
     - 0.149 ns
     - 403
   * - ``clk``
     - fast
     - 1.398 ns
     - 0.097 ns
     - 403
   * - ``cfg_clk``
     - slow
     - 1.185 ns
     - 0.073 ns
     - 76
   * - ``cfg_clk``
     - fast
     - 0.507 ns
     - 0.013 ns
     - 76

In shift mode sign-off counts 1,442 port registers on ``clk`` and 106 on
``cfg_clk``, with the same means. The farthest of them on ``clk`` is
``u_selftest/majority_q``, 0.189 ns from the mean at the slow corner, and on
``cfg_clk`` the reset synchronizer's first stage
(``u_cfg_rst_sync/sync_meta_q``), 0.183 ns from it; sign-off allows 1.2 ns.

The Liberty models of release run 7 give the tree as a clock tree path on
``clk`` of 2.81 to 3.24 ns at the slow corner and 1.23 to 1.47 ns at the
fast corner for a rising edge. Over both levels, counting every
compute-clock register and macro clock pin (15,924 sinks), the flat check
read an insertion delay of 3.403 ns and a skew of 0.428 ns at the slow
corner, and 1.521 ns and 0.245 ns at the fast corner (release run 7). The
specification caps them at 5.1 ns and 0.7 ns.

Port budgets
============

The port budgets count from the mean clock arrival at the port registers, not
from the clock pin, because the chip's bus fabric is balanced to that
arrival. An input must therefore be valid at most the outside delay after the
clock edge as the port registers see it, which comes 3.204 ns after the edge
at the ``clk`` pin at the slow corner (release run 7). Counted from the pin
instead, the clock tree would take all but 0.6 ns of the inside share of
3.78 ns, and no output could meet its budget: the slow model's clock to
``irq`` alone is 3.78 ns at the smallest load.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Ports
     - Clock
     - Outside (max)
     - Outside (min)
     - Inside
   * - stream in and out
     - ``clk``
     - 3.2 ns
     - 0 ns
     - 3.78 ns
   * - ``irq``
     - ``clk``
     - 3.6 ns
     - 0 ns
     - 3.38 ns
   * - register port
     - ``cfg_clk``
     - 9 ns
     - 0 ns
     - 10.78 ns
   * - ``scan_in``, ``scan_out`` in the functional mode
     - the clock of the chain
     - 3.2 ns
     - 0 ns
     - 3.78 ns
   * - all ports in scan shift
     - shift clock, 40 ns
     - 16 ns
     - 0 ns
     - 23.78 ns

The inside share is the period less the outside delay and the 0.22 ns setup
uncertainty. The flow's SDC of each mode sets these delays with
``at_mean_arrival``, which the installed ``signoff`` command provides and
which takes the register nearest the mean arrival as the reference pin.
The hand-off SDC holds the same budgets as plain delays from the clock edge
at the port, with every reference arrival resolved (see Hand-off SDC
below), so the chip reads it without those procedures. The Liberty models
state the same checks from the clock pin. For example ``s_axis_tvalid``
needs -1.41 ns of setup and 2.08 ns of hold against a rising ``clk`` at the
slow corner, for the worse of its two edges (release run 7), so the chip
must hold it for 2.08 ns after the edge at the pin unless its launching
register is clocked as late as the block's.

``rst_n`` and ``cfg_rst_n`` are asynchronous and have no port budget. The
SDC bounds only their spread across the die, to one compute period (7.2 ns).

Resets
======

``rst_n`` resets the compute domain and ``cfg_rst_n`` the configuration
domain. Each is asserted asynchronously and released through a two-stage
synchronizer, and the two may be asserted and released in any order. Both
clocks must run during a reset, because the lengths below count their
periods: the compute reset must flush a read pipeline that has no reset, and
the configuration reset must see the compute side drop its acknowledge.

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Minimum low time
   * - ``rst_n``
     - 4 ``clk`` periods (28.8 ns)
   * - ``cfg_rst_n``
     - 4 ``cfg_clk`` periods and 5 ``clk`` periods, whichever is longer (80 ns
       at the nominal clocks)

With both resets asserted, as at power-up, every interface behaves as for
``rst_n``. The register master must hold ``reg_req`` low while ``cfg_rst_n`` is asserted, because a request still
high when the reset ends is taken as a new access. After ``rst_n`` the fault
map is cleared, so no pass issues until the host writes FAULT_MAP or runs a
self-test, and the SRAMs keep their contents. What each interface shows
during and after each reset is given in the interface specification
(Yasawa-SA interface, Resets).

Scan
====

In scan shift, ``scan_en`` and ``test_mode`` are held at 1 and both clock
pins carry the 25 MHz shift clock (40 ns). ``test_mode`` bypasses the reset
synchronizers, so the tester controls both resets directly, and ``scan_en``
also drives the test enable of every clock gate. In the functional mode both
pins must be 0.

The block has 16 chains, each within one clock domain. A chain that passes a
tile runs through that tile's own chain (four per tile, 402 flops each), so
the lengths count the tiles' flops.

.. list-table:: Scan chains (release run 7)
   :header-rows: 1
   :widths: 20 20 20 40

   * - Chains
     - Clock
     - Length
     - Ports
   * - 8
     - ``clk``
     - 1,059
     - ``scan_in[0]`` to ``scan_in[7]``
   * - 7
     - ``clk``
     - 1,060
     - ``scan_in[8]`` to ``scan_in[15]`` less 12
   * - 1
     - ``cfg_clk``
     - 145
     - ``scan_in[12]``

Chain N runs from ``scan_in[N]`` to ``scan_out[N]``, 16,037 flops in all.
Chains 0 to 11 pass the tiles, and chains 12 to 15 stay in the top's own
logic. The exact order of each chain is in the flow's chain report
(``scan_chains.txt``). A load or unload therefore takes 1,060 shift cycles,
42.4 us at 25 MHz. The top's scan flush simulation shifts a pattern through
every chain of the final netlist with the tiles' netlists inside and checks
that it comes out after exactly the chain's length (``make top-scan-flush``).
All 16 chains flush on the release's netlist view (release run 7).
Release 1.0's netlist view joined the scan ports of chains 12 to 15 to the
outputs of their port buffers. Commit aaf6e68 mended the flow before release
1.1.

Interfaces
==========

The stream input, stream output, register port and interrupt are described
in the interface specification (Yasawa-SA interface), with the register map,
the handshakes and the cases where requests meet. All stream, register and
interrupt ports are registered at the pins.

Known limits
============

These stand for release 1.3's top.

- The tile's Liberty models are the top's own estimate of the tiles. On
  release run 7's layout, the worst path into each tile input bus timed
  through them has no more slack than flat timing, which reads the
  netlists and parasitics of both levels, finds for the same path: in both
  modes at both corners the models come out between 0.000 and 0.171 ns
  below flat timing (``make checks-view-vs-flat``; the table of each bus is
  in runs/view_vs_flat.rst). The check compares the worst path into each
  bus, not every path, and a chip timer that reads the top's models reads
  the tiles through the same models.
- The Liberty models are of the functional mode, with ``scan_en`` and
  ``test_mode`` at 0. Scan shift is timed with the netlist, the SPEF and the
  shift SDC.
- The models carry no derate and no driving cell (see Hand-off views), and
  the hand-off SDC leaves out two timer settings that sign-off turns on
  (see Hand-off SDC).

Hand-off views
==============

``make views`` builds the views of both levels from their final databases
into ``build/views/sa_tile`` and ``build/views/sa_top``. ``TOP_VIEW_RESULTS``
names the top's results folder, by default that of the second pass of the
post-route timing and electrical ECO
(``build/sa_top/results/ihp-sg13g2/sa_top/eco2``), whose database sign-off
judges. ``make signoff`` builds them too. None of them is committed.

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - View
     - File
     - Built by, from
   * - Layout
     - ``sa_top.gds``
     - copy of the flow's ``6_final.gds``, which contains the tiles' and
       SRAMs' layouts
   * - Abstract
     - ``sa_top.lef``
     - ``flow/sa_top/views.tcl`` from ``6_final.odb``: pins, supply pins and
       the closed layers
   * - Timing models
     - ``sa_top_slow.lib``, ``sa_top_typ.lib``, ``sa_top_fast.lib``
     - ``flow/sa_top/views.tcl`` from ``6_final.odb`` with that corner's SPEF,
       the functional SDC, and the corner's cell, SRAM and tile Liberty,
       each corner in an OpenROAD session of its own
   * - Netlist
     - ``sa_top.v``
     - ``flow/sa_top/views.tcl`` from ``6_final.odb``, with the antenna
       diodes. The tiles are instances of ``sa_tile``, whose netlist is in
       the tile's folder.
   * - Parasitics
     - ``sa_top_slow.spef``, ``sa_top_typ.spef``, ``sa_top_fast.spef``
     - ``flow/sa_top/views.tcl`` from ``6_final.odb``, extracted with the
       kit's rules
   * - Constraints
     - ``sa_top.func.sdc``, ``sa_top.shift.sdc``
     - ``flow/lib/handoff_sdc.tcl`` from ``6_final.odb``, the mode's SDC and
       the slow and fast SPEF, in plain SDC (see Hand-off SDC)
   * - Tile views
     - ``sa_tile.gds``, ``.lef``, ``.v``, ``sa_tile_*.lib``,
       ``sa_tile_*.spef``, ``sa_tile.func.sdc``, ``sa_tile.shift.sdc``
     - the tile's views for the top (``make tile-views``, from the tile's
       ``6_final.odb``), its netlist, SPEF per corner and SDC written from
       that database as the top's

The kit has one set of extraction rules. The slow and fast SPEF scale its
capacitance by 1.12 and 0.88, as sign-off's timing does, and keep its
resistance. Each timing model loads only its own corner's Liberty, because
with several corners loaded every model would take the slow corner's delays
and the fast one would hide hold misses. The models carry no driving cell
and no derate, so the chip applies its own 5% on-chip variation to their
arcs.

The tile's Liberty models take the late arcs of every data input at a
0.4 ns edge, and they give each data pin a ``max_transition`` of 0.4 ns, so
that the top's repair and sign-off hold every tile input to the edge that
the arcs assume. The figure is derived in the specification (Yasawa-SA
specification, Floorplan and clocking, Tile). Against a sharp edge it adds
0.14 to 0.20 ns to the setup arcs at the slow corner. In release run 7 the
slowest edge at a tile pin was 0.390 ns (``u_tile_r0_c1/act_skip_in[30]``,
slow corner), and a chip timer that reads the top's netlist with the tile's
models checks the same limit.

Hand-off SDC
------------

The flow's SDC cannot go to the chip as it is, because it sources the SDC
procedures of the installed ``signoff`` command and chooses its reference
registers with OpenSTA queries. ``make views`` therefore reads each mode's
SDC on the final database, as sign-off does (clocks propagated,
``clock_tree_built`` set, the views' SPEF read before and after the SDC),
and writes it back with
OpenSTA's ``write_sdc``. The clocks, uncertainties, propagated clocks, case
analysis, derates, driving cells, loads and exceptions come through
unchanged, and they name only ports and clocks. ``flow/lib/handoff_sdc.tcl``
then resolves each ``-reference_pin``: it adds the reference register's
clock arrival to an input delay and takes it from an output delay, so that
every port delay counts from the clock edge at the port. It also adds
``sdc_version`` 2.1, the units (ns, pF, kOhm) and on-chip variation as the
analysis type, which ``write_sdc`` leaves out.

OpenSTA counts a ``-max`` delay from the late arrival at the reference
register and a ``-min`` delay from the early one. One file serves both
checks that sign-off judges, so its ``-max`` delays take the late arrival at
the slow corner and its ``-min`` delays the early arrival at the fast
corner. The make rule runs one OpenROAD session at each corner, because
sign-off chooses the reference register at each corner separately. For
example, at the top in release run 7:

.. list-table:: Port delays of the top's functional SDC (release run 7)
   :header-rows: 1
   :widths: 22 18 20 20 20

   * - Port
     - Delay
     - Budget
     - Arrival
     - Hand-off SDC
   * - ``s_axis_tdata[0]``
     - input -max
     - 3.2 ns
     - 3.3645 ns
     - 6.5645 ns
   * - ``s_axis_tdata[0]``
     - input -min
     - 0 ns
     - 1.3283 ns
     - 1.3283 ns
   * - ``m_axis_tdata[0]``
     - output -max
     - 3.2 ns
     - 3.3645 ns
     - -0.1645 ns
   * - ``reg_rdata[0]``
     - output -max
     - 9 ns
     - 1.2444 ns
     - 7.7556 ns

The header of each file lists the arrivals at both corners. A setup check
at the fast corner, or a hold check at the slow one, must move each delay by
the difference between them, because the clock tree is much faster at the
fast corner. Left as they are, such checks find the outputs optimistic and
the inputs pessimistic by that difference, for example 1.90 ns on the top's
``clk`` ports and 0.82 ns on the tile's for setup at the fast corner
(release run 7). The
SDC cannot carry two timer settings that sign-off turns on, so the chip's
timer must check recovery and removal at the asynchronous resets and setup
and hold at clock gates.

``make views-check`` checks the hand-off SDC of both levels
(``flow/checks/handoff_sdc.sh``), and ``make views-check-demo`` shows it
failing. For each level and mode, a fresh OpenSTA session at the slow corner
(setup) and one at the fast corner (hold) read the views folder alone: the
level's netlist, SPEF and SDC, the tile's Liberty at the top, and the kit's
cell and SRAM Liberty of the corner. The check fails on any warning or error
while reading, on a line that is not plain SDC, and on a loaded net without
parasitics. It then compares with sign-off's own timing of the same mode and
corner, which its ``timing`` folder records: the slack of every endpoint, as
sign-off lists them; the worst slack of each port group into and out of the
registers; every port delay against sign-off's budget plus the reference
arrival; and the mean arrival at each reference register. The tolerance is
2 ps. The SDC is written to 0.1 ps and the SPEF to six digits, so agreement
is well under 1 ps, while a lost derate, driving cell or load, or a delay
that counts from the wrong arrival, moves slacks by tens of picoseconds at
least. A group whose ports never give an endpoint its worst path has no
figure in sign-off's list, so only its port delays are compared.

The hand-off netlists of release 1.1 and of release run 4 were copies of
the flow's ``6_final.v``, which leaves out the antenna diodes that the layout and the
SPEF contain. On release 1.1's views the check stopped at the SPEF (2,245
warnings at the tile and 8,404 at the top), and slacks timed from them
regardless differed from sign-off's by up to 0.98 ns. The netlists are now
written from the final database with every cell that has a signal pin
(``VIEW_KIND=netlist`` of ``flow/sa_top/views.tcl``). With netlists and SDC
written that way, every mode and corner agreed with sign-off within 0.04 ps
on release 1.1's databases and within 0.06 ps on release run 4's. Release
1.2's and 1.3's own views are written that way, and their release runs put
them through the check. The figures of release run 7:

.. list-table:: Hand-off SDC against sign-off, release run 7
   :header-rows: 1
   :widths: 24 16 16 22 22

   * - Level and mode
     - Check
     - Endpoints
     - Largest difference
     - Port delays compared
   * - sa_tile func
     - setup, slow
     - 5,091
     - 0.02 ps
     - 486
   * - sa_tile func
     - hold, fast
     - 5,091
     - 0.01 ps
     - 486
   * - sa_tile shift
     - setup, slow
     - 3,480
     - 0.02 ps
     - 484
   * - sa_tile shift
     - hold, fast
     - 3,480
     - 0.01 ps
     - 484
   * - sa_top func
     - setup, slow
     - 16,329
     - 0.02 ps
     - 383
   * - sa_top func
     - hold, fast
     - 16,320
     - 0.06 ps
     - 383
   * - sa_top shift
     - setup, slow
     - 16,326
     - 0.02 ps
     - 385
   * - sa_top shift
     - hold, fast
     - 16,324
     - 0.06 ps
     - 385
