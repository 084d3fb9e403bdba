=======================
Yasawa-SA integration
=======================

Yasawa-SA is delivered as one hard block, ``sa_top``. It contains six
hardened tiles (``sa_tile``, placed as macros) and 20 SRAM macros, and the
chip sees it through its LEF abstract, one Liberty timing model per corner,
its netlist, parasitics and GDS. The ports and registers are described in the
interface specification (Yasawa-SA interface), and the reasons behind the
numbers below are in the specification (Yasawa-SA specification).

``sa_top`` is not signed off. Release 1.0 (commit b0568d2, Yasawa-SA
release notes) builds the views from its release run: the tile's routed
database, which is signed off and identical to run tile-route-2, and the
top's database after its ECO stage, which repeats run top-route-11
(runs/top_stack.rst). The release's open items are listed in its release
notes. Its top netlist view has a known fault at the scan ports of chains
12 to 15 (see Known limits). Every figure below names its run, and the runs
are listed in the run table (Runs); figures from earlier runs stand where
the release run did not measure them.

Outline and pins
================

Every figure that depends on the outline and the pin positions is kept in
this one table, taken from the database that the views come from.

.. list-table:: Outline of ``sa_top`` (run top-route-9)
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
     - six, 663.84 x 793.8 um each (tile-route-2)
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
   * - ``sa_tile`` (tile-route-2)
     - 0.074%
     - 0.087%
     - 29.3 mW
   * - ``sa_top`` (release 1.0)
     - 0.153% (1.84 mV)
     - 0.131% (1.58 mV)
     - 322.0 mW, of which 223.0 mW in the macros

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

Both clocks are balanced inside the block. The chip sees the clock arrival at
the port registers, which sign-off measures as their mean and as the largest
distance of one register from that mean.

.. list-table:: Clock arrival at the port registers (release 1.0's run, functional mode)
   :header-rows: 1
   :widths: 16 14 20 20 30

   * - Clock
     - Corner
     - Mean arrival
     - Farthest from the mean
     - Port registers
   * - ``clk``
     - slow
     - 4.190 ns
     - 0.244 ns
     - 403
   * - ``clk``
     - fast
     - 1.806 ns
     - 0.085 ns
     - 403
   * - ``cfg_clk``
     - slow
     - 1.182 ns
     - 0.078 ns
     - 77
   * - ``cfg_clk``
     - fast
     - 0.504 ns
     - 0.017 ns
     - 77

In shift mode one ``clk`` port register, ``u_col_map/col_bypass[5]``, sits
1.238 ns from the mean at the slow corner (sign-off allows 1.2 ns), because
the tree builder hung it on a level-5 buffer in the tiles' channel.

The Liberty models of top-route-6 gave the tree as a clock tree path on
``clk`` of 2.85 to 3.81 ns at the slow corner and 1.33 to 1.82 ns at the fast
corner for a rising edge; the release's models were not read for it. Over
both levels, counting every
compute-clock register and macro clock pin, the flat check read an insertion
delay of 3.92 ns and a skew of 0.860 ns at the slow corner, and 1.82 ns and
0.420 ns at the fast corner (top-route-3). The specification caps them at
5.1 ns and 0.7 ns, so the slow skew is still over.

Port budgets
============

The port budgets count from the mean clock arrival at the port registers, not
from the clock pin, because the chip's bus fabric is balanced to that
arrival. An input must therefore be valid at most the outside delay after the
clock edge as the port registers see it, which comes 3.557 ns after the edge
at the ``clk`` pin at the slow corner (top-route-6). Counted from the pin
instead, an output would have only 3.78 - 3.56 = 0.22 ns for its register and
wire.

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
uncertainty. The SDC of each mode sets these delays with ``at_mean_arrival``,
which the installed ``signoff`` command provides (``/opt/signoff/sdc.tcl``),
and the chip must read the SDC with that file in place or replace the
reference pin by the mean arrival above. The Liberty models state the same
checks from the clock pin. For example ``s_axis_tvalid`` needs -1.16 ns of
setup and 2.00 ns of hold against a rising ``clk`` at the slow corner
(top-route-6), so the chip must hold it for 2 ns after the edge at the pin
unless its launching register is clocked as late as the block's.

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
     - 4 ``cfg_clk`` periods and 4 ``clk`` periods, whichever is longer (80 ns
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

.. list-table:: Scan chains (run top-route-6)
   :header-rows: 1
   :widths: 20 20 20 40

   * - Chains
     - Clock
     - Length
     - Ports
   * - 14
     - ``clk``
     - 1,057
     - ``scan_in[0]`` to ``scan_in[15]`` less 5 and 8
   * - 1
     - ``clk``
     - 1,056
     - ``scan_in[8]``
   * - 1
     - ``cfg_clk``
     - 145
     - ``scan_in[5]``

Chain N runs from ``scan_in[N]`` to ``scan_out[N]``, 15,999 flops in all.
The exact order of each chain is in the flow's chain report
(``scan_chains.txt``). A load or unload therefore takes 1,057 shift cycles,
42.3 us at 25 MHz. The top's scan flush simulation shifts a pattern through
every chain of the final netlist with the tiles' netlists inside and checks
that it comes out after exactly the chain's length (``make top-scan-flush``).

Interfaces
==========

The stream input, stream output, register port and interrupt are described
in the interface specification (Yasawa-SA interface), with the register map,
the handshakes and the cases where requests meet. All stream, register and
interrupt ports are registered at the pins.

Known limits
============

These stand for release 1.0's top (its release run, runs/release.rst). Each
also has its row in signoff/pending.

- Setup misses by 0.914 ns at the slow corner (12 endpoints, all inside the
  self-test's vote) and recovery by 0.024 ns (8 endpoints, the synchronized
  reset to the drain columns). Hold and removal pass in both modes at every
  corner. The Liberty models carry these paths inside the block as they
  are; none of them reaches a port.
- Electrical: 72 slew and 3 capacitance misses at the slow corner inside the
  block, and 12 activation-macro pins over their slew limit at the typical
  corner.
- 2 nets are over the antenna ratio (241 and 220, at most 200).
- One scan-port register is 1.238 ns from the mean clock arrival in shift
  mode, against sign-off's 1.2 ns.
- The netlist view ``sa_top.v`` joins ``scan_in[12]`` to ``[15]`` to the
  outputs of their port buffers (the layout is right: lvs passes). Do not
  simulate or time those four chains from this netlist; the flow is fixed
  after the release (commit aaf6e68).
- The compute-clock skew over both levels was not measured on the release
  (the flat script stopped on the netlist fault above); top-route-9 read
  0.738 ns at the slow corner against 0.7 ns.
- The Liberty models are of the functional mode, with ``scan_en`` and
  ``test_mode`` at 0. Scan shift is timed with the netlist, the SPEF and the
  shift SDC.
- The tile's Liberty models were written with its nominal extraction at every
  corner (tile-route-2), as the top was built with them.

Hand-off views
==============

``make views`` builds the views of both levels from their final databases
into ``build/views/sa_tile`` and ``build/views/sa_top``. ``TOP_VIEW_RESULTS``
names the top's results folder, by default the ECO stage's
``build/sa_top/results/ihp-sg13g2/sa_top/eco2`` (its second pass), whose database sign-off
judges. ``make signoff`` builds them
too. None of them is committed.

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
     - copy of the flow's ``6_final.v``. The tiles are instances of
       ``sa_tile``, whose netlist is in the tile's folder.
   * - Parasitics
     - ``sa_top_slow.spef``, ``sa_top_typ.spef``, ``sa_top_fast.spef``
     - ``flow/sa_top/views.tcl`` from ``6_final.odb``, extracted with the
       kit's rules
   * - Constraints
     - ``sa_top.func.sdc``, ``sa_top.shift.sdc``
     - copies of the SDC of each mode
   * - Tile views
     - ``sa_tile.gds``, ``.lef``, ``.v``, ``sa_tile_*.lib``,
       ``sa_tile_*.spef``, ``sa_tile.func.sdc``, ``sa_tile.shift.sdc``
     - the tile's views for the top (``make tile-views``, from the tile's
       ``6_final.odb``), and its SPEF per corner extracted again from that
       database

The kit has one set of extraction rules. The slow and fast SPEF scale its
capacitance by 1.12 and 0.88, as sign-off's timing does, and keep its
resistance. Each timing model loads only its own corner's Liberty, because
with several corners loaded every model would take the slow corner's delays
and the fast one would hide hold misses. The models carry no driving cell and no derate, so the
chip applies its own 5% on-chip variation to their arcs.
