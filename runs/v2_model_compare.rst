.. ===========================================================================
.. v2_model_compare.rst : timing views against flat timing of the block
.. ===========================================================================

=================================================
Run v2: timing views against flat timing, run main
=================================================

1. Run
======

``make views FLOW_RUN=main`` wrote the hand-off views again from the final
database of run main, fourth pass (``6_final.odb``, SHA-256 starting
``ed3e0bbd3ef4``), with one step added: after each Liberty view is written,
``scripts/views/model_compare.tcl`` times the port paths of the flat routed
block (OpenROAD, the corner's Liberty files, the database and its SPEF) and
of the view alone in a wrapper (OpenSTA), under the same probe constraints,
and ``scripts/views/model_compare.awk`` compares them. The views, their
MANIFEST (every view's SHA-256 equal to run v1's) and the other read-backs
were as in run v1, and ``make views`` ended in ``views: PASS``.

Probe constraints: ideal edges of 1 ns (``clk``) and 4 ns (``cfg_clk``) at
the clock pins with the tree propagated, no uncertainty, zero input and
output delay at every data port, no input transition, the loads of the
functional constraints (10 fF on the pixel links, 4 fF elsewhere) and
``scan_en`` at 0. With zero port delay an input's setup slack is the period
less its setup arc and its hold slack minus its hold arc, and an output's
setup slack is the period less its latest clock-to-output and its hold slack
its earliest. All 399 data ports are probed; clocks, resets and scan ports
are not, since the views model the ``func`` mode.

Each set is timed twice: without derate, and with derates. On the flat
block these are the block's own (5% OCV on cell and net delays, 10% on the
fakeram cells); on the view they are the 5% OCV that the top puts on its
arcs, on delays and on setup and hold checks. The flat session also counts
port paths that start or end at a macro.

The step fails when an input's setup or hold slack of the view differs from
the flat block's by more than 0.5 ps, when an output's setup slack of the
view is more than 0.5 ps above the flat block's, when a port path touches a
macro, or when a line is missing or cannot be read.

2. Results
==========

Summary lines of the run (``model - flat`` is the view's slack less the flat
block's; a positive figure is optimism of the view):

.. code-block:: text

   summary slow clk in setup      164 ports  model - flat    -0.01 to     0.01 ps (most at setup_data[117])  derated    38.89 ps (most at quad_data[12])
   summary slow clk in hold       164 ports  model - flat     0.00 to     0.00 ps (most at pix_credit[0])  derated    41.16 ps (most at setup_data[115])
   summary slow clk out setup     164 ports  model - flat   -28.15 to   -10.07 ps (most at setup_ready)  derated   -10.58 ps (most at setup_ready)
   summary slow clk out hold      164 ports  model - flat    47.52 to   141.42 ps (most at quad_ready)  derated   134.35 ps (most at quad_ready)
   summary slow cfg_clk in setup   38 ports  model - flat    -0.01 to     0.00 ps (most at reg_addr[0])  derated    11.05 ps (most at reg_wdata[25])
   summary slow cfg_clk in hold    38 ports  model - flat     0.00 to     0.00 ps (most at reg_addr[0])  derated    12.19 ps (most at reg_wdata[13])
   summary slow cfg_clk out setup  33 ports  model - flat   -11.31 to    -9.24 ps (most at reg_ack)  derated    -9.71 ps (most at reg_ack)
   summary slow cfg_clk out hold   33 ports  model - flat    20.40 to    36.02 ps (most at reg_ack)  derated    34.22 ps (most at reg_ack)
   summary slow macro port paths: 0 from inputs, 0 to outputs
   summary fast clk in setup      164 ports  model - flat    -0.01 to     0.00 ps (most at pix_credit[0])  derated    23.88 ps (most at quad_valid)
   summary fast clk in hold       164 ports  model - flat     0.00 to     0.00 ps (most at pix_credit[0])  derated    24.91 ps (most at setup_data[13])
   summary fast clk out setup     164 ports  model - flat   -12.59 to    -5.23 ps (most at setup_ready)  derated    -5.49 ps (most at setup_ready)
   summary fast clk out hold      164 ports  model - flat    23.14 to    92.64 ps (most at quad_ready)  derated    88.00 ps (most at quad_ready)
   summary fast cfg_clk in setup   38 ports  model - flat     0.00 to     0.01 ps (most at reg_wdata[12])  derated     6.54 ps (most at reg_wdata[13])
   summary fast cfg_clk in hold    38 ports  model - flat     0.00 to     0.01 ps (most at reg_wdata[29])  derated     7.59 ps (most at reg_wdata[13])
   summary fast cfg_clk out setup  33 ports  model - flat    -5.11 to    -4.78 ps (most at reg_rdata[30])  derated    -5.01 ps (most at reg_rdata[30])
   summary fast cfg_clk out hold   33 ports  model - flat     9.97 to    18.60 ps (most at reg_ack)  derated    17.67 ps (most at reg_ack)
   summary fast macro port paths: 0 from inputs, 0 to outputs

A few port paths of each view, slack in ps (flat, view, their difference;
then the same with derates):

.. code-block:: text

   slow view
   port           dir  check       flat     model     diff    flat+der model+der     diff
   setup_data[5]  in   setup     964.30    964.30     0.00      923.93    962.52    38.59
   setup_data[5]  in   hold     -157.61   -157.61     0.00     -189.57   -149.72    39.85
   pix_credit[0]  in   setup    1167.04   1167.04     0.00     1137.12   1175.39    38.27
   reg_req        in   setup    3832.06   3832.06     0.00     3822.02   3823.67     1.65
   reg_req        in   hold       16.49     16.49     0.00        5.06     15.66    10.60
   pix_valid[0]   out  setup     264.16    236.96   -27.20      227.37    198.81   -28.56
   pix_valid[0]   out  hold      676.40    752.41    76.01      642.58    714.79    72.21
   quad_ready     out  setup     290.39    279.90   -10.49      254.90    243.90   -11.00
   quad_ready     out  hold      570.61    712.03   141.42      542.08    676.43   134.35
   reg_ack        out  hold      232.54    268.56    36.02      220.91    255.13    34.22

   fast view
   port           dir  check       flat     model     diff    flat+der model+der     diff
   setup_data[5]  in   setup    1028.96   1028.96     0.00     1006.74   1030.40    23.66
   setup_data[5]  in   hold     -123.40   -123.40     0.00     -141.31   -117.23    24.08
   pix_credit[0]  in   setup    1122.21   1122.21     0.00     1104.77   1128.32    23.55
   reg_req        in   setup    3929.45   3929.45     0.00     3924.47   3925.92     1.45
   reg_req        in   hold       -2.59     -2.59     0.00       -9.39     -2.46     6.93
   pix_valid[0]   out  setup     579.26    567.23   -12.03      558.22    545.59   -12.63
   pix_valid[0]   out  hold      379.62    427.43    47.81      360.64    406.06    45.42
   quad_ready     out  setup     583.94    578.57    -5.37      563.14    557.50    -5.64
   quad_ready     out  hold      327.47    420.11    92.64      311.10    399.10    88.00
   reg_ack        out  hold      128.78    147.38    18.60      122.34    140.01    17.67

3. Reading
==========

Inputs. Without derate, every setup and hold arc of both views equals the
flat block's within 0.01 ps. The views keep each input's setup and hold as
a separate arc, each measured against the block's own clock tree.

Outputs, setup. Each view's clock-to-output is later than the flat block's
latest, by 10 to 28 ps at SS and 5 to 13 ps at FF. The largest gaps are on
the pixel links (``pix_data[151]``, 28.2 ps at SS), the smallest on the
4 fF outputs of the west edge and the register port. The cause was found
after this run, in scratch sessions on the same database at SS:

* Views written from the constraints without their derates, or without
  their clock uncertainty, were byte for byte the same as the delivered
  slow view, so neither is the cause.
* The constraints set a load on each output (10 fF on the pixel links,
  4 fF elsewhere), and ``write_timing_model`` keeps it: a table point of
  load L holds the clock-to-output at L plus that load. The slow view's
  ``pix_valid[0]`` rise at 1.44 fF is 739.50 ps, where the flat block
  gives 735.84 ps at 10 fF, and the table's slope (2.57 ps a fF) times
  1.44 fF makes up the rest. The gap is the delay of 4 or 10 fF, which
  matches the two groups above.
* A slow view written with the loads removed from its constraints
  (``set_load`` lines dropped) was compared in the same way. Its inputs
  were unchanged, and its outputs' clock-to-output came within 1 ps of the
  flat block's on the register port but up to 6.69 ps below it on the
  pixel links (``pix_data[70]``), where the view would be optimistic for
  setup. There the flat figure, not the view, is the odd one: the flat
  block's latest arrival at ``pix_data[70]`` stays at 568.99 ps for every
  load from 1.44 to 11.52 fF (the capacitance at its output buffer stays
  13.39 fF, with 16.82 ps of wire to the pin), and at 23.04 fF the timer
  shows the load alone (23.04 fF, no wire delay). Of the 197 functional
  outputs it is the only one whose flat arrival does not grow from 1.44 to
  11.52 fF. Why the timer treats that net so was not found; the port has
  229.3 ps of setup slack at SS under the slow SDC view (scratch session),
  so the sign-off verdict does not hang on it.

The delivered views keep the constraints' loads, so they err on the safe
side for setup at the outputs, by up to 28.2 ps at SS. Removing the loads
would need the ``pix_data[70]`` behaviour understood first, since the check
of section 1 would fail on it, and is left open.

Outputs, hold. A Liberty delay arc holds one table, written from the
latest path, and the timer takes it for the earliest clock-to-output too.
The views' earliest is therefore later than the flat block's by up to
141.4 ps at SS and 92.6 ps at FF, both at ``quad_ready``, whose fastest
path is much shorter than its slowest. Hold read with the views on a path
out of the block would be optimistic by that much, so the integration notes
(section 9) send hold at the outputs to flat timing with the netlist and
SPEF.

Derates. With the 5% on the views, the inputs' arcs are optimistic against
the block's own derated timing by up to 41.2 ps at SS and 24.9 ps at FF on
``clk`` inputs, 12.2 ps and 7.6 ps on ``cfg_clk`` inputs. An input's arc is
the difference of its data path and the clock latency inside the block
(about 450 ps to the registers at SS), and 5% of that difference is small
against 5% of each part. The integration notes give the top these figures
as an input margin. At the outputs the derated view stays at or below the
derated flat block's setup slack. No port path starts or ends at a macro,
so the macros' 10% margin is not needed on the views.

4. Check seen to fail
=====================

The comparison was run once on a wrong pair, the slow view against the
flat block at the fast corner (``scripts/views/model_compare.awk -v
corner=fast compare_flat_fast.log compare_model_slow.log`` on the logs of
this run). It exited 1; its first summary line and two of its rows:

.. code-block:: text

   summary fast clk in setup      164 ports  model - flat   -69.42 to    99.06 ps (most at setup_data[90])  derated   126.94 ps (most at setup_data[90])
   setup_data[5]  in   setup    1028.96    964.30   -64.66     1006.74    962.52   -44.22
   pix_valid[0]   out  hold      379.62    752.41   372.79      360.64    714.79   354.15

5. Not done
===========

The probes time each port's worst path under ideal clock edges at the
block's pins; the top's own tree, its transitions at the pins and the
drivers of the neighbours were not modelled. The views still count the
constraints' output load twice (section 3), and why the flat arrival at
``pix_data[70]`` does not follow the load below 23 fF was not found.
