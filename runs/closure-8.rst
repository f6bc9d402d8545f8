Closure run final-9
===================

Run final-9 is the layout of release v1.4, whose RTL mends the SDUs that a line reset lost beyond
the specified bound (design review DR-43). ``make gate-eco views`` began at 04:41 in a clean clone
of commit 442f914 (RTL of a6b85eb) with an empty build folder and NUM_CORES 12, on a machine of 15
cores. Beside it ran final-8's gate ECO and two sign-off runs on final-8 at three cores each
(runs/closure-7.rst), so the stage times below are longer than on an idle machine.

What changed against final-8
----------------------------

Nothing that a flow stage reads but the RTL: a6b85eb writes the builder's step record and command
entries as named views, field by field, with no change of logic. Yosys still maps it differently
(67,328 cells against 66,783), so every stage ran again. Sign-off's equivalence check found the RTL
of a6b85eb equal to final-8's netlist (signoff-18, runs/closure-7.rst).

Synthesis, floorplan and placement
----------------------------------

67,328 cells and 13,992 um2 at synthesis (12,519 registers and 192 local gates; final-8: 66,783
and 13,945 um2). Detailed placement ended at 15,549 um2, 56%. The placement hook moved 1,614 port
cells and 6,952 cells of the logic that feeds only them to within 4 um of their stripes, the
farthest 89.3 um on port 0. Placement took 26 min.

Tree stage
----------

.. code-block:: text

   local gates: 2 of 184 joined again after the tree
   local gates, round 1: worst register clock slew 82.4 ps at SS on the estimate; 182 over 40.0 ps, 120 sized up, 62 split
   local gates, round 2: worst register clock slew 41.3 ps at SS on the estimate; 15 over 40.0 ps, 3 sized up, 12 split
   local gates, round 3: worst register clock slew 40.1 ps at SS on the estimate; 2 over 40.0 ps, 2 sized up, 0 split

The repair met +45.2 ps at its 45 ps setup margin and +10.0 ps at its 10 ps hold margin with 3,958
hold buffers (final-8: 4,139). The stage took 27 min.

Global and detailed route
-------------------------

Global route needed 6 extra iterations against overflow and ended with none, with every trunk net
on its non-default rule (final-8 needed 30 and took the rule off one trunk net), 26% of the routing
resource used. Its repair met +45.0 ps and +10.0 ps with 272 hold buffers; 16,248 um2 at 58%. The
stage took 37 min. The router left no marker after eight passes (28,449, 4,847, 3,441, 175, 12, 2,
2, 0), in 51 min.

ECO stage
---------

The routed database as read had +27.0 ps of setup and -8.0 ps of hold slack on the flow's two
corners (final-8: +5.5 and -14.2 ps), and 11 slew violations on the flow's estimate. The shift-mode
balance resized three delay buffers on reg_clk (mean insertion 376.8 to 352.5 ps against core_clk's
350.9 ps) and none on line_clk. Design repair inserted 6 buffers in 10 nets, and hold repair 5 hold
buffers, which brought hold to +6.8 ps with setup unchanged. 14 cells were new or resized and 26
nets routed again. The router did not stop on a pin without access point this time, and left no
marker after four passes (192, 7, 2, 0) in 10 min.

Gate ECO
--------

The plan at TT on the ECO layout's extraction read a worst register clock pin slew of 50.2 ps
against its 50 ps target, and split one gate (port 1, profile 1, header store entry 2: ten of its
registers to a copy of ICGx8DC). Only the new gate moved and 4 nets were routed again. No hold
repair was needed (+6.6 ps), setup stayed at +27.0 ps, and the router left no marker after three
passes (42, 16, 0) in 9 min, so the path that routes markers again did not run.

Trunk report and cell mix
-------------------------

``make trunk-report`` on the gate ECO's database (run trunk-8, runs/trunk_report.txt) passed every
limit: core_clk insertion 339.3 ps at the worst sink against 350 ps (final-8: 346.0 ps), skew 60.3
ps across the regions and the pass-through against 80 ps, regional gate clock inputs within 5.5
ps, 87.5% of core_clk flops behind the regional gates, and 259 local gates with 5,304 registers
behind them. line_clk: 150.4 ps insertion and 18.0 ps skew. Shift mode: the three domain means
3.7 ps apart, 60.3 ps of skew across the trees. ``scripts/slvt_share.tcl`` read 8.2% SLVT cells
(6,163 of 75,332, fill, decap and tap cells left out; 8.4% of cell area), core aspect 1.148 and
die aspect 1.146.

Flow time
---------

``make gate-eco views`` ended after 284 min with every view's load check passed (7 of 7). As read
from the times at which the log was looked at, the ECO stage took about 45 min with its final
report and GDS, the gate ECO about 40 min, and the views about 30 min beside signoff-19.

Sign-off
--------

signoff-19, ``signoff run signoff/reghin_tcf.toml --record -j 10`` in the same clone at 442f914,
once the gate ECO had written its database: ``SIGNOFF PASS reghin_tcf``, 28 checks passed, in 35
min 22 s beside the views. It wrote runs/signoff.csv.

.. code-block:: text

   slack setup/func/SS    +27.0 ps  u_port3.u_builder.queue_alloc[3] to u_port3.g_profile[3].u_queue.alloc_pointer[7]
   slack hold/func/FF      +6.8 ps  u_port2.u_ingress.queue_data[36] to the queue SRAM's wdata_in[36]
   clocks slew/func/TT     48.3 ps (at most 60), 0 of 12525 pins over
   electrical slew/func/SS 0 pins over; worst 0.304 ns (at most 0.32)
   ir drop                 2.47% on VDD and 2.69% on VSS (at most 3)
   goals logic_power_mw    24.766 (at most 25)
   coverage                lines 99.36%, branches 98.48%
   mutants                 29 of 30 and 18 of 20 caught
   gatesim                 all twelve runs on the synthesised and the final netlist, four seeds each
   SIGNOFF PASS reghin_tcf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The later commits, which hold only run records, documents and runs/signoff.csv, were pulled into
the clone, and ``make signoff`` was run there at 0ecec57. Every flow stage and view found its
inputs unchanged. The trunk report, the scan shift of all 16 chains, the unit bench, the route
marker, make status and four-state checks passed, and its sign-off step (signoff-20) gave
``SIGNOFF PASS reghin_tcf`` with 29 checks passed, the record among them. make signoff exited 0
after 48 min 54 s. signoff-21 (``--release -j 6``, beside it) gave ``SIGNOFF PASS reghin_tcf``
with 29 checks passed under the release bars.
