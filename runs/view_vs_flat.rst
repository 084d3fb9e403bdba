=======================================
Tile views against flat timing
=======================================

The top's sign-off sees each tile only through its Liberty view, while the
flat-timing check reads both netlists with their parasitics. We compared the
two on the worst path into every tile input bus with
``flow/checks/view_vs_flat.sh`` (setup at the slow corner, hold at the fast
one, functional mode). A view slack more than 10 ps above the flat one is a
fault of the view. Both runs below are on probe top-route-21's routed top,
whose flow up to routing release run 4 repeats, with the tile of release 1.1
(its layout is unchanged since).

Cause
=====

Release 1.1's views took every input with a sharp edge. Commit b5978ff
takes the late arcs at a 0.4 ns edge, which removed most of the setup
optimism, but six buses stayed over the limit at the slow corner and ten at
the fast one. Timed once more with the derates at 1.0 on both sides, nearly
all of them fell inside 10 ps, so the rest was on-chip variation: the top
derates a view's delay arcs, not its setup and hold arcs, and
``write_timing_model`` leaves the tile's own 5% out of them (a test with
derates of 0.5 and 1.5 gave the same model). The view session now grows each
data pin's setup arc by what the derates take from that pin's worst slack
inside the tile, and its hold arc the same way (``flow/sa_tile/views.tcl``).

Results
=======

Difference view minus flat, ns, on the same top layout and tile:

.. list-table::
   :header-rows: 1

   * - Bus
     - Setup, slow, views of b5978ff
     - Setup, slow, views with derates
     - Hold, fast, views of b5978ff
     - Hold, fast, views with derates
   * - ``act_in``
     - +0.029 fault
     - -0.125
     - +0.024 fault
     - -0.014
   * - ``act_skip_in``
     - +0.130 fault
     - -0.013
     - +0.039 fault
     - -0.017
   * - ``col_bypass``
     - +0.225 fault
     - +0.016 fault
     - +0.051 fault
     - +0.005
   * - ``col_enable``
     - -0.006
     - -0.044
     - +0.017 fault
     - +0.003
   * - ``drain_shift``
     - +0.210 fault
     - -0.003
     - +0.052 fault
     - +0.008
   * - ``rst_n``
     - +0.233 fault
     - +0.071 fault
     - +0.089 fault
     - +0.035 fault
   * - ``scan_in``
     - -0.075
     - -0.175
     - +0.021 fault
     - -0.020
   * - ``sum_in``
     - +0.076 fault
     - -0.049
     - +0.050 fault
     - +0.009
   * - ``wgt_ctl_in``
     - -0.018
     - -0.124
     - +0.023 fault
     - -0.019
   * - ``wgt_in``
     - -0.034
     - -0.139
     - +0.023 fault
     - -0.020

``scan_en`` and ``test_mode`` are constant in the functional mode and have
no path either way. On release 1.1's own layout and sharp-edge views the
same check found ten faults at the slow corner (up to +0.696 ns on
``drain_shift``) and seven at the fast one. The shift mode gives the same
differences as the functional one.

What stays open
===============

* ``rst_n`` is still 71 ps optimistic for setup (recovery at an element's
  ``valid`` flop) and 35 ps for hold, and ``col_bypass`` 16 ps for setup.
  Their cause was not found. The tile's reset arcs do hold the recovery
  check (the arc equals the worst recovery slack of the tile alone), and
  the derate growth matches the expected 5% of the reset tree's delay and
  the tile's clock latency.
* The views with derates have not been through a top flow: the top of
  release run 4 was built and signed off with the views of b5978ff. Their
  setup arcs are 0.04 to 0.21 ns longer at the slow corner, which the next
  run's repair will see.
* Only the worst path of each bus is compared, so an optimistic arc on a
  pin that is not its bus's worst is not seen.
