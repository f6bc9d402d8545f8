==============================
Reghin-TCF verification plan
==============================

Overview
========

``reghin_tcf`` is verified at its ports by one self-checking testbench, written from the
specification and the interface document independently of the RTL. The bench
drives the four ingress ports and the register port, plays the four encoders with their ready
patterns and frame strobes, and checks every codeword word by word. A reference model of one port
gives the exact expected output of the directed cases. Three smaller benches cover what the
top-level bench cannot reach: a unit bench of the line FIFO, a four-state reset check and a scan
shift simulation of the stitched netlist. Requirements are named by the identifiers of Reghin-TCF
specification, Requirements.

Test configuration
==================

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Testbench
     - Harness
     - Design and environment
   * - ``tcf_tb`` (``tb/tcf_tb.sv``)
     - Register port driver with read and write tasks on the four-phase handshake. Per port, an
       ingress driver with random valid gaps, an encoder model with enc_ready patterns and frame
       strobes, a frame checker and an SDU reassembler. A pass-through checker.
     - ``reghin_tcf`` as ``dut``, default ``FIFO_DEPTH``, with the project's models of the two SRAM
       macros and of the three kit cells in the clock gate and clock multiplexer (``sim/``).
       core_clk 888.9 ps, line_clk 1286.0 ps, reg_clk 10 ns, scan_clk 10 ns with scan_en 0.
   * - ``tcf_line_fifo_tb``
     - Writer and reader with random stalls, order and content check, Gray step check, each reset
       alone in mid-traffic, wired as the port wires them. The write clock is the GCLK of the ICG
       model on a free-running core_clk, as in the builder region. It runs freely with random
       clock stops, or in the gated case it is closed by a random enable register.
     - ``tcf_line_fifo`` with ``tcf_clock_gate`` and the ICG model, test_enable tied low, at depths
       6, 8 and 12, over six pairs of write and read clock periods.
   * - ``tcf_four_state_tb``
     - Every input driven, all three resets low for 200 ns and released, control outputs sampled
       every 100 ps.
     - ``reghin_tcf`` with every ``sim/`` model and the SRAM contents left unknown, all clocks at
       the specification's periods (line_clk 1.286008 ns).

The top-level bench is built by Verilator (``--binary --timing``) and runs once for each test,
selected by a plusarg (``+test=NAME``), from the repository root. Sign-off builds and runs it with
``signoff run signoff/reghin_tcf.toml --only lock,design,bench``. Each run has a watchdog and ends
with ``BENCH PASS``, or prints ``BENCH FAIL`` with the time, port, expected and seen values. The
bench instantiates the design once without parameter overrides, does not reach inside it, uses no
DPI and writes no files. The runs together take less than 40 seconds. Verilator also runs the FIFO
unit bench. Icarus (``iverilog -g2012``) runs the four-state check, because only a four-state
simulator shows an unknown output.

The frame checker parses every codeword. It checks the first and last flags and the length against
the map entry's budget, and every XGEM header against Reghin-TCF specification, XGEM framing (HEC,
fields, LF, PLI, idle frames with zero payload, zero pad bytes, no 4-byte remainder). It checks
that each codeword carries only frames of its entry's profile, and that the sequence of codewords
follows the map, out-of-range entries included. The reassembler rebuilds the SDUs of each XGEM port
ID and compares them in order with those sent. Every profile of every port has its own port IDs.
Frames are short in the bench (a map of a few codewords per strobe), so that a run sees many
swaps.

Test cases
==========

.. list-table::
   :header-rows: 1
   :widths: 22 54 24

   * - Test ID
     - Description
     - Requirements
   * - test=workload (TC-01)
     - Sustained traffic on all four ports, lit with maps of full codewords over four profiles,
       random SDU sizes, encoders always ready, pass-through with random data. Prints the two
       figures and fails if a goal is missed. Its activity gives the power.
     - TCF-IN-01, TCF-IN-04, TCF-FR-01, TCF-FR-04, TCF-LN-01, TCF-LN-02, TCF-PT-01
   * - test=directed (TC-02)
     - Every directed case of the reference model, compared word by word.
     - TCF-FR-01, TCF-FR-02, TCF-FR-03, TCF-MP-01, TCF-MP-02, TCF-IN-02
   * - test=short_sdus (TC-03)
     - Back-to-back SDUs of 1 to 8 bytes, full header stores and a full queue, with SDUs of other
       profiles waiting. At most two words beyond the room are taken, and none after that until
       room appears.
     - TCF-IN-01, TCF-IN-03
   * - test=dry_queue (TC-04)
     - Valid gaps inside SDUs longer than the queue, up to 4,095 bytes. Each full codeword still
       leaves in 228 line cycles. One 1,812-byte SDU, and 150 one-byte SDUs then one 12-byte SDU,
       in a 1,824-byte codeword. Dry queues on all sixteen queues: two long SDUs a queue from
       sources slower than the line (1 to 8 idle cycles a word), with the reassembled payload
       compared, so a builder that counts a word before it arrives fails.
     - TCF-IN-04, TCF-FR-03, TCF-LN-02
   * - test=swap (TC-05)
     - Strobe phases around a codeword boundary with a full and a nearly empty FIFO, at the minimum
       lead. Maps of fewer, exactly as many and more codewords than the frame, with flags and
       counters. MAP writes that straddle a swap, checked by STATUS and read-back. Out-of-range
       entries. MAP reads on all four ports while each port swaps every few cycles, each read
       returning that entry of one of the two banks.
     - TCF-MP-02, TCF-MP-03, TCF-MP-04, TCF-MP-05, TCF-LN-03
   * - test=lit (TC-06)
     - LIT cleared and set in mid-codeword. Strobes while unlit. Both banks written with WBANK
       before lighting, the second frame using bank 0.
     - TCF-LT-01, TCF-MP-05, TCF-MP-03
   * - test=core_reset (TC-07)
     - Core reset with all ports idle and unlit, and in mid-traffic. Transfers refused during it,
       and an ingress transfer and a register access in the first cycle after it ends.
     - TCF-RS-01, TCF-RS-04
   * - test=line_reset (TC-08)
     - Line reset alone in mid-codeword and in mid-fragment, and on an unlit port with a drained
       FIFO. No part of a partly sent frame and no stale word appears, later SDUs are whole, and an
       encoder transfer is taken in the first cycle after it ends. A line reset while each port's
       encoder holds back a long frame of one profile and whole frames of the other three profiles
       wait queued, losing exactly that frame. A line reset on unlit ports, each stopped by the
       rest of a 4,000-byte frame cut after one codeword: the rest is accepted and dropped while
       the port stays unlit, the SDUs behind it are counted in SDU_COUNT, and once the port is lit
       and strobed they arrive whole. A line reset stepped in 0.3 ns across the end of the
       512-cycle map-end wait, 28 times on every port, with FLAGS.MAP_SHORT set exactly when
       MAP_ERROR_COUNT.SHORT counts. SDU_COUNT, CODEWORD_COUNT and DROP_COUNT of every port, read
       while a line reset is held for 1,500 line_clk cycles, keep the values read before it.
     - TCF-RS-02, TCF-RS-04
   * - test=reg_reset (TC-09)
     - Reg reset alone in mid-handshake. cfg_ack falls, the configuration is kept, and an access
       in the first reg_clk cycle after it ends completes.
     - TCF-RS-03, TCF-RS-04
   * - test=registers (TC-10)
     - ID, PARAMS, SCRATCH, CTRL, STATUS, FLAGS with write-one-to-clear and an event in the same
       cycle, counters read while counting, unused addresses, MAP read-back.
     - TCF-RG-01, TCF-RG-02, TCF-IN-02
   * - test=stalls (TC-11)
     - Random enc_ready stalls and random valid gaps on all ports. Every SDU reassembles.
     - TCF-LN-01, TCF-IN-04, TCF-FR-04
   * - Line FIFO unit bench (TC-12)
     - Depths 6, 8 and 12 with write and read periods of 0.8889 and 1.2860, 1.0370 and 0.7310,
       2.3450 and 1.2860, 1.2860 and 1.2853, 0.8889 and 3.7770, and 3.1010 and 0.8889 ns. Each
       pair runs once on a free write clock (seeds 1 to 6) and once on a gated one
       (``+gated_write``, seeds 7 to 12). Every word pushed is read once, in order and with its
       flags. One Gray bit changes per step, the wrap included, and a core or line reset alone in
       mid-traffic leaves no stale word. ``tests/unit/run.sh`` runs all twelve.
     - TCF-RS-01, TCF-RS-02
   * - Four-state reset check (TC-13)
     - With all ports idle and unlit, ing_ready, enc_valid, enc_first, enc_last, cfg_ack and
       scan_out are 0 or 1 from 100 ns into the reset to 2 us after it. ``tests/four_state/run.sh``
       runs it under Icarus and exits non-zero on any unknown output.
     - TCF-RS-05
   * - Scan shift simulation (TC-14)
     - Each chain of the stitched netlist is traced from scan_in to scan_out against the flow's
       chain list, and a pattern is shifted through every chain in shift mode under Icarus with
       the kit's cell models, with scan_en changed only while the clocks are stopped.
       ``tests/scan/run.sh`` runs it.
     - TCF-CK-03
   * - test=added (TC-15)
     - Runs seven tests in turn, each also selectable by its own name. ingress_room offers a
       512-byte SDU after its profile's full header store (eight 8-byte SDUs) or full queue (128
       words) has drained during 2,000 idle cycles, and expects 64 words in 64 cycles with
       ing_ready high. reset_access raises a read of CTRL or ID or a write of SCRATCH 1 to 52 ns
       (0.4 ns steps from 20 to 38 ns) before a core reset of 40 cycles. Every access must be
       acknowledged. An access acknowledged before or during the reset must return or leave the
       value from before the reset, and one acknowledged after it the value from before or the
       reset value. ID must always read 0x54434601. reset_ready lets core_rst_n fall at fourteen phases
       of core_clk during transfers, and ing_ready must be 0 at every edge of the reset, the first
       included. line_reset_arm steps line_rst_n in 0.05 ns over the line_clk period on lit ports
       with the swap armed and not armed, after odd and even numbers of strobes, and sweeps a
       STATUS read of an unarmed port across the reset in 0.1 ns steps. No MAP_LONG, count, swap or
       ARMED 1 may appear. arm_clear clears LIT with the swap armed at 10 ns steps around the end
       of the first codeword, finds the STATUS read that meets the fall of RUNNING and steps the
       strobe's reg_clk phase across it in 0.25 ns. No read may show ARMED 1 with RUNNING 0.
       reset_outputs lets line_rst_n fall at thirteen phases of line_clk while every port sends a
       codeword, and reg_rst_n at thirteen phases of reg_clk while a read is acknowledged and
       cfg_req is still high. enc_valid and cfg_ack must be 0 at every edge of their resets, the
       first included. After each reset SCRATCH and ID read correctly and codewords start again,
       and at the end whole SDUs cross every port. line_reset_decided queues SDUs of 460, 273, 387
       and 319 bytes on one profile of an unlit port whose banks each hold one entry of budget
       228, lights it and holds line_rst_n low for 20 to 30 line_clk cycles from the cycle after
       the first header word has left on the encoder port. Only SDU 0 may be lost, and SDU 1 must
       be the first frame after the reset, whole, with the rest in order. Ten more line resets,
       each followed by a strobe and a drain, rotate over the ports and profiles: inside a header
       of a large and of a small SDU, inside a fragment whose tail is decided, near the end and
       well inside a codeword of a two-profile map, inside a frame of a two-profile map, inside an
       SDU longer than the queue, inside a small SDU after the encoder has held ready low for 24
       cycles, and twice after a codeword that ends with a 4-byte frame of one profile before a
       900-byte SDU of another, so that two steps of two profiles are in flight or one is in flight
       beside a stale record. A profile may lose the SDU cut on the line and the SDUs that can
       start within FIFO_DEPTH + 3 words of the cut, any other profile only the rest of an SDU of
       which a fragment was sent, and no SDU cut by the reset may reach the line again.
     - TCF-IN-01, TCF-RS-01, TCF-RS-02, TCF-RS-03, TCF-RS-04, TCF-RG-02, TCF-LT-01, TCF-MP-04

Directed cases
==============

The reference model describes one port from Reghin-TCF specification, XGEM framing, Codeword
building and Profile map. It takes both map banks, the SDUs in the order offered and, at each
decision of the codeword rule, the units of the head frame already queued, which are all of them
in every directed case. It walks bank 1 once from entry 0, as the first armed swap does. The HEC
is computed bit by bit from the generator polynomial, and the model's self-test compares it with a
51 x 12 generator matrix on every single-bit header and 4,000 random headers. The self-test also
runs the codeword rule with random availability against a frame parser, and it fails when given a
wrong polynomial.

The case generator writes each case as a pair of files read with ``$readmemh`` into 128-bit
arrays. The first line of each file names its generator. It parses every expected codeword again
and fails if some branch of the codeword rule is reached by no case.

.. list-table:: Case records
   :header-rows: 1
   :widths: 16 22 62

   * - File
     - Kind (127:120)
     - Fields
   * - ``NAME.in.hex``
     - 0x01 map entry
     - [104] bank, [101:96] entry index, [27:0] entry
   * - ``NAME.in.hex``
     - 0x02 SDU start
     - [93:64] sideband as on ing_side, [63:0] first data word
   * - ``NAME.in.hex``
     - 0x03 data word
     - [63:0] next data word of the same SDU
   * - ``NAME.out.hex``
     - 0x11 payload word
     - [65] last, [64] first, [63:0] data
   * - both
     - 0xFF
     - End of records

For each case the bench resets the design and, with the port not running, writes every map record
through the register port (CTRL.WBANK, then MAP). It offers every SDU word and waits until all are
accepted, sets CTRL.LIT, gives one frame strobe, and compares every encoder word with the expected
file until its end record. No further word may appear, since no second strobe is given.

.. list-table:: Directed cases
   :header-rows: 1
   :widths: 24 76

   * - Case
     - Content
   * - idle_fill
     - Empty queues, idle frames only, budgets from 1 to 228 words.
   * - whole_frames
     - Frames that fit, fill a codeword exactly, leave 8 bytes or end early.
   * - remainder_split
     - SDUs of 8B-12 bytes in budgets of B words, split 4 bytes short.
   * - tail_wait
     - A 4-byte frame or tail with 16 bytes left gives two idle headers and waits.
   * - many_short
     - Back-to-back SDUs of 1 to 8 bytes on four profiles.
   * - three_codewords
     - SDUs split over three and four codewords of one profile.
   * - runs
     - Entries with runs of several codewords, and a run of 511 one-word codewords.
   * - end_flag
     - The map ends on an END entry. Later entries and bank 0 are not walked.
   * - entry63
     - A map of 64 entries without END ends after entry 63.
   * - four_profiles
     - Four profiles interleaved entry by entry.
   * - shortened
     - Shortened budgets between full codewords.
   * - out_of_range
     - Entries with RUN 0, and with BUDGET 0, 229 and 255, leave the queues untouched.
   * - end_on_empty_run
     - END on a RUN 0 entry ends the map with no codeword from it.
   * - zero_length
     - Zero-length SDUs between others are dropped.
   * - full_queue
     - One profile queue filled to 128 words by eight SDUs.
   * - random_mix_1, random_mix_2
     - Random SDUs and maps from two seeds.

Figures of the workload run
===========================

.. list-table::
   :header-rows: 1
   :widths: 30 52 18

   * - Figure
     - Definition
     - Goal
   * - ``codeword_line_cycles``
     - line_clk cycles from the first to the last payload word of one full 228-word codeword, plus
       one, worst over the ports, with the encoder always ready.
     - at most 228
   * - ``ingress_burst_cycles``
     - core_clk cycles a port takes to accept 64 words offered back to back into an empty profile
       queue, worst over the ports and over two bursts (one SDU of 64 words, and eight SDUs of 8
       words).
     - at most 64

Each is printed as ``FIGURE NAME N``. Sign-off takes them as ``bench_codeword_line_cycles`` and
``bench_ingress_burst_cycles`` and holds them to the goals.

Coverage and mutants
====================

Coverage and mutants are measured by sign-off over all runs of the bench. Lines and branches of the
RTL must each reach 90%. Of 30 mutants drawn over all modules the runs must catch 26, and of 20
more in control logic they must catch 14, where a mutant is caught when some run fails or hangs.
A survivor is answered with a better test. Sign-off also repeats every run on the synthesized and
the final netlists, from three random starts and from all ones, so that the SRAMs also start
with random contents.

.. list-table:: Results
   :header-rows: 1
   :widths: 34 18 48

   * - Check
     - Goal
     - Result
   * - Sign-off lock, design and bench
     - pass
     - Pass (3, 14 and 18 items). All twelve runs end with BENCH PASS.
   * - ``codeword_line_cycles``
     - at most 228
     - 228
   * - ``ingress_burst_cycles``
     - at most 64
     - 64
   * - Line coverage
     - 90%
     - 99.4% (776 of 781)
   * - Branch coverage
     - 90%
     - 98.5% (325 of 330)
   * - Mutants caught, all modules
     - 26 of 30
     - 29 of 30
   * - Mutants caught, control logic
     - 14 of 20
     - 18 of 20
   * - Line FIFO unit bench
     - every run passes
     - Pass, all twelve runs at depths 6, 8 and 12 with no error.
   * - Four-state reset check
     - no unknown output
     - Pass, 21,000 samples from 100 ns into the reset to 2 us after it.
   * - Runs on the synthesized and final netlists
     - every run passes
     - No result yet. ``make signoff`` runs them in release run final-4.
   * - Scan shift simulation
     - every chain shifts
     - No result yet. ``make signoff`` runs it on the layout of release run final-4.

The lock, design, bench, coverage and mutant results come from run verify-7 on the RTL of
296794c with the tests of b86c832 (``signoff run signoff/reghin_tcf.toml --only
lock,design,bench,coverage,mutants`` for coverage, ``--only bench,mutants`` for the mutants). The
bench runs at the default ``FIFO_DEPTH`` of 6. The line FIFO unit bench and the four-state check
results are those of run ci-6, and ``make signoff`` repeats both for each release.

Two survivors of the draw at commit e504f14 are caught since commit eab3e41. With the clock
inverted at port 1's map SRAM of bank 0, the bank reads on the falling edge. A host read of the
shadow bank in the cycle of a swap is then overwritten by the builder's read of entry 0 in the
next cycle, before the register logic takes it, so the host gets entry 0 of the new active bank.
The swap run now makes 400 MAP reads over the four ports while each port swaps every few cycles,
and each read must return the entry of one of the two banks. With the line reset stuck at 0 in
the MAP_SHORT toggle of port 0's builder, a line reset that begins in the cycle in which a map-end
wait reaches 512 cycles sets FLAGS.MAP_SHORT without counting it in MAP_ERROR_COUNT. The
line_reset run now steps a line reset in 0.3 ns across the end of that wait, 28 times on every
port, and FLAGS.MAP_SHORT must be set exactly when MAP_ERROR_COUNT.SHORT counts. Both checks were
tried on copies of the RTL with the mutant made by hand. The swap run failed with 2 to 9 errors
under each of six seeds, and the line_reset run with 2 or 3 under each of five seeds, while the RTL
passed under the same seeds. With the fault moved to port 3, the swap run failed under all six
seeds. With the fault moved to ports 1, 2 and 3, the line_reset run failed under 4, 5 and 5 of
the five seeds.

The draw depends on the RTL, so a mutant number of release 1.1 does not name the same change now.
Three mutants survive in run verify-7 on the RTL of release v1.4. Mutant 92 is the same change as
release 1.1's survivor 92, and mutant 106 (105 in release 1.3's draw) is release 1.1's survivor
103. Mutant 27 falls on the builder's step records. Two other mutants there survived the first
form of test=line_reset_decided, which ran its line resets on port 0 only: port 1's profile 3
never dropping the rest of a begun frame (100), and port 3's second record never giving the
position of profile 0 (28). The test now rotates its rounds over the ports and profiles and puts
profile 0 in the second record, and both mutants fail it. In a copy of the RTL with each fault made
by hand, 100 failed under seeds 1 to 5 and 28 under 51 runs over eight seeds and 37 start offsets,
and sign-off's own mutant run catches both.

.. list-table:: Mutants that survive in run verify-7
   :header-rows: 1
   :widths: 10 40 50

   * - Mutant
     - Change
     - Why no run fails
   * - 92
     - Clear condition of read_code (``write_clear_sync && !read_zeroed``) inverted in port 2's
       line FIFO.
     - The read code is zeroed together with the acknowledge instead of one cycle before it, and
       also in the hold cycles before the clear flag arrives. The write side uses the read code
       only for its full flag, which does not matter while it clears, and both pointers are zero
       before the read side resumes. The port traces of all eleven runs match the RTL's cycle for
       cycle. The lost cycle of margin between pointer and acknowledge matters only for
       metastability, which the simulation does not model.
   * - 106
     - Compare ``SLOT_BITS'(s) < write_slot_seen`` of slot_filled stuck at 1 in port 3's line
       FIFO.
     - A stale last flag in slot 0 may release a codeword's first word before its last word is
       stored or the FIFO is full. The builder then still stays ahead of the line. A trial of
       maps of one to six short codewords followed by one of 7 to 228 words, with idle fill or
       SDUs of 1 to 1,500 bytes and the fault in all four ports, sent 51,840 codewords without a
       gap, some of them released with one word in the FIFO. Only the first word of such a
       codeword leaves earlier, which the specification leaves free.
   * - 27
     - ``!flight_read_index`` stuck at 1 in the valid flag of step record entry 0 of port 3's
       builder, so a stale entry 0 counts as held while entry 1 holds the only record.
     - The fault only marks the stale entry's profile as having a step in flight, which matters
       only at a line reset, where the queue then returns its pointers to the read pointer. Entry 1
       is written only after the stream has issued every read of the step in entry 0, and no
       later step of that profile can be in flight, since it would sit in entry 0. The read
       pointer then equals the allocation pointer less the words not taken, which is where the
       queue returns without the fault. A copy of the RTL with the fault made by hand gave the
       same port traces as the RTL in every bench run for seeds 1 to 3, which spent 3,853 builder
       cycles in that state. This rests on reasoning and simulation, not on a proof.

The reasons for 92 and 106 were worked out on the RTL of release 1.1, where run verify-4 applied
each mutant by hand to a copy of the RTL and ran the bench with seeds 1 to 4, on the drawn port and
on all four ports, and found no difference at any port. The local gates changed only the slot
registers of the line FIFO, and the logic of read_code and slot_filled is the same as in release
1.1. The trials by
hand were not repeated on the current RTL.

The scan shift simulation passed on the placement of the first full flow run (RTL of commit
70d2f59, line FIFO depth 8), with 14 core_clk chains of 868 flops, a line_clk chain of 352 and a
reg_clk chain of 79, one inversion per flop, in Icarus and in Verilator. It failed, as it should,
on the unstitched floorplan netlist (16 chains failed), on a netlist with the scan inputs of two
flops of chain 3 swapped (the output 768 cycles after its input), with scan_in[5] tied low, and
with the test enable of port 0's builder gate tied low (8 chains failed, 6 of them with unknown
bits). Since the flow buffers scan_en, the trace follows every scan enable pin, those of the eight
clock gates included, back through buffers and inverter pairs to the scan_en port (commit 8c72a36).
With it all 16 chains pass in Icarus on the placement of commit 4dfcdad (run place-3), and on the
clock tree and global route databases of commit c9df85c (runs cts-1 and grt-1): 13 core_clk chains
of 874 flops, one of 875, a line_clk chain of 360 and a reg_clk chain of 79, one inversion per flop,
through 540 or 541 scan_en buffers. It fails on swapped scan inputs of two flops of chain 3, on
scan_in[5] tied low, on the test enable of port 0's builder gate tied low (7 chains), on one scan_en
buffer made an inverter, and on one scan enable pin tied high, and passes, as it should, with a
buffer made of two inverters. On the released layout of final-3, the ECO stage's database, all 16
chains pass in Icarus as a step of ``make signoff``: 12 core_clk chains of 855 flops, two of 854,
a line_clk chain of 360 and a reg_clk chain of 79, one inversion per flop, through 844 scan_en
buffers and inverters.

Statistics counter reads
========================

Each port returns SDU_COUNT and CODEWORD_COUNT from a register copy of its counter, so a read
returns the count of one core_clk cycle earlier. The bench needed no change for this. It checks a
counter read while counting against a window of the SDUs accepted or codewords seen around the read,
and compares exact values only while the port is quiet, so no check depends on the cycle in which a
read is sampled. Every run passed with the copies and the bench of commit b5862da, and neither
mutant draw of run verify-3 fell on the copies.

The copies were then tried with faults made by hand on a copy of the RTL, each through all eleven
runs. With the CODEWORD_COUNT copy held, with bit 0 of the SDU_COUNT copy tied low, and with the two
copies swapped, every run failed except the directed run, which reads no counter. With the copies
cleared by the port's line reset every run passed, because no run read a counter during a line
reset. The line_reset run now holds a line reset while it reads the three counters of every port,
and with that fault it fails with 8 errors. With the copies' reset removed every run still passes. A
synchronized core reset is high for at least two core_clk edges and no access is performed during
it, so the copy is zero before any read can see it, and the fault changes no port behaviour.

Local clock gates
=================

Each header store entry and each half of a line FIFO slot is loaded through a local clock gate
below its regional gate, opened only for the write to it and held open by scan_en (Reghin-TCF
specification, Clocks and modes). The top-level bench writes through these gates in every run. The
line FIFO is also tested alone in the gated case of its unit bench, in which its write clock is
gated as by the builder gate.

In the gated case an enable register on core_clk closes the write clock for 1 to 20 cycles at
random, more often during the clear handshake, and opens it while the write side is in reset, as
the builder gate's enable does. The writer holds its word on the write clock, and a kill register
on core_clk lowers write_valid in about 6% of cycles, as the flush does. The clock stops of the
free runs are left out, because core_clk never stops. A gated run fails if no closure falls on a
waiting push or on the clear handshake, or if no kill falls on a push. In run verify-5 the six
gated runs wrote 164,310 words, with 24,545 closures, 6,470 of them on a waiting push and 1,484 in
the clear handshake, and 14,722 kills of a push. The case was also run on two faulty copies of the
FIFO, one in which the high half of slot s takes the enable of slot s+1 and one in which slot 0 is
not written on the second lap. Each failed all twelve runs, the six gated ones included.

The cases of Reghin-TCF design review, Local clock gates, are covered as follows.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Case
     - Subject
     - Covered by
   * - DR-25
     - Enable timing of a header store gate
     - Sign-off slack (clock gating setup and hold, functional mode, SS and FF)
   * - DR-26
     - Enable timing of a line FIFO gate
     - Sign-off slack as DR-25, test=workload, test=stalls
   * - DR-27
     - Header store write at the edges of the ingress gate
     - test=stalls, test=short_sdus, test=directed
   * - DR-28
     - Line FIFO write at the edges of the builder gate
     - test=lit, test=line_reset, gated case of the line FIFO unit bench
   * - DR-29
     - Consecutive entries, and a write and a read of one entry
     - test=short_sdus, test=workload, line FIFO unit bench
   * - DR-30
     - Scan shift through the local gates
     - Scan shift simulation, which also fails on a gate whose test enable does not reach scan_en
   * - DR-31
     - Resets in mid-traffic
     - test=core_reset, test=line_reset, line FIFO unit bench
   * - DR-32
     - Time zero and unknown values
     - Four-state reset check, sign-off netlist runs from random and all-ones starts
   * - DR-33
     - Unit bench without the gate and without a gated write clock
     - Line FIFO unit bench
   * - DR-34
     - Crossing names of the line FIFO storage
     - Sign-off crossings on the new netlist
   * - DR-35
     - Split of a slot into two gates
     - Synthesized netlist with 176 local gates, trunk report (local gates, region skew)
   * - DR-36
     - The change as a whole
     - test=workload and every other bench run, gated case of the line FIFO unit bench,
       four-state reset check, scan shift simulation, sign-off crossings and slack
   * - DR-37
     - Memories with several write clocks inferred by synthesis
     - Synthesis of the flow (184 clock gates, no memory cell), sign-off crossings on that
       netlist, line FIFO unit bench, four-state reset check

On the RTL of release 1.2 the eleven bench runs, the unit bench and the four-state check passed in
run ci-6. In run verify-5 the flow's synthesis gave 184 clock gates (128, 48 and the 8 regional
gates) and no memory cell, and sign-off crossings passed on that netlist. Sign-off slack, the
netlist runs and the scan shift simulation of the layouts with the local gates passed in the
release runs final-6, final-7 and final-9, whose results the README gives.

Requirement coverage
====================

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Requirement
     - Covered by
   * - TCF-IN-01
     - TC-01, TC-03, TC-15
   * - TCF-IN-02
     - TC-02, TC-10
   * - TCF-IN-03
     - TC-03
   * - TCF-IN-04
     - TC-01, TC-04, TC-11
   * - TCF-FR-01
     - TC-01, TC-02
   * - TCF-FR-02, TCF-FR-03
     - TC-02, TC-04
   * - TCF-FR-04
     - TC-01, TC-11
   * - TCF-MP-01, TCF-MP-02
     - TC-02, TC-05
   * - TCF-MP-03
     - TC-05, TC-06
   * - TCF-MP-04
     - TC-05, TC-15
   * - TCF-MP-05
     - TC-05, TC-06
   * - TCF-LN-01
     - TC-01, TC-11
   * - TCF-LN-02
     - TC-01, TC-04
   * - TCF-LN-03
     - TC-05
   * - TCF-LT-01
     - TC-06, TC-15
   * - TCF-RS-01
     - TC-07, TC-12, TC-15
   * - TCF-RS-02
     - TC-08, TC-12, TC-15
   * - TCF-RS-03
     - TC-09, TC-15
   * - TCF-RS-04
     - TC-07, TC-08, TC-09, TC-15
   * - TCF-RS-05
     - TC-13
   * - TCF-RG-01, TCF-RG-02
     - TC-10, TC-15
   * - TCF-PT-01
     - TC-01
   * - TCF-CK-01
     - Trunk report of insertion and skew by region and gate
   * - TCF-CK-02
     - Gated-share count at synthesis and at sign-off
   * - TCF-CK-03
     - TC-14
   * - TCF-PH-01
     - Floorplan and scan target check, congestion report and crossing count at the first global
       route
   * - TCF-PH-02
     - Sign-off drop analysis at the workload's power
   * - TCF-PH-03
     - Sign-off timing in both modes at both corners

Not verified by simulation
==========================

Simulation runs with ideal clocks and without delays, so it does not show the following. Each is
checked elsewhere, as listed.

* Setup, hold, the clock gating checks of the regional and local gates and the port budgets,
  checked by sign-off timing at SS and FF with extracted parasitics, in both modes.
* The clock tree (insertion, skew, gate spread, slew), checked by the trunk report, and the gated
  share, checked by the gated-share count.
* Metastability at the crossings. The synchronizers settle in one cycle in simulation, and the
  structure of each crossing is checked by sign-off.
* Scan capture and test coverage. Only the shift path is simulated.
* The SRAMs' real timing. Their models are behavioural, and their timing views are typical only,
  so figures that rest on them are estimates.
* Power, the static drop, placement, routing, DRC and LVS, which are sign-off checks on the
  layout.
* Frames of the full 125 us. The bench uses short frames, so MAP_SHORT is checked with its
  threshold of 512 core_clk cycles but not with a real frame, and the 32-bit counters are not run
  to their wrap.
* The queue manager and the encoder themselves, which the bench models only at their ports.

The four-state check does not show a lost reset term in the ingress wake register (the fault of
DR-6 in Reghin-TCF design review). The unknown busy flag then makes the gate enable unknown, and
Icarus takes the unknown clock edges of the gate model as rising edges, so the region is reset
anyway. A register left without any reset does show as an unknown output.
