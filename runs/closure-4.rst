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

Status
------

At the time of this record the tree stage of be73729 was running. Its local gate figures, the
routed layout, the trunk report and the sign-off run of final-5 are not measured, so this third
attempt at the clock pin slew has no figure yet. ``scripts/local_gate_slew.tcl`` reports the
register clock pin slew behind the local gates at TT on a stage database, for the tree stage's
database and the routed one.
