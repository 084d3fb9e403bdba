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

The top's result with the extra rules is therefore open. The earlier
record of top-route-3 (3.6 hours of 3.9 for the whole deck) is the only
finished run on a top; its layout is long gone.
