.. ===========================================================================
.. release.rst : release notes of Moffat-BSE
.. ===========================================================================

===========================
Moffat-BSE release notes
===========================

1. Release 1.0
==============

=================  =========================================================
Version            1.0
Release commit     ``4b65206``
Design             RTL unchanged since commit ``383612f``; constraints, flow
                   and pin plan unchanged since commit ``e1b5d99``
Release run        run main, release 1.0: ``make signoff THREADS=8
                   FLOW_RUN=main`` from a clean checkout of ``4b65206`` with
                   an empty build folder (``runs/main_release.rst``)
Views              ``make views FLOW_RUN=main`` on the final database of the
                   release run
Release bars       ``signoff run signoff/bse.toml --release -D run=main -j 8``
                   on the same database
=================  =========================================================

Every figure in these notes comes from the release run, its views or its
release bars, unless a line names another run. The commits after
``4b65206`` add only documents: these notes, the record of the release run,
the project overview's release section, and the run v2 record's finding on
the views' output load with its lines in the integration notes (section 9),
and the record of the rebuild on a replaced machine with the hold figures
that it read (integration notes, section 9).

2. Signed off
=============

The release run's ``signoff run signoff/bse.toml --record`` ended in
SIGNOFF PASS in both modes (``func``, ``shift``) at SS, TT and FF, with
28 checks passed and six not applicable (frozen, antenna, rebuilt, levels, faults, record), and the own checks
of the targets that the command does not measure passed. The release bars
(``--release``) on the same database ended in SIGNOFF PASS, with 29 checks passed (``record`` passed its 19 items against ``runs/signoff.csv``) and five not applicable (frozen, antenna, rebuilt, levels, faults). The main
figures:

==============================  ==========================  =======================================
Target                          Limit                       Release run
==============================  ==========================  =======================================
Setup, ``clk`` 1.0 GHz, SS      >= 0 with 5% OCV            +11.6 ps (``shift`` +422.2 ps)
Hold, SS, TT and FF             >= 0                        +4.8 ps FF, +16.9 ps TT, +36.3 ps SS
Port register skew              5% of period or 30 ps       20.3 ps SS, 17.1 ps TT, 16.0 ps FF
Static IR drop                  <= 2% per rail              0.99% VDD, 1.15% VSS
DRC, LVS, routing               clean                       clean (LVS as in section 4)
Fixed latency                   <= 28 cycles                23 cycles, RTL and final netlist
Sustained quad rate             >= 0.45 per cycle           0.481 RTL
Placed standard cells           about 52,000                57,973 after routing
Utilization                     54%                         54.22%
SLVT share                      <= 32% of cells             7.64%
Idle power                      <= 15% of full load         4.60% of 28.93 mW
Quarter-rate power              <= 40% of full load         33.25%
Mutants                         85% of 30, 70% of 20        29 of 30, 17 of 20
Coverage                        90% lines and branches      100% of 453 lines
==============================  ==========================  =======================================

The project overview's status table gives every target, with the check or
script that measured it. The test command (``make ci``) passed in a clean
checkout of ``4b65206`` with an empty ``HOME`` on 6 threads.

3. Hand-off views
=================

The views are those of the integration notes, section 8. ``make views``
wrote them from the final database of the release run and read each back:
the LEF against the GDS, each Liberty view against flat timing of the block
at all 399 data ports (integration notes, section 9), each SDC view against
the block's own constraints, and the pin order against the pin plan.
Their MANIFEST:

.. code-block:: text

   results   build/flow/main/results/asap7/bse/base
   database  6_final.odb ed3e0bbd3ef4f0cf1e9e6b19d2019d77c8f2fb4bcf1b024c2dff58e0bf3e7ed7

   file                    bytes  sha256
   bse.gds              78774326  a440565064cb763c09538b82bad0e4ff8f586701237e0ede6e2af81d568c3dd4
   bse.lef                 67536  5081e500f823fbb0757adef3c20f74a80a1aff3daaeb7671735cd772412e0087
   bse_slow.lib           347752  b60fe151b6c7daff22d26cb7a7d39c1617d78a25f277406c17a5c22276979794
   bse_fast.lib           347033  906cb771bf3b5473c7213665815e554eb5a6ac4f30f3b6c6cd017ca4572f53a5
   bse.v                 7414653  7c80dd9f5216445fd20ad14b07d589ee3d050da9a683c1a4f4210e4f3ed7088c
   bse.spef             89853783  63759e49bc72b62f6d721dd2f742a145b6c262c8f055e7b76d4993a7f326b19f
   bse_func_slow.sdc         6828  5951d657432217c92c06a3011f1271b1d429969b93cb64ce6883fd0d5b21880c
   bse_func_fast.sdc         6843  a57ee547f595ab8ed61ed625944852029980c3de3aee5ed405dc0306ed4b82a1
   bse_shift_slow.sdc         5125  8a2424120ee02fb5cddac38d350a82dcda93bfbf403cae128aa99609ed737a21
   bse_shift_fast.sdc         5135  096fdc023d6e93a072867a9aed7657291b6dab3bc7448c7f2cd501c31325cc73
   bse_pins.csv            19248  3199c624370724aabebd5fac800d584c9adb4420b12c533308d35863bee0e9a7
   bse_power.rst            3649  9e1870bed08b9f55a7b9555218e2692c320018b1142905a4d7e28c3425e6c28c

The views are build products and are not kept in the repository; the
commit and the command above rebuild them, and the MANIFEST gives the
SHA-256 that a rebuild must match, but for ``bse.gds`` and ``bse.spef``,
which carry the date of their run.

Rebuild. The release was rebuilt on a replaced machine with an empty build
cache (run main, rebuild; ``runs/main_rebuild.rst``): ``make signoff
THREADS=8 FLOW_RUN=main`` from a clean checkout of ``e4f18c2``, which
differs from ``4b65206`` in documents only, gave the same final database
(SHA-256 of ``6_final.odb`` equal), the same 17 recorded figures, the same
view comparison, ten of the twelve views with the SHA-256 above (the GDS
and SPEF with the same sizes and new dates), release bars passed (29), and
the test command passed in a clean checkout with an empty ``HOME``.

4. Not signed off
=================

* ``planned_cells`` stays in ``signoff/pending``. The locked ``cells``
  figure of 104,000 is read by the sign-off command's size check as the
  planned count, so its bar is 156,000 cells, three times the
  specification's 52,000. The netlist meets both bars (46,585 cells by the
  check's count); the row stays open because the locked figure misstates
  the specification as the command reads it (plan, section 2.1).
* The LVS of the sign-off command traces metal to cell pins only, and its
  deck ran on 65 of 325 windows.
* The mutant bar of the draw of ``--seed 2`` fails for control logic (13 of
  20); the default draw, which the sign-off command judges, passes (29 of
  30, 17 of 20). The control survivors of both draws but one hold a clock
  gate or a pipe's root gate open, which the sign-off bench cannot see and
  the idle clock-gate simulation catches (``runs/m2_mutants_seed2.rst``).
* The kit has no antenna rules, so the antenna check has nothing to judge
  and the pins carry no antenna data.

5. Known weaknesses
===================

Each is described in the project overview's list of known weaknesses.

* The ECO repairs by threshold swaps only; a miss that a swap cannot mend
  needs a new run from an earlier stage.
* Detailed routing takes about 160 minutes on 8 threads, and a run to GDS
  about four and a half hours (``runs/r5_route_markers.rst``).
* Fast-corner hold is +4.8 ps, on an input path of the setup port (+11.4 ps
  between the block's own registers and macros, integration notes,
  section 9), and the worst slew at SS is 306.9 ps against 320 ps.
* Four mutants survive the default draw and eight the draw of ``--seed 2``
  (section 4).
* ``scan_out`` is unknown after reset in functional mode (the interface
  datasheet leaves it undefined).
* Up to seven leaf clock gates share one enable cell after flat synthesis;
  each carries at most 64 flops.
* The quad staging register of each pipe (32 flops) is clocked in idle
  cycles, by design (plan, section 9).
* The floorplan check stops with an error on a routed database, so it
  serves unrouted databases only.
* The idle clock-gate simulation runs on the RTL only.
* The Liberty views carry no derate and hold one clock-to-output an output
  arc: with the top's 5%, their inputs' arcs are optimistic by up to
  41.2 ps at SS (24.9 ps at FF) against the block's derated timing, and an
  output's earliest clock-to-output is up to 141.4 ps late at SS (92.6 ps
  at FF), so hold out of the block is judged flat (integration notes,
  section 9). They also hold the constraints' output load (4 or 10 fF) in
  every table point, so their clock-to-output is up to 28.2 ps later than
  the block's (safe for setup); views without that load left one pixel
  output 6.7 ps optimistic, for a reason not found (``runs/v2_model_compare.rst``).
* The SDC views give each clock's mean arrival, so port slack read with
  them differs from the block's own by up to half the arrival's
  early-to-late spread (34.3 ps on ``clk`` at SS).

6. Open
=======

* ``planned_cells`` (section 4), until the locked figure matches the
  specification's planned count as the size check reads it.
* The detailed routing time, for which no fix was justified.
* The weaknesses of section 5 stand as they are; none blocks the hand-off.
