========================
Reghin-TCF design review
========================

The plan of the block was reviewed before any design work, with only the requirements and the
plan in hand. Each fault was worked through as a concrete case and recomputed, and only faults
that could be shown are listed. The plan was then fixed, and no requirement was eased. The test or
run named for each fault must cover it. Bench runs are named by their plusargs (test=NAME), and the
other runs are described in Reghin-TCF verification plan.

Findings
========

.. list-table::
   :header-rows: 1
   :widths: 7 8 33 32 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - A header written into the queue took a write cycle, so an SDU of n words needed n+1 writes
       on the single write port. Eight 8-word SDUs to one profile took about 70 cycles, and one-word
       SDUs went at half rate. A burst of one 64-word SDU would not show this.
     - The ingress builds each header with its HEC into a header store of eight entries per
       profile, in flops. Only payload uses the SRAM write port, and the builder takes frame
       lengths from the store. DR-19 changes what the store holds.
     - test=workload (ingress_burst_cycles), test=short_sdus
   * - DR-2
     - high
     - A 1,812-byte SDU (a 1,820-byte frame) in a 1,824-byte codeword left 4 bytes, which no XGEM
       frame fits, so the payload overran or ended in half a header.
     - The budget loop never leaves a 4-byte remainder. The frame is split 4 bytes shorter and a
       header-only idle frame fills the last 8 bytes.
     - test=dry_queue, test=directed
   * - DR-3
     - high
     - A split decided on the budget alone ran dry inside a fragment. A 2,000-byte SDU started with
       20 words queued and a 40-cycle gap in valid took about 248 line cycles for the payload, or
       broke the frame with idle fill.
     - A fragment is also bounded by its frame's units already queued, a count registered a cycle
       ahead. A dry queue ends the fragment with LF 0, idle fill follows, and the tail resumes with
       a fresh header.
     - test=dry_queue, test=stalls
   * - DR-4
     - high
     - The builder leads the line by 10 to 13 words, so a swap at the first codeword boundary after
       the strobe put entry 0 of the new map on codeword 1 of the frame, depending on FIFO fill.
       Maps longer or shorter than the frame had no defined outcome.
     - The strobe arms the swap with a minimum lead, and the builder swaps when it completes the
       map. A map that does not match the frame has a stated outcome, a flag and a counter.
     - test=swap
   * - DR-5
     - high
     - The host could neither see the active bank nor time the swap. A 64-entry update straddled a
       swap about once in 25, a write in the swap cycle had no stated bank, and map contents at
       power-up could set a budget above 1,824 bytes.
     - STATUS gives the active bank and a frame count. A write goes to the bank that is the shadow
       in the cycle it is performed. A port starts at the first armed swap after it is lit, with
       both banks written first. Out-of-range entries have a stated outcome.
     - test=swap, test=registers, gate simulation from random starts
   * - DR-6
     - high
     - Registers behind a closed regional gate never saw the synchronous reset. With every port
       idle and unlit through reset, the busy flag, queue pointers and FIFO write pointer stayed
       unknown, and a reset in mid-traffic cleared the read pointer but not the write pointer.
     - The synchronized core reset is ORed into both gate enables.
     - Four-state reset check, test=core_reset
   * - DR-7
     - high
     - A reset of one domain alone broke the line FIFO. A core reset moved the write pointer to 0
       with three Gray bits changing and the line sent 7 stale words, a line reset left the reader
       13 words ahead, and the strobe toggle falling in reset looked like a strobe.
     - Each FIFO side sees the other side's reset through a synchronizer. A core reset holds the
       read side empty and enc_valid low. A line reset clears the write side and restarts the
       builder at the next armed swap with the queues kept, and strobes are ignored during it.
     - test=core_reset, test=line_reset, test=reg_reset
   * - DR-8
     - high
     - With RVT clock cells the eight stages to a builder flop took about 390 ps at SS (410 ps
       derated) against 350 ps, and the ingress regions had one local level fewer, a 52 ps
       mismatch.
     - Every clock cell is LVT or faster, every gate has the same number of levels below it, the
       ungated branch is balanced to that depth, and clock pin slew stays within 60 ps.
     - Trunk report
   * - DR-9
     - medium
     - The gated share held only with the register logic below about 1,840 flops at depth 8 (1,560
       at depth 6). A 4,000-cell register block holding the counters gave 62 to 64%.
     - Each unit has a flop budget. The register logic holds configuration only, at most 1,200
       flops, and counters live in their regions. The share is counted before the FIFO depth is
       chosen.
     - Gated-share count
   * - DR-10
     - medium
     - The queue SRAMs block M1 to M4, which left about 337 free M6 tracks for about 352 wires
       crossing each stripe. The channels also had to hold about 1,000 tie cells and the hold
       buffers of 1,280 SRAM inputs.
     - One write bus per port is broadcast to its four queues, the read selects sit in the
       channels, and the channels have rows sized for the hold buffers.
     - Congestion report and crossing count at the first global route
   * - DR-11
     - medium
     - Clearing lit in mid-codeword stopped the builder gate at once. The FIFO drained a codeword
       with a first flag and no last flag, and lighting the port again resumed a stale codeword
       after several swaps.
     - The effective lit flag changes only at codeword boundaries, and a port lit again starts at
       the next armed swap.
     - test=lit
   * - DR-12
     - medium
     - At depths 6 and 12, binary pointers converted to Gray change three bits at the wrap.
     - The FIFO uses a cyclic Gray code of length twice its depth.
     - Line FIFO unit bench at depths 6, 8 and 12
   * - DR-13
     - medium
     - scan_en also selects the clock multiplexers, so changing it with the clocks running could
       cut a runt pulse.
     - scan_en changes only while all four clocks are stopped by the chip's clock controller, as
       the integration notes state.
     - Scan shift simulation

The budgets that the review recomputed and found sound were the outline (about 23,000 um2 of core
at 52%, 140 x 165 um), the stack of stripes (about 162 um high), the pins on each edge (at most 13%
of the M4 and M5 tracks), the port budgets (at least 300 ps of slack at SS with variation), the
budget loop (about 470 ps in RVT), the SRAM read into the builder (about 460 ps), the wake enable
path (about 430 ps of slack against a gate clocked 90 to 140 ps early) and the local drop beside a
queue SRAM (4 to 5 mV of 21 mV).

Second review
=============

A second review of the plan, made in the same way, worked five more cases. Each held against the
plan, and the specification now settles it.

.. list-table::
   :header-rows: 1
   :widths: 7 8 30 35 20

   * - ID
     - Severity
     - Failing case (held against the plan)
     - The specification now says
     - Covered by
   * - DR-14
     - high
     - A line reset in mid-fragment restarted the builder, which sent the rest of the frame as a
       tail with a fresh header while its first part was lost with the FIFO, so the receiver got a
       tail with no head.
     - The rest of every partly sent frame is discarded, its header entry and payload words
       included, also words still to arrive from the ingress. The loss is stated.
     - test=line_reset
   * - DR-15
     - medium
     - A strobe that arrived while the port was unlit could leave the swap armed, so that lighting
       the port swapped at once and started a map in mid-frame.
     - The arm is held clear while the port is not running and during a core or line reset. The
       port starts at a strobe that arrives after it runs.
     - test=lit
   * - DR-16
     - medium
     - Writes went only to the shadow bank, so the host could not write bank 0, the active bank of
       an unlit port, before lighting it.
     - While the port is not running, the host selects the bank it writes with CTRL.WBANK, and it
       writes both banks before lighting the port.
     - test=lit, test=directed
   * - DR-17
     - high
     - On an unlit port the builder gate was closed, so a line reset never reached the FIFO write
       side. The read side was cleared, and the next codeword after lighting was preceded by stale
       words.
     - The line reset reaches the builder gate's enable, synchronized on the ungated branch, and
       the FIFO read side stays empty until the write side has been cleared.
     - test=line_reset
   * - DR-18
     - high
     - A 4-byte tail against a 16-byte remainder. Split 4 bytes shorter, as the plan said, the tail
       became a fragment header with PLI 0 and LF 0.
     - The shorter split would leave no payload, so two header-only idle frames fill the last 16
       bytes, and the tail waits for the next codeword of that profile.
     - test=directed

Changes after the review
========================

Later work changed the plan in five places. None of these changes answers a failing case. Each is
listed with its reason and with the runs that cover it.

.. list-table::
   :header-rows: 1
   :widths: 7 8 10 50 25

   * - ID
     - Severity
     - Failing case
     - Change and reason
     - Covered by
   * - DR-19
     - change
     - none
     - Each header store entry holds only the SDU's byte count and XGEM port ID (28 bits). The
       builder forms every header, HEC included, with one ``tcf_hec`` a port, and the ingress
       computes no HEC. A 64-bit header per entry would cost 2,048 flops a port against 896, and
       every tail needs a fresh header from the builder anyway.
     - test=directed with every model case, test=short_sdus, test=workload, unit runs of the
       builder and alignment window on the model cases
   * - DR-20
     - change
     - none
     - The line FIFO holds a codeword's first word until the codeword's last word is stored or the
       FIFO is full. The builder's bubbles between codewords (up to 7 core_clk cycles at a change
       of map entry) then only delay the next codeword, and every codeword leaves in consecutive
       line_clk cycles.
     - test=workload (codeword_line_cycles), test=directed, test=stalls, line FIFO unit bench
   * - DR-21
     - change
     - none
     - ``FIFO_DEPTH`` is 6, and the planned size is corrected from about 50,000 to about 73,000
       logic cells. The builder's longest bubble inside a codeword is one core_clk cycle, which
       depth 6 covers, and every depth leaves the block above 50,000 cells, so the plan's rule
       picks the smallest. ASAP7 has no flop with a load enable, so every held register bit needs
       a load multiplexer, and the builder, the header stores, the queue logic and the line output
       came out larger than planned. The figures are in Reghin-TCF specification, Cell and flop
       budget.
     - Cell count of the synthesis of commit 4dfcdad (``runs/cell_counts.rst``), gated-share
       count, test=workload at depth 6 (228 and 64)
   * - DR-23
     - change
     - none
     - Each port returns SDU_COUNT and CODEWORD_COUNT from a register copy of its counter
       (commit 3a4de35), so a read gives the count of one core_clk cycle earlier. In the routed
       layout of final-1 the counters' increment logic lay beside the register block's read
       multiplexer, and the counters missed setup by 170.5 ps at SS. With the copy, the counter
       feeds only its own increment logic and the copy, and the path to the register block runs
       from register to register.
     - test=workload, test=registers and the held line reset of test=line_reset
       (``runs/verify-3.rst``)
   * - DR-24
     - change
     - none
     - Each port keeps its own ``port_line_reset`` register, marked keep (commit 3a4de35). Flat
       synthesis had merged the four equal registers into one that drove all four stripes, and
       in final-1 its path to port 1's codeword counter missed setup by 24.1 ps.
     - test=line_reset

Local clock gates
=================

Release 1.1 drew 30.9 mW of logic power on the workload run against a goal of 25.0 mW, and its
power report (``runs/power-1.rst``) showed the header store entries (3,584 flops) and the line
FIFO storage (1,584 flops) clocked at their regions' duty while they load in under 2% of cycles.
The proposed change puts one ``tcf_clock_gate`` on each header store entry (128 gates of 28 flops)
and two on each line FIFO slot (48 gates of 33 flops), below the ingress and builder regional
gates, and removes the load multiplexers of those flops. Before its RTL was written, each case
below was worked through the RTL of ``tcf_port``, ``tcf_ingress``, ``tcf_ingress_input``,
``tcf_align``, ``tcf_header_fifo``, ``tcf_line_fifo`` and the gate cell's simulation model, with
delays from the kit Liberty at SS and FF. Rows of severity none record a case that was worked and
found sound.

.. list-table::
   :header-rows: 1
   :widths: 7 8 33 32 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-25
     - none
     - Enable of a header store gate. ENA of entry i is ``header_write[q]`` (``u_ingress``) ANDed
       with ``write_pointer[2:0] == i`` (``u_header_fifo``). Both launch from ingress_clk flops
       in the region's tree, through a 3-bit decode and an AND (one or two cells, fanout 8). The
       gate's CLK is one leaf buffer early (BUFx8 with 12 sinks, about 28 ps at SS). With an ICG
       setup of 36 to 50 ps at SS, ENA has 888.9 - 27 - 40 - 50 = 772 ps after the launching
       edge, against about 55 ps clock-to-output and two cells. At FF the ICG hold is -7 to
       -21 ps, and the early clock adds about 18 ps of hold margin. Sound.
     - none
     - Sign-off slack (clock gating setup and hold, func mode, SS and FF)
   * - DR-26
     - none
     - Enable of a line FIFO gate. ENA is ``push && (write_slot == s)``, where push is
       ``(count >= 2) && fifo_room && !flush`` with ``fifo_room`` as ``write_ready``. The
       launching registers are ``u_align.count``, and ``write_clear``, ``read_acknowledge_sync``
       (read pointer synchronizer), ``read_slot_seen``, ``read_lap_seen``, ``write_slot`` and
       ``write_lap`` of ``u_line_fifo``, all on builder_clk. The exception is ``port_line_reset``
       (as flush), which is on the ungated branch. The logic is about six cells deep. It is the
       head of the place-2 paths from ``read_slot_seen`` (14 and 15 levels), whose long tail runs
       through ``piece_ready`` into the builder and is not part of ENA. push now drives 12 ENA
       pins instead of 396 multiplexer selects. The budget of DR-25 leaves about 720 ps for six
       cells, and hold is as in DR-25. The enable should be taken combinationally. Registering it
       would move the write one cycle after the pointer, so the data (28 or 66 bits per gate)
       would need a register stage too, and that costs more flops than the gates save. The latch
       already filters the decode's glitches.
     - none
     - Sign-off slack as DR-25, test=workload, test=stalls
   * - DR-27
     - none
     - Header store write at the edges of the ingress gate. Take a one-word SDU to profile 0 after
       idle, with write_pointer at 3. At edge 1 (ungated), wake becomes 1. Edge 2 is the first
       ingress_clk edge: header_write[0] = 1, busy = 1 and ENA3 = 1, which latch 3 takes in the
       low half. At edge 3 the region is still clocked because busy = 1: GCLK3 pulses,
       entries[3] is loaded, write_pointer = 4 and header_write[0] = busy = 0. After edge 3 the
       gate closes. header_write is set only on an edge that also sets busy, so the write edge
       always exists. The first write after opening falls on the second edge, and the last edge
       before closing is a write edge. While the region is closed, ENA depends only on
       ingress_clk registers, and the transparent latch holds 0. The result equals the
       multiplexer.
     - none
     - test=stalls, test=short_sdus, test=directed
   * - DR-28
     - none
     - Line FIFO at the edges of the builder gate. While the builder region is stopped, only
       flush can change ENA. The latch follows it, and GCLK stays low because CLK is low. The
       slot is written at the next builder_clk edge exactly when push is 1 at that edge, as with
       the multiplexer. Take a line reset on an unlit port with count = 0. At edge k,
       port_line_reset = 1, so flush = 1 and ENA = 0. At edge k+1, builder_enable = 1. At the
       first builder_clk edge (k+2), write_clear = 1, count = 0 and no slot is written. RUNNING
       falls only after the codeword's last word is written (specification, Lit flag), and the
       registered enable then gives two more edges. A push that is pending when the gate closes
       stays latched at 1 and is written on the first edge after reopening, as before.
     - none
     - test=lit, test=line_reset, line FIFO unit bench with a gated write clock (DR-33)
   * - DR-29
     - none
     - Consecutive entries, and a write and a read of one entry. Take one-word SDUs to one profile
       on edges 3 and 4. ENA3 is high from edge 2 to edge 3 and ENA4 from edge 3 to edge 4. ENA3
       falls after edge 3 while latch 3 is closed (hold as DR-25), so each GCLK pulses once, the
       wrap from 7 to 0 included. An entry that is popped at builder edge m shows in write_free at
       once (DR-38) and can be written at m+2 at the earliest. During the pop, head_entry shows entry
       rp+1, so no entry is read in the cycle that writes it. In the line FIFO, the jump of
       write_slot from 5 to 0 (101 to 000) glitches the decode only while the latches are closed
       or CLK is low. A slot is read only after write_code has passed two line_clk stages (over
       1.28 ns), and it is rewritten only after ``read_slot_seen``. A skew of some ten picoseconds
       between a slot's clock and write_code's clock therefore does not matter.
     - none
     - test=short_sdus, test=workload, line FIFO unit bench
   * - DR-30
     - none
     - Scan. With scan_en = 1 every local gate passes CLK (ENA or SE is 1), and the 5,424 flops
       shift on scan_clk as before. Chains are reordered by clock net, so each gate's flops form
       one group, as under a leaf buffer. scan_en changes only while the clocks are stopped low,
       so each latch settles to its ENA before the first capture edge. An entry or slot captures
       only when its functional ENA (from the scan-loaded header_write and write_pointer, or push
       and write_slot) is 1, as the multiplexer did.
     - none
     - Scan shift check (tests/scan), which also fails on an ICG whose SE does not reach scan_en
   * - DR-31
     - none
     - Resets in mid-traffic. core_reset is part of both regional enables, so both regions run
       during it. header_write and count clear on the first edge, and every local latch reads 0
       in the next low half. A header_write that is already set when core_reset rises writes its
       entry on the next edge as before, and write_pointer clears on the same edge.
       port_line_reset lowers fifo_write through flush in its own cycle. During the FIFO clear,
       write_clear = 1 holds push at 0, so the jump of write_slot during zeroing leaves every ENA
       at 0. Suppose a push falls in the cycle in which core_reset first shows, with write_clear
       still 0. That push writes a slot beyond the pointer that the clear then zeroes, in both
       the old and the new design. A header drop moves only read_pointer.
     - none
     - test=core_reset, test=line_reset, line FIFO unit bench
   * - DR-32
     - none
     - Time zero and X. core_clk starts at 0 and the regional latches are X, so ingress_clk and
       builder_clk are 0 and the local latches are X. The first core_clk rise drives each GCLK
       from 0 to X. Verilog counts that as a rising edge, so entries and slots load X, which they
       hold anyway. The synchronous clears of header_write, count and write_clear take effect,
       because core_reset is asserted. wake and builder_enable are 1 from the first ungated
       edge, so from the second edge every clock is known and every ENA is 0. Entries and slots
       reach control outputs only under read_count, slot_filled or read_hold, which reset
       clears. tests/four_state compiles every model in sim/, so it needs no change.
     - none
     - Four-state check (tests/four_state), sign-off gatesim from random and all-ones starts
   * - DR-33
     - medium
     - The line FIFO unit bench no longer builds. ``tests/unit/run.sh`` compiles only
       ``tcf_sync``, the FIFO and the bench. The changed FIFO instantiates ``tcf_clock_gate``,
       whose source and ``ICGx2_ASAP7_75t_L`` model are not in that list, so Verilator stops on a
       missing module and the run prints "UNIT FAIL: the bench does not build". The harness also
       leaves the new test_enable unconnected. Its write clock runs freely, so no case stops the
       write clock as the builder gate does (DR-28).
     - Add ``rtl/tcf_clock_gate.sv`` and ``sim/ICGx2_ASAP7_75t_L.sv`` to the run script, and tie
       test_enable to 0 in the harness. Add a case in which write_clk is the GCLK of an ICG model
       on the free-running clock. An enable register closes it for 1 to 20 cycles at random, also
       with write_valid and write_ready high and during the clear handshake. write_valid is driven
       on write_clk, and a kill from the free-running clock forces it low at random, as flush
       does. The bench checks that every pushed word is read once, in order, with its flags, at
       depths 6, 8 and 12.
     - Line FIFO unit bench
   * - DR-34
     - none
     - Crossings and names. The qualified crossing names ``u_port*.u_line_fifo.storage``, and
       the storage flops are ``u_port*.u_line_fifo.storage[s][b]`` in the netlists. Suppose the
       halves were written to separate arrays or to registers in a generate scope. The name would
       then no longer match, and the crossings check would find an unlisted path from core_clk
       into line_clk. Clocks already pass through the regional ICG, and a second ICG adds the
       same CLK-to-GCLK arc. Sound, provided that the crossing names the storage registers as
       they are built (DR-37 moved them into generate blocks, and the crossing names them there).
     - none
     - Sign-off crossings on the new netlist
   * - DR-35
     - none
     - Split of a 66-bit slot into two gates. Both halves have the same CLK, ENA and SE and load
       on the same edge. The reader sees a slot only through the Gray pointer, so one half never
       shows alone. A gate drives 33 CLK pins (0.48 to 0.51 fF each, about 16 fF, and wire). At
       23 fF the ICG gives about 14 ps of transition at TT and 30 ps of delay at SS, close to the
       BUFx8 leaf (about 28 ps) that it replaces. A single gate for 66 flops would still meet
       the 60 ps clock slew limit. The split keeps the gate's delay and reach near those of a
       leaf, so it is sound. Yosys merges only its own cell types (opt_merge without
       ``-share_all``), so the two ICGs of a slot stay separate.
     - none
     - Synthesized netlist with 176 local ICGs, trunk report (local gates, region skew)
   * - DR-37
     - high
     - Found when the changed RTL was first synthesised. With each entry or half slot written into
       the one unpacked array on a gated clock of its own, the frontend took each array for a
       memory and could not map a memory with several write clocks. Synthesis stopped on 20
       unmapped memories (16 header stores and four line FIFOs) in its final check.
     - Each entry and each half slot is a register of its own in its generate block
       (``g_entry[e].entry``, ``g_slot[s].low_word`` and ``high_word``), and the arrays that the
       read side indexes are nets assigned from them. The line FIFO crossing names the two halves
       in place of ``storage``.
     - Synthesis of the flow (184 clock gates, no memory cell), sign-off crossings on that
       netlist, line FIFO unit bench, four-state check
   * - DR-36
     - change
     - none
     - Each header store entry and each half of a line FIFO slot is loaded through a local clock
       gate whose enable is the write to it, and scan_en holds every local gate open. The entries
       and slots keep their names, and the enables are taken combinationally (DR-25, DR-26).
     - test=workload and every other bench run, line FIFO unit bench with a gated write clock,
       four-state check, scan shift check, sign-off crossings and slack

Findings from the bench
=======================

.. list-table::
   :header-rows: 1
   :widths: 7 8 33 32 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-22
     - high
     - Found by working through a mutant that survived the bench. On an unlit port, a line reset
       discarded only the words of a cut frame that arrived while the builder gate was still open.
       The rest of the frame then filled its queue and stopped the whole port. A 4,000-byte SDU cut
       after one codeword, with a 100-byte SDU of another profile behind it, left 141 words
       unaccepted and SDU_COUNT at 1, 2,000 line cycles after the reset.
     - A queue that is still discarding holds the builder gate open (commit 4dfcdad). The rest of
       the cut frame leaves the queue as it arrives, and the unlit port keeps accepting.
     - test=line_reset, from commit e504f14

Findings after release 1.2
==========================

Each of these faults was shown by a run on the RTL of release 1.2 and is mended in the RTL. The
test named for each fails on that RTL and passes on the mended one (``runs/verify-6.rst``).

.. list-table::
   :header-rows: 1
   :widths: 7 8 33 32 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-38
     - medium
     - Eight 8-byte SDUs fill a profile's header store on an unlit port and then leave on the
       line while the ingress is idle. A 512-byte SDU of that profile then takes 66 cycles, with
       ing_ready low in two of them. ``write_free`` of the header store and of the queue was a
       register on the ingress gate, computed from the builder's read pointer, and kept the full
       value of the region's last edge.
     - ``write_free`` is formed from both pointers as they stand (commit 19559c8). The read side
       counts (``read_count``, ``level``) stay registered on the builder gate, because the builder
       leaves its wait state and reads them four or more edges after the gate opens.
     - test=ingress_room
   * - DR-39
     - high
     - A read of CTRL that the core performs 20 to 38 ns before core_rst_n falls is acknowledged
       during the reset with cfg_rdata 0, and a read of ID returns 0. The reset cleared
       ``read_data`` and the acknowledge while reg_clk was still loading them, so the read data
       crossing could change at the edge that loads it.
     - ``read_data`` has no reset, and the request synchronizer has none either. A core reset
       ends every access but one that is acknowledged, whose acknowledge and data stay until the
       request falls (commit dec5ca2).
     - test=reset_access
   * - DR-40
     - high
     - ing_ready is 1 at the first core_clk edge after core_rst_n falls, so a word offered there
       transfers and is dropped. enc_valid at a line reset and cfg_ack at a reg reset had the same
       one-edge delay, since each was a register with a synchronous reset.
     - Each of the three pins is its register ANDed with the inverse of its domain's synchronized
       reset, which asserts asynchronously (commits 0ed28d9 and 58f40bb).
     - test=reset_ready, test=reset_outputs
   * - DR-41
     - medium
     - A line reset with the swap armed, falling in the last 0.6 ns or so before a line_clk edge,
       sets FLAGS.MAP_LONG and counts it. The toggle cleared by the reset reached the map's compare
       in two stages, and the mask (the port's copy of the synchronized line reset) came in three.
       With the swap not armed, the same change armed it for one cycle.
     - The toggle passes one more register before the compare, and the top synchronizer's output
       masks strobes as well as the port's copy (commit 03a95dd). The mask comes a stage before
       the cleared toggle and ends after it.
     - test=line_reset_arm
   * - DR-42
     - low
     - LIT is cleared as the builder ends the map's first codeword with the swap armed. For one
       core_clk cycle STATUS shows RUNNING 0 with ARMED 1, since the arm was cleared from the
       registered RUNNING.
     - The arm is cleared at the edge at which RUNNING falls, from RUNNING's next value (commit
       cb17ec4).
     - test=arm_clear
   * - DR-43
     - high
     - A line reset in the cycle after the first word of a codeword has left on the encoder port,
       with SDUs of 460, 273, 387 and 319 bytes queued on one profile, loses SDUs 1 and 2 as well
       as the rest of SDU 0, and the line next sends SDU 3. The walk pops a frame's header store
       entry and allocates its queue words when it decides a step, up to two steps ahead of the
       stream, and the flush moved each queue's read pointer to its allocation pointer and dropped
       the frame at the walk's position. A step taken by the stream whose header was still in the
       read stages was lost in the same way.
     - Every step whose header has not entered the alignment window is undone. A record of each
       taken step lasts until its header enters the window. The queue returns its pointers to
       the first undone step, and the header store returns its read pointer to a release pointer
       that passes an entry only when its frame's last header enters the window. The ingress counts
       store room from the release pointer (commits 041e31a, e783da1 and 296794c).
     - test=line_reset_decided
