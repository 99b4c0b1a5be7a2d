.. ===========================================================================
.. main_release.rst : clean run of the release 1.0 commit
.. ===========================================================================

====================================
Run main: release 1.0, clean run
====================================

1. Run
======

``make signoff THREADS=8 FLOW_RUN=main`` ran in a clean clone of commit
``4b65206`` with an empty build folder, from 03:41 to 08:01 (259 min), and
exited 0. ``signoff run --record`` ended in SIGNOFF PASS (28 passed; not
applicable: frozen, antenna, rebuilt, levels, faults, record), and every
own check passed (four-state, idle gates, scan shift, utilization 54.22%,
SLVT 7.64%, gate loads, power ratios 4.60% and 33.25%).

2. Against the fourth pass
==========================

The design inputs equal those of the fourth pass (commit ``e1b5d99``).
Read from the two build folders:

* ``3_place.odb``, ``4_1_cts.odb``, ``6_final.odb`` and ``6_final.v`` are
  byte for byte the same (database SHA-256 starting ``ed3e0bbd3ef4``).
* Global route: 447,941 um, M6 at 11.07%, no overflow. Detailed routing
  markers after passes 0 to 3: 18,683, 3,309, 2,544, 133, as before.
* ``6_final.spef`` differs only in its ``*DATE`` line; ``6_final.gds``
  differs only in the date fields of its BGNLIB and BGNSTR records (181
  structures and the library), by a record-by-record comparison.
* The ``runs/signoff.csv`` that the run wrote equals the committed one in
  all 17 figures, and the worst items of ``slack``, ``clocks``,
  ``electrical``, ``ir``, ``mutants`` and ``coverage`` in its report are
  those of ``runs/main_fourth_pass.rst``.

3. Views and release bars
=========================

``make views FLOW_RUN=main`` on this run's database ended in
``views: PASS``: pin order equal to the pin plan, LEF check passed, the 18
summary lines of the view comparison equal to those of run v2, and every
view's SHA-256 equal to run v1's but those of the GDS and SPEF, which carry
the dates above. ``signoff run signoff/bse.toml --release -D run=main -j 8``
on the same database ended in SIGNOFF PASS, 29 passed (``record`` 19 of 19
items against ``runs/signoff.csv``), not applicable: frozen, antenna,
rebuilt, levels, faults.

The test command (``make ci THREADS=6``) passed in another clean clone of
``4b65206`` with an empty ``HOME``.
