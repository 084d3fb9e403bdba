==============================
DRC with the kit's extra rules
==============================

Sign-off runs the kit's main DRC rules at both levels. A release of over
10,000 cells leaves the kit's extra rules out, and the top's configuration
leaves them out on every run, because they take hours on its die
(top-route-3: 3.6 hours of 3.9). IHP allows no waiver, so each level's GDS
was run once with them, in runs of their own with their own output folders.

The tile
========

``signoff run signoff/sa_tile.toml --only drc`` (without ``--release``, so
with the extra rules) on release run 4's tile GDS, sha256 ``f86f7154...``,
the same file that the release's tile sign-off read::

    PASS  drc  3 of 3 items passed, 2407 s
    ran 862 KLayout rules
    Number of DRC errors for maximum rule set: 0

The main rules are 590 of the 862. The extra set ran for 1,914 s and found no
marker, and neither did the main one.

The top
=======

``make drc-extra-top`` runs ``drc`` alone on the top's GDS from a copy of
``signoff/sa_top.toml`` that differs only in ``extra_rules = true``.

Two such runs were started in this way, neither with a result yet:

* on release 1.1's top GDS (release run 3's build), at 19:13 UTC beside
  release run 4. The main rule sets ended clean within 55 minutes; the
  extra set had run for 4 h 45 min of wall time at 00:08 UTC without
  writing its log, which KLayout writes at the end.
* on release run 4's top GDS, at 22:44 UTC at the lowest priority.

Neither reached a result, and a stop of the machine ended the second.

Release 1.2's top
-----------------

The run on release 1.2's top GDS took top-route-25's, which release run 6
repeats: the two GDS files have the same contents once the dates in their
library and cell headers are set aside, and so do the files that sign-off
checks (``drc/checked.gds``). It was started at 06:50 UTC beside release
run 6, at normal priority, with 4 jobs::

    signoff run sa_top.toml --only drc -D results=build/sa_top/results/ihp-sg13g2/sa_top/eco2 -j 4

The installed command now splits the extra rules into six parts, each a
single-threaded flat KLayout run. The main rule sets (590 rules) ended
clean, and so did five of the extra parts:

.. list-table::
   :header-rows: 1

   * - Part
     - Rules
     - Markers
     - Time (s)
   * - extra1
     - LU.a
     - 0
     - 4,013
   * - extra2
     - LU.d
     - 0
     - 1,893
   * - extra3
     - LU.d1
     - 0
     - 2,065
   * - extra5
     - 88 metal, via, fill and slot rules (M1.c to M5.d, V1.b1 to V4.c1, the
       fill and slot rules)
     - 0
     - 1,219
   * - extra4
     - LU.c, LU.c1
     - not ended
     - over 23,000
   * - extra0
     - the other 179 rules (seal ring, implants, contacts, wells, devices,
       pads and the rest)
     - 0
     - 20,481

The part with LU.c and LU.c1 had not ended at 13:25 UTC, 6 h 25 min after
it started; KLayout writes its log and report only at the end, and a stop
of the machine ended it. That left the top's result open for those two
latch-up rules alone, until the second run below.

Second run on release 1.2's top
-------------------------------

A stop of the machine ended that run with the LU.c/LU.c1 part unfinished.
The same command ran again on release run 6's own top GDS (the release
build's ``eco2/6_final.gds``), started at 13:45 UTC at normal priority
with 4 jobs beside the probes of the ECO's diode fix. Its parts started
at 13:58 UTC, the extra parts first:

.. list-table::
   :header-rows: 1

   * - Part
     - Markers
     - Time (s)
   * - extra1 (LU.a)
     - 0
     - 3,777
   * - extra2 (LU.d)
     - 0
     - 2,082
   * - extra3 (LU.d1)
     - 0
     - 1,652
   * - extra5 (88 metal, via, fill and slot rules)
     - 0
     - 980
   * - front, back and wells (the main rules)
     - 0
     - 833, 1,191 and 1,256
   * - extra0 (179 rules)
     - 0
     - 13,603
   * - extra4 (LU.c, LU.c1)
     - 0
     - 23,562

The part with LU.c and LU.c1 ended at 20:31 UTC, 6 h 33 min after it
started, with no marker (``Rule LU.c: 0 error(s)``, ``Rule LU.c1: 0
error(s)``); in the first run a stop of the machine had ended it after
6 h 25 min. The command's drc check then passed (3 of 3 items, 24,392 s)
with the extra rules in, on release 1.2's top GDS. The part runs the kit's
two rules flat on one thread: each takes the contacts of every tie that
abuts an active area and grows them inside the active area in 0.21 um
steps up to 6 um, over the whole die, so it needs most of a session and
should be started at a session's beginning.

A stand-in of the project's own, the kit's maximal deck run directly in
KLayout's deep mode with 3 threads on the same checked GDS from 13:59 UTC,
had not ended when the command's part did, and was stopped then without a
result.

Every rule of the kit, main and extra, is clean on release 1.2's top GDS
and on its tile GDS.
