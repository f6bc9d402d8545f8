========================
Reghin-TCF specification
========================

Reghin-TCF is the downstream transmission convergence framer of a 50G-PON OLT. One block frames
four ports. Each port takes XGEM SDUs from the downstream queue manager, wraps them in XGEM frames
and fills the payloads of LDPC(17280,14592) codewords for the port's encoder. The block is built
flat in ASAP7 as the single level ``reghin_tcf``, with core_clk at 1.125 GHz, about 73,000 logic
cells and 24 SRAM macros. Its ports, transfer rules and registers are given in Reghin-TCF interface.

Data flow of one port
=====================

.. list-table::
   :header-rows: 1
   :widths: 16 20 22 42

   * - Unit
     - Module
     - Clock branch
     - Function
   * - Input register
     - ``tcf_ingress_input``
     - ungated core_clk
     - Port registers of valid, data and sideband, registered ready, wake enable of the ingress
       gate.
   * - Ingress
     - ``tcf_ingress``
     - ingress gate
     - Skid entry, header store entry of each SDU, routing of each SDU to its profile, queue write
       pointers, SDU and drop counters.
   * - Header store
     - ``tcf_header_fifo`` x4
     - ingress gate (write), builder gate (read)
     - Eight entries of one profile in flops, each the SDU's byte count and XGEM port ID (28 bits).
   * - HEC
     - ``tcf_hec``
     - builder gate (combinational)
     - HEC over header bits 63 to 13 of every header that the builder sends.
   * - Profile queue
     - ``tcf_queue`` x4
     - ingress gate (write), builder gate (read)
     - One 128x64 two-port SRAM of payload words, pointers and occupancy.
   * - Profile map
     - ``tcf_map``
     - ungated core_clk
     - Two 64x28 SRAM banks, swap arm, strobe synchronizer, host access.
   * - Builder
     - ``tcf_builder``
     - builder gate
     - Map walk, codeword budget loop, every XGEM header, fragmenting, idle fill.
   * - Alignment window
     - ``tcf_align``
     - builder gate
     - 128-bit window that packs 4-byte pieces into 64-bit words.
   * - Line FIFO
     - ``tcf_line_fifo``
     - builder gate (write), line_clk (read)
     - Asynchronous FIFO of ``FIFO_DEPTH`` words of 64 data bits with the first and last flags.
       A codeword's first word waits until its last word is stored or the FIFO is full.
   * - Line output
     - ``tcf_line_out``
     - line_clk
     - Encoder port registers and frame strobe capture.

The port wrapper ``tcf_port`` holds these units and the port's two regional clock gates, and is
instantiated four times. The top adds the pass-through (``tcf_passthrough``), the register port
front end on reg_clk (``tcf_reg_port``), the register logic on core_clk (``tcf_regs``), the reset
synchronizers and the three clock multiplexers. SRAMs, clock gates, clock multiplexers and
synchronizers sit behind the wrappers ``tcf_sram_2p_128x64``, ``tcf_sram_1p_64x28``,
``tcf_clock_gate``, ``tcf_clock_mux``, ``tcf_sync`` and ``tcf_reset_sync``.

The ingress registers each word at the west pins. With the first word of an SDU it writes the SDU's
byte count and XGEM port ID into the header store of the SDU's profile. The payload words go to the
profile's queue at one word a cycle. The header store never uses the SRAM write port, so a stream
of short SDUs is accepted at the same word rate as long ones, and it gives the builder each frame's
length without an SRAM read. Each SDU starts at a new queue word, and the unused bytes of its last
word are ignored.

The builder forms every header itself, first fragments, tails and idle frames alike, from the
store entry and the frame's position, and computes the HEC with the port's one ``tcf_hec``. The
ingress computes no HEC. A full 64-bit header in each store entry would cost 2,048 flops a port
against 896 for the 28-bit entries, and every tail needs a fresh header from the builder in any
case.

The builder walks the active bank of the profile map. For each codeword it fills the payload from
the queue of the entry's profile only, under the rule in `Codeword building`_, and passes headers,
payload units and idle fill to the alignment window. The window packs these 4-byte pieces into
64-bit words and writes them, with the first and last flags of the codeword, into the line FIFO.
The FIFO crosses to line_clk, and the line output presents the words to the encoder.

XGEM framing
============

The header is 64 bits, sent from bit 63. Its layout follows ITU-T G.9804.2, XGEM framing.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Bits
     - Field
     - Value
   * - 63:50
     - PLI
     - Payload length in bytes of this frame or fragment.
   * - 49:48
     - Key index
     - 0.
   * - 47:32
     - XGEM port ID
     - From the sideband, or 0xFFFF for an idle frame.
   * - 31:14
     - Options
     - 0.
   * - 13
     - LF
     - 1 on the last or only fragment of an SDU and on idle frames.
   * - 12:0
     - HEC
     - Twelve BCH(63,12) check bits in 12:1 and an even parity bit in 0.

The HEC is computed over header bits 63 to 13 taken as the polynomial m(x), in which bit 63 is the
coefficient of x^50. The check bits are r(x) = m(x) x^12 mod g(x), with
g(x) = x^12 + x^10 + x^8 + x^5 + x^4 + x^3 + 1. Header bit 12 holds the coefficient of x^11 and bit 1
that of x^0. Bit 0 makes the XOR of all 64 header bits 0.

A frame is its header followed by its payload, padded with zero bytes to a multiple of 4 bytes.
Payload bytes run in order from bit 63 of each 64-bit word, and a frame may start at any 4-byte
offset of the codeword. An idle frame has port ID 0xFFFF, LF 1 and PLI zero bytes of payload, with
PLI a multiple of 4. PLI 0 gives a header-only idle frame of 8 bytes.

.. list-table:: Header values for checking the HEC
   :header-rows: 1
   :widths: 50 50

   * - Frame
     - Header
   * - Header-only idle frame (PLI 0)
     - 0x0000FFFF0000299E
   * - Idle frame of 16 bytes (PLI 8)
     - 0x0020FFFF000037BB
   * - Idle frame of 64 bytes (PLI 56)
     - 0x00E0FFFF00002786

Codeword building
=================

A codeword payload of B words (1 to 228) holds R = 2B units of 4 bytes at its start. For each
profile q the builder sees the head frame of q, which is the oldest SDU whose entry is in q's header
store. Of that frame it knows the byte length L, the bytes S already sent (a multiple of 4, and 0
for a fresh frame), the remaining units T4 = ceil((L - S) / 4) and the units A of the remaining
payload that are already in the queue. A depends on timing. It is taken when the map walk decides
the step and places it in its command queue, and it may lag the queue by one cycle but never
overstates it. The builder repeats the following steps until R = 0, with q the profile of the
current map entry.

#. If R = 2, send a header-only idle frame and set R = 0.
#. Otherwise, if q has a head frame and A >= 1:

   a. If T4 <= R - 2 and A >= T4, take n = T4 and last = 1. Otherwise take n = min(R - 2, A) and
      last = 0.
   b. If R - 2 - n = 1, reduce n by 1 and set last = 0, so that no 4-byte remainder is left.
   c. If n = 0, send a header-only idle frame and set R = R - 2. The head frame waits.
   d. Otherwise send a header with PLI = L - S if last is 1 and PLI = 4n if not, LF = last and the
      SDU's port ID, followed by n units of payload. Then S = S + 4n and R = R - 2 - n. The frame
      leaves the header store when last is 1.

#. Otherwise (no head frame, or A = 0), send an idle frame of U = min(R, 16) units with
   PLI = 4(U - 2), after first reducing U by 1 if R - U = 1. Then R = R - U.

Each fragment after the first gets a fresh header with its own PLI, LF and HEC. Such a tail follows
in the next codeword of the profile, or later in the same codeword after the queue ran dry. The
reference model of the block implements this rule, and the RTL must agree with it bit for bit.

.. list-table:: Worked cases of the rule
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - One 788-byte SDU, all queued, B = 100
     - T4 = 197 would leave one unit, so a fragment of 196 units (PLI 784, LF 0) is sent and a
       header-only idle frame fills the last 8 bytes. The 4-byte tail opens the next codeword of
       the profile.
   * - A 4-byte tail against a remainder of 16 bytes (R = 4, T4 = 1)
     - Sending the tail would leave one unit, and the shorter split leaves no payload. Two
       header-only idle frames fill the 16 bytes, and the tail waits for the next codeword of that
       profile.
   * - Empty queue, B = 228
     - 28 idle frames of 64 bytes (PLI 56) and one of 32 bytes (PLI 24).

Profile map
===========

Each port has two map banks of 64 entries (one 64x28 SRAM each). An entry gives an end flag (END),
a run of codewords (RUN), a profile (PROFILE) and a payload budget in words (BUDGET). Its layout is
given in Reghin-TCF interface, MAP. A map describes one PHY frame. A shortened codeword for a
protected ONU is an entry with a smaller budget.

The builder walks the active bank from entry 0. Each entry gives RUN codewords of BUDGET words from
the queue of PROFILE. The map has ended after an entry with END = 1, or after entry 63. The builder
then waits for the swap to be armed, swaps the banks (the shadow becomes active), increments
FRAME_COUNT and starts again at entry 0 of the new active bank.

An entry with RUN = 0 gives no codeword, and its END flag still counts. An entry with BUDGET = 0 or
BUDGET > 228 gives RUN codewords of 228 words of idle frames, built by the rule with no head frame,
and no queue is touched. Either case sets FLAGS.MAP_RANGE and adds one to MAP_ERROR_COUNT[15:0] for
each visit of the entry.

After a core reset bank 0 is active and bank 1 is the shadow. A port that becomes running waits at
a map end with no map sent, so its first armed swap makes bank 1 active and starts at its entry 0.
Map contents at power-up are unknown. While the port is not running, the host selects the bank it
writes and reads with CTRL.WBANK, so it writes bank 1 (the first frame's map) and bank 0 before it
lights the port. While the port runs, the host reaches only the shadow bank. The exact rule is in
Reghin-TCF interface, MAP.

Frame strobe and swap
=====================

The map walk decides each step of the building rule whole (a header and all its units) and places it
in a command queue of two entries. It can therefore be up to three steps ahead of the alignment
window (the step being written and two queued), and the window and the line FIFO lie between it and
the line. The swap is timed by the walk's position in the map and not by the moment the strobe is
seen. ``enc{p}_frame`` arrives at least 64 line_clk cycles before the first payload word of its
frame is wanted by the encoder, and after the first payload word of the previous frame. It crosses
into core_clk through a toggle synchronizer and arms the swap. Only the swap uses up the arm.

The arm is held clear while the port is not running (STATUS.RUNNING = 0) and during a core or line
reset. A strobe is counted only if it arrives after these end. A strobe seen while the port is
unlit is therefore lost, and a port that is lit starts at the first strobe that arrives after
RUNNING has risen.

A line reset clears the strobe toggle, and that change must not count as a strobe. The map masks
strobes from the top synchronizer's output, which carries the line reset into core_clk in two
stages, and the toggle reaches the map's compare through three (the two-stage synchronizer and one
register). The mask therefore comes at least a stage before the cleared toggle, and the port's copy
of the synchronized line reset holds it until the change has passed. The line output ignores the
strobe until the line reset synchronizer has released, so a strobe within three line_clk cycles
(3.9 ns) after line_rst_n rises may be lost, and a later one is counted.

.. list-table:: Strobe lead (planned latencies)
   :header-rows: 1
   :widths: 60 40

   * - Step
     - Time
   * - Strobe capture and toggle register in the line output
     - 1 line_clk cycle
   * - Toggle synchronizer and compare register in core_clk
     - 3 to 4 core_clk cycles
   * - Arm, swap and read of entry 0
     - about 4 core_clk cycles
   * - Builder and alignment window to the first FIFO write
     - about 4 core_clk cycles
   * - FIFO fill until the codeword may start (``FIFO_DEPTH`` words)
     - about 8 core_clk cycles at depth 6
   * - Write pointer crossing and encoder port register
     - 4 line_clk cycles
   * - Total
     - about 19 line_clk cycles
   * - Minimum lead
     - 64 line_clk cycles (92.6 core_clk cycles)

At depth 8, before commit 68ddac0, the bench measured 19 and 20 line_clk cycles from the strobe to
the first payload word of the frame (test=swap), which left about 44 line_clk cycles of margin.
At the present depth of 6 the same run passes its check that the first word comes within 64 cycles.

A map whose codewords do not fill the frame exactly gives one of two outcomes.

* The map has more codewords than the frame. The next strobe arrives while the arm is still set.
  It sets FLAGS.MAP_LONG and adds one to MAP_ERROR_COUNT[23:16], and the arm stays set. The builder
  completes the map and swaps at once at its end, so the next map starts late by the excess.
* The map has fewer codewords than the frame. The walk decides the map's last step and waits at its
  end. The wait is counted from that decision, while the last steps may still be on their way to the
  line, and when it exceeds 512 core_clk cycles (354 line_clk cycles) the builder sets
  FLAGS.MAP_SHORT and adds one to MAP_ERROR_COUNT[31:24], once for that wait, and keeps waiting for
  the arm. The encoder sees enc_valid low for the rest of the frame. A map end that the arm has
  already passed gives no wait, so a short map is flagged only when its end comes more than 512
  core_clk cycles before the arm.

The wait of a port that has just become running, or that restarts after a line reset, is not a
MAP_SHORT wait, because no map has been sent. A map counts as sent once it has been walked, even if
it gave no codeword (RUN = 0 in every entry to its end).

Lit flag
========

CTRL.LIT is the host's request to run a port, and STATUS.RUNNING is the effective flag. RUNNING
rises at once when LIT is set, since the builder is idle then. It falls only at a codeword
boundary, after the last word of the codeword that the walk is building has been written to the
line FIFO, or, when the walk waits at a map end, once the steps it has decided are written to the
line FIFO. Because the walk runs ahead, that codeword may follow the one on the line. A clear of LIT
that is undone before the boundary has no effect. When RUNNING falls, the arm is cleared and the entry position is forgotten. Queued frames
stay, and a partly sent frame continues later with a fresh header. A port lit again starts at the
next armed swap, from a strobe that arrives after RUNNING has risen.

The builder gate's enable is RUNNING ORed with the synchronized core reset, the port's copy of the
synchronized line reset and the discard flags of the port's four queues, registered on the ungated
branch. RUNNING changes only at codeword boundaries, so the FIFO never holds a codeword with a first
flag and no last flag when the gate stops.

Resets
======

Each clock domain has its own active-low reset, asserted asynchronously and released through a
reset synchronizer in the domain. Registers behind the synchronizers use synchronous reset,
because ASAP7 scan flops have no asynchronous reset. The synchronized core reset is ORed into both
regional gate enables, and the synchronized line reset into the builder gate enable, so that a
reset reaches a region whose gate would otherwise be closed. No port accepts a transfer while the
logic behind it is in reset.

The line reset reaches core_clk through one synchronizer at the top, and each port registers its
output once more on the ungated branch. This port copy drives the port's queue flushes, map,
builder, alignment window, line FIFO write side and builder gate enable. The top synchronizer
drives the four port copies and the four maps' strobe masks. On the core side a line reset
therefore starts and ends one core_clk cycle later than the synchronizer's output, except for the
strobe mask, which starts with it.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - Cleared
     - Kept, and seen at the ports
   * - core_rst_n
     - All core_clk state. Queues and header stores are empty, the builder is idle, RUNNING is 0,
       CTRL and FLAGS take their reset values, counters are 0 and bank 0 is active.
     - ing_ready is 0 during the reset and until the port can accept. The line side sees the reset
       through a synchronizer and holds the FIFO read side empty and enc_valid low.
   * - line_rst_n
     - The FIFO read side and the line output. Through a synchronizer on the core side, the FIFO
       write side and the builder. The arm is cleared and strobes are ignored.
     - enc_valid is 0. Queues, complete queued frames, RUNNING, CTRL, FLAGS and counters keep their
       values. The builder restarts at the next armed swap.
   * - reg_rst_n
     - The register port front end. cfg_ack is 0 and a handshake in flight ends.
     - The core_clk configuration is unchanged.

A line reset empties the alignment window and the line FIFO, so the frames with words there are
lost, the frame cut on the line among them. The builder undoes every step whose header had not yet
entered the alignment window, whether the map walk had only decided it, the builder was reading it
from the queue or its header waited in the read stages. The frame of an undone step keeps its
header store entry and its payload words and is sent whole after the reset. A profile whose latest
step to enter the window was not the last step of its frame drops that frame's rest: its header
store entry and the payload words still to come, including words that the ingress writes after the
reset. The loss of each profile is therefore the frames with words in the alignment window or the
line FIFO and the rest of at most one SDU. Later SDUs are sent whole and in order.

The builder holds a record of each step from the moment it takes the step from its command queue
until the step's header enters the window. There are at most two, and they and the two queued
commands give each profile's position before its first undone step. At the first cycle of the line
reset each profile queue returns its allocation and read pointers to the first word of that step,
and each header store returns its read pointer to its release pointer. The release pointer passes
an entry only when the header of its frame's last step enters the window, and the ingress counts
room in the store from it, so an entry that the walk has popped is not written again while the pop
can still be undone. For the same reason the queue's free count leaves out the one payload word
that the builder may have read for a step whose header still waits in the last read stage.

A dropped entry advances the header store's read pointer without showing the following entry in
the same cycle, as a pop does. The next entry appears one cycle later, and the head multiplexer
stays free of the line reset. The queue of that profile takes the number of words still to come
from the frame and skips them one a cycle as they arrive. Words of the frame that are already in
the queue are skipped one a cycle as well, so a queue that was full regains room at one word a
cycle, and ing_ready may fall for a few cycles meanwhile.

The line reset reaches the builder region even on an unlit port, because it is part of the builder
gate's enable and is synchronized on the ungated branch. A queue that is still discarding also
holds the gate open. On an unlit port the rest of a dropped frame therefore leaves its queue as it
arrives, and the port keeps accepting while it stays unlit. The FIFO runs again only when both
sides are out of reset and the write side has been cleared. Until then its read side stays empty,
so no stale word is ever presented.

The FIFO clears in a handshake across the crossing. Either reset raises a clear flag on the write
side, which keeps its pointers. The read side, held by a line reset or by the clear flag, zeroes
its pointers and raises an acknowledge. The write side zeroes its pointers when it sees the
acknowledge and then lowers the clear flag, and the read side resumes once the flag has fallen.
A pointer therefore changes by more than one step only while the other side is held.

The behaviour of the register port during each reset is given with the other meeting requests in
Reghin-TCF interface.

Rates
=====

The ingress accepts one word per core_clk cycle, 72.0 Gb/s a port, while the SDU's profile queue
has room for its payload and its header store has room for its entry. A full queue (128 words) or
a full header store (8 entries) stops the whole port until room appears, whatever the profile of
later SDUs. The words taken before ing_ready falls are given in Reghin-TCF interface, Ingress. A
64-word burst into an empty queue is accepted in 64 cycles, whether it is one SDU or eight SDUs of
8 words.

The line takes one 64-bit word per line_clk cycle, 49.7664 Gb/s, and a full payload of 228 words
leaves in 228 consecutive cycles while the encoder is ready. With one codeword of 17,280 bits per
270 line_clk cycles, the payload rate is at most 42.02 Gb/s a port. An SDU of L bytes costs an
8-byte header and its pad, so a stream of such SDUs is drained at up to
42.02 L / (8 + 4 ceil(L/4)) Gb/s, which is 41.8 Gb/s at 1,500 bytes and 3.5 Gb/s at one byte.
The ingress is faster than the line for every SDU size, so the queues fill and ing_ready throttles
the source.

The builder writes at most one word per core_clk cycle, 1.45 times the line's word rate. The 228
line_clk cycles of a full payload last 329.9 core_clk cycles. A bubble is a core_clk cycle in which
the builder writes no word although the line FIFO has room. The measured bubbles are given below.

.. list-table:: Builder bubbles and rate
   :header-rows: 1
   :widths: 60 40

   * - Case
     - Measured
   * - Longest bubble inside a codeword
     - 1 core_clk cycle
   * - Between two codewords of one map entry
     - 2 core_clk cycles
   * - Between codewords at a change of map entry
     - up to 7 core_clk cycles
   * - Slowest sustained rate, SDUs of 1 to 4 bytes
     - 0.75 words per core_clk cycle
   * - Rate that the line takes (888.9 / 1286.0)
     - 0.691 words per core_clk cycle

The line FIFO holds the first word of a codeword until the codeword's last word is stored or the
FIFO is full. Every codeword therefore leaves in consecutive line_clk cycles while the encoder is
ready, and a bubble between codewords only delays the first word of the next codeword. Once a
codeword has started from a full FIFO, the builder's slowest rate still exceeds the line's, so the
FIFO does not run dry inside the codeword.

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 14 22 20 44

   * - Clock
     - Period
     - Source
     - Loads
   * - core_clk
     - 888.9 ps (1.125 GHz)
     - chip PLL
     - Trunk to eight regional gates and an ungated branch.
   * - line_clk
     - 1286.0 ps (777.6 MHz)
     - PON transmit PLL
     - FIFO read sides, line outputs.
   * - reg_clk
     - 10 ns
     - chip
     - Register port front end.
   * - scan_clk
     - 10 ns
     - tester
     - Every register in shift mode.

All clocks are asynchronous to each other. core_clk, line_clk and reg_clk each pass a
``tcf_clock_mux``, in which scan_en selects scan_clk. The multiplexer is built from LVT kit cells
(an AO22 and an inverter), because ASAP7 has no MUX2 cell, and this gives its output pin a name for
the constraints.

core_clk enters at the north edge and drives a designed trunk: a driver beside the multiplexer, a
root at the centre of the eight regional gates, one buffer for each half and one for each port,
and an ungated branch of four stages from the root. The trunk runs on M6 and M7 at three times
the minimum width and spacing. A wide M5 wire cannot join its vias within the rect-only rule, and
the deck accepts only odd multiples of the minimum width, so the rule names neither M5 nor an even
width. Its eight leaves are the regional gates, an ingress gate and a builder gate per
port, placed at the centroids of their regions. Clock tree synthesis builds only the trees below
the gates and below the ungated branch. Every clock cell is LVT or faster. With RVT cells the
eight stages from the multiplexer to a builder flop add to about 390 ps at SS, against a limit of
350 ps. The trunk stages are ``BUFx16f_ASAP7_75t_SL`` and the tree buffers are SLVT, because
trees of LVT buffers put the sinks at 450 to 600 ps in trials on the placement. The regional gates
are ``ICGx4_ASAP7_75t_L``.

An SRAM clock pin loads about 25 fF, as much as 40 flops, so each SRAM clock pin gets a leaf buffer
of its own, fed from the net of the nearest leaf of its region's tree.

Each header store entry, each half of a line FIFO slot and each entry of the builder's step record
has a local clock gate below its regional gate: 128 gates of 28 flops in the header stores, 48 gates
of 33 flops in the line FIFOs and 8 gates of 17 flops in the builders. A local gate's enable is the
write to its entry or slot, and scan_en holds it open as it holds the regional gates. The entries
then load without a hold multiplexer and draw no clock power between writes. The flow gives local
gates the ``ICGx4_ASAP7_75t_SL`` cell, placed at the centroid of its registers, and builds no tree
below a gate. The tree builder builds the local gates' tree of
each region apart from its registers' tree and balances the gates' registers against the others,
so each regional gate feeds a buffer above the registers' tree, and the ungated branch has four
stages from the root to match. A local gate's clock arrives about 50 ps before its registers'
clock at SS, and the gate's own setup and hold arcs time the enable against that early clock.

The ungated branch serves the input registers, the wake enable registers, the register logic, the
profile maps and the pass-through. ``tcf_clock_gate`` wraps an ``ICGx*_ASAP7_75t_L`` cell with the
pins clk, enable, test_enable and gclk.

.. list-table:: Regional gates
   :header-rows: 1
   :widths: 16 42 42

   * - Gate
     - Enable
     - Region
   * - Ingress
     - Registered ing_valid at the input register, ORed there with the synchronized core reset,
       ORed with the ingress busy flag.
     - Skid entry, header store write sides, queue write pointers and occupancy, SDU and drop
       counters.
   * - Builder
     - RUNNING ORed with the synchronized core reset, the port's copy of the synchronized line
       reset and the queues' discard flags, registered on the ungated branch.
     - Builder with the HEC, queue and header store read sides, alignment window, FIFO write side.

An ingress region wakes in the cycle after its source raises valid. Its enable register stands by
the west pins on the ungated branch, while its gate sees the clock a trunk's length early, about 90
to 140 ps before the register. The path from that register to the gate is therefore a single OR
gate, and the gate stands in its region. Counters live in the region that counts them and are never
written, so a stopped region needs no write.

.. list-table:: Modes
   :header-rows: 1
   :widths: 14 14 72

   * - Mode
     - scan_en
     - Behaviour
   * - func
     - 0
     - Functional clocks at every root, gates driven by their enables.
   * - shift
     - 1
     - scan_clk at every root, every regional gate held open through test_enable.

The multiplexers are plain cells, so scan_en may change only while all four clocks are stopped.

In shift mode scan_clk drives all three trees. Left alone, the line_clk and reg_clk registers are
clocked up to 230 ps before core_clk's (final-1), because the core_clk trunk and its gates lie
above a longer tree. After clock tree synthesis the flow delays the scan leg (pin B1) of the
line_clk and reg_clk multiplexers with a chain of SLVT buffers, until each domain's mean insertion
under scan_clk lies within 8 ps of a target 20 ps below core_clk's. The tree estimate reads the
wide trunk about 40 ps slow against the routed tree, and the target lies halfway. Functional
insertion is unchanged. The ECO stage resizes the chain's buffers on the extracted layout.

The shift skew budget comes from hold on the paths between domains, which scan_clk times as one
clock. The means of the three domains must lie within 30 ps of each other, about one and a half
delay stages at SS, so that no crossing carries a fixed offset into the hold repair. The skew over
every sink of the three trees is then at most core_clk's own limit of 80 ps plus one 20 ps stage,
100 ps. The trunk report gives both figures.
After floorplan every flop except the reset synchronizers' is replaced by a scan flop, and 16
chains (``scan_in[15:0]`` to ``scan_out[15:0]``) are stitched by location, each port through a
port buffer. After clock tree synthesis each chain is reordered so that flops under one leaf buffer
follow each other, the leaves in the order of their first flop in the placed chain. A hop under
one leaf sees no skew and needs no hold buffer. Chains are grouped by clock domain and none crosses
a domain or ends on a synchronizer's first stage. Chains 0 to 13
are on core_clk, the regional gates' regions included, chain 14 is on line_clk and chain 15 on
reg_clk. The stitching of the placement of commit c9df85c (run place-2) gave 874 or 875 flops on
each core_clk chain, 360 on the line_clk chain and 79 on the reg_clk chain. In the RTL
``scan_out`` is tied low and ``scan_in`` is unused.

The clock domain crossings are the register handshake (request into core_clk and acknowledge back,
with address and data held stable by the protocol), the line FIFO (Gray pointers through two-stage
synchronizers, storage read under the pointer), the frame strobe (toggle synchronizer into
core_clk) and the resets. The FIFO pointers use a cyclic Gray code of length twice the depth, so
that every depth from 6 to 12 crosses with one bit changing.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 14 26 8 26 26

   * - Use
     - Macro
     - Count
     - Clocks
     - Notes
   * - Profile queue
     - ``fakeregfile_128x64``, 1R1W, 8.36 x 33.6 um
     - 16
     - write on the ingress gate, read on the builder gate
     - Pins on one long edge (M4). Write mask tied high. One write bus a port, broadcast to its
       four queues.
   * - Profile map
     - ``fakeram7_64x28``, 1RW, 14.63 x 6.0 um
     - 8
     - ungated core_clk
     - Two banks a port.

Both macros read synchronously, with the output changing 218 ps after the rising edge that samples
the read address with the read enable. Their timing views are typical only, so every figure that
rests on them is an estimate, and sign-off derates them by 10%. Their inputs need about 55 ps of
hold at every corner, which costs a buffer or two at each input pin. Neither macro has a GDS, so
both are black boxes in DRC and LVS. The project writes its own simulation models, in which a read
of the address written on the same edge returns the old word. The RTL never depends on that case.

Floorplan
=========

The outline is a rectangle sized for 52% utilization, which is standard cells and macros over the
core area, with height over width between 1.0 and 1.3. The macros take 5,197 um2 (4,494 um2 of
queues and 702 um2 of maps). The first estimate is 140 x 165 um (23,100 um2, aspect 1.18), which
leaves 6,815 um2 for standard cells.

The outline is fixed. It was derived once, from the synthesis of the frozen RTL of commit 66b6a46
(run final-1), as core area = (cell area + 5,197 um2) / 0.52 at an aspect of 1.149, with a margin
of 2 um on every side. Snapped to the site and row grid this gives the die and core below, which
the floorplan settings give explicitly (``DIE_AREA`` and ``CORE_AREA``) and the target check holds
at every stage.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Area
     - Corners (um)
     - Size
   * - Die
     - (0, 0) to (160.034, 183.439)
     - 29,356.5 um2, at most 29,400 um2
   * - Core
     - (2.052, 2.160) to (158.004, 181.170)
     - 155.952 x 179.010 um, 27,917.0 um2, aspect 1.148

Four port stripes are stacked from port 0 at the south to port 3 at the north, each about 36 um
high so that it holds a queue SRAM (33.6 um) with rows above and below it. A north band of about
18 um holds the register port, the register logic, the pass-through's second stage and the clock
pins. Each stripe runs west to east along its data flow.

#. Ingress pins, input registers and the ingress.
#. The four queue SRAMs, in two mirrored pairs whose pin edges face two shared channels. The
   channels have rows for the read selects, the write mask ties and the hold buffers.
#. The pass-through column.
#. The builder with its two map SRAMs, the alignment window, the line FIFO and the line output.
#. Encoder pins on the east edge.

The pass-through's first stage lies in a band along the south edge and its second along the north
edge, each within 20 um of its pins. The column between them holds only repeaters. Its 272 wires
need about 7.5 um of width on M5 and M7 together. The SRAMs block M1 to M4, so only M5 to M7 cross
a queue row, and M6 is the only horizontal layer there. The nets that cross each queue row are
counted at the first global route. Signals use M1 to M7.

The SRAMs sit on a grid of eight rows (2.16 um), on which the rows and the M4 tracks of their pins
coincide. The pass-through stages are fenced in their bands, so the wirelength pass after
legalization, which ignores fences, is switched off. All pins are placed fixed by the floorplan.

.. list-table:: Pins by edge
   :header-rows: 1
   :widths: 10 44 10 22 14

   * - Edge
     - Ports
     - Pins
     - Tracks
     - Share
   * - West
     - ``ing{p}_*``, grouped by port stripe
     - 384
     - 3,437 on M4
     - 11.2%
   * - East
     - ``enc{p}_*`` grouped by port stripe, line_clk, line_rst_n
     - 278
     - 3,437 on M4
     - 8.1%
   * - South
     - ``pt_in``
     - 272
     - 2,916 on M5
     - 9.3%
   * - North
     - ``pt_out``, ``cfg_*``, core_clk, reg_clk, scan_clk, core_rst_n, reg_rst_n, scan_en,
       scan_in, scan_out
     - 389
     - 2,916 on M5
     - 13.3%

Results of placement
--------------------

Run place-6 took the RTL of commit 3a4de35 through synthesis, floorplan, scan insertion, global
and detailed placement, as the first stages of the release run final-3, and gave the same
placement as place-5 of final-2. Timing is at SS with the func constraints, placement parasitics
and ideal clocks. Run cts-8 built the tree on it and repaired setup and hold in both modes with
the flow's constraints (scan_en free), and grt-4 routed it globally and repaired it again. Both repairs hold a setup margin of 45 ps and a hold margin of
10 ps, from the measured optimism of the global-route estimate in final-1 (run correlation-1).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - place-6
     - cts-8
     - grt-4
   * - core_clk worst setup slack
     - +8.5 ps, TNS 0
     - met with the 45 ps margin
     - +41.1 ps after the reroute
   * - Worst hold slack
     - not run
     - met with the 10 ps margin
     - no violation
   * - Hold buffers added
     -
     - 3,998
     - 151
   * - Utilization
     - 57%
     -
     - 59%

The placement hook moved 1,728 port cells and the 6,740 cells of logic that feeds only them to
within 4 um of their stripes. The farthest move was 88.7 um, on port 0.

Results of routing
------------------

Run final-9 is the release run of release v1.4: ``make gate-eco views`` from a clean checkout of
commit 442f914, with the RTL whose line reset keeps the decided SDUs (`RTL freeze`_). Its gate ECO's
database is release v1.4, and the README gives its sign-off result. Run final-7 (commit 873fde7)
was the release run of release v1.3. Run final-6 (commit 1c09ce8, RTL of b15109c with the
local clock gates) was the release run of release v1.2. Run final-3 (RTL of commit 3a4de35, flow of
commit 184e851) was the release run of release v1.1, whose layout is its ECO stage's database.
Timing is at SS and FF with the extracted parasitics and the flow's constraints. final-2 (flow of
commit 69ba5d1, release v1.0, not signed off) and final-1 (RTL of 66b6a46, flow of 9ebcfde) are the
runs before it.

.. list-table::
   :header-rows: 1
   :widths: 22 14 13 13 13 13 12

   * - Figure
     - final-1
     - final-2
     - final-3
     - final-6
     - final-7
     - final-9
   * - Global route overflow
     - none
     - none
     - none
     - none
     - none
     - none
   * - Nets over the queue SRAM rows, ports 0 to 3
     - 302, 286, 277, 330
     - 321, 308, 285, 310
     - 327, 316, 288, 295
     - not read
     - not read
     - not read
   * - Detailed route markers
     - 27, all Rect Only on M5 of the trunk nets
     - none, after seven passes
     - none, after eight passes
     - none, after seven passes; the ECO stage left 98, which the gate ECO's router cleared
     - none, after seven passes and after the ECO stage
     - none, after eight passes, after the ECO stage and after the gate ECO
   * - core_clk worst setup slack
     - -170.5 ps, 16 endpoints, TNS -1.33 ns
     - +40.2 ps
     - +35.3 ps
     - +31.1 ps
     - +30.0 ps
     - +27.0 ps
   * - Worst hold slack, before the ECO stage
     - -5.1 ps at scan_in[9]
     - -7.2 ps at scan_in[13]
     - -5.5 ps at scan_in[13]
     - -11.4 ps at scan_in[12]
     - -0.2 ps
     - -8.0 ps at scan_in[13]
   * - Hold buffers
     - 13,697
     - 3,840
     - 4,149
     - 4,141
     - 4,650
     - 4,235
   * - Cell area and utilization
     - 16,941 um2, 61%
     - 16,386 um2, 59%
     - 16,414 um2, 59%
     - 15,574 um2, 56%
     - 15,512 um2, 56%
     - 16,248 um2, 58%
   * - SLVT share of cells, at most 35%
     - 6.5%
     - 7.7%, 6,049 of 78,585 (eco-9)
     - 7.7%, 6,102 of 78,910 (eco-10)
     - 7.1%, 4,931 of 69,019 (gate-eco-2)
     - 8.7%, 6,014 of 69,276 (gate-eco-3)
     - 8.2%, 6,163 of 75,332 (gate-eco-5)
   * - Core height over width, 1.0 to 1.3
     - 1.148
     - 1.148 (eco-9)
     - 1.148 (eco-10), die 1.146
     - 1.148 (gate-eco-2), die 1.146
     - 1.148 (gate-eco-3), die 1.146
     - 1.148 (gate-eco-5), die 1.146

The counters' read copies (`RTL freeze`_) and a placement hook that takes each port's register
logic with its registers removed final-1's setup miss. The trunk's non-default rule now gives M6
and M7 only, at three times the minimum width and spacing, since a double-width M5 wire cannot
join a via within the rect-only rule and the deck refuses a width that is an even multiple of the
minimum. The ECO stage (``make eco``) repairs what the routed layout leaves on its own extraction,
legalises only the new and resized cells and routes their nets again. Runs closure-1,
closure-2, hold-classes-2, hold-classes-3 and correlation-2 give the figures class by class.

The SLVT share and the aspect of final-2 and final-3 were measured on their ECO stages' databases
with ``scripts/slvt_share.tcl``, run by OpenROAD with RESULTS_DIR set to the ECO stage's results
folder. The share counts cells, not area, and leaves out fill, decap and tap cells, as sign-off's
placed cell count does. Counted as ``scripts/check_targets.tcl`` counts, over every instance but
the macros with fill, decap and tap cells included, final-3's share is 8.0% (14,132 of 177,355).
By cell area it is 7.0%. How final-1's 6.5% was counted is not recorded. The aspect is that of the
fixed outline, which final-1 shares.

Power grid
==========

The grid has M1 and M2 rails along the rows, and a mesh of vertical M5 and horizontal M6 straps
over the whole core. The M5 straps cross the SRAMs' M4 supply pins. The block's supply pins lie on
the top strap layer. The static drop is held to 3% of the supply on each rail, which is 21 mV at
the typical corner of 0.7 V at which it is analysed. This is the block's own share of the chip's
drop, since the drops of the levels add.

.. list-table:: Macro power for the drop analysis
   :header-rows: 1
   :widths: 40 20 20 20

   * - Macro
     - Each
     - Per port
     - Block
   * - ``fakeregfile_128x64``
     - 2.0 mW
     - 8.0 mW
     - 32.0 mW
   * - ``fakeram7_64x28``
     - 0.3 mW
     - 0.6 mW
     - 2.4 mW

The logic's power comes from the workload run. Sign-off adds these figures to the power that the
kit's SRAM models give themselves (4.1 to 4.7 mW for each 128x64 and 3.2 mW for each 64x28, 95.3 mW
in all in release v1.1), so in its power and drop analysis the macros count 129.7 of release v1.1's
160.6 mW. The chip's power budget should take the logic's power with the figures of this table,
59.2 mW for release v1.4 (24.8 mW of logic and 34.4 mW of macros, of 154.5 mW as sign-off counts
it; release v1.3: 58.6 mW; release v1.2: 58.9 mW; release v1.1: 65.3 mW, 30.9 mW of logic), and the drop analysis is conservative by the
models' 95.3 mW. The queue SRAMs draw most of each stripe's current through
the channels beside them, where the local drop was estimated at 4 to 5 mV of the 21 mV.

The chip feeds the block from its own M8 straps, which cross the block every 20 um for each rail,
the VSS straps half a pitch from the VDD straps, and join each M7 strap of their net. Sign-off's
drop analysis takes those crossings as ideal sources (120 for VDD and 135 for VSS, listed by
``scripts/power_sources.tcl``). On the routed layout of final-1, at 158 mW from the workload run,
the worst drop is 2.47% on VDD and 2.70% on VSS, both at a map SRAM. Fed at bumps 50 um apart on
M7 alone, the same layout dropped 8.5% and 15.8%, so the block relies on the chip's M8 straps.

Sizes and margins
=================

Timing targets
--------------

Timing is signed off at SS 0.63 V 100 C and at FF 0.77 V 0 C, with 5% on-chip variation and 10% on
the typical-only macros.

.. list-table::
   :header-rows: 1
   :widths: 24 18 18 18 22

   * - Clock
     - Period
     - Setup uncertainty
     - Hold uncertainty
     - Insertion, skew
   * - core_clk
     - 888.9 ps
     - 27 ps
     - 8 ps
     - 350 ps, 80 ps
   * - line_clk
     - 1286.0 ps
     - 39 ps
     - 8 ps
     - 350 ps, 80 ps
   * - reg_clk
     - 10 ns
     - 300 ps
     - 8 ps
     -
   * - scan_clk
     - 10 ns
     - 300 ps
     - 8 ps
     -

Port budgets
------------

Every port of the four timed interfaces is registered at the boundary. ing_ready, enc_valid and
cfg_ack are also held at 0 by their domain's synchronized reset through one AND gate, so that they
fall at the first edge of a reset. Budgets are input and output delays from the mean clock arrival at the block's registers. Inputs are driven by
``BUFx4_ASAP7_75t_R`` and outputs load 3 fF. The time left inside is the period less the budget and
the setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 26 18 18 38

   * - Interface
     - Clock
     - Budget
     - Left inside
   * - Ingress
     - core_clk
     - 356 ps
     - 506 ps
   * - Pass-through
     - core_clk
     - 444 ps
     - 418 ps
   * - Encoder
     - line_clk
     - 580 ps
     - 667 ps
   * - Register port
     - reg_clk
     - 5 ns
     - 4.7 ns

With a register at each pin, the inside path is a wire, a buffer or two and at most one gate. On
the layout of final-7 the tightest output is ing1_ready, whose path from the core reset
synchronizer keeps 130 ps of setup slack at SS with variation.

core_clk paths
--------------

The builder's budget loop compares the remaining budget with the fragment length and the queued
units, decides the split and gives the next 4-byte offset, all in one core_clk cycle. It was
estimated at about 470 ps of logic in RVT. Every other builder path is pipelined around it, and the
queued-unit count it reads is registered a cycle ahead. An SRAM read into a builder register takes
about 460 ps, so SRAM outputs are registered before deep logic. The wake enable path keeps about
430 ps of slack against a gate clocked 90 to 140 ps early.

Clock tree
----------

.. list-table::
   :header-rows: 1
   :widths: 34 10 10 23 23

   * - Figure
     - Plan
     - Limit
     - First tree (cts-1, estimate)
     - Routed (final-1)
   * - core_clk insertion at every flop and SRAM
     - 300 ps
     - 350 ps
     - 431.3 ps
     - 316.1 ps
   * - core_clk skew across all regions and the pass-through
     - 50 ps
     - 80 ps
     - 148.8 ps
     - 66.8 ps
   * - Spread of the regional gates' clock inputs
     - 10 ps
     - 25 ps
     - 8.0 ps
     - 3.0 ps
   * - line_clk insertion and skew
     -
     - 350 ps, 80 ps
     - 151 ps, 22 ps
     - 160 ps, 32 ps
   * - Clock pin slew at the typical corner
     - 60 ps
     - 60 ps
     - not measured
     - 72.3 ps at one flop
   * - core_clk flops behind regional gates
     - 70%
     - 65%
     - 89.8%
     - 89.4%
   * - SLVT cells
     -
     - 35%
     - 7.6% (place-3)
     - 6.5%

The trunk report measures insertion and skew at SS, and the routed figures use the extraction of
the routed layout. Insertion and skew include the SRAM clock pins, whose loads come from the
macros' typical-only views, so they are estimates. The first tree (run cts-1, on the placement of
commit c9df85c) missed both limits because port 0's ingress counters sat up to 100 um north of
their stripe, beside the register logic that reads them. The placement hook of commit 9ebcfde
(``flow/hold_ports.tcl``) moves every register of a port back to within 4 um of its stripe after
global placement. The tree built on that placement (cts-2) measured 361 ps and 84 ps with clock
wires estimated on M5. Routed (final-1, commit 9ebcfde), the clock nets above the leaves run on M6
and M7, every region is 30 to 45 ps faster than the estimate, and both limits are met. The worst
sinks are port 2's ingress region (316.1 ps) and the ungated branch (315.0 ps). One flop of port
2's ingress counter sees a clock slew of 72.3 ps at the typical corner, over the limit of 60 ps.

The gated share is G / (G + U), with G the core_clk flops behind the regional gates and U those on
the ungated branch. U is at most 2,400 flops, of which the register logic holds at most 1,200
(configuration only). At that ceiling the limit needs G of at least 4,460 and the plan at least
5,600. Each FIFO entry adds 264 gated flops over the four ports. The measured counts are given in
`Cell and flop budget`_.

Line FIFO depth
---------------

A codeword starts from a full FIFO, and a bubble of b core_clk cycles inside the codeword drains
it while the encoder is ready. The line must not run dry while the bubble lasts and while the
pointers cross. The read pointer takes 3 core_clk cycles to reach the write side (two synchronizer
stages and the registered decode), and the write pointer 3 line_clk cycles to reach the read side.
The depth D must therefore satisfy

   D >= ceil((b + 3) x 888.9 / 1286.0 + 3)

and lie between 6 and 12. The rule assumes that the FIFO has refilled before each bubble.

.. list-table:: Longest bubble covered by each depth
   :header-rows: 1
   :widths: 30 10 10 10 10 10 10 10

   * - Depth D
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
   * - Longest bubble b (core_clk cycles)
     - 1
     - 2
     - 4
     - 5
     - 7
     - 8
     - 10

``FIFO_DEPTH`` is chosen between 6 and 12 to bring the cell count nearest the planned size, never
below the depth that covers the builder's longest bubble, and the planned size is corrected in this
document when the parameter cannot reach it. The longest bubble inside a codeword is 1 core_clk
cycle, which depth 6 covers. Every depth leaves the block above 50,000 cells, so the smallest depth
is the nearest, and ``FIFO_DEPTH`` is 6, the RTL default. The flow passes no override. At depth 6
the workload run still gives codeword_line_cycles 228 and ingress_burst_cycles 64.

Cell and flop budget
--------------------

The cells of a unit are the logic cells of the flat synthesized netlist without scan and without
the SRAM macros. A cell is counted in the unit of the nearest register or macro that it feeds.
The measured figures are those of the synthesis of commit 4dfcdad at ``FIFO_DEPTH`` 6, the
synthesis of run place-3, recorded in ``runs/cell_counts.rst``.

.. list-table:: Cells and flops per unit, summed over the instances
   :header-rows: 1
   :widths: 34 12 18 18 18

   * - Unit
     - Instances
     - Planned cells
     - Cells
     - Flops
   * - ``tcf_ingress_input``
     - 4
     - 1,200
     - 1,246
     - 388
   * - ``tcf_ingress``
     - 4
     - 8,000
     - 6,372
     - 1,424
   * - ``tcf_header_fifo``
     - 16
     - 9,600
     - 13,881
     - 3,840
   * - ``tcf_hec``
     - 4 (8 planned)
     - 2,400
     - in the builder
     - 0
   * - ``tcf_queue`` (logic)
     - 16
     - 2,400
     - 7,442
     - 944
   * - ``tcf_map``
     - 4
     - 1,200
     - 761
     - 148
   * - ``tcf_builder``
     - 4
     - 12,000
     - 25,017
     - 2,024
   * - ``tcf_align``
     - 4
     - 4,800
     - 3,211
     - 540
   * - ``tcf_line_fifo``
     - 4
     - 6,400
     - 8,922
     - 2,296
   * - ``tcf_line_out``
     - 4
     - 1,000
     - 4,524
     - 272
   * - ``tcf_passthrough``
     - 1
     - 800
     - 816
     - 544
   * - ``tcf_reg_port``
     - 1
     - 300
     - 327
     - 79
   * - ``tcf_regs``
     - 1
     - 4,000
     - 1,655
     - 142
   * - Top level, synchronizers, gates and port wiring
     -
     -
     - 602
     - 41
   * - Total
     -
     - 54,100
     - 74,776
     - 12,682

The block is 50% above the planned 50,000 cells, for the following reasons.

* ASAP7 has no flop with a load enable, so every register that holds its value needs a load
  multiplexer in front of its flop. Every bit of storage in flops (header store entries, FIFO
  words, builder state) costs a flop and a multiplexer, where the plan counted the flop alone.
* A cell is counted with the register that it feeds, so read multiplexers are counted with their
  readers. Most of the line output's cells are the line FIFO's read multiplexer in front of the
  encoder registers, and the HEC is counted in the builder.
* The builder forms every header, HEC included, and its budget loop forms the outcome of every case
  of the codeword rule in parallel, so that it closes in one core_clk cycle. It takes about 6,250
  cells a port against the planned 3,000.
* Besides its pointers, each queue holds the builder's allocation, the queued level and the
  discard count of a line reset, about 470 cells a queue against the planned 150.

The ingress, the alignment window, the map and the register logic came out below their plan. The
depth of the line FIFO cannot close the gap, so the planned size of the block is corrected to about
73,000 logic cells before scan. The sign-off ceiling of 100,000 cells is unchanged.

In that netlist each line FIFO held eight storage words of 66 flops, although the RTL at depth 6
addresses only six, because synthesis rounded the inferred memory up to a power of two. Commit
66b6a46 writes the storage slot by slot. The synthesis of commit d3efe2a (run synth-2,
runs/cell_counts.rst) then counts 72,714 logic cells and 12,154 flops, with 1,584 storage flops in
the four line FIFOs, and 89.4% of core_clk flops behind the regional gates.

.. list-table:: Flops by clock (synthesis of commit 4dfcdad)
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Measured
     - Limit
   * - core_clk flops behind the regional gates (G)
     - 10,992
     -
   * - core_clk flops on the ungated branch (U)
     - 1,247
     - 2,400
   * - Register logic flops
     - 142
     - 1,200
   * - line_clk and reg_clk flops
     - 443
     -
   * - Gated share G / (G + U)
     - 89.8%
     - at least 65%

RTL freeze
==========

The RTL was frozen at commit 66b6a46 for the routed layout of final-1. A later change to the RTL
needs a reason from a report, a review finding or a failing test, and is recorded in Reghin-TCF
design review. Twelve commits have changed it since.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Commit
     - Change
     - Reason
   * - 3a4de35
     - SDU_COUNT and CODEWORD_COUNT are read from a register copy of each port's counter, one
       core_clk cycle old (DR-23)
     - final-1: core_clk setup -170.5 ps at SS on 16 counter endpoints, whose increment logic lay
       beside the read multiplexer in the north band
   * - 3a4de35
     - Each port's ``port_line_reset`` register is marked keep, so flat synthesis no longer merges
       the four copies (DR-24)
     - final-1: the merged register's path to port 1's codeword counter missed setup by 24.1 ps
   * - c14d47e
     - A local clock gate on each header store entry and on each half of a line FIFO slot, in
       place of the load multiplexers (DR-25 to DR-36)
     - Release 1.1: 30.9 mW of logic power on the workload run against 25.0 mW; the header store
       entries and the FIFO storage drew 4.7 mW of clock power while loading in under 2% of
       cycles (power-1)
   * - 19559c8
     - The free counts of the header stores and profile queues are formed from both pointers as
       they stand (DR-38)
     - ing_ready fell for two cycles at an SDU into a store that was full when the ingress region
       last ran (test=ingress_room)
   * - dec5ca2
     - The register block's read data and request synchronizer have no reset, and a core reset
       keeps an acknowledged access until its request falls (DR-39)
     - A read performed just before a core reset was acknowledged during it with data that the
       reset cleared (test=reset_access)
   * - 0ed28d9, 58f40bb
     - ing_ready, enc_valid and cfg_ack are held at 0 by their domain's synchronized reset (DR-40)
     - ing_ready was 1 at the first core_clk edge of a core reset, and a word offered there was
       lost (test=reset_ready, test=reset_outputs)
   * - 03a95dd
     - The frame toggle passes one more register, and the synchronized line reset masks strobes
       from its first cycle (DR-41)
     - A line reset with the swap armed set FLAGS.MAP_LONG with no strobe (test=line_reset_arm)
   * - cb17ec4
     - The swap arm is cleared at the edge at which RUNNING falls (DR-42)
     - STATUS showed ARMED 1 with RUNNING 0 for one cycle (test=arm_clear)
   * - 041e31a, e783da1
     - A line reset undoes every builder step whose header has not entered the alignment window,
       and a header store entry is released to the ingress only when its frame's last header
       enters the window (DR-43)
     - A line reset lost up to two whole SDUs of a profile that the walk had decided, beyond the
       rest of the one being sent (test=line_reset_decided)
   * - 296794c
     - The queue level and the store's read count are 0 or stale through a line reset, the rewind
       logic is summed over the command entries, and the codeword counter's increment is kept
       apart from its enable (DR-43)
     - The placed layout of the mend missed core_clk setup by 141 ps on ideal clocks, 78 ps of it
       on the rewind paths into the queue level and pointers
   * - a6b85eb
     - The step record's next value and the entries' fields are read through named views, with no
       change of logic
     - Icarus Verilog could not compile 296794c, so the four-state check failed

Requirements
============

Verification refers to these requirements by their identifiers. Each is defined in the section or
document given.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - ID
     - Requirement
     - Defined in
   * - TCF-IN-01
     - The ingress accepts one word per core_clk cycle while the profile queue and header store
       have room.
     - Rates
   * - TCF-IN-02
     - A zero-length SDU is accepted and discarded, and is flagged and counted.
     - Reghin-TCF interface, Ingress
   * - TCF-IN-03
     - A full profile queue or header store stops the whole port.
     - Rates
   * - TCF-IN-04
     - SDUs of 1 to 4,095 bytes, longer than a queue included, arrive whole and in order for each
       profile. SDUs of one port ID keep their order when they use one profile.
     - Data flow of one port
   * - TCF-FR-01
     - Every header has the stated layout and HEC, and every frame its padding.
     - XGEM framing
   * - TCF-FR-02
     - Codeword payloads follow the building rule bit for bit.
     - Codeword building
   * - TCF-FR-03
     - No codeword leaves a 4-byte remainder.
     - Codeword building
   * - TCF-FR-04
     - Each codeword carries only frames of its entry's profile and idle frames.
     - Codeword building
   * - TCF-MP-01
     - The map walk follows RUN, PROFILE, BUDGET, END and entry 63.
     - Profile map
   * - TCF-MP-02
     - Out-of-range entries give the stated codewords, flag and count.
     - Profile map
   * - TCF-MP-03
     - Banks swap only at a map end with the arm set, starting with bank 1.
     - Frame strobe and swap
   * - TCF-MP-04
     - Maps longer or shorter than the frame give the stated outcome, flag and count.
     - Frame strobe and swap
   * - TCF-MP-05
     - Host map accesses reach the stated bank, before lighting and across a swap.
     - Reghin-TCF interface, MAP
   * - TCF-LN-01
     - Encoder words, first and last flags and back-pressure follow the transfer rule.
     - Reghin-TCF interface, Encoder
   * - TCF-LN-02
     - A full payload leaves in 228 consecutive line_clk cycles with the encoder ready.
     - Rates
   * - TCF-LN-03
     - A strobe with the minimum lead starts its frame's map on time.
     - Frame strobe and swap
   * - TCF-LT-01
     - RUNNING follows LIT at codeword boundaries, and strobes while unlit start nothing.
     - Lit flag
   * - TCF-RS-01
     - A core reset alone has the stated effect, in mid-traffic and with all ports idle.
     - Resets
   * - TCF-RS-02
     - A line reset alone has the stated effect, and no stale word reaches the line.
     - Resets
   * - TCF-RS-03
     - A reg reset alone ends the handshake and keeps the configuration.
     - Resets
   * - TCF-RS-04
     - No port accepts a transfer during a reset, and each accepts one in the first cycle it can.
     - Resets
   * - TCF-RS-05
     - No control output is unknown after reset.
     - Resets
   * - TCF-RG-01
     - Every register access completes the handshake, and registers hold the stated fields.
     - Reghin-TCF interface, Register map
   * - TCF-RG-02
     - Requests that meet on one register or resource have the stated outcome.
     - Reghin-TCF interface, Requests that meet
   * - TCF-PT-01
     - The pass-through delays its bus by exactly two core_clk cycles, in every reset.
     - Reghin-TCF interface, Pass-through
   * - TCF-CK-01
     - The clock tree meets its insertion, skew, gate spread and slew limits.
     - Sizes and margins, Clock tree
   * - TCF-CK-02
     - At least 65% of core_clk flops are behind the regional gates.
     - Sizes and margins, Clock tree
   * - TCF-CK-03
     - Every scan chain shifts, with scan_en changed only while the clocks are stopped.
     - Clocks and modes
   * - TCF-PH-01
     - Outline, utilization, pin sides, macro placement and routing layers are as planned.
     - Floorplan
   * - TCF-PH-02
     - The static drop is within 3% on each rail.
     - Power grid
   * - TCF-PH-03
     - Setup and hold are met in both modes at both corners within the port budgets.
     - Sizes and margins
