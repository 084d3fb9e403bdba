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

Extraction
==========

The faults at ``rst_n`` (+0.071 ns setup, +0.035 ns hold) and
``col_bypass`` (+0.016 ns setup) that stayed with the derate growth had a
second cause: the view session read the routed flow's own SPEF, which holds
the extraction rules' nominal capacitance at every corner, while sign-off
(and so the flat check) extracts with the kit's rules, the cut resistances
of the technology LEF, and the capacitance at 1.12 times nominal at the slow
corner and 0.88 times at the fast one. On the worst ``rst_n`` path (a
recovery check at an element's ``valid`` flop, behind two ``buf_1`` fanout
buffers) the view session gave the reset net an edge of 1.29 ns and sign-off
1.41 ns, which made the library's recovery time 0.636 ns in the view and
0.700 ns flat, and the data path 38 ps shorter. Since commit 37aa335 the
view session extracts the routed tile itself, as sign-off does
(``flow/sa_tile/views.tcl``); the model's ``rst_n`` setup arc at the slow
corner went from 1.680 to 1.903 ns, of which about 0.13 ns is the 0.4 ns
input edge that the top's reset driver does not use (its edge at the pin is
0.03 ns).

Timed on release run 4's routed top and tile (functional mode), with the
tile views of 97610a2 (derate growth) and of 37aa335 (derate growth and
sign-off's extraction), difference view minus flat in ns:

.. list-table::
   :header-rows: 1

   * - Bus
     - Setup, slow, 97610a2
     - Setup, slow, 37aa335
     - Hold, fast, 97610a2
     - Hold, fast, 37aa335
   * - ``act_in``
     - -0.037
     - -0.104
     - -0.014
     - -0.016
   * - ``act_skip_in``
     - -0.013
     - -0.043
     - -0.017
     - -0.031
   * - ``col_bypass``
     - +0.016 fault
     - -0.121
     - +0.005
     - -0.011
   * - ``col_enable``
     - -0.032
     - -0.088
     - +0.002
     - -0.013
   * - ``drain_shift``
     - -0.005
     - -0.145
     - +0.008
     - -0.004
   * - ``rst_n``
     - +0.071 fault
     - -0.150
     - +0.035 fault
     - -0.000
   * - ``scan_in``
     - -0.065
     - -0.080
     - -0.020
     - -0.013
   * - ``sum_in``
     - -0.050
     - -0.106
     - +0.009
     - -0.008
   * - ``wgt_ctl_in``
     - -0.124
     - -0.156
     - -0.021
     - -0.014
   * - ``wgt_in``
     - -0.139
     - -0.170
     - -0.022
     - -0.015

No bus is over the 10 ps limit at either corner with the views of 37aa335.
The shift mode was not timed in this comparison. The views of 37aa335 are
pessimistic at the slow corner by 0.04 to 0.17 ns, mostly the stated input
edge; the top's repair must meet that.

Top-route-25 and release 1.2
============================

Top-route-25 built the top with the views of 37aa335 and signed it off
(runs/README.rst). Release run 6, the release run of release 1.2, repeated
its layout, and its ``make checks-view-vs-flat`` gave the same table to the
last digit. ``make checks-view-vs-flat`` on that layout, as
``tests/signoff.sh`` ran it, difference view minus flat in ns (setup at the
slow corner, hold at the fast one; the shift mode gave the same
differences, ``rst_n``'s after its port arrival is taken out):

.. list-table::
   :header-rows: 1

   * - Bus
     - Setup, slow
     - Hold, fast
   * - ``act_in``
     - -0.102
     - -0.014
   * - ``act_skip_in``
     - -0.042
     - -0.033
   * - ``col_bypass``
     - -0.120
     - -0.017
   * - ``col_enable``
     - -0.107
     - -0.010
   * - ``drain_shift``
     - -0.160
     - -0.005
   * - ``rst_n``
     - -0.152
     - -0.000
   * - ``scan_in``
     - -0.130
     - -0.016
   * - ``sum_in``
     - -0.106
     - -0.008
   * - ``wgt_ctl_in``
     - -0.157
     - -0.015
   * - ``wgt_in``
     - -0.171
     - -0.022

No bus is optimistic in either mode at either corner, and the failing
demonstration (``make checks-view-vs-flat-demo``) ran in the same run.

Release 1.3
===========

Release run 7 (runs/release.rst) changed the top's routes and the ECO's
repair, with the same tile and views. Its ``make checks-view-vs-flat`` gave
the same worst differences as release run 6 to within 1 ps: -0.042 ns
(``act_skip_in``, setup, slow) and +0.000 ns (``rst_n``, hold, fast) at the
most optimistic, -0.171 ns (``wgt_in``) at the least, with every bus in
both modes at both corners within the 10 ps limit. The failing
demonstration ran in the same run.

What stays open
===============

* Only the worst path of each bus is compared, so an optimistic arc on a
  pin that is not its bus's worst is not seen.
