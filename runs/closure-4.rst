Closure run final-5
===================

Run final-5 is the second release run of release 1.2. ``make signoff`` began at 14:16 in a clean
clone of commit 2f25c5b with an empty build folder and NUM_CORES 12. Synthesis, floorplan and
placement ran; the tree stage built the tree and joined the same two local gates without a clock as
final-4 did, then stopped in its hook with ``can't read "local_gate_sizes": no such variable``,
since the flow sources the hook inside a procedure. Commit be73729 holds the sizes as a global, and
``make cts`` was started again in the same build folder at 16:59, at the tree stage.

Local gates in the tree stage
-----------------------------

On final-4, the local gates (ICGx4 from synthesis) reached the routed layout at their synthesis
size, and sign-off read 677 of 12,413 register clock pins over its 60 ps at TT (signoff-6). The gate
ECO that sized them on the routed layout left 154 over and moved hold at FF by 12.8 ps, because its
changes loaded the tree's leaf nets and the whole layout was routed again (runs/closure-3.rst).

The tree stage of final-5 (flow/post_cts.tcl, with flow/local_gates.tcl) now sizes and splits the
local gates right after the tree is built and before the tree stage's repair. The flow times at
SS, where an ICG's output slew is 1.45 to 1.5 times its TT slew in the kit's tables (ICGx4, SLVT:
41.8 ps at TT and 62.1 ps at SS for a 5 ps input slew and 23 fF), so the target is 60 ps at SS on
the placement's estimate, about 40 ps at TT, which leaves 20 ps below sign-off's limit for the
routed wires. Each of two rounds takes every gate over the target and sizes it to the smallest ICG
that meets it with the other gates as they stand, or splits its registers by place between the gate
and a copy of the largest ICG. The second round sees the load that the first put on the tree's
leaf nets. The hold repair of the tree stage, at its 10 ps margin and with the global-route and ECO
repairs after it, then sees the gates as they will be routed. The gate ECO stays as a check on the
routed layout with its 50 ps target at TT, and writes the ECO layout on unchanged where no gate
passes it.

Tree stage of be73729
---------------------

The hook's own lines in the tree stage's log (make cts, started again at 16:59):

.. code-block:: text

   local gates: 2 of 176 joined again after the tree
   local gates, round 1: worst register clock slew 109.7 ps at SS on the estimate; 171 over 60.0 ps, 165 sized up, 6 split
   local gates, round 2: worst register clock slew 60.0 ps at SS on the estimate; 3 over 60.0 ps, 3 sized up, 0 split
   local gates after sizing: worst register clock slew 60.0 ps at SS on the estimate, 1 gates over 60.0 ps

The six split gates are port 0 profile 2 header store entries, the same registers where sign-off
read 103.48 ps at TT on final-4's routed layout (signoff-6). That 103.5 ps at TT against 109.7 ps
at SS on the placement's estimate, with SS about 1.5 times TT, puts the routed slew near 1.4 times
the estimate for these nets. By that ratio the 60 ps target at SS on the estimate stands for about
57 ps at TT once routed, not 40 ps, which leaves almost no margin against sign-off's 60 ps. The
target needs to come down to about 40 ps at SS on the estimate before this attempt is judged;
this is a reading of two figures on different layouts, not a measured correlation.

Status
------

The tree stage's repair, routing, the trunk report and the sign-off run of final-5 were not run
to an end: the run was stopped after the lines above. This third attempt at the clock pin slew
therefore has no routed figure. ``scripts/local_gate_slew.tcl`` reports the register clock pin
slew behind the local gates at TT on a stage database, for the tree stage's database and the
routed one; it has not been run yet.

Run final-6 (runs/closure-5.rst) took this attempt on with the target at 40 ps at SS on the
estimate, in three rounds.
