Closure run final-3
===================

Run final-3 is the release run after final-2. It began at 14:22 as ``make signoff`` in a clean
clone of commit 2e9ec61 with an empty build folder, RTL of commit 3a4de35 and NUM_CORES 8. Three
commits were pulled into the clone while it ran, each before the stage that reads it began:
184e851, which changes only the global-route hook, while the tree stage was running, 94f88e9,
which changes only signoff/pending, during global routing, and 7b36b47, which changes only
signoff/pending and run records, during the ECO stage's report. Every stage therefore read the
files of 7b36b47, and its stamps of stage inputs match that commit. Synthesis and placement gave the
same netlist and placement as final-2 (72,464 cells, +8.5 ps after detailed placement).

final-2 left three misses (runs/closure-1.rst), and a clocks check on its ECO database, run
alone after final-2's sign-off run had been cut short, showed a fourth. Each was fixed in the
flow that every run takes.

Shift-mode hold at the register port
------------------------------------

final-2 missed shift-mode hold by 4.3 ps at FF on 12 register-port inputs (cfg_wdata[23] worst).
Sign-off times every data port against scan_clk in shift mode with a budget of 0 to 5 ns, while
the flow's own constraints timed the data ports against their functional clocks only, so no
repair saw these paths. constraints/reghin_tcf_flow.sdc now gives every ``ing``, ``enc``,
``pt_`` and ``cfg_`` port the same shift-mode budget against scan_clk. The tree stage's hold
repair then inserted 3,998 buffers against final-2's 3,716.

Chain end on a synchroniser
---------------------------

final-2's chain 14 ended on ``u_port3.u_line_fifo.u_write_pointer_sync.stage1[3]``. The post-CTS
chain order moved a first stage off the end only when the register that launches its D pin drove
it directly, and a hold buffer stood between them. flow/post_cts.tcl now takes a register as a
first stage when its name is that of a synchroniser's first stage (``*_sync.stage1*``, as the
crossings of the sign-off settings name them) or when its D pin is reached from a register of
another domain through buffers and inverters, and it ends each chain on the last register that is
not one. On final-2's chain list the new rule finds the end of chain 14 and none elsewhere.

SRAM clock pins late
--------------------

final-2's trunk report gave a core_clk skew of 87.2 ps against 80 ps, set by port 1's map SRAM
clock pins (330.9 ps against a flop mean of about 280 ps). Each SRAM clock pin had a buffer of
the nearest leaf's size at the pin, fed from the nearest leaf's input net. On port 1's map banks
that net's wire to the buffer added 29 ps and the buffer 52 ps. flow/sram_clocks.tcl now uses
BUFx12f for every SRAM clock buffer and places it halfway between the feeding net's driver and the
pin. On final-2's placement, with estimated parasitics, the change brought the latest SRAM clock
pin 35 ps earlier (377.1 to 342.3 ps in the estimate), and BUFx12f alone 12 ps.

Clock pin slew at TT
--------------------

Run clocks-1 (``signoff run --only clocks`` on final-2's ECO database, 2,899 s) failed clock pin
slew at TT with 106.0 ps against 60 ps on 3 of 12,413 pins, worst
``u_port2.builder_enable$_DFF_P_/CLK``. The tree builder had hung these registers on branch nets
of the tree, beside the buffers of the level below, 60 to 94 um from their driver. The
global-route hook (flow/global_route.tcl) now gives every register on a net that also feeds clock
buffers a leaf buffer of its own, fed from that net and placed halfway to it. In final-3 it took
11 registers off branch nets.

.. code-block:: text

   clock sinks: u_port2.builder_enable$_DFF_P_ taken off clknet_4_7_0_core_ungated_0_out13172, 93.9 um from its driver
   clock sinks: 11 registers taken off branch nets onto leaf buffers of their own

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Stage
     - final-2
     - final-3
   * - synthesis, placement
     - 72,464 cells, +8.5 ps (synth-3, place-5)
     - the same netlist and placement (synth-4, place-6)
   * - tree and repair
     - met with the 45 ps and 10 ps margins, 3,716 hold buffers (cts-7)
     - met with the 45 ps and 10 ps margins, 3,998 hold buffers (cts-8)
   * - global route and repair
     - +44.0 ps after the reroute, 124 hold buffers (grt-3)
     - +41.1 ps after the reroute, 151 hold buffers (grt-4)
   * - detailed route
     - no marker after seven passes, 1 h 18 min (drt-3)
     - no marker after eight passes, 1 h 02 min (drt-4)
   * - extraction
     - +40.2 ps, hold -7.2 ps at scan_in[13], one slew miss
     - +35.3 ps, hold -5.5 ps at scan_in[13], one slew miss (final-3)
   * - ECO stage
     - hold +5.0 ps, 7 cells and 12 nets, 0 markers (eco-9)
     - hold +5.1 ps, 9 cells and 17 nets, 0 markers (eco-10)
   * - trunk report
     - skew 87.2 ps, worst insertion 330.9 ps
     - skew 61.1 ps, worst insertion 306.4 ps

The ECO stage of final-3 read the routed layout at -7.1 ps of hold and nine slew misses on its own
extraction, resized the shift-mode delay buffers (line_clk mean 339.9 to 345.3 ps, reg_clk 369.8 to
350.0 ps against core_clk's 348.0 ps), and repaired hold and slew with 9 new or resized cells. Its
detailed route of the 17 changed nets ended with no marker, and 32 nets were renamed.

Result
------

Run signoff-3 (``signoff run signoff/reghin_tcf.toml --record -j 6``, on the ECO database, beside
the views step of ``make signoff``, 2,932 s) ends ``SIGNOFF PASS reghin_tcf: 28 passed``, with
frozen, antenna, rebuilt, levels, faults and record not applicable.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Sign-off item
     - final-2 (signoff-2, clocks-1)
     - final-3 (signoff-3)
   * - setup slack at SS
     - +40.2 ps
     - +35.3 ps, port 0's sdu_count[31]
   * - hold slack, func, at FF
     - +4.9 ps
     - +5.9 ps
   * - hold slack, shift, at FF
     - -4.3 ps on 12 register-port inputs
     - +5.9 ps
   * - crossings
     - fails, chain 14 ends on a first stage
     - pass, 12 of 12
   * - clock pin slew at TT
     - 106.0 ps on 3 of 12,413 pins
     - 28.1 ps, none over 60 ps
   * - core_clk skew, trunk report
     - 87.2 ps
     - 61.1 ps
   * - IR drop, VDD and VSS
     - pass
     - 2.47% and 2.71%
   * - verdict
     - open on slack and crossings
     - SIGNOFF PASS

Worst paths at SS, TT and FF of signoff-3, and what limits each:

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Corner
     - Worst setup
     - Worst hold
   * - SS
     - +35.3 ps, ``u_port0.u_ingress.header_write[2]`` to ``sdu_count[31]``: the counter's carry
       within one core_clk cycle
     - +29.0 ps, a scan-in hop from ``u_port3.u_line_fifo.storage[5][37]`` to
       ``storage[0][36]/SI``
   * - TT
     - +185.6 ps, ``scan_in[0]`` to a word_side register's SI, the scan port budget
     - +14.9 ps, the same scan-in hop
   * - FF
     - +225.6 ps, ``scan_in[0]`` to the same SI
     - +5.9 ps, the same scan-in hop, just over the ECO stage's hold margin of 5 ps

The sign-off step of ``make signoff`` itself (signoff-4, ``signoff run signoff/reghin_tcf.toml``)
ran after the views, trunk report, scan shift, unit bench and four-state check had passed, and
ended ``SIGNOFF PASS reghin_tcf: 29 passed``, its record check against signoff-3 among them. make
signoff exited 0 after 19,280 s (5 h 21 min), at 19:43. ``signoff run signoff/reghin_tcf.toml
--release -j 7`` (signoff-5), started once signoff-3 had written its record, ended ``SIGNOFF PASS
reghin_tcf: 29 passed`` under the release bars after 2,563 s.
