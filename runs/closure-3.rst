Closure run final-4
===================

Run final-4 is the release run of release 1.2. ``make signoff`` began at 23:51 in a clean clone
of commit fa931b7 with an empty build folder and NUM_CORES 8, and synthesis, floorplan and
placement ran in that first invocation. Its first tree put the registers behind the local gates
up to 70 ps after the others, and the run was stopped during detailed routing. The fix (commit
01a5a4a, flow only) was pulled into the clone and ``make signoff`` was started again at 01:53 in
the same build folder. Its stamps showed the inputs of synthesis, floorplan and placement
unchanged, so it kept their results and started again at the tree stage. That tree left two local
gates with no net on their clock pin, which the post-CTS check below found, and the run was
stopped in global routing. With commit a821c47 pulled, ``make signoff`` was started a third time at
02:21 and again started at the tree stage. Every stage from the tree on therefore read the files
of a821c47, and synthesis, floorplan and placement read files whose content is the same in
fa931b7 and a821c47 (the stamps of stage inputs say so).

Two earlier starts did not get past placement. The first, of 85ef3e5, stopped in synthesis, where
the frontend took each header store and line FIFO array for a memory with several write clocks
(DR-37, fixed in b15109c). The second, of b15109c, was stopped in placement once CI's flow checks
had shown that the crossing constraints still named the line FIFO storage by its old name (fixed
in fa931b7).

Local gates in the tree
-----------------------

The first tree of final-4 held the local gates' clock pins off the tree and joined each gate to the
input net of the nearest leaf buffer of its region, so that the gate took the place of a leaf. The
gate and the wire to its 28 or 33 registers take 55 to 70 ps at SS, about twice a BUFx8 leaf, and
many header store gates had no leaf near them once their registers had left the register tree, so
they hung on branch nets up to 70 um long. The trunk report of that tree (estimated parasitics)
gave 420.2 ps of insertion and 140.1 ps of skew.

.. code-block:: text

   u_port2 ingress    1353    3-4    280.3    379.5    420.2   139.9  FAIL
   local gates: 176, 5168 registers behind them, clock in 288.6 to 356.7 ps (mean 311.5)
   core_clk skew, all regions and pass-through (ps)     140.1      80.0  FAIL

Trees were then built on final-4's placement with two threads each, without the repair that
follows in the flow, and judged by the trunk report and by the power of each instance at TT with
the workload's activity on estimated parasitics (run trees-1). The estimate of release 1.1's own
tree by the same method gave 30.97 mW of logic power, against 30.9 mW from sign-off.

.. list-table:: Trees on final-4's placement, estimated parasitics, SS
   :header-rows: 1
   :widths: 46 14 14 14

   * - Tree
     - Worst insertion (ps)
     - Skew (ps)
     - Logic power (mW, TT)
   * - Gates held off the tree, joined beside the nearest leaf (first tree of final-4)
     - 420.2
     - 140.1
     - 21.4 (with repair)
   * - Gates on the tree without the tree builder's balancing of them, each then moved up the
       tree to the net whose predicted arrival suited it best
     - 411.1
     - 134.1
     -
   * - Gates on the tree, BUFx4 leaves, three ungated stages
     - 391.6
     - 106.1
     -
   * - Gates on the tree, BUFx4 leaves, four ungated stages
     - 391.6
     - 89.2
     - 20.8
   * - Gates on the tree, BUFx8 leaves, four ungated stages (chosen)
     - 386.5
     - 82.3
     - 22.6
   * - Gates on the tree, BUFx4 leaves, clusters of 16 within 20 um
     - 420.5
     - 119.5
     - 20.0
   * - Gates on the tree, BUFx4 leaves, clusters of 20 within 25 um
     - 400.4
     - 103.1
     - 19.6

With the gates on the tree, the tree builder builds each region's gates into a tree of their own,
balanced against the region's registers, and puts a buffer between the regional gate and the
registers' tree. The gates' registers then arrive with the others, and the regions gain one stage,
which a fourth stage on the ungated branch matches. Moving a held-off gate up the tree did not
help, because the nets above the leaves lie far from the header stores. BUFx4 leaves and larger
clusters lower the tree's power by 1.8 to 3.0 mW but raise the skew, so the chosen tree keeps the
tree builder's BUFx8 leaves and clusters of 12. On release 1.1's placement, without local gates,
the trunk report estimated 355.0 ps and 76.5 ps for the tree that routed to 306.4 ps and 61.1 ps.

Local gates without a clock
---------------------------

The tree of the second invocation left ``u_port0.g_profile[3].u_header_fifo.g_entry[1]`` and
``u_port3.g_profile[0].u_header_fifo.g_entry[7]`` with no net on their clock pin, and the trial
trees of the same kind did the same. The post-CTS hook now joins such a gate to the net of the
nearest local gate of its region, which the tree balanced as its own, and stops the flow if any
clock gate is left without a clock. On the trial tree's database the check stopped with
``clock gate u_port0.g_profile\[3\].u_header_fifo.g_entry\[1\].u_gate.u_icg has no clock``. In
final-4's tree it joined both gates:

.. code-block:: text

   u_port0.g_profile\[3\].u_header_fifo.g_entry\[1\].u_gate.u_icg had no clock net; joined clknet_leaf_6_u_port0.g_profile\[0\].u_header_fifo.g_entry\[0\].u_gate.clk beside u_port0.g_profile\[3\].u_header_fifo.g_entry\[2\].u_gate.u_icg
   local gates: 2 of 176 joined again after the tree

Stages
------

.. list-table:: final-4 against final-3 (release v1.1)
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - final-3
     - final-4
   * - Synthesis (synth-5)
     - 72,464 cells, 14,365 um2
     - 61,425 cells, 13,339 um2, 184 clock gates
   * - Placement (place-7)
     - 57%, 15,792 um2
     - 53%, 14,869 um2
   * - Tree and repair (cts-9)
     - 3,998 hold buffers
     - 3,701 hold buffers, +45.1 ps at the 45 ps repair margin
   * - Global route and repair (grt-5)
     - no overflow, 151 hold buffers
     - no overflow, 190 hold buffers, +45.2 ps, 55%
   * - Detailed route (drt-5)
     - 0 markers, 8 passes, 1 h 02
     - 0 markers, 6 passes (23,234, 3,810, 2,623, 128, 9, 0 violations), 52 min
   * - Trunk report on estimated parasitics after global route
     - 355.0 ps and 76.5 ps (at the tree stage)
     - 386.5 ps and 72.2 ps; shift-mode domain means 31.6 ps apart

The trunk report's figures on estimated parasitics are not its limits' judgement, which takes the
routed layout: release v1.1's tree read 355.0 ps and 76.5 ps so and gave 306.4 ps and 61.1 ps once
routed and extracted. Whether final-4's routed tree meets 350 ps, 80 ps and the 30 ps spread of the
shift-mode means is still to be measured.

Power
-----

The power of final-4's tree stage database was estimated with the project's own script: each
instance's power at TT on estimated parasitics, with the activity that sign-off's power check
simulated on final-4's netlist. On release v1.1's tree stage the same method gave 30.97 mW of
logic power, against 30.9 mW from sign-off on the released layout.

.. list-table:: Logic power estimated at the tree stage, TT, workload activity
   :header-rows: 1
   :widths: 40 20 20

   * - Part
     - final-3 (mW)
     - final-4 (mW)
   * - Register clock pins and data
     - 13.98
     - 9.67
   * - Clock tree, trunk and gates
     - 11.93
     - 9.20
   * - Hold buffers
     - 1.08
     - 0.92
   * - Other logic and buffers
     - 3.98
     - 3.70
   * - Logic
     - 30.97
     - 23.49

Options that were judged and left out: BUFx4 leaves and larger clusters (see above) save 1.8 to
3.0 mW but miss the skew; OpenROAD's power recovery in repair_timing on a routed database stopped
with signal 11 inside the global router's callback, and a trial on release v1.1's tree database
resized 3,545 cells for 0.1% of area with a timing setup that was not the flow's, so its slack
figures say nothing. The combinational logic draws 1.7 mW in all, and downsizing it would give up
slack that the ECO stage needs, so the flow does not run it.

Trunk report before fill
------------------------

A trunk report on the detailed route's database before fill, with parasitics extracted in the
report's own session, read 235.3 ps of insertion, 31.9 ps of skew, 0.0 ps of spread at the
regional gates and 82.0 ps between the shift-mode means. A spread of 0.0 ps across eight gates
spread over the core, and 150 ps less insertion than the estimate, point at parasitics missing
from that extraction, so these figures are not used.

ECO stage (eco-11)
------------------

The trunk report on the final stage's filled and extracted layout read 342.5 ps of insertion,
61.7 ps of skew, 5.3 ps of spread at the regional gates and 22.3 ps between the shift-mode means.
The ECO stage then repaired hold from -5.1 ps to +5.0 ps with 42 new or resized cells and 84 nets
routed again. The router stopped with DRT-1231 (no access point) at the scan enable pin of
``u_port1.g_profile[1].u_header_fifo.g_entry[2].entry[4]``, whose pin the ECO stage now reads from
the router's log (commit bea2d1d). A failed detailed route leaves the database without wires, so
the retry routed the whole layout again (about 52 min) and ended with no marker. The flow's report
of the ECO layout gave +30.7 ps of setup and +6.0 ps (SS) and +4.2 ps (FF) of hold, and the trunk
report on it read 341.0 ps of insertion, 59.7 ps of skew, 5.2 ps of gate input spread and 6.3 ps
between the shift-mode means, each within its limit (350, 80, 10 and 30 ps). The scan shift
simulation passed on all 16 chains, and the unit and four-state checks passed.

``signoff run signoff/reghin_tcf.toml --record -j 6`` on that layout (signoff-6) ended SIGNOFF
FAIL. Its power check passed the logic power goal (about 23.5 mW of logic in its instance table at
TT); the goals check failed only because signoff/pending still held the goal's row, which is
removed since (commit 2a5d328). The other failure was the clock pin slew at TT:

.. code-block:: text

   clocks  slew/TT  103.48 ps at u_port0.g_profile[2] header store registers; 677 of 12,413 register
                    clock pins over 60 ps

Each of those pins hangs on a local gate: an ICGx4 from synthesis drives the 28 registers of a
header store entry or the 33 of a line FIFO slot half, and where the registers lie spread out the
gate's output slew passes 60 ps. Release v1.1 had no such gate and read 28.1 ps.

Gate ECO (gate-eco-1)
---------------------

The gate ECO stage (commit 3986ba2) planned on the ECO layout's extraction with the kit's TT
libraries: the worst local gate read 103.5 ps, as sign-off did. With a 50 ps target it kept 13
gates, sized 153 up (ICGx5 to ICGx8DC) and split the registers of 10 between the gate and a copy
beside the farther group. After the change hold read -13.1 ps and 13 hold buffers brought it to
+5.0 ps; 186 cells were new or resized and 420 nets lost their wires. The router stopped with
DRT-1231 at the same scan enable pin, and the retry routed the whole layout again (3,852, 2,585,
151, 11 and 0 violations by pass).

The sign-off step of ``make signoff`` on the gate ECO layout (signoff-7) ended SIGNOFF FAIL with
26 checks passed:

.. code-block:: text

   clocks      slew/TT          82.2 ps at u_port1.u_line_fifo.g_slot[4].low_word[5]/CLK;
                                154 of 12,413 register clock pins over 60 ps
   slack       hold/func/FF     -7.8 ps, u_port1.u_line_fifo.g_slot[0].low_word[28] QN to
               hold/shift/FF    g_slot[3].low_word[27] SI (a scan hop); 10 endpoints, -27.8 ps in all
   electrical  slew/SS          one pin, _063645_/B2, 0.3241 ns against 0.32 ns

Goals (4 of 4, logic power 23.732 mW against 25.0 mW), record, power, DRC, LVS, equivalence, gate
simulation, mutants (survivors 92 and 104), IR drop and crossings passed. A second ``--record``
run on the same layout (signoff-8) wrote the same figures to the build clone's run record; its log
was lost with the machine before its verdict was read, and its record is not taken into
runs/signoff.csv, which stays release v1.1's.

Three causes are read from these figures; none was measured apart. The plan judged each gate
with the others as they were, but sizing 153 gates and adding 10 copies loads the tree's leaf nets
that feed them, so each gate's input slew, and with it its output slew, can rise above the plan's.
The whole layout was routed a second time after the plan, so its wires are not those the plan
read. And the gate ECO repaired hold at the ECO stage's 5 ps margin with global-route parasitics on
the new nets; after the second full route the scan hop read 12.8 ps less than the repair's +5.0 ps.
The cause of the slew pin at SS was not read before the machine that held the build was replaced.

Power and size, release v1.1 against final-4
--------------------------------------------

.. list-table:: Sign-off figures (power at TT on the workload run)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - v1.1 (signoff-3)
     - final-4 gate ECO (signoff-7)
     - Change
   * - Power, all (mW)
     - 160.6
     - 153.45
     - -7.1
   * - Logic, the total less the SRAM macros (mW)
     - 30.9
     - 23.73
     - -7.2
   * - SRAM macros (mW)
     - 129.7
     - 129.72
     - 0
   * - Block at the specification's macro figures (mW)
     - 65.3
     - 58.1
     - -7.2
   * - Cells at sign-off's synthesis
     - 72,440
     - 61,401
     - -11,039
   * - Cell area (um2)
     - 11,039.6
     - 10,072.7
     - -966.9
   * - Wire length (um)
     - 543,383
     - 522,513 (signoff-8)
     - -20,870

The split of final-4's logic power by group from sign-off's instance table (``make power-report``
on signoff-7's folder) was not made before the machine that held the build was replaced; the split
at the tree stage on estimated parasitics is the table under Power above.

Open
----

Release v1.2 is not signed off: clock pin slew, hold at FF in both modes and one slew pin at SS
fail on final-4's gate ECO layout, and signoff/pending lists them with these figures. The logic
power goal is met there. The next run, final-5, sizes and splits the local gates in the tree
stage, on the placement's estimate at SS, before anything is routed (runs/closure-4.rst).
