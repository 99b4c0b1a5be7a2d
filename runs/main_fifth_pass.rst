.. ===========================================================================
.. main_fifth_pass.rst : clean run under the locked planned count
.. ===========================================================================

============================================
Run main, fifth pass: locked planned count
============================================

1. Why
======

The locked sign-off limits changed ``cells`` from 104,000 to 52,000, the
specification's planned count. The size check passes a synthesized netlist
of at most 1.5 times ``cells``, so its bar fell from 156,000 to 78,000. The
project's copy of the limits was replaced by the locked file, and the
``planned_cells`` row left ``signoff/pending``, which is now empty. This run
shows the design under the new limits.

2. Run
======

``make signoff THREADS=8 FLOW_RUN=main`` ran in a clean clone of commit
``212f8ee`` with an empty build folder, from 23:22 to 01:28 (126 min;
detailed routing 74 min of it), and exited 0. Commit ``212f8ee`` differs
from the release commit ``4b65206`` in documents, records and the
sign-off limits and pending list only. ``signoff run --record`` ended in
SIGNOFF PASS (28 passed; not applicable: frozen, antenna, rebuilt, levels,
faults, record), and every own check passed (four-state, idle gates, scan
shift, utilization 54.22%, SLVT 7.64% of 57,973 cells, gate loads, power
ratios 4.60% and 33.25%).

The lock and size items of its report:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
           pass files: 0 of 3 locked files are missing or changed
           pass pending: 0 pending rows are not on the locked list
   PASS  size         2 of 2 items passed, 36 s
           pass mapped: 0 cell types with no Liberty and no [[macro]] entry
           pass cells: 46585 cells (at most 78000), buffers and ties aside; 52000 planned

The same two checks, run alone on the synthesized netlist of this run as
soon as synthesis ended (``--only lock,size``, a folder of its own), gave
the same lines.

3. Against the release run
==========================

Read from this run's build folder:

* ``6_final.odb`` has the SHA-256 of the release run and the rebuild
  (starting ``ed3e0bbd3ef4``), so the final database is byte for byte the
  same.
* The ``runs/signoff.csv`` that the run wrote left the clone's work tree
  unchanged: all 17 recorded figures are equal.

The size check's figures against the bars:

=========================================  ==========  ==========
Figure                                     Release     This run
=========================================  ==========  ==========
Planned count, ``cells``                   104,000     52,000
Size bar, 1.5 times ``cells``              156,000     78,000
Cells by the size check's count            46,585      46,585
Synthesized cells (``synth_cells``)        50,723      50,723
=========================================  ==========  ==========

4. Not run
==========

The hand-off views and ``signoff run --release`` were not run on this
database. The database equals the release one, on which both passed
(``runs/main_release.rst``, ``runs/main_rebuild.rst``).

The test command (``.ci/run`` with ``THREADS=6`` and an empty ``HOME``)
passed in a clean clone of ``1c256fc`` in 15 minutes.
