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
