====================
Reghin-TCF interface
====================

``reghin_tcf`` has four ingress ports on core_clk, four encoder ports on line_clk, a 272-bit
pass-through bus on core_clk and a register port on reg_clk. Every port is a scalar or a packed
vector. The ports stand in the module header in the order of the tables below, with p running from
0 to 3 in each group.

Clocks, resets and scan
=======================

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 14 52

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 888.9 ps.
   * - ``line_clk``
     - in
     - 1
     -
     - Line clock, 1286.0 ps.
   * - ``reg_clk``
     - in
     - 1
     -
     - Register port clock, 10 ns.
   * - ``scan_clk``
     - in
     - 1
     -
     - Shift clock, 10 ns, used in shift mode only.
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low.
   * - ``line_rst_n``
     - in
     - 1
     - async
     - Line reset, active low.
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - Register port reset, active low.
   * - ``scan_en``
     - in
     - 1
     - static
     - 1 selects scan_clk at every clock root and holds every regional gate open.
   * - ``scan_in``
     - in
     - 16
     - scan_clk
     - Chain inputs. Unconnected until the chains are stitched.
   * - ``scan_out``
     - out
     - 16
     - scan_clk
     - Chain outputs. Tied low until the chains are stitched.

Each reset is asserted asynchronously and released through a synchronizer in its domain. What a
reset of each domain does is given in Reghin-TCF specification, Resets.

Ingress
=======

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 14 52

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``ing{p}_valid``
     - in
     - 1
     - core_clk
     - A word is offered.
   * - ``ing{p}_data``
     - in
     - 64
     - core_clk
     - SDU bytes, byte 0 of the word in bits 63:56 (first on the line).
   * - ``ing{p}_side``
     - in
     - 30
     - core_clk
     - Sideband, sampled with the first word of an SDU only.
   * - ``ing{p}_ready``
     - out
     - 1
     - core_clk
     - The port can take a word. A register, held at 0 while the synchronized core reset is
       asserted.

.. list-table:: Sideband
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Description
   * - 29:18
     - Byte count L
     - SDU length in bytes, 0 to 4,095.
   * - 17:16
     - Profile
     - Profile queue of the SDU.
   * - 15:0
     - XGEM port ID
     - Written into every header of the SDU, 0 to 0xFFFE. 0xFFFF is reserved for idle frames.

A word transfers in a cycle in which ing_valid and ing_ready are both 1. The source holds valid,
data and side stable until the word transfers. ing_ready comes from a register and is 0 at every
edge at which the core reset is asserted, the first included. The source must allow it to fall in
any cycle.
An SDU of L bytes has ceil(L/8) words. Its first word carries the sideband, and the word after its
last word starts the next SDU. The unused bytes of the last word are ignored. After a core reset the
block takes the next word as the first word of an SDU, so the source starts again with the first
word of an SDU.

While the SDU's profile queue and header store have room, ing_ready stays high and the port accepts
one word per core_clk cycle. A full profile queue (128 words) or a full header store (8 SDUs of that
profile) stops the whole port until room appears, whatever the profile of later SDUs. An SDU longer
than the queue is accepted as the builder makes room. A store entry is freed when the header of the
SDU's last fragment enters the builder's alignment window.

ing_ready falls two cycles after the first word that finds no room has transferred, so the port
takes at most two words beyond the last word that has room: that word and the word offered in the
next cycle. Both wait in the skid entry behind the input register and go on, in order, when room
appears. On an unlit port, an SDU of 1,100 bytes offered to an empty queue is therefore taken up to
its 130th word, and 32 one-word SDUs, eight of each profile, are followed by up to two more words.

An SDU with byte count 0 is one word, which is accepted and discarded. It needs no room in its
profile's queue or header store. It sets FLAGS.SDU_DROP, counts in DROP_COUNT and does not count in
SDU_COUNT.

Encoder
=======

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 14 52

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``enc{p}_data``
     - out
     - 64
     - line_clk
     - Codeword payload word. Registered.
   * - ``enc{p}_valid``
     - out
     - 1
     - line_clk
     - A word is offered. A register, held at 0 while the synchronized line reset is asserted.
   * - ``enc{p}_first``
     - out
     - 1
     - line_clk
     - Word 0 of a codeword payload. Registered.
   * - ``enc{p}_last``
     - out
     - 1
     - line_clk
     - Word B-1 of a codeword payload. Registered.
   * - ``enc{p}_ready``
     - in
     - 1
     - line_clk
     - The encoder takes the word.
   * - ``enc{p}_frame``
     - in
     - 1
     - line_clk
     - Frame strobe, one cycle long, once a frame (125 us).

A word transfers in a cycle in which enc_valid and enc_ready are both 1. While valid is 1 and ready
is 0, data, first and last are held. A codeword of budget B has B words, the first with enc_first
and the last with enc_last, and a codeword of one word has both. enc_valid may be low between
codewords. A codeword is offered only once its last word is in the line FIFO or the FIFO is full,
so with enc_ready held high its words leave in consecutive cycles, which is 228 cycles for a full
payload. enc_data has no meaning while enc_valid is 0 and may change then.

The frame strobe arrives at least 64 line_clk cycles before the first payload word of its frame is
wanted, and after the first payload word of the previous frame. Its effect is given in Reghin-TCF
specification, Frame strobe and swap.

Pass-through
============

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 14 52

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``pt_in``
     - in
     - 272
     - core_clk
     - Bus from the upstream receiver, south edge.
   * - ``pt_out``
     - out
     - 272
     - core_clk
     - Bus to the packet engine, north edge.

pt_out in cycle t equals pt_in in cycle t-2. The two register stages have no reset, so the rule
holds in every cycle, during any reset included, and the output is unknown only in the first two
cycles after power-up.

Register port
=============

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 14 52

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``cfg_req``
     - in
     - 1
     - reg_clk
     - Access request.
   * - ``cfg_we``
     - in
     - 1
     - reg_clk
     - 1 for a write, 0 for a read.
   * - ``cfg_addr``
     - in
     - 12
     - reg_clk
     - Byte address. Bits 1:0 are ignored.
   * - ``cfg_wdata``
     - in
     - 32
     - reg_clk
     - Write data.
   * - ``cfg_ack``
     - out
     - 1
     - reg_clk
     - Access done. A register, held at 0 while the synchronized reg reset is asserted.
   * - ``cfg_rdata``
     - out
     - 32
     - reg_clk
     - Read data, valid while cfg_ack is high after a read. Registered.

An access is a four-phase handshake:

#. The host raises cfg_req with cfg_we, cfg_addr and cfg_wdata stable.
#. The block performs the access in core_clk and raises cfg_ack, with cfg_rdata for a read.
#. The host lowers cfg_req.
#. The block lowers cfg_ack.

The host holds address and data stable from the rise of cfg_req to the rise of cfg_ack, and raises
cfg_req again only after cfg_ack has fallen. Every address is acknowledged. The latency from
cfg_req to cfg_ack is a few reg_clk cycles and is not specified further.

Register map
============

Registers are 32 bits wide at byte addresses. Unused addresses and undefined bits read 0 and ignore
writes, and writes to read-only fields are ignored. The reset values are those after a core reset.

.. list-table:: Access types
   :header-rows: 1
   :widths: 15 85

   * - Access
     - Meaning
   * - RO
     - Read only.
   * - RW
     - Read and write.
   * - W1C
     - Flag set by an event. Writing 1 clears it, writing 0 leaves it.

.. list-table:: Registers (p = 0 to 3, e = 0 to 63)
   :header-rows: 1
   :widths: 26 22 52

   * - Address
     - Register
     - Description
   * - 0x000
     - ID
     - Identification of the block and its register map.
   * - 0x004
     - PARAMS
     - Build parameters.
   * - 0x008
     - SCRATCH
     - Scratch register for the host.
   * - 0x100 + 0x20 p
     - CTRL
     - Port control.
   * - 0x104 + 0x20 p
     - STATUS
     - Port status.
   * - 0x108 + 0x20 p
     - FLAGS
     - Port event flags.
   * - 0x10C + 0x20 p
     - SDU_COUNT
     - SDUs accepted.
   * - 0x110 + 0x20 p
     - CODEWORD_COUNT
     - Codewords completed.
   * - 0x114 + 0x20 p
     - MAP_ERROR_COUNT
     - Map error counters.
   * - 0x118 + 0x20 p
     - DROP_COUNT
     - Zero-length SDUs.
   * - 0x400 + 0x100 p + 4 e
     - MAP
     - Entry e of a map bank of port p.

ID
--

Address 0x000.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 16 44

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 31:0
     - ID
     - RO
     - 0x54434601
     - "TCF" in ASCII and map version 1.

PARAMS
------

Address 0x004.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 16 44

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 23:16
     - MAP_ENTRIES
     - RO
     - 64
     - Entries in a map bank.
   * - 15:8
     - PORTS
     - RO
     - 4
     - Ports of the block.
   * - 7:0
     - FIFO_DEPTH
     - RO
     - ``FIFO_DEPTH``
     - Line FIFO entries, 6 to 12 (6 by default).

SCRATCH
-------

Address 0x008.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 16 44

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 31:0
     - SCRATCH
     - RW
     - 0
     - Any value, no effect.

CTRL
----

Address 0x100 + 0x20 p. A write takes effect in the core_clk cycle in which it is performed.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 16 44

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 1
     - WBANK
     - RW
     - 0
     - Bank reached by MAP accesses while the port is not running.
   * - 0
     - LIT
     - RW
     - 0
     - Request to run the port. STATUS.RUNNING follows it as given in Reghin-TCF specification,
       Lit flag.

STATUS
------

Address 0x104 + 0x20 p.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 16 44

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 31:16
     - FRAME_COUNT
     - RO
     - 0
     - Swaps since the core reset. Wraps.
   * - 3
     - STARTED
     - RO
     - 0
     - A swap has been made since RUNNING last rose. Cleared when RUNNING rises, set by a swap.
   * - 2
     - ARMED
     - RO
     - 0
     - The swap is armed.
   * - 1
     - ACTIVE_BANK
     - RO
     - 0
     - Bank that the builder walks.
   * - 0
     - RUNNING
     - RO
     - 0
     - Effective lit flag.

FLAGS
-----

Address 0x108 + 0x20 p.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 16 44

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 3
     - SDU_DROP
     - W1C
     - 0
     - A zero-length SDU was discarded.
   * - 2
     - MAP_SHORT
     - W1C
     - 0
     - The builder waited at a map end for more than 512 core_clk cycles.
   * - 1
     - MAP_LONG
     - W1C
     - 0
     - A strobe arrived while the swap was still armed.
   * - 0
     - MAP_RANGE
     - W1C
     - 0
     - An entry with RUN = 0, BUDGET = 0 or BUDGET > 228 was visited.

SDU_COUNT
---------

Address 0x10C + 0x20 p.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 16 44

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 31:0
     - SDUS
     - RO
     - 0
     - SDUs accepted, counted when the SDU's header store entry is written. Wraps. A read
       returns the count of one core_clk cycle earlier.

CODEWORD_COUNT
--------------

Address 0x110 + 0x20 p.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 16 44

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 31:0
     - CODEWORDS
     - RO
     - 0
     - Codewords completed by the builder, idle codewords of out-of-range entries included,
       counted when the last word is written into the line FIFO. A codeword that a line reset
       then drops from the FIFO is counted. Wraps. A read returns the count of one core_clk cycle
       earlier.

MAP_ERROR_COUNT
---------------

Address 0x114 + 0x20 p. Each field saturates at its largest value.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 16 44

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 31:24
     - SHORT
     - RO
     - 0
     - MAP_SHORT events.
   * - 23:16
     - LONG
     - RO
     - 0
     - MAP_LONG events.
   * - 15:0
     - RANGE
     - RO
     - 0
     - Visits of out-of-range entries.

DROP_COUNT
----------

Address 0x118 + 0x20 p.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 16 44

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 15:0
     - DROPS
     - RO
     - 0
     - Zero-length SDUs. Saturates.

MAP
---

Address 0x400 + 0x100 p + 4 e. Each port has two banks of 64 entries in SRAM, which have no reset
value. Bits 31:28 read 0.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 16 44

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 27
     - END
     - RW
     - none
     - Last entry of the map.
   * - 26:18
     - RUN
     - RW
     - none
     - Codewords of this entry, 1 to 511.
   * - 17:16
     - PROFILE
     - RW
     - none
     - Profile queue that fills them.
   * - 15:8
     - RESERVED
     - RW
     - none
     - Stored and read back, no effect.
   * - 7:0
     - BUDGET
     - RW
     - none
     - Payload words per codeword, 1 to 228 (228 words are 1,824 bytes). An SDU or tail of 1
       to 4 bytes is sent only in a codeword of 3 or more words.

While the port is running, a MAP write goes to the bank that is the shadow in the core_clk cycle in
which the SRAM write is performed, and a MAP read reads the shadow bank in the same way. While the
port is not running, both go to the bank given by CTRL.WBANK. The host therefore writes bank 1,
which the first swap makes active, and bank 0 with WBANK before it sets LIT. The outcome of entries
out of range is given in Reghin-TCF specification, Profile map.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Requests
     - Outcome
   * - MAP write or read while the port runs, and a swap
     - The access reaches the bank that is the shadow in the cycle in which the SRAM access is
       performed. Which side of the swap that falls on is free. A host that updates a map reads
       STATUS.FRAME_COUNT before the first write and after the last, and if it changed, writes
       the map again into the new shadow bank.
   * - MAP write after LIT is set and before the first swap
     - It goes to bank 1, the shadow, which the first swap makes active.
   * - MAP access and a builder read of the map
     - The builder reads only the active bank and the host only the shadow bank, so they never
       meet on one SRAM.
   * - CTRL.WBANK write, then MAP access, port not running
     - The MAP access uses the new WBANK, since the handshake orders the two.
   * - Read of a counter that is counting
     - The value of the core_clk cycle in which the read is sampled, except SDU_COUNT and
       CODEWORD_COUNT, which give the value of the cycle before. A 32-bit counter is read whole.
   * - FLAGS write-one-to-clear and an event of the same bit in the same cycle
     - The event wins and the bit stays set.
   * - A counter at its largest value and another event
     - SDU_COUNT and CODEWORD_COUNT wrap to 0. MAP_ERROR_COUNT fields and DROP_COUNT stay at
       their largest value.
   * - LIT cleared in mid-codeword
     - The codeword completes, with its last flag, from the queue and idle fill as usual. RUNNING
       falls after its last word is written to the line FIFO, the arm is cleared and the map
       position is forgotten. Queued frames stay, and a partly sent frame continues later with a
       fresh header.
   * - LIT cleared and set again before the codeword ends
     - RUNNING stays 1 and nothing changes.
   * - LIT cleared while the builder waits at a map end
     - RUNNING falls as soon as the steps that the walk has decided are written to the line FIFO,
       at once if they already are.
   * - LIT cleared in the cycle in which the armed swap is made
     - The order is free. The swap may or may not be made, and RUNNING falls at once or at the end
       of the first codeword of the new map. STATUS shows which.
   * - LIT set again after RUNNING has fallen
     - RUNNING rises at once. The port starts at the swap armed by the first strobe after that.
   * - Strobe while the port is not running
     - Ignored. It arms nothing and sets no flag.
   * - Strobe during a core or line reset
     - Ignored, and the reset's clear of the strobe toggle counts as no strobe. A strobe within
       three line_clk cycles after line_rst_n rises may also be lost, and a later one is counted.
   * - Strobe while the swap is still armed
     - Sets FLAGS.MAP_LONG, counts in MAP_ERROR_COUNT.LONG, and the arm stays set once.
   * - Strobe seen in the cycle in which the swap uses up the arm
     - The strobe arms the next swap and does not count as MAP_LONG.
   * - Full queue or header store of one profile, SDUs of other profiles waiting
     - The whole port stops until that profile has room. A profile that the map never serves
       therefore stops the port until the host changes the map. So does a profile whose entries
       in the map all have BUDGET 1 or 2, once its head frame is an SDU or tail of 1 to 4 bytes,
       because such a frame is sent only in a codeword of 3 or more words. A profile that carries
       SDUs of 1 to 4 bytes, or whose SDUs can leave such a tail, therefore needs an entry with
       BUDGET of 3 or more in every map that serves it.
   * - Ingress write and builder read of one queue
     - Each side has its own pointer. The builder sees new words at most one cycle late.
   * - Ingress transfer during a core reset
     - Refused, ing_ready is 0. ing_ready rises once the port can accept, and a word offered then
       transfers in the first cycle with ing_ready high. The source starts again with the first
       word of an SDU.
   * - Ingress transfer during a line reset
     - Accepted as usual, on an unlit port too. Words of an SDU whose rest the reset drops are
       discarded as they arrive, during the reset and after it, so they never fill the queue.
   * - Encoder port during a core or line reset
     - enc_valid falls as soon as line_rst_n falls. After core_rst_n falls, words already in the
       line FIFO are offered as usual until the FIFO's clear flag has crossed, and enc_valid falls
       within 3 core_clk and 4 line_clk cycles. Either reset can therefore cut a codeword before
       its last word. After the reset the first word offered is
       the first word of a codeword.
   * - Register access and a core reset
     - An access that the core performed before the reset keeps its acknowledge until cfg_req
       falls, during the reset too. cfg_ack then rises as usual, possibly during the reset, with
       the cfg_rdata read before the reset, and the access is not performed again. The reset
       clears what such a write set. An access not yet performed when the reset starts, or
       requested during it, is not acknowledged during the reset. It is performed once the reset
       ends, on the reset values, and acknowledged as usual. A MAP access that the reset cuts short
       may already have reached the SRAM and is performed again. Whether an access requested
       shortly before the reset is performed before or after it is free, and cfg_rdata never shows
       data that the reset changed.
   * - Register access during a line reset
     - Performed as usual. STATUS shows RUNNING as before and ARMED 0.
   * - Register access during a reg reset
     - cfg_ack is 0 and the handshake ends. A write whose request had already reached core_clk
       may be performed, so the host reads the register back. The host lowers cfg_req during the
       reset, because a cfg_req that is still high when the reset ends starts a new access.
   * - Register access in the first cycle after a reset ends
     - Performed as usual, in the first reg_clk cycle after a reg reset and as soon as the
       request reaches core_clk after a core reset.
