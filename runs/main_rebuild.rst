.. ===========================================================================
.. main_rebuild.rst : run main rebuilt on a replaced machine
.. ===========================================================================

=========================================
Run main: rebuild on a replaced machine
=========================================

1. Why
======

The machine that ran the release run was replaced by one with an empty
build cache (Debian 13.6; OpenROAD 26Q2, Yosys 0.69, the sign-off command
1.6d). Every result had to come back from committed files alone, and the
views had to be written again for the hand-off.

2. Run
======

``make signoff THREADS=8 FLOW_RUN=main`` ran in a clean clone of commit
``e4f18c2`` with an empty build folder, from 11:22 to 13:03 (101 min;
detailed routing 58 min of it), and exited 0. Commit ``e4f18c2`` differs
from the release commit ``4b65206`` in documents only. ``signoff run
--record`` ended in SIGNOFF PASS (28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record), and every own check passed
(four-state, idle gates, scan shift, utilization 54.22%, SLVT 7.64% of
57,973 cells, gate loads, power ratios 4.60% and 33.25%).

Against the release run (``runs/main_release.rst``):

* ``6_final.odb`` has the same SHA-256 (starting ``ed3e0bbd3ef4``), so the
  final database is byte for byte the same. ``6_final.v`` and the netlist
  view ``bse.v`` have the SHA-256 of the release MANIFEST.
* The ``runs/signoff.csv`` that the run wrote left the clone's work tree
  unchanged (``git status`` clean): all 17 recorded figures are equal.
* The run was faster on this machine (101 min against 259); the thread
  count was the same (8).

3. Views and release bars
=========================

``make views FLOW_RUN=main`` on this database ended in ``views: PASS``:
pin order equal to the pin plan, LEF check passed, the 18 summary lines of
the view comparison equal to those of run v2, every SDC view read back
within its tolerance, and the fast pixel-link clock-to-output (432.77 ps)
below the slow one (766.86 ps). Ten of the twelve views have the SHA-256 of
the release MANIFEST. ``bse.gds`` and ``bse.spef`` have the same sizes
(78,774,326 and 89,853,783 bytes) and other hashes; the SPEF's ``*DATE``
line carries this run's date. The release run's GDS and SPEF went with the
old machine, so the record-by-record comparison of the release record was
not repeated here.

``signoff run signoff/bse.toml --release -D run=main -j 6 --out`` (a
folder of its own) on the same database ended in SIGNOFF PASS, 29 passed
(``record`` 19 of 19 items against ``runs/signoff.csv``), not applicable:
frozen, antenna, rebuilt, levels, faults.

The test command, ``.ci/run`` with 6 threads in place of 8, passed in
another clean clone of ``e4f18c2`` with an empty ``HOME`` (12.5 min).

4. Hold by path kind
====================

Read from the per-endpoint slack table that the sign-off command wrote for
``func`` at each corner (``timing/func/CORNER/sta.tsv`` of its output):
the worst hold slack split by where the path starts or ends. ``shift`` gives
the same figures at every corner.

===============================  =========  =========  =========
Paths                            FF         TT         SS
===============================  =========  =========  =========
From an input port               +4.8 ps    +16.9 ps   +36.3 ps
Register or macro to register    +11.4 ps   +22.6 ps   +37.8 ps
Register to an output port       +24.7 ps   +39.2 ps   +64.6 ps
===============================  =========  =========  =========

The input figure is ``setup_data[126]`` into ``u_setup_in`` and depends on
the input delay of the constraints, which the top replaces with its own
timing (integration notes, sections 6 and 9). The internal figure is a
scan-in pin of a bank crossbar register fed from a quad buffer register.
Flat timing of a top on this kit has been seen to read hold inside a block
4 to 6 ps worse than the block alone (the sign-off command's notes on
closing, ASAP7 at 20,000 cells and more); the internal +11.4 ps covers that
figure, the input +4.8 ps does not by itself.
