==========================================================
sa_top post-route timing and electrical ECO, first trials
==========================================================

The ECO stage, a post-route timing and electrical ECO (not a metal-only
one: it adds, resizes and moves cells), repairs the routed top in place. It reads the base flow's
``6_final.odb``, repairs slew, capacitance and fanout, hold and then setup,
puts antenna diodes on the nets over the ratio, legalizes only the cells that
changed, and routes only the nets whose pins changed. ORFS's own final report
and GDS stream then write ``6_final.odb``, ``.gds`` and ``.spef`` of the flow
variant ``eco``, which sign-off reads in place of the base results.

.. list-table::
   :header-rows: 1

   * - File or target
     - Role
   * - ``flow/sa_top/eco.tcl``
     - the ECO session, run by ORFS's ``run`` target with the top's settings
   * - ``flow/eco.mk``
     - targets ``top-eco`` (the GDS of the variant) and ``signoff-top-eco``
   * - ``$(ECO_WORK)/results/ihp-sg13g2/sa_top/base/6_final.odb``
     - input, ``build/sa_top`` unless ``ECO_WORK`` names a copy
   * - ``.../sa_top/eco/6_1_fill.odb``, ``6_1_fill.sdc``
     - written by the ECO session
   * - ``.../sa_top/eco/6_final.odb``, ``.gds``, ``.spef``, ``1_2_yosys.v``
     - ``make do-6_report do-gds`` of the variant, and the synthesis netlist,
       which is what the ``[files]`` of ``signoff/sa_top.toml`` read with
       ``-D results=``

The stage reruns only when a content hash changes. The stamp
``stamps/eco.hash`` covers the tool versions, the base ``6_final.odb`` and
``1_2_yosys.v``, the ECO script, ``flow/eco.mk``, the top's ``config.mk`` and
``fastroute.tcl``, and the flow and functional SDCs. The thread count is fixed
at eight, because the detailed router's result depends on it.

Steps
=====

The session reads the routed database with the flow SDC (functional, with
``scan_en`` and ``test_mode`` free), so that hold repair covers the shift
paths as well, and reads the base flow's SPEF at the slow and the fast
corner. It records the figures below and removes the fill cells. The repair
uses the flow's own helpers (``repair_design``, then ``repair_timing -hold``
and ``-setup`` with the top's margins of 0.08 and 0.05 ns), and
``repair_antennas -diode_only -ratio_margin 10`` follows. Nets that the
repair touches get placement parasitics. Every cell whose master and
location are unchanged is LOCKED for ``detailed_placement`` and set back to
PLACED after it. A net whose pins, cells or cell positions changed loses its
wires, a plain ``global_route`` routes those nets, and ``detailed_route``
connects them in five iterations. Fill, ``global_connect``, the database,
and an extraction with the platform's OpenRCX rules for the figures after
close the session.

Trial on top-route-6
====================

The trial ran ``make top-eco ECO_WORK=build/h6/sa_top`` on a copy of
top-route-6's results. Seven attempts stopped before the stage was through,
and each stop changed the script.

``repair_design`` with global-route parasitics stopped at once::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
    'g_drain\[7\].u_drain_column/place20100/X' and net
    'g_drain\[7\].u_drain_column/net20067' at grid (2941200, 234000):
    found route to 1 pins, expected 6

The global routes that the router rebuilds from a routed database's guides
do not reach every pin. The repair now estimates the nets it touches from
placement, and every other net keeps its extracted parasitics.

Inside ``global_route -start_incremental``, the setup repair stopped on its
first move, also after a fresh global route of the whole database::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The global router skips every net that already has wires (the fresh route
read ``Routed nets: 0``), so the incremental router holds no route for a
repaired net that still has its old wires. The repair therefore runs
outside an incremental window. After legalization the changed nets lose
their wires, and a plain ``global_route`` routes exactly those.

The detailed router then stopped in its first iteration, on nets that the
ECO had not touched::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1956, 2109.24)
    end=(1955.52, 2113.86), layer Metal2 on net net121
    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1598.4, 2037)
    end=(1610.4, 2037.42), layer Metal3 on net act_out_r0_c0\[0\]

The session had extracted the layout for its figures before routing, and
extraction reorders every wire in the database. The router misreads some of
the reordered wires as diagonal segments. Three attempts cleared the wires
of suspect nets first (70 nets found by their path pattern, then 3,870, then
those and the one net that the router named next, ``drain_shift[1]``). The
last one passed, but the router read 573,268 markers after its first
iteration (122,178 of them Metal2 minimum area, about 380,000 shorts). Read
without extraction, the same database gave no DRT-1010 and 9,970 markers
after the first iteration. The session now reads the base flow's
``6_final.spef``, which comes from the same rules and was written after
``6_final.odb``, and extracts only after detailed routing.

Results
=======

The eighth attempt ran through in 27 minutes on four threads (4.4 GB peak):
the session took 21 of them, 15 in detailed routing and 3 in
``repair_antennas``, and the final report and the GDS stream the rest. The
repair inserted 14 buffers and resized 10 cells for 31 slew and 43
capacitance misses, put in 19 hold buffers for 152 endpoints inside the
0.08 ns margin, and in the setup repair removed 5 buffers, inserted 3,
resized 30 cells and swapped pins on 19. ``repair_antennas`` found 245
violations and placed 447 diodes. The placer had 943 unlocked cells to
legalize, and 1,218 nets were routed again. The detailed router read::

    [INFO DRT-0199]   Number of violations = 9970.     (iteration 0)
    [INFO DRT-0199]   Number of violations = 2560.
    [INFO DRT-0199]   Number of violations = 2454.
    [INFO DRT-0199]   Number of violations = 2065.
    [INFO DRT-0199]   Number of violations = 2034.
    [INFO DRT-0199]   Number of violations = 2030.     (iteration 4)

All 2,030 markers are Metal4 and Metal5 shorts and spacing, and Via4 cut
spacing, as in the partial-sum band of the base route (2,141).

The session's own figures use the flow SDC and one nominal extraction at
both corners, so they are milder than sign-off's:

.. list-table::
   :header-rows: 1

   * - Flow SDC, nominal RC
     - top-route-6
     - After the ECO
   * - Setup, slow
     - -1.240 ns, 83 endpoints
     - -1.250 ns, 13 endpoints
   * - Hold, slow
     - -0.170 ns, 3 endpoints
     - -0.020 ns, 1 endpoint
   * - Hold, fast
     - -0.120 ns, 16 endpoints
     - -0.060 ns, 1 endpoint
   * - Slew misses, slow and fast
     - 60 and 11
     - 22 and 10
   * - Capacitance misses, slow and fast
     - 52 and 52
     - 31 and 31
   * - Fanout misses
     - 0
     - 10 or more, all from diodes
   * - Antenna nets
     - 240
     - 25

The partial sign-off run (``--only timing,electrical,antenna,routing``)
read the following, against the same run on top-route-6:

.. list-table::
   :header-rows: 1

   * - Sign-off item
     - top-route-6
     - After the ECO
   * - Setup, func, slow
     - -1.753 ns, 241 endpoints, 94.4 ns in all
     - -1.751 ns, 86 endpoints, 19.0 ns in all
   * - Hold, func and shift, slow
     - -0.141 ns, 2 endpoints (psum ``B_DIN[3]``)
     - passes
   * - Hold, func and shift, typical
     - -0.0003 ns, 1 endpoint
     - passes
   * - Hold, func and shift, fast
     - -0.046 ns, 18 endpoints
     - passes
   * - Removal, shift, slow (``rst_n`` to ``u_rst_sync``)
     - -0.073 ns, 2 endpoints
     - -0.048 ns, 2 endpoints
   * - Slew misses, slow, typical, fast
     - 110, 14, 8
     - 55, 10, 8
   * - Capacitance misses, slow, typical, fast
     - 65, 52, 27
     - 44, 31, 10
   * - Register clock-pin slew, typical
     - 382 ps, 3 pins
     - 388 ps, 5 pins
   * - Antenna nets
     - 240
     - 25
   * - Routing rules (Metal4 and Metal5 shorts, spacing, Via4 cut)
     - 2,377
     - 2,257
   * - Shorts
     - 138
     - 126
   * - sdc, constrained, exceptions, corners, parasitics
     - pass
     - pass

Hold is met in both modes at every corner, and the antenna nets fell from
240 to 25. The worst setup path is unchanged: ``read_sum[0]`` to
``saturated_q[0]`` of ``g_drain[1]``, on a wire that detours around the
upper partial-sum row. The repair closed it with placement parasitics for
the nets it touched, and the real detour undid that. 155 of the 241 setup
endpoints were fixed.

What is open
============

* The diodes came after ``repair_design``, and their pin capacitance put
  new misses on the drivers they load (``u_host/u_stream_in/hold26234/X``
  at 415 fF, ``u_host/place23145/X`` at 408 fF, at most 300). A second
  ``repair_design`` after ``repair_antennas`` should follow in the script.
  It has not been run.
* Setup at the slow corner stays at -1.75 ns until the partial-sum band's
  congestion is removed, because the repair cannot see the detours that
  the router makes there.
* Shift-mode removal from ``rst_n`` (-0.048 ns) is not repaired, because
  the flow SDC sets ``set_false_path -hold`` from the reset ports, as the
  functional mode does. Only the shift SDC times it.
* 25 nets remain over the antenna ratio after one round of diodes. A second
  round needs another detailed route.
* The typical-corner clock-pin slew on the register bridge's ``cfg_clk``
  registers rose from 3 to 5 pins, 388 ps at most.
* The stamp's no-change case was not run end to end. After the trial, the
  script lost an unused retry of DRT-1010 and its extraction helper became
  inline, so the next ``make top-eco`` reruns the stage.
* The decks (drc, lvs) and the other checks were not run on the ECO's GDS.
