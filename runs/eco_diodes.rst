=========================================
Antenna diodes in the ECO's fanout repair
=========================================

Probe top-route-26 (global routing up to an empty TopMetal1, commit
cb62813) signed off with setup +0.021 ns at the slow corner, against
+0.140 ns in release 1.2, whose layout differs only from global routing
on. This record gives the cause and the fix (deabee3, fd2a028) and the
probes that judged them, top-route-27 to top-route-29.

The path
========

Sign-off's worst setup path of top-route-26 ran from
``u_out_engine/upper_q`` to ``u_out_engine/beat_q[84]``::

    u_out_engine/upper_q/Q      sdfrbpq_1  8 loads  140 fF  edge 0.885 ns  4.284
    u_out_engine/place23561/X   buf_2      2 loads  159 fF  edge 0.514 ns  4.987
    fanout27832/X               buf_1      8 loads  177 fF  edge 1.123 ns  6.010
    u_out_engine/place23558/X   buf_1      ...

``fanout27832`` is a buffer of the ECO's second pass. In release 1.2 and
in top-route-26's first pass, ``place23561`` drove the seven gates itself,
over 700 um of the output engine. The first pass's antenna repair put five
diodes on that net. The second pass's ``repair_design`` counts each diode
as a load, as the tools' fanout reports do, so it read 12 loads against the
Liberty limit of 8 and split the net: ``fanout27833`` (buf_1) drives four
of the diodes alone, and ``fanout27832`` (buf_1) drives all seven gates
and the fifth diode, in series on the path, with a 1.12 ns edge at its
output. Sign-off counts diodes as capacitance and not as fanout (its own
note in the electrical check), and found no fanout miss.

The second pass of top-route-26 began with 26 such driver pins by its own
count (34 by the report, below) and none with the diodes left out. Its
``repair_design`` inserted 88 buffers in 378 nets (34 fanout, 294 slew
and 50 capacitance misses at its 40% margins), after which the worst
setup slack on the placement estimates was -0.786 ns. ``repair_timing``
ended above its 0.2 ns margin on those estimates, and the routed wires
then gave +0.021 ns. Release run 6's second pass did the same (31 fanout misses,
90 buffers), and release 1.2's worst setup path (+0.140 ns, to
``g_drain[2].u_drain_column/port_b_data_q[29]``) runs through one of its
buffers too: ``fanout27798`` (buf_2) drives the path's four gates and ten
diodes, and is the only load of the net before it.

The fix
=======

``flow/sa_top/eco.tcl`` (deabee3): before the repair, the diodes of every
net that is over the fanout limit only with its diodes counted leave the
net, and after ``repair_design`` and both ``repair_timing`` runs each
returns to the net of the gate that it stood nearest to at the start, so
that it protects the same gate. A diode whose gate the repair removed is
removed too. The antenna repair that follows judges every net again. The
ECO's fanout figures give both counts, for example ``ECO before fanout
slow: 34 pins, 0 with antenna diodes left out``.

A fanout report leaves the slack column blank where the fanout is one
over the limit (``place22407/X  8  9  (VIOLATED)``). The ECO's parsers
skipped such lines, so its figures undercounted, and in top-route-27 the
diodes of eight such nets stayed on them through the repair, each net
getting a fanout buffer. fd2a028 reads them.

The probes
==========

Both probes start from top-route-26's first ECO pass, which the fix leaves
unchanged (it found no fanout pin before its repair), and run the second
pass, the final report and GDS, and sign-off, at the pinned thread counts.

.. list-table::
   :header-rows: 1

   * - Second pass
     - top-route-26 (cb62813)
     - top-route-27 (deabee3)
     - top-route-28 (fd2a028)
   * - Diodes out of the repair
     - none
     - 230 on 26 nets
     - 252 on 34 nets
   * - ``repair_design`` misses (fanout / slew / capacitance)
     - 34 / 294 / 50
     - 8 / 295 / 51
     - 0 / 295 / 51
   * - Buffers inserted by ``repair_design``
     - 88 in 378 nets
     - 29 in 354 nets
     - 18 in 346 nets
   * - Worst setup slack as ``repair_timing`` starts (estimates; its margin is 0.2 ns)
     - -0.786 ns (68 endpoints under the margin)
     - +0.020 ns (51 endpoints under the margin)
     - no endpoint under the margin
   * - Sign-off setup, slow corner
     - +0.021 ns
     - +0.245 ns (timing checks only)
     - +0.250 ns
   * - Sign-off hold, fast corner
     - +0.082 ns
     - +0.082 ns (timing checks only)
     - +0.081 ns

Top-route-27 ran sign-off's timing checks only; its full run was stopped
once the blank-slack lines were found, for top-route-28.

``signoff run signoff/sa_top.toml`` without the release bars on
top-route-28 printed SIGNOFF PASS (31 checks, the record check within
bounds): setup +0.250 ns at the slow corner
(``u_selftest/scan_q[1]`` to ``u_selftest/candidate_q[16]``), hold
+0.081 ns at the fast corner, recovery +0.848 ns, removal +0.164 ns,
no slew, capacitance or fanout miss (worst tile pin edge 0.390 ns, and
``wire27304/X``, which the ECO's report gives 30 loads with its diodes,
at 6 of 8 by sign-off's count), routing, antenna, drc (main rules) and
lvs clean, IR drop 0.236% (VDD) and 0.139% (VSS), 320.1 mW at the
workload and 4.376 m of wire. The second pass's detailed routing ended
with no marker. ``tests/signoff.sh --checks`` on its results (with the
tile's sign-off of top-route-26, the same tile) passed 15 of 15 own
checks: flat timing setup +0.250 ns and hold +0.081 ns, flat clock skew
0.428 ns at the slow corner and 0.245 ns at the fast one with insertion
up to 3.403 ns, no tile input bus over 10 ps between the views and flat
timing, and every hand-off SDC within 0.06 ps of sign-off.

Top-route-29
============

``make signoff-top`` on main at 9011a43, in a copy of top-route-26's build
folder, reran both ECO passes from top-route-26's routed database and then
sign-off, as a release run does after global and detailed routing. The
first pass found no fanout pin before its repair and moved no diode; its
database is byte-identical to top-route-26's first pass, and its extracted
parasitics differ only in the date line. The second pass's database is
byte-identical to top-route-28's, and the GDS is the same once the dates
in its headers are set aside. Sign-off without the release bars printed SIGNOFF PASS
(31 checks, the record check within bounds), with every figure of its
report equal to top-route-28's but the RTL simulation's run time.

No release run has carried the fix. A full run of main from a clean
checkout reruns every stage before the ECO as well; at the pinned thread
counts it is expected to repeat top-route-26 up to the routed database and
top-route-29 after it. The next release run will show whether it does.
