Closure run final-2
===================

Run final-2 is the release run. It began as ``make signoff`` in a clean clone of commit 053946d
with an empty build folder, RTL of commit 3a4de35 and NUM_CORES 8. The tree stage stopped three
times on faults of the new post-CTS hook and was discarded once. Each time the fix was committed,
pulled into the clone and ``make signoff`` started again, and the stamps of the stage inputs kept
synthesis, floorplan and (from the third start on) placement. The fixes are in commits f2ba720,
b5954c5, 2bac5e4 and 69ba5d1, and the run table lists each start (cts-3 to cts-7).

Every class of final-1's sign-off misses was fixed where it arose, in the RTL or in the flow that
every run takes, and not on the routed database.

Counter setup (class 1)
-----------------------

final-1 missed core_clk setup by 170.5 ps on the upper bits of the 30- and 32-bit SDU and codeword
counters. Their increment logic, a 13-level OR carry chain, lay between the port stripe, where the
placement hook put the counter flops, and the north band, where the register logic reads the
counters. Two changes answer it:

- RTL (3a4de35, review row DR-23): SDU_COUNT and CODEWORD_COUNT are read from a register copy of
  each counter kept in the port, one core_clk cycle old, so that the only wire to the north band
  is a register-to-register read.
- Placement hook (03bffd7): a port's registers take with them every cell whose loads all lie in
  that port, followed to a fixpoint, and not only the cells that moved. The first placement of the
  new RTL (place-4), with the hook before that change, left the carry chains up to 75 um north of
  their stripe and read -88.8 ps at placement.

.. code-block:: text

   hold_ports: 1728 named port cells and 6740 cells of the logic feeding only them moved to within 4.0 um of their stripe
   hold_ports: port 0 farthest move 88.7 um
   detailed place report_worst_slack
   worst slack max 8.53

Estimate and extraction (class 2)
---------------------------------

In final-1 the repair after global routing met setup at +0.4 ps, the reroute after it gave
-125.3 ps and the extraction -170.5 ps. Run correlation-1 measured the gap on final-1's 200 worst
core_clk endpoints: the global-route estimate was optimistic by 19.9 to 45.2 ps on the 16 failing
endpoints, and by 6.4 ps (mean) and 9.4 ps (90th percentile) on hold at FF. The repair margins of
the tree and global-route stages are now 45 ps for setup and 10 ps for hold (flow/cts.mk), and the
detailed route started only once the global-route estimate after the reroute met setup with that
margin.

.. code-block:: text

   [INFO RSZ-0099] Repairing 213 out of 213 (100.00%) violating endpoints...
       final |  0 | 125 | 74 | 1 | 2 | +0.0% | 45.111 | ... | 0 | u_port1.g_profile\[0\].u_queue.level\[0\]/D
   [INFO RSZ-0032] Inserted 124 hold buffers.
   global route report_worst_slack
   worst slack max 44.04

Merged port reset (class 3)
---------------------------

Flat synthesis had merged the four ``port_line_reset`` registers into one that drove all four
stripes (-24.1 ps at port 1's codeword counter in final-1). The register is now marked keep
(3a4de35, DR-24), and the netlist of synth-3 holds four, ``u_port0.port_line_reset`` to
``u_port3.port_line_reset``.

Shift-mode balance (class 4)
----------------------------

In shift mode scan_clk drives all three trees, and line_clk and reg_clk reached their registers up
to 230 ps before core_clk, which gave -112.9 ps of shift hold and -92.8 ps of output hold in
final-1. The post-CTS hook now delays the scan leg (B1) of the line_clk and reg_clk root
multiplexers with SLVT buffers until each domain's shift-mode mean insertion is within 8 ps of a
target 20 ps below core_clk's, whose estimate reads its trunk about 40 ps late. Functional
insertion does not change.

.. code-block:: text

   shift mode: line_clk mean insertion 253.9 ps, 380.0 ps after 6 delay buffers, target 377.2 ps
   shift mode: reg_clk mean insertion 164.9 ps, 383.2 ps after 10 delay buffers, target 377.2 ps

Hold buffers (class 5)
----------------------

final-1 carried 13,697 hold buffers (runs/hold-classes-1.rst), 9,594 of them on scan-in hops and
2,717 on functional ports. Three causes were removed: the shift-mode balance above, a chain order
in which flops under one leaf buffer follow each other, and a hold margin of 10 ps from the
measured correlation instead of 20 ps.

.. code-block:: text

   scan chains reordered by leaf: 11052 of 12407 hops under one leaf buffer, 3881 before
   [INFO RSZ-0032] Inserted 3716 hold buffers.        (tree stage)
   [INFO RSZ-0032] Inserted 124 hold buffers.         (global route)

Trunk rule (class 6), electrical (class 7) and clock pin slew (class 8)
-----------------------------------------------------------------------

The trunk's non-default rule now gives M6 and M7 only, at three times the minimum width and
spacing (flow/trunk.tcl), where final-1's doubled M5 as well. Design repair runs at 20% slew and
capacitance margin with a fanout limit of 24 (flow/place.mk and the flow's constraints), and the
stitching gives every scan port a port buffer. The leaf clusters are 12 flops within 15 um, where
final-1's were larger.

Faults met on the way
---------------------

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Start
     - What stopped it
     - Fix
   * - cts-3
     - ``can't read "domain_of": no such variable``. The flow sources a hook inside a procedure,
       so a variable set at the hook's top level was not global for its procedures.
     - Shared variables are set as globals (f2ba720).
   * - cts-4
     - cts-3 had opened the chain list for writing before it stopped, so the list was empty and
       no chain was reordered. Stopped by hand.
     - The list is written to a new file that replaces the old one when complete, and an empty
       list stops the stage (b5954c5). Placement was run again to rewrite the list.
   * - cts-5
     - ``[ERROR EST-0104] inconsistent parasitics state`` on the first timing update after the
       chains were reordered in the database.
     - Parasitics are estimated after the reorder (2bac5e4).
   * - cts-6
     - Completed, but the repair left -299.3 ps of hold after 2,957 buffers at scan inputs. The
       func constraints of the earlier stages hold scan_en at 0, which stops scan_clk at the root
       multiplexers, so the scan ports' budgets had no scan_clk arrival to count from and were
       timed against a zero-latency clock. All 40 SRAM clock pins were also left unconnected,
       because the hook no longer called the script that joins them to their leaf buffers. The
       views' load check on this database found the second fault. Discarded in global routing.
     - scan_en's case analysis is lifted before the flow's constraints are read, and the SRAM
       clock script is called again (69ba5d1).

Routed layout before the ECO stage
----------------------------------

The detailed route (drt-3) ended with no marker after seven passes, in 1 hour 18 minutes, where
drt-2 ran all 64 passes and kept 27 markers on the trunk's M5 wires.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 27002.
   [INFO DRT-0199]   Number of violations = 4145.
   [INFO DRT-0199]   Number of violations = 2679.
   [INFO DRT-0199]   Number of violations = 107.
   [INFO DRT-0199]   Number of violations = 20.
   [INFO DRT-0199]   Number of violations = 0.
   Elapsed time: 1:17:47[h:]min:sec. CPU time: user 32671.18 sys 447.73 (709%). Peak memory: 14144080KB.

The flow's final report on the extracted layout, SS and FF loaded together, with the flow's
constraints:

.. code-block:: text

   finish report_worst_slack
   worst slack max 40.22
   max slew violation count 1
   max cap violation count 0
   setup violation count 0
   hold violation count 1

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - final-1
     - final-2, before the ECO
   * - core_clk worst setup slack, extracted
     - -170.5 ps, 16 endpoints
     - +40.2 ps
   * - Worst hold slack, flow's constraints
     - -5.1 ps (func), -112.9 ps (shift)
     - -7.2 ps at FF, scan_in[13] to its first flop
   * - Detailed route markers
     - 27
     - 0
   * - Slew and capacitance violations at SS
     - 102 pins over the limit
     - 1 slew, 0 capacitance
   * - Hold buffers
     - 13,697
     - 3,840
   * - Cell area and utilization
     - 16,941 um2, 61%
     - 16,386 um2, 59%

The trunk report of the same layout (``make trunk-report``) gives a core_clk insertion of at most
330.9 ps, a gate input spread of 2.2 ps and 87.4% of the core_clk flops behind the gates, all
within their limits. Two figures miss. The core_clk skew across all regions is 87.2 ps against
80 ps. Its extremes are port 1's map SRAM clock pins (324.0 and 330.9 ps), which hang on leaf
buffers of their own and carry the macros' large pin load, and one queue-data flop of port 3 at
243.7 ps. Among the flops alone the spread is 72.6 ps. The spread of the three shift-mode means is
31.2 ps against 30 ps (core_clk 344.8, line_clk 330.0 and reg_clk 361.2 ps), because the post-CTS
hook balanced the placement estimate, and the ECO stage trims it on the extraction.

Sign-off of the released layout
-------------------------------

The ECO stage (runs/eco-2.rst) repaired the one slew violation and the hold miss at scan_in[13],
and renamed the nets that made the netlist ill formed. ``signoff run signoff/reghin_tcf.toml``
then ran on its database in the release checkout (signoff-2), beside the views (runs/views-1.rst),
the trunk report, the scan shift of all 16 chains (passed), the unit bench and the four-state
check (both passed).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Class
     - final-1 (signoff-1)
     - final-2 (signoff-2)
   * - 1, core_clk setup at SS
     - -170.5 ps
     - +40.2 ps
   * - 3, port reset register
     - -24.1 ps, one merged register
     - four registers, no miss
   * - 4, shift hold between the domains
     - -112.9 ps, output hold -92.8 ps
     - none between the domains; -4.3 ps at FF on register-port inputs
   * - 4, shift-mode spread of the tree means (trunk report)
     - 232 ps at the tree stage
     - 8.3 ps
   * - 5, hold buffers
     - 13,697
     - 3,840
   * - 6, route markers
     - 27
     - none
   * - 7, electrical
     - 102 pins over the slew limit, 7 scan ports without a buffer
     - passes
   * - func hold at FF
     - -5.1 ps
     - +4.9 ps

Two new misses remain, and neither was seen before this run. Shift-mode hold misses by 3.6 to
4.3 ps on 12 register-port inputs, because sign-off budgets every data input against scan_clk in
shift mode while the flow's constraints give the data ports no budget against scan_clk, so no
repair timed those paths. A scan chain ends on the first stage of port 3's line FIFO write pointer
synchroniser. The post-CTS reorder moves such a flop off the chain's end only when the register
that launches its D pin drives it directly, and here a hold buffer stands between them. Both
fixes are in the flow (budgets in the flow's constraints, a buffer-following end rule in
``flow/post_cts.tcl``) and need a new run from the tree stage, which this release did not make.
The trunk report's core_clk skew of 87.2 ps misses its 80 ps limit because of port 1's map SRAM
clock pins. No second or third attempt was made on any of the three.
