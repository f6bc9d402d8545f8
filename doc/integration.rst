============================
Reghin-TCF integration notes
============================

``reghin_tcf`` is a hard block of the line-card chip. It frames four 50G-PON downstream ports
between the queue manager on its west edge and the four encoders on its east edge, and carries the
upstream receiver's 272-bit bus from its south edge to its north edge. Its ports and registers are
given in Reghin-TCF interface, and its behaviour in Reghin-TCF specification. Release v1.4 is
signed off. Its line reset keeps every SDU that had not reached the alignment window (Reghin-TCF
specification, Resets). The open items stand in the README, and every figure below names the run
that made it.

The released layout is the gate ECO's database of run final-9 (release v1.4), whose ``make
gate-eco views`` made and load-checked its views. The power figures below are final-9's. The port
slack comparison, the clock arrivals, the clock tree figures and the scan chain lengths below are
those of run final-3 (release v1.1, views-2), since they were not made again for final-6, final-7 or
final-9; final-9's own trunk report is in the README. Figures of the earlier layouts of final-1 and
final-2 are named as such.

Views
=====

``make views`` writes every view of the released layout into ``build/views/`` and then checks
them. It reads the gate ECO's database in ``build/flow/results/asap7/reghin_tcf/gate_eco``, and
``VIEW_RESULTS`` names another routed database. A missing database is built first
(``make gate-eco`` for the released layout, or ``make gds`` for another folder). ``make view-files`` writes the views alone, ``make
views-check`` checks them, and each file below is also a make target of its own, for example
``make build/views/reghin_tcf_FF.lib``. None of the views is kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - View
     - File in ``build/views/``
     - Made by
   * - Layout
     - ``reghin_tcf.gds``
     - The flow's ``6_final.gds``, copied.
   * - Abstract
     - ``reghin_tcf.lef``
     - ``scripts/views_lef.tcl`` (``write_abstract_lef -bloat_occupied_layers``).
   * - Timing models
     - ``reghin_tcf_SS.lib``, ``reghin_tcf_TT.lib``, ``reghin_tcf_FF.lib``
     - ``scripts/views_liberty.tcl`` (``write_timing_model``), one openroad session a corner,
       func constraints and extracted parasitics.
   * - Routed netlist
     - ``reghin_tcf.v``
     - The flow's ``6_final.v``, copied. It holds no fill or tap cells.
   * - Parasitics
     - ``reghin_tcf_SS.spef``, ``reghin_tcf_TT.spef``, ``reghin_tcf_FF.spef``
     - The flow's ``6_final.spef``, copied once for each corner that sign-off times.
   * - Constraints
     - ``reghin_tcf_func_SS.sdc`` to ``reghin_tcf_shift_FF.sdc``, six files
     - ``scripts/views_sdc.tcl`` (``write_sdc``), one openroad session a mode and corner.
   * - Checks
     - ``work/lef.passed``, ``work/func_SS.passed`` and the other five modes and corners
     - ``make views-check``, with ``scripts/views_check_lef.tcl`` in openroad and
       ``scripts/views_check.tcl`` in a fresh ``sta``.
   * - Model comparison
     - ``work/compare_SS.log`` and the other two corners
     - ``make views-compare`` (``scripts/views_compare.tcl``), against the timing of a sign-off
       run named by ``VIEW_SIGNOFF``.

Each timing view is written in a session of its own, because a session with several corners
loaded writes the slow corner's clock-to-output times into the fast view. The trunk report of
insertion delay and skew by region and gate is handed over with the views. ``make trunk-report``
writes it to ``build/flow/reports/asap7/reghin_tcf/base/trunk_report.txt`` from the ECO stage's
database.

The kit has one set of extraction rules, so one extraction serves the slow, typical and fast
corners, as it does in sign-off.

Layout and abstract
-------------------

The outline is 160.034 x 183.439 um. The 16 ``fakeregfile_128x64`` and 8 ``fakeram7_64x28``
macros are the kit's abstract cells, which have no layout, so in the GDS they are empty cells
placed by name. The chip must merge their layouts or treat them as black boxes, as the block's own
DRC and LVS do.

The abstract has the block's 1,323 signal pins at their layout positions and the supply pins VDD
and VSS on the 15 M7 straps of each rail. Every layer from M1 to M7 is blocked over the whole
outline, so chip routing crosses the block on M8 and M9 only. The abstract check reads the LEF
back beside the routed database and requires the outline, every pin's shape and layer, the pin
sides of `Pins`_, one supply pin shape for each M7 strap and the whole-outline obstructions of M1
to M7.

Timing models
-------------

Each model holds, for every input, one setup and one hold value against its clock pin, for every
output a clock-to-output table over load, and for each clock pin its minimum and maximum insertion.
``write_timing_model`` sets the on-chip variation derates aside while it writes, so the arcs have
none. It also gives each output one clock-to-output value, the late one, for hold as well as
setup. The models are written from constraints without outside drivers, because the tool would
count the driver of a clock port into every arc, so the inputs see ideal transitions.

The table gives the worst slack of a few ports when the slow-corner model is timed as the chip
would time it, with the hand-off constraints' clocks, port delays, drivers, loads and 5% global
derates, against sign-off's slack of the same port. The figures are final-3's, its views (views-2)
against its sign-off run (signoff-3), written by ``make views-compare``. Inputs read 22.0 to 45.1
ps better through the model at SS, and 12.4 to 28.4 ps at FF, because the model has no variation
inside. Outputs read up to 25.6 ps worse on setup, because the chip's late derate falls on the
whole clock-to-output arc, clock insertion included, and up to 18.7 ps better on hold, because the
one clock-to-output value is the late one. The models therefore serve planning at the chip, and the
chip's sign-off times the block flat from the netlist and parasitics. A chip that closes hold on
its inputs with the models alone keeps at least the difference above as margin.

.. list-table:: Port slack at SS on final-3, in ps
   :header-rows: 1
   :widths: 22 12 22 22 22

   * - Port
     - Check
     - Model
     - Sign-off
     - Difference
   * - ``ing0_data[5]``
     - setup
     - 301.3
     - 256.2
     - +45.1
   * - ``ing0_data[5]``
     - hold
     - 145.4
     - 106.9
     - +38.6
   * - ``ing0_ready``
     - setup
     - 190.6
     - 216.1
     - -25.5
   * - ``pt_in[7]``
     - setup
     - 243.3
     - 199.3
     - +44.1
   * - ``pt_in[7]``
     - hold
     - 126.9
     - 91.3
     - +35.6
   * - ``pt_out[7]``
     - setup
     - 262.5
     - 288.1
     - -25.6
   * - ``enc0_frame``
     - hold
     - 94.5
     - 72.5
     - +22.0
   * - ``enc0_first``
     - setup
     - 504.8
     - 520.6
     - -15.8
   * - ``cfg_ack``
     - hold
     - 165.6
     - 151.0
     - +14.6

Constraints
-----------

The constraint files are written by the timer from the project's mode constraints on the routed
layout, and source nothing. The project's constraints count each port budget from the clock's
mean arrival at the block's registers, through a reference register. In the hand-off files that
arrival is a plain number of each corner. An input delay is the budget plus the mean arrival, and
an output delay is the budget less it. An integrator who moves the block's clocks keeps these
numbers in step with the block's insertion.

.. list-table:: Mean clock arrival at the registers on final-3 (run views-2), in ps
   :header-rows: 1
   :widths: 28 24 24 24

   * - Clock
     - SS
     - TT
     - FF
   * - core_clk
     - 261.9
     - 205.4
     - 175.7
   * - line_clk
     - 131.7
     - 99.4
     - 82.0
   * - reg_clk
     - 78.0
     - 58.0
     - 47.3
   * - scan_clk, shift mode
     - 323.6
     - 244.4
     - 201.4

The mean arrival is taken midway between the early and late arrival of each register's clock pin,
SRAM clock pins left out. A plain number counts from the mean, while sign-off counts from the
reference register's own late or early arrival, with credit for the clock path that it shares with
the data. On final-1 internal paths gave sign-off's slacks in a fresh ``sta`` with the hand-off
views, and port paths differed by up to 25.2 ps either way. ``scan_in[9]`` held with +16.1 ps at
SS against sign-off's -5.1 ps, ``scan_out[0]`` met setup by 190.8 ps at FF against 204.3 ps, and
in shift mode ``scan_out[15]`` missed hold by 118.0 ps at SS against 92.8 ps.

The check reads the routed netlist, the parasitics and each constraint file into a fresh ``sta``
and fails on any warning or error while the constraints are read (a name that matches nothing),
on a loaded net without parasitics or with part of them, on an unconstrained endpoint, an
unclocked register, a register with several clocks, a combinational loop or a generated clock
problem.

OpenSTA passes no clock through the kit's ``ICG`` cells while their SE pin is held at 1, because of
the state condition on their clock arc, so in shift mode every register behind a regional gate is
left unclocked (16,652 unconstrained endpoints on final-1 with the kit's libraries). The views'
sessions read the kit's sequential libraries with that one condition removed, as sign-off does,
and a chip that times shift mode in OpenSTA needs the same.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 22 14 30 34

   * - Clock
     - Pin edge
     - Period
     - Source
   * - core_clk
     - north
     - 888.9 ps (1.125 GHz)
     - chip PLL
   * - line_clk
     - east
     - 1286.0 ps (777.6 MHz)
     - PON transmit PLL
   * - reg_clk
     - north
     - 10 ns (100 MHz)
     - chip
   * - scan_clk, shift mode only
     - north
     - 10 ns (100 MHz)
     - tester

The clocks are asynchronous to each other, and the block makes no assumption on their phases. All
four encoder ports share one line_clk. core_clk, line_clk and reg_clk each pass a multiplexer at
the clock root, in which scan_en selects scan_clk.

The chip's tree balances against each clock's mean insertion at SS, and the worst insertion bounds
the spread. Both are late arrivals with the 5% derate, from the trunk report at SS with the
extracted parasitics. The core_clk mean is the mean of the report's ten region means weighted by
their 12,010 sinks, SRAM clock pins included, and its worst sink lies in the ungated region.

.. list-table:: Insertion at SS, in ps
   :header-rows: 1
   :widths: 28 18 18 36

   * - Clock
     - Mean
     - Worst
     - Run
   * - core_clk
     - 282.8
     - 306.4
     - final-3, trunk report
   * - line_clk
     - not reported
     - 146.2
     - final-3, trunk report
   * - reg_clk
     - 78.0
     - not reported
     - final-3, views-2 (mean arrival)
   * - scan_clk to core_clk registers
     - 348.4
     - 372.0
     - final-3, trunk report
   * - scan_clk to line_clk registers
     - 347.6
     - 351.9
     - final-3, trunk report
   * - scan_clk to reg_clk registers
     - 351.6
     - 353.4
     - final-3, trunk report

In final-3 the core_clk skew is 61.1 ps across all regions and the pass-through, within the
specification's 80 ps. The line_clk skew is 10.4 ps and the regional gates' clock inputs lie within
1.7 ps of each other. The three shift-mode means lie within 4.0 ps of each other, and every sink of
the three trees within 61.1 ps. In final-2 the core_clk skew was 87.2 ps, because port 1's map SRAM
clock pins arrived at 324.0 and 330.9 ps.

On final-1 the core_clk skew was 66.8 ps across all regions and the pass-through, and the line_clk
skew 32.1 ps. The regional gates' clock inputs lay within 3.0 ps of each other. In shift mode the
flow delays the scan leg of the line_clk and reg_clk multiplexers after the tree, and the ECO stage
resizes those delay buffers, so that the three domains' means under scan_clk lie within 30 ps of
each other and every sink of the three trees within 100 ps. The trunk report of final-3 gives the
shift-mode figures.

Port budgets
============

Budgets are input and output delays from the mean clock arrival at the block's registers. Every
port of the four timed interfaces is registered at the boundary, and ing_ready, enc_valid and
cfg_ack pass one AND gate with their domain's synchronized reset. The outside drives each input
with a ``BUFx4_ASAP7_75t_R`` and loads each output with 3 fF. Every minimum delay is 0.

.. list-table:: Mode func (scan_en 0)
   :header-rows: 1
   :widths: 22 44 14 20

   * - Interface
     - Ports
     - Clock
     - Input and output delay
   * - Ingress
     - ``ing{p}_valid``, ``ing{p}_data``, ``ing{p}_side`` in, ``ing{p}_ready`` out
     - core_clk
     - 356 ps
   * - Pass-through
     - ``pt_in`` in, ``pt_out`` out
     - core_clk
     - 444 ps
   * - Encoder
     - ``enc{p}_ready``, ``enc{p}_frame`` in, ``enc{p}_data``, ``enc{p}_valid``,
       ``enc{p}_first``, ``enc{p}_last`` out
     - line_clk
     - 580 ps
   * - Register port
     - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata`` in, ``cfg_ack``, ``cfg_rdata`` out
     - reg_clk
     - 5 ns
   * - Scan, chains 0 to 13
     - ``scan_in[13:0]``, ``scan_out[13:0]``
     - core_clk
     - 444 ps
   * - Scan, chain 14
     - ``scan_in[14]``, ``scan_out[14]``
     - line_clk
     - 643 ps
   * - Scan, chain 15
     - ``scan_in[15]``, ``scan_out[15]``
     - reg_clk
     - 5 ns

.. list-table:: Mode shift (scan_en 1)
   :header-rows: 1
   :widths: 22 44 14 20

   * - Interface
     - Ports
     - Clock
     - Input and output delay
   * - Every data port
     - ``ing*``, ``enc*``, ``pt_*``, ``cfg_*``, ``scan_in``, ``scan_out``
     - scan_clk
     - 5 ns

In both modes each reset is bounded from its pin to one period of its domain (888.9 ps, 1286.0 ps
and 10 ns), with clock latency ignored and no removal check, because it reaches only the clear
pins of its synchronizer. scan_en is static in each mode and has no timed path. Setup uncertainty
is 27 ps on core_clk, 39 ps on line_clk and 300 ps on reg_clk and scan_clk, and hold uncertainty
8 ps on every clock. The time that each budget leaves inside the block is derived in Reghin-TCF
specification, Port budgets.

Resets
======

Each domain has its own active-low reset, asserted asynchronously and released through a
synchronizer in the domain. The registers behind the synchronizers are reset synchronously, so a
reset takes effect only while its clock runs. No port accepts a transfer while the logic behind it
is in reset. The resets may be released in any order, and each may be applied alone at any time.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - Cleared
     - Kept, and seen at the ports
   * - core_rst_n
     - All core_clk state. Queues and header stores are empty, the builder is idle, every port is
       unlit, CTRL and FLAGS take their reset values, counters are 0 and bank 0 is active.
     - ``ing{p}_ready`` is 0 until the port can accept. The line side holds the FIFO read side
       empty and ``enc{p}_valid`` low. An access already performed is acknowledged as usual,
       during the reset too, with the data read before it. Any other request is not acknowledged
       during the reset and is performed after it, on the reset values.
   * - line_rst_n
     - The FIFO read side and the line output, and through a synchronizer the FIFO write side and
       the builder. The swap arm is cleared and strobes are ignored.
     - ``enc{p}_valid`` is 0. Queues, complete queued frames, RUNNING, CTRL, FLAGS and counters
       keep their values, and the ingress and register port work as usual. Each profile loses
       the frames with words in the alignment window or the line FIFO and the rest of at most one
       SDU. Later SDUs are sent whole, and the builder restarts at the next armed swap.
   * - reg_rst_n
     - The register port front end. ``cfg_ack`` is 0 and a handshake in flight ends.
     - The core_clk configuration is unchanged. A write that had already reached core_clk may be
       performed, so the host reads the register back. The host lowers ``cfg_req`` during the
       reset, because a request still high when the reset ends starts a new access.

The testbench holds a core reset for 40 or 60 core_clk cycles, a line reset for 20 or more line_clk
cycles, a reg reset for 18 to 20 reg_clk cycles and all three together for 17 reg_clk cycles, with
every clock running. Each synchronizer asserts its reset as soon as the pin falls and holds it for
two edges of its clock after the pin rises, so a core or reg reset pulse of any length acts in full,
provided its clock runs. A line reset also reaches core_clk through a synchronizer, so it must last
at least one core_clk cycle (0.9 ns) with both core_clk and line_clk running. A shorter line reset
can miss the builder region of a port that is not running, whose line FIFO then stays held, and the
port sends nothing when it is lit again. A usual order at power-up is to release reg_rst_n and
core_rst_n once the chip PLL is locked, configure the maps, and release line_rst_n once the PON
transmit PLL is locked. The pass-through has no reset and follows its input two cycles later from
the first clock edges.

Frame strobe
============

``enc{p}_frame`` is a one-cycle pulse on line_clk from the port's encoder, once every 125 us. It
must arrive at least 64 line_clk cycles before the encoder wants the first payload word of its
frame, and after the first payload word of the previous frame. The block swaps maps at the first
map end after the strobe. A strobe that arrives while the port is not running, or during a core or
line reset, is ignored.

The line output takes strobes once its own line reset synchronizer has released. A strobe within
three line_clk cycles (3.9 ns) after line_rst_n rises may therefore be lost, and a later one is
counted. An encoder that sends its first strobe after a line reset should leave at least that
long.

Scan
====

The block has 16 chains between ``scan_in[15:0]`` and ``scan_out[15:0]``, one group for each clock
domain, and no chain crosses a domain. The core_clk chains each take a band of core_clk flops,
chain 0 at the south and chain 13 at the north, and after the clock tree each chain is reordered so
that flops under one leaf buffer follow each other. The reset synchronizers are not in the chains,
and no chain ends on a synchronizer's first stage. Each scan port passes a buffer at its pin. The
ASAP7 scan flop has only an inverting output, so every stage inverts the data and a chain of odd
length inverts from ``scan_in`` to ``scan_out``. The chains hold no other inverter.

.. list-table:: Chains of final-3
   :header-rows: 1
   :widths: 18 18 18 22 24

   * - Chains
     - Ports
     - Domain
     - Flops each
     - End to end
   * - 0, 7
     - ``scan_in[c]``, ``scan_out[c]``
     - core_clk
     - 854
     - not inverted
   * - 1 to 6, 8 to 13
     - ``scan_in[c]``, ``scan_out[c]``
     - core_clk
     - 855
     - inverted
   * - 14
     - ``scan_in[14]``, ``scan_out[14]``
     - line_clk
     - 360
     - not inverted
   * - 15
     - ``scan_in[15]``, ``scan_out[15]``
     - reg_clk
     - 79
     - inverted

The lengths are those of the flow's chain list of final-3, the layout of release v1.1. Chain 14
ends on the second stage of port 3's write pointer synchronizer.

scan_en selects scan_clk at the roots of core_clk, line_clk and reg_clk and holds every regional
gate open. The clock multiplexers are plain cells, so scan_en may change only while all four clocks
are stopped by the chip's clock controller, to avoid a runt pulse at a clock root. A shift sequence
is therefore:

#. Stop all four clocks.
#. Set scan_en to 1.
#. Run scan_clk at up to 100 MHz, with ``scan_in`` changing and ``scan_out`` sampled against it
   within the shift budgets of `Port budgets`_.
#. Stop scan_clk and set scan_en to 0 before the functional clocks start again.
#. Assert all three resets before the functional clocks start, and release them with the clocks
   running, after the lengths given in `Resets`_.

The last step is needed because the state of every register is unknown after a shift. The map
banks may also have been written during the shift, so the host writes them again as in
`Host procedure`_.

In shift mode ``pt_out`` shows chain data and not the delayed ``pt_in``. The shift of all 16
chains has been simulated on the routed netlist of final-3 in Icarus Verilog, as a step of ``make
signoff`` (Reghin-TCF verification, scan shift simulation). Capture and test patterns have not
been simulated. Shift-mode setup and hold are met in final-3's sign-off run. On final-1 shift mode
missed hold by up to 112.9 ps at SS, because line_clk and reg_clk reached their registers before
core_clk when scan_clk drove all three, and on final-2 by 4.3 ps at FF on 12 register-port inputs,
because the flow's constraints gave the data ports no budget against scan_clk.

Host procedure
==============

After a core reset every port is unlit, bank 0 is active and bank 1 is the shadow. Map contents
are unknown until written. For each port the host:

#. Writes CTRL with WBANK = 1 and LIT = 0, then the map of the first frame into MAP.
#. Writes CTRL with WBANK = 0 and LIT = 0, then the map of the second frame into MAP.
#. Writes CTRL with LIT = 1. STATUS.RUNNING rises.
#. Waits for STATUS.STARTED, which is set by the swap at the first strobe after RUNNING rose. The
   first frame then runs from bank 1.
#. For each later frame, writes the next map into the shadow bank while the port runs. It reads
   STATUS.FRAME_COUNT before the first write and after the last, and writes the map again if the
   count has changed.

To stop a port the host clears LIT and waits for STATUS.RUNNING to fall, which happens at the next
codeword boundary. Queued SDUs stay, and a port lit again starts at the first strobe after RUNNING
rises. The host reads FLAGS and MAP_ERROR_COUNT to see maps that do not fit the frame, and clears
FLAGS by writing ones.

Pass-through
============

``pt_out`` is ``pt_in`` delayed by exactly two core_clk register stages, in every cycle and during
any reset. The neighbouring blocks count these two stages in their pipelines. The first stage lies
within 20 um of the ``pt_in`` pins on the south edge and the second within 20 um of the ``pt_out``
pins on the north edge.

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 10 46 10 34

   * - Edge
     - Ports
     - Layer
     - Order
   * - West
     - ``ing{p}_valid``, ``ing{p}_side``, ``ing{p}_data``, ``ing{p}_ready``
     - M4
     - Port 0 at the south, port 3 at the north, each within its stripe.
   * - East
     - ``enc{p}_frame``, ``enc{p}_ready``, ``enc{p}_valid``, ``enc{p}_first``, ``enc{p}_last``,
       ``enc{p}_data``, ``line_clk``, ``line_rst_n``
     - M4
     - Port 0 at the south, port 3 at the north, each within its stripe. line_clk and line_rst_n
       between the stripes of ports 1 and 2.
   * - South
     - ``pt_in``
     - M5
     - Across the pass-through column.
   * - North
     - ``pt_out``, ``cfg_*``, ``core_clk``, ``scan_clk``, ``reg_clk``, ``core_rst_n``,
       ``reg_rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - M5
     - ``pt_out`` above the pass-through column, the register port west of it, clocks, resets and
       scan east of it.

Power
=====

The figures below are those of the released layout (release v1.4) at TT, with the TT parasitics
and the activity of the testbench's workload run (test=workload), in which all four ports carry
traffic for 17.83 us. Sign-off computed the power of every instance (signoff-19, ``signoff run
--record`` on final-9), and run power-4 (``make power-report``) grouped it. The activity
comes from a simulation without cell delays, so glitch power is left out. In this run the builder
regions were open 72 to 93% of the time and the ingress regions 55 to 61%, so a port with less
traffic draws less clock power. The header store entries, line FIFO slot halves and the builders'
step records have local clock gates that open only when they are written.

.. list-table:: Power of release v1.4, workload run, TT
   :header-rows: 1
   :widths: 46 18 18 18

   * - Part
     - mW
     - Share of logic
     - Release v1.3, mW
   * - Clock trunk, multiplexers, regional and local gates, tree buffers
     - 9.90
     - 40%
     - 9.62
   * - Registers
     - 9.77
     - 39%
     - 9.48
   * - Combinational logic
     - 1.65
     - 7%
     - 1.61
   * - Hold, repair and port buffers
     - 3.44
     - 14%
     - 3.44
   * - Logic
     - 24.77
     - 100%
     - 24.15
   * - Macros, at the specification's figures (16 x 2.0 mW and 8 x 0.3 mW)
     - 34.40
     -
     - 34.40
   * - Block, for the chip's power budget
     - 59.17
     -
     - 58.55

The chip's budget and grid should carry 59.2 mW for the block (85 mA at 0.7 V), the logic's
24.8 mW with each SRAM at the specification's figure. Sign-off counts more. It adds the
specification's figures to the power that the kit's SRAM models give themselves, 4.0 to 4.6 mW for
each 128x64 and 3.2 mW for each 64x28 (95.3 mW in all in final-9), so the macros count 129.7 of its
154.5 mW. Sign-off's static drop analysis of the released layout (2.47% on VDD and 2.69% on VSS,
signoff-19) carries those 154.5 mW, so it is conservative by the models' 95.3 mW. The SRAM models are typical
only, so every macro figure is an estimate.

Supplies
========

The block has one always-on domain with the supplies VDD and VSS. Its grid has M1 and M2 rails
along the rows, vertical M5 and horizontal M6 straps at a pitch of 5.4 um, and vertical M7 straps
0.544 um wide at a pitch of 10.8 um for each rail. The M7 straps are the block's supply pins. M5
straps at a pitch of 1.6 um cross the SRAMs' M4 supply pins.

The drop analysis assumes that the chip feeds the block from its own horizontal M8 straps, which
cross the block every 20 um for each rail, the VSS straps half a pitch from the VDD straps, with a
via at each crossing with an M7 strap of the same net. Sign-off takes those crossings as ideal
sources, 120 for VDD and 135 for VSS, listed by ``scripts/power_sources.tcl`` from the floorplan.
The power is that of the workload run, in which each of the 16 queue SRAMs counts 2.0 mW and each
of the 8 map SRAMs 0.3 mW. At 158 mW the worst static drop on final-1 is 2.47% on VDD and 2.70% on
VSS at 0.7 V, against 3% (run signoff-1). The chip's grid must hold its own drop to the block's M7
straps within the chip's share, since the drops of the levels add.

Fed instead at bumps 50 um apart on M7 alone, the same layout dropped 8.5% on VDD and 15.8% on VSS
(sign-off's drop analysis on final-1, recorded with commit 2c8a87e). The cause lies in the feed
points and not in the grid, which is alike on the two rails. On final-1 each rail had 15 M7 straps
and 234 M5 straps, with 36 and 37 M6 straps, 7,165 stacked vias from M2 to M5 each, and 501 and
516 via arrays from M6 to M7. The VSS bump lattice was offset by half a pitch, so on this outline
it left 9 VSS bumps against 16 for VDD, and points of the outline up to 50 um from the nearest VSS
bump against 37 um for VDD. Each VSS bump therefore carried 1.78 times the current of a VDD bump,
close to the ratio of the two drops (1.86).

Estimates and limits
====================

The SRAM timing views are typical only and are derated by 10% at every corner, so every timing
figure that rests on them is an estimate. These are the clock insertion figures, which include
the SRAM clock pins, the timing models and the constraints' mean arrivals. The following were not
checked:

* the chip's own grid and bumps, the resistance of the M8 straps and of their vias to M7, current
  density and dynamic drop;
* pin access through the abstract's obstructions in a chip route, and a chip-level read of the GDS
  with the SRAM layouts merged;
* the timing models against the flat netlist at the typical and fast corners beyond the ports of
  `Timing models`_;
* scan capture and test patterns.
