Closure run final-6
===================

Run final-6 is the third release run of release 1.2 and the third attempt at the register clock
pin slew behind the local clock gates. ``make signoff`` began at 17:39 in a clean clone of commit
1c09ce8 with an empty build folder and NUM_CORES 12, on an otherwise idle machine.

What changed against final-5
----------------------------

Only the tree stage's hook (flow/post_cts.tcl). On final-4 the local gates' worst register clock
pin slew was 109.7 ps at SS on the placement's estimate and 103.5 ps at TT on the routed layout
(signoff-6), so the 60 ps target at SS on the estimate of final-5 stood for about 57 ps at TT once
routed. final-6 sizes and splits to 40 ps at SS on the estimate, in three rounds instead of two.

Synthesis, floorplan and placement
----------------------------------

The same figures as final-4 and final-5: 61,425 cells and 13,339 um2 at synthesis, 14,869 um2 at
53% after placement.

Tree stage
----------

The hook's own lines in the tree stage's log:

.. code-block:: text

   local gates: 2 of 176 joined again after the tree
   local gates, round 1: worst register clock slew 110.1 ps at SS on the estimate; 176 over 40.0 ps, 81 sized up, 95 split
   local gates, round 2: worst register clock slew 51.8 ps at SS on the estimate; 25 over 40.0 ps, 4 sized up, 16 split
   local gates, round 3: worst register clock slew 51.8 ps at SS on the estimate; 9 over 40.0 ps, 4 sized up, 0 split
   local gates after sizing: worst register clock slew 51.8 ps at SS on the estimate, 11 gates over 40.0 ps

The 176 local gates became 287: 111 gates split their registers by place with a copy of the
largest ICG. Five gates that were split already and still over the target (port 0 profile 2
header store entries 0, 3, 6 and 7, port 3 profile 0 entry 6) took the largest size; a second
split of a copy is left to the gate ECO on the routed layout. The tree stage's repair then met
+45.1 ps at its 45 ps setup margin and +10.0 ps at its 10 ps hold margin with 3,902 hold buffers
(final-4: +45.1 ps and 3,701), and the design area was 15,054 um2 at 54%.

``scripts/local_gate_slew.tcl`` on the tree stage's database (TT libraries, the placement's
estimate with the platform's wire values) read 287 local gates (281 ICGx8DC, 6 ICGx6p67DC) and
5,168 register clock pins behind them, none over 60 ps, worst 46.6 ps at port 0 profile 2 header
store entry 3 (15 registers over a box of about 24 by 20 um). Against 51.8 ps at SS on the
flow's estimate, this worst pin is set by its wire rather than by the gate.

Global route
------------

No overflow (24% of the routing resource used). The repair met +45.1 ps at its setup margin and
+10.0 ps at its hold margin with 191 hold buffers; 15,570 um2 at 56%.

Detailed route
--------------

No marker after seven passes of the router (23,595, 4,034, 2,702, 83, 17, 14, 14, then 0), in
974 s (final-4: 52 minutes on the earlier machine).

ECO stage
---------

The routed database as read had +30.3 ps of setup and -11.4 ps of hold slack on the flow's two
corners. The shift-mode balance resized one delay buffer on each of line_clk and reg_clk (mean
insertion 372.4 to 378.1 ps and 391.8 to 380.4 ps, against core_clk's 382.6 ps at SS), and the
repair inserted 46 hold buffers for 46 endpoints, to +5.0 ps at the 5 ps margin; 49 new or resized
cells and 97 nets routed again.

The router stopped once more with DRT-1231, this time at ``u_passthrough.south_stage[125]`` SE,
a pin on a cell that the ECO did not touch (final-4: a header store entry's SE pin). The stage
took that pin's net's wires away and routed again; as on final-4 the second attempt routed every
net (23,915 markers after the first pass). It fell to 98 markers by the sixth pass and stayed
there to its 30th, so **the ECO stage wrote its layout with 98 markers** (43 shorts, 22 cut
spacing, 21 end-of-line keep-out, 5 metal spacing, 4 cut shorts, 3 end-of-line spacing). Most lie
at the block's left edge between 44 and 65 um, among port 1's ingress input registers and the
stage's new hold buffers there, and a few at the right edge. The stage does not read the
router's marker count, so nothing stopped it; the gate ECO's router, which starts from that
layout, cleared them (below).

Gate ECO
--------

The plan at TT on the ECO layout's extraction read a worst 50.6 ps, at port 0 profile 2 header
store entry 3, the same gate that ``scripts/local_gate_slew.tcl`` read worst at the tree stage
(46.6 ps on the estimate). 286 gates stayed as they were, none was sized, and that one gate gave
9 of its 15 registers to a copy, since the largest ICG does not meet the 50 ps target there.
After the repair (+31.1 ps setup, +5.4 ps hold), 3 cells were new or changed and 8 nets lost their
wires. The router started from the ECO layout with its markers and ended with none after five
passes (63, 43, 40, 2, 0), in about 5 minutes.

Why the router stops with DRT-1231
----------------------------------

The pin that stopped the ECO stage's router, ``u_passthrough.south_stage[125]`` SE, is on a
pass-through flop that the stage neither sized nor moved. No cell within 1.5 um of it and one row
above or below changed between the routed database and the ECO layout (the same 12 flops at the
same places and orientations), and its net, a scan enable branch of 25 flops (net17051), has the
same pins in both. So the stage's placement did not take the pin's access away. What differs is
the router's starting point: in the ECO session it works out pin access on a routed layout, with
the other nets' wires in place, while the first routing works it out on an empty one. That other
wires then cover every access point of this pin is the likeliest reading, but it was not traced in
the router, so the cause stays open. What is fixed is its effect on the layout: the ECO stages now
read the router's marker report and run the router again until no marker is left (flow/route_markers.tcl,
after this run; see Status).

Trunk report
------------

``make trunk-report`` on the gate ECO's layout (runs/trunk_report.txt): 340.0 ps worst core_clk
insertion (limit 350), 59.7 ps skew across regions and the pass-through (80), 5.9 ps spread of the
regional gates' clock inputs (25), 87.4% of core_clk flops behind regional gates (65%), line_clk
152.5 ps and 13.2 ps, and in shift mode 3.9 ps between the domain means (30) and 59.7 ps of skew
(100). The 288 local gates hold 5,168 registers, whose clock arrives 275.9 to 309.7 ps after the
root at SS.

Sign-off
--------

signoff-9, the sign-off step of ``make signoff`` at 1c09ce8, ended ``SIGNOFF FAIL`` with 25 checks
passed. Its four failures were of the project's records, not of the layout: the pending rows for
clock pin slew at TT, hold at FF and slew at SS had nothing failing under them, and runs/signoff.csv
still held release v1.1's figures. make signoff took 131 min 28 s from the empty build folder.
Commit ce6aec4 takes the three rows out; signoff-10 (``signoff run --record`` at ce6aec4, 13 min 10
s at -j 12) then ended ``SIGNOFF PASS reghin_tcf`` with 28 checks passed and wrote the record,
committed as 0e9a2bb. Its figures:

.. code-block:: text

   clocks slew/func/TT     47.769 ps (at most 60), u_port0.g_profile[2].u_header_fifo.g_entry[2].entry[2]$_DFF_P_/CLK; 0 of 12413 pins over
   electrical slew/func/SS 0 pins over; worst _063621_/B2 0.3092 ns (at most 0.32)
   slack setup/func/SS     0.031068 ns, u_port1.u_builder.codeword_count[6] to codeword_count[31]
   slack hold/func/FF      0.005339 ns, u_port3.u_ingress.queue_data[1] to u_port3.g_profile[1].u_queue.u_sram.u_macro/wdata_in[1]
   slack hold/shift/FF     0.005339 ns, the same path
   goals logic_power_mw    24.46 (at most 25)
   ir drop/VDD             2.4671 % (at most 3);  drop/VSS 2.704 %
   mutants all             30 of 30 caught;  control 18 of 20 (survivors 92 and 104)
   coverage                lines 99.32 %, branches 98.418 %

The three items that failed on final-4 pass: clock pin slew 47.8 ps at TT (final-4: 103.5 ps after
the ECO stage, 82.2 ps after its gate ECO), hold at FF +5.3 ps (-7.8 ps) and slew at SS 0.3092 ns
(0.3241 ns). The logic power goal is met by 0.54 mW; the larger and more numerous local gates cost
0.73 mW against final-4's gate ECO layout (23.73 mW), and runs/power-2.rst gives the split by group.

Commit 0e9a2bb was pulled into the build clone and ``make signoff`` run again there. Every flow
stage found its inputs' content unchanged and did not run; the trunk report, the scan shift of all
16 chains, the unit and four-state checks and the sign-off run were made again. Its sign-off step,
signoff-11, ended ``SIGNOFF PASS reghin_tcf`` with 29 checks passed, its record check among them,
and make signoff exited 0 after 20 min 31 s. Beside it, signoff-12 (``signoff run --release`` at
0e9a2bb, -j 6) also ended ``SIGNOFF PASS reghin_tcf`` with 29 checks passed, in 20 min 41 s. The
layout of final-6 is release v1.2, identified by commit 0e9a2bb.

Status
------

Release v1.2 is signed off. What stays open is listed in the README: the block's size against the
plan, the cause of DRT-1231, and two thin margins (logic power by 0.54 mW, hold at FF by 5.3 ps).
The marker handling of the ECO stages (flow/route_markers.tcl) was written after this run, from
its ECO stage's 98 markers; the next section gives what was tried.

After the release: the ECO stage's markers
------------------------------------------

To keep the ECO stage from writing a layout with markers unread, three changes were tried on a
copy of final-6's build, each by ``make signoff`` or ``make gate-eco`` in the build clone after
pulling the commit, so that the ECO stage ran again on final-6's routed database with everything
before it unchanged. The ECO stage repeated final-6's run exactly up to its router each time (the
same 49 cells, 97 nets and DRT-1231 pin).

- eco-13, commit 30cda86: the router run again on its own result as it stood. It kept all 98
  markers through the first pass of its second run, and the run was stopped there.
- eco-14, commit b898000: the 55 signal nets named in the markers lost their wires and were routed
  again on incremental guides. The router came back to the same 98 (267, 100, 98, then 98 to the
  30th pass), and the run was stopped before the third routing run, which would have stopped the
  stage.
- eco-15, commit 67d3304: the retry after DRT-1231 on guides of a global route of the whole
  layout instead of incremental ones. It ended with the same 98 (247, 116, 110, then 98), and the
  run was stopped during the rip-up that followed.

None of the three cleared the markers in the ECO stage's own session, while the gate ECO's router,
in a session of its own on the same layout with three changed cells, cleared them in five passes.
Commit 2911ef6 therefore puts the ECO stage's routing back as release v1.2 ran it, makes it count
the markers it leaves (``eco_route_markers.txt`` beside its layout, and a line in its log), keeps
the rip-up in the gate ECO, whose route is the layout's last, and makes the gate ECO stop where it
has no gate to change but the ECO stage left markers. The cause of the 98 markers in the ECO
stage's session is not found.

eco-16, commit 2911ef6 (``make gate-eco`` on the copy): the ECO stage repeated final-6's run, wrote
``98`` to ``eco_route_markers.txt`` and logged ``eco: 98 route markers left, on 56 signal nets``.
The gate ECO planned the same split at 50.6 ps, changed the same 3 cells and 8 nets, and its router
ended with no marker (63, 43, 40, 2, 0); ``gate eco: 0 route markers after routing run 1``. The
views and sign-off were not run again on that layout.
