Closure run final-8
===================

Run final-8 is the layout of the RTL that mends the line reset loss (design review DR-43). ``make
gate-eco views`` began at 22:59 in a clean clone of commit cb4fcc8 (RTL of 296794c) with an empty
build folder and NUM_CORES 12, on a machine of 15 cores, while RTL simulations of up to three
threads ran beside it. It was stopped in its gate ECO, whose router was clearing the route markers
that the ECO stage had left, so the run has no sign-off result and release v1.3 stays the
signed-off layout.

What changed against final-7
----------------------------

The RTL only: each builder keeps a two-entry record of the steps in flight, with a local clock gate
on each entry, every command carries its word count, each header store has a release pointer, and
the codeword counter's increment is kept apart from its enable. The flow and constraints are
unchanged, but for a comment in flow/local_gates.tcl.

An earlier start of the same run at e783da1 was stopped after placement. ``make placed-timing`` read
-141.0 ps on ideal clocks there: the codeword counter's late enable rippled through its carry
chain (-141.0 ps), and the rewind logic reached the queue level and pointers (-78.2 ps from
``command_read_index``). Commit 296794c took both off those paths, and final-8 was started again.

Synthesis, floorplan and placement
----------------------------------

66,783 cells and 13,945 um2 at synthesis (final-7: 61,341 and 13,275 um2), 15,527 um2 at 56% after
placement (final-7: 14,786 um2 at 53%). ``make placed-timing`` on the placed database (run place-8)
read -166.6 ps of core_clk setup slack on ideal clocks, TNS -7.96 ns. All of the 40 worst paths
run from the core reset synchronizer through a chain of eight BUFx2 placement buffers, the class
that final-7's tree stage met from -66.4 ps:

.. code-block:: text

   core_clk  worst setup slack  -166.6 ps
   -166.6    9  u_core_reset_sync.reset$_DFF_PN1_/QN     -> u_port0.u_map.frame_count[1]$_SDFFE_PP0P_/D
   -163.8    9  u_core_reset_sync.reset$_DFF_PN1_/QN     -> u_port1.u_builder.codeword_count[21]$_SDFFE_PP0P_/D

Tree stage
----------

.. code-block:: text

   local gates: 3 of 184 joined again after the tree
   local gates, round 1: worst register clock slew 87.9 ps at SS on the estimate; 180 over 40.0 ps, 124 sized up, 56 split
   local gates, round 2: worst register clock slew 41.1 ps at SS on the estimate; 26 over 40.0 ps, 6 sized up, 20 split
   local gates, round 3: worst register clock slew 40.3 ps at SS on the estimate; 7 over 40.0 ps, 6 sized up, 1 split

The 184 local gates became 261 (77 split). The repair met +45.0 ps at its 45 ps setup margin and
+10.0 ps at its 10 ps hold margin with 4,139 hold buffers (final-7: 4,400). The stage took 25 min.

Global and detailed route
-------------------------

Global route needed 30 extra iterations against overflow and then took the non-default rule off
one trunk net to end with none (``GRT-0273 Disabled NDR (to reduce congestion) for net:
core_trunk_port1_out15481``), 26% of the routing resource used, in 10 min. Its repair met +45.0 ps
and +10.0 ps with 305 hold buffers; 16,260 um2 at 58%. The router left no marker after eight
passes (29,015, 5,230, 3,662, 264, 17, 8, 8, 0), in 48 min.

ECO stage
---------

The routed database as read had +5.5 ps of setup and -14.2 ps of hold slack on the flow's two
corners (final-7: +30.0 and -0.2 ps). The shift-mode balance resized one delay buffer on line_clk
and three on reg_clk, and the hold repair brought hold to +5.2 ps with 5 hold buffers. 16 cells
were new or resized and 28 nets routed again. The router stopped on a pin without access point
(DRT-1231 on a scan enable pin of a header store entry of port 1) that no change came near, and the
stage's retry routed the whole layout again on its guides. It settled at 87 markers on 32 signal
nets after 28 passes (28,791, 5,320, 3,895, 456, 115, 91, then 87 from the seventh on), as
final-6's retry settled at 98.

Gate ECO
--------

The plan at TT on the ECO layout's extraction read a worst register clock pin slew of 47.6 ps
against its 50 ps target, so it changed no gate. With 87 markers left by the ECO stage, the gate
ECO took its path that routes the layout again, for the first time: 2 cells were new or resized
and 4 nets routed again, and its router was in pin access when the run was stopped.

Completion of final-8
---------------------

The clone had been removed, but final-8's build folder was kept. In a clean clone of eff3dae whose build
folder was that of final-8, ``make gate-eco NUM_CORES=3`` found every earlier stage's inputs
unchanged and ran the gate ECO again from its start (run gate-eco-4), beside final-9. Its plan
changed no gate (47.6 ps at TT), its repair added 2 hold buffers (hold +4.7 to +5.3 ps, setup
+7.5 ps as read from the ECO stage's database), and its router started from the ECO stage's 87
markers and left 1 after its first pass and none after its second. The stage took 90 min at three
threads, 15 min of it in the final report.

Two sign-off runs then read final-8 at three cores each, from the clone at eff3dae, whose RTL is
a6b85eb and not the RTL of 296794c that final-8 was built from:

* signoff-17 (``--only power,timing``, on the ECO stage's database): power and all timing checks
  passed, setup +7.5 ps and hold +4.7 ps, 154.43 mW in all.
* signoff-18 (the whole run on gate-eco-4): 28 checks passed and only the record check failed, since
  runs/signoff.csv held release v1.3's figures. final-8 differs from them in six figures, among
  them 66,759 cells at sign-off's synthesis, setup +7.5 ps and logic power 24.733 mW (goal at most
  25.0 mW, release v1.3 24.154 mW). The equivalence check passed, so the RTL of
  a6b85eb and final-8's netlist, synthesised from 296794c, are equal. Hold +5.3 ps at FF, clock pin
  slew 47.6 ps at TT, SS pin slew 0.309 ns, drop 2.46% on VDD and 2.69% on VSS, coverage 99.36%
  and 98.48%, mutants 29 of 30 and 18 of 20.

``make trunk-report`` on gate-eco-4 (run trunk-7) passed every limit: core_clk insertion 346.0 ps
against 350 ps, skew 63.7 ps, gate inputs within 5.7 ps, 87.5% of core_clk flops behind the
regional gates, 261 local gates with 5,304 registers.

final-8 is not a release: ``make signoff`` at the head builds final-9 (runs/closure-8.rst).

What is open
------------

* The views of final-8 were not made, and no ``make signoff`` ran on it.
* The cause of DRT-1231 on pins that no change came near, and of the retry settling with markers,
  is still not found.
* The trunk net whose rule global route took off, and the 5.5 ps of setup at detailed route, are
  the first things to read when the run is made again.
