.. ===========================================================================
.. integration.rst : notes for placing Moffat-BSE in the GPU top
.. ===========================================================================

============================
Moffat-BSE integration notes
============================

1. Block
========

Moffat-BSE is a hard macro with one instance in each of the eight shader
cores. It takes plane records and quads from the rasterizer on its west edge
and returns pixel words to the shader core on its east edge. The outline is
2:1 with the long side east-west. The outline was fixed at RTL freeze, with
a die of 241.92 x 120.96 um and a core 2.16 um inside it on each side, and
the same size stands in the LEF. Ports and behaviour are specified in the Moffat-BSE
interface datasheet, and the floorplan in the Moffat-BSE implementation plan,
section 7.

Measured figures (area, timing, power and drop) are recorded in runs/ and in
the status table of the Moffat-BSE project overview, which also states
whether the delivered database has passed sign-off.

2. Pins
=======

Signal pins lie on three edges, and the north edge has none. Every bus
stands in bit order, and the order is fixed by the flow, so it is the same
in every build and in all eight instances. The rasterizer abuts the west
edge and must follow this order. The pixel links cross a channel to the
shader core. The groups are listed below, with positions of pin centres in
um from the die's south-west corner (y on the west and east edges, x on the
south edge). Groups run from south to north on the west and east edges and
from west to east on the south edge, and a bus written as ``name[a:b]``
runs from bit a to bit b.

=============  =====  =====  ======  ========  ========  =============================================
Group          Edge   Layer  Pitch   First     Last      Pins in order
=============  =====  =====  ======  ========  ========  =============================================
Quad stream    West   M4     0.288   50.412    59.916    ``quad_valid``, ``quad_ready``,
                                                         ``quad_data[0:31]``
Setup stream   West   M4     0.288   61.980    99.132    ``setup_valid``, ``setup_ready``,
                                                         ``setup_data[0:127]``
Pixel link 1   East   M4     0.432   13.788    48.780    ``pix_valid[1]``, ``pix_credit[1]``,
                                                         ``pix_data[80:159]``
Pixel link 0   East   M4     0.432   72.204    107.196   ``pix_valid[0]``, ``pix_credit[0]``,
                                                         ``pix_data[0:79]``
Scan chain 0   South  M5     0.432   13.980    14.412    ``scan_in[0]``, ``scan_out[0]``
Scan chain 1   South  M5     0.432   72.012    72.444    ``scan_in[1]``, ``scan_out[1]``
Scan chain 2   South  M5     0.432   84.012    84.444    ``scan_in[2]``, ``scan_out[2]``
Clocks         South  M5     0.432   124.620   125.052   ``clk``, ``rst_n``
Scan chain 3   South  M5     0.432   126.012   127.020   ``scan_en``, ``scan_in[3]``, ``scan_out[3]``
Register port  South  M5     0.288   127.980   149.772   ``cfg_clk``, ``cfg_rst_n``, ``reg_req``,
                                                         ``reg_write``, ``reg_addr[0:3]``,
                                                         ``reg_wdata[0:31]``, ``reg_ack``,
                                                         ``reg_rdata[0:31]``
Scan chain 7   South  M5     0.432   151.020   151.452   ``scan_in[7]``, ``scan_out[7]``
Scan chain 4   South  M5     0.432   156.012   156.444   ``scan_in[4]``, ``scan_out[4]``
Scan chain 5   South  M5     0.432   172.812   173.244   ``scan_in[5]``, ``scan_out[5]``
Scan chain 6   South  M5     0.432   207.996   208.428   ``scan_in[6]``, ``scan_out[6]``
=============  =====  =====  ======  ========  ========  =============================================

Each pin is 0.024 um wide and reaches 0.084 um into the die, on a routing
track of its layer. On the south edge a pin that would fall within
0.072 um of an M5 supply strap of the block moves to the next free track,
so some steps there are longer than the pitch. The pin order view
(``bse_pins.csv``) lists every pin with its position in the same order, and
is written only if it equals this table.

3. Clocks
=========

The clocks that the top delivers are listed below.

===========  ======  ==================  =========================================
Pin          Mode    Frequency           Relation
===========  ======  ==================  =========================================
``clk``      func    1.0 GHz             Core clock of the shader core
``cfg_clk``  func    at most 250 MHz     Asynchronous to ``clk``, any phase
``clk``      shift   100 MHz             ``shift_clk`` from the test controller
``cfg_clk``  shift   100 MHz             ``shift_cfg_clk``, no chain crosses
===========  ======  ==================  =========================================

Each clock pin is driven by a clock buffer placed at the pin, at least as
strong as ``BUFx2_ASAP7_75t_R``. The block's clock latency to its port
registers is given in its Liberty views, and the top balances its tree so
that the neighbours' registers are clocked at that arrival. Skew between
them comes out of the budgets of section 6.

The register port is timed against ``cfg_clk`` as it arrives at the block's
pin. The configuration master must therefore run on that same clock, or on
its phase at the boundary, also when the top derives ``cfg_clk`` by dividing
another clock. Crossings are synchronized inside the block, and the top needs
no relation between ``clk`` and ``cfg_clk``.

4. Resets
=========

``rst_n`` and ``cfg_rst_n`` are active low and may be asserted and released
at any time, since each is synchronized inside the block. The top must keep
the rules below.

* ``rst_n`` is low for at least 4 cycles of ``clk``, and ``cfg_rst_n`` for at
  least 4 cycles of each clock, which is at least 16 ns.
* The clocks run while a reset is low, because the block's flops have
  synchronous resets only.
* ``rst_n`` is shared with the rasterizer's stream state and with the shader
  core's pixel receivers (interface datasheet, section 8.1).
* ``cfg_rst_n`` is shared with the configuration master (interface
  datasheet, section 8.2).

In the first cycle after the synchronized reset ends, the ports are ready for
traffic. ``scan_en`` must be 0 in functional mode.

5. Rules for the neighbours
===========================

The block returns each quad the record of its own primitive and keeps the
stated latency only if its neighbours keep the rules listed below. The rules
themselves are given in the interface datasheet, at the sections named.

====================  =====================================================  =======
Neighbour             Rule                                                   Section
====================  =====================================================  =======
Rasterizer            Valid does not depend on ready                         3
Rasterizer            Two beats a primitive, reserved bits written as 0      4.1
Rasterizer            Slot order, quads after beat 1, slot reuse, quads in   7.2
                      setup order (rules 1 to 4)
Shader core           Takes each pixel word while ``pix_valid`` is 1, room   7.6
                      for 40 words on each link
Shader core           Returns each credit in or after its pixel's cycle      7.6
Configuration master  Four-phase handshake, inputs held until ``reg_ack``    6.1
Configuration master  Waits for the acknowledge, assumes no latency          6.1
====================  =====================================================  =======

The throughput of 0.45 quads a cycle holds when each credit returns within
16 cycles of its pixel word. A slower return lowers only the rate of that
link.

6. Timing budgets at the ports
==============================

The budgets are listed below. Each is the share of the cycle left outside
the block, counted from the mean clock arrival at the block's port registers
of that clock. For an input it covers the neighbour's clock-to-output and the
wire to the pin. For an output it covers the wire from the pin and the
neighbour's setup. The minimum input and output delays are 0, and an input
may change at the clock arrival and an output may change right after it. The
block's timing assumes a ``BUFx2_ASAP7_75t_R`` driver on each input and the
load given on each output.

==================  ========  =========  ==========  ========  ========
Interface           Clock     Period     Outside     Minimum   Load
==================  ========  =========  ==========  ========  ========
Setup stream        clk       1.0 ns     400 ps      0         4 fF
Quad stream         clk       1.0 ns     400 ps      0         4 fF
Pixel links         clk       1.0 ns     500 ps      0         10 fF
Register port       cfg_clk   4.0 ns     1.8 ns      0         4 fF
All ports, shift    shift     10.0 ns    2.0 ns      0         As above
==================  ========  =========  ==========  ========  ========

The clock uncertainty of 30 ps for setup and 10 ps for hold is inside the
block's share. The top must keep its clock skew between the block and a
neighbour within the outside share. Hold on the paths out of the block is
judged by flat timing of the top with the block's netlist and parasitics,
since the Liberty views give an output's latest clock-to-output as its
earliest too (section 9).

7. Power
========

The supply pins are VDD and VSS straps on M7, 0.544 um wide, running the
full core height in pairs every 10.80 um. The block uses no routing on M8 or
M9, and the top must not route over it below M8. The top must provide:

* An M8 grid that crosses each M7 supply strap, with vias down to M7 at each
  crossing. The cuts must keep the kit's spacing rules.
* M9 above M8, fed from the bumps.
* Power for the six SRAM macros inside the block, planned at 4 mW for each
  plane bank and 2 mW for each quad buffer.

The static drop of the block is at most 2% of the supply per rail, computed
with its M7 pins held at the supply along their length. Drops in a hierarchy
add, and this 2% is the block's share of the chip's limit. The drop from the
bumps through M9 and M8 to the M7 pins, and along the M7 straps between M8
crossings, must fit within the chip's limit less the block's 2%. The block's
measured drop and power at the workload, idle and quarter-rate runs are given
in the Moffat-BSE power note.

8. Hand-off views
=================

The views delivered to the top are listed below. ``make views`` writes them
from the routed database of a flow run into build/views/, with a MANIFEST
that gives each file's size and SHA-256 and the database it came from.

=============  ===========================================================
View           Content
=============  ===========================================================
GDS            Layout of the block. The fakeram macros have no layout in the
               kit and appear as empty cells of their names.
LEF            Abstract with outline, signal pins, M7 supply pins and
               obstructions up to M7
Liberty SS     Timing model at the slow corner, written alone in its session
Liberty FF     Timing model at the fast corner, written alone in its session
Netlist        Final Verilog netlist with scan and macros, without fill,
               decap and tap cells, and without supply pins
SPEF           Parasitics extracted from the routed block
SDC            Constraints of the ``func`` and ``shift`` modes, one file a
               mode and corner (``bse_func_slow.sdc`` and the like)
Pin order      Edge, order, layer and position of each signal pin (CSV)
Power note     Power at the workload, idle and quarter-rate runs, and the
               static drop (Moffat-BSE power note)
=============  ===========================================================

The Liberty views are written from the functional constraints without their
driving cell, so that the top's clock buffer is not counted twice. Each is
written in a session with one corner loaded, so that the fast view does not
take the slow clock-to-output. The views model the ``func`` mode only.

The timing models carry no derate, and each output arc holds one
clock-to-output. Section 9 gives the derates that the top puts on them and
how hold is judged.

The LEF obstructs M1 to M7 over the whole outline except a strip along
the north edge, from y = 119.123 um to the edge at 120.960 um, which holds
no metal of the block on any layer. The top may route through that strip
on M1 to M7, at the layers' own spacing from the obstruction, and over the
whole block on M8 and M9. ``make views`` compares every shape of the GDS on
M1 to M7 and V1 to V6 with the obstructions and pins of the LEF
(``scripts/views/lef_check.py``) and fails on any that is not covered. The
kit has no antenna rules, so the pins carry no antenna data.

The SDC views stand alone. The block's own constraints count every port
delay from the clock's arrival at a register near the mean of the tree, as
measured on the routed database. The views give that arrival as a plain
number for each corner, named in a comment with the register and the
database it was measured on, and add it to each input delay and subtract it
from each output delay. The arrivals of the final database of run main,
fourth pass, are listed below.

=========  ======  =============  ==============
Mode       Corner  ``clk`` (ps)   ``cfg_clk`` (ps)
=========  ======  =============  ==============
func       SS      450.6          143.1
func       FF      254.4          80.4
shift      SS      464.7          132.0
shift      FF      268.4          76.5
=========  ======  =============  ==============

Each arrival is the mean of the register's early and late arrival under the
5% OCV. The block's constraints use the early or the late one, so port
slack read with a view differs from the block's own by up to half that
spread (at most 34.3 ps on ``clk`` at SS). ``make views`` reads every view
back and fails beyond that.

9. Timing models at the top
===========================

The Liberty views hold the block's timing at their corner without derate:
``write_timing_model`` leaves out the 5% OCV of the block's constraints and
the 10% margin on the typical-only fakeram views. ``make views`` puts the
same probe constraints on the flat routed block and on each view (ideal
clock edges at the clock pins, the tree propagated, zero port delay, the
loads of section 6) and compares the setup and hold slack of each of the
399 data ports; clocks, resets and scan ports are left out, as the views
model ``func`` only. The figures below come from the final database of run
main, fourth pass (run v2).

=========================  ==========  ==========================  ==========================
Ports                      Check       View against flat, SS       View against flat, FF
=========================  ==========  ==========================  ==========================
164 inputs on ``clk``      Setup       equal (within 0.01 ps)      equal (within 0.01 ps)
164 inputs on ``clk``      Hold        equal                       equal
38 inputs on ``cfg_clk``   Setup       equal                       equal
38 inputs on ``cfg_clk``   Hold        equal                       equal
164 outputs on ``clk``     Setup       10.1 to 28.2 ps later       5.2 to 12.6 ps later
164 outputs on ``clk``     Hold        47.5 to 141.4 ps later      23.1 to 92.6 ps later
33 outputs on ``cfg_clk``  Setup       9.2 to 11.3 ps later        4.8 to 5.1 ps later
33 outputs on ``cfg_clk``  Hold        20.4 to 36.0 ps later       10.0 to 18.6 ps later
=========================  ==========  ==========================  ==========================

"Later" is the view's clock-to-output against the block's latest (setup)
or earliest (hold). The derates that the top puts on the views are:

* The 5% OCV, early 0.95 and late 1.05, on the views' delay arcs and on
  their setup and hold arcs alike (``set_timing_derate -cell_delay`` and
  ``-cell_check`` on the block's instance).
* No macro margin. No port path of the block starts or ends at one of its
  six SRAM macros, at either corner: every port path runs between the port
  and a flip-flop. The macros' 10% margin applies inside the block only,
  where its own sign-off applies it.
* An input margin on top of the 5%. An input's setup or hold arc is the
  difference of its data path and the block's clock latency, and 5% of the
  difference is much less than 5% of each. With the 5% on the views, the
  views give more setup or hold slack at the inputs than the block's own
  derated timing, by up to 41.2 ps at SS and 24.9 ps at FF on
  ``clk`` inputs and 12.2 ps at SS and 7.6 ps at FF on ``cfg_clk``
  inputs. The top adds at least these figures, 42 ps at SS and 25 ps at FF
  on ``clk`` inputs and 13 ps and 8 ps on ``cfg_clk`` inputs, to the setup
  and hold requirements of its paths into the block (for example as clock
  uncertainty on those paths).

The views' clock-to-output at an output is the block's latest or later, so
setup read with the views at the outputs errs on the safe side, and no
margin is needed there. The gap is the delay of the load that the block's
constraints put on each output (10 fF on the pixel links, 4 fF elsewhere,
section 6): the views hold it in every table point, on top of the load
that the top gives them (run v2).

Hold. A Liberty arc holds one clock-to-output, the block's latest at the
corner, and the top's timer takes it as the earliest too. At FF the views'
earliest clock-to-output is later than the block's by up to 92.6 ps
(``quad_ready``), so a hold check read with the views on a path out of the
block is optimistic by that much. Hold on every path out of the block is
therefore judged by flat timing at FF, with the netlist and SPEF of the
hand-off and the block's derates; the views are not used for it. Hold at
the block's inputs may be read with the FF view, whose hold arcs equal the
block's own without derate, plus the input margin above. The flat timing
of the top is the final judge of both, since the top's own tree to the
block's clock pins sets the margin that is left (section 6).

Hold inside the block. The block's worst hold slack at FF is +11.4 ps on
paths between its own registers and macros, +4.8 ps on paths from its
inputs under the input delays of section 6, and +24.7 ps on paths to its
outputs (run main, rebuild on a replaced machine; the same database as
the release run). Flat timing of a top on this kit has read hold inside a
block 4 to 6 ps worse than the block alone (the sign-off command's notes
on closing, ASAP7). The internal margin covers that; the input paths have
only their own margin and are judged by the top's flat timing with its own
input timing, as above.

