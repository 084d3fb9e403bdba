===========================================
Wire RC of the estimates against extraction
===========================================

Probe top-route-21 found an activation macro's address pin
(``u_host/u_act_buffer/u_act_b1_m2/u_macro/A_ADDR[6]``) at 0.661 ns of slew
on its routed wire and 0.251 ns on the placement estimate, so the repair
never saw it. We compared the flow's estimates with the kit's extraction on
the routed top of release 1.1 (``eco2/6_final.odb`` of the release build, the
flow's ``6_final.spef`` and sign-off's slow-corner SPEF), and on the tile of
the same build as a check. ``flow/lib/wire_rc.sh`` runs the whole
comparison on two threads in about 25 minutes:

.. code-block:: sh

   flow/lib/wire_rc.sh RELEASE_BUILD OUT

It walks the routed wires of every signal and clock net layer by layer,
global-routes the top's placement again with the flow's settings, samples
500 signal nets from each of seven length classes (all 785 over 1 mm), fits
per-layer and per-net figures to the extraction, and times the loads of the
sampled nets over 500 um at the slow corner on sign-off's SPEF and on each
estimate. Sign-off's slow SPEF is the flow's own extraction with a
capacitance unit of 1.12 pF, and the resistance is the same, which we checked
on all 45,037 nets that the two files share.

Cause
=====

The platform's ``setRC.tcl`` disagrees with the extraction per um, and on
some nets the route is much longer than the Steiner tree.

::

    Per-layer fit to the extraction (nominal), sample nets
       layer   C fF/um  C, vias too  R ohm/um
      Metal2    0.1333       0.1219    0.4334
      Metal3    0.1717       0.1590    0.4411
      Metal4    0.1301       0.1207    0.4360
      Metal5    0.1969       0.1745    0.4397
        Via1                -0.7757    20.048 (per cut)
    fit / extraction on sample: C 0.78 0.97 1.33, R 1.00 1.00 1.00 (10th, 50th, 90th percentile)
    fit / extraction on other nets: C 0.74 0.95 1.28, R 1.00 1.00 1.00 (10th, 50th, 90th percentile)

The platform gives Metal5 0.086 fF/um, less than half of the extraction, and
the top's nets over 1 mm run 46% of their length there. It gives the wires 1.4
to 5.8 times the extracted resistance and the vias a tenth of it (2 ohm
against the LEF's 20 ohm per cut, which the extraction takes). Vias carry 44% of the
resistance of a 1 mm net.

.. list-table:: Length classes of the top's sample (routed layer share: Metal2/3/4/5)
   :header-rows: 1

   * - Routed length
     - Nets
     - Routed / Steiner, median (10th to 90th)
     - Layer share (%)
     - Cuts per 100 um
     - Extracted C, R per Steiner um
     - Routed / global route
   * - under 25 um
     - 500
     - 0.99 (0.81 to 1.21)
     - 57/42/1/0
     - 37.2
     - 0.152 fF, 6.44 ohm
     - 0.49
   * - 25 to 50 um
     - 500
     - 1.01 (0.96 to 1.13)
     - 39/57/3/0
     - 18.0
     - 0.160 fF, 4.15 ohm
     - 0.66
   * - 50 to 100 um
     - 500
     - 1.02 (0.98 to 1.11)
     - 36/50/9/4
     - 15.5
     - 0.167 fF, 3.56 ohm
     - 0.70
   * - 100 to 200 um
     - 500
     - 1.02 (0.99 to 1.10)
     - 22/46/19/12
     - 9.7
     - 0.175 fF, 2.39 ohm
     - 0.79
   * - 200 to 500 um
     - 500
     - 1.01 (1.00 to 1.09)
     - 12/38/21/29
     - 3.9
     - 0.169 fF, 1.18 ohm
     - 0.91
   * - 500 to 1000 um
     - 500
     - 1.01 (1.00 to 1.24)
     - 9/34/22/35
     - 2.3
     - 0.177 fF, 0.95 ohm
     - 0.94
   * - over 1000 um
     - 785
     - 1.05 (1.00 to 1.56)
     - 5/22/27/46
     - 1.7
     - 0.189 fF, 0.85 ohm
     - 0.96

The address nets are the extreme of that tail. ``u_host/u_act_buffer/net21025``
(to ``u_act_b0_m3/u_macro/A_ADDR[5]``, the worst slew in release 1.1's
sign-off) has 411 um of Steiner length, 1,138 um of global route and 1,061 um
of routed wire, 639 of them on Metal5, because it runs round the macro stack.
No figure per um lets the placement estimate see that.

Fix
===

``flow/lib/set_rc.tcl`` holds the fitted layer figures (the rules' 0.44
ohm/um on every routing layer, 20 ohm per cut), per-level placement figures
fitted over each level's nets longer than 200 um (top 0.187 fF/um and 0.87
ohm/um, tile 0.166 and 1.51, clocks over every tree net), and scales the
capacitance by 1.12 at the slow corner and 0.88 at the fast corner where the
session defines them. The derivation is in the specification (Floorplan and
clocking, Wire parasitics).

The flow would take it through ORFS's ``LAYER_PARASITICS_FILE``, which
``load.tcl`` and ``open.tcl`` source in place of the platform's file. This
ORFS reads no ``SET_RC_TCL``. Its ``detail_place.tcl`` sources the
platform's file again after loading, so the estimate of stage 3_5 (metrics
only) keeps the platform's figures. The project's own scripts that source the
platform's file directly would source the new one: ``flow/sa_top/eco.tcl``,
``flow/sa_tile/views.tcl``, ``flow/lib/report_timing.tcl`` and
``flow/checks/prepare_inputs.tcl``.

Results
=======

Loads of the top's sampled nets over 500 um (3,585 pins), slow corner,
estimate against sign-off's extraction (median, 10th to 90th percentile):

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Slew, estimate / extracted
     - Loads under 80%
     - Wire delay, estimate - extracted (ns)
     - Stage delay, estimate - extracted (ns)
   * - placement, platform
     - 0.92 (0.65 to 1.47)
     - 1,118
     - +0.032 (-0.014 to +0.163)
     - -0.036 (-0.225 to +0.141)
   * - placement, project
     - 0.97 (0.72 to 1.40)
     - 718
     - -0.003 (-0.051 to +0.040)
     - +0.004 (-0.144 to +0.162)
   * - global route, platform
     - 0.77 (0.47 to 1.23)
     - 1,890
     - -0.007 (-0.074 to +0.058)
     - -0.092 (-0.343 to +0.074)
   * - global route, project
     - 0.98 (0.80 to 1.30)
     - 375
     - -0.003 (-0.046 to +0.018)
     - +0.003 (-0.095 to +0.158)

The activation macros' address pins do not move at placement:

.. list-table::
   :header-rows: 1

   * - Pin (slow corner slew, ns)
     - Extracted
     - Placement, platform
     - Placement, project
     - Global route, platform
     - Global route, project
   * - ``u_act_b0_m3/u_macro/A_ADDR[5]``
     - 0.568
     - 0.255
     - 0.254
     - 0.652
     - 0.497
   * - ``u_act_b0_m1/u_macro/A_ADDR[6]``
     - 0.516
     - 0.248
     - 0.270
     - 0.644
     - 0.489
   * - ``u_act_b1_m2/u_macro/A_ADDR[6]``
     - 0.514
     - 0.252
     - 0.251
     - 0.348
     - 0.502

Setup at the slow corner, on the 156 endpoints of the top within 0.5 ns on
sign-off's extraction (worst +0.061 ns). The data path runs from the
launching clock pin, so it leaves out the estimate of the tree:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Worst slack (ns)
     - Data path, estimate - extracted (ns)
   * - placement, platform
     - +0.063
     - -0.387 (-0.544 to +0.311)
   * - placement, project
     - -0.127 (7 endpoints below 0)
     - -0.028 (-0.248 to +0.424)
   * - global route, platform
     - +0.078
     - +0.110 (-0.725 to +0.347)
   * - global route, project
     - -0.141 (12 endpoints below 0)
     - +0.301 (+0.013 to +0.416)

On the tile (2,239 loads of nets over 200 um, 902 endpoints within 0.5 ns,
extracted worst +0.064 ns) the placement slew ratio goes from 0.94 to 0.99
and the global-route one stays at 1.02 to 1.03. The worst slack reads +0.097
ns at placement (+0.158 before) and +0.094 ns at global route (+0.036
before), and the data paths read +0.127 ns at placement (+0.036 before) and
+0.107 ns at global route (+0.261 before).

The slews and the placement data paths come close to extraction. The
global-route estimate of the top now errs by +0.3 ns on its near-critical
data paths, since global routes of short nets are about twice their routed
length (capacitance 1.9 times the extracted under 25 um), and the project's
figures no longer hide that behind the platform's low Metal5. The repair after
global routing would do more work there, on the safe side.

Not checked
===========

- No flow run used the file, so its effect on the repair (buffers, area, run
  time) and on sign-off is not known. The address pins' miss at placement
  remains in any case, and the ECO's routed-slew buffers stay needed.
- ``flow/sa_top/eco.tcl`` times the nets it repairs at 1.4 times the
  platform's signal figures at the slow corner (0.242 fF/um, 2.90 ohm/um),
  fitted to one path of top-route-20. The project's slow figures are 0.209
  fF/um and 0.87 ohm/um. The factor would have to be derived again on the
  new figures.
- The top's global route is a new route of the final placement (ECO cells
  included), not the one that the flow ran, and ended with 104 overflows. The
  tile's comes from its own ``5_1_grt.odb``.
- Metal1 and the TopMetal layers carry no signal route and were not fitted.
  The fit rests on one routed database per level.
- Only the slow corner was timed. The fast corner takes 0.88 times the
  capacitance, as sign-off does, unchecked.
- Read in OpenROAD, sign-off's slow SPEF names cells and nets of the
  self-test's LFSR clock tree, whose flat names contain a slash, that the
  session did not find (108 STA-1648 warnings, STA-1650 past its limit of
  1,000). They are clock nets and outside the sample.

Probe top-route-23
==================

Probe top-route-23 ran the top's flow with these figures
(``LAYER_PARASITICS_FILE``), the clock balance of runs/top_clock_balance.rst
and the candidate's new place (runs/top_overflow.rst), from release run 4's
floorplan through routing and into the ECO's first pass, at four threads. It
was stopped there to give its threads to the release run. The ECO's first
figures, on its own routed extraction before any repair, against release
run 4's from the same floorplan with the platform's figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run 4
     - top-route-23
   * - slew misses before the ECO, slow corner
     - 45 pins
     - 0
   * - capacitance misses before the ECO, slow
     - 51 pins
     - 1
   * - worst setup before the ECO (its pessimistic figure)
     - -1.850 ns, 235 endpoints
     - -0.110 ns, 3 endpoints
   * - hold misses before the ECO, fast
     - 4 endpoints, -0.050 ns
     - none
   * - antenna nets before the ECO
     - 351
     - 291
   * - setup endpoints repaired after global routing
     - 77
     - 4
   * - hold endpoints repaired after global routing
     - 142
     - 43
   * - buffers of the repair at placement (3_4)
     - 273
     - 329
   * - global-route overflow
     - 61
     - 46
   * - detailed-route wire
     - 4,369,210 um
     - 4,424,354 um (+1.3%)
   * - detailed-route markers
     - 0
     - 0

With estimates that follow the extraction, the repair at placement met the
pins that only the routed wire showed before, so the ECO's routed-slew step
would have had nothing to do. The probe has no sign-off.
