.. ===========================================================================
.. plan.rst : Moffat-BSE block specification and physical plan
.. ===========================================================================

================================
Moffat-BSE implementation plan
================================

1. Design
=========

Moffat-BSE evaluates perspective-correct barycentric coordinates for one
shader core of the GPU. Plane records and 2x2-pixel quads arrive from the
rasterizer on the west edge, and one pixel word (b0 and b1 in FP32) leaves
for every pixel on a credit link of each quad pipe on the east edge. The
block is hardened on ASAP7 at 1.0 GHz as one flat level named ``bse``, with
about 52,000 placed standard cells and six SRAM macros, and ``PIPES`` = 2.
The GPU holds eight instances. Ports, registers and arithmetic are specified
in the Moffat-BSE interface datasheet, which this plan follows.

The targets of the block are listed below.

======================  =====================================================
Target                  Value
======================  =====================================================
Core clock              1.0 GHz, setup at SS, 0.63 V, 100 C with 5% OCV
Hold                    SS and FF
Clock uncertainty       30 ps setup, 10 ps hold, all clocks
Throughput              0.45 quads a cycle sustained (90% of 0.5)
Latency                 23 cycles, input register to last pixel, limit 28
Utilization             54%, 2:1 outline, long side east-west
Routing                 Signals on M1 to M7, M8 and M9 free for the top
Static drop             2% per rail
Vt mix                  SLVT at most 32% of cells
Idle power              At most 15% of full load (standard cells)
Quarter-rate power      At most 40% of full load (standard cells)
======================  =====================================================

Measured figures (cell counts, slack, power, drop) are recorded in runs/ and
in the status table of the Moffat-BSE project overview.

2. Units
========

Each unit is one module in one file. The modules are listed below.

======================  ===========  ==================================================
Module                  Instances    Function
======================  ===========  ==================================================
``bse``                 1            Top level, reset synchronizers, scan ports
``bse_setup_in``        1            Setup port, beat count, record, beat 1 hold, write
``bse_quad_in``         1            Quad port, dispatch to pipe n mod PIPES
``bse_quad_fifo``       PIPES        Quad buffer control, read before write, head
``bse_bank_xbar``       1            Bank arbitration, read data registers, crossbar
``bse_quad_pipe``       PIPES        Admission, record registers, P1 sequencing
``bse_sample_select``   PIPES        P1, enabled coverage to a sample and x, y
``bse_plane_step``      3 per pipe   P2 and P3, S = C + A*x + B*y in 34 bits
``bse_fix_to_float``    3 per pipe   P4 and P5, conversion F to FP32
``bse_recip``           PIPES        P6 to P10, seed and Newton step, W = R(P_0)
``bse_fp_mul``          2 per pipe   P11 to P13, b0 and b1 as X(P_j, W)
``bse_booth_mul``       per product  Radix-4 Booth partial products, compression
``bse_pixel_out``       PIPES        P14 output register, credit counter
``bse_reg_port``        1            Register port, handshake crossings, registers
``bse_sram_plane``      4            Wrapper of ``fakeram7_64x256``
``bse_sram_quad``       PIPES        Wrapper of ``fakeram7_256x32``
``bse_clock_gate``      many         Wrapper of ``ICGx1_ASAP7_75t_R``
``bse_sync``            many         Two-stage synchronizer
``bse_reset_sync``      3            Reset synchronizer, active-high output
======================  ===========  ==================================================

The testbench's reference model is a SystemVerilog package of the functions
of the interface datasheet, section 5. The seed table is computed by a
constant function of the same formula in the model and in the RTL.

2.1 Size
--------

The block is planned at about 52,000 placed standard cells with
``PIPES`` = 2. Synthesis settings alone move the count by about half (the
adder map, the ABC script and the threshold flavours), so the synthesized
netlist is held to a bar above the plan rather than to the plan itself. The
figures are listed below.

==========================================  ==========  ============================
Figure                                      Cells       Source
==========================================  ==========  ============================
Planned placed cells                        52,000      Specification
Planned count, ``cells``                    52,000      Locked limits
Sign-off size bar, 1.5 times ``cells``      78,000      Sign-off check ``size``
==========================================  ==========  ============================

The sign-off command reads ``cells`` as the planned count and passes a
synthesized netlist of at most 78,000 cells by its own count, which leaves
out buffers and tie cells. The synthesized and placed counts are compared
with the plan in the status table of the Moffat-BSE project overview.

3. Pipeline and latency
=======================

3.1 Stages
----------

A pipe evaluates one pixel a cycle. The stages are listed below, with the
cycle of pixel 0 of a quad that meets no bank conflict, queue or missing
credit. Cycles 0 to 6 are the front end of the interface datasheet, section
7.3. Pixel k enters P1 k cycles after pixel 0.

=====  =====  =====================  ==============================================
Cycle  Stage  Unit                   Work
=====  =====  =====================  ==============================================
0      F0     bse_quad_in            Quad input register
1      F1     bse_quad_in            Dispatch register, quad buffer write
2      F2     bse_quad_fifo          Quad buffer read
3      F3     bse_quad_fifo          Buffer output into the head register
4      F4     bse_quad_pipe          Admission, bank request
5      F5     bse_bank_xbar          Bank output into its read data register
6      F6     bse_bank_xbar          Crossbar into a record register
7      P1     bse_sample_select      Masked coverage, nearest sample, x and y
8      P2     bse_plane_step         Partial products of A*x and B*y, compression
9      P3     bse_plane_step         Carry-propagate add, S
10     P4     bse_fix_to_float       Magnitude, leading-one count, shift
11     P5     bse_fix_to_float       Rounding, exponent, flush, P_0 to P_2
12     P6     bse_recip              Special cases, seed T
13     P7     bse_recip              M*T compression
14     P8     bse_recip              M*T add, D and G
15     P9     bse_recip              T*G compression
16     P10    bse_recip              T*G add, conversion to W
17     P11    bse_fp_mul             Significand products, compression
18     P12    bse_fp_mul             Carry-propagate add
19     P13    bse_fp_mul             Normalization, rounding, flush, pack
20     P14    bse_pixel_out          Output register
=====  =====  =====================  ==============================================

The planes of a quad are read from its record register in P2. P_1 and P_2
wait in delay registers from P5 to P11.

The fixed latency is summarized below.

===================================  =======
Figure                               Cycles
===================================  =======
Input register to pixel 0 output     20
Input register to pixel 3 output     23
Limit                                28
Spare for wire or multiplier stages  5
===================================  =======

3.2 Admission
-------------

A quad waits in the head register until its pipe admits it. Nothing stalls
after admission, so bank conflicts, queues and missing credits hold a quad
only at F4 or earlier. The quad buffer output is valid for one cycle, which
is why the head register exists.

A pipe starts a quad in P1 at most every four cycles. If pixel 0 of quad
n-2 entered P1 in cycle T, pixel 3 of that quad reads its record register in
P2 at T + 4. Quad n uses record register n mod 2 and is admitted at T + 2 or
later, and its record is then loaded at the end of T + 4 at the earliest,
after that read. At the full rate quad n has its P1 slot at T + 8. It can
therefore be admitted 3 to 6 cycles ahead of that slot, and up to three
cycles of bank wait cost no P1 slot. A longer wait delays P1, and the quad
counts as one that met a conflict.

3.3 Credits
-----------

A credit is taken at admission and returned by the shader core at most 16
cycles after its pixel word was valid. It can be taken again 2 cycles later.
For a quad admitted 6 cycles ahead of its P1 slot, pixel k leaves 19 + k
cycles after admission, and its credit is free again after at most 37 + k
cycles. At one admission every four cycles, nine earlier quads (36 credits)
are then still out when the next admission needs 4, which makes 40. With
admission 3 cycles ahead, 37 credits suffice. ``PIXEL_CREDITS`` = 40 therefore
sustains the full rate at the return bound of 16 cycles.

4. Memories
===========

The block contains the six SRAM macros listed below. All their pins lie on
one edge, on M4.

=====================  =====  ==========  =============  =====  ========================
Macro                  Count  Words       Size (um)      Power  Use
=====================  =====  ==========  =============  =====  ========================
``fakeram7_64x256``    4      64 x 256    33.25 x 46.80  4 mW   Plane bank slot[1:0],
                                                                word slot[7:2]
``fakeram7_256x32``    2      256 x 32    8.36 x 42.00   2 mW   Quad buffer of one pipe
=====================  =====  ==========  =============  =====  ========================

The kit has typical views of these macros only (0.7 V, 25 C). Their delays
carry a derate of 10% early and late at both corners, twice that of the
standard cells. Timing through the macros, their power and the drop they
cause are estimates. Before the derate their clock-to-output is 218 ps, and
setup and hold are 50 ps. The hold time needs up to about five buffers on
each macro input at both corners, which are placed beside the pin edge.

A bank has no write mask, and the whole record is written in cycle 0 of
beat 1. A setup write wins over the reads of its bank in that cycle. A quad
buffer read wins over a write in the same cycle, and the write waits one
cycle in the dispatch register. A macro is idle through its chip enable when
it is not accessed. The kit ships no simulation model of
``fakeram7_64x256``, and the project keeps one for it.

5. Clocks and modes
===================

The clocks of each mode are listed below.

======  =================  ===========  ========  =====================
Mode    Clock              Port         Period    Relation
======  =================  ===========  ========  =====================
func    ``clk``            ``clk``      1.0 ns
func    ``cfg_clk``        ``cfg_clk``  4.0 ns    Asynchronous to clk
shift   ``shift_clk``      ``clk``      10.0 ns
shift   ``shift_cfg_clk``  ``cfg_clk``  10.0 ns   No chain crosses
======  =================  ===========  ========  =====================

Each clock has 30 ps of setup and 10 ps of hold uncertainty. ``scan_en`` is
held at 0 by case analysis in ``func`` and at 1 in ``shift``.

The register port is the only crossing between the functional clocks. Its
inputs are registered on ``cfg_clk`` at the port and its outputs come from
``cfg_clk`` registers, which keeps each port budget within one domain. The
request crosses into ``clk`` and the acknowledge back through ``bse_sync``.
Address, write data and read data are held words, qualified by those
synchronizers. Paths between the clocks are bounded by a maximum delay of
1.0 ns without clock latency, and have no hold check, because a held word
must settle within one core cycle of the synchronizer that qualifies it. The
reset inputs get the same bound to their first stage. In ``shift`` the two
shift clocks enter on their own pins with no phase relation, so the same
bounds hold between them, and the reset inputs are bounded by 3.0 ns, their
2.0 ns port budget and 1.0 ns on chip.

The port budgets are listed below. They count from the mean clock arrival at
the port registers, with ``BUFx2_ASAP7_75t_R`` as driver, and the minimum
input and output delays are 0. The port registers of each clock are kept
within 30 ps of their mean arrival.

==================  =============  =====  ==========  =======
Interface           Clock          Edge   In and out  Load
==================  =============  =====  ==========  =======
Setup stream        clk            West   400 ps      4 fF
Quad stream         clk            West   400 ps      4 fF
Pixel links         clk            East   500 ps      10 fF
Register port       cfg_clk        South  1.8 ns      4 fF
All ports in shift  shift clocks   All    2.0 ns      As func
==================  =============  =====  ==========  =======

6. Resets
=========

Each clock domain has its own reset. The resets are listed below, and their
effect at the ports is given in the interface datasheet, section 8.

=============  ====================  =============================================
Reset          Synchronized into     Resets
=============  ====================  =============================================
``rst_n``      clk                   Streams, quad buffers, pipes, credit counters
``cfg_rst_n``  cfg_clk and clk       Both halves of the register handshake,
                                     SAMPLE_POS and SAMPLE_EN
=============  ====================  =============================================

Each synchronizer (``bse_reset_sync``) gives an active-high synchronous reset
after two stages. Flops take a synchronous reset or none, because no ASAP7
scan flop has an asynchronous clear. Control flops (valid bits, counters,
state) are reset and datapath registers are not. A reset must be low for at
least four cycles of each clock that it is synchronized into, and the clocks
must run meanwhile.

The synchronized reset forces ``setup_ready``, ``quad_ready``, ``pix_valid``
and ``reg_ack`` low in the same cycle, to avoid a transfer into logic in
reset. It is ORed into each clock-gate enable of its domain, so that it
reaches gated flops. The synchronized core reset drives several thousand
flops and all gates of the pipes. Where timing needs it, the reset is
replicated after the second stage of its synchronizer, not between the
stages.

7. Floorplan
============

7.1 Outline
-----------

Utilization is standard-cell area (taps included, fill and decap excluded)
plus macro area, over core area, on the routed database. The macro area is

    4 x 33.25 x 46.80 + 2 x 8.36 x 42.00 = 6,224.40 + 702.24 = 6,926.64 um2

About 6,900 scan flops (``SDFHx1``, 0.3645 um2) take about 2,500 um2, and a
datapath of mostly XOR, full-adder and AO cells adds about 4,500 um2. That
gives about 7,000 um2 of standard cells on the routed database, and at 54%
a core of

    (7,000 + 6,926.64) / 0.54 = 25,790 um2, or 227.1 x 113.6 um at 2:1

The die height is a whole multiple of 2.16 um (eight rows and 45 M4 tracks),
so that macros flush with the north and south core edges keep their pins on
track. The core lies 2.16 um inside the die on each side. The smallest such
die that holds 25,790 um2 of core is 237.60 x 118.80 um, with a core of
233.28 x 114.48 um (26,706 um2), which gives 52.1% for the estimate. Until
RTL freeze the flow repeated this from the synthesized cell area times 1.08,
the growth that placement repair had shown, so that the outline followed the
RTL.

At RTL freeze the outline was fixed from the cell area of run main after
global routing, which detailed routing does not change. The steps around it
are listed below (8,066 um2 of cells and taps).

=====================  ======================  ===========
Die (um)               Core (um)               Utilization
=====================  ======================  ===========
237.60 x 118.80        233.28 x 114.48         56.1%
241.92 x 120.96        237.60 x 116.64         54.1%
246.24 x 123.12        241.92 x 118.80         52.1%
=====================  ======================  ===========

The frozen outline is the middle row, and the floorplan check holds the die
to it.

7.2 Arrangement
---------------

Data flows from west to east, as shown below (north up, not to scale).

::

   +------+-----+--------+---------+--------+--------------------+-----+
   | ports| QB0 | B0 MY  |         | B1 R0  | pipe 0             | out |
   | setup|     |        | channel |        |                    |     |
   | quad |-----|--gap---| read    |--gap---|--------------------|-----|
   | disp.|     |        | data,   |        |                    |     |
   | heads| QB1 | B2 MY  | xbar    | B3 R0  | pipe 1 | reg port  | out |
   +------+-----+--------+---------+--------+--------------------+-----+
            south: clk, resets, register port, scan (east of B3)

The columns of the first outline are listed below from west to east.

========================  ==========  =======================================
Column                    Width (um)  Holds
========================  ==========  =======================================
West strip                19.44       Ports, setup assembly, dispatch, heads
Quad buffers              8.36        QB0 north, QB1 south, R0
Keep-out                  2.16        Nothing
West bank column          33.25       B0 north, B2 south, MY
Channel                   24.00       Read data, crossbar, hold buffers
East bank column          33.25       B1 north, B3 south, R0
Keep-out                  2.16        Nothing
Pipes and outputs         110.66      Pipe 0 north, pipe 1 south
========================  ==========  =======================================

The banks stand flush with the north and south core edges, and the gap
between the rows of a bank column is 114.48 - 2 x 46.80 = 20.88 um. The west
column is mirrored, so that all four pin edges face the channel. The quad
buffers stand flush north and south with their pins facing west, towards
the input logic. Each macro has a placement keep-out of 2.16 um east and west
and 1.08 um north and south. The gaps between the bank rows carry a soft
placement blockage, which admits buffers only.

The channel holds about 960 read data flops (350 um2), the crossbar
(60 um2), hold buffers on 4 x 265 bank inputs (up to 310 um2) and the write
fan-out, about 780 um2 in all. At 40% local density this needs 17 um over
the core height, or 21.4 um with the two keep-outs. The channel is 24 um
wide to leave room for the crossbar outputs to turn north and south.

Each pipe runs from west to east in its half. The register port and the
sample table sit on the south edge just east of the banks, below the head of
pipe 1. With ``PIPES`` = 3 the quad buffers would need 3 x 42.00 = 126.00 um,
more than the core height, and the west strip would have to be redrawn.

7.3 Routing across the bank columns
-----------------------------------

The macros obstruct M1 to M4, and M5 and M7 run north-south. Only M6 runs
east-west over a bank, at a pitch of 0.064 um, which gives
46.80 / 0.064 = 731 tracks. An M6 strap of 0.288 um needs 0.072 um of
spacing to a wire and blocks 7 tracks, or 13 for a VDD and VSS pair
0.096 um apart. Global routing keeps 25% of each layer in reserve. The budget
of one bank of the east column is listed below.

================================================  ===========
Item                                              Tracks
================================================  ===========
M6 tracks over one bank                           731
Four strap pairs over the bank                    -52
Left for signals                                  679
Usable after the 25% reserve                      509
Record of one pipe (240) and its quad word (32)   272
Control of one pipe                               about 10
Use                                               282 (55%)
================================================  ===========

The M6 straps stand one pair every 10.8 um over the whole core, twice the
kit's stock pitch, which puts four pairs over a bank. At the stock spacing
(a pair every 5.4 um) about 470 tracks would be usable.

The west column carries the write record (240 plane bits, bank select,
address and write enable, about 250 wires), both quad words (64) and the bank
requests and grants (about 20), 334 wires in all. They cross in the gap
between the rows on M4 and M6. On the frozen outline the gap is 23.04 um
high, with 23.04 / 0.048 = 480 M4 tracks and 23.04 / 0.064 = 360 M6 tracks,
334 after two strap pairs, or 610 usable together, of which 55% are used. Global routing of run r4 found no overflow
on any layer (M6 at 11.7% of its tracks). The M6 tracks over the west banks stay in reserve.

7.4 Pins
--------

The pin order is part of the interface, because the rasterizer abuts the
west edge and all eight instances share one order. Every bus stands in bit
order, in groups by interface, each group facing the registers that it
feeds or is fed by. The west edge holds the setup and quad streams (164
pins on M4). The quad stream faces the quad port registers, which sit
between the two quad buffers near the middle of the edge, and the setup
stream lies just north of it, facing the setup assembly. The east edge
holds the two pixel links (164 pins on M4). Link 0 is centred on the north
half, where pipe 0 and its output registers run, and link 1 on the south
half with pipe 1. The south edge holds the clocks and resets just east of
bank 3 at the middle of the die, the register port with ``cfg_clk`` and
``cfg_rst_n`` east of them, below the head of pipe 1, and each scan chain's
two pins at the middle of the strip of registers that the chain serves
(92 pins on M5). The north edge has no pins.

The groups are listed below. Positions are pin centres in um from the die's
south-west corner, y on the west and east edges and x on the south edge.
Groups run from south to north on the west and east edges and from west to
east on the south edge, in the order of the pins column. A bus written as
``name[a:b]`` runs from bit a to bit b. Each pin lies on a routing track of
its layer. On the south edge a pin that would fall within 0.072 um of an M5
supply strap moves to the next free track, so some steps there are longer
than the pitch.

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

The scan strips are those of the stitched placement of run main (seven
strips of equal register count from west to east, chain 7 on the
``cfg_clk`` registers of the register port). Chains 0 to 2 have their pins
in the west strip and the channel, clear of the banks. Pins are 0.024 um
wide and reach 0.084 um into the die. The flow fixes every pin at its site
before global placement (``flow/pin_plan.tcl``), the floorplan check in CI
fails on any pin off its site, and the pin order view is written only if it
equals this table.

8. Power grid
=============

The layers of the grid are listed below from the bottom. Signals route on M1
to M7, and M8 and M9 are left to the top's grid.

=====  ===========  ==========  ============================  ================
Layer  Direction    Width (um)  VDD and VSS pair pitch (um)   Role
=====  ===========  ==========  ============================  ================
M1     East-west    0.018       0.54 (row rails)              Cell rails
M2     East-west    0.018       0.54, over M1                 Cell rails
M5     North-south  0.12        5.40                          Straps, macro M4
M6     East-west    0.288       10.80                         Straps
M7     North-south  0.544       10.80                         Supply pins
=====  ===========  ==========  ============================  ================

The macros' M4 supply stripes connect to the M5 straps over each macro. The
V6 cuts between M6 and M7 stand at least 45 nm apart, as the kit's rules
need. The M7 straps run the full core height and are the supply pins.

Every row rail has a via stack to each M5 strap that crosses it. The grid
leaves out these stacks within a halo around each macro, so the halo is
1.0 um, inside the rows' own 1.08 um distance from the macro edge. With a
halo of 2.0 um, the three rails next to each bank's north or south edge were
fed only from the far ends of their rows, and the first VDD rail above
bank 3 dropped 35 mV (run main, first pass).

The static drop limit is 2% of the supply per rail (14 mV at 0.7 V), at the
power of the workload run with 4 mW for each plane bank and 2 mW for each
quad buffer. The block's drop is computed with its M7 pins held at the
supply. In the GPU the drop from the bumps to those pins comes on top,
because drops in a hierarchy add. The 2% is therefore the block's share of
the chip's limit, and the top keeps the rest.

9. Clock tree and gating
========================

The ``clk`` root enters on the south edge near the middle of the die. Each
pipe has a root gate, enabled while the pipe holds a quad or is about to
admit one. Each stage of a pipe has leaf gates of at most 64 flops. A gate's
enable is a flop one stage ahead, replicated for each gate in the RTL, ORed
with the synchronized reset. Flat synthesis merges replicas with equal
inputs, so the 151 leaf gates of run main (third pass) share 53 enable
cells, at most 7 gates on one (``scripts/targets/gate_loads.tcl``). The test enable of each gate is
``scan_en``. In the front end, the beat 0 register, the dispatch register,
the head registers, the read data registers and the record registers sit
behind leaf gates enabled one stage ahead. The port input registers are on
the ungated clock, since their only enable arrives with the data. The quad
staging register of each pipe (32 flops) has a gate on the ungated clock
that is open whenever the pipe may admit a quad, so it is clocked in every
idle cycle.

Only data flops stand behind leaf gates. Valid bits, enable replicas and
credit counters are on the root-gated or ungated clock, so that the last
valid bit clears and returned credits are counted while a pipe is idle. A
gated pipeline register holds its value and serves as the operand isolation
of the multipliers.

The SRAM clock pins are balanced with the register tree and get no separate
macro tree. A macro tree would clock them well ahead of the flops that feed
them and multiply the hold buffers. ``cfg_clk`` has its own small tree near
the register port. Insertion delay and skew are recorded in runs/.

10. Scan
========

Full scan uses eight chains. Chains 0 to 6 hold the ``clk`` domain and are
balanced in length (about 980 flops each by the first estimate). Chain 7
holds the few dozen ``cfg_clk`` flops. No chain crosses a domain, and no
lockup latch is needed. The chains are stitched by location after global
placement by the project's script. Their ports stand in the RTL with the
outputs tied low until stitching.

In ``shift`` both clocks run at 10 ns and all clock gates are open through
their test enable. ``SDFHx1`` has only an inverted output, and the shift
simulation allows for the inversion from flop to flop. No chain ends on the
first stage of a synchronizer. The scan output would then follow a flop that
samples an asynchronous input, and the crossing check fails on it.

11. Power targets
=================

Standard-cell power is measured at the typical corner on the routed netlist
with extracted parasitics, from the activity of the testbench's workload,
idle and quarter runs. The workload run is the full load. Idle must be at
most 15% of it, and the quarter run at most 40%.

At a quarter of the full rate the block takes a quad every 8 cycles and a
pipe one every 16. A pipe holds each quad for about 20 cycles, and its root
gate stays open. Let I be the idle ratio (ungated tree, ungated flops,
leakage) and T the ratio of the root-gated tree and its flops. Both are paid
in full at quarter rate, and the rest scales with the rate:

    quarter ratio = I + T + 0.25 (1 - I - T) = 0.25 + 0.75 (I + T)

The ratio is at most 40% while I + T is at most 20%. The design aims at an
I of 10% or less and a T of 5% or less, which gives about 36%. This needs a
leaf gate in front of each data flop. The measured ratios are recorded in
runs/ and in the Moffat-BSE power note.

12. Verification
================

The self-checking testbench is written from the interface datasheet and
compares each pixel word with the reference model. Its drivers keep the
interface rules of the datasheet, section 7.2, and its assertions check
them. The bench predicts from the specified arbitration which quads meet no
conflict, queue or missing credit, and checks the latency of 23 cycles on
each of them. The runs are listed below. Together they stay under 40 seconds,
and each ends on ``BENCH PASS``.

==========  ==================================================================
Run         Stimulus and checks
==========  ==================================================================
workload    Small-primitive traffic of 1 to 4 quads a primitive (2.5 on
            average), ``FIGURE quads_per_cycle`` (at least 0.45) and
            ``FIGURE latency_cycles`` (at most 28), full load
idle        Clock running, no quads after a setup burst, no ``pix_valid``
quarter     One quad every 8 cycles
latency     Isolated quads, pixel k out in cycle 20 + k, ``pix_valid`` low
            in the cycle after pixel 3
backtoback  Full rate in one pipe, record registers in turn, admission 3 to
            6 cycles ahead, bank waits of 1 to 4 cycles
conflicts   Setup writes against reads, two slots of a bank in both pipes,
            rotating priority, one slot in both pipes on one read, a setup
            write against two reads of one bank with the rank unchanged
credits     One link starved while the other runs, returns at the 16-cycle
            bound at 0.45 quads a cycle, returns to an idle pipe
slots       Slot reuse and the wrap at 256 with a link starved, quads of slot
            s in each front-end stage when beat 1 of s arrives, primitives of
            3 to 26 quads reused at once, beat 1 held exactly as section 7.1
            of the datasheet states in every run
registers   Reads, writes, reset values, table writes during traffic, pairs
            of writes close together, a table accepted only in the window of
            the datasheet, section 8.3
resets      Each reset alone in mid-traffic, a transfer on each port in the
            first cycle after it, a register write across a core reset, a
            beat 1 in the last cycle before a core reset and its record used
            after it, slots restarted at another slot
numeric     Rounding ties, flush, overflow, 1/w zero, negative or infinite,
            seed table ends, coverage under the enables, distance ties
==========  ==================================================================

Each primitive takes two setup beats, so at the workload's mean the setup
stream carries 0.8 beats for each quad and does not limit the rate. With one
quad a primitive it would cap the rate at 0.5 quads a cycle before any hold
of beat 1.

The runs also pass on the synthesized and final netlists, from three random
starts and from all ones. Mutants are drawn from the first landing whose
bench passes, and the runs must catch 26 of 30 over all modules and 14 of 20
in control logic. A survivor is answered with a better test. From RTL freeze
the runs must reach 90% of lines and branches. Sign-off also checks
equivalence, crossings, timing in both modes at SS and FF, the layout, the
grid and drop, DRC and LVS. The project's own scripts cover a shift
simulation through each chain, a four-state simulation (Icarus) in which no
control output is unknown after reset, the floorplan and scan targets on the
placed design, the SLVT share and the two power ratios.

13. Risks
=========

The known risks and the plan for each are listed below.

======================================  =========================================
Risk                                    Plan
======================================  =========================================
Record crossbar against pipe wiring     Channel between mirrored columns (7.3)
Setup of clock-gate enables             Enable replicas placed beside each gate
Stages of reciprocal and multipliers    5 and 3 cycles, 5 spare, LVT trees
Cell area above 7,000 um2               Core resized until the outline freezes
Hold buffers at macro pins              Room for five buffers an input
Fan-out of the synchronized reset       Replicated after the second stage
Typical-only macro views                10% derate, figures marked as estimates
======================================  =========================================

14. Timing closure
==================

The repairs before detailed routing work to margins, which are listed below.
They come from the loss between global routing and the extracted routed
database of run main (first pass), where setup fell by 16.7 ps on the worst
path and slew at the slow corner rose by up to 27%.

==============  ==========  ==================================================
Margin          Value       Applies to
==============  ==========  ==================================================
Setup           20 ps       Repair after placement, after the tree, at global
                            route
Hold            20 ps       Same stages, both corners
Slew            25%         Buffering and sizing (limit 320 ps)
Capacitance     20%         Buffering and sizing
==============  ==========  ==================================================

The last misses are repaired on the routed database. Each cell on a failing
path, or driving a pin over its slew limit, may be swapped for its twin of
the next faster threshold voltage (R to L to SL). The kit draws the three
flavours with the same outline and pin shapes, which the ECO checks for each
swap, so the routing stays as it is. A swap is kept only if it improves the
path and leaves hold no worse at either corner. Sizing or buffering on the
routed database is not used, because the detailed router's incremental mode
redrew every net after a one-cell change on this block.
