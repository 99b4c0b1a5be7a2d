.. ===========================================================================
.. design_review.rst : faults found in the plan and their cover
.. ===========================================================================

=========================
Moffat-BSE design review
=========================

1. Findings
===========

The plan was reviewed before design work by working concrete cases through
it. Findings R1 to R12 below are the faults that were shown, each with its
failing case. Cases C1 to C5 came up later, while the interface was being
specified, and were settled in the Moffat-BSE interface datasheet. Those
changes were then reviewed in the same way, from the requirements, the plan
and the datasheet alone, and findings D1 to D6 are its faults. Each was
settled in the datasheet, where the RTL already behaved as the fix
requires. Each fix
stands in the Moffat-BSE implementation plan or in the datasheet, and the
last column names the testbench run or the flow or sign-off run that covers
it. Findings E1 to E3 came from reading the signed-off block (run main,
third pass) from the side of the GPU top level, and each changed the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 45 9 26 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With one record register, pixel 3 of a quad reads its planes in P2 at
       cycle 11, but the next quad of the pipe enters P1 at cycle 11 and its
       record is loaded at the end of cycle 10. Spacing quads five cycles
       apart instead gives 0.40 quads a cycle.
     - High
     - Two record registers used in turn, admission up to six cycles ahead
       (datasheet, section 7.4)
     - backtoback
   * - R2
     - Pipe 0 waits for credits with a quad of slot 9. The record of the next
       primitive in slot 9 is taken and its write held, and that primitive's
       first quad goes to pipe 1, reads bank 1 word 2 first and gets the old
       planes.
     - High
     - Beat 1 is held while a taken quad that names the slot has not read
       its bank, and interface rules 1 to 3 (datasheet, 7.1 and 7.2)
     - slots
   * - R3
     - A quad that must be admitted in one cycle to keep its P1 slot loses
       the slot to a setup write to its bank. Two pipes with quads of one
       primitive name the same word, and one of them waits.
     - Medium
     - Admission ahead into the free record register, and one read serves
       both pipes that name one slot
     - workload, conflicts
   * - R4
     - After a core reset alone the credit counters restart at 40 while
       credits are still in flight, a beat 0 taken before the reset pairs
       with the next record's beat 0, and a register write can be lost.
     - High
     - The rasterizer and the shader core's receivers share ``rst_n``, the
       register handshake and sample table take ``cfg_rst_n``, handshake
       outputs low in the same cycle
     - resets
   * - R5
     - Once pixel 3 of an isolated quad is in P14 (cycle 23), the enable of
       the P14 gate is 0. A valid bit behind that gate keeps ``pix_valid``
       high until the next quad, and a gated credit counter loses credits.
     - High
     - Only data flops behind leaf gates
     - latency, credits
   * - R6
     - A gate enable flop that starts at 0 keeps the gated valid bits
       without an edge during reset. Random valid bits then send pixels
       that no quad asked for, and the four-state simulation shows X.
     - High
     - Each gate enable ORed with the domain's synchronized reset, resets of
       at least four cycles
     - resets, gate-level runs from random starts and all ones, four-state
       simulation
   * - R7
     - Pipe 0 has three credits and refuses a quad that is on the quad
       buffer output for one cycle only. It later admits a different word,
       and re-reading it each cycle blocks both pipes' writes.
     - High
     - A head register for each pipe, also seen by the slot guard
     - credits
   * - R8
     - A sample-table write lands in the core some cycles before
       ``reg_ack`` rises, and a quad in that window may use either table,
       which the bench cannot predict.
     - Medium
     - Old table before ``reg_req``, new table after ``reg_ack``, either one
       whole in between (datasheet, 8.3)
     - registers
   * - R9
     - With 32 credits and each credit returned R cycles after its pixel, a
       link runs at 32 / (20 + R) of its peak, 89% at R = 16.
     - Medium
     - ``PIXEL_CREDITS`` = 40 with a return bound of 16 cycles (datasheet,
       7.6)
     - credits
   * - R10
     - An estimate of 5,700 um2 of cells leaves about 0.07 um2 for each of
       the 45,000 cells beside the 6,900 scan flops, against 0.13 to 0.20 um2
       for XOR, AO and full-adder cells. At 6,500 to 7,000 um2 a
       216 x 108 um core is at 58 to 60% before routing growth.
     - Medium
     - Core sized from 7,000 um2, outline fixed at RTL freeze from the first
       routed run
     - utilization check on the routed database
   * - R11
     - The records were to cross the east bank column on M5 to M7, but M5
       and M7 run north-south and M1 to M4 are obstructed. M6 alone gives
       731 tracks over a bank, about 470 usable with stock straps, for 282
       wires of a pipe over each east bank and 334 across the west column.
     - Medium
     - West traffic through the gap between the bank rows, one M6 strap
       pair every 10.8 um (509 tracks usable over a bank)
     - global route overflow (run r4: none, M6 at 11.7%; run main, third
       pass: none, M6 at 11.15%) and the congestion pictures of M6 and of
       M1 to M7 from its guides (run record of run main, third pass)
   * - R12
     - At quarter rate a pipe takes a quad every 16 cycles and holds one for
       about 20, and its root-gated tree does not stop. The estimate
       I + 0.25 (1 - I) leaves that tree out.
     - Medium
     - Root-gated tree budgeted as fixed power, I at most 10%, T at most 5%,
       leaf gates on each data flop
     - idle and quarter power ratios on the routed netlist
   * - C1
     - A quad of slot s between the quad buffer and its head register was
       not compared, and the next record of s could be written before that
       quad read its bank.
     - High
     - The guard also compares the slot written into each buffer in the
       cycle before and each buffer output (datasheet, 7.2)
     - slots
   * - C2
     - The guard compares only the oldest unread quad of each pipe, which is
       sound only if quads come in setup order, and no rule required it.
     - High
     - Interface rule 4, quads in setup order, with a bench assertion
       (datasheet, 7.2)
     - slots
   * - C3
     - A table copied at admission, up to six cycles ahead of P1, changed
       while pixels of the previous quad were still in P1, and that quad used
       two tables.
     - Medium
     - The table is copied in the cycle before pixel 0 enters P1, once per quad (datasheet, 8.3)
     - registers
   * - C4
     - The effect of the sample enables on full and empty coverage, and the
       sample code returned for the center, were undefined.
     - Medium
     - Coverage masked with the enables first, full means equal to the
       enables, empty means zero, sample field 0 for the center
       (datasheet, 5.1)
     - numeric
   * - C5
     - Admission four cycles ahead of P1 was used up by the fetch and left no
       slack. With pixel 0 of quad n-2 in P1 at T, four cycles of real slack
       let quad n be admitted at T + 1 and overwrite the record that pixel 3
       of quad n-2 reads at T + 4.
     - High
     - Quad n admitted no earlier than T + 2, 3 to 6 cycles ahead of its P1
       slot, absorbing up to 3 cycles of bank wait. A longer wait delays P1
       (datasheet, 7.4).
     - backtoback, conflicts
   * - D1
     - Rule 1 allowed gaps in the slot order (3, 9, 200, then 9 again). A
       quad of slot 9 then waits in a quad buffer behind a quad of slot 3,
       where no compared register sees it, and the new record of slot 9 is
       written before that quad reads its bank.
     - High
     - Rule 1 requires slot (s + 1) mod 256 after slot s, which the bench's
       stimulus already kept (datasheet, 7.2)
     - bench assertion on rule 1 in every run
   * - D2
     - The datasheet said that the oldest unread quad of a pipe is the only
       one that can name s, which is false for a primitive with two quads in
       one pipe. A guard that stops comparing the head register when it is
       granted lets beat 1 in while the second quad's read is in flight.
     - High
     - The weaker statement, and the compared registers named, the head
       included through the cycle of its grant (datasheet, 7.2)
     - slots
   * - D3
     - The rate budget left out the setup stream, and the datasheet allowed
       beat 1 to be held one extra cycle on every primitive, which gives
       0.33 quads a cycle with one quad a primitive.
     - Medium
     - The hold of beat 1 stated cycle by cycle, with the slot compared from
       ``setup_data`` as beat 0 is taken (datasheet, 7.1), and the
       workload's 2.5 quads a primitive stated in the plan, section 12
     - workload
   * - D4
     - Whether the rank changes when a setup write takes a bank from two
       pipes that name different slots of it was not stated, and the
       admission cycles differ between the two readings.
     - Low
     - A read lost to a setup write is not a conflict and leaves the rank
       (datasheet, 7.4)
     - conflicts
   * - D5
     - The table rule was written for one write and contradicts itself for
       two writes close together.
     - Low
     - A quad uses the table of the last write acknowledged before it was
       taken or of a later write requested before its last pixel left, and
       a configuration reset counts as a write (datasheet, 8.3)
     - registers
   * - D6
     - Whether a beat 1 taken in the last cycle before the synchronized core
       reset is written, and what becomes of quads taken before it, was not
       stated.
     - Low
     - Such a beat 1 is written, and quads taken before the reset are
       discarded (datasheet, 8.1). The first primitive after a core reset
       may take any slot (datasheet, 7.2).
     - resets
   * - E1
     - The pin placer put each pin near its registers, so buses were out of
       bit order (``setup_data[1]`` at y = 66.444 um below ``setup_data[0]``
       at 66.636 um in run main, third pass), and the order could change with
       every placement. The rasterizer abuts the west edge and all eight
       instances share one order.
     - High
     - A pin plan in bit order, by interface, facing the registers (plan,
       section 7.4; integration notes, section 2), fixed by the flow before
       global placement
     - Floorplan check in CI (pin plan), pin order view, run main, fourth
       pass
   * - E2
     - A leaf gate's enable stuck at 1, or a pipe's root gate held open,
       changes no port output in a cycle that the datasheet defines
       (survivors 93, 97, 98, 99, 107 and 108 of the seed-2 mutant draw), so
       no bench run can hold the gating rules of section 9.
     - Medium
     - An idle check of every gate's enable, as an RTL simulation of its own
       (plan, section 9), with the quad staging gates as its one stated
       exception
     - ``make idle-gates`` in CI, with the six survivors and the three gate
       survivors of the default draw planted
   * - E3
     - The locked ``cells`` figure, 104,000, is read by the sign-off
       command's size check as the planned count, so its bar is 156,000
       synthesized cells, three times the planned 52,000.
     - Low
     - The locked limits give ``cells`` = 52,000, so the bar is 78,000
       (plan, section 2.1)
     - Sign-off ``size``, run main, fifth pass (46,585 of 78,000)
