========================
Yasawa-SA release notes
========================

Changes on main since release 1.3
=================================

These changes are on main and in no release yet. The RTL and the
constraints are release 1.3's; the top's flow and the own checks have
changed. Main's layout is top-route-36 (commit 0284308; runs/antenna.rst,
runs/README.rst): the tile and the top print SIGNOFF PASS (29 and 30
checks, without the release bars; the top's run wrote the record), and
``make checks-antenna`` finds no marker on either GDS. No release run has
built it from a clean clone yet.

* Release 1.3's top GDS breaks the antenna rule on one net into an SRAM
  (``A_BIST_ADDR[0]`` of ``g_drain[3]``'s partial-sum macro, a ratio of 226
  on Metal3 against 200, with a driver or diode counted only from the metal
  that joins it), which sign-off's antenna check does not see. Main's top
  puts an antenna diode beside each of the SRAMs' 5,080 connected inputs
  and beside each gate that an SRAM drives (708), and the ECO gives a new
  one to an SRAM input that a buffer took off its diode's net. Tie sharing
  counts an SRAM pin as two loads.
* The ECO repairs and judges antennas against cumulative ratio limits 10%
  below the technology's, and writes the database with the technology's
  own limits: check_antennas reads the routed wires up to 2% below the
  GDS, and passed three nets at 201.3 to 203.1 in top-route-34.
* The top's clock balancing moves a leaf buffer that stands more than
  150 um from its registers among them (seven leaves in top-route-36):
  top-route-34's leaf to ``u_selftest/g_column_misr[8]`` gave four
  register clock pins 241.8 ps at the typical corner (at most 150); in
  top-route-36 the worst is 83.0 ps.
* ``make checks-antenna`` (``flow/checks/antenna_strict.py``) measures the
  antenna rule on both levels' GDS with a stricter copy of the kit's deck,
  written at run time; it is a lane of ``make signoff``, and its
  demonstration is part of ``checks-demo``. It finds no marker on
  top-route-36's tile and top.
* The ECO's global routes read the SRAM capacity regions, Metal4 has no
  global-route capacity in the SRAMs' pin strips, and a routing marker's
  neighbours are standard cells only.
* An integrator should keep to release 1.3 until a release carries these
  changes, and know of its antenna fault.

* The interface specification, the specification and the integration
  notes correct what they said about the stream slave's buffering (it
  holds up to two beats ahead of its writer), an overflowing packet, the
  recovery after ``rst_n`` (a write in flight can be carried out after
  the reset), the minimum ``cfg_rst_n`` length (4 ``cfg_clk`` periods and
  5 ``clk`` periods, whichever is longer; release 1.3's documents give 4
  ``clk`` periods, which can lose the next access where that term is the
  longer one, as with ``clk`` at 45 ns and slower against a 20 ns
  ``cfg_clk``, but not at the nominal clocks), bit 10 of ``s_axis_tuser`` inside a packet and a host order
  that stalls the queue, and give the fault-free activation signatures.
  An integrator should read these documents rather than release 1.3's.
* The reference model computes the activation signatures
  (``activation_signature``).
* The record of the last global-route overflow column and probes
  top-route-30 and -31 (runs/top_overflow.rst).

Release 1.3
===========

Release 1.3 carries the top's route and ECO changes made since release 1.2.
Both levels print SIGNOFF PASS with the release bars in one ``make signoff
SIGNOFF_FLAGS=--release`` run from a clean clone of the release commit with
an empty build folder (runs/release.rst, release run 7), and every own
check of ``tests/signoff.sh`` passes on its results.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Release run
   * - Commit
     - 38cd2de
   * - Time
     - 4 hours 49 minutes (17,365 s), with two probes of the top and a record run beside
       it for part of the time
   * - ``sa_tile`` sign-off (``signoff run --release``)
     - SIGNOFF PASS, 28 checks: setup +0.064 ns, hold +0.053 ns, mutants
       93.3% / 75%, coverage 100% / 100%, every recorded figure equal to
       release run 6's. The clone lay outside the folder of the locked
       limits, so the lock check was not applicable; ``signoff run --only
       lock`` of the same commit from beside the lock passed.
   * - ``sa_top`` sign-off (``signoff run --release``)
     - SIGNOFF PASS, 31 checks, the lock compared: setup +0.250 ns, hold
       +0.081 ns, recovery +0.848 ns, removal +0.164 ns at every corner in
       both modes; no slew, capacitance or fanout miss (worst tile input
       0.390 ns, at most 0.4); routing, antenna, drc (main rules) and lvs
       clean; IR drop 0.236% (VDD) and 0.139% (VSS); 320.1 mW at the
       workload; mutants 93.3% / 80% and coverage 99.5% / 99.3% by
       ``sa_top_tb`` alone; the record check within release 1.2's rows of
       runs/signoff.csv
   * - Project's own checks (``tests/signoff.sh``)
     - 18 of 18 steps pass, among them flat timing (setup +0.250 ns, hold
       +0.081 ns), the flat clock tree (skew 0.428 ns at the slow corner,
       0.245 ns at the fast one, insertion 3.403 ns), the tile views
       against flat timing (no bus more than 10 ps optimistic), the
       hand-off SDC read alone (within 0.06 ps of sign-off), both scan
       flushes and each check's failing demonstration
   * - Databases of the views
     - ``sa_tile``: build/sa_tile/results/ihp-sg13g2/sa_tile/base/6_final;
       ``sa_top``: build/sa_top/results/ihp-sg13g2/sa_top/eco2/6_final, the
       second pass of the post-route timing and electrical ECO

Changes since release 1.2
-------------------------

* Global routing of the top up to an empty TopMetal1, detailed routing
  kept at Metal5 (cb62813). The global router copied each Metal4
  obstruction of the tile abstract onto Metal5. The global route ends with
  8 overflow instead of 44, all in one cell column of the partial-sum
  channel (runs/top_overflow.rst).
* The ECO's fanout repair no longer counts antenna diodes as loads
  (deabee3, fd2a028). In release 1.2 its second pass split nets that were
  over the limit only with their diodes and put buffers in series with
  their gates, and release 1.2's worst setup path ran through one. The
  top's setup margin is +0.250 ns (+0.140 ns in release 1.2;
  runs/eco_diodes.rst).
* ``make signoff``'s check lanes build no layout (54bd393). After a failed
  flow stage, a check that needs its result fails instead of each lane
  starting the stage again at once.
* Release 1.3's layout is that of probes top-route-26 (up to detailed
  routing) and top-route-28 and -29 (after it).

Open in release 1.3:

* 8 global-route overflow remain (detailed routing ends with no marker).
* The kit's extra DRC rules were not run on release 1.3's top GDS.

Release 1.2
===========

Release 1.2 hands ``sa_top`` to chip integration with tile views that hold
the edges at the tile inputs, hand-off SDC in plain SDC, and the flow
changes made since release 1.1. Both levels print SIGNOFF PASS with the
release bars in one ``make signoff SIGNOFF_FLAGS=--release`` run from a
clean checkout of the release commit with an empty build folder
(runs/release.rst, release run 6), and every own check of
``tests/signoff.sh`` passes on its results. The views of both levels are
built by ``make views`` in the same run, and the integration notes
(Yasawa-SA integration) give their figures.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Release run
   * - Commit
     - 45a33d4
   * - Time
     - 5 hours 52 minutes (21,091 s), with the extra-rules DRC and a probe of the top beside it for most of the time
   * - ``sa_tile`` sign-off (``signoff run --release``)
     - SIGNOFF PASS, 29 checks: setup +0.064 ns, hold +0.053 ns, mutants
       93.3% / 75%, coverage 100% / 100%
   * - ``sa_top`` sign-off (``signoff run --release``)
     - SIGNOFF PASS, 31 checks: setup +0.140 ns, hold +0.083 ns, recovery
       +0.931 ns, removal +0.146 ns at every corner in both modes; no
       slew, capacitance or fanout miss (every tile input within its
       0.4 ns limit, worst 0.390 ns); routing, antenna, drc (main rules)
       and lvs clean; IR drop 0.225% (VDD) and 0.138% (VSS); 320.2 mW at
       the workload; mutants 90.0% / 80% and coverage 99.5% / 99.3% by ``sa_top_tb``
       alone; the record check within runs/signoff.csv
   * - Project's own checks (``tests/signoff.sh``)
     - 18 of 18 steps pass, among them flat timing (setup +0.140 ns, hold
       +0.083 ns), the flat clock tree (skew 0.451 ns at the slow corner,
       0.262 ns at the fast one, insertion 3.387 ns), the tile views
       against flat timing (no bus more than 10 ps optimistic), the
       hand-off SDC read alone (within 0.05 ps of sign-off), both scan
       flushes and each check's failing demonstration
   * - Stuck-column regression
     - runs/stuck_column.txt: 30 of 30 cases pass, with the nine
       one-per-physical-column cases marked (run at efacbf2, whose RTL the
       release carries unchanged)
   * - Databases of the views
     - ``sa_tile``: build/sa_tile/results/ihp-sg13g2/sa_tile/base/6_final;
       ``sa_top``: build/sa_top/results/ihp-sg13g2/sa_top/eco2/6_final, the
       second pass of the post-route timing and electrical ECO

Changes since release 1.1
-------------------------

The RTL and the testbenches are those of release 1.1.

* Tile views: the late arcs of every data input are taken at a 0.4 ns
  edge, which each data pin also carries as its ``max_transition``
  (b5978ff); the setup and hold arcs carry the tile's own 5% on-chip
  variation (97610a2); and the view session extracts the routed tile as
  sign-off does, at 1.12 and 0.88 times the nominal capacitance at the
  slow and fast corners (37aa335). ``make checks-view-vs-flat`` compares
  the worst path into each tile input bus through the views with flat
  timing, and ``tests/signoff.sh`` runs it.
* Hand-off views: each mode's SDC is written from the final database in
  plain SDC, with every port budget resolved to a delay from the clock
  edge, and the netlists keep the antenna diodes that the SPEF names
  (4db46d6). ``make views-check`` reads them alone in OpenSTA and compares
  with sign-off.
* Clock: the clock balance reads clock wires at a routed figure and caps
  its padding window (fe1c2f8), and the clock ECO repeats its balancing
  passes (e367fcb).
* Wire estimates: the top's placement and repair estimates are fitted to
  the kit's extraction (d74f075), and the self-test's candidate sits
  between TopMetal1 pairs.
* ECO: a buffer at each input pin whose routed slew is over its limit
  (c40cb88). The stage is named the post-route timing and electrical ECO
  (b5978ff), since it adds, resizes and moves cells.
* Record: runs/signoff.csv is written from top-route-25, the full run of
  the release's flow (b83f2c0).

Known limits
------------

* Global route of the top ends with 44 overflow, 38 of it on Metal5 over
  the tiles of column c0 (runs/top_overflow.rst). Detailed routing and the
  ECO end with no marker, and sign-off's routing, drc and lvs pass.
* The kit's extra DRC rules are left out of the release run at both
  levels, as the ``signoff`` command does at this size. The tile's GDS is
  clean with them, and so is the top's, in a run of the command's drc
  check with them in (its LU.c/LU.c1 part took 6.5 hours;
  runs/drc_extra.rst).
* The ECO's own reports time ``scan_en`` as a free input and count antenna
  diodes as fanout, so they read worse than the layout is. Sign-off, which
  holds ``scan_en`` constant in each mode and counts diodes as load,
  passes.
* Mutants and coverage exclusions as listed in the README.

Release 1.1
===========

Release 1.1 hands ``sa_top`` to chip integration as one hard block, signed
off at both levels: ``sa_tile`` and ``sa_top`` each print SIGNOFF PASS with
the release bars in one ``make signoff SIGNOFF_FLAGS=--release`` run from a
clean checkout of the release commit (runs/release.rst, release run 3), and
every own check of ``tests/signoff.sh`` passes on its results. The views of
both levels are built by ``make views`` in the same run, from its final
databases.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Release run
   * - Commit
     - a79999a
   * - Time
     - 4 hours 9 minutes in one invocation (14,917 s), with two probe runs of
       the top beside it for part of the time
   * - ``sa_tile`` sign-off (``signoff run --release``)
     - SIGNOFF PASS, 29 checks: setup +0.064 ns, hold +0.053 ns, mutants
       93.3% / 75%, coverage 100% / 100%
   * - ``sa_top`` sign-off (``signoff run --release``)
     - SIGNOFF PASS, 31 checks: setup +0.061 ns, hold +0.034 ns, recovery
       +0.603 ns, removal +0.218 ns at every corner in both modes; no
       slew, capacitance or fanout miss; routing, antenna, drc (main rules)
       and lvs clean; IR drop 0.152%; 322.7 mW at the workload; mutants
       93.3% / 80% and coverage 99.5% / 99.3% by ``sa_top_tb`` alone
   * - Project's own checks (``tests/signoff.sh``)
     - 14 of 14 steps pass: views, flat timing, flat clock tree, floorplan figures, TM2 spacing, the failing demonstrations of the checks, both scan flushes and their failing demonstrations, and the four-state reset simulation
   * - Stuck-column regression
     - runs/stuck_column.txt: 30 of 30 cases pass, with the nine
       one-per-physical-column cases marked (run at efacbf2, whose RTL the
       release carries unchanged)
   * - Databases of the views
     - ``sa_tile``: build/sa_tile/results/ihp-sg13g2/sa_tile/base/6_final;
       ``sa_top``: build/sa_top/results/ihp-sg13g2/sa_top/eco2/6_final, the
       ECO stage's second pass

Changes since release 1.0
-------------------------

* RTL: the self-test's vote reads registered column compares (efacbf2),
  which adds one cycle to the self-test's column check.
* Placement: the self-test's vote and signature-read clusters in the
  channel between the tile rows (277c6ac to 3b3b083), and the column map
  placed beside its sources (top-route-20, aa2ac6b).
* Clock: the ECO's skew step on routed parasitics (eb1874f).
* ECO: repair against sign-off's corner parasitics (a919cba), then two
  passes on the routed top with pessimistic estimates for repaired nets,
  antenna and marker rounds through the ECO's own route, cells cleared of
  rail via stacks (eb1874f to c843963), and a buf_8 at each tile's reset
  pin (97ff37b).
* Scan: the scan-port buffers of chains 12 to 15 are joined right
  (aaf6e68), so the hand-off netlist ``sa_top.v`` carries every chain.

Known limits
------------

* The tile's Liberty views take every input with a sharp edge, while the
  top drives some tile inputs with slow ones (up to 1.35 ns at the slow
  corner on top-route-20's layout). The release's flat timing, which reads
  both netlists with their parasitics, passes these paths; the views alone
  are optimistic for them. See the README's Status for the change after
  the release.
* Global route of the top ends with 67 overflow; detailed routing and the
  ECO end with no marker.
* Mutants and coverage exclusions as listed in the README.

Release 1.0
===========

Release 1.0 hands ``sa_top`` to chip integration as one hard block, with its
six ``sa_tile`` instances and 20 SRAM macros inside. The views of both levels
are built by ``make views`` from the release run's final databases, and the
integration notes (Yasawa-SA integration) describe them. The stuck-column
regression's table (runs/stuck_column.txt) is handed over with them.

The entries below are taken from the release run, ``make signoff
SIGNOFF_FLAGS=--release`` from a clean checkout of the release commit
(runs/release.rst).

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Release run
   * - Commit
     - b0568d2
   * - Time
     - 2 hours 34 minutes of building and checking (9,239 s: the tile and its
       views in a first invocation, which then stopped because the command
       refuses ``--record`` with ``--release``, and the rest in a second
       one in the same checkout)
   * - ``sa_tile`` sign-off (``signoff run --release``)
     - SIGNOFF PASS, 29 checks. The tile is signed off.
   * - ``sa_top`` sign-off (``signoff run --release``)
     - SIGNOFF FAIL, 22 checks passed. The top is not signed off.
   * - Project's own checks (``tests/signoff.sh``)
     - 8 of 14 steps pass: views, floorplan figures, TM2 spacing, the
       tile's scan flush and its failing demonstration, and the four-state
       reset simulation. The top's flat timing, flat clock tree, scan flush
       and the flat demonstrations fail, all on the scan-port netlist fault
       below.
   * - Stuck-column regression
     - runs/stuck_column.txt at the release commit: 30 of 30 cases pass,
       with the nine one-per-physical-column cases marked (run on the RTL of
       commit 3a639c0, which the release carries unchanged)
   * - Databases of the views
     - ``sa_tile``: build/sa_tile/results/ihp-sg13g2/sa_tile/base/6_final;
       ``sa_top``: build/sa_top/results/ihp-sg13g2/sa_top/eco/6_final, the
       ECO stage's result, its best routed database

Open items
----------

``sa_top`` is not signed off. Each item that its release run does not pass
is listed here with its figure, as in signoff/pending after the run.

* Setup -0.914 ns at the slow corner (12 endpoints, the self-test's vote,
  ``u_selftest/candidate_q`` to ``majority_mark_q``), and recovery
  -0.024 ns (8 endpoints, the synchronized reset to the drain columns).
* Electrical: at the slow corner 72 slew misses (worst 3.15 ns, at most
  2.51) and 3 capacitance misses (worst 371 fF, at most 300); at the typical
  corner 12 activation-macro pins over 0.476 ns; at the fast corner 2 over
  0.38 ns.
* Antenna: 2 nets over the ratio (240.7 and 219.9, at most 200).
* Clocks: one shift-mode port register 1.238 ns from the mean clock
  arrival (at most 1.2).
* Structure: the buffers at the scan ports of chains 12 to 15 are joined
  wrong in the written netlist (the layout is right: drc, lvs and routing
  pass). The hand-off netlist ``sa_top.v`` of this release therefore has
  ``scan_in[12]`` to ``[15]`` driven from inside; do not use it for those
  four chains. The same fault stopped the top's flat timing, flat clock
  tree and scan flush.
* Record: the top's figures moved from the recorded ones; the record was
  rewritten from the release build after the run.
* The routing, drc and lvs checks failed only on rows that signoff/pending
  still held for them at the release commit; their figures are clean.

What changed after the release
------------------------------

Commit aaf6e68 fixes the scan-port buffers in the flow, and efacbf2
registers the vote's compares in the RTL (one more scan cycle). Neither has
been through a release run.
