.. ===========================================================================
.. interface.rst : Moffat-BSE ports, registers and behaviour
.. ===========================================================================

===============================
Moffat-BSE interface datasheet
===============================

1. Overview
===========

Moffat-BSE is the barycentric sample evaluator of one shader core. It takes
plane records and 2x2-pixel quads of a 32x32-pixel tile from the rasterizer,
and returns one pixel word per covered or uncovered pixel, with
perspective-correct b0 and b1 in FP32, on one credit link for each quad pipe.
The parameter ``PIPES`` (1 to 3) sets the number of quad pipes and is 2 in
this implementation. Every figure below assumes ``PIPES`` = 2 unless it
names ``PIPES``.

Everything in this document can be observed at the ports. A testbench that
follows it predicts every output word exactly, and predicts the output cycle
of every quad that meets no bank conflict, no queue and no missing credit.

2. Ports
========

All ports are listed in the table below. Inputs are sampled, and outputs
are driven, on the rising edge of the clock named in the table.

=====================  =====  ===========  ========  ==================================
Port                   Dir    Width        Clock     Function
=====================  =====  ===========  ========  ==================================
``clk``                in     1                      Core clock, 1.0 GHz
``rst_n``              in     1            async     Core reset, active low
``cfg_clk``            in     1                      Configuration clock, at most 250 MHz
``cfg_rst_n``          in     1            async     Configuration reset, active low
``setup_valid``        in     1            clk       Setup beat offered
``setup_ready``        out    1            clk       Setup beat taken
``setup_data``         in     128          clk       Setup beat (section 4.1)
``quad_valid``         in     1            clk       Quad offered
``quad_ready``         out    1            clk       Quad taken
``quad_data``          in     32           clk       Quad word (section 4.2)
``pix_valid``          out    PIPES        clk       Pixel word valid, one bit a link
``pix_data``           out    80*PIPES     clk       Pixel words, link p at [80p+79:80p]
``pix_credit``         in     PIPES        clk       One credit returned, one bit a link
``reg_req``            in     1            cfg_clk   Register request
``reg_write``          in     1            cfg_clk   1 for a write, 0 for a read
``reg_addr``           in     4            cfg_clk   Register address (section 6)
``reg_wdata``          in     32           cfg_clk   Write data
``reg_ack``            out    1            cfg_clk   Register acknowledge
``reg_rdata``          out    32           cfg_clk   Read data, valid while reg_ack is 1
``scan_en``            in     1                      Scan shift enable
``scan_in``            in     8                      Scan chain inputs
``scan_out``           out    8                      Scan chain outputs
=====================  =====  ===========  ========  ==================================

In functional mode ``scan_en`` is 0 and ``scan_in`` is ignored. Each
``scan_out`` then follows the last register of its chain, and its value is
not defined.

3. Transfers and cycle numbering
================================

A stream transfer takes place in a cycle in which both valid and ready are 1
at the rising edge that ends it. Valid must not depend on ready. Valid may
fall again before a transfer. The block
drives ``setup_ready`` and ``quad_ready`` from registers.

Cycle numbers in this document count from the cycle after the transfer, in
which the word sits in the block's input register. This is cycle 0 of that
quad or beat.

4. Word formats
===============

4.1 Setup beats and the plane record
------------------------------------

A primitive is set up by two beats. The two beats form one 256-bit record,
beat 0 being bits [127:0] and beat 1 bits [255:128]. The record is laid out
as shown below.

==========  ======  ==========================================
Bits        Field   Meaning
==========  ======  ==========================================
[7:0]       slot    Primitive slot, 0 to 255
[87:8]      plane0  1/w plane
[167:88]    plane1  b0/w plane
[247:168]   plane2  b1/w plane
[255:248]   --      Reserved, written as 0 and ignored
==========  ======  ==========================================

Each 80-bit plane holds the fields below, from its own bit 0.

=========  =====  =============================================
Bits       Field  Meaning
=========  =====  =============================================
[31:0]     C      Constant term, two's complement
[51:32]    A      x coefficient, two's complement
[71:52]    B      y coefficient, two's complement
[79:72]    E      Shared exponent, unsigned
=========  =====  =============================================

The record of slot s is stored in plane bank s[1:0] at word s[7:2].

4.2 Quad word
-------------

The 32-bit quad word is laid out as shown below.

==========  ========  ==================================================
Bits        Field     Meaning
==========  ========  ==================================================
[7:0]       slot      Slot of the primitive
[11:8]      qx        Quad column in the tile, 0 to 15
[15:12]     qy        Quad row in the tile, 0 to 15
[31:16]     coverage  4 sample bits for each pixel, pixel p at [19+4p:16+4p]
==========  ========  ==================================================

Pixel p of the quad (0 to 3) lies at pixel column px = 2*qx + p[0] and pixel
row py = 2*qy + p[1].

4.3 Pixel word
--------------

Each pipe returns four pixel words for each quad, in pixel order 0 to 3, in
four consecutive cycles. The 80-bit pixel word is laid out as shown below.

==========  ========  ==================================================
Bits        Field     Meaning
==========  ========  ==================================================
[31:0]      b0        FP32
[63:32]     b1        FP32
[71:64]     slot      Slot of the quad
[73:72]     pixel     Pixel in the quad, 0 to 3
[75:74]     sample    Selected sample, 0 when the center is used
[79:76]     coverage  The pixel's coverage bits as received
==========  ========  ==================================================

Uncovered pixels are returned as well.

5. Arithmetic
=============

Every result is defined bit for bit by the functions in this section. The
reference model of the testbench implements them.

5.1 Sample selection
--------------------

The sample table (section 6) holds an offset (dx, dy) for each sample k,
in sixteenths of a pixel, and an enable bit. The pixel's coverage is first
masked with the enables, m = coverage AND SAMPLE_EN. If m is 0, or m equals
SAMPLE_EN, the pixel center is used: dx = dy = 0, and the sample field is 0.
Otherwise the covered sample k of m with the smallest dx*dx + dy*dy is used,
the lowest k among equal distances.

The evaluation point, in sixteenths of a pixel from the tile's corner, is

    x = 16*px + 8 + dx,   y = 16*py + 8 + dy

Both are unsigned values from 0 to 511.

5.2 Plane step
--------------

For each plane the 34-bit two's-complement sum

    S = C + A*x + B*y

is formed exactly. The plane's value is S * 2^(E - 158).

5.3 Conversion to FP32
----------------------

The function F(s, M, k) gives the FP32 word of the value (-1)^s * M * 2^k for
an unsigned integer M and an integer k. It is used by every unit.

1. If M is 0 the result is a zero with sign s.
2. Let p be the index of the leading one of M. The biased exponent is
   be = p + k + 127.
3. If p is at most 23 the 24-bit significand is M shifted left by 23 - p.
   Otherwise M is shifted right by p - 23 and rounded to nearest, ties to
   even, on the bits shifted out. If rounding gives 2^24, the significand
   becomes 2^23 and be grows by 1.
4. If be is 255 or more the result is an infinity with sign s. If be is 0 or
   less the result is a zero with sign s (denormals are flushed, after
   rounding). Otherwise the result is {s, be[7:0], significand[22:0]}.

The value of plane j is ``P_j = F(S < 0, abs(S), E - 158)``.

5.4 Reciprocal
--------------

The reciprocal W = R(Q) of Q = P_0 (the 1/w plane) is defined as follows,
with q_e the exponent field and q_m the fraction field of Q.

1. If Q is negative, zero or infinite (sign 1, q_e = 0 or q_e = 255), W is
   +0.
2. The seed T is entry i = q_m[22:15] of a 256-entry table of 10-bit values,
   T[i] = floor((1049089 + 2i) / (1026 + 4i)). This is 1024 * 512 / (513 +
   2i) rounded half up, the reciprocal at the middle of the entry's interval.
   T[0] = 1022 and T[255] = 513.
3. The significand is M = 2^23 + q_m (24 bits). The Newton step computes

   - P = M * T (34 bits),
   - D = 2^34 - P (34 bits),
   - G = D >> 9 (25 bits, the bits shifted out are dropped),
   - U = T * G (35 bits).

4. W = F(0, U, 93 - q_e).

U approximates 2^34 / (1.q_m), so W approximates 1/Q to about 17 bits. W is
never infinite, and F may flush it to +0 when q_e is 252 or more.

5.5 Perspective multiply
------------------------

Each barycentric output is the product b = X(P_j, W) of an FP32 value P_j
(j = 1 for b0, j = 2 for b1) and W:

1. If either operand has an exponent field of 0, the result is a zero whose
   sign is the XOR of the operands' signs.
2. Otherwise, if either operand has an exponent field of 255, the result is
   an infinity with that sign.
3. Otherwise, with significands Ma and Mb (24 bits each, the hidden one
   included) and exponent fields ea and eb, the result is
   F(sa XOR sb, Ma * Mb, ea + eb - 300).

No result is ever a NaN.

6. Registers
============

The register port reaches the registers below. Offsets and enables take
effect in the core as described in section 8.3.

=======  ==========  ======  ============  ===============================================
Addr     Name        Access  Reset         Fields
=======  ==========  ======  ============  ===============================================
0x0      SAMPLE_POS  RW      0x622AE6AE    Sample k: dx at [8k+3:8k], dy at [8k+7:8k+4],
                                           two's complement, in sixteenths of a pixel
0x1      SAMPLE_EN   RW      0x0000000F    [3:0] sample enables; [31:4] read as 0
0x2      BLOCK_INFO  RO      0x00002802    [1:0] PIPES, [15:8] PIXEL_CREDITS
other    --          --      0             Reads return 0, writes are ignored
=======  ==========  ======  ============  ===============================================

The reset offsets are the usual four-sample pattern: (-2, -6), (6, -2),
(-6, 2) and (2, 6).

6.1 Register handshake
----------------------

The port uses a four-phase handshake on ``cfg_clk``. The master sets
``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``, and
holds all four until it sees ``reg_ack`` at 1. It then lowers ``reg_req``,
and the block lowers ``reg_ack`` afterwards. The master raises ``reg_req``
again only after it has seen ``reg_ack`` at 0. ``reg_rdata`` is valid
while ``reg_ack`` is 1 after a read, and is 0 after a write.

The request crosses to ``clk`` through a two-stage synchronizer, and the
acknowledge crosses back the same way, so a transfer takes a few cycles of
each clock. The master must wait for the acknowledge and assume no figure.

7. Stream behaviour
===================

7.1 Setup stream
----------------

The block counts beats from reset. Even beats are beat 0 of a record, odd
beats beat 1. Beat 0 is always taken when ``setup_ready`` is 1. The record
is written into its bank in the cycle in which beat 1 sits in the input
register (cycle 0 of beat 1).

While beat 1 of slot s is awaited, ``setup_ready`` is 0 in cycle t + 1 if in
cycle t a quad that names s has been taken in an earlier cycle and has not
yet been granted its bank read (section 7.4), or is granted in cycle t.
Otherwise it is 1. The slot is compared from ``setup_data`` in the cycle in
which beat 0 is taken, so beat 1 can follow beat 0 directly. When a quad
names s, beat 1 is taken no earlier than 2 cycles after the grant of the
last quad that names s.

7.2 Interface rules
-------------------

The rasterizer keeps the four rules below. The block relies on them to
return each quad the record of its own primitive.

1. The primitive after one in slot s takes slot (s + 1) mod 256. The first
   primitive after a core reset may take any slot.
2. A primitive's quads are sent only after its beat 1 has been taken.
3. The setup of the next primitive in slot s is sent only after the last
   quad of the previous primitive in slot s has been taken.
4. Quads are sent in the order in which their primitives were set up.

Under these rules, when beat 0 of slot s is taken, a pipe that holds an
unread quad naming s holds one as its oldest unread quad, and a later quad
of the same primitive may follow it. The hold of section 7.1 therefore
compares s with a few registers instead of the whole quad buffer: the quad
input register, each pipe's dispatch register (a write that waits
included), the slot written into each quad buffer in the cycle before, each
buffer's output and each head register up to and including the cycle of
its grant.

7.3 Quad stream and dispatch
----------------------------

Quad n after reset (counting from 0) goes to pipe n mod PIPES. Each pipe
has a quad buffer of 256 entries and a head register for one quad.
``quad_ready`` is 0 during reset. Otherwise it is 1 while the quad buffer of
the pipe that takes the next quad held fewer than 240 quads in the cycle
before, and 0 once it held 248 or more. Between the two it may be either. With ``PIPES`` = 1 it can also be 0
for one cycle while a buffer write waits for a read.

A conflict-free quad passes the front end as follows.

=====  ====================================================================
Cycle  Work
=====  ====================================================================
0      Input register
1      Dispatch register, write into the pipe's quad buffer
2      Quad buffer read
3      Quad buffer output, loaded into the pipe's head register
4      Admission: bank request from the head register
5      Bank output, loaded into the bank's read data register
6      Crossbar to the pipe, loaded into a record register
7      Pixel 0 in P1 (sample selection)
=====  ====================================================================

A buffer read has priority over a write in the same cycle, and the write
then waits one cycle in the dispatch register. A read is issued in a cycle
in which the buffer holds a quad, the head register is empty or being
admitted, and no read was issued in the cycle before. The quad read is in
the head register two cycles later.

7.4 Admission and bank arbitration
----------------------------------

A pipe admits its head quad in a cycle in which all three conditions hold:

1. The pipe holds at least 4 credits (section 7.6).
2. A record register is free. Quad n of a pipe uses record register n mod 2.
   If pixel 0 of quad n-2 entered P1 in cycle T, quad n is admitted in cycle
   T + 2 or later, so that its record is loaded after pixel 3 of quad n-2 has
   read the register in P2 (cycle T + 4).
3. Its bank read is granted.

A pipe requests its bank only in a cycle in which its head register holds a
quad and conditions 1 and 2 hold. A bank serves one access a cycle.
Requests meet as follows.

* A setup write to a bank wins over every read of that bank in that cycle.
  The losing reads retry in the next cycle.
* Pipes that name the same slot in one cycle, while no pipe names another
  slot of that bank, are served by one read and are all admitted.
* Pipes that name different slots of one bank: the first of them in the
  order 0, 1, ..., PIPES-1, 0, counted from the pipe that ranks first, wins,
  and every pipe that names its slot is admitted with it by the same read.
  One rank serves all four banks. After reset pipe 0 ranks first. After each
  cycle with such a conflict, the first pipe that lost, counted the same way,
  ranks first. With two pipes the loser of a conflict wins the next one.
* A read that loses its bank to a setup write is not a conflict, and the
  rank stays as it is.

An admitted quad's record reaches its record register 3 cycles later. The
quad enters P1 in the first cycle in which its record is there and the
pipe's previous quad has entered P1 with its pixel 3. Pixels then enter
P1 in four consecutive cycles.

A quad meets no conflict, queue or missing credit when it is admitted in
its cycle 4 and enters P1 in its cycle 7.

7.5 Fixed latency
-----------------

Pixel k of a quad reaches the pixel output register 13 cycles after it
entered P1. A quad that meets no bank conflict, queue or missing credit
therefore has its last pixel in the output register in its cycle 23:

===================================  =======
Figure                               Cycles
===================================  =======
Input register to pixel 0 output     20
Input register to pixel 3 output     23
Limit of the specification           28
===================================  =======

Seen at the ports, ``pix_valid`` for pixel 3 is 1 in the 24th cycle after
the cycle of the quad's transfer.

7.6 Pixel links and credits
---------------------------

Each link starts with 40 credits (``PIXEL_CREDITS``) after reset. Admission
takes 4 credits. Each cycle in which ``pix_credit`` of a link is 1 returns
one credit, which can be taken by an admission 2 cycles later. The shader
core returns each credit in or after the cycle in which its pixel word was
valid. Within 16 cycles a link never runs out of credits at the full quad
rate, and a slower return lowers only the rate of that link.

``pix_valid`` is 1 for exactly one cycle for each pixel word, and ``pix_data``
is not defined while it is 0.

8. Resets
=========

8.1 Core reset
--------------

``rst_n`` is synchronized into ``clk`` by two stages. The synchronized reset
begins after the second rising edge of ``clk`` at which ``rst_n`` is low, so
transfers at the first two such edges still complete, and it ends after the
second rising edge at which ``rst_n`` is high again. While the synchronized
reset is active, ``setup_ready``, ``quad_ready`` and ``pix_valid`` are 0.
It clears the beat count of the setup stream, the quad count of the
dispatcher, every quad buffer, head register and pipe, and sets each
link's credits to 40. It leaves the plane banks, the sample table and the
register port alone, so a register transfer in flight completes normally.
A beat 1 taken before the synchronized reset begins is still written into
its bank. Quads taken before it are discarded wherever they are, and pixel
words that are not yet valid when it begins never leave.
The rasterizer and the shader core's pixel receivers share ``rst_n``, so a
record is never split across a reset and both ends of a link restart
together. ``rst_n`` must be low for at least 4 ``clk`` cycles. In the first
cycle after the synchronized reset ends, every port is ready for traffic.

8.2 Configuration reset
-----------------------

``cfg_rst_n`` is synchronized into ``cfg_clk`` and into ``clk`` by two stages
each. Each synchronized configuration reset begins and ends as section 8.1
states for ``rst_n``, and ``reg_ack`` is 0 while the one on ``cfg_clk`` is
active. It resets both halves of the register handshake and sets
SAMPLE_POS and SAMPLE_EN to their reset values. It leaves the streams and
pipes alone. A quad in flight uses either the table it would have used or
the reset table, whole, by the rule of section 8.3 with the reset in place
of the write. The configuration master shares ``cfg_rst_n``, and may lower
``reg_req`` at any time while ``cfg_rst_n`` is low. ``cfg_rst_n`` must be
low for at least 4 cycles of each clock.

8.3 Register writes during traffic
----------------------------------

A pipe copies the sample table in the cycle before pixel 0 of a quad enters
P1, and uses that copy for all four pixels of the quad. Each write to
SAMPLE_POS or SAMPLE_EN makes a new table. A quad uses one table, whole:
the one left by the last write whose ``reg_ack`` rose before the quad was
taken, or one left by a later write whose ``reg_req`` rose before the quad's
last pixel left. A quad is taken at the edge that ends its transfer cycle,
and its last pixel leaves at the edge that ends the valid cycle of pixel 3.
Edges at the same instant may count either way. A configuration reset counts as a write of the reset table
whose ``reg_req`` and ``reg_ack`` both rise as ``cfg_rst_n`` falls.

9. Power and clock gating
=========================

Each pipe has a root clock gate that closes while the pipe holds no quad, and
leaf gates on its pipeline stages. The gates change no output.
