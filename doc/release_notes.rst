========================
Yasawa-SA release notes
========================

Release 1.0
===========

Release 1.0 hands ``sa_top`` to chip integration as one hard block, with its
six ``sa_tile`` instances and 20 SRAM macros inside. The views of both levels
are built by ``make views`` from the release run's final databases, and the
integration notes (Yasawa-SA integration) describe them. The stuck-column
regression's table (runs/stuck_column.txt) is handed over with them.

The entries below are taken from the release run, a ``make signoff`` from a
clean checkout of the release commit. Until that run is made, they stay
open.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Release run
   * - Commit
     - open
   * - ``sa_tile`` sign-off (``signoff run``)
     - open
   * - ``sa_top`` sign-off (``signoff run``)
     - open
   * - Project's own checks (``tests/signoff.sh``)
     - open
   * - Stuck-column regression
     - open
   * - Databases of the views
     - open

Open items
----------

Every check that the release run does not pass is listed here with its
figure, as in signoff/pending at the release commit. A level that is not
signed off is named as such, and its views then come from its best routed
database.
